// SRAM subsystem placement check top
`default_nettype none

module pack_top (
  input  wire        osc_125,
  input  wire        host_rst_n,
  output wire        host_int_n,
  output wire [19:0] sram_a,
  inout  wire [35:0] sram_dq,
  output wire        sram_clk,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv_ld_n
);

  // Same PLL settings as the screen: VCO 450 MHz, 150 MHz and 90 MHz
  wire pll_sram, pll_core, locked;

  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "150", FREQUENCY_PIN_CLKOS = "90" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (6),
    .CLKOP_DIV    (3),
    .CLKOS_DIV    (5),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOP_CPHASE (2),
    .CLKOS_CPHASE (4),
    .FEEDBK_PATH  ("CLKOP")
  ) pll (
    .CLKI(osc_125), .CLKFB(pll_sram), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pll_sram), .CLKOS(pll_core), .CLKOS2(), .CLKOS3(), .LOCK(locked), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

  // Resets, without the peer handshake
  wire sram_rst, core_rst;
  wire hold = ~host_rst_n | ~locked;

  reset_sync sram_reset (.clk(pll_sram), .arst(hold), .rst(sram_rst));
  reset_sync core_reset (.clk(pll_core), .arst(hold), .rst(core_rst));

  // Pseudo-random requests at every link head
  reg  [63:0]  lfsr;
  reg  [63:0]  fold;
  wire [3:0]   head_read, rsp_valid;
  wire [63:0]  rsp_data;
  wire         rsp_corrected, rsp_uncorrectable, sram_corrected, sram_uncorrectable;

  always @(posedge pll_core)
    if (core_rst) begin
      lfsr <= 64'h0123456789ABCDEF;
      fold <= 64'd0;
    end else begin
      lfsr <= {lfsr[62:0], lfsr[63] ^ lfsr[62] ^ lfsr[60] ^ lfsr[59]};
      fold <= {fold[62:0], fold[63]} ^ rsp_data ^
              {rsp_valid, head_read, rsp_corrected, rsp_uncorrectable, sram_corrected, sram_uncorrectable};
    end

  sram_subsystem dut (
    .core_clk           (pll_core),
    .core_rst           (core_rst),
    .core_peer_ack      (),
    .sram_clk           (pll_sram),
    .sram_rst           (sram_rst),
    .sram_peer_ack      (),
    .head_valid         (lfsr[3:0]),
    .head_data          ({lfsr[7], lfsr[18:0] ^ lfsr[63:45], lfsr,
                          lfsr[6], lfsr[37:19], lfsr ^ fold,
                          lfsr[5], lfsr[56:38], ~lfsr,
                          lfsr[4], lfsr[63:45], lfsr[31:0], lfsr[63:32]}),
    .head_read          (head_read),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_corrected      (rsp_corrected),
    .rsp_uncorrectable  (rsp_uncorrectable),
    .sram_corrected     (sram_corrected),
    .sram_uncorrectable (sram_uncorrectable),
    .sram_a             (sram_a),
    .sram_dq            (sram_dq),
    .sram_clk_out       (sram_clk),
    .sram_ce_n          (sram_ce_n),
    .sram_we_n          (sram_we_n),
    .sram_adv_ld_n      (sram_adv_ld_n)
  );

  assign host_int_n = ^fold;

endmodule

`default_nettype wire
