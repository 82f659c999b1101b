// 245-style synchronous FIFO bridge at the pins
`timescale 1ps/1ps

module toptb_usb_fifo (
    output reg         usb_clk,
    inout  wire [15:0] usb_d,
    inout  wire [1:0]  usb_be,
    output reg         usb_txe_n,
    output wire        usb_rxf_n,
    input  wire        usb_wr_n,
    input  wire        usb_rd_n,
    input  wire        usb_oe_n,
    input  wire        usb_rst_n,
    input  wire        usb_wakeup_n
);

    import "DPI-C" function int toptb_usb_half_ps();
    import "DPI-C" function int toptb_usb_txe_n(input int in_reset);
    import "DPI-C" function void toptb_usb_word(input int data, input int be);
    import "DPI-C" function void toptb_usb_reset(input int asserted);
    import "DPI-C" function void toptb_usb_event(input int kind);
    import "DPI-C" function void toptb_usb_refused(input int data);
    import "DPI-C" function int toptb_usb_running();
    import "DPI-C" function void toptb_usb_pins_changed();

    integer tco_ps = 2000;
    integer txe_next;

    assign usb_rxf_n = 1'b1;

    initial begin
        if ($value$plusargs("usb_tco_ps=%d", tco_ps)) ;
        usb_clk = 1'b0;
        usb_txe_n = 1'b1;
        forever begin
            #(toptb_usb_half_ps());
            if (toptb_usb_running() != 0)
                usb_clk = ~usb_clk;
        end
    end

    // usb_d and usb_wr_n change only on usb_clk edges, so nothing may move while it is stopped
    always @(usb_d or usb_wr_n)
        toptb_usb_pins_changed();

    always @(posedge usb_clk) begin
        if (!usb_wr_n && !usb_txe_n) begin
            if (!usb_rst_n)
                toptb_usb_event(0);
            toptb_usb_word({16'd0, usb_d}, {30'd0, usb_be});
        end
        if (!usb_wr_n && usb_txe_n && usb_rst_n)
            toptb_usb_refused({16'd0, usb_d});
        if (!usb_rd_n || !usb_oe_n)
            toptb_usb_event(1);
        if (!usb_wakeup_n)
            toptb_usb_event(2);
        txe_next = toptb_usb_txe_n({31'd0, !usb_rst_n});
        usb_txe_n <= #(tco_ps) txe_next[0];
    end

    always @(usb_rst_n)
        toptb_usb_reset({31'd0, !usb_rst_n});

endmodule
