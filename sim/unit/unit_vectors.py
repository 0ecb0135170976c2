#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

WINDOW = 1024
HOP = 512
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
}

BENCH_INPUTS = {
    "conditioner_scheduler": ("tick", "cond", "win"),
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
                   "det": MODES}[name]
            limit = HOP * (self.hops + 1) if per is None else per * self.windows
            lines = read_lines(directory, name, limit)
            if len(lines) != limit:
                raise Failure("%s.txt: %d records, %d needed for %d hops" %
                              (name, len(lines), limit, self.hops))
            if per == WINDOW:
                for index in range(self.windows):
                    firsts = [line[0] for line in lines[index * WINDOW:(index + 1) * WINDOW]]
                    if firsts != ["1"] + ["0"] * (WINDOW - 1):
                        raise Failure("%s.txt: window %d has a broken first flag" % (name, index))
            self.files[name] = lines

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
        ticks = vectors.files["tick"]
        data = []
        gaps = []
        for number, line in enumerate(ticks):
            count, samples, valid, _ = line.split()
            if int(count, 16) != number:
                raise Failure("tick.txt:%d: tick count %s out of sequence" % (number + 1, count))
            data.append(count + samples + valid)
            # ticks 48 to 52 cycles apart, now and then a long one as at a flywheel re-set
            gaps.append("%04x" % (rng.randint(100, 3000) if rng.random() < 0.002
                                  else rng.randint(48, 52)))
        write_memory(os.path.join(out, "tick_data.mem"), data)
        write_memory(os.path.join(out, "tick_gap.mem"), gaps)
        plusargs.append("+ticks=%d" % len(ticks))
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
        good &= compare("cond", vectors.files["cond"], read_output(out, "cond"),
                        lambda r: "model line %d, tick %d" % (r + 1, r))
        natural = list(range(vectors.windows))
        good &= compare("win", vectors.win, read_output(out, "win"), locate(natural, WINDOW))
        return good

    with open(os.path.join(out, "order.txt")) as f:
        order = [int(line) for line in f]
    if sorted(order) != list(range(vectors.windows)):
        raise Failure("order.txt does not send every window once")

    def by_order(lines, per):
        return [line for index in order for line in lines[index * per:(index + 1) * per]]

    heads = by_order(vectors.heads, 1)
    if args.bench == "transform":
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
