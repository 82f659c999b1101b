// Twiddle multiply of one general stage, cmul10 with three multipliers.
// A sample whose position has bit HBITS set is multiplied by TW[g << (10 -
// HBITS)], conjugated when CONJ is set, with g the position's low HBITS bits.
// Every other sample is multiplied by TW[0] = 1. The table holds the first
// quadrant only, and for the second we turn the sample by -j (+j for the
// conjugate) instead of the twiddle. The product is exact, as in the
// four-multiplier form, and the latency is five advances.

module acq_fft_cmul #(
    parameter HBITS = 10,
    parameter CONJ = 0
) (
    input             clk,
    input             rst_n,
    input             adv,
    input  [9:0]      in_re,
    input  [9:0]      in_im,
    input             in_first,
    output [9:0]      out_re,
    output [9:0]      out_im,
    output            out_first
);

    // Position and table index
    reg  [HBITS:0]   pos_q;
    wire [HBITS:0]   pos = in_first ? {(HBITS + 1){1'b0}} : pos_q + 1'b1;
    wire             active = pos[HBITS];
    wire [HBITS-2:0] index = active ? pos[HBITS-2:0] : {(HBITS - 1){1'b0}};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) pos_q <= {(HBITS + 1){1'b0}};
        else if (adv) pos_q <= pos;

    wire [23:0] tw;

    acq_fft_twrom #(.TBITS(HBITS - 1), .CONJ(CONJ)) u_table (
        .clk(clk),
        .en(adv),
        .index(index),
        .data(tw)
    );

    // Data pipeline
    reg               rotate;
    reg signed [9:0]  d1_re, d1_im;
    reg signed [10:0] d2_re, d2_im;
    reg signed [11:0] d2_sum;
    reg signed [12:0] w2_re, w2_diff, w2_sum;
    reg signed [23:0] k1, k2, k3;
    // Only bit 9 and up reach the rounding
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [23:0] x_re, x_im;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [9:0]         result_re, result_im;
    reg [4:0]         first_pipe;

    wire signed [10:0] re1 = {d1_re[9], d1_re};
    wire signed [10:0] im1 = {d1_im[9], d1_im};
    wire signed [12:0] tw_re = {tw[23], tw[23:12]};
    wire signed [12:0] tw_im = {tw[11], tw[11:0]};

    // Turned sample and its component sum, one adder each
    wire signed [10:0] turned_re = CONJ ? -im1 : im1;
    wire signed [10:0] turned_im = CONJ ? re1 : -re1;
    wire signed [11:0] base = CONJ ? {re1[10], re1} : {im1[10], im1};
    wire signed [11:0] other = CONJ ? {im1[10], im1} : {re1[10], re1};
    wire signed [11:0] sum = base + (other ^ {12{rotate}}) + {11'd0, rotate};

    always @(posedge clk)
        if (adv) begin
            // Stage 1: register beside the table, quarter turn flag
            rotate <= active & pos[HBITS-1];
            d1_re <= in_re;
            d1_im <= in_im;

            // Stage 2: turn the sample, pre-adds of data and twiddle
            d2_re <= rotate ? turned_re : re1;
            d2_im <= rotate ? turned_im : im1;
            d2_sum <= sum;
            w2_re <= tw_re;
            w2_diff <= tw_im - tw_re;
            w2_sum <= tw_re + tw_im;

            // Stage 3: products
            k1 <= w2_re * d2_sum;
            k2 <= w2_diff * d2_re;
            k3 <= w2_sum * d2_im;

            // Stage 4: real and imaginary sums
            x_re <= k1 - k3;
            x_im <= k1 + k2;

            // Stage 5: round and saturate
            result_re <= round_sat(x_re[23:9]);
            result_im <= round_sat(x_im[23:9]);
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) first_pipe <= 5'd0;
        else if (adv) first_pipe <= {first_pipe[3:0], in_first};

    assign out_re = result_re;
    assign out_im = result_im;
    assign out_first = first_pipe[4];

    // sat10(rnd(x, 10)) from x[23:9], the rounding bit riding on the carry
    function [9:0] round_sat;
        input [14:0] value;
        reg   [13:0] rounded;
        begin
            rounded = value[14:1] + {13'd0, value[0]};
            if (rounded[13:9] == {5{rounded[13]}}) round_sat = rounded[9:0];
            else round_sat = {rounded[13], {9{~rounded[13]}}};
        end
    endfunction

endmodule
