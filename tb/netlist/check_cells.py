#!/usr/bin/env python3
"""Checks the netlist testbench's block RAM and multiplier models against the RTL they stand in for."""

import argparse
import collections
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

SRAM_1R1W = "rtl/fpga/acq_sram_1r1w.v"
SRAM_1RW = "rtl/fpga/acq_sram_1rw.v"
SOURCES = "tb/netlist/cells_sources.v"
TWIDDLE_ROM = "rtl/core/acq_fft_twrom.v"
CMUL = ["rtl/core/acq_fft_cmul.v", TWIDDLE_ROM]
TESTBENCH = "tb/netlist/cells_tb.sv"
MODELS = "tb/netlist/ecp5_blocks.v"

Case = collections.namedtuple("Case", "name testbench module files parameters bench_parameters defines use")


def ram(width, depth, abits):
    return {"WIDTH": width, "DEPTH": depth, "ABITS": abits}


def multiplier(a_width, b_width, signed=1, square=0):
    return {"A_WIDTH": a_width, "B_WIDTH": b_width, "SIGNED": signed, "SQUARE": square}


CASES = [
    Case("sram_1r1w_20x1024", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(20, 1024, 10), ram(20, 1024, 10), [],
         "transform butterfly delay line, H = 1024"),
    Case("sram_1r1w_20x512", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(20, 512, 9), ram(20, 512, 9), [],
         "transform butterfly delay line, H = 512"),
    Case("sram_1r1w_20x256", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(20, 256, 8), ram(20, 256, 8), [],
         "transform butterfly delay line, H = 256"),
    Case("sram_1r1w_20x128", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(20, 128, 7), ram(20, 128, 7), [],
         "transform butterfly delay line, H = 128"),
    Case("sram_1r1w_18x1024", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(18, 1024, 10), ram(18, 1024, 10), [],
         "segment store and accumulator banks"),
    Case("sram_1r1w_17x1024", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(17, 1024, 10), ram(17, 1024, 10), [],
         "USB bridge record buffer"),
    Case("sram_1r1w_32x256", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(32, 256, 8), ram(32, 256, 8), [],
         "rate table"),
    Case("sram_1r1w_20x4096", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(20, 4096, 12), ram(20, 4096, 12), [],
         "replica spectrum buffers"),
    Case("sram_1r1w_72x2048", "tb_ram_1r1w", "acq_sram_1r1w", [SRAM_1R1W], ram(72, 2048, 11), ram(72, 2048, 11), [],
         "trace buffer"),
    Case("sram_1rw_18x1024", "tb_ram_1rw", "acq_sram_1rw", [SRAM_1RW], ram(18, 1024, 10), ram(18, 1024, 10), [],
         "not instantiated, default parameters"),
    Case("twiddle_512", "tb_rom", "acq_fft_twrom", [TWIDDLE_ROM], {"TBITS": 9, "CONJ": 0},
         {"INDEX_BITS": 9, "DATA_BITS": 24}, [], "forward transform twiddle table, 512 entries"),
    Case("twiddle_512_conj", "tb_rom", "acq_fft_twrom", [TWIDDLE_ROM], {"TBITS": 9, "CONJ": 1},
         {"INDEX_BITS": 9, "DATA_BITS": 24}, [], "inverse transform twiddle table, 512 entries"),
    Case("twiddle_256", "tb_rom", "acq_fft_twrom", [TWIDDLE_ROM], {"TBITS": 8, "CONJ": 0},
         {"INDEX_BITS": 8, "DATA_BITS": 24}, [], "forward transform twiddle table, 256 entries"),
    Case("twiddle_256_conj", "tb_rom", "acq_fft_twrom", [TWIDDLE_ROM], {"TBITS": 8, "CONJ": 1},
         {"INDEX_BITS": 8, "DATA_BITS": 24}, [], "inverse transform twiddle table, 256 entries"),
    Case("sincos_table", "tb_rom", "cells_sincos_table", [SOURCES], {}, {"INDEX_BITS": 10, "DATA_BITS": 16},
         ["ROM_RESET"], "mixer table of the lane front end and the capture filter"),
    Case("multiplier_8x8", "tb_multiplier", "cells_multiplier", [SOURCES], multiplier(8, 8),
         {"A_WIDTH": 8, "B_WIDTH": 8}, [], "front end and capture filter mixers"),
    Case("multiplier_10x10", "tb_multiplier", "cells_multiplier", [SOURCES], multiplier(10, 10),
         {"A_WIDTH": 10, "B_WIDTH": 10}, [], "lane replica products"),
    Case("multiplier_13x12", "tb_multiplier", "cells_multiplier", [SOURCES], multiplier(13, 12),
         {"A_WIDTH": 13, "B_WIDTH": 12}, [], "twiddle multiply, w2_re x d2_sum"),
    Case("multiplier_13x11", "tb_multiplier", "cells_multiplier", [SOURCES], multiplier(13, 11),
         {"A_WIDTH": 13, "B_WIDTH": 11}, [], "twiddle multiply, w2_diff x d2_re and w2_sum x d2_im"),
    Case("multiplier_14_square", "tb_multiplier", "cells_multiplier", [SOURCES], multiplier(14, 14, square=1),
         {"A_WIDTH": 14, "B_WIDTH": 14}, [], "accumulator power"),
    Case("multiplier_18x18_unsigned", "tb_multiplier", "cells_multiplier", [SOURCES], multiplier(18, 18, signed=0),
         {"A_WIDTH": 18, "B_WIDTH": 18}, [], "not in the design, the model's unsigned operands"),
    Case("cmul_1024", "tb_cmul", "acq_fft_cmul", CMUL, {"HBITS": 10, "CONJ": 0}, {}, [],
         "twiddle multiply of the first forward stage, table and multipliers together"),
    Case("ram_read_first", "tb_ram_1rw", "cells_ram_read_first", [SOURCES], ram(18, 1024, 10), ram(18, 1024, 10), [],
         "not in the design, a port that writes and reads the old word"),
    Case("ram_write_first", "tb_ram_1rw", "cells_ram_write_first", [SOURCES], ram(18, 1024, 10), ram(18, 1024, 10), [],
         "not in the design, a port that writes and reads the new word"),
]

# Cell parameters that the models must see as in the design, with the
# defaults of yosys's black boxes where the netlist leaves one out
DP16KD_DEFAULTS = {"DATA_WIDTH_A": 18, "DATA_WIDTH_B": 18, "REGMODE_A": "NOREG", "REGMODE_B": "NOREG",
                   "RESETMODE": "SYNC", "ASYNC_RESET_RELEASE": "SYNC", "CSDECODE_A": "0b000",
                   "CSDECODE_B": "0b000", "WRITEMODE_A": "NORMAL", "WRITEMODE_B": "NORMAL", "CLKAMUX": "CLKA",
                   "CLKBMUX": "CLKB"}
DP16KD_CONTROLS = ["CLKA", "CEA", "OCEA", "WEA", "RSTA", "ADA0", "ADA1", "ADA2", "ADA3",
                   "CLKB", "CEB", "OCEB", "WEB", "RSTB", "ADB0", "ADB1", "ADB2", "ADB3"]
MULT_DEFAULTS = {name: "NONE" for name in ["REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_INPUTC_CLK",
                                           "REG_PIPELINE_CLK", "REG_OUTPUT_CLK"]}
MULT_DEFAULTS.update({"MULT_BYPASS": "DISABLED", "SOURCEB_MODE": "B_SHIFT", "CAS_MATCH_REG": "FALSE",
                      "RESETMODE": "SYNC"})
MULT_CONTROLS = ["SIGNEDA", "SIGNEDB", "SOURCEA", "SOURCEB", "CLK0", "CE0", "RST0"]


def parameter_value(value):
    if isinstance(value, str) and re.fullmatch(r"[01]{32}", value):
        return int(value, 2)
    return value.strip() if isinstance(value, str) else value


def pin_class(connections, pin):
    bits = connections.get(pin)
    if not bits:
        return "open"
    return bits[0] if isinstance(bits[0], str) else "net"


def cell_configurations(path):
    """Distinct DP16KD and MULT18X18D configurations of a yosys JSON netlist, with a count and an example."""
    with open(path) as f:
        design = json.load(f)
    found = {}
    for module in design["modules"].values():
        for name, cell in module.get("cells", {}).items():
            if cell["type"] == "DP16KD":
                defaults, controls = DP16KD_DEFAULTS, DP16KD_CONTROLS
            elif cell["type"] == "MULT18X18D":
                defaults, controls = MULT_DEFAULTS, MULT_CONTROLS
            else:
                continue
            parameters = dict(defaults)
            for key, value in cell.get("parameters", {}).items():
                if key in defaults:
                    parameters[key] = parameter_value(value)
            pins = {pin: pin_class(cell["connections"], pin) for pin in controls}
            key = (cell["type"], tuple(sorted(parameters.items())), tuple(sorted(pins.items())))
            count, example = found.get(key, (0, name))
            found[key] = (count + 1, example)
    return found


def describe(key):
    kind, parameters, pins = key
    parameters = dict(parameters)
    if kind == "DP16KD":
        text = (f"DP16KD {parameters['DATA_WIDTH_A']}/{parameters['DATA_WIDTH_B']} bits, "
                f"{parameters['WRITEMODE_A']}/{parameters['WRITEMODE_B']}, {parameters['REGMODE_A']}/"
                f"{parameters['REGMODE_B']}, reset {parameters['RESETMODE']}")
    else:
        text = "MULT18X18D " + ", ".join(f"{k} {v}" for k, v in sorted(parameters.items()) if k.endswith("_CLK"))
    return text + ", pins " + " ".join(f"{pin}={value}" for pin, value in pins)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
        except subprocess.TimeoutExpired:
            out.write(f"\ntime-out after {timeout} s\n")
            return f"time-out after {timeout} s"
        except OSError as error:
            out.write(f"\n{error}\n")
            return str(error)
    return None if result.returncode == 0 else f"exit {result.returncode}"


def synthesize(case, folder):
    """Synthesizes the case's source alone with the design's flow, unless its inputs are unchanged."""
    os.makedirs(folder, exist_ok=True)
    netlist = os.path.join(folder, "netlist.v")
    chparam = "".join(f" -set {k} {v}" for k, v in case.parameters.items())
    script = "".join(f"read_verilog -I rtl/core {path}; " for path in case.files)
    if chparam:
        script += f"chparam{chparam} {case.module}; "
    script += (f"synth_ecp5 -top {case.module} -nowidelut; rename {case.module} dut_netlist; "
               f"write_verilog -noattr {netlist}; write_json {os.path.join(folder, 'netlist.json')}")

    digest = hashlib.sha256(script.encode())
    digest.update(subprocess.run(["yosys", "-V"], capture_output=True, text=True).stdout.encode())
    for path in case.files + ["rtl/core/acq_tables.vh", "rtl/core/acq_twiddle.vh"]:
        with open(path, "rb") as f:
            digest.update(hashlib.sha256(f.read()).digest())
    stamp = os.path.join(folder, "stamp")
    if os.path.isfile(stamp) and open(stamp).read().strip() == digest.hexdigest() and os.path.isfile(netlist):
        return None
    if os.path.exists(stamp):
        os.remove(stamp)
    error = run(["yosys", "-q", "-l", os.path.join(folder, "synth.log"), "-p", script],
                os.path.join(folder, "synth.out"), 600)
    if error:
        return "synthesis: " + error
    with open(stamp, "w") as f:
        f.write(digest.hexdigest() + "\n")
    return None


def simulate(case, synth_folder, folder, models, cells, seed, cycles):
    os.makedirs(folder, exist_ok=True)
    binary = os.path.join(folder, "sim.vvp")
    parameters = ", ".join(f".{k}({v})" for k, v in case.parameters.items())
    command = ["iverilog", "-g2012", "-o", binary, "-s", case.testbench, "-I", "rtl/core", "-I", "tb/netlist",
               "-I", cells, "-DNO_INCLUDES", f"-DSOURCE={case.module}", f"-DSOURCE_PARAMETERS={parameters}",
               f"-P{case.testbench}.CYCLES={cycles}"]
    command += [f"-D{name}" for name in case.defines]
    command += [f"-P{case.testbench}.{k}={v}" for k, v in case.bench_parameters.items()]
    command += [models, os.path.join(cells, "cells_sim_ecp5.v"), *case.files,
                os.path.join(synth_folder, "netlist.v"), TESTBENCH]
    error = run(command, os.path.join(folder, "compile.log"), 300)
    if error:
        return "compile: " + error, None
    log = os.path.join(folder, "run.log")
    error = run(["vvp", "-n", binary, f"+seed={seed}"], log, 600)
    with open(log, errors="replace") as f:
        text = f.read()
    results = re.findall(r"^RESULT (PASS|FAIL) cycles=(\d+) mismatches=(\d+) resets=(\d+)$", text, re.M)
    if error:
        return "simulation: " + error, None
    if len(results) != 1:
        return "simulation: no RESULT line", None
    verdict, cycle_count, mismatches, resets = results[0]
    traffic = re.search(r"^traffic: (.*)$", text, re.M)
    summary = {"cycles": int(cycle_count), "mismatches": int(mismatches), "resets": int(resets),
               "traffic": traffic.group(1) if traffic else ""}
    if re.search(r"^(ERROR|FATAL|.*\$fatal)", text, re.M | re.I):
        return "simulation: error in the log", summary
    if verdict != "PASS":
        return f"{mismatches} mismatches" if int(mismatches) else "traffic incomplete", summary
    return None, summary


def run_cases(cases, args, models, run_folder):
    def one(index_case):
        index, case = index_case
        start = time.time()
        synth_folder = os.path.join(args.out, "synth", case.name)
        error = synthesize(case, synth_folder)
        summary = None
        if not error:
            error, summary = simulate(case, synth_folder, os.path.join(run_folder, case.name), models, args.cells,
                                      args.seed + index, args.cycles)
        return case, error, summary, time.time() - start

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        return list(pool.map(one, enumerate(cases)))


def check_design(args, cases):
    """Every DP16KD and MULT18X18D configuration of the design must occur in some case's netlist."""
    if not os.path.isfile(args.design):
        return [f"design netlist {args.design} not found"], []
    design = cell_configurations(args.design)
    covered = collections.defaultdict(list)
    for case in cases:
        path = os.path.join(args.out, "synth", case.name, "netlist.json")
        if os.path.isfile(path):
            for key in cell_configurations(path):
                covered[key].append(case.name)
    if not design:
        return ["no DP16KD or MULT18X18D in the design netlist"], []
    errors, lines = [], []
    for key, (count, example) in sorted(design.items(), key=lambda item: -item[1][0]):
        names = covered.get(key, [])
        lines.append(f"  {count:4d} x {describe(key)}: {', '.join(names) if names else 'NOT COVERED'} (e.g. {example})")
        if not names:
            errors.append(f"{describe(key)} ({count} cells, e.g. {example}) is in no case")
    return errors, lines


def check(args):
    start = time.time()
    cases = [case for case in CASES if not args.only or case.name in args.only]
    results = run_cases(cases, args, args.models, os.path.join(args.out, "run"))
    passed = failed = 0
    for case, error, summary, seconds in results:
        if error:
            failed += 1
            print(f"FAIL {case.name}: {error} ({seconds:.0f} s), see {os.path.join(args.out, 'run', case.name)}")
        else:
            passed += 1
            print(f"PASS {case.name}: {summary['cycles']} cycles, {summary['resets']} resets, 0 mismatches "
                  f"({seconds:.0f} s)")
        if summary and summary["traffic"]:
            print(f"     {summary['traffic']}")

    if args.only:
        errors, lines = ["not checked when only some cases run"], []
    else:
        errors, lines = check_design(args, CASES)
    print(f"Cell configurations of {args.design}:")
    print("\n".join(lines))
    if errors:
        failed += 1
        for error in errors:
            print(f"FAIL design configurations: {error}")
    else:
        passed += 1
        print(f"PASS design configurations: all {len(lines)} occur in the cases")
    print(f"time {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def read_faults(path):
    faults = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected name, text, replacement and description separated by tabs")
            faults.append([field.replace("\\n", "\n") for field in fields])
    return faults


def selfcheck(args):
    start = time.time()
    with open(args.models) as f:
        original = f.read()
    faults = read_faults(args.faults)

    # the faults count only against a model that passes
    results = run_cases(CASES, args, args.models, os.path.join(args.out, "faults", "none", "run"))
    broken = [f"{case.name} ({error})" for case, error, _, _ in results if error]
    if broken:
        print(f"FAIL: the unchanged models fail {', '.join(broken)}")
        print(f"0 caught, {len(faults)} missed")
        return 1
    print(f"unchanged models: all {len(results)} cases pass")

    caught = missed = 0
    for name, text, replacement, description in faults:
        count = original.count(text)
        if count != 1:
            print(f"MISSED {name}: the text to replace occurs {count} times in {args.models}")
            missed += 1
            continue
        folder = os.path.join(args.out, "faults", name)
        os.makedirs(folder, exist_ok=True)
        models = os.path.join(folder, "ecp5_blocks.v")
        with open(models, "w") as f:
            f.write(original.replace(text, replacement))
        results = run_cases(CASES, args, models, os.path.join(folder, "run"))
        catching = [case.name for case, error, summary, _ in results
                    if error and summary and summary["mismatches"] > 0]
        other = [f"{case.name} ({error})" for case, error, summary, _ in results
                 if error and not (summary and summary["mismatches"] > 0)]
        if catching:
            caught += 1
            print(f"CAUGHT {name} ({description}): mismatches in {', '.join(catching)}")
        else:
            missed += 1
            print(f"MISSED {name} ({description}): no case saw a mismatch")
        if other:
            print(f"       failed without a mismatch: {', '.join(other)}")
    print(f"time {time.time() - start:.0f} s")
    print(f"{caught} caught, {missed} missed")
    return 1 if missed or caught == 0 else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder of the check")
    parser.add_argument("--cells", required=True, help="folder of the prepared copy of yosys's ECP5 cell library")
    parser.add_argument("--models", default=MODELS, help="DP16KD and MULT18X18D models")
    parser.add_argument("--design", help="synthesized design (yosys JSON) whose configurations must be covered")
    parser.add_argument("--faults", help="run the planted faults of this table instead of the check")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--cycles", type=int, default=20000, help="random cycles per case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--only", nargs="+", help="run only these cases")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            print(f"FAIL: {tool} not found")
            print("0 passed, 1 failed")
            return 1
    if not os.path.isfile(os.path.join(args.cells, "cells_sim_ecp5.v")):
        print(f"FAIL: no cells_sim_ecp5.v in {args.cells}")
        print("0 passed, 1 failed")
        return 1
    if args.faults:
        return selfcheck(args)
    if not args.design:
        parser.error("--design is needed for the check")
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
