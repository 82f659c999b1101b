// Two-port SRAM macro wrapper: one write port, one read port, one clock

module acq_sram_1r1w #(
    parameter WIDTH = 18,
    parameter DEPTH = 1024,
    parameter ABITS = 10
) (
    input              clk,
    input              rst_n,
    input              wen,
    input  [ABITS-1:0] waddr,
    input  [WIDTH-1:0] wdata,
    input              ren,
    input  [ABITS-1:0] raddr,
    output [WIDTH-1:0] rdata
);

  // The EBR gives an undefined word when one port reads the address the
  // other writes, while the macro returns the new data. We take the new
  // data from a bypass register, so the array itself may do anything on a
  // collision (no_rw_check).
  (* no_rw_check *)
  reg [WIDTH-1:0] mem [0:DEPTH-1];
  reg [WIDTH-1:0] mem_q;
  reg [WIDTH-1:0] bypass_q;
  reg             bypass_sel;
  reg             out_valid;

  wire collide = wen && ren && (waddr == raddr);

  always @(posedge clk)
    if (wen)
      mem[waddr] <= wdata;

  always @(posedge clk)
    if (ren)
      mem_q <= mem[raddr];

  always @(posedge clk)
    if (collide)
      bypass_q <= wdata;

  // output register reset
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bypass_sel <= 1'b0;
      out_valid  <= 1'b0;
    end else if (ren) begin
      bypass_sel <= collide;
      out_valid  <= 1'b1;
    end

  assign rdata = !out_valid ? {WIDTH{1'b0}} : bypass_sel ? bypass_q : mem_q;

`ifndef SYNTHESIS
  // power-up contents are arbitrary in silicon
  integer i;
  /* verilator lint_off UNUSEDSIGNAL */
  reg [95:0] noise;
  /* verilator lint_on UNUSEDSIGNAL */
  initial
    for (i = 0; i < DEPTH; i = i + 1) begin
      noise = {$random, $random, $random};
      mem[i] = noise[WIDTH-1:0];
    end
`endif

endmodule
