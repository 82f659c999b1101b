# USB bridge record protocol model

```
make model            # formal/run_model.sh formal/models.txt build/formal
make model-mutants    # formal/run_model.sh formal/mutants.txt build/formal/mutants
```

rumur v2025.02.02, verifier built with `cc -O2 -mcx16 ... -lpthread`, two
threads. Three candidate records of three words and five trace records of
four words, a candidate buffer of two records, a word FIFO of two words, a
usb side with four words in flight and two on the pins, TXE free at every
edge, both completion counts crossing with any delay, and a usb reset at any
time. The trace count is 2 bits with at most two incomplete records, the
same ratio as the design's 4 bits and eight, so the count wraps in the model.

```
	No error found.
	1555021 states, 6876324 rules fired in 19s.
```

The model was written before the bridge RTL changed for the trace records,
and its first runs found two faults in the bridge as it then was. Both
changed the design:

| Run | Report | Cause | Fix |
|---|---|---|---|
| 1 | trace records delivered and counted lost exceed TRACE_SENT | a usb reset forgot the two words on the pins, which the chip (not reset) could still take, so a record the host had whole was counted lost; with candidates only, a record was delivered twice | the usb side resolves the words on the pins through the reset and leaves its stream reset only when both are resolved; that state is cleared only by the core reset |
| 2 | candidate freed before the host had it whole | the word FIFO's write side left reset before the core had seen the stream go down, so the core pushed the tail of an old record into the new stream | the FIFO's write side stays in reset until the core has seen the stream go down |
| 3 | no error, 1,555,021 states | | |

Every broken variant fails with the whole name of the intended property
(`make model-mutants`, 26 passed, 0 failed over the three models, 4 min
22 s). The bridge's rows:

| Mutant | Change | Report |
|---|---|---|
| 1 | last trace record pushed is sent again after a restart | trace record delivered twice or out of order |
| 2 | lost count taken before the completion count crossed | trace records delivered and counted lost exceed TRACE_SENT |
| 3 | trace record chosen while restarting | trace records delivered and counted lost exceed TRACE_SENT |
| 4 | a waiting candidate cuts into a trace record | words of two records interleaved |
| 5 | candidate complete when its last word is driven | candidate freed before the host had it whole |
| 6 | pin-word acceptance reset with the stream | trace records delivered and counted lost exceed TRACE_SENT |
| 7 | trace count one bit short | more trace records in flight than the count can tell apart |
| 8 | FIFO released before the core saw the reset | candidate freed before the host had it whole |
| 9 | trace chosen while a candidate waits | trace record started while a candidate record waits |
| 10 | restart waits for every pushed trace record | every record ends delivered or counted (liveness) |
| 11 | trace record counted at its last word | USB_DROPPED and the good trace records differ from TRACE_SENT when idle |
| 12 | refused word not driven again | accepted word is not the oldest |

The model leaves out data, checksums and sequence numbers (so a data word
that looks like a header is not covered), the chip's depth, the core reset,
USB_RESENT, the trace buffer, ARM and the shot parity. The directed tests
that its counterexamples suggest (a reset in each cycle around a record's
last word, a candidate arriving at each word of a trace record) are not
written as separate tests; the top-level trace_usb_reset and reset_usb tests
and the bridge's development testbench cover parts of them.

`formal/run_model.sh` first accepted a broken variant when its expected text
appeared anywhere in the log (a one-letter text passed). It now requires the
text to be the whole name of the failed assertion, invariant or liveness
property; a run with the text `x` against a real log was rejected.
