# Handoff over random Doppler, rate and jerk

We ran the handoff procedure of the specification (two pairs of snapshots
1 s apart) on the bit-exact model with the recommended scaling (SCALE
0x02AA0124, SCALE2 0x0A080555) and checked the Doppler extrapolated to the
handoff against 12.5 Hz. There are two runs. The first (100 trials per C/N0)
searched only the windows about the true Doppler at T0 and had no data bits.
The second (8 trials per C/N0) searches the whole span at T0, as firmware
will, and every snapshot carries 50 bit/s data. Both stay within 12.5 Hz,
the worst being 8.5 Hz in the first and 8.4 Hz in the second.

## Windows about the true Doppler, no data bits

```
build/model/acqruns --threads 3 handoff build/model/runs
```

Each trial draws a PRN, a code delay, a Doppler in +-50 kHz at T0's
reference epoch, a rate in +-1,500 Hz/s and a jerk of +0.86 or -0.86 Hz/s^2,
which is the specification's launch vehicle case. Every snapshot is generated
for its own epoch (Doppler, rate, code delay and carrier phase moved on by the
true motion) with its own noise.

| Step | Epoch | Job |
|---|---|---|
| full search | T0 | 13 rates (-1,500 to +1,500 Hz/s), 3 windows per rate about the true Doppler |
| refine 1 | T1 = T0 + 1 s | rates a_0 - 250, a_0, a_0 + 250 (within +-1,500), each with windows covering f_0 + r x 1 s +- 125 Hz |
| refine 2 | T2 = T1 + 1 s or T1 + 10.8 s | rate a_01, windows covering f_1 + a_01 (T2 - T1) +- 250 Hz |
| refine 3 | T3 = T2 + 1 s | rate a_01, windows covering f_2 + a_01 x 1 s +- 125 Hz |
| handoff | 0.2 s after T3's epoch | f_3 + a_23 x 0.2 s, a_23 = (f_3 - f_2) / 1 s |

Each f is the rank 0 candidate's `F_0 + (col - 10.5 + frac / 256) x 25 Hz`.
A gap of 10.8 s between the pairs is a full search's duration, and 1 s is the
shortest. 100 trials per C/N0.

| C/N0 | Detected | T2 - T1 | a_23 error, max / 95 % | Handoff error, max | Handoff error, 95 % |
|---|---|---|---|---|---|
| 40 dB-Hz | 100/100 | 1 s | 3.71 / 3.00 Hz/s | 4.37 Hz | 2.63 Hz |
| 40 dB-Hz | 100/100 | 10.8 s | 5.59 / 3.92 Hz/s | 4.86 Hz | 3.15 Hz |
| 35 dB-Hz | 100/100 | 1 s | 7.95 / 5.15 Hz/s | 8.50 Hz | 4.82 Hz |
| 35 dB-Hz | 100/100 | 10.8 s | 9.62 / 6.07 Hz/s | 6.99 Hz | 5.14 Hz |

The intermediate steps (absolute errors, maximum over the trials):

| C/N0 | f_0 | f_1 | a_01 | f_2, gap 1 s / 10.8 s | f_3, gap 1 s / 10.8 s |
|---|---|---|---|---|---|
| 40 dB-Hz | 3.35 Hz | 4.58 Hz | 5.60 Hz/s | 3.32 / 3.51 Hz | 3.71 / 3.84 Hz |
| 35 dB-Hz | 7.02 Hz | 6.49 Hz | 6.24 Hz/s | 6.17 / 6.46 Hz | 7.12 / 6.14 Hz |

Every handoff error is within 12.5 Hz, the worst being 8.5 Hz at 35 dB-Hz.
The error is mostly the interpolation error of f_3. The a_23 error of up to
9.6 Hz/s adds at most 1.9 Hz over the 0.2 s latency, and the jerk adds
0.86 x (0.5 + 0.2) = 0.6 Hz.

### Attempts

The first version of this run followed the earlier three-snapshot procedure
(T0, T1 = T0 + 1 s, T2) with no jerk. It met 12.5 Hz as well (worst 8.3 Hz at
35 dB-Hz), but the specification has since changed the procedure to two
pairs, and this record replaces it. In that version a detection also counted
only when the peak row was the true delay rounded to the nearest sample. Four
trials at 40 dB-Hz with the true delay near the middle of two cells found the
neighbouring cell with a correct Doppler and were counted as misses. A row
within one sample of the true delay is a correct acquisition of a half-chip
cell, and every run since uses that criterion.

The first version of the two-pair run put the refine 1 windows of every rate
hypothesis about f_0 + a_0 x 1 s, which is one reading of the
specification's text. At 35 dB-Hz the full search sometimes picks the rate
next to the nearest one (trial 3: true rate -219.9 Hz/s, a_0 = 0), so the
extrapolation is 220 Hz off, the signal is outside the +-125 Hz windows and
refine 1 reports noise (429 Hz off, handoff error 2,100 Hz). Centring each
rate entry's windows on its own extrapolation f_0 + r x 1 s fixes this,
because one of the three rates is then within 125 Hz/s of the truth. The
specification's integrator should state it that way.

To see the check fail, we ran 10 trials per C/N0 against a copy of the model
in the build folder with the sign of frac inverted. The handoff errors reached
17 and 29 Hz with a 1 s gap and 43 and 520 Hz with 10.8 s, and the run
reported 4 failed checks (2 passed, the detections).

Not run in this version: the full search over all 5,103 passes per PRN
(only the 39 passes about the true Doppler are searched, so a false peak
elsewhere in the span cannot show up), navigation data bits, and C/N0 below
35 dB-Hz. The next section covers the first two.

## Full search at T0, with data bits

```
build/model/acqdetect --threads 4 handoff build/model/runs --trials 8
```

`make model-handoff-search` runs the same with the default of 6 trials.
The procedure is the one above, with two changes. The search at T0 covers
all 5,103 passes of one PRN (13 rate entries over +-50 kHz), and rank 0 of
the whole search gives f_0 and a_0. Every snapshot, T0 to T3, carries
50 bit/s data with its own random bits and bit-edge position. The passes of
the T0 search run on acqdetect's bit-exact engine, and the winning pass is
run again on the library's `run_job`, which gives frac and must agree in
best, row and column. The refine jobs run on `run_job`. A detection needs
rank 0 within one row of the true delay and in the column of the true
Doppler or a neighbour. The run took 724 s on four threads and ended
`22 passed, 0 failed`.

| C/N0 | Detected | Weakest rank 0 best | T2 - T1 | a_23 error, max | Handoff error, max |
|---|---|---|---|---|---|
| 40 dB-Hz | 8/8 | 8,661 | 1 s | 6.06 Hz/s | 6.96 Hz |
| 40 dB-Hz | 8/8 | 8,661 | 10.8 s | 8.74 Hz/s | 6.72 Hz |
| 35 dB-Hz | 8/8 | 3,395 | 1 s | 6.36 Hz/s | 5.67 Hz |
| 35 dB-Hz | 8/8 | 3,395 | 10.8 s | 9.07 Hz/s | 8.36 Hz |

The intermediate steps (absolute errors, maximum over the 8 trials):

| C/N0 | f_0 | f_1 | a_01 | f_2, gap 1 s / 10.8 s | f_3, gap 1 s / 10.8 s |
|---|---|---|---|---|---|
| 40 dB-Hz | 2.83 Hz | 8.64 Hz | 5.81 Hz/s | 3.80 / 9.03 Hz | 5.65 / 5.51 Hz |
| 35 dB-Hz | 4.74 Hz | 5.18 Hz | 3.12 Hz/s | 4.72 / 5.27 Hz | 4.87 / 6.45 Hz |

The full search found the signal in all 16 trials, and every rank 0 best is
far above the detection threshold (840 with the add-half rounding of the
inverse transform that this run used, 610 with the present rounding; see the
detection record), so the threshold plays no part at these C/N0. With data
bits the errors of f_1 to f_3 grow (up to 9 Hz against 7 Hz before), most likely because
a bit edge inside a 10 ms segment splits the signal's power between
neighbouring cells and moves the interpolated peak. The handoff error stays
within 12.5 Hz, the worst being 8.4 Hz at 35 dB-Hz with the 10.8 s gap.

Eight trials per C/N0 show that the procedure works after a real full
search with data, but they say little about the tail. The 100-trial figures
above are the better estimate of the worst case without data. Not run: more
trials with data and C/N0 below 35 dB-Hz.

To see the checks fail, we ran 3 trials per C/N0 with a copy of acqdetect in
the build folder that inverts the sign of frac in every reported Doppler.
The handoff errors reached 32.9 and 13.0 Hz at 40 dB-Hz and 28.6 and
28.4 Hz at 35 dB-Hz (gaps 1 s and 10.8 s), and the run ended
`8 passed, 4 failed`.
