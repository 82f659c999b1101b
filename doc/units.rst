Unit boundaries
===============

The RTL in ``rtl/core`` is the subsystem as the chip receives it. It
instantiates the library cells ``acq_sram_1r1w``, ``acq_sram_1rw``,
``acq_icg`` and ``acq_clkdiv2``, whose prototype wrappers are in ``rtl/fpga``
together with the device top level ``acq_top``. This page fixes the ports
between units. Widths not given are 1 bit. All resets are active low,
asynchronous assertion, synchronous release (``rst_n`` of the unit's domain).

Handshakes are ``valid``/``ready``: a transfer happens on a rising edge with
both high, and ``valid`` never waits for ``ready``.

Control phase
-------------

The register file and the sequencer run on the control phase: they are
clocked by clk_core and every flop is enabled by ``ctl_phase`` (``div_en`` of
``acq_clkdiv2``). A handshake between a control-phase unit and a core unit
completes only in a cycle with ``ctl_phase`` high, so the core side qualifies
its ``ready`` (or its ``valid``) with ``ctl_phase``. A core unit's pulse to the
control phase is held until a cycle with ``ctl_phase`` high. Static
configuration fields need no qualification.

Clock gates
-----------

Each lane has one gate, ``acq_icg`` with output enable ``gen``. Every flop of
the lane, including the macros' ``ren``/``wen``/``en``, is qualified by
``gen``. In silicon ``gclk`` clocks the flops and ``gen`` is constant 1; in
the prototype ``gclk`` is clk_core and ``gen`` is the enable.

acq_core
--------

The silicon top. The I/O registers are outside it (pad ring in silicon, I/O
cells in the prototype), so its SRAM, ADC and USB ports are the D inputs of
output registers and the Q outputs of input registers.

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
clk_core, clk_sram,    1      in   clocks
clk_adc, clk_usb
rst_async_n            1      in   reset pin AND PLL lock, asynchronous
rst_pin_n              1      in   reset pin after its input buffer,
                                   asynchronous; sets ``RESET_CAUSE`` PIN
pll_lock               1      in   PLL lock, asynchronous; sets
                                   ``RESET_CAUSE`` LOCK_LOSS
sram_a_d               19     out  address to the output registers
sram_we_n_d            1      out
sram_ce_n_d            1      out
sram_adv_d             1      out
sram_bw_n_d            4      out
sram_oe_n_d            1      out
sram_dq_o_d            36     out  write data
sram_dq_oe_d           1      out  1 drives DQ in the next cycle
sram_dq_i_q            36     in   read data from the input registers
adc_i_q, adc_q_q       8      in   from the ADC input registers (clk_adc)
adc_ovr_q              2      in
usb_d_o_d              16     out  (clk_usb)
usb_d_oe_d             1      out
usb_wr_n_d             1      out
usb_txe_n_f            1      in   output of the falling-edge I/O-cell
                                   register (half-cycle path to the rising edge)
usb_rxf_n_q            1      in   output of the rising-edge fabric register
                                   that follows the falling-edge I/O-cell
                                   register, both outside acq_core
spi_sck, spi_cs_n,     1      in   raw pins, synchronized inside
spi_mosi
spi_miso, spi_miso_oe  1      out
irq_n                  1      out
=====================  =====  ===  ============================================

acq_sram_ctrl
-------------

ZBT controller, arbiter (capture first, then lanes round robin in bursts)
and the crossing FIFOs. Core-side ports are in clk_core.

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
clk_core, rst_core_n          in
clk_sram, rst_sram_n          in
rq_valid, rq_ready     2      i/o  lane L read request, bit L
rq_word                2x19   in   first word (lane L in bits 19L+18:19L)
rq_len                 2x11   in   words, 1 to 1025
rd_valid, rd_ready     2      i/o  lane L read data, in request order
rd_data                2x36   out
cw_valid, cw_ready     1      i/o  capture write (tie off until capture)
cw_word                19     in
cw_data                36     in
sram pad signals              out  as acq_core, clk_sram domain
=====================  =====  ===  ============================================

acq_lane
--------

Parameter ``LANE`` (0 or 1). Lane 0 also runs replica blocks.

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
clk, rst_n                    in   clk_core, core reset
ctl_phase                     in
pd_valid, pd_ready            i/o  pass descriptor (control phase)
pd_kind                2      in   0 data pass, 1 replica block, 2 end of job
pd_tag                 1      in   pass tag, toggles every data pass
pd_slot                1      in
pd_rbuf                1      in   replica buffer to read (data) or write (replica)
pd_prn                 6      in   PRN for a replica block
pd_freq                48     in   F_L
pd_chirp, pd_sigma,    32     in   CHIRP, sigma_L, alpha_L, BETA, KCOL
pd_alpha, pd_beta,
pd_kcol
pd_jchirp, pd_kjerk    32     in   JCHIRP, KJERK
pd_fscale, pd_iscale,  11     in
pd_rscale
pd_mshift              4      in
rq_*, rd_*                    i/o  this lane's SRAM ports
rep_we                 1      out  replica write (lane 0)
rep_wbuf               1      out
rep_waddr              11     out  stream index i
rep_wdata              20     out  {im, re}
rep_ren                1      out  replica read
rep_rbuf               1      out
rep_raddr              11     out
rep_rdata              20     in   one cycle after rep_ren
rep_done               1      out  replica block fully written (lane 0), held
                                   until the next ctl_phase cycle
u_valid, u_ready              i/o  update to the accumulator
u_row                  11     out
u_col                  5      out
u_re, u_im             14     out  Y_k
u_tag                  1      out  pass tag of the update
u_last                 1      out  update of segment 19
u_rowend               1      out  last update of this row in this segment
seg_dmax, seg_dmin     6      out  signed dmax and dmin of the pass, valid while
                                   u_last updates are sent (lane 0)
idle                   1      out  no pass in flight, pipeline flushed
track_drop             1      out  pulse per dropped output
stall                  1      out  high in cycles the gate is closed by the
                                   accumulator
=====================  =====  ===  ============================================

Inside the lane: ``acq_lane_frontend`` (block addressing, slip, NCO, mixer,
code samples for replica blocks), ``acq_fft_dif`` and ``acq_ifft_dit``,
``acq_segment_store``, ``acq_horner_bank``, and ``acq_trajgen`` (slip, chirp,
column, delay).

acq_fft_dif and acq_ifft_dit
----------------------------

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
clk, rst_n                    in
gen                           in   gate enable
in_valid                      in   advances the pipeline by one sample
in_first                      in   first sample of a block
in_scale               11     in   stage mask of the block, taken with in_first
in_re, in_im           10     in
out_valid                     out  one output per advance once filled
out_first                     out  first output of a block
out_re, out_im         10     out
=====================  =====  ===  ============================================

Blocks follow each other without gaps in the advance count. The latency
is a fixed number of advances, stated in the module.

acq_replica
-----------

Two 2048 x 20 buffers (``acq_sram_1r1w``), written by lane 0, read by both
lanes. Ports: ``rep_*`` of lane 0 (write and read) and of lane 1 (read).
``acq_ca_code`` is the C/A generator used by lane 0's front end: ports
``clk, rst_n, gen, load, prn[5:0], step, chip``.

acq_accum
---------

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
clk, rst_n                    in   clk_core
ctl_phase                     in
u_* (two lanes)               i/o  as acq_lane, lane L on index L
seg_dmax, seg_dmin     2x6    in   column bounds of each lane's last segment
pshift                 5      in   PSHIFT
clear_req                     in   start a full clear (control phase pulse)
clearing                      out  clear in progress
s_valid, s_ready              i/o  scan word, taken by the peak search
s_row                  11     out
s_col                  5      out  first of four columns
s_data                 72     out  four cells, column s_col in 17:0
s_first, s_last               out  first and last word of a pass
s_dmax, s_dmin         6      out  candidate column bounds of the pass
stall_l0, stall_l1            out  pulses for the stall counters
=====================  =====  ===  ============================================

acq_peak
--------

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
clk, rst_n, ctl_phase         in
s_*                           in   scan stream
pi_valid, pi_ready            i/o  pass info from the sequencer
pi_kind                1      in   0 pass, 1 job end
pi_job                 8      in
pi_prn                 6      in
pi_rate                4      in
pi_window              16     in
pi_last_of_prn                in
pi_flags               8      in
pi_status              8      in   job end only
pi_passes              32     in   job end only
rec_valid, rec_ready          i/o  record words to the USB bridge
rec_data               16     out
rec_last                      out  last word of a record
busy                          out
=====================  =====  ===  ============================================

acq_usb_bridge
--------------

Core side ``rec_*`` as above (clk_core), usb side the pad signals of
acq_core (clk_usb), plus ``resent`` and ``dropped`` pulses (clk_core) for the
counters and ``rst_pin_n``. Candidate and job-end records stay in a core-side
buffer until the usb side acknowledges them. The usb side takes
``usb_txe_n_f`` from the falling-edge input register, gathers each record in
a 32-word buffer before driving it and finishes a record that the chip has
started through a usb reset, a core reset and a loss of lock. Its buffer and
the word on the pins are cleared by ``rst_pin_n`` alone.

acq_trace
---------

Trace capture and trigger, on clk_core under the core reset. It is not on
the datapath reset, so an sram-reset abort leaves a shot running. The probe
inputs have no ready, so the unit never holds back the unit it watches. The
event inputs are pulses held until a control-phase cycle, and the
configuration inputs are static fields that the unit takes at ARM.

=====================  =====  ===  ============================================
Port                   Width  Dir  Meaning
=====================  =====  ===  ============================================
clk, rst_n                    in   clk_core, core reset
ctl_phase                     in
arm, disarm,                  in   control-phase pulses of TRACE_CTRL (ARM,
force_trigger                      DISARM, FORCE), dropped
                                   by the register file while RST_CORE is 1
cfg_continuous                in   TRACE_CTRL
cfg_source             3      in
cfg_trigger            2      in
cfg_event              4      in
cfg_lane, cfg_both            in   TRACE_SELECT
cfg_segment            5      in
cfg_any_segment               in
cfg_block              4      in
cfg_any_block                 in
cfg_first_row,         11     in   TRACE_RANGE
cfg_last_row
cfg_pre                11     in
cfg_threshold          32     in
cfg_mask, cfg_value    64     in
cw_valid, cw_ready            in   capture port of acq_sram_ctrl (source 0)
cw_word                19     in
cw_data                36     in   bits 33:0 used
corr_valid             2      in   lane L's correlation probe on bit L
corr_tag               2      in   pass tag
corr_segment           2x5    in
corr_block             2x4    in
corr_delay             2x11   in
corr_re, corr_im       2x9    in
power_valid            2      in   accumulator's probe of lane L on bit L
power_tag              2      in
power_segment          2x5    in
power_row              2x11   in
power_col              2x5    in
power_value            2x13   in   U
job_start, job_error,         in   events 1, 4 and 3 from the sequencer
job_end
job_id                 8      in   JOB_ID
prn_mask               32     in
job_status             8      in   STATUS 7:0
job_passes             16     in   PASS_COUNT 15:0
pass_end                      in   event 2 from the peak search
pass_best              18     in
lost_event,                   in   events 5 to 8 from the capture path
back_event,
start_event,
done_event
capture_slot                  in
done_valid                    in   the capture that ended made its slot valid
sample_count           32     in   core copy of the ADC sample count, 31:0
tr_valid, tr_ready            i/o  trace record words to the bridge
tr_data                16     out
tr_last                       out  last word of a record
armed, triggered,             out  TRACE_STATUS
done, lost_seen
waiting                12     out
lost_count             32     out  TRACE_LOST
sent_count             32     out  TRACE_SENT
irq_triggered,                out  IRQ bits 4 and 5, held until a
irq_done                           control-phase cycle
=====================  =====  ===  ============================================

The probes need these ports on the units they watch:

==============  ==========================  =====  ===  ======================================
Unit            Port                        Width  Dir  Meaning
==============  ==========================  =====  ===  ======================================
acq_lane        corr_valid                         out  a correlation of a data block is
                                                        written into the segment store in
                                                        this cycle (gated by the lane enable)
acq_lane        corr_tag                    1      out  pass tag of the block
acq_lane        corr_segment                5      out  m
acq_lane        corr_block                  4      out  j
acq_lane        corr_delay                  11     out  d, index in the block
acq_lane        corr_re, corr_im            9      out  after the rounding to 9 bits
acq_lane        u_segment                   5      out  m of the update, with the other ``u_*``
acq_accum       u_segment                   2x5    in
acq_accum       power_*                            out  as acq_trace, U of each granted update,
                                                        four cycles after the grant
acq_sequencer   job_start, job_error               out  START accepted, ERROR set (control
                                                        phase)
acq_peak        pass_end                           out  result of a pass complete, held until
                                                        a control-phase cycle
acq_peak        pass_best                   18     out  best of that result
acq_capture     back_event, start_event            out  clock back and capture accepted, held
                                                        until a control-phase cycle
acq_capture     capture_slot, done_valid           out  slot of the capture, outcome with
                                                        ``done_event``
acq_usb_bridge  tr_*                               i/o  second record input, taken at record
                                                        boundaries behind ``rec_*``
==============  ==========================  =====  ===  ======================================

acq_spi_regs and acq_sequencer
------------------------------

``acq_spi_regs`` holds the register map of the interface specification and
the rate table (16 entries of 14 words). It takes ``rst_pin_n`` and
``pll_lock`` from ``acq_core`` as the asynchronous sets of the two
``RESET_CAUSE`` flops, which ``rst_n`` does not reset. ``acq_sequencer``
reads the table through a read port, drives the lanes' descriptor ports,
the peak search's pass info,
``clear_req``, and the status fields.
