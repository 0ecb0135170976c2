#!/usr/bin/env python3
import json
import sys

out_dir, rows = sys.argv[1], sys.argv[2:]
failed = 0
print("| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | EBR | MULT18X18D |")
print("|---|---|---|---|---|---|---|---|")
for row in rows:
    unit, target = row.split(":")
    try:
        report = json.load(open(f"{out_dir}/{unit}.report.json"))
    except (OSError, ValueError) as error:
        print(f"| {unit} | report missing ({error}) | | | | | | |")
        failed += 1
        continue
    cells = report.get("utilization", {})
    used = {name: cells.get(name, {}).get("used", 0) for name in
            ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")}
    clocks = report.get("fmax", {})
    if not clocks:
        print(f"| {unit} | no clock in the report | | | | | | |")
        failed += 1
        continue
    for clock, figures in sorted(clocks.items()):
        achieved = figures["achieved"]
        if achieved < float(target):
            failed += 1
        print(f"| {unit} | {clock} | {target} | {achieved:.1f} | {used['TRELLIS_COMB']} |"
              f" {used['TRELLIS_FF']} | {used['DP16KD']} | {used['MULT18X18D']} |")
if failed:
    sys.exit(f"ooc: {failed} units below target or without a report")
