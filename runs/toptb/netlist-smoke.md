# Netlist smoke test

## Release run, commit 5093122

`make netlist-smoke NETLIST_JOBS=2` as a part of `make release`
(runs/release/release-1.3.md), on the netlist of the release's own
synthesis, from an empty build folder: `2 passed, 0 failed` in 37 minutes
with the build. registers passed 77 checks (93 s, 846 core cycles/s) and
single_pass 23 checks (571 s, 804 core cycles/s), every record and all
65,536 cells of the pass equal to the model. The registers test reads
VERSION 0x00010300.

## Release run, commit 25ece71

`make netlist-smoke NETLIST_JOBS=2` as a part of `make release`
(runs/release/release-1.2.md), on the netlist of the release's own
synthesis, from an empty build folder: `2 passed, 0 failed` in 95 minutes
with the build. registers passed 77 checks (177 s, 444 core cycles/s) and
single_pass 23 checks (1,200 s, 382 core cycles/s), every record and all
65,536 cells of the pass equal to the model. The machine of this run has
2.0 GHz cores and was loaded beyond its 15 cores for most of the part; the
release 1.1 figures below came from another machine. The board event tests of
release 1.2 need testbench taps that the netlist lacks and were not run on
it.

## Release run, commit 282238d

`make netlist-smoke NETLIST_JOBS=2` as a part of `make release`
(runs/release/release-1.1.md), on the netlist of the release's own
synthesis, from an empty build folder: `2 passed, 0 failed` in 35 minutes
with the build. registers passed 77 checks (87 s, 905 core cycles/s) and
single_pass 23 checks (457 s, 1,003 core cycles/s), every record and all
65,536 cells of the pass equal to the model. The jerk entries were not run
on the netlist.


## Jerk term, RTL of commit d30ed60

`make netlist-smoke` in the development checkout on the netlist that the
place-and-route run of the jerk RTL synthesized (RTL of d30ed60, with
RESET_CAUSE), testbench of commit 4a2f939 with the board event taps left out
(`TOPTB_NO_BOARD_TAPS`): `2 passed, 0 failed`. registers passed 77 checks
(77 s, 1,014 core cycles/s) and single_pass 23 checks (465 s, 984 core
cycles/s), every record and all 65,536 cells of the pass equal to the model.
That is the speed of the release 1.1 run too; release 1.0's run, on a
loaded machine, was five times slower. This is not a release run, and the jerk entries
were not run on the netlist.


The synthesized netlist of acq_top (the JSON that `make synth` writes with
`synth_ecp5 -nowidelut` for place and route) runs in the top-level testbench
in place of the RTL, against the reference model:

    make netlist-smoke BUILD=/var/cache/h5-build

The run was on the tree of commit f20198c with mk/netlist.mk and tb/netlist
as committed after it; its RTL is that of 4a28718 and its
testbench is that of 6ac7b63. Tools: Yosys 0.69+post (git sha1 v0.69),
Verilator 5.046 with `--timing`, g++ 12.4.0, Python 3.11.7.

## How the netlist is simulated

Yosys reads the JSON and writes it as Verilog, with the top module renamed
acq_top_netlist. A generated wrapper of the same name and ports as acq_top
holds it and gives the testbench's hierarchical taps scopes to point at
(mk/netlist.mk sets the `TOPTB_*` defines, and tb/top/tb_top.sv is not
changed). The testbench is then built by the rule of mk/toptb.mk with the
netlist as its design.

The cells are simulated with yosys's own ECP5 library (LUT4, CCU2C,
TRELLIS_FF, TRELLIS_DPR16X4), copied into the build folder at run time, and
with the RTL testbench's models of the PLL, the forwarded-clock ODDRX1F and
the DQ input delay. Three things had to be worked around:

1. Yosys keeps DP16KD and MULT18X18D only as black boxes. tb/netlist/ecp5_blocks.v
   models them in the configurations the netlist uses (DP16KD in 4, 9, 18 and
   36-bit modes with READBEFOREWRITE and an asynchronous output reset, the
   multiplier combinational) and stops with an error on any other. The
   block RAM follows yosys's mapping conventions for the INIT layout and the
   byte enables. It was not checked against a vendor model.
2. The output registers of the I/O cells come out of synthesis as plain
   TRELLIS_FF cells, without the 3.5 ns clock-to-pad delay of the RTL
   testbench's OFS1P3 models. The netlist script gives the 136 cells marked
   `ioff_dir = "output"` a type of their own that adds the delay. Without it
   the SRAM model would see address and control change about 1 ns before its
   clock edge (the forwarded clock leads clk_sram by a quarter period and
   keeps its own 3.5 ns). A run without the delay was not made.
3. Yosys's TRELLIS_IO tests its T input against 1'bz, which Verilator
   rejects, so ecp5_blocks.v has a TRELLIS_IO without that test.

Many taps have no net to point at. Synthesis drops the names of most
combinational nets and of many register outputs, slot_valid, s_ready, the
lanes' request handshakes and rst_sram_n among them (in a small test case
the names go in the LUT mapping step). The wrapper gives those
members constants, so the testbench features behind them are off:

| Tap | On the netlist |
|---|---|
| core clock, scan stream (s_valid, row, column, data, first, last, dmax, dmin) | netlist nets, so the grid is compared cell by cell |
| s_ready | held at 1, so every cycle with s_valid counts as a scan word (the pass's scan still covered each cell exactly once) |
| slot-valid backdoor | drives the capture's finish strobe for one core cycle, which sets SLOT0_VALID and also raises the capture-done bit of IRQ_STATUS; slot 1 is not supported |
| lane request and data handshakes | off, so the check "every SRAM word delivered to the lanes matches memory" sees 0 words and passes without checking anything |
| first update of each pass (lane skew) | off, printed as "?" |
| rst_sram_n, rst_adc_n, stamp_got, need_word, sample_index | constants |
| DQ output enable for the SRAM bus contention check | netlist net |

## Result

### Release run

`make netlist-smoke NETLIST_JOBS=2` in the release run of commit 38ae1ff
(runs/release/release-1.0.md), from an empty build folder beside the rest of
the release, took 113 minutes with its build and ended `2 passed, 0 failed`:

| Test | Checks | Wall time | Core cycles/s |
|---|---|---|---|
| registers | 76 passed | 384 s | 202 |
| single_pass | 23 passed | 2,362 s | 194 |

single_pass took 453,404 core cycles for its pass, with every record and all
65,536 cells equal to the model and the stalls of the RTL (2,038 and 2,046
cycles). The block RAM and multiplier models it uses were checked against
their RTL in the same release run (runs/toptb/netlist-cells.md).

### Commit 4a28718

A build from scratch took 41 minutes on 3 jobs (Verilator 12 minutes and 4.5
GB, the C++ 28 minutes). The last run, on 2 jobs beside other builds, took
87 minutes in all, 51 of them for the build. Both tests pass. The figures are from the last run,
with tb/netlist as committed; an earlier run with a previous version of the
block models gave the same results (registers 314 s, single_pass 1,832 s):

| Test | Checks | Wall time | Core cycles/s |
|---|---|---|---|
| registers | 76 passed | 339 s | 229 |
| single_pass | 23 passed | 2,143 s | 214 |

Closing line: `2 passed, 0 failed`. From the single_pass log:

    PASS: backdoor sets SLOT0_VALID
    job: job took 453404 core cycles for 1 passes
    PASS: job: every record matches the model bit for bit (0 differ)
    PASS: job: pass 0 grid matches the model (0 of 65536 cells differ)
    job: accumulator stalls lane 0 2038, lane 1 2046 cycles (0.50 % and 0.50 % of the pass time)

The job takes the same 453,404 core cycles and the same stall counts as on
the RTL. The netlist runs about 210 to 250 core cycles/s, against 3,000 to 4,800 for
the RTL on the same machine under load (runs/toptb/full-set.md), so a
whole-capture test would take about 11 hours.

The block RAM model counts reads of a word that the other port writes on
the same edge, which return the old word. It saw 5 in registers and 1 in
single_pass, all in the rate table, where the RAM wrapper's bypass register
supplies the new word.

## Seen to fail

The two planted netlist faults change word 0 of lane 0's first forward
twiddle ROM, a DP16KD. `NETLIST_FAULT` applies a sed expression to the
written Verilog, in a NETLIST_DIR of its own, and the run was
`NETLIST_TESTS=single_pass`:

| Bad input | Result |
|---|---|
| TW[0] = {1536, 0} instead of {1024, 0}: `NETLIST_FAULT='0,/0001000ffd0001000000)/s//0001000ffd0001800000)/'` | `FAIL single_pass: 21 checks passed, 2 failed`, make exits with an error (2,085 s) |
| TW[0] = {1024, 1}: `NETLIST_FAULT='0,/0001000ffd0001000000)/s//0001000ffd0001000001)/'` | not caught, `23 passed, 0 failed` (1,864 s) |
| a time-out: `NETLIST_TESTS=registers NETLIST_TIMEOUT=60` | `FAIL registers: time-out after 60 s`, `0 passed, 1 failed`, make exits with an error |
| a tapped net missing from the JSON (s_valid deleted) | `netlist_taps: nets missing from the netlist: u_core.u_accum.s_valid`, exit 1, so the build stops |

From the log of the first fault:

    job: record 0 differs: a5c1/a5c1 0000/0000 0105/0105 0000/0000 0000/0000 02db/02db 6981/607d 0001/0000 edad/ccf5 5181/029c 060e/4e8b a7a1/d7c6
    FAIL: job: every record matches the model bit for bit (1 differ)
    FAIL: job: pass 0 grid matches the model (40960 of 65536 cells differ)

The second fault is equivalent. Every product with TW[0] = {1024, 0} is a
multiple of 1024 before the rounding. An imaginary part of 1 adds the
sample's real part, at most 511 in magnitude, and the round-half-up of the
shift by 10 always removes it.

## Not covered

This is a zero-delay functional simulation. Timing is left to place and
route, and only the pad delays of the RTL testbench's I/O models are kept.
Verilator has two states, so unknown values are not propagated; the
four-state check of the device top level is the Icarus run in CI.

The target runs registers and single_pass. The errors test was also run
once on the same binary and passed (39 checks, 2,203 s, 249 core cycles/s).
The other smoke tests were not run on the netlist, and the capture tests and
the lane checks would need taps that the netlist does not have.
