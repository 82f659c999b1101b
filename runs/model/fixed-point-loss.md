# Fixed-point loss against the float twin

The loss is the drop in peak-to-floor deflection of the accumulator. For one
pass, the deflection is `(peak - mean) / sigma`, where the peak is the largest
cell within one row and one column of the float twin's peak, and the mean and
sigma are taken over every candidate cell more than two rows from it. Both
grids come from the same snapshot and the same window, so the trials are
paired. The deflection grows linearly with the signal power, so the ratio of
the mean deflections, `10 log10(mean twin / mean fixed)`, is the C/N0 the
fixed-point datapath gives away.

```
build/model/acqruns --threads 3 loss build/model/runs
```

Each trial draws a PRN, a delay, a Doppler in +-49 kHz, a rate in
+-1,500 Hz/s and a carrier phase, generates a snapshot with noise of 16 LSB
per component, and searches the one window that holds the signal with the
rate entry nearest the true rate (so the rate error of up to 125 Hz/s is in
both arms). 60 trials per C/N0.

The figures below are for the present design, in which the inverse
transform's scaled stages round half to even (see the last section).

| C/N0 | Twin deflection | Former reset values: fixed | loss | Reset values: fixed | loss | worst trial |
|---|---|---|---|---|---|---|
| 25 dB-Hz | 9.46 | 9.42 | 0.02 dB | 9.44 | 0.01 dB | 0.22 dB |
| 30 dB-Hz | 30.23 | 29.99 | 0.04 dB | 30.01 | 0.03 dB | 0.13 dB |
| 35 dB-Hz | 93.97 | 85.45 | 0.41 dB | 93.46 | 0.02 dB | 0.09 dB |
| 40 dB-Hz | 282.09 | 108.09 | 4.17 dB | 280.43 | 0.03 dB | 0.06 dB |
| 45 dB-Hz | 693.39 | 85.70 | 9.08 dB | 690.59 | 0.02 dB | 0.05 dB |

The reset values are SCALE 0x02AA0124 and SCALE2 0x0A080555, the values the
scaling record recommends. The former reset values had SCALE2 0x05090155 and
are kept here for comparison. With the reset values the loss is at most
0.03 dB from 25 to 45 dB-Hz, well within the 1 dB target, and the bit-exact
peak is on the twin's peak cell in 60 of 60 trials from 30 dB-Hz up (57 of 60
at 25 dB-Hz, where neighbouring cells are close). With the former values the
target is missed from about 37 dB-Hz up, because the update values clip at
8,191 (808 clipped updates at 40 dB-Hz).

The run checks the reset values against 1 dB at every C/N0 (5 passed,
0 failed). At 50 dB-Hz, which the scaling sweep covers with 16 trials, the
reset values lost 0.35 dB with add-half rounding in the inverse transform,
because the 9-bit correlation starts to saturate. The sweep was not rerun.

## Inverse-transform rounding

The detection run found that add-half rounding in the inverse transform's
scaled stages leaves the same offset of about 10 LSB at delays 2047, 0 and 1
of every block's correlation, which the fine-Doppler stage adds up into a
spur at each lane's centre frequency. Those stages now round half to even.
We ran the same 60 trials per C/N0 with the old rounding (the library and
acqruns built from the sources before the change) and with the new one:

| C/N0 | Reset values, add-half: loss | peak on twin cell | Reset values, half to even: loss | peak on twin cell |
|---|---|---|---|---|
| 25 dB-Hz | 0.04 dB | 54/60 | 0.01 dB | 57/60 |
| 30 dB-Hz | 0.07 dB | 57/60 | 0.03 dB | 60/60 |
| 35 dB-Hz | 0.06 dB | 60/60 | 0.02 dB | 60/60 |
| 40 dB-Hz | 0.06 dB | 60/60 | 0.03 dB | 60/60 |
| 45 dB-Hz | 0.04 dB | 60/60 | 0.02 dB | 60/60 |

The old figures are exactly those of the earlier version of this record. The
gain is small, because the deflection compares the signal's cell with the
mean and sigma of the whole grid, and the spur sits in a handful of cells
far from the signal. The detection record shows what the spur did to the
threshold. A line of the new run reads:

```
cn0 40.0 FSCALE 0x124 ISCALE 0x2AA RSCALE 0x555 MSHIFT  8 PSHIFT 10: twin   282.09 fixed   280.43 loss  0.03 dB (worst trial  0.06 dB) peak cell same as twin 60/60, clipped updates 0
```

Not run: a detection-probability measure at a fixed false-alarm rate (see the
detection record for that), the scaling sweep with the new rounding, and
signals with data bit transitions. The deflection is a second-moment measure
and does not see a change in the shape of the noise distribution.
