#!/usr/bin/env python3
"""Planted faults: draw them into a committed table, and check that CI catches each one.

Each row names a file, the original line (so the fault follows the line when it
moves), the operator from the fixed list below, the faulty line, and the make
target that must fail on the faulty copy.
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = "flow/mutants.tsv"
FIELDS = ["id", "file", "line", "operator", "original", "mutant", "check", "status"]

# Fixed operator list: name, pattern, replacement
OPERATORS = [
    ("eq_to_ne", re.compile(r"(?<![=!<>])==(?!=)"), "!="),
    ("ne_to_eq", re.compile(r"!=(?!=)"), "=="),
    ("and_to_or", re.compile(r"&&"), "||"),
    ("or_to_and", re.compile(r"\|\|"), "&&"),
    ("plus_to_minus", re.compile(r"(?<=[\w)\]] )\+(?= [\w(])"), "-"),
    ("minus_to_plus", re.compile(r"(?<=[\w)\]] )-(?= [\w(])"), "+"),
    ("const_plus_one", re.compile(r"\b(\d+)'d(\d+)\b"), None),
    ("invert_if", re.compile(r"\bif \((.+)\)(\s*(begin)?\s*)$"), None),
    ("frequency_halved", re.compile(r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([\d.]+)( MHZ)"), None),
    ("io_type_changed", re.compile(r"IO_TYPE=LVCMOS33\b"), "IO_TYPE=LVCMOS25"),
    ("limit_raised", re.compile(r"^(MULT_LIMIT = )(\d+)$"), None),
]

# Which CI check must catch a fault in which file
CHECKS = [
    (re.compile(r"rtl/core/acq_fft_"), "fft-test"),
    (re.compile(r"rtl/core/acq_ifft_"), "fft-test"),
    (re.compile(r"rtl/core/acq_(lane|segment_store|horner_bank|trajgen)"), "lane-test"),
    (re.compile(r"rtl/core/acq_(accum)"), "accum-test"),
    (re.compile(r"rtl/core/acq_(peak|divider)"), "peak-test"),
    (re.compile(r"rtl/core/acq_(sram_ctrl|async_fifo|usb_|reset_sync|sync2)"), "infra-test"),
    (re.compile(r"rtl/fpga/acq_(sram_|icg|clkdiv2)"), "infra-test"),
    (re.compile(r"rtl/core/acq_(spi_regs|sequencer|replica|ca_code|ctl_)"), "control-test"),
    (re.compile(r"constraints/"), "pack"),
    (re.compile(r"flow/check_"), "flow-selftest"),
]


def check_for(path):
    for pattern, target in CHECKS:
        if pattern.search(path):
            return target
    return None


def mutate(line, operator):
    name, pattern, replacement = operator
    match = pattern.search(line)
    if not match:
        return None
    if name == "const_plus_one":
        width, value = match.group(1), int(match.group(2))
        new = f"{width}'d{value + 1}"
        return line[:match.start()] + new + line[match.end():]
    if name == "invert_if":
        return line[:match.start()] + f"if (!({match.group(1)})){match.group(2)}" + line[match.end():]
    if name == "frequency_halved":
        return line[:match.start()] + match.group(1) + f"{float(match.group(2)) / 2:g}" + match.group(3) + line[match.end():]
    if name == "limit_raised":
        return line[:match.start()] + match.group(1) + str(int(match.group(2)) + 1) + line[match.end():]
    return line[:match.start()] + replacement + line[match.end():]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as f:
        return list(csv.DictReader(f, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as f:
        writer = csv.DictWriter(f, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def candidates(path):
    result = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for operator in OPERATORS:
                faulty = mutate(line.rstrip("\n"), operator)
                if faulty is not None and faulty != line.rstrip("\n"):
                    result.append((number, operator[0], line.rstrip("\n"), faulty))
    return result


def added_lines(path, commit):
    diff = subprocess.run(["git", "diff", "-U0", commit, "--", path], capture_output=True, text=True)
    if diff.returncode != 0:
        sys.exit(f"mutants: git diff against {commit} failed: {diff.stderr.strip()}")
    numbers = set()
    for hunk in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff.stdout, re.M):
        start, count = int(hunk.group(1)), int(hunk.group(2) or 1)
        numbers.update(range(start, start + count))
    return numbers


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    files = sorted(f for f in args.files if check_for(f))
    if not files:
        sys.exit("mutants: no drawable file")
    taken = {(r["file"], r["original"], r["operator"]) for r in rows}
    match = re.compile(args.match) if args.match else None
    added = 0
    while added < args.count:
        path = rng.choice(files)
        options = [c for c in candidates(path) if (path, c[2], c[1]) not in taken]
        # New lines only, and only those that name the given signals
        if args.new_since:
            new_lines = added_lines(path, args.new_since)
            options = [c for c in options if c[0] in new_lines]
        if match:
            options = [c for c in options if match.search(c[2])]
        if not options:
            files.remove(path)
            if not files:
                break
            continue
        number, operator, original, faulty = rng.choice(options)
        rows.append({"id": f"M{len(rows) + 1:02d}", "file": path, "line": number, "operator": operator,
                     "original": original, "mutant": faulty, "check": check_for(path), "status": "live"})
        taken.add((path, original, operator))
        added += 1
    write_table(rows)
    print(f"mutants: {added} rows drawn, {len(rows)} in the table")
    if added < args.count:
        sys.exit(f"mutants: only {added} of {args.count} rows could be drawn")


def apply(row, root):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return f"file {row['file']} is gone"
    with open(path) as f:
        lines = f.read().split("\n")
    hits = [i for i, line in enumerate(lines) if line == row["original"]]
    if not hits:
        return "original line not found"
    target = min(hits, key=lambda i: abs(i + 1 - int(row["line"])))
    lines[target] = row["mutant"]
    with open(path, "w") as f:
        f.write("\n".join(lines))
    return None


def run(args):
    rows = [r for r in read_table() if not args.only or r["id"] in args.only]
    if not rows:
        sys.exit("mutants: the table is empty")
    for row in [r for r in rows if r["status"].startswith("removed")]:
        print(f"skip {row['id']} {row['file']}:{row['line']}: {row['status']}")
    rows = [r for r in rows if not r["status"].startswith("removed")]
    live = [r for r in rows if r["status"] == "live"]
    setup = [r for r in live if not r["file"].startswith("rtl/")]
    if not args.only and (len(live) < 3 or not setup):
        print("mutants: need at least three live faults, one in constraints or flow")
        return 1
    tracked = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True).stdout.split()
    tracked += [p for p in subprocess.run(["git", "ls-files", "--others", "--exclude-standard"],
                                          capture_output=True, text=True, check=True).stdout.split()]

    def one(row):
        root = os.path.join(args.build, row["id"])
        shutil.rmtree(root, ignore_errors=True)
        for path in tracked:
            if os.path.isfile(path):
                os.makedirs(os.path.join(root, os.path.dirname(path)), exist_ok=True)
                shutil.copy2(path, os.path.join(root, path))
        problem = apply(row, root)
        if problem:
            return False, f"FAIL {row['id']} {row['file']}: {problem}"
        log = os.path.join(args.build, f"{row['id']}.log")
        try:
            with open(log, "w") as out:
                result = subprocess.run(["make", "-C", root, row["check"], f"BUILD={root}/build"],
                                        stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout)
            caught = result.returncode != 0
        except subprocess.TimeoutExpired:
            return False, f"FAIL {row['id']} {row['file']}: {row['check']} timed out"
        if row["status"] == "live":
            verdict, ok = ("caught" if caught else "MISSED"), caught
        else:
            verdict, ok = f"{row['status']}, {'caught' if caught else 'not caught'}", True
        if ok:
            shutil.rmtree(root, ignore_errors=True)
        return ok, (f"{'ok  ' if ok else 'FAIL'} {row['id']} {row['file']}:{row['line']} {row['operator']} "
                    f"-> {row['check']}: {verdict}")

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for ok, line in pool.map(one, rows):
            print(line, flush=True)
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--new-since", help="draw only from lines added since this commit")
    drawing.add_argument("--match", help="draw only from lines matching this regular expression")
    drawing.add_argument("files", nargs="+")
    running = sub.add_parser("run")
    running.add_argument("--build", required=True)
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--only", nargs="*")
    running.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
