# Release 1.2 run

`make release` on a fresh clone of commit 25ece71 with `build/` a link to an
empty folder, started at 05:31 UTC on the 15-core machine (2.0 GHz cores)
and ended 237 minutes later with `release: 21 passed, 3 failed`. Two of the
failures are the handoff parts' checks below 35 dB-Hz, a listed miss. The
third is the full top-level set, where capture_slow and capture_fast timed
out (below). Beside it ran only editing, reading its logs, and from 06:30
the development reruns of the board event tests named in
runs/toptb/board-events.md (under nice 19) and the two timed-out tests.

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
| prepare (model library, synthesis, resources) | pass | 8 min | check_resources: pass, 120 MULT18X18D against 140 |
| place and route, four seeds, hold, crossings | pass | 123 min | `closure PASS`; clk_core 64.47 / 57.44 / 68.90 / 63.68 MHz, clk_sram 122.37 / 130.29 / 136.65 / 132.38 MHz on seeds 1 to 4; hold met on every seed, worst 0.317 ns; crossings worst 1.88 ns; 59,900 LUT4 before packing, 64,694 TRELLIS_COMB, 45,840 FF, 155 DP16KD, 120 MULT18X18D |
| top-level full set with coverage | **fail** | 222 min | `85 passed, 2 failed` (85 tests and the two stall identities): capture_slow and capture_fast timed out at 7,200 s; RTL line coverage 97.4 % (2,800 of 2,875 lines, without those two) |
| netlist smoke test | pass | 95 min | `2 passed, 0 failed`: registers 77 checks, single_pass 23 checks, 382 core cycles/s |
| detection | pass | 208 min | `796 passed, 0 failed` and `488 passed, 0 failed`; threshold 609.5; P_d 0.35 / 0.633 at 25 / 26 dB-Hz bit-exact, 0.325 / 0.575 for the twin |
| handoff from a full search | **fail** | 229 min | `173 passed, 5 failed`: within 12.5 Hz steady 80/80 and throttle 80/80 at 40 and 35 dB-Hz, 79/80 and 76/80 at 30 dB-Hz, steady 72/76 at 27.5 dB-Hz |
| handoff, windowed | **fail** | 217 min | `16 passed, 2 failed`: within 12.5 Hz steady and throttle 200/200 at 40, 35 and 30 dB-Hz, steady 198/200 at 27.5 dB-Hz |
| model runs (signs, jerk signs, cubic terms, speed, scaling, loss, C/N0 calibration, boundary, rate bias) | pass | 15 min | cubic terms `97 passed, 0 failed`; fixed-point loss at most 0.03 dB from 25 to 45 dB-Hz; window boundary worst 0.98 Hz; rate bias within +-0.79 Hz |
| jerk loss | pass | 45 min | `9 passed, 0 failed` |
| CI | pass | 54 min | `21 passed, 0 failed` |
| lane jerk tests, full form | pass | 3 min | `78 passed, 0 failed` |
| accumulator planted faults | pass | 19 min | `20 planted faults caught`, among them the four live or early reads of dmax and dmin |
| netlist cell models | pass | 5 min | `25 passed, 0 failed` |
| protocol models | pass | 3 min | `3 passed, 0 failed`: 429,009, 1,111,728 and 1,555,021 states |
| transforms out of context | pass | 6 min | forward 149.57 MHz, inverse 139.43 MHz (65 MHz target) |
| lane out of context | pass | 13 min | 92.83 MHz (65 MHz target) |
| trajectory generator out of context | pass | under 1 min | 251.07 MHz (65 MHz target) |
| accumulator out of context | pass | 6 min | 89.57 MHz (65 MHz target) |
| peak search out of context | pass | 1 min | 118.29 MHz (65 MHz target) |
| SRAM controller out of context | pass | under 1 min | clk_sram 176.06 / 181.32 / 168.44 MHz on seeds 1 to 3 (130 MHz target) |
| capture out of context | pass | 1 min | clk_core 95.01 MHz (65 MHz target), clk_adc 216.40 MHz |
| trace out of context | pass | 2 min | 98.40 / 95.36 MHz on seeds 1 and 2 (65 MHz target) |
| bitstream | pass | under 1 min | 1,694,836 bytes from seed 1 |
| placement and floorplan | pass | 2 min | picture drawn; floorplan tables written; self-check caught its planted faults |

## The full set's time-outs

capture_slow and capture_fast each simulate a whole 200 ms capture
(9.8 million core cycles) and have a time-out of 7,200 s. This machine's
kernel has autogroup scheduling on, and the release flow starts every part
in a session of its own, so each part was a scheduling group and the groups
shared the cores equally: the nice 10 that the flow gives its background
parts had no effect between them. The detection and both handoff runs (3 to
6 threads each) held about 10 of the 15 cores, and the full set's seven
simulations ran at about half a core each, 1,200 core cycles/s in the first
whole-capture tests. Both captures were killed at 7,200 s. At 08:05 the
three model runs' groups were set to nice 19 outside the flow (`echo 19 >
/proc/PID/autogroup`), which changes no result of theirs, and the remaining
simulations ran at a whole core each (2,600 to 4,600 core cycles/s).

Both tests were then run alone on the same RTL and testbench, two at a time,
and passed: capture_slow 30 checks in 2,449 s and capture_fast 30 checks in
2,324 s, 4,244 and 4,388 core cycles/s (runs/toptb/full-set.md). The verdict
of this run's full-set part stays a failure. Commit 1607a3d makes the flow
set a background part's group to nice 10 as well as its processes; no
release has run with it yet.

## The handoff failures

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
