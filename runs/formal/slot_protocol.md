# Slot handover model

```
make model            # formal/run_model.sh formal/models.txt build/formal
make model-mutants    # formal/run_model.sh formal/mutants.txt build/formal/mutants
```

rumur v2025.02.02, verifier built with `cc -O2 -mcx16 ... -lpthread`, two
threads. Two slots of two words, a two-sample adc FIFO, a one-word capture
write queue and a message queue from the sequencer to the search.

```
	* The size of each state is 94 bits (rounded up to 12 bytes).
	No error found.
	1111728 states, 12148728 rules fired in 11s.
```

Three runs gave the same count, in 10 s, 11 s and 11 s.

The first two runs failed, and both changed the design rather than the model:

| Run | Report | Cause | Fix |
|---|---|---|---|
| 1 | search queue overflow, 3,750 states | firmware wrote STOP several times during one job, and each became a message | the sequencer sends one stop per job and merges later ones |
| 2 | search queue overflow, 15,328 states | a stop crossed the job end and sat ahead of the next job start, and the next STOP filled the two-entry queue | the search ignores a stop while idle, and the queue holds three messages (a stop kept as a level that the sequencer drops at job end avoids the queue) |
| 3 | no error, 1,111,728 states | | |

Every broken variant fails with the intended report:

| Mutant | Change | Report | States |
|---|---|---|---|
| 1 | capture may start into the searched slot | invariant "search runs only on a valid slot that is not being captured" | 14,676 |
| 2 | done reported when the last word is queued | snapshot marked valid with a lost or stale word | 1,776 |
| 3 | clock loss ignored during capture | snapshot marked valid with a lost or stale word | 17,411 |
| 4 | word pointer kept after an aborted capture | snapshot marked valid with a lost or stale word | 2,893 |
| 5 | capture refused after a loss until an adc reset | liveness "capture resumes after a clock loss without a reset" violated | 1,632,608 |
| 6 | stop while idle not expected | stop with no job | 12,524 |

State counts of a failing run vary from run to run, because two threads race
to the first error. The end of the counterexample of mutant 1, from
`make formal-traces`:

```
 10 sequencer takes a capture result
 11 firmware starts a search job, slot: 0
 12 firmware arms a capture, slot: 0
 13 search takes a message  <- error in this step
error: invariant "search runs only on a valid slot that is not being captured" failed
```

Slot 0 is valid in step 10, the job on it is queued in step 11, and the
capture start in step 12 clears the valid bit before the search takes its job
in step 13.

This is the `slot_arm_searched` test. The interface leaves the case to
firmware, and the model shows that the hardware has to refuse the capture.

Not checked: reset durations, core and usb resets, time stamps, a dropped adc
sample, the job's status codes.
