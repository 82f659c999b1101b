// Simulation models of the ECP5 cells that yosys keeps as black boxes, for
// the netlist testbench
`timescale 1ps/1ps

// Block RAM, in the configurations yosys's memory mapping gives it: output
// latch only (NOREG), chip selects decoded to 000, asynchronous output reset,
// and either two ports of 1 to 18 bits or one 36-bit write port (A) with one
// 36-bit read port (B). The array is 1,024 rows of 18 bits in INITVAL order.
// A narrower word is a nibble, pair or bit of a 9-bit half row, which is how
// the mapping lays out its INIT data. Every write lands after the edge, so a
// read on the other port of a word being written returns the old word, and
// such collisions are counted.
module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INIT_DATA = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0
) (
    input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
    output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
    output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  localparam WIDE = DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36;

  function automatic bit narrow_ok(input integer width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18;
  endfunction

  initial begin
    if (!(WIDE || (narrow_ok(DATA_WIDTH_A) && narrow_ok(DATA_WIDTH_B))))
      $fatal(1, "DP16KD %m: data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD %m: only REGMODE NOREG is modelled");
    if (RESETMODE != "ASYNC" || ASYNC_RESET_RELEASE != "ASYNC")
      $fatal(1, "DP16KD %m: only the asynchronous output reset is modelled");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: only CSDECODE 0b000 is modelled");
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD %m: clock muxes %s and %s are not modelled", CLKAMUX, CLKBMUX);
    if (!WIDE && (WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_B == "WRITETHROUGH") && DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD %m: WRITETHROUGH with mixed widths is not modelled");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        sel_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        sel_b = {CSB2, CSB1, CSB0} == 3'b000;
  wire        clk_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clk_b = CLKBMUX == "INV" ? ~CLKB : CLKB;

  reg  [17:0] mem [0:1023];
  reg  [17:0] doa = 18'd0;
  reg  [17:0] dob = 18'd0;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  // power-up contents
  task automatic load_row(input [5:0] line, input [319:0] value);
    integer i;
    for (i = 0; i < 16; i = i + 1)
      mem[{line, i[3:0]}] = value[20 * i +: 18];
  endtask

  initial begin
    load_row(6'h00, INITVAL_00);
    load_row(6'h01, INITVAL_01);
    load_row(6'h02, INITVAL_02);
    load_row(6'h03, INITVAL_03);
    load_row(6'h04, INITVAL_04);
    load_row(6'h05, INITVAL_05);
    load_row(6'h06, INITVAL_06);
    load_row(6'h07, INITVAL_07);
    load_row(6'h08, INITVAL_08);
    load_row(6'h09, INITVAL_09);
    load_row(6'h0A, INITVAL_0A);
    load_row(6'h0B, INITVAL_0B);
    load_row(6'h0C, INITVAL_0C);
    load_row(6'h0D, INITVAL_0D);
    load_row(6'h0E, INITVAL_0E);
    load_row(6'h0F, INITVAL_0F);
    load_row(6'h10, INITVAL_10);
    load_row(6'h11, INITVAL_11);
    load_row(6'h12, INITVAL_12);
    load_row(6'h13, INITVAL_13);
    load_row(6'h14, INITVAL_14);
    load_row(6'h15, INITVAL_15);
    load_row(6'h16, INITVAL_16);
    load_row(6'h17, INITVAL_17);
    load_row(6'h18, INITVAL_18);
    load_row(6'h19, INITVAL_19);
    load_row(6'h1A, INITVAL_1A);
    load_row(6'h1B, INITVAL_1B);
    load_row(6'h1C, INITVAL_1C);
    load_row(6'h1D, INITVAL_1D);
    load_row(6'h1E, INITVAL_1E);
    load_row(6'h1F, INITVAL_1F);
    load_row(6'h20, INITVAL_20);
    load_row(6'h21, INITVAL_21);
    load_row(6'h22, INITVAL_22);
    load_row(6'h23, INITVAL_23);
    load_row(6'h24, INITVAL_24);
    load_row(6'h25, INITVAL_25);
    load_row(6'h26, INITVAL_26);
    load_row(6'h27, INITVAL_27);
    load_row(6'h28, INITVAL_28);
    load_row(6'h29, INITVAL_29);
    load_row(6'h2A, INITVAL_2A);
    load_row(6'h2B, INITVAL_2B);
    load_row(6'h2C, INITVAL_2C);
    load_row(6'h2D, INITVAL_2D);
    load_row(6'h2E, INITVAL_2E);
    load_row(6'h2F, INITVAL_2F);
    load_row(6'h30, INITVAL_30);
    load_row(6'h31, INITVAL_31);
    load_row(6'h32, INITVAL_32);
    load_row(6'h33, INITVAL_33);
    load_row(6'h34, INITVAL_34);
    load_row(6'h35, INITVAL_35);
    load_row(6'h36, INITVAL_36);
    load_row(6'h37, INITVAL_37);
    load_row(6'h38, INITVAL_38);
    load_row(6'h39, INITVAL_39);
    load_row(6'h3A, INITVAL_3A);
    load_row(6'h3B, INITVAL_3B);
    load_row(6'h3C, INITVAL_3C);
    load_row(6'h3D, INITVAL_3D);
    load_row(6'h3E, INITVAL_3E);
    load_row(6'h3F, INITVAL_3F);
  end

  // bit offset of a word of the given width inside its row
  function automatic integer offset_of(input integer width, input [13:0] address);
    case (width)
      1:       offset_of = 9 * address[3] + address[2:0];
      2:       offset_of = 9 * address[3] + 2 * address[2:1];
      4:       offset_of = 9 * address[3] + 4 * address[2];
      9:       offset_of = 9 * address[3];
      default: offset_of = 0;
    endcase
  endfunction

  function automatic [17:0] mask_of(input integer width);
    mask_of = width >= 18 ? 18'h3FFFF : (18'd1 << width) - 18'd1;
  endfunction

  // collision bookkeeping, per 18-bit row
  time    write_time_a = 0, write_time_b = 0, read_time_a = 0, read_time_b = 0;
  reg [9:0] write_row_a = 0, write_row_b = 0, read_row_a = 0, read_row_b = 0;
  integer collisions = 0;

  final
    if (collisions != 0)
      $display("DP16KD %m: %0d reads met a write to the same row on the other port", collisions);

  generate
    if (WIDE) begin : wide
      // port A writes 36 bits, ADA[3:0] enable its four bytes
      wire [9:0] row_w = {ada[13:5], 1'b0};
      wire [9:0] row_r = {adb[13:5], 1'b0};

      always @(posedge clk_a)
        if (CEA && WEA && sel_a) begin
          if (ada[0]) mem[row_w][8:0]      <= dia[8:0];
          if (ada[1]) mem[row_w][17:9]     <= dia[17:9];
          if (ada[2]) mem[row_w + 1][8:0]  <= dib[8:0];
          if (ada[3]) mem[row_w + 1][17:9] <= dib[17:9];
          write_time_a = $time;
          write_row_a = row_w;
          if (read_time_b == $time && read_row_b == row_w)
            collisions = collisions + 1;
        end

      always @(posedge clk_b or posedge RSTB)
        if (RSTB) begin
          doa <= 18'd0;
          dob <= 18'd0;
        end else if (CEB && sel_b) begin
          doa <= mem[row_r];
          dob <= mem[row_r + 1];
          read_time_b = $time;
          read_row_b = row_r;
          if (write_time_a == $time && write_row_a == row_r)
            collisions = collisions + 1;
        end
    end else begin : narrow
      wire [9:0]  row_a = ada[13:4];
      wire [9:0]  row_b = adb[13:4];
      wire [4:0]  offset_a = offset_of(DATA_WIDTH_A, ada);
      wire [4:0]  offset_b = offset_of(DATA_WIDTH_B, adb);
      wire [17:0] mask_a = mask_of(DATA_WIDTH_A) << offset_a;
      wire [17:0] mask_b = mask_of(DATA_WIDTH_B) << offset_b;

      // an 18-bit port takes its byte enables from ADx[1:0]
      wire [17:0] enable_a = DATA_WIDTH_A == 18 ? {{9{ada[1]}}, {9{ada[0]}}} : mask_a;
      wire [17:0] enable_b = DATA_WIDTH_B == 18 ? {{9{adb[1]}}, {9{adb[0]}}} : mask_b;
      wire [17:0] written_a = (mem[row_a] & ~enable_a) | ((dia << offset_a) & enable_a);
      wire [17:0] written_b = (mem[row_b] & ~enable_b) | ((dib << offset_b) & enable_b);
      wire        write_a = CEA && WEA && sel_a;
      wire        write_b = CEB && WEB && sel_b;

      always @(posedge clk_a)
        if (write_a) begin
          mem[row_a] <= written_a;
          write_time_a = $time;
          write_row_a = row_a;
          if (read_time_b == $time && read_row_b == row_a)
            collisions = collisions + 1;
        end

      always @(posedge clk_b)
        if (write_b) begin
          mem[row_b] <= written_b;
          write_time_b = $time;
          write_row_b = row_b;
          if (read_time_a == $time && read_row_a == row_b)
            collisions = collisions + 1;
        end

      always @(posedge clk_a or posedge RSTA)
        if (RSTA)
          doa <= 18'd0;
        else if (CEA && sel_a) begin
          if (!write_a || WRITEMODE_A == "READBEFOREWRITE")
            doa <= (mem[row_a] & mask_a) >> offset_a;
          else if (WRITEMODE_A == "WRITETHROUGH")
            doa <= (written_a & mask_a) >> offset_a;
          if (!write_a) begin
            read_time_a = $time;
            read_row_a = row_a;
            if (write_time_b == $time && write_row_b == row_a)
              collisions = collisions + 1;
          end
        end

      always @(posedge clk_b or posedge RSTB)
        if (RSTB)
          dob <= 18'd0;
        else if (CEB && sel_b) begin
          if (!write_b || WRITEMODE_B == "READBEFOREWRITE")
            dob <= (mem[row_b] & mask_b) >> offset_b;
          else if (WRITEMODE_B == "WRITETHROUGH")
            dob <= (written_b & mask_b) >> offset_b;
          if (!write_b) begin
            read_time_b = $time;
            read_row_b = row_b;
            if (write_time_a == $time && write_row_a == row_b)
              collisions = collisions + 1;
          end
        end
    end
  endgenerate

endmodule

// 18x18 multiplier, combinational only: every input, pipeline and output
// register bypassed, as yosys's DSP mapping leaves it
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK0, CLK1, CLK2, CLK3, CE0, CE1, CE2, CE3, RST0, RST1, RST2, RST3,
    input  SRIA0, SRIA1, SRIA2, SRIA3, SRIA4, SRIA5, SRIA6, SRIA7, SRIA8, SRIA9, SRIA10, SRIA11, SRIA12, SRIA13, SRIA14, SRIA15, SRIA16, SRIA17,
    input  SRIB0, SRIB1, SRIB2, SRIB3, SRIB4, SRIB5, SRIB6, SRIB7, SRIB8, SRIB9, SRIB10, SRIB11, SRIB12, SRIB13, SRIB14, SRIB15, SRIB16, SRIB17,
    output SROA0, SROA1, SROA2, SROA3, SROA4, SROA5, SROA6, SROA7, SROA8, SROA9, SROA10, SROA11, SROA12, SROA13, SROA14, SROA15, SROA16, SROA17,
    output SROB0, SROB1, SROB2, SROB3, SROB4, SROB5, SROB6, SROB7, SROB8, SROB9, SROB10, SROB11, SROB12, SROB13, SROB14, SROB15, SROB16, SROB17,
    output ROA0, ROA1, ROA2, ROA3, ROA4, ROA5, ROA6, ROA7, ROA8, ROA9, ROA10, ROA11, ROA12, ROA13, ROA14, ROA15, ROA16, ROA17,
    output ROB0, ROB1, ROB2, ROB3, ROB4, ROB5, ROB6, ROB7, ROB8, ROB9, ROB10, ROB11, ROB12, ROB13, ROB14, ROB15, ROB16, ROB17,
    output ROC0, ROC1, ROC2, ROC3, ROC4, ROC5, ROC6, ROC7, ROC8, ROC9, ROC10, ROC11, ROC12, ROC13, ROC14, ROC15, ROC16, ROC17,
    output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17, P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
    output SIGNEDP
);

  initial
    if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE" ||
        REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE" || MULT_BYPASS != "DISABLED")
      $fatal(1, "MULT18X18D %m: only the combinational multiplier is modelled");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
  wire signed [18:0] a_ext = {SIGNEDA & a[17], a};
  wire signed [18:0] b_ext = {SIGNEDB & b[17], b};
  wire signed [37:0] product = a_ext * b_ext;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];
  assign SIGNEDP = SIGNEDA | SIGNEDB;

  // cascade and register outputs not modelled
  assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = 18'd0;
  assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = 18'd0;
  assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'd0;
  assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'd0;
  assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'd0;

endmodule

// I/O cell output register. Synthesis turns the OFS1P3 registers into
// TRELLIS_FF cells marked ioff_dir "output", and the netlist script renames
// them to this type so that they keep the clock-to-pad delay of the RTL
// testbench's models. Without it the SRAM would see address and control
// change about 1 ns before its clock edge.
module TRELLIS_FF_IO_OUT #(
    parameter GSR = "ENABLED",
    parameter [127:0] CEMUX = "1",
    parameter CLKMUX = "CLK",
    parameter LSRMUX = "LSR",
    parameter SRMODE = "LSR_OVER_CE",
    parameter REGSET = "RESET",
    parameter [127:0] LSRMODE = "LSR",
    parameter IO_DELAY_PS = 3500
) (input CLK, LSR, CE, DI, M, output Q);
  wire q;

  TRELLIS_FF #(.GSR(GSR), .CEMUX(CEMUX), .CLKMUX(CLKMUX), .LSRMUX(LSRMUX), .SRMODE(SRMODE),
               .REGSET(REGSET), .LSRMODE(LSRMODE))
    ff (.CLK(CLK), .LSR(LSR), .CE(CE), .DI(DI), .M(M), .Q(q));

  assign #(IO_DELAY_PS) Q = q;
endmodule

// I/O buffer. The yosys model takes a floating T as 0 through a === 1'bz
// test that Verilator does not support. The netlist drives T on every output
// and bidirectional buffer, so the test is left out.
module TRELLIS_IO #(parameter DIR = "INPUT") (inout B, input I, input T, output O);
  generate
    if (DIR == "INPUT") begin : input_buffer
      assign O = B;
    end else if (DIR == "OUTPUT") begin : output_buffer
      assign B = T ? 1'bz : I;
      assign O = 1'b0;
    end else if (DIR == "BIDIR") begin : bidirectional_buffer
      assign B = T ? 1'bz : I;
      assign O = B;
    end else begin : unknown
      initial $fatal(1, "TRELLIS_IO %m: DIR %s is not modelled", DIR);
    end
  endgenerate
endmodule
