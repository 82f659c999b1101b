// Replica spectrum store: two buffers of 2048 x 20 bits, one copy per reading lane
module acq_replica (
    input         clk,
    input         rst_n,

    // lane 0 writes
    input         rep_we,
    input         rep_wbuf,
    input  [10:0] rep_waddr,
    input  [19:0] rep_wdata,

    // lane L reads in bit L, field L
    input  [1:0]  rep_ren,
    input  [1:0]  rep_rbuf,
    input  [21:0] rep_raddr,
    output [39:0] rep_rdata
);

    // Both lanes read every cycle, so each gets its own copy of the two
    // buffers. Lane 0's write goes to both copies.
    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : copy
            acq_sram_1r1w #(.WIDTH(20), .DEPTH(4096), .ABITS(12)) u_buffers (
                .clk   (clk),
                .rst_n (rst_n),
                .wen   (rep_we),
                .waddr ({rep_wbuf, rep_waddr}),
                .wdata (rep_wdata),
                .ren   (rep_ren[lane]),
                .raddr ({rep_rbuf[lane], rep_raddr[11 * lane +: 11]}),
                .rdata (rep_rdata[20 * lane +: 20])
            );
        end
    endgenerate

endmodule
