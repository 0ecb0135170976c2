#!/usr/bin/env python3
import argparse
import copy
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

from plcmodel import consts as C  # noqa: E402
from plcmodel.events import (TICK_WRAP, Arbiter, Detection, Registers, ZeroCrossings,  # noqa: E402
                             payload)

FIELDS = [("type", 0, 1), ("version", 1, 1), ("sequence", 2, 2), ("mode", 4, 1),
          ("winner", 5, 1), ("mask", 6, 2), ("flags", 8, 1), ("phase", 9, 1),
          ("live", 10, 2), ("metric", 12, 4), ("first", 16, 8), ("last", 24, 8),
          ("relative", 32, 4), ("winner_time", 36, 8)]
FIELDS += [("time%d" % c, 44 + 8 * c, 8) for c in range(12)]
FIELDS += [("metric%d" % c, 140 + 4 * c, 4) for c in range(12)]


# Windows, stamps and live changes are counted from the first tick of the stream,
# which carries the number start. Times stay in 1/50 tick whatever the bench's tick period,
# and only the cycles of a stamp are bounded by it.
class Stimulus:
    def __init__(self, windows, regs, start=0, tick_cycles=50):
        self.windows = windows
        self.regs = regs
        self.start = start
        self.tick_cycles = tick_cycles
        self.dets = {}
        self.stamps = {}
        self.live = [(0, 7)]
        self.changes = []

    def tick(self, offset):
        return (self.start + offset) % TICK_WRAP

    def det(self, window, channel, mode, lag=0, frac=0, metric=0, hit=False):
        self.dets[(window, channel, mode)] = Detection(mode, hit, channel, self.tick(window * C.HOP),
                                                       lag, frac, metric)

    def records(self, window):
        out = []
        for channel in range(C.CHANNELS):
            for mode in range(C.MODES):
                det = self.dets.get((window, channel, mode))
                if det is None:
                    det = Detection(mode, False, channel, self.tick(window * C.HOP), 0, 0, 0)
                out.append(det)
        return out

    def numbered_stamps(self):
        return {p: [(self.tick(t), cy) for t, cy in pairs] for p, pairs in self.stamps.items()}

    def live_at(self, tick):
        value = 7
        for start, live in self.live:
            if start <= tick:
                value = live
        return value

    # MERGE_TOL change on merge_tol from `delay` cycles after the given hit leaves the queue
    def tolerance_change(self, hit, delay, value):
        self.changes.append((hit, delay, value))

    # The event half of the model's hop loop. A change in the cycle of its hit's pop applies
    # to that hit, a later one from the next hit on.
    def expected(self, changes=None):
        changes = self.changes if changes is None else changes
        arbiter = Arbiter(copy.copy(self.regs))
        zc = ZeroCrossings(self.numbered_stamps(), self.regs, self.start)
        holds = []
        reports = []
        for window in range(self.windows):
            for det in self.records(window):
                if det.hit:
                    taken = len(holds)
                    for hit, delay, value in changes:
                        if hit == taken and delay == 0:
                            arbiter.regs.merge_tol = value
                    holds.append((det.channel, det.mode))
                    arbiter.detect(det)
                    for hit, delay, value in changes:
                        if hit == taken and delay > 0:
                            arbiter.regs.merge_tol = value
            hop = window * C.HOP + C.N - 1
            reports += arbiter.close(self.tick(window * C.HOP) // C.HOP, self.tick(hop), zc,
                                     self.live_at(hop))
        return arbiter, holds, reports

    def last_tick(self):
        return self.windows * C.HOP + C.N - 1 + 64

    # copy of every hop tick in the stream, tick 511 after reset included
    def copies(self):
        zc = ZeroCrossings(self.numbered_stamps(), self.regs, self.start)
        out = []
        for offset in range(self.last_tick() + 1):
            tick = self.tick(offset)
            if tick % C.HOP == C.HOP - 1:
                stamps, missing = zc.snapshot(tick)
                out.append([tick, [int(m) for m in missing], [[int(v) for v in s] for s in stamps]])
        return out

    def write(self, out):
        late = [(p, t, cy) for p, pairs in self.stamps.items() for t, cy in pairs
                if not 0 <= cy < self.tick_cycles]
        if late:
            raise SystemExit("stamp cycles outside a %d-cycle tick: %s" % (self.tick_cycles, late[:4]))
        with open(os.path.join(out, "stimulus.txt"), "w") as f:
            f.write("R %d %d %d %d %d %d %d\n" % (self.regs.merge_tol, self.regs.zc_adc_latency,
                                                  self.regs.zc_glitch, self.windows, self.last_tick(),
                                                  self.start, self.tick_cycles))
            for window in range(self.windows):
                recs = self.records(window)
                for channel in range(C.CHANNELS):
                    group = recs[4 * channel:4 * channel + 4]
                    hits = sum(1 << d.mode for d in group if d.hit)
                    fields = " ".join("%d %d %d" % (d.lag, d.frac, d.metric) for d in group)
                    f.write("D %d %d %d %s\n" % (window, channel, hits, fields))
            stamps = sorted((int(t), int(cy), p) for p, pairs in self.stamps.items()
                            for t, cy in pairs)
            for tick, cycles, phase in stamps:
                f.write("Z %d %d %d\n" % (phase, tick, cycles))
            for start, live in self.live:
                f.write("L %d %d\n" % (start, live))
            for hit, delay, value in self.changes:
                f.write("M %d %d %d\n" % (hit, delay, value))
            f.write("X\n")


def case_stamps(case):
    ticks = C.HOP * case["hops"] + C.HOP
    stamps = {}
    mains = case.get("mains")
    if mains:
        period = mains.get("period_ticks", 40000)
        for phase in range(3):
            first = mains["first_tick"][phase] if "first_tick" in mains else \
                mains.get("offset", 0) + phase * period // 3
            stamps[phase] = [(t, mains.get("cycles", 0)) for t in range(first, ticks, period)]
    for key, pairs in case.get("zero_crossings", {}).items():
        stamps.setdefault(int(key), [])
        stamps[int(key)] = sorted(stamps[int(key)] + [tuple(p) for p in pairs])
    return stamps


def from_vectors(case_path, vectors):
    with open(case_path) as f:
        case = json.load(f)
    regs = Registers(**case.get("registers", {}))
    stim = Stimulus(case["hops"], regs)
    count = 0
    with open(os.path.join(vectors, "det.txt")) as f:
        for line in f:
            mode, hit, channel, start, lag, frac, metric = [int(v, 16) for v in line.split()]
            if frac >= 32:
                frac -= 64
            stim.det(start // C.HOP, channel, mode, lag, frac, metric, bool(hit))
            count += 1
    if count != case["hops"] * C.CHANNELS * C.MODES:
        raise SystemExit("det.txt holds %d records, expected %d" % (
            count, case["hops"] * C.CHANNELS * C.MODES))
    stim.stamps = case_stamps(case)
    stim.live = []
    previous = None
    with open(os.path.join(vectors, "tick.txt")) as f:
        for tick, line in enumerate(f):
            live = int(line.split()[3], 16)
            if live != previous:
                stim.live.append((tick, live))
                previous = live
    with open(os.path.join(vectors, "report.txt")) as f:
        model_reports = [[int(v, 16) for v in line.split()] for line in f if line.strip()]
    return stim, model_reports


# directed cases from the event and zero-crossing rules
def hit_at(stim, channel, mode, time, metric, window=None):
    tick = (time + 25) // 50
    if window is None:
        window = tick // C.HOP
    lag = tick - window * C.HOP
    frac = time - 50 * tick
    assert 0 <= lag < C.N and -25 <= frac <= 25, (channel, mode, time, window)
    stim.det(window, channel, mode, lag, frac, metric, True)


# Each phase moves its crossing one cycle per hop over the hop tick h of windows 2 on, from
# the last cycle of h - 1 to the first of h + 1, the phases a third of the steps apart. An
# event of window w - 1 lies between the crossings of the two hops before h, so its close
# at h finds a reference only when the crossing at h is left out of the copy.
def hop_step(tick_cycles):
    positions = list(range(-1, tick_cycles + 1))
    steps = len(positions)
    stim = Stimulus(steps + 2, Registers(), tick_cycles=tick_cycles)
    stim.stamps = {phase: [] for phase in range(3)}
    for window in range(steps + 2):
        hop_tick = window * C.HOP + C.N - 1
        step = window - 2
        for phase in range(3):
            position = tick_cycles // 2
            if step >= 0:
                position = positions[(step + phase * steps // 3) % steps]
                hit_at(stim, phase + 3 * (step % 4), phase,
                       50 * (window * C.HOP + 300 + 7 * phase) + 11 * phase - 13, 2000 + step, window - 1)
            stim.stamps[phase].append(divmod(hop_tick * tick_cycles + position, tick_cycles))

    _, _, reports = stim.expected()
    unreferenced = [r for r in reports if r.flags & 1]
    if len(reports) != 3 * steps or len(unreferenced) != 3 or any(bin(r.mask).count("1") != 1 for r in reports):
        raise SystemExit("hop step: %d reports, %d without a reference, expected %d and 3" % (
            len(reports), len(unreferenced), 3 * steps))
    return stim


def directed(name):
    regs = Registers()
    if name in ("zc_hop_step_50", "zc_hop_step_25"):
        return hop_step(int(name.rsplit("_", 1)[1]))
    if name == "two_modes_200_ticks":
        stim = Stimulus(14, regs)
        hit_at(stim, 2, 0, 50 * 5300 + 7, 3000)
        hit_at(stim, 9, 0, 50 * 5300 + 22, 2500)
        hit_at(stim, 2, 2, 50 * 5500 - 3, 1800)
    elif name == "repeats_across_channels":
        stim = Stimulus(14, regs)
        anchor = 50 * 4200 + 11
        step = 50 * C.MODE_L[3]
        hit_at(stim, 1, 3, anchor + 3 * step, 2000, 8)
        hit_at(stim, 3, 3, anchor + 3 * step + 120, 3000, 8)
        hit_at(stim, 6, 3, anchor - 40, 2100, 8)
        hit_at(stim, 0, 3, anchor + 4 * step + 100, 1200, 9)
        hit_at(stim, 2, 3, anchor + 5 * step + regs.merge_tol, 1100, 9)
        hit_at(stim, 6, 3, anchor + 3 * step + 3, 3000, 9)
        hit_at(stim, 9, 3, anchor + 5 * step - regs.merge_tol + 1, 1500, 9)
        hit_at(stim, 11, 3, anchor + 5 * step + regs.merge_tol + 1, 1400, 9)
        hit_at(stim, 10, 3, anchor + 7 * step, 1300, 10)
        hit_at(stim, 5, 3, anchor + 8 * step, 1250, 11)
    elif name == "one_symbol_then_continuous":
        stim = Stimulus(18, regs)
        start = 50 * 4300 + 5
        hit_at(stim, 4, 3, start, 2600)
        for k in range(10):
            hit_at(stim, 7, 3, start + 50 * (128 + 512 * k) + 9, 1500 + 10 * k)
    elif name == "table_full":
        stim = Stimulus(14, regs)
        for channel in range(11):
            hit_at(stim, channel, 0, 50 * (5000 + 37 * channel) + channel, 1000 + channel, 9)
        hit_at(stim, 5, 1, 50 * 6000, 1200, 11)
    elif name == "zc_before_after":
        stim = Stimulus(86, regs)
        stim.stamps = {0: [(2000, 0), (42000, 0)], 1: [(15000, 7)], 2: [(28000, 49)]}
        corrected = 50 * 42000 + regs.zc_adc_latency - (regs.zc_glitch + 3)
        hit_at(stim, 0, 1, 50 * (42000 - 41), 2000)
        hit_at(stim, 3, 1, 50 * (42000 + 10), 2000)
        hit_at(stim, 6, 1, corrected, 2000)
        hit_at(stim, 9, 1, corrected - 1, 2000)
        hit_at(stim, 0, 2, 50 * (42000 + 38), 2000)
        hit_at(stim, 4, 0, 50 * 16000, 2000)
        hit_at(stim, 5, 0, 50 * 29000, 2000)
    elif name == "missing_mains_boundary":
        stim = Stimulus(102, regs)
        close_tick = 100 * C.HOP + C.N - 1
        stim.stamps = {1: [(close_tick - 50000, 0)], 2: [(close_tick - 49999, 0)]}
        hit_at(stim, 1, 2, 50 * 50900, 2000)
        hit_at(stim, 2, 3, 50 * 50950, 2000)
        hit_at(stim, 0, 1, 50 * 51000, 2000)
        hit_at(stim, 0, 0, 50 * 4500, 2000)
    elif name == "all_lost_close":
        stim = Stimulus(14, regs)
        hit_at(stim, 4, 2, 50 * 4400, 2000)
        hit_at(stim, 8, 1, 50 * 6000, 2000)
        stim.live = [(0, 7), (4700, 0), (5700, 7)]
    elif name == "tick_wrap":
        # tick 0 comes 4,096 ticks into the stream, inside window 7
        stim = Stimulus(102, regs, TICK_WRAP - 8 * C.HOP)
        stim.stamps = {0: [(3300, 0), (4400, 21)], 1: [(2223, 3)], 2: [(2224, 0)]}
        stim.live = [(0, 7), (4500, 0), (5000, 7), (5300, 6), (6000, 7)]
        hit_at(stim, 10, 1, 50 * 3400 + 4, 1900)
        hit_at(stim, 0, 3, 50 * 3900 + 9, 2000)
        hit_at(stim, 3, 3, 50 * (3900 + 256) + 40, 2600, 7)
        hit_at(stim, 4, 1, 50 * 3700 - 12, 1500)
        hit_at(stim, 6, 2, 50 * 4250 + 17, 2400, 7)
        hit_at(stim, 7, 1, 50 * (3700 + 384) + 700, 1700, 7)
        hit_at(stim, 9, 3, 50 * (3900 - 256) + 300, 2100)
        hit_at(stim, 9, 2, 50 * (4250 - 320) - 350, 2300)
        hit_at(stim, 6, 3, 50 * (3900 + 512) - 900, 2200)
        hit_at(stim, 0, 0, 50 * 4300 + 1, 3000)
        hit_at(stim, 1, 2, 50 * 50900, 2000)
        hit_at(stim, 2, 3, 50 * 50950, 2000)
        hit_at(stim, 0, 1, 50 * 51000, 2000)
    elif name == "merge_tol_mid_hit":
        # Every episode opens two mode-3 events a quarter and a half symbol off the grid of E,
        # then E, so that E sits in slot 2 and the test of the first hit on it comes about 60
        # cycles after its pop. Both hits lie 600 off a repeat of E, which matches at 1,000
        # and not at 300, and they are 1,200 apart, so they never match each other.
        stim = Stimulus(44, regs)
        step = 50 * C.MODE_L[3]
        tolerances = (1000, 300)
        for episode, delay in enumerate((0, 1, 2, 3, 5, 8, 13, 21, 30, 40)):
            window = 2 + 4 * episode
            anchor = 50 * (C.HOP * window + 100)
            hit_at(stim, 0, 3, anchor + step // 4, 1500 + episode, window)
            hit_at(stim, 1, 3, anchor + step // 2, 1600 + episode, window)
            hit_at(stim, 2, 3, anchor, 2000 + episode, window)
            hit_at(stim, 5, 3, anchor + 4 * step + 600, 2400 + episode, window + 1)
            hit_at(stim, 6, 3, anchor + 3 * step - 600, 2200 + episode, window + 1)
            stim.tolerance_change(5 * episode + 3, delay, tolerances[(episode + 1) % 2])
    else:
        raise SystemExit("unknown directed case %s" % name)

    # a crossing on every phase ahead of the events, so that the flags show the rule under test
    if not stim.stamps:
        stim.stamps = {0: [(1000, 0)], 1: [(1013, 5)], 2: [(1026, 10)]}
    return stim


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    if args.vectors:
        stim, model_reports = from_vectors(args.case, args.vectors)
    else:
        stim, model_reports = directed(args.name), None
    arbiter, holds, reports = stim.expected()
    payloads = [payload(r) for r in reports]

    # The event half rerun from det.txt must give the model's own reports, or the
    # stimulus does not stand for the model run.
    if model_reports is not None and model_reports != payloads:
        raise SystemExit("rerun of the event model differs from report.txt (%d against %d reports)" % (
            len(payloads), len(model_reports)))

    # A change must alter the records when it applies from one hit later, and a change after
    # the pop also when it applies from its own hit, or the case cannot tell the rule from
    # either fault.
    for index, (hit, delay, value) in enumerate(stim.changes):
        first = hit if delay == 0 else hit + 1
        for moved in (first + 1, first - 1) if delay > 0 else (first + 1,):
            changes = stim.changes[:index] + [(moved, 0, value)] + stim.changes[index + 1:]
            other, _, other_reports = stim.expected(changes)
            if [payload(r) for r in other_reports] == payloads and other.dropped == arbiter.dropped:
                raise SystemExit("MERGE_TOL change %d gives the same records from hit %d as from hit %d" % (
                    index, moved, first))

    stim.write(args.out)
    with open(os.path.join(args.out, "expected.json"), "w") as f:
        json.dump({"payloads": payloads, "holds": holds, "dropped": arbiter.dropped,
                   "changes": stim.changes,
                   "closed": [(r.closed - stim.start) % TICK_WRAP for r in reports],
                   "copies": stim.copies(), "correction": stim.regs.zc_adc_latency - (stim.regs.zc_glitch + 3),
                   "stamps": {
                       str(p): [[int(t), int(cy)] for t, cy in v]
                       for p, v in stim.numbered_stamps().items()}},
                  f)
    print("prepared %s: %d reports, %d holds, %d dropped" % (
        args.out, len(payloads), len(holds), arbiter.dropped))


def be(value, size):
    return list((value & ((1 << (8 * size)) - 1)).to_bytes(size, "big"))


def check(args):
    with open(os.path.join(args.out, "expected.json")) as f:
        expected = json.load(f)
    errors = []
    records, holds, stamps, drops, cycles, dets = [], [], {}, None, [], {}
    pops, writes, hop_strobes, copies = [], [], {}, []
    done = False
    with open(os.path.join(args.out, "sim.log")) as f:
        for line in f:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "E":
                values = [int(v) for v in parts[1:]]
                cycles.append(values[0])
                records.append(values[1:])
            elif parts[0] == "H":
                holds.append([int(parts[2]), int(parts[3])])
            elif parts[0] == "S":
                stamps.setdefault(int(parts[2]), []).append([int(parts[3]), int(parts[4])])
            elif parts[0] == "W":
                dets[int(parts[1])] = (int(parts[2]), int(parts[3]))
            elif parts[0] == "P":
                pops.append(int(parts[1]))
            elif parts[0] == "T":
                writes.append((int(parts[1]), int(parts[2])))
            elif parts[0] == "J":
                hop_strobes[int(parts[2])] = int(parts[1])
            elif parts[0] == "K":
                copies.append([int(v) for v in parts[1:]])
            elif parts[0] == "DROP":
                drops = int(parts[1])
            elif parts[0] == "A":
                errors.append("assertion at cycle %s: %s" % (parts[1], " ".join(parts[2:])))
            elif parts[0] == "END":
                done = True
    if not done:
        errors.append("simulation did not finish")

    # records against the model's payloads
    payloads = expected["payloads"]
    if not payloads:
        errors.append("the case has no report to compare")
    if len(records) != len(payloads):
        errors.append("%d records, the model has %d reports" % (len(records), len(payloads)))
    for index, (record, want) in enumerate(zip(records, payloads)):
        mode, channel, mask, flags, live, phase, metric, first, last, relative, time = record[:11]
        times, metrics = record[11:23], record[23:35]
        data = [1, 1] + be(index, 2) + [mode, channel] + be(mask, 2) + [flags, phase] + be(live, 2)
        data += be(metric, 4) + be(first, 8) + be(last, 8) + be(relative, 4) + be(time, 8)
        for value in times:
            data += be(value, 8)
        for value in metrics:
            data += be(value, 4)
        for field, offset, size in FIELDS:
            got = data[offset:offset + size]
            if got != want[offset:offset + size]:
                errors.append("report %d %s: rtl %s model %s" % (
                    index, field, bytes(got).hex(), bytes(want[offset:offset + size]).hex()))

    # each report leaves in the processing of the window that closes it
    for index, (cycle, closed) in enumerate(zip(cycles, expected["closed"])):
        window = (closed - (C.N - 1)) // C.HOP
        if window not in dets:
            errors.append("report %d: window %d never driven" % (index, window))
            continue
        begin = dets[window][1]
        end = dets[window + 1][0] if window + 1 in dets else None
        if cycle < begin or (end is not None and cycle > end):
            errors.append("report %d left at cycle %d, outside the close of window %d (%d to %s)" % (
                index, cycle, window, begin, end))

    if holds != expected["holds"]:
        errors.append("holds differ: rtl %d, model %d, first rtl %s model %s" % (
            len(holds), len(expected["holds"]), holds[:4], expected["holds"][:4]))
    if drops != expected["dropped"]:
        errors.append("drop count %s, model %d" % (drops, expected["dropped"]))

    # each MERGE_TOL change on its cycle, and before the next hit leaves the queue
    changes = expected.get("changes", [])
    if len(writes) != len(changes):
        errors.append("%d MERGE_TOL changes driven, %d in the case" % (len(writes), len(changes)))
    for (hit, delay, value), (cycle, driven) in zip(changes, writes):
        if hit >= len(pops):
            errors.append("hit %d never left the queue" % hit)
            continue
        if cycle - pops[hit] != delay or driven != value:
            errors.append("MERGE_TOL %d driven %d cycles after hit %d, expected %d after it" % (
                driven, cycle - pops[hit], hit, delay))
        if delay > 0 and hit + 1 < len(pops) and cycle >= pops[hit + 1]:
            errors.append("MERGE_TOL change after hit %d lands at or after the pop of hit %d" % (
                hit, hit + 1))
    if changes and len(pops) != len(expected["holds"]):
        errors.append("%d hits left the queue, %d were driven" % (len(pops), len(expected["holds"])))

    # every hop tick decoded one cycle after its strobe, with the model's copy
    if len(copies) != len(expected["copies"]) or len(hop_strobes) != len(copies):
        errors.append("%d hop decodes and %d hop strobes, the stream has %d hop ticks" % (
            len(copies), len(hop_strobes), len(expected["copies"])))
    for (cycle, tick, missing, *fields), (want_tick, want_missing, want_stamps) in zip(copies, expected["copies"]):
        seen = []
        for phase in range(3):
            kept = []
            for valid, stamp_tick, cycles in (fields[6 * phase:6 * phase + 3], fields[6 * phase + 3:6 * phase + 6]):
                if valid:
                    kept.append(50 * stamp_tick + min(cycles, 49) + expected["correction"])
            seen.append(kept)
        if tick != want_tick or hop_strobes.get(tick) != cycle - 1:
            errors.append("hop decode of tick %d at cycle %d, strobe of tick %d at cycle %s" % (
                tick, cycle, want_tick, hop_strobes.get(want_tick)))
        elif seen != want_stamps or [missing >> p & 1 for p in range(3)] != want_missing:
            errors.append("copy at tick %d: stamps %s missing %d, model %s missing %s" % (
                tick, seen, missing, want_stamps, want_missing))

    for phase, pairs in expected["stamps"].items():
        if stamps.get(int(phase), []) != pairs:
            errors.append("phase %s stamps %s, driven %s" % (phase, stamps.get(int(phase)), pairs))

    for error in errors[:30]:
        print("FAIL %s: %s" % (args.name, error))
    if errors:
        print("FAIL %s: %d errors" % (args.name, len(errors)))
        return 1
    print("PASS %s: %d reports, %d holds, %d dropped, %d stamps" % (
        args.name, len(records), len(holds), expected["dropped"], sum(len(v) for v in stamps.values())))
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["prepare", "check"])
    parser.add_argument("name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--case")
    parser.add_argument("--vectors")
    args = parser.parse_args()
    if args.action == "prepare":
        prepare(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
