import re
import sys

# nextpnr's LUT count: a CCU2C holds two LUT4s
CELLS = ("LUT4", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_FF", "TRELLIS_DPR16X4", "DP16KD", "MULT18X18D")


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
    counts["LUTs"] = counts["LUT4"] + 2 * counts["CCU2C"]
    return counts


def main():
    if sys.argv[1] == "--synth":
        c = cells(sys.argv[2])
        print("synth: %d LUTs (%d LUT4, %d CCU2C), %d distributed RAMs, %d flip-flops, %d EBRs, "
              "%d multipliers" % (c["LUTs"], c["LUT4"], c["CCU2C"], c["TRELLIS_DPR16X4"],
                                  c["TRELLIS_FF"], c["DP16KD"], c["MULT18X18D"]))
        return
    directory = sys.argv[1]
    print("| Unit | LUTs | LUT4 | CCU2C | distributed RAM | FFs | EBRs | multipliers |")
    print("|---|---|---|---|---|---|---|---|")
    for unit in sys.argv[2:]:
        c = cells("%s/%s.txt" % (directory, unit))
        print("| %s | %d | %d | %d | %d | %d | %d | %d |" % (
            unit, c["LUTs"], c["LUT4"], c["CCU2C"], c["TRELLIS_DPR16X4"], c["TRELLIS_FF"],
            c["DP16KD"], c["MULT18X18D"]))


if __name__ == "__main__":
    main()
