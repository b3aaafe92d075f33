// Reset controller
`default_nettype none

module reset_ctrl #(
  parameter CORE_ACKS = 1,
  parameter TX_ACKS = 1,
  parameter SRAM_ACKS = 1
) (
  input  wire                 host_rst_n,
  input  wire                 locked,

  input  wire                 core_clk,
  input  wire                 tx_clk,
  input  wire                 sram_clk,
  input  wire [3:0]           net_rx_clk,
  input  wire [3:0]           gw_rx_clk,

  input  wire                 core_reset_request,
  input  wire                 tx_reset_request,
  input  wire                 sram_reset_request,
  input  wire [3:0]           net_port_reset,
  input  wire [3:0]           gw_port_reset,

  input  wire [CORE_ACKS-1:0] core_peer_ack,
  input  wire [TX_ACKS-1:0]   tx_peer_ack,
  input  wire [SRAM_ACKS-1:0] sram_peer_ack,
  input  wire [3:0]           net_rx_peer_ack,
  input  wire [3:0]           gw_rx_peer_ack,

  output wire                 core_rst,
  output wire [3:0]           core_pair_rst,
  output wire                 tx_rst,
  output wire                 sram_rst,
  output wire [3:0]           net_rx_rst,
  output wire [3:0]           gw_rx_rst,

  output wire                 locked_core,
  output wire [3:0]           net_rx_running,
  output wire [3:0]           gw_rx_running,
  output wire [3:0]           net_rx_reset_core,
  output wire [3:0]           gw_rx_reset_core
);

  wire chip_reset = ~host_rst_n | ~locked;

  // Watchdog, reset by lock loss only
  wire       watchdog_rst;
  wire [7:0] running;

  reset_sync watchdog_reset (.clk(core_clk), .arst(~locked), .rst(watchdog_rst));

  rx_watchdog #(.PORTS(8)) watchdog (
    .clk(core_clk), .rst(watchdog_rst), .lock_lost(~locked),
    .rx_clk({gw_rx_clk, net_rx_clk}), .running(running));

  assign net_rx_running = running[3:0];
  assign gw_rx_running  = running[7:4];

  // Hold a receive domain for a port reset or a stopped clock
  // Registered so that the asynchronous reset input sees a clean level.
  reg [7:0] rx_hold;

  always @(posedge core_clk)
    if (watchdog_rst) rx_hold <= 8'hFF;
    else rx_hold <= {gw_port_reset, net_port_reset} | ~running;

  // Domain resets
  // Each pair takes a copy of the core reset of its own
  wire [4:0] core_copies;

  domain_reset #(.ACKS(CORE_ACKS), .COPIES(5)) core_reset (
    .clk(core_clk), .arst(chip_reset | core_reset_request),
    .peer_ack(core_peer_ack), .rst(core_copies));

  assign core_rst      = core_copies[0];
  assign core_pair_rst = core_copies[4:1];

  domain_reset #(.ACKS(TX_ACKS)) tx_reset (
    .clk(tx_clk), .arst(chip_reset | tx_reset_request),
    .peer_ack(tx_peer_ack), .rst(tx_rst));

  domain_reset #(.ACKS(SRAM_ACKS)) sram_reset (
    .clk(sram_clk), .arst(chip_reset | sram_reset_request),
    .peer_ack(sram_peer_ack), .rst(sram_rst));

  // Each receive reset takes its hold from a copy of its own, which drives
  // nothing else. The copy is a core_clk register, timed from rx_hold, and
  // the floorplan puts it in the region of its port, so that its untimed
  // path into the asynchronous reset stays short (the crossing bound of the
  // receive clock).
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : rx_domain
      (* keep *) reg net_hold, gw_hold;

      // Set with the watchdog reset, as rx_hold is. A synchronous set keeps
      // the path from the watchdog reset out of the untimed reset path.
      always @(posedge core_clk)
        if (watchdog_rst) begin
          net_hold <= 1'b1;
          gw_hold  <= 1'b1;
        end else begin
          net_hold <= rx_hold[port];
          gw_hold  <= rx_hold[port+4];
        end

      domain_reset #(.ACKS(1)) net_reset (
        .clk(net_rx_clk[port]), .arst(chip_reset | net_hold),
        .peer_ack(net_rx_peer_ack[port]), .rst(net_rx_rst[port]));

      domain_reset #(.ACKS(1)) gw_reset (
        .clk(gw_rx_clk[port]), .arst(chip_reset | gw_hold),
        .peer_ack(gw_rx_peer_ack[port]), .rst(gw_rx_rst[port]));
    end
  endgenerate

  // Status into the core
  sync_bit #(.WIDTH(9)) status_sync (
    .clk(core_clk),
    .in({locked, gw_rx_rst, net_rx_rst}),
    .out({locked_core, gw_rx_reset_core, net_rx_reset_core}));

endmodule

`default_nettype wire
