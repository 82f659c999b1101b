# Top-level testbench, full set

## Release run, commit 8cffb6e

The full set as a part of `make release` (runs/release/release-1.4.md), from
an empty build folder, with line coverage (`make toptb-coverage
TOPTB_JOBS=7`), every test against the reference model. It ended
`104 passed, 0 failed` (102 tests and the two stall identities) after 109
minutes with its build, with 97.4 % line coverage (2,819 of 2,894 lines).
The set has the nine tests of the finishing bridge more, usb_finish_core_capture
(1,790 s) among them, and the bridge, board, lock and trace tests adapted to
its rules (runs/toptb/bridge-finish.md). The whole-capture tests took
capture_slow 2,495 s, capture_fast 2,489 s and snapshot_stamp 4,150 s, beside
the release's model runs.

## Release run, commit 5093122

The full set as a part of `make release` (runs/release/release-1.3.md), from
an empty build folder, with line coverage (`make toptb-coverage
TOPTB_JOBS=7`), every test against the reference model. It ended
`93 passed, 2 failed` (93 tests and the two stall identities) after 88
minutes with its build, with 97.4 % line coverage (2,824 of 2,899 lines).
The whole-capture tests ran at a whole core each this time (capture_slow
2,139 s, capture_fast 2,129 s, snapshot_stamp 3,553 s). The two failures are
expectations of the bridge's old rate, not faults of the RTL:

    FAIL trace_pre: 19 checks passed, 1 failed, exit code 1 (31 s, 5614 core cycles/s)
    FAIL trace_reset_sram: 24 checks passed, 2 failed, exit code 1 (112 s, 5373 core cycles/s)

trace_pre waited 3 x 20,480 core cycles for a 2048-record shot to complete,
which at one word every three usb_clk cycles takes 0.74 ms more, and read
TRACE_STATUS 0x07ff0001. trace_reset_sram's continuous source-1 shot now
drops entries at the bridge (TRACE_LOST 2,554), which the test took for a
fault twice, in the LOST status bit during the reset and in "none missing".
Commit 721c020 adds the drain time to trace_pre's waits, and lets
trace_reset_sram's shot drop entries as long as none is taken or dropped in
reset and every entry missing from the model's is counted in TRACE_LOST
(2,538 missing, TRACE_LOST 2,554). On the same RTL, with the testbench of
721c020:

    PASS trace_pre: 20 checks passed, 0 failed, exit code 0 (27 s, 6334 core cycles/s)
    PASS trace_reset_sram: 26 checks passed, 0 failed, exit code 0 (86 s, 6998 core cycles/s)

and with its `entry` spoil trace_reset_sram fails its record check. The
verdict of the run's full-set part stays a failure.

## Release run, commit 25ece71

The full set as a part of `make release` (runs/release/release-1.2.md), from
an empty build folder, with line coverage (`make toptb-coverage
TOPTB_JOBS=7`, runs/toptb/coverage.md), every test against the reference
model. It ended `85 passed, 2 failed` (85 tests and the two stall
identities) after 222 minutes with its build, with 97.4 % line coverage
(2,800 of 2,875 lines). The two failures are time-outs, not failed checks:

    FAIL capture_slow: time-out after 7200 s (7200 s)
    FAIL capture_fast: time-out after 7200 s (7200 s)

The cause is the release flow's scheduling on this machine, whose kernel has
autogroup scheduling on. Every release part runs in a session of its own, so
each is a scheduling group, and the groups share the cores equally whatever
their nice values. The three model runs (detection and both handoff runs,
under nice 10 with 3 to 6 threads each) thus held about 10 of the 15 cores,
and the full set's seven simulations ran at about half a core each
(1,200 core cycles/s for the first whole-capture tests against 3,000 to
4,400 at a whole core). At 08:05, 2 hours 34 minutes into the run and after
both captures had timed out, the three model runs' groups were set to nice 19
outside the flow (`echo 19 > /proc/PID/autogroup`), and the simulations then ran at a
whole core each. Commit 1607a3d makes the flow lower a background part's
group as well; no release has run with it yet.

Both tests were then run alone on the same RTL and testbench (commit 25ece71
with documents changed only), two at a time beside the end of the release
run, without coverage:

    python3 tb/top/run_tests.py --bin build/toptb/obj/Vtb_top --out build/rerun/capture --set full --jobs 2 \
      --only capture_slow capture_fast
    PASS capture_fast: 30 checks passed, 0 failed, exit code 0 (2324 s, 4388 core cycles/s)
    PASS capture_slow: 30 checks passed, 0 failed, exit code 0 (2449 s, 4244 core cycles/s)
    2 passed, 0 failed

These are the check counts of release 1.1's run. The coverage figure is
without these two tests: a run killed at its time-out writes no coverage
data.

The other whole-capture tests took 2,893 s (trace_capture_end) to 10,281 s
(snapshot_stamp, two captures) in the release run, most of it at half a
core. The new tests of release 1.2:

| Test | Verdict | Checks | Wall time | Core cycles/s |
|---|---|---|---|---|
| lock_drop_fast | PASS | 82 passed, 0 failed | 178 s | 3,623 |
| lock_drop_stopped | PASS | 82 passed, 0 failed | 216 s | 2,971 |
| lock_capture | PASS | 102 passed, 0 failed | 171 s | 3,184 |
| lock_trace_single | PASS | 79 passed, 0 failed | 172 s | 3,042 |
| lock_trace_continuous | PASS | 80 passed, 0 failed | 172 s | 2,992 |
| spi_release | PASS | 65 passed, 0 failed | 233 s | 3,714 |
| usb_reset_stopped | PASS | 21 passed, 0 failed | 4 s | 3,224 |
| usb_stop_trace | PASS | 23 passed, 0 failed | 163 s | 2,846 |
| handoff_refine | PASS | 154 passed, 0 failed | 2,783 s | 2,632 |
| handoff_third | PASS | 171 passed, 0 failed | 2,512 s | 3,099 |
| handoff_keep_one | PASS | 193 passed, 0 failed | 2,672 s | 3,394 |
| handoff_t5b_miss | PASS | 175 passed, 0 failed | 2,552 s | 3,374 |
| handoff_rerun | PASS | 219 passed, 0 failed | 3,009 s | 3,442 |
| handoff_jerk_sign | PASS | 156 passed, 0 failed | 2,110 s | 3,470 |

    PASS stall_identity: records and 1 grids identical
    PASS jerk_stall_identity: records and 14 grids identical
    85 passed, 2 failed


## Release run, commit 282238d

The full set as a part of `make release` (runs/release/release-1.1.md), from
an empty build folder, with line coverage (`make toptb-coverage
TOPTB_JOBS=7`, runs/toptb/coverage.md), every test against the reference
model. It ended `75 passed, 0 failed` (73 tests and the two stall
identities) after 88 minutes with its build, with 97.3 % line coverage
(2,802 of 2,880 lines). The longest test was snapshot_stamp (4,666 s). The
handoff tests run the release 1.1 procedure (runs/toptb/handoff.md), and
handoff_third is new:

| Test | Verdict | Checks | Wall time | Core cycles/s |
|---|---|---|---|---|
| handoff_refine | PASS | 153 passed, 0 failed | 1,238 s | 5,917 |
| handoff_third | PASS | 169 passed, 0 failed | 1,308 s | 5,949 |
| ascent | PASS | 61 passed, 0 failed | 2,174 s | 1,927 |
| jerk_long | PASS | 64 passed, 0 failed | 2,819 s | 2,069 |
| jerk_long_stall | PASS | 65 passed, 0 failed | 2,848 s | 2,048 |
| jerk_job | PASS | 32 passed, 0 failed | 229 s | 5,639 |
| jerk_errors | PASS | 42 passed, 0 failed | 27 s | 8,025 |

    PASS stall_identity: records and 1 grids identical
    PASS jerk_stall_identity: records and 14 grids identical
    75 passed, 0 failed


## Jerk term and board event tests, commit 4a2f939

`make toptb-coverage TOPTB_JOBS=8` in the development checkout on commit
4a2f939 (its RTL is that of d30ed60, and the RTL, testbench and model are
unchanged up to the commit of this record), beside CI on a clean clone for
its first twelve minutes. It ended `74 passed, 0 failed` (72 tests and the
two stall identities) at 19:38 after 49 minutes with its build, and line
coverage of 97.3 % (2,802 of 2,880 lines, runs/toptb/coverage.md). The
longest test was snapshot_stamp (2,885 s). This is not a release run. The
tests added since release 1.0:

| Test | Verdict | Checks | Wall time | Core cycles/s |
|---|---|---|---|---|
| ascent | PASS | 61 passed, 0 failed | 874 s | 4,794 |
| jerk_long | PASS | 64 passed, 0 failed | 1,162 s | 5,019 |
| jerk_long_stall | PASS | 65 passed, 0 failed | 1,169 s | 4,985 |
| jerk_job | PASS | 32 passed, 0 failed | 235 s | 5,515 |
| jerk_errors | PASS | 42 passed, 0 failed | 33 s | 6,654 |
| usb_clk_stop | PASS | 37 passed, 0 failed | 278 s | 6,384 |
| reset_cause | PASS | 22 passed, 0 failed | 3 s | 5,967 |
| adc_absent | PASS | 82 passed, 0 failed | 100 s | 5,796 |
| pin_reset | PASS | 80 passed, 0 failed | 109 s | 5,733 |
| lock_drop | PASS | 79 passed, 0 failed | 115 s | 5,612 |

    PASS stall_identity: records and 1 grids identical
    PASS jerk_stall_identity: records and 14 grids identical
    74 passed, 0 failed


## Release run, commit 38ae1ff

The full set as a part of `make release` (runs/release/release-1.0.md), from
an empty build folder, with line coverage (`make toptb-coverage
TOPTB_JOBS=7`, runs/toptb/coverage.md), Verilator 5.046 with `--timing` and
`--coverage-line`, every test against the reference model. It shared the
machine with place and route, the netlist smoke test and the model runs
(load average 23 to 48 on 15 cores), so the rates are about half of those of
an idle machine. The set ended `63 passed, 0 failed` after 141 minutes with
its build, longest first, seven at a time.

| Test | Verdict | Checks | Wall time | Core cycles/s |
|---|---|---|---|---|
| capture_adc_reset_full | PASS | 70 passed, 0 failed | 5,625 s | 1,766 |
| clock_loss_fast | PASS | 73 passed, 0 failed | 5,686 s | 1,731 |
| capture_fast | PASS | 30 passed, 0 failed | 5,724 s | 1,782 |
| capture_slow | PASS | 30 passed, 0 failed | 5,828 s | 1,784 |
| clock_loss_slow | PASS | 73 passed, 0 failed | 5,909 s | 1,698 |
| trace_capture | PASS | 27 passed, 0 failed | 5,924 s | 1,667 |
| trace_job | PASS | 30 passed, 0 failed | 182 s | 2,673 |
| single_pass | PASS | 23 passed, 0 failed | 156 s | 2,944 |
| stop | PASS | 32 passed, 0 failed | 463 s | 2,881 |
| two_prn | PASS | 33 passed, 0 failed | 605 s | 2,807 |
| trace_clear | PASS | 28 passed, 0 failed | 467 s | 2,874 |
| errors | PASS | 39 passed, 0 failed | 181 s | 3,039 |
| single_pass_stall | PASS | 23 passed, 0 failed | 164 s | 2,842 |
| reset_core_full | PASS | 27 passed, 0 failed | 207 s | 2,998 |
| reset_adc_full | PASS | 20 passed, 0 failed | 132 s | 3,480 |
| reset_sram_full | PASS | 28 passed, 0 failed | 194 s | 3,200 |
| reset_usb_full | PASS | 21 passed, 0 failed | 138 s | 3,324 |
| capture_search | PASS | 25 passed, 0 failed | 133 s | 3,470 |
| usb_record | PASS | 18 passed, 0 failed | 135 s | 3,429 |
| rate_track | PASS | 23 passed, 0 failed | 137 s | 3,362 |
| capture_priority | PASS | 24 passed, 0 failed | 138 s | 3,375 |
| trace_trigger | PASS | 27 passed, 0 failed | 78 s | 3,137 |
| trace_accum | PASS | 34 passed, 0 failed | 122 s | 2,814 |
| trace_events | PASS | 30 passed, 0 failed | 160 s | 3,014 |
| trace_usb_reset | PASS | 28 passed, 0 failed | 181 s | 2,696 |
| sram_window_late | PASS | 23 passed, 0 failed | 155 s | 2,966 |
| sram_window_late_edge | PASS | 23 passed, 0 failed | 143 s | 3,208 |
| sram_window_early | PASS | 23 passed, 0 failed | 132 s | 3,499 |
| trace_pre | PASS | 20 passed, 0 failed | 46 s | 3,497 |
| sram_window_early_edge | PASS | 23 passed, 0 failed | 128 s | 3,604 |
| trace_priority | PASS | 43 passed, 0 failed | 305 s | 3,126 |
| trace_rearm | PASS | 25 passed, 0 failed | 45 s | 3,510 |
| registers | PASS | 76 passed, 0 failed | 19 s | 4,187 |
| capture_sram_reset | PASS | 23 passed, 0 failed | 21 s | 3,380 |
| trace_drain | PASS | 23 passed, 0 failed | 38 s | 3,404 |
| handoff_refine | PASS | 94 passed, 0 failed | 1,509 s | 3,132 |
| trace_overflow | PASS | 24 passed, 0 failed | 35 s | 3,651 |
| trace_correlation | PASS | 18 passed, 0 failed | 23 s | 3,364 |
| trace_reset_core | PASS | 32 passed, 0 failed | 149 s | 3,669 |
| trace_power | PASS | 18 passed, 0 failed | 23 s | 3,801 |
| trace_force | PASS | 25 passed, 0 failed | 21 s | 3,762 |
| trace_reset_sram | PASS | 26 passed, 0 failed | 168 s | 3,300 |
| trace_reset_adc | PASS | 21 passed, 0 failed | 14 s | 4,392 |
| usb_reset_on_pins | PASS | 112 passed, 0 failed | 18 s | 3,801 |
| trace_reset_sram_events | PASS | 24 passed, 0 failed | 184 s | 3,422 |
| usb_trace_restart | PASS | 32 passed, 0 failed | 6 s | 4,571 |
| usb_cand_priority | PASS | 136 passed, 0 failed | 15 s | 4,676 |
| trace_queue | PASS | 42 passed, 0 failed | 51 s | 2,549 |
| usb_restart_lost | PASS | 23 passed, 0 failed | 4 s | 3,428 |
| usb_last_rejected | PASS | 37 passed, 0 failed | 5 s | 3,424 |
| usb_bounce_push | PASS | 106 passed, 0 failed | 15 s | 4,410 |
| usb_lost_count | PASS | 144 passed, 0 failed | 29 s | 3,677 |
| spi_outside_low | PASS | must fail: 24 passed, 1 failed | 13 s | 4,405 |
| spi_outside_high | PASS | must fail: 24 passed, 1 failed | 15 s | 3,934 |
| selftest | PASS | 21 passed, 0 failed | 2 s | 1,567 |
| trace_selftest | PASS | 20 passed, 0 failed | 2 s | 1,594 |
| spi_outside_setup | PASS | must fail: 24 passed, 1 failed | 16 s | 3,657 |
| spi_outside_gap | PASS | must fail: 24 passed, 1 failed | 13 s | 4,557 |
| spi_outside_hold | PASS | must fail: 24 passed, 1 failed | 15 s | 3,834 |
| spi_timing | PASS | 142 passed, 0 failed | 103 s | 4,266 |
| trace_capture_end | PASS | 22 passed, 0 failed | 2,365 s | 4,166 |
| snapshot_stamp | PASS | 27 passed, 0 failed | 8,022 s | 2,429 |
| stall_identity | PASS | records and 1 grids identical |  |  |

The 62 tests and the stall identity all pass, the five runs outside the SPI
budget failing exactly where they must. Against the run of 4a28718 below,
the new tests are the SPI timing tests, trace across core, sram and adc
resets and a STOP mid-pass (trace_reset_*, trace_clear) and the handoff
procedure through the pins (handoff_refine, 11 passes, handoff error
-1.61 Hz, runs/toptb/handoff.md). From the logs:

    job: job took 453404 core cycles for 1 passes
    job: accumulator stalls lane 0 2038, lane 1 2046 cycles (0.50 % and 0.50 % of the pass time)
    capture priority: SRAM carries 200.7 MB/s (lanes 196.6, capture 4.1) and uses 53.1 % of its cycles, against 275.3 MB/s usable (70 % of 393.2)
    trace drain: ... 98.3 MB/s over the worst 1 ms window (60 windows)
    PASS: clock loss, stop of 1027 ns: clock-lost IRQ 1.135031 us after the last edge
    PASS: clock loss, stop of 946 ns: not flagged, capture still running, IRQ_STATUS 0x00000000

## Commit 4a28718

The full set on the RTL of commit 4a28718 (the pipelined SRAM controller,
lane back end and job check), Verilator 5.046 with `--timing` and
`--coverage-line`, every test against the reference model. The set ran as
`make toptb-coverage TOPTB_JOBS=8`, so these results are also the coverage
run (runs/toptb/coverage.md). Two testbench binaries of the same RTL were
used:

* first: the testbench of commit fdfb83d, built when the run started, for the
  45 tests that set had;
* second: the testbench of commit 6ac7b63, for the tests added after it
  (trace_queue, trace_force, trace_priority, trace_capture_end and the seven
  bridge protocol tests) and again for every test that checks a shot with
  the model's stream checker, which was rewritten in between (trace_selftest,
  trace_drain, trace_overflow, trace_accum, trace_trigger, trace_events,
  trace_usb_reset and trace_job). Their results below are from the second
  binary.

The machine ran place and route and unit tests beside it (load 15 to 22 on
15 cores), so the rates are lower than on an idle machine.

| Test | Checks | Wall time | Core cycles/s | Binary |
|---|---|---|---|---|
| selftest | 21 passed | 1 s | 2,541 | first |
| single_pass | 23 passed | 151 s | 3,046 | first |
| registers | 76 passed | 17 s | 4,817 | first |
| errors | 39 passed | 173 s | 3,192 | first |
| single_pass_stall | 23 passed | 159 s | 2,931 | first |
| reset_core_full | 27 passed | 164 s | 3,795 | first |
| reset_sram_full | 28 passed | 189 s | 3,282 | first |
| reset_adc_full | 20 passed | 163 s | 2,812 | first |
| reset_usb_full | 21 passed | 184 s | 2,488 | first |
| stop | 32 passed | 551 s | 2,419 | first |
| capture_search | 25 passed | 208 s | 2,215 | first |
| usb_record | 18 passed | 222 s | 2,072 | first |
| rate_track | 23 passed | 139 s | 3,324 | first |
| two_prn | 33 passed | 457 s | 3,722 | first |
| capture_sram_reset | 23 passed | 15 s | 4,658 | first |
| snapshot_stamp | 27 passed | 4,657 s | 4,183 | first |
| capture_slow | 30 passed | 2,887 s | 3,601 | first |
| capture_fast | 30 passed | 2,887 s | 3,532 | first |
| clock_loss_slow | 73 passed | 2,766 s | 3,628 | first |
| clock_loss_fast | 73 passed | 2,776 s | 3,543 | first |
| capture_adc_reset_full | 70 passed | 2,673 s | 3,716 | first |
| capture_priority | 24 passed | 137 s | 3,389 | first |
| trace_selftest | 20 passed | 1 s | 2,560 | second |
| trace_drain | 23 passed | 38 s | 3,427 | second |
| trace_overflow | 24 passed | 34 s | 3,755 | second |
| trace_pre | 20 passed | 43 s | 3,671 | first |
| trace_correlation | 18 passed | 21 s | 3,688 | first |
| trace_power | 18 passed | 22 s | 3,989 | first |
| trace_accum | 34 passed | 89 s | 3,856 | second |
| trace_trigger | 27 passed | 64 s | 3,794 | second |
| trace_rearm | 25 passed | 42 s | 3,771 | first |
| trace_events | 30 passed | 120 s | 4,024 | second |
| trace_usb_reset | 28 passed | 127 s | 3,836 | second |
| trace_job | 30 passed | 128 s | 3,780 | second |
| trace_capture | 27 passed | 2,662 s | 3,709 | first |
| trace_queue | 42 passed | 38 s | 3,414 | second |
| trace_force | 25 passed | 20 s | 3,889 | second |
| trace_priority | 43 passed | 252 s | 3,775 | second |
| trace_capture_end | 22 passed | 2,059 s | 4,785 | second |
| usb_reset_on_pins | 112 passed | 14 s | 4,929 | second |
| usb_cand_priority | 136 passed | 14 s | 4,682 | second |
| usb_lost_count | 144 passed | 22 s | 4,813 | second |
| usb_trace_restart | 32 passed | 6 s | 4,277 | second |
| usb_bounce_push | 106 passed | 15 s | 4,360 | second |
| usb_last_rejected | 37 passed | 4 s | 4,585 | second |
| usb_restart_lost | 23 passed | 3 s | 4,141 | second |
| sram_window_late | 23 passed | 142 s | 3,240 | first |
| sram_window_late_edge | 23 passed | 124 s | 3,718 | first |
| sram_window_early | 23 passed | 118 s | 3,909 | first |
| sram_window_early_edge | 23 passed | 119 s | 3,882 | first |
| stall_identity | records and the grid identical | | | first |

Every one of the 50 tests passes, and stall_identity too. The whole-capture
tests take 44 to 48 minutes and snapshot_stamp 78 minutes, so the set ends
about 80 minutes after it starts with eight at a time, longest first.

single_pass compares all 65,536 cells of the 200 ms pass and every record
with the model bit for bit; single_pass_stall repeats it with another TXE
seed and the SRAM clock at 87.7 MHz, and stall_identity shows the records and
grid are byte-identical. The extra back-end cycle does not show in the pass
time:

    job: job took 453404 core cycles for 1 passes
    job: lane 1 starts each pass this many core cycles after lane 0: 83
    job: accumulator stalls lane 0 2038, lane 1 2046 cycles (0.50 % and 0.50 % of the pass time)

capture_priority measured the SRAM load again: 200.7 MB/s carried (lanes
196.6, capture 4.1) in 53.1 % of the SRAM cycles, against 275.3 MB/s usable,
with no sample dropped and lane waits of 0 and 13 core cycles over the pass.
trace_drain measured 98.3 MB/s over the worst 1 ms window.

## Not run here

The netlist of the design is simulated by a separate smoke test
(runs/toptb/netlist-smoke.md), not by this set. The set runs at zero delay,
so it checks function and the clock-domain crossings' protocols, not timing.
