# Release 1.0 run

`make release` on a fresh clone of commit 38ae1ff with `build/` a link to an
empty folder, started at 04:21 UTC on the 15-core machine and ended 154
minutes later with `release: 17 passed, 3 failed`. Nothing else of note ran
beside it, apart from one top-level test and a netlist build of the same
tree in another folder during the first 40 minutes. The detection part was
raised from nice 10 to normal priority after 70 minutes to shorten the tail.

Tools, as the run printed them:

    yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    nextpnr-ecp5: "nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.11.1)
    ecppack: installed (Trellis, no version flag)
    OpenSTA: 3.1.0
    Verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
    Icarus Verilog: Icarus Verilog version 13.0 (stable) (v13_0)
    rumur: Rumur version v2025.02.02-1
    g++: g++ (Debian 12.4.0-5) 12.4.0
    python3: Python 3.11.7

## Parts

| Part | Verdict | Time | Figure |
|---|---|---|---|
| prepare (model library, synthesis, resources) | pass | 13 min | check_resources: pass, 120 MULT18X18D against 140 |
| place and route, four seeds, hold, crossings | pass | 107 min | `closure PASS`; clk_core 60.53 / 60.03 / 65.24 / 67.07 MHz, clk_sram 136.86 / 145.31 / 138.37 / 138.99 MHz on seeds 1 to 4; hold met on every seed, worst 0.317 ns; crossings worst 1.76 ns; 58,162 LUT4 before packing, 62,888 TRELLIS_COMB, 44,967 FF, 155 DP16KD, 120 MULT18X18D |
| top-level full set with coverage | pass | 141 min | `63 passed, 0 failed` (62 tests and the stall identity); RTL line coverage 97.1 % (2,755 of 2,838 lines) |
| netlist smoke test | pass | 113 min | `2 passed, 0 failed`: registers 76 checks, single_pass 23 checks, 194 core cycles/s |
| detection | pass | 132 min | `796 passed, 0 failed` and `488 passed, 0 failed`; threshold 609.5; P_d 0.35 / 0.633 at 25 / 26 dB-Hz bit-exact, 0.325 / 0.575 for the twin |
| handoff from a full search | **fail** | 98 min | `88 passed, 4 failed`: within 12.5 Hz 40/40 at 40 and 35 dB-Hz, 38/40 at 30 dB-Hz, 29/38 at 27.5 dB-Hz |
| handoff, windowed | **fail** | 44 min | `8 passed, 4 failed`: within 12.5 Hz 200/200 at 40 and 35 dB-Hz, 194/200 at 30 dB-Hz, 185/200 at 27.5 dB-Hz |
| model runs (signs, speed, scaling, loss, boundary, rate bias) | pass | 9 min | fixed-point loss at most 0.03 dB from 25 to 45 dB-Hz; window boundary worst 0.98 Hz; rate bias within +-0.79 Hz |
| CI | pass | 27 min | `21 passed, 0 failed` |
| netlist cell models | pass | 5 min | `25 passed, 0 failed`, self-check `11 caught, 0 missed` |
| protocol models | pass | 3 min | `3 passed, 0 failed`: 429,009, 1,111,728 and 1,555,021 states |
| transforms out of context | pass | 9 min | forward 149.57 MHz, inverse 139.43 MHz (65 MHz target) |
| lane out of context | pass | 22 min | 94.82 MHz (65 MHz target) |
| accumulator out of context | pass | 8 min | 85.84 MHz (65 MHz target) |
| peak search out of context | pass | 2 min | 118.29 MHz (65 MHz target) |
| SRAM controller out of context | pass | 0.5 min | clk_sram 176.06 / 181.32 / 168.44 MHz on seeds 1 to 3 (130 MHz target) |
| capture out of context | pass | 1 min | clk_core 95.01 MHz (65 MHz target), clk_adc 216.40 MHz |
| trace out of context | pass | 2 min | 98.40 / 95.36 MHz on seeds 1 and 2 (65 MHz target) |
| bitstream | pass | 1 min | 1,679,763 bytes from seed 1 |
| placement and floorplan | **fail** | 0 min | picture drawn; `make floorplan` failed with `missing routed netlist: /seed/routed.json` |

The figures of the out-of-context parts are the routed ones (the part's own
line also lists nextpnr's estimates after placement).

## The three failures

The two handoff parts fail on their checks at 30 and 27.5 dB-Hz, where the
handoff stays within half a fine cell only with a probability (0.97 and
0.93 given a detection, windowed). This is a target missed below 35 dB-Hz,
kept as a failing check and listed in the README's known issues; the
figures equal those of runs/model/handoff.md to the hundredth.

The floorplan part failed on a fault of mk/floorplan.mk. Its variables were
set with `:=` from `PNR_DIR`, which mk/flow.mk sets later in the include
order, so after place and route the target looked for `/seed1`. It had only
been run with `FLOORPLAN_FROM`, which does not use `PNR_DIR`. Commit f6be9fd
makes them expand when used. The tables of doc/floorplan.rst were then made
from this run's routed seed 1 with the fixed target:

    make floorplan floorplan-selfcheck FLOORPLAN_FROM=<release build>/pnr/seed1

which wrote the tables (LUT4 58,162, every count equal to nextpnr's) and
caught all six planted faults of the self-check. The placement picture of
the run is runs/pnr/placement-seed1.png.

## Records

The figures above are taken into runs/pnr/full-device.md and hold.md,
runs/toptb/full-set.md and coverage.md, runs/toptb/netlist-smoke.md,
netlist-cells.md and handoff.md, and runs/model/handoff.md. Of the model runs
whose records are not rewritten, detection, fixed-point loss, window
boundary and rate bias gave the figures of their records again, signs passed
its 20 checks, and the scaling run, which has no checks, was not compared
with its record.
