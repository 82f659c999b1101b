Acquisition subsystem specification
===================================

The acquisition subsystem searches a stored 200 ms snapshot for GPS L1 C/A
signals whose Doppler changes during the snapshot. A search job names a
snapshot slot, a list of PRNs, and a table of Doppler-rate hypotheses, each
with its own set of Doppler windows. For every PRN, rate and window the two
hypothesis lanes make one pass over the snapshot. Each lane dechirps and
correlates the snapshot block by block, evaluates ten 25 Hz fine cells per
delay for every 10 ms segment, and sends the powers to the banked
accumulator, which sums them along the hypothesis' delay-frequency track. At
the end of the pass the peak search reads and clears the accumulator and keeps
the best cells as candidates.

This document defines every result at bit level. The C++ reference model in
``model/`` implements exactly these definitions, and the RTL must match it bit
for bit. Ports, registers and record formats are in the interface
specification.

Conventions
-----------

All arithmetic is two's complement. ``x >>> n`` is an arithmetic shift right
(floor division by 2^n). ``satN(x)`` clamps ``x`` to the signed N-bit range
[-2^(N-1), 2^(N-1)-1], and ``usatN(x)`` clamps to [0, 2^N-1]. Rounding is
always "add half, then floor": ``rnd(x, n) = (x + 2^(n-1)) >>> n`` for n > 0
and ``rnd(x, 0) = x``. Complex values are written (re, im).

Time base and grid
------------------

The numbers of the acquisition scheme follow the Navigator receiver paper
("Navigator GPS Receiver for Fast Acquisition and Weak Signal Space
Applications", Winternitz, Moreau, Boegner and Sirotzky): FFT circular
correlation over 2048-sample blocks at 2.048 Msps, 8-bit samples and 10-bit
transform data (section Simulation Studies), 10 ms coherent segments combined
noncoherently with 25 Hz Doppler cells (sections Performance of Non-coherent
Integration and Weak Signal Mode), the remapping of the correlation grid for
code Doppler (section Doppler Shift on the Code), and the +-50 kHz Doppler
uncertainty of LEO dynamics (section Status).

===============================  ====================================
Quantity                         Value
===============================  ====================================
Snapshot sample rate fs          2.048 Msps complex, 8-bit I and Q
Snapshot length                  409,600 samples (200 ms)
Block                            2048 samples (1 ms, one C/A period)
Segment                          10 blocks, 20,480 samples (10 ms)
Segments per snapshot            20
Delay cell                       one sample (1023/2048 chip)
Coarse cell (one lane)           250 Hz, ten fine cells of 25 Hz
Accumulator window               32 columns x 2048 rows (64K cells)
Reference epoch t_ref            100 ms after the first sample
Segment centre t_m               (m + 0.5) x 10 ms, m = 0..19
===============================  ====================================

We use ``u_m = 19 - 2m`` throughout, so that ``t_ref - t_m = u_m x 5 ms``.
The grid of each segment is in the segment's own time, and the trajectory
generators map it to the reference epoch.

Snapshot format
---------------

The SRAM word is 36 bits and holds two complex samples.

=========  ==========================================
Bits       Content
=========  ==========================================
7:0        I of the even sample (signed)
15:8       Q of the even sample
23:16      I of the odd sample
31:24      Q of the odd sample
32         ADC overrange seen in the even sample
33         ADC overrange seen in the odd sample
35:34      zero
=========  ==========================================

Sample ``x`` (0 to 409,599) of slot ``s`` is at sample address
``A = 524,288 s + x``, in word ``A >> 1``, even half when ``A`` is even. Slot 0
starts at word 0 and slot 1 at word 262,144. A snapshot fills 204,800 words.

Search job
----------

A job searches the PRNs set in ``PRN_MASK`` in ascending order. For each PRN
it runs the rate entries 0 to ``RATE_COUNT - 1`` in order, and for each rate
entry the windows 0 to ``NWIN - 1``. One (PRN, rate, window) is a pass. Both
lanes work on the same pass: lane L covers the coarse cell centred on::

    F_L = F0 + w x FSTEP + L x 2^35

in NCO units (2^-48 cycle per sample, so 2^35 is exactly 250 Hz). The rate
entry fields are integers that firmware computes once per job; the reference
model has the function that computes them (``acq::make_rate_entry``).

==========  =======  ===============================================================
Field       Width    Meaning
==========  =======  ===============================================================
NWIN        12       windows for this rate, 1 to 4095
F0          48       lane 0 centre frequency of window 0, signed, 2^-48 cycle/sample
FSTEP       48       window step, signed, 2^-48 cycle/sample
CHIRP       32       signed, 2^-48 cycle/sample^2, round(a x 2^48 / fs^2)
SIG0        32       slip coefficient of lane 0, window 0, signed Q16 samples
SIGSTEP     32       slip coefficient step per window
ALPHA0      32       delay coefficient of lane 0, window 0, signed Q16 samples
ASTEP       32       delay coefficient step per window
BETA        32       quadratic delay coefficient, signed Q16 samples
KCOL        32       column coefficient, signed Q16 columns
==========  =======  ===============================================================

Two global registers give the lane 1 offsets ``SIG_LANE`` and ``ALPHA_LANE``
(for the 250 Hz lane spacing, -11 and -106).
For window w and lane L::

    sigma_L = SIG0 + w x SIGSTEP + L x SIG_LANE
    alpha_L = ALPHA0 + w x ASTEP + L x ALPHA_LANE

The physical meaning, with f_L the lane centre frequency in Hz, a the rate
in Hz/s and f_L1 = 1575.42 MHz, is::

    sigma_L = round(-(fs/f_L1) x f_L x 0.5 ms x 2^16)
    alpha_L = round(-(fs/f_L1) x f_L x 5 ms x 2^16)
    BETA    = round((fs/f_L1) x a x (5 ms)^2 / 2 x 2^16)
    KCOL    = round(a x 5 ms / 25 Hz x 2^16)

because a code delay cell falls by fs/f_L1 samples per cycle of Doppler
(the code is compressed for an approaching satellite), and the reference
model's tests check these signs against the signal generator.

Rate span and windows
~~~~~~~~~~~~~~~~~~~~~

The rate hypotheses are spaced 250 Hz/s apart, from -1,500 to +1,500 Hz/s
(13 entries of the 16 the table holds). A rate error of 125 Hz/s moves the
track by at most 125 x 0.095 = 11.9 Hz, under half a fine cell, and the
dechirp error inside a segment is pi x 125 x (5 ms)^2 = 0.01 rad.

For rate a the largest column walk is ``w = max_m |dcol_m|`` (see the
back-end generator), at most 6 for ``|a| <= 1,578 Hz/s``. Column c of the window
stands for the reference-epoch frequency ``F_0 + (c - 10.5) x 25 Hz``, where
F_0 is lane 0's centre. A column is covered when every segment landed on it,
and candidates come only from covered columns whose two neighbours are
covered, which are columns ``7 + dmax`` to ``24 + dmin`` (18 - 2w columns).
``make_rate_entry`` therefore sets ``FSTEP = (18 - 2w) x 25 Hz``, puts the
lowest candidate column of window 0 on the start of the span, and sets
NWIN to cover the span. For the full +-50 kHz span and a = 0 this gives
223 windows.

Lane
----

Block reading and stretch
~~~~~~~~~~~~~~~~~~~~~~~~~

For segment m and block j (0 to 9) the lane reads 2048 consecutive samples
from snapshot position::

    x0 = clamp(20,480 m + 2048 j + slip_j, 0, 407,552)

where ``slip_j = rnd(sigma_L x (2j - 9), 16)`` is the code walk from the
segment centre to the block centre, in whole samples. Within the +-50 kHz span
the walk is at most 0.33 samples, so the slip is zero there. It is kept
because a wider span or a longer segment needs it.

Carrier wipe-off and dechirp
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The NCO runs over the nominal segment position q = 2048 j + n (0 to 20,479),
independent of the slip. At each segment start ``phase = 0`` (48 bits) and
``freq = F_L - 10,240 x CHIRP`` (48 bits, CHIRP sign-extended). For each
sample the mixer uses the current phase, then ``phase += freq`` and
``freq += CHIRP``, both modulo 2^48. The frequency therefore equals F_L at
the segment centre.

With ``p = phase[47:38]``, ``c = round(127 cos(2 pi p / 1024))`` and
``s = round(127 sin(2 pi p / 1024))`` (the table is generated, see
``model/src/tables.cpp`` and ``rtl/core/acq_tables.vh``), the sample
(I, Q) becomes::

    re = sat10(rnd(I c + Q s, 7))
    im = sat10(rnd(Q c - I s, 7))

Forward transform
~~~~~~~~~~~~~~~~~

A radix-2 decimation-in-frequency FFT of 2048 points with 10-bit data,
eleven stages s = 0..10, in natural input order. The twiddle table holds
``TW[e] = (round(1024 cos(2 pi e / 2048)), round(-1024 sin(2 pi e / 2048)))``
for e = 0..1023, 12-bit signed. In stage s with ``h = 1024 >> s``, every
index i with bit h clear is paired with i + h::

    a = x[i], b = x[i + h], g = i & (h - 1), W = TW[g << s]
    sum  = a + b,  diff = a - b
    if FSCALE[s]: sum = rnd(sum, 1), diff = rnd(diff, 1)     (per component)
    x[i]     = sat10(sum)
    x[i + h] = cmul10(sat10(diff), W)

with ``cmul10((dr, di), (wr, wi)) = (sat10(rnd(dr wr - di wi, 10)),
sat10(rnd(dr wi + di wr, 10)))``. The output array is in bit-reversed order,
``x[i] = X[bitrev11(i)]``, and the stream order out of the transform is the
array order. The twiddles of stages 9 and 10 are trivial, and ``cmul10`` is
exact for them (W = 1 and W = -j), so the RTL may leave those multipliers out.
The multiplier of stage 8 uses W_8 and may be shift-and-add.

Replica multiply
~~~~~~~~~~~~~~~~

The replica store holds ``S[i]`` in the same stream order (see Replica
generation). The product, in stream order, is::

    P[i] = (sat10(rnd(xr sr - xi si, MSHIFT)), sat10(rnd(xr si + xi sr, MSHIFT)))

Inverse transform
~~~~~~~~~~~~~~~~~

A radix-2 decimation-in-time inverse FFT on the bit-reversed stream, stages
s = 0..10, ``h = 1 << s``. For i with bit h clear, ``g = i & (h - 1)`` and
``V = conj(TW[g << (10 - s)])``::

    a = y[i], b = cmul10(y[i + h], V)
    sum = a + b, diff = a - b
    if ISCALE[s]: sum = rnd(sum, 1), diff = rnd(diff, 1)
    y[i] = sat10(sum), y[i + h] = sat10(diff)

The output is in natural order, and y[d] is the circular correlation at delay
d, where d is the sample of the block at which the code period starts. The
correlation is stored as ``corr = (sat9(rnd(yr, 1)), sat9(rnd(yi, 1)))``.

Segment store
~~~~~~~~~~~~~

The store holds one segment, 20,480 words of 18 bits (corr re in 8:0, im in
17:9). Correlations are written in production order t = 2048 j + d and read
by the fine-Doppler stage in delay-major order t = 10 d + j. The read of
segment m and the write of segment m+1 with the same t use the same address,
so the store is transposed in place. For order index t of segment m (the
write of segment m's correlation t and the read of segment m-1's value t) the
address is::

    A_m(t) = (t x 2048^m) mod 20,479 for t < 20,479,   A_m(20,479) = 20,479

The macro returns the new data when a cell is read in the cycle it is
written, so the read of ``A_m(t)`` is issued in one cycle and the write to the
same address one cycle later. Consecutive addresses always differ (also
across a segment boundary, 20,479 then 0), so the two never collide.

The RTL keeps the stride ``S_m = 2048^m mod 20,479`` and steps
``A += S_m`` modulo 20,479. The segment count m runs on across passes and is
reset by a core reset and at job start. The stride update
``S_(m+1) = (S_m << 11) mod 20,479`` may take several cycles at the segment
boundary. After the last segment of a job the lane runs a flush segment that
reads the store without writing it.

Fine-Doppler stage
~~~~~~~~~~~~~~~~~~

For each delay d the ten correlations c_0..c_9 of the segment are combined in
ten Horner recursions, one per fine cell k = 0..9, with the constant rotation
``r_k = (round(1024 cos theta_k), round(1024 sin theta_k))``,
``theta_k = 2 pi (k - 4.5) / 40``:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
k      0      1      2      3      4      5      6      7      8      9
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
re     779    873    946    996    1021   1021   996    946    873    779
im     -665   -535   -392   -239   -80    80     239    392    535    665
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The recursion is::

    y = 0
    for j in 0..9:
        y = (rnd(yr rr - yi ri, 10) + c_j.re, rnd(yr ri + yi rr, 10) + c_j.im)
    Y_k = y

y is 14-bit signed and cannot overflow (``|y| <= 10 x 256 x 1.0005``). Fine cell k
is the frequency ``F_L + (k - 4.5) x 25 Hz`` in segment time. The rotations
are written as shift-and-add in the RTL. The stage emits one (delay, cell)
per cycle in delay-major order, k ascending.

Lane output
~~~~~~~~~~~

Each output carries ``row = (d + dd_m) mod 2048`` and
``col = 6 + 10 L + k + dcol_m``. An output whose column is outside 0..31 is
dropped and counted in ``TRACK_DROPS``. The window plan never produces one
for a rate table made by ``make_rate_entry``.

Trajectory generators
---------------------

The four generators (a front-end and a back-end one per lane) are the same
unit, a forward-difference polynomial evaluator with 40-bit state. The values
below are exact, so the RTL may compute them by forward differences.

=================  =============================  ==========================
Output             Value (40-bit)                 Rounded result
=================  =============================  ==========================
slip, per block j  sigma_L (2j - 9)               slip_j = rnd(v, 16)
column, segment m  KCOL u_m                       dcol_m = rnd(v, 16)
delay, segment m   alpha_L u_m + BETA u_m^2       dd_m = rnd(v, 16)
=================  =============================  ==========================

The back-end generator of lane 0 also keeps ``dmax`` and ``dmin``, the largest
and smallest dcol_m of the pass, which set the candidate columns. Both lanes
have the same dcol_m, because it depends on the rate only.

Replica generation
------------------

Before the first pass of each PRN, lane 0 runs one replica block in its
stream. The C/A code generator (G1 and G2 LFSRs of IS-GPS-200, PRN 1 to 32)
gives chip b_c, c = 0..1022, and sample n of the block is
``(b_(floor(n x 1023 / 2048)) ? -127 : +127, 0)``. The block passes through
the forward transform with ``RSCALE`` in place of FSCALE, and the replica
store writes ``S[i] = (xr, sat10(-xi))`` into the buffer that is not in use.
Each lane reads every cycle, so each lane has its own copy of the two
buffers and lane 0's writes go to both copies. Every data block carries the
buffer select it was issued with, so a lane that
trails across a PRN change uses its own PRN's spectrum. Lane 1 does not start
a block of the new PRN before the replica is complete.

Banked accumulator
------------------

The power of an update is ``P = Yr^2 + Yi^2`` and the update value is
``U = min(8191, rnd(P, PSHIFT))``. A cell is 18 bits, and
``cell = min(262,143, cell + U)``. At most 20 updates land on a cell in a pass
(at most one per segment, because the two lanes' columns are disjoint within
a segment), so 20 x 8191 = 163,820 never saturates after a clear.

Cell (row r, column c) is in bank ``{r[0], c[4:0]}`` at index ``r[10:1]``. Two
updates of one segment at the same row never share a bank. Each bank is a
1024 x 18 1R1W macro with a three-stage read-modify-write pipeline: read
issue, add (the read data arrives), write. An update to a cell whose previous
update is still in the pipeline gets the forwarded sum. One forwarding path,
from the write stage to the add stage, is enough only because the macro
returns the new data when a cell is read in the cycle it is written. When two
updates want one bank in one cycle, lane 0 goes first and lane 1 waits one
cycle. The scan has priority over both lanes. Each lane's input has a skid
buffer of two entries, so its ready can come from a flop.

The result of a pass is the set of cell sums, which does not depend on the
order of the updates, so it does not depend on stalls or clock ratio.

Clear
~~~~~

All 64 banks are cleared in parallel (1024 cycles) at job start, after a
job stop, and after a core reset. No update is accepted before the clear ends.

Scan and pass-boundary interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan of pass n reads and clears every row, four banks per cycle (8 cycles
per row, columns ascending), and follows the update front of segment 19 row by
row. Lane L visits the rows of its last segment in ascending order from its
start row ``s_L``, the row of its first segment-19 update, and ``w_L`` counts
the rows of its last segment that it has completely written (after the
read-modify-write). The scan starts once both lanes have sent their first
segment-19 update, at the later of the two start rows in the circular sense,
and it may read row r only when ``(r - s_L) mod 2048 < w_L`` for both lanes.
A row counts as cleared once the scan has issued the read of its last cell.

The next pass's first updates arrive while the scan runs. An update of pass
n+1 to row r is held at its lane's own input, before the shared crossbar,
until the scan of pass n has cleared row r. It may issue from the next cycle
on and then gets the zero by forwarding. A held update takes no part in bank
arbitration, because otherwise it can block the scan it waits for. A pass has
at least two segments, so one set of per-lane row counters is enough. The
scan cycles count in the 5 % stall budget.

The model checking of this pipeline (see the protocol models document) found these
rules necessary: each was broken on purpose in the model and the break was
caught.

Peak search
-----------

The peak search takes the scan stream of each pass and looks only at the
candidate columns ``7 + dmax`` to ``24 + dmin``.

===============  ====================================================================
Result           Definition
===============  ====================================================================
best             largest cell value; ties go to the lower row, then the lower column
row, col         position of best
rowmax[r]        largest candidate cell of row r
next             largest rowmax[r] over rows more than 2 rows (circularly) from row
ratio            usat16(floor(best x 256 / next)), 65,535 when next = 0 (Q8.8)
frac             offset of the peak from the cell centre, 1/256 cell, see below
===============  ====================================================================

With ``vm`` and ``vp`` the cells left and right of best in its row,
``num = vp - vm`` and ``den = 2 (2 best - vm - vp)``. If den <= 0 the offset
is 0 (den is negative when a neighbour outside the candidate columns is larger
than best), otherwise ``frac = sign(num) x min(128, floor(|num| x 256 / den))``. One
sequential divider serves ratio and frac.

Candidates
~~~~~~~~~~

Each pass gives one result. For each PRN the four results with the largest
best are kept, ties to the earlier pass, and sent as candidate records, rank 0
first, after the PRN's last pass. The reference-epoch Doppler of a candidate
is ``F_0 + (col - 10.5 + frac / 256) x 25 Hz`` and its delay is row samples.

Job control
-----------

START checks the job before anything runs. A job with RATE_COUNT of 0 or
above 16, an empty PRN_MASK, an entry with NWIN = 0, or an entry whose column
walk exceeds the six guard columns (``|KCOL| x 19 + 32,768 >= 7 x 65,536``)
ends at once with ERROR 3, and a job on a slot that is not valid ends with
ERROR 1. Otherwise the accumulator is cleared, lane 0 runs the replica block
of the first PRN, and the passes follow in the order of the Search job
section. Lane 1 takes no pass of a new PRN before the replica is written.

STOP lets the passes already issued to the lanes finish, issues no more, and
ends the job with ABORTED. A lane takes the next pass's descriptor early so
that passes follow without a gap, so the passes already issued are the one in
progress and the next one, and STOP takes at most two passes and the flush,
about 17 ms. An sram reset during a job cannot wait like that, because the SRAM
reads in flight are lost, so it aborts the job at once: the sequencer holds
the lanes, the accumulator and the peak search in reset for a few cycles
together with the sram domain, the accumulator clears itself after that
reset, and the job ends with ERROR 2. A record that the peak search had only
partly written into the USB bridge's buffer is dropped there (the buffer's
write pointer returns to the last record boundary), so the host never sees a
cut record.

The descriptor of pass n+1, or the end-of-job flush, is issued without
waiting for pass n's scan or result, because segment 19 of pass n leaves the
segment store only while the next segment is written. The peak search holds
the results of two PRNs, and record backpressure may hold back descriptors
only from pass n+2 on. The job-end record is sent in both
cases. A new START is accepted as soon as BUSY is low.

Capture
-------

The ADC delivers I and Q (signed 8-bit) and two overrange flags at
8.192 Msps. The samples cross to the core through an 8-entry FIFO. The IF NCO
(32-bit phase, ``IF_FREQ`` per sample, table index phase[31:22], phase 0 at
the snapshot's first ADC sample) mixes ``(I, Q)`` to baseband with the same
127-amplitude table and the same rounding as the lane mixer, to 10 bits. The
decimate-by-4 filter is a second-order CIC with taps 1 2 3 4 3 2 1: snapshot
sample x is made from ADC samples 4x to 4x + 6, so a snapshot takes
1,638,403 ADC samples, and the result is ``sat8(rnd(sum, CAP_SHIFT))``. A
snapshot sample's overrange flag is the OR of both ADC flags over its seven
taps. IF_FREQ and CAP_SHIFT are taken when the capture is armed.

The snapshot is written from the slot's first word. An ADC sample counter
(48 bits, adc domain, 0 at the first sample after an adc reset) runs while
the ADC clock runs, and its value at the snapshot's first sample is latched
as the slot's time stamp. The stamp's valid bit is set at capture done, and
both stamps become invalid at a clock loss or an adc reset. SAMPLE_COUNT
lags the ADC-side counter by up to six samples. A sample refused by a full
ADC FIFO fails a running capture.

ARM is refused and sets CAPTURE_REFUSED when a capture is already active,
when the slot is the one being searched, or while a software reset or an
abort is asserted. The capture-done IRQ is raised at every capture end, and
SLOTn_VALID gives the outcome. The slot valid bits, the stamps,
CAPTURE_REFUSED and the clock monitor are reset only by the pin, so completed
snapshots survive core, sram and adc resets.

Clock monitor
~~~~~~~~~~~~~

The ADC clock toggles a bit every cycle. The core side synchronizes it and
counts core cycles since the last change. A count of ``LOSS_CYCLES``
(register, reset value 48) flags the clock as lost. The count is derived at
the silicon clock, where it is tightest: at 196.608 MHz the slowest legal ADC clock (8.192 MHz - 1 %,
8.11 MHz, a toggle every 123.3 ns or 24.2 cycles) plus three cycles of
synchronizer uncertainty needs more than 27.2 cycles. At 49.152 MHz the same
48 cycles are 0.98 us, far below the 100 us the specification allows, and a
healthy clock toggles every 6.1 cycles. Firmware that wants the prototype to
flag the same stop lengths as silicon in real time sets LOSS_CYCLES to 12
(the prototype's healthy worst case is 6.1 + 3 = 9.1 cycles). A lost clock
marks the snapshot being captured invalid. An sram reset during capture also ends the capture and
marks its snapshot invalid, because the samples queued in the crossing FIFO
are lost. The next capture starts at the slot's first word.

Slot rules
~~~~~~~~~~

A capture start clears the slot's valid bit, and capture done is reported
(valid set, IRQ) only after the SRAM controller has written the last word.
Any clock loss, adc reset or sram reset between the capture start and the
last sample fails the capture. After the last sample only an sram reset can
fail it, until done is reported. A capture start into the slot that the
running job searches is refused and sets STATUS bit 14 (CAPTURE_REFUSED). A
capture start while the clock is lost is accepted, and ADC_CLOCK_LOST follows
the monitor without blocking a capture. The valid bits of completed snapshots
survive an sram reset. The model checking of the slot protocol found each of
these rules necessary. A core reset fails a capture at any point before
done, because it flushes the capture FIFO.

Capture start crosses to the adc domain as a 2-bit Gray count rather than a
toggle, because two starts accepted while the ADC clock is stopped would
cancel a toggle. Capture done is taken from the SRAM controller's write of the
last word and crosses back as a toggle, four SRAM cycles after the write
command, when the SRAM has taken the data.

Handoff
-------

A single snapshot cannot give the rate well enough for the handoff, and a
rate averaged over a long baseline is biased by the Doppler jerk, so the
handoff uses two pairs of snapshots 1 s apart.

1. Slot 0 is captured at T0 and searched in full, which gives a candidate
   (f_0, a_0). Slot 1 is captured at T1 = T0 + 1 s while slot 0 is searched.
2. A refine job on slot 1 uses the rate entries a_0 - 250, a_0 and
   a_0 + 250 Hz/s, each with the windows that cover its own extrapolation
   ``f_0 + r (T1 - T0) +- 125 Hz``, which gives f_1 and the rate
   ``a_01 = (f_1 - f_0) / (T1 - T0)``. Centring every entry on a_0's
   extrapolation fails when the full search picked the neighbouring rate.
3. Just before the handoff, slot 0 is captured at T2 and refined about
   ``f_1 + a_01 (T2 - T1)``, and slot 1 at T3 = T2 + 1 s and refined about
   ``f_2 + a_01 (T3 - T2)``, with windows covering +-250 Hz and +-125 Hz
   about those predictions at the rate a_01. The handoff uses ``f_3 + a_23 (t - T3 - 0.1 s)``
   with ``a_23 = (f_3 - f_2) / (T3 - T2)``.

The snapshot time stamps give every T in ADC samples. The handoff error is the
interpolation error of f_3, plus the rate error of a_23 (the two
interpolation errors over 1 s) times the refine latency, plus the jerk J
times half the 1 s baseline plus the latency. With the latency at about
0.2 s and J at 0.86 Hz/s^2 (a launch vehicle going from 1.5 g to 4 g in
150 s) the jerk term is 0.6 Hz. The model's handoff run (100 trials per
case, Doppler in +-50 kHz, rate in +-1,500 Hz/s, jerk +-0.86 Hz/s^2, pairs 1 s
and 10.8 s apart) gives a worst handoff error of 4.9 Hz at 40 dB-Hz and 8.5 Hz
at 35 dB-Hz, against the 12.5 Hz limit.

Sizes and margins
-----------------

SRAM load
~~~~~~~~~

Each lane takes one sample per core cycle, so the two lanes read
2 x 49.152 M samples/s x 2 bytes = 196.6 MB/s, and capture writes
2.048 M samples/s x 2 bytes = 4.1 MB/s. The total of 200.7 MB/s is 73 % of the
275.3 MB/s usable at 70 % efficiency (393.2 MB/s raw, 98.304 MHz x 4 data
bytes). In SRAM cycles the lanes need 49.152 M words/s and capture
1.024 M words/s, 51.0 % of 98.304 M cycles/s. Capture writes in bursts of up
to four words, and each burst costs two idle turnaround cycles, because with
one the SRAM's turn-off and the FPGA's turn-on can overlap by up to 1.06 ns
(see the I/O timing document). That adds at most 0.52 %, for 51.6 %.

Accumulator rate
~~~~~~~~~~~~~~~~

Each lane makes 20,480 updates per 20,480-cycle segment, so the accumulator
absorbs two per cycle. Within one segment the lanes' columns are disjoint and
a row's 32 columns sit in 32 different banks, so two updates of the same
segment never meet in a bank whatever the lanes' skew. They can meet only
when the lanes are in different segments whose column offsets overlap, or
against the scan. The scan is active for about 16,400 cycles a pass and uses
four of 64 banks, and an update hits one of them with a probability of
1/2 x 4/32, so the expected cost is about 2 x 16,384 / 16 = 2,048 stall
cycles a pass (0.5 %). The interlock holds next-pass updates only for the few
rows the scan trails the front. The total stays well inside the 5 % budget. The
top-level testbench measures 0.50 % per lane over a full pass.

Clock loss
~~~~~~~~~~

See Clock monitor: 48 core cycles, above 27.2 cycles at the silicon clock and
0.98 us at the prototype's clock, against the 100 us limit.

Trace
~~~~~

The trace drains at 24 MB/s over the 16-bit bridge, whose raw rate is
66.67 MHz x 2 bytes = 133 MB/s, so 18 % of the bridge. Candidate records go
first. The trace unit is not built yet.

Clocks and resets
-----------------

==============  =============================  ============  =====================================
Clock           Source                         Frequency     Drives
==============  =============================  ============  =====================================
clk_core        PLL, 24.576 MHz x 24 / 12      49.152 MHz    lanes, accumulator, peak search, FIFOs
control phase   divider cell, core / 2         24.576 MHz    register file, sequencer (enable)
clk_sram        PLL, VCO / 6                   98.304 MHz    SRAM controller, SRAM I/O registers
clk_sram_fwd    PLL, VCO / 6, leads ~90 deg    98.304 MHz    ODDR forwarding the SRAM clock
clk_adc         daughtercard pin               8.192 MHz     ADC input registers, FIFO write side
clk_usb         bridge pin                     66.67 MHz     bridge FIFO read side, USB I/O
==============  =============================  ============  =====================================

Each domain has its own active-low reset, asserted asynchronously and
released synchronously, from the reset pin, PLL lock and the domain's
software reset bit in ``CONTROL``. The register file and SPI slave are reset
only by the pin and PLL lock, so a software core reset leaves the register
port working.

=========  ============================================================================
Reset      What it does alone
=========  ============================================================================
core       aborts a running job, resets lanes, accumulator, peak search and sequencer;
           the accumulator is cleared before the next job; a capture in progress
           fails (snapshot invalid), because the ADC FIFO stops taking samples
sram       aborts a running job (status error 2) and ends a capture in progress
           (snapshot invalid); the SRAM controller and its FIFOs restart empty
adc        ends a capture in progress (snapshot invalid), stamp invalid
usb        drops the word stream in flight; every record not yet acknowledged is
           sent again from its start; trace records that were lost are counted
           in ``USB_DROPPED``. The core side ignores the acknowledgement counter
           while the usb reset lasts and takes it as 0 afterwards
=========  ============================================================================

The clock divider of the control phase is reset only by the pin and PLL
lock, like the register file, so a core reset never stops the register port.
The SRAM controller keeps one request queue per lane and one for capture,
and it issues a lane's burst only when that lane's read-data FIFO has room
for it, so one stalled lane never blocks the other or capture.

A crossing FIFO is reset while either side is in reset, and it shows full on
its write side and empty on its read side until both sides are out of reset.
No port accepts a transfer while the logic behind it is in reset.

Crossings
~~~~~~~~~

======================  =================================================
From, to                Mechanism
======================  =================================================
adc to core             asynchronous FIFO, Gray pointers (samples)
adc to core             toggle synchronizer (clock monitor)
core to sram            asynchronous FIFO (lane read requests, capture words)
sram to core            asynchronous FIFO per lane (read data)
core to usb             asynchronous FIFO (record words)
usb to core             Gray counter of acknowledged records, two flops
pins to core            two-flop synchronizers (SPI, reset pin)
core to adc             2-bit Gray count (capture start)
sram to core            toggle (capture done, last word written)
adc to core             request and acknowledge on a held register (sample
                        counter and slot stamps)
any to any              reset synchronizers of each domain
======================  =================================================

Library cells
-------------

==================  ==================================================================
Cell                Behaviour the RTL relies on
==================  ==================================================================
acq_sram_1r1w       read data one cycle after ``ren``; a read of the address being
                    written in the same cycle returns the new data; ``rdata`` holds
                    while ``ren`` is low; ``rdata`` is 0 after reset; contents are
                    arbitrary at power-up
acq_sram_1rw        one access per cycle; read data one cycle later; ``rdata`` holds
                    its value during a write and while ``en`` is low; ``rdata`` is 0
                    after reset; contents arbitrary at power-up
acq_icg             the enable seen before a rising edge gates that edge; every flop
                    behind the gate is written with ``gen`` as its enable
acq_clkdiv2         core / 2; ``div_en`` is low during reset and in the first cycle
                    after it, then high every second cycle
==================  ==================================================================

In the prototype the gate's ``gclk`` is ``clk`` itself and ``gen`` is the
enable, and the divider's output clock is ``clk`` with ``div_en`` as the phase,
so there is no derived clock. In simulation the SRAM wrappers start with
random contents.
