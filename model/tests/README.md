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
| reported Doppler of a jerk entry, less `track_offset_hz` | 12.5 Hz | half a fine cell |
| dcol_m against the frequency walk of (a, J) | 0.51 column | the rounding of dcol_m plus that of KCOL and KJERK |
| CHIRP_m against the rate of segment m | 1.04 LSB | the rounding of CHIRP_m plus that of CHIRP and JCHIRP |
| residual chirp of segments 0 and 19 at J = +-30,000 Hz/s^2 | a quarter of the segment's rate change | about 140 Hz/s is seen against 2,850 Hz/s |
| model generator against `spec::synthesize`, noise-free | 4 samples, 1 LSB each | rounding ties only, none seen |
| float twin of the J = 0 job | 1e-12 relative | libm may differ in the last bits between hosts |

## Jerk term

The jerk tests check `chirp_of_segment` and `dcol` with KJERK against
`spec_reference.cpp` and typed-in 40-bit corners, and over the rate and jerk
span (+-1,500 Hz/s, +-3,000 Hz/s^2) against the segments' frequency walk.
`entry_fits_window` is checked one LSB inside and outside the window for
every KJERK from -1,200 to 1,200, against random entries of every size, and
on entries near 2^31 whose end values wrap into the window when the check
is made in 32 or 39 bits. `run_job` must end such a job with ERROR 3.

J = 0 must leave every result as it was. `zero_jerk_results` holds FNV-1a
hashes of the record words and of every pass grid of the shared two-PRN job,
and the float twin's rank 0 candidate on the same snapshot, all taken from
the model before the jerk term was added. Outside the unit tests, the
records, candidates and pass-0 grids of every `tests/cases/*.case` job and
the snapshots of those cases were compared byte for byte before and after.

`jerk_signs` searches noise-free signals with J = +-2,000 Hz/s^2 at nonzero
rates. The entry with the signal's jerk must give a larger peak than the
entry with the opposite jerk, on the true delay and within 12.5 Hz of the
Doppler after `track_offset_hz`. JCHIRP hardly changes the pass at such
jerks, so its sign is taken from the chirp left after the dechirp in
segments 0 and 19 at +-30,000 Hz/s^2. The phase of the ten block
correlations at the peak delay is fitted with a parabola, whose curvature
must be near zero with the entry's JCHIRP and near twice the segment's rate
change with JCHIRP negated. `float_twin_jerk` runs the twin on the same kind
of signal, where the right JCHIRP must beat none, which must beat the
negated one.

## Signals

The end-to-end tests build their snapshots with `spec::synthesize`, not with
the model's generator. `signal_event` compares the two on noise-free signals
with a jerk and an acceleration event, and checks that an event after the
snapshot changes nothing and that one ended before it equals a change of
rate. A signal of complex amplitude 2 LSB in 16 LSB noise is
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
