# Line coverage of the RTL

## Release run, commit 8cffb6e

The full set of the release run (all 102 tests, runs/release/release-1.4.md):
97.4 % (2,819 of 2,894 lines) against the 90 % target. The bridge has 136
lines, every one run. The files below 100 % have the counts of release 1.3.

## Release run, commit 5093122

The full set of the release run (all 93 tests, runs/release/release-1.3.md):
97.4 % (2,824 of 2,899 lines) against the 90 % target. The bridge has 141
lines, every one run, and the sequencer 316 of 323. The files below 100 %
have the counts of release 1.2.

## Release run, commit 25ece71

The full set of the release run (83 of its 85 tests, runs/release/release-1.2.md;
capture_slow and capture_fast timed out and wrote no coverage data):
97.4 % (2,800 of 2,875 lines) against the 90 % target. acq_sequencer.v rose
from 313 to 316 of 323 lines, and the lane front end has 241 lines after the
segment registers left it, 2 of them not run. The other files below 100 %
have the counts of release 1.1.

## Release run, commit 282238d

The full set of the release run (73 tests, runs/release/release-1.1.md):
97.3 % (2,802 of 2,880 lines) against the 90 % target, with the same files
below 100 % and the same counts as on commit 4a2f939 below. The handoff
tests added no line, because their jobs are refine jobs that other tests
already run.


## Commit 4a2f939 (jerk term, RESET_CAUSE)

The full set of commit 4a2f939 (72 tests, runs/toptb/full-set.md) in the
development checkout, not a release run: 97.3 % (2,802 of 2,880 lines)
against the 90 % target. The files below 100 %:

```
  58.5 %     31 of    53 lines  rtl/core/acq_ca_code.v
  74.6 %     50 of    67 lines  rtl/core/acq_horner_bank.v
  94.6 %    244 of   258 lines  rtl/core/acq_peak.v
  95.2 %     20 of    21 lines  rtl/fpga/acq_sram_1r1w.v
  96.9 %    313 of   323 lines  rtl/core/acq_sequencer.v
  97.3 %    181 of   186 lines  rtl/core/acq_lane.v
  97.5 %    115 of   118 lines  rtl/core/acq_sram_ctrl.v
  97.7 %    127 of   130 lines  rtl/core/acq_cap_filter.v
  99.2 %    246 of   248 lines  rtl/core/acq_lane_frontend.v
  99.6 %    269 of   270 lines  rtl/core/acq_trace.v
```

Every new line of the jerk term and RESET_CAUSE is covered. The two lines of
the front end that no test reaches are the saturation of a column offset
beyond 8 bits (the check at START refuses every entry that could reach it)
and the default branch of the issuer's state machine. The ten of the
sequencer are a START while RST_SRAM is 1 (ERROR 2 at once), a job on a slot
that is not valid (ERROR 1), the clear handshake seen in its first cycle,
and a default branch. None of them is new, and the top-level set does not
reach them.


Verilator `--coverage-line` over the whole full top-level set, 62 tests, in
the release run of commit 38ae1ff (`make toptb-coverage TOPTB_JOBS=7` as a
part of `make release`, runs/release/release-1.0.md; runs/toptb/full-set.md
lists the tests and their results). The 62 coverage files were merged with
`verilator_coverage --write-info` and read by `tb/top/coverage_report.py`.
The generated table includes are listed but not counted.

Result: 97.1 % (2,755 of 2,838 lines), against the 90 % target. Every test of
the set passed. The files below 100 % are the same, with the same counts, as
in the run of commit 4a28718 before it (one line more in all, from the RTL
changed in between):

Files below 100 %:

| Coverage | Lines | File |
|---|---|---|
| 49.1 % | 26 of 53 | rtl/core/acq_ca_code.v |
| 74.6 % | 50 of 67 | rtl/core/acq_horner_bank.v |
| 94.6 % | 244 of 258 | rtl/core/acq_peak.v |
| 95.2 % | 20 of 21 | rtl/fpga/acq_sram_1r1w.v |
| 96.7 % | 294 of 304 | rtl/core/acq_sequencer.v |
| 97.3 % | 181 of 186 | rtl/core/acq_lane.v |
| 97.5 % | 115 of 118 | rtl/core/acq_sram_ctrl.v |
| 97.7 % | 127 of 130 | rtl/core/acq_cap_filter.v |
| 99.1 % | 233 of 235 | rtl/core/acq_lane_frontend.v |
| 99.6 % | 269 of 270 | rtl/core/acq_trace.v |

Against the previous figure (at least 96.5 %, from 24 of 45 tests of commit
cad74bf) the bridge reaches 100 % and the trace unit 99.6 %. The C/A
generator's uncovered lines (24 to 54) are the rows of its PRN case table
for PRNs that no test searches, and the Horner bank's (32 to 52) are the body
of the function that forms each constant's non-adjacent form, which Verilator
evaluates while elaborating, so it never runs in simulation. The other
uncovered lines were not examined one by one.
