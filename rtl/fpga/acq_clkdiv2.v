// Divide-by-two cell, prototype form: an enable on the input clock

module acq_clkdiv2 (
    input  clk,
    input  rst_n,
    output clk_div,
    output div_en
);

  reg phase;

  // low in reset and in the first cycle after release
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      phase <= 1'b0;
    else
      phase <= ~phase;

  assign clk_div = clk;
  assign div_en  = phase;

endmodule
