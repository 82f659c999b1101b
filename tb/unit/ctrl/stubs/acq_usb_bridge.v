// Port stub of the USB bridge for linting acq_core
module acq_usb_bridge (
    input         clk_core,
    input         rst_core_n,
    input         clk_usb,
    input         rst_usb_n,
    input         rec_valid,
    output        rec_ready,
    input  [15:0] rec_data,
    input         rec_last,
    output [15:0] usb_d_o_d,
    output        usb_d_oe_d,
    output        usb_wr_n_d,
    input         usb_txe_n_q,
    output        resent,
    output        dropped
);
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{clk_core, rst_core_n, clk_usb, rst_usb_n, rec_valid, rec_data, rec_last,
                    usb_txe_n_q};
    /* verilator lint_on UNUSEDSIGNAL */
    assign rec_ready  = 1'b0;
    assign usb_d_o_d  = 16'd0;
    assign usb_d_oe_d = 1'b0;
    assign usb_wr_n_d = 1'b1;
    assign resent     = 1'b0;
    assign dropped    = 1'b0;
endmodule
