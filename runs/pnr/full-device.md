# Full-device place and route

`make pnr` on the RTL and constraints of commit cad74bf (no file under rtl/
or constraints/ changed after it), with the trace unit, the capture fixes,
the DQ input delays and the half-to-even inverse transform in, yosys 0.69
`synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA756 --speed
8 --placer static`, seeds 1 (committed) to 4 side by side, with the
constraint file's frequencies and no allow-fail or allow-unconstrained
option. The run shared the machine with simulations and model runs (load
average 15 to 21 on 15 cores), and took 95 minutes to the last seed. The
bitstream of seed 1 packs with `ecppack --compress` (not committed).

## Timing

| Clock | Target MHz | Seed 1 (committed) | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 49.51 | 59.72 | 54.88 | 53.39 |
| clk_sram | 98.304 | 103.98 | 107.79 | 109.10 | **97.05, missed** |
| usb_clk | 66.67 | 190.04 | 180.90 | 189.75 | 184.74 |
| adc_clk | 8.192 | 171.23 | 142.53 | 168.63 | 176.58 |

Every clock is met on seeds 1, 2 and 3, which meets the release rule (the
committed seed and at least one other). Seed 4 misses clk_sram by 1.3 %, and
nextpnr ended it with an error. Its log was overwritten by a repeated run
that was stopped; the figures come from its report and from its log as read
before. The forwarded SRAM clock drives only its ODDR and the oscillator only
the PLL, so nextpnr times no path on either.

The margins are thin. Seed 1's clk_core is 0.7 % above its target, on the
control-phase path from the rate table's EBR through the register file's
read mux into the sequencer's job check, which has two core cycles but is
timed in one (no multicycle exception is taken):

    Info:   clk-to-q  4.10  4.10 Source u_core.u_regs.u_rate_table.mem.0.0.DOA1
    ...   u_core.u_sequencer.error_TRELLIS_FF_Q_CE_LUT4_Z_C_CCU2C_COUT_A1_...

Seed 4's worst clk_sram path runs from the SRAM controller's reset
synchronizer through a request FIFO's ready into the read-lane choice and the
FIFO's address carry chain (10.30 ns). The same path was the worst clk_sram
path before the trace unit (112.70 MHz on seed 1 of commit 813622e). A run of
the RTL before the half-to-even rounding (commit 73245d8, three seeds
finished) gave clk_core 50.57, 52.72 and 55.11 MHz and clk_sram 109.42,
106.35 and 115.92 MHz, with a lane back-end path through the trace unit's
correlation probe and the segment store's address as seed 2's worst clk_core
path (18.97 ns). Neither path has been pipelined.

## Hold

OpenSTA on nextpnr's SDF (runs/pnr/hold.md), worst hold slack in ns, no
violating endpoint on any seed. Seed 4's SDF was written again from its
routed netlist (`make hold-routed HOLD_SEEDS=4`), because its nextpnr run had
ended with the timing error.

| Launch to capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_core to clk_core | 0.359 | 0.317 | 0.317 | 0.332 |
| clk_sram to clk_sram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core to clk_sram | 8.168 | 8.035 | 8.031 | 8.161 |
| clk_sram to clk_core | 2.947 | 2.945 | 2.945 | 3.077 |
| adc_clk to adc_clk | 0.359 | 0.361 | 0.359 | 0.359 |
| usb_clk to usb_clk | 0.359 | 0.359 | 0.359 | 0.361 |

## Utilization

| Cell | Used | Available |
|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 58,368 | 83,640 |
| TRELLIS_COMB | 63,070 | 83,640 |
| TRELLIS_FF | 44,846 | 83,640 |
| DP16KD | 155 | 208 |
| MULT18X18D | 120 | 156 |
| TRELLIS_IO | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 365 |
| DELAYG | 32 | |
| EHXPLLL | 1 | 4 |

## Clock crossings

From seed 1's detailed net report (`flow/crossings.py`), bound by the smaller
of the two clock periods:

| From | To | Paths | Worst routed delay ns | Bound ns |
|---|---|---|---|---|
| adc_clk | clk_core | 103 | 1.58 | 20.34 |
| clk_core | adc_clk | 7 | 1.34 | 20.34 |
| clk_core | clk_sram | 22 | 1.45 | 10.17 |
| clk_core | usb_clk | 5 | 1.20 | 15.00 |
| clk_sram | clk_core | 23 | 1.20 | 10.17 |
| usb_clk | clk_core | 19 | 1.18 | 15.00 |

Every crossing starts at a flop. The usb to core crossing now carries the
4-bit Gray count of completed trace records beside the count of acknowledged
records (19 paths against 15 before). The reset synchronizers' asynchronous
assertions (26 paths into LSR pins) are listed by the script without a bound.

## Placement

![placement](placement-seed1.png)

Seed 1, one pixel block per tile: lane 0 red, lane 1 green, accumulator
yellow, peak search orange, sequencer purple, trace unit cyan, register file
magenta, capture lime, SRAM controller pink, USB bridge teal, I/O brown, and
cells whose names lost their hierarchy in synthesis blue.

## Not checked

The external interfaces are budgeted in the I/O timing document on assumed
figures. The previous record, for commit 813622e before the trace unit, met
every clock on all four seeds (clk_core 55.17 to 58.05 MHz, clk_sram 102.46
to 118.01 MHz).
