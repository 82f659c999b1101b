// Twiddle multiply of the stage with H = 2: positions with both low bits set
// are multiplied by -j (by +j when CONJ is set), the rest pass. One advance.

module acq_fft_jmul #(
    parameter CONJ = 0
) (
    input             clk,
    input             rst_n,
    input             adv,
    input  [9:0]      in_re,
    input  [9:0]      in_im,
    input             in_first,
    output reg [9:0]  out_re,
    output reg [9:0]  out_im,
    output reg        out_first
);

    reg  [1:0]  pos_q;
    wire [1:0]  pos = in_first ? 2'd0 : pos_q + 2'd1;
    wire        rotate = pos[1] & pos[0];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pos_q <= 2'd0;
            out_first <= 1'b0;
        end else if (adv) begin
            pos_q <= pos;
            out_first <= in_first;
        end

    // -512 negates to 511
    wire [9:0] neg_re = in_re == 10'h200 ? 10'h1ff : 10'd0 - in_re;
    wire [9:0] neg_im = in_im == 10'h200 ? 10'h1ff : 10'd0 - in_im;

    always @(posedge clk)
        if (adv) begin
            if (!rotate) begin
                out_re <= in_re;
                out_im <= in_im;
            end else if (CONJ) begin
                out_re <= neg_im;
                out_im <= in_re;
            end else begin
                out_re <= in_im;
                out_im <= neg_re;
            end
        end

endmodule
