// Gateway port
`default_nettype none

module gw_port (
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
  input  wire        undecided_long,

  input  wire        ct_write,
  input  wire [35:0] ct_data,
  input  wire        ct_commit,
  input  wire        ct_rewind,
  output wire [12:0] ct_free,
  output wire        ct_ready,

  input  wire        frag_write,
  input  wire [35:0] frag_data,
  input  wire        frag_commit,
  input  wire        frag_rewind,
  output wire [10:0] frag_free,
  output wire        frag_ready,

  input  wire        return_read,
  output wire [35:0] return_data,
  output wire        return_empty,
  output wire [10:0] return_count,
  output wire        return_ready,

  output wire        rx_peer_ack,
  output wire [1:0]  core_peer_ack,
  output wire [2:0]  tx_peer_ack,

  output wire        rx_frame_event,
  output wire        rx_fcs_error_event,
  output wire        rx_error_event,
  output wire        rx_runt_event,
  output wire        rx_giant_event,
  output wire        return_forwarded_event,
  output wire        drop_shim_return_event,
  output wire        rx_overflow_event,
  output wire        tx_frame_event,
  output wire        tx_underrun_event
);

  // Receive and check the return path
  wire [7:0]  rx_data;
  wire        rx_valid, rx_error;
  wire        mac_write;
  wire [35:0] mac_word;
  wire        return_write, return_commit, return_rewind, return_write_ready;
  wire [35:0] return_word;
  wire [10:0] return_free;
  wire [7:0]  frames_gray, fcs_gray, errors_gray, runts_gray, giants_gray;
  wire [7:0]  forwarded_gray, shim_gray, overflow_gray;

  rgmii_rx rx_pins (
    .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl),
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error));

  // The checker never stalls the MAC, so no frame is lost at its input.
  // Frames that do not fit the return FIFO are dropped by the checker and
  // counted there as overflow.
  /* verilator lint_off PINCONNECTEMPTY */
  mac_rx #(.FREE_BITS(3)) rx_mac (
    .clk(rx_clk), .rst(rx_rst),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .gtime_gray(gtime_gray),
    .wr_en(mac_write), .wr_data(mac_word), .wr_free(3'b111), .wr_ready(return_write_ready),
    .frame_lost());
  /* verilator lint_on PINCONNECTEMPTY */

  return_check #(.FREE_BITS(11)) return_checks (
    .clk(rx_clk), .rst(rx_rst),
    .in_valid(mac_write), .in_data(mac_word),
    .wr_en(return_write), .wr_data(return_word),
    .wr_commit(return_commit), .wr_rewind(return_rewind),
    .wr_free(return_free), .wr_ready(return_write_ready),
    .frames_gray(frames_gray), .fcs_errors_gray(fcs_gray), .errors_gray(errors_gray),
    .runts_gray(runts_gray), .giants_gray(giants_gray), .forwarded_gray(forwarded_gray),
    .shim_drops_gray(shim_gray), .overflows_gray(overflow_gray));

  // Return FIFO to network TX, read side registered for the trip across
  wire [35:0] return_fifo_data;
  wire        return_fifo_empty, return_fifo_ready, return_fifo_read;
  wire [10:0] return_fifo_count;

  xfifo #(.WIDTH(36), .ADDR_BITS(10), .AUTO_COMMIT(0)) return_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst),
    .wr_en(return_write), .wr_data(return_word),
    .wr_commit(return_commit), .wr_rewind(return_rewind),
    .wr_free(return_free), .wr_ready(return_write_ready), .wr_peer_ack(rx_peer_ack),
    .rd_clk(tx_clk), .rd_rst(tx_rst),
    .rd_en(return_fifo_read), .rd_data(return_fifo_data), .rd_empty(return_fifo_empty),
    .rd_count(return_fifo_count), .rd_ready(return_fifo_ready), .rd_peer_ack(tx_peer_ack[2]));

  fwft_stage #(.WIDTH(36), .COUNT_BITS(11)) return_stage (
    .clk(tx_clk),
    .in_data(return_fifo_data), .in_empty(return_fifo_empty), .in_count(return_fifo_count),
    .in_ready(return_fifo_ready), .in_read(return_fifo_read),
    .out_data(return_data), .out_empty(return_empty), .out_count(return_count),
    .out_ready(return_ready), .out_read(return_read));

  // Cut-through FIFO
  wire [35:0] ct_fifo_data, ct_head;
  wire        ct_fifo_empty, ct_fifo_ready, ct_fifo_read, ct_head_empty, ct_head_ready, ct_take;
  wire [12:0] ct_fifo_count, ct_head_count;

  xfifo #(.WIDTH(36), .ADDR_BITS(12), .AUTO_COMMIT(0)) ct_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_en(ct_write), .wr_data(ct_data), .wr_commit(ct_commit), .wr_rewind(ct_rewind),
    .wr_free(ct_free), .wr_ready(ct_ready), .wr_peer_ack(core_peer_ack[0]),
    .rd_clk(tx_clk), .rd_rst(tx_rst),
    .rd_en(ct_fifo_read), .rd_data(ct_fifo_data), .rd_empty(ct_fifo_empty),
    .rd_count(ct_fifo_count), .rd_ready(ct_fifo_ready), .rd_peer_ack(tx_peer_ack[0]));

  fwft_stage #(.WIDTH(36), .COUNT_BITS(13)) ct_stage (
    .clk(tx_clk),
    .in_data(ct_fifo_data), .in_empty(ct_fifo_empty), .in_count(ct_fifo_count),
    .in_ready(ct_fifo_ready), .in_read(ct_fifo_read),
    .out_data(ct_head), .out_empty(ct_head_empty), .out_count(ct_head_count),
    .out_ready(ct_head_ready), .out_read(ct_take));

  // Fragment egress FIFO
  wire [35:0] frag_fifo_data, frag_head;
  wire        frag_fifo_empty, frag_fifo_ready, frag_fifo_read, frag_head_empty, frag_head_ready, frag_take;
  wire [10:0] frag_fifo_count, frag_head_count;

  xfifo #(.WIDTH(36), .ADDR_BITS(10), .AUTO_COMMIT(0)) frag_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst),
    .wr_en(frag_write), .wr_data(frag_data), .wr_commit(frag_commit), .wr_rewind(frag_rewind),
    .wr_free(frag_free), .wr_ready(frag_ready), .wr_peer_ack(core_peer_ack[1]),
    .rd_clk(tx_clk), .rd_rst(tx_rst),
    .rd_en(frag_fifo_read), .rd_data(frag_fifo_data), .rd_empty(frag_fifo_empty),
    .rd_count(frag_fifo_count), .rd_ready(frag_fifo_ready), .rd_peer_ack(tx_peer_ack[1]));

  fwft_stage #(.WIDTH(36), .COUNT_BITS(11)) frag_stage (
    .clk(tx_clk),
    .in_data(frag_fifo_data), .in_empty(frag_fifo_empty), .in_count(frag_fifo_count),
    .in_ready(frag_fifo_ready), .in_read(frag_fifo_read),
    .out_data(frag_head), .out_empty(frag_head_empty), .out_count(frag_head_count),
    .out_ready(frag_head_ready), .out_read(frag_take));

  // Transmit
  wire [7:0] tx_data;
  wire       tx_enable, tx_error;
  wire [7:0] tx_frames_gray, tx_underruns_gray;

  mac_tx #(.CT_COUNT_BITS(13), .FRAG_COUNT_BITS(11)) tx_mac (
    .clk(tx_clk), .rst(tx_rst),
    .ct_data(ct_head), .ct_empty(ct_head_empty), .ct_count(ct_head_count),
    .ct_ready(ct_head_ready), .ct_read(ct_take),
    .frag_data(frag_head), .frag_empty(frag_head_empty), .frag_count(frag_head_count),
    .frag_ready(frag_head_ready), .frag_read(frag_take),
    .undecided_long(undecided_long),
    .tx_data(tx_data), .tx_enable(tx_enable), .tx_error(tx_error),
    .frames_gray(tx_frames_gray), .underruns_gray(tx_underruns_gray));

  rgmii_tx tx_pins (
    .tx_clk(tx_clk), .tx_data(tx_data), .tx_enable(tx_enable), .tx_error(tx_error),
    .txc(txc), .txd(txd), .tx_ctl(tx_ctl));

  // Counter events into the core
  gray_count_sync #(.WIDTH(8)) frame_events (
    .clk(core_clk), .rst(core_rst), .source_gray(frames_gray), .source_rst(rx_rst),
    .event_out(rx_frame_event));
  gray_count_sync #(.WIDTH(8)) fcs_events (
    .clk(core_clk), .rst(core_rst), .source_gray(fcs_gray), .source_rst(rx_rst),
    .event_out(rx_fcs_error_event));
  gray_count_sync #(.WIDTH(8)) error_events (
    .clk(core_clk), .rst(core_rst), .source_gray(errors_gray), .source_rst(rx_rst),
    .event_out(rx_error_event));
  gray_count_sync #(.WIDTH(8)) runt_events (
    .clk(core_clk), .rst(core_rst), .source_gray(runts_gray), .source_rst(rx_rst),
    .event_out(rx_runt_event));
  gray_count_sync #(.WIDTH(8)) giant_events (
    .clk(core_clk), .rst(core_rst), .source_gray(giants_gray), .source_rst(rx_rst),
    .event_out(rx_giant_event));
  gray_count_sync #(.WIDTH(8)) forward_events (
    .clk(core_clk), .rst(core_rst), .source_gray(forwarded_gray), .source_rst(rx_rst),
    .event_out(return_forwarded_event));
  gray_count_sync #(.WIDTH(8)) shim_events (
    .clk(core_clk), .rst(core_rst), .source_gray(shim_gray), .source_rst(rx_rst),
    .event_out(drop_shim_return_event));
  gray_count_sync #(.WIDTH(8)) overflow_events (
    .clk(core_clk), .rst(core_rst), .source_gray(overflow_gray), .source_rst(rx_rst),
    .event_out(rx_overflow_event));
  gray_count_sync #(.WIDTH(8)) tx_frame_events (
    .clk(core_clk), .rst(core_rst), .source_gray(tx_frames_gray), .source_rst(tx_rst),
    .event_out(tx_frame_event));
  gray_count_sync #(.WIDTH(8)) tx_underrun_events (
    .clk(core_clk), .rst(core_rst), .source_gray(tx_underruns_gray), .source_rst(tx_rst),
    .event_out(tx_underrun_event));

endmodule

`default_nettype wire
