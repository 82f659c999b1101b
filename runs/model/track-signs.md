# Track coefficient signs of make_rate_entry

The specification gives the signs of the slip, delay, quadratic delay and
column coefficients and of CHIRP. We checked them end to end against the
signal generator, which models the carrier and the code Doppler of the
continuous-time signal. For every Doppler and rate below, a noise-free PRN 7
signal (amplitude 3 LSB, code delay 1234.3 samples at the reference epoch,
Doppler 3 Hz off the 25 Hz grid) was searched with the rate entry that
`make_rate_entry` gives for the true rate. We ran the same search again with
one coefficient negated, which must leave the peak weaker.

```
make refmodel build/model/acqruns
build/model/acqruns --threads 3 signs build/model/runs
```

A segment is on track when its own strongest update lands within one row of
the true delay and within one and a half columns of the true reference-epoch
Doppler. The job result must sit on the true delay cell and on the 25 Hz cell
that holds the true Doppler.

| Doppler (Hz) | Rate (Hz/s) | Segments on track | Row | Doppler error (Hz) | best | best, kcol negated | best, alpha negated | best, CHIRP negated |
|---|---|---|---|---|---|---|---|---|
| +45,003 | +1,500 | 20/20 | 1234 | -0.17 | 49,883 | 8,750 | 5,446 | 49,386 |
| +45,003 | -1,500 | 20/20 | 1234 | -0.46 | 49,873 | 8,250 | 5,450 | 49,643 |
| +45,003 | 0 | 20/20 | 1234 | -0.27 | 51,553 | | 5,709 | |
| -44,997 | +1,500 | 20/20 | 1234 | -0.36 | 49,781 | 8,234 | 5,312 | 49,469 |
| -44,997 | -1,500 | 20/20 | 1234 | -0.27 | 49,659 | 8,738 | 5,427 | 49,387 |
| -44,997 | 0 | 20/20 | 1234 | -0.17 | 51,374 | | 5,681 | |

The signs of the specification are right and `make_rate_entry` implements
them unchanged. With KCOL or ALPHA negated only 2 of 20 segments stay on
track and the peak falls by 7.5 dB or more, which is also the check seen to
fail on a deliberately wrong input. A negated CHIRP costs only about 1 %,
because the dechirp phase inside a 10 ms segment is at most 0.12 rad at
1,500 Hz/s, but it is weaker in every case.

Two signs are not observable within the +-50 kHz span. The slip is zero for
every block (sigma is at most 0.33 samples of walk), and BETA is +-2 in Q16 at
1,500 Hz/s, so negating SIG0, SIGSTEP or BETA leaves every result unchanged.
Their signs follow from the same code Doppler derivation as ALPHA and were
not checked by a run.
