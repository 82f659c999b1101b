# Jerk entries of the launch-vehicle table

We searched ascent-profile signals with the specification's launch-vehicle
table (rates -500 to 500 Hz/s in steps of 250, each with the jerks -2,000,
0 and 2,000 Hz/s^2, 15 entries) and with its five J = 0 entries alone, on
the bit-exact model and on the float twin. The run gives three figures for
each profile and C/N0: the fixed-point loss of the 15-entry table against the
twin, which must be at most 1 dB, the loss of the J = 0 table against the
15-entry table, and which entry wins with the Doppler error it reports.

The fixed-point loss is 0.02 to 0.03 dB in every case. The J = 0 table
loses 0.03 to 0.07 dB against the 15-entry table, and this includes the
small selection gain of taking the largest of 15 passes rather than of 5.
At 30 to 40 dB-Hz the three jerk entries of a rate are so close that noise
picks the winner, and a jerk entry that does not match the signal reports
the Doppler about 3.3 Hz off for every 2,000 Hz/s^2 of mismatch. The
15-entry table therefore reports the Doppler worse than
the J = 0 table in every case (rms 3.3 to 5.3 Hz against 1.2 to 4.5 Hz).

## Method

```
make model-jerk-loss BUILD=/var/cache/h9-build MODEL_RUNS_THREADS=4
```

which runs `acqruns --threads 4 jerk-loss OUTDIR 60`. It ran on commit
ef02d3e in 583 s on four threads of the shared host and ended
`9 passed, 0 failed`. The lines below are from `jerk-loss.txt`.

Each trial draws a PRN, a code delay, a Doppler in +-49 kHz, a rate in
+-460 Hz/s and a carrier phase. The signal has no data bits. There are three
profiles:

| Profile | Signal |
|---|---|
| jerk | a constant jerk drawn in +-3,000 Hz/s^2 |
| cutoff 0.1 s | jerk +-0.86 Hz/s^2, and the rate falls by 206 Hz/s (4 g) over 0.1 s from a time drawn in the snapshot |
| cutoff 1 s | the same with the fall over 1 s, so at most a fifth of it lies in the snapshot |

Every entry is made over +-50 kHz by `make_rate_entry(a, J, ...)`, and the job
searches only the window of each entry whose candidate columns hold the
signal's reference-epoch Doppler, 15 passes in one job. The loss measure is
that of the fixed-point loss record: the deflection `(peak - mean) / sigma`
of a pass, where the peak is the largest cell within one row and one column
of the twin's peak of the same pass. The deflection of a table is the
largest of its passes, and the loss is the ratio of the mean deflections
over the 60 trials. The winner is the job's rank 0 (the largest best, ties
to the earlier pass), and its Doppler error is the reported Doppler minus
`track_offset_hz` of its entry minus the true Doppler at the reference
epoch.

## Fixed-point loss, 15-entry table

| Profile | C/N0 | Twin deflection | Bit-exact deflection | Loss | Worst trial |
|---|---|---|---|---|---|
| jerk | 30 dB-Hz | 32.12 | 32.00 | 0.02 dB | 0.19 dB |
| jerk | 35 dB-Hz | 96.25 | 95.81 | 0.02 dB | 0.08 dB |
| jerk | 40 dB-Hz | 292.28 | 290.60 | 0.03 dB | 0.04 dB |
| cutoff 0.1 s | 30 dB-Hz | 30.24 | 30.07 | 0.02 dB | 0.12 dB |
| cutoff 0.1 s | 35 dB-Hz | 93.61 | 93.11 | 0.02 dB | 0.08 dB |
| cutoff 0.1 s | 40 dB-Hz | 290.11 | 288.33 | 0.03 dB | 0.06 dB |
| cutoff 1 s | 30 dB-Hz | 30.32 | 30.21 | 0.02 dB | 0.09 dB |
| cutoff 1 s | 35 dB-Hz | 95.18 | 94.61 | 0.03 dB | 0.10 dB |
| cutoff 1 s | 40 dB-Hz | 291.67 | 289.74 | 0.03 dB | 0.09 dB |

The jerk entries change nothing in the fixed-point datapath that the J = 0
entries do not already exercise, and the loss is that of the fixed-point
loss record.

## J = 0 table against the 15-entry table

| Profile | C/N0 | Bit-exact, J = 0 / 15 entries | Loss, bit-exact | Loss, twin |
|---|---|---|---|---|
| jerk | 30 dB-Hz | 31.51 / 32.00 | 0.07 dB | 0.06 dB |
| jerk | 35 dB-Hz | 95.14 / 95.81 | 0.03 dB | 0.03 dB |
| jerk | 40 dB-Hz | 288.25 / 290.60 | 0.04 dB | 0.03 dB |
| cutoff 0.1 s | 30 dB-Hz | 29.67 / 30.07 | 0.06 dB | 0.06 dB |
| cutoff 0.1 s | 35 dB-Hz | 91.95 / 93.11 | 0.05 dB | 0.05 dB |
| cutoff 0.1 s | 40 dB-Hz | 286.14 / 288.33 | 0.03 dB | 0.04 dB |
| cutoff 1 s | 30 dB-Hz | 29.70 / 30.21 | 0.07 dB | 0.06 dB |
| cutoff 1 s | 35 dB-Hz | 93.92 / 94.61 | 0.03 dB | 0.04 dB |
| cutoff 1 s | 40 dB-Hz | 287.13 / 289.74 | 0.04 dB | 0.04 dB |

This is no bar, only a figure. It is smaller than the noiseless estimate of
the specification (0.36 dB for the J = 0 entry at 3,000 Hz/s^2), because the
jerks are drawn over the whole +-3,000 Hz/s^2 and the deflection takes the
best cell of a three-by-three neighbourhood, where the energy that the
outermost segments put one column over is still counted. A single large jerk
costs more, for example

```
jerk cn0 40 trial 8: rate -388.5 Hz/s jerk +2841.6 Hz/s^2; deflection twin 320.08 fixed 318.85, J = 0 fixed 306.25; winner (-500, +2000) error  -0.90 Hz, J = 0 winner (-500, 0) error  +2.12 Hz
```

which is 0.17 dB.

## Winner and Doppler error

| Profile | C/N0 | Winner's jerk -2,000 / 0 / +2,000 | Rate entry within 125 Hz/s of the true rate | Same winner as the twin | Doppler error rms / max, 15 entries | Doppler error rms / max, J = 0 |
|---|---|---|---|---|---|---|
| jerk | 30 dB-Hz | 27 / 15 / 18 | 42/60 | 41/60 | 5.28 / 14.72 Hz | 4.23 / 14.72 Hz |
| jerk | 35 dB-Hz | 22 / 15 / 23 | 46/60 | 37/60 | 5.09 / 11.21 Hz | 3.99 / 8.96 Hz |
| jerk | 40 dB-Hz | 25 / 14 / 21 | 50/60 | 48/60 | 4.72 / 8.91 Hz | 3.20 / 6.28 Hz |
| cutoff 0.1 s | 30 dB-Hz | 25 / 19 / 16 | 44/60 | 41/60 | 4.83 / 11.98 Hz | 4.45 / 11.98 Hz |
| cutoff 0.1 s | 35 dB-Hz | 26 / 13 / 21 | 43/60 | 45/60 | 4.32 / 8.09 Hz | 2.92 / 6.86 Hz |
| cutoff 0.1 s | 40 dB-Hz | 25 / 13 / 22 | 50/60 | 47/60 | 3.84 / 8.45 Hz | 2.39 / 4.95 Hz |
| cutoff 1 s | 30 dB-Hz | 19 / 15 / 26 | 40/60 | 45/60 | 4.81 / 12.12 Hz | 3.89 / 11.52 Hz |
| cutoff 1 s | 35 dB-Hz | 17 / 21 / 22 | 45/60 | 43/60 | 3.55 / 11.06 Hz | 1.93 / 5.51 Hz |
| cutoff 1 s | 40 dB-Hz | 19 / 16 / 25 | 49/60 | 46/60 | 3.25 / 6.67 Hz | 1.24 / 3.33 Hz |

The true rate is the rate at the reference epoch, with the part of the fall
that has happened by then. Every Doppler error is within 12.5 Hz except two
at 30 dB-Hz with the jerk profile (14.72 and 13.63 Hz with 15 entries, one of
them with the J = 0 table too).

The jerk entries win about two thirds of the trials in every profile, also
in the cutoff 1 s profile, where the jerk in the snapshot is at most
206 Hz/s^2 and the J = 0 entry is the right one. Their peaks are within the
noise of the best cell of each other, and the track offset moves the signal
by a different fraction of a cell in each entry. A wrong jerk entry then
reports the Doppler off by about `J/2 x mean_m (t_m - t_ref)^2`, with J the
difference of the jerks and the mean 3.3e-3 s^2:

```
cutoff 1 s cn0 40 trial 4: rate +287.3 Hz/s jerk    +0.9 Hz/s^2; deflection twin 307.31 fixed 304.29, J = 0 fixed 303.77; winner (+250, +2000) error  -3.12 Hz, J = 0 winner (+250, 0) error  -0.40 Hz
jerk cn0 40 trial 5: rate -239.9 Hz/s jerk +2804.7 Hz/s^2; deflection twin 287.26 fixed 284.67, J = 0 fixed 283.45; winner (-250, -2000) error  +8.89 Hz, J = 0 winner (-250, 0) error  +5.68 Hz
```

The specification states this for a = 0 (design review, finding J5). The
run shows it at every rate of the table and at 30 to 40 dB-Hz, and it
supports the default of the J = 0 entries. When the 15 entries are used, the
Doppler handed to the refine is that much less certain, which the refine
windows of +-125 Hz easily absorb.

## Checks

The run checks the fixed-point loss of the 15-entry table against 1 dB for
each profile and C/N0 (9 checks). We saw the check fail on a copy of
acqruns in the build folder with the former reset scaling (SCALE2
0x05090155, whose update values clip), run with 4 trials. It ended
`6 passed, 3 failed`:

```
jerk cn0 40: fixed-point loss 4.33 dB (twin 299.17, fixed 110.45, worst trial 4.76 dB) OVER 1 dB
```

## Not run

The signals carry no data bits, and C/N0 below 30 dB-Hz was not run. Each
entry searched only the window that holds the signal, so a wrong winner from
a far window of a full search is not in these figures (the detection record
covers that for the J = 0 table). The cutoff starts inside the snapshot in
every trial, and a cutoff over more of the snapshot (several events, or
staging right after a cutoff) was not run.
