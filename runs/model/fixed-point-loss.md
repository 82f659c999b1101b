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

| C/N0 | Twin deflection | Reset values: fixed | loss | Recommended: fixed | loss | worst trial |
|---|---|---|---|---|---|---|
| 25 dB-Hz | 9.46 | 9.36 | 0.04 dB | 9.37 | 0.04 dB | 0.26 dB |
| 30 dB-Hz | 30.23 | 29.76 | 0.07 dB | 29.77 | 0.07 dB | 0.19 dB |
| 35 dB-Hz | 93.97 | 84.77 | 0.45 dB | 92.70 | 0.06 dB | 0.14 dB |
| 40 dB-Hz | 282.09 | 107.31 | 4.20 dB | 278.37 | 0.06 dB | 0.10 dB |
| 45 dB-Hz | 693.39 | 85.28 | 9.10 dB | 687.27 | 0.04 dB | 0.08 dB |

The reset values are SCALE 0x02AA0124 and SCALE2 0x05090155, the recommended
ones SCALE 0x02AA0124 and SCALE2 0x0A080555 (see the scaling record). With the
recommended values the loss is at most 0.07 dB from 25 to 45 dB-Hz, well
within the 1 dB target, and the bit-exact peak is on the twin's peak cell in
60 of 60 trials from 35 dB-Hz up (54 and 57 of 60 at 25 and 30 dB-Hz, where
neighbouring cells are close). With the reset values the target is missed
from about 37 dB-Hz up, because the update values clip at 8,191 (809 clipped
updates at 40 dB-Hz).

The run checks the recommended values against 1 dB at every C/N0 (5 passed,
0 failed). At 50 dB-Hz, which the scaling sweep covers with 16 trials, the
recommended values lose 0.35 dB because the 9-bit correlation starts to
saturate.

Not run: a detection-probability measure at a fixed false-alarm rate, and
signals with data bit transitions. The deflection is a second-moment measure
and does not see a change in the shape of the noise distribution.
