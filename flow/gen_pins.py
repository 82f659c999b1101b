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

# port, width, banks in order of preference, I/O standard, clock kind, group
PLAN = [
    ("osc_clk",      1,  [0],    "LVCMOS33", "pll",  "clock and reset"),
    ("rst_n_pin",    1,  [0],    "LVCMOS33", None,   "clock and reset"),
    ("spi_sck",      1,  [0],    "LVCMOS33", None,   "SPI"),
    ("spi_cs_n",     1,  [0],    "LVCMOS33", None,   "SPI"),
    ("spi_mosi",     1,  [0],    "LVCMOS33", None,   "SPI"),
    ("spi_miso",     1,  [0],    "LVCMOS33", None,   "SPI"),
    ("irq_n",        1,  [0],    "LVCMOS33", None,   "SPI"),
    ("usb_clk",      1,  [1],    "LVCMOS33", "pclk", "USB"),
    ("usb_d",        16, [1],    "LVCMOS33", None,   "USB"),
    ("usb_be",       2,  [1],    "LVCMOS33", None,   "USB"),
    ("usb_txe_n",    1,  [1],    "LVCMOS33", None,   "USB"),
    ("usb_rxf_n",    1,  [1],    "LVCMOS33", None,   "USB"),
    ("usb_wr_n",     1,  [1],    "LVCMOS33", None,   "USB"),
    ("usb_rd_n",     1,  [1],    "LVCMOS33", None,   "USB"),
    ("usb_oe_n",     1,  [1],    "LVCMOS33", None,   "USB"),
    ("usb_rst_n",    1,  [1],    "LVCMOS33", None,   "USB"),
    ("usb_wakeup_n", 1,  [1],    "LVCMOS33", None,   "USB"),
    ("adc_clk",      1,  [7],    "LVCMOS18", "pclk", "ADC"),
    ("adc_i",        8,  [7],    "LVCMOS18", None,   "ADC"),
    ("adc_q",        8,  [7],    "LVCMOS18", None,   "ADC"),
    ("adc_ovr",      2,  [7],    "LVCMOS18", None,   "ADC"),
    ("sram_dq",      36, [3, 2], "LVCMOS25", None,   "SRAM"),
    ("sram_clk",     1,  [2],    "LVCMOS25", None,   "SRAM"),
    ("sram_a",       19, [2, 3], "LVCMOS25", None,   "SRAM"),
    ("sram_ce_n",    1,  [2, 3], "LVCMOS25", None,   "SRAM"),
    ("sram_we_n",    1,  [2, 3], "LVCMOS25", None,   "SRAM"),
    ("sram_adv",     1,  [2, 3], "LVCMOS25", None,   "SRAM"),
    ("sram_oe_n",    1,  [2, 3], "LVCMOS25", None,   "SRAM"),
    ("sram_bw_n",    4,  [2, 3], "LVCMOS25", None,   "SRAM"),
    ("sram_cen_n",   1,  [2, 3], "LVCMOS25", None,   "SRAM"),
    ("sram_zz",      1,  [2, 3], "LVCMOS25", None,   "SRAM"),
]

# outputs that switch at 98 MHz get fast edges
FAST = ("sram_clk", "sram_a", "sram_dq", "sram_ce_n", "sram_we_n", "sram_adv",
        "sram_oe_n", "sram_bw_n")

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


def assign(pins, plan):
    by_bank = defaultdict(list)
    for pin in pins:
        by_bank[pin["bank"]].append(pin)
    for bank in by_bank.values():
        bank.sort(key=lambda p: (p["row"], p["col"], p["pio"]))

    used = set()
    placed = []

    # clocks first, each on its own kind of pin in its bank
    for port, width, banks, standard, kind, group in plan:
        if kind is None:
            continue
        choices = [p for b in banks for p in by_bank[b]
                   if clock_capable(p, kind) and p["pin"] not in used]
        if not choices:
            fail(f"no free clock-capable pin for {port} in banks {banks}")
        used.add(choices[0]["pin"])
        placed.append((port, port, choices[0], standard, group))

    # then every other bit, keeping clock-capable pins free where possible
    for port, width, banks, standard, kind, group in plan:
        if kind is not None:
            continue
        for bit in range(width):
            name = f"{port}[{bit}]" if width > 1 else port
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
    kinds = {port: kind for port, _, _, _, kind, _ in plan}
    for port, name, pin, standard, group in placed:
        if kinds[port] and not clock_capable(pin, kinds[port]):
            fail(f"clock {name} on {pin['pin']}, which is not clock-capable")
        volts = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVCMOS18": "1.8"}[standard]
        if volts != BANK_VCCIO[pin["bank"]]:
            fail(f"{name} is {standard} in bank {pin['bank']} at {BANK_VCCIO[pin['bank']]} V")
    expected = sum(width for _, width, *_ in plan)
    if len(placed) != expected:
        fail(f"{len(placed)} pins placed for {expected} port bits")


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
    group = None
    for port, name, pin, standard, grp in placed:
        if grp != group:
            lines += ["", f"# {grp}"]
            group = grp
        extra = " SLEWRATE=FAST" if port in FAST else ""
        lines.append(f'LOCATE COMP "{name}" SITE "{pin["pin"]}";')
        lines.append(f'IOBUF PORT "{name}" IO_TYPE={standard}{extra};')
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_rst(path, placed, by_bank):
    rows = [("Port", "Pin", "Bank", "Side", "VCCIO", "Special function")]
    for port, name, pin, standard, group in placed:
        rows.append((name, pin["pin"], str(pin["bank"]), BANK_SIDE[pin["bank"]],
                     BANK_VCCIO[pin["bank"]] + " V", pin["function"] or ""))
    per_bank = Counter(p[2]["bank"] for p in placed)
    banks = [("Bank", "Side", "VCCIO", "Used", "Bonded pins")]
    for bank in sorted(per_bank):
        banks.append((str(bank), BANK_SIDE[bank], BANK_VCCIO[bank] + " V",
                      str(per_bank[bank]), str(len(by_bank[bank]))))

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

    iodb = os.environ.get("ACQ_IODB", DEFAULT_IODB)
    pins = load_pins(iodb)
    placed, by_bank = assign(pins, PLAN)
    verify(placed, by_bank, PLAN)
    write_lpf(args.lpf, placed)
    write_rst(args.rst, placed, by_bank)
    print(f"gen_pins: {len(placed)} pins in {len(set(p[2]['bank'] for p in placed))} banks")


if __name__ == "__main__":
    main()
