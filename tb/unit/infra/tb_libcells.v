// Library-cell wrappers against the specification's Library cells table
`timescale 1ns/1ps

module tb_libcells;

  localparam W = 18;
  localparam D = 64;
  localparam A = 6;

  integer passed = 0;
  integer failed = 0;

  task check(input ok, input [8*48-1:0] what);
    begin
      if (ok)
        passed = passed + 1;
      else begin
        failed = failed + 1;
        $display("FAIL %0s at %0t", what, $time);
      end
    end
  endtask

  reg clk = 0;
  always #5 clk = ~clk;
  reg rst_n = 0;

  // 1R1W
  reg          wen = 0, ren = 0;
  reg  [A-1:0] waddr = 0, raddr = 0;
  reg  [W-1:0] wdata = 0;
  wire [W-1:0] rdata;

  acq_sram_1r1w #(.WIDTH(W), .DEPTH(D), .ABITS(A)) dut2 (
    .clk(clk), .rst_n(rst_n), .wen(wen), .waddr(waddr), .wdata(wdata),
    .ren(ren), .raddr(raddr), .rdata(rdata));

  // 1RW
  reg          en = 0, we = 0;
  reg  [A-1:0] addr = 0;
  reg  [W-1:0] sdata = 0;
  wire [W-1:0] srdata;

  acq_sram_1rw #(.WIDTH(W), .DEPTH(D), .ABITS(A)) dut1 (
    .clk(clk), .rst_n(rst_n), .en(en), .we(we), .addr(addr), .wdata(sdata),
    .rdata(srdata));

  // clock gate and divider
  reg  icg_en = 0, icg_test = 0;
  wire gclk, gen;
  acq_icg dut_icg (.clk(clk), .en(icg_en), .test_en(icg_test), .gclk(gclk), .gen(gen));

  reg  div_rst_n = 0;
  wire clk_div, div_en;
  acq_clkdiv2 dut_div (.clk(clk), .rst_n(div_rst_n), .clk_div(clk_div), .div_en(div_en));

  // reference arrays, loaded from the random power-up contents
  reg [W-1:0] ref2 [0:D-1];
  reg [W-1:0] ref1 [0:D-1];
  reg [W-1:0] exp2, exp1;
  integer i, n, nonzero;

  task tick;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    #1;
    nonzero = 0;
    for (i = 0; i < D; i = i + 1) begin
      ref2[i] = dut2.mem[i];
      ref1[i] = dut1.mem[i];
      if (dut2.mem[i] != 0 && dut1.mem[i] != dut2.mem[i])
        nonzero = nonzero + 1;
    end
    check(nonzero > D / 2, "power-up contents random");

    // reset
    tick; tick;
    check(rdata === 0 && srdata === 0, "rdata 0 in reset");
    ren = 1; raddr = 3; en = 1; we = 0; addr = 3;
    tick;
    check(rdata === 0 && srdata === 0, "read ignored in reset");
    ren = 0; en = 0;
    rst_n = 1;
    tick;
    check(rdata === 0 && srdata === 0, "rdata 0 after reset");

    // 1R1W read, one cycle later
    ren = 1; raddr = 5;
    tick;
    ren = 0;
    check(rdata === ref2[5], "1r1w read latency one");
    raddr = 6;
    tick; tick;
    check(rdata === ref2[5], "1r1w holds while ren low");

    // write while the output holds the same address
    exp2 = rdata;
    wen = 1; waddr = 5; wdata = ~exp2;
    tick;
    wen = 0; ref2[5] = ~exp2;
    check(rdata === exp2, "1r1w holds old data, ren low");

    // same-address read and write in one cycle
    wen = 1; waddr = 9; wdata = 18'h2aaaa; ren = 1; raddr = 9;
    tick;
    wen = 0; ren = 0; ref2[9] = 18'h2aaaa;
    check(rdata === 18'h2aaaa, "1r1w collision returns new data");
    tick;
    check(rdata === 18'h2aaaa, "1r1w collision result holds");

    // other-address write in the read cycle
    wen = 1; waddr = 10; wdata = 18'h00f0f; ren = 1; raddr = 11;
    tick;
    wen = 0; ren = 0; ref2[10] = 18'h00f0f;
    check(rdata === ref2[11], "1r1w other-address write");

    // read of the word written one cycle earlier
    wen = 1; waddr = 12; wdata = 18'h3c3c3;
    tick;
    wen = 0; ren = 1; raddr = 12; ref2[12] = 18'h3c3c3;
    tick;
    ren = 0;
    check(rdata === 18'h3c3c3, "1r1w read after write");

    // 1RW read, write holds, enable low holds
    en = 1; we = 0; addr = 7;
    tick;
    check(srdata === ref1[7], "1rw read latency one");
    exp1 = srdata;
    we = 1; addr = 7; sdata = 18'h15555;
    tick;
    ref1[7] = 18'h15555;
    check(srdata === exp1, "1rw rdata holds during write");
    en = 0; we = 0; addr = 8;
    tick; tick;
    check(srdata === exp1, "1rw holds while en low");
    en = 1; addr = 7;
    tick;
    en = 0;
    check(srdata === 18'h15555, "1rw read of written word");

    // asynchronous reset mid-operation
    #2 rst_n = 0;
    #1 check(rdata === 0 && srdata === 0, "reset clears rdata at once");
    tick;
    rst_n = 1;
    tick;

    // random traffic against the reference
    for (n = 0; n < 20000; n = n + 1) begin
      wen   = $random;
      ren   = $random;
      waddr = $random % 8;
      raddr = $random % 8;
      wdata = $random;
      en    = $random;
      we    = $random;
      addr  = $random % 8;
      sdata = $random;
      if (ren)
        exp2 = (wen && waddr == raddr) ? wdata : ref2[raddr];
      else
        exp2 = rdata;
      if (en && !we)
        exp1 = ref1[addr];
      else
        exp1 = srdata;
      if (wen)
        ref2[waddr] = wdata;
      if (en && we)
        ref1[addr] = sdata;
      tick;
      check(rdata === exp2, "1r1w random");
      check(srdata === exp1, "1rw random");
    end
    wen = 0; ren = 0; en = 0;

    // clock gate
    for (n = 0; n < 4; n = n + 1) begin
      {icg_en, icg_test} = n;
      #1 check(gen === (icg_en | icg_test), "icg gen = en | test_en");
    end
    check(gclk === clk, "icg gclk is clk");

    // divider phase after reset, released once on each phase of a free counter
    for (n = 0; n < 3; n = n + 1) begin
      div_rst_n = 0;
      tick;
      check(div_en === 1'b0, "div_en low in reset");
      repeat (n) tick;
      div_rst_n = 1;
      check(div_en === 1'b0, "div_en low in the first cycle");
      tick;
      check(div_en === 1'b1, "div_en high in the second cycle");
      for (i = 0; i < 8; i = i + 1) begin
        tick;
        check(div_en === i[0], "div_en every second cycle");
      end
    end
    check(clk_div === clk, "clk_div is clk");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

endmodule
