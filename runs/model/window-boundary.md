# Reported Doppler across a window boundary

A peak in an edge column of a window must not be interpolated against a
guard column. We placed one noise-free signal (PRN 11, amplitude 3 LSB, code
delay 812, rate 0) at every position over the candidate columns of two
adjacent windows, in 6.25 Hz steps (145 positions, four per column), and ran
the whole two-window job for each with the recommended scaling.

```
build/model/acqruns --threads 3 boundary build/model/runs
```

The rate entry is `make_rate_entry(0, 1000, 1875)`, so window 0 has
candidate column centres 1,000 to 1,425 Hz and window 1 has 1,450 to
1,875 Hz. A position passes when the rank 0 candidate is on the true delay
cell and its reported Doppler is within 6.25 Hz.

| Doppler (Hz) | Window | Column | frac | Reported (Hz) | Error (Hz) |
|---|---|---|---|---|---|
| 1412.50 | 0 | 23 | +127 | 1412.40 | -0.10 |
| 1418.75 | 0 | 24 | -60 | 1419.14 | +0.39 |
| 1425.00 | 0 | 24 | 0 | 1425.00 | 0.00 |
| 1431.25 | 0 | 24 | +61 | 1430.96 | -0.29 |
| 1437.50 | 1 | 7 | -128 | 1437.50 | 0.00 |
| 1443.75 | 1 | 7 | -61 | 1444.04 | +0.29 |
| 1450.00 | 1 | 7 | -1 | 1449.90 | -0.10 |
| 1456.25 | 1 | 7 | +60 | 1455.86 | -0.39 |

All 145 positions passed. The largest error is 0.98 Hz (at 1,205 Hz, inside
window 0), against 12.5 Hz allowed. A signal exactly between the two windows (1,437.5 Hz) is reported by
window 1 at frac -128, which is exactly on the truth.

To see the check fail, we built the runs against a copy of the model in the
build folder with the sign of frac inverted in the peak search. 109 of the
145 positions then failed.
