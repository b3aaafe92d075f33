// Receive MAC after a port reset
`timescale 1ps/1ps

module tb_rx_after_reset;

  integer errors = 0;

  // Clocks and resets
  reg  osc_125 = 0;
  reg  host_rst_n = 0;
  reg  [3:0] net_port_reset = 4'b0000, gw_port_reset = 4'b0000;
  wire tx_clk, sram_clk, core_clk, locked;

  always #4000 osc_125 = ~osc_125;

  clock_gen clocks (
    .osc_125(osc_125), .tx_clk(tx_clk), .sram_clk(sram_clk),
    .core_clk(core_clk), .locked(locked));

  // Pins: the gateway source runs 100 ppm slow
  wire       net_rxc, net_rx_ctl, gw_rxc, gw_rx_ctl;
  wire [3:0] net_rxd, gw_rxd;
  wire       net_txc, net_tx_ctl, gw_txc, gw_tx_ctl;
  wire [3:0] net_txd, gw_txd;

  rgmii_source #(.HIGH(4000), .LOW(4000)) net_source (
    .rxc(net_rxc), .rxd(net_rxd), .rx_ctl(net_rx_ctl));
  rgmii_source #(.HIGH(4000), .LOW(4001)) gw_source (
    .rxc(gw_rxc), .rxd(gw_rxd), .rx_ctl(gw_rx_ctl));

  rgmii_sink net_sink (.txc(net_txc), .txd(net_txd), .tx_ctl(net_tx_ctl));
  rgmii_sink gw_sink (.txc(gw_txc), .txd(gw_txd), .tx_ctl(gw_tx_ctl));

  // Design under test: one network port and one gateway port
  wire        net_rx_clk, gw_rx_clk;
  wire        core_rst, tx_rst, sram_rst;
  wire [3:0]  net_rx_rst, gw_rx_rst, net_running, gw_running, net_reset_core, gw_reset_core;
  wire [3:0]  core_pair_rst;
  wire        locked_core;
  wire        net_rx_ack, net_core_ack, gw_rx_ack;
  wire [1:0]  gw_core_ack;
  wire [2:0]  gw_tx_ack;

  reset_ctrl #(.CORE_ACKS(3), .TX_ACKS(3), .SRAM_ACKS(1)) resets (
    .host_rst_n(host_rst_n), .locked(locked),
    .core_clk(core_clk), .tx_clk(tx_clk), .sram_clk(sram_clk),
    .net_rx_clk({3'b000, net_rx_clk}), .gw_rx_clk({3'b000, gw_rx_clk}),
    .core_reset_request(1'b0), .tx_reset_request(1'b0), .sram_reset_request(1'b0),
    .net_port_reset(net_port_reset), .gw_port_reset(gw_port_reset),
    .core_peer_ack({gw_core_ack, net_core_ack}), .tx_peer_ack(gw_tx_ack),
    .sram_peer_ack(1'b1),
    .net_rx_peer_ack({3'b111, net_rx_ack}), .gw_rx_peer_ack({3'b111, gw_rx_ack}),
    .core_rst(core_rst), .core_pair_rst(core_pair_rst), .tx_rst(tx_rst), .sram_rst(sram_rst),
    .net_rx_rst(net_rx_rst), .gw_rx_rst(gw_rx_rst),
    .locked_core(locked_core), .net_rx_running(net_running), .gw_rx_running(gw_running),
    .net_rx_reset_core(net_reset_core), .gw_rx_reset_core(gw_reset_core));

  wire        rx_fifo_empty, rx_fifo_ready;
  wire [35:0] rx_fifo_data;
  wire [9:0]  rx_fifo_count;
  wire [27:0] net_stamp_gray;
  wire        return_read, return_empty, return_ready;
  wire [35:0] return_data;
  wire [10:0] return_count;
  wire [2:0]  net_events;

  net_port net (
    .rxc(net_rxc), .rxd(net_rxd), .rx_ctl(net_rx_ctl),
    .txc(net_txc), .txd(net_txd), .tx_ctl(net_tx_ctl),
    .rx_clk(net_rx_clk), .rx_rst(net_rx_rst[0]),
    .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .gtime_gray(10'd0),
    .rx_fifo_read(!rx_fifo_empty), .rx_fifo_data(rx_fifo_data), .rx_fifo_empty(rx_fifo_empty),
    .rx_fifo_count(rx_fifo_count), .rx_fifo_ready(rx_fifo_ready), .stamp_gray(net_stamp_gray),
    .return_read(return_read), .return_data(return_data), .return_empty(return_empty),
    .return_count(return_count), .return_ready(return_ready),
    .rx_peer_ack(net_rx_ack), .core_peer_ack(net_core_ack),
    .rx_overflow_event(net_events[0]), .tx_frame_event(net_events[1]),
    .tx_underrun_event(net_events[2]));

  wire [12:0] ct_free;
  wire [10:0] frag_free;
  wire        ct_ready, frag_ready;
  wire [9:0]  gw_events;

  gw_port gw (
    .rxc(gw_rxc), .rxd(gw_rxd), .rx_ctl(gw_rx_ctl),
    .txc(gw_txc), .txd(gw_txd), .tx_ctl(gw_tx_ctl),
    .rx_clk(gw_rx_clk), .rx_rst(gw_rx_rst[0]),
    .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .gtime_gray(10'd0), .undecided_long(1'b0),
    .ct_write(1'b0), .ct_data(36'h0), .ct_commit(1'b0), .ct_rewind(1'b0),
    .ct_free(ct_free), .ct_ready(ct_ready),
    .frag_write(1'b0), .frag_data(36'h0), .frag_commit(1'b0),
    .frag_rewind(1'b0), .frag_free(frag_free), .frag_ready(frag_ready),
    .return_read(return_read), .return_data(return_data), .return_empty(return_empty),
    .return_count(return_count), .return_ready(return_ready),
    .rx_peer_ack(gw_rx_ack), .core_peer_ack(gw_core_ack), .tx_peer_ack(gw_tx_ack),
    .rx_frame_event(gw_events[0]), .rx_fcs_error_event(gw_events[1]),
    .rx_error_event(gw_events[2]), .rx_runt_event(gw_events[3]),
    .rx_giant_event(gw_events[4]), .return_forwarded_event(gw_events[5]),
    .drop_shim_return_event(gw_events[6]), .rx_overflow_event(gw_events[7]),
    .tx_frame_event(gw_events[8]), .tx_underrun_event(gw_events[9]));

  // Count core events as the statistics block does
  integer gw_count [0:9];
  integer net_lost = 0;
  integer e;

  initial
    for (e = 0; e < 10; e = e + 1) gw_count[e] = 0;

  always @(posedge core_clk)
    if (!core_rst) begin
      for (e = 0; e < 10; e = e + 1)
        if (gw_events[e] !== 1'b0) gw_count[e] = gw_count[e] + 1;
      if (net_events[0] !== 1'b0) net_lost = net_lost + 1;
    end

  // Count frames that the network port hands to the core
  integer net_frames = 0, net_last_length = 0;
  reg     net_last_fcs_ok = 0;

  always @(posedge core_clk)
    if (rx_fifo_ready && !rx_fifo_empty) begin
      if (rx_fifo_data[35:32] == 4'h1) net_frames = net_frames + 1;
      if (rx_fifo_data[35:32] == 4'h8) begin
        net_last_length = rx_fifo_data[10:0];
        net_last_fcs_ok = rx_fifo_data[31];
      end
    end

  // Note the byte that each receive MAC takes at its first clock out of reset
  // The position counts bytes at the MAC's inputs, which the reset does not
  // touch: 0 to 7 is the preamble and SFD, 8 on the frame.
  integer net_position = 0, gw_position = 0;
  integer net_release_position = -1, gw_release_position = -1;
  reg [7:0] net_release_byte = 0, gw_release_byte = 0;
  reg     net_mac_reset = 1, gw_mac_reset = 1;

  always @(posedge net_rx_clk) begin
    if (net_mac_reset && net.rx_mac.rst === 1'b0) begin
      net_release_position = net.rx_mac.rx_valid ? net_position : -1;
      net_release_byte = net.rx_mac.rx_data;
    end
    net_mac_reset = net.rx_mac.rst !== 1'b0;
    net_position = net.rx_mac.rx_valid ? net_position + 1 : 0;
  end

  always @(posedge gw_rx_clk) begin
    if (gw_mac_reset && gw.rx_mac.rst === 1'b0) begin
      gw_release_position = gw.rx_mac.rx_valid ? gw_position : -1;
      gw_release_byte = gw.rx_mac.rx_data;
    end
    gw_mac_reset = gw.rx_mac.rst !== 1'b0;
    gw_position = gw.rx_mac.rx_valid ? gw_position + 1 : 0;
  end

  // Build frames
  function [31:0] crc_byte(input [31:0] crc, input [7:0] value);
    integer b;
    reg [31:0] c;
    begin
      c = crc;
      for (b = 0; b < 8; b = b + 1)
        c = (c >> 1) ^ (((c[0] ^ value[b]) == 1'b1) ? 32'hEDB88320 : 32'h0);
      crc_byte = c;
    end
  endfunction

  reg [7:0] frame [0:299];
  integer   frame_length;

  task add_fcs(input integer start, input integer length);
    integer i;
    reg [31:0] crc;
    begin
      crc = 32'hFFFFFFFF;
      for (i = start; i < start + length - 4; i = i + 1) crc = crc_byte(crc, frame[i]);
      crc = ~crc;
      for (i = 0; i < 4; i = i + 1) frame[start + length - 4 + i] = crc[8*i +: 8];
    end
  endtask

  task put_header(input integer start, input [7:0] source, input [15:0] type_field);
    integer i;
    begin
      for (i = 0; i < 6; i = i + 1) frame[start + i] = (i == 5) ? 8'h01 : (i == 0) ? 8'h02 : 8'h00;
      for (i = 6; i < 12; i = i + 1) frame[start + i] = (i == 11) ? source : (i == 6) ? 8'h02 : 8'h00;
      frame[start + 12] = type_field[15:8];
      frame[start + 13] = type_field[7:0];
    end
  endtask

  // 285 bytes: header, 22 bytes, 160 bytes of 0x55, 0xD5, a whole 64-byte
  // frame with its FCS, 20 bytes and the FCS
  localparam RUN_FIRST = 8 + 36, RUN_LAST = 8 + 195, INNER_SFD = 8 + 196;

  task build_nested;
    integer i;
    begin
      frame_length = 285;
      put_header(0, 8'h10, 16'h86DD);
      for (i = 14; i < 36; i = i + 1) frame[i] = 8'h60 + i;
      for (i = 36; i < 196; i = i + 1) frame[i] = 8'h55;
      frame[196] = 8'hD5;
      put_header(197, 8'h20, 16'h0800);
      for (i = 197 + 14; i < 197 + 60; i = i + 1) frame[i] = i * 7;
      add_fcs(197, 64);
      for (i = 261; i < 281; i = i + 1) frame[i] = 8'hA0 + i;
      add_fcs(0, 285);
    end
  endtask

  // 100 bytes with one 0xD5 at byte 14 and neither 0x55 nor 0xD5 before it
  localparam SFD_AT_14 = 8 + 14;

  task build_sfd_at_14;
    integer i;
    reg [15:0] lfsr;
    begin
      frame_length = 100;
      put_header(0, 8'h30, 16'h86DD);
      frame[14] = 8'hD5;
      lfsr = 16'hACE1;
      for (i = 15; i < 96; i = i + 1) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        frame[i] = lfsr[7:0];
      end
      add_fcs(0, 100);
    end
  endtask

  // Queue the frame after a gap and return the queue index of its first preamble byte
  integer queued_at;

  task queue_frame(input gateway, input integer gap, input integer tag);
    integer i;
    begin
      if (gateway) begin
        gw_source.idle(gap);
        queued_at = gw_source.tail;
        gw_source.push(1'b1, 1'b0, 8'h55, tag);
        for (i = 1; i < 7; i = i + 1) gw_source.push(1'b1, 1'b0, 8'h55, -1);
        gw_source.push(1'b1, 1'b0, 8'hD5, -1);
        for (i = 0; i < frame_length; i = i + 1) gw_source.push(1'b1, 1'b0, frame[i], -1);
      end else begin
        net_source.idle(gap);
        queued_at = net_source.tail;
        net_source.push(1'b1, 1'b0, 8'h55, tag);
        for (i = 1; i < 7; i = i + 1) net_source.push(1'b1, 1'b0, 8'h55, -1);
        net_source.push(1'b1, 1'b0, 8'hD5, -1);
        for (i = 0; i < frame_length; i = i + 1) net_source.push(1'b1, 1'b0, frame[i], -1);
      end
    end
  endtask

  // Set the reset bit of the port under test
  task hold_port(input gateway, input value);
    if (gateway) gw_port_reset[0] = value;
    else net_port_reset[0] = value;
  endtask

  task wait_quiet;
    begin
      wait (net_source.head == net_source.tail && gw_source.head == gw_source.tail);
      #4000000;
      wait (return_empty && !net_sink.in_frame && !gw_sink.in_frame);
      #4000000;
    end
  endtask

  task wait_in_reset(input gateway);
    begin
      if (gateway) wait (gw_rx_rst[0] === 1'b1 && gw_mac_reset);
      else wait (net_rx_rst[0] === 1'b1 && net_mac_reset);
      #2000000;
    end
  endtask

  // Check that nothing was handed on, sent or counted since the marks
  integer mark_net_frames, mark_net_sink, mark_gw_sink, mark_net_lost;
  integer mark_gw [0:9];

  task take_marks;
    begin
      mark_net_frames = net_frames;
      mark_net_sink = net_sink.frames;
      mark_gw_sink = gw_sink.frames;
      mark_net_lost = net_lost;
      for (e = 0; e < 10; e = e + 1) mark_gw[e] = gw_count[e];
    end
  endtask

  task expect_nothing(input [8*48-1:0] what, input gateway);
    begin
      if (net_frames != mark_net_frames) begin
        $display("ERROR %0t: %0s: the network port handed on %0d frame(s), the last of %0d bytes with FCS %0s",
                 $time, what, net_frames - mark_net_frames, net_last_length, net_last_fcs_ok ? "good" : "bad");
        errors = errors + 1;
      end
      if (net_lost != mark_net_lost) begin
        $display("ERROR %0t: %0s: the network port counted %0d lost frame(s)", $time, what,
                 net_lost - mark_net_lost);
        errors = errors + 1;
      end
      if (net_sink.frames != mark_net_sink) begin
        $display("ERROR %0t: %0s: the network port sent %0d return frame(s), the last of %0d bytes",
                 $time, what, net_sink.frames - mark_net_sink, net_sink.frame_length[net_sink.frames - 1]);
        errors = errors + 1;
      end
      if (gw_sink.frames != mark_gw_sink) begin
        $display("ERROR %0t: %0s: the gateway port sent %0d frame(s)", $time, what, gw_sink.frames - mark_gw_sink);
        errors = errors + 1;
      end
      for (e = 0; e < 8; e = e + 1)
        if (gw_count[e] != mark_gw[e]) begin
          $display("ERROR %0t: %0s: gateway receive counter %0s rose by %0d", $time, what,
                   e == 0 ? "rx_frames" : e == 1 ? "rx_fcs_errors" : e == 2 ? "rx_errors" : e == 3 ? "rx_runts" :
                   e == 4 ? "rx_giants" : e == 5 ? "return_forwarded" : e == 6 ? "drop_shim_return" : "rx_overflow",
                   gw_count[e] - mark_gw[e]);
          errors = errors + 1;
        end
    end
  endtask

  // Send a frame whose preamble starts in reset, and clear the port bit so
  // that the MAC leaves reset near wire byte target
  integer lead [0:1];
  integer release_position;
  reg [7:0] release_byte;

  task placed_frame(input gateway, input integer target, input integer first, input integer last,
                    input [8*40-1:0] what);
    begin
      take_marks;
      hold_port(gateway, 1'b1);
      wait_in_reset(gateway);
      queue_frame(gateway, 12, -1);
      if (gateway) wait (gw_source.head >= queued_at + target - lead[1]);
      else wait (net_source.head >= queued_at + target - lead[0]);
      hold_port(gateway, 1'b0);
      wait_quiet;
      release_position = gateway ? gw_release_position : net_release_position;
      release_byte = gateway ? gw_release_byte : net_release_byte;
      $display("  %0s port, %0s: the MAC left reset at wire byte %0d (0x%02h)",
               gateway ? "gateway" : "network", what, release_position, release_byte);
      if (release_position < first || release_position > last) begin
        $display("ERROR %0t: the release missed wire bytes %0d to %0d", $time, first, last);
        errors = errors + 1;
      end
      expect_nothing(what, gateway);
    end
  endtask

  // Release with the line idle, and start the frame at an edge chosen
  // against the release of the domain reset
  realtime released_at, started_at;

  task timed_frame(input gateway, input early);
    begin
      hold_port(gateway, 1'b1);
      wait_in_reset(gateway);
      hold_port(gateway, 1'b0);
      if (early) begin
        // The held flop of the domain reset falls at the receive clock edge
        // after its synchronizer output falls, so a byte queued now goes on
        // the wire 2 ns before that edge and is sampled by it.
        if (gateway) wait (resets.rx_domain[0].gw_reset.request === 1'b0);
        else wait (resets.rx_domain[0].net_reset.request === 1'b0);
      end else begin
        if (gateway) wait (gw_rx_rst[0] === 1'b0);
        else wait (net_rx_rst[0] === 1'b0);
      end
      queue_frame(gateway, 0, 0);
      if (gateway) wait (gw_rx_rst[0] === 1'b0);
      else wait (net_rx_rst[0] === 1'b0);
      released_at = $realtime;
      if (gateway) wait (gw_source.head > queued_at);
      else wait (net_source.head > queued_at);
      started_at = gateway ? gw_source.sfd_at[0] : net_source.sfd_at[0];
      if (started_at < released_at)
        $display("  %0s port: first preamble byte on the wire %0.1f ns before the release, sampled %0.1f ns after it",
                 gateway ? "gateway" : "network", (released_at - started_at) / 1000.0,
                 (started_at + 2000 - released_at) / 1000.0);
      else
        $display("  %0s port: first preamble byte on the wire %0.1f ns after the release, sampled %0.1f ns after it",
                 gateway ? "gateway" : "network", (started_at - released_at) / 1000.0,
                 (started_at + 2000 - released_at) / 1000.0);
      if (early ? (started_at >= released_at || started_at < released_at - 8000)
                : (started_at < released_at || started_at >= released_at + 8000)) begin
        $display("ERROR %0t: the frame missed its edge", $time);
        errors = errors + 1;
      end
      wait_quiet;
    end
  endtask

  integer port, place, hit_sfd, errors_before;

  initial begin
    $display("receive after reset test: frames whose preamble starts while the port is in reset");
    #1000000;
    host_rst_n = 1;
    #100000;
    wait (!core_rst && !tx_rst && !gw_rx_rst[0] && !net_rx_rst[0]);
    #2000000;

    for (port = 0; port < 2; port = port + 1) begin
      $display("%0s port", port ? "gateway" : "network");

      // Measure how far the source runs from the cleared bit to the release
      lead[port] = 0;
      build_nested;
      placed_frame(port, 120, 0, 292, "calibration");
      lead[port] = release_position - 120;
      $display("  the MAC leaves reset %0d bytes after the bit clears", lead[port]);

      // Release in the run of 0x55 at six placements
      for (place = 0; place < 6; place = place + 1)
        placed_frame(port, RUN_FIRST + 6 + 30 * place, RUN_FIRST, RUN_LAST, "release in the run of 0x55");

      // Release in the preamble
      placed_frame(port, 3, 0, 6, "release in the preamble");

      // Release around the 0xD5 at byte 14, one placement on it
      build_sfd_at_14;
      hit_sfd = 0;
      for (place = SFD_AT_14 - 4; place <= SFD_AT_14 + 4; place = place + 1) begin
        placed_frame(port, place, 8, 99, "release near a 0xD5 at byte 14");
        if (release_position == SFD_AT_14) hit_sfd = 1;
      end
      if (!hit_sfd) begin
        $display("ERROR: no release landed on the 0xD5 at byte 14");
        errors = errors + 1;
      end

      // First preamble byte sampled at the edge that releases the reset
      build_nested;
      take_marks;
      timed_frame(port, 1);
      expect_nothing("preamble started 2 ns before the release", port);

      // First preamble byte on the first enabled edge: received whole
      take_marks;
      errors_before = errors;
      timed_frame(port, 0);
      if (port == 0) begin
        if (net_frames - mark_net_frames != 1 || net_last_length != 285 || !net_last_fcs_ok) begin
          $display("ERROR %0t: frame on the first enabled edge: %0d frame(s) handed on, the last of %0d bytes with FCS %0s",
                   $time, net_frames - mark_net_frames, net_last_length, net_last_fcs_ok ? "good" : "bad");
          errors = errors + 1;
        end
      end else begin
        if (gw_count[0] - mark_gw[0] != 1 || gw_count[5] - mark_gw[5] != 1 || net_sink.frames - mark_net_sink != 1
            || net_sink.frame_length[net_sink.frames - 1] != 285 || net_sink.frame_error[net_sink.frames - 1]) begin
          $display("ERROR %0t: frame on the first enabled edge: rx_frames %0d, return_forwarded %0d, %0d frame(s) sent",
                   $time, gw_count[0] - mark_gw[0], gw_count[5] - mark_gw[5], net_sink.frames - mark_net_sink);
          errors = errors + 1;
        end
      end
      if (errors == errors_before) $display("  frame on the first enabled edge: received whole");
    end

    if (errors == 0) $display("PASS receive after reset");
    else $display("FAIL receive after reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("ERROR: time limit");
    $display("FAIL receive after reset: time limit");
    $finish;
  end

endmodule
