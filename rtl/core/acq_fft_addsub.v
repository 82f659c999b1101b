// sat10(a + b) or sat10(a - b), halved with rounding when scale is set

module acq_fft_addsub #(
    parameter SUBTRACT = 0,
    parameter ROUND_EVEN = 0
) (
    input  [9:0] a,
    input  [9:0] b,
    input        scale,
    output [9:0] y
);

    wire signed [11:0] a_ext = {a[9], a[9], a};
    wire signed [11:0] b_ext = {b[9], b[9], b};

    // The sum takes its rounding bit on the carry input. The difference
    // already uses that carry and needs a second adder. Half to even adds bit 1
    // of the exact result, so 4k + 1 rounds down and 4k + 3 up. Only an odd
    // result needs that bit, and for an odd result it follows from the two
    // low bits of the operands, which keeps it off the adder's output.
    wire signed [11:0] total;

    generate
        if (SUBTRACT) begin : difference
            wire signed [11:0] full = a_ext - b_ext;
            if (ROUND_EVEN) begin : even
                // An odd difference borrows out of bit 0 exactly when b[0] is set
                wire round = scale & (a[1] ^ b[1] ^ b[0]);
                assign total = full + {11'd0, round};
            end else begin : half_up
                assign total = full + {11'd0, scale};
            end
        end else begin : addition
            if (ROUND_EVEN) begin : even
                wire round = scale & (a[1] ^ b[1]);
                assign total = a_ext + b_ext + {11'd0, round};
            end else begin : half_up
                assign total = a_ext + b_ext + {11'd0, scale};
            end
        end
    endgenerate

    // A halved difference of 1023 rounds up to 512 and must saturate too
    /* verilator lint_off UNUSEDSIGNAL */
    wire [10:0] value = scale ? total[11:1] : total[10:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire        over = value[10] != value[9];

    assign y = over ? {value[10], {9{~value[10]}}} : value[9:0];

endmodule
