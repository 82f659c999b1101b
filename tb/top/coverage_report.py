#!/usr/bin/env python3
"""RTL line coverage from the lcov file written by verilator_coverage."""

import collections
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: coverage_report.py INFO TARGET_PERCENT")
        return 2
    lines = collections.defaultdict(dict)
    source = None
    with open(sys.argv[1]) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                source = line[3:]
            elif line.startswith("DA:") and source and ("/" + source).find("/rtl/") >= 0:
                number, count = line[3:].split(",")[:2]
                lines[source][number] = max(lines[source].get(number, 0), int(count))
    if not lines:
        print("FAIL no RTL lines in %s" % sys.argv[1])
        return 1

    found = hit = 0
    for name in sorted(lines, key=lambda n: sum(c > 0 for c in lines[n].values()) / len(lines[n])):
        total = len(lines[name])
        covered = sum(count > 0 for count in lines[name].values())
        # Generated tables are left out of the total, because their thousands of
        # case items would hide the hand-written RTL.
        table = name.endswith(".vh")
        print("%6.1f %%  %5d of %5d lines  %s%s" % (100.0 * covered / total, covered, total, name,
                                                   "  (generated table, not counted)" if table else ""))
        if not table:
            found += total
            hit += covered
    percent = 100.0 * hit / found
    target = float(sys.argv[2])
    ok = percent >= target
    print("%s RTL line coverage %.1f %% (%d of %d lines), target %.0f %%" %
          ("PASS" if ok else "FAIL", percent, hit, found, target))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
