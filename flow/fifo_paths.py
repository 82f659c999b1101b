#!/usr/bin/env python3
"""Bound the data paths of the dual-clock FIFOs in a routed design.

The FIFO array sits in distributed RAM, written on the write clock and read without a
register, and nextpnr gives the RAM's write clock no arc to its output. We take the
instances from the RTL hierarchy, time their RAM writes in OpenSTA with the Trellis
database's WCK to F delay, and check each arrival at the first read-clock register
against one read-clock period, which the pointer synchronizer's two flops guarantee.
"""
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

from routed_sta import (DATABASE_ARCS, Broken, load_design, match_library, pll_clocks, port_clocks, read_liberty,
                        read_lpf, read_sdf, run_sta, write_clocks, write_netlist)

PASS, FAIL, BROKEN = 0, 1, 2
STA_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "sta", "fifo_paths.tcl")
WRITE_PINS = ["WD", "WRE", "WAD0", "WAD1", "WAD2", "WAD3"]

# the setup view's WCK to F arc comes from the library, as nextpnr writes none
SETUP_ARCS = DATABASE_ARCS | {("TRELLIS_COMB", "WCK")}


def rtl_instances(files, top, includes, module):
    """Hierarchical names of every instance of module below top, from yosys' elaboration."""
    with tempfile.TemporaryDirectory() as scratch:
        hierarchy = os.path.join(scratch, "hierarchy.json")
        read = "read_verilog " + " ".join(f"-I{path}" for path in includes) + " " + " ".join(files)
        script = f"{read}; hierarchy -top {top}; delete */p:* */t:$* */t:$paramod* %d; write_json {hierarchy}"
        try:
            result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, timeout=600)
        except FileNotFoundError:
            raise Broken("yosys is not installed")
        if result.returncode != 0:
            raise Broken(f"yosys could not elaborate {top}:\n{result.stderr[-2000:]}")
        with open(hierarchy) as f:
            modules = json.load(f)["modules"]

    def base(name):
        return name.rpartition("\\")[2] if name.startswith("$paramod") else name

    found = []

    def walk(name, prefix):
        for cell, info in sorted(modules[name]["cells"].items()):
            path = prefix + cell
            if base(info["type"]) == module:
                found.append(path)
            elif info["type"] in modules:
                walk(info["type"], path + ".")

    if top not in modules:
        raise Broken(f"yosys elaborated no module {top}")
    walk(top, "")
    return found


def drivers(top):
    found = {}
    for name, cell in top["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"].get(pin, []):
                    found[bit] = (name, pin)
    return found


def clock_of(bit, top, driven, sources):
    """Clock that reaches a clock pin's net, through the global buffers."""
    for _ in range(8):
        if bit not in driven:
            break
        name, pin = driven[bit]
        if f"{name}/{pin}" in sources:
            return sources[f"{name}/{pin}"]
        cell = top["cells"][name]
        if cell["type"] != "DCCA":
            break
        bit = cell["connections"]["CLKI"][0]
    raise Broken(f"no declared clock reaches net bit {bit}")


def fifo_cells(top, prefix, driven, sources):
    """RAM cells and write-pointer synchronizer flops of one FIFO instance, and its two clocks."""
    rams = sorted(name for name, cell in top["cells"].items()
                  if name.startswith(prefix + ".") and cell["type"] == "TRELLIS_COMB"
                  and str(cell["parameters"].get("MODE", "")).strip() == "DPRAM")

    # A flop is known by the net on its output, which nextpnr splits into one net per bit, or
    # else by its own name, which yosys takes from that net. Either can be lost to an alias.
    def flops_on(net):
        pattern = re.compile(re.escape(f"{prefix}.{net}") + r"(\[\d+\])?")
        bits = {bit for name, info in top["netnames"].items() if pattern.fullmatch(name) for bit in info["bits"]}
        named = re.compile(re.escape(f"{prefix}.{net}") + r"_TRELLIS_FF_Q(_\d+)?")
        return sorted(name for name, cell in top["cells"].items() if cell["type"] == "TRELLIS_FF"
                      and (set(cell["connections"].get("Q", [])) & bits or named.fullmatch(name)))

    entry = {"instance": prefix, "rams": rams, "sync": flops_on("u_wsync.meta")}
    problems = []
    if not rams:
        problems.append(f"{prefix}: no RAM cells in the routed design")
    if not entry["sync"]:
        problems.append(f"{prefix}: no write-pointer synchronizer flops in the routed design")
    if problems:
        return entry, problems

    write = {clock_of(top["cells"][name]["connections"]["WCK"][0], top, driven, sources) for name in rams}
    read = {clock_of(top["cells"][name]["connections"]["CLK"][0], top, driven, sources) for name in entry["sync"]}
    if len(write) != 1 or len(read) != 1:
        problems.append(f"{prefix}: RAM on clocks {sorted(write)}, synchronizer on {sorted(read)}")
        return entry, problems
    entry["write_clock"], entry["read_clock"] = write.pop(), read.pop()
    return entry, problems


def write_unrelated(clocks, groups, path):
    """A path between clocks of different sources gets the capture period as its limit. Without
    it OpenSTA warns that the two clocks have no common period, and a clock group would drop
    the path from the reports."""
    period = {clock["name"]: clock["period"] for clock in clocks}
    with open(path, "a") as out:
        for group in groups:
            for launch in group:
                for capture in period:
                    if capture not in group:
                        out.write(f"set_max_delay {period[capture]:.9f} -from [get_clocks {{{launch}}}] "
                                  f"-to [get_clocks {{{capture}}}]\n")


def write_fifos(entries, top, path):
    def names(items):
        items = list(items)
        for item in items:
            if re.search(r"[{}\\\s]", item):
                raise Broken(f"{item}: name cannot be passed to sta")
        return "{" + " ".join("{" + item + "}" for item in items) + "}"

    with open(path, "w") as out:
        out.write(f"set fifo_count {len(entries)}\n")
        for index, entry in enumerate(entries):
            write_pins = [f"{name}/{pin}" for name in entry["rams"] for pin in WRITE_PINS
                          if top["cells"][name]["connections"].get(pin)]
            out.write(f"set fifo_wck({index}) {names(name + '/WCK' for name in entry['rams'])}\n")
            out.write(f"set fifo_write({index}) {names(write_pins)}\n")
            sync_pins = [f"{name}/{pin}" for name in entry["sync"] for pin in ("DI", "M")
                         if top["cells"][name]["connections"].get(pin)]
            out.write(f"set fifo_sync({index}) {names(sync_pins)}\n")


def read_paths(path):
    """Every path of a full-format report_checks report, or [] for 'No paths found'."""
    with open(path) as f:
        text = f.read()
    if re.search(r"^No paths found\.", text, re.MULTILINE):
        return []
    chunks = re.split(r"^(?=Startpoint: )", text, flags=re.MULTILINE)
    if chunks[0].strip():
        raise Broken(f"{path}: unparsed text before the first path")
    paths = []
    for chunk in chunks[1:]:
        head = re.match(r"Startpoint: (\S+)\s+\([^)]*clocked by (\S+)\)\s+Endpoint: (\S+)\s+\([^)]*clocked by (\S+)\)",
                        chunk)
        launch, _, capture = chunk.partition("data arrival time")
        # a path under set_max_delay starts at its launch edge and shows no edge line
        edge = re.search(r"^\s*-?\d+\.\d+\s+(-?\d+\.\d+)\s+clock \S+ \(rise edge\)$", launch, re.MULTILINE)
        limit = re.search(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+(?:clock \S+ \(rise edge\)|max_delay)$", capture,
                          re.MULTILINE)
        networks = re.findall(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay \(propagated\)$", chunk,
                              re.MULTILINE)
        arrival = re.search(r"^\s+(-?\d+\.\d+)\s+data arrival time$", chunk, re.MULTILINE)
        pin = re.search(r"^.*\s(\S+) \(\S+\)\n\s+-?\d+\.\d+\s+data arrival time$", chunk, re.MULTILINE)
        setup = re.search(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+library setup time$", chunk, re.MULTILINE)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$", chunk, re.MULTILINE)
        if not (head and limit and len(networks) == 2 and arrival and pin and setup and slack):
            raise Broken(f"{path}: unparsed path:\n{chunk[:1500]}")
        paths.append({"startpoint": head.group(1), "launch": head.group(2).rstrip("'"),
                      "endpoint": pin.group(1), "capture": head.group(4).rstrip("'"),
                      "arrival": float(arrival.group(1)) - (float(edge.group(1)) if edge else 0.0),
                      "launch_network": float(networks[0]), "capture_network": float(networks[1]),
                      "setup": 0.0 - float(setup.group(1)), "slack": float(slack.group(1))})
    return paths


def judge(entry, work, index, periods):
    """Fill in one FIFO's figures from its reports; returns the failures."""
    failures = []
    name = entry["instance"]
    read = read_paths(os.path.join(work, f"fifo{index}.read.rpt"))
    write = read_paths(os.path.join(work, f"fifo{index}.write.rpt"))
    pointer = read_paths(os.path.join(work, f"fifo{index}.pointer.rpt"))
    bound = periods[entry["read_clock"]]
    entry["bound"] = bound

    stray = [p for p in read if p["launch"] != entry["write_clock"] or p["capture"] != entry["read_clock"]]
    if stray:
        failures.append(f"{name}: RAM output reaches {stray[0]['endpoint']} on {stray[0]['capture']}, "
                        f"not only the read clock {entry['read_clock']}")
    if not read:
        failures.append(f"{name}: no data path from the RAM to a register")
    else:
        worst = max(read, key=lambda p: p["arrival"] + p["setup"])
        entry.update(read_paths=len(read), arrival=worst["arrival"], setup=worst["setup"],
                     margin=bound - worst["arrival"] - worst["setup"], endpoint=worst["endpoint"],
                     write_network=max(p["launch_network"] for p in read),
                     read_network=min(p["capture_network"] for p in read))
        if entry["margin"] < 0:
            failures.append(f"{name}: {worst['arrival']:.3f} ns + {worst['setup']:.3f} ns setup to "
                            f"{worst['endpoint']} is over the bound of {bound:.3f} ns")

    stray = [p for p in write if p["launch"] != entry["write_clock"]]
    if stray:
        failures.append(f"{name}: RAM write input {stray[0]['endpoint']} is launched on {stray[0]['launch']}")
    if not write:
        failures.append(f"{name}: no path into the RAM's write inputs")
    else:
        worst = min(write, key=lambda p: p["slack"])
        entry.update(write_slack=worst["slack"], write_endpoint=worst["endpoint"])
        if worst["slack"] < 0:
            failures.append(f"{name}: write-side setup slack {worst['slack']:.3f} ns at {worst['endpoint']}")

    stray = [p for p in pointer if p["launch"] != entry["write_clock"]]
    if stray:
        failures.append(f"{name}: synchronizer input {stray[0]['endpoint']} is launched on {stray[0]['launch']}")
    if not pointer:
        failures.append(f"{name}: no path from the write pointer to its synchronizer")
    elif "read_network" in entry:
        entry["pointer_network"] = min(p["launch_network"] for p in pointer)
        entry["sync_network"] = max(p["capture_network"] for p in pointer)
        # the second read period must cover the synchronizer's clock arriving late against the endpoint's
        skew = entry["sync_network"] - entry["read_network"]
        if skew > bound:
            failures.append(f"{name}: read clock skew {skew:.3f} ns between synchronizer and endpoint "
                            f"is over one period")
    return failures


def table(result):
    lines = ["| FIFO | Write clock | Read clock | RAM cells | Worst write slack ns | Worst RAM to register + setup ns "
             "| Bound ns | Margin ns | Endpoint |", "|---|---|---|---|---|---|---|---|---|"]

    def figure(entry, key):
        return f"{entry[key]:.3f}" if key in entry else "none"

    for entry in result["fifos"]:
        arrival = f"{entry['arrival']:.3f} + {entry['setup']:.3f}" if "arrival" in entry else "none"
        lines.append(f"| {entry['instance']} | {entry.get('write_clock', '?')} | {entry.get('read_clock', '?')} | "
                     f"{len(entry['rams'])} | {figure(entry, 'write_slack')} | {arrival} | {figure(entry, 'bound')} | "
                     f"{figure(entry, 'margin')} | {entry.get('endpoint', 'none')} |")
    lines += ["", "| FIFO | Write clock at RAM ns | Write clock at pointer ns | Read clock at synchronizer ns "
                  "| Read clock at endpoints ns |", "|---|---|---|---|---|"]
    for entry in result["fifos"]:
        lines.append(f"| {entry['instance']} | {figure(entry, 'write_network')} (largest) | "
                     f"{figure(entry, 'pointer_network')} (smallest) | {figure(entry, 'sync_network')} (largest) | "
                     f"{figure(entry, 'read_network')} (smallest) |")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="nextpnr --write netlist")
    parser.add_argument("--sdf", required=True, help="nextpnr --sdf of the same run")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--liberty", required=True, help="setup library written by flow/sta/liberty.py --corner max")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the routed design")
    parser.add_argument("--rtl-top", required=True)
    parser.add_argument("--include", action="append", default=[], help="include folder of the RTL")
    parser.add_argument("--module", default="acq_async_fifo")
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
    result = {"label": args.label, "status": "broken", "fifos": [], "failures": []}
    try:
        expected = rtl_instances(args.rtl, args.rtl_top, args.include, args.module)
        if not expected:
            raise Broken(f"the RTL below {args.rtl_top} has no instance of {args.module}")
        result["expected"] = expected

        top = load_design(args.routed)
        sdf_arcs, sdf_checks = read_sdf(args.sdf, os.path.join(args.work, "design.sdf"))
        library = read_liberty(args.liberty)
        if ("WCK", "F") not in library.get("TRELLIS_COMB", (set(), set(), set()))[1]:
            raise Broken(f"{args.liberty}: TRELLIS_COMB has no WCK to F arc (not a setup library)")
        match_library(top, library, sdf_arcs, sdf_checks, SETUP_ARCS)
        write_netlist(top, sdf_arcs, os.path.join(args.work, "design.v"))

        lpf_ports, lpf_nets = read_lpf(args.lpf)
        clocks, groups = pll_clocks(top, lpf_nets)
        more_clocks, more_groups = port_clocks(top, lpf_ports)
        clocks += more_clocks
        groups += more_groups
        write_clocks(clocks, groups, os.path.join(args.work, "clocks.tcl"), asynchronous=False)
        write_unrelated(clocks, groups, os.path.join(args.work, "clocks.tcl"))
        sources = {clock["pin"]: clock["name"] for clock in clocks}
        periods = {clock["name"]: clock["period"] for clock in clocks}

        driven = drivers(top)
        timed = []
        for prefix in expected:
            entry, problems = fifo_cells(top, prefix, driven, sources)
            result["fifos"].append(entry)
            result["failures"] += problems
            if not problems:
                timed.append(entry)
        if timed:
            write_fifos(timed, top, os.path.join(args.work, "fifos.tcl"))
            run_sta(STA_SCRIPT, args.work, args.liberty, args.timeout, top, "fifo analysis done")
            for index, entry in enumerate(timed):
                result["failures"] += judge(entry, args.work, index, periods)
        result["status"] = "fail" if result["failures"] else "pass"
    except Broken as error:
        result["error"] = str(error)
    except Exception as error:
        result["error"] = f"{type(error).__name__}: {error}"

    lines = [f"FIFO data paths {args.label}".rstrip(), ""] + table(result) + [""]
    lines += [f"FAIL {failure}" for failure in result["failures"]]
    if "error" in result:
        lines.append(f"BROKEN {result['error']}")
    lines.append(f"fifo paths {args.label}: {result['status']}".replace("  ", " "))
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
