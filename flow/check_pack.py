#!/usr/bin/env python3
"""Check a nextpnr-ecp5 --pack-only log: finished, fits, and I/O registers are in the I/O cells."""
import argparse
import re
import sys

# Clock targets of the specification's clock table, by the net or port that carries them
CLOCKS = {"osc_clk": 24.576, "clk_core": 49.152, "clk_sram": 98.304, "clk_fwd": 98.304,
          "adc_clk": 8.192, "usb_clk": 66.67}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--min-iologic", type=int, default=100,
                        help="I/O cells that must hold registers (IOLOGIC plus SIOLOGIC)")
    parser.add_argument("--clock", action="append", metavar="NET=MHZ",
                        help="expected clock constraint, replacing the design's table")
    args = parser.parse_args()
    clocks = CLOCKS
    if args.clock:
        clocks = {item.split("=")[0]: float(item.split("=")[1]) for item in args.clock}

    with open(args.log) as f:
        text = f.read()
    if "Program finished normally" not in text:
        print("check_pack: FAIL: nextpnr did not finish normally")
        return 1
    errors = [line for line in text.splitlines() if line.startswith("ERROR")]
    if errors:
        print("check_pack: FAIL: " + "; ".join(errors))
        return 1
    applied = {m.group(1): float(m.group(2))
               for m in re.finditer(r"^Info: constraining clock net '([^']+)' to ([\d.]+) MHz", text, re.M)}
    wrong = [f"{net} {applied.get(net, 'unconstrained')} MHz, target {target} MHz"
             for net, target in clocks.items() if abs(applied.get(net, 0.0) - target) > 0.006]
    if wrong:
        print("check_pack: FAIL: clock constraints " + "; ".join(wrong))
        return 1

    section = text.split("Device utilisation:", 1)
    if len(section) != 2:
        print("check_pack: FAIL: no device utilisation section")
        return 1

    usage = {}
    for match in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)", section[1], re.M):
        usage.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
    if "TRELLIS_IO" not in usage or "TRELLIS_COMB" not in usage:
        print("check_pack: FAIL: utilisation section unreadable")
        return 1

    failures = [f"{cell} {used}/{avail}" for cell, (used, avail) in usage.items() if used > avail]
    iologic = usage.get("IOLOGIC", (0, 0))[0] + usage.get("SIOLOGIC", (0, 0))[0]
    if iologic < args.min_iologic:
        failures.append(f"only {iologic} I/O cells hold registers, expected at least {args.min_iologic}")
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL"):
        if cell in usage:
            print(f"{cell}: {usage[cell][0]}/{usage[cell][1]}")
    if failures:
        print("check_pack: FAIL: " + "; ".join(failures))
        return 1
    print("check_pack: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
