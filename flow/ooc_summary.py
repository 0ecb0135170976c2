#!/usr/bin/env python3
import json
import sys

# each row is UNIT:MHZ, or UNIT:CLOCK:MHZ,CLOCK:MHZ for a unit with a target per clock
out_dir, rows = sys.argv[1], sys.argv[2:]
failed = 0
print("| Unit | Clock | Target MHz | Achieved MHz | LUT4 | FF | EBR | MULT18X18D |")
print("|---|---|---|---|---|---|---|---|")
for row in rows:
    unit, target = row.split(":", 1)
    if ":" in target:
        targets = {clock: float(mhz) for clock, mhz in
                   (pair.split(":") for pair in target.split(","))}
    else:
        targets = None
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

    # a named clock that the report lacks was renamed or optimized away
    for clock in sorted(set(targets or ()) - set(clocks)):
        print(f"| {unit} | {clock} not in the report | {targets[clock]:g} | | | | | |")
        failed += 1

    for clock, figures in sorted(clocks.items()):
        achieved = figures["achieved"]
        if targets is None:
            goal = float(target)
        elif clock in targets:
            goal = targets[clock]
        else:
            print(f"| {unit} | {clock} | no target | {achieved:.1f} | | | | |")
            failed += 1
            continue
        if achieved < goal:
            failed += 1
        print(f"| {unit} | {clock} | {goal:g} | {achieved:.1f} | {used['TRELLIS_COMB']} |"
              f" {used['TRELLIS_FF']} | {used['DP16KD']} | {used['MULT18X18D']} |")
if failed:
    sys.exit(f"ooc: {failed} clocks below target, without a target or without a report")
