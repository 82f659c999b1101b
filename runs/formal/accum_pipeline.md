# Accumulator pipeline model

```
make model            # formal/run_model.sh formal/models.txt build/formal
make model-mutants    # formal/run_model.sh formal/mutants.txt build/formal/mutants
```

rumur v2025.02.02, verifier built with `cc -O2 -mcx16 ... -lpthread`, two
threads. The model is 3 rows by 2 columns in 2 banks, two lanes, two passes of
two segments, skid buffers of two entries.

```
	* The size of each state is 226 bits (rounded up to 29 bytes).
	No error found.
	429009 states, 2190756 rules fired in 109s.
```

Three runs gave the same count, in 98 s, 99 s and 109 s. About 18 s of that
is exploration and the rest the liveness proof.

The first two runs stopped on faults of the model, not of the design. Both
lanes could open the same segment in one cycle with the same column (fixed by
a joint guard on the two lanes' choices), and a row difference underflowed in
rumur's unsigned arithmetic (rewritten as `(row + ROWS - start) % ROWS`).
After that the design ran clean with the decisions listed in the protocol
models document: the per-lane row test of the scan, a row counted as cleared
when the scan issues its last cell, held updates out of the arbitration, two
skid entries, and one forwarding path that relies on the macro's new-data
read-during-write.

Every broken variant fails with the intended report:

| Mutant | Change | Report | States |
|---|---|---|---|
| 1 | no forwarding | scanned value differs from the updates of the pass | 173,406 |
| 2 | next-pass updates not held | update written before its row was cleared | 81,282 |
| 3 | rows counted from the later start for both lanes | scan reads a cell before its last update | 72,467 |
| 4 | held lane 0 update still wins its bank | deadlock | 180,502 |
| 5 | skid buffer of one entry | scanned value differs from the updates of the pass | 260,866 |
| 6 | lane 1 not stalled on a bank conflict | scanned value differs from the updates of the pass | 1,554,875 |
| 7 | updates accepted during the clear | scanned value differs from the updates of the pass | 479,133 |
| 8 | macro returns old data on read-during-write | scanned value differs from the updates of the pass | 509,285 |

The whole `make model-mutants` run (both models) took 3 min 35 s. State
counts of a failing run vary from run to run, because two threads race to the
first error.

The counterexample of mutant 1, from `make formal-traces` (cycles 1 to 3
are the clear, and "issued" names the operation each bank issued in that cycle):

```
  6 L0 send                       L1 send                       issued b0: L0 r1 c1 p0  b1: L1 r1 c0 p0         scan -
  7 L0 new segment start r2 c0    L1 new segment start r2 c1    issued b0: L1 r2 c0 p0  b1: L0 r2 c1 p0         scan -
  8 L0 -                          L1 -                          issued b0: L0 r2 c0 p0  b1: L1 r2 c1 p0         scan row 2+0 col 0
 11 L0 -                          L1 -                          issued b0: scan r2 c0 p0  b1: -                 scan row 2+0 col 1
 12 cycle, choice0: 0, choice1: 0  <- error in this step
error: Assertion failed: build/formal/mutants/accum_pipeline_m1.m:355.9-356.62: scanned value differs from the updates of the pass
```

Lane 1 ends segment 0 on cell (2, 0) in cycle 7, and lane 0 opens segment 1 on
the same cell in cycle 8, so its read misses the sum still in the write stage.
The scan reads the cell in cycle 11 and gets 1 where two updates were sent.
This is the `acc_same_cell` test with d = 1.

Not checked: the crossbar's pipeline registers, value widths and saturation,
several columns per lane and row, the stall budget.
