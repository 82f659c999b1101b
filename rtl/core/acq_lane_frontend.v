// Lane front end: pass descriptors, block requests, sample stream
//
// The issuer walks the blocks of a pass, computes each block's start from the
// slip generator, sends its SRAM request and queues a block record. The
// chirp, column and delay generators step once per segment. Their values
// travel with the record, and the sampler loads the chirp and the NCO start
// at a segment's first block. The sampler takes one record at a time and makes
// 2048 samples: snapshot samples mixed with the dechirping NCO, C/A samples
// for a replica block, or zeros for the flush and padding blocks at the end
// of a job. The issuer holds a pass's parameters until the sampler has taken
// the pass's last record, so a one-block replica pass cannot be overtaken.
module acq_lane_frontend #(
    parameter LANE = 0,
    // Tag: {kind, pass tag, segment, block, replica buffer, dd, dcol, iscale, mshift}
    parameter TAGW = 2 + 1 + 5 + 4 + 1 + 11 + 8 + 11 + 4
) (
    input             clk,
    input             rst_n,
    input             gen,
    input             ctl_phase,

    input             pd_valid,
    output            pd_ready,
    input  [1:0]      pd_kind,
    input             pd_tag,
    input             pd_slot,
    input             pd_rbuf,
    input  [5:0]      pd_prn,
    input  [47:0]     pd_freq,
    input  [31:0]     pd_chirp,
    input  [31:0]     pd_sigma,
    input  [31:0]     pd_alpha,
    input  [31:0]     pd_beta,
    input  [31:0]     pd_kcol,
    input  [31:0]     pd_jchirp,
    input  [31:0]     pd_kjerk,
    input  [10:0]     pd_fscale,
    input  [10:0]     pd_iscale,
    input  [10:0]     pd_rscale,
    input  [3:0]      pd_mshift,

    output            rq_valid,
    input             rq_ready,
    output [18:0]     rq_word,
    output [10:0]     rq_len,
    input             rd_valid,
    output            rd_ready,
    input  [35:0]     rd_data,

    input             flush_done,
    input             replica_pending,
    output            need_word,
    output            quiet,

    output            tag_push,
    output [TAGW-1:0] tag_data,
    output            fft_valid,
    output            fft_first,
    output [10:0]     fft_scale,
    output [9:0]      fft_re,
    output [9:0]      fft_im
);

    `include "acq_tables.vh"

    // Block kinds, also used in the tags
    localparam [1:0] KIND_DATA = 2'd0;
    localparam [1:0] KIND_REPLICA = 2'd1;
    localparam [1:0] KIND_FLUSH = 2'd2;
    localparam [1:0] KIND_PAD = 2'd3;


    // Prefetched descriptor
    reg        next_valid;
    reg [1:0]  next_kind;
    reg        next_tag, next_slot, next_rbuf;
    reg [5:0]  next_prn;
    reg [47:0] next_freq;
    reg [31:0] next_chirp, next_sigma, next_alpha, next_beta, next_kcol;
    reg [31:0] next_jchirp, next_kjerk;
    reg [10:0] next_fscale, next_iscale, next_rscale;
    reg [3:0]  next_mshift;

    assign pd_ready = gen && ctl_phase && !next_valid;
    wire pd_take = pd_valid && pd_ready;

    // Issuer's pass
    reg [1:0]  cur_kind;
    reg        cur_tag, cur_slot, cur_rbuf;
    reg [5:0]  cur_prn;
    reg [47:0] cur_freq;
    reg [31:0] cur_chirp, cur_sigma, cur_alpha, cur_beta, cur_kcol;
    reg [31:0] cur_jchirp, cur_kjerk;
    reg [10:0] cur_fscale, cur_iscale, cur_rscale;
    reg [3:0]  cur_mshift;

    localparam [2:0] ISSUE_IDLE = 3'd0;
    localparam [2:0] ISSUE_SETUP = 3'd1;
    localparam [2:0] ISSUE_START = 3'd2;
    localparam [2:0] ISSUE_REQUEST = 3'd3;
    localparam [2:0] ISSUE_FLUSH = 3'd4;
    localparam [2:0] ISSUE_PAD = 3'd5;

    reg [2:0]  issue_state;
    reg [4:0]  issue_segment;
    reg [3:0]  issue_block;
    reg [18:0] issue_base;
    reg [18:0] issue_start;
    reg        issue_first;

    // Block record queue, one entry: {kind, first of pass, segment, block, odd start, dd, dcol, chirp}
    localparam RECW = 2 + 1 + 5 + 4 + 1 + 11 + 8 + 32;
    reg            queue_valid;
    reg [RECW-1:0] queue_record;
    wire           queue_pop;

    // Generator start values, shift-and-add on sign-extended inputs
    wire [39:0] sigma40 = {{8{cur_sigma[31]}}, cur_sigma};
    wire [39:0] alpha40 = {{8{cur_alpha[31]}}, cur_alpha};
    wire [39:0] beta40 = {{8{cur_beta[31]}}, cur_beta};
    wire [39:0] kcol40 = {{8{cur_kcol[31]}}, cur_kcol};
    wire [39:0] kjerk40 = {{8{cur_kjerk[31]}}, cur_kjerk};
    wire [39:0] jchirp40 = {{8{cur_jchirp[31]}}, cur_jchirp};

    wire [39:0] slip_start = -((sigma40 << 3) + sigma40);
    wire [39:0] slip_diff = sigma40 << 1;
    wire [39:0] chirp_start = {cur_chirp, 8'd0} + (jchirp40 << 4) + (jchirp40 << 1) + jchirp40;
    wire [39:0] chirp_diff = -(jchirp40 << 1);

    // The column start is 19 (KCOL + 19 KJERK) and its first difference
    // -2 (KCOL + 36 KJERK). Two short sums in a row map to fewer LUTs than
    // one flat eight-term sum, and modulo 2^40 the result is the same.
    wire [39:0] jerk_column = kcol40 + (kjerk40 << 4) + (kjerk40 << 1) + kjerk40;
    wire [39:0] jerk_slope = kcol40 + (kjerk40 << 5) + (kjerk40 << 2);
    wire [39:0] column_start = (jerk_column << 4) + (jerk_column << 1) + jerk_column;
    wire [39:0] column_diff1 = -(jerk_slope << 1);
    wire [39:0] column_diff2 = kjerk40 << 3;

    wire [39:0] delay_start = (alpha40 << 4) + (alpha40 << 1) + alpha40
                            + (beta40 << 8) + (beta40 << 6) + (beta40 << 5) + (beta40 << 3) + beta40;
    wire [39:0] delay_diff1 = -((alpha40 << 1) + (beta40 << 6) + (beta40 << 3));
    wire [39:0] delay_diff2 = beta40 << 3;

    // Trajectory generators
    wire        setup = gen && issue_state == ISSUE_SETUP;
    wire        request_done = rq_valid && rq_ready;
    wire        segment_end = issue_block == 4'd9;
    wire [23:0] slip_rounded, column_rounded;
    wire [31:0] chirp_rounded;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [23:0] delay_rounded;
    wire [39:0] slip_value, chirp_value, column_value, delay_value;
    wire [3:0]  overrange = rd_data[35:32];
    /* verilator lint_on UNUSEDSIGNAL */

    acq_trajgen #(.ORDER(1)) slip_generator (
        .clk(clk), .rst_n(rst_n), .gen(gen),
        .load(setup || (request_done && segment_end)),
        .step(request_done),
        .start(slip_start),
        .diff(slip_diff),
        .value(slip_value),
        .rounded(slip_rounded)
    );

    acq_trajgen #(.ORDER(1), .FRAC(8)) chirp_generator (
        .clk(clk), .rst_n(rst_n), .gen(gen),
        .load(setup),
        .step(request_done && segment_end),
        .start(chirp_start),
        .diff(chirp_diff),
        .value(chirp_value),
        .rounded(chirp_rounded)
    );

    acq_trajgen #(.ORDER(2)) column_generator (
        .clk(clk), .rst_n(rst_n), .gen(gen),
        .load(setup),
        .step(request_done && segment_end),
        .start(column_start),
        .diff({column_diff2, column_diff1}),
        .value(column_value),
        .rounded(column_rounded)
    );

    acq_trajgen #(.ORDER(2)) delay_generator (
        .clk(clk), .rst_n(rst_n), .gen(gen),
        .load(setup),
        .step(request_done && segment_end),
        .start(delay_start),
        .diff({delay_diff2, delay_diff1}),
        .value(delay_value),
        .rounded(delay_rounded)
    );

    // Block start, clamped to the snapshot
    wire [25:0] start_raw = {7'd0, issue_base} + {{2{slip_rounded[23]}}, slip_rounded};
    wire [18:0] start_clamped = start_raw[25] ? 19'd0 :
                                (start_raw > 26'd407552) ? 19'd407552 : start_raw[18:0];

    wire [7:0] column_offset = (column_rounded[23:7] == {17{column_rounded[23]}}) ? column_rounded[7:0] :
                               column_rounded[23] ? 8'h80 : 8'h7f;

    assign rq_valid = gen && issue_state == ISSUE_REQUEST && !queue_valid;
    assign rq_word = {cur_slot, issue_start[18:1]};
    assign rq_len = {10'd512, issue_start[0]};

    wire push_data = request_done;
    wire push_replica = gen && issue_state == ISSUE_START && cur_kind == KIND_REPLICA && !queue_valid;
    // Padding blocks push a flush, or a replica block with nothing behind it, through the transforms
    wire pad_after_replica = issue_state == ISSUE_IDLE && !next_valid && replica_pending;
    wire push_fill = gen && !queue_valid && (issue_state == ISSUE_FLUSH ||
                     (issue_state == ISSUE_PAD && !flush_done) || pad_after_replica);
    wire queue_push = push_data || push_replica || push_fill;

    wire [1:0] push_kind = push_data ? KIND_DATA : push_replica ? KIND_REPLICA :
                           issue_state == ISSUE_FLUSH ? KIND_FLUSH : KIND_PAD;
    // The segment's chirp rides with each of its records, so the sampler
    // starts the NCO from the value of that very segment however far the
    // issuer runs ahead
    wire [RECW-1:0] push_record = {push_kind, issue_first, issue_segment, issue_block, issue_start[0],
                                   delay_rounded[10:0], column_offset, chirp_rounded};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
            next_kind <= 2'd0;
            next_tag <= 1'b0;
            next_slot <= 1'b0;
            next_rbuf <= 1'b0;
            next_prn <= 6'd0;
            next_freq <= 48'd0;
            next_chirp <= 32'd0;
            next_sigma <= 32'd0;
            next_alpha <= 32'd0;
            next_beta <= 32'd0;
            next_kcol <= 32'd0;
            next_jchirp <= 32'd0;
            next_kjerk <= 32'd0;
            next_fscale <= 11'd0;
            next_iscale <= 11'd0;
            next_rscale <= 11'd0;
            next_mshift <= 4'd0;
            cur_kind <= 2'd0;
            cur_tag <= 1'b0;
            cur_slot <= 1'b0;
            cur_rbuf <= 1'b0;
            cur_prn <= 6'd0;
            cur_freq <= 48'd0;
            cur_chirp <= 32'd0;
            cur_sigma <= 32'd0;
            cur_alpha <= 32'd0;
            cur_beta <= 32'd0;
            cur_kcol <= 32'd0;
            cur_jchirp <= 32'd0;
            cur_kjerk <= 32'd0;
            cur_fscale <= 11'd0;
            cur_iscale <= 11'd0;
            cur_rscale <= 11'd0;
            cur_mshift <= 4'd0;
            issue_state <= ISSUE_IDLE;
            issue_segment <= 5'd0;
            issue_block <= 4'd0;
            issue_base <= 19'd0;
            issue_start <= 19'd0;
            issue_first <= 1'b0;
            queue_valid <= 1'b0;
            queue_record <= {RECW{1'b0}};
        end else if (gen) begin
            // Descriptor prefetch
            if (pd_take) begin
                next_valid <= 1'b1;
                next_kind <= pd_kind;
                next_tag <= pd_tag;
                next_slot <= pd_slot;
                next_rbuf <= pd_rbuf;
                next_prn <= pd_prn;
                next_freq <= pd_freq;
                next_chirp <= pd_chirp;
                next_sigma <= pd_sigma;
                next_alpha <= pd_alpha;
                next_beta <= pd_beta;
                next_kcol <= pd_kcol;
                next_jchirp <= pd_jchirp;
                next_kjerk <= pd_kjerk;
                next_fscale <= pd_fscale;
                next_iscale <= pd_iscale;
                next_rscale <= pd_rscale;
                next_mshift <= pd_mshift;
            end

            // Issuer
            case (issue_state)
            ISSUE_IDLE: begin
                if (next_valid && !queue_valid) begin
                    next_valid <= 1'b0;
                    cur_kind <= next_kind;
                    cur_tag <= next_tag;
                    cur_slot <= next_slot;
                    cur_rbuf <= next_rbuf;
                    cur_prn <= next_prn;
                    cur_freq <= next_freq;
                    cur_chirp <= next_chirp;
                    cur_sigma <= next_sigma;
                    cur_alpha <= next_alpha;
                    cur_beta <= next_beta;
                    cur_kcol <= next_kcol;
                    cur_jchirp <= next_jchirp;
                    cur_kjerk <= next_kjerk;
                    cur_fscale <= next_fscale;
                    cur_iscale <= next_iscale;
                    cur_rscale <= next_rscale;
                    cur_mshift <= next_mshift;
                    issue_state <= ISSUE_SETUP;
                end
            end
            ISSUE_SETUP: begin
                issue_segment <= 5'd0;
                issue_block <= 4'd0;
                issue_base <= 19'd0;
                issue_first <= 1'b1;
                issue_state <= (cur_kind == KIND_DATA || cur_kind == KIND_REPLICA) ? ISSUE_START : ISSUE_FLUSH;
            end
            ISSUE_START: begin
                issue_start <= start_clamped;
                if (cur_kind == KIND_REPLICA) begin
                    if (push_replica)
                        issue_state <= ISSUE_IDLE;
                end else begin
                    issue_state <= ISSUE_REQUEST;
                end
            end
            ISSUE_REQUEST: begin
                if (request_done) begin
                    issue_first <= 1'b0;
                    issue_base <= issue_base + 19'd2048;
                    if (segment_end) begin
                        issue_block <= 4'd0;
                        issue_segment <= issue_segment + 5'd1;
                    end else begin
                        issue_block <= issue_block + 4'd1;
                    end
                    issue_state <= (segment_end && issue_segment == 5'd19) ? ISSUE_IDLE : ISSUE_START;
                end
            end
            ISSUE_FLUSH: begin
                if (push_fill) begin
                    issue_first <= 1'b0;
                    issue_block <= segment_end ? 4'd0 : issue_block + 4'd1;
                    if (segment_end)
                        issue_state <= ISSUE_PAD;
                end
            end
            ISSUE_PAD: begin
                if (flush_done)
                    issue_state <= ISSUE_IDLE;
            end
            default: issue_state <= ISSUE_IDLE;
            endcase

            // Record queue
            if (queue_push) begin
                queue_valid <= 1'b1;
                queue_record <= push_record;
            end else if (queue_pop) begin
                queue_valid <= 1'b0;
            end
        end
    end

    // Sampler
    reg            active;
    reg [10:0]     sample_index;
    reg [1:0]      run_kind;
    reg [4:0]      run_segment;
    reg [3:0]      run_block;
    reg            run_odd;
    reg [10:0]     run_dd;
    reg [7:0]      run_dcol;
    reg            run_tag, run_rbuf;
    reg [47:0]     run_chirp;
    reg [10:0]     run_fscale, run_iscale, run_rscale;
    reg [3:0]      run_mshift;
    reg            hold_valid;
    reg [15:0]     hold_sample;
    reg [47:0]     phase, freq;
    reg [10:0]     code_phase;

    wire [1:0]  queue_kind = queue_record[RECW-1 -: 2];
    wire        queue_first = queue_record[RECW-3];
    wire [3:0]  queue_block = queue_record[RECW-9 -: 4];
    wire [31:0] queue_chirp = queue_record[31:0];
    wire [47:0] chirp48 = {{16{queue_chirp[31]}}, queue_chirp};
    wire [47:0] segment_freq0 = cur_freq - (chirp48 << 13) - (chirp48 << 11);

    wire is_data = run_kind == KIND_DATA;
    wire sample_ready = active && (!is_data || hold_valid || rd_valid);
    wire advance = gen && sample_ready;
    wire block_end = advance && sample_index == 11'd2047;
    assign queue_pop = gen && queue_valid && (!active || block_end);

    assign need_word = active && is_data && !hold_valid;
    assign rd_ready = gen && need_word;

    // Sample select: odd half of the held word, else the new word from its even half
    // (odd half for the first sample of an odd-start block)
    wire        odd_first = sample_index == 11'd0 && run_odd;
    wire [15:0] sample_iq = hold_valid ? hold_sample : odd_first ? rd_data[31:16] : rd_data[15:0];

    // Code chips for a replica block
    wire chip;
    wire [11:0] code_next = {1'b0, code_phase} + 12'd1023;
    wire code_load = queue_pop && queue_kind == KIND_REPLICA;
    wire code_step = advance && run_kind == KIND_REPLICA && code_next[11];

    generate
        if (LANE == 0) begin : code
            acq_ca_code ca_code (
                .clk(clk), .rst_n(rst_n), .gen(gen),
                .load(code_load), .prn(cur_prn), .step(code_step),
                .chip(chip)
            );
        end else begin : no_code
            // Lane 1 never runs a replica block
            /* verilator lint_off UNUSEDSIGNAL */
            wire unused = &{1'b0, code_load, code_step, cur_prn};
            /* verilator lint_on UNUSEDSIGNAL */
            assign chip = 1'b0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            sample_index <= 11'd0;
            run_kind <= KIND_PAD;
            run_segment <= 5'd0;
            run_block <= 4'd0;
            run_odd <= 1'b0;
            run_dd <= 11'd0;
            run_dcol <= 8'd0;
            run_tag <= 1'b0;
            run_rbuf <= 1'b0;
            run_chirp <= 48'd0;
            run_fscale <= 11'd0;
            run_iscale <= 11'd0;
            run_rscale <= 11'd0;
            run_mshift <= 4'd0;
            hold_valid <= 1'b0;
            hold_sample <= 16'd0;
            phase <= 48'd0;
            freq <= 48'd0;
            code_phase <= 11'd0;
        end else if (gen) begin
            if (advance) begin
                sample_index <= sample_index + 11'd1;
                if (is_data) begin
                    phase <= phase + freq;
                    freq <= freq + run_chirp;
                    if (hold_valid) begin
                        hold_valid <= 1'b0;
                    end else if (!odd_first) begin
                        hold_valid <= 1'b1;
                        hold_sample <= rd_data[31:16];
                    end
                end
                code_phase <= code_next[10:0];
            end
            if (block_end) begin
                active <= 1'b0;
                hold_valid <= 1'b0;
            end

            if (queue_pop) begin
                active <= 1'b1;
                sample_index <= 11'd0;
                {run_kind, run_segment, run_block, run_odd, run_dd, run_dcol} <=
                    {queue_kind, queue_record[RECW-4:32]};
                code_phase <= 11'd0;
                if (queue_first) begin
                    run_tag <= cur_tag;
                    run_rbuf <= cur_rbuf;
                    run_fscale <= cur_fscale;
                    run_iscale <= cur_iscale;
                    run_rscale <= cur_rscale;
                    run_mshift <= cur_mshift;
                end
                if (queue_kind == KIND_DATA && queue_block == 4'd0) begin
                    phase <= 48'd0;
                    freq <= segment_freq0;
                    run_chirp <= chirp48;
                end
            end
        end
    end

    assign tag_push = advance && sample_index == 11'd0;
    assign tag_data = {run_kind, run_tag, run_segment, run_block, run_rbuf, run_dd, run_dcol,
                       run_iscale, run_mshift};

    // Mixer pipeline: table, products, rounding
    reg        stage1_valid, stage1_first;
    reg [1:0]  stage1_kind;
    reg [10:0] stage1_scale;
    reg [7:0]  stage1_i, stage1_q;
    reg        stage1_chip;
    reg [15:0] table_q;

    reg        stage2_valid, stage2_first;
    reg [1:0]  stage2_kind;
    reg [10:0] stage2_scale;
    reg        stage2_chip;
    reg signed [15:0] product_ic, product_qs, product_qc, product_is;

    reg        stage3_valid, stage3_first;
    reg [10:0] stage3_scale;
    reg [9:0]  stage3_re, stage3_im;

    wire signed [7:0] table_cos = table_q[7:0];
    wire signed [7:0] table_sin = table_q[15:8];
    wire signed [7:0] sample_i = stage1_i;
    wire signed [7:0] sample_q = stage1_q;

    // Both sums stay within 2 x 128 x 127, so the rounded value always fits sat10 unclamped
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] mix_re = {product_ic[15], product_ic} + {product_qs[15], product_qs} + 17'sd64;
    wire signed [16:0] mix_im = {product_qc[15], product_qc} - {product_is[15], product_is} + 17'sd64;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_first <= 1'b0;
            stage1_kind <= 2'd0;
            stage1_scale <= 11'd0;
            stage1_i <= 8'd0;
            stage1_q <= 8'd0;
            stage1_chip <= 1'b0;
            table_q <= 16'd0;
            stage2_valid <= 1'b0;
            stage2_first <= 1'b0;
            stage2_kind <= 2'd0;
            stage2_scale <= 11'd0;
            stage2_chip <= 1'b0;
            product_ic <= 16'sd0;
            product_qs <= 16'sd0;
            product_qc <= 16'sd0;
            product_is <= 16'sd0;
            stage3_valid <= 1'b0;
            stage3_first <= 1'b0;
            stage3_scale <= 11'd0;
            stage3_re <= 10'd0;
            stage3_im <= 10'd0;
        end else if (gen) begin
            stage1_valid <= advance;
            stage1_first <= sample_index == 11'd0;
            stage1_kind <= run_kind;
            stage1_scale <= run_kind == KIND_REPLICA ? run_rscale : run_fscale;
            stage1_i <= sample_iq[7:0];
            stage1_q <= sample_iq[15:8];
            stage1_chip <= chip;
            table_q <= acq_sincos(phase[47:38]);

            stage2_valid <= stage1_valid;
            stage2_first <= stage1_first;
            stage2_kind <= stage1_kind;
            stage2_scale <= stage1_scale;
            stage2_chip <= stage1_chip;
            product_ic <= sample_i * table_cos;
            product_qs <= sample_q * table_sin;
            product_qc <= sample_q * table_cos;
            product_is <= sample_i * table_sin;

            stage3_valid <= stage2_valid;
            stage3_first <= stage2_first;
            stage3_scale <= stage2_scale;
            case (stage2_kind)
            KIND_DATA: begin
                stage3_re <= mix_re[16:7];
                stage3_im <= mix_im[16:7];
            end
            KIND_REPLICA: begin
                stage3_re <= stage2_chip ? -10'sd127 : 10'sd127;
                stage3_im <= 10'd0;
            end
            default: begin
                stage3_re <= 10'd0;
                stage3_im <= 10'd0;
            end
            endcase
        end
    end

    assign fft_valid = stage3_valid;
    assign fft_first = stage3_first;
    assign fft_scale = stage3_scale;
    assign fft_re = stage3_re;
    assign fft_im = stage3_im;

    assign quiet = issue_state == ISSUE_IDLE && !next_valid && !queue_valid && !active &&
                   !stage1_valid && !stage2_valid && !stage3_valid;

endmodule
