// Hold check case: the PLL of the device top, and a flop (capture) whose clock is delayed
// through LUTS buffers behind the flop that feeds it, so its hold check fails; the path out
// of it (to back) gains the same delay as margin. With LUTS = 0 every hold check is met.
module hold_skew #(parameter LUTS = 6) (
    input  osc_clk,
    input  d,
    output q
);
  wire clk_core;
  wire clk_sram;

  (* FREQUENCY_PIN_CLKI = "24.576" *)
  (* FREQUENCY_PIN_CLKOP = "49.152" *)
  (* FREQUENCY_PIN_CLKOS = "98.304" *)
  EHXPLLL #(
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
    .CLKOS_FPHASE(4)
  ) u_pll (
    .CLKI(osc_clk), .CLKFB(clk_core), .RST(1'b0), .STDBY(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_core), .CLKOS(clk_sram)
  );

  wire [LUTS:0] late;
  genvar i;
  generate
    if (LUTS == 0) begin : g_direct
      assign late[0] = clk_sram;
    end
    for (i = 0; i < LUTS; i = i + 1) begin : g_delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf (.A(i == 0 ? clk_sram : late[i]), .B(1'b0), .C(1'b0), .D(1'b0),
                                                 .Z(late[i + 1]));
    end
  endgenerate

  reg launch, capture, back, core_q, sram_q;
  always @(posedge clk_sram) launch <= d;
  always @(posedge late[LUTS]) capture <= launch;
  always @(posedge clk_sram) back <= capture;
  always @(posedge clk_core) core_q <= back;
  always @(posedge clk_sram) sram_q <= core_q;
  assign q = sram_q;
endmodule
