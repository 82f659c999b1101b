#!/usr/bin/env python3
"""Bound the half-cycle paths from the falling-edge input registers of a routed design.

The USB flag registers sit in I/O cells clocked on the falling edge of usb_clk, and the
bridge uses TXE# at the next rising edge. nextpnr gives every I/O-cell register a rising
clock edge, so it checks these paths against a whole period. We time them in OpenSTA on
nextpnr's SDF the same way, as paths launched at the rising edge, and require each slack to
cover the half period that the falling-edge launch takes away.
"""
import argparse
import json
import os
import sys

from fifo_paths import SETUP_ARCS, read_paths
from routed_sta import (Broken, load_design, match_library, pll_clocks, port_clocks, read_liberty, read_lpf,
                        read_sdf, run_sta, write_clocks, write_netlist)

PASS, FAIL, BROKEN = 0, 1, 2
STA_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sta", "txe_path.tcl")


def falling_registers(top):
    """I/O cells with a falling-edge input register, as (cell, clock net name)."""
    found = []
    for name, cell in sorted(top["cells"].items()):
        if cell["type"] not in ("IOLOGIC", "SIOLOGIC"):
            continue
        parameters = cell.get("parameters", {})
        if parameters.get("FF.INREGMODE") != "FF" or parameters.get("CLKIMUX", "").strip() != "INV":
            continue
        found.append(name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="nextpnr --write netlist")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf of the same run")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--liberty", required=True, help="setup library written by flow/sta/liberty.py --corner max")
    parser.add_argument("--expect", type=int, default=1, help="falling-edge input registers the design must have")
    parser.add_argument("--work", required=True, help="folder for the netlist, scripts and reports")
    parser.add_argument("--out", help="JSON result")
    parser.add_argument("--summary", help="Markdown table")
    parser.add_argument("--label", default="")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for stale in [args.out, args.summary] + [os.path.join(args.work, n) for n in os.listdir(args.work)]:
        if stale and os.path.isfile(stale):
            os.remove(stale)
    result = {"label": args.label, "status": "broken", "registers": [], "failures": []}
    try:
        top = load_design(args.routed)
        sdf_arcs, sdf_checks = read_sdf(args.sdf, os.path.join(args.work, "design.sdf"))
        library = read_liberty(args.liberty)
        match_library(top, library, sdf_arcs, sdf_checks, SETUP_ARCS)
        write_netlist(top, sdf_arcs, os.path.join(args.work, "design.v"))

        lpf_ports, lpf_nets = read_lpf(args.lpf)
        clocks, groups = pll_clocks(top, lpf_nets)
        more_clocks, more_groups = port_clocks(top, lpf_ports)
        write_clocks(clocks + more_clocks, groups + more_groups, os.path.join(args.work, "clocks.tcl"))
        periods = {clock["name"]: clock["period"] for clock in clocks + more_clocks}

        cells = falling_registers(top)
        if len(cells) != args.expect:
            raise Broken(f"{len(cells)} falling-edge input registers in the routed design, expected {args.expect}")
        with open(os.path.join(args.work, "registers.tcl"), "w") as f:
            f.write("set registers [list " + " ".join("{" + c + "}" for c in cells) + "]\n")
        run_sta(STA_SCRIPT, args.work, args.liberty, args.timeout, top, "falling-edge analysis done")

        for index, cell in enumerate(cells):
            paths = read_paths(os.path.join(args.work, f"register{index}.rpt"))
            entry = {"cell": cell, "paths": len(paths)}
            result["registers"].append(entry)
            if not paths:
                result["failures"].append(f"{cell}: no path to a register")
                continue
            stray = [p for p in paths if p["launch"] != p["capture"]]
            if stray:
                result["failures"].append(f"{cell}: path to {stray[0]['endpoint']} on {stray[0]['capture']}, "
                                          f"launched on {stray[0]['launch']}")
                continue
            worst = min(paths, key=lambda p: p["slack"])
            half = periods[worst["launch"]] / 2
            entry.update(clock=worst["launch"], half_period=half, slack_full=worst["slack"],
                         arrival=worst["arrival"], setup=worst["setup"], endpoint=worst["endpoint"],
                         margin=worst["slack"] - half)
            if entry["margin"] < 0:
                result["failures"].append(f"{cell}: slack {worst['slack']:.3f} ns at {worst['endpoint']} is less "
                                          f"than the half period {half:.3f} ns")
        result["status"] = "fail" if result["failures"] else "pass"
    except Broken as error:
        result["error"] = str(error)
    except Exception as error:
        result["error"] = f"{type(error).__name__}: {error}"

    lines = [f"Falling-edge input registers {args.label}".rstrip(), "",
             "| Register | Clock | Paths | Worst endpoint | Arrival ns | Setup ns | Slack on a period ns "
             "| Half period ns | Margin ns |", "|---|---|---|---|---|---|---|---|---|"]
    for entry in result["registers"]:
        if "margin" in entry:
            lines.append(f"| {entry['cell']} | {entry['clock']} | {entry['paths']} | {entry['endpoint']} | "
                         f"{entry['arrival']:.3f} | {entry['setup']:.3f} | {entry['slack_full']:.3f} | "
                         f"{entry['half_period']:.3f} | {entry['margin']:.3f} |")
        else:
            lines.append(f"| {entry['cell']} | | {entry['paths']} | none | | | | | |")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in result["failures"]]
    if "error" in result:
        lines.append(f"BROKEN {result['error']}")
    lines.append(f"falling-edge paths {args.label}: {result['status']}".replace("  ", " "))
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as f:
            f.write(text)
    if args.out:
        with open(args.out, "w") as f:
            json.dump(result, f, indent=1)
    return {"pass": PASS, "fail": FAIL}.get(result["status"], BROKEN)


if __name__ == "__main__":
    sys.exit(main())
