// Unit testbench top: both transforms side by side, each with its own gate

module tb_fft (
    input         clk,
    input         rst_n,
    input         dif_gen,
    input         dif_in_valid,
    input         dif_in_first,
    input  [10:0] dif_in_scale,
    input  [9:0]  dif_in_re,
    input  [9:0]  dif_in_im,
    output        dif_out_valid,
    output        dif_out_first,
    output [9:0]  dif_out_re,
    output [9:0]  dif_out_im,
    input         dit_gen,
    input         dit_in_valid,
    input         dit_in_first,
    input  [10:0] dit_in_scale,
    input  [9:0]  dit_in_re,
    input  [9:0]  dit_in_im,
    output        dit_out_valid,
    output        dit_out_first,
    output [9:0]  dit_out_re,
    output [9:0]  dit_out_im
);

    acq_fft_dif u_dif (
        .clk(clk),
        .rst_n(rst_n),
        .gen(dif_gen),
        .in_valid(dif_in_valid),
        .in_first(dif_in_first),
        .in_scale(dif_in_scale),
        .in_re(dif_in_re),
        .in_im(dif_in_im),
        .out_valid(dif_out_valid),
        .out_first(dif_out_first),
        .out_re(dif_out_re),
        .out_im(dif_out_im)
    );

    acq_ifft_dit u_dit (
        .clk(clk),
        .rst_n(rst_n),
        .gen(dit_gen),
        .in_valid(dit_in_valid),
        .in_first(dit_in_first),
        .in_scale(dit_in_scale),
        .in_re(dit_in_re),
        .in_im(dit_in_im),
        .out_valid(dit_out_valid),
        .out_first(dit_out_first),
        .out_re(dit_out_re),
        .out_im(dit_out_im)
    );

endmodule
