# USB bridge record protocol model

```
make model            # formal/run_model.sh formal/models.txt build/formal
make model-mutants    # formal/run_model.sh formal/mutants.txt build/formal/mutants
```

rumur v2025.02.02 (Debian 2025.02.02-1), verifier built with
`cc -O2 -mcx16 ... -lpthread`, two threads for the design and one for each
broken variant. Three candidate records and five trace records of three words
each, a candidate buffer of two records, a trace store of two records, a word
FIFO of two words, a usb side with two words taken and one on the pins, TXE
free at every edge, both completion counts crossing with any delay, and a usb
reset at any time. The trace count is 2 bits with at most two incomplete
records, the same ratio as the design's 4 bits and eight, so the count wraps
in the model. A state is 168 bits.

```
	cover "trace record cut" hit 109438 times
	cover "candidate record cut with two words at the host" hit 41382 times
	cover "cut trace record cut again" hit 63176 times
	cover "cut candidate record cut again" hit 39524 times
	cover "cut trace record pushed again while a candidate record waits" hit 11000 times
	No error found.
	615969 states, 2869779 rules fired in 7s.
```

Three runs took 6, 7 and 7 s (one in `make model`, 1 min 44 s for the three
models, and two with `FORMAL_ONLY=usb_bridge`).

## Why the model changed

The bridge restarted its stream when the chip took a word out of order, and
the words taken before stayed at the host as a fragment with the next record
right behind it. The earlier model's host kept a record only when it got all
of its own words in order and ignored everything else, so it passed with that
rule. The host is now strict: every word must be the next word of its record,
and no part of a record may be left once the stream is idle. The model
follows the new rules. One word is on the pins at a time, a record cut by a
usb reset is pushed again whole and first, and the usb side drops the words
of it that the host already has. The cut trace record comes from a store of
the incomplete trace records, and USB_RESENT counts each cut record once.

Trace records were cut down from four words to three, and the usb side's
queue from four words to two. Three words is the shortest record that can be
cut after either of two words and cut again after its replay has put one more
word at the host. The old model had 1,555,021 states in 19 s.

## Runs

| Run | Result | Cause | Fix |
|---|---|---|---|
| 1 | read of undefined value in `store[i]` after 5,726 states | the store shift copied an empty slot | shift copies an empty slot as undefined |
| 2 | no error, 661,778 states, 6 s | | |
| 3 | no error, 615,969 states, 7 s | USB_RESENT moved to the end of the cut record, as the RTL counts it, with a ghost check at each count | |
| 4 | `make model-mutants`, 33 passed, 2 failed | with two threads, mutant 17 reported the strict host's assertion in place of the fragment invariant, and mutant 10 reported a cover not hit in place of its liveness property | covers apply to the design only, and broken variants run on one thread |
| 5 | `make model-mutants`, 35 passed, 0 failed, 6 min 23 s | | |
| 6 | design and its 21 variants again (`FORMAL_ONLY=usb_bridge`), 22 passed, 1 min 11 s | mutant 20 moved out of the assertion into the count it breaks | same states for every row |

The earlier runs of this model found two faults that still shape the design:
a usb reset forgot the words on the pins, which the chip could still take, and
the word FIFO's write side left reset before the core had seen the stream go
down. Mutants 6 and 8 keep both.

| | Before | After |
|---|---|---|
| Host | kept a record when its own words came in order | every word the next one of its record, no fragment at idle |
| Words on the pins | two, restart after a word out of order | one, a refused word driven again |
| Record cut by a usb reset | sent again from word 0 (candidate) or lost (trace) | pushed again whole and first, words at the host dropped |
| States | 1,555,021 in 19 s | 615,969 in 6-7 s |
| Broken variants | 12 | 21 |

## Broken variants

Each variant fails with the whole name of its property. The state counts are
from run 5, with one verifier thread.

| Mutant | Change | Report | States |
|---|---|---|---|
| 1 | last trace record pushed is sent again after a restart | trace record delivered twice or out of order | 53,363 |
| 2 | lost count taken before the completion count crossed | trace records delivered and counted lost exceed TRACE_SENT | 5,815 |
| 3 | trace record chosen while restarting | trace records delivered and counted lost exceed TRACE_SENT | 222 |
| 4 | a waiting candidate cuts into a trace record | words of two records interleaved | 28 |
| 5 | candidate complete when its last word is driven | candidate freed before the host had it whole | 2,299 |
| 6 | pin-word acceptance reset with the stream | fragment left at the host while the stream is idle | 1,028 |
| 7 | trace count one bit short | more trace records in flight than the count can tell apart | 196 |
| 8 | FIFO released before the core saw the reset | words at the host are not whole records back to back | 792 |
| 9 | trace chosen while a candidate waits | trace record started while a candidate record waits | 7 |
| 10 | restart waits for every pushed trace record | every record ends delivered or counted (liveness) | 97,210 |
| 11 | trace record counted at its last word | USB_DROPPED and the good trace records differ from TRACE_SENT when idle | 215 |
| 12 | refused word not driven again | words at the host are not whole records back to back | 776 |
| 13 | next word driven before the last is resolved | words at the host are not whole records back to back | 452 |
| 14 | earlier rule, restart after a word out of order | words at the host are not whole records back to back | 452 |
| 15 | words of the cut record not skipped | words at the host are not whole records back to back | 2,174 |
| 16 | one word too many skipped | words at the host are not whole records back to back | 4,221 |
| 17 | skipped words counted off k | fragment left at the host while the stream is idle | 3,697 |
| 18 | cut trace record waits behind candidate records | words at the host are not whole records back to back | 3,404 |
| 19 | cut trace record also counted lost | trace records delivered and counted lost exceed TRACE_SENT | 2,583 |
| 20 | cut trace records left out of USB_RESENT | USB_RESENT does not count each cut record once | 7,856 |
| 21 | trace store one record short | words at the host are not whole records back to back | 5,794 |

Mutants 13 and 14 end with the same 452-state counterexample. The chip
refuses word 0 of a trace record and takes word 1, and the strict host stops
there, before the restart of mutant 14 matters.

## Checks seen to fail

The new checks failed on purpose before they were trusted. A copy of the
model with the usb reset rule disabled left all five covers not hit (30,096
states). A copy that never wrote a trace record into the store failed with
"cut trace record not in the store" (615 states). `FORMAL_ONLY=nomatch` ran no
row and `run_model.sh` exited 1 with "0 passed, 0 failed".

## Not checked

Data, checksums and sequence numbers, the chip's depth, the core reset, drops
before the framer, ARM and the shot parity are not modeled. The framer
finishes a trace record in one step, so the rule that a cut trace record is
replayed only once its last word is in the store is assumed. The directed
tests usb_cut_replay and usb_cut_twice run at the top level (182 and 191
checks), and usb_bounce_push checks that the refused word is the next one
taken.
