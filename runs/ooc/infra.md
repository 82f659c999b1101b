# acq_sram_ctrl out of context

The SRAM controller was placed and routed alone with nextpnr-ecp5 0.11
(`--85k --package CABGA756 --speed 8 --out-of-context --seed 1`), with
clk_sram at 130 MHz (a third above 98.304 MHz) and clk_core at 65 MHz, from
`make infra-ooc`.

## First run: failed at 83 MHz

The first version judged a lane's room for a burst combinationally: the Gray
read pointer of the read-data FIFO was decoded, subtracted from the write
pointer, added to the reads in flight and compared, and the result chose the
next access, which then steered the address mux and every per-lane counter.
That is about ten levels of logic and carry chain in one SRAM cycle.

    ERROR: Max frequency for clock 'clk_sram': 83.10 MHz (FAIL at 130.01 MHz)
    Info: 4.89 ns logic, 7.14 ns routing

## Fix

The FIFO level is now registered, and a registered room flag is computed from
it and the reads in flight, so the access decision only sees flip-flops and
the capture FIFO's empty flag. The flag can be two words behind the true
level (one word pushed and one read issued since it was computed), so a burst
now needs two more free words than before. The depth derivation in the
interface timing document counts this margin, and the unit testbench still
shows no lane starving at full rate.

    Info: Max frequency for clock 'clk_sram': 133.30 MHz (PASS at 130.01 MHz)
    Info: Max frequency for clock 'clk_core': 176.49 MHz (PASS at 65.00 MHz)
    Info: 2.08 ns logic, 3.58 ns routing

| Run | clk_sram (target 130 MHz) | clk_core (target 65 MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| combinational room check | 83.10 MHz, fail | 176.30 MHz | 1063 | 455 |
| registered room flag | 133.30 MHz, pass | 176.49 MHz | 1081 | 455 |

## Second fix: burst count and pointer increments

With the capture writes, the last-word report and the trace unit's bridge in,
the controller no longer met its out-of-context target, and seed 4 of the
full device missed clk_sram by 1.3 % on the same kind of path (commit
cad74bf, runs/pnr/full-device.md). The routed path ran from the access
choice through the chosen lane's remaining length, a compare with the burst
size and a decrement into burst_left, and through a FIFO pointer's carry
chain that had the pop as its carry input.

Each lane's first-burst count is now formed from that lane's own registers,
and the choice only steers a mux in front of burst_left. Every dual-clock
FIFO increments its binary and Gray pointers ahead of the push or pop and
loads them with it as an enable. Neither change moves a cycle, and the
infrastructure tests pass unchanged. `make infra-ooc` (now `synth_ecp5
-nowidelut` as in the full flow, seeds 1 to 3 side by side):

| Seed | clk_sram before (target 130 MHz) | clk_sram after | clk_core before (target 65 MHz) | clk_core after |
|---|---|---|---|---|
| 1 | 117.08, fail | 176.06 | 176.80 | 240.38 |
| 2 | 124.47, fail | 181.32 | 165.13 | 247.28 |
| 3 | 117.77, fail | 168.44 | 172.89 | 227.01 |

"Before" is the RTL of commit bf5262d, "after" that of commit 4a28718.

## In the device

The same controller, with the USB bridge and the core stand-in behind
acq_top, was also placed and routed on the whole device with the generated
constraints (seed 1): clk_sram 127.65 MHz, clk_core 125.02 MHz, usb_clk
203.62 MHz and adc_clk 178.64 MHz, all passing, and all 102 I/O cell
registers packed. That run has the stand-in core, not the real one.

nextpnr reports the longest routed path between each pair of clocks. Every
crossing of the controller, the bridge and the stand-in's ADC FIFO is one of
these, so they bound the Gray pointer and synchronizer paths. In this run the
longest paths were reset-synchronizer inputs.

| From, to | Longest path |
|---|---|
| clk_core to clk_sram | 2.35 ns |
| clk_sram to clk_core | 1.51 ns |
| clk_core to usb_clk | 3.11 ns |
| usb_clk to clk_core | 1.65 ns |
| adc_clk to clk_core | 1.50 ns |
| clk_core to adc_clk | 2.20 ns |

Each is well under the 10.17 ns period of the fastest clock, so a Gray
pointer is never seen with two bits changed.

## Whole design, unfinished

acq_top with the real acq_core (rtl/core as it stood, capture not yet built,
so the ADC input registers are removed by synthesis) was synthesized and
packed: 84 pins have their registers in I/O cells, and the 18 ADC pins are
read by nothing. Placement on seed 1 took about 40 minutes and estimated
clk_sram at 89.89 MHz (fail at 98.31 MHz) and clk_core at 34.44 MHz (fail at
49.15 MHz). Routing was stopped unfinished, once with the default router
after 32 minutes and once with router2 after 4 iterations, so there is no
routed critical path yet to say whether the clk_sram estimate comes from the
controller or from the placement of the full design.

## Not checked

Only seed 1 was run. Out of context there are no I/O cells, so the paths into
the pad registers are not in these figures. The crossing bounds above come
from the stand-in build and must be taken again from the full design.
