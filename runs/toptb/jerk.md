# Jerk term at the top level

These runs check the jerk term of the RTL through the pins against the
model (test plan, Jerk term tests). They ran on the RTL and model of commit
d30ed60 (the jerk RTL on top of the jerk model of dd355a5 and the window
step of 4af58e2), on the shared build machine with five to seven
simulations beside them.

```
make toptb-build BUILD=/var/cache/h8-build TOPTB_JOBS=6
python3 tb/top/run_tests.py --bin <binary> --out /var/cache/h8-build/run1 --set full --jobs 5 \
  --only jerk_job jerk_errors jerk_long jerk_long_stall ascent
```

```
PASS jerk_errors: 38 checks passed, 0 failed, exit code 0 (27 s, 6759 core cycles/s)
PASS jerk_job: 32 checks passed, 0 failed, exit code 0 (218 s, 5924 core cycles/s)
FAIL ascent: 63 checks passed, 2 failed, exit code 1 (657 s, 6368 core cycles/s)
PASS jerk_long: 64 checks passed, 0 failed, exit code 0 (890 s, 6556 core cycles/s)
PASS jerk_long_stall: 65 checks passed, 0 failed, exit code 0 (910 s, 6402 core cycles/s)
PASS jerk_stall_identity: records and 14 grids identical
```

The two failures of ascent were the margin check, whose default was still
1 dB from before the case was chosen. The model puts entry 0 only 0.72 dB
and 0.53 dB above the runner-up for this case (test plan, Ascent case), so
the threshold was set to 0.4 dB. Every record and grid of that run equals
the model's, and the other checks passed:

```
ascent, PRN 12: closest entry 0 (150 Hz/s, -16000 Hz/s^2), track 0.00 Hz rms from the signal
PASS: ascent, PRN 12: rank 0 is entry 0 (150 Hz/s, -16000 Hz/s^2), the closest hypothesis is entry 0
ascent, PRN 12: row 322 (delay 321.70), Doppler -3199.78 Hz after the track offset of -1.59 Hz, signal -3200.00 Hz
ascent, PRN 25: closest entry 0 (150 Hz/s, -16000 Hz/s^2), track 2.36 Hz rms from the signal
PASS: ascent, PRN 25: rank 0 is entry 0 (150 Hz/s, -16000 Hz/s^2), the closest hypothesis is entry 0
ascent, PRN 25: row 1502 (delay 1502.20), Doppler -3152.91 Hz after the track offset of -1.59 Hz, signal -3150.00 Hz
```

| Test | Passes | Core cycles | Lane 1 behind lane 0 | Accumulator stalls |
|---|---|---|---|---|
| jerk_job | 3 | 1,285,164 | 76 to 90 cycles | 0.50 % per lane |
| jerk_long | 14 | 5,821,139 | 22 to 2,357 cycles | 0.47 % and 0.43 % |
| jerk_long_stall | 14 | 5,821,139 | 22 to 2,357 cycles | 0.47 % and 0.43 % |
| ascent | 10 | 4,178,591 | 83 to 2,356 cycles | 0.49 % and 0.50 % |

The walks of jerk_long were 5/-6, 5/-6, 6/-5, 1/0, 0/-1, 3/-3 and 3/-3 for
each PRN, so the candidate columns changed at 9 of the 13 pass boundaries.
The lanes drift apart by about 2,350 cycles at the PRN change, where lane 1
waits for the new replica.

## Final run

After the threshold was set to 0.4 dB and the read-back of words 12 to 15
was added to jerk_errors, the smoke set and the three long tests ran again
on the same RTL:

```
PASS jerk_job: 32 checks passed, 0 failed, exit code 0 (205 s, 6307 core cycles/s)
PASS jerk_errors: 42 checks passed, 0 failed, exit code 0 (20 s, 9617 core cycles/s)
27 passed, 0 failed
PASS ascent: 61 checks passed, 0 failed, exit code 0 (624 s, 6702 core cycles/s)
PASS jerk_long_stall: 65 checks passed, 0 failed, exit code 0 (851 s, 6848 core cycles/s)
PASS jerk_long: 64 checks passed, 0 failed, exit code 0 (873 s, 6679 core cycles/s)
PASS jerk_stall_identity: records and 14 grids identical
```

```
PASS: ascent, PRN 12: rank 0 best 44087, rank 1 best 37325 (entry 3), 0.72 dB apart, at least 0.40 dB
PASS: ascent, PRN 12: Doppler error +0.22 Hz within 12.5 Hz
PASS: ascent, PRN 25: rank 0 best 45089, rank 1 best 39943 (entry 3), 0.53 dB apart, at least 0.40 dB
PASS: ascent, PRN 25: Doppler error -2.91 Hz within 12.5 Hz
```

The smoke set (27 tests, two at a time) took 6 minutes 59 seconds. After
main was merged with the board event tests, and no RTL change, it has 31
tests and took 8 minutes 22 seconds, all passing (jerk_job 192 s,
jerk_errors 20 s).

## Before the jerk RTL

Before the jerk RTL was merged, jerk_job and jerk_errors ran on the RTL of
commit 4af58e2, which ignores words 12 and 13. jerk_job failed the records and all
three grids (47,535 to 49,272 of 65,536 cells differ) and dmax and dmin of
every pass. jerk_errors failed 9 checks, because the old check looks at
KCOL alone and lets the four KJERK entries run.

## Planted faults

Each fault was put into a copy of the RTL of d30ed60 and built as a
testbench of its own, or planted in the expectation with ``+spoil``.

| Fault | Test | Result |
|---|---|---|
| chirp generator steps by +2 JCHIRP instead of -2 JCHIRP | jerk_job | caught: records, three grids (41,667 to 44,513 cells) |
| column generator's second difference 4 KJERK instead of 8 KJERK | jerk_job | caught: records, three grids, dmax and dmin of three passes |
| column check drops the u = -19 end | jerk_errors | caught: the -425,999 and the 32-bit wrap entries run |
| running dmax and dmin of a lane not restarted at segment 0 | jerk_job | caught: pass 1 dmin -2, model -1 (records and grids equal) |
| scan reports lane 0's live dmax and dmin instead of the pass's | jerk_job | not caught |
| ``+spoil=jchirp`` (JCHIRP written with the wrong sign), ``+walk_changes=3`` | jerk_job | caught: records, three grids, the walk count |
| ``+spoil=fits`` (every verdict inverted) | jerk_errors | caught: every entry |
| ``+spoil=readback`` (bit 0 of each expected word inverted) | jerk_errors | caught: words 12 to 15 |
| ``+spoil=entry,truth`` | ascent | caught: entry, row and Doppler of both PRNs (1.70 and 2.20 samples, -24.78 and -27.91 Hz) |
| jerk_job on ``single_pass.case`` | jerk_job | caught: no jerk in the case, no walk change |
| one bit of grid 13 flipped in the jerk_long_stall dump | runner's identity check | caught: "grid_13.bin differs" |

The live-dmax fault is not caught because lane 0's segment dmax changes only
at the end of a segment, and the scan of a pass always ended before lane 0
finished segment 0 of the next pass. The largest lane skew seen was 2,357
cycles against a 20,480-cycle segment. The fault of the running dmax
carried over is caught only by the dmax and dmin check of the scan: the
candidate columns were one narrower at one end, and no peak sat there.

## Not run

The rest of the full set, the line coverage and CI as a whole were not run
on this RTL.
