#!/usr/bin/env python3
"""Runs the top-level tests, a few at a time, and prints one summary line."""

import argparse
import concurrent.futures
import filecmp
import os
import re
import shutil
import subprocess
import sys
import time

SINGLE = "tests/cases/single_pass.case"

# Second stall pattern: another TXE seed and another SRAM-to-core clock ratio
STALL = ["+txe_seed=977", "+sram_seed=31", "+verilator+seed+5", "+sram_period_ps=11400"]

# ADC clock at the drift extremes, with the pin model's wander of 2,000 ppm over 5 ms
SLOW = ["+adc_ppm=-10000"]
FAST = ["+adc_ppm=10000"]

# name, sets, plusargs, time-out in seconds
TESTS = [
    ("selftest", "smoke full", ["+test=selftest"], 300),
    ("single_pass", "smoke full", ["+test=job", "+case=" + SINGLE, "+dump={out}/single_pass"], 1800),
    ("registers", "smoke full", ["+test=registers"], 900),
    ("errors", "smoke full", ["+test=errors"], 1800),
    ("reset_core", "smoke", ["+test=reset", "+domain=core"], 900),
    ("reset_sram", "smoke", ["+test=reset", "+domain=sram"], 900),
    ("reset_adc", "smoke", ["+test=reset", "+domain=adc"], 900),
    ("reset_usb", "smoke", ["+test=reset", "+domain=usb"], 900),
    ("single_pass_stall", "full", ["+test=job", "+case=" + SINGLE, "+dump={out}/single_pass_stall"] + STALL, 1800),
    ("reset_core_full", "full", ["+test=reset", "+domain=core", "+full=1"], 1800),
    ("reset_sram_full", "full", ["+test=reset", "+domain=sram", "+full=1"], 1800),
    ("reset_adc_full", "full", ["+test=reset", "+domain=adc", "+full=1"], 1800),
    ("reset_usb_full", "full", ["+test=reset", "+domain=usb", "+full=1"], 1800),
    ("stop", "full", ["+test=stop"], 2400),
    ("capture_search", "full", ["+test=capture_search"], 1800),
    ("usb_record", "full", ["+test=usb_record"], 1800),
    ("rate_track", "full", ["+test=job", "+case=tests/cases/rate_track.case"], 1800),
    ("two_prn", "full", ["+test=job", "+case=tests/cases/two_prn.case", "+expect_skew=1"] + STALL, 3600),
    # Jerk term: jerks of both signs with changing column walks, the column check, an ascent profile
    ("jerk_job", "smoke full", ["+test=jerk_job", "+case=tests/cases/jerk_job.case", "+expect_skew=1"] + STALL, 1800),
    ("jerk_errors", "smoke full", ["+test=jerk_errors", "+case=tests/cases/jerk_job.case"], 900),
    ("jerk_long", "full",
     ["+test=jerk_job", "+case=tests/cases/jerk_long.case", "+walk_changes=8", "+dump={out}/jerk_long"], 7200),
    ("jerk_long_stall", "full",
     ["+test=jerk_job", "+case=tests/cases/jerk_long.case", "+walk_changes=8", "+dump={out}/jerk_long_stall",
      "+expect_skew=1"] + STALL, 7200),
    ("ascent", "full", ["+test=ascent", "+case=tests/cases/ascent.case"], 7200),
    ("capture_short", "smoke", ["+test=capture", "+capture_ms=6"] + FAST, 1200),
    ("clock_loss_short", "smoke", ["+test=clock_loss"] + SLOW, 1200),
    ("capture_sram_reset", "smoke full", ["+test=capture_reset", "+domain=sram"] + SLOW, 900),
    ("capture_adc_reset", "smoke", ["+test=capture_reset", "+domain=adc"] + FAST, 900),
    ("snapshot_stamp", "full", ["+test=snapshot_stamp"] + FAST, 12600),
    ("capture_slow", "full", ["+test=capture"] + SLOW, 7200),
    ("capture_fast", "full", ["+test=capture"] + FAST, 7200),
    ("clock_loss_slow", "full", ["+test=clock_loss", "+full=1"] + SLOW, 7200),
    ("clock_loss_fast", "full", ["+test=clock_loss", "+full=1"] + FAST, 7200),
    ("capture_adc_reset_full", "full", ["+test=capture_reset", "+domain=adc", "+full=1"] + FAST, 7200),
    ("capture_priority", "full", ["+test=capture_priority"] + FAST, 1800),
    ("trace_selftest", "smoke full", ["+test=trace_selftest"], 300),
    ("trace_drain", "smoke full", ["+test=trace_drain"], 900),
    ("trace_overflow", "smoke full", ["+test=trace_overflow"], 900),
    ("trace_pre", "full", ["+test=trace_pre"], 1200),
    ("trace_correlation", "full", ["+test=trace_correlation"], 900),
    ("trace_power", "full", ["+test=trace_power"], 900),
    ("trace_accum", "full", ["+test=trace_accum"], 1800),
    ("trace_trigger", "full", ["+test=trace_trigger"], 1800),
    ("trace_rearm", "full", ["+test=trace_rearm"], 1200),
    ("trace_events", "full", ["+test=trace_events"], 1800),
    ("trace_usb_reset", "full", ["+test=trace_usb_reset"], 1800),
    ("trace_job", "full", ["+test=trace_job"], 2400),
    ("trace_capture", "full", ["+test=trace_capture"], 9000),
    ("trace_queue", "smoke full", ["+test=trace_queue"], 900),
    ("trace_force", "full", ["+test=trace_force"], 900),
    ("trace_priority", "full", ["+test=trace_priority"], 1800),
    ("trace_capture_end", "full", ["+test=trace_capture_end"], 7200),
    # Trace across core, sram and adc resets, with ARM in the first frame after each release
    ("trace_reset_core", "full", ["+test=trace_reset_core"], 1200),
    ("trace_reset_sram", "full", ["+test=trace_reset_sram"], 1200),
    ("trace_reset_sram_events", "full", ["+test=trace_reset_sram_events"], 1200),
    ("trace_reset_adc", "smoke full", ["+test=trace_reset_adc"], 600),
    ("trace_clear", "full", ["+test=trace_clear"], 2400),
    # Bridge record protocol, directed from the protocol model's counterexamples
    ("usb_reset_on_pins", "smoke full", ["+test=usb_reset_on_pins"], 600),
    ("usb_cand_priority", "smoke full", ["+test=usb_cand_priority"], 600),
    ("usb_lost_count", "full", ["+test=usb_lost_count"], 600),
    ("usb_trace_restart", "full", ["+test=usb_trace_restart"], 600),
    ("usb_bounce_push", "full", ["+test=usb_bounce_push"], 600),
    ("usb_last_rejected", "full", ["+test=usb_last_rejected"], 600),
    ("usb_restart_lost", "full", ["+test=usb_restart_lost"], 600),
    # sram abort with the bridge full, a record cut by a usb reset, and the host's parser under backpressure
    ("usb_abort_candidate", "full", ["+test=usb_abort_candidate"], 900),
    ("usb_abort_job_end", "smoke full", ["+test=usb_abort_job_end"], 600),
    ("usb_cut_job_end", "smoke full", ["+test=usb_cut_job_end"], 600),
    ("usb_cut_trace", "smoke full", ["+test=usb_cut_trace"], 600),
    ("usb_cut_candidate", "full", ["+test=usb_cut_candidate"], 900),
    ("usb_backpressure_parse", "full", ["+test=usb_backpressure_parse"], 1800),
    ("usb_cut_replay", "full", ["+test=usb_cut_replay"], 900),
    ("usb_cut_twice", "full", ["+test=usb_cut_twice"], 900),
    # Records finished on the pins through a core reset, a loss of lock and a pin reset, and the trace drain
    # with the chip always ready
    ("usb_finish_core", "smoke full", ["+test=usb_finish_core", "+taken=7"], 300),
    ("usb_finish_core_1", "smoke full", ["+test=usb_finish_core", "+taken=1"], 300),
    ("usb_finish_core_3", "smoke full", ["+test=usb_finish_core", "+taken=3"], 300),
    ("usb_finish_core_5", "smoke full", ["+test=usb_finish_core", "+taken=5"], 300),
    ("usb_finish_core_capture", "full", ["+test=usb_finish_core", "+taken=7", "+capture_end=full"], 7200),
    ("usb_finish_lock", "smoke full", ["+test=usb_finish_lock", "+taken=6"], 300),
    ("usb_finish_lock_relock", "smoke full", ["+test=usb_finish_lock", "+taken=6", "+ready=relock"], 300),
    ("usb_finish_pin", "smoke full", ["+test=usb_finish_pin", "+taken=6"], 300),
    ("trace_drain_full", "full", ["+test=trace_drain_full"], 900),
    # Handoff procedure, T0 to T5b, and again with the third capture of T5
    ("handoff_refine", "full", ["+test=handoff_refine"], 7200),
    ("handoff_third", "full", ["+test=handoff_refine", "+force_third=1"], 7200),
    # T5c captures noise alone, so the one of T5 and T5b with the larger best is kept
    ("handoff_keep_one", "full",
     ["+test=handoff_refine", "+force_third=1", "+force_miss=t5c", "+expect_third=1", "+expect_points=4"], 7200),
    # T5b captures noise alone, so the fit takes T2 to T5 and the handoff stays 0.2 s after T5b
    ("handoff_t5b_miss", "full",
     ["+test=handoff_refine", "+force_miss=t5b", "+expect_third=0", "+expect_points=4"], 7200),
    # T5b and T5c taken as weak and run again over every rate entry of the table
    ("handoff_rerun", "full",
     ["+test=handoff_refine", "+force_third=1", "+force_weak=t5b,t5c", "+expect_third=1", "+expect_points=5"], 7200),
    # Throttle change of -25.8 Hz/s^2 from 0.5 s before T2, where a sign error of J_4 forces a third capture
    ("handoff_jerk_sign", "full",
     ["+test=handoff_refine", "+case=tests/cases/handoff_throttle.case", "+expect_third=0", "+expect_points=5"],
     7200),
    # SPI port at the edges of its timing budget over a core cycle of SCK phases, and one step outside
    ("spi_timing", "smoke full", ["+test=spi_timing"], 900),
    ("spi_outside_high", "smoke full", ["+test=spi_outside_high", "+spi_phases=16"], 600),
    ("spi_outside_low", "smoke full", ["+test=spi_outside_low", "+spi_phases=16"], 600),
    ("spi_outside_setup", "smoke full", ["+test=spi_outside_setup", "+spi_phases=16"], 600),
    ("spi_outside_hold", "smoke full", ["+test=spi_outside_hold", "+spi_phases=16"], 600),
    ("spi_outside_gap", "smoke full", ["+test=spi_outside_gap", "+spi_phases=16"], 600),
    # Board events: loss of PLL lock and the reset pin in mid-job, RESET_CAUSE, no ADC clock, usb_clk stopped
    ("lock_drop", "smoke full", ["+test=lock_drop"], 900),
    ("pin_reset", "smoke full", ["+test=pin_reset"], 900),
    ("reset_cause", "smoke full", ["+test=reset_cause"], 300),
    ("adc_absent", "smoke full", ["+test=adc_absent", "+adc_absent=1", "+watch_release=1"], 900),
    ("usb_clk_stop", "full", ["+test=usb_clk_stop"], 1800),
    # Loss of lock with the PLL outputs off frequency and glitching, or stopped, while unlocked, and with a
    # capture, a job or a trace shot in flight
    ("lock_drop_fast", "smoke full", ["+test=lock_drop", "+unlock_mode=1"], 900),
    ("lock_drop_stopped", "smoke full", ["+test=lock_drop", "+unlock_mode=2"], 900),
    ("lock_capture", "smoke full", ["+test=lock_capture", "+unlock_mode=2"], 900),
    ("lock_trace_single", "smoke full", ["+test=lock_trace_single"], 900),
    ("lock_trace_continuous", "smoke full", ["+test=lock_trace_continuous", "+unlock_mode=1"], 900),
    # SPI frames across the release of the pin reset and of a loss of lock, a usb reset and a trace shot
    # while usb_clk is stopped
    ("spi_release", "smoke full", ["+test=spi_release"], 900),
    ("usb_reset_stopped", "smoke full", ["+test=usb_reset_stopped"], 300),
    ("usb_stop_trace", "smoke full", ["+test=usb_stop_trace"], 900),
    # SRAM read data window at both ends of the I/O timing budget, and 0.1 ns inside its edges
    ("sram_window_late", "full", ["+test=job", "+case=" + SINGLE, "+io_fwd_out_ps=4500", "+delayg_step_ps=35"], 1800),
    ("sram_window_late_edge", "full",
     ["+test=job", "+case=" + SINGLE, "+io_fwd_out_ps=4500", "+delayg_step_ps=35", "+sram_tco_ps=4240"], 1800),
    ("sram_window_early", "full", ["+test=job", "+case=" + SINGLE, "+io_fwd_out_ps=1500", "+delayg_step_ps=15"], 1800),
    ("sram_window_early_edge", "full", ["+test=job", "+case=" + SINGLE, "+io_fwd_out_ps=470", "+delayg_step_ps=15"], 1800),
]

# Runs that must fail. Such a run passes only if it ends with its summary line
# and exit code 1, and every failed check is one that the pattern names.
EXPECTED_FAIL = {
    "spi_outside_high": r"FAIL: spi outside high phase 0 of \d+ \(0 ps\)",
    "spi_outside_low": r"FAIL: spi outside low phase 0 of \d+ \(0 ps\)",
    "spi_outside_setup": r"FAIL: spi outside setup phase 0 of \d+ \(0 ps\)",
    "spi_outside_hold": r"FAIL: spi outside hold phase 0 of \d+ \(0 ps\)",
    "spi_outside_gap": r"FAIL: spi outside gap phase 0 of \d+ \(0 ps\)",
}

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")
RATE = re.compile(r"\(([0-9]+) core cycles/s\)")


def run(binary, out, name, plusargs, timeout, coverage):
    log_path = os.path.join(out, name + ".log")
    args = [binary] + [a.format(out=out) for a in plusargs]
    if coverage:
        args.append("+coverage_file=%s/%s.dat" % (out, name))
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(args) + "\n")
        log.flush()
        try:
            code = subprocess.run(args, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, False, "time-out after %d s" % timeout, time.monotonic() - start, None
    seconds = time.monotonic() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    summary = [SUMMARY.match(line) for line in lines]
    summary = [m for m in summary if m]
    rate = None
    for line in lines:
        m = RATE.search(line)
        if m:
            rate = int(m.group(1))
    if not summary:
        return name, False, "no summary line, exit code %d" % code, seconds, rate
    passed, failed = int(summary[-1].group(1)), int(summary[-1].group(2))
    text = "%d checks passed, %d failed, exit code %d" % (passed, failed, code)
    if name in EXPECTED_FAIL:
        fails = [line for line in lines if line.startswith("FAIL")]
        named = [line for line in fails if re.match(EXPECTED_FAIL[name], line)]
        ok = code == 1 and passed > 0 and failed > 0 and len(named) == len(fails) == failed
        return name, ok, "expected to fail, %s, %d of them as expected" % (text, len(named)), seconds, rate
    ok = code == 0 and failed == 0 and passed > 0
    return name, ok, text, seconds, rate


def same_results(out, first, second):
    """Records and every pass grid of two runs are identical."""
    a, b = os.path.join(out, first), os.path.join(out, second)
    if not (os.path.isdir(a) and os.path.isdir(b)):
        return False, "results of %s or %s missing" % (first, second)
    files = sorted(set(os.listdir(a)) | set(os.listdir(b)))
    grids = [f for f in files if f.startswith("grid_")]
    if "records.txt" not in files or not grids:
        return False, "records or grids missing"
    for f in files:
        if not (os.path.exists(os.path.join(a, f)) and os.path.exists(os.path.join(b, f))):
            return False, "%s only in one run" % f
        if not filecmp.cmp(os.path.join(a, f), os.path.join(b, f), shallow=False):
            return False, "%s differs" % f
    return True, "records and %d grids identical" % len(grids)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bin", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--set", default="smoke", choices=["smoke", "full"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--timeout", type=int, help="time-out of every test in seconds")
    parser.add_argument("--coverage", action="store_true", help="write line coverage of every test")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    chosen = [t for t in TESTS if args.set in t[1].split() and (not args.only or t[0] in args.only)]
    unknown = sorted(set(args.only or []) - {t[0] for t in TESTS})
    if unknown:
        print("FAIL unknown tests: %s" % " ".join(unknown))
        print("0 passed, 1 failed")
        return 1

    # Earlier results of the chosen tests only, so a partial run keeps the others' coverage
    for name, _, _, _ in chosen:
        shutil.rmtree(os.path.join(args.out, name), ignore_errors=True)
        for suffix in (".log", ".dat"):
            if os.path.exists(os.path.join(args.out, name + suffix)):
                os.remove(os.path.join(args.out, name + suffix))

    # Longest first, so the set ends soon after its longest test
    chosen.sort(key=lambda t: -t[3])
    passed = failed = 0
    if not os.access(args.bin, os.X_OK):
        print("FAIL testbench binary %s missing" % args.bin)
        print("0 passed, 1 failed")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.bin, args.out, name, plusargs, args.timeout or timeout, args.coverage)
                   for name, _, plusargs, timeout in chosen]
        for future in concurrent.futures.as_completed(futures):
            name, ok, text, seconds, rate = future.result()
            results[name] = ok
            speed = ", %d core cycles/s" % rate if rate else ""
            print("%s %s: %s (%.0f s%s)" % ("PASS" if ok else "FAIL", name, text, seconds, speed))
            sys.stdout.flush()
            passed += ok
            failed += not ok

    if "single_pass_stall" in results:
        ok, text = same_results(args.out, "single_pass", "single_pass_stall")
        print("%s stall_identity: %s" % ("PASS" if ok else "FAIL", text))
        passed += ok
        failed += not ok

    if "jerk_long_stall" in results:
        ok, text = same_results(args.out, "jerk_long", "jerk_long_stall")
        print("%s jerk_stall_identity: %s" % ("PASS" if ok else "FAIL", text))
        passed += ok
        failed += not ok

    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
