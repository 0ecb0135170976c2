#!/usr/bin/env python3

import argparse
import itertools
import json
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

from plcmodel import cases, consts as C, host  # noqa: E402
from plcmodel.bitexact import SETTINGS, BitExactModel, WindowSettings  # noqa: E402
from plcmodel.events import (TICK_WRAP, Registers, payload, tick_difference,  # noqa: E402
                             time_difference)

import top_host  # noqa: E402

# must match the law of sim/top/adc_source.v
PERIOD_PS = 500000.0
PI = 3.14159265358979
ADC_LATENCY = 20
INSTANTS = 131072
START_PS = 200000.0
RELEASE_PS = 1000000.0

DOMAINS = {"adc0": 0, "adc1": 1, "adc2": 2, "tx": 3, "sdram": 4, "rx": 5}

# checked limits
LATENCY_LIMIT_PS = 2.0e9
REJOIN_TICKS = 1024
TICK_GAP_CYCLES = (45, 55)
RESYNC_GAP_CYCLES = (25, 76)
ZC_TOLERANCE = 50
GAP_BYTES = 12
ETHER_TYPE = 0x88B5
HOST_MAC = bytes([0xFF] * 6)
DEVICE_MAC = bytes([0x02, 0, 0, 0, 0, 0x01])
CLK_DSP_PS = 10000.0
PHY_RESET_PS = 10.0e9
# the worst wait of a report at the transmitter (26.8 us) and 202 bytes into its fifo
REPORT_SEND_PS = 30.0e6


class Clock:

    def __init__(self, bench, count):
        clock = bench.get("clock", {})
        self.ppm = float(clock.get("ppm", 0.0))
        self.wander_ppm = float(clock.get("wander_ppm", 0.0))
        self.wander_instants = float(clock.get("wander_instants", 1.0e9))
        index = np.arange(count, dtype=np.float64)
        self.period = PERIOD_PS * (1.0 - 1.0e-6 * (
            self.ppm + self.wander_ppm * np.sin(2.0 * PI * index / self.wander_instants)))
        self.time = START_PS + np.concatenate(([0.0], np.cumsum(self.period)[:-1]))

    def at(self, instant):
        whole = int(math.floor(instant))
        return float(self.time[whole] + (instant - whole) * self.period[whole])

    def instant(self, time_ps):
        whole = int(np.searchsorted(self.time, time_ps, side="right")) - 1
        whole = max(whole, 0)
        return whole + (time_ps - self.time[whole]) / self.period[whole]


# The first tick is numbered 0 unless the scenario starts the count elsewhere, to run
# it across its wrap. Every check below works on ticks counted from the first one.
def start_tick(scenario):
    start = int(scenario.get("bench", {}).get("start_tick", 0))
    if start % C.HOP or not 0 <= start < TICK_WRAP:
        raise SystemExit("%s: start_tick %d is not a multiple of %d below 2^48" %
                         (scenario["name"], start, C.HOP))
    return start


def stream_time(value, start):
    return time_difference(value, 50 * start) / 50.0


# negative for a window that starts before the first tick
def stream_window(window_start, start):
    return tick_difference(window_start, start) // C.HOP


def load_scenario(path):
    with open(path) as f:
        scenario = json.load(f)
    scenario.setdefault("name", os.path.splitext(os.path.basename(path))[0])
    return scenario


def model_case(scenario):
    case = {k: v for k, v in scenario.items() if k not in ("bench", "expect")}
    for key in ("loss", "zero_crossings", "mains"):
        if key in case:
            raise SystemExit("%s: the key %s is driven at the pins, use the bench section" %
                             (scenario["name"], key))
    return case


def zc_changes(bench, clock):
    changes = []
    zc = bench.get("zc", {})
    for key, rises in zc.get("rising", {}).items():
        phase = int(key)
        rises = sorted(float(r) for r in rises)
        for index, rise in enumerate(rises):
            half = 20000.0
            if index + 1 < len(rises):
                half = min(half, (rises[index + 1] - rise) / 2.0)
            for instant, level in ((rise, 1), (rise + half, 0)):
                if instant < INSTANTS - 1:
                    changes.append((clock.at(instant), phase, level))
    for phase, instant, width_ns in zc.get("glitches", []):
        start = clock.at(float(instant))
        level = level_at(changes, int(phase), start)
        changes.append((start, int(phase), 1 - level))
        changes.append((start + 1000.0 * width_ns, int(phase), level))
    changes.sort()
    return changes


def level_at(changes, phase, time_ps):
    level = 0
    for when, p, value in sorted(changes):
        if p == phase and when <= time_ps:
            level = value
    return level


def prepare(scenario, out):
    os.makedirs(out, exist_ok=True)
    bench = scenario.get("bench", {})
    case = model_case(scenario)
    samples, _, _, _, _ = cases.build(case)
    count = min(samples.shape[0], INSTANTS)
    clock = Clock(bench, INSTANTS)

    # adc words, lane l of adc a is channel 4a + l
    for adc in range(3):
        with open(os.path.join(out, "adc%d.hex" % adc), "w") as f:
            for instant in range(count):
                word = 0
                for lane in range(4):
                    word |= (int(samples[instant, 4 * adc + lane]) & 0xFFFF) << (16 * lane)
                f.write("%016x\n" % word)

    lines = []
    end_ps = 1.0e9 * float(bench["sim_ms"])
    if clock.instant(end_ps) > count - ADC_LATENCY:
        raise SystemExit("%s: sim_ms runs past the generated samples" % scenario["name"])
    lines.append((1, end_ps, RELEASE_PS, 0, 0))
    lines.append((2, clock.ppm, clock.wander_ppm, clock.wander_instants, START_PS))
    for adc, skew_ns in enumerate(bench.get("skew_ns", [0, 0, 0])):
        lines.append((3, adc, 1000.0 * skew_ns, 0, 0))
    for stop in bench.get("adc_stops", []):
        for adc in ([stop["adc"]] if "adc" in stop else stop["adcs"]):
            lines.append((4, adc, clock.at(stop["stop"]), clock.at(stop["start"]), 0))
    for when, phase, level in zc_changes(bench, clock):
        lines.append((5, phase, when, level, 0))
    start = start_tick(scenario)
    if start:
        lines.append((9, start >> 24, start & 0xFFFFFF, 0, 0))
    for reset in bench.get("resets", []):
        domain = DOMAINS[reset["domain"]]
        if "frame" in reset:
            lines.append((7, domain, reset["frame"], reset["byte"], 1.0e6 * reset["us"]))
        else:
            lines.append((6, domain, clock.at(reset["instant"]), 1.0e6 * reset["us"], 0))
    for index, reset in enumerate(bench.get("board_resets", [])):
        report = reset.get("report")
        lines.append((8, 1.0e6 * reset["at_us"], 1.0e6 * reset["us"],
                      0 if report is None else report + 1, int(bool(reset.get("toggles_high")))))
        if "zc_edge" in reset:
            edge = reset["zc_edge"]
            lines.append((10, index, edge["phase"], 1.0e6 * edge["high_us"], 0))
    if bench.get("rxc_stopped_in_reset"):
        lines.append((11, 1, 0, 0, 0))
    for stop in bench.get("rxc_stops", []):
        lines.append((12, stop["frame"], stop["byte"], 1.0e6 * stop["us"], 0))
    for stop in bench.get("pll_b_stops", []):
        lines.append((13, stop["frame"], stop["byte"], 1.0e6 * stop["us"], 0))
    top_host.prepare(scenario, out)
    # a scenario can start from random flop values instead of Verilator's zeros
    with open(os.path.join(out, "plusargs.txt"), "w") as f:
        if "random_seed" in bench:
            f.write("+verilator+rand+reset+2 +verilator+seed+%d\n" % int(bench["random_seed"]))
    with open(os.path.join(out, "bench.txt"), "w") as f:
        for line in lines:
            f.write("%d %.3f %.3f %.3f %.3f\n" % line)
    with open(os.path.join(out, "scenario.json"), "w") as f:
        json.dump(scenario, f, indent=1)


class Result:

    def __init__(self):
        self.lines = []
        self.failures = 0

    def ok(self, name, text):
        self.lines.append("ok    %-12s %s" % (name, text))

    def fail(self, name, text):
        self.failures += 1
        self.lines.append("FAIL  %-12s %s" % (name, text))

    def failures_in(self, name):
        return any(line.startswith("FAIL  %-12s" % name) for line in self.lines)

    def note(self, name, text):
        self.lines.append("note  %-12s %s" % (name, text))


def read_lines(path):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % os.path.basename(path))
    with open(path) as f:
        return [line.split() for line in f if line.strip()]


class CheckError(Exception):
    pass


def parse_info(directory):
    info = {"adc_stop": [], "adc_start": [], "reset_start": [], "reset_stop": [],
            "board_reset": [], "board_release": [], "host_frame": [], "phy_reset": [],
            "soft_reset_adc": [], "rst_dsp": [], "rst_tx": [], "rst_rx": [], "rst_sdram": [],
            "aligner_active": [], "zc_active": [], "zc_placed": [], "mac_rx_active": [],
            "host_start": [], "host_end": [], "host_dropped": [], "host_cut": [],
            "rxc_stop": [], "rxc_start": [], "pll_b_stop": [], "pll_b_start": []}
    for fields in read_lines(os.path.join(directory, "info.txt")):
        key = fields[0]
        try:
            if key in info:
                info[key].append((int(fields[1]), float(fields[2])))
            elif key in ("reset_release", "end", "frames", "unknown_outputs",
                         "sdram_violations", "random_init"):
                info[key] = float(fields[1])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError("unparsed line in info.txt: %s" % " ".join(fields))
    if "end" not in info:
        raise CheckError("the simulation did not reach its end (no end line in info.txt)")
    return info


def parse_ticks(directory):
    rows = read_lines(os.path.join(directory, "ticks.txt"))
    count = len(rows)
    time = np.zeros(count)
    tick = np.zeros(count, dtype=np.int64)
    samples = np.zeros((count, C.CHANNELS), dtype=np.int64)
    valid = np.zeros((count, C.CHANNELS), dtype=bool)
    live = np.zeros(count, dtype=np.int64)
    words = np.zeros((count, 3), dtype=np.uint64)
    for n, fields in enumerate(rows):
        try:
            if len(fields) != 5 or len(fields[2]) != 48:
                raise ValueError
            time[n] = float(fields[0])
            tick[n] = int(fields[1], 16)
            packed = int(fields[2], 16)
            bits = int(fields[3], 16)
            live[n] = int(fields[4], 16)
        except ValueError:
            raise CheckError("unparsed line %d in ticks.txt" % (n + 1))
        for adc in range(3):
            words[n, adc] = (packed >> (64 * adc)) & ((1 << 64) - 1)
        for c in range(C.CHANNELS):
            value = (packed >> (16 * c)) & 0xFFFF
            samples[n, c] = value - 0x10000 if value & 0x8000 else value
            valid[n, c] = (bits >> c) & 1
    return time, tick, samples, valid, live, words


def adc_words(samples):
    words = np.zeros((samples.shape[0], 3), dtype=np.uint64)
    for adc in range(3):
        word = np.zeros(samples.shape[0], dtype=np.uint64)
        for lane in range(4):
            word |= (samples[:, 4 * adc + lane].astype(np.int64) & 0xFFFF).astype(np.uint64) \
                << np.uint64(16 * lane)
        words[:, adc] = word
    return words


def outages(bench, info, clock):
    # clock stops and domain resets, in ps
    spans = {0: [], 1: [], 2: []}
    for stop in bench.get("adc_stops", []):
        for adc in ([stop["adc"]] if "adc" in stop else stop["adcs"]):
            spans[adc].append((clock.at(stop["stop"]), clock.at(stop["start"])))
    starts = [x for x in info["reset_start"] if x[0] < 3]
    stops = [x for x in info["reset_stop"] if x[0] < 3]
    for (adc, begin), (_, end) in zip(starts, stops):
        spans[adc].append((begin, end))

    # soft resets from the register file, one line per change of the three bits
    held = {}
    for mask, when in info["soft_reset_adc"]:
        for adc in range(3):
            if mask >> adc & 1 and adc not in held:
                held[adc] = when
            elif not mask >> adc & 1 and adc in held:
                spans[adc].append((held.pop(adc), when))
    for adc, begin in held.items():
        spans[adc].append((begin, info["end"]))
    return spans


# A segment runs from a clk_dsp reset to the next one. Its ticks are numbered from
# first, and after a reset the ADCs must be admitted again within a window.
def check_ticks(result, scenario, info, clock, driven, ticks, first=None, window=None):
    time, numbers, samples, valid, live, words = ticks
    bench = scenario.get("bench", {})
    if len(numbers) < 2 * C.N:
        result.fail("ticks", "only %d ticks logged" % len(numbers))
        return None

    # numbering
    start = start_tick(scenario) if first is None else first
    steps = np.diff(numbers) % TICK_WRAP
    bad = np.flatnonzero(steps != 1)
    if numbers[0] != start:
        result.fail("ticks", "first tick number is %d, not %d" % (numbers[0], start))
    elif bad.size:
        n = bad[0]
        result.fail("ticks", "%d numbering faults, first %d followed by %d" %
                    (bad.size, numbers[n], numbers[n + 1]))
    else:
        result.ok("ticks", "%d ticks numbered %d to %d without repeat or skip" %
                  (len(numbers), numbers[0], numbers[-1]))
    tick = (numbers - start) % TICK_WRAP

    # tick spacing
    # The first ADC admitted after reset sets the flywheel's phase, so the gaps
    # around that tick are free. A later return out of holdover takes the nearer
    # prediction, so the phase moves by at most half a tick.
    gaps = np.diff(time) / CLK_DSP_PS
    resync = np.flatnonzero((live[1:] != 0) & (live[:-1] == 0))
    low = np.full(len(gaps), float(TICK_GAP_CYCLES[0]))
    high = np.full(len(gaps), float(TICK_GAP_CYCLES[1]))
    for index, n in enumerate(resync):
        span = slice(max(n - 2, 0), n + 2)
        if index == 0:
            low[span] = 0.0
            high[span] = np.inf
        else:
            low[span] = RESYNC_GAP_CYCLES[0]
            high[span] = RESYNC_GAP_CYCLES[1]
    if resync.size:
        result.note("tick-rate", "resync at ticks %s, gaps there %s cycles" %
                    ([int(t) for t in tick[resync + 1]],
                     [round(float(g), 1) for g in gaps[(low != TICK_GAP_CYCLES[0]) |
                                                      (high != TICK_GAP_CYCLES[1])]]))
    outside = np.flatnonzero((gaps < low) | (gaps > high))
    if outside.size:
        n = outside[0]
        result.fail("tick-rate", "%d gaps out of range, first %.1f cycles after tick %d "
                    "(limits %g to %g)" % (outside.size, gaps[n], tick[n], low[n], high[n]))
    else:
        plain = (low == TICK_GAP_CYCLES[0]) & (high == TICK_GAP_CYCLES[1])
        result.ok("tick-rate", "gaps %.1f to %.1f cycles outside resyncs" %
                  (gaps[plain].min(), gaps[plain].max()))

    # offset from tick number to sampling instant
    # A word driven at more than one instant, as in a silent spell, has no vote.
    lookup = [dict() for _ in range(3)]
    repeated = [set() for _ in range(3)]
    for adc in range(3):
        column = driven[:, adc]
        for instant in range(ADC_LATENCY, len(column)):
            if int(column[instant]) in lookup[adc]:
                repeated[adc].add(int(column[instant]))
            lookup[adc].setdefault(int(column[instant]), instant)
    votes = {}
    for n in range(len(tick)):
        for adc in range(3):
            if live[n] >> adc & 1 and int(words[n, adc]) not in repeated[adc]:
                instant = lookup[adc].get(int(words[n, adc]))
                if instant is not None:
                    votes[instant - tick[n]] = votes.get(instant - tick[n], 0) + 1
        if sum(votes.values()) > 300:
            break
    if not votes:
        result.fail("samples", "no tick carries a driven sample")
        return None
    offset = max(votes, key=votes.get)

    # live samples
    wrong = []
    flags = []
    for adc in range(3):
        on = (live >> adc & 1).astype(bool)
        lanes = valid[:, 4 * adc:4 * adc + 4]
        if np.any(lanes != on[:, None]):
            flags.append(adc)
        if np.any(samples[~on, 4 * adc:4 * adc + 4] != 0):
            flags.append(adc)
        instant = tick + offset
        inside = (instant >= 0) & (instant < len(driven))
        expected = np.where(inside, driven[np.clip(instant, 0, len(driven) - 1), adc], 0)
        for n in np.flatnonzero(on & ((words[:, adc] != expected) | ~inside)):
            found = lookup[adc].get(int(words[n, adc]))
            wrong.append((int(tick[n]), adc, None if found is None else found - int(tick[n])))
    if flags:
        result.fail("valid", "valid bits or zero fill disagree with the live bits of ADC %s" %
                    sorted(set(flags)))
    if wrong:
        wrong.sort()
        shown = ", ".join("tick %d ADC %d %s" % (t, a, "garbage" if o is None else
                                                  "instant offset %+d" % (o - offset))
                          for t, a, o in wrong[:4])
        result.fail("samples", "%d live ADC words differ from instant tick + %d: %s" %
                    (len(wrong), offset, shown))
    else:
        result.ok("samples", "every live ADC word is the driven sample of instant tick + %d" %
                  offset)

    # outages and rejoins
    spans = outages(bench, info, clock)
    if window is not None:
        spans = {adc: [(b, e) for b, e in spans[adc] if window[0] <= b < window[1]]
                 for adc in spans}
    first_live = {}
    for adc in range(3):
        on = np.flatnonzero(live >> adc & 1)
        first_live[adc] = int(on[0]) if on.size else None
    if any(v is None for v in first_live.values()):
        result.fail("admit", "an ADC was never admitted: %s" % first_live)
        return offset
    admitted = max(first_live.values())
    if window is not None and window[0] > 0.0:
        if tick[admitted] > REJOIN_TICKS:
            result.fail("dsp-reset", "ADCs admitted at tick %d after the clk_dsp reset at "
                        "%.1f us (limit %d)" % (tick[admitted], window[0] / 1e6, REJOIN_TICKS))
        else:
            result.ok("dsp-reset", "every ADC admitted again at tick %d after the clk_dsp reset "
                      "at %.1f us" % (tick[admitted], window[0] / 1e6))
    excused = {0: [], 1: [], 2: []}
    problems = []
    rejoins = []
    for adc in range(3):
        skew = 1000.0 * bench.get("skew_ns", [0, 0, 0])[adc]
        for begin, end in spans[adc]:
            start = clock.instant(begin - skew) - ADC_LATENCY - 1
            stop = clock.instant(end - skew) - ADC_LATENCY
            lost = [n for n in range(len(tick))
                    if start <= tick[n] + offset <= stop - 1]
            held = [n for n in lost if live[n] >> adc & 1]
            if held:
                problems.append("ADC %d valid at tick %d while its clock was stopped or reset" %
                                (adc, tick[held[0]]))
            back = int(math.ceil(stop)) - offset
            later = [n for n in range(len(tick)) if tick[n] >= back and live[n] >> adc & 1]
            if not later:
                problems.append("ADC %d never rejoined after %.1f us" % (adc, end / 1e6))
                excused[adc].append((int(start) - offset - 2, tick[-1]))
                continue
            rejoin = int(tick[later[0]]) - back
            rejoins.append(int(rejoin))
            if rejoin > REJOIN_TICKS:
                problems.append("ADC %d rejoined %d ticks after its return" % (adc, rejoin))
            excused[adc].append((int(start) - offset - 2, int(tick[later[0]])))
    for adc in range(3):
        for n in range(admitted, len(tick)):
            if live[n] >> adc & 1:
                continue
            if any(lo <= tick[n] < hi for lo, hi in excused[adc]):
                continue
            problems.append("ADC %d invalid at tick %d while its clock ran" % (adc, tick[n]))
            break
    if problems:
        for text in problems[:6]:
            result.fail("outage", text)
    elif any(spans.values()):
        result.ok("outage", "stopped ADCs invalid, others live, rejoined after %s ticks (limit %d)"
                  % (rejoins, REJOIN_TICKS))
    else:
        result.ok("outage", "all ADCs live from tick %d on" % admitted)
    return offset


def parse_stamps(directory):
    stamps = {0: [], 1: [], 2: []}
    for n, fields in enumerate(read_lines(os.path.join(directory, "stamps.txt"))):
        try:
            stamps[int(fields[1])].append((float(fields[0]), int(fields[2]), int(fields[3])))
        except (ValueError, IndexError, KeyError):
            raise CheckError("unparsed line %d in stamps.txt" % (n + 1))
    return stamps


def pin_changes(scenario, clock, info):
    # every level driven on the crossing inputs: the scenario's edges and glitches, and the
    # edges placed after a board reset, which fall after their own high time
    changes = zc_changes(scenario.get("bench", {}), clock)
    pulses = scenario.get("bench", {}).get("board_resets", [])
    widths = [1.0e6 * p["zc_edge"]["high_us"] for p in pulses if "zc_edge" in p]
    placed = sorted(info["zc_placed"], key=lambda x: x[1])
    for (phase, when), width in zip(placed, widths):
        changes += [(when, phase, 1), (when + width, phase, 0)]
    return sorted(changes)


# A glitch is at most a few hundred ns, far below the deglitch length, and every real level
# lasts milliseconds.
LEVEL_PS = 1.0e6


def real_rises(changes):
    # rises of the pin that follow and precede a level longer than any glitch, so an edge
    # driven onto an input that is already high is none
    rises = {0: [], 1: [], 2: []}
    for phase in range(3):
        mine = [(when, level) for when, p, level in changes if p == phase]
        level, since = 0, 0.0
        for n, (when, value) in enumerate(mine):
            if value == level:
                continue
            until = mine[n + 1][0] if n + 1 < len(mine) else float("inf")
            if value and when - since >= LEVEL_PS and until - when >= LEVEL_PS:
                rises[phase].append(when)
            level, since = value, when
    return rises


def first_stamped_edge(changes, phase, active, glitch):
    # The crossing unit's first cycle after its reset is edge 0 at active. Its synchronizer
    # reads its reset value at edges 0 and 1 and the pin of edge k - 2 from edge 2 on. The
    # first level seen for glitch consecutive edges is taken without a stamp, and only a
    # rise that reaches the deglitch after that edge can be stamped. Returns the first edge
    # whose pin sample can still give a stamp.
    mine = [(when, level) for when, p, level in changes if p == phase]

    def pin(edge):
        time_ps = active + edge * CLK_DSP_PS
        level = 0
        for when, value in mine:
            if when < time_ps:
                level = value
        return level

    level = 0
    stable = 0
    for edge in range(2, 2 + 100000):
        sample = pin(edge - 2)
        if sample != level:
            level = sample
            stable = 0
        elif stable + 1 >= glitch:
            return edge - 1
        else:
            stable += 1
    raise CheckError("phase %d never held a level for %d cycles after the reset at %.3f us" %
                     (phase, glitch, active / 1e6))


def check_stamps(result, scenario, clock, offset, stamps, first_tick_time, end_time,
                 first=None, begin=None, changes=(), active=None):
    # After a clk_dsp reset the segment starts at the reset's end (begin), edges placed by
    # the bench join the scenario's, and a crossing stamped before the first tick reads
    # tick 0 with the cycle count saturated. A rise that the crossing unit samples before
    # it has taken the first stable level of its input after the reset is not stamped.
    regs = Registers(**scenario.get("registers", {}))
    start = start_tick(scenario) if first is None else first
    rises = real_rises(changes)
    zc = scenario.get("bench", {}).get("zc", {})
    lower = first_tick_time + 1.0e6 if begin is None else begin
    worst = 0.0
    count = 0
    early = 0
    unstamped = 0
    held = []
    for phase in range(3):
        driven = [t for t in rises[phase] if lower < t < end_time - 1.0e6]
        if active is not None:
            edge = first_stamped_edge(changes, phase, active, max(regs.zc_glitch, 1))
            taken = active + (edge - 1) * CLK_DSP_PS
            unstamped += sum(1 for t in driven if t < taken)
            driven = [t for t in driven if t >= taken]
            if level_at(changes, phase, active):
                held.append(phase)
        seen = stamps[phase]
        if len(seen) != len(driven):
            result.fail("crossings", "phase %d: %d stamps for %d driven edges (glitches %d)" %
                        (phase, len(seen), len(driven),
                         sum(1 for g in zc.get("glitches", []) if g[0] == phase)))
            continue
        for edge, (logged, tick, cycles) in zip(driven, seen):
            if logged < first_tick_time:
                if (tick, cycles) != (0, 49):
                    result.fail("crossings", "phase %d edge at %.3f us, stamped before the first "
                                "tick, reads tick %d and %d cycles, not 0 and 49" %
                                (phase, edge / 1e6, tick, cycles))
                early += 1
                continue
            corrected = 50 * ((tick - start) % TICK_WRAP) + cycles + regs.zc_adc_latency - \
                (regs.zc_glitch + 3)
            error = corrected + 50 * offset - 50 * clock.instant(edge)
            worst = max(worst, abs(error))
            count += 1
            if abs(error) > ZC_TOLERANCE:
                result.fail("crossings", "phase %d edge at %.3f us stamped %+.1f/50 tick off "
                            "(limit %d)" % (phase, edge / 1e6, error, ZC_TOLERANCE))
    if not any(line.startswith("FAIL  crossings") for line in result.lines):
        result.ok("crossings", "%d edges stamped within %.1f/50 tick, glitches rejected%s%s%s" %
                  (count, worst, ", %d before the first tick at tick 0 and 49 cycles" % early
                   if early else "", ", %d rises before the first stable level after the "
                   "reset not stamped" % unstamped if unstamped else "",
                   ", phases %s high in the first cycle after the reset" % held if held else ""))


def parse_frames(directory):
    frames = []
    for n, fields in enumerate(read_lines(os.path.join(directory, "frames.txt"))):
        try:
            length = int(fields[7])
            frames.append({"index": int(fields[0]), "start_cycle": int(fields[1]),
                           "last_cycle": int(fields[2]), "start": float(fields[3]),
                           "end": float(fields[4]), "errors": int(fields[5]),
                           "unknown": int(fields[6]), "length": length,
                           "data": bytes(int(b, 16) for b in fields[8:8 + length])})
            if len(frames[-1]["data"]) != length:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError("unparsed line %d in frames.txt" % (n + 1))
    return frames


def crc32(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def frame_fault(frame, addresses):
    data = frame["data"]
    if frame["unknown"]:
        return "unknown values on the pins"
    if frame["errors"]:
        return "TX_ER asserted"
    if data[:8] != bytes([0x55] * 7 + [0xD5]):
        return "bad preamble or SFD"
    body = data[8:]
    if len(body) != 14 + 188 + 4:
        return "length %d, not 206 bytes after the SFD" % len(body)
    if body[:12] not in addresses:
        return "destination %s and source %s, expected %s" % (
            body[:6].hex(":"), body[6:12].hex(":"),
            " or ".join("%s and %s" % (a[:6].hex(":"), a[6:].hex(":")) for a in sorted(addresses)))
    if int.from_bytes(body[12:14], "big") != ETHER_TYPE:
        return "EtherType 0x%04x" % int.from_bytes(body[12:14], "big")
    if crc32(body[:-4]) != int.from_bytes(body[-4:], "little"):
        return "bad FCS"
    return None


FIELDS = [(0, "type"), (2, "sequence"), (4, "mode"), (5, "channel"), (6, "mask"), (8, "flags"),
          (9, "phase"), (10, "live"), (12, "metric"), (16, "first"), (24, "last"),
          (32, "relative"), (36, "winner time"), (44, "channel times"), (140, "channel metrics"),
          (188, "end")]


def first_difference(a, b):
    for n in range(min(len(a), len(b))):
        if a[n] != b[n]:
            name = [f for o, f in FIELDS if o <= n][-1]
            return "byte %d (%s)" % (n, name)
    return "length"


def parse_events(directory):
    events = []
    ready = []
    response_ready = []
    addresses = []
    sampled = []
    for n, fields in enumerate(read_lines(os.path.join(directory, "events.txt"))):
        try:
            if fields[0] in ("open", "taken"):
                events.append((fields[0], float(fields[1]), int(fields[2], 16)))
            elif fields[0] == "ready":
                ready.append((float(fields[1]), int(fields[2])))
            elif fields[0] == "response":
                response_ready.append((float(fields[1]), int(fields[2])))
            elif fields[0] == "tx_sampled" and len(fields) == 2:
                sampled.append(float(fields[1]))
            elif fields[0] == "mac" and len(fields) == 4:
                addresses.append((float(fields[1]), int(fields[2], 16), int(fields[3], 16)))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError("unparsed line %d in events.txt" % (n + 1))
    return events, ready, response_ready, {"mac": addresses, "tx_sampled": sampled}


def parse_detections(directory):
    records = []
    for n, fields in enumerate(read_lines(os.path.join(directory, "detections.txt"))):
        try:
            hit = int(fields[2], 16)
            channel = int(fields[3], 16)
            start = int(fields[4], 16)
            lag = int(fields[5], 16)
            frac = int(fields[6], 16)
            metric = int(fields[7], 16)
        except (ValueError, IndexError):
            raise CheckError("unparsed line %d in detections.txt" % (n + 1))
        modes = []
        for m in range(C.MODES):
            f = frac >> (6 * m) & 63
            modes.append((hit >> m & 1, lag >> (10 * m) & 1023, f - 64 if f & 32 else f,
                          metric >> (32 * m) & 0xFFFFFFFF))
        records.append((float(fields[0]), channel & 15, start & ((1 << 48) - 1), modes))
    return records


def run_model(scenario, ticks, stamps, windows, first=None, writes=(), settings=()):
    _, tick, samples, valid, live, _ = ticks
    length = C.HOP * windows + C.HOP
    regs = Registers(**scenario.get("registers", {}))
    pairs = {p: [(t, f) for _, t, f in stamps[p]] for p in range(3)}
    first = start_tick(scenario) if first is None else first
    model = BitExactModel(regs, pairs, start_tick=first, blank_writes=list(writes),
                          settings_writes=list(settings))

    # counted positions of every window, as BLANK_COUNT counts them
    model.blank_positions = []
    decide = model.blanker.window

    def recorded(index, y, valid, settings, restart):
        blanked, counted = decide(index, y, valid, settings, restart)
        positions = blanked.copy()
        if not restart:
            positions[:, :C.HOP] = False
        model.blank_positions.append(positions)
        return blanked, counted

    model.blanker.window = recorded
    model.detections = model.run(samples[:length], valid[:length], live[:length])
    return model


# BLANK_COUNT at the pins
#
# A hop is pending two to six cycles after its ready tick (512 H + 1023) is issued, and the
# scheduler starts it (next_hop) at the next slot 1023 of a grid that runs freely from the
# clk_dsp reset. Its phase is not seen at the pins, so every phase is tried and one must explain
# every read of the segment. Position n of channel c is presented 1 + 1,024 c + n cycles after
# next_hop and leaves the blanker 521 cycles later, and the register file counts it one to three
# cycles after that.
BLANK_SETTINGS = ("BLANK_ENABLE", "BLANK_K", "BLANK_T_MIN", "BLANK_HOLD", "BLANK_BUDGET")
BLANK_COUNT = 0x004B
GRID = 1024
PENDING_CYCLES = (2, 6)
VISIBLE_CYCLES = (1, 3)
BLANK_OFFSET = 1 + 521
# A request executes at the earliest when its last byte has passed the MAC (18 ns), the two
# synchronizer flops and the bridge's four cycles of check and decide. Its response is written
# into the response fifo, 30 + 8 n bytes at one a cycle, before the transmitter can start it.
RECEIVE_PS = 18000.0 + 6 * CLK_DSP_PS
RESPONSE_CYCLES = (30, 8)
MAX_ALTERNATIVES = 16

# Settings taken with the window header
#
# The edge that takes a window's header into the forward transform also takes these settings.
# It ends the cycle in which win_valid first shows position 0 of the window, 1 + 521 cycles
# after next_hop for channel 0 and 1,024 cycles later for each channel after it. A value stored
# before that edge is taken by the window, and one stored at it or later is not. Writes stored
# within ENTRY_GUARD cycles of the edge are left undecided, for the rounding of pin times to
# cycles.
WINDOW_SETTINGS = ("THRESH0", "THRESH1", "THRESH2", "THRESH3", "MASK_RATIO", "ALPHA",
                   "EPOCH_HOPS", "HOLD_HOPS")
ENTRY_CYCLES = 1 + 521
ENTRY_GUARD = 1
MAX_PLACEMENTS = 4096


def response_frames(frames):
    responses = []
    for frame in frames:
        if frame.get("cut") or frame["errors"] or frame["unknown"]:
            continue
        if top_host.frame_type(frame) != host.RESPONSE:
            continue
        data = top_host.body_of(frame)
        if host.fcs(data) == frame["data"][-4:]:
            responses.append((frame, host.parse_response(data)))
    return responses


def host_operations(scenario, info, frames, segments):
    # Per segment, every register response at the pins with the span in which its request can
    # have executed: after the last byte of the earliest copy and before the first response of
    # that session and sequence number, which a replay repeats.
    wires = top_host.wire_spans(info)
    copies = {}
    for index, step in enumerate(top_host.steps(scenario)):
        request = step.get("request")
        if request is not None and index in wires:
            copies.setdefault((request["session"], request["sequence"]), []).append(
                wires[index][1])
    spans = [[] for _ in segments]
    first = {}
    for frame, seen in response_frames(frames):
        key = (seen["session"], seen["sequence"])
        segment = max(n for n, s in enumerate(segments) if s.begin <= frame["start"] or n == 0)
        begin = segments[segment].begin
        ends = [end for end in copies.get(key, []) if begin <= end < frame["start"]]
        label = "response at %.3f us" % (frame["start"] / 1e6)
        if (segment, key) not in first:
            first[(segment, key)] = frame["start"] - CLK_DSP_PS * (
                RESPONSE_CYCLES[0] + RESPONSE_CYCLES[1] * seen["count"])
        low = min(ends) + RECEIVE_PS if ends else None
        spans[segment].append((label, low, first[(segment, key)], seen))
    return spans


def blank_writes_of(operations):
    # (low, high, field, value) of every blanker setting written, with the value it was stored as
    writes = []
    for label, low, high, seen in operations:
        for code, status, address, value in seen["operations"]:
            name = top_host.CONFIG_NAMES.get(address)
            if code == 1 and status == host.DONE and name in BLANK_SETTINGS:
                if low is None:
                    raise CheckError("%s: a blanker write whose request was never seen on the "
                                     "wire" % label)
                writes.append((low, high, name.lower(), value))
    return writes


def settings_writes_of(operations):
    # the writes of window settings, one list a request in the order they are stored, and a
    # replayed response only once, because the bridge never executes a request twice
    requests = []
    answered = set()
    for label, low, high, seen in operations:
        if (seen["session"], seen["sequence"]) in answered:
            continue
        answered.add((seen["session"], seen["sequence"]))
        writes = []
        for code, status, address, value in seen["operations"]:
            name = top_host.CONFIG_NAMES.get(address)
            if code == 1 and status == host.DONE and name in WINDOW_SETTINGS:
                if low is None:
                    raise CheckError("%s: a write of %s whose request was never seen on the "
                                     "wire" % (label, name))
                writes.append((low, high, name.lower(), value))
        if writes:
            requests.append(writes)
    return requests


class HopTiming:

    def __init__(self, segment, windows):
        time, numbers = segment.ticks[0], segment.ticks[1]
        if not len(time):
            raise CheckError("no tick from %.3f us, so no hop can be timed" %
                             (segment.begin / 1e6))
        self.origin = time[0]
        phases = np.arange(GRID)
        early, late = [], []
        for window in range(windows + 1):
            ready = np.flatnonzero((numbers - segment.first) % TICK_WRAP ==
                                   C.HOP * window + C.N - 1)
            if not ready.size:
                if window < windows:
                    raise CheckError("the ready tick of window %d was never issued" % window)
                break
            cycle = self.cycle(time[ready[0]])
            early.append(cycle + PENDING_CYCLES[0] + (phases - cycle - PENDING_CYCLES[0]) % GRID)
            late.append(cycle + PENDING_CYCLES[1] + (phases - cycle - PENDING_CYCLES[1]) % GRID)
        # next_hop of every window for every grid phase, earliest and latest, (phases, windows)
        self.early = np.array(early).T
        self.late = np.array(late).T
        self.windows = windows

    def cycle(self, time_ps):
        return int(round((time_ps - self.origin) / CLK_DSP_PS))

    def window_of(self, low, high):
        # soonest and latest window whose hop can take a write stored between low and high,
        # per phase, which differ where the write may fall either side of a hop start
        first = self.cycle(low)
        last = self.cycle(high)
        soonest = np.argmax(np.hstack([self.late >= first, np.ones((GRID, 1), bool)]), axis=1)
        latest = np.argmax(np.hstack([self.early >= last, np.ones((GRID, 1), bool)]), axis=1)
        return soonest, latest

    def entries(self):
        # entry edges of every window and channel, numbered 12 w + c, earliest and latest,
        # (phases, entries)
        channels = C.N * np.arange(C.CHANNELS) + ENTRY_CYCLES
        early = self.early[:, :self.windows, None] + channels
        late = self.late[:, :self.windows, None] + channels
        return early.reshape(GRID, -1), late.reshape(GRID, -1)

    def entry_of(self, low, high):
        # the soonest and the latest entry that can take a write stored between low and high,
        # per phase, with 12 w for windows the model does not run
        first = self.cycle(low)
        last = self.cycle(high)
        early, late = self.entries()
        never = np.ones((GRID, 1), bool)
        soonest = np.argmax(np.hstack([late + ENTRY_GUARD >= first, never]), axis=1)
        latest = np.argmax(np.hstack([early - ENTRY_GUARD > last, never]), axis=1)
        return soonest, latest


def settings_key(placed, base):
    # The settings after every entry that changes them. An entry sees only the last value of a
    # field stored before it, so placements that leave the same settings give one model.
    state = dict(base)
    key = []
    for entry, group in itertools.groupby(sorted(placed, key=lambda p: p[:2]), lambda p: p[0]):
        before = dict(state)
        for _, _, field, value in group:
            state[field] = value
        if state != before:
            key.append((entry, tuple(sorted(state.items()))))
    return tuple(key)


def settings_placements(key, base, request, index, soonest, latest, limit):
    # every way the entries can fall between the writes of one request, which are stored in
    # their order, added to the placements of the requests before it
    first, last = min(soonest, limit), min(latest, limit)
    if math.comb(last - first + len(request), len(request)) > MAX_PLACEMENTS:
        raise CheckError("the %d window setting writes of one request can fall on %d window "
                         "entries, too many to model" % (len(request), last - first))
    earlier = [(entry, (-1, 0), field, value) for entry, state in key for field, value in state]
    keys = set()
    for entries in itertools.combinations_with_replacement(range(first, last + 1), len(request)):
        placed = [(entry, (index, n), field, value) for n, (entry, (_, _, field, value))
                  in enumerate(zip(entries, request)) if entry < limit]
        keys.add(settings_key(earlier + placed, base))
    return keys


def alternatives(timing, writes, requests, base):
    # The blanker settings of every hop and the window settings of every entry, as model
    # writes, for each group of grid phases. Each blanker write is placed on a hop and each
    # request with window settings between two entries, on either side of every hop start
    # and entry edge that the pins cannot order against the write.
    hops = [timing.window_of(low, high) for low, high, _, _ in writes]
    entries = [timing.entry_of(request[0][0], request[0][1]) for request in requests]
    limit = C.CHANNELS * timing.windows
    groups = {}
    cache = {}
    for phase in range(GRID):
        choices = [[]]
        for (soonest, latest), (_, _, field, value) in zip(hops, writes):
            windows = range(soonest[phase], latest[phase] + 1)
            choices = [c + [(w, {field: value})] for c in choices for w in windows]
        spans = tuple((int(soonest[phase]), int(latest[phase])) for soonest, latest in entries)
        if spans not in cache:
            keys = {()}
            for index, (request, (soonest, latest)) in enumerate(zip(requests, spans)):
                keys = {new for key in keys for new in
                        settings_placements(key, base, request, index, soonest, latest, limit)}
            cache[spans] = keys
        for choice in choices:
            blank = tuple((w, tuple(f.items())) for w, f in choice if w < timing.windows)
            for key in cache[spans]:
                groups.setdefault((blank, key), []).append(phase)
    if len(groups) > MAX_ALTERNATIVES:
        raise CheckError("%d placements of %d blanker writes on the hops and %d window setting "
                         "writes on the window entries, more than %d to model" %
                         (len(groups), len(writes), sum(len(r) for r in requests),
                          MAX_ALTERNATIVES))
    return [([(w, dict(f)) for w, f in blank],
             [(entry // C.CHANNELS, entry % C.CHANNELS, dict(state)) for entry, state in key],
             key, np.array(phases)) for (blank, key), phases in groups.items()]


def count_limits(timing, model, phases, low, high):
    # least and most of BLANK_COUNT for a read between low and high, per grid phase
    first = int(math.ceil((low - timing.origin) / CLK_DSP_PS))
    last = int(math.floor((high - timing.origin) / CLK_DSP_PS))
    least = np.zeros(len(phases), dtype=np.int64)
    most = np.zeros(len(phases), dtype=np.int64)
    for window, positions in enumerate(model.blank_positions):
        channel, position = np.nonzero(positions)
        offsets = np.sort(BLANK_OFFSET + C.N * channel + position)
        least += np.searchsorted(offsets, first - VISIBLE_CYCLES[1] -
                                 timing.late[phases, window], side="right")
        most += np.searchsorted(offsets, last - VISIBLE_CYCLES[0] -
                                timing.early[phases, window], side="right")
    if timing.early.shape[1] > timing.windows:
        # a read that reaches the counted samples of a window the model did not run
        unknown = last - VISIBLE_CYCLES[0] - timing.early[phases, timing.windows] >= BLANK_OFFSET
        most = np.where(unknown, -1, most)
    return least, most


def values_text(request):
    return ", ".join("%s = %d" % (field.upper(), value) for _, _, field, value in request)


def entry_text(entry, limit):
    if entry >= limit:
        return "after the last window run"
    return "window %d channel %d" % divmod(entry, C.CHANNELS)


def ready_time(segment, window):
    time, numbers = segment.ticks[0], segment.ticks[1]
    ready = np.flatnonzero((numbers - segment.first) % TICK_WRAP == C.HOP * window + C.N - 1)
    if not ready.size:
        raise CheckError("the ready tick of window %d was never issued" % window)
    return time[ready[0]]


def check_settings(result, segment, timing, requests, chosen, records, windows, base):
    # where each write of a window setting can fall, and whether one placement gives the records
    limit = C.CHANNELS * timing.windows
    _, model, _, _, phases, key, count = chosen
    for request in requests:
        low, high = request[0][:2]
        soonest, latest = timing.entry_of(low, high)
        first, last = int(soonest.min()), int(latest.max())
        window = max([w for w in range(timing.windows) if ready_time(segment, w) <= low],
                     default=0)
        ready = ready_time(segment, window)
        if first == last:
            taken = entry_text(first, limit)
        elif first // C.CHANNELS == last // C.CHANNELS:
            taken = "window %d channel %d to %d" % (first // C.CHANNELS, first % C.CHANNELS,
                                                   last % C.CHANNELS)
        else:
            taken = "%s to %s" % (entry_text(first, limit), entry_text(last, limit))
        result.note("settings", "%s stored %.2f to %.2f us after the ready tick of window %d, "
                    "first taken by %s" % (values_text(request), (low - ready) / 1e6,
                                           (high - ready) / 1e6, window, taken))
    faults, _ = detection_faults(model, records, windows)
    taken = "; ".join("%s %s" % (entry_text(entry, limit), ", ".join(
        "%s %d" % (field.upper(), value) for field, value in state if value != base[field]) or
        "reset values") for entry, state in key)
    if not faults:
        result.ok("settings", "the records fit the settings taken from %s, one of %d placements "
                  "(%d grid phases)" % (taken or "reset values", count, len(phases)))
        return
    window, channel = faults[0][0]
    entry = C.CHANNELS * window + channel
    sides = []
    for request in requests:
        soonest, latest = timing.entry_of(request[0][0], request[0][1])
        side = "before" if latest.max() <= entry else "after" if soonest.min() > entry else \
            "on either side of"
        sides.append("%s stored %s" % (values_text(request), side))
    result.fail("settings", "none of %d placements of the writes on the window entries gives "
                "the records, %d differ from the nearest, first %s (%s that entry)" %
                (count, len(faults), faults[0][1], ", ".join(sides)))


def window_model(result, scenario, segment, stamps, windows, operations, records):
    # The model runs with the settings written at the pins. Where a write can fall on either
    # side of a hop start or a window entry it runs once for each placement, the reads of
    # BLANK_COUNT choose among the blanker's and the correlator records among the others.
    timing = HopTiming(segment, windows)
    writes = blank_writes_of(operations)
    requests = settings_writes_of(operations)
    regs = Registers(**scenario.get("registers", {}))
    base = dict(zip(SETTINGS, WindowSettings.of(regs)))
    reads = [(label, low, high, value) for label, low, high, seen in operations
             for code, status, address, value in seen["operations"]
             if code == 0 and status == host.DONE and address == BLANK_COUNT]
    chosen = None
    placed_all = alternatives(timing, writes, requests, base)
    for placed, settings, key, phases in placed_all:
        model = run_model(scenario, segment.ticks, stamps, windows, segment.first, placed,
                          settings)
        fits = np.ones((len(reads), len(phases)), dtype=bool)
        limits = []
        for n, (label, low, high, value) in enumerate(reads):
            if low is None:
                raise CheckError("%s: a BLANK_COUNT read whose request was never seen on the "
                                 "wire" % label)
            least, most = count_limits(timing, model, phases, low, high)
            fits[n] = (least <= value) & (value <= most)
            limits.append((least, most))
        score = (fits.sum(axis=0).max() if len(phases) else -1,
                 -len(detection_faults(model, records, windows)[0]))
        if chosen is None or score > chosen[0]:
            chosen = (score, model, limits, fits, phases, key, len(placed_all))
    if requests:
        check_settings(result, segment, timing, requests, chosen, records, windows, base)
    segment.requests = requests
    _, model, limits, fits, phases, _, _ = chosen
    if not reads:
        return model

    # ranges over the phases that fit every read, or over those that fit the most reads
    feasible = fits.all(axis=0)
    shown = feasible if feasible.any() else fits.sum(axis=0) == fits.sum(axis=0).max()
    misfits = []
    exact = 0
    for (label, low, high, value), (least, most), fit in zip(reads, limits, fits):
        if np.any(most[shown] < 0):
            result.fail("blank-count", "%s: BLANK_COUNT read after the last window the model "
                        "ran" % label)
            continue
        lowest, highest = int(least[shown].min()), int(most[shown].max())
        exact += int(np.all(least[shown] == most[shown]))
        text = "%s: BLANK_COUNT reads %d, the model counts %d%s" % (
            label, value, lowest, "" if lowest == highest else " to %d" % highest)
        if feasible.any():
            result.ok("blank-count", text)
        elif not fit[shown].any():
            misfits.append(text)
    if misfits:
        result.fail("blank-count", "%d of %d reads from %.3f us fit no grid phase that the "
                    "others fit, first %s" % (len(misfits), len(reads), segment.begin / 1e6,
                                              misfits[0]))
    elif feasible.any():
        result.note("blank-count", "%d of %d reads exact, %d of %d grid phases fit, %d blanker "
                    "writes" % (exact, len(reads), int(feasible.sum()), GRID, len(writes)))
    if scenario.get("expect", {}).get("blank_count_exact") and exact < len(reads):
        result.fail("blank-count", "%d of %d reads from %.3f us exact, the scenario places "
                    "every one where the count cannot change" %
                    (exact, len(reads), segment.begin / 1e6))
    return model


def detection_faults(model, records, windows):
    faults = []
    compared = 0
    for _, channel, start, modes in records:
        window = stream_window(start, model.start_tick)
        if window < 0:
            faults.append(((window, channel), "channel %d: a window starts at tick %d, before "
                           "the first tick" % (channel, start)))
            continue
        if window >= windows:
            continue
        expected = model.detections[window][4 * channel:4 * channel + 4]
        for m, (hit, lag, frac, metric) in enumerate(modes):
            want = expected[m]
            compared += 1
            if (bool(hit), lag, frac, metric) != (bool(want.hit), want.lag, want.frac,
                                                 want.metric):
                faults.append(((window, channel),
                               "window %d channel %d mode %d: RTL hit %d lag %d frac %d M %d, "
                               "model hit %d lag %d frac %d M %d" %
                               (window, channel, m, hit, lag, frac, metric, want.hit, want.lag,
                                want.frac, want.metric)))
    return faults, compared


def check_detections(result, model, records, windows):
    faults, compared = detection_faults(model, records, windows)
    if compared < 12 * 4 * windows:
        result.fail("detections", "%d of %d records of windows 0 to %d logged" %
                    (compared, 48 * windows, windows - 1))
    if faults:
        result.fail("detections", "%d records differ from the model, first %s" %
                    (len(faults), faults[0][1]))
    elif compared:
        result.ok("detections", "%d correlator records equal to the model" % compared)


def check_landing(result, scenario, segments):
    # a write that the scenario places relative to a ready tick must execute in its span there
    for item in scenario.get("expect", {}).get("settings_writes", []):
        field = item["register"].lower()
        label = "%s = %d" % (item["register"], item["value"])
        spans = [(segment, low, high) for segment in segments for request in segment.requests
                 for low, high, name, value in request if (name, value) == (field, item["value"])]
        if not spans:
            result.fail("settings", "%s never written" % label)
            continue
        segment, low, high = spans[0]
        ready = ready_time(segment, item["window"])
        low, high = (low - ready) / 1e6, (high - ready) / 1e6
        text = "%s executes %.2f to %.2f us after the ready tick of window %d (bounds %g to %g)" % (
            label, low, high, item["window"], item["after_us"][0], item["after_us"][1])
        if item["after_us"][0] <= low and high <= item["after_us"][1]:
            result.ok("settings", text)
        else:
            result.fail("settings", text)


def preamble_span(item, offset):
    # start on the tick base, last sample as an instant
    mode = item["mode"]
    repeats = item.get("repeats", C.MODE_R[mode])
    start = float(item["tick"])
    last = math.ceil(start + repeats * C.MODE_L[mode]) - 1
    return start - offset, last


def segment_of_instant(segments, instant):
    for segment in segments:
        numbers = (segment.ticks[1] - segment.first) % TICK_WRAP
        if numbers[0] + segment.offset <= instant <= numbers[-1] + segment.offset:
            return segment
    return None


def last_instant(scenario, segment, report):
    # the sampling instant of the last sample of the report's preamble, or of its last
    # symbol when no preamble of the scenario matches
    span = None
    for item in scenario.get("preambles", []):
        channels = cases._channels(item)
        begin, last = preamble_span(item, segment.offset)
        if item["mode"] == report.mode and report.winner in channels and \
                begin - C.MODE_L[item["mode"]] / 2 <= stream_time(report.first, segment.first) \
                <= last - segment.offset:
            span = last
    if span is None:
        return stream_time(report.last, segment.first) + segment.offset + \
            C.MODE_L[report.mode] - 1, False
    return span, True


# The TXC cell runs on clk_tx90, 2 ns behind the edges of clk_tx that launch the data, and the
# sink ends a frame one TXC edge after its last byte. A reset first sampled at least one
# edge before TX_EN falls cuts the frame, whose TX_ER byte then follows one edge after the
# sample, out through the I/O register, because the reset copies of the transmitter are set
# at once.
TXC_DELAY_PS = 2000.0
TX_CYCLE_PS = 8000.0
TX_CUT_EDGES = 1


def pll_b_stops(info):
    starts = dict(info["pll_b_start"])
    return [(when, starts.get(number, info["end"])) for number, when in info["pll_b_stop"]]


def transmit_resets(info, sampled, forced):
    # spans of rst_tx after power-up, each with the clk_tx edge that first sampled it and
    # whether clk_tx was stopped as it began, when that edge is the first after the return
    spans = top_host.level_spans(info, "rst_tx") or forced
    found = []
    for begin, end in spans:
        stopped = any(stop <= begin < start for stop, start in pll_b_stops(info))
        limit = end if stopped else begin + TX_CYCLE_PS + 1.0
        edges = [when for when in sampled if begin <= when <= limit]
        found.append((begin, end, edges[0] if edges else None, stopped))
    return found


def address_at(trace, time_ps):
    host, device = int.from_bytes(HOST_MAC, "big"), int.from_bytes(DEVICE_MAC, "big")
    for when, h, d in trace:
        if when < time_ps:
            host, device = h, d
    return host.to_bytes(6, "big") + device.to_bytes(6, "big")


REPORT_FRAME_BYTES = 14 + 188


def report_addresses(frame, events, trace):
    # The framer takes both addresses in use in the cycle in which it frames byte 0. That is
    # the cycle ending at the record's open edge, unless the framer waited there for room in
    # the report fifo, and never later than 201 edges before the edge that takes the record,
    # because it frames at most a byte a cycle. Every pair in use over that span is allowed,
    # and the span is that one cycle whenever the framer did not wait.
    body = frame["data"][8:]
    if len(body) < 14 + 24 or not trace:
        return {HOST_MAC + DEVICE_MAC}
    first = int.from_bytes(body[14 + 16:14 + 24], "big")
    opened = [when for kind, when, value in events if kind == "open" and value == first and
              when < frame["start"]]
    if not opened:
        return {address_at(trace, frame["start"])}
    start = opened[-1]
    taken = [when for kind, when, value in events if kind == "taken" and value == first and
             start <= when < frame["start"]]
    last = max(start, taken[0] - (REPORT_FRAME_BYTES - 1) * CLK_DSP_PS) if taken else frame["start"]
    allowed = {address_at(trace, start)}
    allowed |= {address_at(trace, when + 1.0) for when, _, _ in trace if start <= when < last}
    return allowed


# word addresses of the MAC registers as the interface names them, with the address and word
MAC_WORDS = {"HOST_MAC": (0, 0), "HOST_MAC+1": (0, 1), "DEVICE_MAC": (1, 0), "DEVICE_MAC+1": (1, 1)}


def mac_sequence(requests):
    # Addresses in use after each completed pair, by the rule of Configuration registers. A
    # word waits in its shadow until the other word of the same address is written, in the
    # same request or a later one, and a word written again while it waits replaces it.
    shadow = [int.from_bytes(HOST_MAC, "big"), int.from_bytes(DEVICE_MAC, "big")]
    in_use = list(shadow)
    waiting = [set(), set()]
    sequence = []
    for item in sorted(requests, key=lambda r: r["at_us"]):
        if set(item) - {"at_us", "request"} or set(item["request"]) - {"session", "sequence",
                                                                       "destination", "ops"}:
            raise CheckError("mac_write needs plain register requests, %r is not one" % item)
        for op in item["request"]["ops"]:
            if op[0] != "w" or op[1] not in MAC_WORDS:
                continue
            which, word = MAC_WORDS[op[1]]
            if word:
                shadow[which] = (shadow[which] & 0xFFFFFFFF) | (op[2] & 0xFFFF) << 32
            else:
                shadow[which] = (shadow[which] & ~0xFFFFFFFF) | (op[2] & 0xFFFFFFFF)
            if 1 - word in waiting[which]:
                waiting[which] = set()
                if in_use[which] != shadow[which]:
                    in_use[which] = shadow[which]
                    sequence.append(tuple(in_use))
            else:
                waiting[which].add(word)
    return sequence


def mac_text(value):
    return value.to_bytes(6, "big").hex(":")


def check_mac_write(result, expected, requests, trace, matched):
    # The addresses in use must change only to whole pairs, in the order that the requests
    # complete them, and the named reports must carry the given pairs. Which pair each report
    # carries at its framing cycle is checked for every report in frames.
    reset = int.from_bytes(HOST_MAC, "big"), int.from_bytes(DEVICE_MAC, "big")
    start = [n for n, (_, h, d) in enumerate(trace) if (h, d) == reset]
    changes = [(h, d) for _, h, d in trace[start[0] + 1:]] if start else None
    wanted = mac_sequence(requests)
    if changes is None:
        result.fail("mac-write", "the addresses never held their reset values")
    elif changes != wanted:
        result.fail("mac-write", "addresses in use %s, the requests complete %s" % (
            [" ".join(mac_text(a) for a in pair) for pair in changes],
            [" ".join(mac_text(a) for a in pair) for pair in wanted]))
    else:
        result.ok("mac-write", "%d changes of the addresses in use, each to a whole pair in the "
                  "order the requests complete them" % len(changes))

    for number, pair in sorted((int(k), v) for k, v in expected["reports"].items()):
        if number >= len(matched):
            result.fail("mac-write", "report %d missing, %d reports" % (number, len(matched)))
            continue
        header = matched[number][2]["data"][8:20]
        want = bytes.fromhex("".join(pair).replace(":", ""))
        if header != want:
            result.fail("mac-write", "report %d carries %s and %s, expected %s and %s" % (
                number, header[:6].hex(":"), header[6:].hex(":"), want[:6].hex(":"),
                want[6:].hex(":")))
        else:
            result.ok("mac-write", "report %d carries %s and %s" % (
                number, header[:6].hex(":"), header[6:].hex(":")))


def check_reports(result, scenario, info, clock, segments, frames, events, ready, trace):
    bench = scenario.get("bench", {})

    # transmit resets made by the bench, whose reports must wait for them
    resets = []
    starts = [x for x in info["reset_start"] if x[0] == DOMAINS["tx"]]
    stops = [x for x in info["reset_stop"] if x[0] == DOMAINS["tx"]]
    for (_, begin), (_, end) in zip(starts, stops):
        resets.append((begin, end))
    if len(resets) != sum(1 for r in bench.get("resets", []) if r["domain"] == "tx"):
        result.fail("tx-reset", "%d transmit resets applied of %d in the scenario" %
                    (len(resets), sum(1 for r in bench.get("resets", []) if r["domain"] == "tx")))

    # Every transmit reset after power-up (bench, soft or board) cuts the frame on the wire
    # when clk_tx first samples it early enough, counted in edges back from the edge at which
    # TX_EN falls at the pins.
    transmit = transmit_resets(info, trace["tx_sampled"], resets)
    stop_losses = [(begin, end) for begin, end, _, stopped in transmit if stopped]
    good = []
    for frame in frames:
        hit = [r for r in transmit if frame["start"] < r[1] and frame["end"] > r[0]]
        if hit:
            begin, end, sampled, stopped = hit[0]
            if sampled is None:
                raise CheckError("no clk_tx edge logged for the transmit reset at %.3f us" %
                                 (begin / 1e6))
            edges = int(round((frame["end"] - TXC_DELAY_PS - sampled) / TX_CYCLE_PS))
            label = "frame %d, clk_tx reset at %.3f us" % (frame["index"], begin / 1e6)
            # A frame whose last byte reached the pins before the stop is only missing the
            # fall of TX_EN, and is judged like any other.
            if stopped and frame["end"] - 4000.0 > begin:
                # Every clk_tx flop is cleared at the first edge after the return, so the
                # frame never ends whole with its FCS, and the report it carried is lost.
                body = frame["data"][8:]
                whole = not frame["errors"] and not frame["unknown"] and len(body) > 4 and \
                    crc32(body[:-4]) == int.from_bytes(body[-4:], "little")
                if whole:
                    result.fail("tx-stop", "%s: on the wire when clk_tx stopped, yet it left "
                                "whole with a good FCS, %d bytes, TX_EN falling %d edges after "
                                "the first sample" % (label, frame["length"], edges))
                else:
                    result.ok("tx-stop", "%s: on the wire when clk_tx stopped, cut to %d bytes "
                              "(%d with TX_ER)" % (label, frame["length"], frame["errors"]))
                    frame["cut"] = True
                    continue
            elif frame["start"] - TXC_DELAY_PS - 4000.0 > sampled + 2 * TX_CYCLE_PS:
                result.fail("tx-error", "frame %d started at %.3f us while clk_tx was in reset" %
                            (frame["index"], frame["start"] / 1e6))
            elif frame["errors"] and edges != TX_CUT_EDGES + 1:
                result.fail("tx-error", "%s: TX_EN fell %d edges after the first sample, not "
                            "right after a TX_ER byte one edge after it" % (label, edges))
            elif frame["errors"]:
                result.ok("tx-error", "%s: cut with TX_ER one edge after the first sample, "
                          "%d bytes" % (label, frame["length"]))
            elif edges >= TX_CUT_EDGES:
                result.fail("tx-error", "%s: first sampled %d edges before TX_EN fell, but the "
                            "frame left whole" % (label, edges))
            else:
                result.ok("tx-error", "%s: first sampled %d edges before TX_EN fell, frame left "
                          "whole" % (label, edges))
            if frame["errors"] or edges >= TX_CUT_EDGES:
                frame["cut"] = True
                continue
        if top_host.frame_type(frame) not in (None, top_host.REPORT_TYPE):
            continue
        fault = frame_fault(frame, report_addresses(frame, events, trace["mac"]))
        if fault:
            result.fail("frames", "frame %d at %.3f us: %s" % (frame["index"], frame["end"] / 1e6,
                                                               fault))
            continue
        good.append(frame)

    # inter-frame gap
    gaps = [b["start_cycle"] - a["last_cycle"] - 1 for a, b in zip(frames, frames[1:])]
    short = [g for g in gaps if g < GAP_BYTES]
    if short:
        result.fail("gap", "%d gaps shorter than %d bytes, shortest %d" %
                    (len(short), GAP_BYTES, min(short)))
    elif gaps:
        result.ok("gap", "shortest inter-frame gap %d bytes" % min(gaps))

    # report taken in the first ready cycle after a reset
    for begin, end in resets:
        after = [r for r in ready if r[0] > end]
        if not after or not after[0][1]:
            result.fail("tx-reset", "no report was waiting when the report fifo came out of the "
                        "reset at %.3f us" % (end / 1e6))
        else:
            result.ok("tx-reset", "report accepted in the first ready cycle, %.3f us" %
                      (after[0][0] / 1e6))

    # Payloads in order within each segment. A report may be missing when the framer took
    # it before the end of a transmit reset, or when a clk_dsp reset came before it was
    # due: within the latency limit of its preamble, and once the framer has taken it,
    # within the transmitter's worst wait and the framing time.
    matched = []
    lost = []
    total = 0
    for segment in segments:
        start = segment.first
        expected = segment.model.arbiter.reports
        total += len(expected)
        payloads = [bytes(payload(r)) for r in expected]
        mine = [f for f in good if segment.begin <= f["start"] < segment.end]
        taken = {}
        for kind, when, first in events:
            if kind == "taken" and segment.begin <= when < segment.end:
                taken.setdefault(first, when)
        position = 0
        for number, report in enumerate(expected):
            frame = mine[position] if position < len(mine) else None
            if frame is not None and frame["data"][22:210] == payloads[number]:
                matched.append((segment, report, frame))
                position += 1
                continue
            when = taken.get(report.first)
            if when is not None and any(when <= end + 1.0e6 for begin, end in
                                        resets + stop_losses):
                lost.append((segment, number))
                continue
            due = clock.at(last_instant(scenario, segment, report)[0]) + LATENCY_LIMIT_PS
            if when is not None:
                due = min(due, when + REPORT_SEND_PS)
            if segment.reset_end and frame is None and due > segment.end:
                lost.append((segment, number))
                result.note("reports", "report %d before the clk_dsp reset at %.1f us was not "
                            "yet due and is lost" % (number, segment.end / 1e6))
                continue
            if frame is None:
                result.fail("reports", "report %d (mode %d, first %d) missing at the pins" %
                            (number, report.mode, report.first))
            else:
                result.fail("reports", "report %d differs from frame %d at %s" %
                            (number, frame["index"], first_difference(frame["data"][22:210],
                                                                       payloads[number])))
                position += 1
        for frame in mine[position:]:
            closing = frame["end"] < float(info["end"]) - 1.0
            result.fail("reports", "unexpected frame %d at %.3f us (sequence %d)%s" %
                        (frame["index"], frame["end"] / 1e6,
                         int.from_bytes(frame["data"][24:26], "big"),
                         "" if closing else ", after the model's last window"))
        if segment.index > 0:
            result.note("reports", "%d reports after the clk_dsp reset at %.1f us, against the "
                        "model run from the reset" %
                        (sum(1 for s, _, _ in matched if s is segment), segment.begin / 1e6))
    stray = [f for f in good if not any(s.begin <= f["start"] < s.end for s in segments)]
    for frame in stray:
        result.fail("reports", "frame %d at %.3f us left while clk_dsp was in reset" %
                    (frame["index"], frame["start"] / 1e6))
    if resets:
        later = [f for _, _, f in matched if f["start"] > resets[-1][1]]
        if not later:
            result.fail("tx-reset", "no report after the clk_tx reset to check")
        elif lost:
            result.ok("tx-reset", "reports %s lost in the reset, %d correct after it" %
                      ([n for _, n in lost], len(later)))
    if not total:
        result.fail("reports", "the model expects no report, so the scenario checks nothing")
    elif len(matched) + len(lost) == total and not result.failures_in("reports"):
        result.ok("reports", "%d frames equal to the model's payloads in order" % len(matched))

    # latency from the preamble's last sampling instant to the end of the frame
    worst = -LATENCY_LIMIT_PS
    for segment, report, frame in matched:
        span, found = last_instant(scenario, segment, report)
        if not found:
            result.note("latency", "report %d matches no scenario preamble, measured from its "
                        "last symbol" % report.sequence)
        latency = frame["end"] - clock.at(span)
        worst = max(worst, latency)
        if latency > LATENCY_LIMIT_PS:
            result.fail("latency", "report %d left %.1f us after the preamble's last sample" %
                        (report.sequence, latency / 1e6))
    if matched and not result.failures_in("latency"):
        result.ok("latency", "worst %.1f us of %.0f us" % (worst / 1e6, LATENCY_LIMIT_PS / 1e6))

    # scenario expectations on the report fields
    expect = scenario.get("expect", {})
    if expect.get("same_times"):
        for _, report, _ in matched:
            if report.mask != (1 << C.CHANNELS) - 1 or len(set(report.times)) != 1:
                result.fail("same-times", "report %d: mask 0x%03x, %d distinct channel times" %
                            (report.sequence, report.mask, len(set(report.times))))
            else:
                result.ok("same-times", "report %d: all twelve channels at %d/50 tick" %
                          (report.sequence, report.times[0]))

    def reports_at(item):
        return [r for s, r, _ in matched if r.mode == item["mode"] and item["first"][0] <=
                stream_time(r.first, s.first) + s.offset <= item["first"][1]]

    for item in expect.get("relative", []):
        found = reports_at(item)
        low, high = item["ticks"]
        for report in found:
            value = report.relative / 50.0
            if not low <= value <= high or report.flags & 1:
                result.fail("relative", "mode %d report relative time %.2f ticks, flags %d, "
                            "expected %g to %g" % (item["mode"], value, report.flags, low, high))
            else:
                result.ok("relative", "mode %d report %.2f ticks after its crossing" %
                          (item["mode"], value))
        if not found:
            result.fail("relative", "no mode %d report with its first symbol at instants %s" %
                        (item["mode"], item["first"]))

    # report masks at the pins, for a scenario whose outcome the rule leaves open
    for item in expect.get("report_masks", []):
        low, high = item["first_tick"]
        found = []
        for frame in good:
            data = frame["data"][22:210]
            if top_host.frame_type(frame) != top_host.REPORT_TYPE or len(data) < 24:
                continue
            segment = [s for s in segments if s.begin <= frame["start"] < s.end]
            first = int.from_bytes(data[16:24], "big")
            if segment and data[4] == item["mode"] and \
                    low <= stream_time(first, segment[0].first) <= high:
                found.append(int.from_bytes(data[6:8], "big"))
        allowed = " or ".join("0x%03x" % m for m in item["masks"])
        if not found:
            result.fail("report-mask", "no mode %d report with its first symbol at ticks %d to %d"
                        % (item["mode"], low, high))
        for mask in found:
            text = "mode %d report at tick %d to %d: channel mask 0x%03x, expected %s" % (
                item["mode"], low, high, mask, allowed)
            if mask in item["masks"]:
                result.ok("report-mask", text)
            else:
                result.fail("report-mask", text)

    for item in expect.get("missing_mains", []):
        found = reports_at(item)
        for report in found:
            if report.flags & 1 and report.relative == 0:
                result.ok("relative", "mode %d report flags missing mains" % item["mode"])
            else:
                result.fail("relative", "mode %d report flags %d, relative %d, missing mains "
                            "expected" % (item["mode"], report.flags, report.relative))
        if not found:
            result.fail("relative", "no mode %d report with its first symbol at instants %s" %
                        (item["mode"], item["first"]))

    if "mac_write" in expect:
        check_mac_write(result, expect["mac_write"], scenario.get("bench", {}).get("host", []),
                        trace["mac"], matched)

    # every preamble of the scenario reported by the model of its segment
    for item in scenario.get("preambles", []):
        if not item.get("report", True):
            continue
        segment = segment_of_instant(segments, float(item["tick"]))
        if segment is None:
            result.fail("preambles", "mode %d preamble at instant %s lies in no run between "
                        "resets" % (item["mode"], item["tick"]))
            continue
        begin, last = preamble_span(item, segment.offset)
        hit = [r for r in segment.model.arbiter.reports if r.mode == item["mode"] and
               begin - C.MODE_L[item["mode"]] / 2 <= stream_time(r.first, segment.first)
               <= last - segment.offset]
        if not hit:
            result.fail("preambles", "mode %d preamble at instant %s has no model report" %
                        (item["mode"], item["tick"]))


def check_sdram(result, info):
    if "sdram_violations" not in info:
        raise CheckError("the bench reported no SDRAM model result")
    if info["sdram_violations"]:
        result.fail("sdram", "%d SDRAM timing or protocol violations (sim.log lists them)" %
                    info["sdram_violations"])
    else:
        result.ok("sdram", "no SDRAM timing or protocol violation")


def phy_held(info):
    # spans in which phy_reset_n was low, from the start of the run
    spans = []
    begin = 0.0
    for level, when in sorted(info["phy_reset"], key=lambda x: x[1]):
        if level and begin is not None:
            spans.append((begin, when))
            begin = None
        elif not level and begin is None:
            begin = when
    if begin is not None:
        spans.append((begin, info["end"]))
    return spans


def check_phy_reset(result, info, frames=()):
    # The bench's PHY sends nothing while it is held in reset. Frames that the device sends
    # then are checked at the pins like any other, but a host never receives them.
    held = phy_held(info)
    inside = [(index, when) for index, when in info["host_start"]
              if any(begin < when < end for begin, end in held)]
    if inside:
        result.fail("phy-reset", "request frame %d started on the receive wire at %.3f us while "
                    "phy_reset_n was low" % (inside[0][0], inside[0][1] / 1e6))
    lost = [f["index"] for f in frames if any(begin < f["end"] and f["start"] < end
                                             for begin, end in held)]
    if lost:
        result.note("phy-reset", "%d frames at the pins while phy_reset_n was low, which the "
                    "host does not receive: %s" % (len(lost), lost[:12]))
    dropped = len(info["host_dropped"]) + len(info["host_cut"])
    if dropped:
        result.note("phy-reset", "%d request frames dropped or cut by the PHY in reset" % dropped)

    # Low for the PHY reset time after the device reset, after every later clk_dsp reset
    # and after every request. A start within the time of the one before restarts it.
    edges = sorted((when, level) for level, when in info["phy_reset"])
    rises = [when for when, level in edges if level == 1]
    resets = top_host.level_spans(info, "rst_dsp")
    falls = [when for when, level in edges if level == 0 and when > info["reset_release"] and
             not any(begin <= when <= end for begin, end in resets)]
    starts = sorted([(info["reset_release"], 1.0e6)] + [(end, 1.0e5) for _, end in resets] +
                    [(fall, 1.0e5) for fall in falls])
    for number, (start, spread) in enumerate(starts):
        if number + 1 < len(starts) and starts[number + 1][0] < start + PHY_RESET_PS:
            continue
        later = [r for r in rises if r > start]
        if not later:
            if info["end"] > start + PHY_RESET_PS + spread:
                result.fail("phy-reset", "phy_reset_n never released after %.1f us" %
                            (start / 1e6))
            continue
        held = later[0] - start
        if not PHY_RESET_PS <= held <= PHY_RESET_PS + spread:
            result.fail("phy-reset", "phy_reset_n released %.1f us after %.1f us, expected "
                        "%.0f us" % (held / 1e6, start / 1e6, PHY_RESET_PS / 1e6))
            return
        result.ok("phy-reset", "phy_reset_n released %.1f us after %.1f us" %
                  (held / 1e6, start / 1e6))


def check_clock_stops(result, scenario, info, frames):
    # the bench did what the scenario asks: random flop values, and the clock stops with a
    # reset asserted while the clock was stopped
    bench = scenario.get("bench", {})
    if "random_seed" in bench:
        if info.get("random_init") != int(bench["random_seed"]):
            result.fail("random-init", "the run did not start from random flop values of seed "
                        "%d" % int(bench["random_seed"]))
        else:
            result.ok("random-init", "random flop values at power-up, seed %d" %
                      int(bench["random_seed"]))

    if bench.get("rxc_stopped_in_reset"):
        released = [when for level, when in info["rst_rx"] if not level]
        before = [(when, level) for level, when in info["phy_reset"]
                  if released and when <= released[0]]
        if not before or not max(before)[1] or max(before)[0] <= info["reset_release"]:
            result.fail("rxc-stop", "clk_rx left reset before phy_reset_n rose after the reset")
        else:
            result.ok("rxc-stop", "RXC absent until phy_reset_n rose at %.3f us, clk_rx out of "
                      "reset at %.3f us" % (max(before)[0] / 1e6, released[0] / 1e6))

    receive = top_host.level_spans(info, "rst_rx")
    starts = dict(info["rxc_start"])
    if len(info["rxc_stop"]) != len(bench.get("rxc_stops", [])):
        result.fail("rxc-stop", "%d receive clock stops of %d in the scenario" %
                    (len(info["rxc_stop"]), len(bench.get("rxc_stops", []))))
    for number, stop in info["rxc_stop"]:
        start = starts.get(number, info["end"])
        inside = [begin for begin, _ in receive if stop < begin < start]
        text = "RXC stopped from %.3f to %.3f us" % (stop / 1e6, start / 1e6)
        if inside:
            result.ok("rxc-stop", "%s, clk_rx reset asserted at %.3f us" % (text, inside[0] / 1e6))
        else:
            result.fail("rxc-stop", "%s, but no clk_rx reset began while it was stopped" % text)

    if len(info["pll_b_stop"]) != len(bench.get("pll_b_stops", [])):
        result.fail("tx-stop", "%d PLL B stops of %d in the scenario" %
                    (len(info["pll_b_stop"]), len(bench.get("pll_b_stops", []))))
    transmit = top_host.level_spans(info, "rst_tx")
    for stop, start in pll_b_stops(info):
        text = "PLL B stopped from %.3f to %.3f us" % (stop / 1e6, start / 1e6)
        wire = [f["index"] for f in frames if f["start"] < stop < f["end"]]
        if not any(begin == stop for begin, _ in transmit) or not wire:
            result.fail("tx-stop", "%s, with rst_tx %s and frames %s on the wire" %
                        (text, [round(b / 1e6, 3) for b, _ in transmit], wire))
        else:
            result.ok("tx-stop", "%s, rst_tx asserted with it, frame %d on the wire" %
                      (text, wire[0]))


def last_window(records, end_time, first, margin=100.0e6):
    done = {}
    for when, channel, start, _ in records:
        if channel == C.CHANNELS - 1 and when < end_time - margin:
            done[stream_window(start, first)] = when
    return max(done) + 1 if done else 0


class Segment:

    def __init__(self, index, begin, end, reset_end, first, ticks):
        self.index = index
        self.begin = begin
        self.end = end
        self.reset_end = reset_end
        self.first = first
        self.ticks = ticks
        self.offset = None
        self.model = None
        self.requests = []


# The aligner takes its reset one cycle after the synchronizer and issues a tick one
# cycle later, so a tick logged this close to the start of a reset is still legal.
RESET_TICK_SLACK_PS = 2 * CLK_DSP_PS


def split_segments(result, scenario, info, ticks):
    # runs between clk_dsp resets after power-up, each with its own tick numbering
    spans = top_host.level_spans(info, "rst_dsp")
    applied = len(info["board_reset"])
    if not info["rst_dsp"]:
        if applied:
            raise CheckError("no clk_dsp reset level in info.txt, so the board resets cannot "
                             "be followed")
        spans = []
    elif len(spans) != applied:
        result.fail("dsp-reset", "%d clk_dsp resets after power-up for %d board reset pulses" %
                    (len(spans), applied))
    time = ticks[0]
    for begin, end in spans:
        inside = np.flatnonzero((time >= begin + RESET_TICK_SLACK_PS) & (time <= end))
        if inside.size:
            result.fail("dsp-reset", "%d ticks issued while clk_dsp was in reset from %.3f us, "
                        "first at %.3f us" % (inside.size, begin / 1e6, time[inside[0]] / 1e6))
        else:
            result.ok("dsp-reset", "no tick from %.3f to %.3f us while clk_dsp was in reset" %
                      (begin / 1e6, end / 1e6))
    bounds = [0.0] + [end for _, end in spans]
    ends = [begin + RESET_TICK_SLACK_PS for begin, _ in spans] + [info["end"]]
    segments = []
    for index, (begin, end) in enumerate(zip(bounds, ends)):
        keep = (time >= begin) & (time < end)
        first = start_tick(scenario) if index == 0 else 0
        segments.append(Segment(index, begin, end, index < len(spans), first,
                                tuple(column[keep] for column in ticks)))
        if spans:
            result.note("segment", "%d from %.3f to %.3f us, %d ticks" %
                        (index, begin / 1e6, end / 1e6, int(keep.sum())))
    return segments


def check_first_cycle(result, scenario, info, segments):
    # what the aligner and the crossing unit took in their first cycle after a board reset
    pulses = scenario.get("bench", {}).get("board_resets", [])
    for number, (pulse, segment) in enumerate(zip(pulses, segments[1:])):
        label = "board reset %d" % number
        active = [(when, value) for value, when in info["aligner_active"]
                  if when > segment.begin]
        if pulse.get("toggles_high"):
            if not active or active[0][0] > segment.begin + 5 * CLK_DSP_PS:
                result.fail("first-cycle", "%s: no first aligner cycle logged" % label)
            elif active[0][1] != 7:
                result.fail("first-cycle", "%s: the aligner's first cycle took frame toggles "
                            "%s, a delivery edge of every ADC was planned" %
                            (label, format(active[0][1], "03b")))
            else:
                result.ok("first-cycle", "%s: a delivery edge of every ADC at the aligner in "
                          "its first cycle, %.3f us" % (label, active[0][0] / 1e6))
        if "zc_edge" not in pulse:
            continue
        phase = pulse["zc_edge"]["phase"]
        placed = [when for p, when in info["zc_placed"] if p == phase and
                  segment.begin <= when < segment.end]
        edges = [(when, value) for value, when in info["zc_active"] if when > segment.begin]
        if not placed or not edges:
            result.fail("first-cycle", "%s: no crossing edge placed on phase %d" % (label, phase))
            continue
        when, value = edges[0]
        if not 0.0 < when - placed[0] <= CLK_DSP_PS or not value >> phase & 1:
            result.fail("first-cycle", "%s: the edge of phase %d at %.3f us reached the crossing "
                        "unit's first cycle at %.3f us as %s" %
                        (label, phase, placed[0] / 1e6, when / 1e6, format(value, "03b")))
        else:
            result.ok("first-cycle", "%s: crossing edge of phase %d taken in the crossing unit's "
                      "first cycle, %.3f us" % (label, phase, when / 1e6))


# The delivery error comes from the clock law, not from the design's choice of tick, with the
# pipeline delay taken before the loss, where the flywheel sits on the mean arrival.
def check_resync(result, scenario, clock, driven, segments):
    low, high = scenario["expect"]["resync_early"]
    skews = [1000.0 * s for s in scenario.get("bench", {}).get("skew_ns", [0, 0, 0])]
    returns = 0
    for segment in segments:
        time, numbers, _, _, live, words = segment.ticks
        instant = (numbers - segment.first) % TICK_WRAP + segment.offset
        admitted = np.flatnonzero(live == 7)
        if not admitted.size:
            continue
        holdover = np.flatnonzero(live[admitted[0]:] == 0) + admitted[0]
        ends = [int(n) for n in holdover if n + 1 < len(live) and live[n + 1]]
        for end in ends:
            begin = end
            while begin > 0 and live[begin - 1] == 0:
                begin -= 1
            returns += 1
            label = "return at tick %d" % (instant[end + 1] - segment.offset)

            # pipeline and issue delay before the loss
            before = np.array([n for n in range(max(begin - 300, 0), begin - 20)
                               if live[n] == 7])
            last = end - 2
            if before.size < 100 or last - begin < 10:
                result.fail("resync", "%s: %d ticks with every ADC live before the loss and %d in "
                            "holdover, too few to measure" % (label, before.size, last - begin))
                continue

            def arrival(n, adc):
                return clock.time[instant[n] + ADC_LATENCY] + skews[adc]

            delay = np.mean([time[n] - np.mean([arrival(n, a) for a in range(3)])
                             for n in before])
            errors = [(arrival(last, a) + delay - time[last]) / CLK_DSP_PS for a in range(3)]
            adc = int(np.argmin(errors))

            # Instant of the first live tick, from the words of eight ticks, because with the
            # same noise on every lane a single word repeats within a few thousand instants.
            first = end + 1
            carried = [j for j in range(instant[first] - 4, instant[first] + 5)
                       if j >= 0 and j + 8 <= len(driven) and first + 8 <= len(live) and
                       all(not live[first + k] >> a & 1 or driven[j + k, a] == words[first + k, a]
                           for k in range(8) for a in range(3))]
            if len(carried) != 1:
                result.fail("resync", "%s: the first live ticks match %d runs of driven words "
                            "near instant %d" % (label, len(carried), instant[first]))
                continue
            carried = carried[0]
            period = (time[last] - time[begin + 2]) / (last - begin - 2)
            step = (time[first] - time[last] - (carried - instant[last]) * period) / CLK_DSP_PS

            text = "%s: ADC %d delivered %.1f cycles before its own prediction (ADCs %s), " \
                "ticks %.1f cycles earlier than the holdover's grid (limits %g to %g)" % \
                (label, adc, -errors[adc], ", ".join("%.1f" % -e for e in errors), -step, low,
                 high)
            if low <= -errors[adc] <= high and low <= -step <= high:
                result.ok("resync", text)
            else:
                result.fail("resync", text)
    if not returns:
        result.fail("resync", "no return out of holdover in the ticks")


def evaluate(directory):
    result = Result()
    try:
        with open(os.path.join(directory, "scenario.json")) as f:
            scenario = json.load(f)
        info = parse_info(directory)
        bench = scenario.get("bench", {})
        clock = Clock(bench, INSTANTS)
        samples, _, _, _, _ = cases.build(model_case(scenario))
        driven = adc_words(samples)
        ticks = parse_ticks(directory)
        segments = split_segments(result, scenario, info, ticks)
        for segment in segments:
            segment.offset = check_ticks(result, scenario, info, clock, driven, segment.ticks,
                                         first=segment.first, window=(segment.begin, segment.end))
            if len(segment.ticks[1]) and segment.ticks[1][0] != segment.first:
                raise CheckError("ticks from %.1f us are not numbered from %d, so they cannot be "
                                 "mapped to the instants" % (segment.begin / 1e6, segment.first))
        stamps = parse_stamps(directory)
        changes = pin_changes(scenario, clock, info)
        records = parse_detections(directory)
        frames = parse_frames(directory)
        events, ready, response_ready, trace = parse_events(directory)
        check_clock_stops(result, scenario, info, frames)
        if any(segment.offset is None for segment in segments):
            raise CheckError("no sample offset, the remaining checks cannot run")
        operations = host_operations(scenario, info, frames, segments)
        if "resync_early" in scenario.get("expect", {}):
            check_resync(result, scenario, clock, driven, segments)
        for segment in segments:
            inside = {p: [x for x in stamps[p] if segment.begin <= x[0] < segment.end]
                      for p in range(3)}
            active = [when for _, when in info["zc_active"] if segment.begin <= when < segment.end]
            if not active and segment.index:
                raise CheckError("no first cycle of the crossing unit logged after the clk_dsp "
                                 "reset at %.3f us" % (segment.begin / 1e6))
            check_stamps(result, scenario, clock, segment.offset, inside, segment.ticks[0][0],
                         segment.end, first=segment.first,
                         begin=segment.begin if segment.index else None, changes=changes,
                         active=active[0] if active else None)
            mine = [r for r in records if segment.begin <= r[0] < segment.end]
            last = segment is segments[-1]
            windows = last_window(mine, segment.end, segment.first, 100.0e6 if last else 0.0)
            if last and windows <= C.WARMUP_HOPS:
                raise CheckError("only %d windows finished, the warm-up alone takes %d" %
                                 (windows, C.WARMUP_HOPS))
            segment.model = window_model(result, scenario, segment, inside, windows,
                                         operations[segment.index], mine)
            check_detections(result, segment.model, mine, windows)
        check_landing(result, scenario, segments)
        check_reports(result, scenario, info, clock, segments, frames, events, ready, trace)
        top_host.check_host(result, scenario, info, frames,
                            [(s.begin, s.end, s.ticks) for s in segments], response_ready)
        check_first_cycle(result, scenario, info, segments)
        check_sdram(result, info)
        check_phy_reset(result, info, frames)
    except CheckError as error:
        result.fail("run", str(error))
    return result


def check(directory):
    result = evaluate(directory)
    name = scenario_name(directory)
    text = "\n".join(["%s: %s" % (name, line) for line in result.lines])
    print(text)
    with open(os.path.join(directory, "report.txt"), "w") as f:
        f.write(text + "\n")
    verdict = os.path.join(directory, "verdict.txt")
    if os.path.exists(verdict):
        os.remove(verdict)
    if result.failures:
        print("%s: FAILED, %d checks" % (name, result.failures))
        return 1
    with open(verdict, "w") as f:
        f.write("pass\n")
    print("%s: passed" % name)
    return 0


def xcheck(directory, planted=False):
    result = Result()
    try:
        info = parse_info(directory)
        if "unknown_outputs" not in info:
            raise CheckError("the bench was built without the unknown-output monitor")
        if info["unknown_outputs"]:
            result.fail("unknown", "%d unknown output events after reset (sim.log lists them)" %
                        info["unknown_outputs"])
        else:
            result.ok("unknown", "no output unknown after its domain's reset, %.0f us run" %
                      (info["end"] / 1e6))
        if planted:
            if result.failures:
                print("icarus: planted unknown on led[2] reported by the monitor")
                return 0
            print("icarus: FAIL  planted unknown on led[2] not reported by the monitor")
            return 1
        ticks = parse_ticks(directory)
        live = ticks[4]
        if len(ticks[1]) < 200 or not np.any(live == 7):
            result.fail("ticks", "%d ticks, ADCs live %s" % (len(ticks[1]), sorted(set(live))))
        else:
            result.ok("ticks", "%d ticks, all ADCs admitted" % len(ticks[1]))
    except CheckError as error:
        result.fail("run", str(error))
    text = "\n".join("icarus: " + line for line in result.lines)
    print(text)
    return 1 if result.failures else 0


def scenario_name(directory):
    return os.path.basename(os.path.normpath(directory))


LOGS = ("scenario.json", "info.txt", "ticks.txt", "stamps.txt", "detections.txt", "frames.txt",
        "events.txt")


def edit_lines(directory, name, change):
    path = os.path.join(directory, name)
    with open(path) as f:
        lines = f.read().splitlines()
    lines = change(lines)
    with open(path, "w") as f:
        f.write("".join(line + "\n" for line in lines))


def edit_field(name, line, field, change):
    def apply(lines):
        fields = lines[line].split()
        fields[field] = change(fields[field])
        lines[line] = " ".join(fields)
        return lines
    return lambda d: edit_lines(d, name, apply)


def edit_scenario(change):
    def apply(directory):
        path = os.path.join(directory, "scenario.json")
        with open(path) as f:
            scenario = json.load(f)
        change(scenario)
        with open(path, "w") as f:
            json.dump(scenario, f)
    return apply


def flip_digit(text):
    return text[:-1] + "%x" % (int(text[-1], 16) ^ 1)


def shift_times(lines):
    return lines[:20000] + ["%d %s" % (int(l.split()[0]) + 300000, l.split(None, 1)[1])
                            for l in lines[20000:]]


def drop_adc0(lines):
    for n in range(20000, 20010):
        f = lines[n].split()
        f[2] = f[2][:-16] + "0" * 16
        f[3] = "%03x" % (int(f[3], 16) & 0xFF0)
        f[4] = "6"
        lines[n] = " ".join(f)
    return lines


def late_rejoin(lines):
    back = None
    for n in range(30000, len(lines)):
        f = lines[n].split()
        if back is None and int(f[4], 16) == 5:
            back = n
        if back is not None and int(f[4], 16) == 7:
            break
    for m in range(n, n + 1100):
        f = lines[m].split()
        f[2] = f[2][:16] + "0" * 16 + f[2][32:]
        f[3] = "%03x" % (int(f[3], 16) & 0xF0F)
        f[4] = "5"
        lines[m] = " ".join(f)
    return lines


def frame_bytes(change):
    def apply(lines):
        f = lines[0].split()
        data = bytearray(int(b, 16) for b in f[8:])
        change(data)
        lines[0] = " ".join(f[:8] + ["%02x" % b for b in data])
        return lines
    return lambda d: edit_lines(d, "frames.txt", apply)


def new_payload(data):
    data[40] ^= 0x10
    data[-4:] = crc32(bytes(data[8:-4])).to_bytes(4, "little")


def extra_frame(lines):
    f = lines[-1].split()
    f[0] = str(int(f[0]) + 1)
    f[1] = str(int(f[2]) + 5000)
    f[2] = str(int(f[2]) + 5213)
    return lines + [" ".join(f)]


def close_gap(lines):
    f = lines[1].split()
    last = int(lines[0].split()[2])
    width = int(f[2]) - int(f[1])
    f[1] = str(last + 6)
    f[2] = str(last + 6 + width)
    lines[1] = " ".join(f)
    return lines


def no_error(lines):
    return [" ".join(l.split()[:5] + ["0"] + l.split()[6:]) for l in lines]


def ready_empty(lines):
    out = []
    for l in lines:
        if l.startswith("ready") and float(l.split()[1]) > 2.0e6:
            l = " ".join(l.split()[:2] + ["0"])
        out.append(l)
    return out


def frame_of_type(kind, change):
    def apply(lines):
        for n, line in enumerate(lines):
            f = line.split()
            data = bytearray(int(b, 16) for b in f[8:])
            if len(data) > 40 and data[22] == kind:
                change(data)
                data[-4:] = crc32(bytes(data[8:-4])).to_bytes(4, "little")
                lines[n] = " ".join(f[:8] + ["%02x" % b for b in data])
                return lines
        raise ValueError("no frame of type 0x%02x" % kind)
    return lambda d: edit_lines(d, "frames.txt", apply)


def counter_read(address, change, skip=0):
    # the value of a read of a register in a response, after skip earlier reads of it, with
    # the FCS recomputed
    def apply(lines):
        seen = 0
        for n, line in enumerate(lines):
            f = line.split()
            data = bytearray(int(b, 16) for b in f[8:])
            if len(data) < 46 or data[22] != 0x11:
                continue
            for op in range(data[36]):
                at = 38 + 8 * op
                if data[at] or int.from_bytes(data[at + 2:at + 4], "big") != address:
                    continue
                seen += 1
                if seen > skip:
                    value = change(int.from_bytes(data[at + 4:at + 8], "big")) & 0xFFFFFFFF
                    data[at + 4:at + 8] = value.to_bytes(4, "big")
                    data[-4:] = crc32(bytes(data[8:-4])).to_bytes(4, "little")
                    lines[n] = " ".join(f[:8] + ["%02x" % b for b in data])
                    return lines
        raise ValueError("no read of 0x%04x in a response" % address)
    return lambda d: edit_lines(d, "frames.txt", apply)


def dsp_reset_span(directory):
    # the first clk_dsp reset after power-up, from the bench's log
    with open(os.path.join(directory, "info.txt")) as f:
        levels = [(int(l.split()[1]), float(l.split()[2])) for l in f if l.startswith("rst_dsp")]
    begin = [t for level, t in levels if level == 1 and t > 1.0e6][0]
    end = [t for level, t in levels if level == 0 and t > begin][0]
    return begin, end


def after_reset(directory, change):
    # change takes the lines and the reset span
    def apply(lines):
        return change(lines, dsp_reset_span(directory))
    return apply


def on_file(name, change):
    return lambda d: edit_lines(d, name, after_reset(d, change))


def count_on(lines, span):
    later = [n for n, l in enumerate(lines) if float(l.split()[0]) > span[1]]
    last = int(lines[later[0] - 1].split()[1], 16)
    for k, n in enumerate(later):
        f = lines[n].split()
        f[1] = "%012x" % (last + 1 + k)
        lines[n] = " ".join(f)
    return lines


def tick_in_reset(lines, span):
    n = max(k for k, l in enumerate(lines) if float(l.split()[0]) < span[0])
    f = lines[n].split()
    f[0] = "%.0f" % (span[0] + 1.0e6)
    return lines[:n + 1] + [" ".join(f)] + lines[n + 1:]


def late_readmission(lines, span):
    later = [n for n, l in enumerate(lines) if float(l.split()[0]) > span[1]]
    for n in later[:1100]:
        f = lines[n].split()
        f[2] = "0" * 48
        f[3] = "000"
        f[4] = "0"
        lines[n] = " ".join(f)
    return lines


def frame_lines(lines, kind, test):
    found = []
    for n, line in enumerate(lines):
        f = line.split()
        if len(f) > 30 and int(f[30], 16) == kind and test(float(f[3]), float(f[4])):
            found.append(n)
    return found


def first_report_dropped(lines, span):
    n = frame_lines(lines, 0x01, lambda start, end: end < span[0])[0]
    return lines[:n] + lines[n + 1:]


def cut_without_error(lines, span):
    n = frame_lines(lines, 0x01, lambda start, end: start < span[0] < end)[0]
    f = lines[n].split()
    f[5] = "0"
    lines[n] = " ".join(f)
    return lines


def response_dropped(lines, span):
    n = frame_lines(lines, 0x11, lambda start, end: start > span[1])[0]
    return lines[:n] + lines[n + 1:]


def capture_after_abort(lines, span):
    n = frame_lines(lines, 0x21, lambda start, end: end < span[0])[-1]
    f = lines[n].split()
    shift = span[1] + 20.0e6 - float(f[3])
    f[3] = "%.0f" % (float(f[3]) + shift)
    f[4] = "%.0f" % (float(f[4]) + shift)
    m = [k for k, l in enumerate(lines) if float(l.split()[3]) < float(f[3])][-1]
    return lines[:m + 1] + [" ".join(f)] + lines[m + 1:]


def info_after_reset(key, change):
    def apply(lines, span):
        for n, line in enumerate(lines):
            f = line.split()
            if f[0] == key and float(f[2]) > span[1]:
                lines[n] = change(f)
                return lines
        raise ValueError("no %s line after the reset" % key)
    return apply


def request_late(lines):
    # the request placed on the end of a receive reset, first byte 8 ns earlier
    active = [float(l.split()[2]) for l in lines if l.startswith("mac_rx_active")]
    for n, line in enumerate(lines):
        f = line.split()
        if f[0] == "host_start" and any(a - 30000.0 < float(f[2]) < a for a in active):
            lines[n] = "host_start %s %.0f" % (f[1], float(f[2]) - 8000.0)
            return lines
    raise ValueError("no request placed on the end of a receive reset")


def response_not_waiting(lines):
    # the first ready line after the soft transmit reset of the scenario at 11.0 ms
    for n, line in enumerate(lines):
        f = line.split()
        if f[0] == "response" and 11.0e9 < float(f[1]) < 11.1e9:
            lines[n] = "response %s 0" % f[1]
            return lines
    raise ValueError("no response readiness after the transmit reset")


def held_level_stamped(lines):
    # a stamp of phase 0, which is high across the board reset, 200 ns after the reset
    with_reset = [l for l in lines if l.split()[2:] == ["0", "49"]]
    if not with_reset:
        raise ValueError("no stamp taken before the first tick")
    when = float(with_reset[0].split()[0])
    return sorted(lines + ["%.0f 0 0 49" % (when - 1000.0)], key=lambda l: float(l.split()[0]))


def whole_frame_marked(index, errors):
    def apply(lines):
        f = lines[index].split()
        f[5] = str(errors)
        lines[index] = " ".join(f)
        return lines
    return lambda d: edit_lines(d, "frames.txt", apply)


def mixed_source(lines):
    # the low word of the first report's destination set to that of the new HOST_MAC
    for n, line in enumerate(lines):
        f = line.split()
        data = bytearray(int(b, 16) for b in f[8:])
        if len(data) > 40 and data[22] == 0x01:
            data[10:14] = bytes([0x00, 0x00, 0xAA, 0x01])
            data[-4:] = crc32(bytes(data[8:-4])).to_bytes(4, "little")
            lines[n] = " ".join(f[:8] + ["%02x" % b for b in data])
            return lines
    raise ValueError("no report frame")


def address_word_alone(lines):
    # the first word written after the reset values taken into use alone, a cycle before the
    # first change
    out = []
    seen = 0
    for line in lines:
        f = line.split()
        if f[0] == "mac":
            seen += 1
            if seen == 3:
                out.append("mac %.0f %s%s %s" % (float(f[1]) - CLK_DSP_PS, "ffff", "00001234",
                                                 "020000000001"))
        out.append(line)
    if seen < 3:
        raise ValueError("no address change")
    return out


def address_change_at_framing(lines):
    # the last address change moved onto the edge that frames the next report, so that report
    # carries the new address a cycle before it is in use
    changes = [n for n, line in enumerate(lines) if line.startswith("mac ")]
    when = float(lines[changes[-1]].split()[1])
    opened = [float(line.split()[1]) for line in lines if line.startswith("open ") and
              float(line.split()[1]) > when]
    if len(changes) < 3 or not opened:
        raise ValueError("no report framed after the last address change")
    f = lines[changes[-1]].split()
    lines[changes[-1]] = "mac %.0f %s %s" % (opened[0], f[2], f[3])
    return sorted(lines, key=lambda l: float(l.split()[1]))


def phy_delivered(lines):
    # a request frame started on the wire while phy_reset_n was low
    falls = [float(l.split()[2]) for l in lines if l.startswith("phy_reset 0") and
             float(l.split()[2]) > 1.0e6]
    for n, line in enumerate(lines):
        if line.startswith("host_dropped"):
            f = line.split()
            return lines[:n] + ["host_start %s %s" % (f[1], f[2])] + lines[n + 1:]
    if falls:
        return lines + ["host_start 99 %.0f" % (falls[0] + 1.0e6)]
    raise ValueError("no PHY reset after power-up")


def threshold_taken_late(lines):
    # mode 0 of channel 0 in window 39 detecting, as if it took the THRESH0 written after its
    # entry
    for n, line in enumerate(lines):
        f = line.split()
        if int(f[3], 16) & 15 == 0 and int(f[4], 16) & (TICK_WRAP - 1) == C.HOP * 39:
            f[2] = "%x" % (int(f[2], 16) | 1)
            lines[n] = " ".join(f)
            return lines
    raise ValueError("no record of channel 0 in window 39")


def report_mask_all(lines):
    # the channel mask of the first report set to all twelve channels, FCS recomputed
    for n, line in enumerate(lines):
        f = line.split()
        data = bytearray(int(b, 16) for b in f[8:])
        if len(data) > 40 and data[22] == 0x01:
            data[28:30] = bytes([0x0F, 0xFF])
            data[-4:] = crc32(bytes(data[8:-4])).to_bytes(4, "little")
            lines[n] = " ".join(f[:8] + ["%02x" % b for b in data])
            return lines
    raise ValueError("no report frame")


def early_stamp_moved(lines):
    for n, line in enumerate(lines):
        f = line.split()
        if f[2] == "0" and f[3] == "49":
            lines[n] = " ".join(f[:3] + ["48"])
            return lines
    raise ValueError("no stamp taken before the first tick")


def phy_hold_kept(lines):
    # phy_reset_n left high through the board reset, as if the reset did not restart the hold
    board = [float(l.split()[2]) for l in lines if l.startswith("board_reset")]
    if not board:
        raise ValueError("no board reset")
    kept = [l for l in lines if not (l.startswith("phy_reset") and float(l.split()[2]) > board[0])]
    if len(kept) == len(lines):
        raise ValueError("no edge of phy_reset_n after the board reset")
    return kept


def early_phy_release(lines):
    for n, line in enumerate(lines):
        f = line.split()
        if f[0] == "phy_reset" and f[1] == "1" and float(f[2]) > 1.0e9:
            lines[n] = "phy_reset 1 %.0f" % (float(f[2]) - 1.0e9)
            return lines
    raise ValueError("no release of phy_reset_n")


def ordinary_return(lines):
    # ticks from the one before the first live tick after the holdover moved 15 cycles later,
    # onto the holdover's grid
    live = [int(l.split()[4], 16) for l in lines]
    lost = live.index(0, live.index(7))
    first = next(n for n in range(lost, len(lines)) if live[n])
    return lines[:first - 1] + ["%d %s" % (int(l.split()[0]) + 150000, l.split(None, 1)[1])
                                for l in lines[first - 1:]]


FAULTS = [
    ("samples", "all_channels", "samples", edit_field("ticks.txt", 20000, 2, flip_digit)),
    ("skipped tick", "all_channels", "ticks", lambda d: edit_lines(d, "ticks.txt",
                                                                   lambda l: l[:20000] + l[20001:])),
    ("stalled tick", "all_channels", "tick-rate", lambda d: edit_lines(d, "ticks.txt",
                                                                       shift_times)),
    ("valid bits", "all_channels", "valid", edit_field("ticks.txt", 20000, 3, lambda v: "ffe")),
    ("live ADC dropped", "all_channels", "outage", lambda d: edit_lines(d, "ticks.txt",
                                                                        drop_adc0)),
    ("late rejoin", "adc_stop_restart", "outage", lambda d: edit_lines(d, "ticks.txt",
                                                                       late_rejoin)),
    ("stamp moved", "all_channels", "crossings", edit_field("stamps.txt", 0, 2,
                                                            lambda v: str(int(v) + 2))),
    ("glitch stamped", "all_channels", "crossings", lambda d: edit_lines(
        d, "stamps.txt", lambda l: l[:1] + l)),
    ("metric", "all_channels", "detections", edit_field("detections.txt", 800, 7, flip_digit)),
    ("fcs", "all_channels", "frames", frame_bytes(lambda b: b.__setitem__(40, b[40] ^ 1))),
    ("preamble", "all_channels", "frames", frame_bytes(lambda b: b.__setitem__(0, 0x54))),
    ("payload", "all_channels", "reports", frame_bytes(new_payload)),
    ("missing report", "all_channels", "reports", lambda d: edit_lines(d, "frames.txt",
                                                                       lambda l: l[:-1])),
    ("extra frame", "all_channels", "reports", lambda d: edit_lines(d, "frames.txt",
                                                                    extra_frame)),
    ("short gap", "two_modes", "gap", lambda d: edit_lines(d, "frames.txt", close_gap)),
    ("late report", "all_channels", "latency", edit_field("frames.txt", 0, 4,
                                                          lambda v: str(float(v) + 2.0e9))),
    ("times differ", "two_modes", "same-times",
     edit_scenario(lambda s: s.setdefault("expect", {}).update(same_times=True))),
    ("relative time", "zero_crossing", "relative",
     edit_scenario(lambda s: s["expect"]["relative"][1].update(ticks=[60, 80]))),
    ("start tick", "tick_wrap", "ticks",
     edit_scenario(lambda s: s["bench"].update(start_tick=s["bench"]["start_tick"] + 512))),
    ("unreported preamble", "all_channels", "preambles", edit_scenario(
        lambda s: s["preambles"].append({"channel": 0, "mode": 3, "tick": 36000,
                                         "amplitude": 0.0}))),
    ("no TX_ER", "domain_resets", "tx-error", lambda d: edit_lines(d, "frames.txt", no_error)),
    ("nothing waiting", "domain_resets", "tx-reset", lambda d: edit_lines(d, "events.txt",
                                                                          ready_empty)),
    ("sdram violation", "capture_preamble", "sdram",
     lambda d: edit_lines(d, "info.txt", lambda l: [x.replace("sdram_violations 0",
                                                              "sdram_violations 3") for x in l])),
    ("phy released early", "all_channels", "phy-reset",
     lambda d: edit_lines(d, "info.txt", early_phy_release)),
    ("capture sample", "capture_preamble", "capture",
     frame_of_type(0x21, lambda b: b.__setitem__(60, b[60] ^ 0x04))),
    ("capture tick", "capture_preamble", "capture",
     frame_of_type(0x21, lambda b: b.__setitem__(45, b[45] ^ 0x01))),
    ("response result", "host_bridge", "response",
     frame_of_type(0x11, lambda b: b.__setitem__(30, b[30] ^ 0x01))),
    ("response data", "host_bridge", "response",
     frame_of_type(0x11, lambda b: b.__setitem__(52, b[52] ^ 0x01))),
    ("cut frame counted", "host_bridge", "frame-count",
     counter_read(0x0043, lambda v: v + 1)),
    ("frame counted late", "capture_preamble", "frame-count",
     counter_read(0x0043, lambda v: v - 1, skip=2)),
    ("tick count kept", "dsp_reset_traffic", "ticks", on_file("ticks.txt", count_on)),
    ("tick in reset", "dsp_reset_traffic", "dsp-reset", on_file("ticks.txt", tick_in_reset)),
    ("late readmission", "dsp_reset_traffic", "dsp-reset",
     on_file("ticks.txt", late_readmission)),
    ("report dropped early", "dsp_reset_traffic", "reports",
     on_file("frames.txt", first_report_dropped)),
    ("cut without TX_ER", "dsp_reset_traffic", "tx-error",
     on_file("frames.txt", cut_without_error)),
    ("response dropped", "dsp_reset_traffic", "response", on_file("frames.txt",
                                                                  response_dropped)),
    ("capture after abort", "dsp_reset_traffic", "capture",
     on_file("frames.txt", capture_after_abort)),
    ("no delivery offered", "dsp_reset_traffic", "first-cycle", on_file(
        "info.txt", info_after_reset("aligner_active", lambda f: "aligner_active 3 " + f[2]))),
    ("crossing edge early", "dsp_reset_traffic", "first-cycle", on_file(
        "info.txt", info_after_reset("zc_placed", lambda f: "zc_placed %s %.0f" %
                                     (f[1], float(f[2]) - 10000.0)))),
    ("request late", "dsp_reset_traffic", "first-cycle",
     lambda d: edit_lines(d, "info.txt", request_late)),
    ("response not waiting", "dsp_reset_traffic", "tx-reset",
     lambda d: edit_lines(d, "events.txt", response_not_waiting)),
    ("early stamp", "zc_reset_levels", "crossings",
     lambda d: edit_lines(d, "stamps.txt", early_stamp_moved)),
    ("held level stamped", "zc_reset_levels", "crossings",
     lambda d: edit_lines(d, "stamps.txt", held_level_stamped)),
    ("whole frame cut", "tx_reset_frame_end", "tx-error", whole_frame_marked(2, 1)),
    ("cut frame whole", "tx_reset_frame_end", "tx-error", whole_frame_marked(1, 0)),
    ("mixed address", "mac_write_report", "frames", lambda d: edit_lines(d, "frames.txt",
                                                                         mixed_source)),
    ("address word alone", "mac_write_report", "mac-write",
     lambda d: edit_lines(d, "events.txt", address_word_alone)),
    ("address a cycle late", "mac_write_report", "frames",
     lambda d: edit_lines(d, "events.txt", address_change_at_framing)),
    ("request in phy reset", "dsp_reset_traffic", "phy-reset",
     lambda d: edit_lines(d, "info.txt", phy_delivered)),
    ("phy hold kept", "dsp_reset_traffic", "phy-reset",
     lambda d: edit_lines(d, "info.txt", phy_hold_kept)),
    ("ordinary return", "early_return", "resync", lambda d: edit_lines(d, "ticks.txt",
                                                                       ordinary_return)),
    ("blanker off", "blank_all_channels", "detections",
     edit_scenario(lambda s: s.setdefault("registers", {}).update(blank_enable=0))),
    ("model hold shorter", "blank_settings_traffic", "blank-count",
     edit_scenario(lambda s: s.setdefault("registers", {}).update(blank_hold=31))),
    ("blank count high", "blank_settings_traffic", "blank-count",
     counter_read(0x004B, lambda v: v + 1, skip=3)),
    ("threshold taken late", "thresh_write_entry", "settings",
     lambda d: edit_lines(d, "detections.txt", threshold_taken_late)),
    ("report mask", "thresh_write_entry", "report-mask",
     lambda d: edit_lines(d, "frames.txt", report_mask_all)),
    ("missing log", "all_channels", "run", lambda d: os.remove(os.path.join(d, "frames.txt"))),
    ("unparsed line", "all_channels", "run", lambda d: edit_lines(d, "ticks.txt",
                                                                  lambda l: l + ["garbage"])),
    ("no end", "all_channels", "run", lambda d: edit_lines(
        d, "info.txt", lambda l: [x for x in l if not x.startswith("end")])),
]


def failing_checks(origin):
    if not all(os.path.exists(os.path.join(origin, f)) for f in LOGS):
        return origin, None
    result = evaluate(origin)
    return origin, {line[6:18].strip() for line in result.lines if line.startswith("FAIL")}


def run_fault(args):
    top, name, source, check_name, work, baseline_failing = args
    import shutil
    origin = os.path.join(top, source)
    if not all(os.path.exists(os.path.join(origin, f)) for f in LOGS):
        return name, check_name, "MISSED", "logs of %s missing" % source
    fault = [f for f in FAULTS if f[0] == name][0]
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for f in LOGS:
        shutil.copy(os.path.join(origin, f), work)
    try:
        fault[3](work)
    except (IndexError, ValueError, KeyError, OSError) as error:
        return name, check_name, "MISSED", "fault not planted: %r" % error
    try:
        caught = evaluate(work).failures_in(check_name)
    except Exception as error:
        return name, check_name, "MISSED", "the checker crashed: %r" % error
    baseline = caught and check_name in (baseline_failing or ())
    status = "caught" if caught else "MISSED"
    return name, check_name, status, "the unchanged logs fail it too" if baseline else ""


def selftest(top):
    from multiprocessing import Pool
    sources = sorted({source for _, source, _, _ in FAULTS})
    with Pool(3) as pool:
        failing = dict(pool.map(failing_checks, [os.path.join(top, s) for s in sources]))
        jobs = [(top, name, source, check_name,
                 os.path.join(top, "selftest", name.replace(" ", "_")),
                 failing[os.path.join(top, source)])
                for name, source, check_name, _ in FAULTS]
        results = pool.map(run_fault, jobs)
    missed = 0
    for name, check_name, status, remark in results:
        print("selftest: %-7s %-20s by %-11s %s" % (status, name, check_name, remark))
        missed += status != "caught"
    print("selftest: %d of %d planted faults caught" % (len(results) - missed, len(results)))
    return 1 if missed else 0




def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("scenario")
    p.add_argument("--out", required=True)
    p = sub.add_parser("check")
    p.add_argument("directory")
    p = sub.add_parser("xcheck")
    p.add_argument("directory")
    p.add_argument("--planted", action="store_true")
    p = sub.add_parser("selftest")
    p.add_argument("directory")
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(load_scenario(args.scenario), args.out)
    elif args.command == "selftest":
        sys.exit(selftest(args.directory))
    elif args.command == "xcheck":
        sys.exit(xcheck(args.directory, args.planted))
    else:
        sys.exit(check(args.directory))


if __name__ == "__main__":
    main()
