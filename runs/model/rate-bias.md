# Reported Doppler bias over the rate span

With the reference epoch at the snapshot centre, the track offsets are
symmetric and rounding should leave no bias in the reported Doppler. We ran a
noise-free signal (PRN 21, amplitude 3 LSB, code delay 1500.6) at the exact
rate of each rate entry from -1,500 to +1,500 Hz/s in 250 Hz/s steps, at five
Doppler values 5 Hz apart across one fine cell (20,001.3 to 20,021.3 Hz), each
searched with `make_rate_entry(rate, 19900, 20100)` and the recommended
scaling.

```
build/model/acqruns --threads 3 ratebias build/model/runs
```

| Rate (Hz/s) | Bias (Hz) | Max error (Hz) |
|---|---|---|
| -1500 | +0.56 | 0.99 |
| -1250 | -0.79 | 1.22 |
| -1000 | +0.05 | 0.50 |
| -750 | +0.09 | 0.59 |
| -500 | +0.32 | 0.79 |
| -250 | -0.34 | 0.73 |
| 0 | +0.03 | 0.50 |
| +250 | +0.16 | 0.59 |
| +500 | -0.58 | 0.93 |
| +750 | -0.13 | 0.54 |
| +1000 | -0.05 | 0.44 |
| +1250 | +0.75 | 1.28 |
| +1500 | -0.58 | 1.03 |

The table is from the release run of commit 282238d. The first version of
this record, made on the model of commit 36e6937, had figures up to 0.08 Hz
different. The model of release 1.0 (38ae1ff), built and run again for this
comparison, gives the release 1.1 figures exactly, so a model change before
release 1.0 moved them and the record was not rewritten then.

The bias is the mean error of the five Doppler values. It stays under 0.8 Hz
over the span, and no single error reaches 1.3 Hz. The largest values are at
+-1,250 Hz/s, where KCOL x 19 rounds furthest from a whole column (4.75
columns), and the bias changes sign with the rate.
The check is a maximum error under 6.25 Hz at every rate (13 passed,
0 failed).

The first version of this run planned the windows from the signal's own
Doppler, so every signal sat on a column centre and the interpolation was
never exercised. A copy of the model with the sign of frac inverted passed
it, which showed the fault. With the fixed span the same broken copy fails at
all 13 rates (errors up to 23 Hz).
