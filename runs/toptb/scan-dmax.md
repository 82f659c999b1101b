# Scan dmax and dmin at the largest lane skew

A planted fault that had the scan report lane 0's live dmax and dmin instead
of the pass's was not caught by the top-level jerk tests (run record "Jerk
term at the top level"). We worked out where the live value can differ from
the latched one, wrote accumulator tests at that point, and found and fixed
a second way for the next pass's values to reach the last words of a scan.

## Where the values come from

Lane 0's back end keeps the running dmax and dmin of the segments it has
written and hands them down the Horner bank's context. The lane's seg_dmax
and seg_dmin register takes them at every last-segment update it pushes, so
it changes only at the first update of the next pass's last segment. The
accumulator latches seg_dmax and seg_dmin into pass_dmax and pass_dmin at
every lane 0 update of segment 19 that it accepts, copies them into
scan_dmax and scan_dmin while the scan waits to start, and drives s_dmax and
s_dmin from scan_dmax and scan_dmin in every cycle. The unit port list
promises seg_dmax and seg_dmin only while u_last updates are sent.

## Largest skew

The interlock lets lane 0 send every update of pass n, and of pass n + 1
only those to rows that the scan of pass n has cleared. The scan cannot
start before lane 1's first segment-19 update and reads a row only after
both lanes have written it. Pass n + 1's first segment writes every row,
among them the scan's last row, which counts as cleared only when the scan
ends. Lane 0 is therefore still inside the first segment of pass n + 1
when the scan of pass n ends. At most 20,479 of that segment's 20,480
updates come before the first one held on the scan's last row, and the
held one and at most five behind it fill the accumulator's two input
entries and the lane's four-entry skid buffer, which stops the lane. So at
most 20,485 updates of pass n + 1 have been pushed.

In the integrated design, lane 0's seg_dmax changes at the first update of
pass n + 1's segment 19, the 389,121st. Before that the lane must push at
least 389,120 - 20,485 = 368,635 more updates after the scan's end, one a
cycle at most, while the last word of the scan leaves the accumulator 9
cycles after its read is issued. By this argument the live read is
equivalent at the top level at every skew the interlock allows. No
top-level run shows it, because none can fail on it.

At the accumulator port the live value may change as soon as lane 0 has
sent its last segment-19 update, and at the largest skew that is before the
scan starts. The fault is then visible in every scan word. The old
accumulator bench already changed seg_dmax at lane 0's first update of the
next pass, so its random runs catch the plain form of the fault in the last
rows of a scan (179, 110 and 29 words in runs A, B and C), but not a live
read when the scan is armed.

## Tests

Two directed cases were added to the accumulator unit test
(`tb/unit/accum/accum_tb.cpp`), both with the walks 5/-6 and 1/0, the bench
driving seg_dmax and seg_dmin from the pass of lane 0's next update and
checking s_dmax and s_dmin on every scan word.

- `acc_walk_held`: lane 0 sends all of pass 0 by cycle 2,049, lane 1 starts
  its last segment at cycle 4,000 and writes a row every 12 cycles, and lane
  0's first pass 1 update targets the scan's last row (2047). seg_dmax
  carries pass 1's walk during all 16,384 scan words of pass 0.
- `acc_walk_next_pass`: lanes in step, pass 1 of two segments whose first
  follows the scan row by row, so pass 1's last segment arrives while the
  last words of pass 0's scan are still in the read-out.

## The second path and its fix

`acc_walk_next_pass` failed on the accumulator RTL of release 1.1 (commit b79ba39):

```
  scan word 16380 of pass 0: dmax 1 dmin 0, pass 5 -6
  scan word 16381 of pass 0: dmax 1 dmin 0, pass 5 -6
  scan word 16382 of pass 0: dmax 1 dmin 0, pass 5 -6
  run finished 1 after 32862 cycles, 0 order errors, 4 walk errors, 2 scans
FAIL acc_walk_next_pass: lane 0's first pass 1 update of its last segment taken at cycle 16389, last scan word of pass 0 at 16404, 4 words with a wrong dmax or dmin
65 passed, 1 failed
```

Both lanes' first pass 1 updates of segment 19 were granted two cycles after
the scan's end, the scan was armed at once and copied pass 1's walk into
scan_dmax, and the last four words of pass 0, still in the 9-stage read-out,
left with it. The cooldown of 31 cycles delays only the scan's start. The
copy now waits for the end of the cooldown as well (commit 100067c), 32
cycles after the scan's end. With 20 segments a pass this cannot happen in the integrated
design, but the specification lets a pass have two segments, and the
accumulator's own tests use such passes.

## Commands and results

```
make accum-test
make -j3 accum-mutants
make toptb-build TOPTB_JOBS=3
make toptb-smoke TOPTB_JOBS=3
python3 tb/top/run_tests.py --bin build/toptb/obj/Vtb_top --out build/toptb/jerkfull --set full --jobs 3 \
  --only jerk_long jerk_long_stall ascent
make lint synth resources
```

```
PASS acc_walk_held: lane 0 done with pass 0 at cycle 2049, lane 1's last segment from 4000 to 28564, lane 0's third pass 1 update taken at 28583, last scan word of pass 0 at 28590, pass 1's walk on seg_dmax during 16384 scan words, 0 words with a wrong dmax or dmin
PASS acc_walk_next_pass: lane 0's first pass 1 update of its last segment taken at cycle 16389, last scan word of pass 0 at 16404, 0 words with a wrong dmax or dmin
66 passed, 0 failed
33 passed, 0 failed
20 planted faults caught
31 passed, 0 failed
PASS jerk_long: 64 checks passed, 0 failed, exit code 0 (837 s, 6972 core cycles/s)
PASS jerk_stall_identity: records and 14 grids identical
4 passed, 0 failed
```

| Run | RTL | Result |
|---|---|---|
| accum-test, `acc_walk_held` | b79ba39 and fixed | pass, 0 words with a wrong dmax or dmin |
| accum-test, `acc_walk_next_pass` | b79ba39 | fail, 4 words |
| accum-test | fixed | 66 passed, 0 failed (behavioural macro), 33 passed, 0 failed (prototype wrapper, no directed cases), 1.0 min with its builds |
| accum-mutants | fixed | 20 planted faults caught, 4.4 min at three jobs |
| toptb-smoke | fixed | 31 passed, 0 failed, 5.6 min at three tests at a time (jerk_job 187 s, 32 checks) |
| jerk_long, jerk_long_stall, ascent | fixed | 4 passed, 0 failed (64, 65 and 61 checks, 837, 822 and 610 s), records and 14 grids identical between the two stall patterns |
| lint, synth, resources | fixed | pass (3.7 min for synthesis, 155 DP16KD as in release 1.1, 120 MULT18X18D against the limit of 140) |

The planted faults, each in a copy of `acq_accum.v`:

| Fault | Failing checks |
|---|---|
| `accum_live_walk`: s_dmax and s_dmin from seg_dmax and seg_dmin | acc_walk_held (16,384 words), acc_walk_next_pass (14,063 words), scan order and flags of runs A, B and C (179, 110, 29 words) |
| `accum_live_walk_wait`: scan_dmax and scan_dmin from seg_dmax and seg_dmin | acc_walk_held (16,384 words) |
| `accum_walk_any_update`: pass_dmax and pass_dmin taken at every lane 0 update | acc_walk_held (16,384 words) |
| `accum_walk_early_load`: scan_dmax and scan_dmin taken before the cooldown ends (the RTL before the fix) | acc_walk_next_pass (4 words) |

The skew conditions of `acc_walk_held` were seen to fail too: with lane 1's
delay and pacing and the held row taken out of a copy of the bench, it
failed with lane 0 done with pass 0 at cycle 2,340 and lane 1's last
segment from cycle 1. `acc_walk_held` alone takes 0.7 s (47,073 cycles).

A new row in the drawn table of planted faults was not added. Its rows come
from the drawing script's fixed operators, none of which turns one signal
into another, so the live read is planted by `make accum-mutants` with the
other hand-written accumulator faults.

## Not run

The rest of the full top-level set, line coverage, the out-of-context
run and place and route were not run on the fixed RTL. The
change adds one term to the load enable of twelve flops. `make
accum-mutants` is not part of CI.
