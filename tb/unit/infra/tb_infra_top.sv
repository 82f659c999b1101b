// acq_top with the core stand-in, the ECP5 models and a ZBT and 245 model:
// I/O timing of the SRAM round trip through the PLL phases and I/O cells
`timescale 1ps/1ps

module tb_infra_top;

  integer passed = 0;
  integer failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok)
      passed++;
    else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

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
  logic        usb_txe_n = 1;
  wire         usb_wr_n, usb_rd_n, usb_oe_n, usb_rst_n, usb_wakeup_n;
  wire         spi_miso, irq_n;

  acq_top dut (
    .osc_clk(osc_clk), .rst_n_pin(rst_n_pin),
    .adc_clk(adc_clk), .adc_i(adc_i), .adc_q(adc_q), .adc_ovr(adc_ovr),
    .sram_clk(sram_clk), .sram_a(sram_a), .sram_dq(sram_dq), .sram_ce_n(sram_ce_n),
    .sram_we_n(sram_we_n), .sram_adv(sram_adv), .sram_oe_n(sram_oe_n),
    .sram_bw_n(sram_bw_n), .sram_cen_n(sram_cen_n), .sram_zz(sram_zz),
    .usb_clk(usb_clk), .usb_d(usb_d), .usb_be(usb_be), .usb_txe_n(usb_txe_n),
    .usb_rxf_n(1'b1), .usb_wr_n(usb_wr_n), .usb_rd_n(usb_rd_n), .usb_oe_n(usb_oe_n),
    .usb_rst_n(usb_rst_n), .usb_wakeup_n(usb_wakeup_n),
    .spi_sck(1'b0), .spi_cs_n(1'b1), .spi_mosi(1'b0), .spi_miso(spi_miso), .irq_n(irq_n));

  zbt_sram #(.T_CO(3500)) sram (
    .clk(sram_clk), .a(sram_a), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n),
    .adv(sram_adv), .oe_n(sram_oe_n), .bw_n(sram_bw_n), .cen_n(sram_cen_n), .zz(sram_zz));

  // ADC data changes half a cycle before the sampling edge
  always @(negedge adc_clk) begin
    adc_i <= $urandom;
    adc_q <= $urandom;
    adc_ovr <= $urandom;
  end

  // 245 FIFO with random TXE# high periods of two or more cycles
  int host_words = 0, headers = 0, good = 0;
  int txe_left = 0;
  logic [15:0] record [0:11];
  int pos = 0;
  logic [15:0] sum;
  always @(posedge usb_clk) begin
    if (usb_wr_n === 1'b0 && usb_txe_n === 1'b0) begin
      host_words++;
      if (usb_d == 16'ha5c1)
        pos = 0;
      record[pos] = usb_d;
      pos++;
      if (pos == 12) begin
        sum = 0;
        for (int k = 0; k < 12; k++)
          sum += record[k];
        if (record[0] == 16'ha5c1) begin
          headers++;
          if (sum == 0)
            good++;
        end
        pos = 0;
      end
    end
    #2000;
    if (txe_left > 0)
      txe_left--;
    else begin
      usb_txe_n = !usb_txe_n;
      txe_left = usb_txe_n ? 2 + $urandom % 40 : $urandom % 60;
    end
  end

  // no unknown control output once the PLL has locked (four-state runs)
  int unknown = 0;
  always @(posedge sram_clk)
    if (dut.u_pll.LOCK === 1'b1 && rst_n_pin &&
        ^{sram_ce_n, sram_we_n, sram_oe_n, sram_adv, sram_bw_n, usb_wr_n, usb_rst_n} === 1'bx)
      unknown++;

  function automatic logic [35:0] pattern(input logic [18:0] a);
    return {a[16:0] ^ 17'h15a5a, a};
  endfunction

  int run_us = 400;

  initial begin
    for (int k = 0; k < (1 << 19); k++)
      sram.mem[k] = pattern(k[18:0]);
    void'($value$plusargs("run_us=%d", run_us));
    #1000000 rst_n_pin = 1;
    #(64'(run_us) * 1000000);

    $display("lane words %0d, data errors %0d, SRAM writes %0d, host words %0d, records %0d good %0d",
             dut.u_core.words, dut.u_core.errors, sram.writes, host_words, headers, good);
    check(dut.u_pll.LOCK === 1'b1, "PLL locked");
    check(unknown == 0, "control outputs known after reset");
    check(dut.u_core.words > 20 * run_us, "lanes read");
    check(dut.u_core.errors == 0, "lane data through the I/O cells");
    check(sram.writes > 2 * run_us, "capture writes reach the SRAM");
    check(sram.setup_errors == 0, "SRAM setup");
    check(sram.hold_errors == 0, "SRAM hold");
    check(sram.protocol_errors == 0, "SRAM control");
    check(headers > run_us / 4 && good == headers, "records over the USB pins");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tb_infra_top failed");
    $finish;
  end

endmodule
