Acquisition subsystem specification
===================================

The acquisition subsystem searches a stored 200 ms snapshot for GPS L1 C/A
signals whose Doppler changes during the snapshot. A search job names a
snapshot slot, a list of PRNs, and a table of hypotheses of Doppler rate and
jerk, each with its own set of Doppler windows. For every PRN, rate and window the two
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
"add half, then floor": ``rnd(x, n) = (x + 2^(n-1)) >>> n`` for n > 0 and
``rnd(x, 0) = x``. The one exception is the halving in the scaled stages of
the inverse transform, which rounds half to even:
``rne(x, 1) = (x + x[1]) >>> 1``, where ``x[1]`` is bit 1 of x, so 5 gives 2,
7 gives 4, -3 gives -2 and -1 gives 0. Add-half rounding there would leave the
same offset of about 10 LSB at delays 2047, 0 and 1 of every block's
correlation, which the fine-Doppler stage adds up like a signal at each
lane's centre frequency. The forward transform's offset spreads over all
delays and costs nothing measurable, so it keeps add-half rounding. Complex
values are written (re, im).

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
JCHIRP      32       chirp change per unit of u, signed, 2^-56 cycle/sample^2
SIG0        32       slip coefficient of lane 0, window 0, signed Q16 samples
SIGSTEP     32       slip coefficient step per window
ALPHA0      32       delay coefficient of lane 0, window 0, signed Q16 samples
ASTEP       32       delay coefficient step per window
BETA        32       quadratic delay coefficient, signed Q16 samples
KCOL        32       column coefficient, signed Q16 columns
KJERK       32       quadratic column coefficient, signed Q16 columns
==========  =======  ===============================================================

Two global registers give the lane 1 offsets ``SIG_LANE`` and ``ALPHA_LANE``
(for the 250 Hz lane spacing, -11 and -106).
For window w and lane L::

    sigma_L = SIG0 + w x SIGSTEP + L x SIG_LANE
    alpha_L = ALPHA0 + w x ASTEP + L x ALPHA_LANE

sigma_L and alpha_L are formed modulo 2^32 and read as signed, and F_L
modulo 2^48.

The hypothesis is a Doppler f(t) = f_ref + a (t - t_ref) + J (t - t_ref)^2 / 2
about the reference epoch, with the rate a in Hz/s at t_ref and the jerk J in
Hz/s^2. Each rate entry names one (a, J) pair, so the rate entry field of a
candidate record names both. The physical meaning of the fields, with f_L
the lane centre frequency in Hz and f_L1 = 1575.42 MHz, is::

    sigma_L = round(-(fs/f_L1) x f_L x 0.5 ms x 2^16)
    alpha_L = round(-(fs/f_L1) x f_L x 5 ms x 2^16)
    BETA    = round((fs/f_L1) x a x (5 ms)^2 / 2 x 2^16)
    KCOL    = round(a x 5 ms / 25 Hz x 2^16)
    JCHIRP  = round(-J x 5 ms x 2^56 / fs^2)
    KJERK   = round(-J x (5 ms)^2 / 2 / 25 Hz x 2^16)

because a code delay cell falls by fs/f_L1 samples per cycle of Doppler
(the code is compressed for an approaching satellite), and the rate at
segment m is ``a_m = a + J (t_m - t_ref) = a - J x u_m x 5 ms``. The
reference model's tests check these signs against the signal generator.
With J = 0 both jerk fields are 0 and every result is that of a search
without the jerk term.

Rate span and windows
~~~~~~~~~~~~~~~~~~~~~

The rate hypotheses are spaced 250 Hz/s apart, from -1,500 to +1,500 Hz/s
(13 entries of the 16 the table holds). A rate error of 125 Hz/s moves the
track by at most 125 x 0.095 = 11.9 Hz, under half a fine cell, and the
dechirp error inside a segment is pi x 125 x (5 ms)^2 = 0.01 rad.

For an entry the largest column walk is ``w = max_m |dcol_m|`` (see the
back-end generator). Because dcol_m is rounded to the nearest column, w is at
most 6 for ``|a|`` up to 1,710 Hz/s at J = 0, where the architecture's
``ceil(|a| x 95 ms / 25 Hz)`` gives the more cautious 1,578 Hz/s. Column c of the window
stands for the reference-epoch frequency ``F_0 + (c - 10.5) x 25 Hz``, where
F_0 is lane 0's centre. A column is covered when every segment landed on it,
and candidates come only from covered columns whose two neighbours are
covered, which are columns ``7 + dmax`` to ``24 + dmin``, that is
``18 - (dmax - dmin)`` columns. ``make_rate_entry`` therefore sets
``FSTEP = (18 - (dmax - dmin)) x 25 Hz``, so no column is a candidate in two
windows, puts the
lowest candidate column of window 0 on the start of the span, and sets
NWIN to cover the span. For the full +-50 kHz span and a = 0 this gives
223 windows. Without a jerk dcol_m is odd in u_m for every entry that fits
the window (an exact half at u = 19 needs ``|a| >= 2,500 Hz/s``), so
``dmax - dmin = 2w`` and the step is the ``(18 - 2w) x 25 Hz`` of release
1.0. With a jerk, dmax - dmin can be 2w - 1 (for example a = 1,500 Hz/s and
J = 2,000 Hz/s^2, where dcol_m runs from 5 to -6), and a step of 18 - 2w
columns would report one column twice. dmax and dmin belong to the pass.
The accumulator takes them with the pass's last segment and keeps them for
its scan, so the next pass's entry never changes the candidate columns of
the pass being scanned.

Ascent dynamics
~~~~~~~~~~~~~~~

Receivers on launch vehicles see the Doppler rate change during the snapshot.
At L1 a line-of-sight acceleration of 1 g (9.807 m/s^2) is a Doppler rate of
9.807 x 1575.42 MHz / c = 51.5 Hz/s, and a change of 1 g/s is a jerk of
51.5 Hz/s^2. The figures below are assumed for a liquid-fuelled vehicle and
are not taken from a trajectory.

===========================  ===================================  ==============
Phase                        Assumed acceleration profile         Jerk, Hz/s^2
===========================  ===================================  ==============
steady burn                  1.5 g to 4 g over 150 s              0.86
throttle change              1 g in 2 s                           26
engine cutoff, staging       4 g to 0 in 1 s to 0.1 s             206 to 2,060
===========================  ===================================  ==============

The acceleration itself stays within 6 g (309 Hz/s along the line of sight),
and the changing geometry adds up to about 150 Hz/s, so a launch-vehicle job
needs rates within +-460 Hz/s.

Inside a 200 ms snapshot the jerk matters little. A jerk J moves the
frequency at the outermost segments by ``J/2 x (95 ms)^2``, which is 9.0 Hz
at 2,000 Hz/s^2, against the 100 Hz main lobe of a 10 ms segment, and it
changes the rate across the snapshot by ``J x 190 ms``. The steady burn and
throttle changes therefore need no jerk hypothesis at all, and only cutoff
and staging do. A cutoff is not a constant jerk either. The acceleration
falls over 0.1 s to 1 s, so within one snapshot the Doppler can follow a
polynomial to within a few hertz or bend at the event. The search covers
all three phases, and the jerk hypotheses recover the part of a cutoff's
track that a quadratic describes (see the detection runs with the ascent
profile). The handoff needs a jerk estimate much more than the search does,
because it extrapolates over seconds (see Handoff).

Jerk term
~~~~~~~~~

With a jerk the rate moves from segment to segment, so each segment is
dechirped with its own chirp::

    CHIRP_m = rnd(256 x CHIRP + JCHIRP x u_m, 8)

computed in 40 bits, wrapping, and taken as a signed 32-bit value (see the
trajectory generators). The column offset of segment m gains the quadratic
term ``KJERK x u_m^2``. Two smaller terms are left out.

* The cubic phase inside a segment, ``2 pi J tau^3 / 6`` at a distance tau
  from the segment centre, is at most 5.2e-4 rad at +-5 ms and
  J = 4,000 Hz/s^2.
* The cubic term of the delay walk, ``(fs/f_L1) x J x (t_ref - t_m)^3 / 6``,
  is at most 7.4e-4 samples at the outermost segments and J = 4,000 Hz/s^2,
  against a delay cell of one sample. No BETA-like coefficient could hold it
  in Q16 samples.

The cubic-term run of the model runs checks both terms against these bounds
at the corners of the rate and jerk span and of the launch-vehicle table.

An entry fits the window when every dcol_m lies in -6 to 6. Since
``p(u) = KCOL u + KJERK u^2`` is 0 at u = 0, its largest magnitude over
-19..19 is at u = 19 or u = -19, and rnd is monotonic, so it is enough to
check the two ends::

    -6.5 x 2^16 <= +-19 x KCOL + 361 x KJERK < 6.5 x 2^16

The sequencer makes this check on every entry in use at job start, in at
least 42 bits, and ends the job with ERROR 3 (bad job) when an entry fails
it, before any pass. With KJERK = 0 it is the former KCOL bound
``|KCOL| <= 22,420``. In rates and jerks it reads
``|a| / 263.2 Hz/s + |J| / 5,540 Hz/s^2 < 6.5`` roughly, so every rate of
the +-1,500 Hz/s span can take any jerk up to +-3,000 Hz/s^2.

The linear column term is odd in u_m, so its rounding errors cancel between
the segments before and after t_ref, but the quadratic term is even and its
rounding does not cancel. The track of an entry with J != 0 therefore puts
the energy on average ``mean_m(dcol_m - p(u_m) / 2^16)`` columns away from
the signal's reference-epoch frequency, and the interpolated Doppler of its
candidates is off by that times 25 Hz. For a = 0 and J = 2,000 Hz/s^2 every
dcol_m is 0 and the offset is +0.133 columns (3.3 Hz). It depends only on
the entry, so firmware subtracts it, and the reference model computes it
(``acq::track_offset_hz``).

The jerk hypotheses are 2,000 Hz/s^2 apart. Half a step, 1,000 Hz/s^2, moves
the track of the outermost segments by 4.5 Hz and costs about 0.05 dB, and a
jerk of 3,000 Hz/s^2 costs the J = 0 entry about 0.36 dB against 0.17 dB
with the jerk entries, by a noiseless estimate without the fixed-point
rounding. The bit-exact model's run with the ascent profile (a constant
jerk in +-3,000 Hz/s^2, or a 4 g cutoff over 0.1 s or 1 s inside the
snapshot, 60 trials each at 30, 35 and 40 dB-Hz) gives a fixed-point loss
of 0.02 to 0.03 dB against the float twin, and the five J = 0 entries lose
only 0.03 to 0.07 dB against the fifteen, while noise picks among the jerk
entries of a rate and so worsens the reported Doppler (3.3 to 5.3 Hz rms
against 1.2 to 4.5 Hz with J = 0 alone), run record "Jerk entries of the
launch-vehicle table". The jerk entries therefore pay only while a
cutoff or staging falls inside the snapshot, and they triple the job (design
review, finding J5). A
launch-vehicle search uses the five J = 0 entries, and the fifteen below
when the flight software expects such an event during the snapshot (cutoff
and staging times are planned):

===========  ======================================  =====================
Quantity     Value                                   Covers
===========  ======================================  =====================
rates        -500, -250, 0, 250, 500 Hz/s            +-625 Hz/s
jerks        -2,000, 0, 2,000 Hz/s^2                 +-3,000 Hz/s^2
entries      15 (rate-major or jerk-major, free)
windows      286, 251, 223, 251, 286 for the rates   +-50 kHz, every jerk
passes       3,891 per PRN (1,297 with J = 0 alone)
search time  32.4 s per PRN at 49.152 MHz (8.1 s at  no stalls
             the silicon clock), 10.8 s with J = 0
             alone
===========  ======================================  =====================

At a = 0 the three jerk entries have the same dcol_m, so their peaks differ
only by the dechirp and noise picks the winner. The track offset that
firmware subtracts is right only for the entry that matches the signal, so
the Doppler of such a candidate can be off by the offset (3.3 Hz at
J = 2,000 Hz/s^2). A job always runs entries 0 to RATE_COUNT - 1, and the
table cannot be written while a job runs, so a search that needs more
entries (the +-1,500 Hz/s span with three jerks takes 39) is run as several
jobs with the table rewritten between them.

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
independent of the slip. At the start of segment m ``phase = 0`` (48 bits) and
``freq = F_L - 10,240 x CHIRP_m`` (48 bits, CHIRP_m sign-extended). For each
sample the mixer uses the current phase, then ``phase += freq`` and
``freq += CHIRP_m``, both modulo 2^48. The frequency therefore equals F_L at
every segment centre, and the jerk shows only in the chirp (see Jerk term).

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
    if ISCALE[s]: sum = rne(sum, 1), diff = rne(diff, 1)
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
chirp, segment m   256 CHIRP + JCHIRP u_m         CHIRP_m = rnd(v, 8)
column, segment m  KCOL u_m + KJERK u_m^2         dcol_m = rnd(v, 16)
delay, segment m   alpha_L u_m + BETA u_m^2       dd_m = rnd(v, 16)
=================  =============================  ==========================

Every value is taken modulo 2^40 and read as signed before it is rounded,
and CHIRP_m is the low 32 bits of its rounded value. The back-end generator of lane 0 also
keeps ``dmax`` and ``dmin``, the largest
and smallest dcol_m of the pass, which set the candidate columns. Both lanes
have the same dcol_m and CHIRP_m, because they depend on the entry only.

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
walk exceeds the six guard columns (the check of the Jerk term section)
ends at once with ERROR 3, and a job on a slot that is not valid ends with
ERROR 1. Otherwise the accumulator is cleared, lane 0 runs the replica block
of the first PRN, and the passes follow in the order of the Search job
section. Lane 1 takes no pass of a new PRN before the replica is written.

STOP lets the passes already issued to the lanes finish, issues no more, and
ends the job with ABORTED. A lane takes the next pass's descriptor early so
that passes follow without a gap, so the passes already issued are the one
in progress and the next one, and STOP takes at most two passes and the
flush, about 17 ms. An sram reset while BUSY is 1 cannot wait like that,
because the SRAM reads in flight are lost, so it aborts the job at once,
also after the last pass has been scanned or the START check has failed.
Only a job that already ends with ERROR 2 is left to end. The abort goes as
follows: the sequencer holds the lanes, the accumulator and the peak search
in reset for eight core cycles together with the sram domain, the
accumulator clears itself after that reset, and the job ends with ERROR 2.

This reset waits only for the peak search's output to reach a record
boundary, so the host never sees a cut record. The wait is short, because
the bridge never refuses a word inside a record (see USB bridge records in
the interface specification) and the peak search writes at most four
candidate records back to back (48 words). A job that ends with ERROR 2
clears BUSY as soon as its job-end record is queued for the peak search,
without waiting for room in the bridge. BUSY therefore falls at most 1,200
core cycles after the control cycle that sets RST_SRAM, in every state and
whatever the host does. The budget is up to 50 cycles for the record
boundary, eight of reset, 1,024 for the accumulator clear and a few for
sequencing, and the unit tests measure 1,046 with no record under way. The
peak search sends the job-end record once the bridge has room. The records
waiting in the peak search are lost, the candidate records not begun and a
job-end record waiting alike, and the job-end record with ERROR 2 and
sequence number 0 comes instead. A later abort or a core reset also drops
that job-end record while it still waits.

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
(48 bits, adc domain) runs while the ADC clock runs, and its value at the
snapshot's first sample is latched as the slot's time stamp. Count 0 is the
sample that the ADC input registers take at the adc_clk edge that ends the
adc reset. A capture armed before the clock starts begins at count 2, the
first sample after the start synchronizer has settled. The stamp's valid bit
is set at capture done, and both stamps become invalid at a clock loss or an
adc reset. SAMPLE_COUNT lags the ADC-side counter by up to six samples.

An ADC sample of the snapshot (any of its 1,638,403) that the full ADC FIFO
refuses fails the capture, whatever the SRAM controller does. The ADC side
flips a toggle at the first refusal of a run, and the toggle reaches the core
twice: inside the next sample pushed and through a synchronizer of its own.
The second path is needed because a filter held up by an SRAM controller
that takes no capture words never pops that next sample. The capture then
ends within a few core cycles of the refusal, with the snapshot invalid and
the capture-done IRQ raised. A refusal outside the snapshot's span, for
example while the core domain is in reset and no capture runs, fails nothing.

ARM is refused and sets CAPTURE_REFUSED when a capture is already active,
when the slot is the one being searched, or while RST_CORE, RST_SRAM or
RST_ADC is 1 or the sequencer's abort after an sram reset is asserted.
RST_USB does not refuse it. The capture-done IRQ is raised at every capture
end, and SLOTn_VALID gives the outcome. The slot valid bits, the stamps,
CAPTURE_REFUSED and the clock monitor are reset only by the pin, so
completed snapshots survive core, sram and adc resets.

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
cancel a toggle. The core keeps its count through an adc reset, and an ARM
can come before the ADC clock's first edge after that reset, so the adc side
tags its first sample after the reset (at its third clock edge out of reset,
once the synchronizer has settled) with the count it sees, whatever that
count is.

Capture done comes from the SRAM controller itself. The capture port marks
the snapshot's last word, the controller carries the mark along its write
pipeline beside the data, and it raises ``cw_last_done`` in the cycle that
the word's data is on the DQ pins. The toggle that crosses back to the core
flips at the end of that cycle, when the SRAM takes the data, so capture done
moves with any change of the controller's pipeline. The core's two
synchronizer flops put capture done at least one core cycle after the SRAM
has the word.

Handoff
-------

A single snapshot cannot give the rate well enough for the handoff, and a
rate averaged over a long baseline is biased by the Doppler jerk, so the
handoff uses a pair of snapshots 1 s apart to find the rate and four more,
1 s apart, just before the handoff, the last of them captured twice.

1. Slot 0 is captured at T0 and searched in full, which gives a candidate
   (f_0, a_0). Slot 1 is captured at T1 = T0 + 1 s while slot 0 is searched.
   Firmware goes on only when rank 0 reaches the detection threshold (see
   Detection).
2. A refine job on slot 1 uses the rate entries a_0 - 250, a_0 and
   a_0 + 250 Hz/s, each with the windows that cover its own extrapolation
   ``f_0 + r (T1 - T0) +- 125 Hz``, which gives f_1 and the rate
   ``a_01 = (f_1 - f_0) / (T1 - T0)``. Centring every entry on a_0's
   extrapolation fails when the full search picked the neighbouring rate.
   If the refine's rank 0 is below the detection threshold, the job is run
   again on the same snapshot with every rate entry of the full search, each
   about its own extrapolation, and its rank 0 gives f_1. Near 27.5 dB-Hz the full search's
   rank 0 can come from a pass several rate entries away from the true rate,
   and then none of the three entries has the signal in its windows.
3. Just before the handoff, four snapshots about 1 s apart are captured at
   T2, T3, T4 and T5, alternating between the slots, and refined at the rate
   a_01. The T2 refine is centred on ``f_1 + a_01 (T2 - T1)`` and its
   windows cover
   ``+-max(250 Hz, 125 Hz + 40 Hz/s x g + 51.5 Hz/s x g + J_s g (g + 1 s) / 2)``
   with ``g = T2 - T1``, because the prediction is off by the error of a_01
   times the gap, by one throttle change of 1 g anywhere in the gap, and by
   the steady-burn jerk J_s = 0.86 Hz/s^2. That is +-250 Hz for a 1 s gap
   and +-1,168 Hz after a full search (g = 10.8 s). The T3 refine is centred
   on ``f_2 + a_01 (T3 - T2)``, the T4 refine on the value at T4 of the line
   through (T2, f_2) and (T3, f_3), and the T5 refine on the value at T5 of
   the line through (T3, f_3) and (T4, f_4), all +-125 Hz. A refine of this
   step whose rank 0 is below the detection threshold is run again with
   every rate entry of the full search, each about its own extrapolation,
   as in step 2.
4. T5 is captured a second time, T5b, starting 305 ms after T5 starts. The
   bit edges then lie 5 ms further on within the 10 ms segments, so an edge
   in mid-segment, which flattens the peak and can move a refine by 10 to
   15 Hz at 40 dB-Hz, does not fall there in both. T5b is refined about the
   prediction ``p(t) = f_5 + r_5 (t - T5) + J_4 (t - T5)^2 / 2``, +-125 Hz,
   where J_4 is the jerk estimate of the four frequencies (below) and
   ``r_5 = (f_5 - f_4) / (T5 - T4) + J_4 (T5 - T4) / 2``. When
   ``|f_5b - p(T5b)| <= 4 sqrt(2) sigma_e`` both f_5 and f_5b are kept.
   Otherwise a third capture T5c starts 303 ms after T5b (edges 8 ms on from
   T5's), is refined about p(T5c), and of the three frequencies, each taken
   back to T5 by subtracting ``p(t) - f_5``, the two that agree best are
   kept. If T5c finds nothing above the threshold, the one of f_5 and f_5b
   with the larger rank-0 best is kept. A T5b or T5c refine below the
   threshold is first run again with every rate entry about the same
   prediction. If T5b still finds nothing, the fit takes T2 to T5 alone, and
   the handoff stays 0.2 s after T5b's epoch.
5. The kept frequencies of T2 to T5 and their measured epochs (the
   snapshot time stamps, plus 0.1 s) give the least-squares line and the
   least-squares parabola, with time taken from the mean epoch. The jerk
   estimate J_e is the parabola's second derivative. The handoff is 0.2 s
   after the epoch of the last capture (T5b, or T5c when it was taken) and
   uses the line while ``|J_e| < 3 g_J sigma_e``, and otherwise the
   parabola. Here g_J is the square root of the sum of the squared weights
   that J_e gives the frequencies (0.81 for the nominal epochs) and sigma_e
   is the interpolation error expected at the C/N0 that the kept refines'
   rank-0 powers show (run record "Handoff over random Doppler, rate and
   jerk"), ``sigma_e = 2.8 Hz x 10^((35 - C/N0) / 20)`` with
   ``C/N0 = 10 log10((best - 198) / 1.085)`` from their mean best.
6. An event is taken to have happened between T2 and the handoff when a
   refine of step 3 finds nothing even over every rate entry, when
   ``|J_e|`` exceeds 40 Hz/s^2, more than a throttle change gives, or when
   the rms residual of the parabola over the kept points exceeds
   3 sigma_e. Firmware then starts again from step 2 with the last frequency
   found as f_0 and a new pair of snapshots.

The handoff error is taken at its time from the time stamps. For epochs
exactly 1 s apart, with T5b kept (x the time from T2's epoch, handoff at
x = 3.505 s), the interpolation errors of the five frequencies (sigma each)
give the line an error of 0.75 sigma and the parabola one of 1.03 sigma. The
three snapshots of the earlier draft of this procedure gave 1.03 and
1.40 sigma at x = 2.2 s, and the line through one pair 1.22 sigma. A jerk J
biases the line by 0.87 J and the parabola not at all, and J_e has a noise
of 0.81 sigma. A steady burn therefore costs the line 0.75 Hz, and J_e
sits above the switch for a throttle change (26 Hz/s^2) by more than eight
times its noise at 35 dB-Hz (sigma 2.8 Hz, threshold 6.8 Hz/s^2) and by
about three and a half at 30 dB-Hz (sigma 5.0 Hz, threshold 12.1 Hz/s^2).
The latency of 0.2 s holds while the last refine ends within 0.1 s of its
capture. A pass takes about 453,000 core cycles (9.2 ms at the prototype's
clock), so that allows 5 PRNs at the prototype's clock and 21 at the
silicon clock (two passes per PRN). The T5b refine must also end before T5c would
start (103 ms after T5b's capture), or firmware captures T5c anyway and
drops it when the pair agrees. The epochs must be taken from the time
stamps, because a slip of 10 ms at 460 Hz/s already moves the line by about
4 Hz if 1 s is assumed.

Engine cutoff and staging break the polynomial. An event between T1 and T2
or between T2 and T5 moves the frequency outside the refine windows, J_e
above 40 Hz/s^2 or the residual above 3 sigma_e, which step 6 catches. An
event between T5 and the handoff is seen only when it has moved T5b or T5c
far enough for the fit to show it, and one shortly before T5 can leave J_e
inside the throttle range. The flight software knows the
planned event times, so firmware keeps T2 to the handoff clear of them. The
40 Hz/s is a bound on the error of a_01, which reached 24 Hz/s at 30 dB-Hz
and 30 Hz/s at 27.5 dB-Hz in the model's runs with data bits.

The later snapshots were worked out before they were run. A third snapshot
(T2 to T4) lowers the line's noise from 1.22 to 1.03 sigma, but J_e then
has a noise of ``sqrt(6) sigma``, so at 35 dB-Hz a throttle change fell
under its switch (20.6 Hz/s^2) in about one handoff in ten, and the line was
then 10 Hz off. That missed 2 of 200 windowed and 2 of 80 full-search
throttle handoffs at 35 dB-Hz. A fourth snapshot brings J_e's noise to one
sigma, which met the throttle change at 35 dB-Hz, but with data bits one
refine in about fifty is 10 to 15 Hz off at 40 dB-Hz when a bit edge falls
in mid-segment, and the parabola carries T5's error into the handoff with a
gain of 1.17 (3 of 160 full-search handoffs at 40 dB-Hz were over). The
second capture of T5 meets that case. Its bit edges are 5 ms from T5's, so
at most one of the two has edges near mid-segment, and a mismatch against
the prediction (noise about 1.8 sigma, limit 5.7 sigma) calls for the third.

The model's handoff runs draw the Doppler in +-50 kHz and the rate in
+-1,500 Hz/s, with the refine pair 1 s after T0 and T2 1 s or 10.8 s after
T1. One run searches only the windows about the signal at T0 and has no
data bits (100 trials per C/N0), the other searches the full span and every
snapshot carries 50 bit/s data (40 trials per C/N0). A repeated capture has
the bit phase of the one before moved by its start's offset. The steady
profile has a jerk of +-0.86 Hz/s^2 throughout, as release 1.0's runs had.
The throttle profile adds a constant jerk of +-25.8 Hz/s^2 from 0.5 s
before T2 to after the handoff. The table gives the handoffs within
12.5 Hz, both gaps together, over the trials detected at T0, with the
three snapshots of the earlier draft for comparison (full search, 40 trials).

==========  ========  =============  ===============  ==============  ================
C/N0        Profile   Windowed       Windowed, three  Full search     Full search,
                                     snapshots                        three snapshots
==========  ========  =============  ===============  ==============  ================
40 dB-Hz    steady    200 of 200     200 of 200       80 of 80        80 of 80
40 dB-Hz    throttle  200 of 200     200 of 200       80 of 80        79 of 80
35 dB-Hz    steady    200 of 200     200 of 200       80 of 80        80 of 80
35 dB-Hz    throttle  200 of 200     198 of 200       80 of 80        78 of 80
30 dB-Hz    steady    200 of 200     200 of 200       79 of 80        78 of 80
30 dB-Hz    throttle  200 of 200     150 of 200       76 of 80        52 of 80
27.5 dB-Hz  steady    198 of 200     191 of 200       72 of 76        65 of 76
==========  ========  =============  ===============  ==============  ================

With the steady burn and with a throttle change every handoff is within
12.5 Hz at 35 dB-Hz and above. Below 35 dB-Hz the procedure does not meet
the limit in every trial, and its misses are the parabola's and the line's
noise (1.03 and 0.75 sigma, with sigma 5.0 Hz at 30 dB-Hz and 6.6 Hz at
27.5 dB-Hz, more with data bits) and the refines off the signal. At
40 dB-Hz a cutoff that starts between T1 and T4 was handed off within 7 Hz
in 1,198 of 1,200 chains, and 2 gave up after three restarts. A 1 s cutoff
that starts between T4 and T5 went unseen in 21 of 200 chains, and cutoffs
of 0.1 s or 1 s after T5 in 218 of 400. These were handed off up to 108 Hz
off, as stated above. The run record
"Handoff over random Doppler, rate and jerk" gives the errors of every
step, the C/N0 estimate behind sigma_e and the runs of the earlier
procedures.

Detection
---------

Firmware takes a PRN as found when the best of its rank 0 candidate reaches
a threshold. We use the best rather than the ratio, because the AGC and the
scaling registers fix the noise floor of a cell, and the ratio divides by a
second noise extreme. The threshold is set for a false alarm in 1 % of full
searches of one PRN (the 13 rate entries over +-50 kHz, 5,103 passes) at the
reset scaling, with noise of 16 LSB per component in the snapshot. The
largest cell of a noise-only full search follows a Gumbel distribution, and
its 0.99 quantile, fitted to 60 noise-only searches of the bit-exact model,
is 610 (95 % interval 597 to 621). A detection is a rank 0 candidate at or
above the threshold whose row is within one row of the true delay and whose
column holds the true Doppler or is next to it.

With random 50 bit/s data, Doppler in +-49 kHz and rate in +-1,500 Hz/s, a
full search detects with the probabilities below. The float twin's threshold
is set the same way from its own 20 noise-only searches.

==============  ====================  ====================
C/N0            Bit-exact, 60 trials  Float twin, 40 trials
==============  ====================  ====================
25 dB-Hz        0.35                  0.33
27.5 dB-Hz      0.93                  1.00
30 to 45 dB-Hz  1.00                  1.00
==============  ====================  ====================

Both models pass a detection probability of 0.5 between 25 and 27.5 dB-Hz,
and their confidence intervals overlap at every C/N0. A second run at 1 dB
steps from 24 to 27 dB-Hz puts the 0.5 point at 25.5 dB-Hz for the bit-exact
model and at 25.7 dB-Hz for the twin, so the detection loss is within the
1 dB the requirements allow. With add-half rounding in the
inverse transform's scaled stages the threshold was 840 and the bit-exact
model detected about 2 dB later than the twin, because the rounding offset
near delay 0 (see Conventions) made a spur at each lane's centre frequency
in every pass, which set the noise-only maximum. The run record "Detection
probability of a full search" gives the method, the confidence intervals
and both runs.

Trace
-----

The trace unit lets firmware look inside a capture or a search while it
runs. It watches one source, chosen at ARM, and makes a 64-bit entry for
every item of that source. The entries go into a ring buffer of 2048
entries. Once a trigger has fired, each entry of the shot is framed as one
trace record, and the USB bridge sends the trace records whenever no
candidate record is waiting. The unit runs on clk_core under the core reset.
It never holds back a source, so results and candidate records are the same
with and without a trace. The unit reads every ``TRACE_*`` configuration
field at ARM, and a later write changes only the next shot. The registers and the record
format are in the interface specification.

Sources
~~~~~~~

``TRACE_CTRL.SOURCE`` selects the source. Each entry is made in the cycle
given below. SOURCE values 5 to 7 make no entries.

======  ==========================  ==============================================================
Source  Items                       Entry made
======  ==========================  ==============================================================
0       capture words               when the core side writes a capture word into the core to
                                    sram FIFO (two snapshot samples, x even and x + 1)
1       correlations of one lane    when the lane's back end writes a correlation of a data block
                                    into the segment store, after the rounding to 9 bits
2       fine-cell powers of one     when the accumulator forms U of a granted update of the lane
        lane
3       accumulator updates in a    as for source 2, for one lane or both
        row range
4       events                      when the event leaves its pending register (see Events)
======  ==========================  ==============================================================

``TRACE_SELECT`` narrows sources 1 to 3. Source 1 takes lane LANE, only
segment SEGMENT unless ANY_SEGMENT is set, and only block BLOCK unless
ANY_BLOCK is set. Source 2 takes lane LANE, and only segment SEGMENT unless
ANY_SEGMENT is set. Source 3 takes the updates of lane LANE, or of both lanes
when BOTH_LANES is set, whose row r is in the circular range from FIRST_ROW
to LAST_ROW of ``TRACE_RANGE``, that is
``(r - FIRST_ROW) mod 2048 <= (LAST_ROW - FIRST_ROW) mod 2048``. A segment
above 19 or a block above 9 selects nothing.

A lane's correlations come in production order, t = 2048 j + d within a
segment, with segments and passes ascending. A lane's updates come in its
output order (delay-major, k ascending, see Fine-Doppler stage), because the
accumulator grants each lane's updates in order. When both lanes make an
entry of source 3 in the same cycle, lane 0's is stored first. Apart from
that, the interleaving of the two lanes depends on timing.

======  =============================================================  ===========================
Source  Entry bits (unused bits are 0)                                 Compare value
======  =============================================================  ===========================
0       63 slot, 62:44 x, 43 overrange of sample x + 1, 42 overrange   largest of abs(I) and
        of sample x, 31:0 bits 31:0 of the snapshot word               abs(Q) of both samples
1       63:48 pass, 47:43 segment m, 42:39 block j, 38:28 delay d,     larger of abs(I) and abs(Q)
        17:9 I (re), 8:0 Q (im)
2, 3    63:48 pass, 47:43 segment m, 42 lane, 41:31 row, 30:26         U
        column, 12:0 U
4       63:60 code, 59:52 JOB_ID, 51:36 pass, 31:0 argument            argument
======  =============================================================  ===========================

In source 0, x is the slot index of the even sample (0 to 409,598), twice the
word's offset in the slot. Note that source 1 puts I in the upper half, the
reverse of the segment store word.

The pass field is the index of the pass in its job modulo 2^16, 0 for the
first pass after START, the same number as the model's ``PassInfo.index``.
The lanes and the accumulator carry only a one-bit pass tag, which is 0 in a
job's first pass and toggles with every pass, so the trace unit counts passes
itself. It keeps one count for each of its four probe points (correlations
and updates of each lane). A job start sets every count to 0 and its last
tag to 0, and every item whose tag differs from the probe point's previous
item advances the count by one. Every pass makes items at all four points,
so no pass is missed. Each update carries its segment index m to the
accumulator for the segment field of sources 2 and 3.

Events
~~~~~~

Events are entries of source 4, and any source can use them as a trigger.
Events 1 to 4 carry the job's JOB_ID and events 5 to 8 carry JOB_ID 0 and
pass 0.

====  ==============  ============================================  ===================================
Code  Event           When                                          Argument and pass field
====  ==============  ============================================  ===================================
1     job start       the sequencer accepts START                   PRN_MASK, pass 0
2     pass end        the peak search has the pass's result         best of the result (17:0), the
                                                                    pass's index (pass ends counted
                                                                    from the job start)
3     job end         BUSY falls and DONE rises                     STATUS 7:0 as in the job-end
                                                                    record, PASS_COUNT 15:0
4     job error       the sequencer sets ERROR, at the check or     ERROR (3:0), PASS_COUNT 15:0
                      when it sees an sram reset
5     ADC clock lost  ADC_CLOCK_LOST rises                          the core's ADC sample count 31:0
6     ADC clock back  ADC_CLOCK_LOST falls                          0
7     capture start   an ARM of the capture is accepted             bit 0 slot
8     capture end     a capture ends, done or failed                bit 0 slot, bit 1 valid (1 when the
                                                                    snapshot became valid)
====  ==============  ============================================  ===================================

The unit takes each event in the first control-phase cycle at or after it,
into a pending register of its code. In every cycle the pending event with
the lowest code leaves its register, as an entry if source 4 is selected, so
events taken in the same cycle go in ascending code order. An event that
finds its code still pending is dropped (and counted in TRACE_LOST while a
source-4 shot is armed). Events of one code are a pass or more apart, except
the clock events, which are at least LOSS_CYCLES apart, and the two events 4
of a job aborted after a failed check, which are at least a control cycle
apart and find nothing pending below them, so a drop happens only when
LOSS_CYCLES is set so low that a running ADC clock is flagged lost between
its toggles. The rule keeps the causal order within the job events (1 to 4)
and within the capture events (5 to 8). A job that fails its check gives 1,
4, 3, or 1, 4, 4, 3 when an sram reset aborts it before it ends, and a
capture failed by a clock loss gives 5, then 8. The sequencer raises event 4
at least one control-phase cycle before event 3, because the job-end record
lies between them, so the two are never taken in one cycle. The order of
capture events against job events depends on timing.

An adc reset alone gives no clock events, because the toggle that the clock
monitor watches is reset only by the pin and keeps running through it. A
capture in progress ends with event 8 (valid 0), and no capture word is taken
after the event 8 of its capture. A failed capture's entries are therefore
the model's first words of that capture, and how many of them there are
depends on timing.

The argument of event 5 is the core's copy of the ADC sample count (the
value that SAMPLE_COUNT reads) in the cycle the event is taken. With n
samples taken from count 0 before the clock stopped, the last
one has count n - 1. The copy lags the ADC side by up to six samples (see
Capture) and stops changing once the clock has stopped, so the argument is
between n - 7 and n - 1. Within the first eight samples after an adc reset
the copy can still hold a count from before the reset, and the argument is
then not defined.

Trigger
~~~~~~~

``TRACE_CTRL.TRIGGER`` sets the condition for the trigger entry. It is
checked on every entry as it is taken into the input queue (see Buffer), from
ARM until it has fired once. Deciding there keeps the trigger in entry order:
the entries made before a FORCE or an event are history however full the
queue is, so the trigger does not move with the drain rate.

=======  ============  =============================================================
TRIGGER  Kind          Trigger entry
=======  ============  =============================================================
0        register      only FORCE
1        event         the first entry taken in a cycle after an event of code
                       EVENT was taken, and with source 4 the entry of that event
2        masked equal  the first entry with ``(entry & MASK) == (VALUE & MASK)``
3        magnitude     the first entry whose compare value is at least THRESHOLD
                       (unsigned, 32 bits)
=======  ============  =============================================================

FORCE works in every mode. The first entry taken in a cycle after FORCE acts
becomes the trigger entry, unless the condition fired first. An EVENT
of 0 or above 8 never fires.

Shots
~~~~~

A shot begins at ARM. Until the trigger the buffer keeps the entries stored
since ARM as pre-trigger history and overwrites the oldest. With n entries
stored since ARM, the shot consists of the last ``min(PRE, n)`` entries before
the trigger entry, the trigger entry, and then:

* in single-shot mode (CONTINUOUS = 0) the next ``2047 - PRE`` entries
  taken. The shot is then complete and takes nothing more, so it never holds
  more than 2048 entries and never overflows the buffer, however slowly it
  drains. With PRE = 2047 the trigger entry completes the shot.
* in continuous mode every later entry until DISARM. An entry that finds the
  buffer full is dropped.

Draining starts at the trigger. Take, for example, a single shot with PRE = 3
and the trigger on e10, the tenth entry after ARM. The records are e7 to e9
(index 0 to 2), e10 (index 3, trigger flag) and e11 to e2054 (index 4 to
2047), the last with the shot-end flag. With the trigger on e2 there is only
one entry of history, and the shot is e1 (index 0), e2 (index 1, trigger) and
e3 to e2046, 2046 records in all.

A single shot whose source stops before its post-trigger entries are in (a
job or a capture ends) stays triggered and goes on with the entries of the
next job or capture, until it is complete or DISARM closes it. The pass field
then restarts at 0. DISARM before the trigger ends the shot and discards the
history without counting it. DISARM after the trigger stops taking entries
and lets the stored ones drain. ARM during a shot restarts at once: the
record being framed is completed, and the entries not yet framed are
discarded and counted in the new shot's TRACE_LOST. The interface
specification lists these outcomes with the status bits they set.

Buffer
~~~~~~

The buffer is one ``acq_sram_1r1w`` of 2048 words of 72 bits, eight DP16KD
blocks in the prototype (the estimate's row allows twelve). Bits 63:0 of a
word hold the entry and bits 71:64 the number of entries dropped just before
it, saturating at 255. The write pointer and the drain pointer are 12-bit
counts whose low 11 bits address the buffer, and the entries waiting are
their difference. The write port stores one entry per cycle. Before the
trigger the drain pointer trails the write pointer by ``min(PRE, n)``, and
from the trigger on the framer reads from it. The framer reads an entry when
it starts the entry's record, and the word is free from then on. The buffer
is full when 2048 entries wait, and only in continuous mode can an entry find
it full. The unit reads only words written since ARM, so the macro's power-up contents
never reach a record.

Only source 3 with both lanes makes two entries in one cycle, so a 16-entry
input queue sits in front of the write port. An entry that finds the queue
full is dropped in the same way as one that finds the buffer full. An entry
is taken when it enters the queue, three core cycles after its source made
it, and it is then stored in the order taken. ARM and DISARM empty the queue,
and the queued entries are dropped. The entries that their sources made in
the three core cycles before the one in which ARM or DISARM acts are still on
their way to the queue and are discarded without being counted. A single shot is complete when its last
entry is taken; the queue then drains into the buffer, and later entries are
neither taken nor counted.
TRACE_LOST counts the entries dropped from the trigger entry on, at the
queue, at the buffer or as a pending event, and the entries that an ARM
discards. Drops before the trigger are not counted, because the history
overwrites entries anyway. Drops after the last stored entry of a shot show
only in TRACE_LOST, because no later record carries them.

Framing and the bridge
~~~~~~~~~~~~~~~~~~~~~~

The framer sends the eight words of a record one per cycle on its record
port, so a record leaves every eight cycles at most. The index in word 1 is 0
for the shot's first record, and each further record adds one plus its drop
count, so a gap gives the number of entries dropped, up to 255. The LOST flag
marks a nonzero drop count, the trigger flag marks the trigger entry, and the
shot-end flag marks the last entry of a complete single shot. A shot closed
by DISARM has no shot-end record, and DONE marks its end.

The bridge feeds its word FIFO either from its candidate buffer or from the
trace unit's record port, and it chooses only at a record boundary. It starts
a candidate or job-end record only when the record's last word is in the
buffer, so an abort can never leave a record cut, and it takes such a record
whenever one waits, and a trace record only otherwise. A record is pushed
whole before the next one starts, so at the FIFO's input a candidate record
waits at most for the seven remaining words of a trace record. On the wire it
also waits for the trace words already in the 16-word FIFO and the 32-word
record buffer on the usb side, six trace records at most. Trace records do
not enter the candidate buffer and take no candidate sequence number.

Each word crosses to the usb side with a bit that marks trace words and one
that marks a record's last word. The usb side collects the words in its
record buffer and drives a record only once its last word is there. It takes
usb_txe_n from the falling-edge input register, which holds the level that
the chip uses at the next rising edge, so at each edge it knows whether the
word on the pins is taken and drives the next word or the refused one again.
The bridge chip therefore takes the words in order, at up to one per usb_clk
edge, and backpressure never restarts the stream or loses a record. The path
from that register to the output registers has half a usb_clk period (see
the I/O timing document).

The usb side counts the trace records whose last word the bridge chip
accepted, in a 4-bit Gray count that only a core reset clears, and the core
side counts the trace records it has pushed. A trace record counts as pushed
at its first word. The core side starts a trace record only while fewer than
eight of its pushed trace records are incomplete, so the difference of the
two counts never wraps. TRACE_SENT counts the records whose last word the
framer has handed to the bridge, the lost ones included.

A record of which the chip may have taken a word is finished whatever reset
comes, except the pin reset. The record buffer, the word on the pins and the
USB I/O registers are cleared by the pin reset alone. A usb reset, a core
reset or a loss of lock takes the stream down at once: the word FIFO is
reset and the usb side takes no new words. The drive logic sees this through
a two-flop synchronizer, and a record may start only two edges after its
last word came in, so a word taken from the FIFO as it was reset is never
driven, and the usb_wr_n and tristate registers and the logic that tracks
them always agree. The usb side then drives the record in progress to its
last word, or withdraws a first word that the chip has not taken, drops the
rest of its buffer, and only then can the stream come back. The host
receives the record whole and once.

After a usb reset the finished record counts as completed, so a candidate or
job-end record is freed and keeps its sequence number, and USB_RESENT counts
it when the drive logic's synchronized view of the stream was down while the
record was in progress, also when it started in the synchronizer's window. The core side restarts from the first candidate record not completed,
once the stream is back and every completion has crossed, which happens
before the stream comes back. The trace records pushed and not completed are
lost. For them the core side takes the difference of the two counts as the
trace records lost, pulses ``dropped`` once for each (USB_DROPPED) and makes
its own count equal. While the stream is down the bridge starts no trace
record. After a core reset or a loss of lock the core side restarts empty,
and the record that the usb side finishes is not counted. The usb side
counts a completion again only once it has been seen between records after
its counts were cleared.

The word FIFO's write side stays in reset until the core side has seen the
stream go down, so the core can never push the tail of an old record into
the stream after the release. Word 2 of every trace record carries the
shot's parity, which every accepted ARM toggles, so the records of an old
shot still in flight after a new ARM can be told apart.

Resets
~~~~~~

A usb reset stops the drain. A trace record cut on the pins is finished
before the stream comes back, and the trace records pushed after it are lost
and counted as above. The usb reset does not reach the bridge chip (its reset pin follows
the pin reset only), so the words that the chip has accepted are delivered.
The entries in the trace buffer wait, and once the stream is back they follow
the cut record and the candidate records waiting, so the host sees a gap in
the index without a LOST flag where trace records were lost. A single shot
loses nothing else. A continuous shot keeps storing while the stream is down
and drops entries once the buffer is full.

A core reset resets the trace unit with the rest of the core. The unit
restarts disarmed and empty, with TRACE_STATUS, TRACE_LOST, TRACE_SENT, the
pass counts and the pending events at 0. A trace record on the USB pins is
finished, and the other trace records in the bridge are lost without a count,
because the bridge restarts too. The ``TRACE_*``
registers keep their values, because the register file is reset only by the
pin. ARM, DISARM and FORCE written while RST_CORE is 1 are ignored.

An sram or adc reset does not reach the trace unit, which sees only the
sources stop and the events that follow. An sram reset during a job stops
sources 1 to 3 and gives events 4 and 3, and an sram or adc reset during a
capture stops source 0 and gives event 8 with valid 0. A shot keeps its
entries through both.

Timing-dependent fields
~~~~~~~~~~~~~~~~~~~~~~~

Entry contents and the order of each lane's entries do not depend on timing.
What does depend on it is the interleaving of the two lanes in source 3, the
order of capture events against job events, the argument of event 5, the
trigger entry of FORCE and of an event trigger whose source does not follow
from the event, and everything that the drain rate sets: index gaps, LOST
flags, TRACE_LOST, the fill level and USB_DROPPED. The interface
specification (Timing-dependent trace fields) says how a testbench compares
each of them.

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
one the SRAM's turn-off and the FPGA's turn-on can overlap by up to 1.56 ns
(see the I/O timing document). Capture words reach the controller one at a
time, one every 96 SRAM cycles, so in practice every write is a burst of its
own and pays both idle cycles. That adds 2.1 %, for 53.1 % of the cycles,
which the top-level test capture_priority measures (200.7 MB/s, reads
49.99 %, writes 1.05 %, turnaround 2.10 %). Bursts of four would add only
0.52 %.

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

Trace rates
~~~~~~~~~~~

A trace record is eight words, 16 bytes, per entry. The framer sends one word
per core cycle, so the trace can drain 49.152 M words/s, which is
6.144 M records/s or 98.3 MB/s. The bridge moves up to one word per usb_clk
edge, 66.67 M words/s or 133.3 MB/s, so the core side sets the limit. The
24 MB/s that the trace must sustain is 1.5 M records/s (one every 32.8 core
cycles), provided that the host takes it. Candidate records take a
negligible share, at most 4 x 24 bytes per PRN and 12 bytes per job. A pass
lasts 409,600 core cycles (8.3 ms) without stalls.

====================================  ==================  ==================================
Source and selection                  Entries             Arrival
====================================  ==================  ==================================
0                                     204,800 a snapshot  1.024 M/s (16.4 MB/s), one per 48
                                                          cycles on average
1, one segment, one block             2048 a pass         one per cycle, 2048 in a row
1, one segment, any block             20,480 a pass       one per cycle, 20,480 in a row
1, any segment, one block             20 x 2048 a pass    2048 in a row every 20,480 cycles
1 or 2, any segment (and block)       409,600 a pass      one per cycle (786 MB/s)
2, one segment                        20,480 a pass       one per cycle, 20,480 in a row
3, one lane, R rows                   20 x 10 R a pass    10 R in a row every 20,480 cycles,
                                                          24,000 R/s (384 kB/s per row)
4                                     a few a pass        negligible
====================================  ==================  ==================================

Overflow matters only in continuous mode. With the buffer empty at the start
of a burst of B entries at one per cycle, and a drain of one entry every k
cycles, the buffer holds B (1 - 1/k) entries at the end of the burst, so it
overflows when B > 2048 k / (k - 1). That is 2340 entries at the full drain
rate (k = 8) and 2112 at 24 MB/s (k = 32.8). A full buffer empties in 2048 k
cycles, 0.33 ms at the full rate and 1.37 ms at 24 MB/s. This gives the
following cases.

* A whole capture streams without loss whenever the host takes 16.4 MB/s,
  which the 24 MB/s requirement covers. The buffer bridges a pause of the
  bridge, a usb reset for instance, of 2048 / 1.024 M/s = 2.0 ms.
* One block of one segment (2048 entries a pass) never overflows when the
  buffer holds at most 256 entries of history at the burst's start (2048 - 1792,
  the burst's peak fill being 1792 at the full drain rate), and a single shot
  with PRE = 0 triggered on its first entry holds it whole.
* One block of every segment needs the buffer empty before the next burst,
  which is an average of 0.1 entries per cycle, 78.6 MB/s. The core side can
  drain that, but only a host that fast avoids loss. At 24 MB/s 625 of each
  2048 entries are kept.
* A whole segment (20,480 entries in a row) overflows after 2340 entries at
  the full rate, and the rest of the segment is kept at one entry in eight.
* Source 3 with one lane and R rows is lossless when a burst fits,
  10 R <= 2048 k / (k - 1), and drains before the next one, 10 R k <= 20,480.
  That allows R <= 234 at the full rate and R <= 62 at 24 MB/s.
* Source 3 with both lanes stores one entry per cycle. While both lanes are in
  the range together the input queue grows by one entry per cycle and is full
  after 16 cycles. With the lanes in step a one-row range (ten updates per
  lane) is lossless, and a wider one loses entries at the queue, which are
  counted.


Clocks and resets
-----------------

==============  =============================  ============  =====================================
Clock           Source                         Frequency     Drives
==============  =============================  ============  =====================================
clk_core        PLL, 24.576 MHz x 24 / 12      49.152 MHz    lanes, accumulator, peak search, FIFOs
control phase   divider cell, core / 2         24.576 MHz    register file, sequencer (enable)
clk_sram        PLL, VCO / 6                   98.304 MHz    SRAM controller, SRAM I/O registers
clk_fwd         PLL, VCO / 6, leads ~90 deg    98.304 MHz    ODDR forwarding the SRAM clock
clk_adc         daughtercard pin               8.192 MHz     ADC input registers, FIFO write side
clk_usb         bridge pin                     66.67 MHz     bridge FIFO read side, USB I/O
==============  =============================  ============  =====================================

Candidate and job-end records and the accumulator contents do not depend on
the frequencies of clk_sram, usb_clk and adc_clk relative to clk_core. In
the device clk_sram is twice clk_core. With clk_sram below about 49 MHz the
lanes wait for data, because they read 49.152 M words/s (see SRAM load).

Each domain has its own active-low reset, asserted asynchronously and
released synchronously, from the reset pin, PLL lock and the domain's
software reset bit in ``CONTROL``. The register file and SPI slave are reset
only by the pin and PLL lock, so a software core reset leaves the register
port working. The two bits of ``RESET_CAUSE`` are outside every reset: the
reset pin and the PLL lock each set their own bit directly while they hold
the device in reset, and only a register write clears the bits, so they
survive the reset that they record (interface specification, Register map).

=========  ============================================================================
Reset      What it does alone
=========  ============================================================================
core       aborts a running job with no job-end record, DONE left at 0 and no
           job-done IRQ; resets lanes, accumulator, peak search and sequencer;
           the accumulator is cleared before the next job; a capture in progress
           fails (snapshot invalid), because the ADC FIFO stops taking samples;
           the trace unit restarts disarmed and empty
sram       aborts a job while BUSY is 1 (status error 2) and ends a capture in progress
           (snapshot invalid); the SRAM controller and its FIFOs restart empty;
           the trace unit only sees its sources stop and events 4, 3 and 8
adc        ends a capture in progress (snapshot invalid), stamp invalid; the
           trace unit only sees source 0 stop and event 8
usb        drops the word stream in flight except the record cut on the pins,
           which is finished first after the release; candidate records not yet
           acknowledged follow; trace records handed over after the cut one are
           lost and counted in ``USB_DROPPED``, and trace entries wait in the
           trace buffer. The counts of completed records survive it (only a
           core reset clears them), and the bridge chip is not reset
=========  ============================================================================

The clock divider of the control phase is reset only by the pin and PLL
lock, like the register file, so a core reset never stops the register port.
The SRAM controller keeps one request queue per lane and one for capture,
and it issues a lane's burst only when that lane's read-data FIFO has room
for it, so one stalled lane never blocks the other or capture.

A crossing FIFO is reset while either side is in reset, and it shows full on
its write side and empty on its read side until both sides are out of reset.
No port accepts a transfer while the logic behind it is in reset. The rate
table behind the register port is cleared by a sweep in the 256 core cycles
after the pin reset. A read during the sweep returns the reset value, and no
write can reach the table before the sweep ends (see Register map in the
interface specification).

Crossings
~~~~~~~~~

======================  =================================================
From, to                Mechanism
======================  =================================================
adc to core             asynchronous FIFO, Gray pointers (samples)
adc to core             toggle synchronizer (clock monitor)
adc to core             toggle (sample refused in a snapshot)
core to sram            asynchronous FIFO (lane read requests, capture words)
sram to core            asynchronous FIFO per lane (read data)
core to usb             asynchronous FIFO (record words, with a bit marking
                        trace words)
usb to core             Gray counter of acknowledged records, two flops
usb to core             4-bit Gray counter of completed trace records, two
                        flops
usb to core             3-bit Gray count of resent records, two flops
usb to core             whether the record cut by a usb reset is a trace
                        record, one bit, two flops, sampled once the core
                        has seen the stream come back
pins to core            two-flop synchronizers (SPI, reset pin)
pin, lock to core       asynchronous set of the two ``RESET_CAUSE`` flops,
                        released while the register port is still in reset
core to adc             2-bit Gray count (capture start)
sram to core            toggle (capture done, last word on the SRAM pins)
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
