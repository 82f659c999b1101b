# Full-device place and route

## Release run, commit 8cffb6e

`make pnr` as a part of `make release` (runs/release/release-1.4.md), from a
fresh clone of commit 8cffb6e with an empty build folder, yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--placer static`, seeds 1
(committed) to 4 side by side, no allow-fail or allow-unconstrained option.
It took 53 minutes with synthesis, beside the release's other parts. The
closure verdict now also needs the half-cycle paths from the falling-edge
TXE# register on every seed (`flow/txe_path.py`, below).

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 59.65 | 77.41 | 72.60 | 74.19 |
| clk_sram | 98.304 | 132.77 | 130.36 | 130.06 | 131.34 |
| usb_clk | 66.67 | 170.62 | 160.26 | 159.74 | 172.32 |
| adc_clk | 8.192 | 166.58 | 164.31 | 172.80 | 166.06 |

    Committed seed 1: met; other seeds met: 2, 3, 4; closure PASS

Hold is met on every seed (OpenSTA, 0 violating endpoints, worst 0.317 ns
inside clk_core on seeds 1, 3 and 4 and 0.359 ns on seed 2). Every crossing
of the net report starts at a flop, and its worst routed delay is 1.63 ns
(`u_core.u_capture.count_held[36]`, adc_clk to clk_core), against bounds of
10.17 ns and more; usb_clk to clk_core has 19 paths again, the bridge's
cut-record bit being gone. The bitstream of seed 1 packs (1,707,033 bytes).

The paths from the falling-edge TXE# register (each seed's `txe.md`), timed
by OpenSTA against the whole period as nextpnr does and then held to the
half period:

| Seed | Paths | Worst endpoint | Arrival + setup ns | Slack on a period ns | Margin on the half period ns |
|---|---|---|---|---|---|
| 1 | 44 | usb_wr_n I/O register | 5.105 + 0.113 | 10.355 | 2.855 |
| 2 | 44 | usb_d[5] I/O register | 4.184 + 0.113 | 11.276 | 3.776 |
| 3 | 44 | usb_d[0] I/O register | 4.106 + 0.113 | 11.354 | 3.854 |
| 4 | 44 | usb_wr_n I/O register | 4.563 + 0.113 | 10.897 | 3.397 |

The 44 paths end at the usb_wr_n and 16 usb_d output registers and at
fabric flops of the bridge that follow the word on the pins (synthesis names
most of them after the record buffer's read data, which they sit behind). The
flow self-test's falling-edge case (the flag through 20 LUTs, inside a period
but not half) makes the check fail. A development run of commit 3bb1933,
before the synchronizer of the drive decision, gave 3.28 to 3.45 ns on four
seeds.

The FIFO data paths of seed 1 (each seed's `fifo.md`):

| FIFO | Write clock | Read clock | RAM cells | Worst write slack ns | Worst RAM to register + setup ns | Bound ns | Margin ns |
|---|---|---|---|---|---|---|---|
| u_core.u_capture.u_fifo | adc_clk | clk_core | 24 | 116.203 | 6.651 + 0.000 | 20.345 | 13.694 |
| u_core.u_sram_ctrl.g_lane_fifo[0].u_rd | clk_sram | clk_core | 64 | 5.093 | 4.027 + 0.000 | 20.345 | 16.318 |
| u_core.u_sram_ctrl.g_lane_fifo[0].u_req | clk_core | clk_sram | 32 | 14.479 | 2.750 + 0.000 | 10.173 | 7.423 |
| u_core.u_sram_ctrl.g_lane_fifo[1].u_rd | clk_sram | clk_core | 64 | 4.348 | 3.875 + 0.000 | 20.345 | 16.470 |
| u_core.u_sram_ctrl.g_lane_fifo[1].u_req | clk_core | clk_sram | 32 | 14.520 | 2.572 + 0.000 | 10.173 | 7.601 |
| u_core.u_sram_ctrl.u_cap | clk_core | clk_sram | 56 | 15.133 | 2.546 + 0.000 | 10.173 | 7.627 |
| u_core.u_usb.u_words | clk_core | usb_clk | 20 | 10.978 | 2.646 + 0.000 | 14.999 | 12.353 |

    fifo paths seed 1: pass

The least margins of seeds 2 to 4 are 7.414, 7.674 and 7.119 ns, every one a
request FIFO into clk_sram.

| Cell | Release 1.4 (8cffb6e) | Release 1.3 (5093122) | Available |
|---|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 60,031 | 60,152 | 83,640 |
| TRELLIS_COMB | 64,845 | 64,966 | 83,640 |
| TRELLIS_FF | 45,878 | 45,894 | 83,640 |
| DP16KD | 155 | 155 | 208 |
| MULT18X18D | 120 | 120 | 156 |
| TRELLIS_IO | 118 | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 102 | 365 |
| EHXPLLL | 1 | 1 | 4 |

The bridge lost its store of incomplete trace records and the core's replay
of cut records, and gained the usb side's 32-word record buffer and the
finisher, 121 LUT4 fewer in all. The worst clk_core seed fell from 63.67 to
59.65 MHz: on three seeds the worst path is now a segment store's address
step into a bank's bypass register, mostly routing, in logic that did not
change (doc/floorplan.rst, Worst paths).

## Release run, commit 5093122

`make pnr` as a part of `make release` (runs/release/release-1.3.md), from a
fresh clone of commit 5093122 with an empty build folder, yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--placer static`, seeds 1
(committed) to 4 side by side, no allow-fail or allow-unconstrained option.
It took 39 minutes after 5 minutes of synthesis, beside the release's other
parts. The closure verdict now also needs the data paths of the dual-clock
FIFOs on every seed (`flow/fifo_paths.py`, below).

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 69.22 | 73.58 | 72.99 | 63.67 |
| clk_sram | 98.304 | 147.62 | 159.72 | 137.40 | 143.35 |
| usb_clk | 66.67 | 195.43 | 197.98 | 196.81 | 202.47 |
| adc_clk | 8.192 | 169.75 | 164.96 | 141.36 | 188.86 |

    Committed seed 1: met; other seeds met: 2, 3, 4; closure PASS

Hold is met on every seed (OpenSTA, 0 violating endpoints, worst 0.317 ns
inside clk_core on seeds 1 and 2 and 0.359 ns on seeds 3 and 4). Every
crossing of the net report starts at a flop, and its worst routed delay is
1.72 ns (`u_core.u_capture.stamp_held[19]`, adc_clk to clk_core), against
bounds of 10.17 ns and more; usb_clk to clk_core has 20 paths, one more than
before, the cut-record bit of the bridge. The bitstream of seed 1 packs
(1,711,639 bytes).

The FIFO data paths of seed 1 (each seed's `fifo.md`):

| FIFO | Write clock | Read clock | RAM cells | Worst write slack ns | RAM to register + setup ns | Bound ns | Margin ns |
|---|---|---|---|---|---|---|---|
| u_core.u_capture.u_fifo | adc_clk | clk_core | 24 | 116.315 | 6.192 + 0.000 | 20.345 | 14.153 |
| u_core.u_sram_ctrl.g_lane_fifo[0].u_rd | clk_sram | clk_core | 64 | 4.401 | 4.386 + 0.000 | 20.345 | 15.959 |
| u_core.u_sram_ctrl.g_lane_fifo[0].u_req | clk_core | clk_sram | 32 | 15.458 | 2.868 + 0.000 | 10.173 | 7.305 |
| u_core.u_sram_ctrl.g_lane_fifo[1].u_rd | clk_sram | clk_core | 64 | 4.370 | 4.276 + 0.000 | 20.345 | 16.069 |
| u_core.u_sram_ctrl.g_lane_fifo[1].u_req | clk_core | clk_sram | 32 | 14.674 | 2.275 + 0.000 | 10.173 | 7.898 |
| u_core.u_sram_ctrl.u_cap | clk_core | clk_sram | 56 | 13.707 | 2.538 + 0.000 | 10.173 | 7.635 |
| u_core.u_usb.u_words | clk_core | usb_clk | 20 | 11.513 | 1.790 + 0.000 | 14.999 | 13.209 |

    fifo paths seed 1: pass

The least margins of seeds 2 to 4 are 7.437, 7.502 and 7.627 ns, every one a
request FIFO into clk_sram. The clock network delays in nextpnr's SDF are
0.150 ns for the PLL clocks, 0.250 ns for adc_clk and 0.550 ns for usb_clk
on every seed, far inside the read period that the bound keeps for them. The
write side's worst slack is that of the RAM's data, address and enable pins
against the write clock, a path that nextpnr also times.

Before, the crossing report took crossings from nextpnr's detailed net
report, which gives a distributed RAM's write clock no arc to its output, so
only the pointer and toggle bits of these FIFOs were listed (22, 5, 19 and 23
paths in the table of release 1.2) and their data paths were never bounded.
The flow self-test's two planted faults (a FIFO read net 9 ns late, and a
FIFO whose RAM cells are missing) make the check fail, and so did 12 ns added
to one read net of a request FIFO on a full-size seed of the run below.

| Cell | Release 1.3 (5093122) | Release 1.2 (25ece71) | Available |
|---|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 60,152 | 59,900 | 83,640 |
| TRELLIS_COMB | 64,966 | 64,694 | 83,640 |
| TRELLIS_FF | 45,894 | 45,840 | 83,640 |
| DP16KD | 155 | 155 | 208 |
| MULT18X18D | 120 | 120 | 156 |
| TRELLIS_IO | 118 | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 102 | 365 |
| EHXPLLL | 1 | 1 | 4 |

The bridge's store of incomplete trace records took 16 TRELLIS_DPR16X4 (96
LUT4 by the count above), and the whole change 252 LUT4 and 54 flops. Every
seed is faster than in release 1.2 (the worst clk_core seed 63.67 against
57.44 MHz): the placement moved with the change, since the affected logic
lies in the bridge and the sequencer, away from the worst paths.

A development run of the same RTL before the VERSION change (commit ee4fcf7,
`make pnr` in a clean checkout with an empty build folder, 36 minutes) also
closed on four seeds (clk_core 64.80, 70.92, 59.72 and 62.57 MHz, clk_sram
139.45 to 153.99 MHz, hold and the FIFO paths met) and was used to develop
the FIFO check; its figures are not used elsewhere.

## Release run, commit 25ece71

`make pnr` as a part of `make release` (runs/release/release-1.2.md), from a
fresh clone of commit 25ece71 with an empty build folder, yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--placer static`, seeds 1
(committed) to 4 side by side, no allow-fail or allow-unconstrained option.
It took 123 minutes after 8 minutes of synthesis, beside the full top-level
set, the detection and the handoff runs, on a machine with 2.0 GHz cores
that the release's parts loaded beyond its 15 cores (58 minutes for the same
four seeds in an earlier run of the same files on another machine). Every
figure below is the same as in that run.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 64.47 | 57.44 | 68.90 | 63.68 |
| clk_sram | 98.304 | 122.37 | 130.29 | 136.65 | 132.38 |
| usb_clk | 66.67 | 194.59 | 182.92 | 194.89 | 201.86 |
| adc_clk | 8.192 | 183.08 | 152.11 | 179.73 | 166.56 |

    Committed seed 1: met; other seeds met: 2, 3, 4; closure PASS

Hold is met on every seed (OpenSTA, 0 violating endpoints, worst 0.317 ns
inside clk_core, runs/pnr/hold.md). Every crossing starts at a flop and its
worst routed delay is 1.88 ns (`u_core.u_capture.count_held[36]`, adc_clk to
clk_core), against bounds of 10.17 ns and more. The bitstream of seed 1
packs (1,694,836 bytes).

| Cell | Release 1.2 (25ece71) | Release 1.1 (282238d) | Available |
|---|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 59,900 | 59,885 | 83,640 |
| TRELLIS_COMB | 64,694 | 64,671 | 83,640 |
| TRELLIS_FF | 45,840 | 45,935 | 83,640 |
| DP16KD | 155 | 155 | 208 |
| MULT18X18D | 120 | 120 | 156 |
| TRELLIS_IO | 118 | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 102 | 365 |
| EHXPLLL | 1 | 1 | 4 |

The RTL changes of release 1.2 (the segment chirp in the lane's block record,
the SPI slave's frame start and the accumulator's copy of dmax and dmin) took
95 flops out and added 15 LUT4. The worst clk_core path is the replica
store's read into lane 1's replica multiply on seeds 1 and 3 (15.51 and
14.52 ns) and the segment store address path on seeds 2 and 4 (17.41 and
15.71 ns, 87 % routing). The worst seed fell from 63.19 to 57.44 MHz, on the
segment store path, whose logic did not change, and clk_sram's worst from
130.53 to 122.37 MHz. The floorplan document names the constraint to try
first for each path.

## Release run, commit 282238d

`make pnr` as a part of `make release` (runs/release/release-1.1.md), from a
fresh clone of commit 282238d with an empty build folder, yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--placer static`, seeds 1
(committed) to 4 side by side, no allow-fail or allow-unconstrained option.
It took 51 minutes after 4 minutes of synthesis. The RTL is that of d30ed60,
and every figure equals that development run's.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 68.21 | 73.28 | 63.19 | 64.11 |
| clk_sram | 98.304 | 136.65 | 134.34 | 143.37 | 130.53 |
| usb_clk | 66.67 | 219.39 | 190.66 | 226.09 | 225.38 |
| adc_clk | 8.192 | 189.90 | 164.55 | 178.64 | 188.86 |

    Committed seed 1: met; other seeds met: 2, 3, 4; closure PASS

Hold is met on every seed (OpenSTA, 0 violating endpoints, worst 0.317 ns
inside clk_core, runs/pnr/hold.md). Every crossing starts at a flop and its
worst routed delay is 1.43 ns (`u_core.u_capture.count_held[13]`, adc_clk to
clk_core), against bounds of 10.17 ns and more. The bitstream of seed 1
packs (1,694,636 bytes).

| Cell | Release 1.1 (282238d) | Release 1.0 (38ae1ff) | Available |
|---|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 59,885 | 58,162 | 83,640 |
| TRELLIS_COMB | 64,671 | 62,888 | 83,640 |
| TRELLIS_FF | 45,935 | 44,967 | 83,640 |
| DP16KD | 155 | 155 | 208 |
| MULT18X18D | 120 | 120 | 156 |
| TRELLIS_IO | 118 | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 102 | 365 |
| EHXPLLL | 1 | 1 | 4 |

The worst clk_core path is the replica store's read into a lane's replica
multiply on seeds 1, 3 and 4 (14.66, 15.82 and 15.60 ns, about half of it
routing) and release 1.0's segment store address path on seed 2 (13.65 ns).
The worst seed's clk_core rose from 60.03 to 63.19 MHz against release 1.0,
so the jerk term did not shrink the margin. The floorplan document names the
first constraint to try if a later change does.


## Jerk term, RTL of commit d30ed60

`make pnr` in the development checkout on the RTL of d30ed60 (the jerk term
and RESET_CAUSE; the RTL is unchanged up to b04ba8e), seeds 1 to 4 side by
side, static placer, beside other simulation work (load average 7 to 20 on
15 cores). This is not a release run.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 68.21 | 73.28 | 63.19 | 64.11 |
| clk_sram | 98.304 | 136.65 | 134.34 | 143.37 | 130.53 |

    Committed seed 1: met; other seeds met: 2, 3, 4; closure PASS

Hold is met on every seed (worst 0.359 ns inside clk_core on seed 1), and
every crossing is bounded (worst routed delay 1.43 ns, adc_clk to
clk_core). The design grew by 1,723 LUT4 before packing against the release
run, to 59,885, with 64,671 TRELLIS_COMB, 45,935 TRELLIS_FF, 155 DP16KD and
120 MULT18X18D. The jerk term takes about 1,000 LUT4 in synthesis (the chirp
generator, the order 2 column generators and the wider check and descriptors),
and the rest is placement of carry chains. The worst clk_core path of seed 1
is now the replica store's read into lane 1's replica multiply (14.66 ns,
7.15 ns of it routing). The segment store path of release 1.0 is no longer
the worst on seed 1.


## Release run, commit 38ae1ff

`make pnr` as a part of `make release` (runs/release/release-1.0.md), from a
fresh clone of commit 38ae1ff with an empty build folder, yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--placer static`, seeds 1
(committed) to 4 side by side, no allow-fail or allow-unconstrained option.
It ran beside the rest of the release (load average 23 to 48 on 15 cores)
and took 107 minutes after the 13 minutes of synthesis.

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 60.53 | 60.03 | 65.24 | 67.07 |
| clk_sram | 98.304 | 136.86 | 145.31 | 138.37 | 138.99 |
| usb_clk | 66.67 | 225.73 | 207.81 | 213.72 | 193.72 |
| adc_clk | 8.192 | 172.38 | 158.33 | 154.94 | 181.09 |

    Committed seed 1: met; other seeds met: 2, 3, 4; closure PASS

Hold is met on every seed (OpenSTA on each seed's SDF, 0 violating
endpoints); the worst slack is 0.317 ns inside clk_core and 8.035 ns from
clk_core to clk_sram (runs/pnr/hold.md gives the method). Every crossing
starts at a flop and its worst routed delay is 1.76 ns
(`u_core.u_capture.count_held[2]`, adc_clk to clk_core), against bounds of
10.17 ns and more. The design takes 58,162 LUT4 before packing, 62,888
TRELLIS_COMB, 44,967 TRELLIS_FF, 155 DP16KD and 120 MULT18X18D, and the
bitstream of seed 1 packs.

| Cell | Release run (38ae1ff) | Commit 4a28718 | Available |
|---|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 58,162 | 58,221 | 83,640 |
| TRELLIS_COMB | 62,888 | 62,927 | 83,640 |
| TRELLIS_FF | 44,967 | 44,970 | 83,640 |
| DP16KD | 155 | 155 | 208 |
| MULT18X18D | 120 | 120 | 156 |
| TRELLIS_IO | 118 | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 102 | 365 |
| EHXPLLL | 1 | 1 | 4 |

The worst clk_core path is now the same on every seed: a lane's registered
first item (`inverse_first`) through the segment store's address step into a
bank's bypass register, 16.52, 16.66, 15.33 and 14.91 ns on seeds 1 to 4,
86 % of it routing. Against the run of 4a28718 below, clk_core on seed 1
fell from 73.00 to 60.53 MHz while seeds 3 and 4 rose; the RTL between the
two changed only the bridge chip's reset, the SPI slave's MISO edge and the
pin plan's pull modes (58,221 to 58,162 LUT4), so the spread is the
placer's, on a path that the floorplan document names as the first to
constrain if the margin shrinks.

## Commit 4a28718

`make pnr` on the RTL and constraints of commit 4a28718, from a fresh git
worktree of that commit and an empty build folder, with yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA756 --speed
8 --placer static`, seeds 1 (committed) to 4 side by side, with the
constraint file's frequencies and no allow-fail or allow-unconstrained
option. The run shared the machine with the full top-level set and unit
tests (load average 15 to 22 on 15 cores) and took 93 minutes to the last
seed, synthesis included. `ecppack --compress` packs the bitstream of seed 1
(not committed).

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 73.00 | 66.76 | 58.42 | 60.62 |
| clk_sram | 98.304 | 138.95 | 144.65 | 141.68 | 150.11 |
| usb_clk | 66.67 | 212.99 | 199.24 | 219.06 | 203.13 |
| adc_clk | 8.192 | 165.86 | 137.95 | 129.18 | 154.97 |

Every clock is met on all four seeds, and the verdict reads `Committed seed
1: met; other seeds met: 2, 3, 4; closure PASS`. The forwarded SRAM clock
drives only its ODDR and the oscillator only the PLL, so nextpnr times no
path on either.

## What changed

The run before, on commit cad74bf, met every clock on seeds 1 to 3 only:
seed 4 missed clk_sram by 1.3 %, and seed 1 met clk_core by 0.7 %. Three
long paths had shown, and each was cut in the RTL without changing a result
of the model (commit 4a28718):

* SRAM controller (clk_sram). The access choice steered the chosen lane's
  remaining length into a compare with the burst size and a decrement into
  burst_left, and each dual-clock FIFO's pointer increment had the pop or
  push as its carry input. Each lane's first-burst count is now formed from
  its own registers and the choice only drives a mux, and the FIFOs
  increment ahead of the enable. Out of context the controller went from
  117 to 124 MHz (fail at 130) to 168 to 181 MHz (runs/ooc/infra.md).
* Rate table to the job check (clk_core). The check `|KCOL| x 19 + 32,768
  >= 7 x 65,536` negated and multiplied the rate table's read data in the
  cycle after the block RAM's 4.1 ns clock to output. It is now the compare
  `KCOL >= 22,421 or KCOL <= -22,421`, which gives the same answer on all
  2^32 words (checked exhaustively by a C program).
* Lane back end (clk_core). The tag choice at the inverse transform's first
  output word decided the segment store's first item, its read address and
  the bank enables of twenty block RAMs in one cycle. The item is now
  registered once after the transform, which moves the back end one cycle
  later (runs/ooc/lane.md, 94.82 MHz alone against 88.11).

| Clock | cad74bf, seeds 1 to 4 | 4a28718, seeds 1 to 4 |
|---|---|---|
| clk_core | 49.51, 59.72, 54.88, 53.39 | 73.00, 66.76, 58.42, 60.62 |
| clk_sram | 103.98, 107.79, 109.10, 97.05 (missed) | 138.95, 144.65, 141.68, 150.11 |

The worst clk_core paths now run from a replica buffer block RAM into the
lane's replica multiply (seeds 1 and 2, 13.70 and 14.98 ns) and, on seeds 3
and 4, from the new back-end register through the segment store's address
step into a bank's bypass register (17.12 and 16.49 ns against 20.35 ns):

    Info:   clk-to-q  0.40  0.40 Source u_core.lanes[0].u_lane.inverse_first_TRELLIS_FF_DI.Q
    Info:      setup  0.00  17.12 Source u_core.lanes[0].u_lane.store.bank[7].macro.bypass_q_TRELLIS_FF_Q_15.CE
    Info: 2.19 ns logic, 14.92 ns routing

Most of it is routing, because the twenty macros of a segment store spread
over a wide area.

The worst clk_sram paths (6.66 to 7.20 ns against 10.17 ns) end in the
controller's read-lane choice and request FIFO pop.

## Hold

OpenSTA on nextpnr's SDF (runs/pnr/hold.md), worst hold slack in ns, no
violating endpoint on any seed:

| Launch to capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core to clk_core | 0.317 | 0.317 | 0.317 | 0.317 |
| clk_sram to clk_sram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core to clk_sram | 8.041 | 8.035 | 8.035 | 8.035 |
| clk_sram to clk_core | 2.945 | 3.074 | 2.945 | 2.945 |
| adc_clk to adc_clk | 0.359 | 0.359 | 0.359 | 0.359 |
| usb_clk to usb_clk | 0.359 | 0.359 | 0.361 | 0.359 |

## Utilization of commit 4a28718

| Cell | Used | Available |
|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 58,221 | 83,640 |
| TRELLIS_COMB | 62,927 | 83,640 |
| TRELLIS_FF | 44,970 | 83,640 |
| DP16KD | 155 | 208 |
| MULT18X18D | 120 | 156 |
| TRELLIS_IO | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 365 |
| EHXPLLL | 1 | 4 |

Against cad74bf the flip-flops rose by 124 (the back-end registers) and the
LUT count fell by 147.

## Clock crossings

From seed 1's detailed net report (`flow/crossings.py`), bound by the smaller
of the two clock periods:

| From | To | Paths | Worst routed delay ns | Bound ns |
|---|---|---|---|---|
| adc_clk | clk_core | 103 | 1.62 | 20.34 |
| clk_core | adc_clk | 7 | 1.32 | 20.34 |
| clk_core | clk_sram | 22 | 1.42 | 10.17 |
| clk_core | usb_clk | 5 | 1.01 | 15.00 |
| clk_sram | clk_core | 23 | 1.16 | 10.17 |
| usb_clk | clk_core | 19 | 1.23 | 15.00 |

The counts are those of the run before, so the pipelining added no
crossing. The reset synchronizers' asynchronous assertions (26 paths into LSR
pins) are listed by the script without a bound.

## Placement

![placement](placement-seed1.png)

Seed 1, one pixel block per tile: lane 0 red, lane 1 green, accumulator
yellow, peak search orange, trace unit cyan, sequencer purple, register file
magenta, capture lime, SRAM controller pink, USB bridge teal, replica store
maroon, I/O brown, and cells whose names lost their hierarchy in synthesis
blue.

## Not checked

The external interfaces are budgeted in the I/O timing document on assumed
figures. Skew inside the global clock networks is not modelled (see the
hold record).
