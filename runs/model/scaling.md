# Scaling defaults

We chose FSCALE, ISCALE, RSCALE, MSHIFT and PSHIFT at the default front-end
level (complex Gaussian noise of 16 LSB per component, 8-bit samples) so that
the fixed-point loss against the float twin stays under 1 dB from weak to
strong signals. The loss is measured as in the fixed-point loss record: the
peak-to-floor deflection of the accumulator, averaged over trials, of the
bit-exact model against the float twin on the same snapshot.

```
build/model/acqruns --threads 3 scaling build/model/runs
```

16 trials per C/N0, each with a random PRN, delay, Doppler (+-49 kHz) and rate
(+-1,500 Hz/s), searched in the window that holds the signal with the nearest
rate entry of the 250 Hz/s grid. Loss in dB:

| FSCALE | ISCALE | RSCALE | MSHIFT | PSHIFT | 30 dB-Hz | 35 | 40 | 45 | 50 |
|---|---|---|---|---|---|---|---|---|---|
| 0x124 | 0x2AA | 0x155 | 9 | 5 (reset) | 0.09 | 0.47 | 4.19 | 9.15 | 14.15 |
| 0x124 | 0x2AA | 0x155 | 9 | 7 | 0.09 | 0.06 | 0.07 | 3.02 | 7.98 |
| 0x124 | 0x2AA | 0x555 | 9 | 7 | 0.43 | 0.38 | 0.30 | 0.23 | 2.14 |
| 0x124 | 0x2AA | 0x555 | 8 | 8 | 0.07 | 0.06 | 0.05 | 0.61 | 5.03 |
| 0x124 | 0x2AA | 0x555 | 8 | 9 | 0.07 | 0.06 | 0.05 | 0.04 | 2.08 |
| **0x124** | **0x2AA** | **0x555** | **8** | **10** | **0.08** | **0.06** | **0.05** | **0.04** | **0.35** |
| 0x124 | 0x2AA | 0x155 | 10 | 7 | 0.43 | 0.39 | 0.30 | 0.20 | 2.05 |
| 0x122 | 0x2AA | 0x555 | 8 | 9 | 0.08 | 0.06 | 0.05 | 0.04 | 2.09 |
| 0x125 | 0x2AA | 0x555 | 8 | 9 | 0.52 | 0.47 | 0.38 | 0.31 | 0.08 |
| 0x124 | 0x2AB | 0x555 | 8 | 9 | 0.73 | 0.71 | 0.55 | 0.44 | 0.12 |
| 0x124 | 0x2A8 | 0x555 | 8 | 9 | 0.03 | 0.02 | 0.05 | 3.05 | 8.05 |

The reset values lose 4.2 dB at 40 dB-Hz. The cause is PSHIFT: with it at 5
the noise alone gives update values of about 300, so the 8,191 limit sits only
14 dB above the noise and a signal above about 37 dB-Hz clips in every
segment (809 clipped updates in 60 trials at 40 dB-Hz). The replica spectrum
also saturates at RSCALE 0x155 (8 of 2,048 components of PRN 5 reach -512),
which one more halving removes.

The stage levels with the recommended values, measured with a scratch program
on the first 50 blocks of the single_pass case snapshot (PRN 5 at 45 dB-Hz,
rms per component, saturation limit in brackets):

| Stage | rms | max seen |
|---|---|---|
| mixer | 16.0 | 76 (511) |
| forward transform | 90.7 | 434 (511) |
| replica spectrum, RSCALE 0x555 | 63.5 | 302 (511) |
| replica multiply, MSHIFT 8 | 32.3 | 453 (511) |
| inverse transform | 45.8 | 400 (511) |
| correlation | 22.9 | 200 (255) |

We recommend SCALE = 0x02AA0124 (unchanged) and SCALE2 = 0x0A080555
(RSCALE 0x555, MSHIFT 8, PSHIFT 10). The noise then gives update values of
about 10 and the limit is 29 dB above it, so no update clipped up to
50 dB-Hz in these trials. The correlation reaches its 9-bit limit first, at
about 50 dB-Hz, where the loss is 0.35 dB. The interface specification's
reset value of SCALE2 is the integrator's to change. The test cases in
`tests/cases/` set SCALE2 to the recommended value.
