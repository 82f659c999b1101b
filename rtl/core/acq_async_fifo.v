// Dual-clock FIFO with Gray pointers and two-flop synchronizers.
// The FIFO is held in reset while either side's domain is, with that reset
// synchronized into each side, so the write side shows full and the read
// side empty until both domains are out of reset. Read data comes straight
// from the array (first word falls through).

module acq_async_fifo #(
    parameter WIDTH = 8,
    parameter DEPTH = 16,
    parameter ABITS = 4
) (
    input              wclk,
    input              wrst_n,
    input              w_valid,
    output             w_ready,
    input  [WIDTH-1:0] w_data,
    output [ABITS:0]   w_used,

    input              rclk,
    input              rrst_n,
    output             r_valid,
    input              r_ready,
    output [WIDTH-1:0] r_data
);

  reg [WIDTH-1:0] mem [0:DEPTH-1];
  reg [ABITS:0]   w_bin;
  reg [ABITS:0]   w_gray;
  reg [ABITS:0]   r_bin;
  reg [ABITS:0]   r_gray;

  // reset while either domain is in reset
  wire both_rst_n = wrst_n & rrst_n;
  wire w_rst_n;
  wire r_rst_n;

  acq_reset_sync u_wrst (.clk(wclk), .rst_async_n(both_rst_n), .rst_n(w_rst_n));
  acq_reset_sync u_rrst (.clk(rclk), .rst_async_n(both_rst_n), .rst_n(r_rst_n));

  // write side
  wire [ABITS:0] r_gray_sync;
  wire [ABITS:0] r_bin_sync;
  wire           w_full;
  wire           w_push = w_valid && w_ready;
  wire [ABITS:0] w_bin_inc  = w_bin + {{ABITS{1'b0}}, 1'b1};
  wire [ABITS:0] w_gray_inc = w_bin_inc ^ (w_bin_inc >> 1);

  always @(posedge wclk)
    if (w_push)
      mem[w_bin[ABITS-1:0]] <= w_data;

  always @(posedge wclk or negedge w_rst_n)
    if (!w_rst_n) begin
      w_bin  <= {(ABITS+1){1'b0}};
      w_gray <= {(ABITS+1){1'b0}};
    end else if (w_push) begin
      w_bin  <= w_bin_inc;
      w_gray <= w_gray_inc;
    end

  acq_sync2 #(.WIDTH(ABITS+1)) u_rsync (
    .clk(wclk), .rst_n(w_rst_n), .d(r_gray), .q(r_gray_sync));

  assign w_full  = (w_gray == {~r_gray_sync[ABITS:ABITS-1], r_gray_sync[ABITS-2:0]});
  assign w_ready = w_rst_n && !w_full;

  genvar k;
  generate
    for (k = 0; k <= ABITS; k = k + 1) begin : g_wbin
      assign r_bin_sync[k] = ^r_gray_sync[ABITS:k];
    end
  endgenerate

  assign w_used = w_bin - r_bin_sync;

  // read side
  wire [ABITS:0] w_gray_sync;
  wire           r_pop = r_valid && r_ready;
  wire [ABITS:0] r_bin_inc  = r_bin + {{ABITS{1'b0}}, 1'b1};
  wire [ABITS:0] r_gray_inc = r_bin_inc ^ (r_bin_inc >> 1);

  always @(posedge rclk or negedge r_rst_n)
    if (!r_rst_n) begin
      r_bin  <= {(ABITS+1){1'b0}};
      r_gray <= {(ABITS+1){1'b0}};
    end else if (r_pop) begin
      r_bin  <= r_bin_inc;
      r_gray <= r_gray_inc;
    end

  acq_sync2 #(.WIDTH(ABITS+1)) u_wsync (
    .clk(rclk), .rst_n(r_rst_n), .d(w_gray), .q(w_gray_sync));

  assign r_valid = r_rst_n && (r_gray != w_gray_sync);
  assign r_data  = mem[r_bin[ABITS-1:0]];

endmodule
