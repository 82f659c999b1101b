#!/usr/bin/env python3
"""Check that every registered pin of acq_top has its register in the I/O cell."""

import json
import re
import sys

# pins registered in their I/O cells (regular expressions on the port bit)
REGISTERED = [
    r"sram_clk", r"sram_a\[\d+\]", r"sram_dq\[\d+\]", r"sram_ce_n", r"sram_we_n",
    r"sram_adv", r"sram_oe_n", r"sram_bw_n\[\d+\]",
    r"adc_i\[\d+\]", r"adc_q\[\d+\]", r"adc_ovr\[\d+\]",
    r"usb_d\[\d+\]", r"usb_be\[\d+\]", r"usb_txe_n", r"usb_wr_n",
]
EXPECTED_PINS = 1 + 19 + 36 + 4 + 4 + 18 + 18 + 2


def fail(message):
    sys.exit("check_iologic: error: " + message)


def main():
    if len(sys.argv) != 2:
        fail("usage: check_iologic.py PACKED_JSON")
    try:
        with open(sys.argv[1]) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    modules = list(design["modules"].values())
    if len(modules) != 1:
        fail("expected one flattened module")
    cells = modules[0]["cells"]

    names = {}
    for name, net in modules[0]["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, name if len(net["bits"]) == 1
                                 else f"{name}[{net['bits'].index(bit)}]")
    users = {}
    for cname, cell in cells.items():
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    users.setdefault(bit, []).append((cname, cell["type"], pin))

    leftover = [n for n, c in cells.items()
                if c["type"] == "TRELLIS_FF" and "syn_useioff" in c.get("attributes", {})]
    if leftover:
        fail(f"{len(leftover)} I/O registers left in the fabric: {leftover[:8]}")
    if any(c["type"] == "ODDRX1F" for c in cells.values()):
        fail("ODDRX1F not packed")

    registered = 0
    unused = []
    pads = [c for c in cells.values() if c["type"] == "TRELLIS_IO"]
    for pad in pads:
        pad_bits = [b for b in pad["connections"].get("B", []) if isinstance(b, int)]
        if not pad_bits:
            fail("I/O cell without a pad net")
        port = names.get(pad_bits[0], "?")
        inner = [b for pin, bits in pad["connections"].items() if pin != "B" for b in bits
                 if isinstance(b, int)]
        in_iologic = any(t in ("IOLOGIC", "SIOLOGIC")
                         for b in inner for _, t, _ in users.get(b, []))
        wanted = any(re.fullmatch(p, port) for p in REGISTERED)
        # an input that nothing reads loses its register in synthesis
        idle = (pad.get("parameters", {}).get("DIR") == "INPUT"
                and all(len(users.get(b, [])) <= 1 for b in inner))
        if wanted and not in_iologic:
            if not idle:
                fail(f"{port} is not registered in its I/O cell")
            unused.append(port)
        registered += wanted and in_iologic

    if registered + len(unused) != EXPECTED_PINS:
        fail(f"{registered} registered and {len(unused)} unused pins, expected {EXPECTED_PINS}")
    print(f"check_iologic: {registered} pins registered in their I/O cells, "
          f"{len(pads)} pins in all")
    if unused:
        print(f"check_iologic: not read by the design, no register: {' '.join(sorted(unused))}")


if __name__ == "__main__":
    main()
