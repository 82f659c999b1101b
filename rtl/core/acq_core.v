// Acquisition subsystem core, the silicon top without the pad ring
//
// Each clock domain has its own reset synchronizer, fed by the pin reset and
// PLL lock, the domain's software reset bit and, for the datapath and the
// sram domain, the sequencer's abort. The register file, the SPI slave and
// the clock divider see only the pin reset, so the register port stays usable
// through every software reset. The reset pin and PLL lock also come in
// apart, because each sets its own RESET_CAUSE bit in the register file.
module acq_core #(
    parameter [17:0] CAPTURE_WORDS = 18'd204800
) (
    input         clk_core,
    input         clk_sram,
    input         clk_adc,
    input         clk_usb,
    input         rst_async_n,
    input         rst_pin_n,    // reset pin after its input buffer, asynchronous
    input         pll_lock,     // PLL lock, asynchronous

    // SRAM, clk_sram
    output [18:0] sram_a_d,
    output        sram_we_n_d,
    output        sram_ce_n_d,
    output        sram_adv_d,
    output [3:0]  sram_bw_n_d,
    output        sram_oe_n_d,
    output [35:0] sram_dq_o_d,
    output        sram_dq_oe_d,
    input  [35:0] sram_dq_i_q,

    // ADC, clk_adc
    input  [7:0]  adc_i_q,
    input  [7:0]  adc_q_q,
    input  [1:0]  adc_ovr_q,

    // USB bridge, clk_usb
    output [15:0] usb_d_o_d,
    output        usb_d_oe_d,
    output        usb_wr_n_d,
    input         usb_txe_n_f,  // usb_txe_n for this edge, from the falling-edge register
    input         usb_rxf_n_q,

    // SPI and interrupt
    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        spi_miso_oe,
    output        irq_n
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire        rxf_unused = usb_rxf_n_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // Software reset bits and abort
    wire rst_core_bit;
    wire rst_sram_bit;
    wire rst_adc_bit;
    wire rst_usb_bit;
    reg  dp_abort;

    // Reset synchronizers
    wire rst_regs_n;
    wire rst_core_n;
    wire rst_dp_n;
    wire rst_sram_n;
    wire rst_usb_n;

    acq_reset_sync u_rst_regs (.clk(clk_core), .rst_async_n(rst_async_n), .rst_n(rst_regs_n));
    acq_reset_sync u_rst_core (.clk(clk_core), .rst_async_n(rst_async_n & ~rst_core_bit),
                               .rst_n(rst_core_n));
    acq_reset_sync u_rst_dp   (.clk(clk_core), .rst_async_n(rst_async_n & ~rst_core_bit & ~dp_abort),
                               .rst_n(rst_dp_n));
    acq_reset_sync u_rst_sram (.clk(clk_sram), .rst_async_n(rst_async_n & ~rst_sram_bit & ~dp_abort),
                               .rst_n(rst_sram_n));
    acq_reset_sync u_rst_usb  (.clk(clk_usb), .rst_async_n(rst_async_n & ~rst_usb_bit),
                               .rst_n(rst_usb_n));

    wire rst_adc_n;
    acq_reset_sync u_rst_adc  (.clk(clk_adc), .rst_async_n(rst_async_n & ~rst_adc_bit),
                               .rst_n(rst_adc_n));

    // Control phase
    wire ctl_phase;
    /* verilator lint_off UNUSEDSIGNAL */
    wire clk_ctl;
    /* verilator lint_on UNUSEDSIGNAL */
    acq_clkdiv2 u_clkdiv (.clk(clk_core), .rst_n(rst_regs_n), .clk_div(clk_ctl), .div_en(ctl_phase));

    // Register file outputs
    wire        start, stop;
    wire        cfg_slot;
    wire [7:0]  cfg_job_id;
    wire [4:0]  cfg_rate_count;
    wire [31:0] cfg_prn_mask;
    wire [10:0] cfg_fscale, cfg_iscale, cfg_rscale;
    wire [3:0]  cfg_mshift;
    wire [4:0]  cfg_pshift;
    wire [31:0] cfg_sig_lane, cfg_alpha_lane;
    wire        tbl_req, tbl_gnt;
    wire [7:0]  tbl_addr;
    wire [31:0] tbl_rdata;

    // Capture configuration and status
    wire        cap_arm, cap_slot;
    wire [31:0] cap_if_freq;
    wire [3:0]  cap_shift;
    wire [7:0]  cap_loss_cycles;
    wire        adc_clock_lost, capture_active, capture_refused;
    wire [1:0]  stamp_valid;
    wire [47:0] slot0_stamp, slot1_stamp;
    wire        sample_count_valid;
    wire [47:0] sample_count;
    wire        adc_lost_event, capture_done_event;
    wire        cw_valid, cw_ready, cw_last, cw_last_done;
    wire [18:0] cw_word;
    wire [35:0] cw_data;

    // Sequencer status
    wire        seq_busy, seq_done, seq_aborted, job_end;
    wire [3:0]  seq_error;
    wire [31:0] seq_passes;
    wire        clear_req, clearing;
    wire        abort_req;
    wire        abort_ack;

    wire [1:0]  slot_valid;

    // Lanes
    wire [1:0]  pd_valid, pd_ready, pd_tag, pd_rbuf;
    wire [3:0]  pd_kind;
    wire [11:0] pd_prn;
    wire [95:0] pd_freq;
    wire [63:0] pd_chirp, pd_sigma, pd_alpha, pd_beta, pd_kcol, pd_jchirp, pd_kjerk;

    wire [1:0]  rq_valid, rq_ready, rd_valid, rd_ready;
    wire [37:0] rq_word;
    wire [21:0] rq_len;
    wire [71:0] rd_data;

    wire [1:0]  rep_we, rep_wbuf, rep_ren, rep_rbuf, rep_done;
    wire [21:0] rep_waddr, rep_raddr;
    wire [39:0] rep_wdata, rep_rdata;

    wire [1:0]  u_valid, u_ready, u_tag, u_last, u_rowend;
    wire [21:0] u_row;
    wire [9:0]  u_col;
    wire [27:0] u_re, u_im;
    wire [11:0] seg_dmax, seg_dmin;
    wire [1:0]  lane_idle, track_drop, lane_stall;

    // Accumulator scan and peak search
    wire        s_valid, s_ready, s_first, s_last;
    wire [10:0] s_row;
    wire [4:0]  s_col;
    wire [71:0] s_data;
    wire [5:0]  s_dmax, s_dmin;
    wire        stall_l0, stall_l1;

    wire        pi_valid, pi_ready, pi_kind, pi_last_of_prn;
    wire [7:0]  pi_job, pi_flags, pi_status;
    wire [5:0]  pi_prn;
    wire [3:0]  pi_rate;
    wire [15:0] pi_window;
    wire [31:0] pi_passes;
    wire        peak_busy;

    wire        rec_valid, rec_ready, rec_last;
    wire [15:0] rec_data;
    wire        usb_resent, usb_dropped;

    // Trace unit
    wire        trace_arm, trace_disarm, trace_force;
    wire        trace_continuous, trace_lane, trace_both, trace_any_segment, trace_any_block;
    wire [2:0]  trace_source;
    wire [1:0]  trace_trigger;
    wire [3:0]  trace_event, trace_block;
    wire [4:0]  trace_segment;
    wire [10:0] trace_first_row, trace_last_row, trace_pre;
    wire [31:0] trace_threshold;
    wire [63:0] trace_mask, trace_value;
    wire        trace_armed, trace_triggered, trace_done, trace_lost_seen;
    wire [11:0] trace_waiting;
    wire [31:0] trace_lost, trace_sent;
    wire        trace_irq_triggered, trace_irq_done;
    wire        tr_valid, tr_ready, tr_last;
    wire [15:0] tr_data;

    wire [1:0]  corr_valid, corr_tag;
    wire [9:0]  corr_segment;
    wire [7:0]  corr_block;
    wire [21:0] corr_delay;
    wire [17:0] corr_re, corr_im;
    wire [9:0]  u_segment;
    wire [1:0]  power_valid, power_tag;
    wire [9:0]  power_segment, power_col;
    wire [21:0] power_row;
    wire [25:0] power_value;

    wire        job_start, job_error;
    wire [7:0]  job_status;
    wire [15:0] job_passes;
    wire        pass_end;
    wire [17:0] pass_best;
    wire        capture_back_event, capture_start_event, capture_slot, capture_done_valid;

    // Register port
    acq_spi_regs u_regs (
        .clk                (clk_core),
        .rst_n              (rst_regs_n),
        .ctl_phase          (ctl_phase),
        .rst_pin_n          (rst_pin_n),
        .pll_lock           (pll_lock),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .spi_miso_oe        (spi_miso_oe),
        .irq_n              (irq_n),
        .start              (start),
        .stop               (stop),
        .rst_core           (rst_core_bit),
        .rst_sram           (rst_sram_bit),
        .rst_adc            (rst_adc_bit),
        .rst_usb            (rst_usb_bit),
        .cfg_slot           (cfg_slot),
        .cfg_job_id         (cfg_job_id),
        .cfg_rate_count     (cfg_rate_count),
        .cfg_prn_mask       (cfg_prn_mask),
        .cfg_fscale         (cfg_fscale),
        .cfg_iscale         (cfg_iscale),
        .cfg_rscale         (cfg_rscale),
        .cfg_mshift         (cfg_mshift),
        .cfg_pshift         (cfg_pshift),
        .cfg_sig_lane       (cfg_sig_lane),
        .cfg_alpha_lane     (cfg_alpha_lane),
        .cap_arm            (cap_arm),
        .cap_slot           (cap_slot),
        .cap_if_freq        (cap_if_freq),
        .cap_shift          (cap_shift),
        .cap_loss_cycles    (cap_loss_cycles),
        .tbl_req            (tbl_req),
        .tbl_addr           (tbl_addr),
        .tbl_gnt            (tbl_gnt),
        .tbl_rdata          (tbl_rdata),
        .seq_busy           (seq_busy),
        .seq_done           (seq_done),
        .seq_aborted        (seq_aborted),
        .seq_error          (seq_error),
        .seq_passes         (seq_passes),
        .seq_job_end        (job_end),
        .acc_clearing       (clearing),
        .slot_valid         (slot_valid),
        .adc_clock_lost     (adc_clock_lost),
        .capture_active     (capture_active),
        .capture_refused    (capture_refused),
        .stamp_valid        (stamp_valid),
        .slot0_stamp        (slot0_stamp),
        .slot1_stamp        (slot1_stamp),
        .sample_count_valid (sample_count_valid),
        .sample_count       (sample_count),
        .adc_lost_event     (adc_lost_event),
        .capture_done_event (capture_done_event),
        .stall_lane0        (stall_l0),
        .stall_lane1        (stall_l1),
        .track_drop         (track_drop),
        .usb_dropped        (usb_dropped),
        .usb_resent         (usb_resent),
        .trace_arm          (trace_arm),
        .trace_disarm       (trace_disarm),
        .trace_force        (trace_force),
        .trace_continuous   (trace_continuous),
        .trace_source       (trace_source),
        .trace_trigger      (trace_trigger),
        .trace_event        (trace_event),
        .trace_lane         (trace_lane),
        .trace_both         (trace_both),
        .trace_segment      (trace_segment),
        .trace_any_segment  (trace_any_segment),
        .trace_block        (trace_block),
        .trace_any_block    (trace_any_block),
        .trace_first_row    (trace_first_row),
        .trace_last_row     (trace_last_row),
        .trace_pre          (trace_pre),
        .trace_threshold    (trace_threshold),
        .trace_mask         (trace_mask),
        .trace_value        (trace_value),
        .trace_armed        (trace_armed),
        .trace_triggered    (trace_triggered),
        .trace_done         (trace_done),
        .trace_lost_seen    (trace_lost_seen),
        .trace_waiting      (trace_waiting),
        .trace_lost         (trace_lost),
        .trace_sent         (trace_sent),
        .trace_irq_triggered (trace_irq_triggered),
        .trace_irq_done     (trace_irq_done)
    );

    // Pass ends, held for the control phase
    reg pass_scanned;
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n)
            pass_scanned <= 1'b0;
        else
            pass_scanned <= (s_valid & s_ready & s_last) | (pass_scanned & ~ctl_phase);
    end

    // Abort after an sram reset. The datapath reset waits for a record
    // boundary on the peak search's output, because the bridge cannot tell a
    // record cut by the reset from the one after it. It then lasts eight core
    // cycles.
    reg       rec_open;
    reg [2:0] abort_count;
    wire      rec_move = rec_valid & rec_ready;
    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            rec_open    <= 1'b0;
            dp_abort    <= 1'b0;
            abort_count <= 3'd0;
        end else begin
            if (rec_move)
                rec_open <= ~rec_last;
            if (!abort_req)
                dp_abort <= 1'b0;
            else if (!rec_open && !rec_move)
                dp_abort <= 1'b1;
            if (!dp_abort)
                abort_count <= 3'd0;
            else if (abort_count != 3'd7)
                abort_count <= abort_count + 3'd1;
        end
    end
    assign abort_ack = abort_count == 3'd7;

    // Sequencer
    acq_sequencer u_sequencer (
        .clk            (clk_core),
        .rst_n          (rst_core_n),
        .ctl_phase      (ctl_phase),
        .start          (start),
        .stop           (stop),
        .sram_reset     (rst_sram_bit),
        .cfg_slot       (cfg_slot),
        .cfg_job_id     (cfg_job_id),
        .cfg_rate_count (cfg_rate_count),
        .cfg_prn_mask   (cfg_prn_mask),
        .cfg_sig_lane   (cfg_sig_lane),
        .cfg_alpha_lane (cfg_alpha_lane),
        .slot_valid     (slot_valid),
        .tbl_req        (tbl_req),
        .tbl_addr       (tbl_addr),
        .tbl_gnt        (tbl_gnt),
        .tbl_rdata      (tbl_rdata),
        .pd0_valid      (pd_valid[0]),
        .pd0_ready      (pd_ready[0]),
        .pd0_kind       (pd_kind[1:0]),
        .pd0_tag        (pd_tag[0]),
        .pd0_rbuf       (pd_rbuf[0]),
        .pd0_prn        (pd_prn[5:0]),
        .pd0_freq       (pd_freq[47:0]),
        .pd0_chirp      (pd_chirp[31:0]),
        .pd0_sigma      (pd_sigma[31:0]),
        .pd0_alpha      (pd_alpha[31:0]),
        .pd0_beta       (pd_beta[31:0]),
        .pd0_kcol       (pd_kcol[31:0]),
        .pd0_jchirp     (pd_jchirp[31:0]),
        .pd0_kjerk      (pd_kjerk[31:0]),
        .pd1_valid      (pd_valid[1]),
        .pd1_ready      (pd_ready[1]),
        .pd1_kind       (pd_kind[3:2]),
        .pd1_tag        (pd_tag[1]),
        .pd1_rbuf       (pd_rbuf[1]),
        .pd1_prn        (pd_prn[11:6]),
        .pd1_freq       (pd_freq[95:48]),
        .pd1_chirp      (pd_chirp[63:32]),
        .pd1_sigma      (pd_sigma[63:32]),
        .pd1_alpha      (pd_alpha[63:32]),
        .pd1_beta       (pd_beta[63:32]),
        .pd1_kcol       (pd_kcol[63:32]),
        .pd1_jchirp     (pd_jchirp[63:32]),
        .pd1_kjerk      (pd_kjerk[63:32]),
        .rep_done       (rep_done[0]),
        .lane_idle      (lane_idle),
        .pass_scanned   (pass_scanned),
        .clear_req      (clear_req),
        .clearing       (clearing),
        .abort_req      (abort_req),
        .abort_ack      (abort_ack),
        .pi_valid       (pi_valid),
        .pi_ready       (pi_ready),
        .pi_kind        (pi_kind),
        .pi_job         (pi_job),
        .pi_prn         (pi_prn),
        .pi_rate        (pi_rate),
        .pi_window      (pi_window),
        .pi_last_of_prn (pi_last_of_prn),
        .pi_flags       (pi_flags),
        .pi_status      (pi_status),
        .pi_passes      (pi_passes),
        .peak_busy      (peak_busy),
        .busy           (seq_busy),
        .done           (seq_done),
        .aborted        (seq_aborted),
        .error          (seq_error),
        .passes         (seq_passes),
        .job_end        (job_end),
        .job_start      (job_start),
        .job_error      (job_error),
        .job_status     (job_status),
        .job_passes     (job_passes)
    );

    // Hypothesis lanes
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : lanes
            acq_lane #(.LANE(lane)) u_lane (
                .clk        (clk_core),
                .rst_n      (rst_dp_n),
                .ctl_phase  (ctl_phase),
                .pd_valid   (pd_valid[lane]),
                .pd_ready   (pd_ready[lane]),
                .pd_kind    (pd_kind[2 * lane +: 2]),
                .pd_tag     (pd_tag[lane]),
                .pd_slot    (cfg_slot),
                .pd_rbuf    (pd_rbuf[lane]),
                .pd_prn     (pd_prn[6 * lane +: 6]),
                .pd_freq    (pd_freq[48 * lane +: 48]),
                .pd_chirp   (pd_chirp[32 * lane +: 32]),
                .pd_sigma   (pd_sigma[32 * lane +: 32]),
                .pd_alpha   (pd_alpha[32 * lane +: 32]),
                .pd_beta    (pd_beta[32 * lane +: 32]),
                .pd_kcol    (pd_kcol[32 * lane +: 32]),
                .pd_jchirp  (pd_jchirp[32 * lane +: 32]),
                .pd_kjerk   (pd_kjerk[32 * lane +: 32]),
                .pd_fscale  (cfg_fscale),
                .pd_iscale  (cfg_iscale),
                .pd_rscale  (cfg_rscale),
                .pd_mshift  (cfg_mshift),
                .rq_valid   (rq_valid[lane]),
                .rq_ready   (rq_ready[lane]),
                .rq_word    (rq_word[19 * lane +: 19]),
                .rq_len     (rq_len[11 * lane +: 11]),
                .rd_valid   (rd_valid[lane]),
                .rd_ready   (rd_ready[lane]),
                .rd_data    (rd_data[36 * lane +: 36]),
                .rep_we     (rep_we[lane]),
                .rep_wbuf   (rep_wbuf[lane]),
                .rep_waddr  (rep_waddr[11 * lane +: 11]),
                .rep_wdata  (rep_wdata[20 * lane +: 20]),
                .rep_ren    (rep_ren[lane]),
                .rep_rbuf   (rep_rbuf[lane]),
                .rep_raddr  (rep_raddr[11 * lane +: 11]),
                .rep_rdata  (rep_rdata[20 * lane +: 20]),
                .rep_done   (rep_done[lane]),
                .u_valid    (u_valid[lane]),
                .u_ready    (u_ready[lane]),
                .u_row      (u_row[11 * lane +: 11]),
                .u_col      (u_col[5 * lane +: 5]),
                .u_re       (u_re[14 * lane +: 14]),
                .u_im       (u_im[14 * lane +: 14]),
                .u_tag      (u_tag[lane]),
                .u_last     (u_last[lane]),
                .u_rowend   (u_rowend[lane]),
                .u_segment  (u_segment[5 * lane +: 5]),
                .seg_dmax   (seg_dmax[6 * lane +: 6]),
                .seg_dmin   (seg_dmin[6 * lane +: 6]),
                .idle       (lane_idle[lane]),
                .track_drop (track_drop[lane]),
                .stall      (lane_stall[lane]),
                .corr_valid   (corr_valid[lane]),
                .corr_tag     (corr_tag[lane]),
                .corr_segment (corr_segment[5 * lane +: 5]),
                .corr_block   (corr_block[4 * lane +: 4]),
                .corr_delay   (corr_delay[11 * lane +: 11]),
                .corr_re      (corr_re[9 * lane +: 9]),
                .corr_im      (corr_im[9 * lane +: 9])
            );
        end
    endgenerate

    // Lane 1 writes no replica and its column bounds equal lane 0's. The
    // stall counters count from the accumulator's pulses.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [47:0] lane1_unused = {rep_we[1], rep_wbuf[1], rep_waddr[21:11], rep_wdata[39:20],
                                rep_done[1], seg_dmax[11:6], seg_dmin[11:6], lane_stall};
    /* verilator lint_on UNUSEDSIGNAL */

    // Replica store
    acq_replica u_replica (
        .clk       (clk_core),
        .rst_n     (rst_dp_n),
        .rep_we    (rep_we[0]),
        .rep_wbuf  (rep_wbuf[0]),
        .rep_waddr (rep_waddr[10:0]),
        .rep_wdata (rep_wdata[19:0]),
        .rep_ren   (rep_ren),
        .rep_rbuf  (rep_rbuf),
        .rep_raddr (rep_raddr),
        .rep_rdata (rep_rdata)
    );

    // Capture path
    acq_capture #(.WORDS(CAPTURE_WORDS)) u_capture (
        .clk_adc            (clk_adc),
        .rst_adc_n          (rst_adc_n),
        .rst_async_n        (rst_async_n),
        .adc_i              (adc_i_q),
        .adc_q              (adc_q_q),
        .adc_ovr            (adc_ovr_q),
        .clk_core           (clk_core),
        .rst_regs_n         (rst_regs_n),
        .rst_core_n         (rst_core_n),
        .ctl_phase          (ctl_phase),
        .core_reset         (rst_core_bit),
        .adc_reset          (rst_adc_bit),
        .sram_reset         (rst_sram_bit | dp_abort),
        .arm                (cap_arm),
        .arm_slot           (cap_slot),
        .if_freq            (cap_if_freq),
        .cap_shift          (cap_shift),
        .loss_cycles        (cap_loss_cycles),
        .search_busy        (seq_busy | start),
        .search_slot        (cfg_slot),
        .cw_valid           (cw_valid),
        .cw_ready           (cw_ready),
        .cw_word            (cw_word),
        .cw_data            (cw_data),
        .cw_last            (cw_last),
        .clk_sram           (clk_sram),
        .rst_sram_n         (rst_sram_n),
        .cw_last_done       (cw_last_done),
        .slot_valid         (slot_valid),
        .clock_lost         (adc_clock_lost),
        .capture_active     (capture_active),
        .capture_refused    (capture_refused),
        .stamp_valid        (stamp_valid),
        .slot0_stamp        (slot0_stamp),
        .slot1_stamp        (slot1_stamp),
        .sample_count_valid (sample_count_valid),
        .sample_count       (sample_count),
        .lost_event         (adc_lost_event),
        .done_event         (capture_done_event),
        .back_event         (capture_back_event),
        .start_event        (capture_start_event),
        .capture_slot       (capture_slot),
        .done_valid         (capture_done_valid)
    );

    // SRAM controller
    acq_sram_ctrl u_sram_ctrl (
        .clk_core     (clk_core),
        .rst_core_n   (rst_dp_n),
        .clk_sram     (clk_sram),
        .rst_sram_n   (rst_sram_n),
        .rq_valid     (rq_valid),
        .rq_ready     (rq_ready),
        .rq_word      (rq_word),
        .rq_len       (rq_len),
        .rd_valid     (rd_valid),
        .rd_ready     (rd_ready),
        .rd_data      (rd_data),
        .cw_valid     (cw_valid),
        .cw_ready     (cw_ready),
        .cw_word      (cw_word),
        .cw_data      (cw_data),
        .cw_last      (cw_last),
        .cw_last_done (cw_last_done),
        .sram_a_d     (sram_a_d),
        .sram_we_n_d  (sram_we_n_d),
        .sram_ce_n_d  (sram_ce_n_d),
        .sram_adv_d   (sram_adv_d),
        .sram_bw_n_d  (sram_bw_n_d),
        .sram_oe_n_d  (sram_oe_n_d),
        .sram_dq_o_d  (sram_dq_o_d),
        .sram_dq_oe_d (sram_dq_oe_d),
        .sram_dq_i_q  (sram_dq_i_q)
    );

    // Accumulator
    acq_accum u_accum (
        .clk       (clk_core),
        .rst_n     (rst_dp_n),
        .ctl_phase (ctl_phase),
        .u_valid   (u_valid),
        .u_ready   (u_ready),
        .u_row     (u_row),
        .u_col     (u_col),
        .u_re      (u_re),
        .u_im      (u_im),
        .u_tag     (u_tag),
        .u_last    (u_last),
        .u_rowend  (u_rowend),
        .u_segment (u_segment),
        .seg_dmax  (seg_dmax[5:0]),
        .seg_dmin  (seg_dmin[5:0]),
        .pshift    (cfg_pshift),
        .clear_req (clear_req),
        .clearing  (clearing),
        .s_valid   (s_valid),
        .s_ready   (s_ready),
        .s_row     (s_row),
        .s_col     (s_col),
        .s_data    (s_data),
        .s_first   (s_first),
        .s_last    (s_last),
        .s_dmax    (s_dmax),
        .s_dmin    (s_dmin),
        .stall_l0  (stall_l0),
        .stall_l1  (stall_l1),
        .power_valid   (power_valid),
        .power_tag     (power_tag),
        .power_segment (power_segment),
        .power_row     (power_row),
        .power_col     (power_col),
        .power_value   (power_value)
    );

    // Peak search
    acq_peak u_peak (
        .clk            (clk_core),
        .rst_n          (rst_dp_n),
        .ctl_phase      (ctl_phase),
        .s_valid        (s_valid),
        .s_ready        (s_ready),
        .s_row          (s_row),
        .s_col          (s_col),
        .s_data         (s_data),
        .s_first        (s_first),
        .s_last         (s_last),
        .s_dmax         (s_dmax),
        .s_dmin         (s_dmin),
        .pi_valid       (pi_valid),
        .pi_ready       (pi_ready),
        .pi_kind        (pi_kind),
        .pi_job         (pi_job),
        .pi_prn         (pi_prn),
        .pi_rate        (pi_rate),
        .pi_window      (pi_window),
        .pi_last_of_prn (pi_last_of_prn),
        .pi_flags       (pi_flags),
        .pi_status      (pi_status),
        .pi_passes      (pi_passes),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .rec_last       (rec_last),
        .busy           (peak_busy),
        .pass_end       (pass_end),
        .pass_best      (pass_best)
    );

    // Trace unit. It runs in the core reset, not the datapath reset, so an
    // sram-reset abort leaves a shot running. Capture words are probed only
    // while the capture runs, so none is taken after its end event.
    acq_trace u_trace (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .ctl_phase       (ctl_phase),
        .arm             (trace_arm),
        .disarm          (trace_disarm),
        .force_trigger   (trace_force),
        .cfg_continuous  (trace_continuous),
        .cfg_source      (trace_source),
        .cfg_trigger     (trace_trigger),
        .cfg_event       (trace_event),
        .cfg_lane        (trace_lane),
        .cfg_both        (trace_both),
        .cfg_segment     (trace_segment),
        .cfg_any_segment (trace_any_segment),
        .cfg_block       (trace_block),
        .cfg_any_block   (trace_any_block),
        .cfg_first_row   (trace_first_row),
        .cfg_last_row    (trace_last_row),
        .cfg_pre         (trace_pre),
        .cfg_threshold   (trace_threshold),
        .cfg_mask        (trace_mask),
        .cfg_value       (trace_value),
        .cw_valid        (cw_valid & capture_active),
        .cw_ready        (cw_ready),
        .cw_word         (cw_word),
        .cw_data         (cw_data),
        .corr_valid      (corr_valid),
        .corr_tag        (corr_tag),
        .corr_segment    (corr_segment),
        .corr_block      (corr_block),
        .corr_delay      (corr_delay),
        .corr_re         (corr_re),
        .corr_im         (corr_im),
        .power_valid     (power_valid),
        .power_tag       (power_tag),
        .power_segment   (power_segment),
        .power_row       (power_row),
        .power_col       (power_col),
        .power_value     (power_value),
        .job_start       (job_start),
        .job_error       (job_error),
        .job_end         (job_end),
        .job_id          (cfg_job_id),
        .prn_mask        (cfg_prn_mask),
        .job_status      (job_status),
        .job_passes      (job_passes),
        .pass_end        (pass_end),
        .pass_best       (pass_best),
        .lost_event      (adc_lost_event),
        .back_event      (capture_back_event),
        .start_event     (capture_start_event),
        .done_event      (capture_done_event),
        .capture_slot    (capture_slot),
        .done_valid      (capture_done_valid),
        .sample_count    (sample_count[31:0]),
        .tr_valid        (tr_valid),
        .tr_ready        (tr_ready),
        .tr_data         (tr_data),
        .tr_last         (tr_last),
        .armed           (trace_armed),
        .triggered       (trace_triggered),
        .done            (trace_done),
        .lost_seen       (trace_lost_seen),
        .waiting         (trace_waiting),
        .lost_count      (trace_lost),
        .sent_count      (trace_sent),
        .irq_triggered   (trace_irq_triggered),
        .irq_done        (trace_irq_done)
    );

    // USB bridge
    acq_usb_bridge u_usb (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .clk_usb     (clk_usb),
        .rst_usb_n   (rst_usb_n),
        .rst_pin_n   (rst_pin_n),
        .rec_valid   (rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (rec_data),
        .rec_last    (rec_last),
        .tr_valid    (tr_valid),
        .tr_ready    (tr_ready),
        .tr_data     (tr_data),
        .tr_last     (tr_last),
        .usb_d_o_d   (usb_d_o_d),
        .usb_d_oe_d  (usb_d_oe_d),
        .usb_wr_n_d  (usb_wr_n_d),
        .usb_txe_n_f (usb_txe_n_f),
        .resent      (usb_resent),
        .dropped     (usb_dropped)
    );

endmodule
