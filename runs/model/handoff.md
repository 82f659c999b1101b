# Handoff over random Doppler, rate and jerk

We run the handoff procedure of the specification on the bit-exact model with
the registers' reset scaling (SCALE 0x02AA0124, SCALE2 0x0A080555) and check
the Doppler it hands off against 12.5 Hz. Since the jerk term, the procedure
captures four snapshots just before the handoff (T2 to T5), captures T5 a
second time 305 ms later (T5b) and a third time on a mismatch (T5c). It
takes a least-squares line or parabola through the kept frequencies on the
measured epochs, and it starts again from the refine pair when a refine
finds nothing, the jerk estimate exceeds 40 Hz/s^2 or the parabola leaves
too much residual. The make targets run that procedure
(`MODEL_HANDOFF_SNAPSHOTS=4`, `MODEL_HANDOFF_LAST_PAIR=1`), and its runs
come first in this record. The earlier drafts follow: four snapshots
without T5b, then three (T2 to T4). Release 1.0 handed off along a line
through two snapshots (T2 and T3), and its runs are kept in the last part.

There are two runs, as before. The windowed run (100 trials per C/N0)
searches only the windows about the signal at T0 and has no data bits. The
full-search run (40 trials per C/N0; the make target ran 20 before this
procedure) searches the whole span at T0, and every snapshot carries 50 bit/s
data. Both draw the T0 and T1 signals of release 1.0's runs, so the search
and the refine pair are the same trial by trial. Only the steps after T1
differ.

With T5b every steady and throttle handoff is within 12.5 Hz at 35 dB-Hz
and above, in both runs, and the windowed run is also within at 30 dB-Hz.
The misses that remain are at 30 dB-Hz with data bits (1 of 80 steady, 4 of
80 throttle) and at 27.5 dB-Hz (2 of 200 windowed, 4 of 76 from a full
search), and those checks fail and stay in.

## Four snapshots, T5 captured twice

With four snapshots the throttle change was met at 35 dB-Hz, but with data
bits 3 of 160 handoffs at 40 dB-Hz were 14 to 19 Hz off. In each of them f_5
alone was 11.5 to 14.5 Hz off, and the parabola carries f_5 into the
handoff with a gain of 1.17. A bit edge in mid-segment splits a segment's
coherent sum into two halves of opposite sign, which flattens the peak in
frequency and leaves the interpolation at the mercy of noise. Where the bit
edges fall within the 10 ms segments is fixed for a snapshot by the time its
capture starts, modulo 20 ms. So we capture T5 again 305 ms after it
starts: the edges then sit 5 ms further on, and at most one of the two
captures has them near mid-segment.

### Procedure as run

Steps up to the T5 refine are those of the four-snapshot draft below.

| Step | Epoch | Job |
|---|---|---|
| T5b refine | T5 + 0.305 s | rate a_01, about `p(T5b)`, +-125 Hz |
| T5c refine, on a mismatch | T5b + 0.303 s | rate a_01, about `p(T5c)`, +-125 Hz |
| handoff | 0.2 s after the last capture's epoch | least-squares line while `|J_e| < 3 g_J sigma_e`, else the parabola, over the kept points |

The prediction is `p(t) = f_5 + r_5 (t - T5) + J_4 (t - T5)^2 / 2`, with
J_4 the least-squares jerk of f_2 to f_5 and r_5 the slope from f_4 to f_5
moved to T5 by J_4. Its error is about 1.5 sigma, and the limit on
`|f_5b - p(T5b)|` is `4 sqrt(2) sigma_e`, with sigma_e from the mean best
of the two. Past it, T5c is refined, the three frequencies are taken back to
T5 along p, and the two that agree best are kept. In the model the bit
phase of T5b is that of T5 plus 5 code periods (plus 3 more for T5c), with
new data bits, so the bit edges move with the capture time as they would on
the sky. The fit has five points when T5b is kept. For epochs exactly 1 s
apart the line has a noise gain of 0.75 sigma and the parabola 1.03 sigma at
the handoff (3.505 s after T2), J_e has a gain of 0.81, and a jerk J biases
the line by 0.87 J.

### Runs

All on commit 7b85bee, built by make in the build folder, each with a
folder of its own as OUTDIR. The full-search runs took their T0 searches
from the cache of the four-snapshot runs below (`--reuse`).

| Run | Command | Time | Ended |
|---|---|---|---|
| P1 | `acqruns --threads 6 --cn0 40,35,30 --throttle-cn0 40,35,30 --cutoff-cn0 40 --snapshots 4 --last-pair handoff OUTDIR 100` | 1,964 s | `15 passed, 0 failed` |
| P2 | `acqruns --threads 5 --cn0 27.5 --throttle-cn0 none --cutoff-cn0 none --snapshots 4 --last-pair handoff OUTDIR 100` | 176 s | `1 passed, 2 failed` |
| P3 | `acqdetect --threads 9 handoff OUTDIR --trials 40 --cn0 40,35 --throttle-cn0 40,35 --cutoff-cn0 none --snapshots 4 --last-pair --reuse` | 85 s of chains | `90 passed, 0 failed` |
| P4 | `acqdetect --threads 9 handoff OUTDIR --trials 40 --cn0 30,27.5 --throttle-cn0 30 --cutoff-cn0 none --snapshots 4 --last-pair --reuse` | 76 s of chains | `83 passed, 5 failed` |

Handoffs within 12.5 Hz over both gaps, and the worst error, against the
four-snapshot draft (runs W1 to W4 and S1, S2 below):

| C/N0 | Profile | Windowed, T5b | Windowed, four | Full search, T5b | Full search, four |
|---|---|---|---|---|---|
| 40 dB-Hz | steady | 200/200, 3.59 Hz | 200/200, 4.24 Hz | 80/80, 6.42 Hz | 79/80, 15.82 Hz |
| 40 dB-Hz | throttle | 200/200, 4.00 Hz | 200/200, 4.28 Hz | 80/80, 6.25 Hz | 78/80, 19.30 Hz |
| 35 dB-Hz | steady | 200/200, 5.92 Hz | 200/200, 5.35 Hz | 80/80, 10.51 Hz | 80/80, 12.18 Hz |
| 35 dB-Hz | throttle | 200/200, 6.33 Hz | 200/200, 6.41 Hz | 80/80, 9.16 Hz | 80/80, 10.91 Hz |
| 30 dB-Hz | steady | 200/200, 7.44 Hz | 200/200, 8.94 Hz | 79/80, 12.81 Hz | 78/80, 14.62 Hz |
| 30 dB-Hz | throttle | 200/200, 10.78 Hz | 197/200, 13.24 Hz | 76/80, 14.48 Hz | 73/80, 30.42 Hz |
| 27.5 dB-Hz | steady | 198/200, 15.75 Hz | 191/200, 30.65 Hz | 72/76, 32.52 Hz | 68/76, 31.74 Hz |

The three chains of the four-snapshot draft that missed at 40 dB-Hz all
took T5c, and were handed off within 5 Hz:

```
cn0 40.0 trial 37 steady, T2 - T1 = 1.0 s: doppler -2347.4 rate -431.4 jerk +0.86
  round 0: f_1 -2.28 Hz best 13159; f_2 -1.45 Hz best 15119; f_3 -3.82 Hz best 11867; f_4 -2.71 Hz best 10509; f_5 +12.67 Hz best 8483; f_5b -0.69 Hz best 12523; f_5c -5.77 Hz best 9914; pair mismatch -19.7 Hz against 9.1; J_e +0.9 Hz/s^2 against 3.0, C/N0 estimate 40.4 dB-Hz, residual 1.7 Hz against 4.5
  handoff at 5.84 s along the line, error -4.44 Hz
```

With data bits T5c was taken in 10 of 160 chains at 40 dB-Hz and 5 of 160
at 35 dB-Hz, and in the windowed run (no data bits) in none of the 1,200 steady and
throttle chains.
Every throttle chain from 30 dB-Hz up took the parabola. Of the steady
chains 6 of 80 did at 40 dB-Hz with data bits and at most one of 80 or 200
elsewhere. The refine errors had 1.2 to 2.2 Hz rms without data bits
and 2.4 to 3.9 Hz with them at 40 and 35 dB-Hz, so sigma_e (1.57 and
2.8 Hz) underestimates the data-bit case at 40 dB-Hz. The mismatch has a
noise of about 1.8 times the refine error (the prediction's 1.5 and T5b's
own), so the T5b limit of 8.9 Hz there sits at 1.7 to 2.1 times it.

The misses at 30 and 27.5 dB-Hz with data bits are the parabola's and the
line's own noise on refine errors of 5.5 to 8.4 Hz rms, and at 27.5 dB-Hz
also refines run again over every rate (21 fallbacks) and nine restarts. One
chain at 27.5 dB-Hz took the parabola on a J_e just over its switch and was
32.5 Hz off.

The cutoff (P1, 40 dB-Hz, no data bits) starting between T1 and T4 was
handed off within 7 Hz in 1,198 of 1,200 chains (one 0.1 s cutoff in T1-T2
after the 10.8 s gap without a restart, 0.30 Hz off), and 2 chains gave up
after three restarts, both 1 s cutoffs in T1-T2 after the 10.8 s gap. A
0.1 s cutoff in T4-T5 was always caught. A 1 s cutoff starting in T4-T5 went unseen in 21 of
200 chains (up to 73 Hz off), a 0.1 s cutoff after T5 in 18 of 200 (up to
108 Hz off), and a 1 s cutoff after T5 in every chain (63 of 200 within,
up to 60 Hz off). The later handoff (0.505 s after T5 rather than 0.2 s)
lets a late cutoff go further, and the specification keeps T2 to the
handoff clear of planned events.

### Release run

`make release` on commit 282238d (runs/release/release-1.1.md) ran
`make model-handoff` (windowed, 100 trials, `16 passed, 2 failed`) and
`make model-handoff-search` (40 trials with its own T0 searches,
`173 passed, 5 failed`) from an empty build folder. Every count and worst
error of the tables above came out again, so the T0 cache of P3 and P4
changed nothing.

### Checks and not run

P1 and P3 passed every check. P2 failed steady at 27.5 dB-Hz on both gaps,
and P4 steady at 30 dB-Hz (10.8 s gap), throttle at 30 dB-Hz (1 s gap),
steady at 27.5 dB-Hz on both gaps and the detection check at 27.5 dB-Hz (38
of 40 detected at T0). The checks are those of the earlier drafts, which
were seen failing on a planted fault (below). The cutoff and the throttle
at 27.5 dB-Hz were not run with data bits. The top-level handoff test runs
this procedure through the RTL at 45 dB-Hz (run record "Handoff at the top
level").

## Four snapshots before the handoff (earlier draft)

With three snapshots a throttle change is missed at 35 dB-Hz, because J_e of
three points has a noise of `sqrt(6) sigma` and falls under the switch in
about one chain in ten, and because the parabola through three points
carries 1.40 sigma of noise into the handoff. We therefore added a fourth
snapshot, T5, about 1 s after T4, and fit the four frequencies by least
squares. The snapshot count is a parameter of the procedure
(`--snapshots 3|4` of both tools, `MODEL_HANDOFF_SNAPSHOTS` in make). The
make targets keep 3, the specification's procedure, whose random draws and
figures are those of the next part of this record. The four-snapshot runs
below need `MODEL_HANDOFF_SNAPSHOTS=4` or `--snapshots 4`. Four snapshots
are not in the specification: they meet the throttle change at 35 dB-Hz but
add misses at 40 dB-Hz with data bits (below), so the choice is left open.

One more variant was run on a scratch copy of commit 31465e4 outside the
repository: sigma_e held at 2.5 Hz or more (the refines' error with data
bits levels out there), run S1 again with 12 threads. It gave the same
counts (`87 passed, 3 failed`, 79/80 steady and 78/80 throttle at 40 dB-Hz),
because the misses come from f_5 errors of 11.5 to 14.5 Hz with data bits,
not from the switch.

### Procedure as run

Steps up to the T4 refine are unchanged. The slots alternate, so T5 uses
slot 1 again once the T3 refine is done.

| Step | Epoch | Job |
|---|---|---|
| T5 refine | T5 = T4 + 1.00 to 1.05 s | rate a_01, the value at T5 of the line through (T3, f_3) and (T4, f_4), +- 125 Hz |
| handoff | 0.2 s after T5's epoch | least-squares line while `|J_e| < 3 sigma_J`, else the least-squares parabola |

A T5 refine under the threshold is run again with the 13 rates about
`f_4 + r (T5 - T4)`, as for the other refines. T5 - T4 is drawn like
T4 - T3 in every round, from a random stream of its own, so that a chain
gets the same T2, T3 and T4 snapshots with three or four. The fits use the
epochs as drawn, with weights computed from them.

J_e is twice the quadratic coefficient of the least-squares parabola, and
sigma_J is the noise that J_e would have if every frequency had an error of
sigma_e. For epochs exactly 1 s apart `J_e = (f_2 - f_3 - f_4 + f_5) / 2`,
so sigma_J equals sigma_e (8.4 Hz/s^2 for the switch at 35 dB-Hz, against
20.6 Hz/s^2 with three snapshots). The C/N0 estimate behind sigma_e is taken
from the mean best of the four refines. At 0.2 s after T5 the line and the
parabola have these weights on f_2 to f_5 and this noise gain:

| Fit | Weights | Noise | Bias from a jerk J |
|---|---|---|---|
| line | -0.26, 0.08, 0.42, 0.76 | 0.91 sigma | 0.82 J |
| parabola | 0.15, -0.33, 0.01, 1.17 | 1.22 sigma | none |

A steady burn therefore costs the line 0.7 Hz, and a throttle change left
on the line would cost it 21 Hz. The throttle sits 6.2 sigma_J above the
switch at 35 dB-Hz and 2.2 sigma_J above it at 30 dB-Hz.

An event is taken, as before, when a refine of step 3 (now T2 to T5) finds
nothing or `|J_e|` exceeds 40 Hz/s^2. Four points can also show a bend, so
a chain restarts as well when the rms over the four points of the residual
from the parabola exceeds 3 sigma_e. A single frequency off by e gives a
residual rms of 0.34 e when it is f_3 or f_4, and only 0.11 e when it is
f_2 or f_5.

### Runs

Every four-snapshot run is on commit 31465e4, with the tools built by make
in the build folder (`BUILD=/var/cache/h10-build`) and a folder of its own
as OUTDIR. At most two runs shared the host at a time. The
full-search runs took their T0 searches from the cache of the extended
three-snapshot run (`--reuse`, the same 40 searches per C/N0 as in its
table), so they ran only the refines.

| Run | Command | Time | Ended |
|---|---|---|---|
| W1 | `acqruns --threads 6 --cn0 40,35 --throttle-cn0 40,35 --cutoff-cn0 none --snapshots 4 handoff OUTDIR 100` | 368 s | `10 passed, 0 failed` |
| W2 | `acqruns --threads 6 --cn0 30,27.5 --throttle-cn0 none --cutoff-cn0 none --snapshots 4 handoff OUTDIR 100` | 287 s | `4 passed, 2 failed` |
| W3 | `acqruns --threads 6 --cn0 none --throttle-cn0 none --cutoff-cn0 40 --snapshots 4 handoff OUTDIR 100` | 1,218 s | `1 passed, 0 failed` |
| W4 | `acqruns --threads 5 --cn0 none --throttle-cn0 30 --cutoff-cn0 none --snapshots 4 handoff OUTDIR 100` | 160 s | `2 passed, 1 failed` |
| S1 | `acqdetect --threads 6 handoff OUTDIR --trials 40 --cn0 40,35 --throttle-cn0 40,35 --cutoff-cn0 none --snapshots 4 --reuse` | 94 s | `87 passed, 3 failed` |
| S2 | `acqdetect --threads 6 handoff OUTDIR --trials 40 --cn0 30,27.5 --throttle-cn0 30 --cutoff-cn0 none --snapshots 4 --reuse` | 88 s | `81 passed, 7 failed` |
| S3 | `acqdetect --threads 6 handoff OUTDIR --trials 40 --cn0 40,35 --throttle-cn0 40,35 --cutoff-cn0 none --snapshots 3 --reuse` | 90 s | `88 passed, 2 failed` |
| S4 | `make model-handoff-search BUILD=/var/cache/h10-build MODEL_HANDOFF_THREADS=6` (20 trials, four snapshots, own T0 searches) | 948 s | `90 passed, 8 failed` |
| W5 | `acqruns --threads 6 --cn0 35 --throttle-cn0 35 --cutoff-cn0 none --snapshots 3 handoff OUTDIR 100` | 173 s | `3 passed, 2 failed` |

S3 and W5 repeat the three-snapshot procedure on the same commit. S3 gave
the 40-trial figures of the three-snapshot table at 40 and 35 dB-Hz to the
hundredth (handoffs within, worst error, parabola and restart counts), and
W5 the windowed figures at 35 dB-Hz, so the parameter leaves that procedure
as it was.

### Against three snapshots

Handoffs within 12.5 Hz over both gaps, and the worst error. The
three-snapshot figures are those of its tables below, from commit ef02d3e
(the windowed run of `make model-handoff` and the extended 40-trial full
search), and at 40 and 35 dB-Hz also from S3.

| C/N0 | Profile | Windowed, three | Windowed, four | Run | Full search, three | Full search, four | Run |
|---|---|---|---|---|---|---|---|
| 40 dB-Hz | steady | 200/200, 3.78 Hz | 200/200, 4.24 Hz | W1 | 80/80, 9.71 Hz | 79/80, 15.82 Hz | S1 |
| 40 dB-Hz | throttle | 200/200, 4.28 Hz | 200/200, 4.28 Hz | W1 | 79/80, 13.60 Hz | 78/80, 19.30 Hz | S1 |
| 35 dB-Hz | steady | 200/200, 8.43 Hz | 200/200, 5.35 Hz | W1 | 80/80, 8.83 Hz | 80/80, 12.18 Hz | S1 |
| 35 dB-Hz | throttle | 198/200, 17.75 Hz | 200/200, 6.41 Hz | W1 | 78/80, 21.24 Hz | 80/80, 10.91 Hz | S1 |
| 30 dB-Hz | steady | 200/200, 10.83 Hz | 200/200, 8.94 Hz | W2 | 78/80, 17.60 Hz | 78/80, 14.62 Hz | S2 |
| 30 dB-Hz | throttle | 150/200, 19.01 Hz | 197/200, 13.24 Hz | W4 | 52/80, 30.35 Hz | 73/80, 30.42 Hz | S2 |
| 27.5 dB-Hz | steady | 191/200, 22.63 Hz | 191/200, 30.65 Hz | W2 | 65/76, 22.09 Hz | 68/76, 31.74 Hz | S2 |

Without data bits the fourth snapshot does what it was meant to do. Every
throttle chain at 35 and 40 dB-Hz took the parabola, J_e had an error of 2.0
to 2.3 Hz/s^2 rms at 35 dB-Hz (4.3 to 5.4 Hz/s^2 with three), and the
throttle's rms handoff error at 35 dB-Hz fell from 3.5 and 4.2 Hz to 2.2 and
2.5 Hz. No steady chain took the parabola at 40 dB-Hz and one of 200 did at
35 dB-Hz. At 30 dB-Hz the steady rms fell from 3.8 and 3.9 Hz to 3.7 and 3.6
Hz. At 27.5 dB-Hz the count stayed at 191/200. Every refine of the nine
misses was on the signal, and in most of them one frequency (usually f_5,
which the line weighs by 0.76) was 15 to 25 Hz off. One of them took the
parabola, because f_5 was 24 Hz off and put J_e just over the switch (18.3
against 18.0 Hz/s^2), and was handed off 30.65 Hz off.

With data bits the throttle at 30 dB-Hz now takes the parabola in 78 of 80
chains (6 of 80 with three), which lifts it from 52/80 to 73/80. The
misses there are the parabola's own noise (1.22 times about 6 Hz).

No chain of W1 or S1 restarted. In W2 three chains at 27.5 dB-Hz and in S2
nine chains restarted after a refine under the threshold, and one throttle
chain of S2 on `|J_e|` over 40 Hz/s^2. The residual rule restarted no chain
outside the cutoff run.

The make target S4 searched its own T0 snapshots and found the same f_0
errors as the cache. Against the 20-trial run of the make target with three
snapshots (commit ef02d3e), handoffs within 12.5 Hz over both gaps and the
worst error:

| C/N0 | Steady, three | Steady, four | Throttle, three | Throttle, four |
|---|---|---|---|---|
| 40 dB-Hz | 40/40, 9.71 Hz | 40/40, 6.20 Hz | 39/40, 13.60 Hz | 39/40, 14.45 Hz |
| 35 dB-Hz | 40/40, 7.46 Hz | 40/40, 12.18 Hz | 40/40, 11.50 Hz | 40/40, 10.91 Hz |
| 30 dB-Hz | 39/40, 16.28 Hz | 38/40, 14.62 Hz | 23/40, 30.35 Hz | 38/40, 30.42 Hz |
| 27.5 dB-Hz | 36/38, 18.98 Hz | 35/38, 15.45 Hz | not run | not run |

### Data bits at 40 dB-Hz

With data bits the full search now misses three handoffs at 40 dB-Hz
against one, so the steady check at 40 dB-Hz (1 s gap) fails where it
passed with three snapshots. Each of the three has f_5 11.5 to 14.5 Hz off,
in two of them with a best well below that of the other refines, as a bit
edge inside a segment can give:

```
cn0 40.0 trial 11 throttle -25.8 Hz/s^2 from 1.5 s, T2 - T1 = 1.0 s: doppler 43189.7 rate 975.4 jerk -0.86
  round 0: f_1 -1.16 Hz best 12496; f_2 -3.74 Hz best 10845; f_3 +1.38 Hz best 12420; f_4 -1.41 Hz best 11581; f_5 -11.49 Hz best 8116; J_e -34.2 Hz/s^2 against 4.7, C/N0 estimate 39.9 dB-Hz, residual 0.1 Hz against 4.8
  handoff at 5.22 s along the parabola, error -14.45 Hz OVER 12.5 Hz
cn0 40.0 trial 37 steady, T2 - T1 = 1.0 s: doppler -2347.4 rate -431.4 jerk +0.86
  round 0: f_1 -2.28 Hz best 13159; f_2 -1.45 Hz best 15119; f_3 -3.82 Hz best 11867; f_4 -2.71 Hz best 10509; f_5 +12.67 Hz best 8483; J_e +9.6 Hz/s^2 against 4.5, C/N0 estimate 40.2 dB-Hz, residual 1.2 Hz against 4.6
  handoff at 5.23 s along the parabola, error +15.82 Hz OVER 12.5 Hz
```

The parabola weighs f_5 by 1.17, and the residual hardly sees an error in
f_5 (0.11 e, and 0.1 and 1.2 Hz in these two chains against limits of 4.8
and 4.6 Hz). The steady chain took the parabola because its switch is now
4.5 Hz/s^2, and an error of 12.7 Hz in f_5 alone moves J_e by 6.3 Hz/s^2.
With data bits the refines have 2.3 to 3.1 Hz rms at 40 dB-Hz against a
sigma_e of 1.57 Hz, so the switch sits at about 2 sigma of the real J_e
noise there, and 3 of 80 steady chains took the parabola. A sigma_e with a
floor for data bits (about 2.5 Hz) would put the steady chains back on the
line, and a refine whose best falls well under that of the others could be
taken again. Neither was run.

### Cutoff

W3, 40 dB-Hz, 100 chains per row. As before, a chain counts as caught when
it restarted at least once, and the residual column counts the chains whose
first restart came from the residual rule.

| Cutoff | Starts between | T2 - T1 | Caught | Caught, within 12.5 Hz | Caught by the residual | Not caught, within 12.5 Hz | Not caught, worst |
|---|---|---|---|---|---|---|---|
| 0.1 s | T1 and T2 | 1 s | 100 | 100 | 0 | | |
| 0.1 s | T1 and T2 | 10.8 s | 99 | 99 | 44 | 1 of 1 | 0.16 Hz |
| 0.1 s | T2 and T3 | 1 s | 100 | 100 | 28 | | |
| 0.1 s | T2 and T3 | 10.8 s | 100 | 100 | 28 | | |
| 0.1 s | T3 and T4 | 1 s | 100 | 100 | 0 | | |
| 0.1 s | T3 and T4 | 10.8 s | 100 | 100 | 0 | | |
| 0.1 s | T4 and T5 | 1 s | 79 | 79 | 25 | 0 of 21 | 41.01 Hz |
| 0.1 s | T4 and T5 | 10.8 s | 74 | 74 | 21 | 0 of 26 | 40.69 Hz |
| 0.1 s | T5 and the handoff | 1 s | 0 | | | 59 of 100 | 30.21 Hz |
| 0.1 s | T5 and the handoff | 10.8 s | 0 | | | 57 of 100 | 30.64 Hz |
| 1 s | T1 and T2 | 1 s | 100 | 100 | 50 | | |
| 1 s | T1 and T2 | 10.8 s | 100 | 98, 2 gave up | 49 | | |
| 1 s | T2 and T3 | 1 s | 100 | 100 | 0 | | |
| 1 s | T2 and T3 | 10.8 s | 100 | 100 | 0 | | |
| 1 s | T3 and T4 | 1 s | 100 | 100 | 0 | | |
| 1 s | T3 and T4 | 10.8 s | 100 | 100 | 0 | | |
| 1 s | T4 and T5 | 1 s | 36 | 36 | 26 | 21 of 64 | 25.26 Hz |
| 1 s | T4 and T5 | 10.8 s | 48 | 48 | 27 | 22 of 52 | 22.47 Hz |
| 1 s | T5 and the handoff | 1 s | 0 | | | 100 of 100 | 5.08 Hz |
| 1 s | T5 and the handoff | 10.8 s | 0 | | | 100 of 100 | 5.41 Hz |

A cutoff between T3 and T4, which three snapshots missed in 30 to 62 of 100
chains and handed off up to 43 Hz off, is now caught in every chain and
handed off within 5.3 Hz. The blind spot has moved by one snapshot, and it
is about as large between T4 and T5 as it was between T3 and T4. A cutoff
after T5 behaves as one after T4 did. The residual rule gave the first restart
in about half of the caught chains between T4 and T5, and in up to half of
those between T1 and T3. We did not run four snapshots without the rule, so
how many of these J_e would have caught alone is not known. The two chains that gave up (trials 34 and 97,
1 s cutoff early in the 10.8 s gap) lost the signal at T2, whose snapshot
and windows are those of three snapshots, and trial 97 is the 2 kHz
sidelobe case shown below. Every other caught chain was handed off within
5.3 Hz.

### Checks

The checks are those of the three-snapshot runs. W1 passed every one. The
failed checks of the other runs:

| Run | Failed checks |
|---|---|
| W2 | steady at 27.5 dB-Hz (both gaps) |
| W4 | throttle at 30 dB-Hz (10.8 s gap) |
| S1 | steady at 40 dB-Hz (1 s gap), throttle at 40 dB-Hz (both gaps) |
| S2 | steady at 30 dB-Hz (both gaps), throttle at 30 dB-Hz (both gaps), steady at 27.5 dB-Hz (both gaps), detection at 27.5 dB-Hz |
| S4 | throttle at 40 dB-Hz (1 s gap), steady and throttle at 30 dB-Hz (both gaps each), steady at 27.5 dB-Hz (both gaps), detection at 27.5 dB-Hz |

We planted one fault in a copy of acqruns built in the build folder. With
the four epochs taken as T2, T2 + 1 s, T2 + 2 s and T2 + 3 s in the fits,
10 windowed trials at 40 dB-Hz (steady and throttle) reached handoff
errors of 120 Hz, four chains gave up after three restarts, and the run
ended `1 passed, 4 failed`.

### Not run

`make model-handoff` was not run as such (its parts ran as W1 to W4), and
no run started from an empty build folder. The full search with 40 trials
of its own T0 searches, the throttle at 27.5 dB-Hz and the cutoff with data
bits were not run. The top-level handoff test still runs release 1.0's
two pairs through the RTL. The specification's Handoff section still
describes three snapshots.

## Three snapshots before the handoff

### Procedure as run

| Step | Epoch | Job |
|---|---|---|
| full search | T0 | windowed run: 13 rates (-1,500 to +1,500 Hz/s), 3 windows per rate about the true Doppler; full-search run: all 5,103 passes |
| refine pair | T1 = T0 + 1 s | rates a_0 - 250, a_0, a_0 + 250 (within +-1,500), each with windows covering f_0 + r x 1 s +- 125 Hz |
| T2 refine | T2 = T1 + 1 s or 10.8 s | rate a_01, windows covering f_1 + a_01 (T2 - T1) +- 250 Hz (1 s) or +- 1,168 Hz (10.8 s) |
| T3 refine | T3 = T2 + 1 s | rate a_01, f_2 + a_01 (T3 - T2) +- 125 Hz |
| T4 refine | T4 = T3 + 1.00 to 1.05 s | rate a_01, the value at T4 of the line through (T2, f_2) and (T3, f_3), +- 125 Hz |
| handoff | 0.2 s after T4's epoch | least-squares line while `|J_e| < 3 sqrt(6) sigma_e`, else the parabola |

T4 - T3 is drawn uniformly from 1.00 to 1.05 s in every round, and J_e, the
line and the parabola use the epochs as drawn. A refine whose rank 0 is under
the detection threshold (610) is run again on the same snapshot with the 13
rates of the full search, each about its own extrapolation from the previous
frequency (f_0 for the pair, f_1 for T2, f_2 for T3 and f_3 for T4). The half
span of that run is the larger of the refine's own and 125 Hz/s times the
gap, so that the windows of neighbouring rates meet (+-1,350 Hz after the
10.8 s gap).

An event is a step-3 refine that finds nothing even over every rate, or
`|J_e|` over 40 Hz/s^2. The specification leaves some of the restart open,
and we took the following:

* f_0 is the last frequency whose refine reached the threshold, at its
  epoch, and a_0 is the rate of the entry that found it.
* The new T1 is 1 s after the last snapshot taken. Its refine pair uses half
  spans of 125 Hz/s times T1 - T0, so the three rates' windows meet when the
  last frequency found is older than 1 s.
* After a restart T2 - T1 is 1 s. A chain that needs a fourth restart gives
  up and counts as a handoff over 12.5 Hz.
* A rate made from a wrong frequency is held within +-1,700 Hz/s, under the
  walk bound of the window, because `make_rate_entry` refuses larger ones.

The procedure is in `model/tools/handoff.h`, shared by `acqruns handoff` and
`acqdetect handoff`. The truth (Doppler, code delay and the profile's terms)
is used only to score the steps.

### C/N0 estimate and sigma_e

Firmware sees the C/N0 only through the rank-0 best of its refines. We
measured the mean best of a refine job against C/N0 with `acqruns cn0cal`:
refines like those at T3 and T4 (one rate within 10 Hz/s of the true one,
+-125 Hz about a prediction within 60 Hz) on signals with data bits, 120 per
C/N0. A fit over 30 to 45 dB-Hz, weighted for relative error, gives

```
best = 198 + 1.085 x 10^(C/N0 / 10)
```

so the estimate is `10 log10((b - 198) / 1.085)` with b the mean best of the
T2, T3 and T4 refines. It maps to `sigma_e = 2.8 Hz x 10^((35 - C/N0) / 20)`,
and the switch is at `3 sqrt(6) sigma_e` (11.6 Hz/s^2 at 40 dB-Hz,
20.6 Hz/s^2 at 35 dB-Hz and 36.6 Hz/s^2 at 30 dB-Hz).

```
/var/cache/h9-build/model/acqruns --threads 3 cn0cal /var/cache/h9-build/model/runs
```

| C/N0 | Mean best | Estimate from the mean | Estimate from one refine, rms | From three refines, rms | Doppler error rms | sigma_e |
|---|---|---|---|---|---|---|
| 27.5 dB-Hz | 827.6 | +0.14 dB | 1.08 dB | 0.63 dB | 8.72 Hz | 6.64 Hz |
| 30 dB-Hz | 1,285.3 | +0.01 dB | 0.71 dB | 0.46 dB | 5.90 Hz | 4.98 Hz |
| 32.5 dB-Hz | 2,113.6 | -0.03 dB | 0.68 dB | 0.32 dB | 4.34 Hz | 3.73 Hz |
| 35 dB-Hz | 3,643.8 | +0.02 dB | 0.67 dB | 0.40 dB | 3.70 Hz | 2.80 Hz |
| 37.5 dB-Hz | 6,342.8 | +0.03 dB | 0.69 dB | 0.34 dB | 2.63 Hz | 2.10 Hz |
| 40 dB-Hz | 10,842.8 | -0.08 dB | 0.62 dB | 0.37 dB | 2.51 Hz | 1.57 Hz |
| 45 dB-Hz | 34,884.9 | +0.05 dB | 0.67 dB | 0.35 dB | 2.06 Hz | 0.89 Hz |

The run took 69 s on three threads of commit ef02d3e and ended
`6 passed, 0 failed`. It checks that the estimate from the mean best is
within 0.5 dB from 30 to 45 dB-Hz. With our first guess of the constants
(405 and 0.960) the check failed at 45 dB-Hz (+0.54 dB, `5 passed,
1 failed`).

We kept the specification's sigma_e rule rather than a table from the
Doppler errors above. With data bits those errors are larger than the rule
at every C/N0 and level out near 2 Hz, because a bit edge inside a segment
distorts the fine-Doppler peak. A sigma_e from them would put the switch at
27 Hz/s^2 at 35 dB-Hz, above a throttle change, and send most throttles
along the line. Without data bits the windowed run's refines have 1.2, 2.1,
4.0 and 5.5 Hz rms at 40, 35, 30 and 27.5 dB-Hz, close to the rule, and there
the estimate reads about 0.8 dB high, since the calibration has data bits.

### Profiles

| Profile | Signal after T1 | C/N0 run |
|---|---|---|
| steady | jerk +0.86 or -0.86 Hz/s^2 throughout, as in release 1.0 | 40, 35, 30, 27.5 dB-Hz |
| throttle | an extra jerk of +25.8 or -25.8 Hz/s^2 from T2 - 0.5 s on | 40, 35, 30 dB-Hz |
| cutoff | the rate falls by 206 Hz/s (4 g) over 0.1 s or 1 s, starting at a time drawn uniformly in T1 + 0.1 s to T2, T2 to T3, T3 to T4 or T4 to the handoff | 40 dB-Hz, windowed run |

A trial makes one T0 search and one refine pair, and then one chain per
profile and gap, each with its own snapshots after T1. The steady and
throttle chains of a trial therefore share f_0 and f_1. A cutoff between T1
and T2 starts after T1's snapshot ends, because that snapshot is shared.

### Windows about the true Doppler, no data bits

```
make model-handoff BUILD=/var/cache/h9-build MODEL_HANDOFF_THREADS=3
```

which runs `acqruns --threads 3 --cn0 40,35,30,27.5 --throttle-cn0 40,35,30
--cutoff-cn0 40 handoff OUTDIR 100`. It ran on commit ef02d3e in 3,279 s
beside the full-search run and ended `12 passed, 6 failed`. Every trial is
detected at T0, and no refine pair was run again.

| C/N0 | Profile | T2 - T1 | Within 12.5 Hz | Max / 95 % / rms | Parabola | Restarted | J_e error rms | Refine error rms | C/N0 estimate |
|---|---|---|---|---|---|---|---|---|---|
| 40 dB-Hz | steady | 1 s | 100/100 | 3.39 / 2.21 / 1.16 Hz | 0 | 0 | 2.96 Hz/s^2 | 1.22 Hz | 40.8 dB-Hz |
| 40 dB-Hz | steady | 10.8 s | 100/100 | 3.78 / 2.54 / 1.33 Hz | 0 | 0 | 2.84 Hz/s^2 | 1.19 Hz | 40.8 dB-Hz |
| 40 dB-Hz | throttle | 1 s | 100/100 | 4.28 / 3.67 / 1.93 Hz | 100 | 0 | 2.64 Hz/s^2 | 1.25 Hz | 40.8 dB-Hz |
| 40 dB-Hz | throttle | 10.8 s | 100/100 | 4.20 / 3.13 / 1.57 Hz | 100 | 0 | 3.18 Hz/s^2 | 1.36 Hz | 40.8 dB-Hz |
| 35 dB-Hz | steady | 1 s | 100/100 | 5.45 / 4.36 / 2.14 Hz | 0 | 0 | 4.60 Hz/s^2 | 1.97 Hz | 35.8 dB-Hz |
| 35 dB-Hz | steady | 10.8 s | 100/100 | 8.43 / 4.13 / 2.33 Hz | 0 | 0 | 5.38 Hz/s^2 | 2.18 Hz | 35.8 dB-Hz |
| 35 dB-Hz | throttle | 1 s | 99/100 | 13.36 / 7.82 / 3.51 Hz | 94 | 0 | 4.31 Hz/s^2 | 2.04 Hz | 35.8 dB-Hz |
| 35 dB-Hz | throttle | 10.8 s | 99/100 | 17.75 / 9.61 / 4.15 Hz | 89 | 0 | 5.20 Hz/s^2 | 2.31 Hz | 35.8 dB-Hz |
| 30 dB-Hz | steady | 1 s | 100/100 | 10.83 / 7.54 / 3.79 Hz | 0 | 0 | 9.72 Hz/s^2 | 3.97 Hz | 30.8 dB-Hz |
| 30 dB-Hz | steady | 10.8 s | 100/100 | 9.14 / 8.03 / 3.92 Hz | 0 | 0 | 10.84 Hz/s^2 | 4.11 Hz | 30.8 dB-Hz |
| 30 dB-Hz | throttle | 1 s | 71/100 | 19.01 / 16.94 / 10.83 Hz | 10 | 2 | 7.82 Hz/s^2 | 3.81 Hz | 30.8 dB-Hz |
| 30 dB-Hz | throttle | 10.8 s | 79/100 | 18.86 / 16.16 / 9.70 Hz | 10 | 5 | 7.28 Hz/s^2 | 3.73 Hz | 30.7 dB-Hz |
| 27.5 dB-Hz | steady | 1 s | 98/100 | 16.26 / 10.36 / 5.48 Hz | 0 | 1 | 14.07 Hz/s^2 | 5.43 Hz | 28.3 dB-Hz |
| 27.5 dB-Hz | steady | 10.8 s | 93/100 | 22.63 / 13.18 / 6.07 Hz | 0 | 1 | 12.26 Hz/s^2 | 5.50 Hz | 28.3 dB-Hz |

The J_e error is taken against the same divided difference of the true
frequency, and the refine error is that of f_2, f_3 and f_4. The J_e noise
is close to the `sqrt(6) sigma` of the specification (for example 4.6 to
5.4 Hz/s^2 at 35 dB-Hz against 4.8 to 5.3 Hz/s^2 from the refine errors).
With the steady burn no handoff took the parabola, and the two restarts at
27.5 dB-Hz came from a T2 or T3 refine under the threshold. Both were
handed off within 1.1 Hz after the restart.

### Full search at T0, with data bits

```
make model-handoff-search BUILD=/var/cache/h9-build MODEL_HANDOFF_THREADS=4
```

which runs `acqdetect --threads 4 handoff OUTDIR --trials 20 --cn0
40,35,30,27.5 --throttle-cn0 40,35,30 --cutoff-cn0 none`. It ran on commit
ef02d3e in 1,591 s and ended `91 passed, 7 failed`. Because a full search
took only about 16 s on four threads, we extended the run to 40 trials with
the first 20 T0 searches taken from its cache:

```
/var/cache/h9-build/model/acqdetect --threads 4 handoff /var/cache/h9-build/model/runs-40 --trials 40 --cn0 40,35,30,27.5 --throttle-cn0 40,35,30 --cutoff-cn0 none --reuse
```

Its first 20 trials gave the same handoffs as the make target. It took
1,476 s and ended `169 passed, 9 failed`. The table gives both.

| C/N0 | Profile | T2 - T1 | Within 12.5 Hz, 20 trials | Max | Within, 40 trials | Max | Parabola, 40 trials | Restarted, 40 trials |
|---|---|---|---|---|---|---|---|---|
| 40 dB-Hz | steady | 1 s | 20/20 | 9.12 Hz | 40/40 | 9.12 Hz | 2 | 0 |
| 40 dB-Hz | steady | 10.8 s | 20/20 | 9.71 Hz | 40/40 | 9.71 Hz | 4 | 0 |
| 40 dB-Hz | throttle | 1 s | 19/20 | 13.60 Hz | 39/40 | 13.60 Hz | 40 | 0 |
| 40 dB-Hz | throttle | 10.8 s | 20/20 | 7.49 Hz | 40/40 | 7.49 Hz | 40 | 0 |
| 35 dB-Hz | steady | 1 s | 20/20 | 6.65 Hz | 40/40 | 8.34 Hz | 1 | 0 |
| 35 dB-Hz | steady | 10.8 s | 20/20 | 7.46 Hz | 40/40 | 8.83 Hz | 0 | 0 |
| 35 dB-Hz | throttle | 1 s | 20/20 | 10.90 Hz | 38/40 | 21.24 Hz | 30 | 1 |
| 35 dB-Hz | throttle | 10.8 s | 20/20 | 11.50 Hz | 40/40 | 12.13 Hz | 29 | 0 |
| 30 dB-Hz | steady | 1 s | 19/20 | 16.28 Hz | 39/40 | 16.28 Hz | 0 | 0 |
| 30 dB-Hz | steady | 10.8 s | 20/20 | 11.66 Hz | 39/40 | 17.60 Hz | 0 | 0 |
| 30 dB-Hz | throttle | 1 s | 12/20 | 22.72 Hz | 26/40 | 22.72 Hz | 2 | 12 |
| 30 dB-Hz | throttle | 10.8 s | 11/20 | 30.35 Hz | 26/40 | 30.35 Hz | 4 | 7 |
| 27.5 dB-Hz | steady | 1 s | 18/19 | 18.98 Hz | 31/38 | 22.09 Hz | 0 | 3 |
| 27.5 dB-Hz | steady | 10.8 s | 18/19 | 15.72 Hz | 34/38 | 15.72 Hz | 0 | 7 |

Every trial was detected at T0 except trial 3 at 27.5 dB-Hz (rank 0 at 537,
as in release 1.0) and, in the extended run, trial 25 (597). The refine pair
was run again with every rate in one trial at 27.5 dB-Hz of the first 20,
and in two of the 40. With data bits the refines' Doppler error is about
2.5 Hz rms at 40 dB-Hz, 3.5 Hz at 35 dB-Hz, 5.6 Hz at 30 dB-Hz and 7 Hz at
27.5 dB-Hz, against a sigma_e of 1.6, 2.8, 5.0 and 6.6 Hz. The C/N0 estimate
is within 0.2 dB of the truth on average. At 40 dB-Hz the switch therefore
takes the parabola in 6 of 80 steady handoffs, and the worst steady handoff
grew from release 1.0's 6.93 Hz to 9.71 Hz.

### Against release 1.0

Handoffs within 12.5 Hz, both gaps, and the worst. Release 1.0's figures are
those of the specification's table, from its release run.

| C/N0 | Windowed, release 1.0 | Windowed, steady | Windowed, throttle | Full search, release 1.0 | Full search, steady | Full search, throttle |
|---|---|---|---|---|---|---|
| 40 dB-Hz | 200/200, 4.74 Hz | 200/200, 3.78 Hz | 200/200, 4.28 Hz | 40/40, 6.93 Hz | 40/40, 9.71 Hz | 39/40, 13.60 Hz |
| 35 dB-Hz | 200/200, 9.46 Hz | 200/200, 8.43 Hz | 198/200, 17.75 Hz | 40/40, 8.60 Hz | 40/40, 7.46 Hz | 40/40, 11.50 Hz |
| 30 dB-Hz | 194/200, 17.52 Hz | 200/200, 10.83 Hz | 150/200, 19.01 Hz | 38/40, 12.53 Hz | 39/40, 16.28 Hz | 23/40, 30.35 Hz |
| 27.5 dB-Hz | 185/200, 19.54 Hz | 191/200, 22.63 Hz | not run | 29/38, 28.60 Hz | 36/38, 18.98 Hz | not run |

The specification expected 0.99 and 0.97 of the handoffs within at 30 and
27.5 dB-Hz with the third snapshot. The windowed run gives 1.00 (0.98 to
1.00, 95 % Wilson) and 0.955 (0.92 to 0.98). The extended full search gives
78/80 at 30 dB-Hz and 65/76 at 27.5 dB-Hz, where release 1.0 had no
extended run to compare with. Every steady handoff over 12.5 Hz took the
line and found the signal at every step, for example

```
cn0 27.5 trial 10 steady, T2 - T1 = 10.8 s: doppler 44620.3 rate 254.3 jerk +0.86
  round 0: f_1 -3.80 Hz best 761; f_2 -7.26 Hz best 722; f_3 -6.96 Hz best 1037; f_4 -23.38 Hz best 784; J_e -14.9 Hz/s^2 against 47.3, C/N0 estimate 27.8 dB-Hz
  handoff at 14.04 s along the line, error -22.63 Hz OVER 12.5 Hz
```

so what is left is the interpolation noise of single frequencies, as before.

### Throttle change

The specification takes a throttle change by the parabola at 35 dB-Hz and
above, because the switch (20.6 Hz/s^2 at 35 dB-Hz) is under the 26 Hz/s^2
of the change. J_e has a noise of `sqrt(6) sigma` about the true 26.7 Hz/s^2,
though, 5 Hz/s^2 without data bits and 7 Hz/s^2 with them at 35 dB-Hz. It
falls under the switch in 17 of 200 windowed throttle handoffs and in 21 of
80 with data bits. The line is then about `0.39 J`, or 10 Hz, off before
its noise:

```
cn0 35.0 trial 54 throttle +25.8 Hz/s^2 from 11.3 s, T2 - T1 = 10.8 s: doppler -6525.4 rate -447.4 jerk +0.86
  round 0: f_1 +3.50 Hz best 4823; f_2 +3.24 Hz best 3705; f_3 +3.33 Hz best 4064; f_4 -7.95 Hz best 3882; J_e +16.1 Hz/s^2 against 19.9, C/N0 estimate 35.3 dB-Hz
  handoff at 14.05 s along the line, error -17.75 Hz OVER 12.5 Hz
```

The one miss at 40 dB-Hz took the parabola. Its f_4 was 10.15 Hz off, which
the data bits allow there, and the parabola carries f_4 into the handoff
with a gain of 1.32:

```
cn0 40.0 trial 10 throttle -25.8 Hz/s^2 from 1.5 s, T2 - T1 = 1.0 s: doppler 38363.8 rate 1280.1 jerk -0.86
  round 0: f_1 +0.87 Hz best 11513; f_2 +5.52 Hz best 10786; f_3 +0.90 Hz best 11964; f_4 +10.15 Hz best 9767; J_e -13.2 Hz/s^2 against 11.7, C/N0 estimate 39.9 dB-Hz
  handoff at 4.23 s along the parabola, error +13.60 Hz OVER 12.5 Hz
```

Below 35 dB-Hz the specification states the throttle change as not covered.
At 30 dB-Hz the switch is at 36.6 Hz/s^2, so almost every throttle goes
along the line. J_e over 40 Hz/s^2 restarted 7 of the 200 windowed chains
and 19 of the 80 with data bits, after which the throttle is still on.

### Cutoff

Windowed run, 40 dB-Hz, 100 chains per row. A chain is counted as caught
when it restarted at least once.

| Cutoff | Starts between | T2 - T1 | Caught | Caught, within 12.5 Hz | Not caught, within 12.5 Hz | Not caught, worst |
|---|---|---|---|---|---|---|
| 0.1 s | T1 and T2 | 1 s | 100 | 100 | | |
| 0.1 s | T1 and T2 | 10.8 s | 99 | 97 | 1 of 1 | 0.08 Hz |
| 0.1 s | T2 and T3 | 1 s | 100 | 100 | | |
| 0.1 s | T2 and T3 | 10.8 s | 100 | 100 | | |
| 0.1 s | T3 and T4 | 1 s | 70 | 70 | 0 of 30 | 41.86 Hz |
| 0.1 s | T3 and T4 | 10.8 s | 79 | 79 | 0 of 21 | 42.59 Hz |
| 0.1 s | T4 and the handoff | 1 s | 0 | | 60 of 100 | 30.22 Hz |
| 0.1 s | T4 and the handoff | 10.8 s | 0 | | 57 of 100 | 31.70 Hz |
| 1 s | T1 and T2 | 1 s | 100 | 100 | | |
| 1 s | T1 and T2 | 10.8 s | 100 | 98, 2 gave up | | |
| 1 s | T2 and T3 | 1 s | 100 | 100 | | |
| 1 s | T2 and T3 | 10.8 s | 100 | 100 | | |
| 1 s | T3 and T4 | 1 s | 41 | 41 | 21 of 59 | 23.17 Hz |
| 1 s | T3 and T4 | 10.8 s | 38 | 38 | 20 of 62 | 22.66 Hz |
| 1 s | T4 and the handoff | 1 s | 0 | | 100 of 100 | 5.91 Hz |
| 1 s | T4 and the handoff | 10.8 s | 0 | | 100 of 100 | 5.37 Hz |

A caught cutoff was handed off within 5.4 Hz in every chain but four. A
cutoff between T1 and T3 leaves the next refine about 206 Hz/s times the
elapsed time from its centre. That refine either finds nothing or finds a
peak off the signal, and then J_e exceeds 40 Hz/s^2. A cutoff late between
T3 and T4 leaves J_e inside the throttle range and the handoff about
`206 Hz/s x 0.2 s` off, which is the blind spot that the specification
states. The 0.1 s cutoff starting after T4 is handed off within 12.5 Hz when
it starts less than about 0.1 s before the handoff, and the 1 s cutoff has
barely begun by then.

The four caught chains that went wrong all had the cutoff early in the
10.8 s gap. The signal at T2 then lies up to 2 kHz from the T2 centre,
outside the +-1,168 Hz windows, and the T2 refine accepted a peak exactly
2 kHz from the signal, a sidelobe at a multiple of the 1 kHz code rate with
a best (616 to 753) just over the threshold. The restart then began from
that wrong frequency:

```
cn0 40.0 trial 97 cutoff 1.0 s in T1-T2 at 2.99 s, T2 - T1 = 10.8 s: doppler -20247.5 rate -1310.2 jerk +0.86
  round 0: f_1 +1.61 Hz best 12595; f_2 +1997.61 Hz best 616 MISS; f_3 +2022.35 Hz best 585 fallback MISS; EVENT f_3 not found
  round 1: f_1 +1997.99 Hz best 629 MISS; f_2 +4344.64 Hz best 483 fallback MISS; EVENT f_2 not found
  ...
  NO HANDOFF after 3 restarts
```

Two of them gave up after three restarts, and two were handed off 17.4 and
34.0 Hz off. The detection threshold is set for noise, not for a strong
signal's own sidelobes, so a refine far from a strong signal can pass it.
We did not change the procedure for this. It is for the specification to
decide, for example by requiring the refine's ratio as well.

### Checks

Each run checks every profile, C/N0 and gap of the steady and throttle
chains for all handoffs within 12.5 Hz, and checks that every trial is
detected at T0. The full-search run also checks every T0 search's winning
pass against the library. A chain that ends in an exception, or gives up
after three restarts, counts as a handoff over 12.5 Hz. The cutoff chains are
reported and not checked. The checks that failed:

| Run | Failed checks |
|---|---|
| windowed | throttle at 35 dB-Hz (both gaps), throttle at 30 dB-Hz (both gaps), steady at 27.5 dB-Hz (both gaps) |
| full search, 20 trials | throttle at 40 dB-Hz (1 s gap), steady at 30 dB-Hz (1 s), throttle at 30 dB-Hz (both gaps), steady at 27.5 dB-Hz (both gaps), detection at 27.5 dB-Hz |
| full search, 40 trials | as for 20 trials, and throttle at 35 dB-Hz (1 s), steady at 30 dB-Hz (10.8 s) |

The misses at 35 and 40 dB-Hz are throttle changes, for the reasons above.
Every steady handoff at 35 dB-Hz and above is within 12.5 Hz.

We saw the checks fail on two planted faults, in copies of the tools built
in the build folder. A copy that fits J_e, the line and the parabola with
T4 - T3 taken as exactly 1 s (design review, finding J3) ran 10 windowed
trials at 40 dB-Hz, reached handoff errors of 50.8 and 56.2 Hz and ended
`1 passed, 2 failed`. A copy of acqdetect with the sign of frac inverted in
the refines ran 4 trials at 40 dB-Hz on the cached T0 searches, reached
31.5 Hz and ended `5 passed, 4 failed`.

### Time and threads

The windowed run took 3,279 s on three threads, of which 2,283 s were the
40 dB-Hz trials with their 2,000 chains. The full-search run took 1,591 s on
four threads at the same time, about 16 s per T0 search. The jerk-loss run,
the planted faults, the calibration and the extended full search used the
threads that the first full search had freed, so the host never carried
more than seven of these threads.

### Not run

The cutoff was run only windowed and only at 40 dB-Hz, and the throttle not
at 27.5 dB-Hz. The full-search run does not plant a false alarm at T0. The
T2, T3 and T4 snapshots are taken at the nominal epochs, and the time stamps
are exact. A refine's job time, which decides the real T4 - T3, is not
modelled beyond the drawn spacing. The top-level handoff test
(runs/toptb/handoff.md) still runs release 1.0's two pairs through the RTL.

## Release 1.0: two pairs of snapshots

The sections below are the runs of release 1.0's procedure, which handed off
along `f_3 + a_23 (t - T3 - 0.1 s)` from two pairs of snapshots. They are
kept as they were run. The make targets now run the three-snapshot
procedure.

### Procedure as run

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

### Windows about the true Doppler, no data bits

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

### Full search at T0, with data bits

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

### Faults found at 30 and 27.5 dB-Hz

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

### What limits the handoff below 35 dB-Hz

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

### Checks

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

#### Release run

The release run of commit 38ae1ff (runs/release/release-1.0.md) ran
`make model-handoff-search` from an empty build folder, 20 trials at each
C/N0 with no reuse, and ended `88 passed, 4 failed`, the four being the
30 dB-Hz 10.8 s gap and both gaps at 27.5 dB-Hz, as above. At 30 and
27.5 dB-Hz it gave the figures of the table. At 40 and 35 dB-Hz all 40
handoffs of each C/N0 are within (worst 6.93 and 8.60 Hz, a_23 error up to
8.45 and 14.20 Hz/s). Its windowed part (`make model-handoff`) gave the
windowed figures above to the hundredth and ended `8 passed, 4 failed`.

### Time and threads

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

### Earlier versions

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

### Not run

No trial below 27.5 dB-Hz. The windowed run at 40 and
35 dB-Hz does not reach the re-run of refine 1, so that branch was exercised
only by trial 19 at 27.5 dB-Hz. The full-search run does not plant a false
alarm at T0. The top-level handoff test (runs/toptb/handoff.md) runs one
strong case through the RTL.
