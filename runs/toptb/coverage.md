# Line coverage of the RTL

`make toptb-coverage BUILD=build/integ TOPTB_JOBS=4` (Verilator `--coverage-line`, the full
top-level set) on the RTL of commit 813622e, which no later commit changed.
The generated table includes are listed but not counted.

Result: 96.2 % (2,261 of 2,350 lines), against the 90 % target. Files below
100 %:

| Coverage | Lines | File |
|---|---|---|
| 49.1 % | 26 of 53 | rtl/core/acq_ca_code.v |
| 74.6 % | 50 of 67 | rtl/core/acq_horner_bank.v |
| 87.5 % | 7 of 8 | rtl/core/acq_cap_done.v |
| 90.4 % | 94 of 104 | rtl/core/acq_capture.v |
| 95.2 % | 20 of 21 | rtl/fpga/acq_sram_1r1w.v |
| 95.3 % | 241 of 253 | rtl/core/acq_peak.v |
| 97.0 % | 163 of 168 | rtl/core/acq_lane.v |
| 97.3 % | 286 of 294 | rtl/core/acq_sequencer.v |
| 97.3 % | 110 of 113 | rtl/core/acq_sram_ctrl.v |
| 97.7 % | 127 of 130 | rtl/core/acq_cap_filter.v |
| 99.1 % | 233 of 235 | rtl/core/acq_lane_frontend.v |

acq_ca_code is lowest because the tests use only four PRNs; the other 28
code taps run in the control unit test, which is not part of this figure.
The Horner bank's uncovered lines (32 to 52) are the body of the function that
works out the constant multipliers' digit masks at elaboration, which never
runs in simulation time.
