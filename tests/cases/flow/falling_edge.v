// Falling-edge check case: a flag taken on the falling edge of clk in its I/O cell, as the
// USB flags are, and carried through LUTS buffers to a rising-edge register. nextpnr times
// the path against a whole period; against the half period it fails with many buffers.
// CE stays open and LSR comes from a pin, because nextpnr 0.11 aborts on this cell otherwise.
module falling_edge #(parameter LUTS = 0) (
    input  clk,
    input  rst,
    input  flag,
    output q
);
  wire flag_fall;

  /* verilator lint_off PINMISSING */
  (* syn_useioff, ioff_dir = "input" *)
  TRELLIS_FF #(.GSR("ENABLED"), .CEMUX("1"), .CLKMUX("INV"), .LSRMUX("LSR"),
               .REGSET("SET"), .SRMODE("ASYNC")) u_flag (
    .CLK(clk), .LSR(rst), .DI(flag), .Q(flag_fall));
  /* verilator lint_on PINMISSING */

  wire [LUTS:0] late;
  genvar i;
  generate
    if (LUTS == 0) begin : g_direct
      assign late[0] = flag_fall;
    end
    for (i = 0; i < LUTS; i = i + 1) begin : g_delay
      (* keep *) LUT4 #(.INIT(16'hAAAA)) u_buf (.A(i == 0 ? flag_fall : late[i]), .B(1'b0), .C(1'b0), .D(1'b0),
                                                 .Z(late[i + 1]));
    end
  endgenerate

  reg flag_q;
  always @(posedge clk) flag_q <= late[LUTS];
  assign q = flag_q;
endmodule
