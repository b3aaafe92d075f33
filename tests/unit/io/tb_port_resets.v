// Port reset testbench
`timescale 1ps/1ps

module tb_port_resets;

  integer errors = 0;

  // Clocks and resets
  reg  osc_125 = 0;
  reg  host_rst_n = 0;
  reg  core_reset_request = 0, tx_reset_request = 0;
  reg  [3:0] gw_port_reset = 4'b0000;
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
  wire        locked_core;
  wire        net_rx_ack, net_core_ack, gw_rx_ack;
  wire [1:0]  gw_core_ack;
  wire [2:0]  gw_tx_ack;

  reset_ctrl #(.CORE_ACKS(3), .TX_ACKS(3), .SRAM_ACKS(1)) resets (
    .host_rst_n(host_rst_n), .locked(locked),
    .core_clk(core_clk), .tx_clk(tx_clk), .sram_clk(sram_clk),
    .net_rx_clk({3'b000, net_rx_clk}), .gw_rx_clk({3'b000, gw_rx_clk}),
    .core_reset_request(core_reset_request), .tx_reset_request(tx_reset_request),
    .sram_reset_request(1'b0),
    .net_port_reset(4'b0000), .gw_port_reset(gw_port_reset),
    .core_peer_ack({gw_core_ack, net_core_ack}), .tx_peer_ack(gw_tx_ack),
    .sram_peer_ack(1'b1),
    .net_rx_peer_ack({3'b111, net_rx_ack}), .gw_rx_peer_ack({3'b111, gw_rx_ack}),
    .core_rst(core_rst), .tx_rst(tx_rst), .sram_rst(sram_rst),
    .net_rx_rst(net_rx_rst), .gw_rx_rst(gw_rx_rst),
    .locked_core(locked_core), .net_rx_running(net_running), .gw_rx_running(gw_running),
    .net_rx_reset_core(net_reset_core), .gw_rx_reset_core(gw_reset_core));

  wire        rx_fifo_empty, rx_fifo_ready;
  wire [35:0] rx_fifo_data;
  wire [9:0]  rx_fifo_count;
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
    .rx_fifo_count(rx_fifo_count), .rx_fifo_ready(rx_fifo_ready),
    .return_read(return_read), .return_data(return_data), .return_empty(return_empty),
    .return_count(return_count), .return_ready(return_ready),
    .rx_peer_ack(net_rx_ack), .core_peer_ack(net_core_ack),
    .rx_overflow_event(net_events[0]), .tx_frame_event(net_events[1]),
    .tx_underrun_event(net_events[2]));

  reg         ct_write = 0, ct_commit = 0;
  reg  [35:0] ct_data = 0;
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
    .ct_write(ct_write), .ct_data(ct_data), .ct_commit(ct_commit), .ct_rewind(1'b0),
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

  // Count core events as the statistics block does, cleared by the core reset
  integer gw_count [0:9];
  integer net_count [0:2];
  integer e;

  initial begin
    for (e = 0; e < 10; e = e + 1) gw_count[e] = 0;
    for (e = 0; e < 3; e = e + 1) net_count[e] = 0;
  end

  always @(posedge core_clk)
    if (core_rst) begin
      for (e = 0; e < 10; e = e + 1) gw_count[e] = 0;
      for (e = 0; e < 3; e = e + 1) net_count[e] = 0;
    end else begin
      for (e = 0; e < 10; e = e + 1)
        if (gw_events[e] !== 1'b0) gw_count[e] = gw_count[e] + 1;
      for (e = 0; e < 3; e = e + 1)
        if (net_events[e] !== 1'b0) net_count[e] = net_count[e] + 1;
    end

  // Flag TX_ER without TX_EN on either transmit port
  reg net_enable_rise, gw_enable_rise;

  always @(posedge net_txc) #2000 net_enable_rise = net_tx_ctl;
  always @(posedge gw_txc) #2000 gw_enable_rise = gw_tx_ctl;

  always @(negedge net_txc) #2000
    if (net_enable_rise === 1'b0 && net_tx_ctl === 1'b1) begin
      $display("ERROR %0t: network TX_ER without TX_EN", $time);
      errors = errors + 1;
    end

  always @(negedge gw_txc) #2000
    if (gw_enable_rise === 1'b0 && gw_tx_ctl === 1'b1) begin
      $display("ERROR %0t: gateway TX_ER without TX_EN", $time);
      errors = errors + 1;
    end

  // Return frames: DA, SA, type 0x0800, pattern, FCS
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

  task send_return(input integer seq, input integer length);
    integer i;
    reg [7:0]  value;
    reg [31:0] crc;
    begin
      gw_source.idle(12);
      for (i = 0; i < 7; i = i + 1) gw_source.push(1'b1, 1'b0, 8'h55, -1);
      gw_source.push(1'b1, 1'b0, 8'hD5, -1);
      crc = 32'hFFFFFFFF;
      for (i = 0; i < length - 4; i = i + 1) begin
        value = (i < 6) ? 8'h02 : (i == 6) ? seq[7:0] : (i == 12) ? 8'h08 : (i == 13) ? 8'h00
              : (i * 5 + seq) & 8'hFF;
        crc = crc_byte(crc, value);
        gw_source.push(1'b1, 1'b0, value, -1);
      end
      crc = ~crc;
      for (i = 0; i < 4; i = i + 1) gw_source.push(1'b1, 1'b0, crc[8*i +: 8], -1);
    end
  endtask

  // Cut-through frame written into the gateway CT FIFO from the core side
  task send_ct(input integer words);
    integer i;
    begin
      for (i = 0; i < words; i = i + 1) begin
        @(posedge core_clk);
        ct_write <= 1;
        ct_data  <= (i == words - 1) ? {4'h7, 32'h0BADF00D} :
                    (i == 0) ? {4'h2, 16'h0000, 16'h0200} : {4'h2, i[7:0], 8'hA5, i[7:0], 8'h5A};
        ct_commit <= (i == words - 1);
      end
      @(posedge core_clk);
      ct_write  <= 0;
      ct_commit <= 0;
    end
  endtask

  // Waits
  task wait_quiet;
    begin
      wait (gw_source.head == gw_source.tail);
      #1000000;
      wait (return_empty && !net_sink.in_frame && !gw_sink.in_frame);
      #10000000;
    end
  endtask

  task wait_resets_released;
    begin
      #100000;
      wait (!core_rst && !tx_rst && !gw_rx_rst[0] && !net_rx_rst[0]);
    end
  endtask

  // Checks
  task check(input [8*64-1:0] what, input integer got, input integer want);
    if (got != want) begin
      $display("ERROR %0t: %0s is %0d, expected %0d", $time, what, got, want);
      errors = errors + 1;
    end
  endtask

  task check_cut_network(input [8*64-1:0] what, input integer frame, input integer full_length);
    if (frame >= net_sink.frames) begin
      $display("ERROR %0t: %0s: network frame %0d was never sent", $time, what, frame);
      errors = errors + 1;
    end else if (!net_sink.frame_error[frame] || !net_sink.frame_preamble_ok[frame]
                 || net_sink.frame_length[frame] >= full_length) begin
      $display("ERROR %0t: %0s: network frame %0d has error %b, preamble %b, %0d of %0d bytes", $time,
               what, frame, net_sink.frame_error[frame], net_sink.frame_preamble_ok[frame],
               net_sink.frame_length[frame], full_length);
      errors = errors + 1;
    end
  endtask

  task check_cut_gateway(input [8*64-1:0] what, input integer frame, input integer full_length);
    if (frame >= gw_sink.frames) begin
      $display("ERROR %0t: %0s: gateway frame %0d was never sent", $time, what, frame);
      errors = errors + 1;
    end else if (!gw_sink.frame_error[frame] || !gw_sink.frame_preamble_ok[frame]
                 || gw_sink.frame_length[frame] >= full_length) begin
      $display("ERROR %0t: %0s: gateway frame %0d has error %b, preamble %b, %0d of %0d bytes", $time,
               what, frame, gw_sink.frame_error[frame], gw_sink.frame_preamble_ok[frame],
               gw_sink.frame_length[frame], full_length);
      errors = errors + 1;
    end
  endtask

  task check_whole(input integer first, input integer count);
    integer j;
    for (j = first; j < first + count; j = j + 1)
      if (j >= net_sink.frames || net_sink.frame_error[j] || !net_sink.frame_preamble_ok[j]) begin
        $display("ERROR %0t: network frame %0d is missing or cut", $time, j);
        errors = errors + 1;
      end
  endtask

  integer i, seq, base, gw_base;

  initial begin
    $display("port reset test: counters across resets and frames cut by them");
    #1000000;
    host_rst_n = 1;
    wait_resets_released;

    // Count return frames from a clean start
    $display("  20 return frames");
    seq = 0;
    for (i = 0; i < 20; i = i + 1) begin
      send_return(seq, 64 + 37 * i);
      seq = seq + 1;
    end
    wait_quiet;
    check("rx_frames", gw_count[0], 20);
    check("return_forwarded", gw_count[5], 20);
    check("network tx_frames", net_count[1], 20);
    check_whole(0, 20);

    // Core reset with counts standing in the receive and transmit domains
    $display("  core reset with the ports idle");
    core_reset_request = 1;
    #2000000;
    core_reset_request = 0;
    wait_resets_released;
    #20000000;
    check("rx_frames after the core reset", gw_count[0], 0);
    check("return_forwarded after the core reset", gw_count[5], 0);
    check("network tx_frames after the core reset", net_count[1], 0);
    check("gateway tx_frames after the core reset", gw_count[8], 0);
    base = net_sink.frames;
    for (i = 0; i < 7; i = i + 1) begin
      send_return(seq, 200 + 11 * i);
      seq = seq + 1;
    end
    wait_quiet;
    check("rx_frames after 7 more", gw_count[0], 7);
    check("return_forwarded after 7 more", gw_count[5], 7);
    check("network tx_frames after 7 more", net_count[1], 7);
    check_whole(base, 7);

    // Gateway receive reset: its counts return to zero under the core
    $display("  gateway receive reset with the ports idle");
    gw_port_reset = 4'b0001;
    #1000000;
    gw_port_reset = 4'b0000;
    wait_resets_released;
    #20000000;
    check("rx_frames after the gateway reset", gw_count[0], 7);
    base = net_sink.frames;
    for (i = 0; i < 5; i = i + 1) begin
      send_return(seq, 80 + 50 * i);
      seq = seq + 1;
    end
    wait_quiet;
    check("rx_frames after 5 more", gw_count[0], 12);
    check("return_forwarded after 5 more", gw_count[5], 12);
    check("network tx_frames after 5 more", net_count[1], 12);
    check_whole(base, 5);

    // Gateway receive reset while a return frame is on the wire and two wait
    $display("  gateway receive reset during a return frame");
    base = net_sink.frames;
    send_return(seq, 1500); seq = seq + 1;
    send_return(seq, 100); seq = seq + 1;
    send_return(seq, 100); seq = seq + 1;
    wait (net_sink.in_frame);
    #4000000;
    gw_port_reset = 4'b0001;
    #1000000;
    gw_port_reset = 4'b0000;
    wait_resets_released;
    wait_quiet;
    check("network frames from three queued", net_sink.frames - base, 1);
    check_cut_network("return frame cut by the gateway reset", base, 1500);
    check("network tx_underruns", net_count[2], 1);
    base = net_sink.frames;
    for (i = 0; i < 3; i = i + 1) begin
      send_return(seq, 300);
      seq = seq + 1;
    end
    wait_quiet;
    check_whole(base, 3);

    // Transmit reset while a return frame is on the wire
    $display("  transmit reset during a return frame");
    base = net_sink.frames;
    send_return(seq, 1500); seq = seq + 1;
    wait (net_sink.in_frame);
    #3000000;
    tx_reset_request = 1;
    #2000000;
    tx_reset_request = 0;
    wait_resets_released;
    wait_quiet;
    check_cut_network("return frame cut by the transmit reset", base, 1500);
    base = net_sink.frames;
    send_return(seq, 100); seq = seq + 1;
    wait_quiet;
    check_whole(base, 1);

    // Transmit reset while a cut-through frame is on the gateway wire
    $display("  transmit reset during a cut-through frame");
    gw_base = gw_sink.frames;
    send_ct(250);
    wait (gw_sink.in_frame);
    #3000000;
    tx_reset_request = 1;
    #2000000;
    tx_reset_request = 0;
    wait_resets_released;
    wait_quiet;
    check("gateway frames after the transmit reset", gw_sink.frames - gw_base, 1);
    check_cut_gateway("cut-through frame cut by the transmit reset", gw_base, 998);

    // Core reset while a cut-through frame is on the gateway wire
    $display("  core reset during a cut-through frame");
    gw_base = gw_sink.frames;
    send_ct(250);
    wait (gw_sink.in_frame);
    #3000000;
    core_reset_request = 1;
    #2000000;
    core_reset_request = 0;
    wait_resets_released;
    wait_quiet;
    check("gateway frames after the core reset", gw_sink.frames - gw_base, 1);
    check_cut_gateway("cut-through frame cut by the core reset", gw_base, 998);

    // A frame written in the first cycle after the core reset goes out whole
    $display("  cut-through frame right after a core reset");
    gw_base = gw_sink.frames;
    core_reset_request = 1;
    #2000000;
    core_reset_request = 0;
    wait (!core_rst);
    while (!ct_ready) @(posedge core_clk);
    send_ct(40);
    wait_quiet;
    check("gateway frames after it", gw_sink.frames - gw_base, 1);
    if (gw_sink.frames > gw_base && (gw_sink.frame_error[gw_base] || gw_sink.frame_length[gw_base] != 158)) begin
      $display("ERROR %0t: frame after the core reset has error %b and %0d bytes", $time,
               gw_sink.frame_error[gw_base], gw_sink.frame_length[gw_base]);
      errors = errors + 1;
    end
    check("gateway tx_frames after the last core reset", gw_count[8], 1);
    check("gateway tx_underruns after the last core reset", gw_count[9], 0);

    if (errors == 0) $display("PASS port resets: %0d network and %0d gateway frames", net_sink.frames,
                              gw_sink.frames);
    else $display("FAIL port resets: %0d errors", errors);
    $finish;
  end

  initial begin
    #3000000000;
    $display("ERROR: time limit");
    $display("FAIL port resets: time limit");
    $finish;
  end

endmodule
