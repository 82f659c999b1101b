# Release 1.3 run

`make release` on a fresh clone of commit 5093122 with `build/` an empty
folder, started at 23:41 UTC on the 15-core machine (2.0 GHz cores) and
ended 120 minutes later with `release: 20 passed, 4 failed`. Two of the
failures are the handoff parts' checks below 35 dB-Hz, a listed miss. The
other two are the CI part, whose tests ran starved under nice and hit two
time-outs, and the full top-level set, where two tests kept expectations of
the bridge's old rate (both below). Beside it ran editing, reading its logs,
and two short test runs named below.

Tools, as the run printed them:

    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    ecppack: installed
    OpenSTA: 3.1.0
    Verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog: Icarus Verilog version 13.0 (stable) (v13_0)
    rumur: Rumur version v2025.02.02-1
    g++: g++ (Debian 12.4.0-5) 12.4.0
    python3: Python 3.11.7

## Parts

| Part | Verdict | Time | Figure |
|---|---|---|---|
| prepare (model library, synthesis, resources) | pass | 5 min | check_resources: pass, 120 MULT18X18D against 140 |
| place and route, four seeds, hold, FIFO data paths, crossings | pass | 39 min | `closure PASS`; clk_core 69.22 / 73.58 / 72.99 / 63.67 MHz, clk_sram 147.62 / 159.72 / 137.40 / 143.35 MHz on seeds 1 to 4; hold met on every seed, worst 0.317 ns; FIFO data paths met on every seed, least margin 7.305 / 7.437 / 7.502 / 7.627 ns; crossings worst 1.72 ns; 60,152 LUT4 before packing, 64,966 TRELLIS_COMB, 45,894 FF, 155 DP16KD, 120 MULT18X18D |
| top-level full set with coverage | **fail** | 88 min | `93 passed, 2 failed` (93 tests and the two stall identities): trace_pre and trace_reset_sram; RTL line coverage 97.4 % (2,824 of 2,899 lines) |
| netlist smoke test | pass | 37 min | `2 passed, 0 failed`: registers 77 checks, single_pass 23 checks, 804 core cycles/s |
| detection | pass | 88 min | `796 passed, 0 failed` and `488 passed, 0 failed`; threshold 609.5; P_d 0.35 / 0.633 at 25 / 26 dB-Hz bit-exact, 0.325 / 0.575 for the twin |
| handoff from a full search | **fail** | 97 min | `173 passed, 5 failed`: within 12.5 Hz steady 80/80 and throttle 80/80 at 40 and 35 dB-Hz, 79/80 and 76/80 at 30 dB-Hz, steady 72/76 at 27.5 dB-Hz |
| handoff, windowed | **fail** | 114 min | `16 passed, 2 failed`: within 12.5 Hz steady and throttle 200/200 at 40, 35 and 30 dB-Hz, steady 198/200 at 27.5 dB-Hz |
| model runs (signs, jerk signs, cubic terms, speed, scaling, loss, C/N0 calibration, boundary, rate bias) | pass | 15 min | `6`, `145`, `13` and `97 passed, 0 failed` |
| jerk loss | pass | 44 min | `9 passed, 0 failed` |
| CI | **fail** | 52 min | `19 passed, 2 failed`: the smoke set's jerk_job timed out at 1,800 s, and planted fault M14's lane test timed out |
| lane jerk tests, full form | pass | 2 min | `78 passed, 0 failed` |
| accumulator planted faults | pass | 24 min | `20 planted faults caught` |
| netlist cell models | pass | 4 min | `25 passed, 0 failed` |
| protocol models | pass | 2 min | `3 passed, 0 failed`: 429,009, 1,111,728 and 615,969 states |
| transforms out of context | pass | 4 min | forward 149.57 MHz, inverse 139.43 MHz (65 MHz target) |
| lane out of context | pass | 11 min | 92.83 MHz (65 MHz target) |
| trajectory generator out of context | pass | under 1 min | 251.07 MHz (65 MHz target) |
| accumulator out of context | pass | 4 min | 89.57 MHz (65 MHz target) |
| peak search out of context | pass | 1 min | 118.29 MHz (65 MHz target) |
| SRAM controller out of context | pass | under 1 min | clk_sram 181.32 and 168.44 MHz on the seeds it printed (130 MHz target) |
| capture out of context | pass | under 1 min | clk_core 95.01 MHz (65 MHz target), clk_adc 216.40 MHz |
| trace out of context | pass | 1 min | 98.40 / 95.36 MHz on seeds 1 and 2 (65 MHz target) |
| bitstream | pass | under 1 min | 1,711,639 bytes from seed 1 |
| placement and floorplan | pass | 1 min | picture drawn; floorplan tables written; self-check caught its planted faults |

## The CI part's time-outs

The release flow ran CI as a background part under nice 10, with its
scheduling group at nice 10 too (the fix of the release 1.2 run). Beside the
full set's seven simulations and the four place-and-route seeds at normal
priority, the CI tests got about a tenth of a core each, and two of them ran
past time-outs that are set for a whole core:

    FAIL jerk_job: time-out after 1800 s (1800 s)
    FAIL M14 rtl/core/acq_lane_frontend.v: lane-test timed out

Both were run again alone on the same clone after the release had ended its
place and route and full set, and passed:

    PASS jerk_job: 32 checks passed, 0 failed, exit code 0 (223 s, 5804 core cycles/s)
    ok   M14 rtl/core/acq_lane_frontend.v:112 plus_to_minus -> lane-test: caught

Every other CI part passed, and a clean-clone CI run of the same RTL and
tests passed whole (runs/ci/clean-clone.md). Commit cc305b3 makes CI a
foreground part; no release has run with it.

## The full set's failures

trace_pre and trace_reset_sram failed on expectations of the bridge's old
rate, which the one-word rule cut from the core side's 98.3 MB/s to
44.4 MB/s. trace_pre's wait for a 2048-record shot was 0.74 ms too short,
and trace_reset_sram's continuous shot now drops entries (TRACE_LOST 2,554),
which the test counted as faults. Commit 721c020 changes the two tests, and
both pass on the same RTL (runs/toptb/full-set.md). The verdict of the part
stays a failure.

## The handoff failures

Both handoff parts fail on their checks below 35 dB-Hz, the target missed
below 35 dB-Hz and listed in the README's known issues. Every check at 40
and 35 dB-Hz passed. The model did not change in release 1.3, and every
model-side part gave release 1.2's figures line for line.

## Against release 1.2

The RTL changed in three places: the sequencer aborts on an sram reset also
after the last pass, the USB bridge drives one word at a time and finishes a
record cut by a usb reset, and VERSION reads 0x00010300. The full set has
eight tests more and every record and grid against the model passed; its
whole-capture tests ran at a whole core this time, so the part took 88
minutes against 222. Place and route closed on every seed with more margin
than in release 1.2 (worst clk_core seed 63.67 against 57.44 MHz), and the
closure verdict now bounds the dual-clock FIFOs' data paths. The bridge's
store and logic added 252 LUT4. The out-of-context parts gave release 1.2's
figures, and the protocol model of the bridge has 615,969 states against
1,555,021, with the new rules and a stricter host. The netlist smoke test
ran at 804 core cycles/s against 382 on a less loaded machine.

The placement picture is runs/pnr/placement-seed1.png, and the tables of
doc/floorplan.rst were pasted from this run's `floorplan_tables.rst`.

## Records

The figures above are taken into runs/pnr/full-device.md and hold.md,
runs/toptb/full-set.md and coverage.md, doc/floorplan.rst and the README.
The records of the model runs, whose figures did not change, are not
rewritten. The logs stay in the run's build folder and are not committed.
