// Reset controller testbench
`timescale 1ps/1ps

// One crossing FIFO with a writer and a checking reader. Words carry
// {epoch, sequence}; after a flush the next word read must be sequence 0
// of a newer epoch, and otherwise sequences must follow one another.
module reset_lane (
  input  wire wr_clk,
  input  wire wr_rst,
  input  wire rd_clk,
  input  wire rd_rst,
  output wire wr_peer_ack,
  output wire rd_peer_ack
);

  reg         wr_en = 0;
  reg  [35:0] wr_data = 0;
  wire [4:0]  wr_free, rd_count;
  wire        wr_ready, rd_empty, rd_ready;
  wire [35:0] rd_data;
  reg         rd_en = 0;

  xfifo #(.WIDTH(36), .ADDR_BITS(4), .AUTO_COMMIT(1)) fifo (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(wr_free), .wr_ready(wr_ready),
    .wr_peer_ack(wr_peer_ack),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_count(rd_count), .rd_ready(rd_ready),
    .rd_peer_ack(rd_peer_ack));

  reg  [7:0]  epoch = 0;
  reg  [27:0] next_seq = 0;
  reg         flushed_w = 0;

  always @(posedge wr_clk) begin
    wr_en <= 0;
    if (!wr_ready) begin
      if (!flushed_w) epoch <= epoch + 1'b1;
      flushed_w <= 1;
      next_seq  <= 0;
    end else begin
      flushed_w <= 0;
      if (wr_free > wr_en) begin
        wr_en    <= 1;
        wr_data  <= {epoch, next_seq};
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  integer     words = 0, errors = 0;
  reg         fresh = 1;
  reg  [7:0]  last_epoch = 0;
  reg  [27:0] last_seq = 0;

  always @(posedge rd_clk) begin
    if (!rd_ready) fresh <= 1;
    else if (rd_en && !rd_empty) begin
      words = words + 1;
      if (fresh ? (rd_data[27:0] != 0 || (words > 1 && rd_data[35:28] == last_epoch))
                : (rd_data[35:28] != last_epoch || rd_data[27:0] != last_seq + 1)) begin
        errors = errors + 1;
        $display("ERROR %0t: %m read epoch %0d seq %0d after epoch %0d seq %0d", $time,
                 rd_data[35:28], rd_data[27:0], last_epoch, last_seq);
      end
      last_epoch <= rd_data[35:28];
      last_seq   <= rd_data[27:0];
      fresh      <= 0;
    end
    rd_en <= ($random & 3) != 0;
  end

endmodule

module tb_reset;

  integer errors = 0;

  // Clocks
  reg osc_125 = 0;
  reg host_rst_n = 0;
  wire tx_clk, sram_clk, core_clk, locked;

  always #4000 osc_125 = ~osc_125;

  clock_gen clocks (
    .osc_125(osc_125), .tx_clk(tx_clk), .sram_clk(sram_clk),
    .core_clk(core_clk), .locked(locked));

  reg [7:0] rx_clk = 0;
  reg [7:0] rx_run = 8'hFF;
  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : rx_clock
      always begin
        #(3990 + 3 * p);
        if (rx_run[p]) rx_clk[p] = ~rx_clk[p];
      end
    end
  endgenerate

  // Reset controller
  reg         core_request = 0, tx_request = 0;
  reg  [7:0]  port_reset = 0;
  wire        core_rst, tx_rst, sram_rst, locked_core;
  wire [3:0]  net_rx_rst, gw_rx_rst, net_running, gw_running, net_reset_core, gw_reset_core;
  wire [7:0]  rx_rst = {gw_rx_rst, net_rx_rst};
  wire [7:0]  rx_ack, core_ack_rx;
  wire        tx_lane_core_ack, tx_lane_tx_ack;

  reset_ctrl #(.CORE_ACKS(9), .TX_ACKS(1), .SRAM_ACKS(1)) resets (
    .host_rst_n(host_rst_n), .locked(locked),
    .core_clk(core_clk), .tx_clk(tx_clk), .sram_clk(sram_clk),
    .net_rx_clk(rx_clk[3:0]), .gw_rx_clk(rx_clk[7:4]),
    .core_reset_request(core_request), .tx_reset_request(tx_request),
    .sram_reset_request(1'b0),
    .net_port_reset(port_reset[3:0]), .gw_port_reset(port_reset[7:4]),
    .core_peer_ack({tx_lane_core_ack, core_ack_rx}), .tx_peer_ack(tx_lane_tx_ack),
    .sram_peer_ack(1'b1),
    .net_rx_peer_ack(rx_ack[3:0]), .gw_rx_peer_ack(rx_ack[7:4]),
    .core_rst(core_rst), .tx_rst(tx_rst), .sram_rst(sram_rst),
    .net_rx_rst(net_rx_rst), .gw_rx_rst(gw_rx_rst),
    .locked_core(locked_core), .net_rx_running(net_running), .gw_rx_running(gw_running),
    .net_rx_reset_core(net_reset_core), .gw_rx_reset_core(gw_reset_core));

  // Lanes: every receive domain into the core, and the core into tx_clk
  generate
    for (p = 0; p < 8; p = p + 1) begin : rx_lane
      reset_lane lane (
        .wr_clk(rx_clk[p]), .wr_rst(rx_rst[p]), .rd_clk(core_clk), .rd_rst(core_rst),
        .wr_peer_ack(rx_ack[p]), .rd_peer_ack(core_ack_rx[p]));
    end
  endgenerate

  reset_lane tx_lane (
    .wr_clk(core_clk), .wr_rst(core_rst), .rd_clk(tx_clk), .rd_rst(tx_rst),
    .wr_peer_ack(tx_lane_core_ack), .rd_peer_ack(tx_lane_tx_ack));

  // Count receive resets after start-up
  integer rx_resets [0:7];
  reg     started = 0;
  integer i;

  initial for (i = 0; i < 8; i = i + 1) rx_resets[i] = 0;

  generate
    for (p = 0; p < 8; p = p + 1) begin : watch
      always @(posedge rx_rst[p]) if (started) rx_resets[p] = rx_resets[p] + 1;
    end
  endgenerate

  function integer lane_words(input integer lane);
    case (lane)
      0: lane_words = rx_lane[0].lane.words;
      1: lane_words = rx_lane[1].lane.words;
      2: lane_words = rx_lane[2].lane.words;
      3: lane_words = rx_lane[3].lane.words;
      4: lane_words = rx_lane[4].lane.words;
      5: lane_words = rx_lane[5].lane.words;
      6: lane_words = rx_lane[6].lane.words;
      7: lane_words = rx_lane[7].lane.words;
      default: lane_words = tx_lane.words;
    endcase
  endfunction

  function integer lane_errors(input integer lane);
    case (lane)
      0: lane_errors = rx_lane[0].lane.errors;
      1: lane_errors = rx_lane[1].lane.errors;
      2: lane_errors = rx_lane[2].lane.errors;
      3: lane_errors = rx_lane[3].lane.errors;
      4: lane_errors = rx_lane[4].lane.errors;
      5: lane_errors = rx_lane[5].lane.errors;
      6: lane_errors = rx_lane[6].lane.errors;
      7: lane_errors = rx_lane[7].lane.errors;
      default: lane_errors = tx_lane.errors;
    endcase
  endfunction

  integer baseline [0:8];

  task mark;
    for (i = 0; i < 9; i = i + 1) baseline[i] = lane_words(i);
  endtask

  task expect_traffic(input [8:0] lanes, input [8*32-1:0] phase);
    for (i = 0; i < 9; i = i + 1)
      if (lanes[i] && lane_words(i) - baseline[i] < 50) begin
        $display("ERROR: lane %0d moved only %0d words after %0s", i, lane_words(i) - baseline[i], phase);
        errors = errors + 1;
      end
  endtask

  real t_request, t_stop_seen, t_release, t_restart, t_port_release;

  initial begin
    $display("reset test: eight receive domains, core and tx_clk");
    #1000000;
    host_rst_n = 1;
    wait (!core_rst && !tx_rst && rx_rst == 8'h00);
    $display("  all domains out of reset at %0t ps", $time);
    started = 1;
    mark;
    #5000000;
    expect_traffic(9'h1FF, "start");

    // Stop network RX clock 2, then reset the core while it is stopped
    $display("  stopping network RX clock 2 and resetting the core");
    rx_run[2] = 0;
    #200000;
    t_request = $realtime;
    core_request = 1;
    #100000;
    core_request = 0;
    wait (net_rx_rst[2]);
    t_stop_seen = $realtime;
    wait (!core_rst);
    t_release = $realtime;
    $display("  core reset released %0.2f us after the request, RX 2 held from %0.2f us",
             (t_release - t_request) / 1.0e6, (t_stop_seen - t_request) / 1.0e6);
    if (t_release - t_request > 3.0e6) begin
      $display("ERROR: core reset took too long with a stopped RX clock");
      errors = errors + 1;
    end
    if (net_running[2]) begin
      $display("ERROR: watchdog still reports RX clock 2 running");
      errors = errors + 1;
    end
    mark;
    #5000000;
    expect_traffic(9'h1FB, "core reset");
    if (lane_words(2) != baseline[2]) begin
      $display("ERROR: lane 2 moved while its clock was stopped");
      errors = errors + 1;
    end

    // Restart the clock: the domain stays in reset for 1 us of running
    $display("  restarting network RX clock 2");
    rx_run[2] = 1;
    t_restart = $realtime;
    wait (!net_rx_rst[2]);
    t_port_release = $realtime;
    $display("  RX 2 released %0.2f us after its clock restarted", (t_port_release - t_restart) / 1.0e6);
    if (t_port_release - t_restart < 1.0e6 || t_port_release - t_restart > 2.0e6) begin
      $display("ERROR: RX 2 release should come after 1 us of running clock");
      errors = errors + 1;
    end
    mark;
    #5000000;
    expect_traffic(9'h1FF, "RX clock restart");

    // Port reset from CONTROL on gateway port 1
    $display("  gateway port 1 reset from the register bit");
    @(posedge core_clk) port_reset[5] <= 1;
    #500000;
    @(posedge core_clk) port_reset[5] <= 0;
    wait (!gw_rx_rst[1]);
    mark;
    #5000000;
    expect_traffic(9'h1FF, "port reset");

    // tx_clk domain reset alone
    $display("  tx_clk domain reset alone");
    tx_request = 1;
    #100000;
    tx_request = 0;
    wait (!tx_rst);
    mark;
    #5000000;
    expect_traffic(9'h1FF, "tx reset");

    // Other receive domains must never have been reset
    for (i = 0; i < 8; i = i + 1)
      if (rx_resets[i] != ((i == 2 || i == 5) ? 1 : 0)) begin
        $display("ERROR: RX domain %0d was reset %0d times", i, rx_resets[i]);
        errors = errors + 1;
      end
    for (i = 0; i < 9; i = i + 1) errors = errors + lane_errors(i);

    if (errors == 0) $display("PASS reset: core reset released in %0.2f us with RX clock 2 stopped",
                              (t_release - t_request) / 1.0e6);
    else $display("FAIL reset: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000000;
    $display("FAIL reset: time-out");
    $finish;
  end

endmodule
