// FIFO crossing case: dual-clock FIFOs between the PLL clocks and a port clock
module fifo_cross (
    input  osc_clk,
    input  usb_clk,
    input  rst_n,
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

  // word sources
  reg [7:0] core_count;
  reg [7:0] sram_count;
  always @(posedge clk_core) core_count <= core_count + {7'd0, d};
  always @(posedge clk_sram) sram_count <= sram_count + {7'd0, d};

  // core to sram
  wire       up_valid;
  wire [7:0] up_data;
  reg  [7:0] up_sum;
  acq_async_fifo #(.WIDTH(8), .DEPTH(16), .ABITS(4)) u_up (
    .wclk(clk_core), .wrst_n(rst_n), .w_valid(d), .w_ready(), .w_data(core_count), .w_used(),
    .rclk(clk_sram), .rrst_n(rst_n), .r_valid(up_valid), .r_ready(1'b1), .r_data(up_data));
  always @(posedge clk_sram) if (up_valid) up_sum <= up_sum ^ up_data;

  // sram to core, two of them
  wire [1:0]  down_valid;
  wire [11:0] down_data;
  reg  [5:0]  down_sum;
  genvar i;
  generate
    for (i = 0; i < 2; i = i + 1) begin : g_pair
      acq_async_fifo #(.WIDTH(6), .DEPTH(4), .ABITS(2)) u_down (
        .wclk(clk_sram), .wrst_n(rst_n), .w_valid(d), .w_ready(), .w_data(sram_count[i +: 6]), .w_used(),
        .rclk(clk_core), .rrst_n(rst_n), .r_valid(down_valid[i]), .r_ready(1'b1), .r_data(down_data[6*i +: 6]));
    end
  endgenerate
  always @(posedge clk_core)
    down_sum <= down_sum ^ (down_valid[0] ? down_data[5:0] : 6'd0) ^ (down_valid[1] ? down_data[11:6] : 6'd0);

  // core to the port clock
  wire       usb_valid;
  wire [3:0] usb_data;
  reg  [3:0] usb_sum;
  acq_async_fifo #(.WIDTH(4), .DEPTH(8), .ABITS(3)) u_usb (
    .wclk(clk_core), .wrst_n(rst_n), .w_valid(d), .w_ready(), .w_data(core_count[7:4]), .w_used(),
    .rclk(usb_clk), .rrst_n(rst_n), .r_valid(usb_valid), .r_ready(1'b1), .r_data(usb_data));
  always @(posedge usb_clk) if (usb_valid) usb_sum <= usb_sum + usb_data;

  assign q = ^{up_sum, down_sum, usb_sum};
endmodule
