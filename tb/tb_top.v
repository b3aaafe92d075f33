// Top-level testbench shell for screen_top
`timescale 1ps/1ps
`default_nettype none

module tb_top (
  input  wire [3:0]  net_rxc,
  input  wire [15:0] net_rxd,
  input  wire [3:0]  net_rx_ctl,
  output wire [3:0]  net_txc,
  output wire [15:0] net_txd,
  output wire [3:0]  net_tx_ctl,
  input  wire [3:0]  gw_rxc,
  input  wire [15:0] gw_rxd,
  input  wire [3:0]  gw_rx_ctl,
  output wire [3:0]  gw_txc,
  output wire [15:0] gw_txd,
  output wire [3:0]  gw_tx_ctl,
  output wire        net_mdc,
  input  wire        net_mdio_drive,
  input  wire        net_mdio_value,
  output wire        net_mdio_line,
  output wire        gw_mdc,
  input  wire        gw_mdio_drive,
  input  wire        gw_mdio_value,
  output wire        gw_mdio_line,
  output wire [3:0]  net_phy_rst_n,
  output wire [3:0]  gw_phy_rst_n,
  input  wire        net_phy_int_n,
  input  wire        gw_phy_int_n,
  input  wire        host_sck,
  input  wire        host_cs_n,
  input  wire        host_mosi,
  output wire        host_miso,
  output wire        host_int_n,
  input  wire        host_rst_n,
  input  wire        sram_inject_enable,
  input  wire [19:0] sram_inject_first,
  input  wire [19:0] sram_inject_last,
  input  wire [35:0] sram_inject_mask,
  output wire [31:0] sram_inject_count,
  /* verilator lint_off UNUSEDSIGNAL */
  // Used only by the reset hooks chosen at build time
  input  wire [2:0]  domain_reset,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [2:0]  domain_reset_hooks,
  output wire [10:0] domain_in_reset,
  output wire        reset_view_built,
  /* verilator lint_off UNUSEDSIGNAL */
  // Used only on the rtl build, where the DELETE hook exists
  input  wire [3:0]  flush_arm,
  input  wire [7:0]  flush_delay,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [127:0] flush_probe,
  output wire [1471:0] probe_bus
);

  // 125 MHz board oscillator
  reg osc_125;
  initial osc_125 = 1'b0;
  always #4000 osc_125 = ~osc_125;

  // Board nets with pull-ups
  wire        net_mdio;
  wire        gw_mdio;
  wire        miso_pin;
  wire [35:0] sram_dq;
  pullup (net_mdio);
  pullup (gw_mdio);
  pullup (miso_pin);

  // PHY side of the MDIO buses
  assign net_mdio = net_mdio_drive ? net_mdio_value : 1'bz;
  assign gw_mdio = gw_mdio_drive ? gw_mdio_value : 1'bz;
  assign net_mdio_line = net_mdio;
  assign gw_mdio_line = gw_mdio;
  assign host_miso = miso_pin;

  wire [19:0] sram_a;
  wire        sram_clk;
  wire        sram_ce_n;
  wire        sram_we_n;
  wire        sram_adv_ld_n;

  screen_top dut (
    .osc_125       (osc_125),
    .net_rxc       (net_rxc),
    .net_rxd       (net_rxd),
    .net_rx_ctl    (net_rx_ctl),
    .net_txc       (net_txc),
    .net_txd       (net_txd),
    .net_tx_ctl    (net_tx_ctl),
    .gw_rxc        (gw_rxc),
    .gw_rxd        (gw_rxd),
    .gw_rx_ctl     (gw_rx_ctl),
    .gw_txc        (gw_txc),
    .gw_txd        (gw_txd),
    .gw_tx_ctl     (gw_tx_ctl),
    .net_mdc       (net_mdc),
    .net_mdio      (net_mdio),
    .gw_mdc        (gw_mdc),
    .gw_mdio       (gw_mdio),
    .net_phy_rst_n (net_phy_rst_n),
    .gw_phy_rst_n  (gw_phy_rst_n),
    .net_phy_int_n (net_phy_int_n),
    .gw_phy_int_n  (gw_phy_int_n),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_clk      (sram_clk),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n),
    .host_sck      (host_sck),
    .host_cs_n     (host_cs_n),
    .host_mosi     (host_mosi),
    .host_miso     (miso_pin),
    .host_int_n    (host_int_n),
    .host_rst_n    (host_rst_n)
  );

  zbt_sram sram (
    .clk           (sram_clk),
    .a             (sram_a),
    .dq            (sram_dq),
    .ce_n          (sram_ce_n),
    .we_n          (sram_we_n),
    .adv_ld_n      (sram_adv_ld_n),
    .inject_enable (sram_inject_enable),
    .inject_first  (sram_inject_first),
    .inject_last   (sram_inject_last),
    .inject_mask   (sram_inject_mask),
    .inject_count  (sram_inject_count)
  );

  // SRAM demand, ring lifetimes and tracker lag
  tb_probes probes (
    .sram_clk  (sram_clk),
    .sram_a    (sram_a),
    .sram_ce_n (sram_ce_n),
    .sram_we_n (sram_we_n),
    .probe_bus (probe_bus)
  );

  // Domain resets that the pins cannot reach. Each hook is a net inside the
  // design, named at build time, that is forced high while the request is set.
  // Name the driving net in the parent, never a submodule's input port,
  // because a released input port keeps its forced value in Verilator.
  // Link order checks, on the RTL only
`ifdef TB_RTL
  wire [3:0] link_write_sent, link_write_waiting, link_head_write;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : link_taps
      assign link_write_sent[pair]    = dut.core.pair[pair].link_valid & dut.core.pair[pair].link_ready &
                                        dut.core.pair[pair].link_write;
      assign link_write_waiting[pair] = dut.core.pair[pair].tracker_req_valid & dut.core.pair[pair].tracker_req_write;
      assign link_head_write[pair]    = dut.core.sram_head_data[84*pair + 83];
    end
  endgenerate

  link_monitor links (
    .clk           (dut.core_clk),
    .write_sent    (link_write_sent),
    .write_waiting (link_write_waiting),
    .head_read     (dut.core.sram_head_read),
    .head_write    (link_head_write),
    .clear_start   (dut.core.clear_start),
    .clearing      (dut.core.storage_phase == 2'd2),
    .index_grant   (dut.core.index_req_valid & dut.core.index_req_ready),
    .index_op      (dut.core.index_req_op));
`endif

  // Port flush timed from a DELETE
  // An armed pair fires flush_delay core cycles after its tracker hands a
  // DELETE to the index link. The hook then holds the receive reset request
  // of that network port in reset_ctrl (net_hold), the register that a
  // CONTROL port reset bit sets two core cycles after it is written. The
  // request is a register, because a wire driven by a submodule output keeps
  // its forced value after a release in Verilator.
  // flush_probe holds, per pair in bytes from the least significant: flushes
  // that reached the tracker, those that found a DELETE in its link, the
  // aborts of a job with a DELETE in its link, and the hook's firings.
`ifdef TB_RTL
  reg  [3:0] flush_fire;
  reg  [3:0] flush_done;
  reg  [3:0] flush_counting;
  reg  [7:0] flush_wait [0:3];
  reg  [3:0] delete_open;
  reg  [3:0] flush_before;
  reg  [3:0] abort_before;
  reg  [7:0] flush_seen [0:3];
  reg  [7:0] flush_on_delete [0:3];
  reg  [7:0] abort_on_delete [0:3];
  reg  [7:0] flush_fired [0:3];

  initial begin
    flush_fire     = 4'd0;
    flush_done     = 4'd0;
    flush_counting = 4'd0;
    delete_open    = 4'd0;
    flush_before   = 4'd0;
    abort_before   = 4'd0;
  end

  genvar hook;
  generate
    for (hook = 0; hook < 4; hook = hook + 1) begin : delete_flush
      wire delete_taken = dut.core.pair[hook].track.index_req_valid & dut.core.pair[hook].track.index_req_ready &
                          dut.core.pair[hook].track.index_req_op == 2'd2;
      wire answer       = dut.core.pair[hook].track.index_rsp_valid;
      wire flush_now    = dut.core.pair[hook].track.flush_request;
      wire aborting     = dut.core.pair[hook].track.state == 5'd27;

      always @(flush_fire[hook])
        if (flush_fire[hook])
          force dut.resets.rx_domain[hook].net_hold = 1'b1;
        else
          release dut.resets.rx_domain[hook].net_hold;

      initial begin
        flush_wait[hook]      = 8'd0;
        flush_seen[hook]      = 8'd0;
        flush_on_delete[hook] = 8'd0;
        abort_on_delete[hook] = 8'd0;
        flush_fired[hook]     = 8'd0;
      end

      always @(posedge dut.core_clk) begin
        // Fire once per arming
        if (!flush_arm[hook]) begin
          flush_fire[hook]     <= 1'b0;
          flush_done[hook]     <= 1'b0;
          flush_counting[hook] <= 1'b0;
        end else if (flush_counting[hook]) begin
          if (flush_wait[hook] == 8'd0) begin
            flush_fire[hook]     <= 1'b1;
            flush_counting[hook] <= 1'b0;
            flush_fired[hook]    <= flush_fired[hook] + 8'd1;
            $display("tb_top: DELETE hook of pair %0d sets the port reset at %0t ps", hook, $time);
          end else begin
            flush_wait[hook] <= flush_wait[hook] - 8'd1;
          end
        end else if (!flush_done[hook] && delete_taken) begin
          flush_done[hook]     <= 1'b1;
          flush_counting[hook] <= 1'b1;
          flush_wait[hook]     <= flush_delay;
        end

        // Note whether a flush reaching the tracker finds a DELETE in the link
        if (delete_taken)
          delete_open[hook] <= 1'b1;
        else if (answer)
          delete_open[hook] <= 1'b0;
        flush_before[hook] <= flush_now;
        abort_before[hook] <= aborting;
        if (flush_now && !flush_before[hook]) begin
          flush_seen[hook] <= flush_seen[hook] + 8'd1;
          if (delete_open[hook])
            flush_on_delete[hook] <= flush_on_delete[hook] + 8'd1;
          $display("tb_top: flush reaches tracker %0d at %0t ps, %0s", hook, $time,
                   delete_open[hook] ? "a DELETE is in its link" : "no DELETE in its link");
        end
        if (aborting && !abort_before[hook] && delete_open[hook])
          abort_on_delete[hook] <= abort_on_delete[hook] + 8'd1;
      end

      assign flush_probe[32*hook +: 32] = {flush_fired[hook], abort_on_delete[hook], flush_on_delete[hook],
                                           flush_seen[hook]};
    end
  endgenerate
`else
  assign flush_probe = 128'd0;
`endif

`ifdef TB_CORE_RESET
  always @(domain_reset[0])
    if (domain_reset[0])
      force `TB_CORE_RESET = 1'b1;
    else
      release `TB_CORE_RESET;
  assign domain_reset_hooks[0] = 1'b1;
`else
  assign domain_reset_hooks[0] = 1'b0;
`endif

`ifdef TB_SRAM_RESET
  always @(domain_reset[1])
    if (domain_reset[1])
      force `TB_SRAM_RESET = 1'b1;
    else
      release `TB_SRAM_RESET;
  assign domain_reset_hooks[1] = 1'b1;
`else
  assign domain_reset_hooks[1] = 1'b0;
`endif

  // Domain resets as reset_ctrl drives them: core, sram, tx, net0..3, gw0..3.
  // The harness starts a reset access at the first clock edge after a release.
`ifdef TB_RESET_VIEW
  assign domain_in_reset = {dut.gw_rx_rst, dut.net_rx_rst, dut.tx_rst, dut.sram_rst, dut.core_rst};
  assign reset_view_built = 1'b1;
`else
  assign domain_in_reset = 11'd0;
  assign reset_view_built = 1'b0;
`endif

`ifdef TB_TX_RESET
  always @(domain_reset[2])
    if (domain_reset[2])
      force `TB_TX_RESET = 1'b1;
    else
      release `TB_TX_RESET;
  assign domain_reset_hooks[2] = 1'b1;
`else
  assign domain_reset_hooks[2] = 1'b0;
`endif

endmodule

`default_nettype wire
