Top-level test plan
===================

The top-level testbench runs the real device top level ``acq_top`` in
Verilator, with the board modelled at the pins: the 24.576 MHz oscillator and
the reset pin, the ZBT SRAM, the USB bridge, the SPI master of the navigation
processor and a free-running ADC. The ECP5 primitives come from the
simulation models in ``tb/sim``. A C++ driver plays the firmware. It builds
the snapshot of a case file with the reference model's signal generator,
preloads it into the SRAM through a backdoor, programs the job over SPI
exactly as firmware would (the rate table from ``make_rate_entry``), starts
it and waits for the interrupt. The same job then runs in the reference
model, and two things are compared bit for bit: every record that reaches the
USB bridge, and the accumulator contents of every pass.

The accumulator contents are taken from the scan stream of ``acq_accum``
(``s_valid``, ``s_row``, ``s_col``, ``s_data``, ``s_first``, ``s_last``,
``s_dmax``, ``s_dmin``) through hierarchical references in the SystemVerilog
wrapper. The scan reads every cell of a pass once before it clears it, so the
assembled grid is the pass's result, and we compare all 65,536 cells with the
model's grid, not only the peak. The testbench also checks that each cell was
read exactly once.

A third tap checks the SRAM path on its own. Every read request that a lane
hands to ``acq_sram_ctrl`` (``rq_valid``, ``rq_ready``, ``rq_word``,
``rq_len``) is queued, and every word delivered back (``rd_valid``,
``rd_ready``, ``rd_data``) must equal the SRAM contents at the next queued
address. A capture edge in the wrong place or a lost burst then fails here,
before it turns into a wrong grid.

Board models
------------

===============  ===========================================================  ==================================================
Model            Behaviour                                                    Checks
===============  ===========================================================  ==================================================
ZBT SRAM         512K x 36 pipelined NoBL. Address and control are sampled    bus contention (the SRAM and the FPGA both driving
                 on the rising edge of the forwarded ``sram_clk``. Read data  DQ), ``sram_cen_n`` and ``sram_zz`` held low
                 is on the bus in the second cycle after the command, and
                 write data is taken on the second edge after it. Byte
                 writes, ADV burst continue, asynchronous output enable.
                 Contents start random (seeded), and the driver preloads
                 and reads them through a backdoor.
USB bridge       245 synchronous FIFO with its own ``usb_clk`` (66.67 MHz,    framing, checksum, record format, sequence order,
                 period drifting by +-0.3 % over 150 us). ``usb_txe_n`` is     re-sent records identical to the first copy, no
                 random from a seed, with short busy runs and occasional      write while the bridge is in reset, ``usb_be`` = 11
                 stretches of 2,000 to 20,000 cycles. A record cut by a       on writes, read strobes and wakeup held high
                 bridge reset is dropped, and records sent again after it
                 are recognised by their sequence number.
SPI master       mode 0, SCK at 6.144 MHz (the specified maximum), one        read data
                 register or a burst per frame
Clocks, reset    24.576 MHz oscillator, reset pin, ADC clock at 8.192 MHz     none
                 with a free-running data pattern
===============  ===========================================================  ==================================================

The FPGA's own output delay (3.5 ns on every output register and on the
ODDR) comes from the primitive models, so the SRAM model adds only the board
and its own timing, with the figures below. They are assumed, not taken from a data sheet or the board, and
the SRAM interface budget is the place where they are fixed. Each one can be
changed with a plusarg of the same name.

====================  ========  ==========================================================
Plusarg               Default   Meaning
====================  ========  ==========================================================
``sram_tco_ps``       3000      clock to read data valid at the SRAM
``sram_toh_ps``       1500      read data hold after the next clock
``sram_tlz_ps``       1000      clock to the SRAM driving DQ
``sram_thz_ps``       3000      clock to the SRAM releasing DQ
``sram_trip_ps``      1000      board delay of the clock out and the data back
====================  ========  ==========================================================

Between the hold time of one read word and the valid time of the next the
model drives the inverse of the next word, so a capture edge in the wrong
place shows up as wrong data. The contention check works at the SRAM pins,
where the FPGA's DQ enable and the forwarded clock see the same output delay.
With a read followed at once by a write the two drive windows overlap by about
0.5 ns, which is why the controller leaves one idle cycle at the read-to-write
turnaround.

Stall patterns
--------------

Results must not depend on stalls or on the clock ratio. The stall pattern of
a run is set by the TXE seed, the SRAM seed (initial contents) and the PLL
model's clock periods. The first pattern uses the nominal clocks (49.152 MHz
core, 98.304 MHz SRAM) and TXE seed 1. The second uses TXE seed 977 and an
SRAM clock of 87.7 MHz (``+sram_period_ps=11400`` to the PLL model), which changes the
arbitration and the lanes' read timing. The runner compares the two runs'
records and grids byte for byte, in addition to comparing each with the model.

Tests
-----

Every test is one run of the testbench binary with ``+test=`` and prints
``N passed, M failed``. The runner ``tb/top/run_tests.py`` starts them two at a
time, and a test passes only if it exits with 0, prints that line, and has no
failed check. A missing case file, a crash, a time-out or a missing summary
line is a failure. Every test also ends with the monitor checks (record
format and order, scan stream, SRAM contention and pins, USB pins).

==================  =====  ================================================================  ==========================================
Test                Set    What it checks                                                    Rule covered
==================  =====  ================================================================  ==========================================
selftest            smoke  each checker fed one bad input: checksum, sequence gap, re-sent    testbench
                           record that differs, word outside a record, ``usb_be``, write in
                           bridge reset, altered record, one wrong cell, unscanned cells
single_pass         smoke  ``single_pass.case``: job accepted, STATUS DONE, every record      Search job, Banked accumulator, Peak
                           and the full 200 ms pass's 65,536 cells match the model,           search, Candidates; USB bridge records
                           PASS_COUNT, TRACK_DROPS, stalls within 5 % of the pass time
single_pass_stall   full   the same job with the second stall pattern, then the runner       accumulator contents and results do not
                           compares records and grids of both runs                          change with clock ratio or stall pattern
registers           smoke  ID, VERSION, reset value of every register and of rate table       Register map
                           entries 0 and 15, read-back of every writable field, START and
                           STOP read 0, STOP while idle does nothing, configuration writes
                           while BUSY ignored and CFG_WRITE_IGNORED set, START clears it
errors              smoke  RATE_COUNT 0, NWIN 0, empty PRN_MASK and a column walk over the    Job control; ERROR codes
                           guard columns each end at once with ERROR 3 and a job-end record
                           with no passes; START while busy leaves the job running, sets
                           ERROR 4, and all other results still match the model
reset_core          smoke  core reset in mid-pass: register port answers during the reset,   What each reset does alone
                           the job is aborted, the next SPI frame after the release reads
                           STATUS and the one after it starts a job
reset_sram          smoke  sram reset in mid-pass: no SRAM command during the reset, the job  What each reset does alone; Job control
                           ends with ERROR 2 and a job-end record, START accepted after it
reset_adc           smoke  adc reset in mid-pass: the job goes on                            What each reset does alone
reset_usb           smoke  usb reset in mid-pass with TXE held ready: ``usb_rst_n`` low, no   What each reset does alone
                           word written in reset, the job goes on
reset_*_full        full   as above, and then the next job (core, sram) or the running job   What each reset does alone; Clear
                           (adc, usb) runs to the end and matches the model, so the
                           accumulator was cleared over the macros' random contents
stop                full   STOP in mid-pass of a two-pass job: ABORTED within a pass and     Job control
                           the flush, job-end record with ABORTED, the finished pass's
                           grid matches the model; then a new job matches the model
usb_record          full   the bridge stalls mid-record and a usb reset cuts the record:     What each reset does alone; USB bridge
                           every record still arrives complete and in order, USB_RESENT      records
                           counts the re-sent ones
rate_track          full   ``rate_track.case`` (PRN 9 near +40 kHz at 1,000 Hz/s, rate entry   Lane; Trajectory generators (curved track,
                           at the true rate): records and grids match the model              dmax and dmin)
two_prn             full   ``two_prn.case`` (two PRNs, two windows) with the second stall     Replica generation (buffer select per
                           pattern: lanes out of step across the PRN change still match       block)
                           the model
==================  =====  ================================================================  ==========================================

The "access in the first cycle after the reset ends" is made on the port that
the reset concerns. The usb reset is released with TXE already low, so the
bridge may write in its first cycle out of reset. The register port is not
reset by a software reset, so for the core and sram resets the release frame
is followed by a read of STATUS and a START with the minimum chip-select gap
(325 ns). A single SPI frame cannot both release a reset and reach the first
cycle after it, because the release takes effect only when the frame's last
byte is complete.

The design review rows covered here are: R4 (stop, core reset mid-pass,
random macro contents), R5 (each domain reset alone in mid-traffic), R7
(two_prn), and R9 (the contention check of the SRAM model).

Planned tests
-------------

These parts are not built, and their tests are not written yet.

==========================  ======================================================================  ==================
Test                        What it will check                                                      Rule
==========================  ======================================================================  ==================
capture                     a snapshot captured from the ADC model matches the model's IF mix and   Capture
                            decimation bit for bit, and a job on it matches the model
clock_loss                  the ADC clock stops for several lengths: 40 core cycles (no flag),      Clock monitor
                            48 and 60 core cycles, 10 us and 1 ms, each at 8.192 MHz - 1 % and
                            + 1 %. Every stop from the one just above LOSS_CYCLES sets
                            ADC_CLOCK_LOST and the IRQ within 100 us and marks the snapshot
                            invalid; capture resumes without a reset and search and SPI go on
capture_sram_reset          an sram reset during capture ends it and marks the snapshot invalid,    What each reset does alone
                            and the next capture starts at the slot's first word
capture_adc_reset           an adc reset during capture marks the snapshot and its stamp invalid    What each reset does alone
snapshot_stamp              SLOTn_STAMP equals the ADC sample count at the snapshot's first         Capture
                            sample, valid bit set, two slots captured about 1 s apart
capture_priority            capture during a search: no sample dropped, search results unchanged   Ordering where requests meet
trace                       trace records framed and drained at 24 MB/s behind candidate records,   Trace
                            trace records lost to a usb reset counted in USB_DROPPED
==========================  ======================================================================  ==================

Running
-------

``make toptb-build`` verilates the testbench, ``make toptb-smoke`` runs the
smoke set (the CI set) and ``make toptb-full`` every test. Logs and the dumps
of the stall comparison are in ``build/toptb``. While ``rtl/fpga/acq_top.v``
does not exist the build uses a stand-in top level from ``tb/top/stubs`` and
every test fails on purpose.
