// ECP5 primitive simulation models
`timescale 1ps/1ps
`default_nettype none

// Keep the primitives' full port and parameter lists, and use blocking
// assignments in the behavioural PLL, so these lint checks are waived here.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

// The PLL measures its reference, derives the VCO period from the dividers
// and the feedback output, and places every output edge at an absolute time
// from one reference edge, so rounding to 1 ps never accumulates. The
// feedback output is aligned to CLKI. Another output leads it by
// (CPHASE + FPHASE / 8) - (feedback CPHASE + FPHASE / 8) VCO periods.
// LOCK rises SIM_LOCK_CYCLES reference cycles after the reference is steady
// and falls when the reference stops or RST is high.
module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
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
  parameter INTFB_WAKE = "DISABLED",
  parameter integer SIM_LOCK_CYCLES = 64
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // Feedback divider and phase of the output that closes the loop
  function integer feedback_div;
    input integer unused;
    begin
      feedback_div = CLKOP_DIV;
      if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_div = CLKOS_DIV;
      if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_div = CLKOS2_DIV;
      if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_div = CLKOS3_DIV;
    end
  endfunction

  function real feedback_phase;
    input integer unused;
    begin
      feedback_phase = CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
      if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") feedback_phase = CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
      if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") feedback_phase = CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
      if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") feedback_phase = CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    end
  endfunction

  // Measure the reference
  real    last_edge, ref_period, vco_period, start_time;
  integer steady_cycles;
  reg     running;

  initial begin
    last_edge = -1.0;
    ref_period = 0.0;
    vco_period = 0.0;
    start_time = 0.0;
    steady_cycles = 0;
    running = 1'b0;
    LOCK = 1'b0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      steady_cycles = 0;
      running = 1'b0;
      LOCK = 1'b0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (ref_period > 0.0 && $realtime - last_edge < ref_period * 1.01
            && $realtime - last_edge > ref_period * 0.99)
          steady_cycles = steady_cycles + 1;
        else
          steady_cycles = 0;
        ref_period = $realtime - last_edge;
      end
      last_edge = $realtime;
      if (steady_cycles == 4 && !running) begin
        vco_period = ref_period * CLKI_DIV / (CLKFB_DIV * feedback_div(0));
        start_time = $realtime;
        running = 1'b1;
      end
      if (steady_cycles == SIM_LOCK_CYCLES)
        LOCK = 1'b1;
    end
  end

  // Drop lock when the reference stops
  always begin
    #1000;
    if (running && ref_period > 0.0 && $realtime - last_edge > 4.0 * ref_period) begin
      running = 1'b0;
      LOCK = 1'b0;
      steady_cycles = 0;
      last_edge = -1.0;
    end
  end

  // First edge time of an output at or after now, from its phase
  function real first_edge;
    input real period;
    input real lead;
    real t;
    begin
      t = start_time + (lead - feedback_phase(0)) * vco_period;
      while (t < $realtime) t = t + period;
      first_edge = t;
    end
  endfunction

  real op_next, os_next, os2_next, os3_next;

  initial begin
    CLKOP = 1'b0;
    if (CLKOP_ENABLE == "ENABLED")
      forever begin
        if (!running) begin
          CLKOP = 1'b0;
          wait (running);
          op_next = first_edge(vco_period * CLKOP_DIV, CLKOP_CPHASE + CLKOP_FPHASE / 8.0);
        end
        #(op_next - $realtime);
        if (running) CLKOP = ~CLKOP;
        op_next = op_next + vco_period * CLKOP_DIV / 2.0;
      end
  end

  initial begin
    CLKOS = 1'b0;
    if (CLKOS_ENABLE == "ENABLED")
      forever begin
        if (!running) begin
          CLKOS = 1'b0;
          wait (running);
          os_next = first_edge(vco_period * CLKOS_DIV, CLKOS_CPHASE + CLKOS_FPHASE / 8.0);
        end
        #(os_next - $realtime);
        if (running) CLKOS = ~CLKOS;
        os_next = os_next + vco_period * CLKOS_DIV / 2.0;
      end
  end

  initial begin
    CLKOS2 = 1'b0;
    if (CLKOS2_ENABLE == "ENABLED")
      forever begin
        if (!running) begin
          CLKOS2 = 1'b0;
          wait (running);
          os2_next = first_edge(vco_period * CLKOS2_DIV, CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0);
        end
        #(os2_next - $realtime);
        if (running) CLKOS2 = ~CLKOS2;
        os2_next = os2_next + vco_period * CLKOS2_DIV / 2.0;
      end
  end

  initial begin
    CLKOS3 = 1'b0;
    if (CLKOS3_ENABLE == "ENABLED")
      forever begin
        if (!running) begin
          CLKOS3 = 1'b0;
          wait (running);
          os3_next = first_edge(vco_period * CLKOS3_DIV, CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0);
        end
        #(os3_next - $realtime);
        if (running) CLKOS3 = ~CLKOS3;
        os3_next = os3_next + vco_period * CLKOS3_DIV / 2.0;
      end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule

// DDR input register: Q0 holds the bit taken at a rising SCLK edge and Q1
// the bit taken at the falling edge after it, both presented from the next
// rising edge on.
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_bit, fall_bit;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else fall_bit <= D;

endmodule

// DDR output register: D0 taken at a rising SCLK edge leaves while SCLK is
// high, and D1 taken at the same edge leaves while SCLK is low after it.
module ODDRX1F (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output wire Q
);

  reg rise_out, fall_hold, fall_out;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_out  <= 1'b0;
      fall_hold <= 1'b0;
    end else begin
      rise_out  <= D0;
      fall_hold <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_out <= 1'b0;
    else fall_out <= fall_hold;

  assign Q = SCLK ? rise_out : fall_out;

endmodule

// Input delay: Z follows A after a transport delay of 25 ps a tap, with
// DEL_VALUE taps in USER_DEFINED mode and otherwise the tap count that the
// nextpnr packer writes for DEL_MODE (SCLK_CENTERED 39, for example). Each
// level has its own block with a constant right-hand side, because Verilator
// reads the right-hand side of a delayed assignment when the delay ends.
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  output reg  Z
);

  localparam integer TAP_PS = 25;
  localparam integer TAPS =
    (DEL_MODE == "USER_DEFINED")        ? DEL_VALUE :
    (DEL_MODE == "SCLK_CENTERED")       ? 39 :
    (DEL_MODE == "SCLK_ALIGNED")        ? 50 :
    (DEL_MODE == "SCLK_ZEROHOLD")       ? 59 :
    (DEL_MODE == "ECLK_CENTERED")       ? 11 :
    (DEL_MODE == "ECLK_ALIGNED")        ? 21 :
    (DEL_MODE == "ECLKBRIDGE_CENTERED") ? 29 :
    (DEL_MODE == "ECLKBRIDGE_ALIGNED")  ? 39 :
    (DEL_MODE == "DQS_ALIGNED_X2")      ? 6 :
    (DEL_MODE == "DQS_CMD_CLK")         ? 9 : -1;

  initial begin
    Z = 1'b0;
    if (TAPS < 0 || TAPS > 127) begin
      $display("ERROR: DELAYG %m has DEL_MODE %0s and DEL_VALUE %0d", DEL_MODE, DEL_VALUE);
      $finish;
    end
  end

  // Delay the input only where DELAYG_TIMING is defined. The delayed form
  // makes the whole-design simulation 2.5 times slower, and the testbench
  // drives RXD a quarter period after RXC, so the capture sees the same bit
  // either way.
`ifdef DELAYG_TIMING
  always @(posedge A) if (A === 1'b1) Z <= #(TAPS * TAP_PS) 1'b1;
  always @(negedge A) if (A === 1'b0) Z <= #(TAPS * TAP_PS) 1'b0;
  always @(A) if (A !== 1'b0 && A !== 1'b1) Z <= #(TAPS * TAP_PS) 1'bx;
`else
  always @(*) Z = A;
`endif

endmodule

/* verilator lint_on DECLFILENAME */
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on BLKSEQ */
/* verilator lint_on ZERODLY */

/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDPARAM */

// With GSR enabled a register starts at its set or reset value, as it does
// after configuration. Sets and clears are synchronous and override SP.
module OFS1P3IX #(parameter GSR = "ENABLED") (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);

  initial Q = (GSR == "ENABLED") ? 1'b0 : 1'bx;

  always @(posedge SCLK)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;

endmodule

module OFS1P3JX #(parameter GSR = "ENABLED") (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire PD,
  output reg  Q
);

  initial Q = (GSR == "ENABLED") ? 1'b1 : 1'bx;

  always @(posedge SCLK)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;

endmodule

module IFS1P3IX #(parameter GSR = "ENABLED") (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q
);

  initial Q = (GSR == "ENABLED") ? 1'b0 : 1'bx;

  always @(posedge SCLK)
    if (CD) Q <= 1'b0;
    else if (SP) Q <= D;

endmodule

// T high releases the pad
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule

/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on DECLFILENAME */

`default_nettype wire
