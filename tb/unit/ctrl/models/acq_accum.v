// Behavioural accumulator for the control tests: clear, pass ends and stalls
module acq_accum (
    input         clk,
    input         rst_n,
    input         ctl_phase,
    input  [1:0]  u_valid,
    output [1:0]  u_ready,
    input  [21:0] u_row,
    input  [9:0]  u_col,
    input  [27:0] u_re,
    input  [27:0] u_im,
    input  [1:0]  u_tag,
    input  [1:0]  u_last,
    input  [1:0]  u_rowend,
    input  [9:0]  u_segment,
    input  [5:0]  seg_dmax,
    input  [5:0]  seg_dmin,
    input  [4:0]  pshift,
    input         clear_req,
    output reg    clearing,
    output reg    s_valid,
    input         s_ready,
    output [10:0] s_row,
    output [4:0]  s_col,
    output [71:0] s_data,
    output reg    s_first,
    output reg    s_last,
    output [5:0]  s_dmax,
    output [5:0]  s_dmin,
    output        stall_l0,
    output        stall_l1,
    output [1:0]  power_valid,
    output [1:0]  power_tag,
    output [9:0]  power_segment,
    output [21:0] power_row,
    output [9:0]  power_col,
    output [25:0] power_value
);

    // no trace probes
    assign {power_valid, power_tag, power_segment, power_row, power_col, power_value} = 72'd0;

    integer hold_cycles = 3;
    integer clear_starts = 0;
    time    clear_end_time = 0;
    integer resets = 0;

    integer clear_left;
    integer hold0, hold1;
    integer ended0, ended1, scanned;

    always @(negedge rst_n) resets = resets + 1;

    // Each lane is held for hold_cycles at the end of every pass
    assign u_ready  = {~clearing & (hold1 == 0), ~clearing & (hold0 == 0)};
    assign stall_l0 = u_valid[0] & ~u_ready[0] & ~clearing;
    assign stall_l1 = u_valid[1] & ~u_ready[1] & ~clearing;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing   <= 1'b1;
            clear_left <= 1024;
            hold0      <= 0;
            hold1      <= 0;
            ended0     <= 0;
            ended1     <= 0;
            scanned    <= 0;
            s_valid    <= 1'b0;
            s_first    <= 1'b0;
            s_last     <= 1'b0;
        end else begin
            if (clear_req && ctl_phase) begin
                clearing   <= 1'b1;
                clear_left <= 1024;
                clear_starts = clear_starts + 1;
            end else if (clearing) begin
                if (clear_left == 1) begin
                    clearing <= 1'b0;
                    clear_end_time = $time;
                end
                clear_left <= clear_left - 1;
            end

            if (u_valid[0] && !u_ready[0] && hold0 > 0)
                hold0 <= hold0 - 1;
            else if (!u_valid[0])
                hold0 <= hold_cycles;
            if (u_valid[1] && !u_ready[1] && hold1 > 0)
                hold1 <= hold1 - 1;
            else if (!u_valid[1])
                hold1 <= hold_cycles;

            if (u_valid[0] && u_ready[0] && u_last[0])
                ended0 <= ended0 + 1;
            if (u_valid[1] && u_ready[1] && u_last[1])
                ended1 <= ended1 + 1;

            // Two scan words per pass once both lanes have ended it
            if (s_valid && s_ready) begin
                if (s_last) begin
                    s_valid <= 1'b0;
                    s_last  <= 1'b0;
                    scanned <= scanned + 1;
                end else begin
                    s_first <= 1'b0;
                    s_last  <= 1'b1;
                end
            end else if (!s_valid && ended0 > scanned && ended1 > scanned) begin
                s_valid <= 1'b1;
                s_first <= 1'b1;
            end
        end
    end

    assign s_row  = 11'd0;
    assign s_col  = 5'd0;
    assign s_data = 72'd0;
    assign s_dmax = 6'd0;
    assign s_dmin = 6'd0;

endmodule
