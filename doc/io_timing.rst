External interface timing
=========================

Every SRAM, ADC and USB pin of ``acq_top`` is registered in its I/O cell, so
each external path runs from one I/O register through the board to the other
device, or back. nextpnr times only paths inside one clock and never to a pin,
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
================================================================  =========  =====

The I/O cell difference includes the phase error between the PLL outputs.
The SRAM figures are those of a 200 MHz grade pipelined NoBL part run at
98.304 MHz.

SRAM
----

The controller, the address, control and data output registers and the DQ
input registers all run on ``clk_sram`` (T = 10.173 ns). The SRAM clock is
``clk_fwd``, a second PLL output at the same frequency that leads ``clk_sram``
by 90 degrees, forwarded through an ODDRX1F. An edge that the SRAM sees
therefore comes 3T/4 = 7.630 ns after the ``clk_sram`` edge that launched the
command, plus the ODDR's clock-to-out, which cancels against the output
registers' clock-to-out up to the cell-to-cell difference.

================================  ================================================  =====
Path                              Budget                                            Slack
================================  ================================================  =====
address, control, data: setup     3T/4 - 0.6 - 0.1 - tS                             5.53
address, control, data: hold      T/4 - 0.6 - 0.1 - tH                              1.44
read data at the FPGA: setup      4T - (3T/4 + 4.5 + 0.5 + 2T + tCO + 0.5) - 0.6    3.42
read data at the FPGA: hold       (3T/4 + 1.5 + 0.5 + 3T + tDOH + 0.5) - 4T - 0.8   0.16
================================  ================================================  =====

An edge-aligned forwarded clock would leave T/4 less hold at the SRAM, which
is why the phase sits on the forwarded clock. The ECP5 I/O cell has one clock
for its input, output and tristate registers, so the phase cannot be put on
the DQ capture instead.

The read-data hold slack is small. If the board or the part gives less, a
fixed input delay (DELAYG) on the DQ inputs moves the data later, and the
setup slack can pay for it. No such delay is instantiated now.

Read latency
~~~~~~~~~~~~

A read issued on ``sram_a_d`` in cycle n is on the pins from the edge that
ends cycle n, is taken by the SRAM 3T/4 later, and comes back two SRAM cycles
after that plus the delays of the read-data setup row above. It is captured by
the input register four edges after the launch, so ``sram_dq_i_q`` holds it
in cycle n + 5. The controller's ``READ_LATENCY`` is this figure, and it adds
one register of its own behind the input registers. Write data is driven on
``sram_dq_o_d`` with ``sram_dq_oe_d`` two cycles after the write command, so
it meets the SRAM two of its own cycles after the command, as the part
requires.

Read-to-write turnaround
~~~~~~~~~~~~~~~~~~~~~~~~

After a read the SRAM drives the bus until tCHZ after its next edge. With
one idle cycle between a read and a write, the FPGA turns its drivers on at
the fourth ``clk_sram`` edge after the read, while the SRAM lets go at
3T/4 + 3T + tCHZ after it, both measured at the same I/O cells. The two
overlap by at most tCHZ - T/4 + 0.6 = 1.06 ns with the assumed figures (the
testbench's SRAM model, with tCHZ = 3.0 ns and equal clock-to-out on both
paths, shows 0.46 ns). Without the idle cycle the overlap would be a whole
cycle. The controller therefore leaves two idle cycles (parameter
``TURN_IDLE = 2``), which removes the overlap completely, at the cost of one
more SRAM cycle per capture burst (the unit testbench shows 0 ps of overlap
over 2,432 turnarounds).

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
falling edge in the I/O cell and moved to the rising edge by a fabric register,
which nextpnr times as a half-cycle path. The core sees the TXE# that the
bridge used at the edge just passed, which is what the bridge's write rule
needs.

===========================  =========================================  =======
Path                         Budget                                     Slack
===========================  =========================================  =======
WR#, D, BE: setup            T - (0.5 + 5.0 + 4.5 + 0.5) - 1.0          3.5
WR#, D, BE: hold             0.5 + 3.0 + 1.5 + 0.5 - 0.0                5.5
TXE#, RXF#: setup            T/2 + 0.5 + 3.0 - (7.0 + 0.5) - 0.6        2.9
TXE#, RXF#: hold             T + 1.0 + 0.5 - (T/2 + 0.5 + 5.0) - 0.8    2.7
===========================  =========================================  =======

``usb_rst_n`` is not registered, because the bridge may stop ``usb_clk`` while
it is held in reset. Nothing reads RXF#, so synthesis removes its register.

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
