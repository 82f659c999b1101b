# Release 1.2 run

`make release` on a fresh clone of commit 5803264 with `build/` a link to an
empty folder, started at 02:52 UTC on the 15-core machine and ended 121
minutes later with `release: 22 passed, 2 failed`. Nothing else ran beside
it apart from editing and reading its logs. Its parts loaded the machine
more than release 1.1's did (load average above 20 in the first hour, with
place and route, the detection and both handoff runs beside the full set),
so the first whole-capture tests ran at 1,800 to 2,800 core cycles/s, and
the full set took 117 minutes against 88.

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
| place and route, four seeds, hold, crossings | pass | 58 min | `closure PASS`; clk_core 64.47 / 57.44 / 68.90 / 63.68 MHz, clk_sram 122.37 / 130.29 / 136.65 / 132.38 MHz on seeds 1 to 4; hold met on every seed, worst 0.317 ns; crossings worst 1.88 ns; 59,900 LUT4 before packing, 64,694 TRELLIS_COMB, 45,840 FF, 155 DP16KD, 120 MULT18X18D |
| top-level full set with coverage | pass | 117 min | `87 passed, 0 failed` (85 tests and the two stall identities); RTL line coverage 97.4 % (2,800 of 2,875 lines) |
| netlist smoke test | pass | 39 min | `2 passed, 0 failed`: registers 77 checks, single_pass 23 checks, 982 core cycles/s |
| detection | pass | 59 min | `796 passed, 0 failed` and `488 passed, 0 failed`; threshold 609.5; P_d 0.35 / 0.633 at 25 / 26 dB-Hz bit-exact, 0.325 / 0.575 for the twin |
| handoff from a full search | **fail** | 69 min | `173 passed, 5 failed`: within 12.5 Hz steady 80/80 and throttle 80/80 at 40 and 35 dB-Hz, 79/80 and 76/80 at 30 dB-Hz, steady 72/76 at 27.5 dB-Hz |
| handoff, windowed | **fail** | 87 min | `16 passed, 2 failed`: within 12.5 Hz steady and throttle 200/200 at 40, 35 and 30 dB-Hz, steady 198/200 at 27.5 dB-Hz |
| model runs (signs, jerk signs, cubic terms, speed, scaling, loss, C/N0 calibration, boundary, rate bias) | pass | 6 min | cubic terms `97 passed, 0 failed`; fixed-point loss at most 0.03 dB from 25 to 45 dB-Hz; window boundary worst 0.98 Hz; rate bias within +-0.79 Hz |
| jerk loss | pass | 19 min | `9 passed, 0 failed` |
| CI | pass | 25 min | `21 passed, 0 failed` |
| lane jerk tests, full form | pass | 1 min | `78 passed, 0 failed` |
| accumulator planted faults | pass | 9 min | `20 planted faults caught`, among them the four live or early reads of dmax and dmin |
| netlist cell models | pass | 2 min | `25 passed, 0 failed` |
| protocol models | pass | 2 min | `3 passed, 0 failed`: 429,009, 1,111,728 and 1,555,021 states |
| transforms out of context | pass | 3 min | forward 149.57 MHz, inverse 139.43 MHz (65 MHz target) |
| lane out of context | pass | 7 min | 92.83 MHz (65 MHz target) |
| trajectory generator out of context | pass | under 1 min | 251.07 MHz (65 MHz target) |
| accumulator out of context | pass | 3 min | 89.57 MHz (65 MHz target) |
| peak search out of context | pass | 1 min | 118.29 MHz (65 MHz target) |
| SRAM controller out of context | pass | under 1 min | clk_sram 176.06 / 181.32 / 168.44 MHz on seeds 1 to 3 (130 MHz target) |
| capture out of context | pass | under 1 min | clk_core 95.01 MHz (65 MHz target), clk_adc 216.40 MHz |
| trace out of context | pass | 1 min | 98.40 / 95.36 MHz on seeds 1 and 2 (65 MHz target) |
| bitstream | pass | under 1 min | 1,694,836 bytes from seed 1 |
| placement and floorplan | pass | 1 min | picture drawn; floorplan tables written; self-check caught its planted faults |

## The two failures

Both handoff parts fail on their checks below 35 dB-Hz, where the handoff
stays within half a fine cell only with a probability. This is the target
missed below 35 dB-Hz, kept as failing checks and listed in the README's
known issues. Every check at 40 and 35 dB-Hz passed, the throttle change
included. The model did not change in release 1.2 apart from the cubic-term
option of the float twin, which is off in these runs, and both parts gave
release 1.1's figures line for line.

## Against release 1.1

The RTL changed in three places: the segment chirp rides in the lane's block
record, the SPI slave takes a frame only after it has seen CS_n high out of
reset, and the accumulator copies dmax and dmin for the next scan only after
the previous read-out. The full set has twelve tests more (the eight board
event tests and four handoff branches), every one of them passed, and
coverage rose from 97.3 to 97.4 %. Place and route closed on every seed
again, with less margin on the worst seed (clk_core 57.44 against
63.19 MHz, on the segment store address path, whose logic did not change).
The lane out of context rose from 80.88 to 92.83 MHz and the accumulator
from 85.84 to 89.57 MHz. The model-side parts (detection, model runs, jerk
loss and both handoff runs) gave release 1.1's figures, and the model runs
now hold the cubic-term run (97 checks). The accumulator's planted faults
are a part of the release for the first time.

The placement picture is runs/pnr/placement-seed1.png, and the tables of
doc/floorplan.rst were pasted from this run's `floorplan_tables.rst`.

## Records

The figures above are taken into runs/pnr/full-device.md and hold.md,
runs/toptb/full-set.md, coverage.md and netlist-smoke.md, the board event
rows of doc/testplan.rst and doc/floorplan.rst. The records of the model
runs, whose figures did not change, are not rewritten. The logs stay in the
run's build folder and are not committed.
