#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name, cores it keeps busy, steps it waits for, what it shows
STEPS = [
    ("synth", 1, [], "synthesis of the whole device"),
    ("pnr-seeds", 8, ["synth"], "place and route of seeds 1 to 4"),
    ("sim-netlist", 4, ["synth"], "smoke test on the synthesized netlist"),
    ("ooc", 6, [], "every unit alone, a third over its clock"),
    ("coverage", 3, [], "line coverage of the RTL, at least 90%"),
    ("stats", 4, [], "fixed-point model against the floating-point reference"),
    ("rates", 3, [], "full-length rate run of the whole device"),
    ("sim-top-long", 2, [], "long top-level scenarios"),
    ("sim-top-icarus", 1, [], "four-state run, no unknown control output after reset"),
    ("ring-lap", 1, [], "one lap of the SDRAM ring at real rates"),
    ("model", 2, [], "Murphi models of the bridge and the ring"),
    ("formal", 1, [], "k-induction proof of the aligner's prediction flop"),
    ("pins-check", 1, [], "pin and bank plan against the constraint file"),
    ("bit", 1, ["pnr-seeds"], "bitstream of the committed seed"),
]

# steps that may run beside synthesis
EARLY = {"synth", "pins-check", "model", "formal", "sim-top-icarus"}

# result lines of each step's log, kept in the record
RESULTS = {
    "synth": r"^synth: ",
    "pnr-seeds": r"MHz|^seed \d|committed seed|other seed|hold|crossing|^\| \d|sdram-io",
    "sim-netlist": r"^sim-netlist: ",
    "ooc": r"^\| |^ooc: ",
    "coverage": r"^coverage: |: (PASS|FAIL)\b",
    "stats": r"^(agreement|fixed|float|preambles|blanker|off|on|white|impulse|train|detection|"
             r"resolution|blanked)",
    "rates": r"^rates: ",
    "sim-top-long": r"\b(PASS|FAIL)\b|passed|failed",
    "sim-top-icarus": r"\b(PASS|FAIL)\b|passed|failed|unknown",
    "ring-lap": r"^(LAP|ERROR|PASS|FAIL|cpu)",
    "model": r"^model: ",
    "formal": r"^formal: ",
    "pins-check": r"^(pin check|error)",
    "bit": r"^(seed|committed|bit:)|MHz",
}

# a make recipe echoed into the log is not a result
COMMAND = re.compile(r"\|\||\\$|^\s*(python3?|make|timeout|verilator(_coverage)?|cp|rm|cmp|test|mkdir|"
                     r"cd|iverilog|vvp|yosys|nextpnr-ecp5|ecppack|for|if|fi|do|done|then|else|"
                     r"status=|FLOW_|OMP_)\b")


def git(*args):
    try:
        return subprocess.run(["git", *args], cwd=ROOT, capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def summary(name, path, limit):
    pattern = re.compile(RESULTS[name])
    try:
        with open(path, errors="replace") as handle:
            lines = [line.rstrip() for line in handle
                     if pattern.search(line) and not COMMAND.search(line)]
    except OSError:
        return ["no log"]
    return lines[-limit:] if lines else ["no result line in the log"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.environ.get("BUILD", "build"))
    parser.add_argument("--cores", type=int, default=os.cpu_count() or 4)
    parser.add_argument("--only", nargs="*", help="run these steps and the ones they wait for")
    parser.add_argument("--pins-of", default="4dd9a13",
                        help="release whose constraint file must be unchanged")
    args = parser.parse_args()

    steps = {name: (cores, after, text) for name, cores, after, text in STEPS}
    wanted = list(steps)
    if args.only:
        unknown = [name for name in args.only if name not in steps]
        if unknown:
            sys.exit("release: unknown step %s" % ", ".join(unknown))
        wanted, queue = [], list(args.only)
        while queue:
            name = queue.pop()
            if name not in wanted:
                wanted.append(name)
                queue.extend(steps[name][1])
        wanted = [name for name, *_ in STEPS if name in wanted]

    record_dir = os.path.join(args.build, "release")
    os.makedirs(record_dir, exist_ok=True)
    commit = git("rev-parse", "--short", "HEAD")
    dirty = git("status", "--porcelain", "--untracked-files=no")
    started = datetime.datetime.now(datetime.timezone.utc)
    origin = time.monotonic()

    running, results = {}, {}
    pending = list(wanted)
    while pending or running:
        busy = sum(steps[name][0] for name in running)
        for name in list(pending):
            cores, after, _ = steps[name]
            if any(results.get(step, (None,))[0] is None for step in after):
                continue
            # the long runs that need the netlist go first, so the rest waits for synthesis
            if name not in EARLY and "synth" in wanted and "synth" not in results:
                continue
            if any(results[step][0] != "passed" for step in after):
                pending.remove(name)
                results[name] = ("not run", 0.0, 0.0, "waits for a failed step")
                continue
            if busy and busy + cores > args.cores:
                continue
            log = open(os.path.join(record_dir, "%s.log" % name), "w")
            process = subprocess.Popen(["make", "--no-print-directory", name, "BUILD=%s" % args.build],
                                       cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
            running[name] = (process, time.monotonic(), log)
            pending.remove(name)
            busy += cores
            print("release: %s started" % name, flush=True)
        time.sleep(2)
        for name, (process, start, log) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            end = time.monotonic()
            verdict = "passed" if process.returncode == 0 else "FAILED"
            results[name] = (verdict, start - origin, end - start, "exit %d" % process.returncode)
            del running[name]
            print("release: %s %s in %.0f s" % (name, verdict, end - start), flush=True)

    total = time.monotonic() - origin
    lines = [
        "# Release run",
        "",
        "Commit %s%s, started %s UTC, build folder `%s`, %d cores, %.0f min in all." % (
            commit, " with uncommitted changes" if dirty else "",
            started.strftime("%Y-%m-%d %H:%M"), args.build, args.cores, total / 60.0),
        "",
        "| Step | What it shows | Result | Start (min) | Wall time (min) |",
        "|---|---|---|---|---|",
    ]
    for name in wanted:
        verdict, start, wall, _ = results[name]
        lines.append("| `make %s` | %s | %s | %.1f | %.1f |" % (name, steps[name][2], verdict,
                                                            start / 60.0, wall / 60.0))
    lines.append("")
    difference = git("diff", "--stat", args.pins_of, "--", "constraints/")
    if difference == "unknown":
        verdict = "could not be compared, FAILED"
        failed_pins = True
    elif difference:
        verdict = "differ, FAILED:\n\n```\n%s\n```" % difference
        failed_pins = True
    else:
        verdict = "no difference"
        failed_pins = False
    lines.append("Constraint files against %s: %s." % (args.pins_of, verdict))
    lines.append("")
    for name in wanted:
        lines.append("## %s" % name)
        lines.append("")
        lines.append("```")
        if results[name][0] == "not run":
            lines.append(results[name][3])
        else:
            lines.extend(summary(name, os.path.join(record_dir, "%s.log" % name),
                                  40 if name == "pnr-seeds" else 24))
        lines.append("```")
        lines.append("")
    path = os.path.join(record_dir, "record.md")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    failed = [name for name in wanted if results[name][0] != "passed"]
    if failed_pins:
        failed.append("constraints against %s" % args.pins_of)
    print("release: %d of %d steps passed, %s, record in %s" % (
        len(wanted) - len([name for name in failed if name in wanted]), len(wanted),
        "constraints changed" if failed_pins else "constraints unchanged", path))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
