Protocol models
===============

Three parts of the subsystem have ordering rules that are their main job: the
banked accumulator, whose read-modify-write pipeline, conflict stall and scan
interlock must never lose or double an update, the snapshot slot handover,
where capture, search and the clock monitor pass a slot between them, and the
USB bridge, which must deliver every candidate record exactly once while it
mixes in trace records that are never sent again. We checked each in Murphi
before its RTL, with rumur, at the smallest sizes at which the requests
collide. ``make model`` runs the models and ``make model-mutants`` runs the
broken variants. Neither is part of CI.

======================  ==========  =========  ======================================
Model                   States      Time       Result
======================  ==========  =========  ======================================
``accum_pipeline.m``    429,009     98-109 s   no error, liveness proved
``slot_protocol.m``     1,111,728   10-11 s    no error, both liveness properties
``usb_bridge.m``        615,969     6-7 s      no error, liveness proved
======================  ==========  =========  ======================================

Times are for two verifier threads, over three runs of each model, as given
in the run records "Accumulator pipeline model", "Slot handover model" and
"USB bridge record protocol model". Most of the accumulator's time goes into the liveness proof
(about 18 s to explore, the rest to prove). Every model is far below the
five-minute limit, so nothing was cut for time.

Every model file has a ``MUTANT`` constant. The value 0 is the design, and
each other value breaks exactly one rule. ``formal/mutants.txt`` lists every
variant with the report it must end with, and ``make model-mutants`` fails
unless each one ends that way. A broken variant runs on one verifier thread,
because it can break more than one property and with several threads the
first one reported changes from run to run. ``make formal-traces`` prints each
counterexample as one line per step (``formal/trace_table.py``).

Accumulator pipeline
--------------------

What is modeled
~~~~~~~~~~~~~~~

The model runs the accumulator cycle by cycle. One rule is one clock cycle,
and each lane chooses an update or a bubble every cycle, so every skew
between the lanes and every stall pattern is covered.

================  ==============================================================
Item              Model
================  ==============================================================
Grid              3 rows by 2 columns, 2 banks of 3 cells, bank (row + col) mod 2,
                  index row
Lanes             2, one column per lane per segment, the two columns disjoint,
                  chosen anew at every segment start
Track             rows ascending from a start row chosen anew at every segment
                  start, independently for each lane
Passes            2, of 2 segments each, then the job ends and a new job starts
Update value      1, with a ghost count of the updates of every cell and pass
Skid buffer       2 entries at each lane input, lane ready is ``occupancy < 2``
                  at the start of the cycle
Bank pipeline     issue (read), add (read data, add), write
Forwarding        write stage to add stage, same cell
Macro             a read of the address written in the same cycle returns the
                  new data (``acq_sram_1r1w``)
Arbitration       scan, then lane 0, then lane 1, and a held update takes no part
Clear             one index of every bank per cycle, 3 cycles, no update issued
                  before it ends, macros power up with arbitrary contents
Scan              one cell per cycle, columns ascending, through the same
                  pipeline (reads in issue, writes zero in write)
================  ==============================================================

A pipeline stage holds one operation per bank, and an update issued in cycle
t reads the macro in t, adds in t + 1 and writes in t + 2. An update issued in
t + 1 to the same cell reads the old value, so it takes the sum from the write
stage instead. An update issued in t + 2 reads in the cycle of the write and
gets the new value from the macro. One forwarding path is therefore enough,
but only because the macro returns new data on a read-during-write.

Three rows is the smallest grid for the interlock. With two rows each start
row is one ahead of the other, so "the later start row" is not defined. The
bank function differs from the specification's ``{r[0], c[4:0]}``: it also
puts updates of one segment on adjacent rows into one bank, so the model sees
more conflicts than the chip and none fewer.

The checks:

* Every scanned value equals the ghost count of its cell and pass, so no
  update is lost or counted twice.
* When the scan issues the read of a cell, both lanes have produced every
  update of that cell for the pass, and none is still in a skid buffer.
* When an update is written, its cell has been cleared for its pass (by the
  clear for the first pass, by the scan of the previous pass after that).
* Deadlock: from every state some cycle changes the state (rumur's
  stuttering check).
* Liveness: from every state the job can finish, with both lanes done, the
  pipelines empty and both passes scanned. A lane may send bubbles for ever,
  so this is "can always finish", not "finishes on every path".

Decisions
~~~~~~~~~

The specification was silent or loose on the following, and the model fixes
them. Each is a proposal for the specification.

#. The scan may read row r once, for each lane L, ``(r - s_L) mod 2048 <
   w_L``, where ``s_L`` is the row of lane L's first ``u_last`` update and
   ``w_L`` counts lane L's last-segment rows that have been written (write
   stage of an update with ``u_last`` and ``u_rowend``). Counting "the p-th
   row from the later start" for both lanes reads one row too early on the
   lane that started one row before the other (mutant 3).
#. A row counts as cleared once the scan has issued the read of its last
   cell. A next-pass update to that row may issue from the next cycle on, and
   it gets the scan's zero by forwarding or from the macro. The interlock
   therefore costs no drain cycles, but it relies on the forwarding path.
#. A held update takes no part in the bank arbitration. Otherwise lane 0,
   held on a row that waits for lane 1, keeps lane 1 off the bank it needs,
   and the accumulator hangs (mutant 4).
#. The skid buffer needs two entries when the stall is registered (mutant 5).
#. With at least two segments per pass, a last-segment update of pass n + 1
   can never reach the accumulator before the scan of pass n ends, because
   the first segment of pass n + 1 needs every row cleared. One set of
   per-lane row counters and start rows is therefore enough. The model
   asserts this on every issue, and it holds.
#. The job restarts with a clear after it ends, from all-zero macros. The
   clear at job stop and after a core reset is the same operation and is not
   modeled again.

What was found
~~~~~~~~~~~~~~

The design as modeled, with the decisions above, has no error, no deadlock,
and the job can always finish. The broken variants show what each rule
protects:

======  ==============================================  ==========================================
Mutant  Change                                          Report
======  ==============================================  ==========================================
1       no forwarding                                   scanned value differs
2       next-pass updates not held                      update written before its row was cleared
3       rows counted from the later start row for both  scan reads a cell before its last update
        lanes
4       held lane 0 update still wins its bank          deadlock
5       skid buffer of one entry                        scanned value differs
6       lane 1 not stalled on a bank conflict           scanned value differs
7       updates accepted during the clear               scanned value differs
8       macro returns old data on read-during-write     scanned value differs
======  ==============================================  ==========================================

What is left out
~~~~~~~~~~~~~~~~

The crossbar is modeled without its pipeline registers, so the arbitration
sees the scan's use of a bank in the same cycle as the bank does. Values are
counts, so the 13-bit update, the 18-bit cell and saturation are not modeled.
Each lane writes one column per row, so every update ends a row. The scan
takes two cycles per row while a lane writes a row per cycle, which makes the
interlock hold the lanes more often than in the chip (8 cycles per row against
10). Stall counts, the stall budget, TRACK_DROPS, the peak search and the
clock gates are not modeled.

Slot handover
-------------

What is modeled
~~~~~~~~~~~~~~~

The model has two slots, one capture engine and one search engine, with the
sequencer between them and firmware that may write any command at any time.
Each component handles its messages in a table by state, and a message that
its state does not expect stops the run with an error.

======================  ===============================  ===================================
Message                 From, to                         Expected in
======================  ===============================  ===================================
capture start (slot)    sequencer, capture               capture idle only
clock loss              clock monitor, capture           every state
adc reset               reset, capture                   every state
sram reset              reset, capture and search        every state
capture done or failed  capture, sequencer               a capture into that slot pending
job start (slot)        sequencer, search                search idle only
job stop                sequencer, search                every state (ignored when idle)
job end                 search, sequencer                a job running
======================  ===============================  ===================================

A snapshot is two words. The adc to core FIFO holds two samples, the capture
write queue in the SRAM controller one word, and the queue from the sequencer
to the search three messages. Each sample carries a ghost bit that marks a
loss or an adc reset before it, and each queued word carries the ghost number
of the capture that queued it. Every slot word keeps a ghost bit that is set
only when the current capture wrote it with a sample that directly follows
the one before.

The checks:

* A search runs only on a slot that is valid and is not being captured, with
  no capture word for it still queued (invariant).
* A slot is marked valid only when every word holds a sample of this capture,
  from the first word to the last, with no gap between them.
* No capture word is written into a valid slot or into the slot being
  searched.
* Deadlock: rumur's stuttering check.
* Liveness: capture resumes after a clock loss without a reset. At every
  flagged loss the model branches, and in one branch firmware uses no reset
  until a capture completes, which must stay reachable. A running job can
  always end.

Decisions
~~~~~~~~~

#. A capture start for the slot that the running job searches is refused,
   like one while a capture runs. The interface's table of ordering cases
   leaves this to firmware, but a capture start clears the valid bit while
   the search is still reading, so the hardware must refuse it (mutant 1).
   We propose that the refusal sets a status bit, for example
   CFG_WRITE_IGNORED.
#. Capture done is reported only after the SRAM controller has written the
   last word. An sram reset between the last sample and its write fails the
   capture (mutant 2).
#. Every clock loss, adc reset or sram reset between the capture start and
   the last sample ends the capture as failed, even before its first sample.
   A loss or an adc reset after the last sample leaves it valid, because all
   its samples are already queued. An sram reset fails it until capture done
   is reported.
#. The capture engine takes the loss and reset events before any sample. The
   model assumes that the clock monitor flags a loss only after the adc to
   core FIFO has drained, because LOSS_CYCLES (48) is far longer than the
   FIFO's read latency. The RTL must keep that order.
#. Every capture starts at the slot's first word (mutant 4).
#. A capture start while the clock is lost is accepted, and the first sample
   after the clock returns is the first word. ADC_CLOCK_LOST follows the
   monitor and never blocks a capture start. A flag that stays set until an
   adc reset breaks the resume without reset (mutant 5).
#. Valid bits of completed snapshots survive an sram reset, because the SRAM
   keeps its contents.
#. The sequencer sends one stop per job and merges later ones. A stop can
   still cross the job end in the queue, so the search ignores a stop while
   idle (mutant 6). The queue then needs three entries (the old stop, the
   next job start and its stop). A stop held as a level that the sequencer
   drops at job end avoids the queue.

What was found
~~~~~~~~~~~~~~

With the decisions above the model has no error. The last decision was found
by the model itself: the first run overflowed a two-entry queue when firmware
wrote STOP repeatedly, and the second when a stop crossed the job end and sat
ahead of the next job start.

======  ============================================  ===========================================================
Mutant  Change                                        Report
======  ============================================  ===========================================================
1       capture may start into the searched slot      search runs only on a valid slot that is not being captured
2       done reported when the last word is queued    snapshot marked valid with a lost or stale word
3       clock loss ignored during capture             snapshot marked valid with a lost or stale word
4       word pointer kept after an aborted capture    snapshot marked valid with a lost or stale word
5       capture refused after a loss until adc reset  liveness: capture resumes after a clock loss without a reset
6       stop while idle not expected                  stop with no job
======  ============================================  ===========================================================

What is left out
~~~~~~~~~~~~~~~~

Resets are single events without a duration. The core and usb resets, time
stamps, sample values, the lanes' SRAM reads and the job's status codes are
not modeled. The adc FIFO never overflows in the model, because the ADC is
held while it is full, so a dropped sample is not covered here.

USB bridge
----------

What is modeled
~~~~~~~~~~~~~~~

The model follows the record stream from the core side's choice of a record
to the host's parser, with the rules of the specification's sections Framing
and the bridge, Resets and Crossings. The core side and the usb side step
independently, so every ratio of the two clocks is covered, and one rule of
the usb side is one edge of usb_clk with ``usb_txe_n`` chosen freely at every
edge.

==============  ==============================================================
Item            Model
==============  ==============================================================
Records         3 candidate records and 5 trace records of 3 words each, every
                word carrying (class, record, word index) as a ghost identity
Candidate       2 records, written whole (a record is started only when its
buffer          last word is in the buffer), freed when the core takes a
                completion
Trace framer    always has the next record of the shot ready, finishes a
                record once begun
Trace store     a copy of every incomplete trace record, 2 records, oldest
                first, freed by the completed trace count
Word FIFO       2 words, flushed by a stream reset
Usb side        2 words taken and not yet accepted, one word on the pins at a
                time, a refused word driven again, the words of a cut record
                at the host and its class kept through a usb reset
Counts          completed candidate records, completed trace records modulo 4
                (a 2-bit Gray count), each crossing one step at a time with
                any delay
Resets          a usb reset at any time, released once the word on the pins
                is resolved
Host            takes every word as the next word of a record, and stops the
                run at a word that is not
==============  ==============================================================

A word driven at edge e is taken by the bridge chip when ``usb_txe_n`` is low
at e + 1, and the usb side resolves it at e + 2 with that same value. The
usb side drives the next word only at an edge where no word is on the pins,
so it drives at most one word every three edges (22.2 Mwords/s, or 44.4 MB/s
at 66.67 MHz, against the 24 MB/s of trace). The chip is never reset by the
subsystem, and the output registers of ``usb_wr_n`` and ``usb_d`` follow only
the pin reset, so a word on the pins is taken or refused by the chip whatever
the stream does.

A record is cut when a usb reset finds 1 to L - 1 of its L words at the
host. For example, with the chip holding words 0 to 4 of a trace record when
the reset comes, the usb side keeps k = 5 and the trace bit. Once the stream
is back, the core pushes that record again whole from the trace store, ahead
of any waiting candidate record, and the usb side drops the first five words
it takes and drives words 5 to 7. A cut candidate or job-end record is the
first one not completed in the candidate buffer, so the usual restart sends
it first. Trace records pushed after the cut one never reached the chip, so
they are lost and counted in USB_DROPPED.

The trace count is scaled down with its limit. The core starts a trace record
only while fewer than two of the records it counted are seen incomplete, and
the count has two bits, the same ratio as the limit of 8 against the 4-bit
count in the chip. With five trace records the count wraps in the model.

The checks:

* The words at the host form whole records back to back. Every word is the
  next word of the record it belongs to, so a fragment followed by another
  record, or a word of another record inside a record, stops the run.
* Once the stream is idle, the host holds no part of a record.
* Every candidate record reaches the host whole, once and in order, and the
  core frees it only after the host has it whole.
* Trace records reach the host whole, at most once and in order.
* USB_DROPPED plus the good trace records received never exceeds TRACE_SENT,
  and equals it whenever the stream is idle.
* USB_RESENT counts a record when its last word is taken, exactly when that
  record was cut, so once however many resets cut it.
* No trace record is started while a candidate record waits, and the words
  pushed into the FIFO never mix two records.
* The core never has more incomplete trace records than its count can tell
  apart.
* Deadlock: rumur's stuttering check.
* Liveness: from every state the run can end with every candidate record
  delivered and every trace record delivered or counted lost. The usb side may
  refuse words for ever, so this is "can always finish".

The design run must also reach five cover properties, or it fails: a trace
record cut, a candidate record cut with two words at the host, each of the
two cut again before its replay ends, and a cut trace record pushed again
while a candidate record waits.

Decisions
~~~~~~~~~

#. The usb side drives a word only when no word is on the pins, and a refused
   word is simply driven again. The chip can then never take a word out of
   order, so backpressure never restarts the stream and never leaves a
   fragment. Driving the next word before the last one is resolved puts a
   word behind a refused one at the host (mutant 13).
#. The count k of the current record's words at the host and its trace bit
   belong to the part of the usb side that only the core reset clears,
   together with the word on the pins, which is resolved through the reset
   (mutant 6). The stream is released only after that word is resolved, so k
   is final at the release.
#. The usb side drops the first k words it takes after the release, without
   driving them (mutants 15 and 16). Dropping a word leaves k as it is,
   because the word is still at the host. A usb reset during the replay then
   finds k unchanged or higher. Counting the dropped words off k loses the
   record at a second reset (mutant 17).
#. A cut trace record is pushed again before any waiting candidate record.
   Otherwise the usb side drops the first k words of the candidate record
   in its place (mutant 18). This is the one exception to candidate records
   going first.
#. The cut trace record is always the oldest incomplete one, so the store
   holds as many records as the in-flight limit (8 in the chip) and is
   indexed by the pushed count. A store one record short replays the wrong
   record (mutant 21). A record is replayed only once its last word is in the
   store, which the model assumes, because its framer finishes a record in
   one step.
#. The core reads the cut record's trace bit after the stream is back. The bit
   cannot change from the release until the replay is driven, because the word
   FIFO's write side stays in reset until the core has restarted, so a
   two-flop synchronizer is enough.
#. At the restart the core counts the incomplete trace records less the cut
   one as lost, and the cut one stays counted as pushed and incomplete, so it
   takes one place under the limit. Counting it lost as well breaks the sum
   with TRACE_SENT (mutant 19). TRACE_SENT counts it once, when the framer
   finishes it, and never for its replay.
#. USB_RESENT is counted once per cut record, at the acceptance of its last
   word. The usb side sets a flag at the release with k > 0, keeps it through
   further resets and clears it with that last word. A rule that counts only
   candidate records, as before, misses every cut trace record (mutant 20).
#. The word FIFO's write side stays in reset from the stream reset until the
   core side has restarted. Otherwise the core pushes the rest of the old
   record into the new stream, and the host gets its tail behind the fragment
   (mutant 8).
#. The core takes the lost count only after the completed trace count has
   crossed. The RTL gets this from timing. The stream comes back over four
   core flops and the count crosses over two, and the count does not change
   once the word on the pins is resolved. The model states it as a guard
   (mutant 2 drops it).
#. A trace record counts as pushed when its first word is pushed, so a record
   pushed before a reset with no word taken is counted lost (mutant 11). No
   trace record is started from the time the core sees the stream reset until
   it has taken the lost count (mutant 3).
#. The in-flight rule of the trace count is "start a trace record only while
   fewer than 8 pushed trace records are seen incomplete", so at most 8 are
   incomplete. Any limit up to 15 is exact with the 4-bit count, and a count
   one bit short of the limit wraps (mutant 7).
#. Records in the model are three words long. That is the shortest record
   that can be cut after either of two words, and cut again after its replay
   has put one more word at the host.

What was found
~~~~~~~~~~~~~~

The earlier rule, with two words on the pins and a restart after a word taken
out of order, fails the strict host (mutant 14). The counterexample:

#. Words 0 and 1 of a trace record are on the pins, and ``usb_txe_n`` is
   high at the edge after word 0 and low at the next one.
#. The chip refuses word 0 and takes word 1, and the host holds word 1 of a
   record whose word 0 it never got.
#. The earlier host dropped such a run and looked for the next header, so the
   splice went unseen. A real host parser may instead take a spliced record
   whose checksum happens to be zero.

A usb reset in mid-record under the earlier rule leaves the same kind of
fragment, because the record is sent again from word 0 (mutant 15). The
earlier model had passed with both rules because its host kept a record only
when all its words were its own, in order, and ignored the rest.

With decisions 1 to 13 the model has no error, no deadlock, every cover is
hit, and the run can always finish. The rules given to the RTL needed no
change. The broken variants show what each rule protects:

======  ================================================  ==============================================================
Mutant  Change                                            Report
======  ================================================  ==============================================================
1       the last trace record pushed is offered again     trace record delivered twice or out of order
        after a restart
2       lost count taken before the count has crossed     trace records delivered and counted lost exceed TRACE_SENT
3       trace record chosen while the core restarts       trace records delivered and counted lost exceed TRACE_SENT
4       a waiting candidate cuts into a trace record      words of two records interleaved
5       candidate complete when its last word is driven   candidate freed before the host had it whole
6       acceptance on the pins reset with the stream      fragment left at the host while the stream is idle
7       trace count one bit short for the limit           more trace records in flight than the count can tell apart
8       FIFO write side released before the core saw the  words at the host are not whole records back to back
        stream reset
9       trace record chosen while a candidate waits       trace record started while a candidate record waits
10      restart waits for every pushed trace record       liveness: every record ends delivered or counted
11      trace record counted at its last word             USB_DROPPED and the good trace records differ from TRACE_SENT
                                                          when idle
12      refused word not driven again                     words at the host are not whole records back to back
13      next word driven before the last is resolved      words at the host are not whole records back to back
14      earlier rule, restart after a word out of order   words at the host are not whole records back to back
15      words of the cut record not skipped               words at the host are not whole records back to back
16      one word too many skipped                         words at the host are not whole records back to back
17      skipped words counted off k                       fragment left at the host while the stream is idle
18      cut trace record waits behind candidate records   words at the host are not whole records back to back
19      cut trace record also counted lost                trace records delivered and counted lost exceed TRACE_SENT
20      cut trace records left out of USB_RESENT          USB_RESENT does not count each cut record once
21      trace store one record short                      words at the host are not whole records back to back
======  ================================================  ==============================================================

Mutants 13 and 14 end with the same counterexample, because the strict host
stops at the word out of order, before the restart of mutant 14 matters.

What is left out
~~~~~~~~~~~~~~~~

Data, checksums and sequence numbers are not modeled. The host's parser sees
only the ghost identity, so it is stricter than a checksum parser, and a data
word that looks like a header is not covered. The chip is a wire from the
pins to the host, with no depth of its own. The core reset, drops before the
framer, ARM and the shot parity bit are not modeled, and USB_RESENT is
checked at each count rather than as a number. Candidate records are written
into the buffer as one step and the framer finishes a trace record in one
step, so the rules that a record is started, or replayed from the store, only
when its last word is in place are assumed, not checked. A usb reset is an
event, and its duration shows only as the wait for the word on the pins.

Directed test cases
-------------------

Every counterexample becomes a directed test. The accumulator tests drive the
``u_*`` ports of ``acq_accum`` and read its scan stream, and the slot tests
run at the top level. Cycle numbers count clk_core cycles from the first
update offered. Unless stated, both lanes send bubbles, and each test checks
the scan stream against the sums of the updates it sent.

==================  ==========  ===============================================================
Test                From        Stimulus and expected result
==================  ==========  ===============================================================
acc_same_cell       mutants 1,  After the clear, lane 1 sends U1 to (row 100, col 16) in cycle
                    6, 8        0 and lane 0 sends U2 to the same cell in cycle d, for d = 0,
                                1, 2 and 3, one pass each, and again with the lanes swapped.
                                The scanned cell is U1 + U2 every time. For d = 0 lane 0 is
                                accepted first, lane 1 one cycle later, and ``stall_l1``
                                pulses once.
acc_clear_forward   decision 2  In the last segment the scan clears row 40. Lane 0 sends its
                                next-pass update to (40, 7) so that it is released in the
                                first possible cycle. Its pass n + 1 value is its own update
                                only. Repeat with the update one and two cycles later.
acc_hold_next       mutant 2    Lane 1 sends all of pass n and then a pass n + 1 update to its
                                start row while lane 0 has not begun pass n's last segment.
                                Lane 1 is held until the scan clears that row, ``stall_l1``
                                counts every held cycle, lane 0 is never held, and pass n + 1
                                sums exclude pass n.
acc_start_offset    mutant 3    In the last segment lane 0 starts at row 500 and lane 1 at row
                                499. Lane 1 writes row 499, then sends bubbles for 200 cycles,
                                while lane 0 sends rows 500 on. The scan must not read row 500
                                before lane 1's row-500 updates are written, and every scanned
                                cell equals its sum.
acc_held_no_block   mutant 4    Lane 0 runs ahead into pass n + 1 and is held with an update
                                to (4, 16). Lane 1's next pass n update is to (6, 16), the same
                                bank. Lane 1 is accepted in the next cycle, and the pass ends.
acc_clear_hold      mutants 5,  Both lanes offer back-to-back updates from the first cycle
                    7           after ``clear_req`` over macros with random contents. No update
                                is accepted before ``clearing`` falls, each lane's ready falls
                                after two updates, and every cell ends with exactly its sum.
slot_arm_searched   mutant 1    Slot 0 valid, a job running on slot 0, firmware writes
                                CAPTURE_CTRL ARM with SLOT 0. CAPTURE_ACTIVE stays 0,
                                SLOT0_VALID stays 1, the refusal bit is set, and the job's
                                records equal the model's. ARM with SLOT 1 in the same job is
                                accepted.
slot_sram_last      mutant 2    An sram reset in each of the last 16 core cycles of a capture,
                                one run per cycle. The slot is marked valid only in the runs
                                where the reset came after the SRAM model wrote the last word.
slot_loss_capture   mutant 3    The ADC clock stops for 2 us after word 1,000 of a capture and
                                restarts. The snapshot is invalid. ARM again without a reset,
                                and the next snapshot is valid and matches the model.
slot_sram_restart   mutant 4    An sram reset after word 1,000 of a capture into slot 1, then
                                ARM slot 1 again. The first capture write goes to word 262,144
                                and the snapshot is valid.
slot_arm_lost       mutant 5    The ADC clock stops while no capture runs, and firmware writes
                                ARM while it is lost. ADC_CLOCK_LOST reads 1. The clock
                                restarts, no reset is written, and the capture completes valid
                                with the first sample after the restart in its first word.
slot_stop_crossing  mutant 6    STOP written in each of the last 8 control-phase cycles of a
                                job, one run per cycle, then START at once. The second job
                                runs to DONE without ABORTED and sends the same records as
                                without the STOP.
usb_reset_on_pins   mutant 6,   Trace records stream with ``usb_txe_n`` low. RST_USB is
                    decision 2  written so that the reset lands in each of the four usb_clk
                                cycles around the driving of a record's word 7, one run per
                                cycle. The bridge chip model is not reset. The record reaches
                                the host whole exactly once, and once the bridge is idle the
                                increase of USB_DROPPED plus the good trace records equals
                                TRACE_SENT. Repeat with a candidate record in that place,
                                which the host must also receive exactly once.
usb_bounce_push     mutants     The FIFO is held nearly full so that the core is still
                    12 to 14    pushing a candidate record when ``usb_txe_n`` is high for
                                one edge and then low. The refused word is driven again, no
                                record is sent again, USB_RESENT does not change, and the
                                host receives every candidate once, with no word between
                                the records.
usb_lost_count      mutants 2,  A usb reset in each of the 8 usb_clk cycles after the last
                    11,         word of a trace record is accepted, and again with a trace
                    decision    record pushed and none of its words taken. USB_DROPPED
                    11          rises by exactly the records the host did not receive.
usb_trace_restart   mutants 1,  A usb reset while trace records wait and no candidate
                    3           record does. After the release the host sees no trace
                                index twice, and the index gap without LOST equals the rise
                                of USB_DROPPED.
usb_cand_priority   mutants 4,  A candidate record's last word enters the buffer at each
                    9           word of a trace record being pushed, one run per word. The
                                candidate record starts right after the trace record's last
                                word and never inside it. With both waiting at a boundary,
                                the candidate record goes first.
usb_last_rejected   mutants 5,  ``usb_txe_n`` rises so that a candidate record's last word
                    12          is refused, and a usb reset follows before it is driven
                                again. The record is pushed again whole, only its last word
                                is driven, and the host receives the record once.
usb_restart_lost    mutant 10   A usb reset while two trace records are in flight and none
                                of their words is taken. The stream restarts with the
                                candidate records not yet completed and then the next trace
                                entry, without waiting for the two records, which are
                                counted lost.
usb_cut_replay      mutants     A usb reset lands once k words of a trace record are taken,
                    15, 16,     for k = 1 to 7, one run per k, with a candidate record
                    18, 19, 21  waiting and the trace record being the oldest of eight
                                incomplete ones. The trace record reaches the host whole
                                once, before the candidate record, USB_DROPPED rises by
                                seven and USB_RESENT by one. Repeat with a candidate record
                                cut with k words taken, for k = 1 to 11.
usb_cut_twice       mutants     A trace record is cut with two words taken. A second usb
                    17, 20      reset lands while the usb side drops the first two words of
                                its replay, and a third once four words are taken. The record
                                reaches the host whole once, and USB_RESENT rises by one.
==================  ==========  ===============================================================

The six accumulator cases run in the accumulator unit test (``make
accum-test``) under the same names. The first five slot cases run in the
capture unit test (``make capture-test``), at the unit level with the real
SRAM controller rather than at the top level, and ``slot_stop_crossing`` runs
in the control unit test (``make control-test``). The ``usb_*`` cases run in
the top-level testbench under the same names, with job-end records in the
place of candidate records (see the top-level test plan, Bridge protocol
tests). ``usb_cut_replay`` reaches at most four incomplete trace records at
the pins, because the word FIFO and the usb side hold about three records.
