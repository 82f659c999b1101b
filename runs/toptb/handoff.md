# Handoff at the top level

## Fallbacks of T5b and T5c, and a throttle case

The driver now follows the specification's fallbacks for the last
captures. A T5b or T5c refine whose rank 0 is below 610 is run again on
the same snapshot with every rate of the case's table (-750, -500 and
-250 Hz/s), each entry about the same prediction. When T5c still finds
nothing, the one of T5 and T5b with the larger best is kept, and when T5b
still finds nothing, the fit takes T2 to T5 alone with the handoff 0.2 s
after T5b. Two plusargs force these branches. `force_weak` takes a refine
as below the threshold whatever its best, and `force_miss` builds the
snapshot from noise alone, so the refine and its rerun find nothing on the
RTL. The truth now takes the case's event ramp, as the signal generator
makes it.

New checks: before T5b and T5c the prediction must be within
4 sqrt(2) sigma_e of the true Doppler (sigma_e from T2 to T5), a rerun must
hold every table rate, the single kept point must have the larger best, and
`expect_third` and `expect_points` state the outcome that the entry calls
for.

```
make toptb-build BUILD=/var/cache/h16-build TOPTB_JOBS=4
python3 tb/top/run_tests.py --bin /var/cache/h16-build/bin/r1 --out /var/cache/h16-build/runs1 --set full --only handoff_keep_one handoff_rerun handoff_jerk_sign --jobs 3
python3 tb/top/run_tests.py --bin /var/cache/h16-build/bin/r1 --out /var/cache/h16-build/runs2 --set full --only handoff_refine handoff_third --jobs 2
python3 tb/top/run_tests.py --bin /var/cache/h16-build/bin/r1 --out /var/cache/h16-build/runs3 --set full --only handoff_t5b_miss --jobs 1
/var/cache/h16-build/bin/r1 +test=handoff_refine +case=tests/cases/handoff_throttle.case +expect_third=0 +expect_points=5 +spoil=jerk_sign
/var/cache/h16-build/bin/r1 +test=handoff_refine +force_third=1 +force_miss=t5c +expect_third=1 +expect_points=5 +spoil=kept,rerun_rates
/var/cache/h16-build/bin/r1 +test=handoff_refine +force_third=1 +force_weak=t5b,t5c +expect_third=1 +expect_points=5 +spoil=rerun_centre
```

```
PASS handoff_jerk_sign: 156 checks passed, 0 failed, exit code 0 (1077 s, 6801 core cycles/s)
PASS handoff_keep_one: 193 checks passed, 0 failed, exit code 0 (1323 s, 6855 core cycles/s)
PASS handoff_rerun: 219 checks passed, 0 failed, exit code 0 (1508 s, 6866 core cycles/s)
3 passed, 0 failed
PASS handoff_refine: 154 checks passed, 0 failed, exit code 0 (1130 s, 6479 core cycles/s)
PASS handoff_third: 171 checks passed, 0 failed, exit code 0 (1215 s, 6407 core cycles/s)
2 passed, 0 failed
PASS handoff_t5b_miss: 175 checks passed, 0 failed, exit code 0 (1210 s, 7113 core cycles/s)
1 passed, 0 failed
```

Up to four of these runs shared the machine with other work. The binary
was built in development on the RTL of release 1.1 (the handoff driver
changed no RTL), and a later edit to one comment of the driver was not run.
The four new tests passed again with the same check counts in the full set
of the release run of commit 25ece71 (runs/toptb/full-set.md). Every job's records and pass grids, the
reruns' included, equal the model's, and every refine of a snapshot with
the signal is within -1.29 to +2.20 Hz of the truth.

| Entry | Plusargs | Jobs, passes | Kept after T5 | Handoff | Error |
|---|---|---|---|---|---|
| handoff_refine | | 7, 17 | T5, T5b | line at 15.305 s | +0.17 Hz |
| handoff_third | `force_third=1` | 8, 18 | T5b, T5c | line at 15.608 s | -0.24 Hz |
| handoff_keep_one | `force_third=1 force_miss=t5c` | 9, 21 | T5b (best 45,451 against T5's 43,230) | line over 4 points at 15.608 s | +0.19 Hz |
| handoff_t5b_miss | `force_miss=t5b` | 8, 20 | T5 alone | line over 4 points at 15.305 s | -0.36 Hz |
| handoff_rerun | `force_third=1 force_weak=t5b,t5c` | 10, 24 | T5b and T5c, both from reruns | line at 15.608 s | -0.51 Hz |
| handoff_jerk_sign | throttle case | 7, 17 | T5, T5b | parabola at 15.305 s | -0.35 Hz |

### T5c finds nothing

T5c's snapshot held noise alone. Its refine's rank 0 had a best of 426 and
the rerun over the three rates 457, both under 610, so T5b was kept alone
and the line went through T2, T3, T4 and T5b.

```
handoff refine T5c: rank 0 best 426 below the threshold, run again over every rate entry
handoff refine T5c rerun: rank 0 from entry 0 (-750 Hz/s), best 457
handoff: T5c below 610 over every rate entry, kept T5b alone
handoff: 4 points, sigma_e 0.82 Hz at 45.7 dB-Hz, J_e +0.92 Hz/s^2, threshold 1.99 Hz/s^2, residual 1.15 Hz, limit 2.45 Hz
handoff: line at 15.608 s = -32903.85 Hz, truth -32904.04 Hz, error +0.19 Hz
```

### T5b finds nothing

With T5b's snapshot of noise alone, the refine's best was 407 and the
rerun's 420, so no mismatch was formed and no third capture ran. The line
through T2 to T5 was taken at T5b + 0.2 s.

```
handoff: T5b below 610 over every rate entry, fit over T2 to T5 alone
handoff: 4 points, sigma_e 0.82 Hz at 45.6 dB-Hz, J_e +0.78 Hz/s^2, threshold 2.47 Hz/s^2, residual 1.22 Hz, limit 2.47 Hz
handoff: line at 15.305 s = -32722.99 Hz, truth -32722.64 Hz, error -0.36 Hz
```

### Reruns over every rate entry

With T5b and T5c taken as weak, each rerun took three passes
(1,284,719 core cycles). Both found the signal in entry 1 (-500 Hz/s),
T5b at -32,602.38 Hz (+0.47 Hz against +0.96 Hz from the a_01 refine) and
T5c at -32,784.78 Hz (-0.46 Hz against -0.37 Hz). The changed f_5b moved
the mismatch from +1.46 Hz to +0.98 Hz.

### Throttle change and the sign of J_4

The case `handoff_throttle.case` is the handoff case with the
specification's throttle change added, a jerk of -25.8 Hz/s^2 from 0.5 s
before T2 (11.3 s) to after the handoff, as in the model's throttle
profile. With the steady 0.86 Hz/s^2 the jerk is -24.94 Hz/s^2 from T2 on,
inside the 40 Hz/s^2 that step 6 of the procedure allows. We worked the
arithmetic out before the run. With T5 - T4 = 1 s and a lead d after T5,
J_4 enters the prediction as J_4 (d + d^2) / 2, so a sign error of J_4
moves it by J_4 (d + d^2).

| Sign error in | Shift at T5b (d = 0.305 s) | At T5c (d = 0.608 s) | At 0.86 Hz/s^2 | At 24.94 Hz/s^2 | At 40 Hz/s^2 |
|---|---|---|---|---|---|
| J_4 in the rate and the square term | 0.398 J_4 | 0.978 J_4 | 0.34 Hz | 9.93 Hz | 15.9 Hz |
| the rate term alone | 0.305 J_4 | 0.608 J_4 | 0.26 Hz | 7.61 Hz | 12.2 Hz |
| the square term alone | 0.093 J_4 | 0.370 J_4 | 0.08 Hz | 2.32 Hz | 3.72 Hz |

The mismatch limit 4 sqrt(2) sigma_e is 4.4 Hz at the 46 dB-Hz that the
case's bests show, 8.9 Hz at 40 dB-Hz and 15.8 Hz at 35 dB-Hz. A correct
prediction has a noise of about 1.8 sigma_e against it. So a sign error of
the whole jerk term forces a mismatch and a third capture at the throttle
jerk while sigma_e is under about 1.8 Hz (38.7 dB-Hz), and at 40 Hz/s^2
down to about 35 dB-Hz. A sign error of the square term alone moves T5b by
3.7 Hz at most within the span, under the limit at any C/N0 up to
47.6 dB-Hz, and no case in the span catches it by the outcome.

The run agreed with the arithmetic. With J_4 = -25.44 Hz/s^2 the correct
prediction was off by -0.44 Hz, the mismatch was +0.39 Hz against
4.78 Hz and no third capture ran. With the sign of J_4 inverted in the
prediction (`+spoil=jerk_sign`), the prediction moved by 10.13 Hz and T5c
was taken, while the handoff itself stayed within the limit (-0.18 Hz),
because T5 and T5b were still the pair that agreed best.

```
handoff refine T5b: prediction -32779.93 Hz +- 125 Hz, error +9.69 Hz
FAIL: handoff refine T5b: prediction error +9.69 Hz within 4 sqrt(2) sigma_e = 4.81 Hz (sigma_e at 45.4 dB-Hz)
handoff: mismatch -9.37 Hz, limit 4.81 Hz (sigma_e 0.85 Hz at 45.3 dB-Hz), mismatched
FAIL: handoff refine T5c: prediction error +24.19 Hz within 4 sqrt(2) sigma_e = 4.81 Hz (sigma_e at 45.4 dB-Hz)
FAIL: handoff: third capture taken, expected none
handoff: parabola at 15.608 s = -33143.63 Hz, truth -33143.45 Hz, error -0.18 Hz
170 passed, 3 failed
```

### Planted faults

Each fault run used the same binary as the passing runs, with `+spoil=`
names that exist only for this purpose, or a wrong expectation.

| Run | Planted | Checks | Failed checks |
|---|---|---|---|
| handoff_jerk_sign, `spoil=jerk_sign` | J_4 inverted in the prediction | 170 passed, 3 failed | T5b and T5c prediction errors (+9.69 and +24.19 Hz against 4.81 Hz), third capture taken where none is expected |
| handoff_keep_one, `spoil=kept,rerun_rates` and `expect_points=5` | T5c rerun without the table's last rate, the point with the smaller best kept, and one point too many expected | 187 passed, 3 failed | rerun over 2 rate entries of 3, kept best 43,230 where T5b had 45,451, 4 points in the fit where 5 were expected |
| handoff_rerun, `spoil=rerun_centre` | both reruns' windows 500 Hz above the prediction | 216 passed, 4 failed | T5b rerun Doppler error +446.18 Hz, T5c rerun row 31.01 samples off and Doppler error +477.56 Hz, 4 points in the fit where 5 were expected |

In the rerun_centre run the off-window T5b rerun still gave a rank 0 of 627
at the signal's row, a sidelobe 446 Hz from the signal and just above the
threshold of 610. The driver took it as found, as firmware would, and only
the per-epoch truth check flagged it. The procedure itself recovered. The
mismatch of +446.68 Hz called for T5c, its rerun found nothing, and T5 was
kept alone with a handoff error of -0.86 Hz.

### Not run

The fallbacks of steps 2 and 3 (a weak refine at T1 to T5 run again over
every rate entry) are still not in the driver. The reruns use the case's
three table rates rather than the full search's 13, and a forced weak
refine has the signal in its own windows, so no rerun was the only way to
the signal. A refine at the threshold from a sidelobe, as in the
rerun_centre run, is caught here only by the truth check, which firmware
does not have. The jerk_sign case catches a sign error of the whole jerk
term, and a sign error of the square term alone is not caught.

## Release 1.1 procedure

The top-level handoff test (handoff_refine, test plan, Handoff test) still
handed off along the line through one pair, T2 and T3, while the model's
runs had moved to the release 1.1 procedure. The driver now runs that
procedure through the pins. After the refine pair it refines T2 to T5 one
second apart, captures T5 again 0.305 s later (T5b), takes a third capture
(T5c) when the two disagree, and hands off along the least-squares line or
parabola over the kept points. We wrote the firmware arithmetic again in the
driver from the procedure's text rather than including the model's handoff
code, so a shared mistake in the two would have to be made twice. The T2
window now carries the 51.5 Hz/s x g term for a throttle change in the gap,
+-1,168 Hz at g = 10.8 s instead of +-612 Hz, and the job takes 7 passes
instead of 4.

In the release run of commit 282238d (runs/release/release-1.1.md, full
set with coverage) handoff_refine passed 153 checks in 1,238 s and
handoff_third, the runner's entry with `+force_third=1`, 169 checks in
1,308 s, with the handoff errors below.

The runs used the driver of this change on top of commit 7b85bee, with no
RTL change. The binary rebuilt after the planted faults were taken out is
byte-identical to the one that ran. Four runs shared the machine, so the
rates are under load.

```
make toptb-build BUILD=/var/cache/h13-build TOPTB_JOBS=4
python3 tb/top/run_tests.py --bin /var/cache/h13-build/bin/clean --out /var/cache/h13-build/runs --set full --only handoff_refine --jobs 1
/var/cache/h13-build/bin/clean +test=handoff_refine +force_third=1
```

```
PASS handoff_refine: 153 checks passed, 0 failed, exit code 0 (1020 s, 7180 core cycles/s)
1 passed, 0 failed
```

Every job's records and pass grids equal the model's, PASS_COUNT matches,
the firmware's Doppler equals the model's rank 0, and every rank 0 row is
within 0.49 samples of the true delay. The rate is -500 Hz/s for the search
entry that won at T0 and T1, and a_01 = -611.23 Hz/s (error +0.34 Hz/s)
from T2 on.

| Step | Epoch (s) | Rate entries (Hz/s) | Passes | Core cycles | Rank 0 | Doppler | Error |
|---|---|---|---|---|---|---|---|
| search | 0 | -750, -500, -250 | 3 | 1,284,720 | entry 1, row 913 | -23,456.15 Hz | +0.55 Hz |
| refine T1 | 1 | -750, -500, -250 | 3 | 1,284,719 | entry 1, row 944 | -24,067.38 Hz | +0.89 Hz |
| refine T2 | 11.8 | a_01 | 7 | 2,923,834 | row 1328 | -30,617.82 Hz | +0.60 Hz |
| refine T3 | 12.8 | a_01 | 1 | 453,916 | row 1368 | -31,221.14 Hz | -1.29 Hz |
| refine T4 | 13.8 | a_01 | 1 | 453,916 | row 1409 | -31,818.21 Hz | +2.20 Hz |
| refine T5 | 14.8 | a_01 | 1 | 453,916 | row 1451 | -32,419.97 Hz | +0.14 Hz |
| refine T5b | 15.105 | a_01 | 1 | 453,916 | row 1464 | -32,601.89 Hz | +0.96 Hz |

The predictions that centred the windows were off by -50.25 Hz at T2 (the
jerk over the gap), -9.21 Hz at T3, -4.05 Hz at T4, +4.83 Hz at T5 and
-0.50 Hz at T5b. The mismatch of T5b was well inside its limit, so T5 and
T5b both went into the fit and the line was taken.

```
handoff: J_4 0.78 Hz/s^2, rate at T5 -601.37 Hz/s, error -2.10 Hz/s
handoff: mismatch +1.46 Hz, limit 4.42 Hz (sigma_e 0.78 Hz at 46.1 dB-Hz)
handoff: 5 points, sigma_e 0.81 Hz at 45.8 dB-Hz, J_e +0.87 Hz/s^2, threshold 1.97 Hz/s^2, residual 1.10 Hz, limit 2.43 Hz
handoff: line at 15.305 s = -32722.46 Hz, truth -32722.64 Hz, error +0.17 Hz
```

| | Release 1.0 (two pairs) | Release 1.1 |
|---|---|---|
| Jobs, passes | 4 jobs, 11 passes | 7 jobs, 17 passes |
| Core cycles | 4.7 M | 7.3 M |
| T2 window | +-612 Hz, 4 passes | +-1,168 Hz, 7 passes |
| Handoff | f_3 + a_23 x 0.2 s | line over 5 points at T5b + 0.2 s |
| Handoff error | -1.61 Hz | +0.17 Hz |
| Checks | 94 | 153 |
| Run time | 1,509 s (3,132 core cycles/s) | 1,020 s (7,180 core cycles/s) |

The two runs were made on different machine loads, so only the cycle counts
compare directly.

### Third capture

The plusarg `force_third=1` treats T5 and T5b as mismatched, so the T5c job
runs on slot 1 and the pair choice is made. The run passed with 169 checks
and 0 failed in 1,090 s (7,143 core cycles/s). T5c took one pass of
453,916 core cycles, row 1477, at -32,784.68 Hz (error -0.37 Hz, prediction
off by -1.15 Hz). Referred to T5, the three captures lay within 1.46 Hz of
each other, and T5b and T5c agreed best.

```
handoff: mismatch +1.46 Hz, limit 4.42 Hz (sigma_e 0.78 Hz at 46.1 dB-Hz), taken as mismatched by force_third
handoff: referred to T5 -32419.97, -32418.51, -32419.19 Hz, kept T5b and T5c
handoff: 5 points, sigma_e 0.80 Hz at 45.8 dB-Hz, J_e +0.43 Hz/s^2, threshold 1.64 Hz/s^2, residual 1.15 Hz, limit 2.41 Hz
handoff: line at 15.608 s = -32904.28 Hz, truth -32904.04 Hz, error -0.24 Hz
```

### Planted faults

Two copies of the driver, each with two planted faults, were built and run
beside the passing runs. The faults were then taken out.

| Run | Planted | Checks | Failed checks |
|---|---|---|---|
| X | line evaluated at -(th - mean epoch), and the residual's parabola at -(t - mean epoch) | 151 passed, 2 failed | residual 1,480.10 Hz against 2.43 Hz, handoff error +1,973.48 Hz |
| Y, with `+spoil=truth` | sign of J_4 inverted, and the sign of the first point's weight in J_e inverted | 144 passed, 9 failed | J_e +26,170.68 Hz/s^2 against 40, Doppler error at all seven epochs (-22.80 to -26.29 Hz), handoff error -24.01 Hz |

In run Y the inflated J_e switched the handoff to the parabola, which is
right in that copy, so the failed handoff check there comes from the truth
spoil. That shows the spoil still reaches the final check. The inverted J_4
was not caught. At a jerk of 0.86 Hz/s^2 it moved the T5b window by less
than 0.1 Hz and the mismatch from +1.46 Hz to +1.86 Hz, both far inside
their limits, and no check looks at J_4 itself.

### Not run

The branch that keeps a single T5 point, when the third capture finds
nothing at the threshold of 610, never ran, since the signal is at 45 dB-Hz.
The event checks were seen to fail only on planted faults, not on a real
throttle change or cutoff, which the model's handoff runs cover. The epochs
are nominal, and the refine and search fallbacks over every rate entry are
not exercised. The errors of the predictions, J_4 and the rate at T5 are
printed but not checked.

## Release 1.0: two pairs of snapshots

Until now the handoff procedure (two pairs of snapshots 1 s apart) had run
only on the model. This run takes one case of it through the RTL at the
pins: the driver programs every job over SPI, reads the rank 0 candidate
record off the USB bridge, and does the firmware's arithmetic to build the
next job. The test is handoff_refine in the full set (test plan, Handoff
test). It ran on commit 9e1ac93 with the working tree's uncommitted change
to the bridge chip's reset in acq_core and acq_top, and no other RTL change.

### Release run

In the release run of commit 38ae1ff (runs/release/release-1.0.md, full set
with coverage) the test follows the specification's wider T2 windows
(+-612 Hz after the 10.8 s gap), so refine 2 takes 4 passes instead of 2 and
the test 11 in all. It passed with 94 checks in 1,509 s (3,132 core
cycles/s under load); every record and grid equals the model's.

| Step | Passes | Core cycles | Rank 0 | Error |
|---|---|---|---|---|
| search T0 | 3 | 1,283,183 | entry 1 (-500 Hz/s), row 913 | +0.55 Hz |
| refine T1 | 3 | 1,283,183 | entry 1, row 944 | +0.89 Hz |
| refine T2 | 4 | 1,688,362 | row 1328 | +0.07 Hz |
| refine T3 | 1 | 453,404 | row 1368 | -1.25 Hz |
| handoff | | | f_3 + a_23 x 0.2 s | -1.61 Hz |

### First run

```
make toptb-build BUILD=/var/cache/h8-build TOPTB_JOBS=3
python3 tb/top/run_tests.py --bin /var/cache/h8-build/toptb/obj/Vtb_top --out /var/cache/h8-build/runs --set full --only handoff_refine --jobs 1
```

```
PASS handoff_refine: 88 checks passed, 0 failed, exit code 0 (1100 s, 3556 core cycles/s)
1 passed, 0 failed
```

The signal is PRN 17 at -23,456.7 Hz, -612 Hz/s and +0.86 Hz/s^2 at T0's
epoch, 45 dB-Hz, with T2 - T1 = 10.8 s. The search on slot 0 used rate
entries -750, -500 and -250 Hz/s with one window each about the truth. Every
job's records and every pass grid (9 passes, 65,536 cells each) equal the
model's run of the same job, and every rank 0 row is within half a sample of
the true delay.

| Step | Epoch | Rate entries | Passes | Core cycles | Rank 0 | Doppler | Error |
|---|---|---|---|---|---|---|---|
| search | T0 | -750, -500, -250 | 3 | 1,283,183 | entry 1 (-500), row 913 | -23,456.15 Hz | +0.55 Hz |
| refine | T1 | -750, -500, -250 about f_0 + r x 1 s | 3 | 1,283,183 | entry 1 (-500), row 944 | -24,067.38 Hz | +0.89 Hz |
| refine | T2 | a_01 = -611.23 | 2 | 865,024 | row 1328 | -30,618.28 Hz | +0.15 Hz |
| refine | T3 | a_01 | 1 | 453,404 | row 1368 | -31,221.02 Hz | -1.17 Hz |

```
handoff: f_1 -24067.38 Hz from entry 1 (-500 Hz/s), a_01 -611.23 Hz/s, error +0.34 Hz/s
handoff: prediction for T2 -30668.67 Hz, error -50.25 Hz
handoff: f_2 -30618.28 Hz, f_3 -31221.02 Hz, a_23 -602.73 Hz/s, error -1.31 Hz/s
handoff: f_3 + a_23 x 0.2 s = -31341.56 Hz, truth -31340.03 Hz, error -1.53 Hz
```

The handoff error is -1.53 Hz against the 12.5 Hz limit. The prediction for
T2 is 50 Hz off. Nearly all of that is the jerk over the 10.8 s gap
(0.86 x 10.8^2 / 2 = 50.2 Hz), which the +-250 Hz windows of that job are
wide enough to absorb.

### Checks seen to fail

Two more runs of the same binary were made beside the passing one, with a
planted fault in the driver:

```
Vtb_top +test=handoff_refine +spoil=frac
Vtb_top +test=handoff_refine +spoil=truth
```

| Run | Checks | f_0 / f_1 / f_2 / f_3 error | Handoff error | Failed checks |
|---|---|---|---|---|
| no spoil | 88 passed, 0 failed | +0.55 / +0.89 / +0.15 / -1.17 Hz | -1.53 Hz | none |
| frac sign inverted | 82 passed, 6 failed | +12.85 / -1.65 / +23.33 / -1.91 Hz | -7.06 Hz | firmware Doppler against the model's rank 0 (4 jobs), Doppler error at T0 and T2 |
| truth one cell up | 83 passed, 5 failed | -24.45 / -24.11 / -24.85 / -26.17 Hz | -26.53 Hz | Doppler error at all four epochs, handoff error |

With frac inverted the jobs themselves change (other window centres), and
their records and grids still equal the model's. Note that the handoff error
alone stayed within the limit there, at -7.06 Hz, because the a_23 error of
-25 Hz/s adds only 5 Hz over the 0.2 s latency. The per-epoch Doppler checks
caught the fault.

### Not run

This is one case at 45 dB-Hz, a plumbing test rather than a statistic. The
slots are preloaded through the backdoor, so capture from the pins and the
snapshot stamps are not part of it, and every T is nominal. The search at T0
covers only windows about the truth, not the whole span, and the snapshots
carry no data bits. The model's handoff runs cover those cases on the model
alone. The errors of a_01, a_23 and the T2 prediction are printed but not
checked.
