#!/usr/bin/env python3
"""Floorplan tables of a routed acq_top, checked against nextpnr's own totals."""
import argparse
import collections
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
CLOCK_NETS = {"clk_core": "$glbnet$clk_core", "clk_sram": "$glbnet$clk_sram",
              "clk_fwd": "$glbnet$clk_fwd", "adc_clk": "$glbnet$adc_clk$TRELLIS_IO_IN",
              "usb_clk": "$glbnet$usb_clk$TRELLIS_IO_IN"}

CORE_UNITS = {
    "u_accum": "Accumulator",
    "u_peak": "Peak search",
    "u_replica": "Replica store",
    "u_capture": "Capture",
    "u_sram_ctrl": "SRAM controller",
    "u_trace": "Trace",
    "u_regs": "Register file, sequencer, SPI",
    "u_sequencer": "Register file, sequencer, SPI",
    "u_usb": "USB bridge",
    "u_clkdiv": "I/O, clocks, resets",
}
IO_UNIT = "I/O, clocks, resets"

LANE_PARTS = {
    "frontend": "front end",
    "forward": "forward transform",
    "inverse": "inverse transform",
    "store": "segment store",
    "horner": "Horner bank",
}
LANE_OWN = "multiply, back end, control"
LANE_CONTROL = ("copy_control", "copy_frontend", "copy_forward", "copy_multiply", "copy_inverse",
                "copy_backend", "gate", "forward_tags", "inverse_tags", "skid")
LANE_COUNT = 2

UNIT_ORDER = ([f"Lane {lane} {part}" for lane in range(LANE_COUNT)
               for part in list(LANE_PARTS.values()) + [LANE_OWN]]
              + ["Accumulator", "Peak search", "Replica store", "Capture", "SRAM controller", "Trace",
                 "Register file, sequencer, SPI", "USB bridge", IO_UNIT])

IO_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL")
COUNTED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D") + IO_TYPES
BUSY_NET = 64
SHARE = 0.90


class FloorplanError(Exception):
    pass


def fail(message):
    raise FloorplanError(message)


def load_json(path, what):
    if not os.path.isfile(path):
        fail(f"missing {what}: {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        fail(f"{path} is not JSON: {error}")


# Faults for the self-check

PLANTS = ("log-section", "report-section", "cell-name", "lane-part", "count")


def plant(fault, cells, report):
    if fault == "report-section":
        report.pop("critical_paths", None)
    elif fault in ("cell-name", "lane-part", "count"):
        prefix = "u_core.u_accum." if fault == "cell-name" else "u_core.lanes[0].u_lane.forward."
        name = next(n for n, c in cells.items() if n.startswith(prefix) and c["type"] == "TRELLIS_FF")
        cell = cells.pop(name)
        if fault == "cell-name":
            cells[name.replace("u_core.u_accum.", "u_core.u_spare.")] = cell
        elif fault == "lane-part":
            cells[name.replace(".forward.", ".spare.")] = cell


# Cell names

def unit_of_name(name, cell):
    """Unit of a cell from its name, None where the name has no hierarchy to use."""
    if name.startswith("$nextpnr_CCU2C_"):
        return None
    if name in ("$PACKER_GND", "$PACKER_VCC") or name.startswith("$gbuf$"):
        return IO_UNIT
    parts = name.split(".")
    if parts[0] == "u_core":
        if len(parts) < 2:
            fail(f"unparsed cell name {name}")
        instance = parts[1]
        lane = re.fullmatch(r"lanes\[(\d+)\]", instance)
        if lane:
            if int(lane.group(1)) >= LANE_COUNT or len(parts) < 4 or parts[2] != "u_lane":
                fail(f"unparsed lane cell name {name}")
            prefix = f"Lane {lane.group(1)} "
            part = parts[3]
            if part in LANE_PARTS and len(parts) > 4:
                return prefix + LANE_PARTS[part]
            if part in LANE_CONTROL and len(parts) > 4:
                return prefix + LANE_OWN
            if len(parts) == 4 or "$" in part:
                return prefix + LANE_OWN
            fail(f"unknown lane part {part} in cell name {name}")
        if instance in CORE_UNITS and len(parts) > 2:
            return CORE_UNITS[instance]
        if instance.startswith("u_rst_") and len(parts) > 2:
            return IO_UNIT
        if len(parts) == 2 or "$" in instance:
            return None
        fail(f"unknown core instance {instance} in cell name {name}")
    if parts[0].startswith("g_") and len(parts) > 1:
        return IO_UNIT
    if len(parts) == 1:
        if cell["type"] in IO_TYPES:
            return IO_UNIT
        sources = [s.split(":")[0] for s in cell.get("attributes", {}).get("src", "").split("|")]
        if any(s.startswith("rtl/fpga/") for s in sources):
            return IO_UNIT
        return None
    fail(f"unparsed cell name {name}")


def assign_units(cells):
    units = {}
    pending = []
    for name, cell in cells.items():
        unit = unit_of_name(name, cell)
        if unit is None:
            pending.append(name)
        else:
            units[name] = unit

    # Cells without hierarchy (nextpnr's carry feed cells, and core cells that
    # synthesis named after a net of the top level) take the most common unit
    # among their neighbours. Clock, reset and constant nets are skipped
    # because their fanout says nothing about where a cell belongs.
    net_cells = collections.defaultdict(list)
    for name, cell in cells.items():
        for bits in cell.get("connections", {}).values():
            for bit in bits:
                if isinstance(bit, int):
                    net_cells[bit].append(name)
    while pending:
        found = {}
        for name in pending:
            votes = collections.Counter()
            for bits in cells[name].get("connections", {}).values():
                for bit in bits:
                    if not isinstance(bit, int) or len(net_cells[bit]) > BUSY_NET:
                        continue
                    for other in net_cells[bit]:
                        if other != name and other in units:
                            votes[units[other]] += 1
            if votes:
                best = max(votes.values())
                found[name] = min(u for u, v in votes.items() if v == best)
        if not found:
            fail(f"{len(pending)} cells have no hierarchical name and no named neighbour, "
                 f"for example {sorted(pending)[0]}")
        units.update(found)
        pending = [n for n in pending if n not in found]
    return units


# Placement

def site_of(name, cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    match = re.fullmatch(r"X(\d+)/Y(\d+)/(\S+)", bel or "")
    if not match:
        fail(f"cell {name} is not placed (NEXTPNR_BEL {bel!r})")
    return int(match.group(1)), int(match.group(2)), match.group(3)


def region(points):
    """Bounding box, and the box that trims equal quantiles off each side until SHARE of the cells remain."""
    xs = sorted(p[0] for p in points)
    ys = sorted(p[1] for p in points)
    full = (xs[0], ys[0], xs[-1], ys[-1])
    count = len(points)
    best = (full, count)
    for step in range(1, 101):
        trim = step * 0.0005
        low = int(trim * count)
        high = count - 1 - low
        box = (xs[low], ys[low], xs[high], ys[high])
        inside = sum(1 for x, y in points if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        if inside < SHARE * count:
            break
        best = (box, inside)
    return full, best[0], best[1]


def box_text(box):
    return f"X{box[0]}-{box[2]}, Y{box[1]}-{box[3]}"


# nextpnr log

def log_totals(path, plant):
    if not os.path.isfile(path):
        fail(f"missing nextpnr log: {path}")
    with open(path) as handle:
        text = handle.read()
    if plant == "log-section":
        text = text.replace("Device utilisation:", "Device summary:")
    before = re.search(r"Logic utilisation before packing:\s*\nInfo:\s+Total LUT4s:\s+(\d+)/", text)
    if not before:
        fail(f"{path} has no 'Logic utilisation before packing' section with a Total LUT4s line")
    section = re.search(r"Device utilisation:\s*\n((?:Info:\s+\S+:\s+\d+/\s*\d+\s+\d+%\s*\n)+)", text)
    if not section:
        fail(f"{path} has no 'Device utilisation' section")
    used = {}
    for line in section.group(1).splitlines():
        if not line.strip():
            continue
        match = re.match(r"Info:\s+(\S+):\s+(\d+)/\s*(\d+)", line)
        if not match:
            fail(f"unparsed utilisation line in {path}: {line!r}")
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    for kind in COUNTED_TYPES:
        if kind not in used:
            fail(f"{path}: Device utilisation has no {kind} line")
    globals_used = dict(re.findall(r"routing clock net (\S+) using global (\d+)", text))
    if not globals_used:
        fail(f"{path} has no 'Routing globals' lines")
    return int(before.group(1)), used, globals_used


# Tables

def literal(text):
    return f"``{text}``" if text else ""


def table(title, header, rows):
    data = [header] + [[str(c) for c in row] for row in rows]
    for row in data:
        if not row[0]:
            fail(f"empty first column in table {title}")
    widths = [max(len(r[i]) for r in data) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [f".. table:: {title}", ""]
    out.append("   " + rule)
    out.append("   " + "  ".join(c.ljust(w) for c, w in zip(header, widths)).rstrip())
    out.append("   " + rule)
    for row in data[1:]:
        out.append("   " + "  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    out.append("   " + rule)
    return "\n".join(out) + "\n"


def ranges(numbers):
    numbers = sorted(set(numbers))
    spans = []
    for n in numbers:
        if spans and n == spans[-1][1] + 1:
            spans[-1][1] = n
        else:
            spans.append([n, n])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def short_name(name):
    """The register or net a cell is named after, without the suffixes synthesis appends."""
    return re.split(r"_(?:TRELLIS_FF|LUT4|CCU2C|MULT18X18D|DP16KD|TRELLIS_IO)(?:_|$)|\$CCU2_COMB", name)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pnr_dir", help="folder with routed.json, report.json and nextpnr.log of one seed")
    parser.add_argument("out", help="reStructuredText tables are written here")
    parser.add_argument("--iodb", default=DEFAULT_IODB, help="Trellis I/O database of the device")
    parser.add_argument("--plant", choices=PLANTS, help="spoil the loaded inputs, to see the checks fail")
    args = parser.parse_args()

    design = load_json(os.path.join(args.pnr_dir, "routed.json"), "routed netlist")
    report = load_json(os.path.join(args.pnr_dir, "report.json"), "timing report")
    lut_total, used, globals_used = log_totals(os.path.join(args.pnr_dir, "nextpnr.log"), args.plant)
    iodb = load_json(args.iodb, "Trellis I/O database")

    modules = design.get("modules")
    if not modules:
        fail("routed netlist has no modules section")
    top = next((m for m in modules.values() if m.get("attributes", {}).get("top")), None)
    if top is None or "cells" not in top or "netnames" not in top:
        fail("routed netlist has no top module with cells and nets")
    cells = top["cells"]
    plant(args.plant, cells, report)
    for key in ("critical_paths", "fmax"):
        if key not in report:
            fail(f"timing report has no {key} section (run nextpnr with --report)")

    units = assign_units(cells)
    sites = {name: site_of(name, cell) for name, cell in cells.items()}

    # Counts per unit
    counts = collections.defaultdict(collections.Counter)
    for name, cell in cells.items():
        kind = cell["type"]
        unit = units[name]
        counts[unit][kind] += 1
        if kind == "TRELLIS_COMB" and not name.startswith("$"):
            counts[unit]["LUT4"] += 1
    for unit in counts:
        if unit not in UNIT_ORDER:
            fail(f"unit {unit} has no row in the unit table")

    # Totals against nextpnr
    problems = []
    for kind in COUNTED_TYPES:
        total = sum(c[kind] for c in counts.values())
        if total != used[kind][0]:
            problems.append(f"{kind}: units add up to {total}, nextpnr reports {used[kind][0]}")
    lut_sum = sum(c["LUT4"] for c in counts.values())
    if lut_sum != lut_total:
        problems.append(f"LUT4: units add up to {lut_sum}, nextpnr reports {lut_total} before packing")
    other = collections.Counter(c["type"] for c in cells.values() if c["type"] not in COUNTED_TYPES)
    if other:
        problems.append("cell types not counted: " + ", ".join(f"{k} {v}" for k, v in sorted(other.items())))
    if problems:
        fail("counts do not match the totals: " + "; ".join(problems))

    fabric = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
    points = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] in fabric:
            points[units[name]].append(sites[name][:2])

    out = []

    # Units
    rows = []
    lane_points = collections.defaultdict(list)
    lane_counts = collections.defaultdict(collections.Counter)
    for unit in UNIT_ORDER:
        if unit not in counts or not points[unit]:
            fail(f"unit {unit} has no cells in this design")
        c = counts[unit]
        full, tight, inside = region(points[unit])
        rows.append([unit, c["LUT4"], c["TRELLIS_COMB"], c["TRELLIS_FF"], c["DP16KD"], c["MULT18X18D"],
                     box_text(full), f"{box_text(tight)} ({100.0 * inside / len(points[unit]):.0f} %)"])
        lane = re.match(r"Lane (\d+) ", unit)
        if not lane:
            continue
        lane = lane.group(1)
        lane_points[lane] += points[unit]
        lane_counts[lane].update(c)
        if unit.endswith(LANE_OWN):
            full, tight, inside = region(lane_points[lane])
            c = lane_counts[lane]
            rows.append([f"Lane {lane} total", c["LUT4"], c["TRELLIS_COMB"], c["TRELLIS_FF"], c["DP16KD"],
                         c["MULT18X18D"], box_text(full),
                         f"{box_text(tight)} ({100.0 * inside / len(lane_points[lane]):.0f} %)"])
    rows.append(["Device total", lut_total, used["TRELLIS_COMB"][0], used["TRELLIS_FF"][0],
                 used["DP16KD"][0], used["MULT18X18D"][0], "", ""])
    out.append(table("Units, their counts and regions (tiles)",
                     ["Unit", "LUT4", "COMB", "FF", "EBR", "MULT", "Bounding box", "Box of 90 % of cells"], rows))

    # Block RAM and multiplier sites
    groups = collections.defaultdict(lambda: {"ebr": [], "mult": []})
    bank_sites = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in ("DP16KD", "MULT18X18D"):
            continue
        group = units[name]
        replica = re.match(r"u_core\.u_replica\.copy\[(\d)\]\.", name)
        if replica:
            group = f"Replica store, copy {replica.group(1)}"
        bank = re.match(r"u_core\.u_accum\.banks\[(\d+)\]\.", name)
        if bank:
            group = "Accumulator banks"
            bank_sites.setdefault(int(bank.group(1)), []).append(sites[name])
        groups[group]["ebr" if kind == "DP16KD" else "mult"].append(sites[name])
    rows = []
    order = {g: (UNIT_ORDER.index(g) if g in UNIT_ORDER else UNIT_ORDER.index(g.split(",")[0].replace(" banks", "")), g)
             for g in groups}
    for group in sorted(groups, key=order.get):
        for kind, label in (("ebr", "EBR"), ("mult", "MULT")):
            by_row = collections.defaultdict(list)
            for x, y, _ in groups[group][kind]:
                by_row[y].append(x)
            for y, xs in sorted(by_row.items()):
                rows.append([group, label, f"Y{y}", len(xs), ranges(xs)])
    out.append(table("Block RAM rows and multiplier columns",
                     ["Group", "Site", "Row", "Count", "Columns (X)"], rows))

    if len(bank_sites) != 64 or any(len(s) != 1 for s in bank_sites.values()):
        fail(f"expected one DP16KD in each of 64 accumulator banks, found {len(bank_sites)} banks")
    rows = []
    for first in range(0, 64, 8):
        row = [f"{first}-{first + 7}"]
        for bank in range(first, first + 8):
            x, y, bel = bank_sites[bank][0]
            row.append(f"X{x}/Y{y}/{bel}")
        rows.append(row)
    out.append(table("Accumulator bank sites", ["Banks"] + [f"+{k}" for k in range(8)], rows))

    # Worst path of each clock
    rows = []
    for clock, figures in sorted(report["fmax"].items()):
        period = 1000.0 / figures["constraint"]
        path = next((p for p in report["critical_paths"]
                     if p.get("from") == f"posedge {clock}" and p.get("to") == f"posedge {clock}"), None)
        if path is None or not path.get("path"):
            fail(f"timing report has no critical path for {clock}")
        steps = path["path"]
        delay = sum(s["delay"] for s in steps)
        routing = sum(s["delay"] for s in steps if s["type"] == "routing")
        start, end = steps[0]["from"], steps[-1]["to"]
        for cell in (start["cell"], end["cell"]):
            if cell not in units:
                fail(f"critical path cell {cell} is not in the routed netlist")
        span = abs(start["loc"][0] - end["loc"][0]) + abs(start["loc"][1] - end["loc"][1])
        name = next(k for k, v in CLOCK_NETS.items() if v == clock) if clock in CLOCK_NETS.values() else clock
        rows.append([name, f"{period:.2f}", f"{delay:.2f}", f"{period - delay:.2f}", f"{routing:.2f}",
                     literal(short_name(start["cell"])), units[start["cell"]],
                     f"X{start['loc'][0]}/Y{start['loc'][1]}",
                     literal(short_name(end["cell"])), units[end["cell"]],
                     f"X{end['loc'][0]}/Y{end['loc'][1]}", span])
    out.append(table("Worst path of each clock",
                     ["Clock", "Period ns", "Delay ns", "Slack ns", "Routing ns", "Start", "Start unit",
                      "Start tile", "End", "End unit", "End tile", "Tiles apart"], rows))

    # Banks and pins
    pio = {(m["col"], m["row"], m["pio"]): m for m in iodb.get("pio_metadata", [])}
    package = iodb.get("packages", {}).get(PACKAGE)
    if not pio or not package:
        fail(f"{args.iodb} has no pio_metadata or no {PACKAGE} package")
    bonded = collections.Counter(pio[(l["col"], l["row"], l["pio"])]["bank"] for l in package.values()
                                 if (l["col"], l["row"], l["pio"]) in pio)
    width = max(x for x, _, _ in sites.values())
    height = max(y for _, y, _ in sites.values())
    columns = max(m["col"] for m in pio.values())
    rows_max = max(m["row"] for m in pio.values())
    banks = collections.defaultdict(list)
    pads = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_IO":
            continue
        x, y, bel = sites[name]
        meta = pio.get((x, y, bel[-1]))
        pin = cell["attributes"].get("LOC")
        if meta is None or not pin:
            fail(f"I/O cell {name} at X{x}/Y{y}/{bel} has no pin or bank")
        if y == 0:
            side = "top"
        elif x == 0:
            side = "left"
        elif x == columns:
            side = "right"
        elif y == rows_max:
            side = "bottom"
        else:
            fail(f"I/O cell {name} at X{x}/Y{y} is on no side")
        port = re.sub(r"^g_|\.u_pad$|\$tr_io$", "", name)
        port = "spi_miso" if port == "u_miso" else port
        banks[(meta["bank"], side)].append(port)
        pads[port] = (pin, x, y, meta)
    rows = []
    for (bank, side), ports in sorted(banks.items()):
        groups_by_port = collections.defaultdict(list)
        for port in ports:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
            if match:
                groups_by_port[match.group(1)].append(int(match.group(2)))
            else:
                groups_by_port[port] = []
        text = ", ".join(f"{p}[{ranges(b)}]" if b else p for p, b in sorted(groups_by_port.items()))
        rows.append([bank, side, len(ports), bonded[bank], text])
    out.append(table("Banks and the ports placed in them",
                     ["Bank", "Side", "Used", "Bonded", "Ports"], rows))

    # Clocks
    net_of_bit = {}
    for net, info in top["netnames"].items():
        for bit in info.get("bits", []):
            if isinstance(bit, int):
                net_of_bit.setdefault(bit, net)
    loads = collections.Counter()
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            if cell.get("port_directions", {}).get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        loads[net_of_bit.get(bit)] += 1
    pll = [n for n, c in cells.items() if c["type"] == "EHXPLLL"]
    if len(pll) != 1:
        fail(f"expected one EHXPLLL, found {len(pll)}")
    pll_cell = cells[pll[0]]
    pll_out = {}
    for port, bits in pll_cell["connections"].items():
        if port.startswith("CLKO") and bits and isinstance(bits[0], int):
            pll_out[net_of_bit[bits[0]]] = port
    pll_in = net_of_bit[pll_cell["connections"]["CLKI"][0]]
    rows = []
    for name, cell in sorted(cells.items()):
        if cell["type"] != "DCCA":
            continue
        source = net_of_bit[cell["connections"]["CLKI"][0]]
        glbnet = net_of_bit[cell["connections"]["CLKO"][0]]
        clock = source.replace("$TRELLIS_IO_IN", "")
        if clock in pll_out:
            origin = f"PLL {pll_out[clock]}"
        elif clock in pads:
            pin, x, y, meta = pads[clock]
            origin = f"pin {pin} (X{x}/Y{y}, {meta.get('function') or 'general'})"
        else:
            fail(f"clock {clock} comes from neither the PLL nor a pin")
        if glbnet not in globals_used:
            fail(f"the log does not say which global carries {glbnet}")
        x, y, bel = sites[name]
        rows.append([clock, origin, f"X{x}/Y{y}/{bel}", literal(glbnet), globals_used[glbnet], loads[glbnet]])
    if not rows:
        fail("no global clock buffer (DCCA) in the design")
    osc = pll_in.replace("$TRELLIS_IO_IN", "")
    if osc not in pads:
        fail(f"PLL input {osc} is not a pin")
    pin, x, y, meta = pads[osc]
    x_pll, y_pll, bel_pll = sites[pll[0]]
    rows.append([osc, f"pin {pin} (X{x}/Y{y}, {meta.get('function') or 'general'})",
                 f"PLL {bel_pll} at X{x_pll}/Y{y_pll}", "-", "-", "1"])
    out.append(table("Clock inputs, PLL and global buffers",
                     ["Clock", "Source", "Buffer site", "Global net", "Global", "Loads"], rows))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))

    print(f"floorplan: {len(cells)} cells in {len(counts)} units, placed up to X{width}/Y{height}")
    print(f"floorplan: LUT4 {lut_sum} (nextpnr {lut_total}), TRELLIS_COMB {used['TRELLIS_COMB'][0]}, "
          f"TRELLIS_FF {used['TRELLIS_FF'][0]}, DP16KD {used['DP16KD'][0]}, "
          f"MULT18X18D {used['MULT18X18D'][0]}: totals match")
    print(f"floorplan: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except FloorplanError as error:
        sys.exit(f"floorplan: error: {error}")
