import argparse
import re
import sys

# nextpnr's LUT count: a CCU2C holds two LUT4s
CELLS = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")
COLUMNS = ("LUTs", "LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def cells(path):
    counts = dict.fromkeys(CELLS, 0)
    found = False
    with open(path) as f:
        for line in f:
            match = re.match(r"\s+(\d+)\s+(\S+)\s*$", line)
            if match and match.group(2) in counts:
                counts[match.group(2)] = int(match.group(1))
                found = True
    if not found:
        raise SystemExit("cost: no cell counts in %s" % path)
    counts["LUTs"] = counts["LUT4"] + 2 * counts["CCU2C"] + 4 * counts["TRELLIS_DPR16X4"]
    return counts


def row(name, c):
    return "| %s | %s |" % (name, " | ".join("%d" % c[k] for k in COLUMNS))


def synthesis_line(path):
    c = cells(path)
    print("synth: %d LUTs (%d LUT4, %d CCU2C, %d distributed RAMs of 4 LUTs), %d flip-flops, "
          "%d EBRs, %d multipliers" % (c["LUTs"], c["LUT4"], c["CCU2C"], c["TRELLIS_DPR16X4"],
                                       c["TRELLIS_FF"], c["DP16KD"], c["MULT18X18D"]))


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--synth":
        synthesis_line(sys.argv[2])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("units", nargs="+")
    parser.add_argument("--growth", nargs=2, metavar=("WITH", "WITHOUT"))
    parser.add_argument("--bar", type=int, metavar="BASELINE_LUTS",
                        help="growth and checked units must stay under a tenth of this")
    parser.add_argument("--check", action="append", default=[], metavar="UNIT")
    args = parser.parse_args()

    counts = {unit: cells("%s/%s.txt" % (args.directory, unit)) for unit in args.units}
    print("| Unit | LUTs | LUT4 | CCU2C | distributed RAM | FFs | EBRs | multipliers |")
    print("|---|---|---|---|---|---|---|---|")
    for unit in args.units:
        print(row(unit, counts[unit]))

    checked = [(unit, counts[unit]) for unit in args.check]
    if args.growth:
        more, less = (counts[u] for u in args.growth)
        growth = {k: more[k] - less[k] for k in COLUMNS}
        name = "%s less %s" % tuple(args.growth)
        print(row(name, growth))
        checked.append((name, growth))

    if args.bar is None:
        return
    failed = False
    for name, c in checked:
        faults = []
        if 10 * c["LUTs"] >= args.bar:
            faults.append("%d LUTs, not under a tenth of %d" % (c["LUTs"], args.bar))
        if 10 * c["DP16KD"] > 24 or c["DP16KD"] > 2:
            faults.append("%d EBRs, more than 2" % c["DP16KD"])
        if c["MULT18X18D"] != 0:
            faults.append("%d multipliers" % c["MULT18X18D"])
        if faults:
            failed = True
            print("FAIL  %s: %s" % (name, ", ".join(faults)))
        else:
            print("PASS  %s: %d LUTs of %d allowed, %d EBRs, no multiplier" %
                  (name, c["LUTs"], (args.bar - 1) // 10, c["DP16KD"]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
