// acq_top with the real core in four-state simulation: no unknown control output after reset
`timescale 1ps/1ps

module tb_fourstate;

  bit osc_clk = 0, adc_clk = 0, usb_clk = 0;
  bit rst_n_pin = 0;
  always #20345 osc_clk = ~osc_clk;
  always #61035 adc_clk = ~adc_clk;
  always #7500  usb_clk = ~usb_clk;

  logic [7:0]  adc_i = 0, adc_q = 0;
  logic [1:0]  adc_ovr = 0;
  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv, sram_oe_n, sram_cen_n, sram_zz;
  wire [18:0]  sram_a;
  wire [3:0]   sram_bw_n;
  wire [35:0]  sram_dq;
  wire [15:0]  usb_d;
  wire [1:0]   usb_be;
  wire         usb_wr_n, usb_rd_n, usb_oe_n, usb_rst_n, usb_wakeup_n;
  wire         spi_miso, irq_n;

  acq_top dut (
    .osc_clk(osc_clk), .rst_n_pin(rst_n_pin),
    .adc_clk(adc_clk), .adc_i(adc_i), .adc_q(adc_q), .adc_ovr(adc_ovr),
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_ce_n(sram_ce_n),
    .sram_we_n(sram_we_n), .sram_adv(sram_adv), .sram_oe_n(sram_oe_n),
    .sram_bw_n(sram_bw_n), .sram_cen_n(sram_cen_n), .sram_zz(sram_zz),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_be(usb_be), .usb_txe_n(1'b0),
    .usb_rxf_n(1'b1), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .usb_rst_n(usb_rst_n), .usb_wakeup_n(usb_wakeup_n),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso), .irq_n(irq_n));

  zbt_sram #(.ABITS(12)) sram (
    .clk(sram_clk), .a(sram_a[11:0]), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv(sram_adv), .oe_n(sram_oe_n), .bw_n(sram_bw_n), .cen_n(sram_cen_n), .zz(sram_zz));

  always @(negedge adc_clk) begin
    adc_i <= $urandom;
    adc_q <= $urandom;
    adc_ovr <= $urandom;
  end

  // Control outputs sampled once the PLL has locked and the pin reset is released
  integer samples = 0, unknown = 0;
  always @(posedge sram_clk)
    if (dut.pll_lock === 1'b1 && rst_n_pin) begin
      samples = samples + 1;
      if (^{sram_ce_n, sram_we_n, sram_oe_n, sram_adv, sram_bw_n, sram_cen_n, sram_zz,
            usb_wr_n, usb_rd_n, usb_oe_n, usb_rst_n, usb_wakeup_n, irq_n} === 1'bx) begin
        if (unknown < 5)
          $display("unknown control output at %0t ps", $time);
        unknown = unknown + 1;
      end
    end

  integer run_us = 40;
  integer passed = 0, failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed = passed + 1;
    else begin failed = failed + 1; $display("FAIL %s", what); end
  endtask

  // Every domain in reset and every control output at its reset level
  task automatic check_reset(input string when);
    check(dut.u_core.rst_regs_n === 1'b0 && dut.u_core.rst_core_n === 1'b0 && dut.u_core.rst_sram_n === 1'b0 &&
          dut.u_core.rst_usb_n === 1'b0 && dut.u_core.rst_adc_n === 1'b0, {when, ": every domain in reset"});
    check({sram_ce_n, sram_we_n, sram_oe_n, sram_bw_n} === 7'h7F && usb_wr_n === 1'b1 && irq_n === 1'b1,
          {when, ": SRAM controls, usb_wr_n and irq_n high"});
    check(spi_miso === 1'bz && usb_d === 16'hzzzz && sram_dq === {36{1'bz}}, {when, ": spi_miso, usb_d and sram_dq released"});
  endtask

  bit clear_seen = 0;
  always @(posedge dut.u_core.u_accum.clearing) clear_seen = 1;

  initial begin
    void'($value$plusargs("run_us=%d", run_us));
    #1000000 rst_n_pin = 1;
    #(64'(run_us) * 1000000);
    check(dut.pll_lock === 1'b1, "PLL locked");
    check(samples > 1000, $sformatf("%0d samples after the release", samples));
    check(unknown == 0, $sformatf("%0d samples with an unknown control output", unknown));
    $display("%0d samples of the control outputs, %0d unknown", samples, unknown);

    // Loss of PLL lock for 2 us: a reset like the pin's, except usb_rst_n.
    // The USB I/O registers follow the pin reset alone, so usb_d is released
    // at the next usb_clk edge and not with the pad delay (3.5 ns) alone. The
    // loss comes 1 ns after a usb_clk edge to show the difference.
    samples = 0;
    clear_seen = 0;
    check(usb_d !== 16'hzzzz && usb_wr_n === 1'b1, "stream up: usb_d driven, usb_wr_n high");
    @(posedge usb_clk) #1000;
    force dut.pll_lock = 1'b0;
    #5000;
    check(usb_d !== 16'hzzzz, "lock lost: usb_d held until the next usb_clk edge");
    #94000;
    check_reset("lock lost");
    check(usb_rst_n === 1'b1, "lock lost: usb_rst_n stays high");
    #1900000;
    release dut.pll_lock;
    #30000000;
    check(dut.u_core.rst_regs_n === 1'b1 && dut.u_core.rst_core_n === 1'b1 && dut.u_core.rst_sram_n === 1'b1 &&
          dut.u_core.rst_usb_n === 1'b1 && dut.u_core.rst_adc_n === 1'b1, "lock back: every domain out of reset");
    check(clear_seen && dut.u_core.u_accum.clearing === 1'b0, "lock back: accumulator cleared again");
    check(sram_oe_n === 1'b0, "lock back: SRAM controller running");
    check(samples > 1000 && unknown == 0, $sformatf("lock back: %0d samples, %0d unknown", samples, unknown));

    // Pin reset for 2 us: the same, with usb_rst_n low
    @(posedge usb_clk) #1000;
    rst_n_pin = 0;
    #5000;
    check(usb_wr_n === 1'b1 && usb_d === 16'hzzzz && usb_rst_n === 1'b0, "pin reset: USB pins idle at once");
    #94000;
    check_reset("pin reset");
    check(usb_rst_n === 1'b0, "pin reset: usb_rst_n low");
    #1900000;
    rst_n_pin = 1;
    #1000;
    check(usb_rst_n === 1'b1, "pin released: usb_rst_n high at once");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
