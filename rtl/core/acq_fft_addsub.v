// sat10(a + b) or sat10(a - b), halved with rounding when scale is set

module acq_fft_addsub #(
    parameter SUBTRACT = 0
) (
    input  [9:0] a,
    input  [9:0] b,
    input        scale,
    output [9:0] y
);

    wire signed [11:0] a_ext = {a[9], a[9], a};
    wire signed [11:0] b_ext = {b[9], b[9], b};

    // The sum takes its rounding constant on the carry input. The difference
    // already uses that carry and needs a second adder.
    wire signed [11:0] total;

    generate
        if (SUBTRACT) begin : difference
            wire signed [11:0] full = a_ext - b_ext;
            assign total = full + {11'd0, scale};
        end else begin : addition
            assign total = a_ext + b_ext + {11'd0, scale};
        end
    endgenerate

    // A halved difference of 1023 rounds up to 512 and must saturate too
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] value = scale ? total[11:1] : total[10:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        over = value[10] != value[9];

    assign y = over ? {value[10], {9{~value[10]}}} : value[9:0];

endmodule
