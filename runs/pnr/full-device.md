# Full-device place and route

`make pnr BUILD=build/rel` on the RTL and constraints of commit 813622e (no
file under rtl/ or constraints/ changed after it), yosys 0.69 `synth_ecp5
-nowidelut`, nextpnr-ecp5 0.11 `--85k --package CABGA756 --speed 8 --placer
static`, seeds 1 (committed) to 4 side by side, with the constraint file's
frequencies and no allow-fail or allow-unconstrained option. The bitstream of
seed 1 packed with `ecppack --compress` in 5 s (1.6 MB, not committed).

## Timing

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | 49.152 | 58.05 | 56.53 | 55.17 | 57.13 |
| clk_sram | 98.304 | 112.70 | 102.46 | 107.89 | 118.01 |
| usb_clk | 66.67 | 191.28 | 175.22 | 174.31 | 174.03 |
| adc_clk | 8.192 | 179.21 | 179.86 | 170.36 | 191.06 |

Every clock is met on all four seeds (`flow/pnr_report.py`: closure PASS).
The forwarded SRAM clock drives only its ODDR and the oscillator only the
PLL, so nextpnr times no path on either. Placement took 547 to 680 s and
routing 959 to 1,388 s per seed.

The post-placement estimates were lower, and two failed: seed 2 clk_core
47.19 MHz and seed 3 clk_sram 96.74 MHz. Routing then gave 56.53 and
107.89 MHz.

Seed 1's worst clk_core path is a control-phase path, from the rate table's
EBR through the register file's read mux into the sequencer's job check:

    Info:   clk-to-q  4.10  4.10 Source u_core.u_regs.u_rate_table.mem.0.0.DOA16
    Info: 8.12 ns logic, 9.10 ns routing

The control phase would allow it two core cycles, but no multicycle
exception is taken, so it is timed and met in one. The worst clk_sram path
runs from the controller's reset synchronizer through a request FIFO's ready
into the read-lane choice (3.22 ns logic, 5.65 ns routing).

## Utilization

| Cell | Used | Available |
|---|---|---|
| LUT4 before packing (logic, carry, RAM) | 55,297 | 83,640 |
| TRELLIS_COMB | 59,821 | 83,640 |
| TRELLIS_FF | 43,015 | 83,640 |
| DP16KD | 147 | 208 |
| MULT18X18D | 120 | 156 |
| TRELLIS_IO | 118 | 365 |
| IOLOGIC plus SIOLOGIC | 102 | 365 |
| EHXPLLL | 1 | 4 |

## Clock crossings

From seed 1's detailed net report (`flow/crossings.py`), bound by the smaller
of the two clock periods:

| From | To | Paths | Worst routed delay ns | Bound ns |
|---|---|---|---|---|
| adc_clk | clk_core | 102 | 1.46 | 20.34 |
| clk_core | adc_clk | 7 | 1.26 | 20.34 |
| clk_core | clk_sram | 22 | 1.39 | 10.17 |
| clk_core | usb_clk | 5 | 1.14 | 15.00 |
| clk_sram | clk_core | 23 | 1.17 | 10.17 |
| usb_clk | clk_core | 15 | 1.19 | 15.00 |

Every crossing starts at a flop. The reset synchronizers' asynchronous
assertions (26 paths into LSR pins) are listed by the script without a bound.

## Placement

![placement](placement-seed1.png)

Seed 1, one pixel block per tile: lane 0 red, lane 1 green, accumulator
yellow, peak search orange, sequencer purple, capture cyan, SRAM controller
magenta, register file lime, USB bridge pink, I/O teal, and cells whose
names lost their hierarchy in synthesis blue.

## Not checked

nextpnr 0.11 reports no hold timing for the ECP5, so hold is not part of
this verdict. The external interfaces are budgeted in the I/O timing document
on assumed figures. An earlier single-seed run on the netlist before the
capture path was complete met every clock too (clk_core 58.56 MHz, clk_sram
103.27 MHz).
