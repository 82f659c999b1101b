#!/usr/bin/env python3
"""Run the flow's checkers on good and bad inputs; each bad input must fail."""
import json
import os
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

    checks = [
        ("resources at the limit", [PY, "flow/check_resources.py", f"{CASES}/stat_at_limit.json"], 0),
        ("141 multipliers", [PY, "flow/check_resources.py", f"{CASES}/stat_mult_over.json"], 1),
        ("truncated stat", [PY, "flow/check_resources.py", f"{CASES}/stat_truncated.json"], 1),
        ("pack log", [PY, "flow/check_pack.py", f"{CASES}/pack_small.log", "--min-iologic", "8"], 0),
        ("pack without I/O registers", [PY, "flow/check_pack.py", f"{CASES}/pack_small.log"], 1),
        ("truncated pack log", [PY, "flow/check_pack.py", f"{CASES}/pack_truncated.log"], 1),
        ("all seeds met", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_good}"], 0),
        ("committed seed missed", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_miss}", f"2={report_good}"], 1),
        ("only the committed seed met", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={report_miss}"], 1),
        ("missing report", [PY, "flow/pnr_report.py", "--committed", "1", f"1={report_good}", f"2={scratch}/none.json"], 1),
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
    for name, command, expected in checks:
        got = run(command)
        ok = (got == 0) == (expected == 0)
        print(f"{'ok  ' if ok else 'FAIL'} {name}: exit {got}, expected {'0' if expected == 0 else 'non-zero'}")
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
