#!/usr/bin/env python3
"""Check the packed design's I/O cells against the interface's port table and the bank plan."""
import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8"}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
# Sides fixed by the requirements
SIDE_OF = [(re.compile(r"^adc_"), "left"), (re.compile(r"^sram_"), "right"),
           (re.compile(r"^(usb_|spi_)"), "top")]


def interface_ports(path):
    """Port name to (width, standard) from the top-level ports table."""
    with open(path) as f:
        text = f.read()
    section = text.split("Top-level ports", 1)
    if len(section) != 2:
        raise ValueError("no Top-level ports section in " + path)
    ports = {}
    for line in section[1].splitlines():
        fields = line.split()
        if len(fields) >= 4 and re.fullmatch(r"[a-z_0-9]+", fields[0]) and fields[1].isdigit():
            if fields[3] in VCCIO:
                ports[fields[0]] = (int(fields[1]), fields[3])
        if ports and line.startswith("The pin and bank plan"):
            break
    if not ports:
        raise ValueError("top-level ports table unreadable in " + path)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--iodb", default=os.environ.get("ACQ_IODB", DEFAULT_IODB))
    parser.add_argument("--package", default="CABGA756")
    args = parser.parse_args()

    try:
        expected = interface_ports(args.interface)
        with open(args.packed) as f:
            design = json.load(f)
        with open(args.iodb) as f:
            iodb = json.load(f)
    except (OSError, ValueError) as error:
        print(f"check_io: FAIL: {error}")
        return 1

    tops = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("check_io: FAIL: no single top module in the packed design")
        return 1
    top = tops[0]
    bit_port = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            bit_port[bit] = (name, label)

    pins = iodb["packages"][args.package]
    banks = {(m["col"], m["row"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
    failures = []
    seen = {}
    bank_vccio = {}
    for cell_name, cell in top["cells"].items():
        if cell["type"] != "TRELLIS_IO":
            continue
        pad = cell["connections"].get("B", [])
        if len(pad) != 1 or pad[0] not in bit_port:
            failures.append(f"{cell_name}: pad not on a top-level port")
            continue
        port, label = bit_port[pad[0]]
        seen[label] = seen.get(label, 0) + 1
        io_type = cell["attributes"].get("IO_TYPE")
        site = cell["attributes"].get("LOC")
        if port not in expected:
            failures.append(f"{label}: not in the interface's port table")
            continue
        if io_type != expected[port][1]:
            failures.append(f"{label}: {io_type}, interface says {expected[port][1]}")
        if site not in pins:
            failures.append(f"{label}: no package pin ({site})")
            continue
        pin = pins[site]
        bank = banks.get((pin["col"], pin["row"], pin["pio"]))
        if bank is None:
            failures.append(f"{label}: pin {site} has no bank")
            continue
        bank_vccio.setdefault(bank, set()).add(VCCIO.get(io_type, "?"))
        for pattern, side in SIDE_OF:
            if pattern.search(port) and BANK_SIDE.get(bank) != side:
                failures.append(f"{label}: pin {site} in bank {bank}, not on the {side} side")

    for port, (width, _) in expected.items():
        labels = [port] if width == 1 else [f"{port}[{i}]" for i in range(width)]
        for label in labels:
            if seen.get(label) != 1:
                failures.append(f"{label}: {seen.get(label, 0)} I/O cells")
    for bank, voltages in sorted(bank_vccio.items()):
        if len(voltages) != 1:
            failures.append(f"bank {bank}: mixed VCCIO {sorted(voltages)}")

    if failures:
        for line in failures[:20]:
            print("check_io: FAIL: " + line)
        print(f"check_io: FAIL: {len(failures)} problems")
        return 1
    summary = ", ".join(f"bank {b} {v.pop()} V" for b, v in sorted(bank_vccio.items()))
    print(f"check_io: {len(seen)} pins match the interface's standards and sides ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
