#!/usr/bin/env python3
"""List every clock-domain crossing in a routed design and bound its routed delay.

nextpnr times only within one clock, so crossings are taken from its detailed
net report: every net whose driver is launched by one clock and whose endpoint
is captured by another. A data crossing must start at a flop, and its routed
delay must stay below the smaller of the two clock periods, so a Gray-coded
pointer or a synchronized bit never changes twice while it is sampled.
Crossings into a flop's reset pin (LSR) are the asynchronous assertions of the
reset synchronizers and are listed without a bound.
"""
import argparse
import collections
import json
import re
import sys


def clock_of(event):
    match = re.match(r"(posedge|negedge) (\S+)", event or "")
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("routed", help="nextpnr --write netlist, for the cell types")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="clock period in ns (the LPF frequencies)")
    parser.add_argument("--out", help="Markdown summary")
    args = parser.parse_args()

    with open(args.report) as f:
        report = json.load(f)
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("crossings: the report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    with open(args.routed) as f:
        design = json.load(f)
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top")) \
        if any(m.get("attributes", {}).get("top") for m in design["modules"].values()) \
        else next(iter(design["modules"].values()))
    types = {name: cell["type"] for name, cell in top["cells"].items()}
    periods = {}
    for item in args.period:
        clock, _, value = item.partition("=")
        periods[clock] = float(value)

    pairs = collections.defaultdict(list)
    resets = collections.Counter()
    failures = []
    for net in nets:
        source = clock_of(net.get("event"))
        for end in net.get("endpoints", []):
            sink = clock_of(end.get("event"))
            if not source or not sink or source == sink:
                continue
            delay = max(end.get("delay", [0.0]))
            if end.get("port") == "LSR":
                resets[(source, sink)] += 1
                continue
            driver_type = types.get(net["driver"], "?")
            pairs[(source, sink)].append((delay, net["net"], net["driver"], end["cell"], driver_type))

    lines = ["| From | To | Paths | Worst routed delay ns | Bound ns | State |", "|---|---|---|---|---|---|"]
    for (source, sink), paths in sorted(pairs.items()):
        if source not in periods or sink not in periods:
            failures.append(f"no period given for {source} or {sink}")
            bound = float("nan")
        else:
            bound = min(periods[source], periods[sink])
        worst = max(paths)
        state = "ok"
        combinational = [p for p in paths if not p[4].startswith("TRELLIS_FF") and "IOLOGIC" not in p[4]]
        if combinational:
            state = "FAIL: driven by logic"
            failures.append(f"{source} to {sink}: {len(combinational)} paths start at logic, e.g. {combinational[0][1]}")
        if not worst[0] < bound:
            state = "FAIL: over bound"
            failures.append(f"{source} to {sink}: {worst[0]:.2f} ns over {bound:.2f} ns on {worst[1]}")
        lines.append(f"| {source} | {sink} | {len(paths)} | {worst[0]:.2f} ({worst[1]}) | {bound:.2f} | {state} |")
    lines.append("")
    lines.append("| Reset from | Into | Paths |")
    lines.append("|---|---|---|")
    for (source, sink), count in sorted(resets.items()):
        lines.append(f"| {source} | {sink} | {count} |")
    text = "\n".join(lines) + "\n"
    if failures:
        text += "\n" + "\n".join("FAIL " + f for f in failures) + "\n"
    text += f"crossings: {'FAIL' if failures else 'pass'}\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
