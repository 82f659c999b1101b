# CI on a clean clone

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
