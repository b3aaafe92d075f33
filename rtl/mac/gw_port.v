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
    .clk(rx_clk), .rst(rx_reset),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_error(rx_error),
    .gtime_gray(gtime_gray),
    .wr_en(mac_write), .wr_data(mac_word), .wr_free(3'b111), .wr_ready(return_write_ready),
    .frame_lost(), .stamp_gray());
  /* verilator lint_on PINCONNECTEMPTY */

  return_check #(.FREE_BITS(11)) return_checks (
    .clk(rx_clk), .rst(rx_reset),
    .in_valid(mac_write), .in_data(mac_word),
    .wr_en(return_write), .wr_data(return_word),
    .wr_commit(return_commit), .wr_rewind(return_rewind),
    .wr_free(return_free), .wr_ready(return_write_ready),
    .frames_gray(frames_gray), .fcs_errors_gray(fcs_gray), .errors_gray(errors_gray),
    .runts_gray(runts_gray), .giants_gray(giants_gray), .forwarded_gray(forwarded_gray),
    .shim_drops_gray(shim_gray), .overflows_gray(overflow_gray));

  // Return FIFO to network TX
  wire [35:0] return_fifo_data, return_head;
  wire        return_fifo_empty, return_fifo_ready, return_fifo_read;
  wire        return_head_empty, return_head_ready, return_take;
  wire [10:0] return_fifo_count, return_head_count;

  xfifo #(.WIDTH(36), .ADDR_BITS(10), .AUTO_COMMIT(0)) return_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_reset),
    .wr_en(return_write), .wr_data(return_word),
    .wr_commit(return_commit), .wr_rewind(return_rewind),
    .wr_free(return_free), .wr_ready(return_write_ready), .wr_peer_ack(rx_peer_ack),
    .rd_clk(tx_clk), .rd_rst(tx_reset),
    .rd_en(return_fifo_read), .rd_data(return_fifo_data), .rd_empty(return_fifo_empty),
    .rd_count(return_fifo_count), .rd_ready(return_fifo_ready), .rd_peer_ack(tx_peer_ack[2]));

  fwft_stage #(.WIDTH(36), .COUNT_BITS(11)) return_stage (
    .clk(tx_clk),
    .in_data(return_fifo_data), .in_empty(return_fifo_empty), .in_count(return_fifo_count),
    .in_ready(return_fifo_ready), .in_read(return_fifo_read),
    .out_data(return_head), .out_empty(return_head_empty), .out_count(return_head_count),
    .out_ready(return_head_ready), .out_read(return_take));

  // Return link across the die
  // The network TX MAC on the far side reads the return path through a
  // credit link instead of the combinational FIFO handshake, which would
  // cross the die twice in one tx_clk cycle. Every signal of the link is
  // registered at the sender, once more halfway, and at the receiver. The
  // receiver holds LINK_DEPTH words and returns one credit per word read.
  localparam LINK_DEPTH = 8;

  // Send while credits last
  // After the source has flushed, the link stays down for LINK_SETTLE
  // cycles so that credits and words still in flight are dropped.
  localparam LINK_SETTLE = 4'd12;

  reg  [3:0]  link_credits, link_settle;
  reg         link_send_valid, link_send_ready, link_credit_seen;
  reg  [35:0] link_send_data;
  reg  [10:0] link_send_count;
  wire        link_up = return_head_ready & (link_settle == 4'd0);

  assign return_take = link_up & ~return_head_empty & (link_credits != 4'd0);

  always @(posedge tx_clk) begin
    if (tx_reset || !return_head_ready) begin
      link_credits <= LINK_DEPTH;
      link_settle  <= LINK_SETTLE;
    end else if (link_settle != 4'd0) begin
      link_credits <= LINK_DEPTH;
      link_settle  <= link_settle - 4'd1;
    end else begin
      link_credits <= link_credits - {3'd0, return_take} + {3'd0, link_credit_seen};
    end
    link_send_valid <= return_take;
    link_send_ready <= link_up;
    link_send_data  <= return_head;
    link_send_count <= return_head_count;
  end

  // Relay halfway, both directions
  reg         link_relay_valid, link_relay_ready, link_relay_credit;
  reg  [35:0] link_relay_data;
  reg  [10:0] link_relay_count;
  reg         link_credit;

  always @(posedge tx_clk) begin
    link_relay_valid  <= link_send_valid;
    link_relay_ready  <= link_send_ready;
    link_relay_data   <= link_send_data;
    link_relay_count  <= link_send_count;
    link_relay_credit <= link_credit;
    link_credit_seen  <= link_relay_credit;
  end

  // Receive beside the network TX MAC
  // The receiver has its own reset copy, so that no reset net crosses the die.
  reg         link_reset;
  reg  [35:0] link_words [0:LINK_DEPTH-1];
  reg  [3:0]  link_head, link_tail;
  reg         link_ready;
  reg  [10:0] link_count;
  wire        link_empty = (link_head == link_tail) | ~link_ready;
  wire        link_take  = return_read & ~link_empty;

  (* keep *)
  always @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) link_reset <= 1'b1;
    else link_reset <= 1'b0;

  always @(posedge tx_clk)
    if (link_relay_valid)
      link_words[link_tail[2:0]] <= link_relay_data;

  always @(posedge tx_clk) begin
    if (link_reset || !link_relay_ready) begin
      link_head  <= 4'd0;
      link_tail  <= 4'd0;
      link_ready <= 1'b0;
    end else begin
      link_head  <= link_head + {3'd0, link_take};
      link_tail  <= link_tail + {3'd0, link_relay_valid};
      link_ready <= 1'b1;
    end
    link_credit <= link_take;
    link_count  <= link_relay_count + {7'd0, link_tail - link_head};
  end

  assign return_data  = link_words[link_head[2:0]];
  assign return_empty = link_empty;
  assign return_count = link_count;
  assign return_ready = link_ready;

  // Cut-through FIFO
  wire [35:0] ct_fifo_data, ct_head;
  wire        ct_fifo_empty, ct_fifo_ready, ct_fifo_read, ct_head_empty, ct_head_ready, ct_take;
  wire [12:0] ct_fifo_count, ct_head_count;

  xfifo #(.WIDTH(36), .ADDR_BITS(12), .AUTO_COMMIT(0)) ct_fifo (
    .wr_clk(core_clk), .wr_rst(core_reset),
    .wr_en(ct_write), .wr_data(ct_data), .wr_commit(ct_commit), .wr_rewind(ct_rewind),
    .wr_free(ct_free), .wr_ready(ct_ready), .wr_peer_ack(core_peer_ack[0]),
    .rd_clk(tx_clk), .rd_rst(tx_reset),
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
    .wr_clk(core_clk), .wr_rst(core_reset),
    .wr_en(frag_write), .wr_data(frag_data), .wr_commit(frag_commit), .wr_rewind(frag_rewind),
    .wr_free(frag_free), .wr_ready(frag_ready), .wr_peer_ack(core_peer_ack[1]),
    .rd_clk(tx_clk), .rd_rst(tx_reset),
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
    .clk(tx_clk), .rst(tx_reset),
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
    .clk(core_clk), .rst(core_reset), .source_gray(frames_gray), .source_rst(rx_reset),
    .event_out(rx_frame_event));
  gray_count_sync #(.WIDTH(8)) fcs_events (
    .clk(core_clk), .rst(core_reset), .source_gray(fcs_gray), .source_rst(rx_reset),
    .event_out(rx_fcs_error_event));
  gray_count_sync #(.WIDTH(8)) error_events (
    .clk(core_clk), .rst(core_reset), .source_gray(errors_gray), .source_rst(rx_reset),
    .event_out(rx_error_event));
  gray_count_sync #(.WIDTH(8)) runt_events (
    .clk(core_clk), .rst(core_reset), .source_gray(runts_gray), .source_rst(rx_reset),
    .event_out(rx_runt_event));
  gray_count_sync #(.WIDTH(8)) giant_events (
    .clk(core_clk), .rst(core_reset), .source_gray(giants_gray), .source_rst(rx_reset),
    .event_out(rx_giant_event));
  gray_count_sync #(.WIDTH(8)) forward_events (
    .clk(core_clk), .rst(core_reset), .source_gray(forwarded_gray), .source_rst(rx_reset),
    .event_out(return_forwarded_event));
  gray_count_sync #(.WIDTH(8)) shim_events (
    .clk(core_clk), .rst(core_reset), .source_gray(shim_gray), .source_rst(rx_reset),
    .event_out(drop_shim_return_event));
  gray_count_sync #(.WIDTH(8)) overflow_events (
    .clk(core_clk), .rst(core_reset), .source_gray(overflow_gray), .source_rst(rx_reset),
    .event_out(rx_overflow_event));
  gray_count_sync #(.WIDTH(8)) tx_frame_events (
    .clk(core_clk), .rst(core_reset), .source_gray(tx_frames_gray), .source_rst(tx_reset),
    .event_out(tx_frame_event));
  gray_count_sync #(.WIDTH(8)) tx_underrun_events (
    .clk(core_clk), .rst(core_reset), .source_gray(tx_underruns_gray), .source_rst(tx_reset),
    .event_out(tx_underrun_event));

endmodule

`default_nettype wire
