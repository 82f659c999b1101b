# Hold analysis of the routed design

Every seed of `make pnr` is now judged on hold as well as on setup. nextpnr's
own hold check cannot catch a violation in this design, so the hold verdict
comes from OpenSTA, run on the SDF that nextpnr writes for the routed design.

## What nextpnr 0.11.1 checks

We read the analysis in the source of the nextpnr repository and checked on
the case below that the installed 0.11.1 behaves as it reads.

The timing analyser of nextpnr (YosysHQ/nextpnr, common/kernel/timing.cc,
`TimingAnalyser::compute_slack` and `TimingAnalyser::get_min_delay_violations`)
does compute a hold slack for every register input. It is the least arrival
time minus the hold time and the capture clock's routing delay, plus a
clock-to-clock delay for related clocks. `log_crit_paths` in
common/kernel/timing_log.cc prints `N Hold/min time violations` only when a
path fails, as an error unless `--timing-allow-fail` is given. The JSON report
(`Context::writeJsonReport`, common/kernel/report.cc) has no hold field.

For the ECP5, `Arch::getPortClockingInfo` in ecp5/arch.cc takes the hold
times and clock-to-output delays of the flip-flop, the distributed RAM write
port, DP16KD and MULT18X18D from the Trellis timing database. IOLOGIC and
SIOLOGIC get fixed figures (0.1 ns setup, 0 ns hold, 0.5 ns clock to output),
TRELLIS_IO pins are unclocked start and end points, and EHXPLLL is ignored.
Three things leave the check with little to find:

* Routing enters with its largest delay (`Context::getNetinfoRouteDelay`,
  common/kernel/context.cc), and a net on a global clock network with none.
  With every clock of this design on a global network there is no skew, and
  a register-to-register hold slack can never drop below the least clock-to-Q
  of a flip-flop (0.329 ns) minus the largest hold time in the database
  (0.323 ns, on a DP16KD's WEB).
* Only pairs of the same clock, or of clocks that one net drives through
  logic (`TimingAnalyser::identify_related_domains`), are checked. The PLL
  outputs are separate clocks, so no path between clk_core and clk_sram is
  ever hold-checked.
* For related clocks the clock-to-clock delay is added as if it delayed the
  launch. A capture clock delayed through logic is then reported on the wrong
  path, as the case below shows.

## The check

`flow/hold.py` converts the routed netlist (`--write`) to Verilog and the SDF
(`--sdf`) to names that OpenSTA parses (nextpnr leaves the dots and slashes of
flattened names bare). `flow/sta/liberty.py` writes the library from the
installed Trellis database (speed grade 8, least delays and largest hold times
of every cell variant), with the arcs that nextpnr gives each cell. OpenSTA
3.1.0 then propagates the clocks and takes the least SDF delays for the data
and launch clock paths and the largest for the capture clock path. The check
fails unless every arc the library gives between connected pins has its SDF
figure and the reverse, every used register clock pin has a clock, and sta
reports no loop and no warning.

Two cell groups keep the database figures instead of nextpnr's. The I/O
registers get the database's (0.062 ns hold on CE, 0 ns on TXDATA and LSR,
0.364 ns from CLK to INFF), and the multiplier's sign inputs, which nextpnr
gives no arc, get 2.205 ns (they are tied off here).

The clocks come from the PLL settings in the routed netlist. An output is at
zero phase with CPHASE = DIV - 1, as the PLL comment of the device top has it,
and each CPHASE step delays it by one VCO period, each FPHASE step by an
eighth. With the VCO at 589.824 MHz this gives:

| Clock | Period ns | Rising edge ns |
|---|---|---|
| clk_core | 20.345 | 0 |
| clk_sram | 10.173 | 2.543 |
| clk_fwd | 10.173 | 0 |

Each frequency is checked against the PLL's FREQUENCY_PIN attribute and the
LPF. The three PLL outputs are one synchronous group, so a clk_core to
clk_sram path is held against the clk_sram edge 7.63 ns before its launch and
a clk_sram to clk_core path against the clk_core edge 2.54 ns before it. The
oscillator, adc_clk and usb_clk are each asynchronous to the rest, and their
crossings stay with the crossings check of the place-and-route record.

`make pnr` now has nextpnr write `routed.sdf`, runs the check on every seed
(mk/hold.mk, about 100 s a seed) and passes each seed only if its hold is met.
`make hold-routed HOLD_FROM=<run>/pnr` does the same for the routed netlists of
an earlier run, after nextpnr reloads each one and writes its SDF
(`--no-pack --no-place --no-route --sdf`, about 2 minutes a seed).

## The violating case

`hold_skew.v` in the flow test cases has the PLL of the device top and a flop
(`capture`) whose clock passes six LUT buffers behind the flop that feeds it
(`launch`). The flop after it (`back`) gains the same delay as margin.

    yosys -q -p "read_verilog tests/cases/flow/hold_skew.v; chparam -set LUTS 6 hold_skew; synth_ecp5 -top hold_skew -json late.json"
    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json late.json --lpf tests/cases/flow/hold_skew.lpf \
      --write late.routed.json --sdf late.sdf --log late.log

nextpnr exits 1 and blames the path with the margin:

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge late[6]' -> 'posedge clk_sram':
    Info: clk-to-clk -1.08 -1.08 Net  (4,2) -> (3,2)
    Info:   clk-skew -0.38 -1.46 Net  (4,2) -> (3,2)
    Info:   clk-to-q  0.33 -1.13 Source capture_TRELLIS_FF_Q.Q
    Info:    routing  0.52 -0.61 Net capture (4,2) -> (3,2)
    Info:       hold -0.23 -0.84 Source back_TRELLIS_FF_Q.M

`python3 flow/hold.py --routed late.routed.json --sdf late.sdf --lpf
tests/cases/flow/hold_skew.lpf --liberty ecp5_hold.lib ...` exits 1 on the
path that does fail, and gives the blamed one 2.324 ns:

    clk_sram -> clk_sram: worst hold slack -2.273 ns (launch_TRELLIS_FF_Q -> capture_TRELLIS_FF_Q)
    1 violating endpoints

With `LUTS` at 0 nextpnr exits 0 with no hold line, and the check passes
(worst 0.255 ns). The flow self-test builds both and also feeds
the check a missing SDF, a truncated SDF, an LPF that disagrees with the PLL
and a database without the slice, and the verdict a violating seed, a seed
without a hold result and a result marked met with a negative slack. Each of
those fails, and the self-test now takes about 11 s.

## Results

The release run of commit 8cffb6e (runs/release/release-1.4.md), worst hold
slack in ns, 0 violating endpoints on every seed:

| Launch | Capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | 0.317 | 0.359 | 0.317 | 0.317 |
| clk_sram | clk_sram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core | clk_sram | 8.035 | 8.038 | 8.035 | 8.031 |
| clk_sram | clk_core | 2.955 | 2.945 | 2.945 | 2.952 |
| adc_clk | adc_clk | 0.361 | 0.361 | 0.359 | 0.359 |
| usb_clk | usb_clk | 0.359 | 0.359 | 0.359 | 0.359 |

The worst usb_clk hold path is a flop of a reset synchronizer feeding its
neighbour (the bridge's finisher reset on seed 1). The half-cycle setup paths
from the falling-edge TXE# register are in the place-and-route record.

The release run of commit 5093122 (runs/release/release-1.3.md), worst hold
slack in ns, 0 violating endpoints on every seed:

| Launch | Capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | 0.317 | 0.317 | 0.359 | 0.359 |
| clk_sram | clk_sram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core | clk_sram | 8.038 | 8.038 | 8.035 | 8.035 |
| clk_sram | clk_core | 2.947 | 2.945 | 2.945 | 2.945 |
| adc_clk | adc_clk | 0.359 | 0.359 | 0.361 | 0.361 |
| usb_clk | usb_clk | 0.359 | 0.359 | 0.359 | 0.361 |

The release run of commit 25ece71 (runs/release/release-1.2.md), worst hold
slack in ns, 0 violating endpoints on every seed:

| Launch | Capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | 0.317 | 0.317 | 0.359 | 0.359 |
| clk_sram | clk_sram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core | clk_sram | 8.035 | 8.170 | 8.031 | 8.041 |
| clk_sram | clk_core | 2.955 | 2.952 | 2.955 | 2.945 |
| adc_clk | adc_clk | 0.361 | 0.359 | 0.361 | 0.361 |
| usb_clk | usb_clk | 0.361 | 0.359 | 0.359 | 0.359 |

The worst on clk_core is an accumulator bank's operand index flop driving
its block RAM's address on seeds 1 and 2 (0.317 ns), and a flop feeding its
neighbour in lane 0 on seeds 3 and 4.

Release 1.1, the release run of commit 282238d (runs/release/release-1.1.md), worst hold
slack in ns, 0 violating endpoints on every seed:

| Launch | Capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | 0.359 | 0.359 | 0.317 | 0.317 |
| clk_sram | clk_sram | 0.361 | 0.359 | 0.359 | 0.359 |
| clk_core | clk_sram | 8.085 | 8.033 | 8.038 | 8.035 |
| clk_sram | clk_core | 2.945 | 2.945 | 2.955 | 3.075 |
| adc_clk | adc_clk | 0.359 | 0.359 | 0.359 | 0.361 |
| usb_clk | usb_clk | 0.359 | 0.359 | 0.359 | 0.359 |

The worst on clk_core is an accumulator bank's operand index flop driving
its block RAM's address on seeds 3 and 4 (0.317 ns), and a flop feeding its
neighbour in a lane on seeds 1 and 2. The figures equal those of the
development run of d30ed60, which had the same RTL.

Release 1.0, the release run of commit 38ae1ff (runs/release/release-1.0.md), worst hold
slack in ns, 0 violating endpoints on every seed:

| Launch | Capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | 0.317 | 0.359 | 0.317 | 0.317 |
| clk_sram | clk_sram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core | clk_sram | 8.035 | 8.035 | 8.167 | 8.035 |
| clk_sram | clk_core | 2.952 | 2.955 | 3.075 | 2.955 |
| adc_clk | adc_clk | 0.359 | 0.359 | 0.359 | 0.359 |
| usb_clk | usb_clk | 0.361 | 0.361 | 0.359 | 0.359 |

The worst on clk_core is again an accumulator bank's operand index flop
driving its block RAM's address on seeds 1, 3 and 4 (0.317 ns), and a flop
feeding its neighbour on seed 2. The verdict reads `Committed seed 1: met;
other seeds met: 2, 3, 4; closure PASS`.

The routed designs of the run before, `make pnr` on the RTL and
constraints of commit 4a28718 (place-and-route record). Worst hold slack in
ns, 0 violating endpoints on every seed:

| Launch | Capture | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_core | clk_core | 0.317 | 0.317 | 0.317 | 0.317 |
| clk_sram | clk_sram | 0.359 | 0.359 | 0.359 | 0.359 |
| clk_core | clk_sram | 8.041 | 8.035 | 8.035 | 8.035 |
| clk_sram | clk_core | 2.945 | 3.074 | 2.945 | 2.945 |
| adc_clk | adc_clk | 0.359 | 0.359 | 0.359 | 0.359 |
| usb_clk | usb_clk | 0.359 | 0.359 | 0.361 | 0.359 |

clk_fwd and the oscillator clock reach no timed path. The 0.359 ns paths are
a flop feeding the M input of a neighbour (0.329 ns clock to Q, 0.261 ns of
routing, 0.231 ns hold). The 0.317 ns worst on clk_core is, on every seed, an
accumulator bank's operand index flop driving its block RAM's address, for
example on seed 1:

    u_core.u_accum.banks[62].op_index_TRELLIS_FF_Q_6 -> u_core.u_accum.banks[62].cell_ram.mem.0.0

The verdict reads `Committed seed 1: met; other seeds met: 2, 3, 4; closure
PASS`. The run of commit 813622e before it had the same figures within
0.13 ns.

## Not checked

* Skew within a global clock network. The database has no delays for it and
  nextpnr gives global nets none, so the worst slack above (0.317 ns) is what
  such skew would have to exceed.
* Pad to input register and output register to pad, which the I/O timing
  budgets cover. This includes the input delay of the SRAM data in the current
  RTL, whose delayed pad signal (INDD) the library leaves untimed.
* Paths between the asynchronous groups, and the write-to-read path through a
  distributed RAM, which nextpnr does not model.
* Falling-edge flops, clocked multipliers and PLL feedback from anything but
  one of its outputs. None is used, and the check refuses them.
