// Behavioural 512K x 36 pipelined ZBT (NoBL) SRAM with pin timing
`timescale 1ps/1ps

module zbt_sram #(
    parameter ABITS  = 19,
    parameter T_CO   = 3000,
    parameter T_DOH  = 1300,
    parameter T_CLZ  = 1300,
    parameter T_CHZ  = 3000,
    parameter T_S    = 1400,
    parameter T_H    = 400
) (
    input              clk,
    input  [ABITS-1:0] a,
    inout  [35:0]      dq,
    input              ce_n,
    input              we_n,
    input              adv,
    input              oe_n,
    input  [3:0]       bw_n,
    input              cen_n,
    input              zz
);

  reg [35:0] mem [0:(1<<ABITS)-1];

  // pipeline: stage 1 is the command of the last edge, stage 2 the one before
  reg             valid1 = 1'b0, valid2 = 1'b0;
  reg             write1 = 1'b0, write2 = 1'b0;
  reg [ABITS-1:0] addr1 = 0, addr2 = 0;

  reg [35:0] dq_val = 36'd0;
  reg        drive = 1'b0;

  integer setup_errors = 0;
  integer hold_errors = 0;
  integer protocol_errors = 0;
  integer bus_errors = 0;
  integer reads = 0;
  integer writes = 0;

  // input timing checks
  time last_ctl = 0;
  time last_dq = 0;
  time last_edge = 0;
  reg  dq_window = 1'b0;

  always @(a or ce_n or we_n or adv or bw_n) begin
    last_ctl = $time;
    if ($time - last_edge < T_H && $time > T_H)
      hold_errors = hold_errors + 1;
  end

  always @(dq) begin
    if (!drive) begin
      last_dq = $time;
      if (dq_window && $time - last_edge < T_H)
        hold_errors = hold_errors + 1;
    end
  end

  assign dq = (drive && oe_n === 1'b0) ? dq_val : 36'bz;

  always @(posedge clk) begin
    last_edge = $time;
    if (cen_n !== 1'b0 || zz !== 1'b0)
      protocol_errors = protocol_errors + 1;
    if (^{a, ce_n, we_n, adv} === 1'bx)
      protocol_errors = protocol_errors + (ce_n === 1'b0 ? 1 : 0);
    if ($time - last_ctl < T_S && ce_n === 1'b0)
      setup_errors = setup_errors + 1;

    // data phase of the write two edges back
    dq_window = valid2 && write2;
    if (valid2 && write2) begin
      if ($time - last_dq < T_S)
        setup_errors = setup_errors + 1;
      if (^dq === 1'bx)
        bus_errors = bus_errors + 1;
      if (!bw_n[0]) mem[addr2][8:0]   = dq[8:0];
      if (!bw_n[1]) mem[addr2][17:9]  = dq[17:9];
      if (!bw_n[2]) mem[addr2][26:18] = dq[26:18];
      if (!bw_n[3]) mem[addr2][35:27] = dq[35:27];
      writes = writes + 1;
    end

    // read data of the command two edges back
    if (valid2 && !write2) begin
      reads = reads + 1;
      drive_read(mem[addr2]);
    end else if (drive)
      release_bus;

    valid2 = valid1;
    write2 = write1;
    addr2  = addr1;
    valid1 = (ce_n === 1'b0);
    write1 = (we_n === 1'b0);
    addr1  = a;
    if (valid1 && adv !== 1'b0)
      protocol_errors = protocol_errors + 1;
  end

  task drive_read(input [35:0] value);
    begin
      dq_val <= #(T_DOH) 36'bx;
      dq_val <= #(T_CO) value;
      drive  <= #(T_CLZ) 1'b1;
    end
  endtask

  task release_bus;
    begin
      dq_val <= #(T_DOH) 36'bx;
      drive  <= #(T_CHZ) 1'b0;
    end
  endtask

endmodule
