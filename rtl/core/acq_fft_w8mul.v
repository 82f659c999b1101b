// Twiddle multiply of the W_8 stage (H = 4) with constant shift-and-add.
// A sample whose position has bit 2 set is multiplied by TW[g << 8] (the
// conjugate when CONJ is set), g = position[1:0], so every twiddle is 1, -j,
// +j or 724 (+-1 +-j). We form 724 (re + im) and 724 (re - im) once and pick
// and negate per twiddle. The result equals cmul10 exactly, and the latency
// is five advances.

module acq_fft_w8mul #(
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

    // Position and twiddle select
    reg  [2:0]  pos_q;
    wire [2:0]  pos = in_first ? 3'd0 : pos_q + 3'd1;
    wire [1:0]  select = pos[2] ? pos[1:0] : 2'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) pos_q <= 3'd0;
        else if (adv) pos_q <= pos;

    // Data pipeline
    reg signed [9:0]  d1_re, d1_im, d2_re, d2_im, d3_re, d3_im;
    reg signed [10:0] s1_sum, s1_diff, s2_sum, s2_diff;
    reg signed [16:0] m2_sum, m2_diff;
    reg signed [20:0] p3_sum, p3_diff;
    // The rounding shift drops the low ten bits
    /* verilator lint_off UNUSEDSIGNAL */
    reg signed [21:0] full_re, full_im;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [9:0]         result_re, result_im;
    reg [1:0]         select1, select2, select3;
    reg [4:0]         first_pipe;

    wire signed [20:0] shifted_re = {d3_re[9], d3_re, 10'd0};
    wire signed [20:0] shifted_im = {d3_im[9], d3_im, 10'd0};

    wire signed [16:0] sum_wide = {{6{s1_sum[10]}}, s1_sum};
    wire signed [16:0] diff_wide = {{6{s1_diff[10]}}, s1_diff};
    wire signed [16:0] sum_five = (sum_wide <<< 2) + sum_wide;
    wire signed [16:0] diff_five = (diff_wide <<< 2) + diff_wide;

    wire signed [20:0] sum45_wide = {{4{m2_sum[16]}}, m2_sum};
    wire signed [20:0] diff45_wide = {{4{m2_diff[16]}}, m2_diff};
    wire signed [20:0] sum_wide2 = {{10{s2_sum[10]}}, s2_sum};
    wire signed [20:0] diff_wide2 = {{10{s2_diff[10]}}, s2_diff};

    always @(posedge clk)
        if (adv) begin
            // Stage 1: re + im and re - im
            d1_re <= in_re;
            d1_im <= in_im;
            s1_sum <= {in_re[9], in_re} + {in_im[9], in_im};
            s1_diff <= {in_re[9], in_re} - {in_im[9], in_im};
            select1 <= select;

            // Stage 2: 45 s
            m2_sum <= (sum_five <<< 3) + sum_five;
            m2_diff <= (diff_five <<< 3) + diff_five;
            s2_sum <= s1_sum;
            s2_diff <= s1_diff;
            d2_re <= d1_re;
            d2_im <= d1_im;
            select2 <= select1;

            // Stage 3: 724 s = 4 (4 x 45 s + s)
            p3_sum <= (sum45_wide <<< 4) + (sum_wide2 <<< 2);
            p3_diff <= (diff45_wide <<< 4) + (diff_wide2 <<< 2);
            d3_re <= d2_re;
            d3_im <= d2_im;
            select3 <= select2;

            // Stage 4: pick the product, add the rounding constant
            case ({CONJ != 0, select3})
                3'b001: begin full_re <= 22'sd512 + p3_sum;     full_im <= 22'sd512 - p3_diff;    end
                3'b010: begin full_re <= 22'sd512 + shifted_im; full_im <= 22'sd512 - shifted_re; end
                3'b011: begin full_re <= 22'sd512 - p3_diff;    full_im <= 22'sd512 - p3_sum;     end
                3'b101: begin full_re <= 22'sd512 + p3_diff;    full_im <= 22'sd512 + p3_sum;     end
                3'b110: begin full_re <= 22'sd512 - shifted_im; full_im <= 22'sd512 + shifted_re; end
                3'b111: begin full_re <= 22'sd512 - p3_sum;     full_im <= 22'sd512 + p3_diff;    end
                default: begin full_re <= 22'sd512 + shifted_re; full_im <= 22'sd512 + shifted_im; end
            endcase

            // Stage 5: scale and saturate
            result_re <= sat10(full_re[21:10]);
            result_im <= sat10(full_im[21:10]);
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) first_pipe <= 5'd0;
        else if (adv) first_pipe <= {first_pipe[3:0], in_first};

    assign out_re = result_re;
    assign out_im = result_im;
    assign out_first = first_pipe[4];

    function [9:0] sat10;
        input [11:0] value;
        begin
            if (value[11:9] == {3{value[11]}}) sat10 = value[9:0];
            else sat10 = {value[11], {9{~value[11]}}};
        end
    endfunction

endmodule
