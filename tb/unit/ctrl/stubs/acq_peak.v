// Port stub of the peak search for linting acq_core
module acq_peak (
    input         clk,
    input         rst_n,
    input         ctl_phase,
    input         s_valid,
    output        s_ready,
    input  [10:0] s_row,
    input  [4:0]  s_col,
    input  [71:0] s_data,
    input         s_first,
    input         s_last,
    input  [5:0]  s_dmax,
    input  [5:0]  s_dmin,
    input         pi_valid,
    output        pi_ready,
    input         pi_kind,
    input  [7:0]  pi_job,
    input  [5:0]  pi_prn,
    input  [3:0]  pi_rate,
    input  [15:0] pi_window,
    input         pi_last_of_prn,
    input  [7:0]  pi_flags,
    input  [7:0]  pi_status,
    input  [31:0] pi_passes,
    output        rec_valid,
    input         rec_ready,
    output [15:0] rec_data,
    output        rec_last,
    output        busy
);
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{clk, rst_n, ctl_phase, s_valid, s_row, s_col, s_data, s_first, s_last, s_dmax,
                    s_dmin, pi_valid, pi_kind, pi_job, pi_prn, pi_rate, pi_window, pi_last_of_prn,
                    pi_flags, pi_status, pi_passes, rec_ready};
    /* verilator lint_on UNUSEDSIGNAL */
    assign s_ready   = 1'b1;
    assign pi_ready  = 1'b0;
    assign rec_valid = 1'b0;
    assign rec_data  = 16'd0;
    assign rec_last  = 1'b0;
    assign busy      = 1'b0;
endmodule
