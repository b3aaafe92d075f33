// Network port
`default_nettype none

module net_port (
  input  wire        rxc,
  input  wire [3:0]  rxd,
  input  wire        rx_ctl,
  output wire        txc,
  output wire [3:0]  txd,
  output wire        tx_ctl,

  output wire        rx_clk,
  input  wire        rx_rst,
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        tx_clk,
  input  wire        tx_rst,

  input  wire [9:0]  gtime_gray,

  input  wire        rx_fifo_read,
  output wire [35:0] rx_fifo_data,
  output wire        rx_fifo_empty,
  output wire [9:0]  rx_fifo_count,
  output wire        rx_fifo_ready,
  output wire [27:0] stamp_gray,

  output wire        return_read,
  input  wire [35:0] return_data,
  input  wire        return_empty,
  input  wire [10:0] return_count,
  input  wire        return_ready,

  output wire        rx_peer_ack,
  output wire        core_peer_ack,

  output wire        rx_overflow_event,
  output wire        tx_frame_event,
  output wire        tx_underrun_event
);

  // Local reset copies
  // Each port keeps its own copy of every domain reset, marked keep so that
  // synthesis cannot share them, and with them the reset logic, between
  // ports. A copy asserts with its source and releases one clock later. It
  // asserts without a clock edge, because an RX clock can stop while its
  // domain is held in reset.
  /* verilator lint_off SYNCASYNCNET */
  // The copies are set asynchronously and then serve as synchronous resets
  reg rx_reset, core_reset, tx_reset;
  /* verilator lint_on SYNCASYNCNET */

  (* keep *)
  always @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) rx_reset <= 1'b1;
    else rx_reset <= 1'b0;

  (* keep *)
  always @(posedge core_clk or posedge core_rst)
    if (core_rst) core_reset <= 1'b1;
    else core_reset <= 1'b0;

  (* keep *)
  always @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) tx_reset <= 1'b1;
    else tx_reset <= 1'b0;

  // Receive
  wire [7:0]  rx_data;
  wire        rx_valid, rx_error;
  wire        rx_write, rx_write_ready, frame_lost;
  wire [35:0] rx_word;
  wire [9:0]  rx_free;

  rgmii_rx rx_pins (
    .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl),
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error));

  mac_rx #(.FREE_BITS(10)) rx_mac (
    .clk(rx_clk), .rst(rx_reset),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .gtime_gray(gtime_gray),
    .wr_en(rx_write), .wr_data(rx_word), .wr_free(rx_free), .wr_ready(rx_write_ready),
    .frame_lost(frame_lost), .stamp_gray(stamp_gray));

  // RX FIFO into the core
  wire [35:0] fifo_data;
  wire        fifo_empty, fifo_ready, fifo_read;
  wire [9:0]  fifo_count;

  xfifo #(.WIDTH(36), .ADDR_BITS(9), .AUTO_COMMIT(1)) rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_reset),
    .wr_en(rx_write), .wr_data(rx_word), .wr_commit(1'b0), .wr_rewind(1'b0),
    .wr_free(rx_free), .wr_ready(rx_write_ready), .wr_peer_ack(rx_peer_ack),
    .rd_clk(core_clk), .rd_rst(core_reset),
    .rd_en(fifo_read), .rd_data(fifo_data), .rd_empty(fifo_empty),
    .rd_count(fifo_count), .rd_ready(fifo_ready), .rd_peer_ack(core_peer_ack));

  fwft_stage #(.WIDTH(36), .COUNT_BITS(10)) rx_stage (
    .clk(core_clk),
    .in_data(fifo_data), .in_empty(fifo_empty), .in_count(fifo_count),
    .in_ready(fifo_ready), .in_read(fifo_read),
    .out_data(rx_fifo_data), .out_empty(rx_fifo_empty), .out_count(rx_fifo_count),
    .out_ready(rx_fifo_ready), .out_read(rx_fifo_read));

  // Transmit the return path
  wire [7:0] tx_data;
  wire       tx_enable, tx_error;
  wire [7:0] frames_gray, underruns_gray;

  // Network TX has the return FIFO as its only source
  /* verilator lint_off PINCONNECTEMPTY */
  mac_tx #(.CT_COUNT_BITS(11), .FRAG_COUNT_BITS(11)) tx_mac (
    .clk(tx_clk), .rst(tx_reset),
    .ct_data(return_data), .ct_empty(return_empty), .ct_count(return_count),
    .ct_ready(return_ready), .ct_read(return_read),
    .frag_data(36'h0), .frag_empty(1'b1), .frag_count(11'd0), .frag_ready(1'b1),
    .frag_read(),
    .undecided_long(1'b0),
    .tx_data(tx_data), .tx_enable(tx_enable), .tx_error(tx_error),
    .frames_gray(frames_gray), .underruns_gray(underruns_gray));
  /* verilator lint_on PINCONNECTEMPTY */

  rgmii_tx tx_pins (
    .tx_clk(tx_clk), .tx_data(tx_data), .tx_enable(tx_enable), .tx_error(tx_error),
    .txc(txc), .txd(txd), .tx_ctl(tx_ctl));

  // Counter events into the core
  wire [7:0] lost_gray;

  gray_counter #(.WIDTH(8)) lost_counter (
    .clk(rx_clk), .rst(rx_reset), .event_in(frame_lost), .gray(lost_gray));

  gray_count_sync #(.WIDTH(8)) lost_events (
    .clk(core_clk), .rst(core_reset), .source_gray(lost_gray), .source_rst(rx_reset),
    .event_out(rx_overflow_event));

  gray_count_sync #(.WIDTH(8)) frame_events (
    .clk(core_clk), .rst(core_reset), .source_gray(frames_gray), .source_rst(tx_reset),
    .event_out(tx_frame_event));

  gray_count_sync #(.WIDTH(8)) underrun_events (
    .clk(core_clk), .rst(core_reset), .source_gray(underruns_gray), .source_rst(tx_reset),
    .event_out(tx_underrun_event));

endmodule

`default_nettype wire
