#!/usr/bin/env python3
"""Write a Liberty library of the ECP5 cells that nextpnr leaves in a routed design, for hold or setup."""
import argparse
import json
import os
import sys

DATABASES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
CELLS = "ECP5/timing/speed_{speed}/cells.json"


def bits(prefix, count):
    return [f"{prefix}{i}" for i in range(count)]


# Pins of the cell types in nextpnr-ecp5's routed netlist
PINS = {
    "TRELLIS_COMB": (["A", "B", "C", "D", "M", "F1", "FCI", "FXA", "FXB", "DI0", "DI1",
                      "WCK", "WD", "WRE", "WAD0", "WAD1", "WAD2", "WAD3"], ["F", "FCO", "OFX"]),
    "TRELLIS_FF": (["CLK", "DI", "M", "CE", "LSR"], ["Q"]),
    "TRELLIS_RAMW": (["A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"],
                     bits("WADO", 4) + bits("WDO", 4)),
    "TRELLIS_IO": (["I", "T", "IOLDO", "IOLTO"], ["O"]),
    "DCCA": (["CLKI", "CE"], ["CLKO"]),
    "EHXPLLL": (["CLKI", "CLKFB", "PHASESEL0", "PHASESEL1", "PHASEDIR", "PHASESTEP", "PHASELOADREG",
                 "STDBY", "PLLWAKESYNC", "RST", "ENCLKOP", "ENCLKOS", "ENCLKOS2", "ENCLKOS3"],
                ["CLKOP", "CLKOS", "CLKOS2", "CLKOS3", "LOCK", "INTLOCK", "REFCLK", "CLKINTFB"]),
    "DP16KD": (bits("DIA", 18) + bits("DIB", 18) + bits("ADA", 14) + bits("ADB", 14)
               + ["CEA", "CEB", "OCEA", "OCEB", "CLKA", "CLKB", "WEA", "WEB", "RSTA", "RSTB"]
               + bits("CSA", 3) + bits("CSB", 3), bits("DOA", 18) + bits("DOB", 18)),
    "MULT18X18D": (bits("A", 18) + bits("B", 18) + bits("C", 18) + bits("SRIA", 18) + bits("SRIB", 18)
                   + ["SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB"] + bits("CLK", 4) + bits("CE", 4) + bits("RST", 4),
                   bits("P", 36) + bits("SROA", 18) + bits("SROB", 18) + bits("ROA", 18) + bits("ROB", 18)
                   + bits("ROC", 18) + ["SIGNEDP"]),
    "IOLOGIC": (["CLK", "ECLK", "CE", "LSR", "DI", "PADDI", "IOLDOI", "DIRECTION", "MOVE", "LOADN", "SLIP",
                 "DQSR90", "DQSW", "DQSW270"] + bits("TXDATA", 7) + bits("TSDATA", 2) + bits("RDPNTR", 3)
                + bits("WRPNTR", 3),
                ["INFF", "INDD", "CFLAG", "IOLDO", "IOLDOD", "IOLTO"] + bits("RXDATA", 7)),
    "SIOLOGIC": (["CLK", "CE", "LSR", "DI", "PADDI", "IOLDOI", "DIRECTION", "MOVE", "LOADN",
                  "TXDATA0", "TXDATA1", "TSDATA0"],
                 ["INFF", "INDD", "CFLAG", "IOLDO", "IOLDOD", "IOLTO", "RXDATA0", "RXDATA1"]),
}

# Pins nextpnr never times on the I/O logic (pad side and DDR strobes). INDD carries the pad
# input after the input delay, and nextpnr takes it for a register output. It is left untimed
# here, so the path from the pad stays with the I/O timing budget.
IOLOGIC_UNTIMED = {"CLK", "ECLK", "PADDI", "IOLDOI", "IOLDO", "IOLDOD", "IOLTO", "DQSR90", "DQSW", "DQSW270",
                   "INDD"}


class Database:
    def __init__(self, path, corner="min"):
        with open(path) as f:
            self.cells = json.load(f)
        self.corner = corner

    def pick(self, *values):
        return min(values) if self.corner == "min" else max(values)

    def entries(self, prefix, kind):
        found = [e for name, data in self.cells.items() if name == prefix or name.startswith(prefix + ":")
                 for e in data if e["type"] == kind]
        if not found:
            raise KeyError(f"no {kind} entry for {prefix}")
        return found

    def delay(self, cell, source, sink):
        """Least (or largest) delay in ns of every variant's arc source -> sink."""
        index = 0 if self.corner == "min" else 2
        values = [self.pick(e["rising"][index], e["falling"][index]) for e in self.entries(cell, "IOPath")
                  if pin_name(e["from_pin"]) == source and e["to_pin"] == sink]
        if not values:
            raise KeyError(f"{cell}: no delay {source} -> {sink}")
        return self.pick(*values) / 1000.0

    def check(self, cell, clock, pin):
        """Largest hold and setup in ns of every variant's check of pin against the rising clock."""
        matches = [e for e in self.entries(cell, "SetupHold")
                   if e["pin"] == pin and e["clock"] == ["posedge", clock]]
        if not matches:
            raise KeyError(f"{cell}: no check of {pin} against {clock}")
        return max(e["hold"][2] for e in matches) / 1000.0, max(e["setup"][2] for e in matches) / 1000.0


def pin_name(entry):
    # clock pins of IOPath entries may carry their edge
    return entry[1] if isinstance(entry, list) else entry


def scalar(name, value):
    return f'{name} (scalar) {{ values ("{value:.3f}"); }}'


def arc(related, kind, value, sense=None):
    lines = [f'related_pin : "{related}";', f"timing_type : {kind};"]
    if sense:
        lines.append(f"timing_sense : {sense};")
    lines += [scalar("cell_rise", value), scalar("cell_fall", value),
              scalar("rise_transition", 0), scalar("fall_transition", 0)]
    return lines


def checks(related, hold, setup):
    return [[f'related_pin : "{related}";', "timing_type : hold_rising;",
             scalar("rise_constraint", hold), scalar("fall_constraint", hold)],
            [f'related_pin : "{related}";', "timing_type : setup_rising;",
             scalar("rise_constraint", setup), scalar("fall_constraint", setup)]]


def cell_arcs(db):
    """Timing groups per cell and pin: the arcs nextpnr-ecp5 gives each cell, valued from the database."""
    arcs = {name: {} for name in PINS}
    arcs["DP16KD_PDP"] = {}

    def add(cell, pin, groups):
        arcs[cell].setdefault(pin, []).extend(groups)

    # logic cell, LUT, carry and wide-function mux
    lut = {pin: db.delay("SLOGICB", pin + "0", "F0") for pin in "ABCD"}
    for pin in "ABCD":
        add("TRELLIS_COMB", "F", [arc(pin, "combinational", lut[pin], "non_unate")])
        add("TRELLIS_COMB", "FCO", [arc(pin, "combinational",
                                        db.pick(db.delay("SCCU2C", pin + "0", "FCO"),
                                                db.delay("SCCU2C", pin + "1", "FCO")), "non_unate")])
        add("TRELLIS_COMB", "OFX", [arc(pin, "combinational", db.delay("SLOGICB", pin + "0", "OFX0"),
                                        "non_unate")])
    add("TRELLIS_COMB", "F", [arc("FCI", "combinational",
                                  db.pick(db.delay("SCCU2C", "FCI", "F0"),
                                          db.delay("SCCU2C", "FCI", "F1") - db.delay("SCCU2C", "FCI", "FCO")),
                                  "non_unate")])
    # The upper half of a carry pair passes FCI to FCO with no delay of its own in nextpnr.
    add("TRELLIS_COMB", "FCO", [arc("FCI", "combinational", 0.0, "non_unate")])
    add("TRELLIS_COMB", "OFX", [arc("M", "combinational", db.delay("SLOGICB", "M0", "OFX0"), "non_unate"),
                                arc("F1", "combinational",
                                    max(db.delay("SLOGICB", "A1", "OFX0") - db.delay("SLOGICB", "A1", "F1"), 0.0),
                                    "non_unate"),
                                arc("FXA", "combinational", db.delay("SLOGICB", "FXA", "OFX1"), "non_unate"),
                                arc("FXB", "combinational", db.delay("SLOGICB", "FXB", "OFX1"), "non_unate")])
    for pin, lookup in [("WD", "WD0"), ("WRE", "WRE"), ("WAD0", "WAD0"), ("WAD1", "WAD1"),
                        ("WAD2", "WAD2"), ("WAD3", "WAD3")]:
        add("TRELLIS_COMB", pin, checks("WCK", *db.check("SDPRAME", "WCK", lookup)))

    # nextpnr gives the RAM's write clock no arc to F, so a write reaches the read side untimed.
    # Only the setup view has it. The read side waits for the FIFO pointer, so a hold check
    # from the write has no meaning, and the hold view stays as nextpnr times the design.
    if db.corner == "max":
        add("TRELLIS_COMB", "F", [arc("WCK", "rising_edge",
                                      db.pick(db.delay("SDPRAME", "WCK", "F0"), db.delay("SDPRAME", "WCK", "F1")))])

    # flip-flop, both halves of the slice
    add("TRELLIS_FF", "Q", [arc("CLK", "rising_edge",
                                db.pick(db.delay("SLOGICB", "CLK", "Q0"), db.delay("SLOGICB", "CLK", "Q1")))])
    for pin, lookups in [("DI", ["DI0", "DI1"]), ("M", ["M0", "M1"]), ("CE", ["CE"]), ("LSR", ["LSR"])]:
        hold = max(db.check("SLOGICB", "CLK", p)[0] for p in lookups)
        setup = max(db.check("SLOGICB", "CLK", p)[1] for p in lookups)
        add("TRELLIS_FF", pin, checks("CLK", hold, setup))

    # write port of the distributed RAM, passed through with no delay in nextpnr
    for source, sink in [("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
                         ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")]:
        add("TRELLIS_RAMW", sink, [arc(source, "combinational", 0.0, "positive_unate")])

    add("DCCA", "CLKO", [arc("CLKI", "combinational", 0.0, "positive_unate")])

    # block RAM, whose read side (outputs, CEB, OCEB, upper ADB) runs on CLKB in pseudo dual-port mode
    inputs, outputs = PINS["DP16KD"]
    for pin in outputs:
        half = "CLK" + pin[2]
        value = db.delay("DP16KD", half, pin)
        add("DP16KD", pin, [arc(half, "rising_edge", value)])
        add("DP16KD_PDP", pin, [arc("CLKB", "rising_edge", value)])
    read_side = {"CEB", "OCEB"} | {f"ADB{i}" for i in range(5, 14)}
    for pin in inputs:
        if pin.startswith("CLK"):
            continue
        half = "CLK" + pin.rstrip("0123456789")[-1]
        hold, setup = db.check("DP16KD", half, pin)
        add("DP16KD", pin, checks(half, hold, setup))
        add("DP16KD_PDP", pin, checks("CLKB" if pin in read_side else "CLKA", hold, setup))

    # multiplier without registers
    operands = " ".join(bits("A", 18) + bits("B", 18))
    for sink in bits("P", 36):
        add("MULT18X18D", sink, [arc(operands, "combinational",
                                     db.pick(db.delay("MULT18X18D:REGS=NONE", "A", "P"),
                                             db.delay("MULT18X18D:REGS=NONE", "B", "P")), "non_unate"),
                                 arc("SIGNEDA SIGNEDB", "combinational",
                                     db.pick(db.delay("MULT18X18D:REGS=NONE", "SIGNEDA", "P"),
                                             db.delay("MULT18X18D:REGS=NONE", "SIGNEDB", "P")), "non_unate")])

    # I/O registers: every timed pin against CLK, as nextpnr has it, with the database's figures
    for cell in ("IOLOGIC", "SIOLOGIC"):
        inputs, outputs = PINS[cell]
        for pin in inputs:
            if pin in IOLOGIC_UNTIMED:
                continue
            # delay-control and DDR pins have no figure in the database and keep nextpnr's zero hold
            try:
                hold, setup = db.check("IOLOGIC", "CLK", pin)
            except KeyError:
                hold, setup = 0.0, 0.0
            add(cell, pin, checks("CLK", hold, setup))
        for pin in outputs:
            if pin in IOLOGIC_UNTIMED:
                continue
            # outputs without a figure get the least (largest) clock-to-output of the input registers
            try:
                value = db.delay("IOLOGIC", "CLK", pin)
            except KeyError:
                value = db.pick(*(db.delay("IOLOGIC", "CLK", p) for p in ("INFF", "RXDATA0")))
            add(cell, pin, [arc("CLK", "rising_edge", value)])
    return arcs


def write(out, arcs, speed, source, corner="min"):
    summary = "Least delays, largest hold times." if corner == "min" else "Largest delays and setup times."
    out.write(f"/* Generated by flow/sta/liberty.py from the Trellis timing database ({source}), "
              f"speed grade {speed}; do not edit. {summary} */\n")
    out.write(f"library ({'ecp5_hold' if corner == 'min' else 'ecp5_setup'}) {{\n")
    for line in ['delay_model : table_lookup;', 'time_unit : "1ns";', 'voltage_unit : "1V";',
                 'current_unit : "1mA";', 'pulling_resistance_unit : "1kohm";', 'leakage_power_unit : "1nW";',
                 'capacitive_load_unit (1, pf);', 'nom_process : 1;', 'nom_voltage : 1.1;',
                 'nom_temperature : 85;', 'default_max_transition : 10;',
                 'default_inout_pin_cap : 0;', 'default_input_pin_cap : 0;', 'default_output_pin_cap : 0;']:
        out.write(f"  {line}\n")
    cells = dict(PINS)
    cells["DP16KD_PDP"] = PINS["DP16KD"]
    for cell, (inputs, outputs) in cells.items():
        clocks = {group[0].split('"')[1] for groups in arcs[cell].values() for group in groups
                  if "combinational" not in group[1]}
        out.write(f"  cell ({cell}) {{\n")
        for pin in inputs:
            out.write(f"    pin ({pin}) {{\n      direction : input;\n")
            if pin in clocks:
                out.write("      clock : true;\n")
            write_groups(out, arcs[cell].get(pin, []))
            out.write("    }\n")
        for pin in outputs:
            out.write(f"    pin ({pin}) {{\n      direction : output;\n")
            write_groups(out, arcs[cell].get(pin, []))
            out.write("    }\n")
        if cell == "TRELLIS_IO":
            out.write("    pin (B) {\n      direction : inout;\n    }\n")
        out.write("  }\n")
    out.write("}\n")


def write_groups(out, groups):
    for group in groups:
        out.write("      timing () {\n")
        for line in group:
            out.write(f"        {line}\n")
        out.write("      }\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--speed", default="8")
    parser.add_argument("--database", help="Trellis cells.json of the speed grade")
    parser.add_argument("--corner", choices=["min", "max"], default="min",
                        help="min for the hold view, max for the setup view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    candidates = [os.path.join(root, CELLS.format(speed=args.speed)) for root in DATABASES]
    path = args.database or next((p for p in candidates if os.path.isfile(p)), candidates[0])
    try:
        db = Database(path, args.corner)
        arcs = cell_arcs(db)
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"liberty: cannot build the library from {path}: {error}")
    with open(args.out, "w") as out:
        write(out, arcs, args.speed, path, args.corner)
    return 0


if __name__ == "__main__":
    sys.exit(main())
