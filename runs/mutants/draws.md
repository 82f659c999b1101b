# Planted faults

The table flow/mutants.tsv is drawn by `flow/mutants.py draw` and run by
`make mutants` (part of CI), which applies each row to a copy of the tree and
requires the named check to fail.

| Draw | Command | Rows |
|---|---|---|
| 1 | `flow/mutants.py draw --seed 20261221 --count 3` over the tracked RTL | M01 to M03 |
| 1 | `flow/mutants.py draw --seed 20261222 --count 1 constraints/acq_top.lpf flow/check_resources.py` | M04 |
| 2 | `flow/mutants.py draw --seed 20261223 --count 1` over the tracked RTL | M05 |

First run (draw 1): M01 caught by control-test, M03 caught by lane-test (3 passed,
2 failed), M04 caught by flow-selftest, and M02 missed by lane-test.

M02 changes the reset value of the segment store's `write_address` from 0 to
1. The register is only used together with `write_pending`, which resets to 0
and is set in the same cycle that `write_address` is loaded from the read
address, so the reset value never reaches the macro. The fault is equivalent.
It stays in the table marked `equivalent`, and M05 was drawn in its place.

Run of M05 alone (`flow/mutants.py run --only M05`): caught by infra-test
(the library-cell collision checks).
