# Release 1.1 run

`make release` on a fresh clone of commit 282238d with `build/` a link to an
empty folder, started at 22:38 UTC on the 15-core machine and ended 93
minutes later with `release: 21 passed, 2 failed`. Nothing else ran beside
it apart from editing, a model build and a ten-second model run, where release 1.0's run
(154 minutes) shared the machine with other work for its first 40 minutes.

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
| prepare (model library, synthesis, resources) | pass | 4 min | check_resources: pass, 120 MULT18X18D against 140 |
| place and route, four seeds, hold, crossings | pass | 51 min | `closure PASS`; clk_core 68.21 / 73.28 / 63.19 / 64.11 MHz, clk_sram 136.65 / 134.34 / 143.37 / 130.53 MHz on seeds 1 to 4; hold met on every seed, worst 0.317 ns; crossings worst 1.43 ns; 59,885 LUT4 before packing, 64,671 TRELLIS_COMB, 45,935 FF, 155 DP16KD, 120 MULT18X18D |
| top-level full set with coverage | pass | 88 min | `75 passed, 0 failed` (73 tests and the two stall identities); RTL line coverage 97.3 % (2,802 of 2,880 lines) |
| netlist smoke test | pass | 35 min | `2 passed, 0 failed`: registers 77 checks, single_pass 23 checks, 1,003 core cycles/s |
| detection | pass | 56 min | `796 passed, 0 failed` and `488 passed, 0 failed`; threshold 609.5; P_d 0.35 / 0.633 at 25 / 26 dB-Hz bit-exact, 0.325 / 0.575 for the twin |
| handoff from a full search | **fail** | 65 min | `173 passed, 5 failed`: within 12.5 Hz steady 80/80 and throttle 80/80 at 40 and 35 dB-Hz, 79/80 and 76/80 at 30 dB-Hz, steady 72/76 at 27.5 dB-Hz |
| handoff, windowed | **fail** | 80 min | `16 passed, 2 failed`: within 12.5 Hz steady and throttle 200/200 at 40, 35 and 30 dB-Hz, steady 198/200 at 27.5 dB-Hz |
| model runs (signs, jerk signs, speed, scaling, loss, C/N0 calibration, boundary, rate bias) | pass | 6 min | fixed-point loss at most 0.03 dB from 25 to 45 dB-Hz; window boundary worst 0.98 Hz; rate bias within +-0.79 Hz |
| jerk loss | pass | 18 min | `9 passed, 0 failed`: fixed-point loss 0.02 to 0.03 dB on ascent-profile signals |
| CI | pass | 20 min | `21 passed, 0 failed` |
| lane jerk tests, full form | pass | 1 min | `78 passed, 0 failed` |
| netlist cell models | pass | 2 min | `25 passed, 0 failed` |
| protocol models | pass | 2 min | `3 passed, 0 failed`: 429,009, 1,111,728 and 1,555,021 states |
| transforms out of context | pass | 3 min | forward 149.57 MHz, inverse 139.43 MHz (65 MHz target) |
| lane out of context | pass | 7 min | 80.88 MHz (65 MHz target) |
| trajectory generator out of context | pass | under 1 min | 251.07 MHz (65 MHz target) |
| accumulator out of context | pass | 3 min | 85.84 MHz (65 MHz target) |
| peak search out of context | pass | 1 min | 118.29 MHz (65 MHz target) |
| SRAM controller out of context | pass | under 1 min | clk_sram 176.06 / 181.32 / 168.44 MHz on seeds 1 to 3 (130 MHz target) |
| capture out of context | pass | under 1 min | clk_core 95.01 MHz (65 MHz target), clk_adc 216.40 MHz |
| trace out of context | pass | 1 min | 98.40 / 95.36 MHz on seeds 1 and 2 (65 MHz target) |
| bitstream | pass | under 1 min | 1,694,636 bytes from seed 1 |
| placement and floorplan | pass | 1 min | picture drawn; floorplan tables written; self-check caught its planted faults |

## The two failures

Both handoff parts fail on their checks below 35 dB-Hz, where the handoff
stays within half a fine cell only with a probability. This is the target
missed below 35 dB-Hz, kept as failing checks and listed in the README's
known issues. Every check at 40 and 35 dB-Hz passed, the throttle change
included. The figures equal those of the development runs of commit 7b85bee
in runs/model/handoff.md, trial by trial, the full search included, which
there took its T0 searches from a cache and here searched them afresh.

## Against the development runs

Place and route, the out-of-context parts, the full set's coverage and the
jerk loss gave the figures of the development runs of the same RTL
(d30ed60 and 4a2f939) exactly, and the netlist smoke test the same checks
and results at a similar speed. The full set has one
test more than there, handoff_third, and handoff_refine now runs the release
1.1 handoff procedure (runs/toptb/handoff.md). The rate-bias run's figures
differ by up to 0.08 Hz from its record, which was made on the first model;
the model of release 1.0 gives the release 1.1 figures too, so release 1.0's
record was wrong to say that the run repeated them. The record now has the
release figures.

The placement picture is runs/pnr/placement-seed1.png, and the tables of
doc/floorplan.rst were pasted from this run's `floorplan_tables.rst`.

## Records

The figures above are taken into runs/pnr/full-device.md and hold.md,
runs/toptb/full-set.md and coverage.md, runs/toptb/netlist-smoke.md,
runs/model/handoff.md and rate-bias.md, and doc/floorplan.rst. Of the model
runs whose records are not rewritten, detection, fixed-point loss, jerk
loss and window boundary gave the figures of their records again, signs and
jerk signs passed their 20 and 52 checks, and the scaling run, which has no
checks, was not compared with its record.
