// Replica store: two buffers written by lane 0 and read by both lanes
`timescale 1ns/1ps
module tb_replica;

    reg clk = 1'b0;
    reg rst_n;
    always #5 clk = ~clk;

    reg         rep_we = 1'b0;
    reg         rep_wbuf = 1'b0;
    reg  [10:0] rep_waddr = 11'd0;
    reg  [19:0] rep_wdata = 20'd0;
    reg  [1:0]  rep_ren = 2'b00;
    reg  [1:0]  rep_rbuf = 2'b00;
    reg  [21:0] rep_raddr = 22'd0;
    wire [39:0] rep_rdata;

    acq_replica dut (
        .clk(clk), .rst_n(rst_n),
        .rep_we(rep_we), .rep_wbuf(rep_wbuf), .rep_waddr(rep_waddr), .rep_wdata(rep_wdata),
        .rep_ren(rep_ren), .rep_rbuf(rep_rbuf), .rep_raddr(rep_raddr), .rep_rdata(rep_rdata)
    );

    integer passed = 0;
    integer failed = 0;
    integer errors;

    task check(input cond, input [8*64-1:0] what);
        begin
            if (cond === 1'b1) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL: %0s", what);
            end
        end
    endtask

    function [19:0] word(input b, input [10:0] a);
        word = {b, a, ~a[7:0]} ^ 20'h5A5A5;
    endfunction

    integer a, lane;
    reg [19:0] held0, held1;

    initial begin
        rst_n = 1'b1;
        #1 rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        check(rep_rdata === 40'd0, "read data 0 after reset");

        // Fill both buffers
        for (a = 0; a < 4096; a = a + 1) begin
            rep_we <= 1'b1;
            rep_wbuf <= a[11];
            rep_waddr <= a[10:0];
            rep_wdata <= word(a[11], a[10:0]);
            @(posedge clk);
        end
        rep_we <= 1'b0;

        // Both lanes read every cycle, from either buffer
        errors = 0;
        for (a = 0; a < 4096; a = a + 1) begin
            rep_ren <= 2'b11;
            rep_rbuf <= {~a[0], a[0]};
            rep_raddr <= {a[10:0], 11'd2047 - a[10:0]};
            @(posedge clk);
            #1;
            if (rep_rdata[19:0] !== word(a[0], 11'd2047 - a[10:0])) errors = errors + 1;
            if (rep_rdata[39:20] !== word(~a[0], a[10:0])) errors = errors + 1;
        end
        check(errors == 0, "two lanes read both buffers");

        // Data holds while ren is low
        held0 = rep_rdata[19:0];
        held1 = rep_rdata[39:20];
        rep_ren <= 2'b00;
        rep_raddr <= 22'd0;
        repeat (5) @(posedge clk);
        #1;
        check(rep_rdata[19:0] === held0 && rep_rdata[39:20] === held1, "read data holds while ren is low");

        // One lane reads while the other holds
        rep_ren <= 2'b01;
        rep_rbuf <= 2'b00;
        rep_raddr <= {11'd7, 11'd9};
        @(posedge clk);
        #1;
        check(rep_rdata[19:0] === word(1'b0, 11'd9) && rep_rdata[39:20] === held1, "lanes read independently");

        // A read of the word being written returns the new data
        rep_we <= 1'b1;
        rep_wbuf <= 1'b1;
        rep_waddr <= 11'd100;
        rep_wdata <= 20'h12345;
        rep_ren <= 2'b11;
        rep_rbuf <= 2'b11;
        rep_raddr <= {11'd100, 11'd100};
        @(posedge clk);
        rep_we <= 1'b0;
        rep_ren <= 2'b00;
        #1;
        check(rep_rdata === {20'h12345, 20'h12345}, "read during write returns the new data");

        // The other buffer is untouched
        rep_ren <= 2'b11;
        rep_rbuf <= 2'b00;
        @(posedge clk);
        #1;
        check(rep_rdata === {word(1'b0, 11'd100), word(1'b0, 11'd100)}, "write leaves the other buffer");
        rep_ren <= 2'b00;

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

endmodule
