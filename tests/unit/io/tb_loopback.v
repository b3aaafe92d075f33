// Port loopback testbench at the RGMII pins
`timescale 1ps/1ps

module tb_loopback;

  localparam CT = 0, FRAG = 1;

  integer errors = 0;

  // Clocks and resets
  reg  osc_125 = 0;
  reg  host_rst_n = 0;
  wire tx_clk, sram_clk, core_clk, locked;

  always #4000 osc_125 = ~osc_125;

  clock_gen clocks (
    .osc_125(osc_125), .tx_clk(tx_clk), .sram_clk(sram_clk),
    .core_clk(core_clk), .locked(locked));

  // Receive pins: network port +125 ppm, gateway port -125 ppm
  wire       net_rxc, net_rx_ctl, gw_rxc, gw_rx_ctl;
  wire [3:0] net_rxd, gw_rxd;

  rgmii_source #(.HIGH(4000), .LOW(3999)) net_source (
    .rxc(net_rxc), .rxd(net_rxd), .rx_ctl(net_rx_ctl));
  rgmii_source #(.HIGH(4000), .LOW(4001)) gw_source (
    .rxc(gw_rxc), .rxd(gw_rxd), .rx_ctl(gw_rx_ctl));

  // Transmit pins
  wire       net_txc, net_tx_ctl, gw_txc, gw_tx_ctl;
  wire [3:0] net_txd, gw_txd;

  rgmii_sink net_sink (.txc(net_txc), .txd(net_txd), .tx_ctl(net_tx_ctl));
  rgmii_sink gw_sink (.txc(gw_txc), .txd(gw_txd), .tx_ctl(gw_tx_ctl));

  // Design under test
  wire        net_rx_clk, gw_rx_clk;
  wire        core_rst, tx_rst, sram_rst;
  wire [3:0]  net_rx_rst, gw_rx_rst, net_running, gw_running, net_reset_core, gw_reset_core;
  wire        locked_core;
  wire        net_rx_ack, net_core_ack, gw_rx_ack;
  wire [1:0]  gw_core_ack;
  wire [2:0]  gw_tx_ack;
  reg  [9:0]  gtime = 0;
  wire [9:0]  gtime_gray = gtime ^ (gtime >> 1);
  reg         undecided_long = 0;

  reset_ctrl #(.CORE_ACKS(3), .TX_ACKS(3), .SRAM_ACKS(1)) resets (
    .host_rst_n(host_rst_n), .locked(locked),
    .core_clk(core_clk), .tx_clk(tx_clk), .sram_clk(sram_clk),
    .net_rx_clk({3'b000, net_rx_clk}), .gw_rx_clk({3'b000, gw_rx_clk}),
    .core_reset_request(1'b0), .tx_reset_request(1'b0), .sram_reset_request(1'b0),
    .net_port_reset(4'b0000), .gw_port_reset(4'b0000),
    .core_peer_ack({gw_core_ack, net_core_ack}), .tx_peer_ack(gw_tx_ack),
    .sram_peer_ack(1'b1),
    .net_rx_peer_ack({3'b111, net_rx_ack}), .gw_rx_peer_ack({3'b111, gw_rx_ack}),
    .core_rst(core_rst), .tx_rst(tx_rst), .sram_rst(sram_rst),
    .net_rx_rst(net_rx_rst), .gw_rx_rst(gw_rx_rst),
    .locked_core(locked_core), .net_rx_running(net_running), .gw_rx_running(gw_running),
    .net_rx_reset_core(net_reset_core), .gw_rx_reset_core(gw_reset_core));

  wire        rx_fifo_read, rx_fifo_empty, rx_fifo_ready;
  wire [35:0] rx_fifo_data;
  wire [9:0]  rx_fifo_count;
  wire        return_read, return_empty, return_ready;
  wire [35:0] return_data;
  wire [10:0] return_count;
  wire        net_overflow_event, net_tx_frame_event, net_tx_underrun_event;

  net_port net (
    .rxc(net_rxc), .rxd(net_rxd), .rx_ctl(net_rx_ctl),
    .txc(net_txc), .txd(net_txd), .tx_ctl(net_tx_ctl),
    .rx_clk(net_rx_clk), .rx_rst(net_rx_rst[0]),
    .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .gtime_gray(gtime_gray),
    .rx_fifo_read(rx_fifo_read), .rx_fifo_data(rx_fifo_data), .rx_fifo_empty(rx_fifo_empty),
    .rx_fifo_count(rx_fifo_count), .rx_fifo_ready(rx_fifo_ready),
    .return_read(return_read), .return_data(return_data), .return_empty(return_empty),
    .return_count(return_count), .return_ready(return_ready),
    .rx_peer_ack(net_rx_ack), .core_peer_ack(net_core_ack),
    .rx_overflow_event(net_overflow_event), .tx_frame_event(net_tx_frame_event),
    .tx_underrun_event(net_tx_underrun_event));

  reg         ct_write = 0, ct_commit = 0, ct_rewind = 0;
  reg         frag_write = 0, frag_commit = 0, frag_rewind = 0;
  reg  [35:0] ct_data = 0, frag_data = 0;
  wire [12:0] ct_free;
  wire [10:0] frag_free;
  wire        ct_ready, frag_ready;
  wire [9:0]  gw_events;

  gw_port gw (
    .rxc(gw_rxc), .rxd(gw_rxd), .rx_ctl(gw_rx_ctl),
    .txc(gw_txc), .txd(gw_txd), .tx_ctl(gw_tx_ctl),
    .rx_clk(gw_rx_clk), .rx_rst(gw_rx_rst[0]),
    .core_clk(core_clk), .core_rst(core_rst), .tx_clk(tx_clk), .tx_rst(tx_rst),
    .gtime_gray(gtime_gray), .undecided_long(undecided_long),
    .ct_write(ct_write), .ct_data(ct_data), .ct_commit(ct_commit), .ct_rewind(ct_rewind),
    .ct_free(ct_free), .ct_ready(ct_ready),
    .frag_write(frag_write), .frag_data(frag_data), .frag_commit(frag_commit),
    .frag_rewind(frag_rewind), .frag_free(frag_free), .frag_ready(frag_ready),
    .return_read(return_read), .return_data(return_data), .return_empty(return_empty),
    .return_count(return_count), .return_ready(return_ready),
    .rx_peer_ack(gw_rx_ack), .core_peer_ack(gw_core_ack), .tx_peer_ack(gw_tx_ack),
    .rx_frame_event(gw_events[0]), .rx_fcs_error_event(gw_events[1]),
    .rx_error_event(gw_events[2]), .rx_runt_event(gw_events[3]),
    .rx_giant_event(gw_events[4]), .return_forwarded_event(gw_events[5]),
    .drop_shim_return_event(gw_events[6]), .rx_overflow_event(gw_events[7]),
    .tx_frame_event(gw_events[8]), .tx_underrun_event(gw_events[9]));

  // Count core events
  integer gw_event_count [0:9];
  integer net_overflow_count = 0, net_tx_frame_count = 0, net_tx_underrun_count = 0;
  integer e;

  initial for (e = 0; e < 10; e = e + 1) gw_event_count[e] = 0;

  always @(posedge core_clk) begin
    for (e = 0; e < 10; e = e + 1)
      if (gw_events[e] === 1'b1) gw_event_count[e] = gw_event_count[e] + 1;
    if (net_overflow_event === 1'b1) net_overflow_count = net_overflow_count + 1;
    if (net_tx_frame_event === 1'b1) net_tx_frame_count = net_tx_frame_count + 1;
    if (net_tx_underrun_event === 1'b1) net_tx_underrun_count = net_tx_underrun_count + 1;
  end

  // gtime, stepped every 64 core cycles to see it move
  integer   gtime_divider = 0;
  real      gtime_start [0:1023];

  always @(posedge core_clk) begin
    gtime_divider = gtime_divider + 1;
    if (gtime_divider == 64) begin
      gtime_divider = 0;
      gtime <= gtime + 1'b1;
      gtime_start[(gtime + 1) % 1024] = $realtime;
    end
  end

  // Stimulus frames, indexed by sequence number
  reg [7:0] stim [0:(1<<21)-1];
  integer   stim_length [0:1023];
  reg       stim_bad_fcs [0:1023];
  reg       stim_rx_error [0:1023];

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

  // Build frame seq: DA, SA with seq in its first four bytes, tags, type,
  // payload, FCS. Then queue it with preamble and gap on one source.
  task build_frame(input integer seq, input integer length, input integer tags,
                   input [15:0] ethertype, input bad_fcs);
    integer i, base;
    reg [31:0] crc;
    begin
      base = seq * 2048;
      for (i = 0; i < length; i = i + 1)
        stim[base + i] = (i * 7 + seq * 13 + 8'h3C) & 8'hFF;
      stim[base + 0] = 8'h02; stim[base + 1] = 8'h00; stim[base + 2] = 8'h5E;
      stim[base + 3] = 8'h00; stim[base + 4] = 8'h00; stim[base + 5] = 8'h01;
      stim[base + 6] = seq >> 24; stim[base + 7] = seq >> 16;
      stim[base + 8] = seq >> 8;  stim[base + 9] = seq;
      stim[base + 10] = 8'h00; stim[base + 11] = 8'h02;
      i = 12;
      if (tags == 2) begin
        stim[base + i] = 8'h88; stim[base + i + 1] = 8'hA8;
        stim[base + i + 2] = 8'h00; stim[base + i + 3] = 8'h64;
        i = i + 4;
      end
      if (tags >= 1) begin
        stim[base + i] = 8'h81; stim[base + i + 1] = 8'h00;
        stim[base + i + 2] = 8'h00; stim[base + i + 3] = 8'h0A;
        i = i + 4;
      end
      stim[base + i] = ethertype[15:8];
      stim[base + i + 1] = ethertype[7:0];
      crc = 32'hFFFFFFFF;
      for (i = 0; i < length - 4; i = i + 1)
        crc = crc_byte(crc, stim[base + i]);
      crc = ~crc;
      if (bad_fcs) crc = crc ^ 32'h00010000;
      stim[base + length - 4] = crc[7:0];
      stim[base + length - 3] = crc[15:8];
      stim[base + length - 2] = crc[23:16];
      stim[base + length - 1] = crc[31:24];
      stim_length[seq] = length;
      stim_bad_fcs[seq] = bad_fcs;
      stim_rx_error[seq] = 0;
    end
  endtask

  task queue_frame(input gateway_side, input integer seq, input integer gap,
                   input integer error_at);
    integer i, base;
    begin
      base = seq * 2048;
      stim_rx_error[seq] = error_at >= 0;
      if (gateway_side) begin
        gw_source.idle(gap);
        for (i = 0; i < 7; i = i + 1) gw_source.push(1'b1, 1'b0, 8'h55, -1);
        gw_source.push(1'b1, 1'b0, 8'hD5, seq);
        for (i = 0; i < stim_length[seq]; i = i + 1)
          gw_source.push(1'b1, i == error_at, stim[base + i], -1);
      end else begin
        net_source.idle(gap);
        for (i = 0; i < 7; i = i + 1) net_source.push(1'b1, 1'b0, 8'h55, -1);
        net_source.push(1'b1, 1'b0, 8'hD5, seq);
        for (i = 0; i < stim_length[seq]; i = i + 1)
          net_source.push(1'b1, i == error_at, stim[base + i], -1);
      end
    end
  endtask

  // Core side: RX FIFO words to the CT and fragment FIFOs, checking each
  // frame against its stimulus on the way
  integer path_policy = 0;      // 0 rotate, 1 cut-through only, 2 fragment only
  integer stall_seq = -1;
  real    pause_until = 0.0;
  reg     core_pause = 0;
  integer frame_ordinal = 0;

  integer expected_seq [0:4095];
  integer expected_path [0:4095];
  reg     expected_error [0:4095];
  integer expected_count = 0;

  integer core_frames = 0, core_cut = 0, core_intact = 0;
  reg     in_frame = 0, frame_is_frag = 0, stall_done = 0;
  integer data_words = 0, frame_seq = -1, byte_count = 0;
  reg [31:0] frame_stamp, last_stamp;
  integer    last_stamp_seq = -1;
  reg [35:0] held_last;
  reg [7:0]  frame_bytes [0:2047];
  reg        first_word;

  wire next_is_frag = (path_policy == 2) || (path_policy == 0 && frame_ordinal % 3 == 2);
  wire head_is_sof = rx_fifo_data[35:32] == 4'h1;
  wire can_take = !core_pause && ct_free >= 8 && frag_free >= 8 &&
                  !(head_is_sof && next_is_frag && frag_free < 400);

  assign rx_fifo_read = !rx_fifo_empty && can_take;

  task take_bytes(input [35:0] word, input integer count);
    integer i, skip;
    begin
      skip = first_word ? 2 : 0;
      for (i = skip; i < count; i = i + 1) begin
        if (byte_count < 2048) frame_bytes[byte_count] = word[31 - 8*i -: 8];
        byte_count = byte_count + 1;
      end
      first_word = 0;
    end
  endtask

  task check_frame(input [31:0] status);
    integer i, length, expected_length, mismatches;
    reg bad;
    begin
      core_frames = core_frames + 1;
      frame_seq = {frame_bytes[6], frame_bytes[7], frame_bytes[8], frame_bytes[9]};
      length = status[15:0];
      bad = 0;
      if (frame_seq < 0 || frame_seq >= 1024) begin
        $display("ERROR %0t: core frame with unknown sequence %0d", $time, frame_seq);
        errors = errors + 1;
        bad = 1;
      end else begin
        expected_length = stim_length[frame_seq] > 1536 ? 1536 : stim_length[frame_seq];
        if (length != byte_count) begin
          $display("ERROR %0t: seq %0d length field %0d but %0d bytes stored", $time, frame_seq, length, byte_count);
          errors = errors + 1;
        end
        mismatches = 0;
        for (i = 0; i < byte_count && i < 2048; i = i + 1)
          if (frame_bytes[i] !== stim[frame_seq * 2048 + i]) mismatches = mismatches + 1;
        if (mismatches != 0) begin
          $display("ERROR %0t: seq %0d has %0d wrong bytes", $time, frame_seq, mismatches);
          errors = errors + 1;
        end
        if (status[28]) begin
          core_cut = core_cut + 1;
          if (length >= expected_length) begin
            $display("ERROR %0t: seq %0d marked overflow but complete", $time, frame_seq);
            errors = errors + 1;
          end
        end else begin
          core_intact = core_intact + 1;
          if (length != expected_length
              || status[31] != (!stim_bad_fcs[frame_seq])
              || status[30] != stim_rx_error[frame_seq]
              || status[29] != (stim_length[frame_seq] > 1536)) begin
            $display("ERROR %0t: seq %0d status %h, expected length %0d fcs_ok %b rx_er %b truncated %b",
                     $time, frame_seq, status, expected_length, !stim_bad_fcs[frame_seq],
                     stim_rx_error[frame_seq], stim_length[frame_seq] > 1536);
            errors = errors + 1;
          end
        end
        // The latched gtime must have been current within the synchronizer
        // delay of the SFD on the pins
        if (gtime_start[status[25:16]] > net_source.sfd_at[frame_seq] + 30000.0
            || (gtime_start[(status[25:16] + 1) % 1024] > gtime_start[status[25:16]]
                && gtime_start[(status[25:16] + 1) % 1024] < net_source.sfd_at[frame_seq] - 80000.0)) begin
          $display("ERROR %0t: seq %0d gtime %0d does not match its SFD time", $time, frame_seq, status[25:16]);
          errors = errors + 1;
        end
        if (last_stamp_seq >= 0 && frame_stamp - last_stamp !=
            net_source.sfd_time[frame_seq] - net_source.sfd_time[last_stamp_seq]) begin
          $display("ERROR %0t: seq %0d stamp step %0d, expected %0d", $time, frame_seq,
                   frame_stamp - last_stamp,
                   net_source.sfd_time[frame_seq] - net_source.sfd_time[last_stamp_seq]);
          errors = errors + 1;
        end
        last_stamp = frame_stamp;
        last_stamp_seq = frame_seq;
      end
    end
  endtask

  always @(posedge core_clk) begin
    ct_write <= 0; ct_commit <= 0; ct_rewind <= 0;
    frag_write <= 0; frag_commit <= 0; frag_rewind <= 0;
    core_pause <= $realtime < pause_until;

    if (rx_fifo_read) begin
      case (rx_fifo_data[35:32])
        4'h1: begin
          if (in_frame) begin
            $display("ERROR %0t: SOF inside a frame", $time);
            errors = errors + 1;
          end
          in_frame = 1;
          frame_is_frag = next_is_frag;
          frame_ordinal = frame_ordinal + 1;
          data_words = 0;
          byte_count = 0;
          first_word = 1;
          stall_done = 0;
          frame_stamp = rx_fifo_data[31:0];
        end
        4'h2: begin
          take_bytes(rx_fifo_data, 4);
          data_words = data_words + 1;
          if (frame_is_frag) begin
            frag_write <= 1; frag_data <= rx_fifo_data;
          end else begin
            ct_write <= 1; ct_data <= rx_fifo_data;
            ct_commit <= data_words >= 17;
          end
          if (!frame_is_frag && !stall_done && data_words == 20 && byte_count >= 10
              && {frame_bytes[6], frame_bytes[7], frame_bytes[8], frame_bytes[9]} == stall_seq) begin
            pause_until = $realtime + 3000000.0;
            core_pause <= 1;
            stall_done = 1;
          end
        end
        4'h4, 4'h5, 4'h6, 4'h7: begin
          take_bytes(rx_fifo_data, rx_fifo_data[33:32] + 1);
          held_last = rx_fifo_data;
        end
        4'h8: begin
          in_frame = 0;
          check_frame(rx_fifo_data[31:0]);
          if (rx_fifo_data[15:0] < 64) begin
            if (frame_is_frag) frag_rewind <= 1; else ct_rewind <= 1;
          end else if (rx_fifo_data[30] || rx_fifo_data[29] || rx_fifo_data[28]) begin
            if (frame_is_frag) frag_rewind <= 1;
            else begin
              ct_write <= 1; ct_data <= {4'hF, 32'h0}; ct_commit <= 1;
              expected_seq[expected_count] = frame_seq;
              expected_path[expected_count] = CT;
              expected_error[expected_count] = 1;
              expected_count = expected_count + 1;
            end
          end else begin
            if (frame_is_frag) begin
              frag_write <= 1; frag_data <= held_last; frag_commit <= 1;
            end else begin
              ct_write <= 1; ct_data <= held_last; ct_commit <= 1;
            end
            expected_seq[expected_count] = frame_seq;
            expected_path[expected_count] = frame_is_frag ? FRAG : CT;
            expected_error[expected_count] = stall_done;
            expected_count = expected_count + 1;
          end
        end
        default: begin
          $display("ERROR %0t: unexpected tag %h from the RX FIFO", $time, rx_fifo_data[35:32]);
          errors = errors + 1;
        end
      endcase
    end
  end

  // Undecided window: record starts of gateway frames
  real window_start = -1.0, window_end = -1.0;
  integer window_violations = 0;

  always @(posedge gw_tx_ctl)
    if (window_start >= 0.0 && $realtime > window_start + 300000.0
        && (window_end < 0.0 || $realtime < window_end)) begin
      window_violations = window_violations + 1;
    end

  // Gateway TX check: each path in order, error frames where expected
  task check_gateway;
    integer j, k, seq, path, mismatches, next_index [0:1];
    reg found;
    begin
      next_index[0] = 0;
      next_index[1] = 0;
      for (j = 0; j < gw_sink.frames; j = j + 1) begin
        seq = {gw_sink.bytes[gw_sink.frame_start[j] + 6], gw_sink.bytes[gw_sink.frame_start[j] + 7],
               gw_sink.bytes[gw_sink.frame_start[j] + 8], gw_sink.bytes[gw_sink.frame_start[j] + 9]};
        found = 0;
        for (path = 0; path < 2 && !found; path = path + 1) begin
          k = next_index[path];
          while (k < expected_count && expected_path[k] != path) k = k + 1;
          if (k < expected_count && expected_seq[k] == seq) begin
            found = 1;
            next_index[path] = k + 1;
            if (expected_error[k] && !gw_sink.frame_error[j]) begin
              $display("ERROR: gateway frame seq %0d should end with TX_ER", seq);
              errors = errors + 1;
            end
            if (!expected_error[k]) begin
              mismatches = 0;
              if (gw_sink.frame_length[j] != stim_length[seq]) mismatches = 1;
              for (k = 0; k < stim_length[seq] && k < gw_sink.frame_length[j]; k = k + 1)
                if (gw_sink.bytes[gw_sink.frame_start[j] + k] !== stim[seq * 2048 + k])
                  mismatches = mismatches + 1;
              if (mismatches != 0 || gw_sink.frame_error[j] || !gw_sink.frame_preamble_ok[j]) begin
                $display("ERROR: gateway frame seq %0d differs (%0d bytes, length %0d of %0d, error %b)",
                         seq, mismatches, gw_sink.frame_length[j], stim_length[seq], gw_sink.frame_error[j]);
                errors = errors + 1;
              end
            end
          end
        end
        if (!found) begin
          $display("ERROR: unexpected gateway frame %0d seq %0d length %0d", j, seq, gw_sink.frame_length[j]);
          errors = errors + 1;
        end
        if (j > 0 && gw_sink.frame_gap[j] < 11) begin
          $display("ERROR: gateway gap of %0d byte times before frame %0d", gw_sink.frame_gap[j], j);
          errors = errors + 1;
        end
      end
      for (path = 0; path < 2; path = path + 1) begin
        k = next_index[path];
        while (k < expected_count && expected_path[k] != path) k = k + 1;
        if (k < expected_count) begin
          $display("ERROR: gateway frame seq %0d on path %0d never sent", expected_seq[k], path);
          errors = errors + 1;
        end
      end
    end
  endtask

  // Network TX check: exactly the frames the return checks pass
  integer return_expected [0:1023];
  integer return_count_expected = 0;

  task check_network;
    integer j, k, seq, mismatches;
    begin
      if (net_sink.frames != return_count_expected) begin
        $display("ERROR: %0d frames on network TX, expected %0d", net_sink.frames, return_count_expected);
        errors = errors + 1;
      end
      for (j = 0; j < net_sink.frames && j < return_count_expected; j = j + 1) begin
        seq = return_expected[j];
        mismatches = 0;
        if (net_sink.frame_length[j] != stim_length[seq]) mismatches = 1;
        for (k = 0; k < stim_length[seq] && k < net_sink.frame_length[j]; k = k + 1)
          if (net_sink.bytes[net_sink.frame_start[j] + k] !== stim[seq * 2048 + k])
            mismatches = mismatches + 1;
        if (mismatches != 0 || net_sink.frame_error[j] || !net_sink.frame_preamble_ok[j]) begin
          $display("ERROR: network frame %0d (seq %0d) differs: %0d bytes, length %0d", j, seq,
                   mismatches, net_sink.frame_length[j]);
          errors = errors + 1;
        end
        if (j > 0 && net_sink.frame_gap[j] < 11) begin
          $display("ERROR: network gap of %0d byte times before frame %0d", net_sink.frame_gap[j], j);
          errors = errors + 1;
        end
      end
    end
  endtask

  task expect_return(input integer seq);
    begin
      return_expected[return_count_expected] = seq;
      return_count_expected = return_count_expected + 1;
    end
  endtask

  task wait_idle(input integer limit_us);
    integer waited;
    begin
      waited = 0;
      while ((net_source.head != net_source.tail || gw_source.head != gw_source.tail
              || !rx_fifo_empty || in_frame || !return_empty) && waited < limit_us) begin
        #1000000;
        waited = waited + 1;
      end
      #20000000;
    end
  endtask

  // Gateway receive counts: frames, fcs, rx_er, runts, giants, forwarded, shim, overflow
  integer gw_expected [0:7];

  task gateway_frame(input integer seq, input integer length, input integer tags,
                     input [15:0] ethertype, input bad_fcs, input integer error_at,
                     input integer reason);
    begin
      build_frame(seq, length, tags, ethertype, bad_fcs);
      queue_frame(1, seq, 12, error_at);
      gw_expected[0] = gw_expected[0] + 1;
      gw_expected[reason] = gw_expected[reason] + 1;
      if (reason == 5) expect_return(seq);
    end
  endtask

  integer i, seq, sent_before, cut_before, intact_before, lost_frames, gaps_of_11;

  initial begin
    for (i = 0; i < 8; i = i + 1) gw_expected[i] = 0;
    for (i = 0; i < 1024; i = i + 1) gtime_start[i] = 0.0;

    $display("loopback test: network RX to gateway TX, gateway RX to network TX");
    #1000000;
    host_rst_n = 1;
    wait (!core_rst && !tx_rst && !net_rx_rst[0] && !gw_rx_rst[0]);
    $display("  resets released at %0t ps", $time);

    // Network frames: sizes, errors, runts, giant, empty
    $display("  network side: single frames");
    seq = 0;
    for (i = 0; i < 10; i = i + 1) begin
      build_frame(seq, (i == 0) ? 64 : (i == 1) ? 65 : (i == 2) ? 66 : (i == 3) ? 67 :
                       (i == 4) ? 100 : (i == 5) ? 333 : (i == 6) ? 1000 :
                       (i == 7) ? 1514 : (i == 8) ? 1518 : 1536, 0, 16'h86DD, 0);
      queue_frame(0, seq, 12, -1);
      seq = seq + 1;
    end
    build_frame(seq, 200, 0, 16'h86DD, 1); queue_frame(0, seq, 12, -1); seq = seq + 1;
    build_frame(seq, 40, 0, 16'h86DD, 0);  queue_frame(0, seq, 12, -1); seq = seq + 1;
    build_frame(seq, 63, 0, 16'h86DD, 0);  queue_frame(0, seq, 12, -1); seq = seq + 1;
    build_frame(seq, 1600, 0, 16'h86DD, 0); queue_frame(0, seq, 12, -1); seq = seq + 1;
    build_frame(seq, 300, 1, 16'h86DD, 0); queue_frame(0, seq, 12, 100); seq = seq + 1;
    net_source.idle(12);
    for (i = 0; i < 7; i = i + 1) net_source.push(1'b1, 1'b0, 8'h55, -1);
    net_source.push(1'b1, 1'b0, 8'hD5, -1);

    // Gateway frames through the return checks
    $display("  gateway side: return checks");
    gateway_frame(500, 64, 0, 16'h86DD, 0, -1, 5);
    gateway_frame(501, 1518, 0, 16'h86DD, 0, -1, 5);
    gateway_frame(502, 1522, 1, 16'h86DD, 0, -1, 5);
    gateway_frame(503, 1526, 2, 16'h86DD, 0, -1, 5);
    gateway_frame(504, 1527, 2, 16'h86DD, 0, -1, 4);
    gateway_frame(505, 1600, 0, 16'h86DD, 0, -1, 4);
    gateway_frame(506, 63, 0, 16'h86DD, 0, -1, 3);
    gateway_frame(507, 300, 0, 16'h86DD, 1, -1, 1);
    gateway_frame(508, 300, 0, 16'h86DD, 0, 77, 2);
    gateway_frame(509, 120, 0, 16'h88B5, 0, -1, 6);
    gateway_frame(510, 120, 1, 16'h88B5, 0, -1, 6);
    gateway_frame(511, 120, 2, 16'h88B5, 0, -1, 6);
    gateway_frame(512, 120, 1, 16'h0800, 0, -1, 5);
    gateway_frame(513, 120, 0, 16'h88B5, 1, -1, 6);
    gateway_frame(514, 40, 0, 16'h86DD, 1, -1, 1);
    for (i = 0; i < 20; i = i + 1) begin
      build_frame(520 + i, 64, 0, 16'h86DD, 0);
      queue_frame(1, 520 + i, 8, -1);
      gw_expected[0] = gw_expected[0] + 1;
      gw_expected[5] = gw_expected[5] + 1;
      expect_return(520 + i);
    end

    // Back-to-back minimum frames with 8-byte gaps, then an underrun
    $display("  network side: 40 minimum frames with 8-byte gaps, then an underrun");
    for (i = 0; i < 40; i = i + 1) begin
      build_frame(seq, 64, 0, 16'h86DD, 0); queue_frame(0, seq, 8, -1); seq = seq + 1;
    end
    stall_seq = seq;
    build_frame(seq, 600, 0, 16'h86DD, 0); queue_frame(0, seq, 12, -1); seq = seq + 1;
    for (i = 0; i < 5; i = i + 1) begin
      build_frame(seq, 200 + i, 0, 16'h86DD, 0); queue_frame(0, seq, 12, -1); seq = seq + 1;
    end
    wait_idle(200);
    $display("  %0d core frames, %0d gateway frames, %0d network frames", core_frames,
             gw_sink.frames, net_sink.frames);

    // Fragment frames held back while undecided_long is high
    $display("  undecided_long holds fragment frames");
    path_policy = 2;
    undecided_long = 1;
    window_start = $realtime;
    for (i = 0; i < 6; i = i + 1) begin
      build_frame(seq, 500, 0, 16'h86DD, 0); queue_frame(0, seq, 12, -1); seq = seq + 1;
    end
    #30000000;
    window_end = $realtime;
    undecided_long = 0;
    if (window_violations != 0) begin
      $display("ERROR: %0d fragment frames started with undecided_long high", window_violations);
      errors = errors + 1;
    end
    wait_idle(200);
    path_policy = 0;

    // RX FIFO overflow: the core stops reading for 40 us
    $display("  RX FIFO overflow with the core stalled");
    sent_before = seq;
    cut_before = core_cut;
    intact_before = core_intact;
    pause_until = $realtime + 40000000.0;
    for (i = 0; i < 30; i = i + 1) begin
      build_frame(seq, 600, 0, 16'h86DD, 0); queue_frame(0, seq, 8, -1); seq = seq + 1;
    end
    wait_idle(400);
    lost_frames = 30 - (core_cut - cut_before) - (core_intact - intact_before);
    $display("  %0d frames intact, %0d cut, %0d lost whole, %0d lost counted",
             core_intact - intact_before, core_cut - cut_before, lost_frames, net_overflow_count);
    if (core_cut == cut_before || lost_frames == 0 || lost_frames != net_overflow_count) begin
      $display("ERROR: overflow not exercised or miscounted");
      errors = errors + 1;
    end

    // Results
    $display("  checking %0d gateway TX frames against %0d expected", gw_sink.frames, expected_count);
    check_gateway;
    check_network;
    gaps_of_11 = 0;
    for (i = 1; i < gw_sink.frames; i = i + 1)
      if (gw_sink.frame_gap[i] == 11) gaps_of_11 = gaps_of_11 + 1;
    $display("  gateway TX gaps of 11 byte times: %0d", gaps_of_11);
    if (gaps_of_11 == 0) begin
      $display("ERROR: the gap never shrank under backlog");
      errors = errors + 1;
    end
    if (gw_event_count[8] != gw_sink.frames || net_tx_frame_count != net_sink.frames) begin
      $display("ERROR: tx_frames counts %0d/%0d, frames seen %0d/%0d", gw_event_count[8],
               net_tx_frame_count, gw_sink.frames, net_sink.frames);
      errors = errors + 1;
    end
    k_errors;
    for (i = 0; i < 8; i = i + 1)
      if (gw_event_count[i] != gw_expected[i]) begin
        $display("ERROR: gateway receive counter %0d is %0d, expected %0d", i, gw_event_count[i], gw_expected[i]);
        errors = errors + 1;
      end
    if (net_tx_underrun_count != 0) begin
      $display("ERROR: network TX underruns %0d", net_tx_underrun_count);
      errors = errors + 1;
    end
    $display("  gateway counters: frames %0d fcs %0d rx_er %0d runts %0d giants %0d forwarded %0d shim %0d overflow %0d",
             gw_event_count[0], gw_event_count[1], gw_event_count[2], gw_event_count[3],
             gw_event_count[4], gw_event_count[5], gw_event_count[6], gw_event_count[7]);
    if (errors == 0) $display("PASS loopback: %0d core frames, %0d gateway TX frames, %0d network TX frames",
                              core_frames, gw_sink.frames, net_sink.frames);
    else $display("FAIL loopback: %0d errors", errors);
    $finish;
  end

  task k_errors;
    integer j, failed;
    begin
      failed = 0;
      for (j = 0; j < gw_sink.frames; j = j + 1)
        if (gw_sink.frame_error[j]) failed = failed + 1;
      $display("  gateway TX frames with TX_ER: %0d, underruns counted: %0d", failed, gw_event_count[9]);
      if (failed != gw_event_count[9] || failed < 3) begin
        $display("ERROR: TX_ER frames and tx_underruns disagree or too few");
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    #6000000000;
    $display("FAIL loopback: time-out");
    $finish;
  end

endmodule
