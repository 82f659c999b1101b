# Detection probability of a full search

We measured how often a full search of one PRN finds a signal that carries
random navigation data, on the bit-exact model and on its float twin, with
the threshold set for a false alarm in 1 % of full searches. The bit-exact
model detects about 2 dB later than the twin, because a rounding offset of the
inverse transform leaves a spur at delay 0 that sets the noise-only maximum
(see the last section). That is more than the 1 dB the specification allows
against the twin, and it is open.

```
build/model/acqdetect --threads 5 detect build/model/runs
```

`make model-detect` runs the same on `MODEL_RUNS_THREADS` threads (three by
default, about two and a half hours). The run took 4,992 s on five threads
of the shared host (noise-only searches 3,783 s, signal trials 1,209 s) and
ended `794 passed, 0 failed`. The per-trial lines are in
`detect-trials.txt` and `detect-noise.txt` next to `detect.txt`.

## Search and signal

The search is the specification's full search of one PRN: the 13 rate
entries from -1,500 to +1,500 Hz/s, each made by `make_rate_entry` over
-50,000 to +50,000 Hz, 5,103 passes in all (223 windows at 0 Hz/s, 667 at
+-1,500 Hz/s), with the reset scaling (SCALE 0x02AA0124, SCALE2 0x0A080555).

Each trial draws a PRN, a code delay over the 2,048 samples, a Doppler in
+-49 kHz at the reference epoch, a rate in +-1,500 Hz/s, a carrier phase and
50 bit/s data with random bits and the bit edge at a random code period. The
signal generator adds noise of 16 LSB per component and rounds to 8 bits.
There is no jerk. The data bits are new in the signal generator: a signal
with a nonzero `data_seed` has the sign of each code period set by its bit,
and `data_phase` places the bit edges.

## Statistic and threshold

The test statistic is the best of the rank 0 candidate, that is the largest
accumulator cell of the whole search. We chose it over the ratio to the next
peak for three reasons. The AGC holds the noise at 16 LSB and the scaling
registers are fixed, so the noise floor of a cell is known and a fixed
threshold holds. The ratio divides by another noise extreme of the same pass,
which makes it a noisier test. And the largest cell of a search is a maximum,
whose noise-only distribution has an extreme-value form that can be fitted
and read at 1 %.

The threshold comes from noise-only full searches (the same PRN draws and the
same 5,103 passes, no signal): 60 on the bit-exact model and 20 on the twin.
Sixty searches cannot show 1 % directly (0.6 exceedances expected), so we
fitted a Gumbel distribution to the largest best of each search by maximum
likelihood and took its 0.99 quantile. The interval is the 2.5 % to 97.5 %
range of the same quantile over 2,000 bootstrap resamples.

| Model | Searches | Largest best, min / median / max | Gumbel location, scale | KS distance | Threshold at 1 % | 95 % interval |
|---|---|---|---|---|---|---|
| bit-exact | 60 | 598 / 682 / 839 | 662.8, 38.6 | 0.080 | 840 | 808 to 870 |
| float twin | 20 | 2.347 / 2.506 / 2.612 x 10^15 | 2.441 x 10^15, 7.68 x 10^13 | 0.191 | 2.795 x 10^15 | 2.693 to 2.861 x 10^15 |

No maximum reaches its threshold. Above the fitted 0.9 quantile there are 3
of the 60 bit-exact maxima (6 expected) and 0 of the 20 twin maxima (2
expected). Both KS distances are under the 5 % critical values (0.17 and
0.29). The bit-exact threshold is in accumulator units at the reset scaling.

## Detection

A detection is a rank 0 candidate at or above the threshold in the right
cell. The right cell has its row within one row (circularly) of the row that
holds the true delay, and its column centre `F_0 + (col - 10.5) x 25 Hz`
within 37.5 Hz of the true Doppler, which is the column that holds the
Doppler or one of its neighbours. The intervals are Wilson score intervals.
The last column shows the detection probability at the two ends of the
threshold's interval.

Bit-exact model, threshold 840, 60 trials per C/N0:

| C/N0 | Rank 0 in the right cell | Detected | P_d | 95 % interval | P_d at 808 / 870 |
|---|---|---|---|---|---|
| 25 dB-Hz | 12 | 1 | 0.017 | 0.003 to 0.089 | 0.017 / 0.017 |
| 27.5 dB-Hz | 51 | 29 | 0.483 | 0.362 to 0.607 | 0.600 / 0.417 |
| 30 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 32.5 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 35 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 40 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 45 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |

Float twin, threshold 2.795 x 10^15, 40 trials per C/N0:

| C/N0 | Rank 0 in the right cell | Detected | P_d | 95 % interval | P_d at 2.693 / 2.861 x 10^15 |
|---|---|---|---|---|---|
| 25 dB-Hz | 20 | 13 | 0.325 | 0.201 to 0.480 | 0.350 / 0.300 |
| 27.5 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 0.975 |
| 30 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 32.5 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 35 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 40 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 45 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |

The twin's P_d passes 0.5 between 25 and 27.5 dB-Hz and the bit-exact
model's at about 27.5 dB-Hz, so the gap is about 2 dB. The 2.5 dB steps do
not resolve it better. At 27.5 dB-Hz the two intervals do not overlap.

## How a trial is run

A full search takes 204 s on one thread for the bit-exact engine and 328 s
for the twin, so a full search per signal trial would have left about
25 trials in the time we had. Each signal trial therefore runs on its own
snapshot only the passes whose candidate columns come within 1.5 kHz of the
true Doppler (all 13 rates, 164 to 168 passes), and takes every other pass
from the noise-only search with the same noise seed and PRN. The signal
snapshot is that noise plus the signal. A signal reaches a pass more than
1.5 kHz away only through the 1 ms block's frequency response and the code's
sidelobes, at least 20 dB under its own peak, so those passes can decide a
trial only when the signal is lost anyway. Bit-exact trial i uses noise
search i. The twin's trials 20 to 39 reuse the noise seeds, PRNs and far
passes of its searches 0 to 19, with their own delay, Doppler, rate and data.

Four real full searches with the signal (trials 0 and 1 at 30 and at
45 dB-Hz, bit-exact) gave the same rank 0 and the same decision as the
near-pass version:

```
bit-exact cn0 30 trial 0: full search rank 0 best 1321 pass 2743 row 1584 right cell; near passes best 1321; far passes best 695 with the signal, 702 in the noise-only search; same rank 0 and decision
bit-exact cn0 45 trial 1: full search rank 0 best 37188 pass 1282 row 1731 right cell; near passes best 37188; far passes best 1045 with the signal, 644 in the noise-only search; same rank 0 and decision
```

Note that at 45 dB-Hz the signal's sidelobes more than 1.5 kHz away reach
938 and 1,045, above the threshold though 35 times under the peak. They do
not change rank 0, but firmware that reads ranks 1 to 3 will see them.

The passes are run by acqdetect's own engines, which repeat the library's
arithmetic as flat loops over whole blocks so that the compiler vectorizes
them (built with -O3, with an AVX2 clone picked at run time). They take
38 ms (bit-exact) and 66 ms (twin) a pass during the run, 25 and 43 ms on a
quiet host, against about 0.2 s for `run_job` and `run_job_float`. Each run
checks them against the library: three passes of each engine at the start,
then one pass of every noise-only search and one near pass of every signal
trial, recomputed by `run_job` or `run_job_float` and compared cell by cell.
All 790 comparisons passed: the bit-exact grids, best, next, row, col and
frac were equal, and the twin's cells agreed within 4 x 10^-13 relative (its
mixer phasor comes from a table and a series, not a sine per sample).

## Spur at delay 0 from the inverse transform

All 60 bit-exact noise maxima lie on rows 2047 or 0 and on columns 10, 11,
20 or 21, the cells next to a lane's centre frequency. 50 of them are at
rates of -250 to +250 Hz/s and 55 within 15 kHz of 0 Hz. None of the twin's
maxima is there. Over all
passes of the 60 searches, such a cell is the pass maximum in 18 % of the
passes within 2 kHz of 0 Hz and still in 4.4 % of those beyond 20 kHz, where
eight cells of about 36,000 would win 0.02 % by chance.

The cause is the rounding of the inverse transform. Its scaled stages
(ISCALE 0x2AA) round by adding half and flooring, which adds +1/4 LSB on
average to every value of a scaled stage, and the later stages gather that
offset into delays 2047, 0 and 1. We averaged the 9-bit correlation over
200 blocks of noise (PRN 7, 12,345 Hz) with copies of the transforms in the
build folder:

| Inverse-transform rounding | d = 2047 | d = 0 | d = 1 |
|---|---|---|---|
| as specified (add half, floor) | 9.1 + 3.2j | 9.2 + 8.2j | 3.7 + 10.2j |
| half to even in the twiddle products only | 9.1 + 3.2j | 9.2 + 8.2j | 3.7 + 10.2j |
| half to even in the scaled stages only | -0.2 - 0.2j | 1.3 + 0.4j | 0.3 + 1.0j |

The noise is 31 LSB rms per block, and the averaging floor about 2.5 LSB.
Half-to-even rounding in the forward transform or the replica multiply
changes nothing. The offset is the same in every block, so the fine-Doppler
stage adds it coherently at the lane centre (about 12 LSB a block, 118 LSB
over a segment against 100 LSB rms of noise), much like a signal of about
21 dB-Hz at delay 0 in every pass. The code-Doppler track smears it over more rows far from
0 Hz, which is why it is strongest there.

It raises the noise-only maximum (median 682; 602 over the passes more than
20 kHz from 0 Hz) and so the threshold, and it beats weak signals outright:
in 7 of the 9 wrong-cell trials at 27.5 dB-Hz the rank 0 was such a cell
(rows 2047, 0 or 1). The deflection measure of the fixed-point loss record
cannot see it, because the spur is far from the signal's cell.

The fix belongs to the specification, the RTL and the model together:
round the scaled stages of the inverse transform half to even, which the
table shows removes the offset, or leave rows 2047, 0 and 1 of the
lane-centre columns out of the peak search. Neither is done here, and the
bit-exact figures above are those of the current design.

## Checks seen to fail

Each check was run once on a copy of acqdetect in the build folder with a
planted error:

| Planted error | Check | Result |
|---|---|---|
| Horner rounding constant 512 changed to 511 | bit-exact engine against `run_job` | `1176 cells differ, best 453/452, MISMATCH` on all three passes, run stopped, `3 passed, 3 failed` |
| twin's Horner input scaled by 1.000001 | twin engine against `run_job_float` | relative differences of 7 x 10^-6 to 3 x 10^-4, `MISMATCH` on all three passes, run stopped |
| near passes taken about minus the true Doppler | full search against the near-pass version | `DIFFERENT` for both trials (near best 588 and 576, the signal among the far passes), `102 passed, 2 failed` |
| a single noise-only search per model | the threshold fit needs 10 searches | `NO THRESHOLD` for both models, `22 passed, 2 failed` |

The threshold check was added after the main run, when a short trial with a
single noise-only search printed a NaN threshold and no failure. A rerun
with `--reuse` (noise-only searches loaded from the main run, 2 signal
trials per point) passed it and ended `116 passed, 0 failed`. The main
run's figures are unaffected, and its `794 passed, 0 failed` does not count
that check.

## Not run

Other false-alarm rates, the ratio statistic, C/N0 below 25 dB-Hz or steps
under 2.5 dB, and jerk. The twin's threshold rests on 20 noise-only searches
only (interval -3.6 % to +2.4 %). Only four signal trials ran the whole
search on the signal snapshot. Several PRNs in one job, and so
cross-correlation between satellites, were not tried. The fixed-point run
with half-to-even rounding in the inverse transform was not run over a full
search.
