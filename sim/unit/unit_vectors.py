#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

WINDOW = 1024
HOP = 512
# A tick strobed in grid slot s is accepted in slot s + 3, after one register in the
# conditioners and two in the scheduler.
ACCEPT_DELAY = 3
CHANNELS = 12
MODES = 4

# detection of window H reaches the noise estimator this many cycles after its fft_first
HOLD_DELAY = 2344

LINE = {
    "tick": r"[0-9a-f]{12} [0-9a-f]{48} [0-9a-f]{3} [0-7]",
    "cond": r"[0-9a-f]{12} [0-9a-f]{48} [0-9a-f]{3}",
    "win": r"[01] [0-9a-b] [0-9a-f]{12} [0-9a-f]{3} [0-9a-f]{3} [0-9a-f]{4}",
    "fft": r"[01] [0-3][0-9a-f]{4} [0-3][0-9a-f]{4}",
    "y": r"[01] [0-3][0-9a-f]{4} [0-3][0-9a-f]{4}",
    "norm": r"[0-9a-f]{12} [0-9a-f]{12} [0-9a-f]{12} [0-9a-f]{12}",
    "det": r"[0-3] [01] [0-9a-b] [0-9a-f]{12} [0-3][0-9a-f]{2} [0-3][0-9a-f] [0-9a-f]{8}",
    "blank": r"[0-9a-b] [0-9a-f]{12} [0-9a-f]{3} [0-9a-f]{256}",
    "blank_settings": r"[0-9a-f]{10} [0-9a-f]{3} [0-3] [0-9a-f]{3} [0-3][0-9a-f] [0-3][0-9a-f]{2}",
}

BLANK_SETTINGS = ("blank_enable", "blank_k", "blank_t_min", "blank_hold", "blank_budget")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PARAMS = os.path.join(ROOT, "rtl", "generated", "plc_params.vh")

BENCH_INPUTS = {
    "conditioner_scheduler": ("tick", "cond", "win", "blank", "blank_settings"),
    "transform": ("win", "fft"),
    "noise": ("win", "fft", "y", "norm", "det"),
    "correlator": ("win", "y", "norm", "det"),
}


class Failure(Exception):
    pass


def read_lines(directory, name, limit=None):
    path = os.path.join(directory, name + ".txt")
    if not os.path.isfile(path):
        raise Failure("%s: missing" % path)
    pattern = re.compile(LINE[name])
    lines = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if limit is not None and len(lines) >= limit:
                break
            line = line.rstrip("\n")
            if not pattern.fullmatch(line):
                raise Failure("%s:%d: unparsed line %r" % (path, number, line[:120]))
            lines.append(line)
    if not lines:
        raise Failure("%s: no records" % path)
    return lines


def read_output(directory, name):
    path = os.path.join(directory, name + ".out")
    if not os.path.isfile(path):
        raise Failure("%s: missing, the bench did not run to its end" % path)
    with open(path) as f:
        return [line.rstrip("\n") for line in f]


class Vectors:
    """The model's records of one case, cut to a whole number of hops."""

    def __init__(self, directory, names, hops=None):
        self.directory = directory
        win = read_lines(directory, "win")
        if len(win) % (WINDOW * CHANNELS):
            raise Failure("win.txt: %d lines is not a whole number of hops" % len(win))
        self.case_hops = len(win) // (WINDOW * CHANNELS)
        self.hops = self.case_hops if hops is None else min(hops, self.case_hops)
        self.windows = self.hops * CHANNELS
        self.win = win[:self.windows * WINDOW]
        self.heads = []
        for index in range(self.windows):
            block = self.win[index * WINDOW:(index + 1) * WINDOW]
            heads = {" ".join(line.split()[1:5]) for line in block}
            firsts = [line[0] for line in block]
            if firsts != ["1"] + ["0"] * (WINDOW - 1) or len(heads) != 1:
                raise Failure("win.txt: window %d has a broken first flag or header" % index)
            channel, start, _, _ = block[0].split()[1:5]
            if int(channel, 16) != index % CHANNELS or int(start, 16) != HOP * (index // CHANNELS):
                raise Failure("win.txt: window %d is out of hop and channel order" % index)
            self.heads.append(heads.pop())
        self.files = {}
        for name in names:
            if name == "win":
                continue
            per = {"tick": None, "cond": None, "fft": WINDOW, "y": WINDOW, "norm": 1,
                   "det": MODES, "blank": 1, "blank_settings": 0}[name]
            limit = HOP * (self.hops + 1) if per is None else \
                self.hops if per == 0 else per * self.windows
            lines = read_lines(directory, name, limit)
            if len(lines) != limit:
                raise Failure("%s.txt: %d records, %d needed for %d hops" %
                              (name, len(lines), limit, self.hops))
            if per == WINDOW:
                for index in range(self.windows):
                    firsts = [line[0] for line in lines[index * WINDOW:(index + 1) * WINDOW]]
                    if firsts != ["1"] + ["0"] * (WINDOW - 1):
                        raise Failure("%s.txt: window %d has a broken first flag" % (name, index))
            if name == "blank":
                for index, line in enumerate(lines):
                    if line.split()[:2] != self.heads[index].split()[:2]:
                        raise Failure("blank.txt:%d: out of hop and channel order" % (index + 1))
            if name == "blank_settings":
                for index, line in enumerate(lines):
                    if int(line.split()[0], 16) != index:
                        raise Failure("blank_settings.txt:%d: window %s out of order" %
                                      (index + 1, line.split()[0]))
            self.files[name] = lines

    def settings(self):
        """Blanker settings of every window, as a dict of the register names."""
        return [dict(zip(BLANK_SETTINGS, (int(f, 16) for f in line.split()[1:])))
                for line in self.files["blank_settings"]]

    def masks(self):
        """Blanked positions of every window as an integer, position n in bit n."""
        return [int(line.split()[3], 16) for line in self.files["blank"]]

    def hits(self):
        result = []
        for number, line in enumerate(self.files["det"]):
            mode, hit, channel, start = line.split()[:4]
            if hit == "1":
                index = number // MODES
                if int(channel, 16) != index % CHANNELS or int(mode, 16) != number % MODES or \
                        int(start, 16) != HOP * (index // CHANNELS):
                    raise Failure("det.txt:%d: out of window and mode order" % (number + 1))
                result.append((index, int(mode, 16)))
        return result


def write_memory(path, words):
    with open(path, "w") as f:
        f.write("".join(w + "\n" for w in words))


# schedule of windows on the grid of 1,024 cycles

def draw_gap(rng):
    roll = rng.random()
    if roll < 0.45:
        return 13
    if roll < 0.70:
        return 0
    if roll < 0.90:
        return rng.randint(1, 4)
    return rng.randint(14, 40)


def schedule(vectors, rng, shuffle, hold_windows=()):
    """Slot and window index of every window sent, in sending order."""
    order = []
    slot = 0
    last_slot = {}
    last_channel = None
    held = set(hold_windows)
    for hop in range(vectors.hops):
        channels = list(range(CHANNELS))
        if shuffle:
            rng.shuffle(channels)
            # every fifth hop repeats the previous channel back to back
            if hop % 5 == 4 and last_channel is not None:
                channels.remove(last_channel)
                channels.insert(0, last_channel)
        gap = 0 if hop == 0 else draw_gap(rng)
        if shuffle and hop % 5 == 4:
            gap = 0
        slot += gap
        for position, channel in enumerate(channels):
            if position and rng.random() < 0.03:
                slot += 1
            index = hop * CHANNELS + channel
            previous = index - CHANNELS
            # a detection must reach the estimator before the channel's next window
            if previous in held:
                slot = max(slot, last_slot[channel] + 3)
            order.append((slot, index))
            last_slot[channel] = slot
            last_channel = channel
            slot += 1
    return order


def hold_times(vectors, order, rng):
    """Cycle, relative to the first window, and channel and mode of every detection."""
    slot_of = {index: slot for slot, index in order}
    taken = set()
    events = []
    per_window = {}
    for index, mode in vectors.hits():
        per_window.setdefault(index, []).append(mode)
    for index in sorted(per_window):
        channel = index % CHANNELS
        base = WINDOW * slot_of[index] + HOLD_DELAY
        following = index + CHANNELS
        deadline = WINDOW * slot_of[following] - 1 if following in slot_of else base + 4000
        for rank, mode in enumerate(per_window[index]):
            time = base + 2 * rank
            # half the detections come late, up to the cycle before the next window
            if rng.random() < 0.5:
                time = rng.randint(time, deadline - 2 * (len(per_window[index]) - rank))
            while time in taken:
                time += 1
            if time > deadline:
                raise Failure("detection of window %d cannot be placed before its deadline" % index)
            taken.add(time)
            events.append((time, channel, mode))
    events.sort()
    return events


def prepare(args):
    vectors = Vectors(args.vectors, BENCH_INPUTS[args.bench], args.hops)
    rng = random.Random(args.seed)
    out = args.out
    os.makedirs(out, exist_ok=True)
    plusargs = ["+dir=%s" % out, "+delay=%d" % rng.randint(1, 1023)]
    plusargs += register_plusargs(args.case)

    if args.bench == "conditioner_scheduler":
        case = {}
        if args.case is not None:
            with open(args.case) as f:
                case = json.load(f)
        bench = case.get("bench", {})
        fast = int(bench.get("tick_cycles", 0))
        overrun = bench.get("overrun")
        if fast and not 25 <= fast < 48:
            raise Failure("%s: tick_cycles %d outside 25 to 47" % (args.case, fast))
        if overrun is not None and not 2 <= overrun < vectors.hops:
            raise Failure("%s: overrun of hop %d outside 2 to %d" % (args.case, overrun,
                                                                    vectors.hops - 1))
        ticks = vectors.files["tick"]
        data = []
        gaps = []
        for number, line in enumerate(ticks):
            count, samples, valid, _ = line.split()
            if int(count, 16) != number:
                raise Failure("tick.txt:%d: tick count %s out of sequence" % (number + 1, count))
            data.append(count + samples + valid)
            # ticks 48 to 52 cycles apart, now and then a long one as at a flywheel re-set
            gap = rng.randint(100, 3000) if rng.random() < 0.002 else rng.randint(48, 52)
            if fast or overrun is not None and HOP * overrun + 511 <= number < HOP * overrun + 1023:
                gap = fast or 25
            gaps.append("%04x" % gap)
        write_memory(os.path.join(out, "tick_data.mem"), data)
        write_memory(os.path.join(out, "tick_gap.mem"), gaps)
        settings = vectors.settings()
        codes = [0] * vectors.hops
        if args.case is not None:
            wanted, codes = case_settings(args.case, vectors.hops)
            check_settings(settings, wanted)
            expect = dict(case.get("expect", {}))
            if fast or overrun is not None:
                if any(s != settings[0] for s in settings) or any(codes):
                    raise Failure("%s: settings change in a run with dropped hops, where a hop "
                                  "can take the next window's settings" % args.case)
                expect["drops"] = [overrun] if overrun is not None else "some"
                plusargs.append("+overruns")
            if overrun is not None:
                plusargs.append("+align=%d" % (HOP * overrun + 511))
            resets = bench.get("resets", [])
            if resets:
                if fast or overrun is not None or bench.get("accept_slots") or \
                        any(s != settings[0] for s in settings) or any(codes):
                    raise Failure("%s: resets need every hop run at normal ticks with one set "
                                  "of settings" % args.case)
                write_memory(os.path.join(out, "reset.mem"), reset_words(args.case, resets,
                                                                         vectors.hops))
                plusargs.append("+resets=%d" % len(resets))
                expect["resets"] = [int(item["tick"]) for item in resets]
            accepts = {int(hop): int(slot) for hop, slot in bench.get("accept_slots", {}).items()}
            if accepts:
                if fast or overrun is not None or max(accepts) >= vectors.hops or len(accepts) > 16:
                    raise Failure("%s: accept slots need every hop run at normal ticks, "
                                  "at most 16 of them" % args.case)
                write_memory(os.path.join(out, "align.mem"),
                             ["%07x" % ((HOP * hop + WINDOW - 1) << 10 | (slot - ACCEPT_DELAY) % WINDOW)
                              for hop, slot in sorted(accepts.items())])
                plusargs.append("+aligns=%d" % len(accepts))
                expect["accept_slots"] = accepts
            with open(os.path.join(out, "expect.json"), "w") as f:
                json.dump(expect, f)
        write_memory(os.path.join(out, "hop_write.mem"), ["%x" % c for c in codes])
        write_memory(os.path.join(out, "settings.mem"),
                     ["%011x" % (s["blank_enable"] << 30 | s["blank_k"] << 28 |
                                 s["blank_t_min"] << 16 | s["blank_hold"] << 10 |
                                 s["blank_budget"]) for s in settings])
        plusargs.append("+ticks=%d" % len(ticks))
        plusargs.append("+windows=%d" % vectors.hops)
        write_plusargs(out, plusargs)
        return

    hold_windows = [index for index, _ in vectors.hits()] if args.bench == "noise" else ()
    order = schedule(vectors, rng, args.bench in ("noise", "correlator"), hold_windows)
    write_memory(os.path.join(out, "schedule.mem"),
                 ["%05x%04x" % (slot, index) for slot, index in order])
    write_memory(os.path.join(out, "order.txt"), ["%d" % index for _, index in order])
    write_memory(os.path.join(out, "head.mem"), ["".join(h.split()) for h in vectors.heads])
    plusargs.append("+windows=%d" % len(order))

    if args.bench == "transform":
        write_memory(os.path.join(out, "sample.mem"), [line.split()[5] for line in vectors.win])
    else:
        source = "fft" if args.bench == "noise" else "y"
        write_memory(os.path.join(out, "bin.mem"),
                     ["".join(line.split()[1:]) for line in vectors.files[source]])
    if args.bench == "noise":
        events = hold_times(vectors, order, rng)
        write_memory(os.path.join(out, "hold.mem"),
                     ["%08x%x%x" % event for event in events])
        plusargs.append("+holds=%d" % len(events))
    if args.bench == "correlator":
        write_memory(os.path.join(out, "norm.mem"),
                     ["".join(reversed(line.split())) for line in vectors.files["norm"]])
    if args.bench == "transform":
        write_memory(os.path.join(out, "header_settings.txt"), [header_settings(args.case)])
    write_plusargs(out, plusargs)


def register_plusargs(path):
    """Register values of the case that differ from the reset values."""
    if path is None:
        return []
    with open(path) as f:
        registers = json.load(f).get("registers", {})
    plusargs = []
    for name in ("alpha", "epoch_hops", "mask_ratio", "hold_hops"):
        if name in registers:
            plusargs.append("+%s=%d" % (name, int(registers[name])))
    if "thresh" in registers:
        plusargs += ["+thresh%d=%d" % (m, int(v)) for m, v in enumerate(registers["thresh"])]
    return plusargs


def header_settings(path):
    """Configuration registers that every window header carries out of the transform."""
    values = {}
    with open(PARAMS) as f:
        for line in f:
            m = re.match(r"localparam integer (THRESH_[0-3]|ALPHA|EPOCH_HOPS|MASK_RATIO|HOLD_HOPS) = (\d+);",
                         line.strip())
            if m:
                values[m.group(1).lower()] = int(m.group(2))
    if len(values) != 8:
        raise Failure("%s: reset values of the configuration registers incomplete" % PARAMS)
    thresh = [values["thresh_%d" % m] for m in range(MODES)]
    if path is not None:
        with open(path) as f:
            registers = json.load(f).get("registers", {})
        values.update({k: int(v) for k, v in registers.items() if k in values})
        thresh = [int(v) for v in registers.get("thresh", thresh)]
    return "%032x %x %02x %03x %03x" % (sum(v << 32 * m for m, v in enumerate(thresh)), values["alpha"],
                                         values["epoch_hops"], values["mask_ratio"], values["hold_hops"])


def reset_settings():
    values = {}
    with open(PARAMS) as f:
        for line in f:
            m = re.match(r"localparam integer (BLANK_\w+) = (\d+);", line.strip())
            if m:
                values[m.group(1).lower()] = int(m.group(2))
    missing = [name for name in BLANK_SETTINGS if name not in values]
    if missing:
        raise Failure("%s: no reset value of %s" % (PARAMS, ", ".join(missing)))
    return values


def reset_words(path, resets, hops):
    """Tick, idle periods, channel and slot of every reset, as the bench reads them.

    A reset is placed before the tick given, which starts a hop, while the hop made by the
    tick before it streams (channel and slot) or in the given grid period after it has ended
    (idle and slot)."""
    words = []
    previous = 0
    for item in resets:
        tick = int(item["tick"])
        slot = int(item["slot"])
        idle = int(item.get("idle", 0))
        channel = int(item.get("channel", 0))
        if tick % HOP or tick - previous < 4 * HOP or tick > HOP * (hops - 2):
            raise Failure("%s: a reset at tick %d must start a hop, at least 4 hops after the "
                          "last start and 2 before the end" % (path, tick))
        if not 0 <= slot < WINDOW or not 0 <= idle < 16 or not 0 <= channel < CHANNELS or \
                idle and "channel" in item:
            raise Failure("%s: the reset at tick %d has channel %d, slot %d and idle %d" %
                          (path, tick, channel, slot, idle))
        words.append("%05x%x%x%03x" % (tick, idle, channel, slot))
        previous = tick
    if len(words) > 16:
        raise Failure("%s: %d resets, at most 16" % (path, len(words)))
    return words


def case_settings(path, hops):
    """Settings of every window from the case: reset values, registers, then the writes.

    A write with hop_start -1, 0 or 1 is stored one cycle before, at or one cycle after the
    edge that takes the settings of its hop, coded 1 to 3 per hop in the second list."""
    with open(path) as f:
        case = json.load(f)
    current = reset_settings()
    current.update({k: int(v) for k, v in case.get("registers", {}).items() if k in BLANK_SETTINGS})
    writes = []
    codes = [0] * hops
    for item in case.get("blank_writes", []):
        tick = int(item["tick"])
        window = max(0, -(-(tick - (WINDOW - 1)) // HOP))
        if "hop_start" in item:
            cycle = int(item["hop_start"])
            hop = window if cycle < 0 else window - 1
            if cycle not in (-1, 0, 1) or not 1 <= hop < hops - 1:
                raise Failure("%s: hop_start %d of the write at tick %d" % (path, cycle, tick))
            if any(codes[max(0, hop - 2):hop + 3]):
                raise Failure("%s: hop start writes at hop %d and within two hops of it" %
                              (path, hop))
            codes[hop] = cycle + 2
        else:
            # a write too close to a ready tick could land in either window
            offset = (tick - (HOP - 1)) % HOP
            if offset < 64 or offset > HOP - 32:
                raise Failure("%s: blank write at tick %d is within 32 ticks before or 64 after "
                              "a ready tick" % (path, tick))
        unknown = sorted(set(item["registers"]) - set(BLANK_SETTINGS))
        if unknown:
            raise Failure("%s: blank write of %s" % (path, ", ".join(unknown)))
        writes.append((window, item["registers"]))
    writes.sort(key=lambda w: w[0])
    result = []
    for window in range(hops):
        for start, registers in writes:
            if start == window:
                current.update({k: int(v) for k, v in registers.items()})
        result.append(dict(current))
    for hop, code in enumerate(codes):
        near = [w for w, _ in writes if hop - 1 <= w <= hop + 2]
        if code and len(near) != 1:
            raise Failure("%s: %d writes act from windows %d to %d around the hop start write "
                          "of hop %d" % (path, len(near), hop - 1, hop + 2, hop))
    return result, codes


def check_settings(model, case):
    for window, (seen, wanted) in enumerate(zip(model, case)):
        if seen != wanted:
            raise Failure("blank_settings.txt:%d: window %d has %s, the case gives %s" %
                          (window + 1, window, seen, wanted))


def write_plusargs(out, plusargs):
    with open(os.path.join(out, "plusargs"), "w") as f:
        f.write(" ".join(plusargs) + "\n")


# comparison

def compare(name, expected, seen, where):
    compared = min(len(expected), len(seen))
    mismatches = [i for i in range(compared) if expected[i] != seen[i]]
    status = []
    if len(seen) != len(expected):
        status.append("%d records seen, %d expected" % (len(seen), len(expected)))
    if mismatches:
        first = mismatches[0]
        status.append("%d mismatches, first at record %d (%s): expected %r, seen %r" %
                      (len(mismatches), first, where(first), expected[first], seen[first]))
    if compared == 0:
        status.append("no records compared")
    verdict = "FAIL" if status else "pass"
    print("%-5s %-6s %9d records compared%s" %
          (verdict, name, compared, "; " + "; ".join(status) if status else ""))
    return not status


def locate(order, per):
    def where(record):
        sent = record // per
        if sent >= len(order):
            return "beyond the last window"
        index = order[sent]
        text = "model line %d, hop %d channel %d" % (index * per + record % per + 1,
                                                     index // CHANNELS, index % CHANNELS)
        if per == WINDOW:
            text += " position %d" % (record % per)
        if per == MODES:
            text += " mode %d" % (record % per)
        return text
    return where


def check(args):
    vectors = Vectors(args.vectors, BENCH_INPUTS[args.bench], args.hops)
    out = args.out
    status_path = os.path.join(out, "status.out")
    if not os.path.isfile(status_path):
        raise Failure("%s: missing, the bench did not run to its end" % status_path)
    with open(status_path) as f:
        status = f.read().split()
    if status[:2] != ["errors", "0"]:
        print("FAIL  bench  protocol errors: %s" % " ".join(status))
        good = False
    else:
        good = True
    print("%s %s, %d of %d hops" % (args.bench, os.path.basename(os.path.normpath(args.vectors)),
                                    vectors.hops, vectors.case_hops))

    if args.bench == "conditioner_scheduler":
        expect_path = os.path.join(out, "expect.json")
        expect = {}
        if os.path.isfile(expect_path):
            with open(expect_path) as f:
                expect = json.load(f)
        if status[2:3] != ["blank_counted"] or len(status) != 4:
            print("FAIL  count  no count of blank_counted in %s" % status_path)
            good = False
            status = status[:2] + ["blank_counted", "-1"]
        if "resets" in expect:
            good &= reset_runs(vectors, out, expect.pop("resets"), int(status[3]))
        else:
            good &= compare("cond", vectors.files["cond"], read_output(out, "cond"),
                            lambda r: "model line %d, tick %d" % (r + 1, r))
            win, blank = vectors.win, vectors.files["blank"]
            natural = list(range(vectors.windows))
            if "drops" in expect:
                hops, win, blank = dropped_hops(vectors, out, expect.pop("drops"))
                good &= hops is not None
                natural = [CHANNELS * hop + c for hop in hops or [] for c in range(CHANNELS)]
            good &= compare("win", win, read_output(out, "win"), locate(natural, WINDOW))
            good &= compare("blank", blank, read_output(out, "blank"), locate(natural, 1))
            total = sum(int(line.split()[2], 16) for line in blank)
            good &= count_verdict("count", int(status[3]), total)
        good &= hop_writes(out)
        good &= accept_slots(out, expect.get("accept_slots", {}))
        good &= blank_rules(vectors)
        good &= blank_expectations(vectors, expect)
        return good

    with open(os.path.join(out, "order.txt")) as f:
        order = [int(line) for line in f]
    if sorted(order) != list(range(vectors.windows)):
        raise Failure("order.txt does not send every window once")

    def by_order(lines, per):
        return [line for index in order for line in lines[index * per:(index + 1) * per]]

    heads = by_order(vectors.heads, 1)
    if args.bench == "transform":
        with open(os.path.join(out, "header_settings.txt")) as f:
            carried = f.read().strip()
        heads = [head + " " + carried for head in heads]
        good &= compare("fft", by_order(vectors.files["fft"], WINDOW), read_output(out, "fft"),
                        locate(order, WINDOW))
        good &= compare("header", heads, read_output(out, "head"), locate(order, 1))
    elif args.bench == "noise":
        good &= compare("y", by_order(vectors.files["y"], WINDOW), read_output(out, "y"),
                        locate(order, WINDOW))
        good &= compare("norm", by_order(vectors.files["norm"], 1), read_output(out, "norm"),
                        locate(order, 1))
        good &= compare("header", heads, read_output(out, "head"), locate(order, 1))
    else:
        good &= compare("det", by_order(vectors.files["det"], MODES), read_output(out, "det"),
                        locate(order, MODES))
    return good


def accept_slots(out, wanted):
    """Hops accepted in the grid slots that the case asks for."""
    if not wanted:
        return True
    seen = [int(f[1]) for f in (line.split() for line in read_output(out, "hop")) if f[0] == "accept"]
    missed = ["hop %s in slot %s, wanted %d" % (hop, seen[int(hop)] if int(hop) < len(seen) else "none", slot)
              for hop, slot in sorted(wanted.items(), key=lambda item: int(item[0]))
              if int(hop) >= len(seen) or seen[int(hop)] != slot]
    print("%s accept %9d hops accepted, %d in their wanted slot%s" %
          ("FAIL " if missed else "pass ", len(seen), len(wanted) - len(missed),
           "; " + "; ".join(missed) if missed else ""))
    return not missed


def hop_writes(out):
    """Every write placed at a hop start, at the edge its code gives."""
    with open(os.path.join(out, "hop_write.mem")) as f:
        wanted = [(hop, int(code, 16)) for hop, code in enumerate(f.read().split())
                  if int(code, 16)]
    if not wanted:
        return True
    seen = [(int(f[1]), int(f[2])) for f in (line.split() for line in read_output(out, "hop"))
            if f[0] == "write"]
    good = seen == wanted
    print("%s hops   %9d settings written at hop starts, %d wanted" %
          ("pass " if good else "FAIL ", len(seen), len(wanted)))
    return good


# dropped hops

def replay(vectors, hops):
    """Window and blank records of the hops run, each after a gap from the reset state."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import numpy as np
    from plcmodel.bitexact import window_samples
    from plcmodel.blanker import FIELDS, Blanker, Settings

    count = len(vectors.files["cond"])
    samples = np.zeros((count, CHANNELS), dtype=np.int64)
    valid = np.zeros((count, CHANNELS), dtype=bool)
    for tick, line in enumerate(vectors.files["cond"]):
        _, packed, bits = line.split()
        for channel in range(CHANNELS):
            word = int(packed[44 - 4 * channel:48 - 4 * channel], 16)
            samples[tick, channel] = word - (word >> 15 << 16)
            valid[tick, channel] = int(bits, 16) >> channel & 1
    settings = vectors.settings()
    blanker = Blanker(CHANNELS)
    win, blank = [], []
    for hop in hops:
        span = slice(HOP * hop, HOP * hop + WINDOW)
        y = samples[span].T
        restart = hop == hops[0] or hop - 1 not in hops
        decided, counted = blanker.window(hop, y, valid[span].T,
                                          Settings([settings[hop][f] for f in FIELDS]), restart)
        windowed = window_samples(np.where(decided, 0, y))
        for channel in range(CHANNELS):
            index = CHANNELS * hop + channel
            lines = vectors.win[index * WINDOW:(index + 1) * WINDOW]
            win += [line[:-4] + "%04x" % (int(x) & 0xFFFF) for line, x in
                    zip(lines, windowed[channel])]
            mask = sum(1 << n for n in range(WINDOW) if decided[channel, n])
            blank.append("%x %012x %03x %0256x" % (channel, HOP * hop, int(counted[channel]),
                                                   mask))
    return win, blank


def dropped_hops(vectors, out, wanted):
    """Hops the bench ran, with the records the model gives for them, or None."""
    every = list(range(vectors.hops))
    if replay(vectors, every) != (vectors.win, vectors.files["blank"]):
        raise Failure("the replay of the blanker differs from the model's records")
    seen = read_output(out, "win")
    hops = []
    for number in range(0, len(seen) - WINDOW + 1, WINDOW * CHANNELS):
        hop = int(seen[number].split()[2], 16) // HOP
        if hop in hops or hop >= vectors.hops:
            raise Failure("win.out: hop %d repeated or beyond the case" % hop)
        hops.append(hop)
    dropped = sorted(set(every) - set(hops))
    ready, overruns = {}, []
    for line in read_output(out, "hop"):
        fields = line.split()
        if fields[0] == "ready":
            ready[int(fields[1])] = int(fields[2])
        elif fields[0] == "overrun":
            overruns.append(int(fields[1]))
    # the overrun flag follows the ready block end by two or three edges
    matched = [hop for hop in dropped if hop in ready and
               any(0 <= edge - ready[hop] <= 5 for edge in overruns)]
    problems = []
    if hops != sorted(hops):
        problems.append("hops out of order")
    if matched != dropped or len(overruns) != len(dropped):
        problems.append("%d overruns for dropped hops %s" % (len(overruns), dropped))
    if wanted == "some" and not dropped or wanted != "some" and dropped != wanted:
        problems.append("hops %s dropped, the case wants %s" % (dropped, wanted))
    print("%s drops  %9d hops run, %s dropped%s" %
          ("FAIL " if problems else "pass ", len(hops), dropped or "none",
           "; " + "; ".join(problems) if problems else ""))
    if problems:
        return None, [], []
    return (hops,) + replay(vectors, hops)


# clk_dsp resets

def count_verdict(name, seen, wanted):
    verdict = "pass " if seen == wanted else "FAIL "
    print("%s %-6s %9d blank_counted seen, %d expected" % (verdict, name, seen, wanted))
    return seen == wanted


def restart(vectors, tick):
    """Cond, window and blank records of a run that starts from the reset state at a tick."""
    sys.path.insert(0, os.path.join(ROOT, "model"))
    import numpy as np
    from plcmodel.bitexact import condition, invalid_span, window_samples
    from plcmodel.blanker import FIELDS, Blanker, Settings

    count = len(vectors.files["tick"])
    samples = np.zeros((count, CHANNELS), dtype=np.int64)
    valid = np.zeros((count, CHANNELS), dtype=bool)
    for number, line in enumerate(vectors.files["tick"]):
        _, packed, bits, _ = line.split()
        for channel in range(CHANNELS):
            word = int(packed[44 - 4 * channel:48 - 4 * channel], 16)
            samples[number, channel] = word - (word >> 15 << 16)
            valid[number, channel] = int(bits, 16) >> channel & 1
    cond, _ = condition(samples[tick:], valid[tick:])
    valid = valid[tick:]
    cond_lines = ["%012x %s %03x" % (tick + n, "".join("%04x" % (int(x) & 0xFFFF)
                                                       for x in row[::-1]),
                                     sum(int(v) << c for c, v in enumerate(bits)))
                  for n, (row, bits) in enumerate(zip(cond, valid))]

    settings = vectors.settings()
    blanker = Blanker(CHANNELS)
    win, blank = [], []
    for hop in range(tick // HOP, vectors.hops):
        span = slice(HOP * hop - tick, HOP * hop - tick + WINDOW)
        y = cond[span].T
        v = valid[span].T
        decided, counted = blanker.window(hop, y, v, Settings([settings[hop][f] for f in FIELDS]),
                                          HOP * hop == tick)
        windowed = window_samples(np.where(decided, 0, y))
        for channel in range(CHANNELS):
            head = "%x %012x %03x %03x" % ((channel, HOP * hop) + invalid_span(v[channel]))
            win += ["%d %s %04x" % (n == 0, head, int(x) & 0xFFFF)
                    for n, x in enumerate(windowed[channel])]
            mask = sum(1 << n for n in range(WINDOW) if decided[channel, n])
            blank.append("%x %012x %03x %0256x" % (channel, HOP * hop, int(counted[channel]),
                                                   mask))
    return cond_lines, win, blank


def split_runs(lines):
    runs = [[]]
    for line in lines:
        runs[-1].append(line)
        if line.startswith("reset"):
            runs.append([])
    return runs


def reset_runs(vectors, out, starts, counted_last):
    """Records of the runs between resets, each against the model from its own start.

    A run cut by a reset must have given a leading part of its model's records, and its count
    must be that of the window positions it gave."""
    model = restart(vectors, 0)
    if model != (vectors.files["cond"], vectors.win, vectors.files["blank"]):
        raise Failure("the restarted model at tick 0 differs from the model's records")
    win_runs = split_runs(read_output(out, "win"))
    blank_runs = split_runs(read_output(out, "blank"))
    placed = [line.split()[1:] for line in read_output(out, "hop") if line.startswith("reset")]
    if not len(win_runs) == len(blank_runs) == len(placed) + 1 == len(starts) + 1:
        print("FAIL  resets %d applied, %d in the case" % (len(placed), len(starts)))
        return False

    good = True
    cond = []
    ends = starts + [HOP * (vectors.hops + 1)]
    for number, (begin, end) in enumerate(zip([0] + starts, ends)):
        records = model if number == 0 else restart(vectors, begin)
        cond += records[0][:end - begin]
        hops = list(range(begin // HOP, end // HOP - 1))
        windows = CHANNELS * len(hops)
        win, blank = records[1][:WINDOW * windows], records[2][:windows]
        natural = [CHANNELS * hop + c for hop in hops for c in range(CHANNELS)]
        seen_win, seen_blank = win_runs[number], blank_runs[number]
        last = number == len(starts)
        text = "      run %d from tick %d, hops %d to %d" % (number, begin, hops[0], hops[-1])
        if not last:
            seen_win.pop()
            counted = int(seen_blank.pop().split()[1])
            slot, busy, channel = placed[number]
            text += ", reset in slot %s %s" % (slot, "while channel %s was read" % channel
                                               if busy == "1" else "of an idle grid")
            win = win[:max(len(seen_win), 1)]
            blank = blank[:max(len(seen_blank), 1)]
        print(text)
        good &= compare("win", win, seen_win, locate(natural, WINDOW))
        good &= compare("blank", blank, seen_blank, locate(natural, 1))

        # counted positions of the windows given, the whole of a window that starts the run
        total = 0
        for index, line in enumerate(records[2][:windows]):
            given = min(max(len(seen_win) - WINDOW * index, 0), WINDOW)
            low = 0 if index < CHANNELS else HOP
            mask = int(line.split()[3], 16) & ((1 << given) - 1)
            total += ones(mask >> low)
        if last:
            counted = counted_last
            total = sum(int(line.split()[2], 16) for line in blank)
        good &= count_verdict("count", counted, total)
    good &= compare("cond", cond, read_output(out, "cond"),
                    lambda r: "tick %d" % r)
    return good


# rules of the blanker on the model's records

def ones(value):
    return bin(value).count("1")


def invalid_ticks(vectors):
    """Per channel, an integer with bit t set where tick t is invalid."""
    bits = [0] * CHANNELS
    for tick, line in enumerate(vectors.files["tick"]):
        valid = int(line.split()[2], 16)
        if valid != (1 << CHANNELS) - 1:
            for channel in range(CHANNELS):
                if not valid >> channel & 1:
                    bits[channel] |= 1 << tick
    return bits


def blank_rules(vectors):
    settings = vectors.settings()
    masks = vectors.masks()
    invalid = invalid_ticks(vectors)
    half = (1 << HOP) - 1
    problems = []
    blanked = 0
    for index, mask in enumerate(masks):
        hop, channel = divmod(index, CHANNELS)
        where = "hop %d channel %d" % (hop, channel)
        s = settings[hop]
        first, second = mask & half, mask >> HOP
        blanked += ones(mask)
        counted = int(vectors.files["blank"][index].split()[2], 16)
        if max(ones(first), ones(second)) > s["blank_budget"]:
            problems.append("%s: %d and %d blanked in its halves, budget %d" %
                            (where, ones(first), ones(second), s["blank_budget"]))
        if mask and not s["blank_enable"] >> channel & 1:
            problems.append("%s: blanked while disabled" % where)
        if mask & (invalid[channel] >> (HOP * hop)):
            problems.append("%s: invalid sample blanked" % where)
        lines = vectors.win[index * WINDOW:(index + 1) * WINDOW]
        for position in range(WINDOW):
            if mask >> position & 1 and lines[position].split()[5] != "0000":
                problems.append("%s position %d: blanked sample not zero" % (where, position))
                break
        wanted = ones(second) + (ones(first) if hop == 0 else 0)
        if counted != wanted:
            problems.append("%s: %d counted, %d by the count rule" % (where, counted, wanted))
        if hop and settings[hop] == settings[hop - 1] and first != masks[index - CHANNELS] >> HOP:
            problems.append("%s: the first half differs from its read in hop %d" %
                            (where, hop - 1))
    print("%s rules  %9d windows, %d positions blanked%s" %
          ("FAIL " if problems else "pass ", len(masks), blanked,
           "; %d broken, first: %s" % (len(problems), problems[0]) if problems else ""))
    return not problems


def reads(vectors, tick):
    """Window index offset and position of each read of a tick, by channel 0."""
    hop = tick // HOP
    result = []
    if hop >= 1 and hop - 1 < vectors.hops:
        result.append(((hop - 1) * CHANNELS, tick - HOP * (hop - 1)))
    if hop < vectors.hops:
        result.append((hop * CHANNELS, tick - HOP * hop))
    return result


def channels_of(item):
    if "channels" not in item:
        return [item["channel"]]
    return list(range(CHANNELS)) if item["channels"] == "all" else item["channels"]


def blank_expectations(vectors, expect):
    masks = vectors.masks()
    settings = vectors.settings()
    good = True

    def report(name, problems, text):
        nonlocal good
        if problems:
            good = False
            print("FAIL  %-6s %s; %d broken, first: %s" % (name, text, len(problems), problems[0]))
        else:
            print("pass  %-6s %s" % (name, text))

    def is_blanked(channel, tick):
        return [masks[base + channel] >> position & 1 for base, position in reads(vectors, tick)]

    # every read of every sample in the span blanked, or none
    for name, wanted in (("blanked", 1), ("passed", 0)):
        problems = []
        samples = 0
        for item in expect.get(name, []):
            for channel in channels_of(item):
                for tick in range(item["start"], item["stop"]):
                    decisions = is_blanked(channel, tick)
                    samples += 1
                    if not decisions or any(d != wanted for d in decisions):
                        problems.append("channel %d tick %d read %s" % (channel, tick, decisions))
        if name in expect:
            report(name, problems, "%d samples, every read %s" %
                   (samples, "blanked" if wanted else "passed"))

    # whole hops in the span blanked up to the budget in both reads
    if "budget" in expect:
        problems = []
        hops = 0
        for item in expect["budget"]:
            for channel in channels_of(item):
                for hop in range(-(-item["start"] // HOP), item["stop"] // HOP):
                    for base, position in reads(vectors, HOP * hop):
                        budget = settings[base // CHANNELS]["blank_budget"]
                        count = ones(masks[base + channel] >> position & ((1 << HOP) - 1))
                        hops += 1
                        if count != budget:
                            problems.append("channel %d hop %d: %d blanked, budget %d" %
                                            (channel, hop, count, budget))
        report("budget", problems, "%d reads of a hop at their budget" % hops)

    if "detected" in expect:
        det = read_lines(vectors.directory, "det", MODES * vectors.windows)
        problems = []
        for item in expect["detected"]:
            hits = [line for line in det
                    if line.split()[1] == "1" and int(line.split()[0], 16) == item["mode"] and
                    int(line.split()[2], 16) == item["channel"] and
                    item["start"] <= int(line.split()[3], 16) < item["stop"]]
            if not hits:
                problems.append("no hit of mode %d on channel %d in windows starting at ticks "
                                "%d to %d" % (item["mode"], item["channel"], item["start"],
                                              item["stop"] - 1))
        report("det", problems, "%d detections wanted" % len(expect["detected"]))

    # full-scale conditioned samples of both signs, each blanked in both reads
    if "full_scale" in expect:
        problems = []
        found = 0
        for item in expect["full_scale"]:
            for channel in channels_of(item):
                signs = set()
                for tick in range(item["start"], item["stop"]):
                    value = vectors.files["cond"][tick].split()[1]
                    sample = value[len(value) - 4 * (channel + 1):len(value) - 4 * channel]
                    if sample in ("7fff", "8000"):
                        signs.add(sample)
                        found += 1
                        if not all(is_blanked(channel, tick)):
                            problems.append("channel %d tick %d: %s not blanked" %
                                            (channel, tick, sample))
                if signs != {"7fff", "8000"}:
                    problems.append("channel %d: only %s in ticks %d to %d" %
                                    (channel, sorted(signs), item["start"], item["stop"] - 1))
        report("full", problems, "%d full-scale samples" % found)

    # blanked count of each hop in its counted read, from the hop of a step to the stop
    if "follow" in expect:
        problems = []
        for item in expect["follow"]:
            step = item["tick"] // HOP
            stop = min(vectors.hops + 1, item.get("stop", HOP * (vectors.hops + 1)) // HOP)
            for channel in channels_of(item):
                counts = []
                for hop in range(step, stop):
                    base = (hop - 1) * CHANNELS
                    counts.append(ones(masks[base + channel] >> HOP) if hop else
                                  ones(masks[channel] & ((1 << HOP) - 1)))
                print("      follow channel %d, blanked per hop from hop %d: %s" %
                      (channel, step, " ".join("%d" % c for c in counts[:item["hops"] + 4])))
                if not any(counts[:2]):
                    problems.append("channel %d: nothing blanked at the step" % channel)
                if len(counts) <= item["hops"]:
                    problems.append("channel %d: the span ends within %d hops of the step" %
                                    (channel, item["hops"]))
                late = [hop for hop, count in enumerate(counts, step)
                        if hop >= step + item["hops"] and count]
                if late:
                    problems.append("channel %d: blanked in hop %d, %d hops after the step" %
                                    (channel, late[0], late[0] - step))
        report("follow", problems, "%d steps followed within their hops" % len(expect["follow"]))
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("prepare", "check"))
    parser.add_argument("bench", choices=sorted(BENCH_INPUTS))
    parser.add_argument("--vectors", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--case", help="case file, for its register values")
    parser.add_argument("--hops", type=int)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    try:
        if args.action == "prepare":
            prepare(args)
            return 0
        return 0 if check(args) else 1
    except Failure as failure:
        print("FAIL  %s" % failure)
        return 1


if __name__ == "__main__":
    sys.exit(main())
