# Planted faults

The table flow/mutants.tsv is drawn by `flow/mutants.py draw` and run by
`make mutants` (part of CI), which applies each row to a copy of the tree and
requires the named check to fail.

| Draw | Command | Rows |
|---|---|---|
| 1 | `flow/mutants.py draw --seed 20261221 --count 3` over the tracked RTL | M01 to M03 |
| 1 | `flow/mutants.py draw --seed 20261222 --count 1 constraints/acq_top.lpf flow/check_resources.py` | M04 |
| 2 | `flow/mutants.py draw --seed 20261223 --count 1` over the tracked RTL | M05 |
| 3 | `flow/mutants.py draw --seed 20261225 --count 1 $(git ls-files 'rtl/*.v')` | M06 |
| 3 | `flow/mutants.py draw --seed 20261226 --count 1 constraints/acq_top.lpf` | M07 |
| 4 | `flow/mutants.py draw --seed 20261227 --count 1 --new-since 4af58e2 --match 'jerk_column\|jerk_slope\|column_diff\|chirp_start\|chirp_diff\|kjerk40' rtl/core/acq_lane_frontend.v` | M08 |
| 4 | the same with `--seed 20261228` and `--match 'segment_freq0\|segment_chirp\|chirp48'` (the dechirp) | M09 |
| 4 | `flow/mutants.py draw --seed 20261229 --count 1 --new-since 4af58e2 --match 'walk_\|kjerk42\|kcol42' rtl/core/acq_sequencer.v` | M10 |
| 4 | the dechirp again with `--seed 20261230` and `--seed 20261231` | M11, M12 |

First run (draw 1): M01 caught by control-test, M03 caught by lane-test (3 passed,
2 failed), M04 caught by flow-selftest, and M02 missed by lane-test.

M02 changes the reset value of the segment store's `write_address` from 0 to
1. The register is only used together with `write_pending`, which resets to 0
and is set in the same cycle that `write_address` is loaded from the read
address, so the reset value never reaches the macro. The fault is equivalent.
It stays in the table marked `equivalent`, and M05 was drawn in its place.

Run of M05 alone (`flow/mutants.py run --only M05`): caught by infra-test
(the library-cell collision checks).

M03 turns the reset loop of the lane FIFO into `i = i - 1`. The copy builds,
but the simulation never leaves the first reset (run alone it was killed by
`timeout 20` with exit code 124), so the lane test fails only by its own
time-out and says nothing about the checks. The row stays in the table with
the status `removed-hangs`, `flow/mutants.py run` skips it, and M06 was drawn
in its place (draw 3).

M04 changes the multiplier limit inside the resource checker, so it tests the
checker rather than the design. Draw 3 adds M07, a row in the constraints
whose effect is on the design: the reset pin's I/O standard is changed to
LVCMOS25 in a 3.3 V bank. Constraint rows are caught by the pack stage, which
packs the design with the constraints and checks the packed I/O cells with
flow/check_io.py against the interface document's port table (standard of
every pin, one I/O cell per port bit, the side the requirements give each
interface, one VCCIO per bank) and the clock frequencies that nextpnr applied
against the specification's clock table (flow/check_pack.py). Neither check
compares the file with its generator.

Draw 4 adds rows on the jerk term's new lines only (`--new-since` the commit
before its RTL, `--match` the signals of the generators' jerk arithmetic, of
the dechirp and of the sequencer's column check). Run with
`flow/mutants.py run --only M08 M09 M10`, then M11 and M12 alone, on
commit 2948636:

| Row | Fault | Check | Result |
|---|---|---|---|
| M08 | chirp generator start `+ (jchirp40 << 1)` made `-` | lane-test | caught |
| M09 | reset value of `segment_freq0` 0 made 1 | lane-test | missed, equivalent |
| M10 | column check `walk_first < -22,420 \|\| walk_first > 22,420` made `&&` | control-test | caught |
| M11 | reset value of `segment_chirp` 0 made 1 | lane-test | missed, equivalent |
| M12 | NCO start `cur_freq - (chirp48 << 13)` made `+` | lane-test | caught |

M09 and M11 are equivalent. Both registers are loaded from the chirp
generator in every enabled cycle, and the sampler reads them only at a
segment's first block, at the earliest three cycles after the pass's setup,
so their reset values never reach the mixer. They stay in the table marked
`equivalent`, and M12 was drawn in their place from the same lines.

Draw 5 follows the release 1.2 changes. The lane front end
now carries the segment chirp in its block record, so the registers of M09
and M11 are deleted and their rows are marked `removed-deleted`. M12's line
was rewritten into the sampler's NCO start, and its fault follows it. The
draw took three rows from the lines added since b79ba39 in the front end and
the SPI slave (`flow/mutants.py draw --seed 21 --count 3 --new-since b79ba39`),
and `flow/mutants.py run --build build --only M12 M13 M14 M15` on commit
25ece71 gave `4 passed, 0 failed`:

| Row | Fault | Check | Result |
|---|---|---|---|
| M12 | NCO start `cur_freq - (chirp48 << 13)` made `+` | lane-test | caught |
| M13 | SPI frame start `cs_fall && cs_seen_high` inverted | control-test | caught |
| M14 | record width `2 + 1 + ...` made `2 - 1 + ...` | lane-test | caught |
| M15 | SPI frame start `cs_fall && cs_seen_high` made `\|\|` | control-test | caught |
