// Front-end harness with probes on the chirp and column generators
module tb_lane_frontend (
    input         clk,
    input         rst_n,
    input         gen,
    input         ctl_phase,

    input         pd_valid,
    output        pd_ready,
    input  [47:0] pd_freq,
    input  [31:0] pd_chirp,
    input  [31:0] pd_jchirp,
    input  [31:0] pd_sigma,
    input  [31:0] pd_alpha,
    input  [31:0] pd_beta,
    input  [31:0] pd_kcol,
    input  [31:0] pd_kjerk,

    output        rq_valid,
    input         rq_ready,
    output [18:0] rq_word,
    output [10:0] rq_len,
    input         rd_valid,
    output        rd_ready,
    input  [35:0] rd_data,

    output        quiet,
    output        tag_push,
    output [1:0]  tag_kind,
    output [4:0]  tag_segment,
    output [3:0]  tag_block,
    output [7:0]  tag_dcol,
    output        fft_valid,
    output        fft_first,
    output [9:0]  fft_re,
    output [9:0]  fft_im,

    output        chirp_load,
    output        chirp_step,
    output [39:0] chirp_value,
    output [31:0] chirp_rounded,
    output        column_load,
    output        column_step,
    output [39:0] column_value,
    output [23:0] column_rounded
);

    localparam TAGW = 2 + 1 + 5 + 4 + 1 + 11 + 8 + 11 + 4;

    wire [TAGW-1:0] tag_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire            need_word;
    wire [10:0]     fft_scale;
    /* verilator lint_on UNUSEDSIGNAL */

    acq_lane_frontend #(.LANE(0)) frontend (
        .clk(clk), .rst_n(rst_n), .gen(gen), .ctl_phase(ctl_phase),
        .pd_valid(pd_valid), .pd_ready(pd_ready), .pd_kind(2'd0), .pd_tag(1'b0),
        .pd_slot(1'b0), .pd_rbuf(1'b0), .pd_prn(6'd1), .pd_freq(pd_freq),
        .pd_chirp(pd_chirp), .pd_jchirp(pd_jchirp), .pd_sigma(pd_sigma), .pd_alpha(pd_alpha),
        .pd_beta(pd_beta), .pd_kcol(pd_kcol), .pd_kjerk(pd_kjerk),
        .pd_fscale(11'h124), .pd_iscale(11'h2AA), .pd_rscale(11'h155), .pd_mshift(4'd9),
        .rq_valid(rq_valid), .rq_ready(rq_ready), .rq_word(rq_word), .rq_len(rq_len),
        .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data),
        .flush_done(1'b0), .replica_pending(1'b0),
        .need_word(need_word), .quiet(quiet),
        .tag_push(tag_push), .tag_data(tag_data),
        .fft_valid(fft_valid), .fft_first(fft_first), .fft_scale(fft_scale),
        .fft_re(fft_re), .fft_im(fft_im)
    );

    // Tag fields: {kind, pass tag, segment, block, replica buffer, dd, dcol, iscale, mshift}
    assign tag_kind = tag_data[TAGW-1 -: 2];
    assign tag_segment = tag_data[TAGW-4 -: 5];
    assign tag_block = tag_data[TAGW-9 -: 4];
    assign tag_dcol = tag_data[22:15];

    // Generator probes, taken at the generators' own ports
    assign chirp_load = frontend.chirp_generator.gen && frontend.chirp_generator.load;
    assign chirp_step = frontend.chirp_generator.gen && frontend.chirp_generator.step;
    assign chirp_value = frontend.chirp_generator.value;
    assign chirp_rounded = frontend.chirp_generator.rounded;
    assign column_load = frontend.column_generator.gen && frontend.column_generator.load;
    assign column_step = frontend.column_generator.gen && frontend.column_generator.step;
    assign column_value = frontend.column_generator.value;
    assign column_rounded = frontend.column_generator.rounded;

endmodule
