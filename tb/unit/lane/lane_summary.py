#!/usr/bin/env python3
"""Add up the result lines of the lane test programs; a missing line counts as a failure."""
import re
import sys

passed = failed = 0
for path in sys.argv[1:]:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"lane_summary: {error}")
        failed += 1
        continue
    found = [re.fullmatch(r"(\d+) passed, (\d+) failed", line) for line in lines]
    found = [m for m in found if m]
    if not found:
        print(f"lane_summary: no result line in {path}")
        failed += 1
        continue
    passed += int(found[-1].group(1))
    failed += int(found[-1].group(2))
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
