// Single-port SRAM macro wrapper

module acq_sram_1rw #(
    parameter WIDTH = 18,
    parameter DEPTH = 1024,
    parameter ABITS = 10
) (
    input              clk,
    input              rst_n,
    input              en,
    input              we,
    input  [ABITS-1:0] addr,
    input  [WIDTH-1:0] wdata,
    output [WIDTH-1:0] rdata
);

  (* no_rw_check *)
  reg [WIDTH-1:0] mem [0:DEPTH-1];
  reg [WIDTH-1:0] mem_q;
  reg             out_valid;

  wire rd = en && !we;

  always @(posedge clk)
    if (en && we)
      mem[addr] <= wdata;

  // the macro keeps its output during a write
  always @(posedge clk)
    if (rd)
      mem_q <= mem[addr];

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else if (rd)
      out_valid <= 1'b1;

  assign rdata = out_valid ? mem_q : {WIDTH{1'b0}};

`ifndef SYNTHESIS
  integer i;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [63:0] noise;
  /* verilator lint_on UNUSEDSIGNAL */
  initial
    for (i = 0; i < DEPTH; i = i + 1) begin
      noise = {$random, $random};
      mem[i] = noise[WIDTH-1:0];
    end
`endif

endmodule
