#!/usr/bin/env python3
"""Check the packed design's I/O cells against the pin plan and the interface's port table."""
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_pins  # noqa: E402

VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8"}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}
DIRECTION = {"in": "INPUT", "out": "OUTPUT", "inout": "BIDIR"}

# Sides fixed by the requirements
SIDE_OF = [(re.compile(r"^adc_"), "left"), (re.compile(r"^sram_"), "right"),
           (re.compile(r"^(usb_|spi_)"), "top")]

# Other I/O buffer settings that nextpnr takes from the LPF, none of them planned
UNPLANNED = ("OPENDRAIN", "TERMINATION", "DIFFRESISTOR", "CLAMP", "HYSTERESIS", "DIFFDRIVE", "VREF")


def interface_ports(path):
    """Port name to (width, direction, standard) from the top-level ports table."""
    with open(path) as f:
        text = f.read()
    section = text.split("Top-level ports", 1)
    if len(section) != 2:
        raise ValueError("no Top-level ports section in " + path)
    ports = {}
    for line in section[1].splitlines():
        fields = line.split()
        if len(fields) >= 4 and re.fullmatch(r"[a-z_0-9]+", fields[0]) and fields[1].isdigit():
            if fields[3] in VCCIO and fields[2] in DIRECTION:
                ports[fields[0]] = (int(fields[1]), fields[2], fields[3])
            else:
                raise ValueError(f"unreadable row in the ports table: {line.strip()}")
        if ports and line.startswith("The pin and bank plan"):
            break
    if not ports:
        raise ValueError("top-level ports table unreadable in " + path)
    return ports


def planned_buffer(values):
    drive = values["drive"]
    return {"IO_TYPE": values["standard"], "DRIVE": None if drive is None else str(drive),
            "SLEWRATE": values["slew"], "PULLMODE": values["pull"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--iodb", default=os.environ.get("ACQ_IODB", gen_pins.DEFAULT_IODB))
    args = parser.parse_args()

    try:
        interface = interface_ports(args.interface)
        with open(args.packed) as f:
            design = json.load(f)
        with open(args.iodb) as f:
            iodb = json.load(f)
    except (OSError, ValueError) as error:
        print(f"check_io: FAIL: {error}")
        return 1

    # the plan, from the generator itself
    failures = []
    plan = gen_pins.settings()
    placed, _ = gen_pins.place(args.iodb)
    planned_pin = {name: pin["pin"] for _, name, pin, _, _ in placed}
    for port in sorted(set(plan) | set(interface)):
        if port not in plan or port not in interface:
            failures.append(f"{port}: in {'the interface' if port in interface else 'the plan'} only")
            continue
        width, direction, standard = interface[port]
        ours = (plan[port]["width"], plan[port]["direction"], plan[port]["standard"])
        if ours != (width, direction, standard):
            failures.append(f"{port}: plan has {ours}, interface {(width, direction, standard)}")

    tops = [m for m in design.get("modules", {}).values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("check_io: FAIL: no single top module in the packed design")
        return 1
    top = tops[0]
    bit_port = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
            bit_port[bit] = (name, label)

    pins = iodb["packages"][gen_pins.PACKAGE]
    banks = {(m["col"], m["row"], m["pio"]): m["bank"] for m in iodb["pio_metadata"]}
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
        if port not in plan:
            failures.append(f"{label}: not in the pin plan")
            continue
        attributes = cell.get("attributes", {})
        site = attributes.get("LOC")

        # buffer settings, an absent one only where the plan has none
        for key, wanted in planned_buffer(plan[port]).items():
            have = attributes.get(key)
            if wanted is None and have is not None:
                failures.append(f"{label}: {key}={have}, the plan has none")
            elif wanted is not None and have is None:
                failures.append(f"{label}: no {key} attribute, the plan has {wanted}")
            elif have != wanted:
                failures.append(f"{label}: {key}={have}, the plan has {wanted}")
        for key in UNPLANNED:
            if key in attributes:
                failures.append(f"{label}: {key}={attributes[key]} is not in the plan")
        direction = cell.get("parameters", {}).get("DIR")
        if direction != DIRECTION[plan[port]["direction"]]:
            failures.append(f"{label}: DIR {direction}, the plan has {plan[port]['direction']}")

        # pin, bank and side
        if site != planned_pin.get(label):
            failures.append(f"{label}: on {site}, the plan has {planned_pin.get(label)}")
        if site not in pins:
            failures.append(f"{label}: no package pin ({site})")
            continue
        pin = pins[site]
        bank = banks.get((pin["col"], pin["row"], pin["pio"]))
        if bank is None:
            failures.append(f"{label}: pin {site} has no bank")
            continue
        bank_vccio.setdefault(bank, set()).add(VCCIO.get(attributes.get("IO_TYPE"), "?"))
        for pattern, side in SIDE_OF:
            if pattern.search(port) and BANK_SIDE.get(bank) != side:
                failures.append(f"{label}: pin {site} in bank {bank}, not on the {side} side")

    for port, values in plan.items():
        for label in gen_pins.bit_names(port, values["width"]):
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
    print(f"check_io: {len(seen)} pins match the plan's pin, direction, standard, drive, slew and pull "
          f"and the interface's ports ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
