Top-level test plan
===================

The top-level testbench runs the real device top level ``acq_top`` in
Verilator, with the board modelled at the pins: the 24.576 MHz oscillator and
the reset pin, the ZBT SRAM, the USB bridge, the SPI master of the navigation
processor and a free-running ADC. The ECP5 primitives come from the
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

A job needs a valid slot, and a real 200 ms capture would cost ten million
core cycles, so after the preload the wrapper forces the slot's bit of
``slot_valid`` in ``acq_capture`` to 1 for one core cycle and releases it. The
capture logic keeps the bit from then on, as after a completed capture, and
the driver checks it in STATUS.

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
   * - Clocks, reset
     - 24.576 MHz oscillator, reset pin, ADC clock at 8.192 MHz with a
       free-running data pattern
     - none

The FPGA's own output delay (3.5 ns on every output register and on the
ODDR) comes from the primitive models, so the SRAM model adds only the board
and its own timing, with the figures below. They are the assumed figures of
the I/O timing budget (a 200 MHz grade part and 0.5 ns of board trace each
way), and each one can be changed with a plusarg of the same name.

====================  ========  ==============================================
Plusarg               Default   Meaning
====================  ========  ==============================================
``sram_tco_ps``       3200      clock to read data valid at the SRAM
``sram_toh_ps``       1000      read data hold after the next clock
``sram_tlz_ps``       1000      clock to the SRAM driving DQ
``sram_thz_ps``       3000      clock to the SRAM releasing DQ
``sram_trip_ps``      1000      board delay of the clock out and the data back
====================  ========  ==============================================

Between the hold time of one read word and the valid time of the next the
model drives the inverse of the next word, so a capture edge in the wrong
place shows up as wrong data. With these figures the read data is valid at
the FPGA pins from 5.2 ns after one clk_sram edge to 3.0 ns after the next,
and it is captured on that next edge. The results do not change for
``sram_trip_ps`` from 0 to 3000, and at 9000 the first word of every burst is
lost, which the SRAM path check reports.

The contention check works at the SRAM pins, where the FPGA's DQ enable and
the forwarded clock see the same output delay. The forwarded clock leads
clk_sram by 2.54 ns, so after a read at SRAM edge n, one idle cycle and a
write, the FPGA turns DQ on 2.54 ns after edge n+3 while the SRAM may drive
until ``sram_thz_ps`` after it. With the assumed 3.0 ns the windows overlap by
0.46 ns, and the check flags it whenever capture writes follow lane reads.
A part that turns off within 2.5 ns, or a second idle cycle (``TURN_IDLE``),
clears it.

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
     - ID, VERSION, the reset value of every register (LOSS_CYCLES 48) and of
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
       is low from the first cycle after the reset: every record still
       arrives complete and in order, USB_RESENT counts the re-sent ones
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

Planned tests
-------------

Capture is in the RTL, but the reference model has no capture path yet, and
trace is not built, so the top-level tests below are not written yet. The
capture unit test (``make capture-test``) already runs clock stops above and
below the threshold at both drift extremes and both clock ratios, resets of
each domain during capture, the stamps and the refusals, with the real SRAM
controller and its own bit-exact reference of the mixer and decimator.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Test
     - What it will check
     - Rule
   * - capture
     - a snapshot captured from the ADC model matches the model's IF mix and
       decimation bit for bit, and a job on it matches the model
     - S: Capture
   * - clock_loss
     - the ADC clock stops for 40 core cycles (no flag), 48 and 60 core
       cycles, 10 us and 1 ms, each at 8.192 MHz - 1 % and + 1 %. Every stop
       from the one just above LOSS_CYCLES sets ADC_CLOCK_LOST and the IRQ
       within 100 us and marks the snapshot invalid, capture resumes without
       a reset, and search and SPI go on
     - S: Clock monitor
   * - capture_sram_reset
     - an sram reset during capture ends it and marks the snapshot invalid,
       and the next capture starts at the slot's first word
     - S: Clock monitor, Clocks and resets
   * - capture_adc_reset
     - an adc reset during capture marks the snapshot and its stamp invalid
     - S: Clocks and resets
   * - snapshot_stamp
     - SLOTn_STAMP equals the ADC sample count at the snapshot's first
       sample, with the valid bit set, for two slots captured about 1 s apart
     - S: Capture
   * - capture_priority
     - capture during a search: no sample dropped, search results unchanged
     - I: Ordering where requests meet
   * - trace
     - trace records framed and drained at 24 MB/s behind candidate records,
       trace records lost to a usb reset counted in USB_DROPPED
     - S: Trace

Running
-------

``make toptb-build`` verilates the testbench, ``make toptb-smoke`` runs the
smoke set (the CI set) and ``make toptb-full`` every test. Logs and the dumps
of the stall comparison are in ``build/toptb``. ``make toptb-coverage`` builds
a second binary with line coverage, runs the full set with it and reports the
RTL line coverage against the 90 % release target.

On the shared build machine, with two tests at a time, the testbench runs
5,500 to 9,500 core cycles per second (10,500 with one test alone), so a
200 ms pass with its replica block, clear and flush (about 453,000 core
cycles) takes 60 to 90 s. The smoke set takes about 2.5 minutes, plus 75 s
when the testbench has to be verilated again, and the full set about
12 minutes. The coverage run of the full set took 20 minutes and measured
95.9 % of the hand-written RTL lines.
