#!/usr/bin/env python3

import argparse
import os
import re
import sys


def read_info(path):
    lines = {}
    name = None
    with open(path) as f:
        for text in f:
            text = text.strip()
            if text.startswith("SF:"):
                name = os.path.normpath(text[3:])
                lines.setdefault(name, {})
            elif text.startswith("DA:") and name is not None:
                number, count = text[3:].split(",")[:2]
                counts = lines[name]
                counts[int(number)] = counts.get(int(number), 0) + int(count)
            elif text == "end_of_record":
                name = None
    return lines


def source_line(path, number):
    try:
        with open(path) as f:
            for index, text in enumerate(f, 1):
                if index == number:
                    return text.rstrip()
    except OSError:
        pass
    return ""


# Verilator counts procedural blocks only, so a file of continuous assignments and
# instances has no line to count. Any other file without data was not built.
def procedural(path):
    try:
        with open(path) as f:
            text = f.read()
    except OSError:
        return True
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return re.search(r"\b(always|always_ff|always_comb|initial|function|task)\b", text) is not None


def spans(numbers):
    out = []
    for n in sorted(numbers):
        if out and n == out[-1][1] + 1:
            out[-1][1] = n
        else:
            out.append([n, n])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("info", nargs="+")
    parser.add_argument("--root", default="rtl")
    parser.add_argument("--sources", nargs="*", default=[],
                        help="files that must appear in the coverage data")
    parser.add_argument("--min", type=float, default=90.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    merged = {}
    for path in args.info:
        if not os.path.exists(path):
            print("coverage: FAIL  %s missing" % path)
            return 1
        for name, counts in read_info(path).items():
            target = merged.setdefault(name, {})
            for number, count in counts.items():
                target[number] = target.get(number, 0) + count

    root = os.path.normpath(args.root) + os.sep
    files = {n: c for n, c in merged.items() if n.startswith(root)}
    absent = [s for s in args.sources if os.path.normpath(s) not in files]
    missing = [s for s in absent if procedural(s)]
    structural = [s for s in absent if not procedural(s)]

    rows = []
    total = hit = 0
    for name in sorted(files):
        counts = files[name]
        covered = sum(1 for c in counts.values() if c > 0)
        rows.append((name, len(counts), covered))
        total += len(counts)
        hit += covered

    percent = 100.0 * hit / total if total else 0.0
    report = ["| File | Lines | Covered | % |", "|---|---|---|---|"]
    for name, count, covered in rows:
        report.append("| %s | %d | %d | %.1f |" % (name, count, covered,
                                                 100.0 * covered / count if count else 0.0))
    report.append("| total | %d | %d | %.1f |" % (total, hit, percent))
    report.append("")
    for name in structural:
        report.append("no procedural code, not counted: %s" % name)
    for name in missing:
        report.append("no coverage data: %s" % name)
    report.append("")
    report.append("Uncovered lines")
    report.append("")
    for name in sorted(files):
        zero = [n for n, c in files[name].items() if c == 0]
        if not zero:
            continue
        report.append("%s" % name)
        for first, last in spans(zero):
            label = "%d" % first if first == last else "%d-%d" % (first, last)
            report.append("    %-9s %s" % (label, source_line(name, first).strip()))
        report.append("")

    with open(args.out, "w") as f:
        f.write("\n".join(report) + "\n")
    for line in report[:len(rows) + 3]:
        print(line)

    status = 0
    if not files:
        print("coverage: FAIL  no file under %s in the coverage data" % args.root)
        status = 1
    if missing:
        print("coverage: FAIL  %d sources without coverage data: %s" % (len(missing), " ".join(missing)))
        status = 1
    if percent < args.min:
        print("coverage: FAIL  %.1f%% of %d lines, below %.1f%%" % (percent, total, args.min))
        status = 1
    else:
        print("coverage: %.1f%% of %d lines, at least %.1f%%" % (percent, total, args.min))
    return status


if __name__ == "__main__":
    sys.exit(main())
