#!/usr/bin/env python3
"""Plants one bug per infra check in a copy and expects the check to fail."""

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
WORK = os.path.abspath(sys.argv[1]) if len(sys.argv) > 1 else os.path.join(ROOT, "build", "infra", "selftest")
IVERILOG = ["iverilog", "-g2012", "-Wno-timescale"]

CROSS = ["rtl/core/acq_async_fifo.v", "rtl/core/acq_sync2.v", "rtl/core/acq_reset_sync.v"]
CELLS = ["rtl/fpga/acq_sram_1r1w.v", "rtl/fpga/acq_sram_1rw.v",
         "rtl/fpga/acq_icg.v", "rtl/fpga/acq_clkdiv2.v"]

USB_TB = "tb/unit/infra/tb_usb_bridge.v"
RULES_TB = "tb/unit/infra/tb_usb_rules.v"
USB = ["rtl/core/acq_usb_bridge.v", "rtl/fpga/acq_sram_1r1w.v"] + CROSS

TOP = ["tb/sim/ecp5_prims.v", "tb/sim/zbt_sram.v", "rtl/fpga/acq_top.v",
       "rtl/fpga/acq_sram_1r1w.v", "rtl/core/acq_sram_ctrl.v", "rtl/core/acq_usb_bridge.v",
       "tb/unit/infra/acq_core.v"] + CROSS

# name, testbench, sources, file to break, text, replacement and, for the
# rules bench, the run
MUTANTS = [
    ("1r1w without bypass", "tb/unit/infra/tb_libcells.v", CELLS,
     "rtl/fpga/acq_sram_1r1w.v", "bypass_sel <= collide;", "bypass_sel <= 1'b0;"),
    ("1rw output follows writes", "tb/unit/infra/tb_libcells.v", CELLS,
     "rtl/fpga/acq_sram_1rw.v", "wire rd = en && !we;", "wire rd = en;"),
    ("divider phase", "tb/unit/infra/tb_libcells.v", CELLS,
     "rtl/fpga/acq_clkdiv2.v", "phase <= 1'b0;", "phase <= 1'b1;"),
    ("FIFO reset from its own side only", "tb/unit/infra/tb_async_fifo.v", CROSS,
     "rtl/core/acq_async_fifo.v", "wire both_rst_n = wrst_n & rrst_n;",
     "wire both_rst_n = wrst_n;"),
    ("FIFO full one entry late", "tb/unit/infra/tb_async_fifo.v", CROSS,
     "rtl/core/acq_async_fifo.v", "assign w_ready = w_rst_n && !w_full;",
     "assign w_ready = w_rst_n && !(w_full && w_used > DEPTH);"),
    ("no turnaround idle", "tb/unit/infra/tb_sram_ctrl.v",
     ["tb/sim/zbt_sram.v", "rtl/core/acq_sram_ctrl.v"] + CROSS,
     "rtl/core/acq_sram_ctrl.v", "parameter TURN_IDLE    = 2,", "parameter TURN_IDLE    = 0,"),
    ("one turnaround idle cycle", "tb/unit/infra/tb_sram_ctrl.v",
     ["tb/sim/zbt_sram.v", "rtl/core/acq_sram_ctrl.v"] + CROSS,
     "rtl/core/acq_sram_ctrl.v", "parameter TURN_IDLE    = 2,", "parameter TURN_IDLE    = 1,"),
    ("read latency one short", "tb/unit/infra/tb_sram_ctrl.v",
     ["tb/sim/zbt_sram.v", "rtl/core/acq_sram_ctrl.v"] + CROSS,
     "rtl/core/acq_sram_ctrl.v", "parameter READ_LATENCY = 5,", "parameter READ_LATENCY = 4,"),
    ("no room margin", "tb/unit/infra/tb_sram_ctrl.v",
     ["tb/sim/zbt_sram.v", "rtl/core/acq_sram_ctrl.v"] + CROSS,
     "rtl/core/acq_sram_ctrl.v", "+ BURST + 2 <= RD_DEPTH", "+ 8 <= RD_DEPTH"),
    ("refused word not driven again", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v",
     "  wire        hold     = on_pins && usb_txe_n_f;\n  wire        acc      = on_pins && !usb_txe_n_f;",
     "  wire        hold     = 1'b0;\n  wire        acc      = on_pins;"),
    ("refused header left on the pins when the stream goes down", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "wire        drive    = hold ? (up || mid) : nxt_go;",
     "wire        drive    = hold ? 1'b1 : nxt_go;"),
    ("record driven before its last word is in the buffer", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "        if (word[16])\n          ep <= wp + 6'd1;",
     "        ep <= wp + 6'd1;"),
    ("finisher reset by the core reset", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", ".rst_async_n(rst_pin_n), .rst_n(fin_rst_n)",
     ".rst_async_n(rst_pin_n & rst_core_n), .rst_n(fin_rst_n)"),
    ("usb-side buffer kept through a usb reset", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "        wp <= rp;\n        ep <= rp;\n", ""),
    ("record finished after a core reset counted", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "wire count_last = acc_last_q && armed;",
     "wire count_last = acc_last_q;"),
    ("record finished after a usb reset not counted", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "wire count_last = acc_last_q && armed;",
     "wire count_last = acc_last_q && armed && !partial;"),
    ("new record started while the stream is down", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "nxt_mid || (up && (ep_d2 != nxt_idx));",
     "nxt_mid || (ep_d2 != nxt_idx);"),
    ("usb_d driven while the stream is down", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "assign usb_d_oe_d = up || mid || on_pins;",
     "assign usb_d_oe_d = 1'b1;"),
    ("finisher not reset by the pin", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", ".rst_async_n(rst_pin_n), .rst_n(fin_rst_n)",
     ".rst_async_n(1'b1), .rst_n(fin_rst_n)"),
    ("record word taken in core reset", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "assign rec_ready = rst_core_n && !buf_full",
     "assign rec_ready = !buf_full"),
    ("candidate word read every other cycle", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "(send_ptr != rec_end) && (!hold_valid || push_cand);",
     "(send_ptr != rec_end) && !hold_valid;"),
    ("one trace record open at a time", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "traces_open < 4'd8;", "traces_open < 4'd1;"),
    ("USB_DROPPED raised without a loss", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "assign dropped = lost_left != 5'd0;", "assign dropped = lost_left == 5'd0;"),
    ("trace record end lost in the crossing", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "{1'b1, tr_last, tr_data}", "{1'b1, 1'b0, tr_data}"),
    ("forwarded clock edge-aligned", "tb/unit/infra/tb_infra_top.sv", TOP,
     "rtl/fpga/acq_top.v", ".CLKOS_CPHASE(6),\n    .CLKOS_FPHASE(4),",
     ".CLKOS_CPHASE(5),\n    .CLKOS_FPHASE(0),"),
    ("chip enable not reset", "tb/unit/infra/tb_infra_top.sv", TOP,
     "rtl/core/acq_sram_ctrl.v", "      sram_ce_n_d <= 1'b1;\n", ""),
    ("restart from the send pointer", USB_TB, USB,
     "rtl/core/acq_usb_bridge.v", "send_ptr     <= free_ptr;", "send_ptr     <= send_ptr;"),
    ("record started on the undelayed end pointer", RULES_TB, USB,
     "rtl/core/acq_usb_bridge.v", "(up && (ep_d2 != nxt_idx))", "(up && (ep != nxt_idx))",
     ["+test=cut_usb"]),
    ("drive decision on the unsynchronized stream state", RULES_TB, USB,
     "rtl/core/acq_usb_bridge.v",
     "nxt_mid || (up && (ep_d2 != nxt_idx));\n  wire        drive    = hold ? (up || mid) : nxt_go;",
     "nxt_mid || (live && (ep_d2 != nxt_idx));\n  wire        drive    = hold ? (live || mid) : nxt_go;",
     ["+test=split", "+route=2000"]),
]


def run_mutant(index, name, bench, sources, target, text, replacement, args=()):
    folder = os.path.join(WORK, str(index))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    original = open(os.path.join(ROOT, target)).read()
    if original.count(text) != 1:
        print(f"FAIL {name}: the text to break is not found exactly once in {target}")
        return False
    broken = os.path.join(folder, os.path.basename(target))
    with open(broken, "w") as handle:
        handle.write(original.replace(text, replacement))
    files = [broken if s == target else os.path.join(ROOT, s) for s in sources]
    vvp = os.path.join(folder, "tb.vvp")
    build = subprocess.run(IVERILOG + ["-o", vvp, os.path.join(ROOT, bench)] + files,
                           capture_output=True, text=True)
    if build.returncode != 0:
        print(f"FAIL {name}: the broken copy does not build\n{build.stderr}")
        return False
    result = subprocess.run(["vvp", "-n", vvp, "+run_us=100"] + list(args), capture_output=True,
                            text=True, timeout=600)
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(result.stdout)
    # the rules bench ends with status 0 whatever its result
    failures = [int(count) for count in re.findall(r"^\d+ passed, (\d+) failed$", result.stdout, re.M)]
    caught = ((result.returncode != 0 or any(failures)) and " 0 failed" not in result.stdout)
    print(f"{'caught' if caught else 'FAIL missed'}: {name}")
    return caught


# broken copies of the pin generator, each must stop with an error
PIN_MUTANTS = [
    ("pin reused", 'used.add(choice["pin"])', "pass"),
    ("bank over-full", '("adc_ovr",      2,  [7],', '("adc_ovr",      40, [7],'),
    ("clock on a plain pin", 'if clock_capable(p, kind) and p["pin"] not in used]',
     'if p["pin"] not in used]'),
    ("wrong bank voltage", '("sram_zz",      1,  [2, 3], "LVCMOS25"', '("sram_zz",      1,  [2, 3], "LVCMOS33"'),
]


def run_pin_mutant(index, name, text, replacement):
    folder = os.path.join(WORK, f"pins{index}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    original = open(os.path.join(ROOT, "flow", "gen_pins.py")).read()
    if original.count(text) != 1:
        print(f"FAIL {name}: the text to break is not found exactly once in gen_pins.py")
        return False
    script = os.path.join(folder, "gen_pins.py")
    with open(script, "w") as handle:
        handle.write(original.replace(text, replacement))
    result = subprocess.run([sys.executable, script, "--lpf", os.path.join(folder, "x.lpf"),
                             "--rst", os.path.join(folder, "x.rst")],
                            capture_output=True, text=True)
    caught = result.returncode != 0 and "gen_pins: error" in result.stderr
    print(f"{'caught' if caught else 'FAIL missed'}: {name} ({result.stderr.strip()})")
    return caught


def run_iologic_mutant():
    folder = os.path.join(WORK, "iologic")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    netlist = {"modules": {"top": {"netnames": {"sram_a": {"bits": [2]}}, "cells": {
        "reg": {"type": "TRELLIS_FF", "attributes": {"syn_useioff": "1"},
                "connections": {"Q": [3]}},
        "pad": {"type": "TRELLIS_IO", "attributes": {}, "connections": {"B": [2], "I": [3]}},
    }}}}
    path = os.path.join(folder, "packed.json")
    with open(path, "w") as handle:
        json.dump(netlist, handle)
    checker = os.path.join(ROOT, "tb", "unit", "infra", "check_iologic.py")
    result = subprocess.run([sys.executable, checker, path], capture_output=True, text=True)
    caught = result.returncode != 0
    print(f"{'caught' if caught else 'FAIL missed'}: register left in the fabric "
          f"({result.stderr.strip()})")
    return caught


def main():
    passed = failed = 0
    results = [run_mutant(index, *mutant) for index, mutant in enumerate(MUTANTS)]
    results += [run_pin_mutant(index, *mutant) for index, mutant in enumerate(PIN_MUTANTS)]
    results.append(run_iologic_mutant())
    for caught in results:
        if caught:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
