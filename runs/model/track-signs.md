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

## Jerk signs

The jerk term adds JCHIRP, the change of the chirp per unit of u, and KJERK,
the quadratic column coefficient. We checked their signs the same way, with
the model's signal generator carrying a jerk. For each Doppler, rate and
jerk below, a noise-free PRN 7 signal (amplitude 3 LSB, delay 1234.3
samples, Doppler 3 Hz off the grid) was searched with its own entry from
`make_rate_entry(a, J, ...)`, with that entry's KJERK or JCHIRP negated, with
the entry of the opposite jerk, and with the entry of no jerk.

```
make refmodel build/model/acqruns
build/model/acqruns --threads 3 jerk-signs build/model/runs
```

The own entry passes when all 20 segments are on track (as above), the peak
is on the true delay, and the reported Doppler less `track_offset_hz` is
within 12.5 Hz of the truth. A negated KJERK and the opposite jerk must give
a weaker peak.

| Doppler (Hz) | Rate (Hz/s) | Jerk (Hz/s^2) | Segments on track | Error (Hz) | best | KJERK negated | JCHIRP negated | opposite jerk | no jerk |
|---|---|---|---|---|---|---|---|---|---|
| +45,003 | +1,500 | +3,000 | 20/20 | +0.61 | 50,197 | 46,018 | 50,150 | 47,675 | 49,322 |
| +45,003 | +1,500 | -3,000 | 20/20 | +0.27 | 49,856 | 47,423 | 49,861 | 47,600 | 49,158 |
| +45,003 | -1,500 | +3,000 | 20/20 | -0.27 | 50,221 | 45,138 | 50,306 | 47,585 | 49,258 |
| +45,003 | -1,500 | -3,000 | 20/20 | -0.52 | 49,964 | 47,665 | 49,974 | 47,766 | 49,278 |
| +45,003 | 0 | +3,000 | 20/20 | +0.07 | 50,971 | 49,321 | 50,895 | 49,673 | 50,877 |
| +45,003 | 0 | -3,000 | 20/20 | -0.07 | 51,546 | 49,923 | 51,515 | 49,301 | 50,820 |
| -44,997 | +1,500 | +3,000 | 20/20 | -0.17 | 50,177 | 45,200 | 50,084 | 47,523 | 49,295 |
| -44,997 | +1,500 | -3,000 | 20/20 | -0.52 | 49,658 | 47,378 | 49,691 | 47,602 | 49,066 |
| -44,997 | -1,500 | +3,000 | 20/20 | +0.52 | 50,011 | 45,792 | 50,110 | 47,379 | 49,018 |
| -44,997 | -1,500 | -3,000 | 20/20 | +0.27 | 49,892 | 47,485 | 49,863 | 47,613 | 49,256 |
| -44,997 | 0 | +3,000 | 20/20 | +0.07 | 50,827 | 49,168 | 50,818 | 49,661 | 50,839 |
| -44,997 | 0 | -3,000 | 20/20 | +0.03 | 51,361 | 49,740 | 51,427 | 49,257 | 50,784 |

Every own entry is on track, and a negated KJERK or the opposite jerk costs
4 % to 10 % of the peak and puts the reported Doppler 8 to 12.5 Hz off. The
entry without a jerk leaves about 4.5 Hz of error, and at a = 0 its peak is
as high as the own entry's, because there KJERK moves only the two outermost
segments by one column.

JCHIRP is not observable in the pass. Negating it changes the dechirp phase
by at most 0.05 rad at 3,000 Hz/s^2, and the peak moves by 0.2 % either way,
which is the datapath's own rounding. Its sign was judged instead from the
chirp that the dechirp leaves in segments 0 and 19, taken from the phase of
the ten block correlations at the peak delay, at J = +-30,000 Hz/s^2 and
a = +-250 Hz/s (an entry that still fits the window) on the same signal
otherwise. The residual must be within a quarter of the segment's rate
change `J (t_m - t_ref)` of zero with the entry's JCHIRP and of twice the
change with JCHIRP negated.

```
doppler   +45003 rate   +250 jerk  +30000 segment  0: rate change   -2850 Hz/s, residual    -124 Hz/s, with JCHIRP negated   -5387 Hz/s
doppler   -44997 rate   +250 jerk  +30000 segment 19: rate change   +2850 Hz/s, residual     -64 Hz/s, with JCHIRP negated   +6200 Hz/s
jerk signs: 0 failed
52 passed, 0 failed
```

Over the 16 segments the residual was 4 to 138 Hz/s with the entry's JCHIRP
and 5,321 to 6,200 Hz/s in magnitude with it negated, against the 5,700 Hz/s
expected. The run takes 5 s on three threads.

The check was seen to fail on wrong input. With the sign of KJERK flipped in
`make_rate_entry` the run reported 24 failed checks, and with the sign of
JCHIRP flipped the 16 residual checks failed. The model unit test
`jerk_signs` makes a shorter form of both checks on `spec::synthesize`
signals.
