// Memory and multiplier shapes that the design infers inside larger units

// Mixer table of the lane front end and the capture filter
module cells_sincos_table (
    input             clk,
    input             rst_n,
    input             en,
    input      [9:0]  index,
    output reg [15:0] data
);

`include "acq_tables.vh"

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      data <= 16'd0;
    else if (en)
      data <= acq_sincos(index);

endmodule

// Registered product of registered operands, signed unless SIGNED is 0. With
// SQUARE set, b is ignored and a is squared, as the accumulator's power does.
module cells_multiplier #(
    parameter A_WIDTH = 8,
    parameter B_WIDTH = 8,
    parameter SIGNED = 1,
    parameter SQUARE = 0
) (
    input                            clk,
    input                            rst_n,
    input                            en,
    input      [A_WIDTH-1:0]         a,
    input      [B_WIDTH-1:0]         b,
    output reg [A_WIDTH+B_WIDTH-1:0] product
);

  reg [A_WIDTH-1:0] a_q;
  reg [B_WIDTH-1:0] b_q;

  wire [A_WIDTH+B_WIDTH-1:0] signed_product = SQUARE ? $signed(a_q) * $signed(a_q) : $signed(a_q) * $signed(b_q);
  wire [A_WIDTH+B_WIDTH-1:0] unsigned_product = SQUARE ? a_q * a_q : a_q * b_q;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      a_q <= {A_WIDTH{1'b0}};
      b_q <= {B_WIDTH{1'b0}};
      product <= {(A_WIDTH + B_WIDTH){1'b0}};
    end else if (en) begin
      a_q <= a;
      b_q <= b;
      product <= SIGNED ? signed_product : unsigned_product;
    end

endmodule

// Single-port RAM whose read returns the old word during a write
module cells_ram_read_first #(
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

  reg [WIDTH-1:0] mem [0:DEPTH-1];
  reg [WIDTH-1:0] data_q;

  always @(posedge clk)
    if (en && we)
      mem[addr] <= wdata;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      data_q <= {WIDTH{1'b0}};
    else if (en)
      data_q <= mem[addr];

  assign rdata = data_q;

endmodule

// Single-port RAM whose read returns the new word during a write
module cells_ram_write_first #(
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

  reg [WIDTH-1:0] mem [0:DEPTH-1];
  reg [WIDTH-1:0] data_q;

  always @(posedge clk)
    if (en && we)
      mem[addr] <= wdata;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      data_q <= {WIDTH{1'b0}};
    else if (en)
      data_q <= we ? wdata : mem[addr];

  assign rdata = data_q;

endmodule
