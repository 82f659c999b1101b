// Sub-unit harness: trajectory generator, segment store, Horner bank
module tb_lane_units (
    input         clk,
    input         rst_n,
    input         gen,

    input         traj_load,
    input         traj_step,
    input  [39:0] traj_start,
    input  [39:0] traj_diff1,
    input  [39:0] traj_diff2,
    output [39:0] traj_value,
    output [23:0] traj_rounded,

    input         store_restart,
    input         store_valid,
    input         store_first,
    input         store_write,
    input  [17:0] store_data,
    output [17:0] store_read,

    input         horner_valid,
    input         horner_first,
    input         horner_last,
    input  [8:0]  horner_re,
    input  [8:0]  horner_im,
    input  [15:0] horner_ctx,
    output        cell_valid,
    output [3:0]  cell_index,
    output [13:0] cell_re,
    output [13:0] cell_im,
    output [15:0] cell_ctx,
    output        horner_busy
);

    acq_trajgen #(.ORDER(2)) trajgen (
        .clk(clk), .rst_n(rst_n), .gen(gen), .load(traj_load), .step(traj_step),
        .start(traj_start), .diff({traj_diff2, traj_diff1}),
        .value(traj_value), .rounded(traj_rounded)
    );

    acq_segment_store store (
        .clk(clk), .rst_n(rst_n), .gen(gen), .restart(store_restart),
        .in_valid(store_valid), .in_first(store_first), .in_write(store_write),
        .in_data(store_data), .rd_data(store_read)
    );

    acq_horner_bank #(.CTXW(16)) horner (
        .clk(clk), .rst_n(rst_n), .gen(gen),
        .in_valid(horner_valid), .in_first(horner_first), .in_last(horner_last),
        .in_re(horner_re), .in_im(horner_im), .in_ctx(horner_ctx),
        .out_valid(cell_valid), .out_cell(cell_index), .out_re(cell_re), .out_im(cell_im),
        .out_ctx(cell_ctx), .busy(horner_busy)
    );

endmodule
