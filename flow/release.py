#!/usr/bin/env python3
"""Release run: every result outside CI, side by side within a core budget."""

import argparse
import datetime
import os
import re
import signal
import subprocess
import sys
import time

def background_group():
    """Runs in a background part's child after setsid. With the kernel's autogroup scheduling on, each new
    session is a group of its own and the groups share the cores equally whatever their tasks' nice
    values, so a background part has to lower its group's weight as well."""
    try:
        with open("/proc/self/autogroup", "w") as group:
            group.write("10")
    except OSError:
        pass  # no autogroup scheduling in this kernel: nice alone orders the parts


# name, make arguments, parts it needs, figure lines (regular expressions), time-out in minutes, background.
# Foreground parts hold the long single-threaded jobs (place and route seeds, the longest top-level
# tests) and CI, whose tests have time-outs set for a whole core, and run at normal priority;
# background parts run under nice and take the cores left over, so they never stretch the longest
# path. Parts that share the model library or the synthesis
# need "prepare", which builds them once, so two makes never write the same file. CI has a build
# folder of its own.
PARTS = [
    ("prepare", ["refmodel", "resources", "{build}/model/acqruns", "{build}/model/acqdetect",
                 "{build}/netlist/cells/cells_sim_ecp5.v"], [], [r"check_resources", r"LUT4"], 60, False),
    ("place and route", ["pnr"], ["prepare"],
     [r"closure (PASS|FAIL)", r"^\| \$glbnet\$clk_(core|sram) \|", r"^Hold", r"^FIFO data paths",
      r"^Falling-edge paths"], 300, False),
    ("top-level full set with coverage", ["toptb-coverage", "TOPTB_JOBS=7"], ["prepare"],
     [r"^\d+ passed, \d+ failed$", r"RTL line coverage"], 300, False),
    ("netlist smoke test", ["netlist-smoke", "NETLIST_JOBS=2"], ["prepare"],
     [r"^(PASS|FAIL) ", r"^\d+ passed, \d+ failed$"], 300, False),
    ("detection", ["model-detect", "model-detect-steps", "MODEL_DETECT_THREADS=6"], ["prepare"],
     [r"^\d+ passed, \d+ failed$"], 360, True),
    ("handoff from a full search", ["model-handoff-search", "MODEL_HANDOFF_THREADS=4"], ["prepare"],
     [r"^\d+ passed, \d+ failed$"], 360, True),
    ("handoff, windowed", ["model-handoff", "MODEL_HANDOFF_THREADS=3"], ["prepare"],
     [r"^\d+ passed, \d+ failed$"], 360, True),
    ("model runs", ["model-runs-basic", "MODEL_RUNS_THREADS=3"], ["prepare"], [r"^\d+ passed, \d+ failed$"], 360, True),
    ("jerk loss", ["model-jerk-loss", "MODEL_RUNS_THREADS=3"], ["prepare"], [r"^\d+ passed, \d+ failed$"], 120, True),
    ("CI", ["ci", "BUILD={build}/ci-release", "CI_JOBS=4"], [], [r"^\d+ passed, \d+ failed$"], 120, False),
    ("lane jerk tests, full form", ["lane-jerk-full"], ["prepare"], [r"^\d+ passed, \d+ failed$"], 60, True),
    ("accumulator planted faults", ["accum-mutants", "-j3"], ["prepare"], [r"^\d+ planted faults caught$"], 60, True),
    ("netlist cell models", ["netlist-cells", "netlist-cells-selfcheck"], ["prepare"], [r"^\d+ passed, \d+ failed$"], 60, True),
    ("protocol models", ["model"], [], [r"^(PASS|FAIL) ", r"^\d+ passed, \d+ failed$"], 90, True),
    ("protocol model variants", ["model-mutants"], ["protocol models"], [r"^\d+ passed, \d+ failed$"], 60, True),
    ("transforms out of context", ["fft-ooc"], [], [r"Max frequency"], 120, True),
    ("lane out of context", ["lane-ooc"], [], [r"Max frequency"], 180, True),
    ("trajectory generator out of context", ["trajgen-ooc"], [], [r"Max frequency"], 60, True),
    ("accumulator out of context", ["accum-ooc"], [], [r"Max frequency"], 120, True),
    ("peak search out of context", ["accum-peak-ooc"], [], [r"Max frequency"], 120, True),
    ("SRAM controller out of context", ["infra-ooc"], [], [r"^seed \d", r"Max frequency"], 120, True),
    ("capture out of context", ["capture-ooc"], [], [r"Max frequency"], 120, True),
    ("trace out of context", ["trace-ooc"], [], [r"^seed \d"], 120, True),
    ("USB bridge out of context", ["usb-ooc"], [], [r"^seed \d", r"Max frequency"], 60, True),
    ("bitstream", ["bitstream"], ["place and route"], [r"bitstream"], 30, False),
    ("placement and floorplan", ["placement", "floorplan", "floorplan-selfcheck"], ["place and route"], [r"placement|floorplan"], 30, False),
]

TOOLS = [
    ("yosys", ["yosys", "-V"]),
    ("nextpnr-ecp5", ["nextpnr-ecp5", "--version"]),
    ("ecppack", ["ecppack", "--help"]),
    ("OpenSTA", ["sta", "-version"]),
    ("Verilator", ["verilator", "--version"]),
    ("Icarus Verilog", ["iverilog", "-V"]),
    ("rumur", ["rumur", "--version"]),
    ("g++", ["g++", "--version"]),
    ("python3", ["python3", "--version"]),
]


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    text = (result.stdout + result.stderr).strip().splitlines()
    # ecppack has no version flag; its help names the tool only
    if command[0] == "ecppack":
        return (True, "installed") if text else (None, "no output")
    if result.returncode != 0 or not text:
        return None, "exit %d" % result.returncode
    return True, text[0].strip()


def git(*args):
    return subprocess.run(["git"] + list(args), capture_output=True, text=True).stdout.strip()


def figures(log_path, patterns):
    found = []
    try:
        with open(log_path, errors="replace") as log:
            lines = log.read().splitlines()
    except OSError:
        return ["log missing"]
    for pattern in patterns:
        matches = [line.strip() for line in lines if re.search(pattern, line)]
        found.extend(matches[-4:])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--only", nargs="*", help="run only these parts (and what they need)")
    parser.add_argument("--list", action="store_true")
    args = parser.parse_args()

    if args.list:
        for name, make_args, needs, _, minutes, background in PARTS:
            print("%-36s %-10s make %s" % (name, "background" if background else "", " ".join(make_args)))
        return 0

    build = os.path.abspath(args.build)
    out = os.path.join(build, "release")
    os.makedirs(out, exist_ok=True)
    parts = {p[0]: p for p in PARTS}
    chosen = list(parts)
    if args.only:
        unknown = [n for n in args.only if n not in parts]
        if unknown:
            print("release: unknown parts: %s" % ", ".join(unknown))
            return 1
        wanted = set()
        stack = list(args.only)
        while stack:
            name = stack.pop()
            if name not in wanted:
                wanted.add(name)
                stack.extend(parts[name][2])
        chosen = [n for n in chosen if n in wanted]

    # Header: commit and tools
    header = ["commit %s%s" % (git("rev-parse", "HEAD"), " (uncommitted changes)" if git("status", "--porcelain") else ""),
              "started %s UTC on %d cores" % (datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M"),
                                            os.cpu_count() or 0)]
    for label, command in TOOLS:
        ok, text = tool_version(command)
        header.append("%s: %s" % (label, text if ok else "NOT AVAILABLE (%s)" % text))
    for line in header:
        print(line, flush=True)

    state = {n: "waiting" for n in chosen}
    running = {}
    results = {}
    start_all = time.monotonic()
    while any(s in ("waiting", "running") for s in state.values()):
        # Finished parts
        for name, (process, started, log) in list(running.items()):
            code = process.poll()
            if code is None and time.monotonic() - started > parts[name][4] * 60:
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                code = "time-out after %d min" % parts[name][4]
            if code is None:
                continue
            seconds = time.monotonic() - started
            ok = code == 0
            state[name] = "passed" if ok else "failed"
            results[name] = (ok, seconds, code, figures(log.name, parts[name][3]))
            log.close()
            del running[name]
            print("%s %s after %.0f min%s" % ("done" if ok else "FAILED", name, seconds / 60,
                                             "" if ok else " (exit %s, log %s)" % (code, log.name)), flush=True)

        # A part whose needs failed cannot run
        for name in chosen:
            if state[name] == "waiting" and any(state.get(n) == "failed" for n in parts[name][2]):
                state[name] = "failed"
                results[name] = (False, 0.0, "not run", ["not run: %s failed" % ", ".join(parts[name][2])])
                print("FAILED %s: not run" % name, flush=True)

        # Start every part whose needs have passed
        for name in chosen:
            if state[name] != "waiting" or any(state.get(n) != "passed" for n in parts[name][2]):
                continue
            make_args = [a.format(build=build) for a in parts[name][1]]
            if not any(a.startswith("BUILD=") for a in make_args):
                make_args.append("BUILD=" + build)
            command = ["make"] + make_args
            if parts[name][5]:
                command = ["nice", "-n", "10"] + command
            log = open(os.path.join(out, re.sub(r"\W+", "-", name).strip("-") + ".log"), "w")
            log.write(" ".join(command) + "\n")
            log.flush()
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True,
                                       preexec_fn=background_group if parts[name][5] else None)
            running[name] = (process, time.monotonic(), log)
            state[name] = "running"
            print("start %s: %s" % (name, " ".join(command)), flush=True)
        time.sleep(5)

    # One line per part
    lines = []
    for name in chosen:
        ok, seconds, code, found = results[name]
        lines.append("%s %s (%.0f min): %s" % ("PASS" if ok else "FAIL", name, seconds / 60,
                                               " | ".join(found) if found else "no figure line"))
    passed = sum(1 for n in chosen if results[n][0])
    failed = len(chosen) - passed
    total = (time.monotonic() - start_all) / 60
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write("\n".join(header + lines) + "\n")
        summary.write("release: %d passed, %d failed in %.0f min\n" % (passed, failed, total))
    print("\n".join(lines))
    print("release: %d passed, %d failed in %.0f min" % (passed, failed, total))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
