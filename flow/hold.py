#!/usr/bin/env python3
"""Hold check of a routed nextpnr-ecp5 design: OpenSTA on nextpnr's SDF, clocks from the PLL settings."""
import argparse
import json
import os
import sys

from routed_sta import (Broken, load_design, match_library, pll_clocks, port_clocks, read_liberty, read_lpf,
                        read_path, read_sdf, run_sta, write_clocks, write_netlist)

MET, VIOLATED, BROKEN = 0, 1, 2
STA_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sta", "hold.tcl")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="nextpnr --write netlist")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf of the same run")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--liberty", required=True, help="library written by flow/sta/liberty.py")
    parser.add_argument("--work", required=True, help="folder for the netlist, scripts and reports")
    parser.add_argument("--out", help="JSON result")
    parser.add_argument("--label", default="", help="name of the run in the summary")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    outputs = ["design.v", "design.sdf", "clocks.tcl", "sta.log"]
    for stale in [args.out] + [os.path.join(args.work, n) for n in os.listdir(args.work)
                               if n in outputs or n.endswith(".rpt")]:
        if stale and os.path.isfile(stale):
            os.remove(stale)
    result = {"label": args.label, "status": "broken", "pairs": [], "violations": None, "clocks": []}
    try:
        top = load_design(args.routed)
        sdf_arcs, sdf_checks = read_sdf(args.sdf, os.path.join(args.work, "design.sdf"))
        library = read_liberty(args.liberty)
        match_library(top, library, sdf_arcs, sdf_checks)
        write_netlist(top, sdf_arcs, os.path.join(args.work, "design.v"))

        lpf_ports, lpf_nets = read_lpf(args.lpf)
        clocks, groups = pll_clocks(top, lpf_nets)
        more_clocks, more_groups = port_clocks(top, lpf_ports)
        clocks += more_clocks
        groups += more_groups
        result["clocks"] = clocks
        pairs = write_clocks(clocks, groups, os.path.join(args.work, "clocks.tcl"))

        run_sta(STA_SCRIPT, args.work, args.liberty, args.timeout, top, "hold analysis done")

        for index, (launch, capture) in enumerate(pairs):
            found = read_path(os.path.join(args.work, f"pair{index}.rpt"))
            entry = {"launch": launch, "capture": capture, "slack": None}
            if found:
                entry.update(slack=found[0], startpoint=found[1], endpoint=found[2])
            result["pairs"].append(entry)
        with open(os.path.join(args.work, "violators.rpt")) as f:
            result["violations"] = sum(1 for line in f if "VIOLATED" in line)
        slacks = [p["slack"] for p in result["pairs"] if p["slack"] is not None]
        if not slacks:
            raise Broken("no hold path was timed")
        worst = min(slacks)
        result["status"] = "met" if worst >= 0 and result["violations"] == 0 else "violated"
    except Broken as error:
        result["error"] = str(error)
    except Exception as error:
        result["error"] = f"{type(error).__name__}: {error}"

    lines = [f"hold {args.label}: {result['status']}".rstrip()]
    if "error" in result:
        lines.append(f"  {result['error']}")
    for entry in result["pairs"]:
        slack = "no path" if entry["slack"] is None else f"{entry['slack']:.3f} ns"
        lines.append(f"  {entry['launch']} -> {entry['capture']}: worst hold slack {slack}"
                     + (f" ({entry['startpoint']} -> {entry['endpoint']})" if entry["slack"] is not None else ""))
    if result["violations"] is not None:
        lines.append(f"  {result['violations']} violating endpoints")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as f:
            json.dump(result, f, indent=1)
    return {"met": MET, "violated": VIOLATED}.get(result["status"], BROKEN)


if __name__ == "__main__":
    sys.exit(main())
