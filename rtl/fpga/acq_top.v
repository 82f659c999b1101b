// Device top level for the LFE5U-85F-8BG756: PLL, I/O cell registers, core

module acq_top (
    input         osc_clk,
    input         rst_n_pin,

    input         adc_clk,
    input  [7:0]  adc_i,
    input  [7:0]  adc_q,
    input  [1:0]  adc_ovr,

    output        sram_clk,
    output [18:0] sram_a,
    inout  [35:0] sram_dq,
    output        sram_ce_n,
    output        sram_we_n,
    output        sram_adv,
    output        sram_oe_n,
    output [3:0]  sram_bw_n,
    output        sram_cen_n,
    output        sram_zz,

    input         usb_clk,
    inout  [15:0] usb_d,
    inout  [1:0]  usb_be,
    input         usb_txe_n,
    input         usb_rxf_n,
    output        usb_wr_n,
    output        usb_rd_n,
    output        usb_oe_n,
    output        usb_rst_n,
    output        usb_wakeup_n,

    input         spi_sck,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    output        irq_n
);

  // clocks: VCO 589.824 MHz, core /12, sram /6, forwarded /6. clk_sram is
  // delayed by 1.5 VCO periods (CPHASE one above DIV - 1, FPHASE 4/8), a
  // quarter of its period, so clk_fwd at zero phase leads it by 90 degrees.
  wire clk_core;
  wire clk_sram;
  wire clk_fwd;
  wire pll_lock;

  (* FREQUENCY_PIN_CLKI = "24.576" *)
  (* FREQUENCY_PIN_CLKOP = "49.152" *)
  (* FREQUENCY_PIN_CLKOS = "98.304" *)
  (* FREQUENCY_PIN_CLKOS2 = "98.304" *)
  (* ICP_CURRENT = "12" *)
  (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *)
  (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(2),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(12),
    .CLKOP_CPHASE(11),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(6),
    .CLKOS_FPHASE(4),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(5),
    .CLKOS2_FPHASE(0)
  ) u_pll (
    /* verilator lint_off PINCONNECTEMPTY */
    .CLKI(osc_clk), .CLKFB(clk_core),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sram), .CLKOS2(clk_fwd), .CLKOS3(),
    .LOCK(pll_lock), .INTLOCK(), .REFCLK(), .CLKINTFB());
    /* verilator lint_on PINCONNECTEMPTY */

  // Every domain is reset while the pin is low or the PLL is not locked. The
  // core also takes the two sources apart, for RESET_CAUSE.
  wire rst_async_n = rst_n_pin & pll_lock;

  // The bridge chip's reset follows the pin alone, unsynchronized: the chip
  // may stop usb_clk while in reset, and neither a usb reset nor a loss of
  // PLL lock may flush words it has already accepted.
  assign usb_rst_n = rst_n_pin;

  // I/O registers share one set/reset net per cell, so every register of
  // a bidirectional pin takes the same one.
  wire io_rst = ~rst_async_n;

  // The USB I/O registers follow the pin reset alone, like the bridge chip,
  // so a record on the USB pins is finished through a loss of lock.
  wire usb_io_rst = ~rst_n_pin;

  // core
  wire [18:0] sram_a_d;
  wire        sram_we_n_d, sram_ce_n_d, sram_adv_d, sram_oe_n_d;
  wire [3:0]  sram_bw_n_d;
  wire [35:0] sram_dq_o_d;
  wire        sram_dq_oe_d;
  wire [35:0] sram_dq_i_q;
  wire [7:0]  adc_i_q, adc_q_q;
  wire [1:0]  adc_ovr_q;
  wire [15:0] usb_d_o_d;
  wire        usb_d_oe_d, usb_wr_n_d;
  wire        usb_txe_n_f, usb_rxf_n_q;
  wire        spi_miso_o, spi_miso_oe;

  acq_core u_core (
    .clk_core(clk_core), .clk_sram(clk_sram), .clk_adc(adc_clk), .clk_usb(usb_clk),
    .rst_async_n(rst_async_n), .rst_pin_n(rst_n_pin), .pll_lock(pll_lock),
    .sram_a_d(sram_a_d), .sram_we_n_d(sram_we_n_d), .sram_ce_n_d(sram_ce_n_d),
    .sram_adv_d(sram_adv_d), .sram_bw_n_d(sram_bw_n_d), .sram_oe_n_d(sram_oe_n_d),
    .sram_dq_o_d(sram_dq_o_d), .sram_dq_oe_d(sram_dq_oe_d), .sram_dq_i_q(sram_dq_i_q),
    .adc_i_q(adc_i_q), .adc_q_q(adc_q_q), .adc_ovr_q(adc_ovr_q),
    .usb_d_o_d(usb_d_o_d), .usb_d_oe_d(usb_d_oe_d), .usb_wr_n_d(usb_wr_n_d),
    .usb_txe_n_f(usb_txe_n_f), .usb_rxf_n_q(usb_rxf_n_q),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
    .spi_miso(spi_miso_o), .spi_miso_oe(spi_miso_oe), .irq_n(irq_n));

  // SRAM clock, forwarded from the leading PLL output
  ODDRX1F u_sram_clk (.SCLK(clk_fwd), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

  // SRAM address and control
  genvar n;
  generate
    for (n = 0; n < 19; n = n + 1) begin : g_sram_a
      OFS1P3DX u_reg (.CD(1'b0), .D(sram_a_d[n]), .SP(1'b1), .SCLK(clk_sram), .Q(sram_a[n]));
    end
    for (n = 0; n < 4; n = n + 1) begin : g_sram_bw
      OFS1P3BX u_reg (.PD(io_rst), .D(sram_bw_n_d[n]), .SP(1'b1), .SCLK(clk_sram), .Q(sram_bw_n[n]));
    end
  endgenerate

  OFS1P3BX u_sram_ce  (.PD(io_rst), .D(sram_ce_n_d), .SP(1'b1), .SCLK(clk_sram), .Q(sram_ce_n));
  OFS1P3BX u_sram_we  (.PD(io_rst), .D(sram_we_n_d), .SP(1'b1), .SCLK(clk_sram), .Q(sram_we_n));
  OFS1P3BX u_sram_oe  (.PD(io_rst), .D(sram_oe_n_d), .SP(1'b1), .SCLK(clk_sram), .Q(sram_oe_n));
  OFS1P3DX u_sram_adv (.CD(1'b0), .D(sram_adv_d), .SP(1'b1), .SCLK(clk_sram), .Q(sram_adv));

  assign sram_cen_n = 1'b0;
  assign sram_zz    = 1'b0;

  // SRAM data: output, tristate and input registers all on clk_sram.
  // At the fast end of the budget the next read word reaches the pins less
  // than 1 ns after the capture edge, so each input runs through a fixed
  // delay of 65 steps (about 1.6 ns), which centres the data window on that
  // edge. The figures are in the I/O timing budget, read data at the FPGA.
  localparam DQ_DELAY_STEPS = 65;

  generate
    for (n = 0; n < 36; n = n + 1) begin : g_sram_dq
      wire out_q, hiz_q, pad_in, pad_delayed;
      OFS1P3DX u_out (.CD(io_rst), .D(sram_dq_o_d[n]), .SP(1'b1), .SCLK(clk_sram), .Q(out_q));
      (* keep *)
      OFS1P3BX u_hiz (.PD(io_rst), .D(~sram_dq_oe_d), .SP(1'b1), .SCLK(clk_sram), .Q(hiz_q));
      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DQ_DELAY_STEPS)) u_delay (.A(pad_in), .Z(pad_delayed));
      IFS1P3DX u_in  (.CD(io_rst), .D(pad_delayed), .SP(1'b1), .SCLK(clk_sram), .Q(sram_dq_i_q[n]));
      BB u_pad (.I(out_q), .T(hiz_q), .O(pad_in), .B(sram_dq[n]));
    end
  endgenerate

  // ADC inputs
  generate
    for (n = 0; n < 8; n = n + 1) begin : g_adc
      IFS1P3DX u_i (.CD(1'b0), .D(adc_i[n]), .SP(1'b1), .SCLK(adc_clk), .Q(adc_i_q[n]));
      IFS1P3DX u_q (.CD(1'b0), .D(adc_q[n]), .SP(1'b1), .SCLK(adc_clk), .Q(adc_q_q[n]));
    end
    for (n = 0; n < 2; n = n + 1) begin : g_ovr
      IFS1P3DX u_reg (.CD(1'b0), .D(adc_ovr[n]), .SP(1'b1), .SCLK(adc_clk), .Q(adc_ovr_q[n]));
    end
  endgenerate

  // USB data and byte enables: output and tristate registers on usb_clk.
  // The bridge never reads, so the pad inputs are left open.
  wire [17:0] usb_out_d = {2'b11, usb_d_o_d};
  wire [17:0] usb_pads_out;
  wire [17:0] usb_pads_hiz;

  generate
    for (n = 0; n < 18; n = n + 1) begin : g_usb_reg
      OFS1P3DX u_out (.CD(usb_io_rst), .D(usb_out_d[n]), .SP(1'b1), .SCLK(usb_clk), .Q(usb_pads_out[n]));
      (* keep *)
      OFS1P3BX u_hiz (.PD(usb_io_rst), .D(~usb_d_oe_d), .SP(1'b1), .SCLK(usb_clk), .Q(usb_pads_hiz[n]));
    end
  endgenerate

  /* verilator lint_off PINCONNECTEMPTY */
  generate
    for (n = 0; n < 16; n = n + 1) begin : g_usb_d
      BB u_pad (.I(usb_pads_out[n]), .T(usb_pads_hiz[n]), .O(), .B(usb_d[n]));
    end
    for (n = 0; n < 2; n = n + 1) begin : g_usb_be
      BB u_pad (.I(usb_pads_out[16 + n]), .T(usb_pads_hiz[16 + n]), .O(), .B(usb_be[n]));
    end
  endgenerate
  /* verilator lint_on PINCONNECTEMPTY */

  // usb_clk reaches the I/O cells late through the global network, while
  // the bridge changes TXE# soon after its edge, so a rising-edge input
  // register would see the next cycle's flag. We take the flags on the
  // falling edge in the I/O cell. The bridge uses TXE# from there at the
  // next rising edge, the edge at which the chip itself uses it, so it
  // knows at each edge whether the word on the pins is taken. That path
  // has half a usb_clk period. RXF# is moved to the rising edge in the
  // fabric.
  wire [1:0] usb_flags_fall;
  reg        usb_rxf_q;

  // M stays open: nextpnr 0.11 aborts while packing this cell with M tied
  /* verilator lint_off PINMISSING */
  (* syn_useioff, ioff_dir = "input" *)
  TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("1"), .CLKMUX("INV"), .LSRMUX("LSR"),
               .REGSET("SET"), .SRMODE("ASYNC")) u_usb_txe (
    .CLK(usb_clk), .LSR(usb_io_rst), .CE(1'b1), .DI(usb_txe_n), .Q(usb_flags_fall[0]));

  (* syn_useioff, ioff_dir = "input" *)
  TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("1"), .CLKMUX("INV"), .LSRMUX("LSR"),
               .REGSET("SET"), .SRMODE("ASYNC")) u_usb_rxf (
    .CLK(usb_clk), .LSR(usb_io_rst), .CE(1'b1), .DI(usb_rxf_n), .Q(usb_flags_fall[1]));
  /* verilator lint_on PINMISSING */

  always @(posedge usb_clk or posedge usb_io_rst)
    if (usb_io_rst)
      usb_rxf_q <= 1'b1;
    else
      usb_rxf_q <= usb_flags_fall[1];

  assign usb_txe_n_f = usb_flags_fall[0];
  assign usb_rxf_n_q = usb_rxf_q;
  OFS1P3BX u_usb_wr  (.PD(usb_io_rst), .D(usb_wr_n_d), .SP(1'b1), .SCLK(usb_clk), .Q(usb_wr_n));

  assign usb_rd_n     = 1'b1;
  assign usb_oe_n     = 1'b1;
  assign usb_wakeup_n = 1'b1;

  // SPI data out, tristate while not selected
  OBZ u_miso (.I(spi_miso_o), .T(~spi_miso_oe), .O(spi_miso));

endmodule
