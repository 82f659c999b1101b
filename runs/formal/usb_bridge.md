# USB bridge record protocol model

```
make model            # formal/run_model.sh formal/models.txt build/formal
make model-mutants    # the same, then formal/run_model.sh formal/mutants.txt build/formal/mutants
```

rumur v2025.02.02 (Debian 2025.02.02-1), verifier built with
`cc -O2 -mcx16 ... -lpthread`, two threads for the design and one for each
broken variant. Three candidate records of three words and four trace
records of two words, a candidate buffer of two records, a word FIFO of two
words, a usb-side record buffer of four words, `usb_txe_n` free at every
edge, both completion counts crossing with any delay, usb resets at any time,
and three core resets, losses of lock or pin resets in all. The trace count
is 2 bits with at most two incomplete records, the same ratio as the
design's 4 bits and eight. A state is 173 bits.

```
	cover "candidate record finished through a usb reset" hit 222305 times
	cover "trace record finished through a usb reset" hit 146988 times
	cover "record finished through a core reset" hit 7364 times
	cover "record finished through a loss of lock" hit 12110 times
	cover "first word on the pins when the stream goes down" hit 211916 times
	cover "record finished while another waits in the buffer" hit 176120 times
	cover "usb reset and core reset during one record" hit 6055 times
	cover "fragment at the host when the pin reset may come" hit 523714 times
	No error found.
	1910114 states, 13034800 rules fired in 26s.
```

Four runs took 28, 28, 24 and 26 s (the first in `make model-mutants`, the
others in `make model`, all with `FORMAL_ONLY=usb_bridge`). About 10 s of
each goes into the search and the rest into the liveness proof. A fifth run
took 34 s while another verifier shared the machine and is not counted.

## Why the model changed

The bridge now knows at each usb_clk edge whether the chip takes the word on
the pins, gathers each record whole before driving it, and finishes a record
that the chip has started through a usb reset, a core reset and a loss of
lock. The core side no longer pushes a cut record again, so the trace store,
the skipped words and the cut-record crossing of the earlier model are gone.
The model now has a record buffer and a finisher on the usb side, core
resets, losses of lock and pin resets beside the usb reset, and a host that
drops its partial record at a pin reset. Ghost bases mark the records from
before the last core reset, so the host accepts such a record only when it
was in progress at the reset.

The core resets, losses of lock and pin resets are limited to three in a
run. Each of them clears a hung bridge, so without a limit the liveness
check passes a model that hangs. Variant 2, whose finisher hangs, passed
with no limit (run 8).

## Runs

| Run | Result | Cause | Fix |
|---|---|---|---|
| 1 | no error, 1,057,186 states, 12 s, with two-word candidate records and two resets | | |
| 2 | 25 variants, 23 failed and 2 passed | variant 11 had no switch yet, and variant 14 left on the completion term that stands for the RTL's one-edge delay, so its mark still came in time | 11 became "new record started while the stream is down", 14 switches off both marks |
| 3 | in the same runs, variant 7 reported USB_RESENT in place of a count | a usb reset after a core reset marked the record from before it as cut, though that record counts nowhere | the usb reset marks a record as cut only if it is not from before a core reset |
| 4 | no error, 1,496,682 states, 19 s, with three resets | | |
| 5 | no error, 1,319,168 states, 18 s, with three-word candidate records | | |
| 6 | no error, 1,910,114 states, 26 s, with both | | kept |
| 7 | `make model-mutants FORMAL_ONLY=usb_bridge`, 1 passed then 25 passed, 0 failed, 3 min 49 s | | |
| 8 | variant 2 with no limit on the resets: no error, 1,077,553 states, 18 s | a later reset clears the hung finisher | the limit stays |
| 9 | `make model-mutants` over all three models, 3 passed then 39 passed, 0 failed, 10 min 32 s | | |

| | Before | After |
|---|---|---|
| Acceptance | `usb_txe_n` two edges late, one word every three edges | known at each edge, one word per edge |
| Record cut by a usb reset | pushed again whole by the core, words at the host skipped | finished by the usb side, counted complete |
| Resets | usb reset only | usb reset, core reset, loss of lock, pin reset |
| Host | strict, never reset | strict, drops its partial record at a pin reset |
| States | 615,969 in 6-7 s | 1,910,114 in 24-28 s |
| Broken variants | 21 | 25 |

## Broken variants

Each variant fails with the whole name of its property. The state counts are
from run 7, with one verifier thread.

| Mutant | Change | Report | States |
|---|---|---|---|
| 1 | `usb_txe_n` seen one edge late | words at the host are not whole records back to back | 1,605 |
| 2 | record driven before its last word is in | every record ends delivered or counted (liveness) | 3,482,484 |
| 3 | finisher cleared by the core reset | fragment left at the host while the stream is idle | 4,218 |
| 4 | finisher cleared by a loss of lock | fragment left at the host while the stream is idle | 4,224 |
| 5 | finisher cleared by the usb reset | fragment left at the host while the stream is idle | 4,963 |
| 6 | refused first word not withdrawn | word driven while the stream is down and no record is in progress | 904 |
| 7 | record finished after a core reset counted | trace records delivered and counted lost exceed TRACE_SENT | 9,221 |
| 8 | buffer not dropped after the finish | record from before a core reset delivered | 3,497 |
| 9 | stream back before the record is finished | USB_RESENT does not count each cut record once | 3,097 |
| 10 | host keeps its scan through a pin reset | fragment left at the host while the stream is idle | 3,147 |
| 11 | new record started while the stream is down | word driven while the stream is down and no record is in progress | 557 |
| 12 | record finished through a usb reset not counted | trace records delivered and counted lost exceed TRACE_SENT | 10,399 |
| 13 | restart before the completions have crossed | candidate record lost, repeated or out of order | 268,694 |
| 14 | USB_RESENT marked only when the reset comes | USB_RESENT does not count each cut record once | 1,397 |
| 15 | refused word not driven again | words at the host are not whole records back to back | 903 |
| 16 | words pushed before the reset kept in the FIFO | words at the host are not whole records back to back | 7,230 |
| 17 | candidate complete when its last word is driven | candidate freed before the host had it whole | 3,493 |
| 18 | a waiting candidate cuts into a trace record | words of two records interleaved | 51 |
| 19 | trace record chosen while a candidate waits | trace record started while a candidate record waits | 9 |
| 20 | lost count taken before the count has crossed | trace records delivered and counted lost exceed TRACE_SENT | 8,895 |
| 21 | trace record chosen while the core restarts | trace records delivered and counted lost exceed TRACE_SENT | 378 |
| 22 | trace count one bit short | more trace records in flight than the count can tell apart | 150 |
| 23 | restart waits for every pushed trace record | every record ends delivered or counted (liveness) | 932,842 |
| 24 | trace record counted at its last word | USB_DROPPED and the good trace records differ from TRACE_SENT when idle | 952 |
| 25 | last trace record pushed offered again after a restart | trace record delivered twice or out of order | 89,984 |

Variant 2 hangs with a record in progress whose last word never reaches the
buffer, so the stream never comes back. With the USB_RESENT check taken out,
variant 9 ends with "record from before a core reset delivered" after 4,640
states.

## Checks seen to fail

Every property of the model is the report of at least one variant above,
except "candidate record missing at the host while the stream is idle". A
copy whose core never let the last candidate record into the FIFO failed
with it. A copy with a cover the design cannot reach failed with `cover
"record finished through a loss of lock" not hit`, and `run_model.sh`
reported FAIL for it. A table row that listed the design as a variant
(MUTANT 99, no switch) failed with "exit 0 without". `make model-mutants`
with that lost-record copy in place of the model stopped after the design
row with Error 1 and ran no variant. A temporary invariant that a record in
progress always has a word on the pins held over the whole state space.

## Not checked

Data, checksums, sequence numbers, rates, the chip's depth, the output
enable of `usb_d`, usb_clk stopping, ARM, drops before the framer and the
shot parity are not modeled. Completions are counted one edge earlier than
in the RTL, and resets are asserted and released at once. A hang that only a
usb reset could clear would pass the liveness check. The directed tests have
not been rerun against the new bridge here, and the variants 2 to 4, 6, 7,
9 to 11, 13 and 16 have no directed test yet.
