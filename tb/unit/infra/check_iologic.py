#!/usr/bin/env python3
"""Check that every pin of acq_top has exactly the I/O cell registers of the pin plan."""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "flow"))
import gen_pins  # noqa: E402

# IOLOGIC modes that hold single-rate registers or the ODDR, and nothing else
MODES = ("IREG_OREG", "IDDRX1_ODDRX1")


def fail(message):
    sys.exit("check_iologic: error: " + message)


def registers(cell, pad, label):
    """The plan's register names for one packed IOLOGIC cell."""
    parameters = cell.get("parameters", {})
    mode = parameters.get("MODE")
    if mode not in MODES:
        fail(f"{label}: I/O cell mode {mode!r} unreadable")
    found = set()
    if mode == "IDDRX1_ODDRX1":
        if pad.get("parameters", {}).get("DATAMUX_ODDR") != "IOLDO":
            fail(f"{label}: DDR mode without the ODDR on the pad")
        found.add("oddr")
    if parameters.get("FF.INREGMODE") == "FF":
        clock = parameters.get("CLKIMUX", "").strip()
        if clock not in ("CLK", "INV"):
            fail(f"{label}: input register clock {clock!r} unreadable")
        found.add("input falling" if clock == "INV" else "input")
    if parameters.get("OUTREG.OUTREGMODE") == "FF":
        found.add("output")
    if parameters.get("TSREG.OUTREGMODE") == "FF":
        found.add("tristate")
    if not found:
        fail(f"{label}: I/O cell {mode} with no register")
    return tuple(sorted(found))


def main():
    if len(sys.argv) != 2:
        fail("usage: check_iologic.py PACKED_JSON")
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    modules = list(design.get("modules", {}).values())
    if len(modules) != 1:
        fail("expected one flattened module")
    cells = modules[0]["cells"]

    names = {}
    for name, net in modules[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name if len(net["bits"]) == 1
                                 else f"{name}[{net['bits'].index(bit)}]")

    leftover = [n for n, c in cells.items()
                if c["type"] == "TRELLIS_FF" and "syn_useioff" in c.get("attributes", {})]
    if leftover:
        fail(f"{len(leftover)} I/O registers left in the fabric: {leftover[:8]}")
    unpacked = [n for n, c in cells.items() if re.fullmatch(r"[IO](DDR|FS1P3).*", c["type"])]
    if unpacked:
        fail(f"{len(unpacked)} I/O primitives not packed: {unpacked[:8]}")

    # I/O cell registers by site: X/Y/IOLOGICA and X/Y/SIOLOGICA sit beside X/Y/PIOA
    logic = {}
    for cname, cell in cells.items():
        if cell["type"] in ("IOLOGIC", "SIOLOGIC"):
            bel = cell.get("attributes", {}).get("BEL", "")
            match = re.fullmatch(r"(X\d+/Y\d+)/S?IOLOGIC([A-D])", bel)
            if not match:
                fail(f"{cname}: I/O cell site {bel!r} unreadable")
            logic[f"{match.group(1)}/PIO{match.group(2)}"] = cell

    plan = gen_pins.bit_registers()

    found = {}
    for pad in (c for c in cells.values() if c["type"] == "TRELLIS_IO"):
        pad_bits = [b for b in pad["connections"].get("B", []) if isinstance(b, int)]
        if not pad_bits:
            fail("I/O cell without a pad net")
        label = names.get(pad_bits[0], "?")
        bel = pad.get("attributes", {}).get("BEL")
        if bel is None:
            fail(f"{label}: pad has no site")
        cell = logic.pop(bel, None)
        found[label] = registers(cell, pad, label) if cell else ()
    if logic:
        fail(f"I/O cells with registers beside no used pad: {sorted(logic)[:8]}")

    # an input that acq_core leaves unread may keep its register where a design reads it
    problems = []
    kept = []
    for label in sorted(set(plan) | set(found)):
        if label not in found:
            problems.append(f"{label}: no I/O cell in the packed design")
            continue
        if label not in plan:
            problems.append(f"{label}: not in the pin plan")
            continue
        wanted, unread = plan[label]
        if unread and found[label] == tuple(sorted(wanted + (unread,))):
            kept.append(label)
        elif found[label] != wanted:
            problems.append(f"{label}: {', '.join(found[label]) or 'no register'}, "
                            f"the plan has {', '.join(wanted) or 'none'}")
    for line in problems[:20]:
        print("check_iologic: FAIL: " + line)
    if problems:
        fail(f"{len(problems)} pins differ from the plan's I/O cell registers")

    registered = sum(1 for kinds in found.values() if kinds)
    print(f"check_iologic: {registered} pins registered in their I/O cells as planned, "
          f"{len(found)} pins in all")
    if kept:
        print(f"check_iologic: read here, input register kept: {' '.join(kept)}")


if __name__ == "__main__":
    main()
