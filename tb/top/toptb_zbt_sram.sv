// Pipelined NoBL ZBT SRAM, 512K x 36, at the pins
`timescale 1ps/1ps

module toptb_zbt_sram (
    input  wire        clk,
    input  wire [18:0] a,
    inout  wire [35:0] dq,
    input  wire        ce_n,
    input  wire        we_n,
    input  wire        adv,
    input  wire        oe_n,
    input  wire [3:0]  bw_n,
    input  wire        cen_n,
    input  wire        zz,
    input  wire        fpga_drive
);

    import "DPI-C" function longint toptb_sram_read(input int address);
    import "DPI-C" function void toptb_sram_write(input int address, input longint data, input int bw_n);
    import "DPI-C" function void toptb_sram_event(input int kind, input int address);

    // Part and board timing in ps. The clock reaches the SRAM clock_board_ps
    // after the FPGA pin, and address, control and DQ cross the board in
    // data_board_ps either way. The FPGA's DQ input registers sample ideally
    // in the primitive models, so their setup and hold (fpga_setup_ps,
    // fpga_hold_ps) widen the window here in which the read data at the
    // FPGA pins is not yet or no longer valid.
    integer tco_ps         = 3200;
    integer toh_ps         = 1000;
    integer tlz_ps         = 1000;
    integer thz_ps         = 3000;
    integer ts_ps          = 1400;
    integer th_ps          = 400;
    integer clock_board_ps = 500;
    integer data_board_ps  = 500;
    integer fpga_setup_ps  = 600;
    integer fpga_hold_ps   = 800;

    integer invalid_ps;
    integer valid_ps;

    initial begin
        if ($value$plusargs("sram_tco_ps=%d", tco_ps)) ;
        if ($value$plusargs("sram_toh_ps=%d", toh_ps)) ;
        if ($value$plusargs("sram_tlz_ps=%d", tlz_ps)) ;
        if ($value$plusargs("sram_thz_ps=%d", thz_ps)) ;
        if ($value$plusargs("sram_ts_ps=%d", ts_ps)) ;
        if ($value$plusargs("sram_th_ps=%d", th_ps)) ;
        if ($value$plusargs("sram_clock_board_ps=%d", clock_board_ps)) ;
        if ($value$plusargs("sram_data_board_ps=%d", data_board_ps)) ;
        if ($value$plusargs("fpga_setup_ps=%d", fpga_setup_ps)) ;
        if ($value$plusargs("fpga_hold_ps=%d", fpga_hold_ps)) ;
        invalid_ps = clock_board_ps + data_board_ps + toh_ps - fpga_hold_ps;
        valid_ps = clock_board_ps + data_board_ps + tco_ps + fpga_setup_ps;

        // The pins are taken at the clock edge on the FPGA side and checked
        // against a window shifted by the difference of the two traces, which
        // is exact only while the shift stays inside the window.
        if (clock_board_ps - data_board_ps > ts_ps || data_board_ps - clock_board_ps > th_ps)
            $fatal(1, "sram: clock and data traces differ by more than the setup or hold time");
        if (invalid_ps < 0)
            $fatal(1, "sram: read data invalid before the SRAM's clock edge");
    end

    // Command pipeline: stage 1 is the command of the previous edge, stage 2 the one before
    reg        op1_valid = 1'b0, op1_write = 1'b0;
    reg [18:0] op1_address = 19'd0;
    reg [3:0]  op1_bw_n = 4'hF;
    reg        op2_valid = 1'b0, op2_write = 1'b0;
    reg [18:0] op2_address = 19'd0;
    reg [3:0]  op2_bw_n = 4'hF;

    // Input setup and hold at the SRAM, from the time of each pin change. A
    // command or write word whose pins change inside the window is taken as
    // garbage (inverted address or data), so a timing fault shows up as
    // wrong data in the checks.
    time    command_changed = 0;
    time    data_changed = 0;
    time    last_edge = 0;
    integer command_faults = 0;
    integer data_faults = 0;
    reg     taken_valid = 1'b0;
    reg     written = 1'b0;
    reg [18:0] written_address = 19'd0;
    reg [35:0] written_data = 36'd0;
    reg [3:0]  written_bw_n = 4'hF;

    function automatic bit after_edge_in_hold(input time changed);
        return changed + data_board_ps < last_edge + clock_board_ps + th_ps;
    endfunction

    function automatic bit before_edge_in_setup(input time changed);
        return changed + data_board_ps + ts_ps > $time + clock_board_ps;
    endfunction

    always @(a or ce_n or we_n or adv or bw_n) begin
        command_changed = $time;
        if (taken_valid && after_edge_in_hold($time)) begin
            op1_address = ~op1_address;
            taken_valid = 1'b0;
            command_faults = command_faults + 1;
        end
    end

    // Only the FPGA's drive counts here. The SRAM's own read data is on the
    // same net but never inside a write's window.
    always @(dq) begin
        data_changed = $time;
        if (written && after_edge_in_hold($time)) begin
            toptb_sram_write({13'd0, written_address}, {28'd0, ~written_data}, {28'd0, written_bw_n});
            written = 1'b0;
            data_faults = data_faults + 1;
        end
    end

    final
        if (command_faults + data_faults > 0)
            $display("sram: %0d commands and %0d write words inside the setup or hold window",
                     command_faults, data_faults);

    // Burst state for ADV = 1
    reg        burst_valid = 1'b0, burst_write = 1'b0;
    reg [18:0] burst_base = 19'd0;
    reg [1:0]  burst_count = 2'd0;

    reg [35:0] out_data = 36'd0;
    reg [35:0] last_word = 36'd0;
    reg        out_enable = 1'b0;
    reg        pin_drive = 1'b0;

    // Bits flipped while the read data is invalid, one in each byte lane
    localparam [35:0] INVALID_BITS = 36'h008040201;

    assign dq = (out_enable && !oe_n) ? out_data : 36'bz;

    reg        cmd_valid, cmd_write;
    reg [18:0] cmd_address;
    reg [35:0] read_word;
    reg [35:0] write_word;
    reg [63:0] fetched;

    always @(posedge clk) begin
        if (cen_n)
            toptb_sram_event(1, 0);
        if (zz)
            toptb_sram_event(2, 0);

        // Decode this edge's command
        cmd_valid = 1'b0;
        cmd_write = 1'b0;
        cmd_address = a;
        if (!adv) begin
            if (!ce_n) begin
                cmd_valid = 1'b1;
                cmd_write = !we_n;
                burst_base = a;
                burst_count = 2'd0;
                burst_write = !we_n;
            end
            burst_valid = !ce_n;
        end else if (burst_valid) begin
            burst_count = burst_count + 2'd1;
            cmd_valid = 1'b1;
            cmd_write = burst_write;
            cmd_address = {burst_base[18:2], burst_base[1:0] + burst_count};
        end
        if (cmd_valid && before_edge_in_setup(command_changed)) begin
            cmd_address = ~cmd_address;
            command_faults = command_faults + 1;
        end

        // Write data of the command two edges back is taken now
        written = 1'b0;
        if (op2_valid && op2_write) begin
            write_word = dq;
            if (before_edge_in_setup(data_changed)) begin
                write_word = ~write_word;
                data_faults = data_faults + 1;
            end
            toptb_sram_write({13'd0, op2_address}, {28'd0, write_word}, {28'd0, op2_bw_n});
            written = 1'b1;
            written_address = op2_address;
            written_data = write_word;
            written_bw_n = op2_bw_n;
        end

        // Read data of the command two edges back reaches the FPGA pins after
        // both traces. From the last word's hold time to this word's valid
        // time the pins carry the last word with INVALID_BITS flipped, so a
        // capture edge outside the window reads wrong data.
        if (op2_valid && !op2_write) begin
            fetched = toptb_sram_read({13'd0, op2_address});
            read_word = fetched[35:0];
            out_enable <= #(invalid_ps) 1'b1;
            out_data <= #(invalid_ps) last_word ^ INVALID_BITS;
            out_data <= #(valid_ps) read_word;
            pin_drive <= #(clock_board_ps + tlz_ps) 1'b1;
            last_word = read_word;
        end else begin
            if (pin_drive)
                out_data <= #(invalid_ps) last_word ^ INVALID_BITS;
            out_enable <= #(clock_board_ps + data_board_ps + thz_ps) 1'b0;
            pin_drive <= #(clock_board_ps + thz_ps) 1'b0;
        end

        op2_valid = op1_valid;
        op2_write = op1_write;
        op2_address = op1_address;
        op2_bw_n = op1_bw_n;
        op1_valid = cmd_valid;
        op1_write = cmd_write;
        op1_address = cmd_address;
        op1_bw_n = bw_n;

        last_edge = $time;
        taken_valid = cmd_valid;
    end

    // Bus contention: the SRAM's drive window and the FPGA's DQ output enable
    // overlap, each taken at its own driver
    always @(pin_drive or fpga_drive or oe_n)
        if (pin_drive && !oe_n && fpga_drive)
            toptb_sram_event(0, 0);

endmodule
