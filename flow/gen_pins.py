#!/usr/bin/env python3
"""Pin and bank plan for acq_top: writes the LPF and doc/pins.rst."""

import argparse
import json
import os
import sys
from collections import Counter, defaultdict

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 7: "1.8"}
BANK_SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 6: "left", 7: "left"}

# port, width, banks in order of preference, I/O standard, clock kind, group,
# direction, drive (mA), slew, pull, registers in the I/O cell
PLAN = [
    ("osc_clk",      1,  [0],    "LVCMOS33", "pll",  "clock and reset", "in",    None, None,   "NONE", ()),
    ("rst_n_pin",    1,  [0],    "LVCMOS33", None,   "clock and reset", "in",    None, None,   "UP",   ()),
    ("spi_sck",      1,  [0],    "LVCMOS33", None,   "SPI",  "in",    None, None,   "DOWN", ()),
    ("spi_cs_n",     1,  [0],    "LVCMOS33", None,   "SPI",  "in",    None, None,   "UP",   ()),
    ("spi_mosi",     1,  [0],    "LVCMOS33", None,   "SPI",  "in",    None, None,   "DOWN", ()),
    ("spi_miso",     1,  [0],    "LVCMOS33", None,   "SPI",  "out",   4,    "SLOW", "NONE", ()),
    ("irq_n",        1,  [0],    "LVCMOS33", None,   "SPI",  "out",   4,    "SLOW", "NONE", ()),
    ("usb_clk",      1,  [1],    "LVCMOS33", "pclk", "USB",  "in",    None, None,   "NONE", ()),
    ("usb_d",        16, [1],    "LVCMOS33", None,   "USB",  "inout", 8,    "FAST", "NONE", ("output", "tristate")),
    ("usb_be",       2,  [1],    "LVCMOS33", None,   "USB",  "inout", 8,    "FAST", "NONE", ("output", "tristate")),
    ("usb_txe_n",    1,  [1],    "LVCMOS33", None,   "USB",  "in",    None, None,   "UP",   ("input falling",)),
    ("usb_rxf_n",    1,  [1],    "LVCMOS33", None,   "USB",  "in",    None, None,   "UP",   ("input falling",)),
    ("usb_wr_n",     1,  [1],    "LVCMOS33", None,   "USB",  "out",   8,    "FAST", "NONE", ("output",)),
    ("usb_rd_n",     1,  [1],    "LVCMOS33", None,   "USB",  "out",   4,    "SLOW", "NONE", ()),
    ("usb_oe_n",     1,  [1],    "LVCMOS33", None,   "USB",  "out",   4,    "SLOW", "NONE", ()),
    ("usb_rst_n",    1,  [1],    "LVCMOS33", None,   "USB",  "out",   4,    "SLOW", "NONE", ()),
    ("usb_wakeup_n", 1,  [1],    "LVCMOS33", None,   "USB",  "out",   4,    "SLOW", "NONE", ()),
    ("adc_clk",      1,  [7],    "LVCMOS18", "pclk", "ADC",  "in",    None, None,   "DOWN", ()),
    ("adc_i",        8,  [7],    "LVCMOS18", None,   "ADC",  "in",    None, None,   "NONE", ("input",)),
    ("adc_q",        8,  [7],    "LVCMOS18", None,   "ADC",  "in",    None, None,   "NONE", ("input",)),
    ("adc_ovr",      2,  [7],    "LVCMOS18", None,   "ADC",  "in",    None, None,   "NONE", ("input",)),
    ("sram_dq",      36, [3, 2], "LVCMOS25", None,   "SRAM", "inout", None, "FAST", "NONE", ("input", "output", "tristate")),
    ("sram_clk",     1,  [2],    "LVCMOS25", None,   "SRAM", "out",   None, "FAST", "NONE", ("oddr",)),
    ("sram_a",       19, [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "FAST", "NONE", ("output",)),
    ("sram_ce_n",    1,  [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "FAST", "NONE", ("output",)),
    ("sram_we_n",    1,  [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "FAST", "NONE", ("output",)),
    ("sram_adv",     1,  [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "FAST", "NONE", ("output",)),
    ("sram_oe_n",    1,  [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "FAST", "NONE", ("output",)),
    ("sram_bw_n",    4,  [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "FAST", "NONE", ("output",)),
    ("sram_cen_n",   1,  [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "SLOW", "NONE", ()),
    ("sram_zz",      1,  [2, 3], "LVCMOS25", None,   "SRAM", "out",   None, "SLOW", "NONE", ()),
]

# Values that nextpnr and the Trellis database accept. DRIVE reaches the
# bitstream on 3.3 V pins only, and nextpnr drops it with a warning elsewhere.
DIRECTIONS = ("in", "out", "inout")
DRIVES = (4, 8, 12, 16)
DRIVE_STANDARDS = ("LVCMOS33",)
SLEWS = ("FAST", "SLOW")
PULLS = ("UP", "DOWN", "NONE")
REGISTERS = {"in": ("input", "input falling"), "out": ("output", "tristate", "oddr"),
             "inout": ("input", "input falling", "output", "tristate")}
# Input bits that acq_core never reads (RXF#, and the overrange and zero bits
# 35:32 of the snapshot word), so synthesis removes their input registers.
UNREAD = {"usb_rxf_n": [0], "sram_dq": [32, 33, 34, 35]}

REGISTER_TEXT = {"input": "input", "input falling": "input, falling edge", "output": "output",
                 "tristate": "tristate", "oddr": "ODDR"}

FREQUENCIES = [
    ("PORT", "osc_clk", "24.576"),
    ("NET", "clk_core", "49.152"),
    ("NET", "clk_sram", "98.304"),
    ("NET", "clk_fwd", "98.304"),
    ("PORT", "adc_clk", "8.192"),
    ("PORT", "usb_clk", "66.67"),
]


def fail(message):
    sys.exit("gen_pins: error: " + message)


def load_pins(path):
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read package database {path}: {error}")
    sites = {(m["col"], m["row"], m["pio"]): m for m in database["pio_metadata"]}
    pins = []
    for name, loc in database["packages"][PACKAGE].items():
        meta = sites.get((loc["col"], loc["row"], loc["pio"]))
        if meta is None:
            continue
        pins.append({
            "pin": name,
            "bank": meta["bank"],
            "row": loc["row"],
            "col": loc["col"],
            "pio": loc["pio"],
            "function": meta.get("function", ""),
        })
    return pins


def clock_capable(pin, kind):
    function = pin["function"]
    if kind == "pll":
        return "GPLL" in function and function.endswith("T_IN")
    return function.startswith("PCLKT")


def settings(plan=PLAN):
    """Port name to its electrical settings and I/O cell registers."""
    return {row[0]: {"width": row[1], "standard": row[3], "direction": row[6], "drive": row[7],
                     "slew": row[8], "pull": row[9], "registers": tuple(sorted(row[10]))}
            for row in plan}


def bit_names(port, width):
    return [f"{port}[{bit}]" for bit in range(width)] if width > 1 else [port]


def bit_registers(plan=PLAN):
    """Each port bit's I/O cell registers in the packed design, and the input
    register it keeps where a design does read the bit (None if there is none)."""
    result = {}
    for port, values in settings(plan).items():
        for bit, name in enumerate(bit_names(port, values["width"])):
            registers = values["registers"]
            kept = None
            if bit in UNREAD.get(port, []):
                kept = next((r for r in registers if r.startswith("input")), None)
                registers = tuple(r for r in registers if r != kept)
            result[name] = (registers, kept)
    return result


def assign(pins, plan):
    by_bank = defaultdict(list)
    for pin in pins:
        by_bank[pin["bank"]].append(pin)
    for bank in by_bank.values():
        bank.sort(key=lambda p: (p["row"], p["col"], p["pio"]))

    used = set()
    placed = []

    # clocks first, each on its own kind of pin in its bank
    for port, width, banks, standard, kind, group, *_ in plan:
        if kind is None:
            continue
        choices = [p for b in banks for p in by_bank[b]
                   if clock_capable(p, kind) and p["pin"] not in used]
        if not choices:
            fail(f"no free clock-capable pin for {port} in banks {banks}")
        used.add(choices[0]["pin"])
        placed.append((port, port, choices[0], standard, group))

    # then every other bit, keeping clock-capable pins free where possible
    for port, width, banks, standard, kind, group, *_ in plan:
        if kind is not None:
            continue
        for name in bit_names(port, width):
            free = [p for b in banks for p in by_bank[b] if p["pin"] not in used]
            plain = [p for p in free if not p["function"]]
            choice = (plain or free or [None])[0]
            if choice is None:
                fail(f"bank {banks} over-full at {name}")
            used.add(choice["pin"])
            placed.append((port, name, choice, standard, group))
    order = {port: index for index, (port, *_) in enumerate(plan)}
    placed.sort(key=lambda p: (order[p[0]], int(p[1].split("[")[-1].rstrip("]"))
                               if "[" in p[1] else 0))
    return placed, by_bank


def verify_settings(plan):
    for port, values in settings(plan).items():
        direction, drive, slew = values["direction"], values["drive"], values["slew"]
        if direction not in DIRECTIONS:
            fail(f"{port}: direction {direction!r}")
        if values["pull"] not in PULLS:
            fail(f"{port}: PULLMODE {values['pull']!r}, not one of {', '.join(PULLS)}")
        if direction == "in" and (drive is not None or slew is not None):
            fail(f"{port}: an input has no drive or slew")
        if direction != "in" and slew not in SLEWS:
            fail(f"{port}: SLEWRATE {slew!r}, not one of {', '.join(SLEWS)}")
        if direction != "in" and values["standard"] in DRIVE_STANDARDS and drive not in DRIVES:
            fail(f"{port}: DRIVE {drive!r}, not one of {', '.join(map(str, DRIVES))}")
        if values["standard"] not in DRIVE_STANDARDS and drive is not None:
            fail(f"{port}: DRIVE on a {values['standard']} pin does not reach the bitstream")
        wrong = [r for r in values["registers"] if r not in REGISTERS[direction]]
        if wrong or ("oddr" in values["registers"] and "output" in values["registers"]):
            fail(f"{port}: registers {', '.join(values['registers'])} on an {direction} pin")
    for port, bits in UNREAD.items():
        values = settings(plan).get(port)
        if values is None or max(bits) >= values["width"]:
            fail(f"unread input {port} {bits} is not in the plan")
        if not any(r.startswith("input") for r in values["registers"]):
            fail(f"unread input {port} has no input register in the RTL")
    for port, width, banks, standard, kind, *_ in plan:
        if kind is not None and (width != 1 or settings(plan)[port]["direction"] != "in"):
            fail(f"clock {port} must be a one-bit input")


def verify(placed, by_bank, plan):
    pins = Counter(p[2]["pin"] for p in placed)
    for pin, count in pins.items():
        if count > 1:
            fail(f"pin {pin} used {count} times")
    per_bank = Counter(p[2]["bank"] for p in placed)
    for bank, count in per_bank.items():
        if count > len(by_bank[bank]):
            fail(f"bank {bank} over-full: {count} of {len(by_bank[bank])} pins")
        if bank not in BANK_VCCIO:
            fail(f"bank {bank} has no VCCIO in the plan")
    kinds = {port: kind for port, _, _, _, kind, *_ in plan}
    for port, name, pin, standard, group in placed:
        if kinds[port] and not clock_capable(pin, kinds[port]):
            fail(f"clock {name} on {pin['pin']}, which is not clock-capable")
        volts = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8"}[standard]
        if volts != BANK_VCCIO[pin["bank"]]:
            fail(f"{name} is {standard} in bank {pin['bank']} at {BANK_VCCIO[pin['bank']]} V")
    expected = sum(width for _, width, *_ in plan)
    if len(placed) != expected:
        fail(f"{len(placed)} pins placed for {expected} port bits")
    verify_settings(plan)


def place(iodb, plan=PLAN):
    """Every port bit with its pin, checked; the pack checks use this too."""
    placed, by_bank = assign(load_pins(iodb), plan)
    verify(placed, by_bank, plan)
    return placed, by_bank


def write_lpf(path, placed):
    lines = [
        "# Generated by flow/gen_pins.py from the Trellis package database; do not edit.",
        "BLOCK RESETPATHS;",
        "BLOCK ASYNCPATHS;",
        "",
        "# clocks",
    ]
    for kind, name, mhz in FREQUENCIES:
        lines.append(f'FREQUENCY {kind} "{name}" {mhz} MHZ;')
    values = settings()
    group = None
    for port, name, pin, standard, grp in placed:
        if grp != group:
            lines += ["", f"# {grp}"]
            group = grp
        port_values = values[port]
        buffer = [f"IO_TYPE={standard}"]
        if port_values["drive"] is not None:
            buffer.append(f"DRIVE={port_values['drive']}")
        if port_values["slew"] is not None:
            buffer.append(f"SLEWRATE={port_values['slew']}")
        buffer.append(f"PULLMODE={port_values['pull']}")
        lines.append(f'LOCATE COMP "{name}" SITE "{pin["pin"]}";')
        lines.append(f'IOBUF PORT "{name}" {" ".join(buffer)};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def drive_text(values):
    if values["direction"] == "in":
        return ""
    return f"{values['drive']} mA" if values["drive"] is not None else "default"


def register_text(registers):
    return ", ".join(REGISTER_TEXT[r] for r in registers) or "none"


def write_rst(path, placed, by_bank):
    values = settings()
    per_bit = bit_registers()
    rows = [("Port", "Pin", "Bank", "Side", "VCCIO", "Special function", "Dir", "Drive", "Slew",
             "Pull", "I/O register")]
    for port, name, pin, standard, group in placed:
        port_values = values[port]
        rows.append((name, pin["pin"], str(pin["bank"]), BANK_SIDE[pin["bank"]],
                     BANK_VCCIO[pin["bank"]] + " V", pin["function"] or "", port_values["direction"],
                     drive_text(port_values), (port_values["slew"] or "").lower(),
                     port_values["pull"].lower(), register_text(per_bit[name][0])))
    per_bank = Counter(p[2]["bank"] for p in placed)
    banks = [("Bank", "Side", "VCCIO", "Used", "Bonded pins")]
    for bank in sorted(per_bank):
        banks.append((str(bank), BANK_SIDE[bank], BANK_VCCIO[bank] + " V",
                      str(per_bank[bank]), str(len(by_bank[bank]))))
    registered = sum(1 for registers, _ in per_bit.values() if registers)

    def table(data):
        widths = [max(len(r[i]) for r in data) for i in range(len(data[0]))]
        rule = "  ".join("=" * w for w in widths)
        out = [rule, "  ".join(c.ljust(w) for c, w in zip(data[0], widths)).rstrip(), rule]
        for r in data[1:]:
            out.append("  ".join(c.ljust(w) for c, w in zip(r, widths)).rstrip())
        out.append(rule)
        return out

    text = [
        "Pin and bank plan",
        "=================",
        "",
        ".. Generated by flow/gen_pins.py from the Trellis package database; do not edit.",
        "",
        f"Every port of acq_top on the LFE5U-85F in the {PACKAGE} package. The",
        "generator places clocks first (osc_clk on a PLL input, adc_clk and usb_clk",
        "on PCLK pins), then fills each interface's banks in pad order and keeps",
        "other special-function pins free where it can.",
        "",
        "Banks",
        "-----",
        "",
    ] + table(banks) + [
        "",
        "Drive, slew and pull",
        "--------------------",
        "",
        "The SRAM address, control, data and forwarded clock pins switch at",
        "98.304 MHz and get fast slew. Their drive stays at the LVCMOS25 default,",
        "because nextpnr and the Trellis database set DRIVE on 3.3 V pins only",
        "(anywhere else it is dropped with a warning). The forwarded clock has the",
        "same drive and slew as the pins it clocks, so its clock-to-pad delay",
        "tracks theirs, as the SRAM budget of the external interface timing needs.",
        "USB data, byte enables and WR# switch at 66.67 MHz and get fast slew at",
        "8 mA.",
        "",
        "Pins that are held or change rarely (usb_rd_n, usb_oe_n, usb_wakeup_n,",
        "usb_rst_n, sram_cen_n, sram_zz) and the SPI outputs get slow slew, the",
        "3.3 V ones at 4 mA, to limit ringing and ground bounce where speed does not",
        "matter. MISO changes almost a whole SCK period before the processor samples",
        "it (SCK at most 6.144 MHz), and irq_n is a level.",
        "",
        "Active-low inputs that can float get a pull-up: rst_n_pin and spi_cs_n",
        "while the processor has released its pins, usb_txe_n while the bridge is",
        "held in reset, so that it reads as full, and usb_rxf_n, which nothing reads",
        "and which is kept at its inactive level. spi_sck and spi_mosi are pulled",
        "down to the idle level of SPI mode 0. adc_clk is pulled down, so a missing",
        "daughtercard looks like a stopped clock and the clock monitor flags it.",
        "Inputs that are always driven (osc_clk, usb_clk, the ADC data) and every",
        "output have no pull, and neither have the SRAM and USB data buses, because",
        "each is sampled only while one side drives it. Note that a pin without",
        "PULLMODE is pulled down by the bitstream default, so the constraint file",
        "names a pull mode for every pin.",
        "",
        "DRIVE takes 4, 8, 12 or 16 mA, SLEWRATE FAST or SLOW and PULLMODE UP, DOWN",
        "or NONE, the values of the Trellis database. A drive of 6 mA passes",
        "nextpnr's packer but stops ecppack, so the generator refuses any other",
        "value.",
        "",
        "I/O cell registers",
        "------------------",
        "",
        "The last column of the pin table lists the registers that the packed",
        f"design holds in each pin's I/O cell, on {registered} pins in all. usb_txe_n",
        "is taken on the falling edge of usb_clk (external interface timing, USB",
        "bridge). The RTL also gives usb_rxf_n and sram_dq[35:32] input registers,",
        "but acq_core never reads RXF# or those bits of the snapshot word (the",
        "overrange flags and two zero bits), so synthesis removes these input",
        "registers and the table leaves them out. A design that reads the bits",
        "keeps their registers, as the core stand-in of the unit testbench does",
        "for the DQ bits, and the pack check accepts that. spi_miso, irq_n and the",
        "held pins are driven from the fabric.",
        "",
        "Pins",
        "----",
        "",
    ] + table(rows)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/acq_top.lpf")
    parser.add_argument("--rst", default="doc/pins.rst")
    args = parser.parse_args()

    placed, by_bank = place(os.environ.get("ACQ_IODB", DEFAULT_IODB))
    write_lpf(args.lpf, placed)
    write_rst(args.rst, placed, by_bank)
    print(f"gen_pins: {len(placed)} pins in {len(set(p[2]['bank'] for p in placed))} banks")


if __name__ == "__main__":
    main()
