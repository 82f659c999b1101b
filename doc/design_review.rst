Design review
=============

The architecture was reviewed before design work by reviewers who had only
the requirements and the plan. They worked concrete cases through the plan
and reported the faults they could show. Each row below gives the failing
case, its severity, the fix that went into the plan and the specification,
and the test or run that covers it. The second table holds the cases of a later review round of the plan,
and the third the review of the specification.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Handoff from one snapshot. The rate from 20 segment frequencies spreads
       about 27 Hz/s at 35 dB-Hz and a full search takes seconds, so PRN 7 at
       +31,337 Hz and -420 Hz/s is handed off about 60 Hz off.
     - Handoff from two pairs of snapshots 1 s apart with refine jobs
       (specification, Handoff). The rate comes from the frequency change
       within each pair.
     - model runs ``handoff`` and ``acqdetect handoff`` (runs/model);
       top-level ``handoff_refine``
   * - R2
     - high
     - A peak in an edge column of a window interpolates against an empty guard
       neighbour, so a signal half-way between two windows at a = 0 is
       reported 18.5 Hz off in both.
     - Candidates only from covered columns whose two neighbours are covered;
       the window steps by 18 - 2w columns.
     - model run ``window_boundary`` (runs/model)
   * - R3
     - medium
     - With the reference epoch at the last sample, every track offset rounds
       to zero for \|a\| below 64 Hz/s, so the peak is labelled 6.4 Hz off.
     - Reference epoch at the snapshot centre, symmetric offsets.
     - model run ``rate_bias`` (runs/model)
   * - R4
     - high
     - The accumulator is cleared only by the scan, so a job stopped at segment
       15 and restarted adds onto old sums, and silicon macros power up with
       arbitrary data while EBRs start at zero.
     - Clear all 64 banks at job start, at stop and after a core reset; no
       update before the clear ends; simulation macros start random.
     - top-level tests ``stop`` and ``reset_core_full``; accumulator unit
       test with random initial contents
   * - R5
     - high
     - A reset of one domain alone corrupts a crossing FIFO: an sram reset
       mid-pass moves the read pointer back and six requests are served twice.
     - Crossing FIFOs held in reset while either side is, full and empty held
       until both are out; a defined outcome for each domain's reset.
     - infrastructure unit test of the FIFO with each side reset alone;
       top-level tests ``reset_sram_full``, ``reset_usb_full``,
       ``reset_adc_full``
   * - R6
     - medium
     - At a pass boundary the scan needs 16,384 cycles, so with gap-free passes
       it either clears cells already updated by the next pass or idles the
       lanes about 4 %.
     - The scan follows the last segment's update front row by row; next-pass
       updates are held at their own lane's input until their row is cleared.
     - Murphi model of the accumulator pipeline; accumulator unit test
       (interlock check); top-level ``single_pass``: 0.50 % stall per lane
       over a full pass
   * - R7
     - medium
     - A lane trailing across a PRN change multiplies its last blocks by the
       next PRN's replica when the store switches on one global select.
     - Every block carries its replica buffer select.
     - top-level test ``two_prn`` with stalls
   * - R8
     - medium
     - A 90 us loss threshold meets 100 us, yet a 60 us stop loses 123 samples
       unflagged.
     - Threshold of 48 core cycles, just above the longest legal toggle
       interval (specification, Clock monitor).
     - capture unit test: stops of 46.5 and 50.5 core cycles, 150 ns, 2 us
       and 20 us at both drift extremes
   * - R9
     - high
     - An ECP5 I/O cell has one clock for its input, output and tristate
       registers, so DQ capture on a phase-shifted clock cannot be packed, and
       an edge-aligned forwarded clock leaves 0.3 ns of address hold.
     - Every DQ register on clk_sram, the forwarded clock from a PLL output
       leading by about 90 degrees, idle cycles at read-to-write turnaround
       (two, because one still left up to 1.56 ns of overlap with the assumed
       figures).
     - CI pack check of the I/O registers; SRAM budget in the I/O timing
       document; SRAM controller unit test of the turnaround cycle
   * - R10
     - medium
     - Horner rotations written as constant multiplies map onto 80
       MULT18X18D, for 184 of 156.
     - Shift-and-add rotations; CI fails above 140 MULT18X18D.
     - CI resource check, seen to fail on 141 in the flow self-test
   * - R11
     - low
     - The SRAM needs 66 signals and the USB bridge 26, not 65 and 25.
     - Counts corrected.
     - pin generator checks against the package database

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A full search of one PRN with rates 0, +-250 and +-500 Hz/s takes 1,295
       passes (10.8 s), so a second snapshot taken after it is 10.8 s away.
       Extrapolated with a 27 Hz/s rate spread the Doppler is 290 Hz off, and
       a single refine window (+-175 Hz at 500 Hz/s) usually misses the signal.
     - Slot 1 is captured about 1 s after slot 0, while slot 0 is searched. The
       refine on slot 1 gives the rate from a 1 s baseline, and a second pair
       just before the handoff, refined with that rate, gives the handoff.
     - model run ``handoff`` with 1 s and 10.8 s spacings
   * - S2
     - high
     - An sram reset while capture runs loses the samples queued in the
       crossing FIFO, yet the snapshot completes as valid and later searches
       return weak or wrong candidates.
     - An sram reset ends a capture in progress and marks its snapshot
       invalid; the next capture starts at the slot's first word.
     - capture unit test: sram reset mid-capture, then a capture from the
       slot's first word
   * - S3
     - high
     - A loss threshold of 16 core cycles passes every prototype test, but at
       the silicon clock (196.608 MHz) a healthy ADC clock toggles only every
       24 cycles, so silicon reports the clock lost all the time.
     - The threshold (48 cycles) is derived at the silicon clock from the
       slowest legal ADC clock and checked against 100 us at 49.152 MHz.
     - capture unit test at 49.152 and 196.608 MHz core with +-1 % ADC drift,
       no false alarm
   * - S4
     - medium
     - A usb reset with three whole candidate records queued and a fourth in
       flight loses all four, while the counter rises by one.
     - Candidate records stay in a core-side buffer until the usb side
       acknowledges them and are sent again after a usb reset.
     - infrastructure unit test of the bridge; top-level test ``reset_usb``
   * - S5
     - high
     - Snapshots carry no time, so firmware cannot extrapolate the Doppler to
       the handoff (15 Hz error from a 10 ms software delay at 1,500 Hz/s) or
       place the code delay.
     - An ADC sample counter latched at each snapshot's first sample, readable
       with a valid bit, marked invalid after a clock loss or adc reset.
     - capture unit test: stamps against the sample count, invalid after
       a clock loss and an adc reset

Review of the specification
---------------------------

The specification that turned the plan into bit-level rules was reviewed in
the same way, by a reviewer who read only the requirements and the three
design documents. Every finding below was worked through with numbers and
led to a change of the specification or the interface.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - high
     - Both lanes read the replica store every cycle, and after a PRN change
       lane 1 trails by about 2,050 cycles, so a single read port halves both
       lanes' throughput.
     - One copy of the two buffers per lane; lane 0 writes both.
     - control unit test of the replica store; top-level ``two_prn``
   * - V2
     - high
     - With registered I/O the subsystem sees TXE# two clocks late, so up to
       two words driven after the bridge fills are lost.
     - A word counts as accepted only if TXE# captured one clock later was low;
       rejected words are driven again; records are kept until every word is
       accepted.
     - infrastructure unit test of the bridge with random and long TXE#
       backpressure
   * - V3
     - medium
     - A core reset during capture stops the ADC FIFO for its length, yet the
       snapshot could still be reported valid with a hole.
     - A core reset fails a capture in progress.
     - capture unit test
   * - V4
     - medium
     - Read literally, the segment store read and write of one address in one
       cycle return the new data from the 1R1W macro.
     - The read is issued one cycle before the write of the same address.
     - lane unit test against the model
   * - V5
     - medium
     - If the descriptor of pass n+1 waited for pass n's result, pass n's last
       segment would never leave the segment store.
     - Descriptors are issued without waiting for the previous pass's scan;
       record backpressure holds back only pass n+2 and later.
     - top-level ``two_prn`` (two windows per PRN) and long USB backpressure
   * - V6
     - medium
     - One shared request FIFO lets a lane held by the interlock block the
       other lane and capture (a deadlock at the pass boundary).
     - One request queue per lane and one for capture; a lane's burst is issued
       only when its read FIFO has room.
     - infrastructure unit test of the SRAM controller
   * - V7
     - medium
     - If the control-phase divider took the core reset, RST_CORE would stop
       the register port that must release it.
     - The divider is reset only by the pin and PLL lock.
     - control unit test of a core reset with the register port in use
   * - V8
     - medium
     - An sram-reset abort could cut a candidate record half-way into the
       bridge.
     - The abort waits for a record boundary on the peak search's output.
     - control unit test (abort at a record boundary)
   * - V9
     - medium
     - A usb reset takes the acknowledgement Gray counter from 5 to 0 in one
       step, so the core can see a false value and free records never sent.
     - The core ignores the counter while the usb reset lasts and takes it as
       0 afterwards; every unacknowledged record is sent again.
     - infrastructure unit test of a usb reset in mid-record
   * - V10
     - medium
     - A rate averaged over a search-long baseline is biased by the jerk
       (88 Hz for a launch vehicle at 0.86 Hz/s^2).
     - The handoff rate comes from two snapshots 1 s apart taken just before
       the handoff.
     - model run ``handoff`` with jerk
   * - V11
     - medium
     - MISO changed on the detected SCK falling edge arrives after the
       master's next rising edge at 6.144 MHz.
     - MISO changes right after the detected rising edge. The RTL still moved
       it on the falling edge until the SPI timing test measured 18.6 ns of
       MISO stability at the shortest SCK low time, and was then changed.
     - control unit test at SCK = core / 8; top-level spi_timing and
       spi_outside_*
   * - V12
     - medium
     - START while busy, START with STOP, START in reset, STOP mid-PRN, the
       status byte and the RATE_COUNT width each had two readings.
     - Each outcome is in the interface's command table; RATE_COUNT is 5 bits.
     - control unit test
   * - V13
     - low
     - The sample counter, the slot stamps and the capture start and done
       signals cross domains but were not listed.
     - Listed, with a handshake on a held register for the counter.
     - capture unit test
   * - V14
     - low
     - The same 48-cycle loss threshold flags 0.98 us stops in the prototype
       but 0.24 us stops in silicon.
     - LOSS_CYCLES is a register; 12 gives the prototype silicon's real-time
       behaviour.
     - capture unit test at both clock ratios
   * - V15
     - medium
     - The SRAM controller takes no capture words, so the flag of a sample
       refused by the full ADC FIFO never reaches the core and the capture
       runs for ever.
     - A refusal flips a toggle with its own synchronizer, which fails the
       capture.
     - capture unit test, overflow with the SRAM side stopped, at 49.152 and
       196.608 MHz
   * - V16
     - low
     - Capture done was the last write command plus four SRAM cycles, so a
       longer write pipeline would report done before the word is written.
     - The controller reports the last word in the cycle its data is on the
       DQ pins.
     - capture unit test (report check), SRAM controller unit test
   * - V17
     - medium
     - A rate-table read in the first SPI frame after the pin reset can meet
       the post-reset sweep.
     - A word not yet swept reads 0, its reset value; the earliest write
       lands 376 core cycles after the frame starts, after the 256-cycle
       sweep. Stated, and asserted in the testbench.
     - control unit test (first-frame read of entry 15, write and read-back)
   * - V18
     - high
     - An sram reset with the USB bridge held full left BUSY high for as long
       as the bridge stayed full.
     - A job ending with ERROR 2 drops BUSY once its job-end record is queued,
       within 1,200 core cycles.
     - control unit test with the bridge held full
   * - V19
     - medium
     - After an adc reset with the ADC clock stopped, an ARM before the first
       edge left the start count at its reset value, so the capture never
       started.
     - The first settled sample after the reset is tagged whatever the count.
     - capture unit test, top-level capture_adc_reset

Review of the trace unit
------------------------

The trace unit's specification was reviewed before it was built, by a
reviewer who had only the requirements, the specification and the interface
specification. Each finding was fixed in both documents before the RTL was
written.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - T1
     - high
     - A 3-bit count of completed trace records wraps when eight or more
       trace records are in flight, for example 128 records in a 1024-word
       FIFO at a usb reset, so USB_DROPPED rises by 1 instead of 129.
     - 4-bit Gray count, and a trace record is started only while fewer
       than eight pushed ones are incomplete.
     - USB bridge protocol model; top-level trace_usb_reset
   * - T2
     - high
     - usb_rst_n followed the usb reset, so a usb reset emptied the bridge
       chip and lost a candidate record it had already acknowledged.
     - usb_rst_n follows the pin reset only. The RTL still took it through a
       usb_clk synchronizer fed by the pin and PLL lock until the clock and
       reset plan was written, and now passes the pin straight through.
     - top-level reset_usb and trace_usb_reset; four-state run (lock loss
       and pin reset)
   * - T3
     - high
     - Drops after the last stored entry of a shot, and pending events
       dropped before the trigger, show in TRACE_LOST but in no record.
     - TRACE_LOST counts drops from the trigger entry on; the comparison rule
       allows drops after the last stored entry.
     - top-level trace_overflow
   * - T4
     - high
     - The bridge could start a candidate record before its last word was
       written, and an sram abort could then leave it cut.
     - A candidate or job-end record is started only when whole in the buffer.
     - USB bridge protocol model; top-level reset_sram
   * - T5
     - medium
     - After a cut record the host has no defined way to find the next one,
       and a capture sample can equal a header word.
     - Host parser specified (header, length by type, zero checksum, resume
       after a failed header).
     - the testbench's host uses that parser
   * - T6
     - medium
     - Records of an old shot still in flight after a new ARM break the
       per-shot count of sent and lost records.
     - Shot parity bit in word 2 of every trace record.
     - top-level trace_rearm
   * - T7
     - medium
     - TRACE_SENT had two definitions, off by one at a usb reset.
     - One definition, at the framer's hand-over of word 7.
     - top-level trace_usb_reset
   * - T8
     - medium
     - A gap without LOST was said to be a usb loss, but the lost record may
       itself have carried LOST.
     - Stated; the host splits the two with USB_DROPPED.
     - interface specification only
   * - T9
     - medium
     - ARM and new mode fields in one write had two readings.
     - ARM uses the fields of its own write.
     - top-level trace tests (every ARM writes its mode in the same frame)
   * - T10
     - medium
     - A re-ARM while the old shot's last record is framed could set DONE for
       the new shot.
     - That record sets neither DONE nor IRQ 5.
     - top-level trace_rearm
   * - T11
     - medium
     - The bound of event 5's argument was off by one and its exception
       inexact.
     - Count defined from sample 0, bound n - 7 to n - 1, undefined within
       eight samples of an adc reset.
     - top-level trace_events
   * - T12
     - medium
     - An adc reset might also give clock-lost and clock-back events.
     - The monitor's toggle is reset only by the pin, so it gives none.
     - top-level capture_adc_reset
   * - T13
     - medium
     - With both lanes in source 3, the trigger entry of a compare depends on
       timing, and the input queue at ARM, DISARM and completion was undefined.
     - Named as timing-dependent; the queue is emptied at ARM and DISARM; an
       entry is taken at the queue's input, where the trigger, a single
       shot's last entry and the drop count are decided, so nothing is
       queued behind a complete shot.
     - top-level trace_accum, trace_queue, trace_force
   * - T14
     - medium
     - The source 0 probe point and a failed capture's words were unclear.
     - Probe at the core-side write of capture words; no word after the
       capture's end event; a failed capture's entries are a prefix.
     - top-level trace_capture
   * - T15
     - low
     - Wording: PRE = 2047 in continuous mode, the no-overflow case of one
       block, the seven-word wait, "accepted out of order".
     - Reworded.
     - documents only

Review of the jerk term
-----------------------

The change that adds the jerk term was reviewed before any of its RTL or
model was written, by a reviewer who had only the requirements, the
architecture and the changed sections of the specification and the
interface specification. The reviewer worked the corners with small
scripts of its own: the column check over 1,125,192 pairs of KCOL and KJERK
(grid, random 32-bit values and one LSB either side of each boundary), the
chirp of segments 0 and 19 at (1,500 Hz/s, 3,000 Hz/s^2), the launch table,
and the handoff budget with Gaussian errors. None of those failed apart from
the rows below, and every row changed the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - J1
     - high
     - A fixed switch from the line to the parabola at ``|J_e| = 10 Hz/s^2``
       makes the handoff worse than the pair it replaces. J_e has a noise of
       11.5 Hz/s^2 at 30 dB-Hz, so with J = 0 the parabola is taken in 39 %
       of the handoffs and 0.947 are within 12.5 Hz, against 0.97 for the
       pair.
     - The threshold is three times the noise of J_e, ``3 g_J sigma_e``,
       with sigma_e from the refines' C/N0. With three snapshots that was
       ``3 sqrt(6) sigma_e``, and a throttle change missed 2 of 200 and 2 of
       80 handoffs at 35 dB-Hz. Four snapshots (g_J = 0.81 with T5's second
       capture) and the second capture of T5 against data-bit errors meet
       it at 35 dB-Hz and above.
     - model runs ``handoff`` and ``acqdetect handoff`` with the steady-burn
       and throttle profiles (every handoff within 12.5 Hz at 35 dB-Hz and
       above; below 35 dB-Hz listed)
   * - J2
     - high
     - No recovery from a cutoff. A 4 g cutoff 5 s after T1 puts f(T2)
       1,092 Hz from the T2 centre against +-612 Hz, and step 3 had no
       fallback. A 0.1 s cutoff at T3's epoch puts f_4 196 Hz from its
       centre. A cutoff 0.8 s after T3 gives J_e = -31 Hz/s^2 and a handoff
       31 Hz off.
     - Step 3 reruns a failed refine over every entry, and an event (a
       refine that finds nothing, or ``|J_e| > 40 Hz/s^2``) restarts from
       step 2. An event late in T4 to T5 or after T5, or one that leaves
       J_e in the throttle range, can go unseen, as the specification
       states, and firmware keeps planned events out of T2 to the handoff.
     - model run ``handoff``, windowed, in the release 1.1 run, with a
       cutoff placed in each interval (from T1 to T4 within 7 Hz in 1,198
       of 1,200 chains and 2 gave up, a 0.1 s cutoff in T4 to T5 always
       caught, a 1 s one there unseen in 21 of 200 chains, cutoffs after T5
       unseen in 218 of 400, as stated)
   * - J3
     - high
     - The formulas assumed epochs exactly 1 s apart, but T4 waits for the
       T2 refine. With T4 - T3 = 1.05 s at 460 Hz/s, J_e is 23 Hz/s^2 off
       and the line 22 Hz.
     - J_e, the line and the parabola use the measured epochs from the time
       stamps.
     - model runs ``handoff`` with T4 - T3 drawn from 1 s to 1.05 s (assuming
       1 s instead fails two checks)
   * - J4
     - low
     - The budget's latency of 0.2 s (x = 1.2 s with three snapshots) needs
       the last refine to end within 0.1 s. At x = 1.4 s the gains are 1.15
       and 1.96 sigma.
     - The PRN count for which it holds is stated (5 in the prototype, 21 at
       the silicon clock), and the error is taken at the actual time.
     - specification only
   * - J5
     - low
     - The jerk entries triple the launch job (1,297 to 3,891 passes) for at
       most 0.2 dB, and at a = 0 the three jerk entries have the same
       columns, so noise picks one and the subtracted track offset leaves
       the Doppler 3.0 to 3.8 Hz off.
     - The launch search uses the J = 0 entries unless a cutoff or staging
       is planned inside the snapshot, and the offset's limit is stated.
     - model run ``jerk-loss`` with and without the jerk entries (0.03 to
       0.07 dB)
   * - J6
     - low
     - With a jerk, dmax - dmin can be 2w - 1. Entry (1,500 Hz/s,
       2,000 Hz/s^2) has 7 candidate columns but a step of 6, so one column
       is reported by two windows.
     - ``FSTEP = (18 - (dmax - dmin)) x 25 Hz``, which equals the former
       step for every entry without a jerk.
     - model test of make_rate_entry at that entry
   * - J7
     - low
     - The plan did not say when dmax and dmin are taken. Read live at an
       entry change, the last rows of a pass would get the next entry's
       candidate columns, depending on lane skew.
     - They belong to the pass and are kept for its scan (the RTL already
       did this).
     - top-level ``jerk_job`` (entries with different walks in one job,
       with stalls), and the accumulator unit tests ``acc_walk_held`` and
       ``acc_walk_next_pass``, which catch a planted live read at the
       largest lane skew. At the top level the live read cannot show,
       because lane 0 changes dmax only at the next pass's last segment,
       at least 368,635 updates after the scan ends. The unit tests found
       the scan taking the next pass's values into the last four words of a
       two-segment pass, fixed in release 1.2
   * - J8
     - note
     - A job runs entries 0 to RATE_COUNT - 1 only, so a 39-entry search
       needs several jobs. Step 2's fallback named 13 entries.
     - Stated. Writes to the table during a job were already ignored.
     - documents only
   * - J9
     - note
     - The walk bound was given as 1,578 Hz/s (the architecture's ceil
       rule), but dcol_m is rounded, so the check admits up to 1,710 Hz/s.
     - Both are stated, with the rounded rule as the definition.
     - model test of the column check at its limits
   * - J10
     - low
     - The T2 window allowed only for the steady burn. A throttle change of
       1 g early in a 10.8 s gap uses 453 Hz of the 612 Hz.
     - One throttle change (51.5 Hz/s x g) is added, +-1,168 Hz after a full
       search.
     - model run ``handoff`` with the throttle profile

Review of the bridge's one-word rule
------------------------------------

This bridge, which drove one word every three usb_clk cycles and had the core
push a cut record again, was later replaced by the one reviewed in the next
section, so the sequencer rows still hold and the bridge rows record an
earlier design.

Two faults found at the pins led to a change of the USB bridge's rules. An
sram reset was ignored once a job's last pass had been scanned, and a word
that the bridge chip took out of order restarted the stream behind a
fragment, which the host's parser could splice with the next record into a
false record whose sum was zero. The bridge now drives one word at a time,
so the chip takes the words in order, and a record cut by a usb reset is
finished after the release instead of sent again. This change was reviewed
while its RTL was written, by a reviewer who had only the requirements and
the plan of the new rules. Rows U3 to U6 describe cases that the plan left
out and the design already handled.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - U1
     - high
     - The count of pushed trace records was not set back at the restart.
       With T5 cut (3 words taken) and T6 in the FIFO, T5 is replayed, and a
       second reset that cuts T7 then replays slot 6, T6's copy, behind
       T7's first words. Lost records would also stay counted as incomplete
       until no trace record could start.
     - At the restart the count becomes the completed count, plus one when
       a cut trace record is replayed.
     - protocol model (broken variant 19); ``usb_cut_trace``,
       ``usb_cut_twice``
   * - U2
     - high
     - Only the kind of the record on the pins crossed to the core. A trace
       record whose last word was taken just before the reset would be
       replayed from a slot holding a record completed eight records
       earlier.
     - The bit that crosses is set only for a trace record with 1 to 7
       words taken.
     - protocol model; ``usb_cut_replay``
   * - U3
     - high
     - A trace record started into a full word FIFO would lose words.
     - None needed. The framer's ready follows the FIFO's room, so a word is
       taken from the trace unit only when the FIFO takes it.
     - ``trace_priority``, ``usb_cand_priority``
   * - U4
     - high
     - A usb reset pulse shorter than a core cycle could be missed by the
       core, and words pushed before the core saw the stream down could
       stay in the flushed FIFO.
     - None needed. The core sees the stream down through a reset
       synchronizer that asserts at once, and the FIFO's write side stays
       in reset from then until the core has restarted.
     - protocol model (decision on the write side); ``usb_reset_stopped``
   * - U5
     - low
     - The width of the ``usb_wr_n`` strobe was not stated; held over two
       edges, a word would be taken twice.
     - Stated in the interface specification: one edge per try.
     - ``usb_last_rejected``
   * - U6
     - low
     - The width of the candidate completion count was not stated; 6 bits
       would read 64 records as none.
     - None needed: the count has 7 bits for 64 records.
     - ``usb_cand_priority``
   * - U7
     - low
     - The drain rate's basis was not stated, and a word resolved at e + 2
       could be followed by the next word at that edge, for one word every
       two clocks (66.7 MB/s).
     - The 24 MB/s requirement is read as record bytes (specification,
       Trace rates). One word every three clocks (44.4 MB/s) is kept, the
       timing the protocol model and the tests ran; the faster timing is
       listed as an open item.
     - ``trace_drain``
   * - U8
     - low
     - A record cut again during its replay could be counted twice in
       USB_RESENT.
     - USB_RESENT counts a cut record when its last word is taken after
       the release, however many resets it took.
     - protocol model (broken variant 20); ``usb_cut_twice``

Review of the bridge that drives one word per edge
--------------------------------------------------

The bridge now drives one word per usb_clk edge, decides at each edge from
the falling-edge TXE# register whether the chip took the word on the pins,
gathers each record whole in a 32-word buffer on the usb side and finishes a
record that the chip has started through a usb reset, a core reset or a loss
of lock. Its RTL, its use in the core and the USB I/O cells of the top level
were read against these rules. Each suspected fault was then worked through
in a directed simulation of the bridge alone (Icarus), with a chip model that
takes the word on the pins at an edge with WR# low and TXE# low and checks at
every edge that the bridge counted the same take. The cases that became tests
run under ``infra-test-usb-rules``. Faults that can only appear through route
skew were shown with a transport delay in the testbench or in a copy of the
bridge, as noted in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - ``live`` is cleared by an asynchronous reset (a usb reset, a core
       reset or a loss of lock, none of them timed to usb_clk) and feeds the
       bridge's ``on_pins`` flop and, through the I/O cells, the usb_wr_n
       and tristate registers. Their routes differ, so a reset that lands
       just before an edge at which a first word is withdrawn or a record
       starts can be seen by one side and not by the other. With the I/O
       cells 2 ns further away and the reset 1 ns before the edge, the
       header stays on the pins while the bridge withdraws it. The chip
       takes it ("chip takes the word on the pins, the bridge counts it not
       taken") and the host receives a stray header ahead of the resent
       record (37 words for 36). With ``on_pins`` 2 ns further away instead
       (a copy of the bridge), the pins withdraw the header while the bridge
       counts it taken. The bridge then drives the other 11 words and counts
       the record complete, so candidate record 0 reaches the host without
       its header, is freed from the candidate buffer and is counted in
       USB_RESENT. A split between the tristate and usb_wr_n registers puts
       a word on the wire with usb_d released.
     - The drive decision, the tristate enable, the buffer drop and the
       pops take ``live`` through two flops that only the pin reset clears
       (``up``), so every register that follows it sees one value. A record
       may start only two edges after its last word came in (``ep_d2``), so
       a word popped as the FIFO is reset is never driven, and a record in
       progress no longer reads the end pointer. The core's view of the
       stream and the FIFO reset keep the asynchronous path.
     - ``infra-test-usb-rules`` run ``split``, which fails on the bridge
       without this fix and passes with it
   * - B2
     - medium
     - The half-cycle path from the falling-edge TXE# register is not timed.
       nextpnr gives every IOLOGIC register a rising clock edge whatever its
       clock inversion, so the paths from the TXE# register are checked
       against a full 15.0 ns. The path now runs through two LUT levels to
       the 17 data and WR# output registers and about 30 fabric flops. An
       out-of-context run of the bridge with the USB I/O cells of the top
       level reports no falling-edge path at all. With the same register
       left in the fabric, nextpnr reports 3.33, 3.41 and 3.71 ns against
       7.5 ns on seeds 1 to 3. The figure in the full device is not known,
       and the I/O timing budget (USB bridge) states that nextpnr times this
       path as a half-cycle path.
     - ``flow/txe_path.py`` times every path from each falling-edge input
       register in OpenSTA on the routed SDF and requires the slack on a
       whole period to cover the half period. It runs on every seed of
       ``make pnr`` and is part of the closure verdict. The budget's text
       says so.
     - ``make pnr``, and the flow self-test's falling-edge case (20 LUTs
       inside a period but not half)
   * - B3
     - medium
     - Lint and several testbenches still use the previous ports. ``make
       infra-lint`` stops with "Pin not found: 'usb_txe_n_q'" in the core
       stand-in and "Pin not found: 'usb_txe_n_f'" in acq_top, and
       ``infra-test-usb`` does not elaborate ("port usb_txe_n_q is not a
       port"). The control and capture testbenches that build acq_core, the
       trace unit's bridge testbench and the control unit's bridge model
       also connect ``usb_txe_n_q`` (read, not run). CI cannot pass.
     - The testbenches use ``usb_txe_n_f`` and ``rst_pin_n``, and the
       bridge testbench checks the new rules.
     - ``infra-lint``, ``infra-test-usb``
   * - B4
     - medium
     - The top-level bridge tests and the protocol model still describe the
       previous rules. Of 14 top-level bridge tests run, 10 fail:
       ``usb_cut_replay``, ``usb_cut_twice``, ``usb_cand_priority``,
       ``usb_reset_on_pins``, ``usb_last_rejected``, ``usb_restart_lost``,
       ``usb_cut_job_end``, ``usb_reset_stopped``, ``usb_cut_trace`` and
       ``usb_lost_count``. The failures read are in the tests' own
       assumptions (one word every three clocks, the old FIFO depth, the
       replay of a cut record, usb_wr_n high at once in a usb reset), and
       none was traced to a fault against the new rules. The bridge's
       protocol model still resolves a word two edges late and replays cut
       records, so the finishing rule was not model-checked before its RTL.
     - The tests and the model follow the new rules, and each earlier
       counterexample is kept as a case or a variant.
     - ``toptb-full``, ``make model``
   * - B5
     - low
     - The TXE# register keeps the level it took at the last falling edge
       before usb_clk stops. If the chip changes TXE# while usb_clk is
       stopped after a falling edge, the first edge after the restart is
       judged on the stale level. In a directed run with the first word
       refused, the chip takes the header at that edge while the bridge
       drives it again, so the host receives the header twice.
     - The interface specification states that TXE# must change only after
       a rising usb_clk edge, a stop included. The bridge cannot see a
       stopped clock, so there is no RTL fix.
     - directed run only
   * - B6
     - low
     - usb_d stays driven for a few edges after a withdrawal, and after the
       last word of a record finished while the stream is down, because the
       tristate register follows ``up || mid || on_pins`` and ``up`` comes
       through two flops. The chip never drives usb_d (usb_oe_n is held
       high), so nothing contends.
     - The interface specification states the window.
     - ``infra-test-usb-rules`` run ``stop_withdraw``
   * - B7
     - low
     - On the core side, ``fifo_ready`` falls through four asynchronous
       clears after the clk_core register that requests a usb or core
       reset. If that chain reached past the next clk_core edge, the trace
       unit and the bridge could disagree about a handshake, which sends a
       trace record without its first word or swallows the next one. The
       constraints block reset paths, so nothing bounds the chain. This was
       not demonstrated.
     - The bridge and the trace unit act on a registered copy of the FIFO's
       ready, which holds whether the FIFO was out of reset with room for
       two words a cycle earlier. A word pushed as the FIFO goes into reset
       belongs to a record that the reset cuts.
     - read only
   * - B8
     - note
     - A usb or core reset cannot clear a chip that never takes the word on
       the pins, because the stream stays down until the record is
       finished. Only the pin reset recovers it.
     - The interface specification states it with the bridge rules.
     - documents only
   * - B9
     - none
     - No fault was found in these: order and completeness through usb
       resets, core resets, losses of lock and stopped usb_clk with random
       backpressure (six seeds of each random run, 13 to 37 usb resets and
       up to 23 core resets each), the count widths (7-bit candidate count
       for 64 records, 4-bit trace count with at most 8 open, 3-bit resent
       count, 5-bit lost count with at most 8 added per restart), overflow
       and deadlock of the 32-word buffer (records of at most 12 words, a
       record still arriving is dropped before the stream returns), the
       release order (the finisher two edges before the stream, counts
       final two flops before the core sees the stream up) and the trace
       rate (8.00 core cycles per record with the chip always ready).
     - None needed.
     - ``infra-test-usb-rules``
