# Handoff at the top level

Until now the handoff procedure (two pairs of snapshots 1 s apart) had run
only on the model. This run takes one case of it through the RTL at the
pins: the driver programs every job over SPI, reads the rank 0 candidate
record off the USB bridge, and does the firmware's arithmetic to build the
next job. The test is handoff_refine in the full set (test plan, Handoff
test). It ran on commit 9e1ac93 with the working tree's uncommitted change
to the bridge chip's reset in acq_core and acq_top, and no other RTL change.

## Release run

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

## First run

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

## Checks seen to fail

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

## Not run

This is one case at 45 dB-Hz, a plumbing test rather than a statistic. The
slots are preloaded through the backdoor, so capture from the pins and the
snapshot stamps are not part of it, and every T is nominal. The search at T0
covers only windows about the truth, not the whole span, and the snapshots
carry no data bits. The model's handoff runs cover those cases on the model
alone. The errors of a_01, a_23 and the T2 prediction are printed but not
checked.
