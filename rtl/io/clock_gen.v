// Clock generation
`default_nettype none

module clock_gen (
  input  wire osc_125,
  output wire tx_clk,
  output wire sram_clk,
  output wire core_clk,
  output wire locked
);

  wire tx_feedback, sram_reference, tx_locked, core_locked;

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL1 at the lower-left corner, VCO 625 MHz
  // CLKOS repeats CLKOP as the reference of PLL2, because the dedicated
  // input pin reaches only this PLL.
  (* FREQUENCY_PIN_CLKI = "125" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(1),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(4),
    .CLKOS_FPHASE(0)
  ) pll_tx (
    .CLKI(osc_125),
    .CLKFB(tx_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_feedback),
    .CLKOS(sram_reference),
    .CLKOS2(), .CLKOS3(),
    .LOCK(tx_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign tx_clk = tx_feedback;

  // PLL2, VCO 450 MHz: sram_clk on CLKOP, core_clk on CLKOS
  wire sram_feedback;

  (* FREQUENCY_PIN_CLKI = "125" *)
  (* FREQUENCY_PIN_CLKOP = "150" *)
  (* FREQUENCY_PIN_CLKOS = "90" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5),
    .CLKFB_DIV(6),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(3),
    .CLKOP_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(5),
    .CLKOS_CPHASE(4),
    .CLKOS_FPHASE(0)
  ) pll_sram (
    .CLKI(sram_reference),
    .CLKFB(sram_feedback),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_feedback),
    .CLKOS(core_clk),
    .CLKOS2(), .CLKOS3(),
    .LOCK(core_locked),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign sram_clk = sram_feedback;
  assign locked = tx_locked & core_locked;

endmodule

`default_nettype wire
