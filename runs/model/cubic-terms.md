# Cubic terms of the jerk against the specification's bounds

The datapath leaves two terms of the jerk out of the search: the cubic phase
inside a segment, `2 pi J tau^3 / 6`, and the cubic term of the delay walk,
`(fs/f_L1) x J x (t_ref - t_m)^3 / 6`. The specification (Ascent dynamics,
Jerk term) bounds them at 5.2e-4 rad and 7.4e-4 samples for
J = 4,000 Hz/s^2. We gave the float twin an option that puts both terms back
in, exactly, and searched the same noiseless signals with and without them.
Every case is inside the bounds (at most 76 % of them), the peak moves by
at most 1.2e-4 dB, the interpolated Doppler by at most 0.007 Hz and the
delay by at most 3.4e-6 samples, and the reported row and column never
change.

## Method

```
make model-cubic BUILD=/var/cache/h14-build
```

runs `acqruns --threads 3 cubic OUTDIR` in 2 s and ended
`97 passed, 0 failed` in development. In the release run of commit 25ece71
it ended the same with the figures below, in 10 s. The same run is part of
`make model-runs-basic`, so `make model-runs` and the release's "model runs"
part run it too.

Each case is PRN 7 at delay 1234.3, 45,003.3 Hz for a positive rate and
-44,996.7 Hz for a negative one, amplitude 100 LSB and no noise, so the
8-bit rounding is the only error in the snapshot. The job searches the one
window of the entry that holds the signal. The twin runs four times on the
same snapshot: without the terms (as the datapath), with the cubic phase
alone, with the cubic delay alone and with both.

With the phase option, each segment's wipe-off angle gains
`2 pi J tau^3 / 6`, where tau is the time from the segment centre
(q = 10,240) and J is the jerk that the entry's JCHIRP stands for. With the
delay option, each segment is moved by `(fs/f_L1) J (t_m - t_ref)^3 / 6` of a
row, added to dd_m, through a linear phase on the product spectrum before
the inverse transform. The default leaves both out, and `make model-test`
still gives 79, 19 and 15 passed, 0 failed.

The cases are the four corners of the rate and jerk span (+-1,500 Hz/s,
+-3,000 Hz/s^2, which every rate of the span can take), the four corner
entries of the launch-vehicle table (+-500 Hz/s, +-2,000 Hz/s^2), and the
four corners of what that table covers (+-625 Hz/s, +-3,000 Hz/s^2)
searched with the nearest corner entry. The left-out terms are those of the
entry's jerk, because that is the jerk the datapath dechirps with. They are
taken as the largest over the 20,480 samples of a segment and over the 20
segments.

## Limits

| Figure | Limit | From |
|---|---|---|
| cubic phase left out | 5.2e-4 rad | specification |
| cubic delay left out | 7.4e-4 samples | specification |
| loss, with against without | 0.0171 dB | derived below |
| shift of the interpolated Doppler | 0.0116 Hz | derived below |
| reported row and column | unchanged | one row is 1,350 times the delay bound |
| shift of the interpolated delay | 7.4e-4 samples | the delay bound |
| phase term alone | Doppler shift opposite in sign to J, at least half of J (5 ms)^2 / 10 | the generator's carrier |
| delay term alone | any change of the peak | the option reaches the grid |

The specification gives no loss figure for these terms, so we derived one
from its bounds. A segment's correlation in a cell moves by at most the phase
bound (5.2e-4 of its coherent amplitude) plus the delay bound over the
correlation's slope of one part in 2.002 samples (3.7e-4), 8.9e-4 in all. A
segment lands at most one fine cell and one row from the signal, half from
the rounding of dcol_m and dd_m and half from the grid, and keeps at least
0.90 x 0.50 = 0.45 of its coherent amplitude there. The peak power therefore
moves by at most 2 x 8.9e-4 / 0.45, which is 0.0171 dB. That is 1/58 of the
1 dB fixed-point loss that the requirements allow.

The straight line closest to the bound's cubic phase over a segment has 3/5
of its end slope, which is a frequency of 5.2e-4 x 3/5 / (2 pi x 5 ms) =
0.0099 Hz. The three-point interpolation of the peak search on a segment's
main lobe (ten 1 ms blocks, 25 Hz cells) passes a small frequency change on
with a slope of at most 1.17, which gives 0.0116 Hz. The delay term does not
move the frequency.

The run also checks that the stated bounds follow from their formulas at
4,000 Hz/s^2 to their two digits (5.236e-4 rad and 7.43e-4 samples).

## Results

From `cubic.txt`. The loss is `10 log10(best with / best without)`, so a
positive value is what leaving the terms out costs. The shifts are with less
without.

| Case | Signal a, J | Entry a, J | Cubic phase (rad) | Cubic delay (samples) | Loss (dB) | Doppler shift (Hz) | Row shift | Delay shift (samples) |
|---|---|---|---|---|---|---|---|---|
| span corner | +1500, +3000 | same | 3.93e-4 | 5.57e-4 | -9.4e-5 | -6.77e-3 | 0 | -3.0e-6 |
| span corner | +1500, -3000 | same | 3.93e-4 | 5.57e-4 | +1.03e-4 | +6.52e-3 | 0 | +1.1e-6 |
| span corner | -1500, +3000 | same | 3.93e-4 | 5.57e-4 | +1.24e-4 | -6.73e-3 | 0 | -2.6e-6 |
| span corner | -1500, -3000 | same | 3.93e-4 | 5.57e-4 | -1.21e-4 | +6.99e-3 | 0 | +3.4e-6 |
| table corner | +500, +2000 | same | 2.62e-4 | 3.72e-4 | -7.2e-5 | -4.87e-3 | 0 | +0.1e-6 |
| table corner | +500, -2000 | same | 2.62e-4 | 3.72e-4 | +6.2e-5 | +4.29e-3 | 0 | +0.6e-6 |
| table corner | -500, +2000 | same | 2.62e-4 | 3.72e-4 | +6.9e-5 | -4.11e-3 | 0 | -0.3e-6 |
| table corner | -500, -2000 | same | 2.62e-4 | 3.72e-4 | -7.6e-5 | +4.69e-3 | 0 | -0.8e-6 |
| table edge | +625, +3000 | +500, +2000 | 2.62e-4 | 3.72e-4 | -4.3e-5 | -5.31e-3 | 0 | -2.5e-6 |
| table edge | +625, -3000 | +500, -2000 | 2.62e-4 | 3.72e-4 | +8.7e-5 | +4.65e-3 | 0 | -2.9e-6 |
| table edge | -625, +3000 | -500, +2000 | 2.62e-4 | 3.72e-4 | +7.6e-5 | -3.63e-3 | 0 | +3.4e-6 |
| table edge | -625, -3000 | -500, -2000 | 2.62e-4 | 3.72e-4 | -5.5e-5 | +4.30e-3 | 0 | +1.7e-6 |

```
bounds at 4000 Hz/s^2: cubic phase 0.0005236 rad against 0.00052 stated, cubic delay 0.000743 samples against 0.00074 stated
limits: loss 0.0171 dB, Doppler shift 0.0116 Hz (0.0099 Hz of the phase bound, interpolation slope 1.170), delay shift 0.00074 samples and no change of the reported row
span corner   +1500  +3000  +1500  +3000 3.927e-04 5.573e-04 -9.36e-05 -6.77e-03 -6.77e-03     +0 -3.00e-06 pass
               Doppler +45003.3 Hz, peak row 1234 col 17, interpolated 45003.9170 Hz and 1234.18707 rows without; loss of the phase term alone +1.54e-05 dB, of the delay term alone -1.09e-04 dB
cubic terms: 0 failed
97 passed, 0 failed
```

Every case passes. The largest left-out terms are 76 % (phase) and 75 %
(delay) of the bounds, at the span corners. The loss changes sign from case
to case and comes almost all from the delay term (at most 1.1e-4 dB alone,
against 1.7e-5 dB for the phase term alone). Each segment's correlation is
sampled off its apex by the rounding of dd_m, so a shift of a fraction of a
row changes it at first order, either way. The cubic delay is odd about the
reference epoch, so these changes largely cancel over the 20 segments, and
the interpolated delay moves by a few millionths of a sample.

The Doppler shift is the phase term's. Its best line is a frequency of
J (5 ms)^2 / 10, 0.0075 Hz at 3,000 Hz/s^2, and the phase term alone moves
the reported Doppler by -6.74e-3 to -6.77e-3 Hz at +3,000 Hz/s^2 and by
+4.46e-3 to +4.50e-3 Hz at -2,000 Hz/s^2 (interpolation slope about 0.9), in
every case opposite to J as the generator's carrier asks. Both terms together
give up to 0.007 Hz, against the 12.5 Hz of half a fine cell that the
handoff is held to.

## Failing inputs

| Input | Outcome |
|---|---|
| `MODEL_CUBIC_FLAGS="--cubic-jerk 6000"`, one more case at a = 0 and J = 6,000 Hz/s^2, outside the span | planted case FAIL: cubic phase 7.85e-4 rad and cubic delay 1.12e-3 samples over the bounds, Doppler shift 0.0132 Hz over the limit; `102 passed, 3 failed`, make exits 2 |
| `MODEL_CUBIC_FLAGS="--cubic-bounds 3e-4,7.4e-4"`, a spoiled phase bound | the stated-bound check fails (5.236e-4 against 3e-4), the four span corners fail on the phase and three on the Doppler limit; `89 passed, 8 failed`, make exits 2 |
| `MODEL_CUBIC_FLAGS="--cubic-bounds 1,1"`, loosened bounds | the stated-bound check fails; `96 passed, 1 failed` |
| a copy of the twin with the phase term's sign inverted and the delay's linear phase left out | all twelve cases FAIL with "phase term not seen in the Doppler, delay term not seen in the peak" (the phase-alone shift is +6.77e-3 Hz at +3,000 Hz/s^2); `73 passed, 24 failed` |
| `MODEL_CUBIC_FLAGS="--cubic-jerk 6000" python3 flow/release.py --build /var/cache/h14-build --only "model runs"` | `FAIL model runs (3 min): ... 102 passed, 3 failed` and `release: 1 passed, 1 failed`, so a failing cubic-term run fails the release part |

The same release part without the planted case ended
`PASS model runs (3 min): ... 97 passed, 0 failed` and
`release: 2 passed, 0 failed`, and its `cubic.txt` is the one above, line
for line.

## Not checked

The direction of the delay term is not seen against the generator. The
generator samples the code without a front-end filter, so a delay of
5.6e-4 samples moves only about three of a segment's 5,000 chip edges
across a sample instant, and the snapshot barely changes. The option moves
the twin's correlation as a band-limited signal, and its sign follows the
expansion of
the delay walk, `dd_m = (fs/f_L1) (f dt + a dt^2 / 2 + J dt^3 / 6)` with
dt = t_m - t_ref, whose first two terms the signs runs check. Only the
phase term's sign is checked against the signal.

The stated bounds are the exact values rounded to two digits, so at
J = 4,000 Hz/s^2 itself the terms (5.236e-4 rad and 7.43e-4 samples) are
0.7 % and 0.4 % above the "at most" of the specification. No case of the run
reaches that jerk, because the specification's span ends at
+-3,000 Hz/s^2.
