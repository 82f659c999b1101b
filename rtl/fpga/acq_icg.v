// Clock gate cell, prototype form: the gate becomes an enable

module acq_icg (
    input  clk,
    input  en,
    input  test_en,
    output gclk,
    output gen
);

  assign gclk = clk;
  assign gen  = en | test_en;

endmodule
