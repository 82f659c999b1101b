// Hypothesis lane
//
// The front end turns pass descriptors into a stream of 2048-sample blocks.
// Each block goes through the forward transform, the replica multiply (or,
// for a replica block, into the replica store) and the inverse transform, and
// a small tag FIFO beside each transform carries the block's kind and
// position. The back end rounds the correlations into the segment store and
// runs the fine-Doppler bank on the previous segment, read from the same
// addresses, and the updates leave through a skid buffer. One registered
// enable stops the whole lane when it waits for snapshot words or when the
// skid buffer could not take another update.
module acq_lane #(
    parameter LANE = 0
) (
    input         clk,
    input         rst_n,
    input         ctl_phase,

    input         pd_valid,
    output        pd_ready,
    input  [1:0]  pd_kind,
    input         pd_tag,
    input         pd_slot,
    input         pd_rbuf,
    input  [5:0]  pd_prn,
    input  [47:0] pd_freq,
    input  [31:0] pd_chirp,
    input  [31:0] pd_sigma,
    input  [31:0] pd_alpha,
    input  [31:0] pd_beta,
    input  [31:0] pd_kcol,
    input  [31:0] pd_jchirp,
    input  [31:0] pd_kjerk,
    input  [10:0] pd_fscale,
    input  [10:0] pd_iscale,
    input  [10:0] pd_rscale,
    input  [3:0]  pd_mshift,

    output        rq_valid,
    input         rq_ready,
    output [18:0] rq_word,
    output [10:0] rq_len,
    input         rd_valid,
    output        rd_ready,
    input  [35:0] rd_data,

    output        rep_we,
    output        rep_wbuf,
    output [10:0] rep_waddr,
    output [19:0] rep_wdata,
    output        rep_ren,
    output        rep_rbuf,
    output [10:0] rep_raddr,
    input  [19:0] rep_rdata,
    output        rep_done,

    output        u_valid,
    input         u_ready,
    output [10:0] u_row,
    output [4:0]  u_col,
    output [13:0] u_re,
    output [13:0] u_im,
    output        u_tag,
    output        u_last,
    output        u_rowend,
    output [4:0]  u_segment,
    output [5:0]  seg_dmax,
    output [5:0]  seg_dmin,

    output        idle,
    output        track_drop,
    output        stall,

    output        corr_valid,
    output        corr_tag,
    output [4:0]  corr_segment,
    output [3:0]  corr_block,
    output [10:0] corr_delay,
    output [8:0]  corr_re,
    output [8:0]  corr_im
);

    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_REPLICA = 2'd1;
    localparam [1:0] KIND_FLUSH = 2'd2;

    localparam TAGW = 2 + 1 + 5 + 4 + 1 + 11 + 8 + 11 + 4;
    localparam SKIDW = 5 + 11 + 5 + 14 + 14 + 3;
    localparam SKID_DEPTH = 4;

    // Clock gate and its enable copies. The enable flops, the stall flag and the skid buffer
    // run on the free clock, since they decide the gate.
    wire need_word;
    wire skid_push;
    wire [2:0] skid_count;
    wire output_room = ({1'b0, skid_count} + {3'd0, skid_push}) <= SKID_DEPTH - 1;
    wire input_ready = !(need_word && !rd_valid);
    wire enable_next = input_ready && output_room;

    // One copy per sub-unit, because the enable reaches every flop of the lane
    wire enable_control, enable_frontend, enable_forward;
    wire enable_multiply, enable_inverse, enable_backend;

    acq_lane_enable copy_control (.clk(clk), .rst_n(rst_n), .next(enable_next), .enable(enable_control));
    acq_lane_enable copy_frontend (.clk(clk), .rst_n(rst_n), .next(enable_next), .enable(enable_frontend));
    acq_lane_enable copy_forward (.clk(clk), .rst_n(rst_n), .next(enable_next), .enable(enable_forward));
    acq_lane_enable copy_multiply (.clk(clk), .rst_n(rst_n), .next(enable_next), .enable(enable_multiply));
    acq_lane_enable copy_inverse (.clk(clk), .rst_n(rst_n), .next(enable_next), .enable(enable_inverse));
    acq_lane_enable copy_backend (.clk(clk), .rst_n(rst_n), .next(enable_next), .enable(enable_backend));

    reg stall_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stall_q <= 1'b0;
        else
            stall_q <= !output_room;
    end

    wire gclk;
    wire gen;

    acq_icg gate (
        .clk(clk),
        .en(enable_control),
        .test_en(1'b0),
        .gclk(gclk),
        .gen(gen)
    );

    assign stall = stall_q;

    // Front end
    wire            tag_push;
    wire [TAGW-1:0] tag_data;
    wire            fft_in_valid, fft_in_first;
    wire [10:0]     fft_in_scale;
    wire [9:0]      fft_in_re, fft_in_im;
    wire            frontend_quiet;
    reg             flush_done;
    reg             replica_pending;

    acq_lane_frontend #(.LANE(LANE)) frontend (
        .clk(gclk), .rst_n(rst_n), .gen(enable_frontend), .ctl_phase(ctl_phase),
        .pd_valid(pd_valid), .pd_ready(pd_ready), .pd_kind(pd_kind), .pd_tag(pd_tag),
        .pd_slot(pd_slot), .pd_rbuf(pd_rbuf), .pd_prn(pd_prn), .pd_freq(pd_freq),
        .pd_chirp(pd_chirp), .pd_sigma(pd_sigma), .pd_alpha(pd_alpha), .pd_beta(pd_beta),
        .pd_kcol(pd_kcol), .pd_jchirp(pd_jchirp), .pd_kjerk(pd_kjerk), .pd_fscale(pd_fscale),
        .pd_iscale(pd_iscale), .pd_rscale(pd_rscale), .pd_mshift(pd_mshift),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_word(rq_word), .rq_len(rq_len),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .flush_done(flush_done), .replica_pending(replica_pending),
        .need_word(need_word), .quiet(frontend_quiet),
        .tag_push(tag_push), .tag_data(tag_data),
        .fft_valid(fft_in_valid), .fft_first(fft_in_first), .fft_scale(fft_in_scale),
        .fft_re(fft_in_re), .fft_im(fft_in_im)
    );

    // Forward transform and its tags
    wire            fft_out_valid, fft_out_first;
    wire [9:0]      fft_out_re, fft_out_im;
    wire [TAGW-1:0] forward_head;
    wire            forward_pop = enable_forward && fft_out_valid && fft_out_first;

    acq_fft_dif forward (
        .clk(gclk), .rst_n(rst_n), .gen(enable_forward),
        .in_valid(fft_in_valid), .in_first(fft_in_first), .in_scale(fft_in_scale),
        .in_re(fft_in_re), .in_im(fft_in_im),
        .out_valid(fft_out_valid), .out_first(fft_out_first),
        .out_re(fft_out_re), .out_im(fft_out_im)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire            forward_empty;
    wire [2:0]      forward_count;
    /* verilator lint_on UNUSEDSIGNAL */

    acq_lane_fifo #(.WIDTH(TAGW), .DEPTH(4), .ABITS(2)) forward_tags (
        .clk(gclk), .rst_n(rst_n), .gen(enable_forward),
        .push(tag_push), .din(tag_data), .pop(forward_pop),
        .dout(forward_head), .empty(forward_empty), .count(forward_count)
    );

    // Replica multiply
    reg  [TAGW-1:0] multiply_tag_q;
    reg  [10:0]     multiply_index_q;
    wire [TAGW-1:0] multiply_tag = fft_out_first ? forward_head : multiply_tag_q;
    wire [10:0]     multiply_index = fft_out_first ? 11'd0 : multiply_index_q + 11'd1;
    wire [1:0]      multiply_kind = multiply_tag[TAGW-1 -: 2];

    assign rep_ren = enable_multiply && fft_out_valid && multiply_kind == KIND_DATA;
    assign rep_rbuf = multiply_tag[TAGW-13];
    assign rep_raddr = multiply_index;

    reg            m1_valid, m1_first;
    reg [TAGW-1:0] m1_tag;
    reg [10:0]     m1_index;
    reg signed [9:0] m1_re, m1_im;

    reg            m2_valid, m2_first;
    reg [TAGW-1:0] m2_tag;
    reg signed [19:0] m2_rr, m2_ii, m2_ri, m2_ir;

    reg            m3_valid, m3_first;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [TAGW-1:0] m3_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [9:0]      m3_re, m3_im;

    wire signed [9:0] replica_re = rep_rdata[9:0];
    wire signed [9:0] replica_im = rep_rdata[19:10];
    wire [1:0] m1_kind = m1_tag[TAGW-1 -: 2];
    wire [1:0] m2_kind = m2_tag[TAGW-1 -: 2];
    wire [3:0] m2_shift = m2_tag[3:0];

    // rnd(x, MSHIFT) then sat10
    wire signed [21:0] product_re = {{2{m2_rr[19]}}, m2_rr} - {{2{m2_ii[19]}}, m2_ii};
    wire signed [21:0] product_im = {{2{m2_ri[19]}}, m2_ri} + {{2{m2_ir[19]}}, m2_ir};
    wire signed [21:0] round_half = (m2_shift == 4'd0) ? 22'sd0 : (22'sd1 <<< (m2_shift - 4'd1));
    wire signed [21:0] scaled_re = (product_re + round_half) >>> m2_shift;
    wire signed [21:0] scaled_im = (product_im + round_half) >>> m2_shift;

    function [9:0] sat10;
        input signed [21:0] value;
        begin
            if (value > 22'sd511)
                sat10 = 10'd511;
            else if (value < -22'sd512)
                sat10 = 10'h200;
            else
                sat10 = value[9:0];
        end
    endfunction

    // Replica block output, S[i] = (xr, sat10(-xi))
    wire [9:0] replica_conj = (m1_im == -10'sd512) ? 10'd511 : -m1_im;
    reg        replica_done_q;

    generate
        if (LANE == 0) begin : replica_write
            assign rep_we = enable_multiply && m1_valid && m1_kind == KIND_REPLICA;
        end else begin : no_replica_write
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = &{1'b0, m1_kind};
            /* verilator lint_on UNUSEDSIGNAL */
            assign rep_we = 1'b0;
        end
    endgenerate
    assign rep_wbuf = m1_tag[TAGW-13];
    assign rep_waddr = m1_index;
    assign rep_wdata = {replica_conj, m1_re};
    assign rep_done = replica_done_q && gen;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_tag_q <= {TAGW{1'b0}};
            multiply_index_q <= 11'd0;
            m1_valid <= 1'b0;
            m1_first <= 1'b0;
            m1_tag <= {TAGW{1'b0}};
            m1_index <= 11'd0;
            m1_re <= 10'sd0;
            m1_im <= 10'sd0;
            m2_valid <= 1'b0;
            m2_first <= 1'b0;
            m2_tag <= {TAGW{1'b0}};
            m2_rr <= 20'sd0;
            m2_ii <= 20'sd0;
            m2_ri <= 20'sd0;
            m2_ir <= 20'sd0;
            m3_valid <= 1'b0;
            m3_first <= 1'b0;
            m3_tag <= {TAGW{1'b0}};
            m3_re <= 10'd0;
            m3_im <= 10'd0;
        end else if (enable_multiply) begin
            if (fft_out_valid) begin
                multiply_tag_q <= multiply_tag;
                multiply_index_q <= multiply_index;
            end
            m1_valid <= fft_out_valid;
            m1_first <= fft_out_first;
            m1_tag <= multiply_tag;
            m1_index <= multiply_index;
            m1_re <= fft_out_re;
            m1_im <= fft_out_im;

            m2_valid <= m1_valid;
            m2_first <= m1_first;
            m2_tag <= m1_tag;
            m2_rr <= m1_re * replica_re;
            m2_ii <= m1_im * replica_im;
            m2_ri <= m1_re * replica_im;
            m2_ir <= m1_im * replica_re;

            m3_valid <= m2_valid;
            m3_first <= m2_first;
            m3_tag <= m2_tag;
            m3_re <= (m2_kind == KIND_DATA) ? sat10(scaled_re) : 10'd0;
            m3_im <= (m2_kind == KIND_DATA) ? sat10(scaled_im) : 10'd0;
        end
    end

    // Replica status, the done pulse held for the control phase
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            replica_done_q <= 1'b0;
            replica_pending <= 1'b0;
        end else if (gen) begin
            if (rep_we && m1_index == 11'd2047)
                replica_done_q <= 1'b1;
            else if (ctl_phase)
                replica_done_q <= 1'b0;

            if (tag_push && tag_data[TAGW-1 -: 2] == KIND_REPLICA && LANE == 0)
                replica_pending <= 1'b1;
            else if (rep_we && m1_index == 11'd2047)
                replica_pending <= 1'b0;
        end
    end

    // Inverse transform and its tags: {kind, pass tag, segment, block, rbuf, dd, dcol}
    localparam BTAGW = TAGW - 15;
    wire             ifft_out_valid, ifft_out_first;
    wire [9:0]       ifft_out_re, ifft_out_im;
    wire [BTAGW-1:0] inverse_head;
    wire             inverse_pop = enable_inverse && ifft_out_valid && ifft_out_first;

    acq_ifft_dit inverse (
        .clk(gclk), .rst_n(rst_n), .gen(enable_inverse),
        .in_valid(m3_valid), .in_first(m3_first), .in_scale(m3_tag[14:4]),
        .in_re(m3_re), .in_im(m3_im),
        .out_valid(ifft_out_valid), .out_first(ifft_out_first),
        .out_re(ifft_out_re), .out_im(ifft_out_im)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    wire       inverse_empty;
    wire [2:0] inverse_count;
    /* verilator lint_on UNUSEDSIGNAL */

    acq_lane_fifo #(.WIDTH(BTAGW), .DEPTH(4), .ABITS(2)) inverse_tags (
        .clk(gclk), .rst_n(rst_n), .gen(enable_inverse),
        .push(enable_inverse && m3_valid && m3_first), .din(m3_tag[TAGW-1:15]), .pop(inverse_pop),
        .dout(inverse_head), .empty(inverse_empty), .count(inverse_count)
    );

    // Inverse transform output and its tag
    reg  [BTAGW-1:0] inverse_tag_q;
    reg  [10:0]      inverse_index_q;
    wire [BTAGW-1:0] inverse_tag = ifft_out_first ? inverse_head : inverse_tag_q;
    wire [10:0]      inverse_index = ifft_out_first ? 11'd0 : inverse_index_q + 11'd1;
    wire [1:0]       inverse_kind = inverse_tag[BTAGW-1 -: 2];
    wire             inverse_item = ifft_out_valid && (inverse_kind == KIND_DATA || inverse_kind == KIND_FLUSH);
    wire             inverse_first = ifft_out_first && inverse_tag[BTAGW-9 -: 4] == 4'd0;

    /* verilator lint_off UNUSEDSIGNAL */
    function [8:0] corr9;
        input [9:0] value;
        reg signed [10:0] half_up;
        begin
            half_up = {value[9], value} + 11'sd1;
            corr9 = (half_up[10:1] == 10'sd256) ? 9'd255 : half_up[9:1];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // Back end: correlation rounding and segment bookkeeping. The item is
    // registered once after the transform, because the tag choice at the
    // first output word and the segment store's address would not fit in
    // one core cycle together.
    reg              item, item_first;
    reg [BTAGW-1:0]  back_tag;
    reg [10:0]       back_index;
    reg [17:0]       corr;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            inverse_tag_q <= {BTAGW{1'b0}};
            inverse_index_q <= 11'd0;
            item <= 1'b0;
            item_first <= 1'b0;
            back_tag <= {BTAGW{1'b0}};
            back_index <= 11'd0;
            corr <= 18'd0;
        end else if (enable_backend) begin
            if (ifft_out_valid) begin
                inverse_tag_q <= inverse_tag;
                inverse_index_q <= inverse_index;
            end

            item <= inverse_item;
            item_first <= inverse_first;
            if (inverse_item) begin
                back_tag <= inverse_tag;
                back_index <= inverse_index;
                corr <= {corr9(ifft_out_im), corr9(ifft_out_re)};
            end
        end
    end

    wire [1:0]  back_kind = back_tag[BTAGW-1 -: 2];
    wire        back_pass = back_tag[BTAGW-3];
    wire [4:0]  back_segment = back_tag[BTAGW-4 -: 5];
    wire [3:0]  back_block = back_tag[BTAGW-9 -: 4];
    wire [10:0] back_dd = back_tag[18:8];
    wire signed [7:0] back_dcol = back_tag[7:0];

    wire item_final = back_block == 4'd9 && back_index == 11'd2047;
    wire flush_end = enable_backend && item && back_kind == KIND_FLUSH && item_final;

    // Trace probe at the segment store write
    assign corr_valid   = enable_backend && item && back_kind == KIND_DATA;
    assign corr_tag     = back_pass;
    assign corr_segment = back_segment;
    assign corr_block   = back_block;
    assign corr_delay   = back_index;
    assign corr_re      = corr[8:0];
    assign corr_im      = corr[17:9];

    // Segment being written and segment being read by the Horner bank
    reg               write_valid, write_pass, write_last;
    reg [4:0]         write_segment, read_segment;
    reg [10:0]        write_dd;
    reg signed [7:0]  write_dcol, write_dmax, write_dmin;
    reg               read_valid, read_pass, read_last;
    reg [10:0]        read_dd;
    reg signed [7:0]  read_dcol, read_dmax, read_dmin;

    wire signed [7:0] running_dmax = (back_segment == 5'd0 || back_dcol > write_dmax) ? back_dcol : write_dmax;
    wire signed [7:0] running_dmin = (back_segment == 5'd0 || back_dcol < write_dmin) ? back_dcol : write_dmin;

    // Delay-major position t = 10 d + j of the item
    reg  [3:0]  horner_block_q;
    reg  [10:0] horner_delay_q;
    wire        horner_wrap = horner_block_q == 4'd9;
    wire [3:0]  horner_block = item_first ? 4'd0 : horner_wrap ? 4'd0 : horner_block_q + 4'd1;
    wire [10:0] horner_delay = item_first ? 11'd0 : horner_wrap ? horner_delay_q + 11'd1 : horner_delay_q;

    reg        b1_valid;
    reg [3:0]  b1_block;
    reg [10:0] b1_delay;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_pass <= 1'b0;
            write_last <= 1'b0;
            write_segment <= 5'd0;
            write_dd <= 11'd0;
            write_dcol <= 8'sd0;
            write_dmax <= 8'sd0;
            write_dmin <= 8'sd0;
            read_valid <= 1'b0;
            read_pass <= 1'b0;
            read_last <= 1'b0;
            read_segment <= 5'd0;
            read_dd <= 11'd0;
            read_dcol <= 8'sd0;
            read_dmax <= 8'sd0;
            read_dmin <= 8'sd0;
            horner_block_q <= 4'd0;
            horner_delay_q <= 11'd0;
            b1_valid <= 1'b0;
            b1_block <= 4'd0;
            b1_delay <= 11'd0;
            flush_done <= 1'b0;
        end else if (enable_backend) begin
            if (item) begin
                horner_block_q <= horner_block;
                horner_delay_q <= horner_delay;
            end

            if (item && item_first) begin
                read_valid <= write_valid;
                read_pass <= write_pass;
                read_last <= write_last;
                read_segment <= write_segment;
                read_dd <= write_dd;
                read_dcol <= write_dcol;
                read_dmax <= write_dmax;
                read_dmin <= write_dmin;
                write_valid <= back_kind == KIND_DATA;
                write_pass <= back_pass;
                write_last <= back_segment == 5'd19;
                write_segment <= back_segment;
                write_dd <= back_dd;
                write_dcol <= back_dcol;
                write_dmax <= running_dmax;
                write_dmin <= running_dmin;
            end

            if (flush_end)
                flush_done <= 1'b1;
            else if (tag_push && tag_data[TAGW-1 -: 2] == KIND_FLUSH)
                flush_done <= 1'b0;

            b1_valid <= item;
            b1_block <= horner_block;
            b1_delay <= horner_delay;
        end
    end

    // Segment store
    wire [17:0] stored;

    acq_segment_store store (
        .clk(gclk), .rst_n(rst_n), .gen(enable_backend),
        .restart(flush_end),
        .in_valid(item), .in_first(item_first), .in_write(back_kind == KIND_DATA),
        .in_data(corr),
        .rd_data(stored)
    );

    // Fine-Doppler bank, context {segment, valid, pass, last, row, column base, dmax, dmin}
    localparam CTXW = 5 + 1 + 1 + 1 + 11 + 9 + 8 + 8;
    wire [10:0] b1_row = b1_delay + read_dd;
    wire signed [8:0] b1_column = {read_dcol[7], read_dcol} + 9'sd6 + (LANE != 0 ? 9'sd10 : 9'sd0);
    wire [CTXW-1:0] b1_ctx = {read_segment, read_valid, read_pass, read_last, b1_row, b1_column, read_dmax, read_dmin};

    wire            cell_valid;
    wire [3:0]      cell_index;
    wire [13:0]     cell_re, cell_im;
    wire [CTXW-1:0] cell_ctx;
    wire            horner_busy;

    // The macro's clock-to-output and the bank select leave no room for the recursion, so the
    // correlation is registered once more before the bank.
    reg            b2_valid;
    reg [3:0]      b2_block;
    reg [17:0]     b2_stored;
    reg [CTXW-1:0] b2_ctx;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            b2_valid <= 1'b0;
            b2_block <= 4'd0;
            b2_stored <= 18'd0;
            b2_ctx <= {CTXW{1'b0}};
        end else if (enable_backend) begin
            b2_valid <= b1_valid;
            b2_block <= b1_block;
            b2_stored <= stored;
            b2_ctx <= b1_ctx;
        end
    end

    acq_horner_bank #(.CTXW(CTXW)) horner (
        .clk(gclk), .rst_n(rst_n), .gen(enable_backend),
        .in_valid(b2_valid), .in_first(b2_block == 4'd0), .in_last(b2_block == 4'd9),
        .in_re(b2_stored[8:0]), .in_im(b2_stored[17:9]), .in_ctx(b2_ctx),
        .out_valid(cell_valid), .out_cell(cell_index), .out_re(cell_re), .out_im(cell_im),
        .out_ctx(cell_ctx), .busy(horner_busy)
    );

    // Column check and output
    wire [4:0]  cell_segment = cell_ctx[CTXW-1 -: 5];
    wire        cell_send = cell_ctx[CTXW-6];
    wire        cell_pass = cell_ctx[CTXW-7];
    wire        cell_last = cell_ctx[CTXW-8];
    wire [10:0] cell_row = cell_ctx[CTXW-9 -: 11];
    wire signed [8:0] cell_base = cell_ctx[24:16];
    wire signed [8:0] cell_column = cell_base + $signed({5'd0, cell_index});
    wire        cell_inside = cell_column >= 9'sd0 && cell_column <= 9'sd31;
    wire        cell_rowend = cell_index == 4'd9 || cell_column == 9'sd31;

    assign skid_push = enable_backend && cell_valid && cell_send && cell_inside;
    wire   drop = enable_backend && cell_valid && cell_send && !cell_inside;

    // A drop is held for the control phase, so two drops in one control-phase period count once
    reg       drop_q;
    reg [5:0] dmax_q, dmin_q;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q <= 1'b0;
            dmax_q <= 6'd0;
            dmin_q <= 6'd0;
        end else if (enable_backend) begin
            if (drop)
                drop_q <= 1'b1;
            else if (ctl_phase)
                drop_q <= 1'b0;
            if (skid_push && cell_last) begin
                dmax_q <= cell_ctx[13:8];
                dmin_q <= cell_ctx[5:0];
            end
        end
    end

    assign track_drop = drop_q && enable_backend;
    assign seg_dmax = dmax_q;
    assign seg_dmin = dmin_q;

    // Skid buffer, outside the gate so that the accumulator can drain it while the lane waits
    wire [SKIDW-1:0] skid_in = {cell_segment, cell_row, cell_column[4:0], cell_re, cell_im, cell_pass, cell_last,
                                cell_rowend};
    wire [SKIDW-1:0] skid_out;
    wire             skid_empty;

    acq_lane_fifo #(.WIDTH(SKIDW), .DEPTH(SKID_DEPTH), .ABITS(2)) skid (
        .clk(clk), .rst_n(rst_n), .gen(1'b1),
        .push(skid_push), .din(skid_in), .pop(u_valid && u_ready),
        .dout(skid_out), .empty(skid_empty), .count(skid_count)
    );

    assign u_valid = !skid_empty;
    assign {u_segment, u_row, u_col, u_re, u_im, u_tag, u_last, u_rowend} = skid_out;

    // Idle once the end of job has gone through
    reg flushed;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n)
            flushed <= 1'b1;
        else if (gen) begin
            if (tag_push && (tag_data[TAGW-1 -: 2] == KIND_DATA || tag_data[TAGW-1 -: 2] == KIND_REPLICA))
                flushed <= 1'b0;
            else if (flush_end)
                flushed <= 1'b1;
        end
    end

    assign idle = flushed && frontend_quiet && !m1_valid && !m2_valid && !m3_valid && !item && !b1_valid && !b2_valid &&
                  !horner_busy && skid_empty;

endmodule
