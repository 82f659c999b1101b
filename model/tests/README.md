# Reference model unit tests

`make model-test` builds the model library, then `build/modeltest/model_test`,
and runs it with a two-minute limit. Every test prints one `PASS` or `FAIL`
line, a failing one with its first mismatch and the number of failed checks,
and the run ends with `N passed, M failed`. The exit status is 1 when any
test fails. `model_test -v` lists up to twenty mismatches per failing test,
and `model_test NAME` runs one test.

The same target then runs `build/modeltest/capture_test` on the capture path
of `acq_capture.h`, with its own summary line and the same options. It checks
the mixer, filter taps, rounding, overrange flags, word layout and ADC
stimulus against typed-in values and a plain capture built on `spec::mix`.
It ends with two captured 48 dB-Hz satellites, one static and one at
750 Hz/s captured 0.5 s after the adc reset. `run_job` must find each within
25 Hz of the Doppler, and within one cell of the code start, that the stimulus
definition gives at the reference epoch.

Last, `build/modeltest/trace_test` checks the trace model of `acq_trace.h`:
the entry layouts typed in from the specification's table, the selections
(circular row range, a segment above 19 or a block above 9 selecting
nothing), the specification's worked shot examples (PRE = 3 with the trigger
on the tenth and on the second entry), the interface's example record word
for word, the outcome table's rows, the item counts of one pass against the
trace-rates table, the host parser resuming after a cut record, and the
checker on one stream and on two interleaved lanes.

The tests use only the model's headers. The expected values are typed in from hand
working or come from `spec_reference.cpp`, a second and plain implementation
of the specification's formulas (rounding, tables, mixer, both transforms,
the Horner bank, trajectories, peak search, the G1/G2 code generator and a
signal synthesis). The code generator is itself checked against the first ten
chips of every PRN in the code phase table of IS-GPS-200 before it judges the
model. Random data come from fixed seeds, so a run is repeatable.

## Tolerances

Most checks are bit-exact. Where a result is compared with exact arithmetic
the bound is stated in the test, and these are the ones that matter:

| Check | Bound | Why |
|---|---|---|
| forward 0x2AA then inverse 0x555, inputs within +-60 | 24 LSB at outputs 0 to 7, 10 LSB elsewhere, 1.6 LSB rms, 0.4 LSB mean | the forward stages' add-half bias collects at the first outputs (about 20 LSB seen, 7 LSB elsewhere, 1.4 LSB rms, 0.25 LSB mean). Add-half rounding in the inverse stages too gave 28 LSB and a mean of 0.7 LSB, which these bounds reject |
| Horner bank against the exact sum | 18 LSB per cell | nine roundings of half an LSB plus the error of the 10-bit rotation constants |
| window coefficients against the physical sigma and alpha | 0.1 sample of walk at the segment ends | integer window steps make the coefficients linear in the window index, so rounding errors add up over the windows |
| reported Doppler in the end-to-end runs | 12.5 Hz | half a fine cell |

## Signals

The end-to-end tests build their snapshots with `spec::synthesize`, not with
the model's generator. A signal of complex amplitude 2 LSB in 16 LSB noise is
about 42 dB-Hz. The jobs set PSHIFT to 10, because at the reset value of 5
such a signal already clips every update near the peak at 8,191. The
accumulator then holds a plateau of 163,820 and the peak search's tie rule
reports the wrong cell (1,299.5 Hz for a signal at 1,337 Hz).

## Self-check

`make modeltest-selfcheck` plants two wrong expected values in a copy of the
test source under `build/modeltest/broken` (the first chips of PRN 1 and the
223 windows at a = 0), and two in a copy of the capture tests (the first word
layout case and one filter tap), and two in a copy of the trace tests (the
example checksum and the trigger flag of one record). It passes only if each
copy reports both and exits with status 1.
