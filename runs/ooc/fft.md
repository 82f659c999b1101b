# Streaming transforms out of context

Each transform was synthesized alone with yosys 0.69 (`synth_ecp5`) and placed
and routed with nextpnr-ecp5 0.11 on the LFE5U-85F (`--85k --package CABGA756
--speed 8 --out-of-context --freq 65 --seed 1`), from `make fft-ooc`. The
delay-line macros were the prototype wrapper of `acq_sram_1r1w`. The target
is 65 MHz, a third above the 49.152 MHz core clock, and at most 24
MULT18X18D per transform.

## Timing

Timing was never the problem. Every run passed 65 MHz by about a factor of
two, because each multiply sits between registers and the butterflies see only
flops (the large delay lines are read two advances ahead into a staging flop).
In the final run the forward transform's worst path runs from a butterfly's
position counter through the scale select, the rounded sum and the output
multiplexer into the butterfly's output register:

    Info:   clk-to-q  0.40  0.40 Source stage[5].u_bfly.pos_LUT4_Z_D_CCU2C_S1_B1_TRELLIS_FF_Q.Q
    Info:                          Sink stage[5].u_bfly.out_re_TRELLIS_FF_Q_9.DI
    Info: 1.88 ns logic, 4.90 ns routing
    Info: Max frequency for clock 'clk': 147.65 MHz (PASS at 65.00 MHz)

The inverse transform's worst path ends at the write data of the 1024-word
delay line:

    Info: 2.19 ns logic, 4.59 ns routing
    Info: Max frequency for clock 'clk': 147.36 MHz (PASS at 65.00 MHz)

The timing check was seen to fail once, with the forward transform asked for
200 MHz (`make fft-ooc FFT_OOC_TOPS=acq_fft_dif FFT_OOC_FREQ=200`):

    ERROR: Max frequency for clock 'clk': 150.49 MHz (FAIL at 200.00 MHz)

## Area

The first version used 7,240 TRELLIS_COMB for the forward transform, which
would put the four transforms of the two lanes near 29,000, more than the
lane estimate of the requirements allows for both lanes together. These
causes were found and fixed.

- The rounding constant of every twiddle multiply was a third adder operand,
  which yosys builds as a LUT compressor ahead of the carry chain. It now rides
  as bit 9 on a short incrementer after the products.
- The second quadrant of the twiddle table was made by negating the entry,
  two adders per multiply. The sample is now turned by -j (by +j in the
  inverse) instead, which takes one adder, and the inverse reads a table of
  conjugates rather than negating the entry.
- The 11-bit position counters were kept in every stage, and the flop delay
  lines of 8 and 4 words were written as arrays, which yosys turned into read
  multiplexers. The counters now have only the bits a stage uses and the short
  delay lines are plain shift registers. The 256-entry twiddle table moved
  from LUTs to an EBR.

| Run | Transform | Fmax (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| first version | forward | 127.23 | 7240 | 5794 | 6 | 24 |
| adders and counters | forward | 139.68 | 6185 | 5314 | 6 | 24 |
| adders and counters | inverse | 136.93 | 6163 | 5296 | 6 | 24 |
| shift registers, 256-entry table in EBR | forward | 150.49 | 5708 | 5292 | 7 | 24 |
| shift registers, 256-entry table in EBR | inverse | 142.05 | 5661 | 5274 | 7 | 24 |
| short counters in the W_8 and -j multiplies (final) | forward | 147.65 | 5728 | 5291 | 7 | 24 |
| short counters in the W_8 and -j multiplies (final) | inverse | 147.36 | 5703 | 5273 | 7 | 24 |

The inverse transform was not placed in the first version. The last change
saved a few flops, and its TRELLIS_COMB moved by packing noise only. Of the
seven EBRs, five hold the delay lines of 1024 (two EBRs), 512, 256 and 128
words and two hold the 512- and 256-entry twiddle tables.

## Open

The multiplier count is checked by `make fft-synth`, which fails above 24 per
transform and was seen to fail with the limit set to 23. At about 5,700
TRELLIS_COMB each, the four transforms still take about 22,900 of the 23,600
LUTs that the requirements estimate for both lanes. About half
of the logic is in the eleven butterflies, where the rounded difference needs
a second adder (its rounding constant and the subtraction's carry cannot share
one carry input), and about 40 % in the eight general twiddle multiplies. Only
seed 1 was run.

## Half-to-even rounding in the inverse transform

The scaled stages of the inverse transform now round half to even (commit
cad74bf). The rounding bit of an odd result comes from the operands' low
bits, one LUT, so the pipeline depth is unchanged. `make fft-ooc`, seed 1:

| Transform | Fmax before | Fmax after | TRELLIS_COMB before | after |
|---|---|---|---|---|
| forward (acq_fft_dif) | 147.65 MHz | 149.57 MHz | 5,728 | 5,751 |
| inverse (acq_ifft_dit) | 147.36 MHz | 139.43 MHz | 5,703 | 5,812 |

The inverse reached 144.09 and 145.03 MHz on seeds 2 and 3. Its worst path is
a 2.2 ns route into the block RAM. Both transforms still use 24 multipliers.
