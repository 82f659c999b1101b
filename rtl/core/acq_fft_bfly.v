// Radix-2 single-path delay feedback butterfly of the streaming transforms.
// The first half of every 2H-sample group is written into the delay line. In the
// second half each sample meets its partner from the delay line, the sum goes
// out at once and the difference is written back, to leave H advances later.
// The output is the input delayed by H + 1 advances, with the stage's scale bit
// taken from the mask of the block in the stage.

module acq_fft_bfly #(
    parameter HBITS = 10,
    parameter STAGE = 0,
    parameter ROUND_EVEN = 0
) (
    input             clk,
    input             rst_n,
    input             adv,
    input  [9:0]      in_re,
    input  [9:0]      in_im,
    input             in_first,
    input  [10:0]     mask_in,
    output reg [9:0]  out_re,
    output reg [9:0]  out_im,
    output reg        out_first,
    output [10:0]     mask_out
);

    localparam H = 1 << HBITS;

    // Position and mask of the input sample
    reg  [HBITS:0] pos_q;
    reg  [10:0]    mask_q;
    reg            first_pending;
    wire [HBITS:0] pos = in_first ? {(HBITS + 1){1'b0}} : pos_q + 1'b1;
    wire [10:0]    mask = in_first ? mask_in : mask_q;
    wire           upper = pos[HBITS];
    // The sums are only used in the second half of a group, where in_first is
    // low, so the scale bit comes straight from the flop. That keeps the mask
    // multiplexer out of the rounding carry.
    wire           scale = mask_q[STAGE];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pos_q <= {(HBITS + 1){1'b0}};
            mask_q <= 11'd0;
        end else if (adv) begin
            pos_q <= pos;
            mask_q <= mask;
        end

    assign mask_out = mask_q;

    // Butterfly
    wire [19:0] delayed;
    wire [9:0]  a_re = delayed[9:0];
    wire [9:0]  a_im = delayed[19:10];
    wire [9:0]  sum_re, sum_im, diff_re, diff_im;

    acq_fft_addsub #(.SUBTRACT(0), .ROUND_EVEN(ROUND_EVEN)) u_sum_re (.a(a_re), .b(in_re), .scale(scale), .y(sum_re));
    acq_fft_addsub #(.SUBTRACT(0), .ROUND_EVEN(ROUND_EVEN)) u_sum_im (.a(a_im), .b(in_im), .scale(scale), .y(sum_im));
    acq_fft_addsub #(.SUBTRACT(1), .ROUND_EVEN(ROUND_EVEN)) u_diff_re (.a(a_re), .b(in_re), .scale(scale), .y(diff_re));
    acq_fft_addsub #(.SUBTRACT(1), .ROUND_EVEN(ROUND_EVEN)) u_diff_im (.a(a_im), .b(in_im), .scale(scale), .y(diff_im));

    wire [19:0] feedback = upper ? {diff_im, diff_re} : {in_im, in_re};

    // The block's first sum leaves H advances after its first sample
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            first_pending <= 1'b0;
            out_first <= 1'b0;
        end else if (adv) begin
            first_pending <= in_first | (first_pending & ~upper);
            out_first <= first_pending && pos == H;
        end

    always @(posedge clk)
        if (adv) begin
            out_re <= upper ? sum_re : a_re;
            out_im <= upper ? sum_im : a_im;
        end

    // Delay line of H advances
    generate
        if (HBITS >= 7) begin : macro
            // The macro is read two advances ahead and its data is staged in
            // a flop, to keep the macro's clock-to-output out of the adders.
            wire [19:0] rdata;
            reg  [19:0] staged;
            wire [HBITS-1:0] raddr = pos[HBITS-1:0] + {{(HBITS - 2){1'b0}}, 2'd2};

            acq_sram_1r1w #(.WIDTH(20), .DEPTH(H), .ABITS(HBITS)) u_delay (
                .clk(clk),
                .rst_n(rst_n),
                .wen(adv),
                .waddr(pos[HBITS-1:0]),
                .wdata(feedback),
                .ren(adv),
                .raddr(raddr),
                .rdata(rdata)
            );

            always @(posedge clk) if (adv) staged <= rdata;
            assign delayed = staged;
        end else if (HBITS > 0) begin : flops
            reg [20*H-1:0] line;
            always @(posedge clk) if (adv) line <= {line[20*H-21:0], feedback};
            assign delayed = line[20*H-1 -: 20];
        end else begin : single
            reg [19:0] line;
            always @(posedge clk) if (adv) line <= feedback;
            assign delayed = line;
        end
    endgenerate

endmodule
