# Line coverage of the RTL

Verilator `--coverage-line` on the full top-level set of commit cad74bf (the
trace unit, the capture tests from the ADC pins and the half-to-even inverse
transform included), run with `tb/top/run_tests.py --set full --coverage
--jobs 6 --timeout 2400` on a heavily loaded machine. The run was stopped
after 24 of the set's 45 tests had finished, to free the machine for place
and route, and the coverage files of those 24 were merged
(`verilator_coverage --write-info`, then `tb/top/coverage_report.py`). A
line covered by a subset is covered by the whole set, so the figure is a
lower bound for the full set. The generated table includes are listed but
not counted.

Result: at least 96.5 % (2,727 of 2,825 lines), against the 90 % target.

Tests merged: selftest, registers, errors, single_pass, single_pass_stall,
reset_core_full, reset_sram_full, reset_adc_full, reset_usb_full, stop,
capture_search, usb_record, rate_track, two_prn, capture_sram_reset,
capture_priority, trace_selftest, trace_drain, trace_overflow, trace_pre,
trace_correlation, trace_power, trace_trigger, trace_rearm. Not merged: the
whole-capture tests, clock loss, snapshot stamps, the adc-reset capture
tests, trace_accum, trace_events, trace_usb_reset, trace_job, trace_capture
and the SRAM window sweep. In this run usb_record first failed, because it
still expected RST_USB to reset the bridge chip; it was changed to the
specified behaviour and passed alone (commit 6b2e4fe). Every other merged
test passed.

Files below 100 %:

| Coverage | Lines | File |
|---|---|---|
| 49.1 % | 26 of 53 | rtl/core/acq_ca_code.v |
| 74.6 % | 50 of 67 | rtl/core/acq_horner_bank.v |
| 80.0 % | 4 of 5 | rtl/core/acq_cap_done.v |
| 92.0 % | 104 of 113 | rtl/core/acq_capture.v |
| 94.6 % | 244 of 258 | rtl/core/acq_peak.v |
| 95.2 % | 20 of 21 | rtl/fpga/acq_sram_1r1w.v |
| 96.7 % | 295 of 305 | rtl/core/acq_sequencer.v |
| 97.1 % | 167 of 172 | rtl/core/acq_lane.v |
| 97.5 % | 116 of 119 | rtl/core/acq_sram_ctrl.v |
| 97.7 % | 127 of 130 | rtl/core/acq_cap_filter.v |
| 98.3 % | 115 of 117 | rtl/core/acq_usb_bridge.v |
| 98.5 % | 266 of 270 | rtl/core/acq_trace.v |
| 99.1 % | 233 of 235 | rtl/core/acq_lane_frontend.v |

The uncovered lines were not examined one by one in this run. The earlier measurement (96.2 %, 2,261 of 2,350 lines, RTL of
commit 813622e, full set) had no trace unit and no capture from the pins.
