// Four-state check: no unknown control output from either transform after reset

`timescale 1ns / 1ps

module tb_fft_xcheck;

    reg        clk = 1'b0;
    reg        rst_n = 1'b0;
    reg        gen = 1'b0;
    reg        in_valid = 1'b0;
    reg        in_first = 1'b0;
    reg [10:0] in_scale = 11'h124;
    reg [9:0]  in_re = 10'd0;
    reg [9:0]  in_im = 10'd0;

    wire       dif_valid, dif_first, dit_valid, dit_first;
    wire [9:0] dif_re, dif_im, dit_re, dit_im;

    acq_fft_dif u_dif (
        .clk(clk), .rst_n(rst_n), .gen(gen), .in_valid(in_valid), .in_first(in_first),
        .in_scale(in_scale), .in_re(in_re), .in_im(in_im),
        .out_valid(dif_valid), .out_first(dif_first), .out_re(dif_re), .out_im(dif_im)
    );

    acq_ifft_dit u_dit (
        .clk(clk), .rst_n(rst_n), .gen(gen), .in_valid(in_valid), .in_first(in_first),
        .in_scale(in_scale), .in_re(in_re), .in_im(in_im),
        .out_valid(dit_valid), .out_first(dit_first), .out_re(dit_re), .out_im(dit_im)
    );

    always #10 clk = ~clk;

    integer cycle;
    integer unknown = 0;
    integer outputs = 0;
    integer advances = 0;

    // Control outputs are checked in every cycle once reset has been applied
    always @(negedge clk)
        if (cycle > 0) begin
            if (^{dif_valid, dif_first, dit_valid, dit_first} === 1'bx) begin
                if (unknown < 5) $display("cycle %0d: unknown control output", cycle);
                unknown = unknown + 1;
            end
            if (gen && dif_valid && dit_valid) outputs = outputs + 1;
        end

    initial begin
        cycle = 0;
        #25 rst_n = 1'b1;
        for (cycle = 1; cycle <= 6000; cycle = cycle + 1) begin
            @(posedge clk);
            #1;
            gen = ($random & 3) != 0;
            in_valid = ($random & 7) != 0;
            in_first = in_valid && advances % 2048 == 0;
            in_re = $random;
            in_im = $random;
            if (gen && in_valid) advances = advances + 1;
        end
        $display("%0d advances, %0d outputs, %0d unknown", advances, outputs, unknown);
        if (unknown == 0 && outputs > 0) $display("1 passed, 0 failed");
        else $display("0 passed, 1 failed");
        $finish;
    end

endmodule
