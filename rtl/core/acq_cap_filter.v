// Capture datapath: IF NCO and mixer, decimate-by-4 filter, word packing.
//
// The NCO phase is 0 at the snapshot's first ADC sample m[0], and output x is
// sat8(rnd(m[4x] + 2 m[4x+1] + 3 m[4x+2] + 4 m[4x+3] + 3 m[4x+4] + 2 m[4x+5]
// + m[4x+6], shift)) for I and Q, with the overrange flags of the same seven
// samples. A sample takes six cycles to reach the word register, and a word
// needs eight samples, so one word register is enough when the caller offers
// a sample only while in_ready is high.
module acq_cap_filter #(
    parameter [17:0] WORDS = 18'd204800
) (
    input             clk,
    input             rst_n,

    input             run,
    input             slot,
    input      [31:0] if_freq,
    input      [3:0]  shift,

    input             in_valid,
    output            in_ready,
    input             in_first,
    input      [7:0]  in_i,
    input      [7:0]  in_q,
    input      [1:0]  in_ovr,

    output reg        word_valid,
    input             word_ready,
    output reg [18:0] word_addr,
    output reg [35:0] word_data,
    output reg        word_last
);

    localparam [17:0] LAST_WORD = WORDS - 18'd1;

    `include "acq_tables.vh"

    assign in_ready = ~word_valid;

    // NCO and table
    reg [31:0] phase;
    wire [31:0] phase_now = in_first ? 32'd0 : phase;

    reg        valid1, first1;
    reg [7:0]  sample_i1, sample_q1;
    reg [1:0]  ovr1;
    reg [15:0] table1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase     <= 32'd0;
            valid1    <= 1'b0;
            first1    <= 1'b0;
            sample_i1 <= 8'd0;
            sample_q1 <= 8'd0;
            ovr1      <= 2'd0;
            table1    <= 16'd0;
        end else begin
            valid1 <= run & in_valid;
            if (in_valid) begin
                phase     <= phase_now + if_freq;
                first1    <= in_first;
                sample_i1 <= in_i;
                sample_q1 <= in_q;
                ovr1      <= in_ovr;
                table1    <= acq_sincos(phase_now[31:22]);
            end
        end
    end

    // Products
    wire signed [7:0] cos1 = table1[7:0];
    wire signed [7:0] sin1 = table1[15:8];
    wire signed [7:0] i1 = sample_i1;
    wire signed [7:0] q1 = sample_q1;

    reg               valid2, first2;
    reg  [1:0]        ovr2;
    reg signed [15:0] product_ic, product_qs, product_qc, product_is;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2     <= 1'b0;
            first2     <= 1'b0;
            ovr2       <= 2'd0;
            product_ic <= 16'sd0;
            product_qs <= 16'sd0;
            product_qc <= 16'sd0;
            product_is <= 16'sd0;
        end else begin
            valid2 <= run & valid1;
            if (valid1) begin
                first2     <= first1;
                ovr2       <= ovr1;
                product_ic <= i1 * cos1;
                product_qs <= q1 * sin1;
                product_qc <= q1 * cos1;
                product_is <= i1 * sin1;
            end
        end
    end

    // Mixer rounding. Both sums stay within 2 x 128 x 127, so the rounded
    // value always fits 10 bits and sat10 never clamps.
    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [16:0] mix_re = {product_ic[15], product_ic} + {product_qs[15], product_qs} + 17'sd64;
    wire signed [16:0] mix_im = {product_qc[15], product_qc} - {product_is[15], product_is} + 17'sd64;
    /* verilator lint_on UNUSEDSIGNAL */

    // Seven-sample delay line, newest in tap 0
    reg [69:0] line_re;
    reg [69:0] line_im;
    reg [6:0]  line_ovr;
    reg [2:0]  fill;
    reg [1:0]  quarter;
    reg        due3;

    wire [2:0] fill_now    = first2 ? 3'd0 : fill;
    wire [1:0] quarter_now = first2 ? 2'd0 : quarter;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_re  <= 70'd0;
            line_im  <= 70'd0;
            line_ovr <= 7'd0;
            fill     <= 3'd0;
            quarter  <= 2'd0;
            due3     <= 1'b0;
        end else begin
            due3 <= run & valid2 & (fill_now == 3'd6) & (quarter_now == 2'd2);
            if (valid2) begin
                line_re  <= {line_re[59:0], mix_re[16:7]};
                line_im  <= {line_im[59:0], mix_im[16:7]};
                line_ovr <= {line_ovr[5:0], |ovr2};
                fill     <= (fill_now == 3'd6) ? 3'd6 : fill_now + 3'd1;
                quarter  <= quarter_now + 2'd1;
            end
        end
    end

    // Filter taps 1 2 3 4 3 2 1, folded
    function signed [11:0] tap;
        input [69:0] line;
        input integer k;
        begin
            tap = {{2{line[10 * k + 9]}}, line[10 * k +: 10]};
        end
    endfunction

    reg               valid4;
    reg signed [11:0] outer_re, second_re, third_re, middle_re;
    reg signed [11:0] outer_im, second_im, third_im, middle_im;
    reg               ovr4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid4    <= 1'b0;
            outer_re  <= 12'sd0;
            second_re <= 12'sd0;
            third_re  <= 12'sd0;
            middle_re <= 12'sd0;
            outer_im  <= 12'sd0;
            second_im <= 12'sd0;
            third_im  <= 12'sd0;
            middle_im <= 12'sd0;
            ovr4      <= 1'b0;
        end else begin
            valid4 <= run & due3;
            if (due3) begin
                outer_re  <= tap(line_re, 0) + tap(line_re, 6);
                second_re <= tap(line_re, 1) + tap(line_re, 5);
                third_re  <= tap(line_re, 2) + tap(line_re, 4);
                middle_re <= tap(line_re, 3);
                outer_im  <= tap(line_im, 0) + tap(line_im, 6);
                second_im <= tap(line_im, 1) + tap(line_im, 5);
                third_im  <= tap(line_im, 2) + tap(line_im, 4);
                middle_im <= tap(line_im, 3);
                ovr4      <= |line_ovr;
            end
        end
    end

    wire signed [15:0] outer_re16  = {{4{outer_re[11]}}, outer_re};
    wire signed [15:0] second_re16 = {{4{second_re[11]}}, second_re};
    wire signed [15:0] third_re16  = {{4{third_re[11]}}, third_re};
    wire signed [15:0] middle_re16 = {{4{middle_re[11]}}, middle_re};
    wire signed [15:0] outer_im16  = {{4{outer_im[11]}}, outer_im};
    wire signed [15:0] second_im16 = {{4{second_im[11]}}, second_im};
    wire signed [15:0] third_im16  = {{4{third_im[11]}}, third_im};
    wire signed [15:0] middle_im16 = {{4{middle_im[11]}}, middle_im};

    reg               valid5;
    reg signed [15:0] sum_re, sum_im;
    reg               ovr5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid5 <= 1'b0;
            sum_re <= 16'sd0;
            sum_im <= 16'sd0;
            ovr5   <= 1'b0;
        end else begin
            valid5 <= run & valid4;
            if (valid4) begin
                sum_re <= outer_re16 + (second_re16 <<< 1) + third_re16 + (third_re16 <<< 1) + (middle_re16 <<< 2);
                sum_im <= outer_im16 + (second_im16 <<< 1) + third_im16 + (third_im16 <<< 1) + (middle_im16 <<< 2);
                ovr5   <= ovr4;
            end
        end
    end

    // Output rounding, rnd(sum, shift) then sat8. |sum| <= 4096, so the
    // biased value fits 16 bits for every shift up to 15.
    wire [15:0] half = (shift == 4'd0) ? 16'd0 : (16'd1 << (shift - 4'd1));
    wire signed [15:0] biased_re = sum_re + $signed(half);
    wire signed [15:0] biased_im = sum_im + $signed(half);
    wire signed [15:0] scaled_re = biased_re >>> shift;
    wire signed [15:0] scaled_im = biased_im >>> shift;

    function [7:0] sat8;
        input signed [15:0] value;
        begin
            if (value > 16'sd127)
                sat8 = 8'h7F;
            else if (value < -16'sd128)
                sat8 = 8'h80;
            else
                sat8 = value[7:0];
        end
    endfunction

    // Packing, even sample in the low half
    reg        odd;
    reg [15:0] even_sample;
    reg        even_ovr;
    reg [17:0] word_index;

    wire [15:0] out_sample = {sat8(scaled_im), sat8(scaled_re)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            odd         <= 1'b0;
            even_sample <= 16'd0;
            even_ovr    <= 1'b0;
            word_index  <= 18'd0;
            word_valid  <= 1'b0;
            word_addr   <= 19'd0;
            word_data   <= 36'd0;
            word_last   <= 1'b0;
        end else begin
            if (word_valid && word_ready)
                word_valid <= 1'b0;

            if (!run) begin
                odd        <= 1'b0;
                word_index <= 18'd0;
                word_valid <= 1'b0;
            end else if (valid5) begin
                odd <= ~odd;
                if (!odd) begin
                    even_sample <= out_sample;
                    even_ovr    <= ovr5;
                end else begin
                    word_valid <= 1'b1;
                    word_addr  <= {slot, word_index};
                    word_data  <= {2'b00, ovr5, even_ovr, out_sample, even_sample};
                    word_last  <= word_index == LAST_WORD;
                    word_index <= word_index + 18'd1;
                end
            end
        end
    end

endmodule
