Protocol models
===============

Two parts of the subsystem have ordering rules that are their main job: the
banked accumulator, whose read-modify-write pipeline, conflict stall and scan
interlock must never lose or double an update, and the snapshot slot handover,
where capture, search and the clock monitor pass a slot between them. We
checked both in Murphi before their RTL, with rumur, at the smallest sizes at
which the requests collide. ``make model`` runs the two models and
``make model-mutants`` runs the broken variants. Neither is part of CI.

======================  ==========  =========  ======================================
Model                   States      Time       Result
======================  ==========  =========  ======================================
``accum_pipeline.m``    429,009     98-109 s   no error, liveness proved
``slot_protocol.m``     1,111,728   10-11 s    no error, both liveness properties
======================  ==========  =========  ======================================

Times are for two verifier threads. Most of the accumulator's time goes into
the liveness proof (about 18 s to explore, 80 s to prove). Both models are
far below the five-minute limit, so nothing was cut for time.

Every model file has a ``MUTANT`` constant. The value 0 is the design, and
each other value breaks exactly one rule. ``formal/mutants.txt`` lists every
variant with the report it must end with, and ``make model-mutants`` fails
unless each one ends that way. ``make formal-traces`` prints each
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
==================  ==========  ===============================================================

The six accumulator cases run in the accumulator unit test (``make
accum-test``) under the same names. The first five slot cases run in the
capture unit test (``make capture-test``), at the unit level with the real
SRAM controller rather than at the top level, and ``slot_stop_crossing`` runs
in the control unit test (``make control-test``).
