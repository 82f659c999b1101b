# Handoff over random Doppler, rate and jerk

We ran the handoff procedure of the specification (two pairs of snapshots
1 s apart) on the bit-exact model with the registers' reset scaling (SCALE
0x02AA0124, SCALE2 0x0A080555) and checked the Doppler extrapolated to the
handoff against 12.5 Hz. There are two runs. The windowed run (100 trials per
C/N0) searches only the windows about the true Doppler at T0 and has no data
bits. The full-search run searches the whole span at T0, as firmware will,
and every snapshot carries 50 bit/s data.

The handoff stays within 12.5 Hz in every trial at 40 and 35 dB-Hz. Below
that it does not. At 30 dB-Hz 194 of 200 windowed handoffs and 38 of 40
full-search handoffs are within, and at 27.5 dB-Hz 185 of 200 and 29 of 38.
Running the procedure at 30 and 27.5 dB-Hz showed two faults in it, which
are fixed: the T2 refine's windows were too narrow after the 10.8 s gap,
and refine 1 lost the signal when the full search's rank 0 came from a pass
far from the true rate. What is left is the interpolation noise of a single
snapshot's frequency, which the windows and rates of the refines do not
change.

## Procedure as run

| Step | Epoch | Job |
|---|---|---|
| full search | T0 | windowed run: 13 rates (-1,500 to +1,500 Hz/s), 3 windows per rate about the true Doppler; full-search run: all 5,103 passes |
| refine 1 | T1 = T0 + 1 s | rates a_0 - 250, a_0, a_0 + 250 (within +-1,500), each with windows covering f_0 + r x 1 s +- 125 Hz; if rank 0 is under the threshold, again on the same snapshot with all 13 rates |
| refine 2 | T2 = T1 + 1 s or T1 + 10.8 s | rate a_01, windows covering f_1 + a_01 (T2 - T1) +- 250 Hz (1 s gap) or +- 612 Hz (10.8 s gap) |
| refine 3 | T3 = T2 + 1 s | rate a_01, windows covering f_2 + a_01 x 1 s +- 125 Hz |
| handoff | 0.2 s after T3's epoch | f_3 + a_23 x 0.2 s, a_23 = (f_3 - f_2) / 1 s |

Each f is the rank 0 candidate's `F_0 + (col - 10.5 + frac / 256) x 25 Hz`.
A trial is detected at T0 when rank 0 reaches the detection threshold (610)
with its row within one sample of the true delay and its Doppler near the
truth (within 100 Hz in the windowed run, in the true column or a neighbour
in the full-search run). Firmware goes on whenever rank 0 reaches the
threshold, and a refine misses when its rank 0 is more than one sample from
the true delay or 37.5 Hz from the true Doppler. Each trial draws a PRN, a
code delay, a Doppler in +-50 kHz at T0's reference epoch, a rate in
+-1,500 Hz/s and a jerk of +0.86 or -0.86 Hz/s^2. Every snapshot is generated
for its own epoch with its own noise (and in the full-search run its own data
bits and bit-edge position). A gap of 10.8 s between the pairs is a full
search's duration, and 1 s is the shortest.

## Windows about the true Doppler, no data bits

```
build/model/acqruns --threads 2 --cn0 40,35 handoff build/model/runs 100
build/model/acqruns --threads 2 --cn0 30,27.5 handoff build/model/runs 100
```

The two commands ran side by side on the loaded host and took 1,505 s and
1,480 s (about 800 s and 700 s per C/N0). Each trial gives one handoff per
gap:

| C/N0 | Detected | Refine 1 again | Refine misses | T2 - T1 | Handoff error, max / 95 % | Within 12.5 Hz (95 % Wilson) |
|---|---|---|---|---|---|---|
| 40 dB-Hz | 100/100 | 0 | 0 | 1 s | 4.39 / 2.70 Hz | 100/100 (0.963 to 1) |
| 40 dB-Hz | | | 0 | 10.8 s | 4.74 / 3.04 Hz | 100/100 (0.963 to 1) |
| 35 dB-Hz | 100/100 | 0 | 0 | 1 s | 9.46 / 4.80 Hz | 100/100 (0.963 to 1) |
| 35 dB-Hz | | | 0 | 10.8 s | 6.80 / 5.28 Hz | 100/100 (0.963 to 1) |
| 30 dB-Hz | 100/100 | 0 | 0 | 1 s | 14.78 / 9.95 Hz | 98/100 (0.930 to 0.994) |
| 30 dB-Hz | | | 0 | 10.8 s | 17.52 / 11.41 Hz | 96/100 (0.902 to 0.984) |
| 27.5 dB-Hz | 100/100 | 0 | 0 | 1 s | 19.54 / 14.30 Hz | 92/100 (0.850 to 0.959) |
| 27.5 dB-Hz | | | 0 | 10.8 s | 19.30 / 13.26 Hz | 93/100 (0.863 to 0.966) |

The intermediate steps (absolute errors of the detected trials, maximum, and
the a_23 error as maximum / 95 %):

| C/N0 | f_0 | f_1 | a_01 | f_2, gap 1 s / 10.8 s | f_3, gap 1 s / 10.8 s | a_23, gap 1 s / 10.8 s |
|---|---|---|---|---|---|---|
| 40 dB-Hz | 3.35 Hz | 4.68 Hz | 5.60 Hz/s | 3.42 / 3.16 Hz | 3.71 / 3.81 Hz | 3.62 / 3.06, 6.12 / 3.62 Hz/s |
| 35 dB-Hz | 7.61 Hz | 6.49 Hz | 6.24 Hz/s | 5.87 / 7.36 Hz | 7.91 / 5.91 Hz | 8.28 / 5.45, 10.21 / 6.44 Hz/s |
| 30 dB-Hz | 12.24 Hz | 9.73 Hz | 14.01 Hz/s | 8.97 / 8.29 Hz | 11.88 / 15.07 Hz | 15.01 / 9.37, 17.91 / 9.79 Hz/s |
| 27.5 dB-Hz | 12.68 Hz | 12.44 Hz | 15.88 Hz/s | 13.27 / 13.78 Hz | 15.91 / 15.45 Hz | 19.51 / 14.37, 19.49 / 16.40 Hz/s |

The previous version of this run, with the narrower T2 windows and no re-run
of refine 1, gave maxima of 4.37 and 4.86 Hz at 40 dB-Hz and 8.50 and
6.99 Hz at 35 dB-Hz. The 1 s case did not change in the procedure, so the
differences there come from changes to the model since that run, which we
did not trace. The 40 and 35 dB-Hz run ended `6 passed, 0 failed`.

## Full search at T0, with data bits

```
build/model/acqdetect --threads 2 handoff build/model/runs --trials 20 --cn0 30,27.5 --reuse
build/model/acqdetect --threads 2 handoff build/model/runs --trials 8 --cn0 40,35 --reuse
```

The passes of the T0 search run on acqdetect's bit-exact engine, and the
winning pass is run again on the library's `run_job`, which gives frac and
must agree in best, row and column. The refine jobs run on `run_job`. Each
T0 search is written to `handoff-search-t0.txt` in the output folder, and
`--reuse` takes it from there when the PRN and Doppler of the trial agree.
The 30 and 27.5 dB-Hz searches and four of those at 40 dB-Hz came from the
first run at these C/N0 (four threads, about 55 s a search), so the runs
above did only the other 12 searches and the refines (114 s for the first,
1,272 s for the second). Trials 0 to 7 at 40 and 35 dB-Hz draw the same
signals as the earlier 8-trial run.

| C/N0 | Detected (95 % Wilson) | Refine 1 again | Refine misses | T2 - T1 | Handoff error, max | Within 12.5 Hz of the detected (95 % Wilson) |
|---|---|---|---|---|---|---|
| 40 dB-Hz | 8/8 | 0 | 0 | 1 s | 6.86 Hz | 8/8 (0.676 to 1) |
| 40 dB-Hz | | | 0 | 10.8 s | 6.93 Hz | 8/8 (0.676 to 1) |
| 35 dB-Hz | 8/8 | 0 | 0 | 1 s | 6.37 Hz | 8/8 (0.676 to 1) |
| 35 dB-Hz | | | 0 | 10.8 s | 8.19 Hz | 8/8 (0.676 to 1) |
| 30 dB-Hz | 20/20 (0.839 to 1) | 0 | 0 | 1 s | 11.30 Hz | 20/20 (0.839 to 1) |
| 30 dB-Hz | | | 0 | 10.8 s | 12.53 Hz | 18/20 (0.699 to 0.972) |
| 27.5 dB-Hz | 19/20 (0.764 to 0.991) | 1 | 0 | 1 s | 17.80 Hz | 14/19 (0.512 to 0.882) |
| 27.5 dB-Hz | | | 0 | 10.8 s | 28.60 Hz | 15/19 (0.567 to 0.915) |

The intermediate steps (absolute errors of the detected trials, maximum):

| C/N0 | f_0 | f_1 | a_01 | f_2, gap 1 s / 10.8 s | f_3, gap 1 s / 10.8 s | a_23, gap 1 s / 10.8 s |
|---|---|---|---|---|---|---|
| 40 dB-Hz | 2.73 Hz | 8.73 Hz | 6.00 Hz/s | 3.90 / 8.89 Hz | 5.55 / 5.75 Hz | 6.06 / 8.45 Hz/s |
| 35 dB-Hz | 4.74 Hz | 5.08 Hz | 3.31 Hz/s | 4.72 / 4.61 Hz | 5.46 / 6.29 Hz | 6.06 / 8.97 Hz/s |
| 30 dB-Hz | 13.64 Hz | 17.29 Hz | 23.52 Hz/s | 11.15 / 26.61 Hz | 8.61 / 10.88 Hz | 18.79 / 27.95 Hz/s |
| 27.5 dB-Hz | 28.29 Hz | 16.66 Hz | 29.88 Hz/s | 32.77 / 18.73 Hz | 15.32 / 22.95 Hz | 41.09 / 28.75 Hz/s |

The one trial not detected at 27.5 dB-Hz (trial 3) had rank 0 at 537, under
the threshold, in a wrong cell, which is consistent with the detection
probability of 0.93 there. Over all trials at 27.5 dB-Hz, detection included, 14 and 15 of
20 handoffs are within 12.5 Hz (0.48 to 0.86 and 0.53 to 0.89).

## Faults found at 30 and 27.5 dB-Hz

The first runs at these C/N0 used the procedure as it stood, with the T2
refine's windows at +-250 Hz for both gaps and no re-run of refine 1:

```
build/model/acqdetect --threads 4 handoff build/model/runs --trials 20 --cn0 30,27.5,40,35
build/model/acqruns --threads 2 --cn0 30,27.5 handoff build/model/runs 100
```

The full-search run was stopped after the 27.5 dB-Hz results and four
searches at 40 dB-Hz. It lost the signal twice.

```
cn0 30.0 trial 5, T2 - T1 = 10.8 s: f_2 +64.98 Hz best 538 row 564 MISS; f_3 -4.07 Hz best 1433 row 570; a_23 -69.05 Hz/s, handoff -17.78 Hz OVER 12.5 Hz
cn0 27.5 trial 19: f_1 +767.12 Hz best 418 row 759 MISS, a_01 +795.41 Hz/s
```

In trial 5 the error of a_01 was 23 Hz/s, and over 10.8 s it moved the T2
prediction by 249 Hz, with another 55 Hz from the jerk, so the signal lay
outside the +-250 Hz windows. With data bits a_01 is off by up to 24 Hz/s at
30 dB-Hz and 30 Hz/s at 27.5 dB-Hz (14 and 16 Hz/s without them), so the T2
windows now cover 125 Hz plus 40 Hz/s times the gap plus the jerk term
J g (g + 1 s) / 2, +-612 Hz for the 10.8 s gap and still +-250 Hz for 1 s.

In trial 19 the full search's rank 0 (734, above the threshold) came from
the +250 Hz/s entry while the true rate was -690 Hz/s, with the Doppler at
the reference epoch only 28 Hz off. None of the three refine 1 rates put its
windows on the signal, and a noise peak of 418 won. A refine's rank 0 under
the detection threshold now makes firmware run refine 1 again on the same
snapshot with all 13 rates, each about its own extrapolation. In trial 19
that gives f_1 1.6 Hz off. No other refine 1 in either run fell under the
threshold.

Before and after, full-search run, handoffs within 12.5 Hz of the detected
trials (the T0 searches are the same):

| C/N0 | T2 - T1 | Before, within / misses / max | After, within / misses / max |
|---|---|---|---|
| 30 dB-Hz | 1 s | 20/20, 0, 11.30 Hz | 20/20, 0, 11.30 Hz |
| 30 dB-Hz | 10.8 s | 17/20, 1, 17.78 Hz | 18/20, 0, 12.53 Hz |
| 27.5 dB-Hz | 1 s | 13/19, 1, 3,005 Hz | 14/19, 0, 17.80 Hz |
| 27.5 dB-Hz | 10.8 s | 14/19, 1, 10,069 Hz | 15/19, 0, 28.60 Hz |

The windowed run before the fix had no miss at either C/N0 (98 and 97 of
100 within at 30 dB-Hz, 92 and 93 at 27.5 dB-Hz, worst 17.45 and 19.54 Hz).

## What limits the handoff below 35 dB-Hz

Every handoff over 12.5 Hz in the fixed runs found the signal in all four
steps. The error is the interpolation error of f_3 (up to 15 Hz at 30 dB-Hz
and 23 Hz at 27.5 dB-Hz), to which the latency adds a fifth of the a_23
error, which is the difference of the f_2 and f_3 errors:

```
cn0 30.0 trial 88, T2 - T1 = 10.8 s: ... f_2 -5.45 Hz best 1698 row 458; f_3 +12.45 Hz best 1307 row 521; a_23 error +17.91 Hz/s, handoff error +16.14 Hz
```

The handoff is a line through f_2 and f_3 evaluated 0.2 s past T3, so its
noise is 1.22 times that of one frequency. A longer rate baseline brings
back the jerk, and a third snapshot of the second pair would bring the
factor to 1.03 at the cost of 1 s. Neither was run. In the full-search run
at 27.5 dB-Hz three of the nine handoffs over 12.5 Hz had a T2 or T3 refine
under the threshold (best 570 to 593), so a repeat capture on that check
would catch some of them, at the cost of a second of latency each. It was
not run either.

## Checks

Each run fails unless every detected trial hands off within 12.5 Hz and
every trial is detected, so the runs at 30 and 27.5 dB-Hz fail (windowed
`2 passed, 4 failed`, full search 42 passed, 4 failed) and `make model-runs` with
them. A run with no detected trial fails too.

To see the checks fail on a planted fault, we ran 10 windowed trials per
C/N0 at 30 and 27.5 dB-Hz with the present checks, before the two fixes, on
the tool as it is and on a copy in the build folder with the sign of frac
inverted. Trials 1 to 10 all pass in the 100-trial run. The tool as it is
ended `6 passed, 0 failed`. The copy reached handoff errors of 34 and 37 Hz
at 30 dB-Hz and 32 and 868 Hz at 27.5 dB-Hz, counted three refine misses and
ended `2 passed, 4 failed`. For the full-search run with both fixes we used the T0
searches of the file at 40 dB-Hz (4 trials, refines only). The tool as it is
ended `7 passed, 0 failed`, the copy with frac inverted reached 33.8 and
18.1 Hz and ended `5 passed, 2 failed`, and the tool as it is with the best
of trial 0 raised by one in a copy of the file reported `LIBRARY MISMATCH`
and ended `3 passed, 1 failed`.

The earlier versions of these runs were checked the same way at 40 and
35 dB-Hz. With frac inverted the windowed handoff errors reached 17 and
29 Hz (1 s gap) and 43 and 520 Hz (10.8 s), 4 checks failed, and the
full-search run ended `8 passed, 4 failed`.

### Release run

The release run of commit 38ae1ff (runs/release/release-1.0.md) ran
`make model-handoff-search` from an empty build folder, 20 trials at each
C/N0 with no reuse, and ended `88 passed, 4 failed`, the four being the
30 dB-Hz 10.8 s gap and both gaps at 27.5 dB-Hz, as above. At 30 and
27.5 dB-Hz it gave the figures of the table. At 40 and 35 dB-Hz all 40
handoffs of each C/N0 are within (worst 6.93 and 8.60 Hz, a_23 error up to
8.45 and 14.20 Hz/s). Its windowed part (`make model-handoff`) gave the
windowed figures above to the hundredth and ended `8 passed, 4 failed`.

## Time and threads

`make model-handoff` runs the windowed handoff at 40, 35, 30 and 27.5 dB-Hz
(`MODEL_HANDOFF_CN0`) and `make model-handoff-search` the full-search run
with 20 trials at each of those C/N0 (`MODEL_HANDOFF_SEARCH_TRIALS`), on
`MODEL_HANDOFF_THREADS` threads; `make model-runs` runs both with the other
model runs and the detection run. The windowed handoff took 700 to 800 s per C/N0 on two threads of
the loaded host, so it adds about 35 minutes to `acqruns all` on three
threads. A full search took about 55 s on four threads and 115 s on two, so
the 80 searches of the full-search run take about 75 minutes on four threads
and 100 on three, plus about a minute of refines per C/N0. In the release run, beside the rest of the release, the windowed part took
44 minutes on three threads and the full-search part 98 minutes on four.

## Earlier versions

The first version of the windowed run followed the earlier three-snapshot
procedure (T0, T1 = T0 + 1 s, T2) with no jerk. It met 12.5 Hz as well
(worst 8.3 Hz at 35 dB-Hz), and it counted a detection only when the peak
row was the true delay rounded to the nearest sample. Four trials at
40 dB-Hz with the true delay near the middle of two cells found the
neighbouring cell with a correct Doppler and were counted as misses. A row
within one sample of the true delay is a correct acquisition of a half-chip
cell, and every run since uses that criterion.

The first version of the two-pair run put the refine 1 windows of every rate
hypothesis about f_0 + a_0 x 1 s. At 35 dB-Hz the full search sometimes picks
the rate next to the nearest one (true rate -219.9 Hz/s, a_0 = 0), so the
extrapolation was 220 Hz off and refine 1 reported noise (handoff error
2,100 Hz). Centring each rate entry's windows on its own extrapolation fixed
it.

## Not run

No trial below 27.5 dB-Hz. The windowed run at 40 and
35 dB-Hz does not reach the re-run of refine 1, so that branch was exercised
only by trial 19 at 27.5 dB-Hz. The full-search run does not plant a false
alarm at T0. The top-level handoff test (runs/toptb/handoff.md) runs one
strong case through the RTL.
