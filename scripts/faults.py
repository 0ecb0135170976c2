#!/usr/bin/env python3
import argparse
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults.tsv")
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status", "note"]


# fault operators
def op_eq_ne(line):
    if "==" in line:
        return line.replace("==", "!=", 1)
    if "!=" in line:
        return line.replace("!=", "==", 1)
    return None


def op_invert_if(line):
    m = re.search(r"\bif\s*\((.*)\)", line)
    if not m:
        return None
    return line[: m.start(1)] + "!(" + m.group(1) + ")" + line[m.end(1):]


def op_const_plus_one(line):
    code = line.split("//")[0]
    m = re.search(r"(?<![\w'.\[])(\d+)(?![\w'.:])", code)
    if not m:
        return None
    value = int(m.group(1))
    return line[: m.start(1)] + str(value + 1) + line[m.end(1):]


def op_plus_minus(line):
    code = line.split("//")[0]
    m = re.search(r"(?<![+\[:])\s\+\s(?!:)", code)
    if m:
        return line[: m.start()] + " - " + line[m.end():]
    m = re.search(r"(?<![-\[:])\s-\s(?!:)", code)
    if m:
        return line[: m.start()] + " + " + line[m.end():]
    return None


def op_stuck_zero(line):
    m = re.match(r"(\s*[\w\[\]:]+\s*<=\s*)([^;]+);", line)
    if not m or m.group(2).strip() in ("0", "1'b0"):
        return None
    return m.group(1) + "0;" + line[m.end():]


def op_drop_statement(line):
    m = re.match(r"(\s*)[\w\[\]:]+\s*<=\s*[^;]+;\s*$", line)
    if not m:
        return None
    return m.group(1) + ";"


def op_move_pin(line):
    m = re.match(r'(\s*LOCATE\s+COMP\s+"[^"]+"\s+SITE\s+")([A-Z]+)(\d+)(".*)', line)
    if not m:
        return None
    return m.group(1) + m.group(2) + str(int(m.group(3)) + 1) + m.group(4)


def op_drop_frequency(line):
    if re.match(r"\s*FREQUENCY\s+PORT", line):
        return ""
    return None


OPERATORS = {
    "eq_ne": op_eq_ne,
    "invert_if": op_invert_if,
    "const_plus_one": op_const_plus_one,
    "plus_minus": op_plus_minus,
    "stuck_zero": op_stuck_zero,
    "drop_statement": op_drop_statement,
    "move_pin": op_move_pin,
    "drop_frequency": op_drop_frequency,
}
RTL_OPERATORS = ["eq_ne", "invert_if", "const_plus_one", "plus_minus", "stuck_zero", "drop_statement"]
CONSTRAINT_OPERATORS = ["move_pin", "drop_frequency"]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [r for r in csv.DictReader(handle, delimiter="\t")]
    for row in rows:
        missing = [f for f in FIELDS if f not in row or row[f] is None]
        if missing:
            sys.exit(f"faults: row {row.get('id')} lacks {missing}")
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def find_line(lines, anchor, occurrence):
    hits = [i for i, text in enumerate(lines) if text.strip() == anchor]
    if len(hits) <= occurrence:
        return None
    return hits[occurrence]


def line_range(lines, args):
    if args.lines:
        match = re.fullmatch(r"(\d+):(\d+)", args.lines)
        if not match or not 1 <= int(match.group(1)) <= int(match.group(2)) <= len(lines):
            sys.exit(f"faults: --lines {args.lines} is not FIRST:LAST within the file's {len(lines)} lines")
        return int(match.group(1)) - 1, int(match.group(2))
    first, end = 0, len(lines)
    if args.from_anchor:
        hits = [i for i, text in enumerate(lines) if text.strip() == args.from_anchor.strip()]
        if len(hits) != 1:
            sys.exit(f"faults: --from-anchor matches {len(hits)} lines, it must match one")
        first = hits[0] + 1
    if args.to_anchor:
        hits = [i for i in range(first, len(lines)) if lines[i].strip() == args.to_anchor.strip()]
        if not hits:
            sys.exit("faults: --to-anchor matches no line after the start of the range")
        end = hits[0]
    return first, end


def draw(args):
    ranged = args.from_anchor or args.to_anchor or args.lines
    if ranged and len(args.files) != 1:
        sys.exit("faults: a line range needs exactly one file")
    if args.lines and (args.from_anchor or args.to_anchor):
        sys.exit("faults: --lines and the anchor options exclude each other")
    rows = read_table()
    taken = {(r["file"], r["anchor"], r["occurrence"]) for r in rows}
    checks = dict(pair.split("=", 1) for pair in args.check)
    rng = random.Random(args.seed)
    next_id = 1 + max([int(r["id"][1:]) for r in rows] or [0])
    added = 0
    for path, count in zip(args.files, args.counts):
        full = os.path.join(ROOT, path)
        lines = open(full).read().split("\n")
        ops = CONSTRAINT_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        first, end = line_range(lines, args)
        candidates = []
        for index, text in enumerate(lines):
            if not first <= index < end:
                continue
            anchor = text.strip()
            if not anchor or anchor.startswith("//") or anchor.startswith("#"):
                continue
            occurrence = sum(1 for t in lines[:index] if t.strip() == anchor)
            for op in ops:
                mutated = OPERATORS[op](text)
                if mutated is not None and mutated != text:
                    candidates.append((anchor, occurrence, op))
        rng.shuffle(candidates)
        picked = 0
        for anchor, occurrence, op in candidates:
            if picked == count:
                break
            if (path, anchor, str(occurrence)) in taken:
                continue
            rows.append({
                "id": f"F{next_id}", "file": path, "anchor": anchor,
                "occurrence": str(occurrence), "operator": op,
                "check": checks[path], "status": "active", "note": "",
            })
            taken.add((path, anchor, str(occurrence)))
            next_id += 1
            picked += 1
            added += 1
        if picked < count:
            sys.exit(f"faults: {picked} of {count} rows could be drawn from {path}, the table is unchanged")
    write_table(rows)
    print(f"faults: {added} rows drawn, {len(rows)} in the table")


def plant(row, scratch):
    target = os.path.join(scratch, row["file"])
    lines = open(target).read().split("\n")
    index = find_line(lines, row["anchor"], int(row["occurrence"]))
    if index is None:
        raise RuntimeError(f"{row['id']}: line not found in {row['file']}: {row['anchor']}")
    mutated = OPERATORS[row["operator"]](lines[index])
    if mutated is None or mutated == lines[index]:
        raise RuntimeError(f"{row['id']}: operator {row['operator']} does not apply")
    lines[index] = mutated
    open(target, "w").write("\n".join(lines))
    return lines[index]


def inside_root(path):
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(ROOT))
    return None if relative == ".." or relative.startswith(".." + os.sep) else relative


def make_copy(args, name):
    scratch = os.path.join(args.workdir, name)
    shutil.rmtree(scratch, ignore_errors=True)

    # a build folder or work folder inside the checkout is never copied into its own copy
    skipped = {"build", ".git", "__pycache__"}
    for folder in (args.workdir, os.environ.get("BUILD")):
        relative = inside_root(folder) if folder else None
        if relative and relative != ".":
            skipped.add(relative.split(os.sep)[0])
    shutil.copytree(ROOT, scratch, ignore=shutil.ignore_patterns(*skipped), symlinks=True)
    os.makedirs(os.path.join(scratch, "build"), exist_ok=True)

    # a shared result under the build folder goes to the same place under the copy's own
    build = os.path.realpath(os.environ.get("BUILD", "build"))
    for shared in args.share or []:
        source = os.path.realpath(os.path.join(ROOT, shared))
        if not os.path.exists(source):
            sys.exit(f"faults: shared path {shared} does not exist")
        if source.startswith(build + os.sep):
            link = os.path.join(scratch, "build", os.path.relpath(source, build))
        elif inside_root(source):
            link = os.path.join(scratch, inside_root(source))
        else:
            sys.exit(f"faults: shared path {shared} is outside the checkout and the build folder")
        os.makedirs(os.path.dirname(link), exist_ok=True)
        os.symlink(source, link)
    return scratch


def copy_environment():
    # the copy builds into its own folder, whatever build folder the calling make was given
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    environment["BUILD"] = "build"
    return environment


def run_check(check, scratch, timeout):
    try:
        result = subprocess.run(check, shell=True, cwd=scratch, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, timeout=timeout,
                                env=copy_environment())
    except subprocess.TimeoutExpired:
        return None, ["time-out"]
    return result.returncode, result.stdout.decode(errors="replace").strip().split("\n")[-3:]


def run(args):
    rows = [r for r in read_table() if r["status"] == "active"]
    if args.only:
        unknown = sorted(set(args.only) - {r["id"] for r in rows})
        if unknown:
            sys.exit(f"faults: no active row {' '.join(unknown)}")
        rows = [r for r in rows if r["id"] in args.only]
    elif len(rows) < 3:
        sys.exit(f"faults: {len(rows)} active rows, at least 3 are required")

    # Every check also runs on a clean copy, or a catch would mean nothing. Clean and planted
    # copies share one pool and are judged together once all have run.
    checks = sorted({r["check"] for r in rows})
    jobs = [("clean", check, None) for check in checks] + [("planted", r["check"], r) for r in rows]
    first = args.first or []
    jobs.sort(key=lambda job: first.index(job[1]) if job[1] in first else len(first))

    def execute(job):
        kind, check, row = job
        start = time.time()
        try:
            if kind == "clean":
                scratch, planted = make_copy(args, "clean_" + re.sub(r"\W+", "_", check)), None
            else:
                scratch = make_copy(args, row["id"])
                planted = plant(row, scratch)
        except RuntimeError as error:
            return "error", [str(error)], None, time.time() - start
        code, tail = run_check(check, scratch, args.timeout)
        return code, tail, planted, time.time() - start

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(execute, jobs))
    outcomes = {(kind, row["id"] if row else check): result
                for (kind, check, row), result in zip(jobs, results)}

    unproven = []
    for check in checks:
        code, tail, _, seconds = outcomes[("clean", check)]
        if code == 0:
            print(f"clean copy passes: {check} in {seconds:.0f} s")
            continue
        reason = "timed out" if code is None else "fails"
        print(f"clean copy {reason}: {check} in {seconds:.0f} s")
        for text in tail:
            print(f"    | {text}")
        unproven.append(check)

    missed = []
    for row in rows:
        code, tail, planted, seconds = outcomes[("planted", row["id"])]
        if code == "error":
            verdict = "ERROR (fault not planted)"
            missed.append(row["id"])
        elif code is None:
            verdict = "ERROR (check timed out)"
            missed.append(row["id"])
        elif code == 0:
            verdict = "MISSED (check passed)"
            missed.append(row["id"])
        else:
            verdict = "caught"
        print(f"{row['id']} {row['file']} {row['operator']}: {verdict} in {seconds:.0f} s")
        if planted is not None:
            print(f"    planted: {planted.strip()}")
        for text in tail:
            print(f"    | {text}")

    for check in unproven:
        print(f"faults: '{check}' fails on the design without a fault")
    if missed:
        print(f"faults: not caught: {' '.join(missed)}")
    if unproven or missed:
        sys.exit(1)
    print(f"faults: all {len(rows)} planted faults caught")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--files", nargs="+", required=True)
    p_draw.add_argument("--counts", nargs="+", type=int, required=True)
    p_draw.add_argument("--check", nargs="+", required=True, help="file=command")
    p_draw.add_argument("--from-anchor", help="draw only below the line that reads exactly this")
    p_draw.add_argument("--to-anchor", help="and above the next line that reads exactly this")
    p_draw.add_argument("--lines", help="draw only from lines FIRST:LAST, counted from 1")
    p_run = sub.add_parser("run")
    p_run.add_argument("--workdir", default=os.path.join(ROOT, "build", "faults"))
    p_run.add_argument("--timeout", type=int, default=900)
    p_run.add_argument("--jobs", type=int, default=3, help="checks run side by side")
    p_run.add_argument("--only", nargs="*")
    p_run.add_argument("--first", nargs="*", help="checks started ahead of the others, longest first")
    p_run.add_argument("--share", nargs="*",
                       help="build paths that do not depend on the design, linked into every copy")
    args = parser.parse_args()
    if args.command == "draw":
        if len(args.files) != len(args.counts):
            sys.exit("faults: --files and --counts differ in length")
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
