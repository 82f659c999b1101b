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
usb_rst_n          1      out      LVCMOS33    bridge reset (follows the pin reset only)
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
complete (at the turnaround byte). Each word of a read frame is fetched one
word ahead, so a frame also reads the address after its last word. The only
read with a side effect is the latch of SAMPLE_COUNT_LO, which a read frame
ending at 0x017 therefore also makes.

Register map
------------

=======  ================  ======  ==========  ====================================================
Address  Name              Access  Reset       Fields
=======  ================  ======  ==========  ====================================================
0x000    ID                RO      0x41435131  "ACQ1"
0x001    VERSION           RO      0x00010400
0x002    CONTROL           RW      0           0 START (write 1, reads 0), 1 STOP (write 1, reads 0),
                                               8 RST_CORE, 9 RST_SRAM, 10 RST_ADC, 11 RST_USB
                                               (domain held in reset while the bit is 1)
0x003    STATUS            RO      0           0 BUSY, 1 DONE, 2 ABORTED, 7:4 ERROR, 8 SLOT0_VALID,
                                               9 SLOT1_VALID, 10 ADC_CLOCK_LOST, 11 CAPTURE_ACTIVE,
                                               12 CFG_WRITE_IGNORED, 13 ACC_CLEARING,
                                               14 CAPTURE_REFUSED, 15 START_IGNORED
0x004    IRQ_STATUS        W1C     0           0 job done, 1 ADC clock lost, 2 capture done, 3 error,
                                               4 trace triggered, 5 trace shot done
0x005    IRQ_ENABLE        RW      0           same bits; irq_n is low while any enabled bit is set
0x006    RESET_CAUSE       W1C     see below   0 PIN (reset pin was low), 1 LOCK_LOSS (PLL was not
                                               locked); each bit is set while its source holds the
                                               device in reset and cleared by writing 1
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
0x019    SAMPLE_COUNT_HI   RO      0           15:0 count 47:32, 31 valid (a count has crossed
                                               from the adc side since the last adc reset,
                                               0 while ADC_CLOCK_LOST is set)
0x020    PASS_COUNT        RO      0           passes completed in this job
0x021    STALL_LANE0       RO      0           lane 0 cycles held by the accumulator, from
                                               the last accepted START
0x022    STALL_LANE1       RO      0           the same for lane 1
0x023    TRACK_DROPS       RO      0           lane outputs outside the window, from the
                                               last accepted START
0x024    USB_DROPPED       RO      0           trace records handed to the bridge and lost to a usb
                                               reset with no word taken (pin reset only)
0x025    USB_RESENT        RO      0           records in progress on the pins when the drive
                                               logic saw a usb reset take the stream down, and
                                               finished (candidate, job-end and trace; pin
                                               reset only)
0x030    TRACE_CTRL        RW      0           0 ARM, 1 DISARM, 2 FORCE (write 1, read 0),
                                               3 CONTINUOUS, 6:4 SOURCE, 9:8 TRIGGER, 15:12 EVENT
0x031    TRACE_SELECT      RW      0           0 LANE, 1 BOTH_LANES (source 3), 12:8 SEGMENT,
                                               13 ANY_SEGMENT, 19:16 BLOCK, 20 ANY_BLOCK
0x032    TRACE_RANGE       RW      0           10:0 FIRST_ROW, 26:16 LAST_ROW (source 3)
0x033    TRACE_PRE         RW      0           10:0 pre-trigger entries, 0 to 2047
0x034    TRACE_THRESHOLD   RW      0           magnitude trigger threshold, unsigned
0x035    TRACE_MASK_LO     RW      0           entry mask 31:0 (masked-equal trigger)
0x036    TRACE_MASK_HI     RW      0           entry mask 63:32
0x037    TRACE_VALUE_LO    RW      0           entry value 31:0
0x038    TRACE_VALUE_HI    RW      0           entry value 63:32
0x039    TRACE_STATUS      RO      0           0 ARMED, 1 TRIGGERED, 2 DONE, 3 LOST (TRACE_LOST
                                               not 0), 27:16 WAITING (entries in the buffer)
0x03A    TRACE_LOST        RO      0           entries lost since ARM, saturating
0x03B    TRACE_SENT        RO      0           trace records handed to the bridge since ARM,
                                               saturating
0x100+   RATE_TABLE        RW      0           entry r at 0x100 + 16 r, see below
=======  ================  ======  ==========  ====================================================

Bits outside the listed fields read 0 and ignore writes.

CAPTURE_REFUSED gives the outcome of the last ARM. A refused ARM sets it and
an accepted one clears it. ABORTED is set only by STOP, so a job ended by an
sram reset reads DONE with ERROR 2 and ABORTED 0 (status byte 0x22).

RESET_CAUSE tells firmware which of the two sources that reset every domain
has done so since it last cleared the register. Its two flops are set
asynchronously by their sources and are reset by nothing else, so they keep
their value through the reset that they record. At power-up the PLL is not
locked, so the register reads LOCK_LOSS. PIN reads 1 when the board holds the
reset pin low until after the supply is up, and is undefined otherwise,
because the flop has no power-up value. Firmware clears both
bits once it has set up the subsystem. Finding every register at its reset
value with LOCK_LOSS set then means that the PLL lost lock, and with PIN
alone that the pin reset the device. A write of 1 to a bit whose source is
still active has no effect, but no write can arrive then, because the
register port is held in reset. The silicon has no power-on-reset cell in
this subsystem, so power-up and a loss of lock are told apart only by
whether firmware has cleared the register since it started.

ERROR codes: 0 none, 1 slot not valid, 2 sram reset during the job, 3 bad
job (RATE_COUNT = 0 or above 16, an entry with NWIN = 0, an entry whose
column walk exceeds the guard columns, that is ``19 x KCOL + 361 x KJERK`` or
``-19 x KCOL + 361 x KJERK`` outside -425,984 to 425,983, or an empty
PRN_MASK).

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
12      JCHIRP              31:0
13      KJERK               31:0
14..15  reserved            reads 0
======  ==================  ==============

The rate table is a RAM macro whose power-up contents are arbitrary, so after
the pin reset the register file writes it to zero, one word per core cycle,
in the 256 core cycles after the register reset ends. A frame can start in
the first cycle after that reset, and a read takes its data when the address
is complete, 15 SCK periods (120 core cycles at core / 8) after the first
SCK edge, so a read can meet the sweep. A read of a word that the sweep has
not yet reached returns 0, the word's reset value, so every read is exact
from the first frame on. A write cannot meet the sweep. It takes effect at
the frame's 48th SCK rising edge, at least 47 SCK periods (376 core cycles)
after the first, which is at least 120 core cycles after the sweep has ended.
The control testbench asserts that no rate-table write ever comes during the
sweep.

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
STOP once the job's last pass has been   nothing, the job ends DONE without ABORTED (its
scanned, while its candidate or job-end  job-end record already holds its status)
records wait for room in the bridge
(BUSY still 1)
STOP while idle                          nothing
RST_SRAM set while BUSY is 1             the job ends with ERROR 2 (a job that already
                                         ends with ERROR 2 is left alone), and BUSY falls
                                         within 1,200 core cycles even while the bridge is
                                         full. Records waiting are dropped, and the
                                         job-end record follows when the bridge has room
                                         (see USB bridge records)
START while RST_SRAM is 1                the job ends at once with ERROR 2, and BUSY does
                                         not wait for room in the bridge. The sequence
                                         numbers go on, because only an sram reset that
                                         aborts a job restarts them
=======================================  ===============================================

Every job end, normal, aborted or failed, clears BUSY, sets DONE and raises
the job-done IRQ. A job aborted by a core reset is the exception. It sends no
job-end record, leaves DONE at 0 and raises no IRQ.

Trace control
-------------

The trace unit is described in the acquisition subsystem specification,
section Trace, together with the entry layouts. It reads the mode fields of
TRACE_CTRL and the registers TRACE_SELECT to TRACE_VALUE_HI at ARM. A write
to them at any other time is stored and read back, and it is used from the
next ARM. ARM, DISARM and FORCE act in the control-phase cycle of their write,
in the order DISARM, ARM, FORCE, and an ARM uses the mode fields written in
its own write.

ARM clears TRACE_LOST, TRACE_SENT, TRIGGERED and DONE and sets ARMED.
TRIGGERED and IRQ bit 4 are set when the trigger entry is stored. ARMED is
cleared by DISARM and when a single shot is complete. DONE and IRQ bit 5 are
set when the last record of a closed shot has been handed to the bridge. A
shot is closed when it is a complete single shot, or when DISARM came after
its trigger. A record of an old shot finished after a new ARM sets neither
DONE nor IRQ bit 5. WAITING counts the stored entries not yet framed, and before the
trigger only the history that the shot will keep, ``min(PRE, n)`` for n
entries since ARM. TRACE_LOST counts the entries dropped from the trigger
entry on to a full buffer or a full input queue, the events dropped while
still pending in a source-4 shot, and the entries that an ARM discards.
TRACE_SENT counts records whose last word the framer has handed to the
bridge, including those discarded or lost later to a usb reset.

==============================================  ===================================================
Case                                            Outcome
==============================================  ===================================================
ARM with no shot armed or draining              a new shot with the current TRACE_* values
ARM while armed, before the trigger             the shot restarts, and the history is discarded
                                                without being counted
ARM after the trigger (the shot takes entries   the shot restarts. The record being framed is
or drains)                                      completed and counts in the new TRACE_SENT, and
                                                the entries not yet framed are discarded and
                                                counted in the new TRACE_LOST
DISARM before the trigger                       ARMED cleared, history discarded without being
                                                counted, TRIGGERED and DONE stay 0
DISARM after the trigger                        no further entries are taken and the stored ones
                                                drain. DONE and IRQ 5 follow when the last is
                                                handed over, at once when none waits
DISARM while not armed                          nothing
FORCE while armed, before the trigger           the first entry taken into the input queue after
                                                it is the trigger entry
FORCE while not armed or after the trigger      nothing
ARM with DISARM or FORCE in one write           applied as DISARM, ARM, FORCE, so ARM with FORCE
                                                triggers on the new shot's first entry
ARM, DISARM or FORCE while RST_CORE is 1        ignored, the other fields of the write are stored
TRACE_* write while armed                       stored and read back, the shot keeps the values
                                                of its ARM
trigger on entry k after ARM, k <= PRE          the history is all k - 1 entries since ARM, the
                                                trigger entry has index k - 1, and a single shot
                                                has 2047 - PRE + k records
PRE = 0                                         the trigger entry is record 0, and a single shot
                                                has 2048 records
PRE = 2047, single shot                         the trigger entry completes the shot, and its
                                                record carries the shot-end flag
PRE = 2047, continuous                          with k entries since ARM the buffer holds
                                                min(k, 2048) at the trigger. When it is full,
                                                entries are dropped until the framer has read the
                                                first one
more than 2048 entries before the trigger       the oldest are overwritten and the history is the
                                                last PRE. The wrap of the buffer address does not
                                                show in the records
single shot whose source stops before the       TRIGGERED and ARMED stay set, and the shot goes on
post-trigger entries are in (job or capture     with the next job's or capture's entries. DONE
end)                                            comes once it is complete, or after DISARM
event trigger on job end (code 3) with          the trigger entry is the first entry of the next
sources 1 to 3                                  job
masked or magnitude trigger in a job's last     the shot takes the rest of that pass and then the
pass                                            next job's entries, as above
continuous shot, buffer full                    the entry is dropped and counted. The next stored
                                                entry's record has LOST set and an index gap equal
                                                to the number dropped, up to 255
two entries in one cycle (source 3, both        lane 0's first. An entry that finds the 16-entry
lanes)                                          input queue full is dropped and counted
usb reset while trace records stream            a trace record cut on the pins is finished
                                                before the stream comes back. The trace records
                                                handed to the bridge after it are lost and added
                                                to USB_DROPPED once the stream is back. Candidate
                                                records not yet acknowledged go next, then the
                                                drain resumes with the next waiting entry. A
                                                single shot loses nothing else, and a continuous
                                                shot drops entries if the buffer fills meanwhile
core reset                                      the unit is disarmed and empty, and TRACE_STATUS,
                                                TRACE_LOST and TRACE_SENT read 0. A trace record
                                                in the bridge is lost without a count. The TRACE_*
                                                registers and IRQ_STATUS keep their values
loss of PLL lock or pin reset                   the shot is lost and the registers read their
                                                reset values. A loss of lock lets the record on
                                                the USB pins finish. A pin reset can cut it, and
                                                the host starts its scan anew after the bridge
                                                chip's reset
sram reset during a job                         sources 1 to 3 stop, events 4 and then 3 follow,
                                                and the shot keeps its entries
sram or adc reset during a capture              source 0 stops and event 8 comes with valid 0
==============================================  ===================================================

USB bridge records
------------------

The bridge is a 245-style synchronous FIFO. The subsystem drives a word on
``usb_d`` with ``usb_wr_n`` low, and the chip takes it at a rising edge of
usb_clk when its ``usb_txe_n`` is low for that edge. A record is a sequence of
16-bit words, the last of which makes the 16-bit sum of the record zero.

usb_txe_n is captured on the falling edge of usb_clk, half a period before
the edge at which the chip uses it, so at each edge the subsystem knows
whether the word on the pins is taken there. This needs the chip to change
usb_txe_n only after a rising edge, also when it stops usb_clk, as a
synchronous FIFO does. It then drives the next word,
or the refused word again. The chip takes at most one word per edge, always
in order, and backpressure never loses, repeats or reorders a word. With the
chip always ready the bridge moves 66.67 M words/s (133.3 MB/s), more than
the subsystem produces.

The subsystem starts a record on the pins only once all its words are on the
usb side, and it finishes every record of which the chip may have taken a
word, whatever reset comes, except the pin reset. A usb reset, a core reset
and a loss of PLL lock stop new records at once, but the record in progress
is driven to its last word, each word again until the chip takes it, and
only then does the stream restart. The USB I/O registers follow the pin reset
alone, so they keep driving through a loss of lock. The drive logic sees the
stream go down through a two-flop synchronizer, at the second or third
usb_clk edge after it, and until then it can still start a record or hold a
refused first word. A record whose first word the chip has not taken by then
is withdrawn, because the chip has none of it, and usb_d is released at the
next edge once no record is in progress. The host therefore never receives a fragment. A record in
progress holds the stream down until the chip has taken its last word, so
with a chip that takes no more words only the pin reset ends it. After a usb reset the
candidate and job-end records not yet finished are sent again, in order and
with their sequence numbers, and the trace records handed to the bridge and
not finished are lost (USB_DROPPED). After a core reset or a loss of lock the
subsystem restarts empty behind the finished record.

The pin reset also holds the bridge chip in reset (``usb_rst_n`` follows the
pin reset alone), so the words on the pins and in the chip can be cut there.
The host discards the words it has received before a bridge chip reset and
starts its scan anew after it. A usb reset and a loss of lock do not reach
the bridge chip, so the words it has accepted reach the host.

The bridge chip may stop usb_clk, for example while its host is suspended.
Nothing is dropped, counted or sent again for that. The words on the usb
side and in the word FIFO wait, and so do usb_d and usb_wr_n, which change
only on usb_clk edges. The core side goes on filling the candidate buffer
until it is full (64 records), and then the peak search waits for room, and
the passes behind it wait for the peak search, so the job takes longer but
its records and accumulator contents do not change. BUSY stays set. A trace
shot keeps its entries in the trace buffer, and a continuous shot drops
entries once the buffer is full and counts them in TRACE_LOST, as it does
when the bridge chip is full. When usb_clk starts again, the stream goes on
with the word that was waiting, and the host receives the same records as
without the stop, in the same order. USB_RESENT and USB_DROPPED do not
change. A usb reset written while usb_clk is stopped is asserted at once and
released on the clock's second edge after the bit is cleared and the clock
runs.

The host finds records by scanning for a header word (0xA5C1, 0xA5C2 or
0xA5C3), taking the length of that type (12, 6 or 8 words) and accepting the
record only when its 16-bit sum is zero. Otherwise it resumes the scan at the
word after the failed header. A data word can equal a header word, so the
checksum, not the header alone, decides. Under backpressure and every reset
but the pin reset the host sees only whole records, so it never has to resume
after a failed header there.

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
sram reset, and a record finished through a usb reset keeps its number.
Candidate and job-end records carry nothing that depends on timing, so a
job's records are the same for every stall pattern and clock ratio.

After an sram reset aborts a job, the host receives every record that the
bridge had taken, then the job-end record with ERROR 2 and sequence number
0. A record that the peak search was writing when the reset came is finished
first, because the abort waits for its last word. Candidate records that the
peak search had not begun are lost, so that PRN's list ends early or is
missing, and so is a job-end record still waiting, the job's own when the
reset comes after its last pass has been scanned or its START check has
failed. The new job-end record waits in the peak search until the bridge has
room, and BUSY does not wait for it. The wait for the last word is short
because the bridge never refuses a word inside a record. It holds at most 64
records in 1,024 words, and 64 records of at most 12 words take 768 words,
so it always runs out of records first.

Trace record, 8 words, one per entry:

====  =======================================================
Word  Content
====  =======================================================
0     0xA5C3
1     index of the entry in the shot, modulo 2^16 (0 for the
      shot's first record)
2     15:12 source, 11 shot parity, 10 shot end, 9 LOST,
      8 trigger entry, other bits 0
3     entry 63:48
4     entry 47:32
5     entry 31:16
6     entry 15:0
7     checksum
====  =======================================================

Trace records are framed only after the trigger and only while no candidate
or job-end record waits. They have no sequence number, do not advance the
candidate records' numbers, and reach the host at most once. A gap in the
index with LOST set gives the entries dropped in the subsystem, and a gap
without LOST gives trace records lost to a usb reset, unless a record with
LOST set was among those lost. The host splits the two with the change of
USB_DROPPED. The shot parity is 0 in the first shot after a core reset and
toggles at every accepted ARM. For example, a source-4 shot triggered on a
job start (JOB_ID 0x12, PRN_MASK 0x00000005) begins with the record 0xA5C3,
0x0000, 0x4100, 0x1120, 0x0000, 0x0000, 0x0005, 0x0818.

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
sram reset and a record being written   the datapath reset waits for the record's last
                                        word, so the record arrives whole
rate-table read during the sweep after  returns 0, the reset value, also for a word the
the pin reset                           sweep has not reached
rate-table write and the sweep          cannot meet, the earliest write comes after the
                                        sweep has ended
candidate or job-end record and trace   the candidate or job-end record goes first at every
record on the bridge                    record boundary; a trace record already begun is
                                        finished first (seven words at most); records never
                                        interleave
record cut by a usb or core reset or    the cut record is finished before the stream
a loss of lock, and the records behind  restarts, and the records behind it follow
it
trace and long USB backpressure         trace records wait in the trace buffer and the
                                        sources never stall; a continuous shot drops entries
                                        once the buffer is full
two lanes' entries in one cycle         lane 0's entry is stored first; apart from that the
(source 3, both lanes)                  lanes interleave in the order the entries are made,
                                        which depends on timing
events in one cycle                     stored in ascending code order; capture events
                                        against job events depend on timing
======================================  =====================================================

Timing-dependent trace fields
-----------------------------

Entry contents and each lane's order of entries are exact, so a testbench
compares them with the model entry by entry. The fields below depend on
timing, and the testbench compares them as given.

=================================  ==========================================================
Field                              How a testbench compares it
=================================  ==========================================================
source 3 with both lanes: the      per lane. Each lane's entries must be the model's items for
interleaving, hence the index of   that lane in order, with items missing only where records
each entry and which entries fall  with LOST set show drops, and the shot's length follows the
inside the shot                    shot rules
events 5 to 8 against events 1 to  each group alone, each in the model's order
4
argument of event 5                within n - 7 to n - 1, n being the samples taken since the adc
                                   reset when the clock stopped; any value when n < 8
trigger entry with source 3 and    any entry of either lane that meets the condition, and the
both lanes                         shot is a run of consecutive entries around it
trigger entry of FORCE, and of an  taken after the FORCE or event, and the shot is a run of
event trigger whose source does    consecutive entries around it. When the source follows from
not follow from the event          the event (job start and sources 1 to 3, capture start and
                                   source 0) the trigger entry is exact
index gaps, LOST flags,            at a record with LOST set the index gap equals the number
TRACE_LOST, WAITING                of entries missing there, or 255 when more are missing.
                                   Once the shot has drained, TRACE_LOST is at least the sum
                                   of the gaps, and equals it when no gap reached 255, no ARM
                                   discarded entries and a stored entry followed the last
                                   drop. WAITING is checked only against its bounds
USB_DROPPED, index gaps without    per shot, once the bridge is idle: the increase of
LOST                               USB_DROPPED since ARM plus the records of the shot's parity
                                   received with a good checksum equals TRACE_SENT, when no
                                   record of the previous shot was in flight at the ARM
failed capture's source-0 entries  a prefix of the model's words of that capture
pass field of events 3 and 4       exact, except after an sram reset, when the passes
after an sram reset                completed before it depend on timing
=================================  ==========================================================
