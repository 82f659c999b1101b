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

    // Output timing in ps. The read data reaches the FPGA pins after the board
    // delay of the clock out and of the data back (trip_ps). The drive windows of
    // the contention check are taken at the SRAM, where the board delay of the
    // clock and of the FPGA's DQ enable are the same.
    integer tco_ps  = 3200;
    integer toh_ps  = 1000;
    integer tlz_ps  = 1000;
    integer thz_ps  = 3000;
    integer trip_ps = 1000;

    initial begin
        if ($value$plusargs("sram_tco_ps=%d", tco_ps)) ;
        if ($value$plusargs("sram_toh_ps=%d", toh_ps)) ;
        if ($value$plusargs("sram_tlz_ps=%d", tlz_ps)) ;
        if ($value$plusargs("sram_thz_ps=%d", thz_ps)) ;
        if ($value$plusargs("sram_trip_ps=%d", trip_ps)) ;
    end

    // Command pipeline: stage 1 is the command of the previous edge, stage 2 the one before
    reg        op1_valid = 1'b0, op1_write = 1'b0;
    reg [18:0] op1_address = 19'd0;
    reg [3:0]  op1_bw_n = 4'hF;
    reg        op2_valid = 1'b0, op2_write = 1'b0;
    reg [18:0] op2_address = 19'd0;
    reg [3:0]  op2_bw_n = 4'hF;

    // Burst state for ADV = 1
    reg        burst_valid = 1'b0, burst_write = 1'b0;
    reg [18:0] burst_base = 19'd0;
    reg [1:0]  burst_count = 2'd0;

    reg [35:0] out_data = 36'd0;
    reg        out_enable = 1'b0;
    reg        pin_drive = 1'b0;

    assign dq = (out_enable && !oe_n) ? out_data : 36'bz;

    reg        cmd_valid, cmd_write;
    reg [18:0] cmd_address;
    reg [35:0] read_word;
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

        // Write data of the command two edges back is taken now
        if (op2_valid && op2_write) begin
            toptb_sram_write({13'd0, op2_address}, {28'd0, dq}, {28'd0, op2_bw_n});
        end

        // Read data of the command two edges back goes out after this edge
        if (op2_valid && !op2_write) begin
            fetched = toptb_sram_read({13'd0, op2_address});
            read_word = fetched[35:0];
            out_enable <= #(trip_ps + toh_ps) 1'b1;
            out_data <= #(trip_ps + toh_ps) ~read_word;
            out_data <= #(trip_ps + tco_ps) read_word;
            pin_drive <= #(tlz_ps) 1'b1;
        end else begin
            out_enable <= #(trip_ps + thz_ps) 1'b0;
            pin_drive <= #(thz_ps) 1'b0;
        end

        op2_valid <= op1_valid;
        op2_write <= op1_write;
        op2_address <= op1_address;
        op2_bw_n <= op1_bw_n;
        op1_valid <= cmd_valid;
        op1_write <= cmd_write;
        op1_address <= cmd_address;
        op1_bw_n <= bw_n;
    end

    // Bus contention: the SRAM drive window and the FPGA's DQ output enable overlap
    always @(pin_drive or fpga_drive or oe_n)
        if (pin_drive && !oe_n && fpga_drive)
            toptb_sram_event(0, 0);

endmodule
