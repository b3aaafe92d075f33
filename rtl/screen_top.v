// Fragment screen top level
`default_nettype none
module screen_top (
  input  wire        osc_125,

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
  inout  wire        net_mdio,
  output wire        gw_mdc,
  inout  wire        gw_mdio,
  output wire [3:0]  net_phy_rst_n,
  output wire [3:0]  gw_phy_rst_n,
  input  wire        net_phy_int_n,
  input  wire        gw_phy_int_n,

  output wire [19:0] sram_a,
  inout  wire [35:0] sram_dq,
  output wire        sram_clk,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv_ld_n,

  input  wire        host_sck,
  input  wire        host_cs_n,
  input  wire        host_mosi,
  output wire        host_miso,
  output wire        host_int_n,
  input  wire        host_rst_n
);

  // Clocks
  wire tx_clk, sram_core_clk, core_clk, locked;

  clock_gen clocks (
    .osc_125          (osc_125),
    .tx_clk           (tx_clk),
    .sram_clk         (sram_core_clk),
    .core_clk         (core_clk),
    .locked           (locked));

  // Resets
  // The single-domain requests have no pin. They stay low in the device and
  // the testbench forces them to reset one domain alone.
  wire        core_reset_request = 1'b0;
  wire        tx_reset_request   = 1'b0;
  wire        sram_reset_request = 1'b0;

  wire        core_rst, tx_rst, sram_rst;
  wire [3:0]  core_pair_rst;
  wire [3:0]  net_rx_rst, gw_rx_rst;
  wire [3:0]  net_rx_clk, gw_rx_clk;
  wire [3:0]  net_port_reset, gw_port_reset;
  wire [3:0]  net_rx_running, gw_rx_running, net_rx_reset_core, gw_rx_reset_core;
  wire        locked_core;
  wire [3:0]  net_rx_peer_ack, gw_rx_peer_ack, net_core_peer_ack;
  wire [7:0]  gw_core_peer_ack;
  wire [11:0] gw_tx_peer_ack;
  wire        sram_core_peer_ack, sram_peer_ack;

  reset_ctrl #(.CORE_ACKS(13), .TX_ACKS(12), .SRAM_ACKS(1)) resets (
    .host_rst_n         (host_rst_n),
    .locked             (locked),
    .core_clk           (core_clk),
    .tx_clk             (tx_clk),
    .sram_clk           (sram_core_clk),
    .net_rx_clk         (net_rx_clk),
    .gw_rx_clk          (gw_rx_clk),
    .core_reset_request (core_reset_request),
    .tx_reset_request   (tx_reset_request),
    .sram_reset_request (sram_reset_request),
    .net_port_reset     (net_port_reset),
    .gw_port_reset      (gw_port_reset),
    .core_peer_ack      ({sram_core_peer_ack, gw_core_peer_ack, net_core_peer_ack}),
    .tx_peer_ack        (gw_tx_peer_ack),
    .sram_peer_ack      (sram_peer_ack),
    .net_rx_peer_ack    (net_rx_peer_ack),
    .gw_rx_peer_ack     (gw_rx_peer_ack),
    .core_rst           (core_rst),
    .core_pair_rst      (core_pair_rst),
    .tx_rst             (tx_rst),
    .sram_rst           (sram_rst),
    .net_rx_rst         (net_rx_rst),
    .gw_rx_rst          (gw_rx_rst),
    .locked_core        (locked_core),
    .net_rx_running     (net_rx_running),
    .gw_rx_running      (gw_rx_running),
    .net_rx_reset_core  (net_rx_reset_core),
    .gw_rx_reset_core   (gw_rx_reset_core));

  // Port wrappers
  wire [9:0]   gtime_gray;
  wire [3:0]   rx_read, rx_empty, rx_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  // The core reads the RX FIFOs by their empty flags
  wire [39:0]  rx_count;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [143:0] rx_data;
  wire [3:0]   ct_write, ct_commit, ct_rewind, ct_ready;
  wire [143:0] ct_data;
  wire [51:0]  ct_free;
  wire [3:0]   frag_write, frag_commit, frag_rewind, frag_ready;
  wire [143:0] frag_data;
  wire [43:0]  frag_free;
  wire [3:0]   undecided_long;
  wire [3:0]   return_read, return_empty, return_ready;
  wire [143:0] return_data;
  wire [43:0]  return_count;
  wire [3:0]   net_rx_overflow, net_tx_frame, net_tx_underrun;
  wire [111:0] net_stamp_gray;
  wire [31:0]  gw_rx_events;
  wire [3:0]   gw_tx_frame, gw_tx_underrun;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : pair
      net_port network (
        .rxc               (net_rxc[port]),
        .rxd               (net_rxd[4*port +: 4]),
        .rx_ctl            (net_rx_ctl[port]),
        .txc               (net_txc[port]),
        .txd               (net_txd[4*port +: 4]),
        .tx_ctl            (net_tx_ctl[port]),
        .rx_clk            (net_rx_clk[port]),
        .rx_rst            (net_rx_rst[port]),
        .core_clk          (core_clk),
        .core_rst          (core_rst),
        .tx_clk            (tx_clk),
        .tx_rst            (tx_rst),
        .gtime_gray        (gtime_gray),
        .rx_fifo_read      (rx_read[port]),
        .rx_fifo_data      (rx_data[36*port +: 36]),
        .rx_fifo_empty     (rx_empty[port]),
        .rx_fifo_count     (rx_count[10*port +: 10]),
        .rx_fifo_ready     (rx_ready[port]),
        .stamp_gray        (net_stamp_gray[28*port +: 28]),
        .return_read       (return_read[port]),
        .return_data       (return_data[36*port +: 36]),
        .return_empty      (return_empty[port]),
        .return_count      (return_count[11*port +: 11]),
        .return_ready      (return_ready[port]),
        .rx_peer_ack       (net_rx_peer_ack[port]),
        .core_peer_ack     (net_core_peer_ack[port]),
        .rx_overflow_event (net_rx_overflow[port]),
        .tx_frame_event    (net_tx_frame[port]),
        .tx_underrun_event (net_tx_underrun[port]));

      gw_port gateway (
        .rxc                    (gw_rxc[port]),
        .rxd                    (gw_rxd[4*port +: 4]),
        .rx_ctl                 (gw_rx_ctl[port]),
        .txc                    (gw_txc[port]),
        .txd                    (gw_txd[4*port +: 4]),
        .tx_ctl                 (gw_tx_ctl[port]),
        .rx_clk                 (gw_rx_clk[port]),
        .rx_rst                 (gw_rx_rst[port]),
        .core_clk               (core_clk),
        .core_rst               (core_rst),
        .tx_clk                 (tx_clk),
        .tx_rst                 (tx_rst),
        .gtime_gray             (gtime_gray),
        .undecided_long         (undecided_long[port]),
        .ct_write               (ct_write[port]),
        .ct_data                (ct_data[36*port +: 36]),
        .ct_commit              (ct_commit[port]),
        .ct_rewind              (ct_rewind[port]),
        .ct_free                (ct_free[13*port +: 13]),
        .ct_ready               (ct_ready[port]),
        .frag_write             (frag_write[port]),
        .frag_data              (frag_data[36*port +: 36]),
        .frag_commit            (frag_commit[port]),
        .frag_rewind            (frag_rewind[port]),
        .frag_free              (frag_free[11*port +: 11]),
        .frag_ready             (frag_ready[port]),
        .return_read            (return_read[port]),
        .return_data            (return_data[36*port +: 36]),
        .return_empty           (return_empty[port]),
        .return_count           (return_count[11*port +: 11]),
        .return_ready           (return_ready[port]),
        .rx_peer_ack            (gw_rx_peer_ack[port]),
        .core_peer_ack          (gw_core_peer_ack[2*port +: 2]),
        .tx_peer_ack            (gw_tx_peer_ack[3*port +: 3]),
        .rx_frame_event (gw_rx_events[8*port + 0]),
        .rx_fcs_error_event (gw_rx_events[8*port + 1]),
        .rx_error_event (gw_rx_events[8*port + 2]),
        .rx_runt_event (gw_rx_events[8*port + 3]),
        .rx_giant_event (gw_rx_events[8*port + 4]),
        .return_forwarded_event (gw_rx_events[8*port + 5]),
        .drop_shim_return_event (gw_rx_events[8*port + 6]),
        .rx_overflow_event      (gw_rx_events[8*port + 7]),
        .tx_frame_event         (gw_tx_frame[port]),
        .tx_underrun_event      (gw_tx_underrun[port]));
    end
  endgenerate

  // SRAM
  wire [3:0]   sram_head_valid, sram_head_read, sram_rsp_valid;
  wire [335:0] sram_head_data;
  wire [63:0]  sram_rsp_data;
  wire         sram_rsp_corrected, sram_rsp_uncorrectable;
  wire         sram_corrected_event, sram_uncorrectable_event;

  sram_subsystem memory (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_peer_ack      (sram_core_peer_ack),
    .sram_clk           (sram_core_clk),
    .sram_rst           (sram_rst),
    .sram_peer_ack      (sram_peer_ack),
    .head_valid         (sram_head_valid),
    .head_data          (sram_head_data),
    .head_read          (sram_head_read),
    .rsp_valid          (sram_rsp_valid),
    .rsp_data           (sram_rsp_data),
    .rsp_corrected      (sram_rsp_corrected),
    .rsp_uncorrectable  (sram_rsp_uncorrectable),
    .sram_corrected     (sram_corrected_event),
    .sram_uncorrectable (sram_uncorrectable_event),
    .sram_a             (sram_a),
    .sram_dq            (sram_dq),
    .sram_clk_out       (sram_clk),
    .sram_ce_n          (sram_ce_n),
    .sram_we_n          (sram_we_n),
    .sram_adv_ld_n      (sram_adv_ld_n));

  // Core
  wire sram_reset_core;

  sync_bit #(.WIDTH(1)) sram_reset_sync (
    .clk (core_clk),
    .in  (sram_rst),
    .out (sram_reset_core));

  wire net_mdio_out, net_mdio_enable, gw_mdio_out, gw_mdio_enable;
  wire host_miso_out, host_miso_enable;

  screen_core core (
    .clk                (core_clk),
    .rst                (core_rst),
    .pair_rst           (core_pair_rst),
    .rx_read            (rx_read),
    .rx_data            (rx_data),
    .rx_empty           (rx_empty),
    .rx_ready           (rx_ready),
    .ct_write           (ct_write),
    .ct_data            (ct_data),
    .ct_commit          (ct_commit),
    .ct_rewind          (ct_rewind),
    .ct_free            (ct_free),
    .ct_ready           (ct_ready),
    .frag_write         (frag_write),
    .frag_data          (frag_data),
    .frag_commit        (frag_commit),
    .frag_rewind        (frag_rewind),
    .frag_free          (frag_free),
    .frag_ready         (frag_ready),
    .undecided_long     (undecided_long),
    .gtime_gray         (gtime_gray),
    .sram_head_valid    (sram_head_valid),
    .sram_head_data     (sram_head_data),
    .sram_head_read     (sram_head_read),
    .sram_rsp_valid     (sram_rsp_valid),
    .sram_rsp_data      (sram_rsp_data),
    .sram_rsp_corrected (sram_rsp_corrected),
    .sram_rsp_uncorrectable (sram_rsp_uncorrectable),
    .sram_corrected     (sram_corrected_event),
    .sram_uncorrectable (sram_uncorrectable_event),
    .locked             (locked_core),
    .sram_reset         (sram_reset_core),
    .net_rx_reset       (net_rx_reset_core),
    .gw_rx_reset        (gw_rx_reset_core),
    .net_rx_running     (net_rx_running),
    .gw_rx_running      (gw_rx_running),
    .net_port_reset     (net_port_reset),
    .gw_port_reset      (gw_port_reset),
    .net_rx_overflow    (net_rx_overflow),
    .net_stamp_gray     (net_stamp_gray),
    .net_tx_frame       (net_tx_frame),
    .net_tx_underrun    (net_tx_underrun),
    .gw_rx_events       (gw_rx_events),
    .gw_tx_frame        (gw_tx_frame),
    .gw_tx_underrun     (gw_tx_underrun),
    .host_sck           (host_sck),
    .host_cs_n          (host_cs_n),
    .host_mosi          (host_mosi),
    .host_miso          (host_miso_out),
    .host_miso_enable   (host_miso_enable),
    .host_int_n         (host_int_n),
    .net_mdc            (net_mdc),
    .net_mdio_in        (net_mdio),
    .net_mdio_out       (net_mdio_out),
    .net_mdio_enable    (net_mdio_enable),
    .gw_mdc             (gw_mdc),
    .gw_mdio_in         (gw_mdio),
    .gw_mdio_out        (gw_mdio_out),
    .gw_mdio_enable     (gw_mdio_enable),
    .net_phy_rst_n      (net_phy_rst_n),
    .gw_phy_rst_n       (gw_phy_rst_n),
    .net_phy_int_n      (net_phy_int_n),
    .gw_phy_int_n       (gw_phy_int_n));

  // Tri-state pins
  assign net_mdio  = net_mdio_enable ? net_mdio_out : 1'bz;
  assign gw_mdio   = gw_mdio_enable ? gw_mdio_out : 1'bz;
  assign host_miso = host_miso_enable ? host_miso_out : 1'bz;

endmodule
`default_nettype wire
