#!/usr/bin/env python3
"""CI driver: run every check, several at once, and close with one pass/fail count."""
import concurrent.futures
import os
import subprocess
import sys
import time

BUILD = os.environ.get("BUILD", "build")

# name, make target, stages that must pass first
STAGES = [
    ("lint", "lint", []),
    ("reference model", "refmodel", []),
    ("model tests", "model-test", ["reference model"]),
    ("flow self-test", "flow-selftest", []),
    ("constraints", "constraints-check", []),
    ("documents", "docs-check", []),
    ("fft unit", "fft-test", ["reference model"]),
    ("lane unit", "lane-test", ["reference model"]),
    ("lane trace probe", "lane-probe", ["reference model"]),
    ("accumulator unit", "accum-test", ["reference model"]),
    ("peak search unit", "peak-test", ["reference model"]),
    ("infrastructure unit", "infra-test", []),
    ("control unit", "control-test", []),
    ("capture unit", "capture-test", ["reference model"]),
    ("top-level smoke", "toptb-smoke TOPTB_JOBS=4", ["reference model"]),
    ("four-state run", "fourstate", []),
    ("synthesis", "synth", []),
    ("resources", "resources", ["synthesis"]),
    ("pack", "pack", ["synthesis"]),
    ("netlist cell models", "netlist-cells", ["synthesis"]),
    ("planted faults", "mutants", []),
]


def run_stage(name, target):
    words = target.split()
    log = os.path.join(BUILD, "ci", words[0] + ".log")
    start = time.time()
    with open(log, "w") as out:
        result = subprocess.run(["make", *words, f"BUILD={BUILD}"], stdout=out, stderr=subprocess.STDOUT)
    return name, result.returncode, time.time() - start, log


def tail(path, count=25):
    with open(path, errors="replace") as f:
        return "".join(f.readlines()[-count:])


def main():
    os.makedirs(os.path.join(BUILD, "ci"), exist_ok=True)
    workers = int(os.environ.get("CI_JOBS", "6"))
    done, outcome, pending, running = set(), {}, list(STAGES), {}
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        while pending or running:
            for stage in list(pending):
                name, target, needs = stage
                if any(n in outcome and outcome[n] != 0 for n in needs):
                    outcome[name] = "blocked"
                    print(f"FAIL {name}: not run, {', '.join(needs)} failed", flush=True)
                    pending.remove(stage)
                elif all(n in done for n in needs):
                    running[pool.submit(run_stage, name, target)] = name
                    pending.remove(stage)
            if not running:
                continue
            finished, _ = concurrent.futures.wait(running, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                name, code, seconds, log = future.result()
                del running[future]
                outcome[name] = code
                if code == 0:
                    done.add(name)
                    print(f"ok   {name} ({seconds:.0f} s)", flush=True)
                else:
                    print(f"FAIL {name} ({seconds:.0f} s), exit {code}, log {log}:\n{tail(log)}", flush=True)
    passed = sum(1 for code in outcome.values() if code == 0)
    failed = len(outcome) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
