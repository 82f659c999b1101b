# Hypothesis lane out of context

Lane 0 (`acq_lane`, `LANE = 0`) was synthesized alone with yosys 0.69
(`synth_ecp5`) and placed and routed with nextpnr-ecp5 0.11 on the LFE5U-85F,
from `make lane-ooc`:

    yosys -p "read_verilog -DSYNTHESIS -Irtl/core <lane, transform and cell sources>;
              hierarchy -check -top acq_lane -chparam LANE 0;
              synth_ecp5 -top acq_lane -json build/lane/ooc/acq_lane.json; stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 65 --seed 1 \
        --json build/lane/ooc/acq_lane.json --report build/lane/ooc/report.json

The netlist holds the lane's own modules, the streaming transforms
`acq_fft_dif` and `acq_ifft_dit`, `acq_ca_code`, and the prototype wrappers of
`acq_sram_1r1w` and `acq_icg`. The target is 65 MHz, a third above the
49.152 MHz core clock. Lane 1 differs only by the code generator and the
replica write, and was not run.

## Runs

| Run | Change | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | first complete lane | 60.47 (fail) | 16,048 | 3,323 | not kept | 14,995 | 33 | 56 |
| 2 | segment store output registered | 89.33 | 13,137 | 3,422 | 21,865 | 14,082 | 33 | 56 |
| 3 | enable copies kept apart | 88.11 | 12,267 | 3,415 | 20,963 | 14,041 | 35 | 56 |
| 4 | enables closed in reset | 88.11 | 12,267 | 3,415 | 20,963 | 14,041 | 35 | 56 |
| 5 | back end registered after the inverse transform (commit 4a28718) | 94.82 | 12,225 | 3,417 | 20,933 | 14,148 | 35 | 56 |

The transform sources were being changed between runs 1 and 3, so the LUT
and EBR differences between those runs are not due to the lane changes alone.

## Segment store into the Horner recursion

Run 1 failed at 60.47 MHz. The worst path started at a segment-store EBR, went
through the 20-way bank select and straight into the adders of a Horner
recursion:

    Info:   clk-to-q  4.26  4.26 Source store.bank[15].macro.mem.0.0.DOB2
    Info:      setup  0.00 16.54 Source horner.y_re[9]_TRELLIS_FF_Q_9.DI
    Info: 7.21 ns logic, 9.33 ns routing

The EBR clock-to-output alone takes 4.3 ns of the 15.4 ns period. We added one
register stage between the store and the bank (`b2_*` in `acq_lane`), which
costs one cycle of latency and nothing else, since the read-then-write order
of the transpose is decided a stage earlier. Run 2 then passed at 89.33 MHz,
and the recursion loop itself (about a dozen shift-and-add operands summed
per step) is no longer among the worst paths.

## Enable fan-out

Run 2 showed that yosys had merged the six copies of the gate enable flop into
one, whose net reached 628 cell inputs. A `keep` attribute on the registers
did not stop `opt_merge`. Each copy is now a one-flop module,
`acq_lane_enable`, with `keep_hierarchy`, so run 3 has six enable flops, one
for the control logic and one for each of the front end, the forward
transform, the replica multiply, the inverse transform and the back end. The
worst path of runs 3 and 4 goes from the inverse transform's last butterfly
into the back end's block counter, mostly routing:

    Info:   clk-to-q  0.40  0.40 Source inverse.stage[10].u_bfly.pos_...
    Info:      setup  0.00 11.35 Source b1_block_TRELLIS_FF_Q_3.M
    Info: 1.84 ns logic, 9.52 ns routing
    Info: Max frequency for clock 'clk': 88.11 MHz (PASS at 65.00 MHz)

## Back end after the inverse transform

In the full device the lane's back end showed up as a worst clk_core path on
one seed (18.97 ns against 20.35 ns, commit 73245d8): the tag choice at the
inverse transform's first output word (FIFO head or held tag) decided the
block number, which decided the segment store's first item, its read address
and the bank enables of twenty macros. The item, its tag, its index and the
rounded correlation are now registered once under the back-end enable before
any of that logic, so the store, the Horner bank, the trace probe and the
end-of-segment flags all start from flip-flops. This moves the back end one
cycle later and nothing else, and the lane test still matches the model
(82 passed). Run 5's worst path stays inside the segment store, from its
item counter through the address step to a bank's bypass register:

    Info:   clk-to-q  0.40  0.40 Source store.index_..._TRELLIS_FF_Q.Q
    Info:      setup  0.00 10.55 Source store.bank[2].macro.bypass_q_TRELLIS_FF_Q_7.CE
    Info: 2.97 ns logic, 7.58 ns routing
    Info: Max frequency for clock 'clk': 94.82 MHz (PASS at 65.00 MHz)

## Area

A synthesis with `-noflatten` splits the lane's own logic as follows (one
instance each):

| Module | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| `acq_horner_bank` | 4,782 | 276 | 644 | 0 | 0 |
| `acq_lane_frontend` | 1,307 | 256 | 1,021 | 1 | 4 |
| `acq_lane` (multiply, back end, gate) | 766 | 120 | 562 | 0 | 4 |
| `acq_segment_store` (without macros) | 450 | 24 | 99 | 20 | 0 |
| `acq_trajgen`, order 1 and 2 | 43 and 83 | 32 and 52 | 80 and 120 | 0 | 0 |

The Horner bank is 40 constant multiplies per cycle in shift-and-add form and
the largest part of the lane outside the transforms. The whole lane uses about
21,000 TRELLIS_COMB, so two lanes come to about 42,000, well above the
requirements' estimate of 23,600 LUTs for both lanes. Most of it is in the
transforms. This is open.

## Not checked

Only seed 1 was run, and lane 1 was not run. Hold was not looked at
separately, and the lane was not yet placed together with the rest of the
device.
