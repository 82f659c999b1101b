#!/usr/bin/env python3
"""Check the synthesized cell counts against the device and the multiplier limit."""
import argparse
import json
import sys

# LFE5U-85F totals
DEVICE = {"LUT4": 83640, "TRELLIS_FF": 83640, "DP16KD": 208, "MULT18X18D": 156}
MULT_LIMIT = 140


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat_json")
    parser.add_argument("--summary", help="write a Markdown table here")
    args = parser.parse_args()

    with open(args.stat_json) as f:
        stat = json.load(f)
    try:
        cells = stat["design"]["num_cells_by_type"]
    except (KeyError, TypeError):
        sys.exit(f"check_resources: no design cell counts in {args.stat_json}")
    if "LUT4" not in cells or "TRELLIS_FF" not in cells:
        sys.exit("check_resources: no LUT4 or TRELLIS_FF in the netlist, synthesis looks incomplete")

    failures = []
    rows = []
    for cell, total in DEVICE.items():
        used = cells.get(cell, 0)
        limit = MULT_LIMIT if cell == "MULT18X18D" else total
        state = "ok" if used <= limit else "over"
        if used > limit:
            failures.append(f"{cell} {used} > {limit}")
        rows.append(f"| {cell} | {used} | {total} | {limit} | {state} |")

    table = "| Cell | Used | Device | Limit | State |\n|---|---|---|---|---|\n" + "\n".join(rows) + "\n"
    print(table, end="")
    if args.summary:
        with open(args.summary, "w") as f:
            f.write(table)
    if failures:
        print("check_resources: FAIL: " + ", ".join(failures))
        return 1
    print("check_resources: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
