// Clock gate as the prototype builds it: the clock passes, the enable goes to the flops
module acq_icg (
    input  clk,
    input  en,
    input  test_en,
    output gclk,
    output gen
);
    assign gclk = clk;
    assign gen = en | test_en;
endmodule
