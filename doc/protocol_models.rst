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
``usb_bridge.m``        1,910,114   24-28 s    no error, liveness proved
======================  ==========  =========  ======================================

Times are for two verifier threads, over three runs of each model (four of
the USB bridge model), as given in the run records "Accumulator pipeline
model", "Slot handover model" and "USB bridge record protocol model". Most of
the time of the accumulator and USB bridge models goes into the liveness
proof (about 18 s and 10 s to explore, the rest to prove). Every model is far
below the five-minute limit, so nothing was cut for time.

Every model file has a ``MUTANT`` constant. The value 0 is the design, and
each other value breaks exactly one rule. ``formal/mutants.txt`` lists every
variant with the report it must end with. ``make model-mutants`` runs the
designs first and then the variants, and fails unless every design passes and
every variant ends that way. A broken variant runs on one verifier thread,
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

The model follows the record stream from the core side's choice of a record,
through the word FIFO and the usb side's record buffer, to the bridge chip
and the host's parser. The core side and the usb side step independently, so
every ratio of the two clocks is covered. One rule of the usb side is one
rising edge of usb_clk, with ``usb_txe_n`` chosen freely at every edge. The
chip takes the word on the pins at an edge where that level is low, and the
usb side sees the same level from the falling-edge input register, so at
every edge both agree on whether the word was taken.

==============  ==============================================================
Item            Model
==============  ==============================================================
Records         3 candidate records of 3 words and 4 trace records of 2 words,
                every word carrying (class, record, word index) as a ghost
                identity
Candidate       2 records, written whole, freed when the core takes a
buffer          completion, emptied by a core reset
Trace framer    always has the next record ready and finishes a record once
                begun, also when the stream went down under it
Word FIFO       2 words, flushed when the stream goes down
Record buffer   4 words on the usb side, one word on the pins at a time, words
                driven only from records whose last word is in
Finisher        the word on the pins and the record in progress, cleared by
                the pin reset alone
Counts          completed candidate records, completed trace records modulo 4
                (a 2-bit Gray count), each crossing one step at a time with
                any delay, and USB_RESENT, USB_DROPPED and TRACE_SENT
Resets          usb resets at any time and of any length, and core resets,
                losses of lock and pin resets at any time, three in all
Host            takes every word as the next word of a record and stops the
                run at a word that is not, and drops its partial record at a
                pin reset
==============  ==============================================================

In normal operation the usb side drives the first word of a record once the
record's last word is in its buffer. At each edge it drives the same word
again if the chip refused it, or else the next word, so with ``usb_txe_n``
low a record of L words leaves in L edges. A record is in progress once the
chip has taken one of its words.

A usb reset, a core reset and a loss of lock take the stream down at once.
The FIFO's read side is reset, the usb side takes no new words and starts no
new record, and the finisher drives the rest of a record in progress, each
word again until it is taken. A first word still on the pins gets one more
edge, and if the chip refuses it there it is withdrawn. Once no record is in
progress the rest of the buffer is dropped, and the stream comes back at the
next edge where no reset is asserted. For example, take a candidate record
with words 0 and 1 taken and a trace record whole behind it when RST_USB is
written. The finisher drives word 2 until the chip takes it, the trace
record is dropped, and after the release the core restarts from the
candidate record after the finished one and counts the trace record in
USB_DROPPED.

A record finished through a usb reset counts as completed, and USB_RESENT
counts it too. A core reset or a loss of lock clears the counts together
with the core, and the record finished after it counts nowhere, because the
usb side counts again only once it has been between records. The pin reset
clears everything, the bridge chip included, and the host starts its scan
anew.

The trace count is scaled down with its limit. The core starts a trace record
only while fewer than two of the records it counted are seen incomplete, and
the count has two bits, the same ratio as the limit of 8 against the 4-bit
count in the chip.

Core resets, losses of lock and pin resets are limited to three per run,
because each of them clears a hung bridge, and the liveness check would pass
a model that hangs as long as one more of them could come (mutant 2 passes
without the limit). A hang reached with fewer resets is also reached with the
rest spent at the start, so the limit hides none. Usb resets are not
limited, since the finisher and the counts run through them.

The checks:

* The words at the host since its last pin reset form whole records back to
  back. Every word is the next word of its record, so a repeated, lost or
  reordered word, a fragment followed by another record, or a word of
  another record inside a record stops the run.
* Once the stream is idle, the host holds no part of a record.
* Every candidate record written since the last core reset reaches the host
  whole, once and in order, and all of them are there once the stream is
  idle. The core frees a record only after the host has it whole.
* A record from before a core reset reaches the host only if it was in
  progress at the reset.
* Trace records reach the host whole, at most once and in order.
* USB_DROPPED plus the good trace records received never exceeds TRACE_SENT,
  and equals it whenever the stream is idle. All three count from the last
  core reset.
* USB_RESENT counts a record at its completion exactly when the record was
  on the pins when a usb reset came.
* While the stream is down, a word is driven only within a record in
  progress.
* No trace record is started while a candidate record waits, and the words
  pushed into the FIFO never mix two records.
* The core never has more incomplete trace records than its count can tell
  apart.
* Liveness: from every state the run can end with every record written and
  framed and the stream idle. The chip may refuse words for ever, so this is
  "can always finish".

The design run must also reach eight cover properties, or it fails: a
candidate record and a trace record in progress through a usb reset, a
record in progress through a core reset and through a loss of lock, a first
word on the pins when the stream goes down, a record in progress with
another whole record behind it while the stream is down, a usb reset and a
core reset during one record, and a fragment at the host with a pin reset
still to come.

Decisions
~~~~~~~~~

#. The usb side decides at each edge from the level of ``usb_txe_n`` that
   the chip uses at that edge. Deciding from the level of the edge before
   drives the next word before the last one is known taken, and the host
   can get a word twice (mutant 1). Going on whatever the chip did loses a
   refused word (mutant 15).
#. A record is driven only once its last word is in the buffer. A record
   whose tail is still in the FIFO when the stream goes down can otherwise
   never be finished, and the stream never comes back (mutant 2). In the
   design a record in progress therefore always has its next word on the
   pins.
#. The finisher is cleared by the pin reset alone. Clearing it with the core
   reset, a loss of lock or the usb reset leaves a fragment at the host
   (mutants 3 to 5).
#. While the stream is down, a refused first word is withdrawn and no new
   record is started (mutants 6 and 11). Otherwise the chip takes a record
   that the core is about to send again or that a core reset discarded.
#. The rest of the buffer is dropped once no record is in progress, and the
   stream comes back only after that. Keeping the buffer sends records from
   before the reset again (mutant 8). Coming back before the finish does the
   same, and USB_RESENT then misses the finished record (mutant 9).
#. The stream stays down until the core has seen it go down, and words
   pushed in between are lost with the FIFO's write side. In the RTL this
   follows from the length of the resets. RST_USB stays set until the next
   CONTROL write, and a core reset or a loss of lock resets the write side
   at once. Keeping the words pushed before the reset in the FIFO puts a
   fragment in front of the next record (mutant 16).
#. A record finished through a usb reset counts as completed, and the core
   restarts only after that completion has crossed. Counting it nowhere
   counts a delivered trace record as lost (mutant 12), and restarting early
   sends a candidate record twice (mutant 13).
#. After a core reset the usb side counts again only once it has been
   between records. Counting the finished record frees a candidate record
   the host never had, or puts a trace record into the counts that the
   core never pushed (mutant 7).
#. USB_RESENT is marked at every edge where the stream is down and a record
   is in progress, and counted at that record's completion. Marking it only
   when the reset comes misses a record whose first word was on the pins and
   taken at the next edge (mutant 14). A record from before a core reset is
   not counted even if a usb reset also cut it.
#. The host drops its partial record at a pin reset (mutant 10). The bridge
   chip is reset with the pin, so the words before it cannot be finished.
#. The core side keeps its rules. A candidate record completes when its last
   word is taken, not driven (mutant 17), and is never cut into by a trace
   record or started inside one (mutants 18 and 19). The core takes the lost
   count only after the completed trace count has crossed (mutant 20), which
   the RTL gets from timing, because the count crosses in two core cycles
   and the stream's return in four. No trace record is started while the
   core restarts (mutant 21), the trace count is one bit wider than the
   in-flight limit needs (mutant 22), the restart does not wait for trace
   records that will never complete (mutant 23), and a trace record counts
   as pushed with its first word (mutant 24).

What was found
~~~~~~~~~~~~~~

The rules of the RTL passed at the first run, with every cover hit. In the
design a record in progress always has its next word on the pins, so the
RTL's tests for a record in progress in its idle and drop conditions are
implied by its buffer test. A variant that leaves them out is equivalent
and is not listed.

The broken variants show what each rule protects:

======  ================================================  ==============================================================
Mutant  Change                                            Report
======  ================================================  ==============================================================
1       ``usb_txe_n`` seen one edge late                  words at the host are not whole records back to back
2       record driven before its last word is in          liveness: every record ends delivered or counted
3       finisher cleared by the core reset                fragment left at the host while the stream is idle
4       finisher cleared by a loss of lock                fragment left at the host while the stream is idle
5       finisher cleared by the usb reset                 fragment left at the host while the stream is idle
6       refused first word not withdrawn                  word driven while the stream is down and no record is in
                                                          progress
7       record finished after a core reset counted        trace records delivered and counted lost exceed TRACE_SENT
8       buffer not dropped after the finish               record from before a core reset delivered
9       stream back before the record is finished         USB_RESENT does not count each cut record once
10      host keeps its scan through a pin reset           fragment left at the host while the stream is idle
11      new record started while the stream is down       word driven while the stream is down and no record is in
                                                          progress
12      record finished through a usb reset not counted   trace records delivered and counted lost exceed TRACE_SENT
13      restart before the completions have crossed       candidate record lost, repeated or out of order
14      USB_RESENT marked only when the reset comes       USB_RESENT does not count each cut record once
15      refused word not driven again                     words at the host are not whole records back to back
16      words pushed before the reset kept in the FIFO    words at the host are not whole records back to back
17      candidate complete when its last word is driven   candidate freed before the host had it whole
18      a waiting candidate cuts into a trace record      words of two records interleaved
19      trace record chosen while a candidate waits       trace record started while a candidate record waits
20      lost count taken before the count has crossed     trace records delivered and counted lost exceed TRACE_SENT
21      trace record chosen while the core restarts       trace records delivered and counted lost exceed TRACE_SENT
22      trace count one bit short for the limit           more trace records in flight than the count can tell apart
23      restart waits for every pushed trace record       liveness: every record ends delivered or counted
24      trace record counted at its last word             USB_DROPPED and the good trace records differ from TRACE_SENT
                                                          when idle
25      last trace record pushed offered again after a    trace record delivered twice or out of order
        restart
======  ================================================  ==============================================================

Mutant 9 reports USB_RESENT first. With that check taken out, it ends with a
record from before a core reset delivered, as mutant 8 does.

What is left out
~~~~~~~~~~~~~~~~

Data, checksums and sequence numbers are not modeled. The host's parser sees
only the ghost identity, so it is stricter than a checksum parser, and a
data word that looks like a header is not covered. The chip is a wire from
the pins to the host, with no depth of its own. Rates are not modeled, so
the trace rate, the one word per edge and the wait of a candidate record
behind the trace words in the FIFO and the buffer are not checked here. The
output enable of ``usb_d``, usb_clk stopping, ARM, drops before the framer
and the shot parity are left out. The usb side counts a completion at the
edge where the last word is taken, one edge ahead of the RTL, and a reset is
asserted or released at once, so the synchronizers' delays show only as the
waits that the rules state. Candidate records are written into the buffer
in one step and the framer finishes a cut trace record in one step. A hang
that only a usb reset could clear would not fail the liveness check.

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
usb_reset_on_pins   mutant 5,   Trace records stream with ``usb_txe_n`` low. RST_USB is
                    decision 3  written so that the reset lands in each of the four usb_clk
                                cycles around the driving of a record's word 7, one run per
                                cycle. The bridge chip model is not reset. The record on the
                                pins is finished in reset and reaches the host whole exactly
                                once, and once the bridge is idle the
                                increase of USB_DROPPED plus the good trace records equals
                                TRACE_SENT. Repeat with a candidate record in that place,
                                which the host must also receive exactly once.
usb_bounce_push     mutants 1,  The FIFO is held nearly full so that the core is still
                    15          pushing a candidate record when ``usb_txe_n`` is high for
                                one edge and then low. The refused word is driven again, no
                                record is sent again, USB_RESENT does not change, and the
                                host receives every candidate once, with no word between
                                the records.
usb_lost_count      mutants     A usb reset in each of the 8 usb_clk cycles after the last
                    20, 24,     word of a trace record is accepted, and again with a trace
                    decision    record pushed and none of its words taken. USB_DROPPED
                    11          rises by exactly the records the host did not receive.
usb_trace_restart   mutants     A usb reset while trace records wait and no candidate
                    21, 25      record does. After the release the host sees no trace
                                index twice, and the index gap without LOST equals the rise
                                of USB_DROPPED.
usb_cand_priority   mutants     A candidate record's last word enters the buffer at each
                    18, 19      word of a trace record being pushed, one run per word. The
                                candidate record starts right after the trace record's last
                                word and never inside it. With both waiting at a boundary,
                                the candidate record goes first.
usb_last_rejected   mutants     ``usb_txe_n`` rises so that a candidate record's last word
                    15, 17      is refused, and a usb reset follows before it is taken.
                                The bridge drives the last word on through the reset until
                                the chip takes it, and the host receives the record once.
usb_restart_lost    mutant 23   A usb reset while two trace records are in flight and none
                                of their words is taken. The stream restarts with the
                                candidate records not yet completed and then the next trace
                                entry, without waiting for the two records, which are
                                counted lost.
usb_cut_replay      mutants 5,  A usb reset lands once k words of a trace record are taken,
                    8, 12       for k = 1 to 7, one run per k, with a candidate record
                                waiting and the trace record being the oldest of the
                                incomplete ones. The trace record is finished in reset and
                                reaches the host whole once, before the candidate record,
                                USB_DROPPED rises by the other incomplete records and
                                USB_RESENT by one. Repeat with a candidate record cut with
                                k words taken, for k = 1 to 11.
usb_cut_twice       mutant 14   A trace record is cut with two words taken. A second usb
                                reset lands while the bridge finishes it, and a third once
                                four words are taken. The record reaches the host whole
                                once, and USB_RESENT rises by one.
==================  ==========  ===============================================================

The six accumulator cases run in the accumulator unit test (``make
accum-test``) under the same names. The first five slot cases run in the
capture unit test (``make capture-test``), at the unit level with the real
SRAM controller rather than at the top level, and ``slot_stop_crossing`` runs
in the control unit test (``make control-test``). The ``usb_*`` cases run in
the top-level testbench under the same names, with job-end records in the
place of candidate records (see the top-level test plan, Bridge protocol
tests). ``usb_cut_replay`` reaches at most six incomplete trace records at
the pins, because the word FIFO and the usb side's record buffer hold about
six records.
