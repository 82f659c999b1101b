// Simulation models of the ECP5 primitives used in acq_top
`timescale 1ps/1ps

// PLL: output periods follow from the dividers and the measured input period.
// +core_period_ps=N and +sram_period_ps=N replace the CLKOP and the
// CLKOS/CLKOS2 periods for clock-ratio tests, keeping the phase in degrees.
module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input      CLKI, CLKFB,
    input      PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input      STDBY, PLLWAKESYNC, RST,
    input      ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output reg CLKOP, CLKOS, CLKOS2, CLKOS3,
    output     LOCK,
    output     INTLOCK, REFCLK, CLKINTFB
);

  localparam FB_DIV = (FEEDBK_PATH == "CLKOP") ? CLKOP_DIV : 1;

  // phase of an output in VCO periods x 8, relative to its 0-degree setting
  function integer phase8(input integer div, input integer cphase, input integer fphase);
    phase8 = ((cphase - (div - 1)) * 8 + fphase + 8 * div) % (8 * div);
  endfunction

  time    t_last = 0;
  time    clki_period = 0;
  integer edges = 0;
  time    vco_period_x8;
  time    period_op, period_os, period_os2;
  integer override;

  // A testbench drops LOCK by setting lock_lost through a hierarchical
  // reference, and LOCK returns when it clears. While LOCK is low the outputs
  // follow unlock_mode: 0 run on, 1 CLKOP 1.5 times fast and CLKOS/CLKOS2
  // with phase jumps and runt pulses, 2 stopped low.
  reg locked = 1'b0;
  reg lock_lost = 1'b0;
  reg [1:0] unlock_mode = 2'd0;
  assign LOCK = locked & ~lock_lost;
  integer unlock_edges [0:2];

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    unlock_edges[0] = 0; unlock_edges[1] = 0; unlock_edges[2] = 0;
  end

  always @(posedge CLKI) begin
    if (edges > 0)
      clki_period = $time - t_last;
    t_last = $time;
    edges = edges + 1;
  end

  task automatic set_clock(input integer which, input bit level);
    case (which)
      0: CLKOP = level;
      1: CLKOS = level;
      default: CLKOS2 = level;
    endcase
  endtask

  task automatic run_clock(input integer which, input time period, input time offset);
    time high, low, origin, phase;
    integer count;
    bit moved;
    begin
      count = 0;
      moved = 1'b0;
      #(offset);
      origin = $time;
      forever begin
        high = period / 2;
        low = period - period / 2;

        // Relock: every output returns to its own edge grid, so the set
        // phases between the outputs hold again once LOCK is high
        if (moved && !lock_lost) begin
          phase = ($time - origin) % period;
          if (phase != 0)
            #(period - phase);
          moved = 1'b0;
        end

        if (lock_lost && unlock_mode == 2'd2) begin
          moved = 1'b1;
          wait (!(lock_lost && unlock_mode == 2'd2));
          phase = ($time - origin) % period;
          if (phase != 0)
            #(period - phase);
        end else if (lock_lost && unlock_mode == 2'd1) begin
          moved = 1'b1;
          count = count + 1;
          unlock_edges[which] = unlock_edges[which] + 1;
          if (which == 0) begin
            high = period / 3;
            low = period * 2 / 3 - period / 3;
          end else if (count % 7 == 0) begin
            // runt pulse, then a phase jump of a third of a period
            set_clock(which, 1'b1);
            #(period / 8);
            set_clock(which, 1'b0);
            #(period / 8);
            low = low + period / 3;
          end else if (count % 5 == 0) begin
            low = low + period / 4;
          end
        end
        set_clock(which, 1'b1);
        #(high);
        set_clock(which, 1'b0);
        #(low);
      end
    end
  endtask

  initial begin
    wait (edges >= 4 && RST === 1'b0);
    vco_period_x8 = clki_period * 8 * CLKI_DIV / (CLKFB_DIV * FB_DIV);
    period_op  = vco_period_x8 * CLKOP_DIV / 8;
    period_os  = vco_period_x8 * CLKOS_DIV / 8;
    period_os2 = vco_period_x8 * CLKOS2_DIV / 8;
    if ($value$plusargs("core_period_ps=%d", override))
      period_op = override;
    if ($value$plusargs("sram_period_ps=%d", override)) begin
      period_os  = override;
      period_os2 = override;
    end
    fork
      if (CLKOP_ENABLE == "ENABLED")
        run_clock(0, period_op, period_op * phase8(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) / (8 * CLKOP_DIV));
      if (CLKOS_ENABLE == "ENABLED")
        run_clock(1, period_os, period_os * phase8(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) / (8 * CLKOS_DIV));
      if (CLKOS2_ENABLE == "ENABLED")
        run_clock(2, period_os2, period_os2 * phase8(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) / (8 * CLKOS2_DIV));
      begin
        #(PLL_LOCK_DELAY * clki_period / 10);
        locked = 1'b1;
      end
    join
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

endmodule

// I/O cell registers. Output registers delay Q by IO_DELAY_PS (clock-to-out
// and board trace, shorter than any pulse they pass); the power-up value is
// the one GSR sets. The input registers sample ideally: the SRAM model folds
// their setup and hold into its read data window.
module IFS1P3BX #(parameter GSR = "ENABLED") (input PD, D, SP, SCLK, output reg Q);
  initial Q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)
      Q <= 1'b1;
    else if (SP)
      Q <= D;
endmodule

module IFS1P3DX #(parameter GSR = "ENABLED") (input CD, D, SP, SCLK, output reg Q);
  initial Q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;
endmodule

module OFS1P3BX #(parameter GSR = "ENABLED", parameter IO_DELAY_PS = 3500) (input PD, D, SP, SCLK, output Q);
  reg q = 1'b1;
  always @(posedge SCLK or posedge PD)
    if (PD)
      q <= 1'b1;
    else if (SP)
      q <= D;
  assign #(IO_DELAY_PS) Q = q;
endmodule

module OFS1P3DX #(parameter GSR = "ENABLED", parameter IO_DELAY_PS = 3500) (input CD, D, SP, SCLK, output Q);
  reg q = 1'b0;
  always @(posedge SCLK or posedge CD)
    if (CD)
      q <= 1'b0;
    else if (SP)
      q <= D;
  assign #(IO_DELAY_PS) Q = q;
endmodule

// D0 goes out on the rising edge, D1 on the falling edge. +io_fwd_out_ps
// replaces the clock-to-pad delay, to move the forwarded SRAM clock to
// either end of its range.
module ODDRX1F #(parameter GSR = "ENABLED", parameter IO_DELAY_PS = 3500) (input SCLK, RST, D0, D1, output Q);
  integer delay_ps = IO_DELAY_PS;
  reg d1_q = 1'b0;
  reg q = 1'b0;

  initial
    if ($value$plusargs("io_fwd_out_ps=%d", delay_ps)) ;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      q    <= 1'b0;
      d1_q <= 1'b0;
    end else begin
      q    <= D0;
      d1_q <= D1;
    end
  always @(negedge SCLK)
    if (!RST)
      q <= d1_q;
  assign #(delay_ps) Q = q;
endmodule

// Input delay cell in its fixed mode, 25 ps a step. +delayg_step_ps moves
// the step to either end of its spread. The delay is inertial like the other
// pad delays here, so a pulse shorter than the delay is lost. The narrowest
// pulse the top-level SRAM model drives is 3.6 ns with its default figures.
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
  integer step_ps = 25;

  initial begin
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYG: only DEL_MODE USER_DEFINED is modelled");
    if ($value$plusargs("delayg_step_ps=%d", step_ps)) ;
  end

  assign #(DEL_VALUE * step_ps) Z = A;
endmodule

module BB (input I, T, output O, inout B);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

module OBZ (input I, T, output O);
  assign O = T ? 1'bz : I;
endmodule

// Generic flip-flop, instantiated where an I/O register needs the inverted
// clock; only the asynchronous set/reset mode is modelled
module TRELLIS_FF #(
    parameter GSR = "ENABLED",
    parameter CEMUX = "1",
    parameter CLKMUX = "CLK",
    parameter LSRMUX = "LSR",
    parameter SRMODE = "LSR_OVER_CE",
    parameter REGSET = "RESET",
    parameter REGMODE = "FF"
) (input CLK, LSR, CE, DI, M, output reg Q);
  localparam INIT = (REGSET == "SET") ? 1'b1 : 1'b0;
  wire clk = (CLKMUX == "INV") ? ~CLK : CLK;
  wire ce = (CEMUX == "1") ? 1'b1 : (CEMUX == "INV") ? ~CE : CE;
  initial Q = INIT;
  always @(posedge clk or posedge LSR)
    if (LSR)
      Q <= INIT;
    else if (ce)
      Q <= DI;
endmodule
