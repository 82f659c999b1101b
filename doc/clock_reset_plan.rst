Clock and reset plan
====================

The device has one PLL and two clock pins. The PLL takes the 24.576 MHz
board oscillator and makes the core clock (49.152 MHz), the SRAM clock
(98.304 MHz) and a second 98.304 MHz output that is forwarded to the SRAM.
The ADC clock (8.192 MHz) and the USB bridge clock (66.67 MHz) come in on
clock pins and are never related to the PLL. Every clock has its own global
network, and no clock is gated or divided in the fabric.

All resets come from one asynchronous source, ``rst_async_n`` in
``acq_top``, which is low while the reset pin is low or the PLL is not
locked. Each clock domain ANDs it with its own software reset bit in
``CONTROL`` (the datapath and sram domains also with the sequencer's abort)
and passes the result through a two-flop synchronizer on its own clock. A
reset is therefore asserted at once and released on a clock edge of the
domain it resets. The pin and LOCK also set, each on its own, one of the two
flops of ``RESET_CAUSE``, which no reset clears. What a reset of each domain
does to the function is specified in the acquisition subsystem specification
(Clocks and resets, and the Resets subsection of Trace) and the interface
specification (Register map). This plan adds the sources, the synchronizers, the release order and
what the ports show.

Clocks
------

=========  ============  ==================  =========  ======  ================  =========================
Clock      Source        Pin (bank)          Frequency  Period  Global (DCC)      Drives
=========  ============  ==================  =========  ======  ================  =========================
osc_clk    oscillator    B3 (0), GPLL input  24.576     40.690  none              PLL input only
clk_core   PLL CLKOP     internal            49.152     20.345  4 (X67/Y0/TDCC0)  core, control phase
clk_sram   PLL CLKOS     internal            98.304     10.173  3 (X67/Y0/TDCC3)  SRAM controller, SRAM I/O
                                                                                  registers
clk_fwd    PLL CLKOS2    sram_clk, C29 (2)   98.304     10.173  0 (X67/Y0/TDCC6)  the ODDRX1F of sram_clk
adc_clk    daughtercard  N6 (7), PCLKT7_1    8.192      122.07  2 (X3/Y46/LDCC3)  ADC input registers,
                                                                                  capture ADC side
usb_clk    bridge        E17 (1), PCLKT1_1   66.67      15.000  1 (X67/Y0/TDCC1)  USB I/O registers, bridge
                                                                                  usb side
=========  ============  ==================  =========  ======  ================  =========================

Frequencies are in MHz and periods in ns. The frequency of each clock is the
one on its ``FREQUENCY`` line in the constraint file (``PORT`` for the three
pins, ``NET`` for the three PLL outputs), and the pins and I/O standards are
those of the pin and bank plan. osc_clk and usb_clk are LVCMOS33, adc_clk is
LVCMOS18 and sram_clk is LVCMOS25 with fast slew. The global numbers and DCC
sites are those of seed 1 of the release run of commit 38ae1ff (``make
release``, runs/release/release-1.0.md), the same as on commit 4a28718. Its
log reads::

    Info: Promoting globals...
    Info:     promoting clock net clk_core to global network
    Info:     promoting clock net clk_sram to global network
    Info:     promoting clock net adc_clk$TRELLIS_IO_IN to global network
    Info:     promoting clock net usb_clk$TRELLIS_IO_IN to global network
    Info:     promoting clock net clk_fwd to global network
    Info:                   DCCA:       5/     56     8%

and the DCC sites are taken from the routed netlist of the same run. nextpnr
inserted the five DCCs while promoting the globals, and none has its enable
connected. osc_clk reaches only the PLL and is not promoted.

Two uses of a clock are unusual. The TXE# and RXF# input registers take
usb_clk inverted, so the flags are sampled on its falling edge (External
interface timing, USB bridge). clk_fwd clocks nothing but the ODDR, so
nextpnr times no path on it.

PLL
---

The EHXPLLL in ``acq_top`` is placed at ``X1/Y4/EHXPLL_UL``, next to the
oscillator pin B3.

===============================  ==========  =====================================
Setting                          Value       Result
===============================  ==========  =====================================
CLKI_DIV                         1           phase detector at 24.576 MHz
FEEDBK_PATH, CLKFB_DIV           CLKOP, 2    CLKOP locked to 2 x 24.576 MHz
VCO (CLKOP x CLKOP_DIV)          --          589.824 MHz, period 1.6954 ns
CLKOP_DIV                        12          clk_core, 49.152 MHz
CLKOS_DIV                        6           clk_sram, 98.304 MHz
CLKOS2_DIV                       6           clk_fwd, 98.304 MHz
CLKOS3                           --          not used, output open
ICP_CURRENT, LPF_RESISTOR        12, 8       loop filter (instance attributes)
MFG_ENABLE_FILTEROPAMP           1           loop filter
MFG_GMCREF_SEL                   2           loop filter
PLLRST_ENA, STDBY_ENABLE         DISABLED    RST and STDBY tied low
DPHASE_SOURCE                    DISABLED    phase-step inputs tied low
===============================  ==========  =====================================

An output's delay from its zero-phase setting is ``CPHASE - (DIV - 1)`` VCO
periods plus ``FPHASE`` eighths of a VCO period. An output can only be
delayed, so the clock that must lead sits at zero and the other is delayed.

=======  ========  ===  ======  ======  ===========  ========  ==========
Output   Net       DIV  CPHASE  FPHASE  VCO periods  Delay ns  Own period
=======  ========  ===  ======  ======  ===========  ========  ==========
CLKOP    clk_core  12   11      0       0            0         0 deg
CLKOS    clk_sram  6    6       4       1.5          2.543     90 deg
CLKOS2   clk_fwd   6    5       0       0            0         0 deg
=======  ========  ===  ======  ======  ===========  ========  ==========

We left clk_core, the feedback output, at zero. Its phase against the
oscillator does not matter, because nothing crosses between the two, and its
phase against clk_sram does not matter either, because every crossing
between them goes through an asynchronous FIFO. Note that CLKFB is taken
from CLKOP's net ahead of its DCC in the routed design, so the feedback does
not cancel the global network's insertion delay.

clk_sram is delayed by a quarter of its period against clk_fwd, so the
forwarded SRAM clock leads the clock of the SRAM controller and its I/O
registers by 90 degrees. The derivation of that phase, the DQ input delay
that goes with it and the reasons for keeping it are in External interface
timing, section SRAM. Both outputs divide the same VCO by 6, so the quarter
period is exact apart from the output-to-output phase error, which that
budget includes.

Control phase and the divider cell
----------------------------------

The register file, the SPI slave's hand-off and the sequencer run on the
control phase, the core clock divided by two. The divider is the library
cell ``acq_clkdiv2``. Its behaviour is fixed in the specification (Library
cells), and the rule for handshakes across the phase boundary is in Unit
boundaries (Control phase). In the prototype the cell passes clk_core
through and makes ``div_en`` from a single flop that toggles out of reset.
``acq_core`` uses only ``div_en`` (``ctl_phase``) and leaves the divided
clock unconnected, so every control-phase flop is on clk_core with
``ctl_phase`` as its enable. Silicon does the same.

The divider is reset by ``rst_regs_n`` only, like the register file, so a
software reset never stops or shifts the control phase. ``div_en`` is low in
reset and in the first cycle after it. The units that take ``ctl_phase`` are
the register file and SPI slave, the sequencer, the capture control, the
accumulator's clear start, the peak search's hand-offs, the trace control
and each lane's descriptor port. The constraint file has no multicycle
exception, so nextpnr times every control-phase path as a full clk_core
cycle.

The lane clock gates (``acq_icg``) become enables in the same way, so the
prototype has no derived clock.

Reset sources and synchronizers
-------------------------------

``rst_async_n = rst_n_pin & LOCK`` is formed in ``acq_top``. rst_n_pin is on
A2 in bank 0 (LVCMOS33). ``acq_core`` also takes the two sources apart, as
``rst_pin_n`` (rst_n_pin after its input buffer) and ``pll_lock``, for
RESET_CAUSE. The CONTROL bits RST_CORE, RST_SRAM, RST_ADC and RST_USB are
clk_core flops of the register file, reset by ``rst_regs_n``. The
sequencer's abort after an sram reset (``dp_abort`` in ``acq_core``, eight
core cycles, see the specification, Job control) is a clk_core flop in the
core reset.

==================  ========================  ========  ======  ==========================  ==============================
Reset               Synchronizer              Clock     Stages  Asserted by                 Holds in reset
==================  ========================  ========  ======  ==========================  ==============================
rst_regs_n          u_core.u_rst_regs         clk_core  2       pin, lock                   register file except
                                                                                            RESET_CAUSE, SPI slave,
                                                                                            divider, capture control,
                                                                                            clock monitor, slot valid bits
                                                                                            and stamps
rst_core_n          u_core.u_rst_core         clk_core  2       pin, lock, RST_CORE         sequencer, trace unit, bridge
                                                                                            core side, abort
rst_dp_n            u_core.u_rst_dp           clk_core  2       pin, lock, RST_CORE, abort  lanes, replica store,
                                                                                            accumulator, peak search, SRAM
                                                                                            controller core side
rst_sram_n          u_core.u_rst_sram         clk_sram  2       pin, lock, RST_SRAM, abort  SRAM ends of the crossing
                                                                                            FIFOs
SRAM controller     u_core.u_sram_ctrl.u_rst  clk_sram  2 more  rst_sram_n or rst_dp_n      controller, SRAM pin outputs
rst_adc_n           u_core.u_rst_adc          adc_clk   2       pin, lock, RST_ADC          sample counter, first-sample
                                                                                            tag, held count and stamp
rst_usb_n           u_core.u_rst_usb          usb_clk   2       pin, lock, RST_USB          feeds the stream reset
usb stream          u_core.u_usb.u_stream     usb_clk   2 more  rst_usb_n, rst_core_n       word FIFO read side, takes
                                                                                            the stream down
usb keep            u_core.u_usb.u_keep       usb_clk   2       rst_core_n                  completion counts
usb finisher        u_core.u_usb.u_fin        usb_clk   2       pin only                    record buffer, word on the
                                                                                            pins, record in progress
usb_rst_n (pin)     none (acq_top)            --        0       pin only                    the bridge chip
io_rst              none                      --        0       pin, lock                   SRAM I/O registers (below)
usb_io_rst          none                      --        0       pin only                    USB I/O registers (below)
ADC monitor toggle  none                      adc_clk   0       pin, lock                   the toggle flop
RESET_CAUSE PIN     none (u_core.u_regs)      clk_core  0       pin                         sets the PIN flop (below)
RESET_CAUSE         none (u_core.u_regs)      clk_core  0       lock                        sets the LOCK_LOSS flop
LOCK_LOSS
==================  ========================  ========  ======  ==========================  ==============================

Every synchronizer is ``acq_reset_sync``: two flops cleared asynchronously
and released by shifting in a 1, so a domain comes out of reset on the
second rising edge of its clock after its source ends, or on the third when
the first edge falls inside the flops' recovery time. The "2 more" rows are
a second synchronizer fed by the first, so their release follows two edges
after the later of their inputs. A software bit set by a control-cycle write
asserts its reset in the cycle after that write, without waiting for a clock
edge. The data synchronizers (``acq_sync2``) take the reset of the domain
they sit in, and the SPI pin synchronizers (three flops for SCK and CS, two
for MOSI) have no reset.

Three reset paths have no synchronizer on purpose:

* ``io_rst`` (``~rst_async_n``) presets or clears the I/O registers of
  sram_ce_n, sram_we_n, sram_oe_n, sram_bw_n, and the sram_dq output and
  tristate registers and their input registers. ``usb_io_rst``
  (``~rst_n_pin``) does the same for the usb_d and usb_be output and
  tristate registers, usb_wr_n, and the TXE# and RXF# registers, so a record
  on the USB pins is finished through a loss of lock. The I/O cell has one
  set/reset net, so every register of a bidirectional pin takes the same
  one. We release both asynchronously. This is safe because
  at its release the control and tristate registers already see their reset
  value at D, since the logic behind them stays in reset for at least two
  more edges of their clock. The data output registers may change at once,
  but the tristate registers keep both buses undriven. The input registers
  take the pins, and the logic that reads them is still in reset.
* The clock-monitor toggle in ``acq_cap_adc`` is cleared by ``rst_async_n``
  directly. An adc reset must not look like a stopped clock, and a
  synchronized release would delay the toggle's first change by two ADC
  cycles, too late for LOSS_CYCLES at the silicon clock. A late release
  only delays the first change by one cycle.
* The two RESET_CAUSE flops in ``acq_spi_regs`` are clk_core flops set
  asynchronously, PIN while ``rst_pin_n`` is low and LOCK_LOSS while
  ``pll_lock`` is low. Nothing else sets or resets them, and they are cleared
  only by a control-cycle write of 1 to the bit, so they keep their value
  through the reset that they record. Their release is safe because no
  write can come then: the register port stays in reset until two clk_core
  edges after the later of the two sources rises, so each flop takes the 1
  that it already holds, however close to an edge its set ends.

sram_a and sram_adv have no reset. CE# is high whenever they could be
undefined.

usb_rst_n follows rst_n_pin through the input and output buffers, with no
synchronizer and no I/O register. The bridge chip may stop usb_clk while it
is in reset, so a release on usb_clk edges could hold it in reset for good,
and neither a loss of lock nor a usb reset may flush the words it has
accepted. An earlier version released usb_rst_n through a usb_clk
synchronizer fed by ``rst_async_n``.

rst_n_pin goes to the asynchronous clears without a filter, so a glitch on
it resets the whole device, just as a loss of lock does. The board should
drive it from a supervisor or a debounced source. The testbench holds it low
for 2 us.

Crossing FIFOs
~~~~~~~~~~~~~~

A crossing FIFO is held in reset while either side is (specification, Clocks
and resets). In ``acq_async_fifo`` the two sides' resets are ANDed and the
result is synchronized into each side by its own ``acq_reset_sync``. The
write side's ``w_ready`` and the read side's ``r_valid`` are gated by the
local synchronized reset, so each side leaves reset two of its own edges
after the later of the two domains.

================  ==========================  ==========================  =====
FIFO              Write side                  Read side                   Depth
================  ==========================  ==========================  =====
ADC samples       adc_clk, rst_adc_n          clk_core, rst_core_n        8
lane requests     clk_core, rst_dp_n          clk_sram, rst_sram_n        4
lane read data    clk_sram, rst_sram_n        clk_core, rst_dp_n          32
capture words     clk_core, rst_dp_n          clk_sram, rst_sram_n        8
USB words         clk_core, rst_core_n        usb_clk, usb stream         16
================  ==========================  ==========================  =====

There is one lane request FIFO and one read-data FIFO per lane. The USB word
FIFO's write side is also held until the core has seen the stream come back
after a reset, so no word of a record cut by it gets in out of turn. The
stream comes back only once the usb side has finished the record on the
pins and its other words are dropped.

The array sits in distributed RAM and is read without a register, so a word
written on the write clock reaches read-side logic through the RAM's output.
nextpnr does not time this path, because it gives the RAM's write clock no
arc to the output. We bound it by the pointer synchronizer instead. The
write pointer leaves its flop on the same write edge that writes the word,
so the first synchronizer flop cannot take the new pointer earlier than that
edge. The second flop takes it one read edge later, and the read side can
first use the word at the read edge after that, two read periods after the
first flop took the pointer. We check only one of those periods: the arrival
at the first read-clock register, measured from the write clock's source
edge with its network delay, plus that register's setup time, must fit in
one read period. The other period is kept for the difference between the
read clock's delay at the synchronizer and at the register and for the
pointer's own path. For example, a word of the lane read-data FIFO must
reach clk_core logic within 20.345 ns of the clk_sram edge that wrote it,
and a lane request within 10.173 ns of its clk_core edge. The check runs on
every seed of the place-and-route run and lists the clock network delays of
both sides next to each FIFO.

Release after power-up
----------------------

The PLL is not locked when the device wakes up, so ``rst_async_n`` is low
and every domain is held in reset from the start, whatever the flops'
power-up values, and RESET_CAUSE LOCK_LOSS is set. The asynchronous clears
and sets are levels, so this needs no clock edge. The reset ends when both
the pin is high and LOCK has risen, so it lasts at least the PLL's lock time
whatever the pin does, and each domain then leaves reset on its own clock. The ADC and USB domains need their clocks to
run. A domain whose clock is stopped stays in reset, and so does the side of
each FIFO that faces it.

The sequence below counts the rising edges of each clock after
``rst_async_n`` rises, and it was read from the RTL. Each step can come one
edge later where a synchronizer meets its recovery time. The three clk_core
synchronizers can then end a cycle apart, which nothing depends on because
no job or capture runs yet.

========================  ===================================================================
Edge                      Event
========================  ===================================================================
clk_core 2                register, core and datapath resets end. The SPI slave watches CS from
                          the next cycle, and the rate-table sweep starts.
clk_core 3                ``div_en`` rises, so the first control cycle follows this edge
clk_sram 2                sram reset ends
clk_sram, 2 after         SRAM controller leaves reset. sram_oe_n goes low two clk_sram edges
clk_core 2                later. CE#, WE# and BW# stay high until the first access.
usb_clk 2                 usb reset ends
usb_clk, 2 after          usb stream and keep resets end, and the stream comes up one edge
clk_core 2                later. The drive logic sees it through two flops, and ``usb_d`` and
                          ``usb_be`` are driven from the fourth edge after the stream reset
                          ends, with usb_wr_n high until the first word.
adc_clk 2                 adc reset ends. The FIFO's write side follows two ADC edges later and
                          its read side two core edges after the adc reset ends.
adc_clk 5                 sample of count 2 pushed, the first that a capture armed before the
                          clock started can take (count 0 is the sample that the input
                          registers take at adc_clk 2)
clk_core 51               without an ADC clock only, ADC_CLOCK_LOST is set (LOSS_CYCLES 48), and
                          IRQ_STATUS bit 1 three core edges later
clk_core 258              rate-table sweep done (256 words, one per core cycle)
clk_core 1026             accumulator clear done, ACC_CLEARING falls (1,024 cycles, 20.8 us)
========================  ===================================================================

The ports show the following while ``rst_async_n`` is low and after its
release.

=============================  ============================  ============================================
Port                           In reset                      After release
=============================  ============================  ============================================
sram_clk                       runs whenever clk_fwd runs    runs (the ODDR has no reset)
sram_ce_n, sram_we_n           high (I/O preset)             high until the first access
sram_bw_n                      high (I/O preset)             low once the SRAM controller runs, which
                                                             writes nothing while CE# and WE# are high
sram_oe_n                      high (I/O preset)             low once the SRAM controller runs
sram_a                         0 once clk_sram runs          0 until the first access
sram_adv, sram_cen_n, sram_zz  low                           low (constant)
sram_dq                        high impedance                driven only for write data
usb_d, usb_be                  high impedance (pin only)     driven once the usb stream runs
usb_wr_n                       high (I/O preset, pin only)   high until the first word
usb_rd_n, usb_oe_n,            high                          high (constant)
usb_wakeup_n
usb_rst_n                      low while the pin is low      high with the pin, before lock
spi_miso                       high impedance                high impedance until CS falls
irq_n                          high                          high until an enabled IRQ bit is set
=============================  ============================  ============================================

spi_miso is driven only while the slave is inside a frame and the CS pin is
low. The SPI pin synchronizers have no reset, so a frame whose CS fell before
the release is not taken for a new one, and the slave waits for CS to rise
and fall again. The slave takes a falling CS only after it has seen CS high
out of reset, because with clk_core stopped while CS fell the synchronizer
can still hold the fall at the release. After the release every register reads its reset value from
the register map, with three exceptions. With the ADC clock running, STATUS
reads 0x2000 (ACC_CLEARING) until the accumulator clear is done. The rate
table reads 0 during the sweep as it does after it. Without an ADC clock,
ADC_CLOCK_LOST and IRQ_STATUS bit 1 are set as above. A frame can start in the cycle after the register
reset ends (interface specification, Register map).

RESET_CAUSE has no reset value. After power-up it reads LOCK_LOSS, and PIN
as well when the pin was low at some time after the supply came up. PIN is
not cleared at power-up, so with the pin high from the start it keeps the
flop's power-up value until firmware clears it. The top-level testbench holds
the pin low until after its PLL model has locked, so there the register reads
0x3.

Loss of PLL lock
----------------

When LOCK falls, ``rst_async_n`` falls and every domain is reset at once,
exactly as by the pin. The ports other than the USB ones go to their reset
column within the propagation delay, because the I/O presets, irq_n and the
MISO enable all act asynchronously. usb_rst_n stays high, and the USB I/O
registers, the usb side's record buffer and the word on the pins follow the
pin alone. The stream goes down at once, so no new record starts. A record
of which the bridge chip may have taken a word is driven on usb_clk to its
last word while the PLL is unlocked, and then usb_wr_n stays high and usb_d
is released, each at a usb_clk edge. Everything held in flops is lost
except RESET_CAUSE: CONTROL, IRQ_STATUS and IRQ_ENABLE, the job and capture
registers, the slot valid bits and stamps, a running job (no job-end record and no IRQ), a
running capture and a trace shot. The bridge chip keeps the words it holds
and sends them to the host. The SRAM keeps its contents, but both slots read as not
valid. The clocks from the PLL may run off frequency or stop while
it is unlocked, and the last edges before LOCK falls may come faster than the
timed period. Nothing relies on them, because whatever those edges write is
cleared by the reset that follows. When LOCK rises again, the release follows the
power-up sequence above, while adc_clk and usb_clk run on.

RESET_CAUSE records the loss. LOCK_LOSS is set as soon as LOCK falls,
without a clock edge, and keeps its value through the reset and after LOCK
returns, until firmware writes 1 to it. PIN does not change. Firmware that
cleared the register after setting up the subsystem therefore finds LOCK_LOSS
set with every other register at its reset value (interface specification,
Register map).

The table gives what firmware and the host see when a request is in flight
as the pin reset or a loss of lock comes. The pin reset acts the same way,
except that it also takes usb_rst_n low, resets the USB I/O registers and
the record on the USB pins at once, and sets PIN instead of LOCK_LOSS. The
host starts its scan anew after the bridge chip's reset (interface
specification, USB bridge records).

=================================  ================================================================
Case                               Outcome
=================================  ================================================================
capture filling a slot             The capture ends at once with no capture-done IRQ. After the
                                   release both slots read not valid, both stamps are invalid and
                                   CAPTURE_ACTIVE is 0. The words already written stay in the
                                   SRAM. A capture armed in the first frame after the release runs
                                   as after power-up, bit-exact, and its stamp counts the ADC
                                   samples from the adc domain's release.
job on the other slot              Lost with no job-end record and no IRQ. The records the bridge
                                   chip had accepted still reach the host. After the release a
                                   job needs a new capture, because a job on a slot that is not
                                   valid ends with ERROR 1.
trace shot, single or continuous   Lost. A record on the USB pins is finished after a loss of
                                   lock and can be cut by the pin reset. No further trace record
                                   comes, and TRACE_CTRL to TRACE_SENT read their reset values. An
                                   ARM in the first frame after the release starts a shot of
                                   parity 0 with the values of its write.
SPI frame with CS_n low across     Ignored. None of its writes lands and MISO stays released
the release                        until CS_n rises. The next frame whose CS_n falls 24.75 ns or
                                   more after the release is taken (External interface timing,
                                   Reset pin). This holds also when clk_core was stopped while
                                   CS_n fell, because the slave takes a frame only after it has
                                   seen CS_n high out of reset.
PLL outputs off frequency,         Nothing depends on them. Every port stays at its reset level,
glitching or stopped while LOCK    no SRAM cycle starts and RESET_CAUSE reads LOCK_LOSS. sram_clk
is low                             follows the PLL as it runs. When LOCK rises the release counts
                                   edges as after power-up, and a job then is bit-exact.
=================================  ================================================================

Reset of one domain
-------------------

The effect of each software reset on jobs, captures, records and trace is
given in the specification (Clocks and resets, and the Resets subsection of
Trace). The table adds the synchronizer path and the pins. A bit is written
in a control cycle, so its reset is asserted in the next cycle and released
on the domain's second clock edge after the write that clears it.

======  ============================================  ==============================================
Domain  Path and release                              Ports meanwhile
======  ============================================  ==============================================
core    rst_core_n and rst_dp_n (2 clk_core edges),   SRAM controls high and sram_dq released from
        then the SRAM controller (2 clk_sram edges)   the next clk_sram edge. A record on the USB
        and the usb stream and keep resets (2         pins is finished, then usb_d is released and
        usb_clk edges)                                usb_wr_n high. usb_rst_n, spi_miso and irq_n
                                                      unaffected.
sram    rst_sram_n (2 clk_sram edges), then the SRAM  SRAM controls high and sram_dq released from
        controller (2 more). During a job the abort   the next clk_sram edge. USB and SPI pins
        also resets the datapath.                     unaffected.
adc     rst_adc_n (2 adc_clk edges), so the release   none. The capture FIFO stays empty until the
        waits for the ADC clock                       release.
usb     rst_usb_n (2 usb_clk edges), then the usb     a record on the USB pins is finished, then
        stream reset (2 more)                         usb_d is released and usb_wr_n high.
                                                      usb_rst_n stays high.
======  ============================================  ==============================================

During a core reset STATUS reads BUSY, DONE, ABORTED and ERROR as 0 and
ACC_CLEARING as 1, and PASS_COUNT reads 0. ACC_CLEARING stays 1 for 1,024
core cycles after the release. The register port, the control phase and
irq_n keep working through every software reset, and no software reset
changes RESET_CAUSE.

What was run
------------

The edge counts and port states above were read from the RTL. The runs
below show parts of them.

* ``make fourstate`` (Icarus, ``acq_top`` with the real core) samples the
  SRAM and USB control outputs and irq_n on every sram_clk edge from the
  pin release to 40 us after it, with every clock running, and checks that
  none is unknown. It then forces the PLL's LOCK low for 2 us, 1 ns after a
  usb_clk edge, and checks that usb_d is still driven 5 ns later, because
  the USB I/O registers follow the pin reset alone. 100 ns after the loss
  every domain must be in reset, the SRAM controls, usb_wr_n and irq_n
  high, spi_miso, usb_d and sram_dq released and usb_rst_n still high. 30 us
  after LOCK returns every domain is out of reset, the accumulator has been
  cleared again, the SRAM controller runs and no control output is unknown.
  A 2 us pin reset at the end must take usb_wr_n high, release usb_d and take
  usb_rst_n low within 5 ns, and release usb_rst_n with the pin. It ends
  ``19 passed, 0 failed``. A copy of ``acq_top`` whose domains ignore LOCK
  fails four of its checks, one whose usb_rst_n follows LOCK fails one, one
  whose USB I/O registers are reset by the loss of lock fails one, and one
  whose USB I/O registers have no reset fails one. It does not
  look at the ports during the power-up reset, nor at the ports during a
  job, because no SPI frame is sent.
* In the top-level testbench the reset is applied at the pin once, at the
  start of every test, with the PLL model locking before its release. The
  registers test reads the reset value of every register after it, with
  RESET_CAUSE at 0x3 (PIN and LOCK_LOSS). The reset_core, reset_sram,
  reset_adc and reset_usb tests (CI smoke set, and their full versions in
  the full set on the RTL of commit 4a28718) hold a software reset in
  mid-pass and check that the register port answers, that no SRAM read
  happens in an sram reset, that no word is written in a usb reset while
  usb_rst_n stays high, and the first access after the release.
  The bench flags usb_wr_n low while usb_rst_n is low in every test.

* The top-level tests lock_drop and pin_reset (smoke set) drop LOCK or
  pull the pin in mid-job, with an SPI frame in flight and the USB stream
  draining. They check the port table above in reset and after the release,
  every step of the release sequence at its edge, a register frame starting
  in the first cycle after the register reset ends, every register at its
  reset value and RESET_CAUSE, and a job started then, bit-exact against the
  model. reset_cause checks the W1C clears and that each bit survives the
  reset it records. adc_absent powers up without the ADC clock, sees
  ADC_CLOCK_LOST at core edge 51 and a capture armed then wait with its slot
  not valid, and the capture run bit-exact once the clock starts, without a
  reset. usb_clk_stop (full set) stops usb_clk for 25 ms in mid-stream.

* The outcome table of the loss of lock is run in the smoke set. The PLL
  model can run its outputs on while unlocked, run clk_core 1.5 times fast
  with phase jumps and runt pulses on the SRAM clocks, or stop them all
  (``+unlock_mode`` 0, 1 and 2), and returns each output to its edge grid at
  relock. lock_drop_fast and lock_drop_stopped repeat lock_drop in modes 1
  and 2, with the control outputs sampled every 10 ns as well as on the
  clock edges. lock_capture drops LOCK while a capture fills slot 0 and a job
  runs on slot 1, and lock_trace_single and lock_trace_continuous while a
  shot streams. spi_release holds CS_n low across nine releases of the pin
  reset and of a loss of lock, three of them with CS_n falling while clk_core
  is stopped. usb_reset_stopped sets and clears RST_USB while usb_clk is
  stopped, and usb_stop_trace stops usb_clk under a continuous shot. The
  test plan gives their checks (Board event tests).

Not exercised by any test: a whole 200 ms capture after a loss of lock with
a job run on it (the tests use captures of a few milliseconds), and a candidate or job-end record
on the USB pins when LOCK drops with the PLL outputs stopped. The
RESET_CAUSE flops were also watched in one four-state run outside the
repository: they become 1 on the first clk_core edge, when the reset
synchronizers become 0, because the simulator misses the sources' time-zero
edges, and they are never unknown after it, through the loss of lock and the
pin reset.
