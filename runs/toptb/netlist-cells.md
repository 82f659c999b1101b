# Netlist cell models against the RTL

The netlist smoke test simulates the synthesized acq_top with block RAM and
multiplier models of our own (tb/netlist/ecp5_blocks.v), because yosys keeps
DP16KD and MULT18X18D only as black boxes. This check puts those models
under test. Every wrapper configuration and every inferred memory or
multiplier shape of the design is synthesized alone with the design's flow
(`synth_ecp5 -nowidelut`, parameters set by `chparam`), and the netlist runs
in Icarus beside the RTL it came from, with the same copy of yosys's ECP5
cell library as the smoke test and ecp5_blocks.v. Both get the same inputs,
and their outputs are compared with `!==` in every cycle, so an unknown bit
on either side is a mismatch as well.

    make netlist-cells BUILD=/var/cache/h4-build
    make netlist-cells-selfcheck BUILD=/var/cache/h4-build

The runs were on commit 68d7eb2 (RTL of 6df5202; the wrappers, the twiddle
table and multiply, the tables and ecp5_blocks.v are unchanged since
4a28718). Tools: Yosys 0.69+post (git sha1 v0.69), Icarus Verilog 13.0,
Python 3.11.7, 3 jobs.

## Cases

| Case | Source | Cells in its netlist | Where the design has it |
|---|---|---|---|
| sram_1r1w_20x1024 | acq_sram_1r1w, 20 x 1024 | 2 DP16KD, 18 bits | butterfly delay line, H = 1024 |
| sram_1r1w_20x512, _20x256, _20x128 | acq_sram_1r1w | 1 DP16KD, 36 bits | butterfly delay lines, H = 512, 256, 128 |
| sram_1r1w_18x1024 | acq_sram_1r1w | 1 DP16KD, 18 bits | segment store and accumulator banks |
| sram_1r1w_17x1024 | acq_sram_1r1w | 1 DP16KD, 18 bits | USB bridge record buffer |
| sram_1r1w_32x256 | acq_sram_1r1w | 1 DP16KD, 36 bits | rate table |
| sram_1r1w_20x4096 | acq_sram_1r1w | 5 DP16KD, 4 bits | replica spectrum buffers |
| sram_1r1w_72x2048 | acq_sram_1r1w | 8 DP16KD, 9 bits | trace buffer |
| sram_1rw_18x1024 | acq_sram_1rw, default parameters | 1 DP16KD, 18 bits, NORMAL | not instantiated |
| twiddle_512, _512_conj, _256, _256_conj | acq_fft_twrom, TBITS 9 and 8, CONJ 0 and 1 | 1 DP16KD, 36 bits, INITVAL | forward and inverse twiddle tables |
| sincos_table | acq_sincos behind a register with enable and asynchronous reset | 1 DP16KD, 18 bits, RSTA used | lane front end and capture filter mixer table |
| multiplier_8x8, _10x10, _13x12, _13x11 | signed product of registered operands | 1 MULT18X18D | mixers, lane products, twiddle multiply |
| multiplier_14_square | signed square | 1 MULT18X18D | accumulator power |
| cmul_1024 | acq_fft_cmul, HBITS 10 | 1 DP16KD and 3 MULT18X18D | first forward twiddle multiply |
| multiplier_18x18_unsigned | unsigned product | 1 MULT18X18D, SIGNEDA/B 0 | not in the design |
| ram_read_first, ram_write_first | single-port RAM with an output reset | 1 DP16KD, READBEFOREWRITE or WRITETHROUGH | not in the design |

The design's list comes from its own synthesized netlist. The check reads
the JSON that `make synth` writes and groups every DP16KD and MULT18X18D by
its parameters (yosys's defaults where the netlist leaves one out) and by
what drives its clock, enable, write, reset and low address pins (a net, 0,
1 or nothing). Every group must also occur in a case's netlist, or the check
fails. There are 9 groups, and all are covered:

| Cells | Configuration | Cases |
|---|---|---|
| 120 | MULT18X18D, no register, SIGNEDA and SIGNEDB tied to 1 | the five signed multipliers, cmul_1024 |
| 109 | DP16KD 18/18 bits, READBEFOREWRITE, write on A, read on B, two byte enables | sram_1r1w_20x1024, _18x1024, _17x1024 |
| 12 | DP16KD 36/36 bits, three byte enables | sram_1r1w_20x512, _20x256, _20x128 |
| 10 | DP16KD 4/4 bits | sram_1r1w_20x4096 |
| 8 | DP16KD 36/36 bits, read-only on B | the four twiddle tables, cmul_1024 |
| 8 | DP16KD 9/9 bits | sram_1r1w_72x2048 |
| 4 | DP16KD 18/18 bits, one byte enable (bits 18 and 19 of a 20-bit word) | sram_1r1w_20x1024 |
| 3 | DP16KD 18/18 bits, read-only on A with CEA and RSTA | sincos_table |
| 1 | DP16KD 36/36 bits, four byte enables | sram_1r1w_32x256 |

Every DP16KD is NOREG with RESETMODE and ASYNC_RESET_RELEASE ASYNC and
CSDECODE 0b000. The same 9 groups were found in the synthesis of 4a28718.

## Traffic

A RAM case first writes every word, because the wrappers fill their arrays
with random words at power-up and the netlist starts from zeros. It then
runs 20,000 random cycles. The write enable is high in 5 of 8 cycles and the
read enable in 6 of 8. Each address is the other port's in a quarter of the
cycles, the last word written in an eighth, one of the two end words, one
bit away from the other port's, or random. The reset is asserted 3 ns after
an edge for one to three cycles, about once in 200 cycles, so the first
access after each release is in the traffic. A table case reads every entry
in order and then runs 20,000 random cycles with the enable low in a
quarter of them. A multiplier case draws 0, 1, all ones, the signed minimum
or maximum for a quarter of its operands. Each testbench fails if its
traffic missed a kind it must cover (collisions, reads of other words,
enable low, resets).

## Result

In the release run of commit 38ae1ff (runs/release/release-1.0.md),
`make netlist-cells netlist-cells-selfcheck` from an empty build folder
ended `25 passed, 0 failed` and `11 caught, 0 missed` in 5 minutes. CI runs
`make netlist-cells` as a stage of its own.

`make netlist-cells` ends in `25 passed, 0 failed`: the 24 cases and the
design's 9 groups. The check took 62 s on 3 jobs from an empty folder,
24 small syntheses included. The design synthesis before it took 12 min
23 s; in CI it would come from the synthesis stage. From the log:

    PASS sram_1r1w_20x1024: 21024 cycles, 106 resets, 0 mismatches (6 s)
         writes 12580, reads 15040, read and write of one word 2727, of two words 6702, reads of the last word written 2826
    PASS sram_1r1w_72x2048: 22048 cycles, 105 resets, 0 mismatches (13 s)
    PASS twiddle_512_conj: 20513 cycles, 0 resets, 0 mismatches (3 s)
    PASS sincos_table: 21025 cycles, 97 resets, 0 mismatches (5 s)
    PASS cmul_1024: 20008 cycles, 9 resets, 0 mismatches (24 s)
    PASS design configurations: all 9 occur in the cases
    25 passed, 0 failed

No fault was found in ecp5_blocks.v, and it was not changed.

## Planted faults

`make netlist-cells-selfcheck` first runs the unchanged models, then
applies each fault of tb/netlist/cells_faults.tsv to a copy of
ecp5_blocks.v and runs every case again at 3,000 random cycles. A fault is
caught only when some case reports mismatches. It ended in `11 caught,
0 missed` after 97 s.

| Fault | Cases with mismatches |
|---|---|
| READBEFOREWRITE port keeps its output during a write | ram_read_first |
| NORMAL port shows the written word | sram_1rw_18x1024 |
| 1 to 18-bit output latch ignores CEB | the five narrow RAM cases |
| 36-bit output latch ignores CEB | the four wide RAM cases, the four twiddle tables |
| asynchronous output reset of port A lost | sincos_table, ram_read_first, ram_write_first |
| DOB4 and DOB5 swapped | 18, 17, 32 and 72-bit RAMs, twiddle_512, twiddle_256, cmul_1024 |
| DIA0 and DIA1 swapped | every RAM case |
| INITVAL words read one bit off | the four twiddle tables, sincos_table, cmul_1024 |
| MULT18X18D operand A always unsigned | every signed multiplier except 8x8, cmul_1024 |
| MULT18X18D operand B always signed | multiplier_18x18_unsigned |
| MULT18X18D P0 and P1 swapped | every multiplier case |

The check was also seen to fail on these inputs, each with exit status 1:

| Bad input | Result |
|---|---|
| a design JSON with one DP16KD's WRITEMODE_B set to WRITETHROUGH | `FAIL design configurations: ... is in no case`, `24 passed, 1 failed` |
| a fault table with byte 2 of the 36-bit mode written under the enable of byte 1 | `MISSED byte_enable_2`, `0 caught, 1 missed` |
| a model that rejects REGMODE NOREG | `FAIL sram_1r1w_18x1024: simulation: exit 1` |
| 20 random cycles (`--cycles 20`) | `FAIL sram_1r1w_18x1024: traffic incomplete` |
| no cell library, no design JSON | `FAIL: no cells_sim_ecp5.v in ...`, `FAIL design configurations: design netlist ... not found` |

## Not covered

The byte-enable fault above is equivalent in this design. Every DP16KD of
the netlist drives all its byte enables from one net (126 cells checked),
because no wrapper writes part of a word, so the models' byte lanes are
checked only together. In the same way the wrappers' bypass hides what a
DP16KD returns when one port reads the word the other port writes, so that
case of the model is not checked. Operand signedness shows only in product
bits from 18 up, which the 8-bit mixers never use.

Icarus runs the models here, and the smoke test runs them in Verilator. A
difference between the two simulators' reading of ecp5_blocks.v would not
show. The models' collision count, the MULT18X18D cascade and register
outputs (tied to 0), REGMODE OUTREG, SYNC reset, CSDECODE and mixed port
widths are not used by the design and were not run. The LUT RAM and logic
cells come from yosys's own library and are only exercised, not checked in
themselves. Nothing here is compared with a vendor simulation model.
