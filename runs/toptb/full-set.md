# Top-level testbench, full set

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
