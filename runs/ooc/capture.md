# Capture path out of context

`acq_capture` was synthesized alone with yosys 0.69 (`synth_ecp5`) and placed
and routed with nextpnr-ecp5 0.11 on the LFE5U-85F (`--85k --package CABGA756
--speed 8 --out-of-context --seed 1`), from `make capture-ooc`. The three
clocks were constrained separately with a pre-pack script: clk_core at
65 MHz (a third above the 49.152 MHz core clock), clk_sram at 130 MHz for
the last-word watcher, and clk_adc at 8.28 MHz (the ADC clock 1 % fast). The unit includes the ADC-side logic, the
ADC-to-core FIFO, the clock monitor, the mixer and decimator, the slot control
and the watcher on the SRAM command. The SRAM controller is not part of it.

## Timing

The first run passed every clock with a wide margin, so nothing was changed.
The worst core path runs from the decimator's sum register through the
rounding add, the variable shift by CAP_SHIFT and sat8 into the word
register:

    Info: 3.81 ns logic, 6.03 ns routing
    Info: Max frequency for clock 'clk_sram': 1058.20 MHz (PASS at 130.01 MHz)
    Info: Max frequency for clock  'clk_adc': 254.58 MHz (PASS at 8.28 MHz)
    Info: Max frequency for clock 'clk_core': 101.62 MHz (PASS at 65.00 MHz)

If the core clock of a later build needs more, the shift can move into its
own stage: a sample needs six of the eight cycles it has before the next
word, so one more stage keeps a single word register sufficient.

## Area

| Run | Fmax clk_core (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| seed 1 | 101.62 | 1113 | 968 | 1 | 4 |

The requirements allow the unit 2,600 LUTs, 4 RAMs and 6 multipliers. The
four multipliers are the mixer's 8 x 8 products, one per product, because a
sample arrives only every six core cycles but the design is small enough that
time-sharing was not worth the control. The EBR holds the 1024-entry sin and
cos table. About 390 of the flops are the 48-bit counter, the held registers
of the two handshakes and the two slot stamps.

## Not checked here

The crossing paths (Gray pointers of the ADC FIFO, start count, handshake
held registers, done toggle) are cut by the out-of-context run and are not
bounded here. Their routed delays belong to the full-device run.
