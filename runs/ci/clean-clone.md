# CI on a clean clone

## Commit 79249ac (release 1.4 and its records)

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
79249ac (release 1.4, commit 8cffb6e, with its run records and the bridge's
out-of-context target on top), 07:28 to
07:38 UTC (10 minutes) on an otherwise idle machine with 2.0 GHz cores. It
ended `21 passed, 0 failed`. The top-level smoke set has 49 tests and runs
four at a time (505 s). Later commits change only documents and records.

```
ok   constraints (0 s)
ok   documents (1 s)
ok   four-state run (5 s)
ok   lint (10 s)
ok   reference model (11 s)
ok   flow self-test (14 s)
ok   fft unit (12 s)
ok   model tests (25 s)
ok   infrastructure unit (40 s)
ok   control unit (82 s)
ok   lane trace probe (49 s)
ok   peak search unit (9 s)
ok   capture unit (37 s)
ok   accumulator unit (94 s)
ok   lane unit (126 s)
ok   synthesis (247 s)
ok   resources (0 s)
ok   pack (22 s)
ok   netlist cell models (29 s)
ok   planted faults (444 s)
ok   top-level smoke (505 s)
21 passed, 0 failed
```

## Commit b69f69d (release 1.3 and its records)

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
b69f69d (release 1.3, commit 5093122, with the two adapted full-set tests,
the release flow's CI scheduling and the run records on top), 01:43 to
01:52 UTC (9 minutes) on an otherwise idle machine with 2.0 GHz cores. It
ended `21 passed, 0 failed`. The top-level smoke set has 42 tests and runs
four at a time (466 s). Later commits change only documents and records.

```
ok   constraints (0 s)
ok   documents (1 s)
ok   four-state run (6 s)
ok   lint (12 s)
ok   flow self-test (12 s)
ok   reference model (13 s)
ok   fft unit (12 s)
ok   infrastructure unit (39 s)
ok   model tests (29 s)
ok   control unit (86 s)
ok   lane trace probe (49 s)
ok   peak search unit (8 s)
ok   capture unit (34 s)
ok   accumulator unit (86 s)
ok   lane unit (124 s)
ok   synthesis (248 s)
ok   resources (0 s)
ok   pack (21 s)
ok   netlist cell models (26 s)
ok   planted faults (411 s)
ok   top-level smoke (466 s)
21 passed, 0 failed
```

## Commit d72094a (release 1.2 and its records)

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
d72094a (release 1.2, commit 25ece71, with the release flow's scheduling fix
and the run records on top), 09:40 to 09:58 UTC (18 minutes) on an otherwise
idle machine with 2.0 GHz cores. It ended `21 passed, 0 failed`. The
top-level smoke set has 39 tests and runs four at a time (858 s). Later
commits change only run records and the README.

```
ok   constraints (0 s)
ok   documents (2 s)
ok   flow self-test (12 s)
ok   lint (18 s)
ok   four-state run (18 s)
ok   reference model (26 s)
ok   fft unit (22 s)
ok   model tests (52 s)
ok   infrastructure unit (82 s)
ok   lane trace probe (106 s)
ok   peak search unit (13 s)
ok   control unit (209 s)
ok   accumulator unit (166 s)
ok   capture unit (73 s)
ok   lane unit (261 s)
ok   synthesis (454 s)
ok   resources (0 s)
ok   pack (37 s)
ok   netlist cell models (51 s)
ok   planted faults (917 s)
ok   top-level smoke (858 s)
21 passed, 0 failed
```

## Commit d83f8d6 (release 1.1 and its records)

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
d83f8d6 (release 1.1, commit 282238d, with its run records on top), 00:41 to
00:52 (11.0 minutes) on an otherwise idle machine apart from one read-only
review. It ended `21 passed, 0 failed`. A second fresh clone, of commit
2a6ee74 (document and record fixes on top), ended `21 passed, 0 failed` in
10.5 minutes at 01:07. Later commits change only this record.

```
ok   constraints (0 s)
ok   documents (1 s)
ok   flow self-test (7 s)
ok   four-state run (7 s)
ok   lint (12 s)
ok   reference model (14 s)
ok   fft unit (11 s)
ok   infrastructure unit (42 s)
ok   model tests (30 s)
ok   lane trace probe (54 s)
ok   control unit (96 s)
ok   peak search unit (9 s)
ok   capture unit (38 s)
ok   accumulator unit (91 s)
ok   lane unit (136 s)
ok   synthesis (251 s)
ok   resources (0 s)
ok   pack (20 s)
ok   netlist cell models (26 s)
ok   planted faults (399 s)
ok   top-level smoke (557 s)
21 passed, 0 failed
```

## Commit 747ff99

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
747ff99 (the jerk term, the board event tests and the four-snapshot option
of the model runs), 21:21 to 21:32 (10.9 minutes) on an otherwise idle
machine. It ended `21 passed, 0 failed`. Later commits change only this
record and the README.

```
ok   constraints (0 s)
ok   documents (1 s)
ok   flow self-test (6 s)
ok   four-state run (6 s)
ok   lint (10 s)
ok   reference model (12 s)
ok   fft unit (12 s)
ok   infrastructure unit (36 s)
ok   model tests (26 s)
ok   control unit (80 s)
ok   lane trace probe (45 s)
ok   peak search unit (7 s)
ok   capture unit (32 s)
ok   accumulator unit (85 s)
ok   lane unit (122 s)
ok   synthesis (240 s)
ok   resources (0 s)
ok   pack (21 s)
ok   netlist cell models (27 s)
ok   planted faults (392 s)
ok   top-level smoke (565 s)
21 passed, 0 failed
```


## Commit 790820f (jerk term, board event tests)

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
790820f, 18:59 to 19:11 (12.3 minutes), beside the full top-level set with
coverage (eight jobs) on the same machine. It ended `21 passed, 0 failed`.
The smoke set now has 31 tests and the planted faults M08, M10 and M12 of the
jerk term. Later commits change only documents and records.

```
ok   constraints (0 s)
ok   documents (1 s)
ok   flow self-test (7 s)
ok   four-state run (6 s)
ok   lint (11 s)
ok   reference model (12 s)
ok   fft unit (13 s)
ok   infrastructure unit (36 s)
ok   model tests (26 s)
ok   lane trace probe (52 s)
ok   control unit (95 s)
ok   peak search unit (8 s)
ok   accumulator unit (101 s)
ok   capture unit (45 s)
ok   lane unit (153 s)
ok   synthesis (279 s)
ok   resources (0 s)
ok   pack (20 s)
ok   netlist cell models (28 s)
ok   planted faults (458 s)
ok   top-level smoke (642 s)
21 passed, 0 failed
```


## Commit dc7d0c6 (release 1.0 records)

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
dc7d0c6, 07:06 to 07:20 (14 minutes) on an otherwise idle machine. Later
commits change only this record and the README.

```
ok   constraints (0 s)
ok   documents (3 s)
ok   flow self-test (15 s)
ok   four-state run (25 s)
ok   lint (33 s)
ok   reference model (33 s)
ok   fft unit (29 s)
ok   model tests (52 s)
ok   infrastructure unit (91 s)
ok   control unit (132 s)
ok   peak search unit (16 s)
ok   lane trace probe (109 s)
ok   capture unit (74 s)
ok   lane unit (164 s)
ok   accumulator unit (170 s)
ok   synthesis (659 s)
ok   resources (0 s)
ok   planted faults (666 s)
ok   pack (52 s)
ok   netlist cell models (70 s)
ok   top-level smoke (647 s)
21 passed, 0 failed
```

## Commit 2131595

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
2131595, 03:48 to 04:04 (16 minutes), while the model's handoff runs and a
netlist build took six cores beside it. The new stages are the netlist cell
models and, in the smoke set, the SPI timing tests and trace_reset_adc; the
four-state run now drops PLL lock.

```
ok   constraints (0 s)
ok   documents (2 s)
ok   flow self-test (14 s)
ok   four-state run (25 s)
ok   lint (31 s)
ok   reference model (32 s)
ok   fft unit (43 s)
ok   infrastructure unit (102 s)
ok   model tests (78 s)
ok   control unit (197 s)
ok   peak search unit (21 s)
ok   lane trace probe (152 s)
ok   lane unit (228 s)
ok   capture unit (106 s)
ok   accumulator unit (244 s)
ok   synthesis (705 s)
ok   resources (0 s)
ok   pack (49 s)
ok   netlist cell models (63 s)
ok   planted faults (759 s)
ok   top-level smoke (721 s)
21 passed, 0 failed
```

## Commit 4e5c8f0

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
4e5c8f0, 01:15 to 01:28 (12 minutes 55 seconds), while a netlist build ran
beside it. Later commits change only this record and the README.

```
ok   constraints (0 s)
ok   documents (1 s)
ok   flow self-test (11 s)
ok   four-state run (13 s)
ok   lint (24 s)
ok   reference model (26 s)
ok   fft unit (28 s)
ok   model tests (59 s)
ok   infrastructure unit (90 s)
ok   control unit (149 s)
ok   peak search unit (17 s)
ok   lane trace probe (110 s)
ok   lane unit (175 s)
ok   capture unit (85 s)
ok   accumulator unit (189 s)
ok   synthesis (632 s)
ok   resources (0 s)
ok   pack (36 s)
ok   planted faults (679 s)
ok   top-level smoke (580 s)
20 passed, 0 failed
```

## Commit a72c8d9

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
a72c8d9, 22:24 to 22:34 (9 minutes 52 seconds), while the last tests of the
full set and a netlist build shared the machine. The lane's trace probe is a
stage of its own, and the smoke set has four trace tests and two bridge
protocol tests.

```
ok   constraints (0 s)
ok   documents (2 s)
ok   flow self-test (9 s)
ok   four-state run (9 s)
ok   reference model (23 s)
ok   lint (25 s)
ok   fft unit (25 s)
ok   model tests (44 s)
ok   infrastructure unit (70 s)
ok   control unit (109 s)
ok   peak search unit (13 s)
ok   lane trace probe (84 s)
ok   lane unit (129 s)
ok   capture unit (60 s)
ok   accumulator unit (148 s)
ok   synthesis (486 s)
ok   resources (0 s)
ok   pack (36 s)
ok   planted faults (548 s)
ok   top-level smoke (440 s)
20 passed, 0 failed
```

## Commit cad74bf, on a loaded machine

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
cad74bf, while four place-and-route seeds, a coverage run, a detection run
and long simulations shared the machine (load average 15 to 21 on 15 cores).
It took about 45 minutes and ended `17 passed, 2 failed`:

```
ok   constraints (1 s)
ok   documents (5 s)
ok   flow self-test (39 s)
ok   four-state run (45 s)
ok   lint (69 s)
ok   reference model (105 s)
FAIL control unit (156 s), exit 2, log build/ci/control-test.log:
ok   fft unit (102 s)
ok   model tests (197 s)
ok   infrastructure unit (367 s)
ok   peak search unit (82 s)
ok   capture unit (354 s)
ok   accumulator unit (566 s)
ok   lane unit (664 s)
FAIL planted faults (947 s), exit 2, log build/ci/mutants.log:
ok   synthesis (1556 s)
ok   resources (1 s)
ok   pack (57 s)
ok   top-level smoke (1364 s)
17 passed, 2 failed
```

Both failures were time limits, not faults. The control unit's register
testbench, which now simulates the trace unit too, ran past its 150 s limit
(`build/control/tb_ctrl: exit status 124`), and the constraints row M07 of the
planted faults synthesizes the whole design again in its copy, which took
longer than the 900 s row limit (`FAIL M07 constraints/acq_top.lpf: pack
timed out`). The limits were raised to 450 s (commit 6b2e4fe) and 1,800 s
(commit 1e8bd41). On a fresh clone of commit 4910d63, `make control-test
mutants` then passed: the register testbench `564 passed, 0 failed` at both
SCK settings, and the planted faults `6 passed, 0 failed` with M07 caught by
the pack stage.

## Commit a787140

`bash .ci/run` with CI=true and an empty HOME on a fresh clone of commit
a787140, 19:18:46 to 19:31:52 (13 minutes), while two place-and-route seeds
and two long simulations were still running on the machine. Later commits
change only documents, run records and the README.

```
ok   constraints (0 s)
ok   documents (2 s)
ok   flow self-test (13 s)
ok   four-state run (15 s)
ok   lint (25 s)
ok   reference model (28 s)
ok   fft unit (26 s)
ok   model tests (55 s)
ok   infrastructure unit (102 s)
ok   peak search unit (20 s)
ok   control unit (193 s)
ok   capture unit (92 s)
ok   lane unit (188 s)
ok   accumulator unit (164 s)
ok   synthesis (540 s)
ok   resources (0 s)
ok   pack (41 s)
ok   planted faults (592 s)
ok   top-level smoke (592 s)
19 passed, 0 failed
```

## Commit 3cf3dcf

`bash .ci/run` with CI=true and an empty HOME, on a fresh clone of commit
3cf3dcf, 13:41 to 13:51 (under 10 minutes, six stages at a time). The stage
lines:

```
ok   constraints (0 s)
ok   documents (2 s)
ok   flow self-test (4 s)
ok   four-state run (13 s)
ok   reference model (21 s)
ok   lint (24 s)
ok   model tests (25 s)
ok   fft unit (25 s)
ok   infrastructure unit (81 s)
ok   capture unit (93 s)
ok   peak search unit (16 s)
ok   control unit (111 s)
ok   lane unit (116 s)
ok   accumulator unit (133 s)
ok   top-level smoke (250 s)
ok   planted faults (363 s)
ok   synthesis (493 s)
ok   resources (0 s)
ok   pack (29 s)
19 passed, 0 failed
```

An earlier clean-clone run of commit 3b0c5a0 (before the four-state stage)
ended 18 passed, 0 failed in 15 minutes while place and route ran beside it.
Nothing was skipped. Full-size place and route, the full top-level set, the
Murphi models and the model runs are outside CI and have their own records.
