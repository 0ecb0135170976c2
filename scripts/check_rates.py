#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from plcmodel import consts as C  # noqa: E402

# figures of the specification (Sizes and margins, Transforms, Mode correlator)
CLK_DSP_PS = 10000.0
HOP_CYCLES = 25600
HOP_SAMPLES = C.CHANNELS * C.N
RATE_LIMIT = 48.0
MIN_WINDOWS = 1000
START_HOPS = C.WARMUP_HOPS
HEADER_QUEUE = 2
WINDOW_QUEUE = 4
DERIVATIONS = os.path.join(ROOT, "doc", "spec", "derivations.rst")


def derived_latency():
    """The report latency rows of the specification, which give the grid wait and the
    distance of every stage from the window stream to the correlator records."""
    number = r"([\d,]+)"
    with open(DERIVATIONS) as f:
        text = f.read()
    wait = re.search(r"Grid wait and the first eleven windows \(%s \+ %s \+ 11 x 1,024 "
                     r"cycles\)" % (number, number), text)
    stages = re.search(r"Last window to its records \(%s \+ %s \+ %s \+ %s cycles\)" %
                       ((number,) * 4), text)
    if not wait or not stages:
        raise CheckError("no grid wait or record distance found in %s" %
                         os.path.relpath(DERIVATIONS, ROOT))
    wait = [int(x.replace(",", "")) for x in wait.groups()]
    stages = [int(x.replace(",", "")) for x in stages.groups()]
    return sum(wait) + 11 * C.N + sum(stages), stages


MODES = range(C.MODES)
STREAMS = ["window", "spectrum", "weighted"] + ["%s%d" % (kind, m) for m in MODES
                                                 for kind in ("input", "product", "inverse",
                                                              "search")]
HEADED = ["window", "spectrum", "weighted"] + ["input%d" % m for m in MODES]
COUNTS = ["buffer_reads", "buffer_overruns", "buffer_margin", "queue_stall", "queue_drops",
          "drop_count", "event_stall", "events_taken", "report_stall",
          "ring_blocks_dropped"] + ["refine_busy%d" % m for m in MODES]


class CheckError(Exception):
    pass


class Result:

    def __init__(self):
        self.lines = []
        self.failures = 0
        self.figures = {}

    def ok(self, name, text):
        self.lines.append("ok    %-9s %s" % (name, text))

    def fail(self, name, text):
        self.failures += 1
        self.lines.append("FAIL  %-9s %s" % (name, text))

    def note(self, name, text):
        self.lines.append("note  %-9s %s" % (name, text))

    def failed(self, name):
        return any(line.startswith("FAIL  %-9s" % name) for line in self.lines)


class Window:

    def __init__(self, fields):
        self.unit = fields[1]
        self.first = int(fields[2])
        self.samples = int(fields[3])
        self.gaps = int(fields[4])
        self.marks = int(fields[5])
        self.channel = int(fields[6])
        self.start = int(fields[7], 16)
        self.inv_first = int(fields[8])
        self.inv_end = int(fields[9])
        self.state = fields[10]
        if self.state not in ("done", "cut", "open"):
            raise ValueError

    def header(self):
        return (self.channel, self.start, self.inv_first, self.inv_end)


class Log:

    def __init__(self, directory):
        path = os.path.join(directory, "rates.txt")
        if not os.path.exists(path):
            raise CheckError("missing file rates.txt")
        self.windows = {name: [] for name in STREAMS}
        self.hops = []
        self.ready = []
        self.dets = {m: [] for m in MODES}
        self.overflows = []
        self.completions = []
        self.ring = []
        self.stray = {}
        self.counts = {}
        self.clock = None
        self.end = None
        with open(path) as f:
            for number, line in enumerate(f, 1):
                fields = line.split()
                if not fields:
                    continue
                try:
                    self.parse(fields)
                except (ValueError, IndexError, KeyError):
                    raise CheckError("unparsed line %d in rates.txt: %s" % (number, line.strip()))
        if self.end is None:
            raise CheckError("the simulation did not reach its end (no end line in rates.txt)")
        if self.clock is None:
            raise CheckError("no clock line in rates.txt")

    def parse(self, fields):
        kind = fields[0]
        if kind == "window":
            if fields[1] not in self.windows or len(fields) != 11:
                raise KeyError
            self.windows[fields[1]].append(Window(fields))
        elif kind == "hop":
            self.hops.append((int(fields[1]), int(fields[2], 16)))
        elif kind == "ready":
            self.ready.append((int(fields[1]), int(fields[2], 16)))
        elif kind == "det":
            m = int(fields[1])
            self.dets[m].append({"cycle": int(fields[2]), "channel": int(fields[3]),
                                 "start": int(fields[4], 16), "hit": int(fields[5]),
                                 "lag": int(fields[6]), "frac": int(fields[7]),
                                 "metric": int(fields[8])})
        elif kind == "overflow":
            self.overflows.append((fields[1], int(fields[2])))
        elif kind == "complete":
            self.completions.append((int(fields[1]), int(fields[2])))
        elif kind == "ring":
            self.ring.append((int(fields[1]), int(fields[2])))
        elif kind == "stray":
            self.stray[fields[1]] = int(fields[2])
        elif kind == "count":
            self.counts[fields[1]] = int(fields[2])
        elif kind == "clock":
            self.clock = (int(fields[1]), float(fields[2]))
        elif kind == "end":
            self.end = (int(fields[1]), float(fields[2]))
        else:
            raise ValueError


def parse_ticks(directory):
    path = os.path.join(directory, "ticks.txt")
    if not os.path.exists(path):
        raise CheckError("missing file ticks.txt")
    valid = {}
    live = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            try:
                tick = int(fields[1], 16)
                valid[tick] = int(fields[3], 16)
                live[tick] = int(fields[4], 16)
            except (ValueError, IndexError):
                raise CheckError("unparsed line %d in ticks.txt" % number)
    if not valid:
        raise CheckError("no tick in ticks.txt")
    return valid, live


def check_log_file(result, directory):
    path = os.path.join(directory, "sim.log")
    if not os.path.exists(path):
        raise CheckError("missing file sim.log")
    with open(path) as f:
        text = f.read()
    bad = [line for line in text.splitlines()
           if "%Error" in line or "file not found" in line or "tb_top:" in line
           or "tb_rates:" in line]
    if bad:
        result.fail("run", "sim.log: %s" % bad[0])
    if "$finish" not in text:
        result.fail("run", "the simulation did not finish (no $finish in sim.log)")


def check_activity(result, log):
    silent = [name for name in STREAMS if not any(w.state == "done" for w in log.windows[name])]
    silent += ["det%d" % m for m in MODES if not log.dets[m]]
    if not log.hops:
        silent.append("hop")
    if not log.ready:
        silent.append("ready")
    if not log.completions:
        silent.append("complete")
    missing = [name for name in COUNTS if name not in log.counts]
    missing += [name for name in STREAMS if name not in log.stray]
    if missing:
        result.fail("activity", "no final line of %s" % ", ".join(missing))
    if log.counts.get("buffer_reads", 0) == 0:
        silent.append("buffer reads")
    if log.counts.get("events_taken", 0) == 0:
        silent.append("event records taken")
    if not any(w.marks for w in log.windows["weighted"]):
        silent.append("noise average writes")
    for m in MODES:
        if not any(w.marks for w in log.windows["search%d" % m]):
            silent.append("lags searched by correlator %d" % m)
    if silent:
        result.fail("activity", "monitors that never fired: %s" % ", ".join(silent))
    elif not missing:
        result.ok("activity", "every monitor fired, %d windows logged" %
                  sum(len(v) for v in log.windows.values()))


def clock_period(result, log):
    (c0, t0), (c1, t1) = log.clock, log.end
    period = (t1 - t0) / (c1 - c0)
    if abs(period - CLK_DSP_PS) > 0.01:
        result.fail("clock", "clk_dsp period %.4f ps, not %.0f ps" % (period, CLK_DSP_PS))
    return period


def match(up, down, latency, end, headers):
    """Pairs every finished window of up with the window of down that starts latency cycles
    later. Windows too close to the end are in flight."""
    by_first = {w.first: w for w in down}
    matched = []
    lost = []
    flight = 0
    used = set()
    for window in up:
        if window.state != "done":
            continue
        other = by_first.get(window.first + latency)
        if other is None or other.state == "open":
            if window.first + latency + C.N >= end:
                flight += 1
            else:
                lost.append(window)
            continue
        used.add(other.first)
        if headers and other.header() != window.header():
            lost.append(window)
            continue
        matched.append((window, other))
    spurious = [w for w in down if w.first not in used and w.state != "open"]
    return matched, lost, spurious, flight


def largest_in_flight(entries, exits):
    events = sorted([(c, 1) for c in entries] + [(c, -1) for c in exits])
    level = 0
    top = 0
    for _, step in events:
        level += step
        top = max(top, level)
    return top


def evaluate(directory):
    result = Result()
    figures = result.figures
    try:
        with open(os.path.join(directory, "scenario.json")) as f:
            scenario = json.load(f)
        check_log_file(result, directory)
        log = Log(directory)
        valid, live = parse_ticks(directory)
        end = log.end[0]
        period = clock_period(result, log)
        figures["period"] = period
        figures["sim_ms"] = log.end[1] / 1e9
        check_activity(result, log)
        if result.failed("activity"):
            raise CheckError("the remaining checks need every monitor")
        limit, distances = derived_latency()
        figures["limit"] = limit
        units = check_streams(result, log, end, distances)
        hops = check_hops(result, log, end)
        check_arbiter(result, log, hops, end, units)
        check_rates(result, log, hops, period, units)
        check_latency(result, log, hops, limit)
        check_lost(result, scenario, log, valid, live, hops, units)
        check_overflows(result, log, hops, units)
        figures["units"] = unit_rows(log, units)
    except (CheckError, OSError, ValueError, KeyError, IndexError, ZeroDivisionError) as error:
        result.fail("run", "%s: %s" % (type(error).__name__, error))
    return result


def check_streams(result, log, end, distances):
    """Windows into and out of every stage. The distances from the window stream to the
    correlator records are the specification's, those inside a correlator are measured on
    its first window and must then hold for every window."""
    forward, noise, fan_out, correlator = distances
    w = log.windows
    units = {}
    inside = {}
    stages = [("forward transform", "window", "spectrum", forward, True),
              ("noise estimator", "spectrum", "weighted", noise, True)]
    for m in MODES:
        stages += [("fan-out %d" % m, "weighted", "input%d" % m, fan_out, True),
                   ("product %d" % m, "input%d" % m, "product%d" % m, None, False),
                   ("inverse %d" % m, "product%d" % m, "inverse%d" % m, None, False),
                   ("search %d" % m, "inverse%d" % m, "search%d" % m, None, False)]
    for name, up, down, latency, headers in stages:
        done = [x for x in w[up] if x.state == "done"]
        if latency is None:
            latency = w[down][0].first - done[0].first if w[down] and done else 0
            inside.setdefault(name.split()[0], set()).add(latency)
        matched, lost, spurious, flight = match(w[up], w[down], latency, end, headers)
        units[name] = {"in": len(done), "out": len(matched), "flight": flight,
                       "lost": len(lost), "spurious": len(spurious), "latency": latency,
                       "pairs": matched}
        if lost or spurious:
            first = (lost or spurious)[0]
            result.fail("windows", "%s: %d windows lost, %d without an input, first at cycle %d"
                        % (name, len(lost), len(spurious), first.first))

    # correlator records, from each correlator's own input
    for m in MODES:
        records = {d["cycle"]: d for d in log.dets[m]}
        lost = []
        flight = 0
        pairs = []
        used = set()
        for x in w["input%d" % m]:
            if x.state != "done":
                continue
            record = records.get(x.first + correlator)
            if record is None:
                if x.first + correlator >= end:
                    flight += 1
                else:
                    lost.append(x)
                continue
            used.add(record["cycle"])
            if (record["channel"], record["start"]) != (x.channel, x.start):
                lost.append(x)
                continue
            pairs.append((x, record))
        spurious = [d for d in log.dets[m] if d["cycle"] not in used]
        units["correlator %d" % m] = {"in": len([x for x in w["input%d" % m]
                                                 if x.state == "done"]),
                                      "out": len(pairs), "flight": flight, "lost": len(lost),
                                      "spurious": len(spurious), "pairs": pairs}
        if lost or spurious:
            result.fail("windows", "correlator %d: %d windows without their record %d cycles "
                        "later, %d records without a window" % (m, len(lost), correlator,
                                                                len(spurious)))

    # windows cut short, left open or with a gap
    for name in STREAMS:
        cut = [x for x in w[name] if x.state == "cut"]
        stuck = [x for x in w[name] if x.state == "open" and x.first + C.N < end - 2]
        if cut or stuck:
            result.fail("windows", "%s: %d windows cut short, %d left open" %
                        (name, len(cut), len(stuck)))
        gaps = sum(x.gaps for x in w[name])
        if gaps:
            stalled = [x for x in w[name] if x.gaps][0]
            result.fail("stalls", "%s: %d cycles without a sample inside a window, first in the "
                        "window at cycle %d" % (name, gaps, stalled.first))
        if log.stray.get(name):
            result.fail("stalls", "%s: %d samples outside any window" % (name, log.stray[name]))
    if not result.failed("stalls"):
        result.ok("stalls", "no gap inside a window and no sample outside one in %d streams" %
                  len(STREAMS))
    if not result.failed("windows"):
        result.ok("windows", "every window reached every stage at its fixed distance: forward "
                  "%d, noise %d, fan-out %d, record %d cycles, and inside the correlators "
                  "product %s, inverse %s, search %s" %
                  (forward, noise, fan_out, correlator,
                   "/".join(str(x) for x in sorted(inside["product"])),
                   "/".join(str(x) for x in sorted(inside["inverse"])),
                   "/".join(str(x) for x in sorted(inside["search"]))))

    # the forward transform's header queue and each correlator's window queue
    queues = [("forward transform", [x.first for x in w["window"]],
               [x.first for x in w["spectrum"]], HEADER_QUEUE)]
    for m in MODES:
        queues.append(("correlator %d" % m, [x.first for x in w["input%d" % m]],
                       [d["cycle"] for d in log.dets[m]], WINDOW_QUEUE))
    for name, entries, exits, size in queues:
        top = largest_in_flight(entries, exits)
        units.setdefault(name, {})["queue"] = top
        if top > size:
            result.fail("overflow", "%s: %d windows in flight, its queue holds %d" %
                        (name, top, size))
    return units


def check_hops(result, log, end):
    """Every hop makes one window of every channel, in channel order, at every stage."""
    hops = log.hops
    starts = [s for _, s in hops]
    skipped = [(a, b) for a, b in zip(starts, starts[1:]) if b - a != C.HOP]
    if skipped:
        result.fail("order", "hops not 512 ticks apart: %s" % skipped[:3])
    streams = [(name, [(x.start, x.channel, x.first) for x in log.windows[name]
                       if x.state == "done"]) for name in HEADED]
    streams += [("det%d" % m, [(d["start"], d["channel"], d["cycle"]) for d in log.dets[m]])
                for m in MODES]
    whole = {}
    for name, entries in streams:
        by_start = {}
        for start, channel, _ in entries:
            by_start.setdefault(start, []).append(channel)
        known = [s for s in by_start if s not in starts]
        if known:
            result.fail("order", "%s: windows of tick %d, at which no hop was accepted" %
                        (name, known[0]))
        complete = 0
        for index, start in enumerate(starts):
            channels = by_start.get(start, [])
            if channels == list(range(C.CHANNELS)):
                complete = index + 1
                continue
            # only the hops still on their way at the end may fall short
            if any(s in by_start for s in starts[index + 1:]) or \
                    (channels and channels != list(range(len(channels)))):
                result.fail("order", "%s: hop at tick %d gave channels %s" %
                            (name, start, channels))
            break
        whole[name] = complete
    if not result.failed("order"):
        result.ok("order", "%d hops, each one window of every channel in channel order at "
                  "every stage, %d to %d hops through each" %
                  (len(starts), min(whole.values()), max(whole.values())))
    return {"starts": starts, "cycles": [c for c, _ in hops], "whole": whole}


def check_arbiter(result, log, hops, end, units):
    """One window completion a hop, once channel 11's records are in."""
    last = {}
    for d in log.dets[0]:
        if d["channel"] == C.CHANNELS - 1:
            last[d["start"] >> 9] = d["cycle"]
    expected = sorted(last)
    seen = [window for _, window in log.completions]
    late = [w for w in expected if w not in seen and last[w] < end - 2000]
    if late or seen != expected[:len(seen)]:
        result.fail("arbiter", "completions for windows %s, expected %s" %
                    (seen[:5], expected[:5]))
    early = [(c, w) for c, w in log.completions if w in last and c <= last[w]]
    if early:
        result.fail("arbiter", "window %d completed before its last record" % early[0][1])
    units["event arbiter"] = {"in": len(log.dets[0]), "out": len(seen),
                              "flight": len(expected) - len(seen)}
    if not result.failed("arbiter"):
        result.ok("arbiter", "%d window records taken, %d hops completed in order" %
                  (len(log.dets[0]), len(seen)))


def hop_samples(windows, start):
    return sum(x.samples for x in windows if x.start == start and x.state == "done")


def check_rates(result, log, hops, period, units):
    """Samples accepted per second over whole hops after the start of the noise average."""
    starts, cycles = hops["starts"], hops["cycles"]
    last = min(hops["whole"][name] for name in ["window"] + ["input%d" % m for m in MODES])
    first = START_HOPS
    if last - 1 <= first:
        raise CheckError("only %d whole hops, the start alone takes %d" % (last, first))
    span = cycles[last - 1] - cycles[first]
    measured = range(first, last - 1)
    figures = result.figures
    figures["hops"] = (first, last - 1, len(starts))
    figures["hop_cycles"] = span / len(measured)
    rows = [("forward transform", "window")] + \
           [("correlator %d" % m, "input%d" % m) for m in MODES]
    rates = {}
    for name, stream in rows:
        windows = log.windows[stream]
        per_hop = [hop_samples(windows, starts[k]) for k in measured]
        wrong = [(starts[k], n) for k, n in zip(measured, per_hop) if n != HOP_SAMPLES]
        if wrong:
            result.fail("duty", "%s: hop at tick %d took %d samples, not %d" %
                        (name, wrong[0][0], wrong[0][1], HOP_SAMPLES))
        total = sum(per_hop)
        rate = total / (span * period * 1e-12) / 1e6
        duty = total / span
        rates[name] = {"rate": rate, "duty": duty, "per_hop": total / len(measured),
                       "windows": total // C.N}
        if rate < RATE_LIMIT:
            result.fail("rate", "%s: %.4f MS/s, below %.0f MS/s" % (name, rate, RATE_LIMIT))
        if total // C.N < MIN_WINDOWS:
            result.fail("rate", "%s: only %d windows after the start, %d needed" %
                        (name, total // C.N, MIN_WINDOWS))
    figures["rates"] = rates
    for m in MODES:
        refine = log.counts["refine_busy%d" % m]
        figures.setdefault("refine", []).append(refine / max(len(log.dets[m]), 1))
    if not result.failed("rate"):
        result.ok("rate", "hops %d to %d, %s" % (
            first, last - 2, ", ".join("%s %.4f MS/s" % (n, r["rate"]) for n, r in rates.items())))
    if not result.failed("duty"):
        result.ok("duty", "every hop %d samples into each unit, %.2f%% of %.1f cycles "
                  "(budget %d of %d)" % (HOP_SAMPLES, 100.0 * rates["forward transform"]["duty"],
                                         figures["hop_cycles"], HOP_SAMPLES, HOP_CYCLES))


def check_latency(result, log, hops, limit):
    """From the cycle in which a hop's ready tick is written to its last correlator record."""
    ready = {tick - C.N + 1: cycle for cycle, tick in log.ready}
    missing = [s for s in hops["starts"] if s not in ready]
    if missing:
        result.fail("latency", "no ready tick logged for the hop at tick %d" % missing[0])
    done = {}
    for m in MODES:
        for d in log.dets[m]:
            done.setdefault(d["start"], []).append(d["cycle"])
    latencies = [(max(cycles) - ready[s], s) for s, cycles in done.items()
                 if s in ready and len(cycles) == C.MODES * C.CHANNELS]
    if not latencies:
        result.fail("latency", "no hop finished in every correlator")
        return
    worst, start = max(latencies)
    result.figures["latency"] = (worst, min(latencies)[0], len(latencies))
    first = {x.start: x.first for x in log.windows["window"] if x.channel == 0}
    result.figures["wait"] = (first[start] - ready[start], start) if start in first else None
    if worst > limit:
        result.fail("latency", "hop at tick %d: last record %d cycles after the hop was ready, "
                    "limit %d" % (start, worst, limit))
    else:
        result.ok("latency", "ready to last record %d to %d cycles over %d hops (limit %d)" %
                  (min(latencies)[0], worst, len(latencies), limit))


def expected_bounds(valid, channel, start):
    invalid = []
    for n in range(C.N):
        bits = valid.get(start + n)
        if bits is None:
            raise CheckError("tick %d of window %d is not in ticks.txt" % (start + n, start))
        if not bits >> channel & 1:
            invalid.append(n)
    return (invalid[0], invalid[-1] + 1) if invalid else (C.N, 0)


def lags_searched(mode, inv_first, inv_end):
    length = C.MODE_L[mode]
    return sum(1 for n in range(C.N - length + 1)
               if n + length <= inv_first or n >= inv_end)


def follow(units, m):
    """Each correlator input window with its window of the peak search."""
    product = {p.first: x for x, p in units["product %d" % m]["pairs"]}
    inverse = {r.first: product[p.first] for p, r in units["inverse %d" % m]["pairs"]
               if p.first in product}
    return [(inverse[r.first], searched) for r, searched in units["search %d" % m]["pairs"]
            if r.first in inverse]


def check_lost(result, scenario, log, valid, live, hops, units):
    """Windows with invalid samples: their bounds, the average and the lags searched."""
    stops = scenario.get("bench", {}).get("adc_stops", [])
    lost_adcs = sorted({a for s in stops for a in ([s["adc"]] if "adc" in s else s["adcs"])})
    lost = [c for a in lost_adcs for c in range(4 * a, 4 * a + 4)]
    others = [c for c in range(C.CHANNELS) if c not in lost]
    figures = result.figures
    figures["lost_channels"] = lost

    # all three ADCs live from this tick on, the outage ticks of each lost ADC
    admitted = min(t for t, bits in live.items() if bits == 7)
    outage = {a: sorted(t for t, bits in live.items() if t > admitted and not bits >> a & 1)
              for a in lost_adcs}
    figures["outage"] = {a: (t[0], t[-1]) if t else None for a, t in outage.items()}

    # scheduler bounds against the valid bits of the tick stream
    wrong = []
    partial = []
    for x in log.windows["window"]:
        if x.state != "done":
            continue
        bounds = expected_bounds(valid, x.channel, x.start)
        if bounds != (x.inv_first, x.inv_end):
            wrong.append((x, bounds))
        if bounds != (C.N, 0):
            partial.append(x)
    if wrong:
        x, bounds = wrong[0]
        result.fail("lost-adc", "%d window headers disagree with the valid bits, first channel "
                    "%d tick %d: %d to %d, expected %d to %d" %
                    (len(wrong), x.channel, x.start, x.inv_first, x.inv_end, bounds[0], bounds[1]))
    after = [x for x in partial if x.start >= admitted]
    figures["admitted"] = admitted
    stray = [x for x in after if x.channel in others]
    if stray:
        result.fail("lost-adc", "channel %d has invalid samples in window %d although its ADC "
                    "ran" % (stray[0].channel, stray[0].start))
    if lost and not [x for x in after if x.channel in lost]:
        result.fail("lost-adc", "no window of channels %s held an invalid sample" % lost)
    whole = [x for x in after if x.inv_first == 0 and x.inv_end == C.N]

    # the noise average is updated by every all-valid window and by no other
    updated = []
    skipped = []
    for x in log.windows["weighted"]:
        if x.state != "done":
            continue
        if (x.inv_first, x.inv_end) == (C.N, 0):
            if not x.marks:
                skipped.append(x)
        elif x.marks:
            updated.append(x)
    if updated:
        result.fail("lost-adc", "%d windows with invalid samples wrote the noise average, first "
                    "channel %d tick %d (%d bins)" % (len(updated), updated[0].channel,
                                                      updated[0].start, updated[0].marks))
    if skipped:
        result.fail("lost-adc", "%d all-valid windows left the noise average alone, first "
                    "channel %d tick %d" % (len(skipped), skipped[0].channel, skipped[0].start))

    # lags searched by every correlator, and the records of windows with no valid lag
    wrong_lags = []
    empty = []
    for m in MODES:
        for x, searched in follow(units, m):
            want = lags_searched(m, x.inv_first, x.inv_end)
            if searched.marks != want:
                wrong_lags.append((m, x, searched.marks, want))
    for m in MODES:
        for x, record in units["correlator %d" % m]["pairs"]:
            if lags_searched(m, x.inv_first, x.inv_end) == 0 and \
                    (record["hit"], record["lag"], record["frac"], record["metric"]) != (0, 0, 0, 0):
                empty.append((m, x, record))
    if wrong_lags:
        m, x, got, want = wrong_lags[0]
        result.fail("search", "%d windows searched over other lags, first correlator %d channel "
                    "%d tick %d: %d lags, expected %d" % (len(wrong_lags), m, x.channel, x.start,
                                                          got, want))
    else:
        result.ok("search", "every window of every correlator searched over exactly its valid "
                  "lags (%s for an all-valid window)" %
                  ", ".join(str(lags_searched(m, C.N, 0)) for m in MODES))
    if empty:
        m, x, record = empty[0]
        result.fail("search", "correlator %d channel %d tick %d has no valid lag but gave hit %d "
                    "lag %d metric %d" % (m, x.channel, x.start, record["hit"], record["lag"],
                                          record["metric"]))

    figures["partial"] = len([x for x in after if x.channel in lost])
    figures["whole_invalid"] = len(whole)
    figures["returned"] = {}
    for a in lost_adcs:
        if not outage[a]:
            continue
        back = [x.start for x in log.windows["window"]
                if x.state == "done" and x.channel == 4 * a and x.start > outage[a][-1] - C.N
                and (x.inv_first, x.inv_end) == (C.N, 0)]
        figures["returned"][a] = back[0] if back else None

    # windows of each channel at every stage, those with invalid samples, average writes
    groups = []
    for label, channels in (("lost", lost), ("running", others)):
        if not channels:
            continue
        seen = [len([x for x in log.windows[name] if x.channel == c and x.state == "done"])
                for name in HEADED for c in channels]
        seen += [len([d for d in log.dets[m] if d["channel"] == c]) for m in MODES
                 for c in channels]
        weighted = [x for x in log.windows["weighted"] if x.channel in channels and
                    x.state == "done"]
        groups.append({"label": label, "channels": channels, "least": min(seen),
                       "most": max(seen),
                       "partial": len([x for x in partial if x.channel in channels]),
                       "whole": len([x for x in whole if x.channel in channels]),
                       "written": len([x for x in weighted if x.marks]),
                       "weighted": len(weighted)})
    figures["groups"] = groups

    if not result.failed("lost-adc"):
        result.ok("lost-adc", "channels %s: %d windows with invalid samples (%d wholly invalid), "
                  "none wrote the noise average, every all-valid window did; channels %s never "
                  "held an invalid sample after the start" %
                  (lost, figures["partial"], len(whole), others))


def unit_rows(log, units):
    """Windows in and out of every unit, for the run record."""
    def gaps(name):
        return sum(x.gaps for x in log.windows[name])

    def cut(name):
        return len([x for x in log.windows[name] if x.state == "cut"])

    def overflows(kind):
        return len([k for k, _ in log.overflows if k.startswith(kind)])

    windows = [x for x in log.windows["window"] if x.state == "done"]
    rows = {"overlap scheduler and window": {
        "in": C.CHANNELS * len(log.hops), "out": len(windows),
        "flight": C.CHANNELS * len(log.hops) - len(windows), "gaps": gaps("window"),
        "lost": overflows("hop") + overflows("buffer") + cut("window")}}
    for name, stream in (("forward transform", "spectrum"), ("noise estimator", "weighted")):
        row = units[name]
        rows[name] = {"in": row["in"], "out": row["out"], "flight": row["flight"],
                      "gaps": gaps(stream), "lost": row["lost"] + row["spurious"] + cut(stream)}
    for m in MODES:
        for name, key, stream in (("product", "product %d", "product%d"),
                                  ("inverse transform", "inverse %d", "inverse%d"),
                                  ("peak search and interpolation", "correlator %d", "search%d")):
            row = units[key % m]
            extra = overflows("refine%d" % m) + overflows("norm%d" % m) \
                if name.startswith("peak") else 0
            if name.startswith("peak"):
                entered = units["search %d" % m]["in"]
                row = dict(row, **{"in": entered, "flight": entered - row["out"]})
            rows["correlator %d, %s" % (m, name)] = {
                "in": row["in"], "out": row["out"], "flight": row["flight"],
                "gaps": gaps(stream % m), "lost": row["lost"] + row["spurious"] + extra +
                cut(stream % m)}
    arbiter = units["event arbiter"]
    rows["event arbiter, window completions"] = {
        "in": arbiter["in"], "out": arbiter["out"], "flight": arbiter["flight"],
        "gaps": log.counts["queue_stall"],
        "lost": log.counts["drop_count"] + overflows("record")}
    return rows


def check_overflows(result, log, hops, units):
    start = hops["cycles"][0] if hops["cycles"] else 0
    for kind, cycle in log.overflows:
        result.fail("overflow", "%s at cycle %d" % (kind, cycle))
    late_ring = [(c, n) for c, n in log.ring if c >= start]
    if late_ring:
        result.fail("overflow", "SDRAM ring dropped block %d at cycle %d, after the first hop" %
                    (late_ring[0][1], late_ring[0][0]))
    for name in ("buffer_overruns", "queue_stall", "queue_drops", "drop_count"):
        if log.counts[name]:
            result.fail("overflow", "%s %d" % (name, log.counts[name]))
    result.figures["counts"] = dict(log.counts)
    result.figures["ring_early"] = [(c, n) for c, n in log.ring if c < start]
    if not result.failed("overflow"):
        result.ok("overflow", "no hop overrun, no buffer overrun (least margin %d ticks in %d "
                  "reads), no detection dropped, largest queues %d of %d and %d of %d" %
                  (log.counts["buffer_margin"], log.counts["buffer_reads"],
                   units["forward transform"]["queue"], HEADER_QUEUE,
                   max(units["correlator %d" % m]["queue"] for m in MODES), WINDOW_QUEUE))


# planted faults: name, check that must fail, change to the copied logs
def edit_rates(change):
    def apply(directory):
        path = os.path.join(directory, "rates.txt")
        with open(path) as f:
            lines = f.read().splitlines()
        lines = change(lines)
        with open(path, "w") as f:
            f.write("".join(line + "\n" for line in lines))
    return apply


def nth(lines, prefix, count=200):
    found = [n for n, line in enumerate(lines) if line.startswith(prefix)]
    return found[min(count, len(found) - 1)]


def set_field(prefix, field, value, count=200):
    def change(lines):
        n = nth(lines, prefix, count)
        fields = lines[n].split()
        fields[field] = value(fields[field])
        lines[n] = " ".join(fields)
        return lines
    return edit_rates(change)


def drop_line(prefix, count=200):
    def change(lines):
        del lines[nth(lines, prefix, count)]
        return lines
    return edit_rates(change)


def slow_hops(lines):
    # every hop 1% longer, as if the windows arrived at 47.5 MS/s
    out = []
    for line in lines:
        fields = line.split()
        if fields[0] == "hop":
            fields[1] = str(int(int(fields[1]) * 1.01))
        out.append(" ".join(fields))
    return out


def partial_written(lines):
    for n, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["window", "weighted"] and fields[8] != "1024" and \
                int(fields[7], 16) > 0:
            fields[5] = "226"
            lines[n] = " ".join(fields)
            return lines
    raise ValueError("no window with invalid samples")


def lost_bounds(lines):
    for n, line in enumerate(lines):
        fields = line.split()
        if fields[:2] == ["window", "window"] and fields[8] != "1024" and \
                int(fields[7], 16) > 0:
            fields[8] = str(int(fields[8]) + 1)
            lines[n] = " ".join(fields)
            return lines
    raise ValueError("no window with invalid samples")


FAULTS = [
    ("gap in a spectrum", "stalls", set_field("window spectrum", 4, lambda v: "1")),
    ("weighted window lost", "windows", drop_line("window weighted")),
    ("record lost", "windows", drop_line("det 2")),
    ("hop overrun", "overflow", edit_rates(lambda l: l + ["overflow hop 500000"])),
    ("detection dropped", "overflow", edit_rates(
        lambda l: [x.replace("count drop_count 0", "count drop_count 1") for x in l])),
    ("slow hops", "rate", edit_rates(slow_hops)),
    ("average written", "lost-adc", edit_rates(partial_written)),
    ("window bounds", "lost-adc", edit_rates(lost_bounds)),
    ("lags searched", "search", set_field("window search1", 5, lambda v: str(int(v) - 1))),
    ("completion lost", "arbiter", drop_line("complete", 40)),
    ("silent monitor", "activity", edit_rates(
        lambda l: [x for x in l if not x.startswith("window inverse3")])),
    ("no end", "run", edit_rates(lambda l: [x for x in l if not x.startswith("end")])),
]

LOGS = ("rates.txt", "ticks.txt", "scenario.json", "sim.log")
TOP_SHOWN = ("outage", "detections", "reports", "latency", "run")


def selftest(directory):
    work = os.path.join(directory, "selftest")
    baseline = evaluate(directory)
    lines = []
    missed = 0
    for name, check, plant in FAULTS:
        copy = os.path.join(work, name.replace(" ", "_"))
        shutil.rmtree(copy, ignore_errors=True)
        os.makedirs(copy)
        for f in LOGS:
            if os.path.exists(os.path.join(directory, f)):
                shutil.copy(os.path.join(directory, f), copy)
        try:
            plant(copy)
            caught = evaluate(copy).failed(check)
        except (ValueError, IndexError, OSError) as error:
            caught = False
            name = "%s (not planted: %s)" % (name, error)
        remark = "  the unchanged logs fail it too" if caught and baseline.failed(check) else ""
        missed += not caught or bool(remark)
        lines.append("selftest: %-7s %-22s by %s%s" % ("caught" if caught else "MISSED", name,
                                                       check, remark))
    lines.append("selftest: %d of %d planted faults caught" % (len(FAULTS) - missed, len(FAULTS)))
    return lines, missed


def source(record_path):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, check=True,
                              capture_output=True, text=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, check=True,
                               capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError):
        return "a tree outside git"
    record = os.path.abspath(record_path)
    changed = [line[3:] for line in dirty.splitlines()
               if os.path.abspath(os.path.join(ROOT, line[3:])) != record]
    if not changed:
        return "commit %s" % head
    listed = ", ".join(changed) if len(changed) <= 6 else "%d files" % len(changed)
    return "working tree on top of %s (changed or added: %s)" % (head, listed)


def read_number(path):
    try:
        with open(path) as f:
            return float(f.read().split()[-1])
    except (OSError, ValueError, IndexError):
        return None


def channel_range(channels):
    return "%d to %d" % (channels[0], channels[-1]) if len(channels) > 1 else str(channels[0])


def record(directory, result, tests, top_lines, top_verdict, tree):
    f = result.figures
    counts = f.get("counts", {})
    rates = f.get("rates", {})
    with open(os.path.join(directory, "scenario.json")) as file:
        bench = json.load(file).get("bench", {})
    clock = bench.get("clock", {})
    stops = bench.get("adc_stops", [])
    wall = read_number(os.path.join(directory, "wall.txt"))
    verdict = not result.failures and not tests[1] and top_verdict
    text = ["# Full-length rate run", ""]

    stopped = ", ".join("ADC %d stopped from instant %s to %s" % (s["adc"], s["stop"], s["start"])
                        for s in stops if "adc" in s) or "no ADC stopped"
    text.append(
        "The whole device was simulated from its ADC pins in Verilator for %.1f ms of clk_dsp "
        "time, all twelve channels live, with %s. The testbench `tb_rates` wraps the top-level "
        "testbench and logs every window at the scheduler's output, after the forward transform "
        "and the noise estimator and at every stage of the four correlators, together with the "
        "event arbiter's window completions. `scripts/check_rates.py` checks these logs, and "
        "`scripts/check_top.py` compares the correlator records and report frames of the same "
        "run with the model." % (f.get("sim_ms", 0.0), stopped))
    text.append("")
    text.append(
        "The run was made with `make rates` on the %s. The simulation took %s of wall time on "
        "one thread. The result was %s: %d checks failed, %s, and the comparison with the "
        "model %s." %
        (tree, "%.0f s" % wall if wall is not None else "an unknown time",
         "a pass" if verdict else "a failure",
         result.failures, tests[0][-1].replace("selftest: ", ""),
         "passed" if top_verdict else "failed"))
    text.append("")

    if "units" in f:
        text += ["## Windows", "",
                 "Every hop made one window of every channel, in channel order, at every stage, "
                 "and every window reached each stage at the fixed distance that the "
                 "specification gives. Gaps are cycles without a sample inside a window, or for "
                 "the arbiter cycles in which its full queue held back a window record. The "
                 "arbiter's output is one completion a hop.", "",
                 "| Unit | Windows in | Windows out | In flight at the end | Gaps | "
                 "Lost or dropped |", "|---|---|---|---|---|---|"]
        for name, row in f["units"].items():
            text.append("| %s | %s | %s | %s | %s | %s |" %
                        (name, "{:,}".format(row["in"]), "{:,}".format(row["out"]),
                         row["flight"], row["gaps"], row["lost"]))
        text.append("")

    if rates:
        first, last, _ = f["hops"]
        text += ["## Rates", "",
                 "The ADC clocks ran %s ppm fast with a wander of %s ppm, so a hop lasted %s "
                 "cycles on average and every unit had to take a little more than 48 MS/s. The "
                 "figures are averaged over hops %d to %d, after the start of the noise "
                 "average. Each correlator takes the same twelve windows of 1,024 bins a hop, one "
                 "bin a cycle, so its budget is the transform's 12,288 of 25,600 cycles (Sizes "
                 "and margins, Rates)." % (clock.get("ppm", 0), clock.get("wander_ppm", 0),
                                           "{:,.1f}".format(f["hop_cycles"]), first, last - 1),
                 "",
                 "| Unit | Samples a hop | Rate, MS/s | Duty | Budget |",
                 "|---|---|---|---|---|"]
        for name, row in rates.items():
            text.append("| %s | %s | %.4f | %.2f%% | 48.00%% |" %
                        (name, "{:,.0f}".format(row["per_hop"]), row["rate"],
                         100.0 * row["duty"]))
        text.append("")
        if "refine" in f:
            text.append("Each refinement took %.0f cycles a window, %.1f%% of a hop, well "
                        "inside the 1,024 cycles before the next search ends." %
                        (max(f["refine"]), 100.0 * C.CHANNELS * max(f["refine"]) / HOP_CYCLES))
        if "latency" in f:
            worst, least, count = f["latency"]
            text.append("From a hop becoming ready to the last correlator record of its twelve "
                        "windows took %s to %s cycles over %d hops (%.1f µs at most), against "
                        "the %s cycles derived in Sizes and margins, Report latency.%s" %
                        ("{:,}".format(least), "{:,}".format(worst), count, worst / 100.0,
                         "{:,}".format(f["limit"]),
                         " The largest equals that figure, because the hop of tick %s became "
                         "ready just after a grid boundary of the scheduler, and its first "
                         "window entered the transform %s cycles later." %
                         ("{:,}".format(f["wait"][1]), "{:,}".format(f["wait"][0]))
                         if worst == f["limit"] and f.get("wait") else ""))
        text.append("")

    if counts:
        if result.failed("overflow") or result.failed("stalls"):
            text.append("Overflows or stalls were seen, as the checks below list.")
        else:
            text.append("No hop overrun, buffer overrun, refinement restart, queue overflow or "
                        "dropped detection was seen. The least distance of a buffer read from "
                        "the overwrite of its sample was %d ticks." % counts["buffer_margin"])
        text.append("The framer held off the arbiter's event records for %s cycles in all, "
                    "which is the normal handshake, and the report FIFO held off the framer for "
                    "%s cycles. The SDRAM ring dropped %d blocks during the controller's power-up "
                    "sequence, before the first hop, as the specification allows." %
                    ("{:,}".format(counts["event_stall"]), "{:,}".format(counts["report_stall"]),
                     len(f.get("ring_early", []))))
        text.append("")

    if f.get("groups"):
        text += ["## Lost ADC", ""]
        for a, span in f.get("outage", {}).items():
            if span is not None:
                text.append(
                    "ADC %d was marked lost from tick %s to tick %s. Every window of its channels "
                    "that held invalid samples was searched over its valid lags only, a wholly "
                    "invalid one over none with an empty record, and none of them wrote the "
                    "noise average. The first all-valid window after the return starts at tick "
                    "%s." % (a, "{:,}".format(span[0]), "{:,}".format(span[1]),
                             "{:,}".format(f["returned"][a]) if f["returned"].get(a) else "none"))
        text.append("The first window of every channel also holds invalid samples, from "
                    "the ticks before all three ADCs were admitted (tick %s)." %
                    "{:,}".format(f["admitted"]))
        text += ["", "| Channels | Windows at each stage | With invalid samples | Wholly invalid "
                 "| Writing the average |", "|---|---|---|---|---|"]
        for g in f["groups"]:
            each = str(g["least"]) if g["least"] == g["most"] else "%d to %d" % (g["least"],
                                                                                 g["most"])
            text.append("| %s | %s | %d | %d | %s of %s |" %
                        (channel_range(g["channels"]), each, g["partial"], g["whole"],
                         "{:,}".format(g["written"]), "{:,}".format(g["weighted"])))
        text.append("")

    text += ["## Checks", "", "```"] + result.lines + top_lines + tests[0][-1:] + ["```", ""]
    text += ["## Not checked", "",
             "The signal units have no back-pressure, so a stall can only show as a gap inside a "
             "window. The rate is set by the ADC clocks, so the run shows that every unit keeps "
             "up with them at 40 ppm fast, not how far above 48 MS/s it could go. One ADC is "
             "lost once, long after the start. The loss of every ADC and a loss within the first "
             "16 windows are not repeated here."]
    return "\n".join(text) + "\n"


def check(directory, record_path):
    result = evaluate(directory)
    tests = selftest(directory)
    top_log = os.path.join(directory, "check_top.log")
    top_verdict = os.path.exists(os.path.join(directory, "verdict.txt"))
    top_lines = []
    if os.path.exists(top_log):
        with open(top_log) as f:
            top_lines = [line.split(": ", 1)[1].rstrip() for line in f
                         if ": " in line and line.split(": ", 1)[1].split()[0] in ("ok", "FAIL")
                         and line.split(": ", 1)[1].split()[1] in TOP_SHOWN]
    for line in result.lines:
        print("rates: " + line)
    for line in tests[0]:
        print(line)
    if record_path:
        text = record(directory, result, tests, top_lines, top_verdict, source(record_path))
        with open(record_path, "w") as f:
            f.write(text)
    failed = result.failures + tests[1]
    print("rates: %s, %d checks failed, %d planted faults missed" %
          ("FAILED" if failed else "passed", result.failures, tests[1]))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("check")
    p.add_argument("directory")
    p.add_argument("--record")
    p = sub.add_parser("selftest")
    p.add_argument("directory")
    args = parser.parse_args()
    if args.command == "check":
        sys.exit(check(args.directory, args.record))
    lines, missed = selftest(args.directory)
    print("\n".join(lines))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
