#!/usr/bin/env python3
"""Run the flow's checkers on good and bad inputs; each bad input must fail."""
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

CASES = "tests/cases/flow"
PY = sys.executable


def run(command):
    return subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode


def main():
    scratch = tempfile.mkdtemp()
    report_good = os.path.join(scratch, "good.json")
    report_miss = os.path.join(scratch, "miss.json")
    base = {"utilization": {"TRELLIS_COMB": {"used": 1, "available": 2}},
            "fmax": {"clk_core": {"achieved": 50.0, "constraint": 49.152}}}
    json.dump(base, open(report_good, "w"))
    miss = json.loads(json.dumps(base))
    miss["fmax"]["clk_core"]["achieved"] = 45.0
    json.dump(miss, open(report_miss, "w"))
    stamp = os.path.join(scratch, "stamp")

    # hold results for the verdict
    pair = {"launch": "clk_core", "capture": "clk_core", "startpoint": "a", "endpoint": "b"}
    hold_good = os.path.join(scratch, "hold_good.json")
    hold_bad = os.path.join(scratch, "hold_bad.json")
    hold_false = os.path.join(scratch, "hold_false.json")
    json.dump({"status": "met", "violations": 0, "pairs": [dict(pair, slack=0.3)]}, open(hold_good, "w"))
    json.dump({"status": "violated", "violations": 1, "pairs": [dict(pair, slack=-0.2)]}, open(hold_bad, "w"))
    json.dump({"status": "met", "violations": 0, "pairs": [dict(pair, slack=-0.2)]}, open(hold_false, "w"))
    fifo_entry = {"instance": "u_up", "rams": ["r"], "arrival": 2.0, "setup": 0.1, "bound": 10.0, "margin": 7.9,
                  "write_slack": 5.0}
    fifo_good = os.path.join(scratch, "fifo_good.json")
    fifo_bad = os.path.join(scratch, "fifo_bad.json")
    fifo_false = os.path.join(scratch, "fifo_false.json")
    json.dump({"status": "pass", "expected": ["u_up"], "failures": [], "fifos": [fifo_entry]}, open(fifo_good, "w"))
    json.dump({"status": "fail", "expected": ["u_up"], "failures": ["u_up: over"],
               "fifos": [dict(fifo_entry, margin=-0.5)]}, open(fifo_bad, "w"))
    json.dump({"status": "pass", "expected": ["u_up"], "failures": [], "fifos": [dict(fifo_entry, margin=-0.5)]},
              open(fifo_false, "w"))
    txe_entry = {"cell": "flag$tr_io$IOL", "paths": 1, "endpoint": "q/DI", "slack_full": 13.0, "half_period": 7.5,
                 "margin": 5.5}
    txe_good = os.path.join(scratch, "txe_good.json")
    txe_bad = os.path.join(scratch, "txe_bad.json")
    txe_false = os.path.join(scratch, "txe_false.json")
    json.dump({"status": "pass", "failures": [], "registers": [txe_entry]}, open(txe_good, "w"))
    json.dump({"status": "fail", "failures": ["over"], "registers": [dict(txe_entry, margin=-1.0)]}, open(txe_bad, "w"))
    json.dump({"status": "pass", "failures": [], "registers": [dict(txe_entry, margin=-1.0)]}, open(txe_false, "w"))
    txes = ["--txe", f"1={txe_good}", "--txe", f"2={txe_good}"]
    holds = ["--hold", f"1={hold_good}", "--hold", f"2={hold_good}", "--fifo", f"1={fifo_good}",
             "--fifo", f"2={fifo_good}"] + txes

    # hold case routed twice, capture clock six LUTs late and on time. nextpnr's own hold check
    # blames the wrong flop of the late case and would stop the run, so it is let pass here.
    device = ["--85k", "--package", "CABGA756", "--speed", "8"]
    library = os.path.join(scratch, "ecp5_hold.lib")
    routed = {}
    build_steps = []
    for name, luts in (("late", 6), ("on_time", 0)):
        netlist, routed[name] = (os.path.join(scratch, f"{name}.{ext}") for ext in ("json", "routed.json"))
        build_steps += [
            (f"hold case synthesis, clock {name}",
             ["yosys", "-q", "-p", f"read_verilog {CASES}/hold_skew.v; chparam -set LUTS {luts} hold_skew; "
              f"synth_ecp5 -top hold_skew -json {netlist}"], 0),
            (f"hold case place and route, clock {name}",
             ["nextpnr-ecp5"] + device + ["--json", netlist, "--lpf", f"{CASES}/hold_skew.lpf", "--write", routed[name],
                                          "--sdf", routed[name] + ".sdf", "--timing-allow-fail", "--quiet",
                                          "--log", os.path.join(scratch, f"{name}.log")], 0)]

    # FIFO case: dual-clock FIFOs between the PLL clocks and a port clock, routed once
    fifo_rtl = [f"{CASES}/fifo_cross.v", "rtl/core/acq_async_fifo.v", "rtl/core/acq_sync2.v", "rtl/core/acq_reset_sync.v"]
    fifo_netlist, fifo_routed = (os.path.join(scratch, f"fifo_cross.{ext}") for ext in ("json", "routed.json"))
    build_steps += [
        ("FIFO case synthesis", ["yosys", "-q", "-p", f"read_verilog {' '.join(fifo_rtl)}; "
                                 f"synth_ecp5 -top fifo_cross -json {fifo_netlist}"], 0),
        ("FIFO case place and route",
         ["nextpnr-ecp5"] + device + ["--json", fifo_netlist, "--lpf", f"{CASES}/fifo_cross.lpf", "--write", fifo_routed,
                                      "--sdf", fifo_routed + ".sdf", "--quiet",
                                      "--log", os.path.join(scratch, "fifo_cross.log")], 0)]
    setup_library = os.path.join(scratch, "ecp5_setup.lib")

    # falling-edge case: a flag register in its I/O cell on the falling edge, directly and through 20 LUTs
    falling = {}
    for name, luts in (("direct", 0), ("late", 20)):
        netlist, falling[name] = (os.path.join(scratch, f"falling_{name}.{ext}") for ext in ("json", "routed.json"))
        build_steps += [
            (f"falling-edge case synthesis, {name}",
             ["yosys", "-q", "-p", f"read_verilog {CASES}/falling_edge.v; chparam -set LUTS {luts} falling_edge; "
              f"synth_ecp5 -top falling_edge -json {netlist}"], 0),
            (f"falling-edge case place and route, {name}",
             ["nextpnr-ecp5"] + device + ["--json", netlist, "--lpf", f"{CASES}/falling_edge.lpf", "--write",
                                          falling[name], "--sdf", falling[name] + ".sdf", "--quiet",
                                          "--log", os.path.join(scratch, f"falling_{name}.log")], 0)]

    def txe(name, expect=1):
        return [PY, "flow/txe_path.py", "--routed", falling[name], "--sdf", falling[name] + ".sdf",
                "--lpf", f"{CASES}/falling_edge.lpf", "--liberty", setup_library, "--expect", str(expect),
                "--work", os.path.join(scratch, f"sta_falling_{name}_{expect}"),
                "--out", os.path.join(scratch, f"falling_{name}.json")]

    def fifo(routed=fifo_routed, sdf=None, liberty=setup_library, name="fifo"):
        return [PY, "flow/fifo_paths.py", "--routed", routed, "--sdf", sdf or routed + ".sdf",
                "--lpf", f"{CASES}/fifo_cross.lpf", "--liberty", liberty, "--rtl"] + fifo_rtl + [
                "--rtl-top", "fifo_cross", "--work", os.path.join(scratch, f"sta_{name}"),
                "--out", os.path.join(scratch, f"{name}.json")]

    # one read net of the core to sram FIFO 9 ns late, past the 10.17 ns read period
    slow_sdf = os.path.join(scratch, "fifo_slow.sdf")

    def slow_read_net():
        with open(fifo_routed + ".sdf") as f:
            text = f.read()
        pattern = r"(\(INTERCONNECT u_up\.mem\.0\.0\\\$DPRAM_COMB0/F \S+) \((\d+):(\d+):(\d+)\) \([^)]*\)\)"
        late, count = re.subn(pattern, lambda m: m.group(1) + " " + " ".join(
            ["({0}:{1}:{2})".format(*(int(v) + 9000 for v in m.groups()[1:]))] * 2) + ")", text)
        if not count:
            raise OSError("no read net of u_up in the SDF")
        open(slow_sdf, "w").write(late)

    fifo_truncated = os.path.join(scratch, "fifo_truncated.sdf")

    def truncate_fifo():
        with open(fifo_routed + ".sdf") as f:
            lines = f.readlines()
        open(fifo_truncated, "w").writelines(lines[:len(lines) // 2])

    # the RAM cells of the same FIFO renamed in both netlist and SDF, so they are lost to the check
    lost_routed = os.path.join(scratch, "fifo_lost.routed.json")

    def lose_rams():
        for source, target in ((fifo_routed, lost_routed), (fifo_routed + ".sdf", lost_routed + ".sdf")):
            with open(source) as f:
                text = f.read()
            if "u_up.mem" not in text:
                raise OSError(f"no u_up.mem in {source}")
            open(target, "w").write(text.replace("u_up.mem", "u_lost.mem"))

    def hold(name, sdf=None, lpf=f"{CASES}/hold_skew.lpf"):
        return [PY, "flow/hold.py", "--routed", routed[name], "--sdf", sdf or routed[name] + ".sdf", "--lpf", lpf,
                "--liberty", library, "--work", os.path.join(scratch, f"sta_{name}"),
                "--out", os.path.join(scratch, f"hold_{name}.json")]

    truncated = os.path.join(scratch, "truncated.sdf")
    wrong_lpf = os.path.join(scratch, "wrong.lpf")
    empty_db = os.path.join(scratch, "empty_cells.json")
    json.dump({}, open(empty_db, "w"))
    with open(f"{CASES}/hold_skew.lpf") as f:
        open(wrong_lpf, "w").write(f.read().replace('"clk_sram" 98.304', '"clk_sram" 100.0'))

    def truncate():
        with open(routed["late"] + ".sdf") as f:
            lines = f.readlines()
        open(truncated, "w").writelines(lines[:len(lines) // 2])

    checks = build_steps + [
        ("hold library from the Trellis database", [PY, "flow/sta/liberty.py", "--out", library], 0),
        ("hold library from a database without the slice",
         [PY, "flow/sta/liberty.py", "--database", empty_db, "--out", os.path.join(scratch, "empty.lib")], 1),
        ("hold met with the capture clock on time", hold("on_time"), 0),
        ("hold of a flop behind a clock six LUTs late", hold("late"), "violation"),
        ("hold without an SDF", hold("late", sdf=os.path.join(scratch, "none.sdf")), 1),
        ("hold with a truncated SDF", hold("late", sdf=truncated), 1, truncate),
        ("hold with an LPF the PLL settings disagree with", hold("on_time", lpf=wrong_lpf), 1),
        ("setup library from the Trellis database", [PY, "flow/sta/liberty.py", "--corner", "max",
                                                     "--out", setup_library], 0),
        ("FIFO paths within their bounds", fifo(), 0),
        ("FIFO read net 9 ns late", fifo(sdf=slow_sdf, name="fifo_slow"), "violation", slow_read_net),
        ("FIFO whose RAM cells are missing", fifo(routed=lost_routed, name="fifo_lost"), "violation", lose_rams),
        ("FIFO paths on the hold library, which lacks the write clock arc", fifo(liberty=library, name="fifo_hold"), 1),
        ("FIFO paths with a truncated SDF", fifo(sdf=fifo_truncated, name="fifo_truncated"), 1, truncate_fifo),
        ("falling-edge path within half a period", txe("direct"), 0),
        ("falling-edge path through 20 LUTs, inside a period but not half", txe("late"), "violation"),
        ("falling-edge registers fewer than expected", txe("direct", expect=2), 1),
        ("resources at the limit", [PY, "flow/check_resources.py", f"{CASES}/stat_at_limit.json"], 0),
        ("141 multipliers", [PY, "flow/check_resources.py", f"{CASES}/stat_mult_over.json"], 1),
        ("truncated stat", [PY, "flow/check_resources.py", f"{CASES}/stat_truncated.json"], 1),
        ("pack log", [PY, "flow/check_pack.py", f"{CASES}/pack_small.log", "--min-iologic", "8",
                      "--clock", "clk=50"], 0),
        ("pack log with an eased clock", [PY, "flow/check_pack.py", f"{CASES}/pack_small.log",
                                          "--min-iologic", "8", "--clock", "clk=100"], 1),
        ("pack log against the design's clocks", [PY, "flow/check_pack.py", f"{CASES}/pack_small.log",
                                                  "--min-iologic", "8"], 1),
        ("pack without I/O registers", [PY, "flow/check_pack.py", f"{CASES}/pack_small.log",
                                        "--clock", "clk=50"], 1),
        ("truncated pack log", [PY, "flow/check_pack.py", f"{CASES}/pack_truncated.log"], 1),
        ("all seeds met", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_good}"] + holds, 0),
        ("committed seed missed", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_miss}", f"2={report_good}"] + holds, 1),
        ("only the committed seed met", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_miss}"] + holds, 1),
        ("missing report", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={scratch}/none.json"] + holds, 1),
        ("other seed's hold violated", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_good}",
                                        "--hold", f"1={hold_good}", "--hold", f"2={hold_bad}"] + holds[4:], 1),
        ("seed without a hold result", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_good}",
                                        "--hold", f"1={hold_good}"] + holds[4:], 1),
        ("hold result met with a negative slack", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}",
                                                   f"2={report_good}", "--hold", f"1={hold_good}", "--hold", f"2={hold_false}"] + holds[4:], 1),
        ("other seed's FIFO paths over bound", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}",
                                                f"2={report_good}"] + holds[:4] + txes + ["--fifo", f"1={fifo_good}",
                                                                                   "--fifo", f"2={fifo_bad}"], 1),
        ("seed without a FIFO result", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}",
                                        f"2={report_good}"] + holds[:4] + txes + ["--fifo", f"1={fifo_good}"], 1),
        ("FIFO result passed with a negative margin", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}",
                                                       f"2={report_good}"] + holds[:4] + txes + ["--fifo", f"1={fifo_good}",
                                                                                          "--fifo", f"2={fifo_false}"], 1),
        ("other seed's falling-edge path over half a period",
         [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_good}"] + holds[:8]
         + ["--txe", f"1={txe_good}", "--txe", f"2={txe_bad}"], 1),
        ("seed without a falling-edge result", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}",
                                                f"2={report_good}"] + holds[:8] + ["--txe", f"1={txe_good}"], 1),
        ("falling-edge result passed with a negative margin",
         [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_good}"] + holds[:8]
         + ["--txe", f"1={txe_good}", "--txe", f"2={txe_false}"], 1),
        ("documents", [PY, "flow/check_docs.py"] + sorted(__import__("glob").glob("doc/*.rst")), 0),
        ("malformed document", [PY, "flow/check_docs.py", f"{CASES}/bad_table.rst"], 1),
        ("crossing within bound", [PY, "flow/crossings.py", f"{CASES}/crossing_report.json",
                                   f"{CASES}/crossing_routed.json", "--period", "clka=20", "--period", "clkb=10"], 0),
        ("crossing over bound", [PY, "flow/crossings.py", f"{CASES}/crossing_report.json",
                                 f"{CASES}/crossing_routed.json", "--period", "clka=20", "--period", "clkb=0.5"], 1),
        ("crossing driven by logic", [PY, "flow/crossings.py", f"{CASES}/crossing_from_logic.json",
                                      f"{CASES}/crossing_routed.json", "--period", "clka=20", "--period", "clkb=10"], 1),
        ("crossing of an unknown clock", [PY, "flow/crossings.py", f"{CASES}/crossing_report.json",
                                          f"{CASES}/crossing_routed.json", "--period", "clka=20"], 1),
        ("stamp with a missing input", [PY, "flow/stamp.py", stamp, "--inputs", f"{scratch}/none", "--outputs", report_good, "--", "true"], 1),
        ("stamp with an unwritten output", [PY, "flow/stamp.py", stamp, "--inputs", report_good, "--outputs", f"{scratch}/none", "--", "true"], 1),
    ]
    passed = failed = 0
    for name, command, expected, *prepare in checks:
        if prepare:
            try:
                prepare[0]()
            except OSError as error:
                print(f"FAIL {name}: could not prepare the input: {error}")
                failed += 1
                continue
        got = run(command)
        # a hold violation must be told apart from a check that could not run (exit 2)
        if expected == "violation":
            ok, wanted = got == 1, "1 (a violation)"
        else:
            ok, wanted = (got == 0) == (expected == 0), "0" if expected == 0 else "non-zero"
        print(f"{'ok  ' if ok else 'FAIL'} {name}: exit {got}, expected {wanted}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    if not failed:
        shutil.rmtree(scratch, ignore_errors=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
