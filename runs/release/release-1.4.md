# Release 1.4 run

`make release` on a fresh clone of commit 8cffb6e with `build/` an empty
folder, started at 05:12 UTC on the 15-core machine (2.0 GHz cores) and
ended 134 minutes later with `release: 23 passed, 2 failed`. The failures are the
two handoff parts' checks below 35 dB-Hz, a listed miss. Beside it ran
editing, reading its logs, and one out-of-context run of the USB bridge
(runs/ooc/usb.md).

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
| prepare (model library, synthesis, resources) | pass | 6 min | check_resources: pass, 120 MULT18X18D against 140 |
| place and route, four seeds, hold, FIFO data paths, falling-edge paths, crossings | pass | 53 min | `closure PASS`; clk_core 59.65 / 77.41 / 72.60 / 74.19 MHz, clk_sram 132.77 / 130.36 / 130.06 / 131.34 MHz on seeds 1 to 4; hold met on every seed, worst 0.317 ns; FIFO data paths met on every seed, least margin 7.423 / 7.414 / 7.674 / 7.119 ns; falling-edge TXE# paths met on every seed, least margin on the half period 2.855 / 3.776 / 3.854 / 3.397 ns; crossings worst 1.63 ns; 60,031 LUT4 before packing, 64,845 TRELLIS_COMB, 45,878 FF, 155 DP16KD, 120 MULT18X18D |
| top-level full set with coverage | pass | 109 min | `104 passed, 0 failed` (102 tests and the two stall identities); RTL line coverage 97.4 % (2,819 of 2,894 lines) |
| netlist smoke test | pass | 42 min | `2 passed, 0 failed`: registers 77 checks, single_pass 23 checks, 802 core cycles/s |
| detection | pass | 102 min | `796 passed, 0 failed` and `488 passed, 0 failed`; threshold 609.5; P_d 0.35 / 0.633 at 25 / 26 dB-Hz bit-exact, 0.325 / 0.575 for the twin |
| handoff from a full search | **fail** | 111 min | `173 passed, 5 failed`: within 12.5 Hz steady 80/80 and throttle 80/80 at 40 and 35 dB-Hz, 79/80 and 76/80 at 30 dB-Hz, steady 72/76 at 27.5 dB-Hz |
| handoff, windowed | **fail** | 127 min | `16 passed, 2 failed`: within 12.5 Hz steady and throttle 200/200 at 40, 35 and 30 dB-Hz, steady 198/200 at 27.5 dB-Hz |
| model runs (signs, jerk signs, cubic terms, speed, scaling, loss, C/N0 calibration, boundary, rate bias) | pass | 22 min | `5`, `6`, `145`, `13` and `97 passed, 0 failed` |
| jerk loss | pass | 50 min | `9 passed, 0 failed` |
| CI | pass | 19 min | `21 passed, 0 failed` |
| lane jerk tests, full form | pass | 5 min | `78 passed, 0 failed` |
| accumulator planted faults | pass | 32 min | `20 planted faults caught` |
| netlist cell models | pass | 7 min | `25 passed, 0 failed` |
| protocol models | pass | 2 min | `3 passed, 0 failed`: 429,009, 1,111,728 and 1,910,114 states |
| protocol model variants | pass | 21 min | `39 passed, 0 failed`: the three models, then every broken variant fails with its expected report (25 of them the bridge's) |
| transforms out of context | pass | 5 min | forward 149.57 MHz, inverse 139.43 MHz (65 MHz target) |
| lane out of context | pass | 18 min | 92.83 MHz (65 MHz target) |
| trajectory generator out of context | pass | under 1 min | 251.07 MHz (65 MHz target) |
| accumulator out of context | pass | 5 min | 89.57 MHz (65 MHz target) |
| peak search out of context | pass | 1 min | 118.29 MHz (65 MHz target) |
| SRAM controller out of context | pass | under 1 min | clk_sram 181.32 and 168.44 MHz on the seeds it printed (130 MHz target) |
| capture out of context | pass | under 1 min | clk_core 95.01 MHz (65 MHz target), clk_adc 216.40 MHz |
| trace out of context | pass | 1 min | 98.40 / 95.36 MHz on seeds 1 and 2 (65 MHz target) |
| bitstream | pass | under 1 min | 1,707,033 bytes from seed 1 |
| placement and floorplan | pass | 1 min | picture drawn; floorplan tables written; self-check caught its planted faults |

The out-of-context parts ran before the netlist of each unit could change
(their RTL is that of release 1.3) and gave release 1.3's figures. The
bridge has no out-of-context part in this run; `make usb-ooc`, added after
it, gave 137.01 MHz on the core side and 192.42 MHz on the usb side at least
(runs/ooc/usb.md).

## The handoff failures

Both handoff parts fail on their checks below 35 dB-Hz, the target missed
below 35 dB-Hz and listed in the README's known issues. Every check at 40
and 35 dB-Hz passed. The model did not change in release 1.4, and every
model-side part gave release 1.3's figures line for line.

## Against release 1.3

The RTL changed in the USB bridge and in the USB I/O cells of the top level:
one word per usb_clk edge with TXE# from the falling-edge register, records
gathered whole on the usb side and finished through a usb reset, a core
reset and a loss of lock, the USB I/O registers on the pin reset alone, the
stream state through a synchronizer for the drive decision and a registered
FIFO ready on the core side, and VERSION 0x00010400. The full set has nine
tests more and every record and grid against the model passed, and the CI
part, now in the foreground, passed whole. Place and route closed on every
seed, the lowest clk_core seed at 59.65 MHz against 63.67 MHz, on a segment
store path whose logic did not change (doc/floorplan.rst, Worst paths), and
the closure verdict now bounds the half-cycle paths from the falling-edge
TXE# register. The bridge takes 121 LUT4 fewer. The protocol model of the
bridge has 1,910,114 states against 615,969, with the finisher and the three
other resets, and its 25 broken variants now run in the release.

The placement picture is runs/pnr/placement-seed1.png, and the tables of
doc/floorplan.rst were pasted from this run's `floorplan_tables.rst`.

## Records

The figures above are taken into runs/pnr/full-device.md and hold.md,
runs/toptb/full-set.md and coverage.md, doc/floorplan.rst, doc/io_timing.rst
and the README. The records of the model runs, whose figures did not change,
are not rewritten. The logs stay in the run's build folder and are not
committed.
