Acquisition subsystem interface
===============================

The navigation processor controls the subsystem through the SPI register
port. It fills the rate table and job registers, sets ``START``, and reads
results from the USB bridge, where candidate records arrive after each PRN and
a job-end record after the job. Every figure that verification needs is
here or in the acquisition subsystem specification.

Top-level ports
---------------

=================  =====  =======  ==========  ==========================================
Port               Width  Dir      Standard    Function
=================  =====  =======  ==========  ==========================================
osc_clk            1      in       LVCMOS33    24.576 MHz board oscillator (PLL input)
rst_n_pin          1      in       LVCMOS33    board reset, active low
adc_clk            1      in       LVCMOS18    8.192 MHz ADC clock (PCLK pin)
adc_i              8      in       LVCMOS18    I sample, two's complement
adc_q              8      in       LVCMOS18    Q sample, two's complement
adc_ovr            2      in       LVCMOS18    overrange flags (I, Q)
sram_clk           1      out      LVCMOS25    forwarded SRAM clock (ODDR)
sram_a             19     out      LVCMOS25    word address
sram_dq            36     inout    LVCMOS25    data
sram_ce_n          1      out      LVCMOS25    chip enable
sram_we_n          1      out      LVCMOS25    write enable
sram_adv           1      out      LVCMOS25    ADV/LD (0: load new address)
sram_oe_n          1      out      LVCMOS25    output enable
sram_bw_n          4      out      LVCMOS25    byte write enables
sram_cen_n         1      out      LVCMOS25    clock enable (held low)
sram_zz            1      out      LVCMOS25    sleep (held low)
usb_clk            1      in       LVCMOS33    66.67 MHz bridge clock (PCLK pin)
usb_d              16     inout    LVCMOS33    data
usb_be             2      inout    LVCMOS33    byte enables (driven 11 on writes)
usb_txe_n          1      in       LVCMOS33    bridge can accept data
usb_rxf_n          1      in       LVCMOS33    bridge has data (unused, ignored)
usb_wr_n           1      out      LVCMOS33    write strobe
usb_rd_n           1      out      LVCMOS33    read strobe (held high)
usb_oe_n           1      out      LVCMOS33    bus turnaround (held high)
usb_rst_n          1      out      LVCMOS33    bridge reset (follows the usb reset)
usb_wakeup_n       1      out      LVCMOS33    held high
spi_sck            1      in       LVCMOS33    SPI clock, at most 6.144 MHz
spi_cs_n           1      in       LVCMOS33    chip select
spi_mosi           1      in       LVCMOS33    data in
spi_miso           1      out      LVCMOS33    data out, tristate while cs_n is high
irq_n              1      out      LVCMOS33    interrupt, active low
=================  =====  =======  ==========  ==========================================

The pin and bank plan is in the pin plan document, generated with the constraint
file from the package database.

SPI register port
-----------------

SPI mode 0 (CPOL = 0, CPHA = 0), most significant bit first, SCK at most
core / 8 (6.144 MHz). Registers are 32 bits at 12-bit word addresses.

==========  ============================================================
Byte        Content
==========  ============================================================
0           bit 7: 1 read, 0 write; bits 3:0: address 11:8
1           address 7:0
2           read: turnaround byte, MISO undefined
2..5        write: data 31:24, 23:16, 15:8, 7:0
3..6        read: data 31:24 .. 7:0
==========  ============================================================

MISO changes right after the slave has seen the SCK rising edge on which the
master sampled the previous bit, so each bit is stable for almost a whole SCK
period before the master samples it. Further groups of four bytes in the same frame go to the next addresses. A
write takes effect when its last byte is complete. A frame cut short leaves
the partial word unwritten. Read data is sampled when the address is
complete (at the turnaround byte).

Register map
------------

=======  ================  ======  ==========  ====================================================
Address  Name              Access  Reset       Fields
=======  ================  ======  ==========  ====================================================
0x000    ID                RO      0x41435131  "ACQ1"
0x001    VERSION           RO      0x00010000
0x002    CONTROL           RW      0           0 START (write 1, reads 0), 1 STOP (write 1, reads 0),
                                               8 RST_CORE, 9 RST_SRAM, 10 RST_ADC, 11 RST_USB
                                               (domain held in reset while the bit is 1)
0x003    STATUS            RO      0           0 BUSY, 1 DONE, 2 ABORTED, 7:4 ERROR, 8 SLOT0_VALID,
                                               9 SLOT1_VALID, 10 ADC_CLOCK_LOST, 11 CAPTURE_ACTIVE,
                                               12 CFG_WRITE_IGNORED, 13 ACC_CLEARING,
                                               14 CAPTURE_REFUSED, 15 START_IGNORED
0x004    IRQ_STATUS        W1C     0           0 job done, 1 ADC clock lost, 2 capture done, 3 error
0x005    IRQ_ENABLE        RW      0           same bits; irq_n is low while any enabled bit is set
0x008    JOB_CONFIG        RW      0x00010000  0 SLOT, 15:8 JOB_ID, 20:16 RATE_COUNT
0x009    PRN_MASK          RW      0           bit p-1 searches PRN p
0x00A    SCALE             RW      0x02AA0124  10:0 FSCALE, 26:16 ISCALE
0x00B    SCALE2            RW      0x0A080555  10:0 RSCALE, 19:16 MSHIFT, 28:24 PSHIFT
0x00C    SIG_LANE          RW      0           lane 1 slip coefficient offset (signed Q16)
0x00D    ALPHA_LANE        RW      0           lane 1 delay coefficient offset (signed Q16)
0x010    CAPTURE_CTRL      RW      0           0 ARM (write 1), 1 SLOT
0x011    IF_FREQ           RW      0           IF NCO step, 2^-32 cycle per ADC sample
0x012    CAP_SHIFT         RW      4           3:0 decimator output shift
0x013    LOSS_CYCLES       RW      48          7:0 clock-loss threshold in core cycles
0x014    SLOT0_STAMP_LO    RO      0           ADC sample count at slot 0's first sample
0x015    SLOT0_STAMP_HI    RO      0           15:0 count 47:32, 31 valid
0x016    SLOT1_STAMP_LO    RO      0
0x017    SLOT1_STAMP_HI    RO      0
0x018    SAMPLE_COUNT_LO   RO      0           current ADC sample count, latched when read
0x019    SAMPLE_COUNT_HI   RO      0           15:0 count 47:32, 31 valid
0x020    PASS_COUNT        RO      0           passes completed in this job
0x021    STALL_LANE0       RO      0           lane 0 cycles held by the accumulator
0x022    STALL_LANE1       RO      0
0x023    TRACK_DROPS       RO      0           lane outputs outside the window
0x024    USB_DROPPED       RO      0           trace records lost to a usb reset
0x025    USB_RESENT        RO      0           candidate records sent again after a usb reset
0x100+   RATE_TABLE        RW      0           entry r at 0x100 + 16 r, see below
=======  ================  ======  ==========  ====================================================

ERROR codes: 0 none, 1 slot not valid, 2 sram reset during the job, 3 bad
job (RATE_COUNT = 0 or above 16, an entry with NWIN = 0, an entry whose
column walk exceeds the guard columns, or an empty PRN_MASK).

Rate table entry r (word offset within the entry):

======  ==================  ==============
Offset  Field               Bits
======  ==================  ==============
0       NWIN                11:0
1       F0 low              31:0
2       F0 high             15:0 (47:32)
3       FSTEP low           31:0
4       FSTEP high          15:0
5       CHIRP               31:0
6       SIG0                31:0
7       SIGSTEP             31:0
8       ALPHA0              31:0
9       ASTEP               31:0
10      BETA                31:0
11      KCOL                31:0
12..15  reserved            reads 0
======  ==================  ==============

Writes to JOB_CONFIG, PRN_MASK, SCALE, SCALE2, SIG_LANE, ALPHA_LANE and the
rate table while BUSY is set are ignored and set CFG_WRITE_IGNORED, which
START clears. The running job therefore always uses the values it started
with.

=======================================  ===============================================
Command                                  Outcome
=======================================  ===============================================
START while BUSY or while RST_CORE is 1  ignored, START_IGNORED set (cleared by the next
                                         accepted START)
START and STOP in one write while idle   the job runs in full (STOP applies only to a
                                         job already running)
STOP while running                       the passes already issued finish, the records
                                         of the current PRN's finished passes are sent,
                                         and the job ends with ABORTED, within two passes
                                         and the flush (about 17 ms), because each lane
                                         has already taken the next pass
STOP while the job-end record is sent    nothing, the job ends DONE without ABORTED (its
(BUSY still 1)                           job-end record already holds its status)
STOP while idle                          nothing
=======================================  ===============================================

Every job end, normal, aborted or failed, clears BUSY, sets DONE and raises
the job-done IRQ.

USB bridge records
------------------

The bridge is a 245-style synchronous FIFO. On every rising edge of usb_clk
with ``usb_txe_n`` low and a word ready, the subsystem drives ``usb_d`` and
``usb_wr_n`` low. A record is a sequence of 16-bit words, the last of which
makes the 16-bit sum of the record zero.

Because usb_txe_n passes an input register and the data an output register,
the subsystem sees the bridge fill two clocks late. A word driven at edge e
counts as accepted only if usb_txe_n, captured at edge e + 1, was low, and up
to two words driven after the bridge filled are driven again. Every record,
candidate and job-end alike, stays in the subsystem's buffer until all its
words are accepted. A record cut by a usb reset is sent again whole under the
same sequence number, and the host drops a record that fails its checksum.

Candidate record, 12 words:

====  =======================================================
Word  Content
====  =======================================================
0     0xA5C1
1     record sequence number
2     15:8 JOB_ID, 5:0 PRN
3     15:12 rank, 11:8 rate entry, 7:0 flags (0: snapshot invalid)
4     window index
5     10:0 delay cell (row)
6     15:11 column, 8:0 frac (signed, 1/256 cell)
7     9:8 next 17:16, 1:0 best 17:16
8     best 15:0
9     next 15:0
10    ratio (Q8.8)
11    checksum
====  =======================================================

Job-end record, 6 words: 0xA5C2, sequence number, ``{JOB_ID, STATUS[7:0]}``,
passes 31:16, passes 15:0, checksum. The status byte is taken at the job's end,
so BUSY is 0 and DONE is 1 in it.

Sequence numbers count records from the last core reset or job abort by an
sram reset, so a record sent again after a usb reset has its old number. Records carry nothing that depends on
timing, so a job's records are the same for every stall pattern and clock
ratio.

Ordering where requests meet
----------------------------

======================================  =====================================================
Case                                    Outcome
======================================  =====================================================
two lanes on one cell                   both updates land, in either order; the sum is the same
two lanes on one bank, same cycle       lane 0 first, lane 1 one cycle later
scan and an update on one bank          the scan goes first
next pass's update before its row is    held at that lane's input until the row is cleared
cleared
capture and search on one slot          a capture start into the slot being searched is
                                        refused (CAPTURE_REFUSED); a job on a slot that is
                                        not valid ends with ERROR 1
capture and lanes on the SRAM           capture first
register write during a running job     ignored, CFG_WRITE_IGNORED set
long USB backpressure                   the lanes stall once the record buffer is full;
                                        no record is lost; results are unchanged
======================================  =====================================================
