// Reset synchronizer: asynchronous assertion, synchronous release

module acq_reset_sync (
    input  clk,
    input  rst_async_n,
    output rst_n
);

  (* async_reg = "true" *) reg meta;
  (* async_reg = "true" *) reg sync;

  always @(posedge clk or negedge rst_async_n)
    if (!rst_async_n) begin
      meta <= 1'b0;
      sync <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync <= meta;
    end

  assign rst_n = sync;

endmodule
