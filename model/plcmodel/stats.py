import argparse
import json
import multiprocessing
import os
import sys
import time

import numpy as np

from . import consts as C
from . import siggen
from .bitexact import BitExactModel
from .events import Registers
from .floatref import FloatModel

HOPS = 80
FIRST_HOP = 66
LAST_HOP = 72
SIGMA_RANGE = (500.0, 3000.0)
CORNER_RANGE = (30e3, 300e3)
# 50% detection points of the floating-point reference, per mode, from the pilot run
P50_DB = (-1.0, 1.0, -3.0, -4.0)
SPAN_DB = 10.0
HIGH_FRACTION = 0.1
HIGH_DB = 40.0


def log_uniform(rng, lo, hi):
    return float(np.exp(rng.uniform(np.log(lo), np.log(hi))))


def draw_channel(rng, wide):
    mode = int(rng.integers(C.MODES))
    if wide:
        snr = float(rng.uniform(-20, 20))
    elif rng.random() < HIGH_FRACTION:
        snr = float(rng.uniform(P50_DB[mode] + SPAN_DB, HIGH_DB))
    else:
        snr = float(rng.uniform(P50_DB[mode] - SPAN_DB, P50_DB[mode] + SPAN_DB))
    start = float(rng.uniform(FIRST_HOP * C.HOP, LAST_HOP * C.HOP))
    echo = []
    if rng.random() < 0.5:
        echo = [(float(rng.uniform(1, 30)), float(rng.uniform(-0.5, 0.5)))]
    tones = []
    for _ in range(rng.poisson(1.2)):
        owner = mode if rng.random() < 0.5 else int(rng.integers(C.MODES))
        k = int(rng.integers(C.MODE_KLO[owner], C.MODE_KHI[owner] + 1))
        onset = 0 if rng.random() < 0.9 else int(rng.integers(0, HOPS * C.HOP))
        tones.append({"bin": k, "amplitude": log_uniform(rng, 300, 25000),
                      "phase": float(rng.uniform(0, 2 * np.pi)), "start": onset})
    impulses = []
    for _ in range(rng.poisson(3.0)):
        impulses.append({"tick": int(rng.integers(0, HOPS * C.HOP)),
                         "amplitude": log_uniform(rng, 1000, 30000),
                         "hz": float(rng.uniform(50e3, 500e3)),
                         "decay": float(rng.uniform(5, 50))})
    return {"mode": mode, "snr_db": snr, "start": start, "echo": echo,
            "sigma": log_uniform(rng, *SIGMA_RANGE), "corner_hz": log_uniform(rng, *CORNER_RANGE),
            "tones": tones, "impulses": impulses}


def synthesize(rng, channels):
    ticks = HOPS * C.HOP + C.HOP
    x = np.zeros((ticks, C.CHANNELS))
    for c, ch in enumerate(channels):
        x[:, c] += siggen.coloured_noise(rng, ticks, ch["sigma"], ch["corner_hz"])
        amplitude = siggen.amplitude_for_snr(ch["snr_db"], ch["sigma"], ch["corner_hz"], ch["mode"])
        x[:, c] += siggen.preamble(ch["mode"], ch["start"], C.MODE_R[ch["mode"]], ticks,
                                   amplitude, ch["echo"])
        for tone in ch["tones"]:
            x[:, c] += siggen.tone(ticks, tone["bin"] * C.BIN_HZ, tone["amplitude"],
                                   tone["phase"], tone["start"])
        for pulse in ch["impulses"]:
            x[:, c] += siggen.impulse(ticks, pulse["tick"], pulse["amplitude"], pulse["hz"],
                                      pulse["decay"])
    return siggen.quantize(x)


def in_span(det, ch):
    L = C.MODE_L[ch["mode"]]
    t = det.time / 50.0
    return det.mode == ch["mode"] and ch["start"] - L / 2 <= t <= \
        ch["start"] + (C.MODE_R[ch["mode"]] - 0.5) * L


def timing_error(det, ch):
    L = C.MODE_L[ch["mode"]]
    offset = det.time / 50.0 - ch["start"]
    return offset - L * round(offset / L)


def run(args):
    index, seed, wide, fixed_too = args
    rng = np.random.default_rng([seed, index])
    channels = [draw_channel(rng, wide) for _ in range(C.CHANNELS)]
    samples = synthesize(rng, channels)
    valid = np.ones(samples.shape, dtype=bool)
    live = np.full(samples.shape[0], 7)
    results = {}
    reference = FloatModel(Registers())
    results["float"] = reference.run(samples, valid, live)
    reports = {"float": reference.arbiter.reports}
    if fixed_too:
        model = BitExactModel(Registers())
        results["fixed"] = model.run(samples, valid, live)
        reports["fixed"] = model.arbiter.reports
    records = []
    false_alarms = {name: 0 for name in results}
    windows = 0
    for c, ch in enumerate(channels):
        rec = {"run": index, "channel": c, "mode": ch["mode"], "snr_db": round(ch["snr_db"], 2),
               "start": round(ch["start"], 3), "sigma": round(ch["sigma"]),
               "tones": len(ch["tones"]), "late_tones": sum(t["start"] > 0 for t in ch["tones"]),
               "impulses": len(ch["impulses"]), "echo": bool(ch["echo"])}
        for name, dets in results.items():
            hits = {}
            false = 0
            for window in range(C.WARMUP_HOPS, len(dets)):
                for det in dets[window][c * C.MODES:(c + 1) * C.MODES]:
                    if det.hit and in_span(det, ch):
                        hits[window] = det
                    elif det.hit:
                        false += 1
            false_alarms[name] += false
            rec[name] = {"windows": {w: (round(d.time, 2), round(d.metric, 2)) for w, d in hits.items()},
                         "false": false}
            if hits:
                best = max(hits.values(), key=lambda d: d.metric)
                rec[name]["error"] = round(timing_error(best, ch), 3)
            events = [r for r in reports[name] if r.mode == ch["mode"] and r.mask >> c & 1 and
                      ch["start"] - C.MODE_L[ch["mode"]] / 2 <= r.times[c] / 50.0 <=
                      ch["start"] + C.MODE_R[ch["mode"]] * C.MODE_L[ch["mode"]]]
            rec[name]["events"] = len(events)
        windows += (len(results["float"]) - C.WARMUP_HOPS) * C.MODES
        records.append(rec)
    return records, false_alarms, windows


def noise_run(args):
    index, seed, hops = args
    rng = np.random.default_rng([seed, 1000 + index])
    ticks = hops * C.HOP + C.HOP
    sigma = np.array([log_uniform(rng, *SIGMA_RANGE) for _ in range(C.CHANNELS)])
    samples = siggen.quantize(rng.standard_normal((ticks, C.CHANNELS)) * sigma)
    valid = np.ones(samples.shape, dtype=bool)
    live = np.full(ticks, 7)
    counts = {}
    for name, model in (("fixed", BitExactModel(Registers())), ("float", FloatModel(Registers()))):
        dets = model.run(samples, valid, live)
        hits = np.zeros(C.MODES, dtype=int)
        for window in range(C.WARMUP_HOPS, len(dets)):
            for det in dets[window]:
                hits[det.mode] += det.hit
        counts[name] = hits.tolist()
    return counts, (len(dets) - C.WARMUP_HOPS) * C.CHANNELS


def compare(rec):
    fixed = rec["fixed"]["windows"]
    flt = rec["float"]["windows"]
    if bool(fixed) != bool(flt):
        return False, "detection"
    if not flt:
        return True, ""
    common = [w for w in flt if w in fixed]
    if not common:
        return False, "window"
    window = max(common, key=lambda w: flt[w][1])
    if abs(fixed[window][0] - flt[window][0]) > 50:
        return False, "timing"
    return True, ""


def summarize(records, false_alarms, windows, seconds, command, noise):
    lines = []
    total = len(records)
    disagree = []
    for rec in records:
        ok, why = compare(rec)
        if not ok:
            disagree.append((rec, why))
    agree = 1 - len(disagree) / total
    lines.append("command: %s" % command)
    lines.append("preambles: %d, runtime %.0f s" % (total, seconds))
    lines.append("agreement: %.2f%% (%d disagreements), target 99.5%%" % (100 * agree, len(disagree)))
    for name in ("fixed", "float"):
        found = [r for r in records if r[name]["windows"]]
        errors = np.array([r[name]["error"] for r in found])
        lines.append("%s: detected %.1f%%, timing error rms %.2f samples, within 1 sample %.1f%%, "
                     "false alarms %d in %d window-modes (%.1e), events per detected preamble %.2f" % (
                         name, 100 * len(found) / total, np.sqrt(np.mean(errors ** 2)) if found else 0,
                         100 * np.mean(np.abs(errors) <= 1) if found else 0, false_alarms[name],
                         windows, false_alarms[name] / max(windows, 1),
                         np.mean([r[name]["events"] for r in found]) if found else 0))
    lines.append("")
    lines.append("timing error against the injected start, detected preambles without echo, "
                 "median and 90th percentile of |error| in samples (fixed / float)")
    for m in range(C.MODES):
        row = []
        for name in ("fixed", "float"):
            errors = np.abs([r[name]["error"] for r in records
                             if r["mode"] == m and r[name]["windows"] and not r["echo"]])
            row.append("%.2f %.2f" % (np.median(errors), np.quantile(errors, 0.9))
                       if errors.size else "none")
        lines.append("mode %d: %s / %s" % (m, row[0], row[1]))
    lines.append("")
    lines.append("false alarms per window and mode by channel condition (fixed / float)")
    per_channel = (HOPS - C.WARMUP_HOPS) * C.MODES
    groups = [
        ("with late jammer", lambda r: r["late_tones"] > 0),
        ("without late jammer", lambda r: r["late_tones"] == 0),
        ("without late jammer, with impulses", lambda r: r["late_tones"] == 0 and r["impulses"]),
        ("without late jammer and impulses, preamble above the 10 dB span",
         lambda r: r["late_tones"] == 0 and not r["impulses"] and
         r["snr_db"] >= P50_DB[r["mode"]] + SPAN_DB),
        ("without late jammer and impulses, preamble within the 10 dB span",
         lambda r: r["late_tones"] == 0 and not r["impulses"] and
         r["snr_db"] < P50_DB[r["mode"]] + SPAN_DB)]
    for label, keep in groups:
        sel = [r for r in records if keep(r)]
        if sel:
            rates = [sum(r[name]["false"] for r in sel) / (len(sel) * per_channel)
                     for name in ("fixed", "float")]
            lines.append("%s: %.1e / %.1e (%d channels)" % (label, rates[0], rates[1], len(sel)))
    if noise:
        lines.append("")
        lines.append("white Gaussian noise only, %d windows per mode: false alarms per mode "
                     "(fixed / float)" % noise[1])
        lines.append(", ".join("mode %d: %d / %d (%.1e / %.1e)" % (
            m, noise[0]["fixed"][m], noise[0]["float"][m], noise[0]["fixed"][m] / noise[1],
            noise[0]["float"][m] / noise[1]) for m in range(C.MODES)))
    lines.append("")
    lines.append("detection probability by SNR (fixed / float), per mode")
    edges = np.arange(-16, 42, 4)
    for m in range(C.MODES):
        row = []
        for lo, hi in zip(edges[:-1], edges[1:]):
            sel = [r for r in records if r["mode"] == m and lo <= r["snr_db"] < hi]
            if sel:
                pf = np.mean([bool(r["fixed"]["windows"]) for r in sel])
                pr = np.mean([bool(r["float"]["windows"]) for r in sel])
                row.append("%+d..%+d dB: %.2f/%.2f (%d)" % (lo, hi, pf, pr, len(sel)))
        lines.append("mode %d: %s" % (m, ", ".join(row)))
    lines.append("")
    lines.append("disagreements (run, channel, mode, SNR dB, start tick, sigma, tones, late tones, "
                 "impulses, echo, kind, fixed windows, float windows)")
    for rec, why in disagree:
        lines.append("%d %d %d %+.2f %.3f %d %d %d %d %s %s fixed=%s float=%s" % (
            rec["run"], rec["channel"], rec["mode"], rec["snr_db"], rec["start"], rec["sigma"],
            rec["tones"], rec["late_tones"], rec["impulses"], rec["echo"], why,
            rec["fixed"]["windows"], rec["float"]["windows"]))
    return agree, "\n".join(lines) + "\n"


def pilot(records):
    out = []
    for m in range(C.MODES):
        sel = sorted((r["snr_db"], bool(r["float"]["windows"])) for r in records if r["mode"] == m)
        snr = np.array([s for s, _ in sel])
        hit = np.array([h for _, h in sel], dtype=float)
        grid = np.arange(-20, 20.5, 0.5)
        prob = [hit[np.abs(snr - g) < 2].mean() if np.any(np.abs(snr - g) < 2) else np.nan
                for g in grid]
        p50 = grid[int(np.nanargmin(np.abs(np.array(prob) - 0.5)))]
        out.append("mode %d: 50%% detection near %+.1f dB (%d preambles)" % (m, p50, len(sel)))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, default=250)
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    parser.add_argument("--noise-runs", type=int, default=12)
    parser.add_argument("--noise-hops", type=int, default=1000)
    parser.add_argument("--pilot", action="store_true",
                        help="floating-point reference only, SNR -20 to +20 dB")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    begin = time.time()
    jobs = [(i, args.seed, args.pilot, not args.pilot) for i in range(args.runs)]
    noise_jobs = [] if args.pilot else \
        [(i, args.seed, args.noise_hops) for i in range(args.noise_runs)]
    with multiprocessing.Pool(args.jobs) as pool:
        pending = pool.map_async(noise_run, noise_jobs, chunksize=1)
        parts = pool.map(run, jobs, chunksize=1)
        noise_parts = pending.get()
    noise = None
    if noise_parts:
        noise = ({name: np.sum([p[0][name] for p in noise_parts], axis=0).tolist()
                  for name in ("fixed", "float")}, sum(p[1] for p in noise_parts))
    records = [r for part in parts for r in part[0]]
    false_alarms = {}
    for part in parts:
        for name, count in part[1].items():
            false_alarms[name] = false_alarms.get(name, 0) + count
    windows = sum(part[2] for part in parts)
    with open(os.path.join(args.out, "records.json"), "w") as f:
        json.dump(records, f)
    if args.pilot:
        text = pilot(records)
        print(text, end="")
        return 0
    command = " ".join([os.path.basename(sys.executable), "-m", "plcmodel.stats"] + sys.argv[1:])
    agree, text = summarize(records, false_alarms, windows, time.time() - begin, command, noise)
    with open(os.path.join(args.out, "summary.txt"), "w") as f:
        f.write(text)
    print(text, end="")
    return 0 if agree >= 0.995 else 1


if __name__ == "__main__":
    sys.exit(main())
