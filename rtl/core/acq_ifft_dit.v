// Streaming 2048-point radix-2 decimation-in-time inverse FFT on the
// bit-reversed stream, one sample per advance, natural order out. Each stage
// multiplies the partner sample by its conjugate twiddle and then meets it in
// a single-path delay feedback butterfly (H = 1 up to 1024), scaling with the
// mask bit of the block it holds. The halvings round half to even, because
// add-half rounding leaves the same offset near delay 0 in every block. Output
// k of the stream is presented by the advance that comes 2104 advances after
// the one that took input k.

module acq_ifft_dit (
    input             clk,
    input             rst_n,
    input             gen,
    input             in_valid,
    input             in_first,
    input  [10:0]     in_scale,
    input  [9:0]      in_re,
    input  [9:0]      in_im,
    output reg        out_valid,
    output            out_first,
    output [9:0]      out_re,
    output [9:0]      out_im
);

    // Butterflies 1 + H each, +j multiply 1, W_8 multiply 5, eight general 5
    localparam LATENCY = 2104;

    wire adv = gen & in_valid;

    // Input register
    reg [9:0]  x0_re, x0_im;
    reg        x0_first;
    reg [10:0] x0_mask;

    always @(posedge clk)
        if (adv) begin
            x0_re <= in_re;
            x0_im <= in_im;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            x0_first <= 1'b0;
            x0_mask <= 11'd0;
        end else if (adv) begin
            x0_first <= in_first;
            if (in_first) x0_mask <= in_scale;
        end

    // Stage chain
    wire [9:0]  x_re [0:11];
    wire [9:0]  x_im [0:11];
    wire        x_first [0:11];
    wire [10:0] mask [0:11];
    wire [9:0]  z_re [0:10];
    wire [9:0]  z_im [0:10];
    wire        z_first [0:10];

    assign x_re[0] = x0_re;
    assign x_im[0] = x0_im;
    assign x_first[0] = x0_first;
    assign mask[0] = x0_mask;

    genvar s;
    generate
        for (s = 0; s <= 10; s = s + 1) begin : stage
            if (s == 0) begin : first
                assign z_re[s] = x_re[s];
                assign z_im[s] = x_im[s];
                assign z_first[s] = x_first[s];
            end else if (s == 1) begin : quarter
                acq_fft_jmul #(.CONJ(1)) u_twiddle (
                    .clk(clk),
                    .rst_n(rst_n),
                    .adv(adv),
                    .in_re(x_re[s]),
                    .in_im(x_im[s]),
                    .in_first(x_first[s]),
                    .out_re(z_re[s]),
                    .out_im(z_im[s]),
                    .out_first(z_first[s])
                );
            end else if (s == 2) begin : eighth
                acq_fft_w8mul #(.CONJ(1)) u_twiddle (
                    .clk(clk),
                    .rst_n(rst_n),
                    .adv(adv),
                    .in_re(x_re[s]),
                    .in_im(x_im[s]),
                    .in_first(x_first[s]),
                    .out_re(z_re[s]),
                    .out_im(z_im[s]),
                    .out_first(z_first[s])
                );
            end else begin : general
                acq_fft_cmul #(.HBITS(s), .CONJ(1)) u_twiddle (
                    .clk(clk),
                    .rst_n(rst_n),
                    .adv(adv),
                    .in_re(x_re[s]),
                    .in_im(x_im[s]),
                    .in_first(x_first[s]),
                    .out_re(z_re[s]),
                    .out_im(z_im[s]),
                    .out_first(z_first[s])
                );
            end

            acq_fft_bfly #(.HBITS(s), .STAGE(s), .ROUND_EVEN(1)) u_bfly (
                .clk(clk),
                .rst_n(rst_n),
                .adv(adv),
                .in_re(z_re[s]),
                .in_im(z_im[s]),
                .in_first(z_first[s]),
                .mask_in(mask[s]),
                .out_re(x_re[s+1]),
                .out_im(x_im[s+1]),
                .out_first(x_first[s+1]),
                .mask_out(mask[s+1])
            );
        end
    endgenerate

    // Fill count from the first block after reset. out_valid stays high from
    // the advance that presents an output to the next cycle with gen high.
    reg [11:0] filled;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            filled <= 12'd0;
            out_valid <= 1'b0;
        end else if (gen) begin
            if (adv && (filled != 12'd0 || in_first) && filled != LATENCY)
                filled <= filled + 12'd1;
            out_valid <= adv && filled == LATENCY;
        end

    assign out_re = x_re[11];
    assign out_im = x_im[11];
    assign out_first = out_valid & x_first[11];

endmodule
