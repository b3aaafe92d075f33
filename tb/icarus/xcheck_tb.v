// Four-state check of screen_top control outputs after reset
`timescale 1ps/1ps
`default_nettype none

module xcheck_tb;

  parameter integer RESET_END_PS = 1000000;
  parameter integer CHECK_FROM_PS = 20000000;
  parameter integer CHECK_UNTIL_PS = 30000000;
  parameter integer SAMPLE_PS = 1000;

  // Board oscillator and eight idle receive ports with their own phases
  reg       osc_125 = 1'b0;
  reg [7:0] rxc = 8'd0;
  always #4000 osc_125 = ~osc_125;

  genvar port;
  generate
    for (port = 0; port < 8; port = port + 1) begin : rx_clock
      initial begin
        #(500 + 937 * port);
        forever #4000 rxc[port] = ~rxc[port];
      end
    end
  endgenerate

  reg host_rst_n = 1'b0;
  initial #(RESET_END_PS) host_rst_n = 1'b1;

  wire [3:0]  net_txc, net_tx_ctl, gw_txc, gw_tx_ctl;
  wire [15:0] net_txd, gw_txd;
  wire        net_mdc, gw_mdc, host_miso, host_int_n, sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n;
  wire [3:0]  net_phy_rst_n, gw_phy_rst_n;
  wire [19:0] sram_a;
  wire [35:0] sram_dq;
  wire        net_mdio, gw_mdio, miso_pin;
  wire [31:0] inject_count;
  pullup (net_mdio);
  pullup (gw_mdio);
  pullup (miso_pin);
  assign host_miso = miso_pin;

  screen_top dut (
    .osc_125(osc_125),
    .net_rxc(rxc[3:0]), .net_rxd(16'd0), .net_rx_ctl(4'd0),
    .net_txc(net_txc), .net_txd(net_txd), .net_tx_ctl(net_tx_ctl),
    .gw_rxc(rxc[7:4]), .gw_rxd(16'd0), .gw_rx_ctl(4'd0),
    .gw_txc(gw_txc), .gw_txd(gw_txd), .gw_tx_ctl(gw_tx_ctl),
    .net_mdc(net_mdc), .net_mdio(net_mdio), .gw_mdc(gw_mdc), .gw_mdio(gw_mdio),
    .net_phy_rst_n(net_phy_rst_n), .gw_phy_rst_n(gw_phy_rst_n),
    .net_phy_int_n(1'b1), .gw_phy_int_n(1'b1),
    .sram_a(sram_a), .sram_dq(sram_dq), .sram_clk(sram_clk),
    .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n),
    .host_sck(1'b0), .host_cs_n(1'b1), .host_mosi(1'b0), .host_miso(miso_pin),
    .host_int_n(host_int_n), .host_rst_n(host_rst_n));

  zbt_sram sram (
    .clk(sram_clk), .a(sram_a), .dq(sram_dq), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld_n(sram_adv_ld_n),
    .inject_enable(1'b0), .inject_first(20'd0), .inject_last(20'd0), .inject_mask(36'd0),
    .inject_count(inject_count));

  // A released data bus floats at Z, which is fine; X is a driver with an unknown enable
  function no_unknown_bit;
    input [35:0] bus;
    integer bit_index;
    begin
      no_unknown_bit = 1'b1;
      for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1)
        if (bus[bit_index] === 1'bx) no_unknown_bit = 1'b0;
    end
  endfunction

  // Control outputs by name; MDIO, MISO and the SRAM data bus show their
  // enables, because a known enable leaves them driven or pulled
  localparam integer CONTROLS = 15;
  reg [8*16-1:0] names [0:CONTROLS-1];
  wire [CONTROLS-1:0] known;
  assign known = {
    ^net_txc !== 1'bx, ^net_tx_ctl !== 1'bx, ^gw_txc !== 1'bx, ^gw_tx_ctl !== 1'bx,
    ^{net_mdc, gw_mdc} !== 1'bx, ^net_mdio !== 1'bx, ^gw_mdio !== 1'bx,
    ^{sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n} !== 1'bx, no_unknown_bit(sram_dq),
    host_miso !== 1'bx, host_int_n !== 1'bx && host_int_n !== 1'bz,
    ^net_phy_rst_n !== 1'bx, ^gw_phy_rst_n !== 1'bx,
    ^net_txd !== 1'bx, ^gw_txd !== 1'bx};
  initial begin
    names[14] = "net_txc";       names[13] = "net_tx_ctl";    names[12] = "gw_txc";
    names[11] = "gw_tx_ctl";     names[10] = "mdc";           names[9] = "net_mdio";
    names[8] = "gw_mdio";        names[7] = "sram_control";   names[6] = "sram_dq_enable";
    names[5] = "host_miso";      names[4] = "host_int_n";     names[3] = "net_phy_rst_n";
    names[2] = "gw_phy_rst_n";   names[1] = "net_txd";        names[0] = "gw_txd";
  end

`ifdef XCHECK_RTL
  // Record when each domain leaves reset
  // An output that is known only because its domain is still in reset shows
  // nothing, so every domain reset must be low when the window opens.
  localparam integer RESETS = 11;
  wire [RESETS-1:0] reset_level = {dut.core_rst, dut.tx_rst, dut.sram_rst, dut.net_rx_rst, dut.gw_rx_rst};
  wire              storage_ready = dut.core.index_ready;
  integer           released_ps [0:RESETS-1];
  integer           ready_ps = -1;
  integer           reset_index;
  initial
    for (reset_index = 0; reset_index < RESETS; reset_index = reset_index + 1)
      released_ps[reset_index] = -1;
  always @(reset_level)
    for (reset_index = 0; reset_index < RESETS; reset_index = reset_index + 1)
      if (reset_level[reset_index] === 1'b0 && released_ps[reset_index] < 0)
        released_ps[reset_index] = $time;
  always @(posedge storage_ready)
    if (ready_ps < 0) ready_ps = $time;

  function [8*8-1:0] reset_name;
    input integer position;
    begin
      case (position)
        10: reset_name = "core";
        9: reset_name = "tx";
        8: reset_name = "sram";
        7: reset_name = "net3_rx";
        6: reset_name = "net2_rx";
        5: reset_name = "net1_rx";
        4: reset_name = "net0_rx";
        3: reset_name = "gw3_rx";
        2: reset_name = "gw2_rx";
        1: reset_name = "gw1_rx";
        default: reset_name = "gw0_rx";
      endcase
    end
  endfunction

  // Report the reset releases as the window opens
  integer held_resets = 0;
  integer report_index;
  initial begin
    #(CHECK_FROM_PS - 1);
    for (report_index = RESETS - 1; report_index >= 0; report_index = report_index - 1) begin
      if (reset_level[report_index] !== 1'b0) begin
        $display("xcheck: %0s reset still %b at %0d us", reset_name(report_index), reset_level[report_index],
                 CHECK_FROM_PS / 1000000);
        held_resets = held_resets + 1;
      end else begin
        $display("xcheck: %0s reset released at %0.3f us", reset_name(report_index),
                 released_ps[report_index] / 1.0e6);
      end
    end
  end
`endif

  // Sample every nanosecond through the window and count unknown samples
  integer samples = 0;
  integer unknown [0:CONTROLS-1];
  integer first_ps [0:CONTROLS-1];
  integer index;
  integer failures;
  initial begin
    for (index = 0; index < CONTROLS; index = index + 1) begin
      unknown[index] = 0;
      first_ps[index] = -1;
    end
    $display("xcheck: host_rst_n released at %0d us, checking %0d to %0d us",
             RESET_END_PS / 1000000, CHECK_FROM_PS / 1000000, CHECK_UNTIL_PS / 1000000);
    #(CHECK_FROM_PS);
    while ($time < CHECK_UNTIL_PS) begin
      samples = samples + 1;
      for (index = 0; index < CONTROLS; index = index + 1)
        if (!known[index]) begin
          if (unknown[index] == 0) first_ps[index] = $time;
          unknown[index] = unknown[index] + 1;
        end
      if (samples % 2000 == 0)
        $display("xcheck: %0d us, %0d samples", $time / 1000000, samples);
      #(SAMPLE_PS);
    end
    failures = 0;
    for (index = CONTROLS - 1; index >= 0; index = index - 1) begin
      if (unknown[index] != 0) begin
        $display("xcheck: %0s unknown in %0d of %0d samples, first at %0.3f us%0s", names[index],
                 unknown[index], samples, first_ps[index] / 1.0e6, index < 2 ? " (data, not counted)" : "");
        if (index >= 2) failures = failures + 1;
      end else begin
        $display("xcheck: %0s known", names[index]);
      end
    end
`ifdef XCHECK_RTL
    if (ready_ps < 0)
      $display("xcheck: storage not ready by %0d us (not counted)", CHECK_UNTIL_PS / 1000000);
    else
      $display("xcheck: storage ready at %0.3f us", ready_ps / 1.0e6);
    if (held_resets != 0) begin
      $display("xcheck: %0d domain resets still asserted in the window", held_resets);
      failures = failures + held_resets;
    end
`endif
    if (failures != 0) begin
      $display("xcheck: verdict FAIL (%0d control outputs unknown or domains in reset)", failures);
      $fatal(1, "unknown control outputs after reset");
    end
    $display("xcheck: verdict PASS");
    $finish;
  end

endmodule

`default_nettype wire
