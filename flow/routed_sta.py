"""Routed nextpnr-ecp5 design as OpenSTA input: netlist, SDF, library match and clocks."""
import json
import math
import os
import re
import subprocess

PLAIN = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")

# nextpnr times the I/O logic with fixed figures, so its SDF entries for these cells are
# dropped and the library's database figures apply instead.
DATABASE_TIMED = {"IOLOGIC", "SIOLOGIC"}

# nextpnr gives the multiplier's sign inputs no arc, so the library's database figure applies
DATABASE_ARCS = {("MULT18X18D", "SIGNEDA"), ("MULT18X18D", "SIGNEDB")}


class Broken(Exception):
    pass


def ident(name):
    return name if PLAIN.match(name) else "\\" + name + " "


def number(value):
    """nextpnr writes integer parameters as binary strings."""
    if isinstance(value, int):
        return value
    text = str(value).strip()
    return int(text, 2) if re.fullmatch(r"[01]+", text) else int(text)


def load_design(path):
    with open(path) as f:
        design = json.load(f)
    modules = design.get("modules", {})
    tops = [m for m in modules.values() if number(m.get("attributes", {}).get("top", 0))]
    if len(modules) != 1 and len(tops) != 1:
        raise Broken(f"{path}: expected one top module, found {len(modules)} modules")
    return tops[0] if tops else next(iter(modules.values()))


def read_sdf(path, out_path):
    """Copy the SDF with its names escaped for OpenSTA, dropping the cells timed from the database.

    Returns the timing arcs and checks that nextpnr wrote for every instance."""
    arcs, checks = {}, {}
    block, kind, instance = None, None, None
    closed = False

    # nextpnr leaves dots and slashes of flattened names bare, which OpenSTA takes for dividers
    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    def escape(name):
        return re.sub(r"([^A-Za-z0-9_])", r"\\\1", unescape(name))

    def escape_pin(text):
        instance, _, pin = text.rpartition("/")
        return escape(instance) + "/" + pin

    with open(path) as f, open(out_path, "w") as out:
        for line in f:
            text = line.strip()
            if text == "(CELL" or (text == ")" and not line.startswith(" ")):
                if block and kind not in DATABASE_TIMED:
                    if kind == "DP16KD" and pseudo_dual_port(arcs.get(instance, ())):
                        block = [b.replace('"DP16KD"', '"DP16KD_PDP"') if "(CELLTYPE" in b else b for b in block]
                    out.writelines(block)
                block, kind, instance = None, None, None
                if text == ")":
                    out.write(line)
                    closed = True
                    continue
                block = []
            elif text.startswith("(CELLTYPE "):
                kind = text.split('"')[1]
            elif text.startswith("(INSTANCE"):
                name = text[len("(INSTANCE"):-1].strip()
                instance = unescape(name)
                line = line.replace(text, f"(INSTANCE {escape(name)})")
            elif text.startswith("(INTERCONNECT "):
                parts = text.split(" ")
                line = line.replace(text, " ".join([parts[0], escape_pin(parts[1]), escape_pin(parts[2])] + parts[3:]))
            elif text.startswith("(IOPATH "):
                parts = text.split(" ")
                arcs.setdefault(instance, set()).add((parts[1], parts[2]))
            elif text.startswith("(SETUPHOLD "):
                match = re.match(r"\(SETUPHOLD \((?:posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\)", text)
                if not match:
                    raise Broken(f"{path}: unparsed check: {text}")
                if match.group(2) != "posedge":
                    raise Broken(f"{path}: {instance} is checked against a falling clock, which the library lacks")
                checks.setdefault(instance, set()).add((match.group(1), match.group(3)))
            if block is None:
                out.write(line)
            else:
                block.append(line)
    if not closed:
        raise Broken(f"{path}: the SDF ends before its closing parenthesis")
    return arcs, checks


def read_liberty(path):
    """Pins and timing groups of the generated library: cell -> (pins, arcs, checks)."""
    cells = {}
    cell = pin = related = None
    with open(path) as f:
        for line in f:
            text = line.strip()
            match = re.match(r"cell \((\S+)\) \{", text)
            if match:
                cell = match.group(1)
                cells[cell] = (set(), set(), set())
                continue
            match = re.match(r"pin \((\S+)\) \{", text)
            if match:
                pin = match.group(1)
                cells[cell][0].add(pin)
                continue
            match = re.match(r'related_pin : "([^"]+)";', text)
            if match:
                related = match.group(1).split()
                continue
            match = re.match(r"timing_type : (\S+);", text)
            if match:
                kind = match.group(1)
                for source in related:
                    if kind in ("combinational", "rising_edge"):
                        cells[cell][1].add((source, pin))
                    elif kind == "hold_rising":
                        cells[cell][2].add((pin, source))
    if not cells:
        raise Broken(f"{path}: no cells in the library")
    return cells


def pseudo_dual_port(arcs):
    """nextpnr clocks port A's outputs from CLKB only in pseudo dual-port mode."""
    return any(source == "CLKB" and sink.startswith("DOA") for source, sink in arcs)


def library_cell(name, cell, arcs):
    if cell["type"] == "DP16KD" and pseudo_dual_port(arcs.get(name, ())):
        return "DP16KD_PDP"
    return cell["type"]


def match_library(top, library, sdf_arcs, sdf_checks, database_arcs=DATABASE_ARCS):
    """Every arc the library gives between connected pins must be in nextpnr's SDF, and the reverse.

    The arcs in database_arcs are left to the library's figure."""
    problems = []
    for name, cell in top["cells"].items():
        kind = library_cell(name, cell, sdf_arcs)
        if kind not in library:
            problems.append(f"{name}: cell type {kind} is not in the library")
            continue
        pins, arcs, checks = library[kind]
        connected = {p for p, bits in cell["connections"].items() if bits}
        missing = connected - pins
        if missing:
            problems.append(f"{name} ({kind}): pins {', '.join(sorted(missing))} are not in the library")
        if kind in DATABASE_TIMED:
            continue
        have_arcs = sdf_arcs.get(name, set())
        have_checks = sdf_checks.get(name, set())
        want_arcs = {a for a in arcs if a[0] in connected and a[1] in connected and (kind, a[0]) not in database_arcs}
        want_checks = {c for c in checks if c[0] in connected and c[1] in connected}
        for a in sorted(want_arcs - have_arcs):
            problems.append(f"{name} ({kind}): arc {a[0]} -> {a[1]} has no SDF delay")
        for a in sorted(have_arcs - arcs):
            problems.append(f"{name} ({kind}): SDF arc {a[0]} -> {a[1]} is not in the library")
        for c in sorted(want_checks - have_checks):
            problems.append(f"{name} ({kind}): check of {c[0]} against {c[1]} has no SDF value")
        for c in sorted(have_checks - checks):
            problems.append(f"{name} ({kind}): SDF check of {c[0]} against {c[1]} is not in the library")
        if len(problems) > 40:
            break
    if problems:
        raise Broken("library and SDF disagree:\n  " + "\n  ".join(problems[:40]))


def write_netlist(top, sdf_arcs, path):
    ports = top["ports"]
    names = {}
    for port, info in ports.items():
        for i, bit in enumerate(info["bits"]):
            names.setdefault(bit, ident(port) + (f"[{i}]" if len(info["bits"]) > 1 else ""))
    wires = []
    ordered = sorted(top["netnames"].items(), key=lambda item: (number(item[1].get("hide_name", 0)), item[0]))
    for net, info in ordered:
        for i, bit in enumerate(info["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = ident(net if len(info["bits"]) == 1 else f"{net}[{i}]")
                wires.append(names[bit])

    def signal(bit):
        if bit in ("0", "1"):
            return "1'b" + bit
        if bit not in names:
            names[bit] = ident(f"$bit{bit}")
            wires.append(names[bit])
        return names[bit]

    with open(path, "w") as out:
        out.write(f"module top ({', '.join(ident(p) for p in ports)});\n")
        for port, info in ports.items():
            width = len(info["bits"])
            out.write(f"  {info['direction']} {f'[{width - 1}:0] ' if width > 1 else ''}{ident(port)};\n")
        body = []
        for name, cell in top["cells"].items():
            pins = [f".{pin}({signal(bits[0])})" for pin, bits in cell["connections"].items()
                    if bits and bits[0] not in ("x", "z")]
            body.append(f"  {library_cell(name, cell, sdf_arcs)} {ident(name)} ({', '.join(pins)});\n")
        for wire in wires:
            out.write(f"  wire {wire};\n")
        out.writelines(body)
        out.write("endmodule\n")


def read_lpf(path):
    ports, nets = {}, {}
    pattern = re.compile(r'^\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHZ\s*;', re.IGNORECASE)
    with open(path) as f:
        for line in f:
            match = pattern.match(line)
            if match:
                (ports if match.group(1).upper() == "PORT" else nets)[match.group(2)] = float(match.group(3))
    return ports, nets


def pll_clocks(top, lpf_nets):
    """Period and rising-edge offset of every used PLL output.

    An output is at zero phase with CPHASE = DIV - 1 and FPHASE = 0; each CPHASE step
    delays it by one VCO period and each FPHASE step by an eighth. Offsets are taken
    against the feedback output, which the PLL aligns with its input."""
    aliases = {}
    for net, info in top["netnames"].items():
        if len(info["bits"]) == 1:
            aliases.setdefault(info["bits"][0], []).append(net)
    clocks, groups = [], []
    for name, cell in top["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        params, attrs = cell["parameters"], cell.get("attributes", {})
        try:
            reference = float(attrs.get("FREQUENCY_PIN_CLKI", params.get("FREQUENCY_PIN_CLKI")))
        except (TypeError, ValueError):
            raise Broken(f"{name}: no FREQUENCY_PIN_CLKI to take the input frequency from")
        feedback = str(params.get("FEEDBK_PATH", "CLKOP")).strip()
        feedback = {"INT_OP": "CLKOP", "INT_OS": "CLKOS", "INT_OS2": "CLKOS2", "INT_OS3": "CLKOS3"}.get(feedback,
                                                                                                      feedback)
        if feedback not in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            raise Broken(f"{name}: feedback path {feedback} is not handled")

        def setting(output, key, default=None):
            value = params.get(f"{output}_{key}", default)
            if value is None:
                raise Broken(f"{name}: no {output}_{key}")
            return number(value)

        vco = reference / setting("CLKI", "DIV") * setting("CLKFB", "DIV") * setting(feedback, "DIV")

        def steps(output):
            return setting(output, "CPHASE") - (setting(output, "DIV") - 1) + setting(output, "FPHASE", 0) / 8.0

        group = []
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bits = cell["connections"].get(output) or []
            if not bits or str(params.get(f"{output}_ENABLE", "ENABLED")).strip() != "ENABLED":
                continue
            net = sorted(aliases.get(bits[0], [f"{name}.{output}"]))[0]
            period = 1000.0 * setting(output, "DIV") / vco
            offset = math.fmod(1000.0 * (steps(output) - steps(feedback)) / vco, period)
            if offset < 0:
                offset += period
            stated = {f"attribute FREQUENCY_PIN_{output}": attrs.get(f"FREQUENCY_PIN_{output}"),
                      f"LPF net {net}": lpf_nets.get(net)}
            stated = {source: float(value) for source, value in stated.items() if value is not None}
            if not stated:
                raise Broken(f"{name}.{output} ({net}): no stated frequency to check the PLL settings against")
            for source, value in stated.items():
                if abs(1000.0 / period - value) > 1e-4 * value:
                    raise Broken(f"{name}.{output}: the PLL settings give {1000.0 / period:.4f} MHz on {net}, "
                                 f"the {source} {value} MHz")
            clocks.append({"name": net, "pin": f"{name}/{output}", "period": period, "offset": offset})
            group.append(net)
        if group:
            groups.append(group)
    return clocks, groups


def port_clocks(top, lpf_ports):
    clocks, groups = [], []
    for port, frequency in sorted(lpf_ports.items()):
        info = top["ports"].get(port)
        if info is None:
            raise Broken(f"LPF FREQUENCY PORT {port}: no such port")
        buffers = [name for name, cell in top["cells"].items()
                   if cell["type"] == "TRELLIS_IO" and cell["connections"].get("B") == info["bits"]
                   and cell["connections"].get("O")]
        if len(buffers) != 1:
            raise Broken(f"LPF FREQUENCY PORT {port}: expected one input buffer, found {len(buffers)}")
        clocks.append({"name": port, "pin": f"{buffers[0]}/O", "period": 1000.0 / frequency, "offset": 0.0})
        groups.append([port])
    return clocks, groups


def write_clocks(clocks, groups, path, asynchronous=True):
    def tcl(text):
        return "{" + text + "}"

    with open(path, "w") as out:
        for clock in clocks:
            rise, period = clock["offset"], clock["period"]
            out.write(f"create_clock -name {tcl(clock['name'])} -period {period:.9f} "
                      f"-waveform {{{rise:.9f} {rise + period / 2:.9f}}} [get_pins {tcl(clock['pin'])}]\n")
        if asynchronous and len(groups) > 1:
            out.write("set_clock_groups -asynchronous " + " ".join(
                "-group [get_clocks {" + " ".join(tcl(c) for c in group) + "}]" for group in groups) + "\n")
        pairs = [(a, b) for group in groups for a in group for b in group]
        out.write("set hold_pairs {" + " ".join("{" + tcl(a) + " " + tcl(b) + "}" for a, b in pairs) + "}\n")
    return pairs


def unclocked(log, top):
    """Clock pins that sta found without a clock, leaving out the unconnected ones of unused ports."""
    pins, listing = [], False
    for line in log.splitlines():
        if re.match(r"Warning: There (?:is|are) \d+ unclocked register", line):
            listing = True
            continue
        if listing and line.startswith("  "):
            instance, _, pin = line.strip().rpartition("/")
            cell = top["cells"].get(instance)
            if cell is None or cell["connections"].get(pin):
                pins.append(line.strip())
            continue
        listing = False
    return pins


def run_sta(script, work, liberty, timeout, top, done):
    """Run an sta script on the inputs in work; any warning, error or missing done line is fatal."""
    env = dict(os.environ, STA_WORK=os.path.abspath(work), STA_LIBERTY=os.path.abspath(liberty))
    log = os.path.join(work, "sta.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], cwd=work, env=env,
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise Broken("sta (OpenSTA) is not installed")
    except subprocess.TimeoutExpired:
        raise Broken(f"sta ran past {timeout} s")
    with open(log) as f:
        text = f.read()
    for name in sorted(os.listdir(work)):
        if name.endswith(".rpt"):
            with open(os.path.join(work, name)) as f:
                text += f.read()
    complaints = [line for line in text.splitlines() if re.match(r"\s*(Warning|Error)\b", line)
                  and "unclocked register" not in line]
    complaints += [f"no clock reaches {pin}" for pin in unclocked(text, top)]
    if result.returncode != 0 or complaints or done not in text:
        raise Broken(f"sta exit {result.returncode}, {len(complaints)} warnings or errors (log {log}):\n  "
                     + "\n  ".join(complaints[:20]))
    return text


def read_path(path):
    """Worst path of a report_checks report: (slack ns, startpoint, endpoint), or None for no path."""
    with open(path) as f:
        text = f.read()
    if re.search(r"^No paths found\.", text, re.MULTILINE):
        return None
    start = re.search(r"^Startpoint: (\S+)", text, re.MULTILINE)
    end = re.search(r"^Endpoint: (\S+)", text, re.MULTILINE)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.MULTILINE)
    if not (start and end and slack):
        raise Broken(f"{path}: no path and no 'No paths found' line")
    return float(slack.group(1)), start.group(1), end.group(1)
