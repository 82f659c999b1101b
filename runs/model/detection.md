# Detection probability of a full search

We measured how often a full search of one PRN finds a signal that carries
random navigation data, on the bit-exact model and on its float twin, with
the threshold set for a false alarm in 1 % of full searches. With add-half
rounding in the inverse transform's scaled stages the bit-exact model
detected about 2 dB later than the twin, because a rounding offset left a
spur at delay 0 that set the noise-only maximum (see the last sections).
Those stages now round half to even. The spur is gone, the threshold fell
from 840 to 610, and the bit-exact model's detection probability follows the
twin's within the 2.5 dB steps of the run.

```
build/model/acqdetect --threads 5 detect build/model/runs --reuse
```

`make model-detect` runs the same without `--reuse` on `MODEL_RUNS_THREADS`
threads (three by default, about two and a half hours). The float twin does
not change with the rounding, so the run with the new rounding started with
only the twin's 20 noise-only searches (`noise-float-twin.bin`) of the
previous run in the output folder, and `--reuse` loaded them. Everything else
was computed again, the twin's signal trials too. The run took 4,904 s on
five threads of a heavily shared host (60 bit-exact noise-only searches
3,122 s, 258 s each on average, signal trials about 1,780 s) and ended `796 passed,
0 failed`, of which 20 are the library checks of the loaded twin searches.
The per-trial lines are in `detect-trials.txt` and `detect-noise.txt` next to
`detect.txt`.

The run with the old rounding took 4,992 s (noise-only searches 3,783 s,
signal trials 1,209 s) and ended `794 passed, 0 failed`. Its tables are kept
below, marked as add-half rounding.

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
| bit-exact | 60 | 516 / 548 / 588 | 540.3, 15.1 | 0.072 | 610 | 597 to 621 |
| bit-exact, add-half rounding | 60 | 598 / 682 / 839 | 662.8, 38.6 | 0.080 | 840 | 808 to 870 |
| float twin | 20 | 2.347 / 2.506 / 2.612 x 10^15 | 2.441 x 10^15, 7.68 x 10^13 | 0.191 | 2.795 x 10^15 | 2.693 to 2.861 x 10^15 |

No maximum reaches its threshold. Above the fitted 0.9 quantile there are 3
of the 60 bit-exact maxima (6 expected), in both runs, and 0 of the 20 twin
maxima (2 expected). The KS distances are under the 5 % critical values
(0.17 and 0.29). The bit-exact threshold is in accumulator units at the
reset scaling.

With the new rounding the 60 bit-exact maxima sit where noise puts them: on
rows 46 to 2011 (none on rows 2047, 0 or 1), 12 of them on the lane-centre
columns 10, 11, 20 and 21 (about 13 expected for 4 of the 18 candidate
columns), and at every rate in about the proportion of its windows. With
add-half rounding all 60 sat on rows 2047 or 0 of those columns.

## Detection

A detection is a rank 0 candidate at or above the threshold in the right
cell. The right cell has its row within one row (circularly) of the row that
holds the true delay, and its column centre `F_0 + (col - 10.5) x 25 Hz`
within 37.5 Hz of the true Doppler, which is the column that holds the
Doppler or one of its neighbours. The intervals are Wilson score intervals.
The last column shows the detection probability at the two ends of the
threshold's interval.

Bit-exact model, threshold 610, 60 trials per C/N0:

| C/N0 | Rank 0 in the right cell | Detected | P_d | 95 % interval | P_d at 597 / 621 |
|---|---|---|---|---|---|
| 25 dB-Hz | 32 | 21 | 0.350 | 0.242 to 0.476 | 0.400 / 0.300 |
| 27.5 dB-Hz | 57 | 56 | 0.933 | 0.841 to 0.974 | 0.950 / 0.933 |
| 30 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 32.5 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 35 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 40 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 45 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |

Bit-exact model with add-half rounding in the inverse transform (the earlier
run), threshold 840, 60 trials per C/N0:

| C/N0 | Rank 0 in the right cell | Detected | P_d | 95 % interval | P_d at 808 / 870 |
|---|---|---|---|---|---|
| 25 dB-Hz | 12 | 1 | 0.017 | 0.003 to 0.089 | 0.017 / 0.017 |
| 27.5 dB-Hz | 51 | 29 | 0.483 | 0.362 to 0.607 | 0.600 / 0.417 |
| 30 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 32.5 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 35 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 40 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |
| 45 dB-Hz | 60 | 60 | 1.000 | 0.940 to 1.000 | 1.000 / 1.000 |

Float twin, threshold 2.795 x 10^15, 40 trials per C/N0 (the same in both
runs, trial for trial):

| C/N0 | Rank 0 in the right cell | Detected | P_d | 95 % interval | P_d at 2.693 / 2.861 x 10^15 |
|---|---|---|---|---|---|
| 25 dB-Hz | 20 | 13 | 0.325 | 0.201 to 0.480 | 0.350 / 0.300 |
| 27.5 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 0.975 |
| 30 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 32.5 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 35 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 40 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |
| 45 dB-Hz | 40 | 40 | 1.000 | 0.912 to 1.000 | 1.000 / 1.000 |

With the new rounding both models pass P_d = 0.5 between 25 and 27.5 dB-Hz,
and a straight line between the two points puts the crossing at 25.6 dB-Hz
for both. Their intervals overlap at every C/N0 (0.35 against 0.33 at
25 dB-Hz, 0.93 against 1.00 at 27.5 dB-Hz), so the run shows no gap. The
2.5 dB steps cannot show that the gap is under 1 dB, though, and a grid of
steps of 0.5 dB around 26 dB-Hz would be needed for that. With add-half
rounding the bit-exact model passed 0.5 at about 27.5 dB-Hz, about 2 dB
after the twin, and at 27.5 dB-Hz the two intervals did not overlap.

## How a trial is run

A full search takes 204 to 258 s on one thread for the bit-exact engine and
328 s for the twin, so a full search per signal trial would have left about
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
near-pass version, in both runs. With the new rounding:

```
bit-exact cn0 30 trial 0: full search rank 0 best 1323 pass 2743 row 1584 right cell; near passes best 1323; far passes best 583 with the signal, 576 in the noise-only search; same rank 0 and decision
bit-exact cn0 45 trial 1: full search rank 0 best 37267 pass 1282 row 1731 right cell; near passes best 37267; far passes best 1041 with the signal, 558 in the noise-only search; same rank 0 and decision
```

Note that at 45 dB-Hz the signal's sidelobes more than 1.5 kHz away reach
930 and 1,041, well above the threshold of 610 though 35 times under the
peak. They do not change rank 0, but firmware that reads ranks 1 to 3 will
see them.

The passes are run by acqdetect's own engines, which repeat the library's
arithmetic as flat loops over whole blocks so that the compiler vectorizes
them (built with -O3, with an AVX2 clone picked at run time). They took
38 ms (bit-exact) and 66 ms (twin) a pass during the first run and 47 and
67 ms during the second, 25 and 43 ms on a quiet host, against about 0.2 s
for `run_job` and `run_job_float`. The bit-exact engine's inverse stages halve
with the same half-to-even rule as the library. Each run
checks them against the library: three passes of each engine at the start,
then one pass of every noise-only search and one near pass of every signal
trial, recomputed by `run_job` or `run_job_float` and compared cell by cell.
All 790 comparisons passed in each run (in the second, the 20 of the twin's
noise-only searches are those of the first): the bit-exact grids, best, next,
row, col and frac were equal, and the twin's cells agreed within 4 x 10^-13 relative (its
mixer phasor comes from a table and a series, not a sine per sample).

## Spur at delay 0 from the inverse transform

This section describes the add-half rounding of the first run. All 60
bit-exact noise maxima lay on rows 2047 or 0 and on columns 10, 11, 20 or 21,
the cells next to a lane's centre frequency. 50 of them were at rates of
-250 to +250 Hz/s and 55 within 15 kHz of 0 Hz. None of the twin's maxima
was there. Over all passes of the 60 searches, such a cell was the pass
maximum in 18 % of the passes within 2 kHz of 0 Hz and still in 4.4 % of
those beyond 20 kHz, where eight cells of about 36,000 would win 0.02 % by
chance.

The cause was the rounding of the inverse transform. Its scaled stages
(ISCALE 0x2AA) rounded by adding half and flooring, which adds +1/4 LSB on
average to every value of a scaled stage, and the later stages gather that
offset into delays 2047, 0 and 1. We averaged the 9-bit correlation over
200 blocks of noise (PRN 7, 12,345 Hz) with copies of the transforms in the
build folder:

| Inverse-transform rounding | d = 2047 | d = 0 | d = 1 |
|---|---|---|---|
| add half, floor (first run) | 9.1 + 3.2j | 9.2 + 8.2j | 3.7 + 10.2j |
| half to even in the twiddle products only | 9.1 + 3.2j | 9.2 + 8.2j | 3.7 + 10.2j |
| half to even in the scaled stages only | -0.2 - 0.2j | 1.3 + 0.4j | 0.3 + 1.0j |

The noise is 31 LSB rms per block, and the averaging floor about 2.5 LSB.
The offset is the same in every block, so the fine-Doppler stage adds it
coherently at the lane centre (about 12 LSB a block, 118 LSB over a segment
against 100 LSB rms of noise), much like a signal of about 21 dB-Hz at
delay 0 in every pass. The code-Doppler track smears it over more rows far
from 0 Hz, which is why it is strongest there.

It raised the noise-only maximum (median 682; 602 over the passes more than
20 kHz from 0 Hz) and so the threshold, and it beat weak signals outright:
in 7 of the 9 wrong-cell trials at 27.5 dB-Hz the rank 0 was such a cell
(rows 2047, 0 or 1). The deflection measure of the fixed-point loss record
cannot see it, because the spur is far from the signal's cell.

## Which roundings reach the grid

Before the change we looked at every rounding of the lane with a copy of the
datapath in the build folder whose rounding could be set per stage (add
half, half to even or half away from zero). It was checked against the
library cell by cell: the add-half setting gave the library's correlations
and grid exactly before the change, and the setting with the inverse scaled
stages half to even gives them exactly after it (each check was seen to
report `DIFFERENT` on the other library). Two measures were used. The first
is the mean error of the 9-bit correlation against the same chain without
rounding or saturation (same tables and scaling), over 1,200 blocks of noise
(six snapshots, PRN 7, 12,345 Hz). Because the noise cancels in the error,
its floor is about 0.05 LSB rather than 2.5 LSB. The second is 60 noise-only
passes at 0 Hz/s (PRN 7, ten snapshots, the six windows around 0 Hz), with
the grid maximum, how often it falls on rows 2047 to 1 of the lane-centre
columns, and the mean of those twelve cells against the mean of the
columns.

| Half to even in | Mean error at d = 2047, 0, 1 (magnitude, LSB) | Elsewhere, mean and rms of the pattern | Grid maximum, median (max) | On the spur cells | Spur cells / column mean |
|---|---|---|---|---|---|
| nothing (add half everywhere) | 10.0, 11.2, 10.0 | 0.49 (1 + j), 1.01 | 514 (654) | 51 of 60 | 404 / 197 |
| inverse scaled stages | 0.19, 0.19, 0.22 | 0.25 (1 + j), 0.86 | 427 (518) | 0 of 60 | 196 / 196 |
| forward scaled stages | 10.1, 11.4, 10.1 | 0.48 (1 + j), 0.66 | 521 (660) | 52 of 60 | 411 / 196 |
| correlation rounding rnd(y, 1) | 9.7, 10.8, 9.7 | 0.24 (1 + j), 1.01 | 499 (634) | 50 of 60 | 391 / 196 |
| both transforms' scaled stages | 0.23, 0.38, 0.30 | 0.25 (1 + j), 0.04 | 426 (522) | 0 of 60 | 196 / 195 |
| every rounding of the lane | 0.02, 0.01, 0.01 | 0.00, 0.04 | 425 (516) | 0 of 60 | 195 / 195 |

Half to even in the twiddle products of either transform, the replica
transform, the replica multiply (rnd(., MSHIFT)), the Horner bank
(rnd(., 10)) or the mixer changed the offsets at delays 2047 to 1 by at most
0.3 LSB and left the pass figures unchanged. Their ties are too rare (one
value in 2^7 to 2^10) to leave an offset, and the replica transform's bias
only shifts the stored spectrum a little, which then multiplies zero-mean
data. Half away from zero in the inverse scaled stages also removes the spur
(0 of 60, errors of 0.2 to 0.3 LSB), but it inflates every magnitude: the
noise-only cells rose from 195 to 208 on average and the rounding error from
1.7 to 1.9 LSB rms.

So the inverse transform's scaled stages are the stage that matters. The
forward transform's bias reaches the grid coherently as well, but spread
over every delay as a fixed pattern of 0.86 LSB rms (2.3 LSB at its largest
delay), which raises the lane-centre columns by about 0.5 % of their mean
(1.0 of 195, 1.3 at 30 kHz) and moved the median maximum of the 60 passes by
1 to 2, within the noise of that median. The correlation rounding adds a
uniform 0.25 (1 + j) to every delay, which the passes do not see at all.
Half to even in the forward stages would cost about 150 LUTs per forward
transform in the RTL (5,878 against 5,728 TRELLIS_COMB out of context, in a
trial version), so both stay add-half.

The inverse transform's scaled stages now round half to even,
`rne(x, 1) = (x + x[1]) >>> 1`, in the specification, the model, acqdetect's
engine and the RTL. Only an odd value is a tie, and for an odd sum or
difference bit 1 of the result follows from the operands' two low bits, so
the RTL forms the rounding bit beside the adder (one LUT) and keeps the
pipeline as it was. The inverse transform grew from 5,703 to 5,812
TRELLIS_COMB out of context.

## Checks seen to fail

Each check was run once on a copy of acqdetect in the build folder with a
planted error:

| Planted error | Check | Result |
|---|---|---|
| Horner rounding constant 512 changed to 511 | bit-exact engine against `run_job` | `1176 cells differ, best 453/452, MISMATCH` on all three passes, run stopped, `3 passed, 3 failed` |
| twin's Horner input scaled by 1.000001 | twin engine against `run_job_float` | relative differences of 7 x 10^-6 to 3 x 10^-4, `MISMATCH` on all three passes, run stopped |
| near passes taken about minus the true Doppler | full search against the near-pass version | `DIFFERENT` for both trials (near best 588 and 576, the signal among the far passes), `102 passed, 2 failed` |
| a single noise-only search per model | the threshold fit needs 10 searches | `NO THRESHOLD` for both models, `22 passed, 2 failed` |
| inverse-stage halving of the bit-exact engine back to add-half, library half to even | bit-exact engine against `run_job` | `53195 cells differ, best 452/464, MISMATCH` and two more, run stopped, `3 passed, 3 failed` |

The threshold check was added after the first run, when a short trial with a
single noise-only search printed a NaN threshold and no failure. A rerun
with `--reuse` (noise-only searches loaded from the first run, 2 signal
trials per point) passed it and ended `116 passed, 0 failed`. The first
run's figures are unaffected, and its `794 passed, 0 failed` does not count
that check. The second run counts it, for both models.

## Not run

Other false-alarm rates, the ratio statistic, C/N0 below 25 dB-Hz or steps
under 2.5 dB, and jerk. The twin's threshold rests on 20 noise-only searches
only (interval -3.6 % to +2.4 %). Only four signal trials ran the whole
search on the signal snapshot. Several PRNs in one job, and so
cross-correlation between satellites, were not tried. The twin's noise-only
searches were not run again for the second run. Half to even in the forward
transform or in the correlation rounding was measured on single passes only,
not over a full search.

## 1 dB steps around the transition

With the half-to-even inverse transform (commit 9b121dc), the same trials at
24, 25, 26 and 27 dB-Hz, reusing the noise-only searches and thresholds of
the run above (610 and 2.795 x 10^15):

```
build/model/acqdetect --threads 4 detect runs --reuse --full 0 --cn0 24,25,26,27
```

It took 913 s on four threads and ended `488 passed, 0 failed`.

| C/N0 | Bit-exact P_d (60 trials) | 95 % interval | Float twin P_d (40 trials) | 95 % interval |
|---|---|---|---|---|
| 24 dB-Hz | 0.150 | 0.081 to 0.261 | 0.075 | 0.026 to 0.199 |
| 25 dB-Hz | 0.350 | 0.242 to 0.476 | 0.325 | 0.201 to 0.480 |
| 26 dB-Hz | 0.633 | 0.507 to 0.744 | 0.575 | 0.422 to 0.715 |
| 27 dB-Hz | 0.917 | 0.819 to 0.964 | 0.950 | 0.835 to 0.986 |

Interpolated linearly between the steps, P_d reaches 0.5 at 25.5 dB-Hz for
the bit-exact model and at 25.7 dB-Hz for the twin. The bit-exact model is
not worse than the twin at any step beyond the trials' spread, so the
detection loss is within the 1 dB target. The trial counts resolve the 0.5
crossing only to a few tenths of a dB, which is enough for that statement and
no finer.
