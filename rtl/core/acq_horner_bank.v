// Fine-Doppler Horner bank
//
// Ten recursions y = rnd(y r_k, 10) + c_j run side by side, one step per
// input correlation, so the ten cells of a delay are complete one cycle after
// its tenth correlation. They are then copied into a shift register that sends
// one cell per enabled cycle, k ascending, while the recursions start on the
// next delay. The rotations are shift-and-add sums in non-adjacent form,
// because synth_ecp5 would put every multiply by a constant on a MULT18X18D.
module acq_horner_bank #(
    parameter CTXW = 8
) (
    input                  clk,
    input                  rst_n,
    input                  gen,
    input                  in_valid,
    input                  in_first,
    input                  in_last,
    input  [8:0]           in_re,
    input  [8:0]           in_im,
    input  [CTXW-1:0]      in_ctx,
    output                 out_valid,
    output [3:0]           out_cell,
    output [13:0]          out_re,
    output [13:0]          out_im,
    output [CTXW-1:0]      out_ctx,
    output                 busy
);

    `include "acq_tables.vh"

    // Non-adjacent form of a constant, positive and negative digit masks
    function [25:0] naf;
        input integer value;
        integer n, b;
        reg [12:0] plus, minus;
        begin
            n = value < 0 ? -value : value;
            plus = 13'd0;
            minus = 13'd0;
            for (b = 0; b < 13; b = b + 1) begin
                if (n % 2 != 0) begin
                    if (n % 4 == 1) begin
                        plus[b] = 1'b1;
                        n = n - 1;
                    end else begin
                        minus[b] = 1'b1;
                        n = n + 1;
                    end
                end
                n = n / 2;
            end
            naf = value < 0 ? {plus, minus} : {minus, plus};
        end
    endfunction

    // Sum of x shifted by the digits of a constant
    function signed [23:0] shift_add;
        input signed [13:0] x;
        input [25:0] digits;
        integer b;
        reg signed [23:0] wide;
        begin
            wide = {{10{x[13]}}, x};
            shift_add = 24'sd0;
            for (b = 0; b < 13; b = b + 1) begin
                if (digits[b])
                    shift_add = shift_add + (wide <<< b);
                if (digits[13 + b])
                    shift_add = shift_add - (wide <<< b);
            end
        end
    endfunction

    reg signed [13:0] y_re [0:9];
    reg signed [13:0] y_im [0:9];
    reg               complete;
    reg [CTXW-1:0]    ctx_hold;

    wire signed [23:0] c_re = {{15{in_re[8]}}, in_re};
    wire signed [23:0] c_im = {{15{in_im[8]}}, in_im};
    localparam signed [23:0] HALF = 24'sd512;

    genvar k;
    generate
        for (k = 0; k < 10; k = k + 1) begin : fine
            localparam [23:0] ROT = acq_rotation(k);
            localparam integer RE = $signed({{20{ROT[11]}}, ROT[11:0]});
            localparam integer IM = $signed({{20{ROT[23]}}, ROT[23:12]});
            localparam [25:0] NRE = naf(RE);
            localparam [25:0] NIM = naf(IM);
            localparam [25:0] NIM_NEG = {NIM[12:0], NIM[25:13]};

            // Carry c in above the rounding point: rnd(p, 10) + c = (p + 512 + c 2^10) >>> 10
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [23:0] next_re = shift_add(y_re[k], NRE) + shift_add(y_im[k], NIM_NEG)
                                         + HALF + (c_re <<< 10);
            wire signed [23:0] next_im = shift_add(y_re[k], NIM) + shift_add(y_im[k], NRE)
                                         + HALF + (c_im <<< 10);
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    y_re[k] <= 14'sd0;
                    y_im[k] <= 14'sd0;
                end else if (gen && in_valid) begin
                    if (in_first) begin
                        y_re[k] <= c_re[13:0];
                        y_im[k] <= c_im[13:0];
                    end else begin
                        y_re[k] <= next_re[23:10];
                        y_im[k] <= next_im[23:10];
                    end
                end
            end
        end
    endgenerate

    // Cell sequencer
    reg [13:0]     send_re [0:9];
    reg [13:0]     send_im [0:9];
    reg [3:0]      send_cell;
    reg            sending;
    reg [CTXW-1:0] send_ctx;
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            complete <= 1'b0;
            ctx_hold <= {CTXW{1'b0}};
            sending <= 1'b0;
            send_cell <= 4'd0;
            send_ctx <= {CTXW{1'b0}};
            for (i = 0; i < 10; i = i + 1) begin
                send_re[i] <= 14'd0;
                send_im[i] <= 14'd0;
            end
        end else if (gen) begin
            complete <= in_valid && in_last;
            if (in_valid && in_last)
                ctx_hold <= in_ctx;

            if (complete) begin
                for (i = 0; i < 10; i = i + 1) begin
                    send_re[i] <= y_re[i];
                    send_im[i] <= y_im[i];
                end
                send_ctx <= ctx_hold;
                send_cell <= 4'd0;
                sending <= 1'b1;
            end else if (sending) begin
                for (i = 0; i < 9; i = i + 1) begin
                    send_re[i] <= send_re[i+1];
                    send_im[i] <= send_im[i+1];
                end
                send_cell <= send_cell + 4'd1;
                sending <= send_cell != 4'd9;
            end
        end
    end

    assign out_valid = sending;
    assign out_cell = send_cell;
    assign out_re = send_re[0];
    assign out_im = send_im[0];
    assign out_ctx = send_ctx;
    assign busy = sending || complete;

endmodule
