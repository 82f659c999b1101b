# Hypothesis lane out of context

Lane 0 (`acq_lane`, `LANE = 0`) was synthesized alone with yosys 0.69
(`synth_ecp5`) and placed and routed with nextpnr-ecp5 0.11 on the LFE5U-85F,
from `make lane-ooc` (`make -j3 lane-ooc LANE_OOC_SEEDS="1 2 3"` places the
seeds side by side):

    yosys -p "read_verilog -DSYNTHESIS -Irtl/core <lane, transform and cell sources>;
              hierarchy -check -top acq_lane -chparam LANE 0;
              synth_ecp5 -top acq_lane -json build/lane/ooc/acq_lane.json; stat"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 65 --seed <n> \
        --json build/lane/ooc/acq_lane.json --report build/lane/ooc/seed<n>.report.json

The netlist holds the lane's own modules, the streaming transforms
`acq_fft_dif` and `acq_ifft_dit`, `acq_ca_code`, and the prototype wrappers of
`acq_sram_1r1w` and `acq_icg`. The target is 65 MHz, a third above the
49.152 MHz core clock. Lane 1 differs only by the code generator and the
replica write, and was not run.

## Runs

| Run | Change | Fmax, seed 1 (MHz) | LUT4 | CCU2C | TRELLIS_COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | first complete lane | 60.47 (fail) | 16,048 | 3,323 | not kept | 14,995 | 33 | 56 |
| 2 | segment store output registered | 89.33 | 13,137 | 3,422 | 21,865 | 14,082 | 33 | 56 |
| 3 | enable copies kept apart | 88.11 | 12,267 | 3,415 | 20,963 | 14,041 | 35 | 56 |
| 4 | enables closed in reset | 88.11 | 12,267 | 3,415 | 20,963 | 14,041 | 35 | 56 |
| 5 | back end registered after the inverse transform (commit 4a28718) | 94.82 | 12,225 | 3,417 | 20,933 | 14,148 | 35 | 56 |
| 6 | jerk term (commit d30ed60) | 80.88 | 12,572 | 3,551 | 21,574 | 14,420 | 35 | 56 |
| 7 | segment chirp in the block record (commit 100067c) | 92.83 | 12,678 | 3,550 | 21,672 | 14,372 | 35 | 56 |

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

## Jerk term

With a jerk each segment gets its own chirp, `CHIRP_m = rnd(256 CHIRP +
JCHIRP u_m, 8)`, and the NCO starts the segment at `F_L - 10,240 CHIRP_m`.
Before, the start frequency was formed once per pass from the descriptor's
CHIRP, combinationally, and loaded into the NCO at the first block. Now it
would follow the chirp generator's rounding add and a 48-bit three-term sum
at every segment boundary. We added a third generator (order 1, 8 fraction
bits) that steps with the column and delay generators, and put two registers
behind it, one for the rounded chirp and one for the start frequency. The
sampler reads both when it takes a segment's first block. Inside a pass that
is at least a block after the step. At a pass start it is the third cycle
after the load at the earliest, which is when the second register is valid,
so the registers cost no cycle. The column generator went to order 2 for
`KCOL u_m + KJERK u_m^2`.

The lane test against the model still passes with both jerk fields at 0
(82 and 23 checks). The jerk values themselves were compared in a scratch
Icarus bench of the front end, not committed, against the formulas of the
specification for six passes (J = 0, the 32-bit extremes of CHIRP and
JCHIRP, random fields), 120 segments in all. The NCO start, the chirp and
dcol_m matched in every segment.

The first version wrote the column start as one sum of eight shifted terms
(19 KCOL + 361 KJERK). Yosys builds such a sum as a tree of full adders in
LUTs, and the front end alone came to 1,944 LUT4 against 1,306 before. That
lane placed at 92.87, 95.39 and 92.03 MHz on seeds 1 to 3 with 12,752 LUT4.
The start is now `19 (KCOL + 19 KJERK)` and its first difference
`-2 (KCOL + 36 KJERK)`, which gives 1,534 LUT4 for the front end alone and
12,572 for the lane (run 6).

Both versions on three seeds:

| Seed | commit a411082 (run 5 RTL) | commit d30ed60 |
|---|---|---|
| 1 | 94.82 | 80.88 |
| 2 | 85.51 | 90.79 |
| 3 | 95.56 | 97.15 |

None of the new logic is a worst path. On seeds 1 and 2 the worst path runs
from the mixer's sine and cosine table (a DP16KD, 4.1 ns clock to output)
through the mixer multiply, a path that was already the worst of seed 3
before the change (10.47 ns):

    Info:   clk-to-q  4.10  4.10 Source frontend.table_q_DP16KD_DOA9.DOA9
    Info:      setup  0.00 12.36 Source frontend.stage1_kind_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q_1.M
    Info: 7.16 ns logic, 5.20 ns routing
    Info: Max frequency for clock 'clk': 80.88 MHz (PASS at 65.00 MHz)

Seed 3's worst path is in the replica multiply (10.29 ns). Every seed passes
65 MHz, the lowest by 24 %. The target stops on a miss: with
`LANE_OOC_FREQ=150` seed 9 ended with
`ERROR: Max frequency for clock 'clk': 93.93 MHz (FAIL at 150.00 MHz)`.

## Segment chirp in the block record

The sampler used to take a segment's chirp and NCO start from two registers
behind the chirp generator, read at the segment's first block. That held only
because the block queue has one record and the first block of a pass comes no
earlier than the third cycle after SETUP, and nothing checked it. We now put
the generator's rounded chirp into the block record when the request is made,
and the sampler forms the NCO start, ``cur_freq - 10240 chirp``, when it pops a
data record of block 0. The issuer changes ``cur_freq`` only with the queue
empty, so both values belong to the record's own pass and segment whatever
the queue depth or the issuer's lead. The two segment registers (80 flops) are
gone and the record is 32 bits wider, 48 flops fewer in all.

`make lane-ooc LANE_OOC_SEEDS="1 2"` on commit 25ece71 (the lane RTL of 100067c):

    seed 1: Info: Max frequency for clock 'clk': 92.83 MHz (PASS at 65.00 MHz)
    seed 2: Info: Max frequency for clock 'clk': 90.17 MHz (PASS at 65.00 MHz)

`make lane-test` and `make lane-jerk-full` pass unchanged (139 and 78
checks). A copy with the chirp taken two register stages late, the old
structure's margin, fails both (19 of 139 and 12 of 78 checks, among them
"two passes, no stalls: update stream equals the model"). One stage late
passes, because the generator holds its value from the cycle after SETUP.
Planted faults M12 and M14 (draw 5, runs/mutants/draws.md) sit on the new
lines and are caught by the lane test.

## Column generator alone

`make trajgen-ooc` synthesizes `acq_trajgen` with ORDER 2, WIDTH 40 and FRAC
16 (the column and delay generators) and places it with the lane's flow and
target. It reached 251.07, 259.54 and 260.82 MHz on seeds 1 to 3, with
120 TRELLIS_FF and 201 TRELLIS_COMB. The start and difference inputs are
ports there, so the sums that form them in the front end are not in this
figure. Run with `LANE_OOC_FREQ=400` it fails, as it must:

    ERROR: Max frequency for clock 'clk': 251.07 MHz (FAIL at 400.00 MHz)

## Area

A synthesis with `-noflatten` of commit d30ed60 splits the lane's own logic
as follows (one instance each):

| Module | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| `acq_horner_bank` | 4,781 | 276 | 654 | 0 | 0 |
| `acq_lane_frontend` | 1,463 | 336 | 1,181 | 1 | 4 |
| `acq_lane` (multiply, back end, gate) | 807 | 121 | 638 | 0 | 4 |
| `acq_segment_store` (without macros) | 450 | 24 | 99 | 20 | 0 |
| `acq_trajgen`, order 1 (slip and chirp) | 43 | 32 and 36 | 80 | 0 | 0 |
| `acq_trajgen`, order 2 (column and delay) | 83 | 52 | 120 | 0 | 0 |

The Horner bank is 40 constant multiplies per cycle in shift-and-add form and
the largest part of the lane outside the transforms. The whole lane uses about
21,600 TRELLIS_COMB, so two lanes come to about 42,000, well above the
requirements' estimate of 23,600 LUTs for both lanes. Most of it is in the
transforms. This is open.

## Not checked

Lane 1 was not run, and hold was not looked at separately. The jerk change
has not been placed with the rest of the device (the full-device record is
of earlier RTL). The committed lane test drives both jerk fields at 0, so
nonzero values were checked only by the scratch bench above.
