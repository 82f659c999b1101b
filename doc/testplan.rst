Top-level test plan
===================

The top-level testbench runs the real device top level ``acq_top`` in
Verilator, with the board modelled at the pins: the 24.576 MHz oscillator and
the reset pin, the ZBT SRAM, the USB bridge, the SPI master of the navigation
processor and the ADC. The ECP5 primitives come from the
simulation models in ``tb/sim``. A C++ driver plays the firmware. It builds
the snapshot of a case file with the reference model's signal generator,
preloads it into the SRAM through a backdoor, marks the slot valid,
programs the job over SPI
exactly as firmware would (the rate table from ``make_rate_entry``), starts
it and waits for the interrupt. The same job then runs in the reference
model, and two things are compared bit for bit: every record that reaches the
USB bridge, and the accumulator contents of every pass.

The accumulator contents are taken from the scan stream of ``acq_accum``
(``s_valid``, ``s_ready``, ``s_row``, ``s_col``, ``s_data``, ``s_first``,
``s_last``, ``s_dmax``, ``s_dmin``) through hierarchical references in the
SystemVerilog wrapper. The scan reads every cell of a pass once before it
clears it, so the assembled grid is the pass's result, and we compare all
65,536 cells with the model's grid, not only the peak. The testbench also
checks that each cell was read exactly once.

A job needs a valid slot, and a real 200 ms capture costs ten million
core cycles, so after the preload the wrapper forces the slot's bit of
``slot_valid`` in ``acq_capture`` to 1 for one core cycle and releases it. The
capture logic keeps the bit from then on, as after a completed capture, and
the driver checks it in STATUS. The capture tests fill their slot through the
ADC pins instead (see Capture tests).

Another tap checks the SRAM path on its own. Every read request that a lane
hands to ``acq_sram_ctrl`` (``rq_valid``, ``rq_ready``, ``rq_word``,
``rq_len``) is queued, and every word delivered back (``rd_valid``,
``rd_ready``, ``rd_data``) must equal the SRAM contents at the next queued
address. A capture edge in the wrong place or a lost burst then fails here,
before it turns into a wrong grid.

Board models
------------

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Model
     - Behaviour
     - Checks
   * - ZBT SRAM
     - 512K x 36 pipelined NoBL. Address and control are sampled on the
       rising edge of the forwarded ``sram_clk``. Read data is driven after
       the second edge after the command, and write data is taken on the
       second edge after it. Byte writes (``sram_bw_n[k]`` enables DQ bits
       8k+7 to 8k and bit 32+k), ADV burst continue, asynchronous output
       enable. Contents start random from a seed, and the driver preloads
       and reads them through a backdoor.
     - bus contention (the SRAM and the FPGA both driving DQ),
       ``sram_cen_n`` and ``sram_zz`` held low
   * - USB bridge
     - 245 synchronous FIFO with its own ``usb_clk`` (66.67 MHz, period
       drifting by 0.3 % over 150 us). ``usb_txe_n`` is random from a seed,
       with short busy runs and occasional stretches of 2,000 to 20,000
       cycles. A record cut by a bridge reset is dropped, and records sent
       again after it are recognised by their sequence number.
     - framing, checksum, record format, sequence order, re-sent records
       identical to the first copy, no write while the bridge is in reset,
       ``usb_be`` = 11 on writes, read strobes and wakeup held high
   * - SPI master
     - mode 0, SCK at 6.144 MHz (the specified maximum), one register or a
       burst per frame, 325 ns between frames
     - read data
   * - ADC
     - ``adc_clk`` at 8.192 MHz with a static offset and a slow sinusoidal
       wander, stops on command, and word n of the reference model's
       stimulus (``acq::adc_sample``) on ``adc_i``, ``adc_q`` and
       ``adc_ovr``, n counted as the RTL's sample counter counts
     - none at the pins; the capture tests check what reaches the SRAM
   * - Clocks, reset
     - 24.576 MHz oscillator, reset pin
     - none

The FPGA's own output delay (3.5 ns on every output register and on the
ODDR) comes from the primitive models, so the SRAM model adds only the board
and its own timing, with the figures below. They are the assumed figures of
the I/O timing budget (a 200 MHz grade part and 0.5 ns of board trace each
way), and each one can be changed with a plusarg of the same name.

=======================  ========  ===========================================
Plusarg                  Default   Meaning
=======================  ========  ===========================================
``sram_tco_ps``          3200      clock to read data valid at the SRAM
``sram_toh_ps``          1000      read data hold after the next clock
``sram_tlz_ps``          1000      clock to the SRAM driving DQ
``sram_thz_ps``          3000      clock to the SRAM releasing DQ
``sram_ts_ps``           1400      setup of address, control and write data at
                                   the SRAM
``sram_th_ps``           400       hold of the same at the SRAM
``sram_clock_board_ps``  500       board delay of the forwarded clock
``sram_data_board_ps``   500       board delay of DQ, address and control
``fpga_setup_ps``        600       setup of the FPGA's DQ input register
``fpga_hold_ps``         800       hold of the FPGA's DQ input register
``io_fwd_out_ps``        3500      clock to pad of the forwarded clock (ECP5
                                   primitive model)
``delayg_step_ps``       25        step of the DQ input delay (ECP5 primitive
                                   model)
=======================  ========  ===========================================

Outside the interval in which the read data is valid at the FPGA's input
register, widened by that register's setup and hold, the model drives the
last word with one bit of each byte lane flipped (bits 0, 9, 18 and 27), so
a capture edge in the wrong place shows up as wrong data. The SRAM model also
checks setup and hold of every command and write word at its own pins and
corrupts the access when they fail. The full set sweeps the board and part
plusargs to the late and the early end of the read window
(``sram_window_late``, ``sram_window_early``, ``sram_window_early_edge``)
with single_pass, which must pass there. Points 0.1 ns outside either end
were run by hand and fail (3 of 23 checks). They are not in the set, since
the runner's expected-failure rule (SPI timing tests) came later. The window and
its figures are in the I/O timing budget.

The contention check works at the SRAM pins, where the FPGA's DQ enable and
the forwarded clock see the same output delay. After a read at SRAM edge n,
one idle cycle and a write, the FPGA would turn DQ on while the SRAM may
still drive until ``sram_thz_ps`` after edge n+3. With the assumed figures
and the clock trace the windows would overlap by 0.96 ns, so the controller
leaves two idle cycles (``TURN_IDLE = 2``) and the check stays silent.

Stall patterns
--------------

Results must not depend on stalls or on the clock ratio. The stall pattern of
a run is set by the TXE seed, the SRAM seed (initial contents), the
simulator seed (initial contents of the macros) and the PLL model's clock
periods. The first pattern uses the nominal clocks (49.152 MHz core,
98.304 MHz SRAM) and TXE seed 1. The second uses TXE seed 977, other seeds
for the SRAM and the macros, and an SRAM clock of 87.7 MHz
(``+sram_period_ps=11400`` to the PLL model), which changes the arbitration
and the lanes' read timing. The runner compares the two runs' records and
grids byte for byte, in addition to comparing each with the model.

Tests
-----

Every test is one run of the testbench binary with ``+test=`` and prints
``N passed, M failed``. The runner ``tb/top/run_tests.py`` starts them two at a
time, and a test passes only if it exits with 0, prints that line, and has no
failed check. A missing case file, a crash, a time-out or a missing summary
line is a failure. Every test also ends with the monitor checks (record
format and order, scan stream, SRAM path, SRAM contention and pins, USB
pins). The rules are cited by section of the specification (S) or of the
interface specification (I).

.. list-table::
   :header-rows: 1
   :widths: 14 7 52 27

   * - Test
     - Set
     - What it checks
     - Rule covered
   * - selftest
     - smoke
     - each checker fed one bad input: checksum, sequence gap, re-sent record
       that differs, word outside a record, ``usb_be``, a write during
       bridge reset, an altered record, one wrong cell, unscanned cells
     - the testbench itself
   * - single_pass
     - smoke
     - ``single_pass.case``: job accepted, STATUS DONE, every record and the
       full 200 ms pass's 65,536 cells match the model, PASS_COUNT,
       TRACK_DROPS, accumulator stalls within 5 % of the pass time
     - S: Search job, Banked accumulator, Peak search, Candidates;
       I: USB bridge records
   * - single_pass_stall
     - full
     - the same job with the second stall pattern, then the runner compares
       the records and grids of both runs
     - results do not change with clock ratio or stall pattern
   * - registers
     - smoke
     - ID, VERSION, the reset value of every register (LOSS_CYCLES 48,
       RESET_CAUSE 0x3 after power-up) and of
       rate table entries 0 and 15, read-back of every writable field, START
       and STOP read 0, STOP while idle does nothing, configuration writes
       while BUSY ignored and CFG_WRITE_IGNORED set, START clears it
     - I: Register map
   * - errors
     - smoke
     - START while busy is ignored, sets START_IGNORED, and the job goes on
       with every result matching the model; RATE_COUNT 0 and 17, NWIN 0, an
       empty PRN_MASK and a column walk over the guard columns each end at
       once with DONE, ERROR 3, the job-done IRQ and a job-end record with no
       passes; the first of them clears START_IGNORED
     - S: Job control; I: Register map
   * - reset_core
     - smoke
     - core reset in mid-pass: the register port answers during the reset,
       START while RST_CORE is 1 is ignored with START_IGNORED, the job is
       aborted, the next SPI frame after the release reads STATUS and the one
       after it starts a job
     - S: Clocks and resets; I: Register map
   * - reset_sram
     - smoke
     - sram reset in mid-pass: no SRAM read during the reset, the job ends
       with DONE and ERROR 2 and a job-end record with no passes and sequence
       number 0, no word outside a record, START accepted right after
     - S: Clocks and resets, Job control
   * - reset_adc
     - smoke
     - adc reset in mid-pass: the job goes on
     - S: Clocks and resets
   * - reset_usb
     - smoke
     - usb reset in mid-pass with TXE held ready: ``usb_rst_n`` low, no word
       written during the reset, the job goes on
     - S: Clocks and resets
   * - reset_core_full, reset_sram_full, reset_adc_full, reset_usb_full
     - full
     - as above, then the next job (core, sram) or the running job (adc,
       usb) runs to the end and matches the model, so the accumulator was
       cleared over the macros' random contents
     - S: Clocks and resets, Clear
   * - stop
     - full
     - STOP in mid-pass of a three-pass job: ABORTED within two passes and
       the flush (with a tenth of margin), not every pass ran, the grids of the
       passes that finished match the model, and the records are the model's
       candidates of those passes followed by a job-end record with ABORTED;
       then START and STOP in one write run a job in full that matches the
       model
     - S: Job control; I: Register map
   * - capture_search
     - full
     - during the single_pass job a capture into slot 0 (the slot being
       searched) is refused with CAPTURE_REFUSED, and one into slot 1 runs:
       capture writes reach slot 1 only, at the read-to-write turnarounds the
       contention check is live, and the job's records and grids still match
       the model
     - I: Ordering where requests meet; S: Slot rules
   * - usb_record
     - full
     - the bridge stalls mid-record and a usb reset cuts the record, then TXE
       is low from the first cycle after the reset: the cut record is
       finished after the release, every record arrives complete and in
       order, no record fails its checksum, and USB_RESENT reads 1
     - S: Clocks and resets; I: USB bridge records
   * - rate_track
     - full
     - ``rate_track.case`` (PRN 9 near +40 kHz at 1,000 Hz/s, rate entry at
       the true rate): records and grids match the model
     - S: Lane, Trajectory generators
   * - two_prn
     - full
     - ``two_prn.case`` (two PRNs, two windows each) with the second stall
       pattern: records and grids match the model, and the lanes start at
       least one pass out of step
     - S: Replica generation

The lane skew of two_prn is taken from the accumulator's update ports (the
first ``u_valid`` and ``u_ready`` of each new ``u_tag``), so the test fails if
its stall pattern did not actually put the lanes out of step.

The "access in the first cycle after the reset ends" is made on the port that
the reset concerns. The usb reset is released with TXE already low, so the
bridge may write in its first cycle out of reset. The register port is not
reset by a software reset, so for the core and sram resets the release frame
is followed by a read of STATUS and a START with the minimum chip-select gap.
A single SPI frame cannot both release a reset and reach the first cycle
after it, because the release takes effect only when the frame's last byte
is complete.

The design review rows covered here are R4 (stop, core reset mid-pass,
random macro contents), R5 (each domain reset alone in mid-traffic), R7
(two_prn) and R9 (the contention check of the SRAM model, live in
capture_search).

Jerk term tests
---------------

A rate entry with a jerk has two more words, JCHIRP and KJERK (words 12 and
13). The driver writes them in a burst of their own after the other twelve,
and the jobs are then checked against the model exactly as above: every
record and all 65,536 cells of every pass, with dmax and dmin of each pass.
The signals come from the model's signal generator with its jerk and its
acceleration event. The case files hold each entry as
``rate <a> <f_lo> <f_hi> jerk=<J>``, so the table is the one firmware would
compute with ``make_rate_entry``.

.. list-table::
   :header-rows: 1
   :widths: 14 7 52 27

   * - Test
     - Set
     - What it checks
     - Rule covered
   * - jerk_job
     - smoke
     - ``jerk_job.case``: PRN 21 at -400 Hz/s and 3,000 Hz/s^2, searched
       with the entries (-400 Hz/s, 3,000 Hz/s^2), (-400 Hz/s,
       -3,000 Hz/s^2) and (-750 Hz/s, 2,000 Hz/s^2), one window each, with
       the second stall pattern. Records, grids, dmax and dmin match the
       model, the walks are 1/-2, 2/-1 and 2/-3 so the candidate columns
       change at both pass boundaries, and the lanes start out of step.
       The test also fails if the case loses its jerks of either sign
     - S: Jerk term, Trajectory generators, Rate span and windows (dmax and
       dmin belong to the pass); design review J7
   * - jerk_errors
     - smoke
     - words 12 and 13 of a rate entry read back all 32 bits and words 14
       and 15 read 0 after a write of ones. Then the column check at START,
       with the entry under test last in a three-entry table: KJERK of
       +-1,181 at KCOL 0, ``+-19 x KCOL + 361 x KJERK = +-425,999``, and a
       KCOL whose ``19 x KCOL`` is -6 in 32 bits each end at once with DONE,
       ERROR 3 and a job-end record with no passes. KJERK of +-1,180 and
       ``+-425,980`` run (BUSY, no error 20 us after START, then a core
       reset), as does a job whose unused entry 15 holds KJERK 1,181. The
       model's ``job_error`` gives the same verdict for every entry
     - S: Jerk term, Job control; I: ERROR codes, rate table entry
   * - jerk_long, jerk_long_stall
     - full
     - ``jerk_long.case``: PRN 7 (1,500 Hz/s, 2,000 Hz/s^2) and PRN 30
       (250 Hz/s, 3,000 Hz/s^2) over five entries, among them
       (1,500 Hz/s, 2,000 Hz/s^2) with the walk 5/-6 and its step of 7
       columns over two windows, and (-1,500 Hz/s, -2,000 Hz/s^2) with 6/-5,
       14 passes. Records, grids, dmax and dmin match the model, and the
       columns change at 9 of the 13 pass boundaries. jerk_long_stall runs
       the second stall pattern
     - S: Jerk term, Rate span and windows
   * - jerk_stall_identity
     - full
     - the runner compares the records and the 14 grids of jerk_long and
       jerk_long_stall byte for byte
     - results do not change with clock ratio or stall pattern
   * - ascent
     - full
     - ``ascent.case``, see below: for each PRN the rank 0 record names the
       entry whose track is closest to the signal's, its best is at least
       0.4 dB above rank 1, its row is within one sample of the delay, and
       its Doppler, less ``track_offset_hz`` of the entry, is within
       12.5 Hz of the signal's at the reference epoch. Records and grids
       match the model
     - S: Ascent dynamics, Jerk term, Candidates

Ascent case
~~~~~~~~~~~

A jerk that a launch vehicle can produce barely changes a 200 ms search
(Jerk term). With 2,000 Hz/s^2 between the entries the loss at the wrong
jerk is about 0.05 dB, less than the scatter of the best cell over noise
seeds, so a test built on the launch table would name an entry by chance.
We therefore scaled the profiles up until the entries could be told apart
and let the model pick the case. Before the case was fixed we ran the model
on a cross of five entries around each candidate signal and found:

* The best cell moves by about 0.3 dB with the signal's place inside a
  fine cell, as much as a wrong jerk 6,000 Hz/s^2 away costs. The signals
  are therefore placed near a cell centre of the winning entry.
* A fine cell of a 10 ms segment passes a signal 25 Hz off with 0.9 dB of
  loss, so the track must miss by well over a cell before an entry loses
  clearly. With the jerk entries 6,000 Hz/s^2 apart the right entry won
  by only 0.2 dB, and with 12,000 Hz/s^2 by 0.4 to 0.5 dB.
* Rate neighbours 250 Hz/s away lose about 0.3 dB, and 500 Hz/s away about
  1.1 dB.

The case uses entries 16,000 Hz/s^2 and 500 Hz/s apart about
(150 Hz/s, -16,000 Hz/s^2), which is entry 0. Every entry passes the
column check, and (150 Hz/s, -32,000 Hz/s^2) has the walk 6/0. PRN 12 has
a steady burn of 150 Hz/s and a constant jerk of -16,000 Hz/s^2. PRN 25
has a cutoff-like event, a rate of 1,300 Hz/s that falls by 2,300 Hz/s
over 120 ms centred on the reference epoch. A least-squares quadratic
through its frequencies at the 20 segment centres has 150 Hz/s and
-16,992 Hz/s^2 and leaves 1.9 Hz rms. The test names the expected entry
from the same frequencies. For every entry it takes the residual of the
signal's frequency at the segment centres against the entry's track, with
the reference frequency free, and expects the entry with the smallest rms.

The model's best of each pass, at the case's noise seed 71:

=====  ==============================  ==========  ==========
Entry  Hypothesis                      PRN 12      PRN 25
=====  ==============================  ==========  ==========
0      150 Hz/s, -16,000 Hz/s^2        44,087      45,089
1      -350 Hz/s, -16,000 Hz/s^2       33,834      34,892
2      650 Hz/s, -16,000 Hz/s^2        33,507      35,108
3      150 Hz/s, -32,000 Hz/s^2        37,325      39,943
4      150 Hz/s, 0                     37,193      38,254
=====  ==============================  ==========  ==========

Entry 0 is 0.72 dB (PRN 12) and 0.53 dB (PRN 25) above the runner-up,
which is entry 3 for both. Over the noise seeds 71 to 86 entry 0 always
won, by 0.64 to 0.77 dB for PRN 12 and 0.49 to 0.65 dB for PRN 25, and the
runner-up was entry 3 or entry 4. The 0.4 dB that the test asks for is
therefore clear of the noise.

=================  ========  ==================================================
Plusarg            Default   Meaning
=================  ========  ==================================================
``case``                     the case file (ascent: ``tests/cases/ascent.case``
                             unless given)
``walk_changes``   2         jerk_job: pass boundaries at which dmax or dmin
                             must change
``margin_cdb``     40        ascent: least distance of rank 0 above rank 1, in
                             hundredths of a decibel
``dump``                     jerk_job: directory for the records and grids of
                             the stall identity
``spoil``                    ``jchirp`` and ``kjerk`` program the word with the
                             wrong sign, ``fits`` inverts every verdict of
                             jerk_errors, ``readback`` expects each read-back
                             word with bit 0 inverted, ``entry`` expects the
                             next entry and
                             ``truth`` moves the expected Doppler up by a fine
                             cell and the delay by two samples
=================  ========  ==================================================

Results
~~~~~~~

The tests ran on the jerk RTL and model of commit d30ed60, beside five to
seven other simulations (run record "Jerk term at the top level").

=====================  ======  =========  ===========  ======
Test                   Passes  Result     Core cycles  Wall
=====================  ======  =========  ===========  ======
jerk_job               3       pass       1,285,164    205 s
jerk_errors            0       pass       192,650      20 s
jerk_long              14      pass       5,821,139    873 s
jerk_long_stall        14      pass       5,821,139    851 s
jerk_stall_identity            pass
ascent                 10      pass       4,178,591    624 s
=====================  ======  =========  ===========  ======

With the two jerk tests, the board event tests and the bridge tests the smoke
set has 42 tests. On the bridge RTL of commit d2bc25f with the sequencer
commits d104730 and 1e0b88a it took 8.5 minutes at four tests at a time on
the loaded machine, of which jerk_job took 246 s. In the full set the five tests take about 43 minutes
of test time.
Every check was seen to fail once, on a fault planted in a copy of the RTL
or on a ``+spoil``, except the ascent margin check, which failed with the
1 dB threshold that came before the case was chosen. A fault that has the
scan report lane 0's live dmax and dmin instead of the pass's was not
caught, because in these runs lane 0 never finished the first segment of
the next pass before the scan of the last one ended. It cannot show at the
top level at any skew, because lane 0 changes seg_dmax only in the next
pass's last segment, and the accumulator unit test catches it (see Jerk
term unit tests).

Capture tests
-------------

The capture tests fill a slot through the ADC pins and compare what the
capture path writes into the SRAM with the reference model's capture path
(``acq::capture_samples`` and ``acq::pack_words``), word for word, through
the SRAM model's backdoor. The stimulus is the model's ``acq::adc_sample``,
one satellite plus Gaussian noise, made sample by sample from a counter hash,
so the driver can make ADC sample n at any time. The satellite is PRN 5 at
1,337 Hz after the mix with 45 dB-Hz, inside the windows of the single_pass
job. IF_FREQ sits 1 kHz above the nominal 2.048 MHz (``if_freq_word`` of
2,049,000 Hz), so the IF NCO visits every entry of the mixer table, and
CAP_SHIFT keeps its reset value of 4.

ADC pin model
~~~~~~~~~~~~~

The clock period follows 8.192 MHz x (1 + offset + wander x sin(2 pi t / P
+ phase)), with the offset and the wander in ppm, and each half period is
rounded to the picosecond around an exact time base. A stop replaces one
rising-edge interval with the requested length, with the clock held low.

Word n on the pins is ``acq::adc_sample(signal, n)``, where n counts rising
edges exactly as the RTL's sample counter does. The input registers take the
pins on a rising edge, and the next edge pushes that word into the crossing
FIFO with the counter's value. The model therefore drives word 0 while the adc
domain is in reset (it reads ``rst_adc_n`` of ``acq_capture``) and word k + 1
before the edge that pushes word k. Sample 0 is the word that the input
registers take at the adc_clk edge that ends the adc reset, which the first
edge out of reset pushes, and a capture armed before the clock starts begins
at sample 2, the first one pushed after the start synchronizer has settled
(specification, Capture). A counter that started anywhere else would show up
as a stamp that differs from the data.

The daughtercard launches a word on the falling edge, 1.0 to 8.0 ns late,
and the clock reaches the input registers 3.0 to 5.0 ns after the pin (I/O
timing budget, ADC). In the simulation the registers see the pin clock, so
the model drives the inverted word from 4.0 ns before to 5.0 ns after the
falling edge and the new word from then on. This leaves T/2 - 5.0 ns of setup
and T/2 - 4.0 ns of hold, the budget's worst case before the registers' own
0.6 and 0.8 ns.

========================  ========  ============================================
Plusarg                   Default   Meaning
========================  ========  ============================================
``adc_ppm``               0         static offset of the ADC clock
``adc_wander_ppm``        2000      amplitude of the sinusoidal wander
``adc_wander_us``         5000      period of the wander
``adc_seed``              3         phase of the wander
``capture_ms``            0         capture test: stop after this many ms
                                    (0 runs the whole snapshot and the job)
``full``                  0         clock_loss, capture_reset: run the last
                                    capture to its end
``spoil``                 (none)    wrong expectations to plant, a comma list
                                    of ``word`` (one model word flipped),
                                    ``stamp`` (stamp expected one higher),
                                    ``below`` (loss expected for the stop
                                    below the threshold) and ``count``
                                    (ADC count taken 11 samples higher)
========================  ========  ============================================

Checking a capture
~~~~~~~~~~~~~~~~~~

The checks are not told where a snapshot starts. The driver tries every start
from 8 ADC samples before to 16 after the counter's value at the end of the
ARM frame, and exactly one must give the slot's first 16 words. Every word
written must then equal the model's word for that start, the SRAM model must
see the writes in order from the slot's first word, and the stamp must equal
the start. SLOTn_STAMP is loaded only at capture done, so a test that stops
earlier reads the stamp that ``acq_capture`` holds for it (``stamp_copy`` and
``stamp_got``) through a tap.

The stops around the threshold are rising-edge intervals of LOSS_CYCLES - 1.5
and LOSS_CYCLES + 2.5 core cycles (946 and 1,027 ns with the reset value of
48). The margins leave a cycle for the synchronizer's quantization and one
for the flag register. The loss is timed from the last rising edge before the
stop to ``irq_n`` going low, with only the clock-lost bit in IRQ_ENABLE and
``irq_n`` sampled every 10 ns.

A whole capture takes 200 ms, about 9.9 million core cycles, which is more
than half an hour of simulation. The smoke set therefore runs short forms
that check the first milliseconds of each capture with the held stamp, and the
full set runs every capture that a rule needs to its end.

.. list-table::
   :header-rows: 1
   :widths: 16 7 7 50 20

   * - Test
     - Set
     - ADC
     - Pass criteria
     - Rule covered
   * - capture_short
     - smoke
     - +1 %
     - capture into slot 0 for 6 ms (about 6,200 words): the start is found,
       every word written equals the model, in order from word 0, the held
       stamp equals the start, the capture is still running, SAMPLE_COUNT is
       valid and from 8 samples behind to 2 ahead of the ADC count when the
       read's address was complete, and the clock stayed within its offset
       and wander and spanned the offset
     - S: Capture; I: CAPTURE_CTRL, IF_FREQ, CAP_SHIFT
   * - capture_slow, capture_fast
     - full
     - -1 %, +1 %
     - a whole capture into slot 0: the capture-done IRQ, SLOT0_VALID,
       204,800 words written in order, each equal to the model, SLOT0_STAMP
       equal to the start with its valid bit; then the single_pass job on the
       captured slot matches the model's records and every cell of its grid
       (``run_job`` on ``snapshot_from_samples``)
     - S: Capture, Slot rules; I: stamps, STATUS, IRQ
   * - clock_loss_short
     - smoke
     - -1 %
     - the single_pass job runs on slot 1 (preloaded) while slot 0 is
       captured and the clock stops. A 946 ns stop gives no IRQ up to 100 us
       after the clock returns and the capture goes on. Stops of 1,027 ns,
       10 us and 1 ms each end a capture: the clock-lost IRQ within 100 us of
       the last edge, ADC_CLOCK_LOST read as set during the 10 us and 1 ms
       stops, the register port answering and SAMPLE_COUNT not valid during
       the 1 ms stop, then the capture-done IRQ, SLOT0_VALID clear, both
       stamps not valid and ADC_CLOCK_LOST clear once the clock is back. Each
       capture is armed again without a reset and its words up to the stop
       equal the model. A last capture with three more 946 ns stops keeps
       running with every word equal to the model, and the job ends DONE and
       matches the model
     - S: Clock monitor, Slot rules; I: STATUS, IRQ, SAMPLE_COUNT
   * - clock_loss_slow, clock_loss_fast
     - full
     - -1 %, +1 %
     - as clock_loss_short, then the last capture runs to its end (valid,
       every word, SLOT0_STAMP), and a 10 us stop after it clears the stamp's
       valid bit while SLOT0_VALID stays set
     - S: Clock monitor, Slot rules
   * - capture_sram_reset
     - smoke, full
     - -1 %
     - an sram reset in mid-capture ends it with the capture-done IRQ and
       SLOT0_VALID clear, SLOT1_VALID (set by the backdoor) survives, no SRAM
       write and a refused ARM during the reset, the register port answers;
       an ARM in the first frame after the release is accepted, the capture
       starts at the slot's first word, and its words and held stamp match
       the model
     - S: Clocks and resets, Slot rules
   * - capture_adc_reset
     - smoke
     - +1 %
     - as capture_sram_reset for an adc reset, with both stamps and
       SAMPLE_COUNT not valid during it. The clock is then stopped across the
       release, so the ARM is accepted before the domain's first cycle out of
       reset. When the clock returns the capture's start is ADC sample 0 to 3
       counted from that first cycle, and the held stamp equals it. Four rounds
       make each start count (Gray 11, 10, 00, 01) the first one after a
       reset
     - S: Clocks and resets, Capture
   * - capture_adc_reset_full
     - full
     - +1 %
     - as capture_adc_reset, then the last capture runs to its end with
       SLOT0_STAMP equal to its start, and an adc reset clears the stamp's
       valid bit while SLOT0_VALID stays set
     - S: Clocks and resets, Capture
   * - snapshot_stamp
     - full
     - +1 %
     - slot 0 and then slot 1 captured in full: each SLOTn_STAMP equals its
       start with the valid bit set, slot 0's stamp survives the slot 1
       capture, and SAMPLE_COUNT after each capture is within the bound of
       capture_short
     - S: Capture; I: stamps, SAMPLE_COUNT
   * - capture_priority
     - full
     - +1 %
     - the single_pass job on slot 1 while slot 0 is captured over the whole
       pass: the two lanes take at least 0.95 word per core cycle together,
       no lane waits for SRAM data after a block's first word, the load stays
       within 275.3 MB/s and 70 % of the SRAM cycles, every captured word
       equals the model, the capture is still running at the job end, and the
       job matches the model
     - I: Ordering where requests meet; S: SRAM load

The snapshots of snapshot_stamp start 200 ms apart rather than the 1 s of the
handoff, because another 800 ms would cost 40 million core cycles and reach
no stamp bit above bit 23 either way. No simulation reaches bits 47:32 of a
stamp, which need 524 s of samples.

SRAM load
~~~~~~~~~

capture_priority counts the SRAM's cycles on ``sram_clk`` and its reads and
writes in the SRAM model, from the first to the last word that the lanes
take in the pass. A switch from reads to a write costs the smallest
read-to-write gap seen (the controller's two turnaround cycles). Idle cycles
beyond that are time in which no request was waiting, so they are not counted
as load.

Measured over the single_pass data pass with the ADC at +1 %, from the first
to the last lane word (8.335 ms, 819,362 SRAM cycles):

==================================  =========  ===========  ======
Use                                 Cycles     Share        MB/s
==================================  =========  ===========  ======
lane reads                          409,584    49.99 %      196.6
capture writes                      8,620      1.05 %       4.1
turnaround (8,618 switches x 2)     17,236     2.10 %
total                               435,440    53.1 %       200.7
==================================  =========  ===========  ======

The 200.7 MB/s are 73 % of the 275.3 MB/s usable at 70 % efficiency, and the
cycles used stay below 70 %. Lane 0 never waited for SRAM data and lane 1
waited 13 core cycles, all on the first word of a block. Capture words reach
the controller one at a time, one every 96 SRAM cycles, so every write is a
burst of its own and pays the two turnaround cycles. The turnaround share is
therefore 2.1 % and not the 0.52 % that four-word bursts would give.

Results
~~~~~~~

The figures below are those of the release 1.1 run of commit 282238d. The
short forms ran in its CI part, two tests at a time, and the other tests in
its full set, seven at a time. The wall times are those of an earlier run on
the RTL of commit cad74bf, two or three tests at a time on the shared build
machine (run record "Capture from the ADC pins at the top level"), which has
none for the short forms and capture_priority.

.. list-table::
   :header-rows: 1
   :widths: 20 8 60 12

   * - Test
     - Result
     - Figures
     - Wall
   * - capture_short
     - pass
     - 6,278 words equal, start 1 sample after the ARM frame, SAMPLE_COUNT
       2 samples behind
     -
   * - clock_loss_short
     - pass
     - clock-lost IRQ 1.13, 1.15 and 1.13 us after the last edge for the
       1,027 ns, 10 us and 1 ms stops, no IRQ for the four 946 ns stops
     -
   * - capture_sram_reset
     - pass
     - next capture from word 0, 1,000 words equal
     - 17 s
   * - capture_adc_reset
     - pass
     - start at ADC sample 2 after the reset in all four rounds, held stamp 2
     -
   * - capture_slow
     - pass
     - start 584, SLOT0_STAMP 584, 204,800 words equal, job records and grid
       equal
     - 3,039 s
   * - capture_fast
     - pass
     - as capture_slow at +1 %, start 595
     - 2,952 s
   * - clock_loss_slow, clock_loss_fast
     - pass
     - IRQ 1.13 to 1.16 us after the last edge, last capture valid with
       SLOT0_STAMP 7,270 and 7,365, stamp not valid and slot 0 still valid
       after the 10 us stop that follows
     - 2,290 s, 2,319 s
   * - capture_adc_reset_full
     - pass
     - as capture_adc_reset, then SLOT0_STAMP 2 with 204,800 words equal,
       stamp not valid and slot 0 still valid after an adc reset
     - 2,002 s
   * - snapshot_stamp
     - pass
     - SLOT0_STAMP 527 and SLOT1_STAMP 1,639,622 (200.085 ms apart), both
       valid, SAMPLE_COUNT 4 samples behind after each capture
     - 5,183 s
   * - capture_priority
     - pass
     - 200.7 MB/s, 53.1 % of the SRAM cycles, lanes waited 0 and 13 core
       cycles, none inside a block
     -

On an earlier RTL, capture_adc_reset failed in its third round ("capture adc
reset 3: capture writes again (0 words)"). The ARM there brings the start
count to Gray 00, the value that an adc reset gives the ADC side's last tag,
so no sample was ever tagged as a first one. The RTL now tags the first
settled sample after an adc reset whatever the count, and all four rounds
pass.

Every test was also run once with a planted fault and failed on it:
``word`` for capture_short, capture_sram_reset and capture_priority,
``stamp`` for capture_short and capture_adc_reset, ``count`` for
capture_short, ``below`` for clock_loss_short, and ``stamp`` for a whole
snapshot_stamp run, where both held stamps and both SLOTn_STAMP checks
failed. capture_priority with the SRAM clock at 50 MHz
(``+sram_period_ps=20000``) failed the load check (100 % of the cycles) and
both lanes' starvation checks (about 11,000 core cycles of waiting inside
blocks). The whole-capture forms use the same checks, so capture_slow,
capture_fast and the full clock_loss and capture_adc_reset were not run again
with a fault. Not seen failing are the capture-done IRQ and slot-valid checks
at the end of a whole capture and the checks after it (slot valid after a
loss, stamp cleared by an adc reset).

Trace tests
-----------

The trace tests look at the USB pins the way the host does. The bridge model
keeps every word that the chip accepts, with its time, and the reference
model's host parser (``acq::parse_host_stream``) finds the records in that
stream: a header word, the length of its type, a zero sum, and a new scan from
the word after a failed header. The bridge monitor of the other tests frames
trace records too (eight words after 0xA5C3), keeps them out of its checks of
candidate records, and after a failed checksum resumes its scan in the same
way as the parser. The bridge model reports every word that the chip refuses,
and from a refused word to the next good record the monitor lets words lie
outside a record, because a word that the chip takes after refusing an
earlier one is left on the wire when the stream restarts.

The expected records come from the model's trace unit. ``acq::trace_job``
runs the test's job and collects the items of the selected source for each
lane (or the job events), ``acq::build_shot`` makes the records of a shot from
the entries stored since ARM, and ``acq::check_trace_shot`` checks a shot
whose losses or lane interleaving depend on timing. For source 0 the items are
``acq::capture_items`` of the model's capture words. The driver writes
TRACE_SELECT to TRACE_VALUE_HI in one burst and then TRACE_CTRL with ARM and
the mode fields in the same frame. It encodes the fields from the register
map, and the first ARM of each test also checks that the model's
``acq::trace_registers`` gives the same words.

A shot is compared record for record wherever the interface makes it exact:
an event trigger whose source follows from the event (job start with sources
1 to 3, capture start with source 0, any event with source 4), and a masked or
magnitude trigger on one lane. The other fields are compared as the interface
specification says under Timing-dependent trace fields. Each lane's records
must be the model's items in order, with items missing only at LOST gaps (and
at gaps without LOST where records can be lost on the way). Once the bridge is
idle, the increase of USB_DROPPED since ARM plus the records of the shot's
parity must equal TRACE_SENT. TRACE_LOST must be at least the sum of the LOST
gaps, and together with that increase of USB_DROPPED at least the number of
items the model has between the records. Where every entry from the trigger on
was either received or dropped, TRACE_LOST is checked exactly.

The driver holds ``usb_txe_n`` low in the trace tests, except where a test
holds it high on purpose and in trace_job, which keeps the random pattern of
the other tests. Before the bridge drove one word at a time, that pattern let
the chip take a word after refusing the one before, which restarted the
stream and lost the trace records in flight. The trace tests that compare
records one for one still hold it low.

For two lanes the testbench adds a lane check of its own. Each lane's records
must be that lane's items in order, and the items a lane skips between two of
its records must fit in the sum of the index gaps between them (any number
behind a gap of 255 with LOST). It is weaker than ``acq::check_trace_shot`` in
that one gap may serve both lanes, but it accepts a lane whose items are all
dropped after its last record, which the model's check does not (see the
results).

The drain rate is measured at the pins. The driver takes the times of the
words of every trace record that the parser accepts and slides a 1 ms window
over the measured span in steps of 10 us. The worst window must carry at
least 24 MB/s, and the span must be at least 1 ms long.

Some outcomes depend on the cycle in which a command acts, which the pins do
not show. ARM, DISARM and FORCE act in the control-phase cycle of their write,
so two writes of the same length act within a few core cycles of the distance
between their last bits, which the driver knows. The buffer's write port
stores at most one entry a cycle, so a shot holds at most that many entries
between two commands. The tests allow four cycles more for the control phase
and the SPI synchronizers. The driver can also freeze the unit by holding
``usb_txe_n`` high until the buffer is full. The framer then waits inside a
record, and WAITING and TRACE_SENT stand still, so what the driver reads is
still true at its next command. The input queue fills only with source 3 on
both lanes and every row, where two entries a cycle meet one stored. Those
shots are compared by the lane check above alone, because the model's check
cannot place lane 1's drops after its last record (see the results).

.. list-table::
   :header-rows: 1
   :widths: 15 7 55 23

   * - Test
     - Set
     - Pass criteria
     - Rule covered
   * - trace_selftest
     - smoke
     - each check fed one bad input: the parser and the bridge monitor resume
       after a cut record next to data words equal to 0xA5C1 and 0xA5C3, and
       a word outside a record is still caught; a flipped entry bit and a
       flipped parity fail the record comparison; a gap without LOST fails
       the stream check and the same gap with LOST passes; two lanes through
       a full queue pass the lane check, and two swapped records or items
       skipped without a gap fail it; records every 0.7 us fail the 24 MB/s
       rate and every 0.6 us pass it
     - the testbench itself
   * - trace_drain
     - smoke
     - TRACE_CTRL to TRACE_SENT read 0 after reset. Source 1, lane 0, any
       segment and block (one entry a cycle), continuous, ARM with FORCE
       before START, bridge ready: at least 24 MB/s of trace in every 1 ms
       window of 1.6 ms, and at least 98.0 MB/s there and in the mean (the
       framer's one record every 8 core cycles), the first record is the
       trigger with index 0, each
       record is the model's next item or follows a LOST gap, the counters
       follow the per-shot rules, and DONE comes after DISARM once the shot
       has drained
     - S: Trace rates, Framing and the bridge; I: Trace control
   * - trace_overflow
     - smoke
     - source 2, lane 0, segment 2 (20,480 entries in a row), continuous,
       triggered on the job start. ``usb_txe_n`` is high from before START
       to 100 us after TRIGGERED is read: no word is accepted, WAITING reads
       2048 and LOST is set. Then the records framed before the bridge filled
       and the 2048 of the buffer arrive without a gap, the next record has
       LOST and a gap of 255, every later gap matches the model, and
       TRACE_LOST equals the segment's entries minus the records received
     - S: Buffer, Trace rates; I: Trace control (continuous shot, buffer full)
   * - trace_pre
     - full
     - source 1, lane 1, any segment, block 4. PRE = 2047 with a masked
       trigger in segment 2: WAITING rises to 2047 and no further before the
       trigger, and the 2048 records equal the model's, the trigger entry last
       with the shot-end flag. Then PRE = 0 with a masked trigger in segment
       5: the 2048 records equal the model's, the trigger entry first. The
       shots must be complete within 3 x 20,480 and 6 x 20,480 core cycles
       of their ARM, which holds at the framer's drain rate
     - S: Shots, Buffer; I: Trace control (PRE rows, more than 2048 entries
       before the trigger)
   * - trace_correlation
     - full
     - source 1, lane 1, segment 1, block 5, single shot triggered on the job
       start: ARM sets ARMED only, TRIGGERED and IRQ 4, then ARMED clear, DONE
       and IRQ 5, and the 2048 records equal the model's
     - S: Sources, Trigger, Shots
   * - trace_power
     - full
     - as trace_correlation for source 2, lane 1, segment 1
     - S: Sources
   * - trace_accum
     - full
     - source 3, lane 0, rows 100 to 159, single shot from the job start: the
       2048 records equal the model's. Then both lanes on rows 700 and 701,
       continuous, ARM with FORCE in mid-job for five segments: the first
       record is the trigger, both lanes are present, each lane's records
       follow the model's items with losses only at LOST gaps, by
       ``acq::check_trace_shot`` and by the lane check below, and the
       counters follow the per-shot rules
     - S: Sources, Buffer (input queue); I: Timing-dependent trace fields
   * - trace_events
     - full
     - source 4, continuous, triggered on the job start. A job with NWIN 0
       gives 1, 4, 3, a capture into slot 1 ended by a 10 us clock stop gives
       7, 5, 8 (valid 0), 6, and the single_pass job gives 1, 2, 3 and matches
       the model's candidate records. Each group equals the model's in order,
       event 5's argument lies within n - 7 to n - 1, and TRACE_LOST is 0
     - S: Events; I: Timing-dependent trace fields
   * - trace_trigger
     - full
     - source 1, lane 0, any segment, block 2, one shot after another in one
       job: magnitude with PRE = 50 (the largest compare value of segments 0
       to 2) and masked equal with PRE = 100 (segment 7, delay 700), both
       equal to the model's records; FORCE after the ARM frame gives a run of
       consecutive items with one trigger after at most five of history and
       2043 + history records, and with less history than five the trigger
       is the first entry of a block's burst or the one right after the
       history that opens a burst; source 4 with EVENT = 0 never fires, and
       DISARM before the trigger and FORCE after it leave ARMED, TRIGGERED
       and DONE clear; EVENT = 8 with PRE = 1 gives the records 5, 8
       (trigger), 6
     - S: Trigger, Shots; I: Trace control
   * - trace_rearm
     - full
     - shot A (source 1, segment 1, single) drains with the bridge ready
       while shot B is armed after 500 records: ARM sets ARMED only, A's last
       record sets neither DONE nor IRQ 5, A's records are its first ones with
       parity 0 and all come before B's, B's 2048 records equal the model's
       with parity 1, B's TRACE_LOST counts the entries of A discarded at the
       ARM, B's TRACE_SENT is its records plus at most one of A, and DONE and
       ``irq_n`` follow B's last record. Then an ARM before the trigger
       discards 100 entries of history without counting them, and DISARM
       before the trigger clears ARMED, TRIGGERED, DONE and WAITING
     - I: Trace control (ARM and DISARM rows), design review T6 and T10
   * - trace_usb_reset
     - full
     - source 1, lane 0, any segment, block 9, continuous, during the
       single_pass job. The bridge is held busy from 17/20 of a pass after
       START (segment 17, with the job checked to be still running) to the
       job end, then two usb resets with ``usb_txe_n`` low at the release, one 20
       words into the stream and one after the candidate records: no word is
       taken from 1 us into a reset to its release, words flow again after
       each release, every candidate and job-end record arrives
       and matches the model, USB_DROPPED counts lost trace records, the
       records follow the model's items with gaps allowed, and USB_DROPPED
       plus the records received equals TRACE_SENT
     - S: Resets, Framing and the bridge; I: Trace control (usb reset row);
       design review T1, T2, T7
   * - trace_job
     - full
     - source 3, both lanes, every row, continuous from the job's first
       entry, with the random ``usb_txe_n`` pattern, so the input queue is
       full and the stream restarts: the single_pass job's
       records, grid, PASS_COUNT, TRACK_DROPS and stall budget match as in
       single_pass, each lane's records follow the model's items by
       ``acq::check_trace_shot`` and by the lane check below, and the
       counters follow the per-shot rules
     - S: Trace (the unit never holds back a source); I: Ordering where
       requests meet
   * - trace_capture
     - full
     - source 0, continuous, triggered on the capture start, bridge ready: a
       whole capture into slot 0 gives 204,800 records that equal the model's
       capture words from the ADC sample that SLOT0_STAMP gives, with no loss.
       Then a capture into slot 1 ended by a clock stop gives records that
       are the model's first words of that capture
     - S: Sources (source 0), Events; design review T14
   * - trace_queue
     - smoke
     - source 3, both lanes, every row, so the input queue stays full. Shot A
       (continuous, ARM with FORCE) is frozen with WAITING at 2048, then ARM
       of shot B (single, PRE 0): TRACE_LOST reads A's 2048 waiting entries
       plus 1 to 16 queued ones and stays so until B's trigger, and A sends
       exactly the records handed over before the ARM plus the one in
       framing, all before B's. After FORCE, B completes with 2048 entries
       stored and none framed, and nothing more is counted. B's 2048 records
       have the trigger first and the shot end last, TRACE_SENT is B's
       records plus A's last one, and TRACE_LOST is the ARM's count plus B's
       LOST gaps, with at most 32 more for drops behind the last entry in the
       queue. Shot C (ARM with FORCE, DISARM one frame later, bridge ready)
       holds no more records than core cycles between the writes plus four,
       and TRACE_LOST is fixed from DISARM on. Shot D, disarmed while frozen
       with WAITING at 2048, sends exactly those 2048 and the record in
       framing. Every shot passes the lane check
     - S: Buffer (input queue), Shots; I: Trace control (ARM and DISARM
       rows); design review T13
   * - trace_force
     - full
     - source 3, every row, continuous, PRE 2047, FORCE one frame after ARM,
       first for lane 0 alone (the queue stays empty), then for both lanes
       (the queue stays full): one trigger flag, on the record whose index is
       the number of entries taken since ARM, and that number is at most
       the core cycles from ARM to FORCE plus four, plus the queue's 16
       entries with both lanes. The lane-0 shot equals
       the model's records, the two-lane shot passes the lane check
     - S: Trigger (FORCE), Buffer; I: Trace control (FORCE row)
   * - trace_priority
     - full
     - source 1, lane 0, any segment and block, continuous from ARM with
       FORCE before START, so trace records always wait, over two single_pass
       jobs. With the bridge ready, every word at the pins lies in a whole
       record and the candidate and job-end records equal the model's. With
       ``usb_txe_n`` high from 17/20 of a pass after START (segment 17, the
       job still running) to 50 us after the job end, WAITING
       reads 2048 and no candidate record has left at the release. Then at
       most the 8 trace records that may be pushed and incomplete finish
       before the candidate record, the candidate and job-end records leave
       back to back, and the trace resumes. Both shots follow the model's
       items and the per-shot counter rules
     - S: Framing and the bridge; I: Ordering where requests meet
       (candidate or job-end record and trace record)
   * - trace_capture_end
     - full
     - source 4, continuous, EVENT 8, PRE 1, a whole capture into slot 1
       with the ADC clock running: the capture start is held as history
       (WAITING 1), and the shot is exactly event 7 (slot 1) and event 8
       (slot 1, valid) as the trigger, equal to the model's records, with
       SLOT1_VALID, the capture-done IRQ and IRQ 4 set and TRACE_LOST 0
     - S: Events (capture end); I: Trace control

The trace tests take these plusargs beside the ones of the other tests.

========================  ========  ============================================
Plusarg                   Default   Meaning
========================  ========  ============================================
``drain_us``              1600      trace_drain: time measured after the first
                                    trace record
``hold_us``               100       trace_overflow: ``usb_txe_n`` high this long
                                    after TRIGGERED is read
``spoil``                 (none)    ``entry`` (one model entry flipped),
                                    ``lane`` (every model item of lane 1
                                    flipped, two-lane shots),
                                    ``rate`` (240 MB/s required), ``lost``
                                    (TRACE_LOST expected one higher), ``sent``
                                    (one record more expected in TRACE_SENT),
                                    ``argument`` (event 5's bound seven higher),
                                    ``parity`` (shot B expected with parity 0),
                                    ``stamp`` (trace_capture, stamp one higher),
                                    ``queue`` (trace_queue, every expected
                                    count and flag off by one and lane 0's
                                    items flipped), ``force`` (trace_force,
                                    bound 16 cycles lower, the other
                                    expectations off by one and lane 0's
                                    items flipped; trace_trigger, trigger
                                    expected one entry later), ``priority``
                                    (trace_priority, no trace record allowed
                                    before the candidate records, the other
                                    expectations off by one and lane 0's
                                    items flipped), ``valid``
                                    (trace_capture_end, event 8 expected
                                    without the valid bit and the other
                                    expectations off by one), ``late``
                                    (trace_usb_reset, the bridge held only
                                    after the job end)
========================  ========  ============================================

Results
~~~~~~~

The figures below are those of the release 1.1 run of commit 282238d, in its
full set with coverage, seven tests at a time. The wall times are those of the
full set on the RTL of commit 4a28718 (run record "Trace unit at the top
level"). The rows of trace_drain and trace_pre are from runs on the bridge
RTL of commit 3bb1933, four tests at a time. Those of trace_usb_reset and
trace_priority are from runs on the bridge RTL of commit d2bc25f with the
sequencer commits d104730 and 1e0b88a, four tests at a time.

.. list-table::
   :header-rows: 1
   :widths: 18 8 62 12

   * - Test
     - Result
     - Figures
     - Wall
   * - trace_selftest
     - pass
     - 20 checks
     - 1 s
   * - trace_drain
     - pass
     - 98.3 MB/s in the worst 1 ms window and in the mean, 60 windows over
       1.6 ms, 6.14 M records/s
     - 21 s
   * - trace_overflow
     - pass
     - ``usb_txe_n`` high 1,758 us (99.5 us after TRIGGERED), 2,051 records
       without a gap, then a gap of 255, 3,858 records, TRACE_LOST 16,622 =
       20,480 - 3,858
     - 34 s
   * - trace_pre
     - pass
     - 2 x 2048 records equal to the model's
     - 28 s
   * - trace_correlation
     - pass
     - 2048 records equal to the model's
     - 21 s
   * - trace_power
     - pass
     - 2048 records equal to the model's
     - 22 s
   * - trace_accum
     - pass
     - 2048 records equal to the model's, then 200 and 124 records of both
       lanes (lanes out of step, no queue drop)
     - 89 s
   * - trace_trigger
     - pass
     - magnitude threshold 174 fires on item 2779, FORCE shot 2043 records
       with no history, the trigger on delay 0 of its block, event 5
       argument n - 1
     - 64 s
   * - trace_rearm
     - pass
     - shot A sent 880 of 2048 records, shot B's TRACE_LOST 1,168
     - 42 s
   * - trace_events
     - pass
     - 10 events, event 5 argument n - 1
     - 120 s
   * - trace_usb_reset
     - pass
     - first word 21.4 and 21.9 ``usb_clk`` cycles after the two releases,
       USB_DROPPED +6, 20,208 records, TRACE_SENT 20,214
     - 100 s
   * - trace_job
     - pass
     - records and grid match, 26,412 records follow the model's streams
       (lane 0 26,299, lane 1 113), USB_DROPPED plus the records received
       equal TRACE_SENT
     - 128 s
   * - trace_capture
     - pass
     - 204,800 records equal to the model's capture words from SLOT0_STAMP,
       none lost; failed capture 306 records
     - 2,662 s
   * - trace_queue
     - pass
     - TRACE_LOST 2,063 at the ARM (2,048 waiting, 15 queued); shot A sent
       619 records (618 before the ARM); shot B 2048 records, TRACE_SENT
       2,049, TRACE_LOST 4,110 = 2,063 + 2,047 in LOST gaps; shot C 400
       records for 404 core cycles, TRACE_LOST 402 with 371 in gaps; shot D
       2,049 records after DISARM (TRACE_SENT 618 to 2,667)
     - 38 s
   * - trace_force
     - pass
     - trigger on record 402 for 404 core cycles from ARM to FORCE with lane
       0 alone (bound 408), on record 416 with both lanes (bound 424)
     - 20 s
   * - trace_priority
     - pass
     - 25,197 and 21,255 trace records; with the bridge held 3 trace records
       finish before the candidate record and none comes between it and the
       job-end record; with the bridge ready 217 come between them
     - 175 s
   * - trace_capture_end
     - pass
     - entries 0x7000000000000001 (event 7, slot 1) and 0x8000000000000003
       (event 8, slot 1, valid, the trigger) equal to the model's, SLOT1_STAMP
       1,168
     - 2,059 s

The bridge moves up to one word per ``usb_clk`` edge (66.67 M words/s,
133.3 MB/s), so the framer's one word per core cycle sets the drain rate: one
record every 8 core cycles, 6.144 M records/s or 98.3 MB/s, 4.1 times the
24 MB/s that the requirements ask for. trace_drain requires both figures over
every 1 ms window. In the CI part of the release 1.1 run
the trace tests of the smoke set (trace_selftest, trace_drain,
trace_overflow, trace_queue and trace_reset_adc) took 73 s of test time.

trace_job first failed in ``acq::check_trace_shot`` ("record 1989: index gap
of 13 more entries than the model items missing there"). With both lanes on
every row the input queue stays full, lane 0 takes each free place first, and
lane 1 gets only about a hundred of its 409,600 entries through. The check
charged each lane's missing items to the leftmost gaps since that lane's
previous record and so used up gaps that held lane 1's drops before its first
record. It now keeps the exact set of splits of the gaps between the two
lanes, and trace_job passes on the RTL of commit 4a28718 (the whole full set
is in runs/toptb/full-set.md).

Every test was also run once with a spoil plusarg (``rate`` for trace_drain,
``lost`` for trace_overflow, ``argument`` for trace_events, ``parity`` for
trace_rearm, ``sent`` for trace_usb_reset, ``lane`` for trace_accum and
trace_job, ``stamp`` for trace_capture, ``entry`` for the others) and failed
on the planted check. The four later tests and the FORCE check of
trace_trigger were run with ``queue``, ``force``, ``priority`` and ``valid``,
and every check that they add failed. On the bridge RTL of commit 3bb1933,
``rate`` fails both rate checks of trace_drain (240 and 983 MB/s asked,
98.3 MB/s measured).

trace_force first failed with both lanes, when the specification still said
the trigger entry was the first one stored after FORCE: the trigger flag was
on record 416 for 404 core cycles from ARM to FORCE (bound 408), because the
RTL takes FORCE, like every trigger condition, at the input of the queue, and
the 14 entries already queued were stored ahead of it as history (records
402 to 415, all of lane 0). The specification now states that an entry is
taken when it enters the queue and that the trigger, the post-trigger count
of a single shot and the drop count all apply there. That keeps the trigger
in entry order, independent of the drain rate, and the RTL stays as it was.
The test's bound for both lanes then adds the queue's 16 entries, and the
same run passes. With the same rule a single shot is complete when its last
entry is taken, so trace_queue now requires shot B's TRACE_LOST to equal the
ARM's count plus its LOST gaps exactly (it accepted up to 32 more before).

The capture end with the valid bit set is checked by trace_capture_end, which
costs a whole capture. Design review row T13 is covered for the compare
trigger with both lanes by trace_accum, and for the input queue at ARM,
DISARM and a single shot's completion by trace_queue, where source 3 on both
lanes and every row keeps the queue full.

Trace across domain resets
--------------------------

These tests reset one clock domain while a shot streams, hold the reset long
enough to see what the trace unit keeps, and then check the next shot. They
live in ``tb/top/toptb_trace_reset.cpp`` and use the parser, shot builder and
stream check described above. The streaming shot is compared with the model's
items (exactly where nothing is dropped, otherwise through
``acq::check_trace_shot``), and the shot after the release is compared record
for record. trace_clear follows the same pattern with a STOP mid-pass and the
accumulator clears behind it instead of a reset. trace_reset_adc takes about
15 s and is in the smoke set; the others are in the full set.

The first access after each release is the ARM. The driver writes
TRACE_SELECT to TRACE_VALUE_HI while the domain is still in reset, clears the
reset bit in CONTROL, and writes TRACE_CTRL with ARM in the very next frame,
as the reset tests time their first access. Both frames are 48 bits at
SCK = core / 8 with the 16-cycle chip-select gap, so the ARM acts 404 core
cycles after the release. The SPI port cannot act sooner.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Test
     - Reset and checks
     - Shot after the release
   * - trace_reset_core
     - RST_CORE 3,000 records into a continuous shot of source 2 (lane 0, any
       segment) that drops entries. The shot has parity 1, because it is armed
       twice, so none of its records can pass for the next shot's. In reset,
       TRACE_STATUS, TRACE_LOST and TRACE_SENT read 0, IRQ_STATUS keeps bit 4
       and TRACE_CTRL to TRACE_VALUE_HI read back what was written. ARM with
       FORCE and then DISARM written in reset leave TRACE_STATUS at 0 and store
       their mode fields. No word leaves the bridge in reset, and at most one
       record is cut. The received records follow the model's items, and none
       starts after the release. USB_DROPPED does not change.
     - source 1 single shot on the next job's start, parity 0, nothing stored
       or drained before the trigger, records and candidates equal to the
       model's
   * - trace_reset_sram
     - RST_SRAM in segment 2's drain of a continuous source-1 shot (lane 0,
       block 2, lossless at the framer's rate). The entries waiting at the
       reset still drain, and no entry is taken or dropped in 200 us of
       reset. The job ends with ERROR 2 and the shot stays ARMED and
       TRIGGERED. Every record equals the model's item, none is missing, the
       count equals TRACE_SENT, TRACE_LOST is 0, and at least the entries
       waiting just after the reset arrive after it.
     - source 3 single shot (lane 0, rows 100 to 159) on the next job's
       start, exact
   * - trace_reset_sram_events
     - RST_SRAM mid-pass with a continuous source-4 shot. The records are
       events 1, 4 (ERROR 2) and 3 (STATUS 0x22), with PASS_COUNT in the
       pass field of 4 and 3, and the pass ends before the reset.
     - the same shot on the next job, events 1, 2 and 3 exact, and the
       candidate records equal to the model's
   * - trace_reset_adc
     - RST_ADC 100 us into a capture into slot 1 with a source-4 shot gives
       events 7 and 8 (slot 1, valid 0), no clock event. Then RST_ADC 300 us
       into a capture into slot 0 with a source-0 shot. Source 0 stops, the
       shot stays triggered with nothing waiting, and its records are the
       model's first words of that capture from x = 0.
     - source 0 on the next capture, armed after each release and compared
       with the model's first words from x = 0
   * - trace_clear
     - STOP 200,000 core cycles into a three-pass job (single_pass with rates
       250 and 500 Hz/s added), with source 3 on both lanes and rows 700 and
       701. The job ends ABORTED after the passes already issued, and every
       update of both lanes in those passes arrives, equal to the model's
       items with PASS_COUNT as the model's pass limit.
     - the same shot settings on the next job, started as soon as the
       stopped job's entries have drained. Every update equal to the model's,
       and the job's candidates and grid too

Each test has ``spoil`` values that plant one wrong expectation: ``entry``
(one model item flipped, trace_reset_core, trace_reset_sram and
trace_clear), ``parity``
(the next shot expected with the other parity), ``kept`` (a TRACE_PRE value
expected one off after the core reset), ``order`` (events 3 and 4 expected
swapped), ``valid`` (event 8 expected with the valid bit) and ``sample``
(the capture words expected from the next ADC sample).

Two outcomes of the core reset are not separately visible at the pins. The
pass counts restart at 0, but the next job start clears them as well, and an
event leaves its pending register within a few cycles of being taken. In
trace_clear the pins do not show whether an update of the next pass actually
waited for its row to be cleared.

Bridge protocol tests
---------------------

The bridge protocol tests are the directed cases of the USB bridge model
(see the protocol models, Directed test cases), run at the pins under the
same names. The candidate-class records are job-end records: a START with
RATE_COUNT 0 on the valid slot 1 ends at once with ERROR 3 and one six-word
record, so a test can put a record into the bridge every 8 us without a
search. Job-end records follow the buffer rules of candidate records, and the
model counts them together. The trace records come from a continuous source-0
shot of a capture into slot 0, about one entry every 48 core cycles. Every run
arms its own shot with FORCE and closes it with DISARM, and once the bridge is
quiet the per-shot rules of the interface specification (Timing-dependent
trace fields) are checked: the increase of USB_DROPPED plus the good records
equals TRACE_SENT, the index gap without LOST equals that increase, no index
arrives twice and TRACE_LOST is 0. TRACE_LOST is read before the DISARM,
because DISARM counts an entry that happens to sit in the input queue as
lost.

The driver sets ``usb_txe_n`` edge by edge. A value chosen after edge n is
seen by the chip at edge n + 2. The bridge drives a word at every edge and
knows at each edge whether the chip took it, so with ``usb_txe_n`` low the
chip takes one word per cycle, and a word driven while ``usb_txe_n`` is high
is refused and driven again. To let exactly k words of a held stream through,
a test sets ``usb_txe_n`` low for k edges once the first word is on the pins.
After a hold of a few microseconds the bridge holds 48 words (16 in the
crossing FIFO and 32 in the record buffer of the usb side), which tells at
which word the framer waits. The core side pushes on a FIFO ready registered
a cycle earlier, so a fill without a pause ends with 16 words in the FIFO.
When the chip then takes a single word, the FIFO is not topped up and the
bridge holds 47 words. After 8 and 9 words the runs saw 48 again.
usb_lost_count, usb_cand_priority and usb_restart_lost check the place
against TRACE_SENT before they go on, and usb_bounce_push, which holds
job-end records only, relies on it unchecked. Note that TRACE_SENT and the
record boundaries tell 47 from 48 only when one of them plus the words taken
is a multiple of 8, so for 2 to 7 words taken the place rests on the figure
of 48.

A register write cannot be placed to the ``usb_clk`` cycle, because the reset
reaches the bridge some core cycles after the frame's last SCK edge,
depending on the phase of clk_core and of the control phase. The tests that
need the reset in a given cycle therefore drive the RST_USB frame themselves
and release ``usb_txe_n`` at an offset from its last SCK edge. A usb reset
no longer stops the words at the pins, because the bridge finishes the record
in progress, so each run is classified by the words taken up to the first
``usb_clk`` edge after ``rst_usb_n`` falls (the testbench reports that edge).
The word taken at that edge was on the pins when the reset came. The words
taken after it and before the release must be the rest of its record. The
drive logic sees the reset through two flops, at the second or third edge
after it, and a record that it started until then is finished when the chip
takes its first word at the next edge. So the rest may be followed by one
whole record whose first word was taken at most three edges after the
reset's first edge, and by nothing else. In every run that record followed
exactly when at most one word of the record on the pins was left, which
means the reset was seen at the second edge.
The offset moves by one cycle per word until every wanted word count has been
seen, with at most six runs per count. The sweep gives up after four runs in
a row in which no word left before the reset, so a bridge that has stopped
fails in minutes rather than at the time-out.

.. list-table::
   :header-rows: 1
   :widths: 15 7 55 23

   * - Test
     - Set
     - Pass criteria
     - Model row
   * - usb_reset_on_pins
     - smoke
     - trace records held, then the reset with each of words 6 to 9 of the
       held stream on the pins (word 6 or 7 of the first held record, word 0
       or 1 of the next): the rest of that record is taken in reset, and
       one whole record more only if its first word came in the
       synchronizer's window, the first record reaches the host once in
       every case, and the per-shot rules hold. Three job-end records held, then the
       reset from one word before to two words after the last word of the
       first or second: the same finish in reset, every record arrives once
       and equals the model's, ``usb_rst_n`` stays high, and USB_RESENT rises
       by one exactly when a word on the pins at the reset was taken after
       it (also the last word of a record)
     - mutant 5, decision 3
   * - usb_lost_count
     - full
     - the reset after the chip takes the last word of the first held record
       and after each word of the next, which spans the eight cycles in
       which the completion crosses to the core: the record on the pins is
       finished in reset as in usb_reset_on_pins, the first is received,
       and the increase of USB_DROPPED equals the records not received. Then four words of the
       first held record let through, which holds the framer after word 4 of
       the seventh held record (TRACE_SENT counts six held records whole
       beside those received), and the reset with
       ``usb_txe_n`` still high: the started record is finished once
       ``usb_txe_n`` falls and USB_DROPPED rises by the other 6
     - mutants 20 and 24, decision 11
   * - usb_trace_restart
     - full
     - resets in the free-running stream until one comes with no trace record
       in flight (USB_DROPPED + 0), with entries waiting during each reset;
       a reset with the bridge held (the records in flight are lost); two
       resets one frame apart. No index arrives twice, and the gap without
       LOST equals the increase of USB_DROPPED
     - mutants 21 and 25
   * - usb_bounce_push
     - full
     - eight job-end records held, then the words let through one edge at a
       time and ``usb_txe_n`` high from word 1 to 14 of the held stream until
       a word is refused: the refused word is the next word taken, the stream
       carries the eight records once with nothing in between, and all eight
       equal the model's
     - mutants 1 and 15
   * - usb_cand_priority
     - smoke
     - the framer held after each of words 0 to 7 of a trace record (0 is a
       boundary with entries waiting), checked by TRACE_SENT and WAITING,
       then a job-end record: it starts right after the record being pushed,
       behind the words in flight (word 48 of the held stream at the
       boundary), between two whole trace records, every word at the pins
       lies in a good record, and the per-shot rules hold
     - mutants 18 and 19
   * - usb_last_rejected
     - full
     - three job-end records, ``usb_txe_n`` high once words 0 to 10 of the
       held stream are taken, so the second record's last word is refused,
       for 2, 3 and 4 more cycles: the refused word is the next word taken
       and the stream carries the three records once with nothing in
       between. Then high until a usb reset: the cut record is finished with
       its last word, so the stream is the same, and USB_RESENT rises by one
     - mutants 15 and 17
   * - usb_restart_lost
     - full
     - a job-end record and then the first records of a shot held (TRACE_SENT
       5, so six trace records in flight), then a usb reset: words flow
       within 100 ``usb_clk`` cycles of the release, the job-end record comes
       first and then the trace record with index 6, and USB_DROPPED rises
       by 6
     - mutant 23

   * - usb_abort_job_end
     - smoke
     - 64 jobs with RATE_COUNT 0 held in the bridge (the record buffer
       full), then a 65th, whose job-end record waits (STATUS 0x31), then
       RST_SRAM with ``usb_txe_n`` still high: the job-done IRQ within 1,200
       core cycles of the frame's last SCK edge, STATUS DONE with ERROR 2,
       and once the host drains the 64 records and then a job-end record
       with ERROR 2 and sequence number 0, without the waiting one
     - none
   * - usb_abort_candidate
     - full
     - the same 64 records, then a one-pass job on slot 0 whose candidate
       record cannot enter the buffer (STATUS 0x101, PASS_COUNT 1), then
       RST_SRAM: as above, with no candidate record of the aborted job and
       the ERROR 2 record carrying the one completed pass
     - none
   * - usb_cut_job_end
     - smoke
     - three job-end records held, ``usb_txe_n`` low for as many edges as the
       first is to be cut after (words 1 to 5), then held, a usb reset, the
       chip ready again in reset and the release: the host parser meets no
       failed header
       and no word outside a record, the three records arrive once, whole
       and in order, and USB_RESENT rises by one
     - none
   * - usb_cut_trace
     - smoke
     - the same with a capture shot, a trace record cut after each of its
       words 1 to 7: no failed header, the cut record is received once, and
       the per-shot rules hold
     - none
   * - usb_cut_candidate
     - full
     - a one-pass job with ``usb_txe_n`` high from before START, its
       candidate record cut after word 7 (``+cut=``): no failed header, the
       candidate and job-end records arrive once and whole with sequence
       numbers 0 and 1, and USB_RESENT rises by one
     - none
   * - usb_backpressure_parse
     - full
     - a one-pass job with a continuous shot of lane 0's powers (source 2,
       any segment and block) triggered by the job start, with the chip's
       FIFO mode (``+fifo_seed=``, default 33, ``+fifo_drain_pct=``,
       default 25). The interface's host parser, run over every word the
       chip took, accepts only records that were sent: every trace record's entry is
       one the lane made, in the model's order, none twice, and the good
       ones plus the increase of USB_DROPPED equal TRACE_SENT. The candidate
       and job-end records arrive once and whole, the chip refuses words and
       takes none behind a refused one, and the stream stalls before each of
       the eight words of a trace record
     - none

The bridge drives a refused word again at the next edge, so a refusal never
lets the chip take a later word first. usb_bounce_push and usb_last_rejected
open ``usb_txe_n`` for as many edges as words are wanted and then count the
refusals from the closing, because the first held word is refused all
through the hold.

The chip's FIFO mode models a 245 FIFO of eight words whose host takes one
word with probability 0.25 in each ``usb_clk`` cycle. ``usb_txe_n`` rises
when a taken word fills the FIFO and falls when a word is drained. The host
must drain more slowly than the bridge's one word per cycle, or the FIFO
never fills. The bridge drives the next word at every edge, so a full chip
refuses the word on the pins, and the backpressure shows as refusals and as
stalls before the refused word is taken, which the test requires before
every word of a trace record. The host parser of the abort, cut and
backpressure tests is a function of its own that follows the interface
exactly: it scans for a header word, takes that type's length and accepts the
record only when the sum is zero, and otherwise resumes at the word after the
header. It reports every failed header. The monitor of the board model is
not used for these checks, because it knows where records were cut.

A word taken out of order is found at the pins. Once the chip refuses a word,
every word it takes before that word's value is taken is counted, and after
such a word the next refusal starts a new count. A usb reset clears the
refusal, since the trace record that it belongs to may be dropped.

Results
~~~~~~~

The figures below are from runs on the bridge RTL of commit 3bb1933, which
drives one word per ``usb_clk`` edge and finishes a record that the chip has
started through a usb reset, four tests at a time on the shared build
machine. Every test passed. The rows of usb_reset_on_pins, usb_lost_count
and usb_cand_priority are from runs on the bridge RTL of commit 72b35b3,
which takes the stream state through two flops and acts on a registered FIFO
ready, six tests at a time. Before the checks followed those two changes,
usb_reset_on_pins failed 7 checks and usb_lost_count 5, each with one whole
record taken after the rest, and usb_cand_priority failed one, the job-end
record at word 48 instead of 56 with one word taken. The runs with the
second stall pattern and with ``usb_clk`` drift were not repeated on this
RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 10 58 12

   * - Test
     - Checks
     - Figures
     - Wall
   * - usb_reset_on_pins
     - 235
     - 14 trace runs and 9 job-end runs to see the four word counts of each,
       the rest of the record in progress finished in reset in every run,
       and one whole record more in 7 runs, its first word at edge 1 (rest
       0) or 2 (rest 1) after the reset's first
     - 19 s
   * - usb_lost_count
     - 255
     - 24 runs for the nine word counts, a whole record more in 5 of them
       (edges 1 and 2), USB_DROPPED + 6 with the framer held after word 4
       and four words of the first record taken
     - 22 s
   * - usb_trace_restart
     - 32
     - first free-running reset with none in flight
     - 5 s
   * - usb_bounce_push
     - 93
     - 14 refusals, 112 job-end records, none twice
     - 8 s
   * - usb_cand_priority
     - 122
     - the framer held after each of the 8 words, after word 1 with nine
       words taken, because one word taken leaves it at a boundary
     - 10 s
   * - usb_last_rejected
     - 37
     - 4 runs
     - 3 s
   * - usb_restart_lost
     - 23
     - USB_DROPPED + 6
     - 2 s
   * - usb_abort_job_end
     - 16
     - BUSY falls 1,055 core cycles after RST_SRAM, 65 records, the last
       with ERROR 2 and sequence number 0
     - 13 s
   * - usb_abort_candidate
     - 18
     - the same 1,055 core cycles, the ERROR 2 record with one pass
     - 85 s
   * - usb_cut_job_end
     - 45
     - cuts after words 1 to 5, each at its first target
     - 4 s
   * - usb_cut_trace
     - 95
     - cuts after words 1 to 7, each at its first target
     - 8 s
   * - usb_cut_candidate
     - 19
     - cut after word 7, USB_RESENT + 1
     - 67 s
   * - usb_backpressure_parse
     - 20
     - seed 33: 155,826 words, 19,476 trace records, no failed header,
       chip full 68.0 % of the cycles, 468,478 refusals, 116,988 stalls,
       USB_DROPPED + 0
     - 83 s

Each test was also run against a copy of the bridge RTL with the model's
mutants written in and selected one at a time. The copy was built outside
the checkout and is not part of the testbench.

======  ==============================================  =====================================
Mutant  Change in the RTL                               Tests that fail
======  ==============================================  =====================================
4       candidate words pushed inside a trace record    usb_cand_priority
5       candidate completion counted when its last      usb_bounce_push, usb_last_rejected
        word is driven
6       acceptance of the words on the pins cleared     usb_reset_on_pins, usb_lost_count
        by the stream reset
8       FIFO write side not held until the core has     none
        restarted
9       trace record started at every record boundary   usb_cand_priority, usb_restart_lost
10      restart waits for every pushed trace record     usb_reset_on_pins, usb_lost_count,
                                                        usb_trace_restart, usb_restart_lost
11      trace record counted at its last word           usb_reset_on_pins, usb_lost_count,
                                                        usb_trace_restart, usb_restart_lost
12      rejected word not driven again                  usb_cand_priority, usb_last_rejected
======  ==============================================  =====================================

The Model row names the broken variants of the bridge's protocol model whose
counterexamples each test repeats at the pins (protocol models, Directed
test cases). The other variants have no directed test at the pins.

Every check was also seen to fail with a spoil plusarg: ``sent``, ``gap``,
``index`` (a record repeated), ``whole``, ``dropped``, ``stall``,
``landing`` (a cycle that never comes), ``record``, ``resent``, ``order``,
``waiting``, ``flight``, ``bounce``, ``cut``, ``placed``, ``resend``,
``restart``, ``first``, ``chip``, ``capture`` and ``quiet``. Each makes the
check of its name expect a wrong value.

The mutant runs and most of these spoils were made on the bridge before the
one-word rule and were not repeated on the present RTL. There, the spoils of
the tests that changed with the rule failed their checks: ``whole``
(usb_reset_on_pins, 7 failed, and usb_lost_count, 13 failed), ``placed``
(usb_last_rejected, 4), ``usb_cut`` and ``usb_setup`` (usb_reset_stopped),
``pipeline`` (pin_reset) and ``late`` (trace_usb_reset). The new tests' spoils
failed as well: ``abort`` (usb_abort_job_end and usb_abort_candidate, BUSY
expected within 0 cycles), ``record`` (usb_cut_job_end, 10 failed, and
usb_cut_candidate, 2), ``copies`` (usb_cut_trace, 7), and ``entry``,
``places`` and ``splice`` (usb_backpressure_parse).

The mutants and those spoils were not repeated on the bridge RTL of commit
3bb1933, which drives one word per edge and finishes a cut record in reset.
There, the checks added for the finish were seen to fail with the spoil
``finish``, which expects one word more in reset (usb_reset_on_pins 23
failed, usb_lost_count 15, usb_cut_replay 12 and usb_cut_twice 19), and
``usb_finish`` (usb_reset_stopped, 1 failed). On the RTL of commit 72b35b3
the finish check fails with ``finish`` (usb_reset_on_pins, 23 failed) and
with ``window``, which allows the further record only from the first edge
after the reset's first (usb_reset_on_pins 5, usb_lost_count 3). The place
checks fail with ``order`` (usb_cand_priority, 8) and ``dropped``
(usb_cut_replay, 12). The check that the chip refuses words in
usb_backpressure_parse fails when the chip's FIFO never
fills (``+fifo_drain_pct=100``, 0 refusals, and the stall check fails as
well).

On the bridge RTL before the rule (commit a8c5ead), usb_cut_trace failed 44
of 179 checks. The words already taken were sent again, so every run cut at
word 2 left a fragment ("1 failed headers (at 0) and 2 words outside
records"), the cut record was never received whole, and USB_RESENT did not
rise. usb_backpressure_parse failed only its order check there ("the chip
never takes a word behind a refused one (69879 words ...)", 52,100 refused
edges) at seed 9, with 7,622 failed headers, and usb_record failed its
checksum check (one record failed). A false record takes a splice whose sum
happens to be zero. Seeds 1 to 6, 8, 9, 16, 17 and 19 at a drain of 0.5 and
seeds 7, 10 to 15, 18 and 20 to 32 at 0.25 gave none on that RTL. Seed 33 at
0.25 did: the parser accepted record 2,207 with entry 0x10caa5c3afe62200,
which holds a header word, so the check that every accepted record was sent
failed beside the order check. Seed 33 is therefore the default. The
``splice`` spoil plants such a record at any seed, with the eight words
0xA5C3 0xD231 0x2200 0x0000 0xCC00 0xA5C3 0xD249 0x2200, which sum to zero, in
place of the 100th record. The parser accepts them as a trace record whose
entry the lane never made, and that check fails, as does the one against an
index received twice.

Cut-record replay tests
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 7 55 23

   * - Test
     - Set
     - Pass criteria
     - Model row
   * - usb_cut_replay
     - full
     - trace records held, the first held record cut with each of k = 1 to
       7 of its words taken, and a job-end record written before the reset,
       so that it waits behind the framer. The chip is ready again while
       RST_USB is still set, and the bridge finishes the cut record then:
       exactly its 8 words are taken from the cut on before the release. The
       record is whole at the cut and the job-end record follows it
       directly, the record is received once, USB_RESENT rises by one and
       USB_DROPPED by the other incomplete trace records (TRACE_SENT checked
       before the reset). Then a job-end record held ahead of a shot, cut
       with k = 1 to 5 words taken and finished in reset in the same way,
       and a second job-end record waiting: the two records, then the next
       trace entry, USB_RESENT + 1, and USB_DROPPED rises by every trace
       record pushed. The host parser accepts every word since the board
       reset, and the per-shot rules hold
     - usb_cut_replay
   * - usb_cut_twice
     - full
     - a trace record cut with two words taken and the chip refusing the
       third through the first usb reset, a second usb reset placed 0 to 10
       ``usb_clk`` edges after ``usb_clk`` restarts, and a third once four
       words of the record are taken: nothing is taken while the chip
       refuses, the record is finished in the third reset (8 words from the
       cut on before the release), it is whole at the cut and received
       once, USB_RESENT rises by one over the three resets, the host parser
       accepts every word and the per-shot rules hold
     - usb_cut_twice

The model's case wants the cut trace record to be the oldest of eight
incomplete ones. With 48 words between the framer and the pins, a record cut
with k words taken leaves 48 + k pushed words, so at most seven trace records
are incomplete at the reset. With one word taken the bridge holds 47 (see
the bridge tests), so 48 words are pushed, six records are incomplete and
USB_DROPPED rises by 5. usb_cut_replay reaches seven for k = 2 to 7, and
USB_DROPPED rises by 6. With a job-end record cut, 42 + k trace words are
pushed behind it, so six trace records are lost.

The bridge finishes a record that the chip has started whatever usb reset
comes, and its stream stays down until that record is finished. usb_cut_twice
stops ``usb_clk`` as soon as the stream reset ends after the first reset,
with the owed word refused on the pins, and starts it again shortly before
the second reset lands. Each run is classified by the ``usb_clk`` edges from
the restart to the fall of the stream reset, and the restart moves until 0 to
10 edges have been seen. With the chip refusing, the second reset finds the
record still owed at every one of those edges.

The figures below are from a run on the bridge RTL of commit 3bb1933, four
tests at a time, in which both tests passed. The row of usb_cut_replay is
from a run on the RTL of commit 72b35b3, where it failed one check before
the place followed the registered FIFO ready ("USB_DROPPED rises by 5, the
6 other incomplete trace records", k = 1).

.. list-table::
   :header-rows: 1
   :widths: 20 10 58 12

   * - Test
     - Checks
     - Figures
     - Wall
   * - usb_cut_replay
     - 194
     - 7 trace runs and 5 job-end runs, at most seven trace records
       incomplete, USB_DROPPED + 5 for k = 1 and + 6 in every other run
     - 14 s
   * - usb_cut_twice
     - 220
     - 19 runs to see 0 to 10 edges
     - 30 s

Both tests failed on the bridge RTL before the one-word rule (the host
parser found fragments, USB_RESENT stayed 0 and the cut record was lost). On
the next bridge, which replayed the cut record from the core and dropped the
words already taken, they also failed on copies with these faults, selected
one at a time. The present bridge has no replay, so these faults do not
apply to it and were not carried over:

======================================  =======================================
Fault                                   Failed checks
======================================  =======================================
taken words of a cut record not         usb_cut_replay 41, usb_cut_twice 37
dropped
cut trace record pushed after the       usb_cut_replay 79
waiting candidate records
dropped words counted off k             usb_cut_twice 37
cut trace records left out of           usb_cut_replay 7
USB_RESENT
USB_RESENT counted at every reset       usb_cut_twice 18
that finds a cut record
======================================  =======================================

The spoil names of these tests are ``order``, ``copies``, ``resent``,
``dropped``, ``record``, ``parse``, ``sent``, ``index``, ``placed``,
``arrive``, ``refused``, ``capture``, ``landing``, ``quiet``, ``flow``,
``done`` and ``finish``.

Record finished through a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

usb_finish_core cuts a record on the pins and then resets the core. After the
power-up and the accumulator clear, a single source-4 shot with PRE 0 is armed
on event 1 (job start). JOB_CONFIG is written with RATE_COUNT 0 and JOB_ID
0xC8, PRN_MASK with 0xA5C3037A, and START follows. The job fails its check
with ERROR 3, and its job-start trace record is::

    A5C3 0000 4100 1C80 0000 A5C3 037A 5380

The chip model takes exactly k words of it and then holds ``usb_txe_n`` high
(``+taken=k``, 7 by default). CONTROL is written with RST_CORE and then 0, and
from there the chip is always ready. A single source-4 shot is armed on event
7 (capture start) and a capture into slot 1 is armed. We end the capture with
a 10 us stop of the ADC clock, so the shot holds events 7, 5, 8 and 6 and the
test takes seconds. With ``+capture_end=full`` the whole 200 ms snapshot is
captured instead, and the shot holds events 7 and 8 (slot 1, valid).

The checks are the following.

* Word k of the record waits on the pins with ``usb_wr_n`` low while the chip
  is full.
* The words taken from the cut on are exactly the job-start record and then
  the records of the capture shot, as the model builds them (the clock-lost
  argument is taken as received and must lie within the last seven samples
  before the stop).
* The host parser, with every word the chip took, accepts no record that the
  design did not frame as one, and it receives exactly the cut record once
  and the capture-start and capture-end records.
* USB_DROPPED and USB_RESENT stay 0, and TRACE_SENT equals the records of the
  capture shot.

On the previous bridge RTL (commit e97860a) the rest of the cut record never
came. With k = 7 the host parser built the false record
``A5C3 037A A5C3 0000 4100 7000 0000 0000`` from the tail of the fragment and
the head of the capture-start record, which lost the capture-start record.

====================================  ==================================================  ==================
Test                                  RTL of e97860a                                      RTL of 3bb1933
====================================  ==================================================  ==================
usb_finish_core (k = 7)               fail, 7 of 23 checks: the false record, 39 words    pass, 23 checks
                                      taken, no capture-start record, no word 7 waiting
usb_finish_core_1, _3, _5             fail, 4 of 23 checks: the cut record never          pass, 23 checks
                                      whole, no word k waiting
usb_finish_core_capture               fail, 7 of 22 checks: the same false record         pass, 22 checks,
                                                                                          1,475 s
====================================  ==================================================  ==================

Record finished through a loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

usb_finish_lock puts the same job-start record on the pins with six words
taken (``+taken``) and the chip full, and then drops LOCK for 20 us
(``+hold_us``). In usb_finish_lock the chip becomes ready 5 us after LOCK
falls. In usb_finish_lock_relock (``+ready=relock``) it stays full until
30 us after LOCK has risen again. After the release a source-4 shot is armed
on event 1 and a job with JOB_ID 0x5A and PRN_MASK 0x21 fails its check, so
that the host receives three trace records and a job-end record that differ
from the cut one.

The pins are sampled every 100 ps. While the chip is full the word after the
taken ones stays on ``usb_d`` with ``usb_wr_n`` low. Once the chip is ready the
other two words are taken and nothing more. In the unlocked case ``usb_wr_n``
then goes high and ``usb_d`` is released, each change 3.0 to 4.5 ns after a
``usb_clk`` rising edge (the I/O cell models give 3.5 ns), and both stay so up
to the relock. In the relock case ``usb_wr_n`` stays high after the record
and ``usb_d`` is driven again by the stream. The host parser must accept no
false record and receive the cut record once and the four new records, and
RESET_CAUSE must hold LOCK_LOSS.

The last word of the record was taken 37.7 ns after the chip became ready.
In the relock case ``usb_d`` was released for 18.3 ns between the end of the
record and the return of the stream, which the rules allow because the
stream comes back only after the record is finished and the buffer dropped.

==========================  ==============================================  ==================
Test                        RTL of e97860a                                  RTL of 3bb1933
==========================  ==============================================  ==================
usb_finish_lock             fail, 8 of 25 checks: usb_d released 3.4 ns     pass, 25 checks
                            after LOCK falls, the record never finished
usb_finish_lock_relock      fail, 7 of 25 checks, the same faults           pass, 25 checks
==========================  ==============================================  ==================

Record on the pins at a pin reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

usb_finish_pin puts the job-start record on the pins with six words taken and
the chip full, and pulls the reset pin low for 2 us, 1 ns after a ``usb_clk``
rising edge. ``usb_wr_n`` must be high and ``usb_d`` released within 4.5 ns
and before the next rising edge, and stay so with ``usb_rst_n`` low through
the reset. After the release and the lock, no further word of the cut record
may arrive, and the job with JOB_ID 0x5A is sent as in usb_finish_lock. The
host parser starts its scan anew at the first word after the bridge chip
reset, so the six words are dropped, and it must receive exactly the four new
records. A further check feeds the parser the six words followed by the
record's last two words, with the reset between them, and it must accept
nothing.

The pins went idle 3.5 ns after the reset pin fell, with no ``usb_clk`` edge
between. Without the reset rule the parser would have accepted the same four
records here, with two failed headers, so the rule is checked by the parser
check above rather than by this stream.

The pin reset behaves as it did before commit 3bb1933. On the previous RTL the test fails
only its first check (no word waits on the pins while the chip is full, 1 of
23), and every check of the pin reset passes there.

Trace drain at the framer's rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

trace_drain_full runs the one-pass job of single_pass.case at the rated clocks
with a continuous source-1 shot of lane 0, ANY_SEGMENT and ANY_BLOCK, triggered
by the job start, and ``usb_txe_n`` low throughout. The lane makes one
correlation per core cycle, so the trace buffer stays full and the bridge
sets the rate. Each record's place in the pass comes from its entry
(20,480 m + 2048 j + d).

The record interval is measured from 1 ms to 3 ms after the first record
(``+steady_from_us``, ``+steady_to_us``) and must be 8 core cycles within 1 %.
The framer's eight words per record give exactly 8 cycles while the buffer
holds entries, and the timing error over 2 ms is one ``usb_clk`` period, so the
1 % only allows for the odd lost cycle. Over the first segment the buffer
fills after 2048 k / (k - 1) = 2340.6 entries for k = 8, and then one entry
in 8 is kept. Both are checked within 1 %.

==============================  =====================  ==================
Figure                          RTL of e97860a         RTL of 3bb1933
==============================  =====================  ==================
record interval (core cycles)   17.694                 8.000
records per second              2.778 M                6.144 M
trace rate                      44.4 MB/s              98.3 MB/s
entries before the first loss   2173                   2341
entries kept after it           one in 17.69           one in 8.00
checks                          fail, 3 of 18          pass, 18
wall time                       94 s                   109 s
==============================  =====================  ==================

The spoil names of these tests are ``record``, ``splice``, ``chip_reset``,
``pad``, ``edge``, ``interval`` and ``fill``, which plant a wrong value, and
``clear``, ``error``, ``taken``, ``waiting``, ``capture``, ``ended``,
``argument``, ``copies``, ``arrive``, ``counted``, ``sent``, ``done``,
``held``, ``finished``, ``idle``, ``full``, ``stream``, ``id``, ``cause``,
``reset``, ``nothing``, ``case``, ``job``, ``txe`` and ``order``, which turn
one check round.

SPI timing tests
----------------

These tests run the SPI register port at the limits of the I/O timing budget
(SPI register port), with SCK at core / 8. The testbench's pins are ideal:
there is no pad delay, and the first synchronizer flop takes the level that
the pin had just before the clock edge. Each run therefore drives the cycle
part of the budget's rows, with the simulated core period T = 20.344 ns and
SCK at 8T = 162.752 ns. A pin that changes at the instant of a core edge is
seen one edge later, so phase 0 is the worst case for every pair of edges.

The driver places the first SCK rising edge of a frame at a chosen phase
after a core clock edge (``Bench::spi_align``) and then runs frames back to
back with the set gap. Every frame of a sweep is a whole number of core
cycles long, so all frames of a phase keep it, and the test checks that they
do. At each of 64 phases (T/64 apart) a sweep writes a 32-bit register and
reads it back, reads ID and VERSION in one frame, and writes three words in
one frame and reads them back in another (TRACE_MASK_LO to TRACE_VALUE_LO,
or words 5 to 7 of a rate table entry). The values change from phase to
phase, so a lost write shows. At every read data bit the driver checks that
MISO has not changed for the budget's MISO allowance (18.6 ns) before the
master samples it.

.. list-table::
   :header-rows: 1
   :widths: 18 12 40 30

   * - Test
     - Set
     - Times driven (ns)
     - Pass criteria
   * - spi_timing
     - smoke
     - sweep ``spi high``: SCK high 20.344 and low 142.408, CS_n setup
       20.344, hold 0, gap 20.344, phase of the SCK edges. Sweep ``spi low``:
       SCK low 20.344 and high 142.408, CS_n setup and gap 20.344, hold
       kept to a whole number of core cycles, phase of the falling edges
     - every word read as expected at every phase, MISO stable for 18.6 ns
       before each of the 12,288 read data edges of a sweep, all 320 frames
       of a sweep at their phase. Then a stopped ADC clock sets IRQ_STATUS
       bit 1, and ``irq_n`` falls after the IRQ_ENABLE write and rises after
       the clear, more than 5 and at most 7 core cycles after the frame's
       last SCK rising edge
   * - spi_outside_high
     - smoke, must fail
     - SCK high 20.244 (CS_n hold 0.1 to keep the phase)
     - wrong words at phase 0
   * - spi_outside_low
     - smoke, must fail
     - ``spi low`` with SCK low 20.244 (high 142.508)
     - wrong words at phase 0
   * - spi_outside_setup
     - smoke, must fail
     - CS_n setup 20.244 (gap 20.444), phase of the CS_n falling edge
     - wrong words at phase 0
   * - spi_outside_hold
     - smoke, must fail
     - CS_n rises 0.1 before the last SCK falling edge (gap 20.444)
     - wrong words at phase 0
   * - spi_outside_gap
     - smoke, must fail
     - CS_n high 20.244 (setup 20.444), phase of the CS_n rising edge
     - wrong words at phase 0

Each run outside the budget moves one row by one step (``+spi_step_ps``,
100 ps by default), and to save time it sweeps only 16 phases
(``+spi_phases=16``), phase 0 among them. The runner counts such a run as
passing only if it ends with its summary line and exit code 1 and every
failed check matches the run's pattern in ``EXPECTED_FAIL`` of
``run_tests.py``. A run that passes, any other failed check, a crash, a
time-out or a missing summary line fail it.

The allowances for the pads, the synchronizer's aperture and the output
path are argued in the budget and not simulated. The release of MISO when
CS_n rises and the path from an event flag to ``irq_n`` are not checked
here.

Results
~~~~~~~

The six tests pass in the smoke set with the slave that moves MISO on the
rising edge (``run_tests.py --set smoke --only spi_timing spi_outside_high
spi_outside_low spi_outside_setup spi_outside_hold spi_outside_gap registers
--jobs 7``, 7 passed, 0 failed). They were first written against a slave
that moved MISO on the falling edge, against the interface specification.
There the shortest SCK low time of a read was 3T + 18.6 ns, the least MISO
stable time was 18.600 ns and spi_outside_low failed on MISO alone (75 of
3,072 read data edges late at phase 0). The slave was then changed to move
MISO on the rising edge, and the ``spi low`` rows above are those of the
present budget.

.. list-table::
   :header-rows: 1
   :widths: 20 22 46 12

   * - Test
     - Checks
     - Figures
     - Wall
   * - spi_timing
     - 142 passed
     - least MISO stable time 101.720 ns (5T) in both sweeps; ``irq_n``
       7.00 cycles after the IRQ_ENABLE write and 6.50 after the clear
     - 96 s
   * - spi_outside_high, _setup, _gap
     - 24 passed, 1 failed each
     - the failed check is phase 0, where 6 of the 7 words read wrong
     - 12 to 16 s
   * - spi_outside_hold
     - 24 passed, 1 failed
     - phase 0, where the two writes whose last bit is lost read back wrong
     - 13 s
   * - spi_outside_low
     - 24 passed, 1 failed
     - phase 0, where 6 of the 7 words read wrong
     - 15 s

Run by hand over all 64 phases, each outside run also failed at phase 0
only. The runner's rule was seen to fail four ways: a copy of the runner
that gave the outside runs ``+spi_step_ps=0`` (in the budget, every check
passed, reported FAIL), ``--bin /bin/true`` (no summary line),
``--timeout 3`` (time-out), and ``+spoil=phase`` added to spi_outside_hold
(a second failed check, reported FAIL). The spoil plusargs ``irq``,
``irq_source``, ``phase`` and ``miso`` make the interrupt delay check, the
interrupt source check, the phase check and the count of checked MISO edges
expect wrong values, and each was seen to fail.

Handoff test
------------

handoff_refine (full set) runs the handoff procedure of release 1.1 through
the pins, with the firmware's arithmetic written out again in the driver
rather than taken from the model's handoff tools. The case ``handoff.case``
gives the signal at T0 (PRN 17, -23,456.7 Hz, -612 Hz/s, which lies between
two table rates, jerk 0.86 Hz/s^2, 45 dB-Hz) and the search on slot 0. The
driver makes one snapshot per epoch with the model's signal generator, with
the Doppler, rate, code delay and carrier phase moved on by the true motion
and with noise of its own. Each is preloaded into its slot just before its
job, as in the job tests.

After each job the driver takes the rank 0 candidate record off the USB
stream and computes its Doppler from the rate table it programmed, that is
F_0 of the record's entry and window plus ``(col - 10.5 + frac / 256) x
25 Hz``. The next job is built from that value. Epochs are nominal, in
seconds from T0's reference epoch, because no capture runs. With
g = T2 - T1 = 10.8 s the jobs are these.

====  =====  =====================  ====================  ==================================================  ======
Job   Slot   Epoch                  Rate entries          Windows                                             Passes
====  =====  =====================  ====================  ==================================================  ======
1     0      T0 = 0                 -750, -500, -250      -23,550 to -23,350 Hz                               3
2     1      T1 = 1                 a_0 - 250, a_0,       ``f_0 + r x 1 s +- 125 Hz`` for each entry r        3
                                    a_0 + 250, those
                                    within +-1,500
3     0      T2 = T1 + g            a_01                  ``f_1 + a_01 g +- 1,168 Hz``                        7
4     1      T3 = T2 + 1            a_01                  ``f_2 + a_01 x 1 s +- 125 Hz``                      1
5     0      T4 = T3 + 1            a_01                  line through (T2, f_2) and (T3, f_3) at T4,         1
                                                          +-125 Hz
6     1      T5 = T4 + 1            a_01                  line through (T3, f_3) and (T4, f_4) at T5,         1
                                                          +-125 Hz
7     0      T5b = T5 + 0.305       a_01                  ``p(T5b) +- 125 Hz``                                1
8     1      T5c = T5b + 0.303      a_01                  ``p(T5c) +- 125 Hz``, only on a mismatch            1
9     0      T5b                    every table rate      ``p(T5b) +- 125 Hz`` for each entry, only when      3
                                                          job 7 is below the threshold
10    1      T5c                    every table rate      ``p(T5c) +- 125 Hz`` for each entry, only when      3
                                                          job 8 is below the threshold
====  =====  =====================  ====================  ==================================================  ======

Here ``a_01 = (f_1 - f_0) / (T1 - T0)``. The half span of job 3 is
``max(250, 125 + 40 g + 51.5 g + 0.86 g (g + 1) / 2)`` Hz. The release 1.0
test left out the 51.5 g term and used +-612 Hz.

The second capture of T5 is predicted along
``p(t) = f_5 + rate_5 (t - T5) + J_4 (t - T5)^2 / 2``, where J_4 is the
second derivative of the least-squares parabola through (T2, f_2) to
(T5, f_5) and ``rate_5 = (f_5 - f_4) / (T5 - T4) + J_4 (T5 - T4) / 2``.
The mismatch is ``m = f_5b - p(T5b)``. The interpolation error expected from
a set of refines is

``sigma_e = 2.8 Hz x 10^((35 - C) / 20)`` with
``C = 10 log10(max(B - 198, 1) / 1.085)``,

where B is the mean rank 0 best of those refines (f_5 and f_5b for the
mismatch). When ``|m| <= 4 sqrt(2) sigma_e`` both f_5 and f_5b are points of
the fit. Otherwise job 8 runs, the three frequencies are referred to T5 by
subtracting ``p(t) - f_5``, and the two that agree best are kept.

A T5b or T5c refine whose rank 0 is below the detection threshold of 610 is
run again on the same snapshot (job 9 or 10) with every rate of the case's
table, each entry about the same prediction. The table stands in for the
full search's 13 entries, because the case searches only three. If T5c
still finds nothing, only the one of f_5 and f_5b with the larger best is
kept. If T5b still finds nothing, the fit takes T2 to T5 alone and the
handoff stays 0.2 s after T5b.

The final fit takes T2, T3, T4 and the kept T5 points, with time from their
mean epoch. J_e is the second derivative of the least-squares parabola, and
sigma_e comes from the mean best of every kept point. The handoff time th is
0.2 s after the last capture's epoch (T5b, or T5c when job 8 ran). The
handoff frequency is the least-squares line at th while
``|J_e| < 3 sqrt(sum of w_i^2) sigma_e``, where w_i are the weights of f_i in
J_e, and otherwise the parabola at th. For five points 1, 1, 1 and 0.305 s
apart the root sum of squares of the weights is about 0.81 s^-2, so the
switch is at about 2.4 sigma_e per second squared.

For every job the test checks that it ends DONE, that every record and every
pass grid equal the model's run of the same job, and PASS_COUNT. It then
checks that the firmware's Doppler equals that of the model's rank 0
candidate, that the rank 0 row is within one sample of the true delay and
that the Doppler is within 12.5 Hz of the truth at the snapshot's epoch.
After the fit it checks three more things, because the case is a steady
signal and an event must not be seen:

* ``|J_e|`` is at most 40 Hz/s^2,
* the rms of the parabola's residuals over the kept points (divided by their
  number) is at most 3 sigma_e,
* the handoff frequency is within 12.5 Hz of the true Doppler at th.

Before the T5b and T5c refines it checks that the prediction is within
``4 sqrt(2) sigma_e`` of the true Doppler, with sigma_e from the mean best of
T2 to T5. A rerun must hold every rate of the table. When T5c finds nothing,
the kept point must have the larger best of T5 and T5b. The plusargs
``expect_third`` and ``expect_points`` state the outcome that a case and its
options call for, and the test checks it.

The driver prints the prediction and its error before each refine, J_4,
the mismatch and its limit, the points kept, sigma_e with its C/N0, J_e, the
switch threshold, the residual and the handoff.

=================  ========  ================================================
Plusarg            Default   Meaning
=================  ========  ================================================
``case``                     the case file, ``tests/cases/handoff.case``
                             unless given
``pair_gap_ms``    10800     g = T2 - T1
``pairs``          2         1 stops after job 2 and checks
                             ``f_1 + a_01 x 0.2 s`` instead
``force_third``    0         1 treats T5 and T5b as mismatched, so job 8
                             runs whatever the mismatch
``force_weak``               ``t5b``, ``t5c`` or both: the refine is taken
                             as below the threshold whatever its best, so
                             its rerun runs
``force_miss``               ``t5b``, ``t5c`` or both: the snapshot holds
                             noise alone, so the refine and its rerun find
                             nothing
``expect_third``             0 or 1: whether job 8 must run
``expect_points``            number of points that the fit must take
``spoil``                    ``frac`` inverts the sign of frac in the
                             driver's arithmetic, ``truth`` moves the true
                             Doppler up by one fine cell in every Doppler
                             check and in the handoff check, ``jerk_sign``
                             inverts J_4 in the prediction, ``kept`` keeps
                             the point with the smaller best,
                             ``rerun_rates`` drops the table's last rate
                             from a rerun and ``rerun_centre`` moves a
                             rerun's windows up by 500 Hz
=================  ========  ================================================

The seven jobs take 17 passes and 7.3 M core cycles, a third capture adds
one pass and each rerun three. The full set runs the test six times.

=================  ================================================  ==============================  ==========
Entry              Plusargs                                          Points after T5                 Handoff
=================  ================================================  ==============================  ==========
handoff_refine     none                                              T5, T5b                         +0.17 Hz
handoff_third      ``force_third=1``                                 T5b, T5c                        -0.24 Hz
handoff_keep_one   ``force_third=1 force_miss=t5c``, 4 points        T5b alone                       +0.19 Hz
handoff_t5b_miss   ``force_miss=t5b``, no third capture, 4 points    T5 alone                        -0.36 Hz
handoff_rerun      ``force_third=1 force_weak=t5b,t5c``, 5 points    T5b, T5c, both from reruns      -0.51 Hz
handoff_jerk_sign  ``handoff_throttle.case``, no third capture,      T5, T5b                         -0.35 Hz
                   5 points
=================  ================================================  ==============================  ==========

The case ``handoff_throttle.case`` adds the throttle change of the model's
runs, a jerk of -25.8 Hz/s^2 from 0.5 s before T2 on. A sign error of J_4
in the prediction moves T5b by ``0.398 J_4`` (9.9 Hz here) against a
mismatch limit of 4.8 Hz, so it forces a third capture that the case does
not need. Every entry passes on the RTL of this checkout, with the handoff
errors in the table. The checks after the fit, the prediction, rerun and
kept-point checks and the two outcome checks were each seen to fail on a
fault planted in the driver or on a wrong expectation (run record "Handoff
at the top level"). A sign error of the square term of the prediction alone moves
T5b by at most 3.7 Hz within the 40 Hz/s^2 of the procedure and is not
caught. Not covered: the reruns of steps 2 and 3, capture from the pins and
the stamps, measured epochs, a full search over the span at T0, navigation
data bits, weak signals and events, which the model's handoff runs cover.

Board event tests
-----------------

These tests take the board through events that no CONTROL bit can make: a
loss of PLL lock and a pin reset in mid-job, RESET_CAUSE across both, a
power-up without the ADC clock and a stopped usb_clk. They live in
``tb/top/toptb_board.cpp``, apart from adc_absent, which sits in
``tb/top/toptb_main.cpp`` beside the capture tests whose checks it reuses.
They follow the clock and reset plan (Release after power-up, Loss of PLL
lock) and the interface specification (Register map, USB bridge records), and
every record and grid is compared with the model.

The board models have three controls for them. The PLL model (``EHXPLLL`` in
``tb/sim/ecp5_prims.v``) has a ``lock_lost`` flag, which the wrapper sets
through a hierarchical reference to drop LOCK while the outputs run on. The
ADC pin model can be held from power-up with ``+adc_absent=1``, so adc_clk
does not toggle until the driver lets it go. The bridge model can hold usb_clk
at its level, and it counts every change of usb_d or usb_wr_n that comes more
than 5 ns after the last edge.

The wrapper measures the release order. It counts the rising edges of each
clock from the rise of ``rst_async_n``, or from the reset that a step waits
for (the SRAM controller from ``rst_dp_n``, the usb stream from
``rst_core_n``, the ADC FIFO's read side from ``rst_adc_n``), and reports
each step once with the number of the edge that made it. A step passes at the
plan's edge or one edge later, which is the precision the plan states. The
steps are taken from the signals that the plan names (the reset
synchronizers, ``div_en``, the rate-table sweep, the accumulator clear, the
ADC FIFO's two sides and the first tagged sample), and sram_oe_n and usb_d
are taken at the pins.

The wrapper also samples the ports on every sram_clk edge. In reset it
checks the plan's "In reset" column, with a first sample 5 ns after
rst_async_n falls for the asynchronous presets and sram_a from the second
edge on. After the release, until the driver closes the watch just before the
next START (or the ARM in adc_absent), it checks the "After release" column.
Verilator resolves no high impedance at the pins, so a pad counts as released
when its tristate input is set. The netlist build leaves this part of the
wrapper out (``TOPTB_NO_BOARD_TAPS``), because the netlist lacks the names.

While rst_async_n is low the wrapper also samples the ports on a 10 ns grid,
so a reset with the PLL outputs stopped is sampled as well, and it reports
every change of a control output (CE#, WE#, OE#, BW#, ADV, CEN#, ZZ, the
sram_dq, usb_d and MISO drives, usb_wr_n, the other bridge strobes, irq_n)
from 5 ns after the fall on, and every change of sram_a to a value other
than 0. On the same grid it samples the RESET_CAUSE flop of each active
source. sram_a is checked from the second clk_sram edge after rst_async_n
last fell, through the release, because sram_a has no reset and holds its
value while clk_sram is stopped. sram_clk is compared with the PLL's
clk_fwd edge for edge, leaving out the clk_fwd pulses that follow a low time
shorter than the ODDR's 3.5 ns output delay, which the pad swallows. The PLL
model's ``unlock_mode`` (``+unlock_mode``) sets its outputs while LOCK is
low: 0 runs them on, 1 runs clk_core 1.5 times fast and gives clk_sram and
clk_fwd phase jumps and runt pulses, and 2 stops them low. After the relock
every output returns to its edge grid.

.. list-table::
   :header-rows: 1
   :widths: 13 8 79

   * - Test
     - Set
     - What it checks
   * - lock_drop
     - smoke
     - Three jobs with an empty PRN_MASK leave their job-end records behind a
       busy bridge, and the single_pass job starts. 150,000 core cycles into
       it, at bit 20 of a STATUS read, the bridge starts taking words, and
       LOCK drops once the first record has arrived whole and the second is
       two to four words along. LOCK stays low for 20 us, in which the read
       frame ends. In reset the ports follow the plan's column, sram_clk runs,
       usb_rst_n stays high, and the usb words taken are exactly those owed
       of the record on the pins. usb_d and usb_wr_n are excused from their
       reset levels while the host still waits for that record, and for one
       (``usb_wr_n``) or two (``usb_d``) ``usb_clk`` periods plus the pad
       delay after its last word. After the drop ``usb_wr_n`` is excused for
       one period and ``usb_d`` for five, because the drive logic sees the
       stream down at the third edge at the latest, withdraws a refused
       first word at the next, and the tristate register follows one edge
       later. The SRAM completes at
       most three commands issued before the drop within three SRAM edges
       and then no access. After
       the release a burst read whose CS_n falls in the first core cycle after
       the register reset ends returns ID, VERSION, 0, 0x2000 (ACC_CLEARING
       alone), 0, 0 and RESET_CAUSE 0x2 (LOCK_LOSS, not PIN). The registers
       from 0x008 to 0x025, the trace registers and rate-table entries 0 and
       15 then read their reset values, and the job is programmed and
       started. Every release step, the ports after the release, and the job's
       records (sequence numbers from 0) and grid equal to the model's. The
       host keeps the first job-end record and the one finished on the pins,
       none fails its checksum, and it gets nothing more of the aborted job
       or of the other records.
   * - pin_reset
     - smoke
     - The same with the reset pin held low for 20 us instead, with usb_rst_n
       low while the pin is low, no usb word and the USB pins at their reset
       levels in reset, the cut record dropped with the bridge chip's reset
       and RESET_CAUSE 0x1 (PIN, not LOCK_LOSS). Here the job is
       programmed and started straight after the first read frame, and the
       other reset values (0x010 to 0x017, USB_DROPPED, USB_RESENT, the trace
       registers, entry 15 and words 14 and 15 of entry 0) are read while it
       runs.
   * - reset_cause
     - smoke
     - 0x3 after power-up with the pin low until after lock. A write of 0 or
       of bits 31:2 clears nothing, and a 1 clears its own bit only. Setting
       and clearing RST_CORE, RST_SRAM, RST_ADC and RST_USB together sets
       nothing and clears nothing. A 2 us pin reset sets PIN alone and a 2 us
       loss of lock LOCK_LOSS alone, each kept through its reset, and a loss
       of lock inside a pin reset sets both.
   * - adc_absent
     - smoke
     - Power-up without a single ADC edge. ADC_CLOCK_LOST is set at clk_core
       edge 51 after the release and IRQ_STATUS bit 1 three edges later, the
       adc domain and both sides of its FIFO stay in reset, the ports follow
       the plan in the power-up reset and after it, and every register reads
       its reset value apart from those two flags. A capture armed into
       slot 0 is accepted and waits, with slot 0 and its stamp not valid and
       no word written, through the single_pass job on slot 1, which matches
       the model while 20 ID reads in mid-job answer. When the clock starts,
       with no reset written, the same capture writes from ADC sample 0 to 3,
       the adc steps follow the plan, ADC_CLOCK_LOST clears, and 2 ms later
       the words, the held stamp and SAMPLE_COUNT are checked as in
       capture_short.
   * - lock_drop_fast
     - smoke
     - lock_drop with ``+unlock_mode=1``. In reset sram_clk follows clk_fwd
       apart from the swallowed runt pulses, no control output changes, no
       SRAM strobe is driven and RESET_CAUSE LOCK_LOSS stays set on every
       grid sample. The release, the first frame and the next job are checked
       as in lock_drop.
   * - lock_drop_stopped
     - smoke
     - lock_drop with ``+unlock_mode=2``. The same, with no clk_fwd edge and
       at most one sram_clk edge (inside the pad delay) in reset, and sram_a
       checked from the second clk_sram edge after the relock.
   * - lock_capture
     - smoke
     - A capture into slot 0 fills for 3 ms while the single_pass job runs
       on slot 1 (preloaded and marked valid), then LOCK drops for 20 us with
       the PLL outputs stopped (``+unlock_mode=2``). In reset the ports,
       sram_clk, the control outputs and RESET_CAUSE are checked as in
       lock_drop_stopped, and the SRAM completes no command but those issued
       before the presets acted. The first frame after the release reads ID,
       VERSION, 0, 0x2000, 0, 0 and 0x2, so BUSY, DONE, CAPTURE_ACTIVE and
       both valid bits are 0 and no IRQ is pending. JOB_CONFIG to USB_RESENT
       read their reset values, both stamps are invalid, the release steps
       and the ports after the release follow the plan, and 1 ms later no
       record, IRQ or SRAM access has come. The words written before the loss
       still equal the model's. A job on slot 1 then ends DONE with ERROR 1
       and the model's job-end record with sequence number 0. A second loss
       of lock in mid-capture is followed by ARM in the first frame after the
       release, which runs with IF_FREQ 0 and CAP_SHIFT 4. Its first sample
       lies within 24 samples of the ARM frame's end, counted from the adc
       domain's release, its words equal the model's for 6 ms, and the held
       stamp is that sample.
   * - lock_trace_single
     - smoke
     - A single shot of lane 1's correlations (segment 1, block 5), armed
       twice so that it has parity 1, streams from the single_pass job, and
       LOCK drops with two to six words of a trace record on the pins. The
       reset is checked as in lock_drop. ARM of a source-1 shot triggered on
       the job start, with TRACE_SELECT to TRACE_VALUE_HI at their reset
       value 0, is written in the first frame after the release. TRACE_CTRL
       then holds the mode, TRACE_STATUS reads ARMED alone and the other
       trace registers read 0, nothing drains, and the next job and its grid
       match the model. The record on the pins is finished while LOCK is
       low, so no record fails its checksum and every word lies in a good
       record. The host receives the shot's first records up to the loss
       equal to the model's and none after it, and the new shot's 2,048 records of
       parity 0 equal the model's, with TRACE_SENT 2048 and TRACE_LOST 0.
   * - lock_trace_continuous
     - smoke
     - The same with a continuous shot of lane 0's fine-cell powers and
       ``+unlock_mode=1``. The first frame after the release reads
       TRACE_CTRL to TRACE_SENT as 0 and the ARM follows in the next frame.
       The records before the loss follow the model's items.
   * - usb_clk_stop
     - full
     - The single_pass job's two records and the job-end records of 61 jobs
       with an empty PRN_MASK wait behind a busy bridge, 63 records in all. A
       single shot on lane 1's correlations (segment 1, block 5) is armed on
       the start of a second job (PRNs 5 and 9, two passes). The bridge then
       takes words, usb_clk stops four words into the first candidate record,
       and it stays stopped until 1.4 times the second job's length. By then
       BUSY is still set, the shot is complete and holds its entries, and
       usb_d and usb_wr_n have not moved. After the restart the job ends DONE,
       the host receives all 66 records in order, none twice and none failing
       its checksum, equal to the model's, both grids match, USB_RESENT and
       USB_DROPPED are unchanged, and the shot's 2,048 records equal the
       model's with TRACE_SENT 2048 and TRACE_LOST 0.
   * - spi_release
     - smoke
     - Nine burst writes from address 0 (16 words, the first 13 zero) with
       CS_n low across a release: a pin reset that comes in mid-frame, CS_n
       falling in a pin reset, CS_n falling 5 ns before the pin is released
       (5 and 10 ns after a clk_core edge), CS_n falling during a loss of lock
       with the PLL outputs running on, off frequency, and stopped
       (``unlock_mode`` 2, released at bits 3, 101 and 299), and a loss of
       lock with stopped outputs inside a frame begun before it. MISO stays
       released from the reset or the release until CS_n rises, clk_core
       counts no edge from CS_n falling to the release in the stopped cases,
       and afterwards ID, VERSION, RESET_CAUSE (PIN or LOCK_LOSS), every
       register of the reset table, the trace registers and all 256
       rate-table words read their reset values. The next frames write
       JOB_CONFIG to ALPHA_LANE, three rate-table words and IRQ_ENABLE and
       read them back. Parsed from any of its first 390 bits, the burst reads
       as a write whose words reach JOB_CONFIG and SCALE with 0.
   * - usb_reset_stopped
     - smoke
     - Four job-end records wait behind a busy bridge, and usb_clk stops two
       to four words into the first, in a cycle that drives the next word
       (``usb_wr_n`` low, 5 ns after the edge). RST_USB is set and cleared while the
       clock is stopped. The usb and usb stream resets are asserted within
       8 core cycles of the write's last SCK rising edge with no usb_clk
       edge, stay asserted after the clear, and usb_d and usb_wr_n do not
       move. After the restart the usb reset ends at the second usb_clk
       rising edge and the stream reset at the fourth, the usb_d drive and
       usb_wr_n change only within 5 ns after a rising edge, and the words
       owed of the cut record are taken at the first edges, one per edge,
       with usb_d driven and usb_wr_n low. usb_wr_n rises with the last of
       them and usb_d is released at the next edge, until the stream runs.
       No record fails the host checksum, all four arrive whole and once,
       USB_RESENT rises by 1 and USB_DROPPED by 0.
   * - usb_stop_trace
     - smoke
     - A continuous shot of lane 0's power, segment 2, from the single_pass
       job's start, with the bridge always ready. usb_clk stops three to five
       words into trace record 100 and stays stopped until WAITING reads
       2,048 with LOST set, and 20 us more. No pin moves, and USB_RESENT and
       USB_DROPPED stay put. After the restart and the job end, the job's
       records equal the model's, every word lies in a record with a good
       checksum and the record on the pins at the stop is whole, the shot
       follows the model's entries with gaps only at LOST records, the first
       LOST record comes after the records received before the stop plus
       2,048 (at most 8 more), TRACE_LOST equals the model's entries not
       received, TRACE_SENT equals the records received, and USB_RESENT and
       USB_DROPPED are unchanged.

A capture armed while the clock is lost is accepted (specification, Slot
rules), and the slot protocol's decisions (protocol models) say that its
first word is the first sample after the clock returns. adc_absent therefore
expects the capture armed at power-up to wait, not valid, while the clock is
absent and then to run without a new ARM. The usb_clk_stop test reads
WAITING against its bounds only (interface specification, Timing-dependent
trace fields). The framer may already have taken one entry, whose record
waits behind the candidate records, so WAITING reads 2,047 or 2,048. TXE
stays low after the restart, so that no refused word restarts the stream and
every lost trace record would be one lost to the stop.

Not covered: a whole 200 ms capture after a loss of lock and a job run on
it, and a candidate or job-end record on the USB pins when LOCK drops with
the PLL outputs stopped. usb_reset_stopped sends only job-end records and no
trace record, so USB_DROPPED is checked at 0 there, and USB_RESENT only for
a cut job-end record.

Results
~~~~~~~

The figures below come from the full set of the release 1.2 run (commit
25ece71), where every board event test passed. The rows of lock_drop,
pin_reset, usb_clk_stop and usb_reset_stopped are from runs on the bridge RTL
of commit 3bb1933, four tests at a time. On that RTL lock_drop_fast,
lock_drop_stopped, lock_capture, lock_trace_continuous, reset_cause,
spi_release and usb_stop_trace passed too, and adc_absent was not run.
lock_trace_single failed one check, "usb_d and usb_be driven from the next
usb_clk edge, seen at edge 5". Its usb stream reset ended at edge 3 of the
release, and this bridge drives usb_d two edges after the stream reset ends,
because its stream comes back at the edge after that, once the usb side is
idle. Every other run saw the stream reset end at edge 2 and usb_d driven at
edge 4, inside the step's allowance of one edge. The step is left as the
clock and reset plan gives it. Earlier, lock_drop, pin_reset and
adc_absent had failed one check each, "sram_bw_n high before the first
access after the release", until the clock and reset plan was corrected to
give sram_bw_n low once the SRAM controller runs.

On the RTL of commit 72b35b3 the drive logic takes the stream state through
two flops, and the plan drives ``usb_d`` and ``usb_be`` from the fourth
``usb_clk`` edge after the stream reset ends. The step now expects edge 6,
with the same allowance. Before that, lock_drop, lock_drop_fast,
lock_drop_stopped, pin_reset, lock_capture, lock_trace_single and
lock_trace_continuous failed it ("seen at edge 6"), and lock_capture also
failed the ``usb_d`` port rule in reset after its first loss and the
reset-level watch after both, which came with no word owed. In the later runs ``usb_d``'s
drive last changed 43.3 and 37.5 ns after the loss was seen, beyond the
35.2 ns of two periods and the pad delay. With the step at edge 6 and five
periods after the drop, all seven passed with 82, 82, 82, 83, 102, 79 and
80 checks, every run seeing edge 6. The step check fails with the spoil
``release`` (lock_capture, 17 failed, every step), and the excusal with
``excuse`` (lock_capture, 4 failed).

.. list-table::
   :header-rows: 1
   :widths: 16 14 58 12

   * - Test
     - Checks
     - Figures
     - Wall
   * - lock_drop
     - 82 passed
     - LOCK drops after one whole record and two words of the next, the
       other 4 words finished in reset, 1 SRAM command completed after the
       drop, 3,966 port samples in reset (18 with the USB pins excused),
       CS_n 1.0 ns after clk_core edge 2, START 29,219 core cycles after the
       release, every step within one edge of the plan's
     - 104 s
   * - pin_reset
     - 83 passed
     - the same cut, no word in reset, 1 SRAM command, START 9,427 core
       cycles after the release
     - 101 s
   * - reset_cause
     - 22 passed
     - 14 reads of RESET_CAUSE after writes and resets
     - 5 s
   * - adc_absent
     - 82 passed
     - ADC_CLOCK_LOST at edge 51 (1.04 us after the release), IRQ bit 1 at
       edge 54, first word from ADC sample 2
     - 163 s
   * - usb_clk_stop
     - 37 passed
     - stopped 25.1 ms, PASS_COUNT 2 and BUSY at 1.4 times the job's length,
       WAITING 2,047, 2,048 trace records equal to the model's after it
     - 276 s
   * - spi_release
     - 65 passed
     - nine frames, register reset at clk_core edge 2 each time, MISO never
       driven after a release
     - 233 s
   * - usb_reset_stopped
     - 22 passed
     - resets 3.2 core cycles after the last SCK edge, released at usb_clk
       edges 2 and 4 after the restart, the 4 owed words taken at edges 1
       to 4, no failed checksum, USB_RESENT +1
     - 1 s
   * - usb_stop_trace
     - 23 passed
     - stopped 106 us, 3,957 records, the first 2,151 without a gap,
       TRACE_LOST 16,523
     - 163 s

Before the RESET_CAUSE register was in the RTL, its checks failed (the
address read 0): nine in reset_cause and two in each of lock_drop and
pin_reset. Each check was also seen to fail on a copy of the RTL with one
planted fault, built outside the checkout, or with a spoil plusarg that
plants a wrong expectation.

=========================================================  ===========================================
Fault in the RTL copy                                       Failed checks
=========================================================  ===========================================
``rst_async_n`` ignores LOCK                                lock_drop: 32, among them the SRAM reads
                                                            and usb words in reset, every release
                                                            step, the first frame, the reset values,
                                                            the next START and the cut record
``rst_async_n`` ignores the pin                             pin_reset: 31, the same kinds
usb_rst_n follows LOCK as well as the pin                   lock_drop: usb_rst_n in reset and after
                                                            it, and the cut record (now dropped with
                                                            the bridge reset)
usb_rst_n tied high                                         pin_reset: usb_rst_n in reset and while
                                                            the pin is low
forwarded SRAM clock reset with the I/O registers           lock_drop: sram_clk runs in reset, ports
                                                            sampled in reset
divider phase high out of reset                             lock_drop: div_en step (edge 0)
capture fails on the lost level instead of its rise         adc_absent: the waiting capture and the
                                                            capture after the clock starts
bridge record buffer of 128 records                         usb_clk_stop: BUSY during the stop
a write of 1 to either RESET_CAUSE bit clears PIN           reset_cause: writing 1 to LOCK_LOSS
                                                            leaves PIN
RESET_CAUSE PIN cleared by the register reset               reset_cause: 7, every check that expects
                                                            PIN set
SPI frame start without ``cs_seen_high``                    spi_release: 8, MISO after the release
                                                            and the register map in the three
                                                            stopped-clock cases and the 5 ns case
=========================================================  ===========================================

The spoil plusargs are ``release`` (every step expected two edges later, a
clock loss expected with the clock running, the adc domain expected out of
reset in adc_absent), ``port`` (every port rule expected to fail on every
sample), ``cause`` (PIN and LOCK_LOSS swapped), ``reset`` (every reset
value expected with bit 0 flipped), ``cut`` (one more whole record and one
more bad one), ``record`` (one more record expected), ``setup`` (the
precondition checks inverted), ``lost`` (the flag expected at edge 53 and
not cleared), ``sample`` (the first word expected from ADC sample 4 to 7),
``trace`` (one model trace record flipped and TRACE_LOST 1 expected),
``pins`` (one pin change expected) and ``counts`` (USB_RESENT one higher),
together with the capture checks' ``word``, ``stamp`` and ``count``. The
checks that did not fail on any of them are those of the common checking code
(record and grid comparison, the job's own checks, the monitors), which
selftest and the other tests cover.

The five loss-of-lock tests passed on commit 25ece71 with 82
(lock_drop_fast and lock_drop_stopped), 102 (lock_capture), 79
(lock_trace_single) and 80 (lock_trace_continuous) checks, in 213 to 304 s
each when run alone beside the release run. Every check that they add was seen to fail on a spoil plusarg: ``quiet``,
``first``, ``outcome``, ``lost``, ``error1``, ``count``, ``setup``,
``sample``, ``capture``, ``next``, ``stream``, ``after``, ``cut``, ``follow``,
``held``, ``causeheld`` and ``rate``, besides ``reset``, ``record``,
``stamp`` and ``word`` above. Their run record (runs/toptb/board-events.md)
lists the runs, the figures and the planted faults.

spi_release, usb_reset_stopped and usb_stop_trace have spoils of their own,
prefixed ``span_``, ``usb_`` and ``trace_`` (one per check or group of
checks). One run of each with all of them set fails every new check of the
test, and the run record gives the lists.

The excusal of ``usb_d`` and ``usb_wr_n`` while a record is finished in a
loss of lock can be turned off with the spoil ``excuse``. On the bridge RTL
of commit 3bb1933, lock_drop then fails the two port rules in reset (15 and
12 of 3,966 samples) and the reset-level watch (one change each of the
``usb_d`` drive and ``usb_wr_n``), which are the failures that it showed
before the tests followed the finish. ``usb_finish`` in usb_reset_stopped
expects one owed word more.

Four-state run
--------------

``make fourstate`` (CI) runs ``acq_top`` with the real core in Icarus, every
net four-state, to show that no control output is unknown after reset. Its
testbench (``tb/fourstate/tb_fourstate.sv``) runs every clock from time zero
with ``usb_txe_n`` low and SPI idle, releases the pin after 1 us, samples the
SRAM and USB control outputs and irq_n on every sram_clk edge, and then drops
LOCK for 2 us and holds the pin low for 2 us. The clock and reset plan (What
was run) lists its checks.

The USB I/O registers follow the pin reset alone, so at a loss of lock the
USB pins reach their idle levels at usb_clk edges rather than at once. The
run drops LOCK and lowers the pin 1 ns after a usb_clk edge and looks 5 ns
later, before the next edge and after the 3.5 ns pad delay of the I/O cell
models. ``usb_d`` must still be driven after the loss of lock and must be
released, with ``usb_wr_n`` high and ``usb_rst_n`` low, after the pin reset.
The run ends ``19 passed, 0 failed``. A copy of ``acq_top`` whose USB I/O
registers are reset by the loss of lock fails the first of these checks,
and one whose USB I/O registers have no reset fails the second.

It cannot take a missing ADC clock. Without adc_clk the ADC-side flops stay
unknown from a race at time zero between their initial values and the
asynchronous reset in the event-driven simulator, which says nothing about
the design. It also sends no SPI frame, so no job, capture or record runs.
The cases it leaves out are run in the two-state top-level testbench, where
Verilator starts every flop and macro at a random value (``--x-initial
unique``, one seed), so a flop that no reset reaches shows up as a wrong
value rather than as X. Unknown values themselves are not seen there.

================================================  ==========================================
Left out of the four-state run                    Tested instead in
================================================  ==========================================
power-up without an ADC clock                     adc_absent
the ports during the power-up reset               adc_absent (from PLL lock to the pin
                                                  release)
the release order after rst_async_n rises         lock_drop, pin_reset, adc_absent
the ports after the release up to the first       lock_drop, pin_reset, adc_absent
access
a loss of lock or a pin reset with a job, an      lock_drop, pin_reset
SPI frame and a record under way
register access, the reset values and             registers, reset_cause, lock_drop,
RESET_CAUSE                                       pin_reset
a reset of one domain by its CONTROL bit          reset_core, reset_sram, reset_adc,
                                                  reset_usb and their full versions
an ADC clock that stops in mid-run                clock_loss_short, clock_loss_slow,
                                                  clock_loss_fast
a stopped usb_clk                                 usb_clk_stop
the bridge refusing words (TXE high)              every test (random TXE), usb_record and
                                                  the bridge protocol tests
================================================  ==========================================

USB bridge unit tests
---------------------

``make infra-test`` runs ``acq_usb_bridge`` alone in Icarus
(``tb/unit/infra/tb_usb_bridge.v``) with clk_core at 49.15 MHz and usb_clk at
66.67 MHz. The bench models the I/O registers of ``acq_top``, reset by the
pin reset alone, and a 245 chip that moves TXE# 2 ns after a rising edge. The
chip takes the word on the pins at an edge where the registered ``usb_wr_n``
and its TXE# are low, and ``usb_txe_n_f`` is taken on the falling edge, as
in the device. The host keeps every word taken and the time at which it was
first offered on the pins.

Candidate records are 6 to 20 words long (header A5C1, sequence number,
length, payload, checksum) and trace records 8 words (header A5C3). A record
cut at the source by a core reset is abandoned and its number is never used
again. The run goes through these phases:

#. trace records at one word per core cycle with the chip always ready
   (40 us measured), then candidate records offered in every core cycle
   (40 us measured)
#. TXE# held high until the candidate buffer is full
#. 60 intervals of 20 to 80 us with short, long (up to 3,000 cycles) and
   single-cycle TXE# patterns, and a usb reset of 1 to 5 usb_clk cycles in
   about half of them
#. four usb resets and four core resets in mid-record, three of each with a
   header refused on the pins and TXE# held high through the reset, and one
   more core reset in mid-record followed by a second buffer fill
#. a pin reset in mid-record, then a drain of 200 us.

At the end the host scans its words the way the interface specification's
parser does and starts anew after the pin reset, where the tail of the cut
record is discarded.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Rule
     - Check
   * - Order and rate
     - Records arrive in order with no word outside a whole record and none
       repeated. A refused word is on the pins again at the next edge. Inside
       a record a word is on the pins at every edge, and with TXE# low every
       such edge takes one. Trace records leave at one per 8 core cycles
       (within 2 %) and candidate words at one per core cycle (within 3 %,
       with the buffer never full).
   * - Whole records
     - No record's first word is offered before its last word was taken by
       the core side.
   * - Usb reset
     - The record on the pins is finished whole and the next record is the
       one after it, which shows that the finished record counted as
       complete and the rest were sent again. A refused header is withdrawn
       and sent again whole. USB_RESENT pulses exactly once for each record
       that is in progress at the second edge after a usb reset asserts, or
       whose first word the chip takes at the third edge. A record whose
       last word the chip takes at the first or second edge counts as
       completed in the ordinary way.
   * - Core reset
     - The record on the pins is finished whole and is followed by the first
       record sent after the reset. It raises no USB_RESENT. After such a
       reset the buffer again takes exactly 1,024 words (BUF_DEPTH) with the
       chip not ready. No record is lost except one sent before a core or
       pin reset.
   * - Stream down
     - Every reset of the bench lands clear of a usb_clk edge, so the drive
       logic sees it at the second edge after it. Until then a first word
       can still go onto the pins, and the chip can take it at the third
       edge. From the fourth edge no first word is taken and between records
       ``usb_wr_n`` is high. From the fourth edge, once ``usb_wr_n`` has
       been high for two edges, ``usb_d`` is released. No record word is
       taken in a core reset. Moved one edge earlier, the start and
       ``usb_wr_n`` bounds fail on the current bridge. The release bound
       still passes there, because the two quiet edges hold it back.
   * - Pin reset
     - ``usb_wr_n_d`` is high and ``usb_d_oe_d`` low at once and stay so
       through the reset. The first record after it is the first sent
       after it.

The run ends ``224 passed, 0 failed`` in about 8 s.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Measured
     - Value
   * - Trace records, chip ready
     - 246 in 1,966 core cycles (one per 7.99)
   * - Candidate words, chip ready
     - 1,969 in 1,966 core cycles (49.2 M words/s)
   * - Edges inside a record that took a word, chip ready
     - 1,722 of 1,722 (trace), 1,811 of 1,811 (candidates)
   * - Buffer fill with TXE# high, after power-up and after a core reset in
       mid-record
     - 1,024 and 1,024 words
   * - Candidate records sent and found
     - 7,273 and 7,165 (the rest lost to core and pin resets)
   * - Host words and fragment words
     - 95,634 and 0
   * - Usb resets, records cut on the pins, USB_RESENT pulses
     - 41, 35 and 35
   * - Words taken while the stream was down, headers withdrawn, records
       started at the third edge after a reset
     - 53, 7 and 5

``make infra-test-usb-rules`` runs the bridge alone in ten runs of
``tb/unit/infra/tb_usb_rules.v``: records cut by a usb reset, a core reset
and a loss of lock, a pin reset, a withdrawal with usb_clk stopped, the trace
rate, two random stress runs and the route split of a usb reset. Its chip
model checks at every edge that the bridge counts the same take as the
chip. Two of its checks follow the drive logic's timing.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Check
     - Measured
   * - ``stop_withdraw``
     - A first word is refused, usb_clk stops, a usb reset asserts and
       usb_clk starts again. The word must be withdrawn (``usb_wr_n`` high)
       at the third edge after the restart, and ``usb_d`` must be released
       at the fourth and fifth.
     - ``usb_wr_n`` low at edges 1 and 2, high from edge 3, ``usb_d``
       released from edge 4
   * - every run
     - The end pointer reaches the drive logic through two flops, so the
       I/O registers must take a record's first word no earlier than the
       third edge after the edge that wrote its last word into the record
       buffer. The bench traces each start to its record's last word by
       the edge and a running word number kept for each buffer slot, and a
       start with a word missing counts as early.
     - 3 edges at the earliest in every run, over 3 to 844 starts per run

All ten runs pass, with 3 to 6 checks each. Copies of the bridge with the
withdrawal one edge late, with ``usb_d`` released one edge late and with the
end pointer through one flop fail these checks.

``make infra-selftest`` (outside CI) plants one fault at a time in a copy of
the bridge and expects the bench to fail, or for the last two faults the
rules bench run given. Every fault below is caught, and the table gives the
checks that fail.

=============================================  ===============================================
Fault in the bridge                            Failing checks (among others)
=============================================  ===============================================
refused word not driven again                  refused word driven again, fragments, order
refused header left on the pins when the       ``usb_wr_n`` high while the stream is down,
stream goes down                               USB_RESENT count, record after a withdrawn one
record driven before its last word is in the   record offered before its last word, a word at
buffer                                         every edge inside a record
finisher reset by the core reset               record cut by a core reset finished whole,
                                               fragments
finisher not reset by the pin                  bridge outputs idle in a pin reset, rates
usb-side buffer kept through a usb reset       records after the reset, USB_RESENT count
record finished after a core reset counted     first record after a core reset
record finished after a usb reset not counted  records repeated, USB_RESENT count
new record started while the stream is down    ``usb_wr_n`` high and ``usb_d`` released while
                                               the stream is down, fragments, order
``usb_d`` driven while the stream is down      ``usb_d`` released while the stream is down,
                                               bridge outputs idle in a pin reset
record word taken in core reset                no word taken in core reset
candidate word read every other cycle          candidate word rate, buffer fill
one trace record open at a time                trace record rate
USB_DROPPED raised without a loss              USB_DROPPED stays low
trace record end lost in the crossing          every trace record arrived
restart from the send pointer                  next record after a usb reset, fragments
record started on the undelayed end pointer    rules run ``cut_usb``: a record on the pins
                                               one edge after its last word came in
drive decision on the unsynchronized stream    rules run ``split`` with 2 ns of route: chip
state                                          and bridge disagree at one edge, a stray word
=============================================  ===============================================

The bench has weaknesses. It runs one seed. It sends trace records only
while no reset comes, so trace records cut by a reset and counted in
USB_DROPPED are left to the trace bridge bench below and to the top-level
trace tests. A loss of lock reaches the bridge as a usb and core reset
together, and the bench does not apply that case, nor a usb reset and a core
reset that overlap. Its resets all land clear of a usb_clk edge, so the drive
logic always sees them at the second edge. The third edge, which the
interface specification allows for a reset near an edge, is never
exercised, and a bridge that always took three edges would fail here.

``make trace-dev`` (outside CI) runs ``tb/unit/trace/dev_tb_bridge.sv`` in
Verilator with the same chip model, 12-word candidate records, trace records
at up to one word per core cycle and random usb resets. Beside the ordering
and USB_DROPPED checks it requires that no word at the host lies outside a
whole record. Its run ends ``7 passed, 0 failed`` with 770 of 770 candidate
records received, 5,774 of 5,907 trace records received, 133 USB_DROPPED
pulses, 29 USB_RESENT pulses in 35 resets and no skipped word. With the
refused-word fault above it fails three checks, among them 23,085 skipped
words.

The core benches that see the USB pins (``tb_core_smoke.sv`` in ``make
control-smoke`` and ``tb_capture_core.sv`` in ``make capture-test``) use the
same rule. The smoke bench's chip takes words from the output registers with
TXE# from the falling-edge register, and the capture bench keeps TXE# low.

Jerk term unit tests
--------------------

We test the jerk term at unit level over the whole (a, J) span, because a
top-level pass takes more than a minute and the span needs many entries.
Every test compares with the reference model bit for bit. The generator test
and the column check also compare with the formulas of the specification
(Jerk term, Trajectory generators), typed into the testbench, so a slip that
the model and the RTL share still shows. The front-end and lane tests run in
``lane-test`` (alone as ``make lane-jerk``), and the column check runs in
``control-test``. The run times are those of the test programs alone on the
shared build machine, without their builds.

.. list-table::
   :header-rows: 1
   :widths: 18 64 18

   * - Test
     - What it checks
     - Run time
   * - front-end generators (``tb_lane_frontend.v``)
     - ``acq_lane_frontend`` alone, with probes on the ports of
       ``chirp_generator`` and ``column_generator``, one pass per set of
       coefficients with random gaps in ``gen``, requests and snapshot
       words. There are 50 sets: 13 wrap and rounding corners (CHIRP and
       JCHIRP at -2^31 and 2^31 - 1, JCHIRP = +-128 and KCOL or KJERK =
       +-32,768, which put every segment on a half, KJERK = +-1.6e9, where
       the column value passes 2^39), 24 random sets (12 of full 32 bits, 12
       scaled down), and 13 legal entries (``|KCOL| + 19 |KJERK| = 22,420``
       at seven points, and a = 0 or +-1,500 Hz/s with J = +-3,000 Hz/s^2
       from ``make_rate_entry``). For segments 0 to 19 the 40-bit values,
       CHIRP_m and dcol_m, the segment, block and dcol_m of every block tag,
       and all 409,600 mixed samples (the model's mixer run with CHIRP_m) must
       be equal. The model's ``chirp_of_segment``, ``dcol`` and
       ``entry_fits_window`` must equal the formulas on every set.
     - 6 s
   * - lane with jerk entries (``lane_jerk_main.cpp``)
     - the whole lane, built for each lane index, on
       ``lane_jerk_signal.case`` (PRN 5 at 1,337 Hz with a = -1,000 Hz/s and
       J = 2,500 Hz/s^2, 50 dB-Hz), with lane 0 of the window on the signal.
       Each lane runs four passes: two span corners (a = +-1,500 Hz/s with
       J = +-3,000 Hz/s^2, of the same sign on lane 0 and of opposite signs
       on lane 1), the signal's own entry, and an entry at the limit of the
       column check with CHIRP and JCHIRP at -2^31 and 2^31 - 1 (KCOL 3,420
       with KJERK 1,000 on lane 0, KCOL -22,401 with KJERK -1 on lane 1).
       Every update of segments 0 to 19, the block requests, seg_dmax and
       seg_dmin, and the track_drop pulses must equal the model's
       ``lane_segment``, ``block_start`` and ``column_walk``.
     - 4 s per lane
   * - the same, full (``make lane-jerk-full``, outside CI)
     - nine entries on each lane (the seven above, a = 0 with J =
       -3,000 Hz/s^2, and KCOL 0 with KJERK -1,180), with the accumulator
       taking updates in 70 % of cycles, requests taken in 60 % and snapshot
       words arriving in 80 %
     - 10 s per lane
   * - column check at START (``tb_ctrl.sv``)
     - 58 pairs of KCOL and KJERK (14 that pass) in entry 1 of a two-entry
       job. Pairs one LSB inside and outside the limit sit at KJERK = 0, +-1
       and +-1,000 and at KCOL = 0, with both signs. The four at KCOL = +-22,402 and KJERK =
       +-1 each break one of the four bounds alone. KCOL = 19,000 with KJERK =
       -1,000 passes on one side only, and the span corners pass. Values up
       to +-2^31 (for example KJERK = 11,897,416, where 361 KJERK is
       2^32 - 120) fall inside the range if a product or sum of the check is
       kept in 32 to 39 bits. A passing entry must start a job whose pass
       descriptors to both lanes carry its JCHIRP and KJERK. A failing one
       must end the job with ERROR 3, a job-end entry with no passes, no
       descriptor and no clear. With three entries, a failing entry 2 counts
       only when RATE_COUNT is 3, and a failing entry 0 is caught as well.
       Every other job of the bench carries a JCHIRP of its own.
     - 13 s more in each of the two control runs (50 s against 37 s)
   * - dmax and dmin of the scan (``accum_tb.cpp``, ``acc_walk_held`` and
       ``acc_walk_next_pass``, in ``accum-test``)
     - ``acq_accum`` alone with two passes whose walks are 5/-6 and 1/0.
       seg_dmax and seg_dmin are valid only while lane 0 sends ``u_last``
       updates, so the bench changes them to the next pass's walk as soon
       as lane 0 has sent its last update of a pass (the lane itself holds
       them until its next last segment). In ``acc_walk_held`` the lanes are
       at the largest skew the interlock allows: lane 0 sends all of pass 0
       before lane 1 begins its last segment and then waits with pass 1's
       first update on the scan's last row until the scan ends, while lane
       1 writes one row every 12 cycles. In ``acc_walk_next_pass`` the lanes
       run in step and pass 1 has two segments, so its last segment reaches
       the accumulator while the last words of pass 0's scan are still on
       their way out. Every scan word must carry its own pass's dmax and
       dmin, and both grids must equal the sums
     - under 1 s each

Both sums of the column check are multiples of 19, so no entry lies exactly
on -425,984 or 425,983, and no test can tell whether the RTL compares with
``<`` or ``<=`` at those ends. The cubic phase and delay terms that the
specification leaves out are not in the RTL, so no RTL test sees them. The
model's cubic-term run checks their size, loss and peak shift against the
specification's bounds in the floating-point twin (runs/model/cubic-terms.md). The generator test runs lane index
0 only, because the generators do not depend on the lane.

Each fault below was planted in a copy of the RTL, and each made its test
fail (``make lane-mutants``, its last six rows, with ``lane-jerk``, and
``make control-selftest``). The column shows the failing checks of each
program.

========================================================  ===================  ==============================================
Fault                                                     File                 Failing checks
========================================================  ===================  ==============================================
chirp start with 17 JCHIRP in place of 19                 acq_lane_frontend.v  generators 6 of 19, lane 0 4, lane 1 4
JCHIRP zero-extended                                      acq_lane_frontend.v  generators 6, lane 0 2, lane 1 3
column slope without its 4 KJERK                          acq_lane_frontend.v  generators 6, lane 0 5, lane 1 3
column second difference 4 KJERK in place of 8            acq_lane_frontend.v  generators 6, lane 0 8, lane 1 6
NCO start frequency from the entry's CHIRP, not CHIRP_m   acq_lane_frontend.v  generators 3 (mixer), lane 0 4, lane 1 4
NCO stepped by the entry's CHIRP, not CHIRP_m             acq_lane_frontend.v  generators 3 (mixer), lane 0 4, lane 1 4
KCOL taken as unsigned in the check                       acq_sequencer.v      control 316 of 1,008
19 KJERK kept in 32 bits                                  acq_sequencer.v      control 20 (KJERK 226,050,910 first)
one side of the walk not checked                          acq_sequencer.v      control 28
upper bound of one side raised by one                     acq_sequencer.v      control 8 (KCOL 3,421, KJERK 1,000 first)
check reads JCHIRP in place of KJERK                      acq_sequencer.v      control 72
lane 1 descriptors without JCHIRP                         acq_sequencer.v      control 37
words 12 and 13 of an entry not writable                  acq_spi_regs.v       control 211
========================================================  ===================  ==============================================

The two NCO faults leave every result at J = 0 unchanged, because CHIRP_m
equals CHIRP there, so only the jerk tests can catch them.

``make accum-mutants`` plants four faults in the accumulator's dmax and
dmin: the scan's output reads seg_dmax and seg_dmin live, the scan takes
them live when it is armed, the pass's values follow every lane 0 update
rather than the last segment's, and the scan takes the next pass's values
while the last words of the scan before are still leaving. The last one is
the RTL before the fix in the run record "Scan dmax and dmin at the largest
lane skew". ``acc_walk_held`` fails on the first three and
``acc_walk_next_pass`` on the first and the last. Of the accumulator's
random runs, only the first fault fails them, in the last rows of a scan.

Running
-------

``make toptb-build`` verilates the testbench, ``make toptb-smoke`` runs the
smoke set (the CI set) and ``make toptb-full`` every test. Logs and the dumps
of the stall comparison are in ``build/toptb``. ``make toptb-coverage`` builds
a second binary with line coverage, runs the full set with it and reports the
RTL line coverage against the 90 % release target.

A 200 ms pass with its replica block, clear and flush (single_pass) is about
458,000 core cycles. In the release 1.1 run of commit 282238d it took 77 s in
the full set with coverage (5,946 core cycles per second, seven tests at a
time) and 245 s in the CI part (1,873 core cycles per second, two tests at a
time).

The full set had 85 tests in the release 1.2 run of commit 25ece71. With
the two stall identities it took 222 minutes with coverage, seven tests at a
time, and ended ``85 passed, 2 failed``: capture_slow and capture_fast timed
out at 7,200 s, because the release's model runs held two thirds of the
cores for its first two and a half hours (autogroup scheduling; Top-level
testbench, full set, in the run records). Both passed when run alone on the
same commit afterwards (2,449 and 2,324 s). Its other whole-capture tests
took 48 to 171 minutes, from trace_capture_end (2,893 s) to snapshot_stamp
(10,281 s). The smoke set has 39 tests since the board event tests of
release 1.2, and the CI part of the same release run ended ``39 passed, 0
failed`` for it.

The full set had 73 tests in the release 1.1 run of commit 282238d. With
the two stall identities it took 88 minutes with coverage, seven tests at a
time beside place and route and the model runs, and every test passed
(Top-level testbench, full set, in the run records). There the tests that
make a whole 200 ms capture (9.8 M core cycles) took 22 to 78 minutes, from
trace_capture_end (1,328 s) to snapshot_stamp (4,666 s), which makes two of
them. Release 1.0's full set of 62 tests took 141 minutes on a more loaded
machine. The smoke set had 31 tests in the run record "Jerk term at the top
level", where ``make toptb-smoke`` took 8 minutes 22 seconds at two tests at
a time on the shared build machine.

In the CI part of the release 1.1 run the four capture tests of the smoke
set took 230 s of test time (capture_short 84 s, clock_loss_short 108 s,
capture_adc_reset 30 s, capture_sram_reset 8 s). In the run on commit
cad74bf (run record "Capture from the ADC pins at the top level") the six
whole-capture tests took 17,785 s of test time, about 4.9 hours.
