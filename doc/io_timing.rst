External interface timing
=========================

Every data, address and strobe pin of the SRAM, ADC and USB interfaces is
registered in its I/O cell (the pin and bank plan lists each pin's
registers), so each external path runs from one I/O register through the
board to the other device, or back. The SPI port, the reset pin and irq_n
are sampled or driven from the fabric, and their budgets count core cycles. nextpnr times only paths inside one clock and never to a pin,
so these budgets are worked by hand here. Figures marked (assumed) are not
taken from the data sheet of a chosen part; they are typical of the part class
and must be checked against the board and the parts before a board is built.

Assumed figures
---------------

All times are in ns.

================================================================  =========  =====
Figure                                                            Min        Max
================================================================  =========  =====
FPGA output, ODDR and tristate register, clock to pad (assumed)   1.5        4.5
Clock-to-pad difference between two I/O cells (assumed)           --         0.6
FPGA input register setup / hold (assumed)                        0.6 / 0.8  --
DQ input delay cell, one step of 25 ps nominal (assumed)          0.015      0.035
PCLK pin to I/O cell clock insertion, no PLL (assumed)            3.0        5.0
Board trace (assumed)                                             0.5        0.5
Trace mismatch within the SRAM bus (assumed)                      --         0.1
SRAM clock to data valid tCO (assumed)                            --         3.2
SRAM data hold after clock tDOH (assumed)                         1.0        --
SRAM clock to low-Z tCLZ, to high-Z tCHZ (assumed)                1.0        3.0
SRAM input setup tS / hold tH (assumed)                           1.4 / 0.4  --
ADC data delay after its launching clock edge (assumed)           1.0        8.0
USB bridge TXE# delay after its clock (assumed)                   1.0        7.0
USB bridge setup / hold for WR#, D and BE (assumed)               1.0 / 0.0  --
SPI and reset input, pad to synchronizer flop (assumed)           1.0        4.0
Pulse width distortion of one SPI input (assumed)                 --         0.5
MISO and irq_n, fabric register clock to pad (assumed)            2.0        8.0
SPI master MISO setup / hold (assumed)                            5.0 / 0.0  --
Flop asynchronous reset pulse width (assumed)                     1.0        --
USB bridge chip reset low time (assumed)                          1000       --
================================================================  =========  =====

The clock-to-pad figures are for the pin plan's settings: fast slew at the
LVCMOS25 default drive on the SRAM pins, fast slew at 8 mA on the USB data,
byte enables and WR#. The I/O cell difference holds only while sram_clk has
the same drive and slew as the pins it clocks, which the plan keeps, and it
includes the phase error between the PLL outputs.
The SRAM figures are those of a 200 MHz grade pipelined NoBL part run at
98.304 MHz. The delay cell's step is the one in Lattice's simulation model of
the cell, and the spread of 40 % either way is our guess for an uncalibrated
delay line over process, voltage and temperature. Both must be replaced by
the data sheet's figures. The delay at setting 0 is taken as part of the
input register's figures.

SRAM
----

The controller, the address, control and data output registers and the DQ
input registers all run on ``clk_sram`` (T = 10.173 ns). The SRAM clock is
``clk_fwd``, a second PLL output at the same frequency that leads ``clk_sram``
by 90 degrees (T/4 = 2.543 ns, twelve phase steps of one eighth of the
1.695 ns VCO period), forwarded through an ODDRX1F. An edge that the SRAM sees
therefore comes 3T/4 = 7.630 ns after the ``clk_sram`` edge that launched the
command, plus the ODDR's clock-to-out, which cancels against the output
registers' clock-to-out up to the cell-to-cell difference.

Every DQ input passes through a delay cell (DELAYG in its fixed mode,
``DEL_VALUE`` 65) between the pad and the input register. Without it the
read data at the ends of the budget is valid from 3.42 ns before the capture
edge to only 0.16 ns after it. The 65 steps move the data 1.625 ns later
(0.975 to 2.275 ns with the assumed spread of the step), which centres the
window on the edge. In the table D stands for that delay.

================================  ===================================================  =====
Path                              Budget                                               Slack
================================  ===================================================  =====
address and control: setup        3T/4 - 0.6 - 0.1 - tS                                5.53
address and control: hold         T/4 - 0.6 - 0.1 - tH                                 1.44
write data: setup                 3T/4 - 0.6 - 0.1 - tS                                5.53
write data: hold                  T/4 - 0.6 - 0.1 - tH                                 1.44
read data at the FPGA: setup      4T - (3T/4 + 4.5 + 0.5 + 2T + tCO + 0.5 + D) - 0.6   1.14
read data at the FPGA: hold       (3T/4 + 1.5 + 0.5 + 3T + tDOH + 0.5 + D) - 4T - 0.8  1.13
read to write turnaround          5T - (3T/4 + 3T + 0.6 + 0.5 + tCHZ)                  8.62
write to read turnaround          (T + 3T/4 + 2T + 0.5 + tCLZ) - (3T + 0.6)            8.53
================================  ===================================================  =====

The setup row takes D at 2.275 ns and the hold row at 0.975 ns. Write data
leaves two cycles after its command from the same kind of output register on
the same clock, so at the SRAM it sees the same window as the address. The
turnaround rows compare the instants at which one side lets go of DQ and the
other starts to drive it, each at its own pins. The SRAM's edges come within
0.6 ns of the DQ cells' clock-to-pad either way, after the 0.5 ns clock
trace. After a read the SRAM drives until tCHZ after the edge that follows
the read word, and the FPGA starts 5T after the read's launch (see the
turnaround below). After a write the FPGA stops 3T after the write's launch,
and a read launched in the next cycle has the SRAM driving tCLZ after its
edge two cycles later. Every row keeps at least 1 ns with the assumed
figures.

The delay setting balances the two read rows. With a nominal delay D and a
spread s, the setup row is 3.42 - (1 + s)D and the hold row 0.16 + (1 - s)D,
which are equal at D = 1.63 ns, or 65 steps. The window itself is
T - (tCO - tDOH) - (4.5 - 1.5) - (0.6 + 0.8) = 3.57 ns wide, so without any
spread of the delay each side would keep 1.79 ns. The spread of 1.3 ns takes
that down to 1.13 ns, and both rows stay at 1 ns or more while the step stays
within 48 % of 25 ps. The cell has 128 settings, so the setting can follow
the data sheet or a measured board without any other change.

We kept the forwarded clock's phase. Moving it trades address hold for read
hold one for one, in steps of one eighth of the VCO period (0.212 ns). One
step less lead (2.331 ns) with 57 delay steps would leave 1.23 ns of address
hold and 1.21 ns on both read rows, a gain of 0.08 ns that holds only for the
assumed spread (at 30 % the present phase is better). Capturing DQ on the
falling edge of ``clk_sram`` in the I/O cell (the cell can invert its input
clock apart from its output clock) moves the edge by T/2 and needs a
forwarded clock leading by about 6 ns, a half-cycle retiming register in the
fabric and the PLL's duty-cycle error in the read rows. A separate PLL phase
on the DQ cells would put a crossing between two PLL outputs on every DQ
path, which nextpnr does not time. The delay cell needs no new clock or
crossing and leaves the read latency as it is.

Checking the window in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Verilator's timing mode places every pin change at its own picosecond, so
the DQ input registers of the top-level testbench see the read data window
as the budget draws it. The primitive models carry the delay cell (with
``+delayg_step_ps``) and the ODDR's clock-to-pad (``+io_fwd_out_ps``, 3.5 ns by
default). The input register models sample ideally, and the SRAM model widens
its window of invalid read data by the register's setup and hold
(``+fpga_setup_ps``, ``+fpga_hold_ps``). In that window the pins carry the
last word with one bit of each byte flipped, so a capture outside the window
delivers a wrong word, which the lane data check and the model comparison
report. The SRAM model also checks its own inputs against tS and tH and
takes a command or write word that changes inside that window as garbage.

The window runs of the top-level test list use the single pass job at the
two ends of the budget, the forwarded clock at 4.5 or 1.5 ns and the delay
step at 35 or 15 ps, with every other figure at its default (0.5 ns traces,
tCO 3.2 ns, tDOH 1.0 ns, FPGA setup and hold 0.6 and 0.8 ns). The simulated
T is 10.172 ns, and the predicted slacks below come from the formulas above
with that period. Each end is run as it is and again moved to 0.1 ns inside
the window. The runs 0.1 ns outside the window were made once by hand and
are not in the list.

======================  ===========================================  ==============  ==============
Run                     Plusargs                                     Predicted (ns)  Result
======================  ===========================================  ==============  ==============
sram_window_late        io_fwd_out_ps=4500 delayg_step_ps=35         setup 1.14      23 passed
sram_window_late_edge   the same and sram_tco_ps=4240                setup 0.10      23 passed
(by hand)               the same and sram_tco_ps=4440                setup -0.10     3 of 23 failed
sram_window_early       io_fwd_out_ps=1500 delayg_step_ps=15         hold 1.13       23 passed
sram_window_early_edge  io_fwd_out_ps=470 delayg_step_ps=15          hold 0.10       23 passed
(by hand)               io_fwd_out_ps=270 delayg_step_ps=15          hold -0.10      3 of 23 failed
======================  ===========================================  ==============  ==============

The failing runs read a word with those bits flipped from the first
read of the pass on, so the lane data check, the record comparison and the
grid comparison fail. The single pass job only reads, and the write data window
is exercised by the capture tests at the default figures. The SRAM input
check was seen to fail once with ``+sram_th_ps=3500`` and once with
``+sram_ts_ps=7800``, which made every one of the 409,600 read commands
garbage.

Read latency
~~~~~~~~~~~~

A read issued on ``sram_a_d`` in cycle n is on the pins from the edge that
ends cycle n, is taken by the SRAM 3T/4 later, and comes back two SRAM cycles
after that plus the delays of the read-data setup row above, the delay cell
included. It is captured by the input register four edges after the launch,
so ``sram_dq_i_q`` holds it in cycle n + 5. The controller's ``READ_LATENCY`` is this figure, and it adds
one register of its own behind the input registers. Write data is driven on
``sram_dq_o_d`` with ``sram_dq_oe_d`` two cycles after the write command, so
it meets the SRAM two of its own cycles after the command, as the part
requires.

Read-to-write turnaround
~~~~~~~~~~~~~~~~~~~~~~~~

After a read the SRAM drives the bus until tCHZ after its next edge. With
one idle cycle between a read and a write, the FPGA would turn its drivers
on at the fourth ``clk_sram`` edge after the read, while the SRAM lets go at
3T/4 + 3T + 0.6 + 0.5 + tCHZ after it. The two would overlap by up to
tCHZ - T/4 + 1.1 = 1.56 ns with the assumed figures, and without the idle
cycle by a whole cycle. The controller therefore leaves two idle cycles
(parameter ``TURN_IDLE = 2``), which gives the 8.62 ns of the table, at the
cost of one more SRAM cycle per capture burst (the unit testbench shows 0 ps
of overlap over 2,432 turnarounds).

ADC
---

``adc_clk`` comes from the daughtercard to a PCLK pin and reaches the input
registers through the global network, late by the insertion delay. We assume
(assumed) that the card launches its data on the falling edge of the clock it
sends, so the data is centred on the rising edge that the FPGA uses.
T is 122.07 ns.

=============  ===============================================  =======
Path           Budget                                           Slack
=============  ===============================================  =======
setup          T/2 + 3.0 - 8.0 - 0.6                            55.4
hold           T/2 + 1.0 - 5.0 - 0.8                            56.2
=============  ===============================================  =======

If the card launches on the rising edge instead, the hold slack becomes
1.0 - 5.0 - 0.8 = -4.8 ns, and the input registers must take the falling edge,
as the USB flags do.

USB bridge
----------

``usb_clk`` (T = 15.0 ns) is the bridge's clock, so both directions start from
the bridge's edge. WR#, D and BE leave on the rising edge from output
registers. TXE# and RXF# change 1.0 to 7.0 ns after the bridge's edge, which is
earlier than ``usb_clk`` reaches the FPGA's I/O cells, so a rising-edge input
register would take the flag of the next cycle (hold slack
1.0 + 0.5 - 0.5 - 5.0 - 0.8 = -4.8 ns). The flags are therefore taken on the
falling edge in the I/O cell. That register holds, half a period before each
rising edge, the TXE# that the bridge uses at that edge, and the bridge's
logic takes it straight to its rising-edge registers (usb_wr_n, the data
output registers and its pointers), so it knows at each edge whether the
word on the pins is taken. These paths have half a period, 7.5 ns. nextpnr
gives every I/O-cell register a rising clock edge and so checks them against
a whole period, and ``flow/txe_path.py`` checks them again in OpenSTA on the
routed design's SDF against half a period, on every seed of ``make pnr``.
In the release 1.4 run the worst of its 44 paths took 5.22 ns with setup, to
the usb_wr_n output register, leaving 2.86 ns (2.86 to 3.85 ns on the four
seeds).

===========================  =========================================  =======
Path                         Budget                                     Slack
===========================  =========================================  =======
WR#, D, BE: setup            T - (0.5 + 5.0 + 4.5 + 0.5) - 1.0          3.5
WR#, D, BE: hold             0.5 + 3.0 + 1.5 + 0.5 - 0.0                5.5
TXE#, RXF#: setup            T/2 + 0.5 + 3.0 - (7.0 + 0.5) - 0.6        2.9
TXE#, RXF#: hold             T + 1.0 + 0.5 - (T/2 + 0.5 + 5.0) - 0.8    2.7
===========================  =========================================  =======

``usb_rst_n`` follows the reset pin through the buffers, with no register or
synchronizer, because the bridge may stop ``usb_clk`` while it is held in
reset. Nothing reads RXF#, so synthesis removes its registers.

SPI register port
-----------------

SCK, CS_n and MOSI are not registered in I/O cells. Each goes through the
fabric to its synchronizer in ``acq_ctl_spi``, and the slave acts on the
levels at the second flop, at the core rate (T = 20.345 ns). MISO comes from
the fabric register ``shift_out`` through the output buffer. Every figure of
the port is therefore a number of core cycles taken from the RTL, plus an
allowance for the pads and the first synchronizer flop.

We take the first flop to have the input register's setup and hold
(0.6 / 0.8 ns), so a level that lasts T + 1.4 ns at the flop is sampled by
at least one core edge. A level can be sampled first by either of two edges
when it changes inside that 1.4 ns aperture. Two SPI inputs can reach their
flops up to 3.0 ns apart (1.0 to 4.0 ns each), and a pulse on one input can
shrink by 0.5 ns. This gives two allowances: 1.9 ns for the width of one
pin's pulse, and 4.4 ns between edges on two different pins.

The RTL sets these rules:

- An SCK rising edge must be seen in a later cycle than the CS_n falling
  edge and in an earlier one than the CS_n rising edge. CS_n wins in a shared
  cycle, and the bit is lost.
- MOSI is taken by the core edge that first samples SCK high. That can be
  either of two edges, so MOSI must hold over both.
- CS_n high must be sampled at least once. Otherwise the slave never sees
  the end of the frame, and the next frame is shifted in as part of it.
- MISO changes at the second core edge after the first one that samples SCK
  high (``shift_out`` shifts on ``sck_rise``), so a read data bit appears at
  least 2T and at most 3T after the rising edge on which the master sampled
  the bit before it reaches the synchronizer.

=================================  ======  =========  ============
Figure at the FPGA's pins          Cycles  Allowance  Minimum (ns)
=================================  ======  =========  ============
SCK high                           1       1.9        22.25
SCK low                            1       1.9        22.25
SCK period in a read               3       18.6       79.64
MOSI setup to SCK rising           0       4.4        4.40
MOSI hold after SCK rising         1       4.4        24.75
CS_n falling to first SCK rising   1       4.4        24.75
last SCK rising to CS_n rising     1       4.4        24.75
CS_n high between frames           1       1.9        22.25
=================================  ======  =========  ============

The read row follows MISO back to the master. After SCK rises at our pin,
the synchronizer takes up to 4.0 + 0.6 ns, the slave 3T and the output path
8.0 ns, and the MISO trace adds 0.5 ns. The master samples on its next rising
edge, 0.5 ns before our pin sees it, and needs 5.0 ns of setup. This sums to
3T + 18.6 ns of SCK period, far inside the interface's limit of core / 8.
MISO holds for more than 2T after the master's sampling edge, so the
master's hold is not a concern.

A master in mode 0 changes MOSI with its falling edge, which makes the MOSI
hold row the real minimum of the SCK high time (24.75 ns). Since the last
falling edge then comes at least 24.75 ns after the last rising edge, CS_n
can rise with the last falling edge or any time after it. At the
interface's limit of core / 8 (162.76 ns) the SCK low time can thus be
22.25 to 138.01 ns, or 14 % to 85 % of the period, and a read at that rate
keeps 83.1 ns on the read row. An earlier version of the slave moved MISO on
the falling edge, which needed 3T + 18.6 ns of SCK low time in a read and
left a master with an even duty cycle only 1.75 ns.

MISO drives while the slave is in a frame and the CS_n pin is low. The enable
takes the pin without a synchronizer, so MISO is released within
4.0 + 8.0 = 12.0 ns of CS_n rising.

The top-level testbench drives ideal pins (no pad delay, and synchronizer
flops that take the level present just before the clock edge). It therefore
runs the cycle part of each row, and for reads it checks that MISO is stable
for the 18.6 ns allowance before each sampling edge. The runs are described
in the top-level test plan (SPI timing tests).

Reset pin
---------

``rst_n_pin``, combined with the PLL lock, drives the asynchronous clear of
every reset synchronizer and the set or clear of the I/O registers, with no
register in between. Assertion needs no clock. A low pulse 1.0 ns wide at
each flop resets the whole design, so the FPGA itself needs only 1.5 ns at
the pin with the 0.5 ns distortion. A shorter glitch can clear some flops
and not others, and the board must not produce one. The real minimum comes
from the bridge chip. ``usb_rst_n`` follows the pin through the buffers, so
with the chip's assumed 1 us the pin must be held low for at least 1 us.

Each domain leaves reset at the second edge of its own clock after the rising
edge reaches its synchronizer (1.0 to 4.0 ns after the pin):

======================  ==========  ===============================
Domain                  Period      Out of reset after the pin (ns)
======================  ==========  ===============================
core and register port  20.345      20.5 to 45.3
sram                    10.173      10.4 to 24.9
usb                     15.0        15.2 to 34.6
adc                     122.07      122.3 to 248.7
======================  ==========  ===============================

A domain whose clock does not run stays in reset, which for the adc domain
means until ``adc_clk`` starts. The SPI synchronizers have no reset and
follow the pins throughout. A frame is accepted if the first core edge that
samples CS_n low is later than the first one that samples the reset pin
high, which holds when CS_n falls 24.75 ns or more after the pin rises (one
core period plus 4.4 ns). A frame whose CS_n is first seen low at that same
edge or earlier is ignored whole. After power-up the PLL must also have
locked, which the host can see by reading ID until it returns 0x41435131.

irq_n
-----

``irq_n`` is a fabric register of the register file, updated on the control
phase (every second core cycle) and driven through the output buffer without
an I/O register. It is high during reset. An event flag is taken into
``IRQ_STATUS`` on the next control phase (one or two core cycles later), and
``irq_n`` follows on the control phase after that. A write to ``IRQ_STATUS``
or ``IRQ_ENABLE`` is complete two core cycles after the first edge that
samples the last SCK rising edge, and then takes the same two steps.

====================================================  ===========  ===============
Path                                                  Core cycles  At the pin (ns)
====================================================  ===========  ===============
event flag set, to irq_n falling                      3 or 4       63.0 to 89.4
last SCK rising edge of the write, to irq_n changing  5 to 7       103.9 to 155.0
====================================================  ===========  ===============

The first row counts from the core edge that sets the flag and adds 2.0 to
8.0 ns of output path. The second counts from the SCK edge at the FPGA's pin
and adds 0.2 to 4.6 ns for the first sample (pad and aperture) and the same
output path. A host that looks at ``irq_n`` right after it raises CS_n can
thus still see the level from before its write, and it should wait 155 ns
after the last SCK rising edge (less than one SCK period at 6.144 MHz). A new
event in the cycle of a clear wins over it, and ``irq_n`` then stays low. Each
flag comes later than its cause by the latency of its own unit (the ADC clock
loss, for example, is flagged 1.13 to 1.16 us after the last ADC edge), which
is not part of this budget.

Crossing FIFO depths
--------------------

SRAM read data
~~~~~~~~~~~~~~

Each lane takes one sample per core cycle, one 36-bit word every two core
cycles, which is one word every four SRAM cycles. The controller serves the
lanes in bursts of 16 words and starts a burst for a lane only when its
32-word read-data FIFO has room for all of it. The room is judged from
registered counts that can be two words behind, so a burst starts when the
FIFO and the reads in flight hold at most 32 - 16 - 2 = 14 words. From then
on the lane waits at most:

======================================================  ===========
Wait                                                    SRAM cycles
======================================================  ===========
the other lane's burst, just started                    16
a capture burst and its turnaround idle cycle            5
the registered room decision                             2
command register, read latency and capture register     7
crossing to the core side (three core cycles)            6
total                                                    36
======================================================  ===========

In 36 SRAM cycles the lane takes 9 words, fewer than the 12 or more it still
holds, so it never runs dry while both lanes run at full rate. The unit
testbench checks this over 1 ms with both lanes and capture running. The
average load is 25 % of the SRAM cycles for each lane, 1 % for capture and
1 % for turnaround idle cycles.

Lane requests and capture writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane has at most two block requests outstanding (the block being read and
the next one), so a request FIFO of 4 covers them with the pointer crossing.
Capture writes one word every 48 core cycles (96 SRAM cycles), and the
longest it waits for the sequencer is a lane burst, a turnaround cycle and
the crossing, about 20 SRAM cycles, so at most one word is ever queued. The
8-word capture FIFO never fills, and the capture unit's own FIFO sees
``cw_ready`` high whenever both domains are out of reset.

USB records
~~~~~~~~~~~

Records stay in a 1024-word buffer until the usb side has seen their last
word accepted, and the buffer tracks up to 64 records. One PRN's candidates
take 48 words, so the buffer holds the candidates of 21 PRNs before the
peak search has to wait. Words cross to the usb side through a 16-word FIFO.
The core side fills it at one word per core cycle, slower than the usb side
can empty it, so its depth only has to cover the pointer round trip of about
six usb cycles.
