# CI on a clean clone

`bash .ci/run` with CI=true and an empty HOME, on a fresh clone of commit
3b0c5a0, 13:06 to 13:21 (15 minutes, six stages at a time). The stage lines:

```
ok   constraints (0 s)
ok   documents (1 s)
ok   flow self-test (3 s)
ok   reference model (17 s)
ok   lint (17 s)
ok   model tests (19 s)
ok   fft unit (18 s)
ok   infrastructure unit (63 s)
ok   capture unit (71 s)
ok   control unit (82 s)
ok   peak search unit (13 s)
ok   lane unit (81 s)
ok   accumulator unit (94 s)
ok   top-level smoke (200 s)
ok   planted faults (350 s)
ok   synthesis (388 s)
ok   resources (0 s)
ok   pack (22 s)
18 passed, 0 failed
```

Nothing was skipped. Full-size place and route, the full top-level set, the
Murphi models and the model runs are outside CI and have their own records.
