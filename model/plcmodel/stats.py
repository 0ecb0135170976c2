import argparse
import json
import multiprocessing
import os
import sys
import time

import numpy as np

from . import consts as C
from . import siggen
from .bitexact import BitExactModel, condition
from .blanker import FIELDS
from .events import Registers
from .floatref import FloatModel, condition as float_condition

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
STRONG_DB = 20.0
TRAIN_HZ = (20e3, 200e3)
TRAIN_WIDTH = 2
TRAIN_LEVELS = (3.0, 10.0, 30.0)
MEAN_MAGNITUDE = np.sqrt(2 / np.pi)
BLANKER = ("off", "on")
MODELS = ("fixed", "float")


def log_uniform(rng, lo, hi):
    return float(np.exp(rng.uniform(np.log(lo), np.log(hi))))


def draw_tones(rng, mode):
    tones = []
    for _ in range(rng.poisson(1.2)):
        owner = mode if rng.random() < 0.5 else int(rng.integers(C.MODES))
        k = int(rng.integers(C.MODE_KLO[owner], C.MODE_KHI[owner] + 1))
        onset = 0 if rng.random() < 0.9 else int(rng.integers(0, HOPS * C.HOP))
        tones.append({"bin": k, "amplitude": log_uniform(rng, 300, 25000),
                      "phase": float(rng.uniform(0, 2 * np.pi)), "start": onset})
    return tones


def draw_impulses(rng):
    impulses = []
    for _ in range(rng.poisson(3.0)):
        impulses.append({"tick": int(rng.integers(0, HOPS * C.HOP)),
                         "amplitude": log_uniform(rng, 1000, 30000),
                         "hz": float(rng.uniform(50e3, 500e3)),
                         "decay": float(rng.uniform(5, 50))})
    return impulses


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
    tones = draw_tones(rng, mode)
    impulses = draw_impulses(rng)
    return {"mode": mode, "snr_db": snr, "start": start, "echo": echo,
            "sigma": log_uniform(rng, *SIGMA_RANGE), "corner_hz": log_uniform(rng, *CORNER_RANGE),
            "tones": tones, "impulses": impulses}


# a preamble channel without jammers and impulses, under a periodic train
def draw_train_channel(rng, level):
    ch = draw_channel(rng, False)
    hz = log_uniform(rng, *TRAIN_HZ)
    ch.update(tones=[], impulses=[], train={
        "hz": hz, "start": float(rng.uniform(0, C.FS / hz)),
        "amplitude": level * MEAN_MAGNITUDE * ch["sigma"]})
    return ch


def synthesize(rng, channels):
    ticks = HOPS * C.HOP + C.HOP
    x = np.zeros((ticks, C.CHANNELS))
    for c, ch in enumerate(channels):
        x[:, c] += siggen.coloured_noise(rng, ticks, ch["sigma"], ch["corner_hz"])
        amplitude = siggen.amplitude_for_snr(ch["snr_db"], ch["sigma"], ch["corner_hz"], ch["mode"])
        x[:, c] += siggen.preamble(ch["mode"], ch["start"], C.MODE_R[ch["mode"]], ticks,
                                   amplitude, ch["echo"])
        add_disturbances(x[:, c], ch)
    return siggen.quantize(x)


def add_disturbances(x, ch):
    ticks = x.shape[0]
    for tone in ch["tones"]:
        x += siggen.tone(ticks, tone["bin"] * C.BIN_HZ, tone["amplitude"], tone["phase"],
                         tone["start"])
    for pulse in ch["impulses"]:
        x += siggen.impulse(ticks, pulse["tick"], pulse["amplitude"], pulse["hz"], pulse["decay"])
    train = ch.get("train")
    if train:
        x += siggen.train(ticks, train["hz"], TRAIN_WIDTH, train["amplitude"], train["start"])


def parse_settings(text):
    out = {}
    for item in filter(None, (text or "").replace(",", " ").split()):
        name, value = item.split("=")
        name = name if name.startswith("blank_") else "blank_" + name
        if name not in FIELDS:
            raise SystemExit("unknown blanker setting %s" % name)
        out[name] = int(value, 0)
    return out


def registers(blanker, on):
    return Registers(blank_enable=0) if blanker == "off" else Registers(**on)


# both models on one input, the conditioner shared by the blanker settings
def run_models(samples, on, blankers=BLANKER, fixed_too=True):
    valid = np.ones(samples.shape, dtype=bool)
    live = np.full(samples.shape[0], 7)
    cond = {"fixed": condition(samples, valid)[0] if fixed_too else None,
            "float": float_condition(samples, valid)}
    out = {}
    for blanker in blankers:
        out[blanker] = {}
        for name in MODELS if fixed_too else ("float",):
            regs = registers(blanker, on)
            model = BitExactModel(regs) if name == "fixed" else FloatModel(regs)
            dets = model.run_conditioned(cond[name], valid, live)
            out[blanker][name] = (dets, model.arbiter.reports, np.array(model.blank_counted))
    return out


def in_span(det, ch):
    L = C.MODE_L[ch["mode"]]
    t = det.time / 50.0
    return det.mode == ch["mode"] and ch["start"] - L / 2 <= t <= \
        ch["start"] + (C.MODE_R[ch["mode"]] - 0.5) * L


def timing_error(det, ch):
    L = C.MODE_L[ch["mode"]]
    offset = det.time / 50.0 - ch["start"]
    return offset - L * round(offset / L)


# counted[w] holds the samples of hop w + 1 blanked in window w
def blanked_in_hops(counted, c, first, last):
    hops = [h for h in range(max(first, 1), last + 1) if h - 1 < counted.shape[0]]
    return int(sum(counted[h - 1, c] for h in hops)), C.HOP * len(hops)


def channel_record(index, c, ch, results):
    rec = {"run": index, "channel": c, "mode": ch["mode"], "snr_db": round(ch["snr_db"], 2),
           "start": round(ch["start"], 3), "sigma": round(ch["sigma"]),
           "tones": len(ch["tones"]), "late_tones": sum(t["start"] > 0 for t in ch["tones"]),
           "impulses": len(ch["impulses"]), "echo": bool(ch["echo"])}
    if "train" in ch:
        rec["train_hz"] = round(ch["train"]["hz"])
    L = C.MODE_L[ch["mode"]]
    span = (int(ch["start"] // C.HOP), int((ch["start"] + C.MODE_R[ch["mode"]] * L) // C.HOP))
    for blanker, by_model in results.items():
        rec[blanker] = {}
        for name, (dets, reports, counted) in by_model.items():
            hits = {}
            false = 0
            for window in range(C.WARMUP_HOPS, len(dets)):
                for det in dets[window][c * C.MODES:(c + 1) * C.MODES]:
                    if det.hit and in_span(det, ch):
                        hits[window] = det
                    elif det.hit:
                        false += 1
            out = {"windows": {w: (round(d.time, 2), round(d.metric, 2)) for w, d in hits.items()},
                   "false": false, "blanked": int(counted[:, c].sum()),
                   "span_blanked": blanked_in_hops(counted, c, *span)}
            if hits:
                best = max(hits.values(), key=lambda d: d.metric)
                out["error"] = round(timing_error(best, ch), 3)
            events = [r for r in reports if r.mode == ch["mode"] and r.mask >> c & 1 and
                      ch["start"] - L / 2 <= r.times[c] / 50.0 <=
                      ch["start"] + C.MODE_R[ch["mode"]] * L]
            out["events"] = len(events)
            rec[blanker][name] = out
    return rec


def run(args):
    index, seed, wide, fixed_too, on = args
    rng = np.random.default_rng([seed, index])
    channels = [draw_channel(rng, wide) for _ in range(C.CHANNELS)]
    samples = synthesize(rng, channels)
    results = run_models(samples, on, ("off",) if wide else BLANKER, fixed_too)
    return [channel_record(index, c, ch, results) for c, ch in enumerate(channels)]


# every level draws the same preambles, noise and train times
def train_run(args):
    index, seed, level, on = args
    rng = np.random.default_rng([seed, 5000 + index])
    channels = [draw_train_channel(rng, level) for _ in range(C.CHANNELS)]
    samples = synthesize(rng, channels)
    results = run_models(samples, on)
    records = [channel_record(index, c, ch, results) for c, ch in enumerate(channels)]
    for rec in records:
        rec["train_level"] = level
    return records


def trace_task(args):
    from .trace_disagreement import describe, trace_train
    index, channel, level, blanker, seed, on = args
    return describe(trace_train(index, channel, level, blanker, seed, on))


def count_hits(dets, channels):
    hits = np.zeros((channels, C.MODES), dtype=int)
    for window in range(C.WARMUP_HOPS, len(dets)):
        for det in dets[window]:
            hits[det.channel, det.mode] += det.hit
    return hits


def noise_run(args):
    index, seed, hops, blanker, on = args
    rng = np.random.default_rng([seed, 1000 + index])
    ticks = hops * C.HOP + C.HOP
    sigma = np.array([log_uniform(rng, *SIGMA_RANGE) for _ in range(C.CHANNELS)])
    samples = siggen.quantize(rng.standard_normal((ticks, C.CHANNELS)) * sigma)
    results = run_models(samples, on, (blanker,))[blanker]
    out = {"blanker": blanker, "windows": (hops - C.WARMUP_HOPS) * C.CHANNELS,
           "samples": hops * C.HOP * C.CHANNELS}
    for name, (dets, _, counted) in results.items():
        out[name] = {"hits": count_hits(dets, C.CHANNELS).sum(axis=0).tolist(),
                     "blanked": int(counted.sum())}
    return out


# white noise with impulses drawn as in the standard set, jammers too when asked
def impulse_run(args):
    index, seed, jammers, on = args
    rng = np.random.default_rng([seed, (4000 if jammers else 3000) + index])
    ticks = HOPS * C.HOP + C.HOP
    x = np.zeros((ticks, C.CHANNELS))
    late = []
    for c in range(C.CHANNELS):
        sigma = log_uniform(rng, *SIGMA_RANGE)
        x[:, c] = rng.standard_normal(ticks) * sigma
        tones = draw_tones(rng, int(rng.integers(C.MODES))) if jammers else []
        add_disturbances(x[:, c], {"tones": tones, "impulses": draw_impulses(rng)})
        late.append(any(t["start"] > 0 for t in tones))
    results = run_models(siggen.quantize(x), on)
    out = {"late": late, "windows": HOPS - C.WARMUP_HOPS, "samples": HOPS * C.HOP}
    for blanker, by_model in results.items():
        for name, (dets, _, counted) in by_model.items():
            out[blanker, name] = {"hits": count_hits(dets, C.CHANNELS).sum(axis=1).tolist(),
                                  "blanked": counted.sum(axis=0).tolist()}
    return out


def dispatch(task):
    kind, args = task
    return kind, {"standard": run, "train": train_run, "noise": noise_run,
                  "impulse": impulse_run}[kind](args)


def compare(rec, blanker):
    fixed = rec[blanker]["fixed"]["windows"]
    flt = rec[blanker]["float"]["windows"]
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


def percent(x):
    return "%.2f%%" % (100 * x)


def rate(count, total):
    return "%.1e" % (count / total) if total else "none"


def detection_figures(records, blanker, name):
    found = [r for r in records if r[blanker][name]["windows"]]
    errors = np.array([r[blanker][name]["error"] for r in found])
    total = len(records)
    within = np.mean(np.abs(errors) <= 1) if found else 0.0
    return {"detected": len(found) / total if total else 0.0, "within": within,
            "rms": float(np.sqrt(np.mean(errors ** 2))) if found else 0.0,
            "events": float(np.mean([r[blanker][name]["events"] for r in found])) if found else 0.0}


def median_errors(records, blanker, name):
    out = []
    for m in range(C.MODES):
        errors = np.abs([r[blanker][name]["error"] for r in records
                         if r["mode"] == m and r[blanker][name]["windows"] and not r["echo"]])
        out.append(errors)
    return out


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(w) for cell, w in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    return lines


def level_name(level):
    return "%g times" % level


def train_levels(trains):
    return sorted({r["train_level"] for r in trains})


def train_disagreements(trains):
    return [(r, b, why) for r in trains for b in BLANKER for ok, why in [compare(r, b)] if not ok]


def train_table(trains, causes):
    rows = [["train level", "blanker", "agreement", "disagreements", "detected, fixed",
             "detected, reference", "causes"]]
    for level in train_levels(trains):
        sel = [r for r in trains if r["train_level"] == level]
        for b in BLANKER:
            bad = [(r["run"], r["channel"]) for r in sel if not compare(r, b)[0]]
            found = {n: np.mean([bool(r[b][n]["windows"]) for r in sel]) for n in MODELS}
            kinds = {}
            for run, channel in bad:
                cause = causes.get((run, channel, level, b), "untraced").split(" (")[0]
                cause = cause.split(": ", 1)[-1]
                kinds[cause] = kinds.get(cause, 0) + 1
            rows.append([level_name(level), b, percent(1 - len(bad) / len(sel)), str(len(bad)),
                         percent(found["fixed"]), percent(found["float"]),
                         ", ".join("%s %d" % item for item in sorted(kinds.items())) or "none"])
    return table(rows)


def summarize(parts, seconds, command, on, causes):
    standard = parts.get("standard", [])
    trains = parts.get("train", [])
    noise = parts.get("noise", [])
    impulse = parts.get("impulse", [])
    columns = [(b, n) for b in BLANKER for n in MODELS]
    per_channel = (HOPS - C.WARMUP_HOPS) * C.MODES
    lines = ["command: %s" % command,
             "preambles: %d, train preambles %d, runtime %.0f s" % (len(standard), len(trains),
                                                                 seconds),
             "blanker on: %s" % ", ".join("%s %d" % (f, getattr(registers("on", on), f))
                                          for f in FIELDS), ""]

    disagree = {b: [(r, why) for r in standard for ok, why in [compare(r, b)] if not ok]
                for b in BLANKER}
    agreement = {b: 1 - len(disagree[b]) / max(len(standard), 1) for b in BLANKER}
    figures = {col: detection_figures(standard, *col) for col in columns}
    medians = {col: median_errors(standard, *col) for col in columns}

    rows = [["figure"] + ["%s %s" % col for col in columns]]

    def add(label, values):
        rows.append([label] + list(values))

    add("agreement with the reference, standard set",
        [percent(agreement[b]) if n == "fixed" else "" for b, n in columns])
    add("detection, standard set", [percent(figures[col]["detected"]) for col in columns])
    add("detection, timing within one sample", [percent(figures[col]["within"]) for col in columns])
    for m in range(C.MODES):
        add("detection, median |error| mode %d, no echo" % m,
            ["%.2f" % np.median(medians[col][m]) if medians[col][m].size else "none"
             for col in columns])
    add("detection, events per detected preamble",
        ["%.2f" % figures[col]["events"] for col in columns])
    add("false alarms, standard set, per window and mode",
        [rate(sum(r[b][n]["false"] for r in standard), len(standard) * per_channel)
         for b, n in columns])
    if noise:
        add("white noise, false alarms per window and mode",
            [noise_range(noise, b, n) for b, n in columns])
        add("white noise, samples blanked",
            [blank_fraction(noise, b, n) for b, n in columns])
    if impulse:
        for jammers, label in ((False, "impulses in white noise"),
                               (True, "impulses and jammers in white noise")):
            sel = [p for p in impulse if p["jammers"] == jammers]
            if not sel:
                continue
            add("%s, false alarms per window and mode" % label,
                [impulse_rate(sel, b, n, lambda late: True) for b, n in columns])
            if jammers:
                add("%s, no late jammer, false alarms" % label,
                    [impulse_rate(sel, b, n, lambda late: not late) for b, n in columns])
            add("%s, samples blanked" % label,
                [impulse_blanked(sel, b, n) for b, n in columns])
    for level in train_levels(trains):
        sel = [r for r in trains if r["train_level"] == level]
        label = "train 20 to 200 kHz at %s the mean magnitude" % level_name(level)
        add("%s, detection" % label, [percent(detection_figures(sel, *col)["detected"])
                                      for col in columns])
        add("%s, samples blanked" % label, [record_blanked(sel, b, n) for b, n in columns])
    strong = [r for r in standard if r["snr_db"] > STRONG_DB]
    add("blanked samples, standard set", [record_blanked(standard, b, n) for b, n in columns])
    add("blanked samples, hops of preambles above %d dB (%d)" % (STRONG_DB, len(strong)),
        [span_blanked(strong, b, n) for b, n in columns])
    lines += table(rows)

    lines.append("")
    lines += resolution(standard, "standard set")
    for level in train_levels(trains):
        lines += resolution([r for r in trains if r["train_level"] == level],
                            "train set at %s" % level_name(level))
    lines.append("agreement: %s with the blanker on (%d disagreements), %s off (%d), target 99.5%%"
                 % (percent(agreement["on"]), len(disagree["on"]), percent(agreement["off"]),
                    len(disagree["off"])))
    worst = min(agreement.values())
    if trains:
        lines.append("")
        lines += train_table(trains, causes)
        for level in train_levels(trains):
            sel = [r for r in trains if r["train_level"] == level]
            for b in BLANKER:
                share = 1 - sum(not compare(r, b)[0] for r in sel) / len(sel)
                worst = min(worst, share)
                lines.append("agreement under trains at %s: %s with the blanker %s, target 99.5%%"
                             % (level_name(level), percent(share), b))
        lines.append("train disagreements (level, blanker, run, channel, mode, SNR dB, train Hz, "
                     "kind, cause)")
        for r, b, why in train_disagreements(trains):
            lines.append("%s %s %d %d %d %+.2f %d %s %s" % (
                level_name(r["train_level"]), b, r["run"], r["channel"], r["mode"], r["snr_db"],
                r["train_hz"], why, causes.get((r["run"], r["channel"], r["train_level"], b),
                                               "untraced")))
    lines += details(standard, trains, noise, impulse, disagree)
    return worst, "\n".join(lines) + "\n"


def noise_range(noise, blanker, name):
    sel = [p for p in noise if p["blanker"] == blanker]
    windows = sum(p["windows"] for p in sel)
    if not windows:
        return "none"
    hits = np.sum([p[name]["hits"] for p in sel], axis=0)
    return "%.1e to %.1e" % (hits.min() / windows, hits.max() / windows)


def blank_fraction(noise, blanker, name):
    sel = [p for p in noise if p["blanker"] == blanker]
    samples = sum(p["samples"] for p in sel)
    return "%.1e" % (sum(p[name]["blanked"] for p in sel) / samples) if samples else "none"


def impulse_rate(parts, blanker, name, keep):
    hits = 0
    windows = 0
    for p in parts:
        for c, late in enumerate(p["late"]):
            if keep(late):
                hits += p[blanker, name]["hits"][c]
                windows += p["windows"] * C.MODES
    return rate(hits, windows)


def impulse_blanked(parts, blanker, name):
    blanked = sum(sum(p[blanker, name]["blanked"]) for p in parts)
    samples = sum(p["samples"] * C.CHANNELS for p in parts)
    return "%.1e" % (blanked / samples)


def record_blanked(records, blanker, name):
    samples = len(records) * HOPS * C.HOP
    return "%.1e" % (sum(r[blanker][name]["blanked"] for r in records) / samples) \
        if records else "none"


def span_blanked(records, blanker, name):
    blanked = sum(r[blanker][name]["span_blanked"][0] for r in records)
    samples = sum(r[blanker][name]["span_blanked"][1] for r in records)
    return "%.1e" % (blanked / samples) if samples else "none"


# the paired outcomes of one preamble set, blanker off against on
def resolution(records, label):
    out = []
    total = len(records)
    if not total:
        return out
    for name in MODELS:
        off = np.array([bool(r["off"][name]["windows"]) for r in records])
        on = np.array([bool(r["on"][name]["windows"]) for r in records])
        lost = int(np.sum(off & ~on))
        gained = int(np.sum(~off & on))
        p = off.mean()
        independent = np.sqrt(2 * p * (1 - p) / total)
        paired = np.sqrt(lost + gained - (gained - lost) ** 2 / total) / total
        out.append("resolution, %s, %s: detection %+.2f points with the blanker on, %d lost and "
                   "%d gained of %d, standard error of the difference %.2f points paired, "
                   "%.2f points for two independent sets" % (
                       label, name, 100 * (on.mean() - p), lost, gained, total, 100 * paired,
                       100 * independent))
    return out


def details(standard, trains, noise, impulse, disagree):
    lines = []
    for blanker in BLANKER:
        lines.append("")
        lines.append("blanker %s" % blanker)
        lines.append("timing error against the injected start, detected preambles without echo, "
                     "median and 90th percentile of |error| in samples (fixed / float)")
        for m in range(C.MODES):
            row = []
            for name in MODELS:
                errors = median_errors(standard, blanker, name)[m]
                row.append("%.2f %.2f" % (np.median(errors), np.quantile(errors, 0.9))
                           if errors.size else "none")
            lines.append("mode %d: %s / %s" % (m, row[0], row[1]))
        lines.append("false alarms per window and mode by channel condition (fixed / float)")
        per_channel = (HOPS - C.WARMUP_HOPS) * C.MODES
        groups = [
            ("with late jammer", lambda r: r["late_tones"] > 0),
            ("without late jammer", lambda r: r["late_tones"] == 0),
            ("without late jammer, with impulses",
             lambda r: r["late_tones"] == 0 and r["impulses"]),
            ("without late jammer and impulses, preamble above the 10 dB span",
             lambda r: r["late_tones"] == 0 and not r["impulses"] and
             r["snr_db"] >= P50_DB[r["mode"]] + SPAN_DB),
            ("without late jammer and impulses, preamble within the 10 dB span",
             lambda r: r["late_tones"] == 0 and not r["impulses"] and
             r["snr_db"] < P50_DB[r["mode"]] + SPAN_DB)]
        for label, keep in groups:
            sel = [r for r in standard if keep(r)]
            if sel:
                rates = [sum(r[blanker][name]["false"] for r in sel) / (len(sel) * per_channel)
                         for name in MODELS]
                lines.append("%s: %.1e / %.1e (%d channels)" % (label, rates[0], rates[1],
                                                                len(sel)))
        sel = [p for p in noise if p["blanker"] == blanker]
        if sel:
            windows = sum(p["windows"] for p in sel)
            hits = {name: np.sum([p[name]["hits"] for p in sel], axis=0) for name in MODELS}
            lines.append("white Gaussian noise only, %d windows per mode: false alarms per mode "
                         "(fixed / float)" % windows)
            lines.append(", ".join("mode %d: %d / %d (%.1e / %.1e)" % (
                m, hits["fixed"][m], hits["float"][m], hits["fixed"][m] / windows,
                hits["float"][m] / windows) for m in range(C.MODES)))
        for jammers in (False, True):
            sel = [p for p in impulse if p["jammers"] == jammers]
            if sel:
                windows = sum(p["windows"] * len(p["late"]) for p in sel)
                hits = {name: sum(sum(p[blanker, name]["hits"]) for p in sel) for name in MODELS}
                lines.append("impulses%s in white noise, %d windows of %d channels: %d / %d hits "
                             "(fixed / float)" % (" and jammers" if jammers else "", windows,
                                                  sum(len(p["late"]) for p in sel),
                                                  hits["fixed"], hits["float"]))
        for level in train_levels(trains):
            lines.append("train detection at %s by train frequency (fixed / float)"
                         % level_name(level))
            for lo, hi in ((20e3, 50e3), (50e3, 100e3), (100e3, 200e3)):
                sel = [r for r in trains if lo <= r["train_hz"] < hi + 1 and
                       r["train_level"] == level]
                if sel:
                    lines.append("%d to %d kHz: %.2f / %.2f (%d)" % (
                        lo / 1e3, hi / 1e3,
                        np.mean([bool(r[blanker]["fixed"]["windows"]) for r in sel]),
                        np.mean([bool(r[blanker]["float"]["windows"]) for r in sel]), len(sel)))
        lines.append("detection probability by SNR (fixed / float), per mode")
        edges = np.arange(-16, 42, 4)
        for m in range(C.MODES):
            row = []
            for lo, hi in zip(edges[:-1], edges[1:]):
                sel = [r for r in standard if r["mode"] == m and lo <= r["snr_db"] < hi]
                if sel:
                    pf = np.mean([bool(r[blanker]["fixed"]["windows"]) for r in sel])
                    pr = np.mean([bool(r[blanker]["float"]["windows"]) for r in sel])
                    row.append("%+d..%+d dB: %.2f/%.2f (%d)" % (lo, hi, pf, pr, len(sel)))
            lines.append("mode %d: %s" % (m, ", ".join(row)))
        lines.append("disagreements (run, channel, mode, SNR dB, start tick, sigma, tones, "
                     "late tones, impulses, echo, kind, fixed windows, float windows)")
        for rec, why in disagree[blanker]:
            lines.append("%d %d %d %+.2f %.3f %d %d %d %d %s %s fixed=%s float=%s" % (
                rec["run"], rec["channel"], rec["mode"], rec["snr_db"], rec["start"],
                rec["sigma"], rec["tones"], rec["late_tones"], rec["impulses"], rec["echo"], why,
                rec[blanker]["fixed"]["windows"], rec[blanker]["float"]["windows"]))
    return lines


def pilot(records):
    out = []
    for m in range(C.MODES):
        sel = sorted((r["snr_db"], bool(r["off"]["float"]["windows"])) for r in records
                     if r["mode"] == m)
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
    parser.add_argument("--impulse-runs", type=int, default=40)
    parser.add_argument("--jammer-runs", type=int, default=40)
    parser.add_argument("--train-runs", type=int, default=50)
    parser.add_argument("--on", default="",
                        help="blanker settings of the on column, e.g. k=1,hold=32")
    parser.add_argument("--pilot", action="store_true",
                        help="floating-point reference only, SNR -20 to +20 dB, blanker off")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    on = parse_settings(args.on)
    begin = time.time()
    if args.pilot:
        tasks = [("standard", (i, args.seed, True, False, on)) for i in range(args.runs)]
    else:
        # the long noise runs go first so that the pool ends together
        tasks = [("noise", (i, args.seed, args.noise_hops, b, on))
                 for i in range(args.noise_runs) for b in BLANKER]
        tasks += [("train", (i, args.seed, level, on)) for level in TRAIN_LEVELS
                  for i in range(args.train_runs)]
        tasks += [("impulse", (i, args.seed, False, on)) for i in range(args.impulse_runs)]
        tasks += [("impulse", (i, args.seed, True, on)) for i in range(args.jammer_runs)]
        tasks += [("standard", (i, args.seed, False, True, on)) for i in range(args.runs)]
    with multiprocessing.Pool(args.jobs) as pool:
        done = pool.map(dispatch, tasks, chunksize=1)
        parts = {}
        for (kind, args_), (_, result) in zip(tasks, done):
            if kind == "impulse":
                result["jammers"] = args_[2]
            if kind in ("standard", "train"):
                parts.setdefault(kind, []).extend(result)
            else:
                parts.setdefault(kind, []).append(result)

        # every disagreement under trains traced to its stage
        keys = [(r["run"], r["channel"], r["train_level"], b)
                for r, b, _ in train_disagreements(parts.get("train", []))]
        traced = pool.map(trace_task, [key + (args.seed, on) for key in keys], chunksize=1)
    causes = dict(zip(keys, traced))
    with open(os.path.join(args.out, "records.json"), "w") as f:
        json.dump({"standard": parts.get("standard", []), "train": parts.get("train", [])}, f)
    if args.pilot:
        text = pilot(parts["standard"])
        print(text, end="")
        return 0
    command = " ".join([os.path.basename(sys.executable), "-m", "plcmodel.stats"] + sys.argv[1:])
    agree, text = summarize(parts, time.time() - begin, command, on, causes)
    with open(os.path.join(args.out, "summary.txt"), "w") as f:
        f.write(text)
    print(text, end="")
    return 0 if agree >= 0.995 else 1


if __name__ == "__main__":
    sys.exit(main())
