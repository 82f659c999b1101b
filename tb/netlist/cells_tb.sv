// Source RTL against its own synthesized netlist, one testbench per port shape.
// The runner defines SOURCE (the RTL module) and SOURCE_PARAMETERS.
`timescale 1ps/1ps

// One write port, one read port
module tb_ram_1r1w;
  parameter WIDTH = 18;
  parameter DEPTH = 1024;
  parameter ABITS = 10;
  parameter CYCLES = 20000;

`include "cells_tb.vh"

  reg              wen = 1'b0;
  reg              ren = 1'b0;
  reg  [ABITS-1:0] waddr = 0;
  reg  [ABITS-1:0] raddr = 0;
  reg  [WIDTH-1:0] wdata = 0;
  wire [WIDTH-1:0] rdata_rtl;
  wire [WIDTH-1:0] rdata_netlist;

  `SOURCE #(`SOURCE_PARAMETERS) rtl (
      .clk(clk), .rst_n(rst_n), .wen(wen), .waddr(waddr), .wdata(wdata), .ren(ren), .raddr(raddr), .rdata(rdata_rtl));

  dut_netlist netlist (
      .clk(clk), .rst_n(rst_n), .wen(wen), .waddr(waddr), .wdata(wdata), .ren(ren), .raddr(raddr), .rdata(rdata_netlist));

  integer writes = 0, reads = 0, same_address = 0, other_address = 0, read_after_write = 0;
  reg [ABITS-1:0] last_waddr = 0;

  // An address near the other port's, often the same
  function automatic [ABITS-1:0] pick_address(input [ABITS-1:0] other);
    case (random32() % 8)
      0, 1:    pick_address = other;
      2:       pick_address = last_waddr;
      3:       pick_address = (random32() % 2) ? {ABITS{1'b1}} : {ABITS{1'b0}};
      4:       pick_address = other ^ (1 << (random32() % ABITS));
      default: pick_address = random32();
    endcase
  endfunction

  integer i;

  initial begin
    // fill every word, so that no read meets the RTL's random power-up contents
    for (i = 0; i < DEPTH; i = i + 1) begin
      start_cycle;
      wen = 1'b1;
      ren = 1'b0;
      waddr = i;
      wdata = random96();
      reset_step(0);
      if (rdata_rtl !== rdata_netlist) report_mismatch(rdata_rtl, rdata_netlist, "rdata");
    end

    for (i = 0; i < CYCLES; i = i + 1) begin
      start_cycle;
      if (wen) last_waddr = waddr;
      wen = random32() % 8 < 5;
      ren = random32() % 8 < 6;
      waddr = pick_address(raddr);
      raddr = pick_address(waddr);
      wdata = random96();
      writes = writes + wen;
      reads = reads + ren;
      same_address = same_address + (wen && ren && waddr == raddr);
      other_address = other_address + (wen && ren && waddr != raddr);
      read_after_write = read_after_write + (ren && raddr == last_waddr);
      reset_step(200);
      if (rdata_rtl !== rdata_netlist) report_mismatch(rdata_rtl, rdata_netlist, "rdata");
    end

    $display("traffic: writes %0d, reads %0d, read and write of one word %0d, of two words %0d, reads of the last word written %0d",
             writes, reads, same_address, other_address, read_after_write);
    finish(same_address > 0 && other_address > 0 && resets > 0);
  end
endmodule

// One port that reads or writes
module tb_ram_1rw;
  parameter WIDTH = 18;
  parameter DEPTH = 1024;
  parameter ABITS = 10;
  parameter CYCLES = 20000;

`include "cells_tb.vh"

  reg              en = 1'b0;
  reg              we = 1'b0;
  reg  [ABITS-1:0] addr = 0;
  reg  [WIDTH-1:0] wdata = 0;
  wire [WIDTH-1:0] rdata_rtl;
  wire [WIDTH-1:0] rdata_netlist;

  `SOURCE #(`SOURCE_PARAMETERS) rtl (
      .clk(clk), .rst_n(rst_n), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata_rtl));

  dut_netlist netlist (
      .clk(clk), .rst_n(rst_n), .en(en), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata_netlist));

  integer writes = 0, reads = 0, idle = 0, rewrites = 0;
  reg [ABITS-1:0] last_addr = 0;
  integer i;

  initial begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      start_cycle;
      en = 1'b1;
      we = 1'b1;
      addr = i;
      wdata = random96();
      reset_step(0);
      if (!$isunknown(rdata_rtl) && rdata_rtl !== rdata_netlist) report_mismatch(rdata_rtl, rdata_netlist, "rdata");
    end

    // A RAM that reads during a write has read unknown words so far, and its
    // output is known again from the next cycle
    start_cycle;
    we = 1'b0;
    addr = 0;
    reset_step(0);

    for (i = 0; i < CYCLES; i = i + 1) begin
      start_cycle;
      last_addr = addr;
      en = random32() % 8 < 6;
      we = random32() % 8 < 3;
      case (random32() % 4)
        0:       addr = last_addr;
        1:       addr = (random32() % 2) ? {ABITS{1'b1}} : {ABITS{1'b0}};
        default: addr = random32();
      endcase
      wdata = random96();
      writes = writes + (en && we);
      reads = reads + (en && !we);
      idle = idle + !en;
      rewrites = rewrites + (en && we && addr == last_addr);
      reset_step(200);
      if (rdata_rtl !== rdata_netlist) report_mismatch(rdata_rtl, rdata_netlist, "rdata");
    end

    $display("traffic: writes %0d, reads %0d, idle %0d, writes to the word just accessed %0d", writes, reads, idle, rewrites);
    finish(writes > 0 && reads > 0 && idle > 0 && rewrites > 0 && resets > 0);
  end
endmodule

// Registered table lookup, every entry read in order and then at random.
// ROM_RESET is defined for a table with an asynchronous output reset.
module tb_rom;
  parameter INDEX_BITS = 10;
  parameter DATA_BITS = 16;
  parameter CYCLES = 20000;

`include "cells_tb.vh"

  reg                   en = 1'b0;
  reg  [INDEX_BITS-1:0] index = 0;
  wire [DATA_BITS-1:0]  data_rtl;
  wire [DATA_BITS-1:0]  data_netlist;

`ifdef ROM_RESET
  `SOURCE #(`SOURCE_PARAMETERS) rtl (.clk(clk), .rst_n(rst_n), .en(en), .index(index), .data(data_rtl));
  dut_netlist netlist (.clk(clk), .rst_n(rst_n), .en(en), .index(index), .data(data_netlist));
  localparam RESET_RATE = 200;
`else
  `SOURCE #(`SOURCE_PARAMETERS) rtl (.clk(clk), .en(en), .index(index), .data(data_rtl));
  dut_netlist netlist (.clk(clk), .en(en), .index(index), .data(data_netlist));
  localparam RESET_RATE = 0;
`endif

  integer lookups = 0, held = 0;
  integer i;

  initial begin
    // the output of a table without reset is unknown until the first lookup
    start_cycle;
    en = 1'b1;
    reset_step(0);

    for (i = 0; i < (1 << INDEX_BITS); i = i + 1) begin
      start_cycle;
      en = 1'b1;
      index = i;
      lookups = lookups + 1;
      reset_step(0);
      if (data_rtl !== data_netlist) report_mismatch(data_rtl, data_netlist, "data");
    end

    for (i = 0; i < CYCLES; i = i + 1) begin
      start_cycle;
      en = random32() % 4 != 0;
      index = random32();
      lookups = lookups + en;
      held = held + !en;
      reset_step(RESET_RATE);
      if (data_rtl !== data_netlist) report_mismatch(data_rtl, data_netlist, "data");
    end

    $display("traffic: lookups %0d, cycles with the enable low %0d", lookups, held);
    finish(held > 0 && (RESET_RATE == 0 || resets > 0));
  end
endmodule

// Registered multiplier. A quarter of the operands are extreme values.
module tb_multiplier;
  parameter A_WIDTH = 8;
  parameter B_WIDTH = 8;
  parameter CYCLES = 20000;

`include "cells_tb.vh"

  reg                          en = 1'b0;
  reg  [A_WIDTH-1:0]           a = 0;
  reg  [B_WIDTH-1:0]           b = 0;
  wire [A_WIDTH+B_WIDTH-1:0]   product_rtl;
  wire [A_WIDTH+B_WIDTH-1:0]   product_netlist;

  `SOURCE #(`SOURCE_PARAMETERS) rtl (.clk(clk), .rst_n(rst_n), .en(en), .a(a), .b(b), .product(product_rtl));
  dut_netlist netlist (.clk(clk), .rst_n(rst_n), .en(en), .a(a), .b(b), .product(product_netlist));

  // 0, 1, all ones, the signed minimum, the signed maximum, or random
  function automatic [31:0] operand(input integer width);
    case (random32() % 16)
      0:       operand = 0;
      1:       operand = 1;
      2:       operand = {32{1'b1}};
      3:       operand = 1 << (width - 1);
      4:       operand = (1 << (width - 1)) - 1;
      default: operand = random32();
    endcase
  endfunction

  integer products = 0;
  integer i;

  initial begin
    for (i = 0; i < CYCLES; i = i + 1) begin
      start_cycle;
      en = random32() % 8 != 0;
      a = operand(A_WIDTH);
      b = operand(B_WIDTH);
      products = products + en;
      reset_step(500);
      if (product_rtl !== product_netlist) report_mismatch(product_rtl, product_netlist, "product");
    end

    $display("traffic: products %0d", products);
    finish(products > 0 && resets > 0);
  end
endmodule

// Twiddle multiply of a transform stage, table and multipliers together
module tb_cmul;
  parameter CYCLES = 20000;

`include "cells_tb.vh"

  reg        adv = 1'b0;
  reg        in_first = 1'b0;
  reg  [9:0] in_re = 0;
  reg  [9:0] in_im = 0;
  wire [9:0] re_rtl, im_rtl, re_netlist, im_netlist;
  wire       first_rtl, first_netlist;

  `SOURCE #(`SOURCE_PARAMETERS) rtl (
      .clk(clk), .rst_n(rst_n), .adv(adv), .in_re(in_re), .in_im(in_im), .in_first(in_first),
      .out_re(re_rtl), .out_im(im_rtl), .out_first(first_rtl));

  dut_netlist netlist (
      .clk(clk), .rst_n(rst_n), .adv(adv), .in_re(in_re), .in_im(in_im), .in_first(in_first),
      .out_re(re_netlist), .out_im(im_netlist), .out_first(first_netlist));

  integer advances = 0;
  integer i;

  initial begin
    // The data pipeline has no reset, so it is flushed before the comparison starts
    for (i = 0; i < 8; i = i + 1) begin
      start_cycle;
      adv = 1'b1;
      in_first = i == 0;
      reset_step(0);
    end

    for (i = 0; i < CYCLES; i = i + 1) begin
      start_cycle;
      adv = random32() % 8 != 0;
      in_first = random32() % 2048 == 0;
      in_re = random32() % 16 == 0 ? 10'h200 : random32();
      in_im = random32() % 16 == 0 ? 10'h1ff : random32();
      advances = advances + adv;
      reset_step(2000);
      if ({re_rtl, im_rtl, first_rtl} !== {re_netlist, im_netlist, first_netlist})
        report_mismatch({re_rtl, im_rtl, first_rtl}, {re_netlist, im_netlist, first_netlist}, "out");
    end

    $display("traffic: advances %0d", advances);
    finish(advances > 0 && resets > 0);
  end
endmodule
