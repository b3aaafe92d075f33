// SRAM requests in the first cycle after a reset
`timescale 1ps/1ps
`default_nettype none

module tb_first_cycle;

  parameter integer RETURN_DELAY = 4350;

  // Clocks from one 450 MHz VCO: sram_clk /3, core_clk /5
  reg sram_clk, core_clk;

  initial begin
    sram_clk = 1'b0;
    #1000;
    forever begin
      sram_clk = 1'b1;
      #3333;
      sram_clk = 1'b0;
      #3333;
    end
  end

  initial begin
    core_clk = 1'b0;
    #1000;
    forever begin
      core_clk = 1'b1;
      #5555;
      core_clk = 1'b0;
      #5555;
    end
  end

  // Domain resets, each released only after its FIFO peers acknowledge
  reg  sram_reset_request = 1'b1, core_reset_request = 1'b1;
  wire sram_rst, core_rst, sram_peer_ack, core_peer_ack;

  reset_sync sram_reset (.clk(sram_clk), .arst(sram_reset_request | (sram_rst & ~sram_peer_ack)), .rst(sram_rst));
  reset_sync core_reset (.clk(core_clk), .arst(core_reset_request | (core_rst & ~core_peer_ack)), .rst(core_rst));

  // Pair 2's request link in front of the arbiter, as in the core
  reg          req_valid = 1'b0, req_write = 1'b0;
  reg  [18:0]  req_addr = 19'd0;
  reg  [63:0]  req_wdata = 64'd0;
  wire         req_ready, head_valid, head_read;
  wire [83:0]  head_word;
  wire [3:0]   heads_read, rsp_valid;
  wire [63:0]  rsp_data;

  credit_link #(.WIDTH(84), .DEPTH_BITS(4), .RELAY(1)) link (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (req_valid),
    .in_ready    (req_ready),
    .in_marked   (req_write),
    .in_data     ({req_write, req_addr, req_wdata}),
    .marked_idle (),
    .out_valid   (head_valid),
    .out_read    (head_read),
    .out_data    (head_word));

  assign head_read = heads_read[2];

  wire         rsp_corrected, rsp_uncorrectable, sram_corrected, sram_uncorrectable;
  wire [19:0]  sram_a;
  wire [35:0]  sram_dq;
  wire         sram_ck, sram_ce_n, sram_we_n, sram_adv_ld_n;

  sram_subsystem dut (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_peer_ack      (core_peer_ack),
    .sram_clk           (sram_clk),
    .sram_rst           (sram_rst),
    .sram_peer_ack      (sram_peer_ack),
    .head_valid         ({1'b0, head_valid, 2'b00}),
    .head_data          ({84'd0, head_word, 168'd0}),
    .head_read          (heads_read),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_corrected      (rsp_corrected),
    .rsp_uncorrectable  (rsp_uncorrectable),
    .sram_corrected     (sram_corrected),
    .sram_uncorrectable (sram_uncorrectable),
    .sram_a             (sram_a),
    .sram_dq            (sram_dq),
    .sram_clk_out       (sram_ck),
    .sram_ce_n          (sram_ce_n),
    .sram_we_n          (sram_we_n),
    .sram_adv_ld_n      (sram_adv_ld_n)
  );

  wire [31:0] inject_count;

  zbt_sram #(.RETURN_DELAY(RETURN_DELAY)) sram (
    .clk           (sram_ck),
    .a             (sram_a),
    .dq            (sram_dq),
    .ce_n          (sram_ce_n),
    .we_n          (sram_we_n),
    .adv_ld_n      (sram_adv_ld_n),
    .inject_enable (1'b0),
    .inject_first  (20'd0),
    .inject_last   (20'd0),
    .inject_mask   (36'd0),
    .inject_count  (inject_count)
  );

  integer errors = 0;
  integer core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Release of each domain, stamped in core cycles
  reg     core_rst_seen = 1'b1, sram_rst_seen = 1'b1;
  integer core_released = 0, sram_released = 0;

  always @(posedge core_clk) begin
    if (core_rst_seen && !core_rst) core_released = core_cycle;
    core_rst_seen <= core_rst;
  end

  always @(posedge sram_clk) begin
    if (sram_rst_seen && !sram_rst) sram_released = core_cycle;
    sram_rst_seen <= sram_rst;
  end

  // One request from pair 2, held until its link accepts it; returns the cycle of acceptance
  integer accepted_at;
  reg [63:0] reply;
  reg        reply_bad;

  task request;
    input        write;
    input [18:0] address;
    input [63:0] data;
    begin
      req_valid = 1'b1;
      req_write = write;
      req_addr  = address;
      req_wdata = data;
      // The handshake takes place at the edge after a cycle with ready high
      @(negedge core_clk);
      while (!req_ready) @(negedge core_clk);
      @(posedge core_clk);
      accepted_at = core_cycle;
      #1;
      req_valid = 1'b0;
      if (!write) begin
        while (!rsp_valid[2]) @(posedge core_clk);
        reply = rsp_data;
        reply_bad = rsp_uncorrectable;
      end
    end
  endtask

  // Wait for a domain to leave reset, then request in the very next core cycle
  integer release_cycle;

  task first_cycle_access;
    input [8*24-1:0] label;
    input            wait_sram;
    input [18:0]     address;
    input [63:0]     data;
    begin
      if (wait_sram) begin
        @(negedge sram_rst);
        release_cycle = core_cycle;
      end else begin
        @(negedge core_rst);
        release_cycle = core_cycle;
      end
      request(1'b1, address, data);
      if (accepted_at - release_cycle > 8) begin
        $display("ERROR: %0s: write accepted %0d cycles after the release", label, accepted_at - release_cycle);
        errors = errors + 1;
      end
      request(1'b0, address, 64'd0);
      if (reply !== data || reply_bad) begin
        $display("ERROR: %0s: read back %016h (uncorrectable %b), wrote %016h", label, reply, reply_bad, data);
        errors = errors + 1;
      end else
        $display("  %0s: write accepted %0d core cycles after the release, read back intact",
                 label, accepted_at - release_cycle);
    end
  endtask

  // A response that nobody asked for is an error
  integer replies = 0;

  always @(posedge core_clk)
    if (rsp_valid != 4'd0) begin
      replies = replies + 1;
      if (rsp_valid != 4'b0100) begin
        $display("ERROR: reply to requester mask %b", rsp_valid);
        errors = errors + 1;
      end
    end

  initial begin
    $display("tb_first_cycle: SRAM requests in the first core cycle after each reset ends");

    // Power-up reset of both domains
    #20000;
    sram_reset_request = 1'b0;
    core_reset_request = 1'b0;
    first_cycle_access("power-up", 1'b0, 19'h01234, 64'h0123_4567_89AB_CDEF);

    // Core reset alone
    repeat (20) @(posedge core_clk);
    core_reset_request = 1'b1;
    repeat (30) @(posedge core_clk);
    core_reset_request = 1'b0;
    first_cycle_access("core reset", 1'b0, 19'h04321, 64'hFEDC_BA98_7654_3210);

    // SRAM reset alone
    repeat (20) @(posedge core_clk);
    sram_reset_request = 1'b1;
    repeat (30) @(posedge core_clk);
    sram_reset_request = 1'b0;
    first_cycle_access("sram reset", 1'b1, 19'h05555, 64'h5555_AAAA_5555_AAAA);

    // Both together, as after the host reset; the later release counts
    repeat (20) @(posedge core_clk);
    sram_reset_request = 1'b1;
    core_reset_request = 1'b1;
    repeat (30) @(posedge core_clk);
    sram_reset_request = 1'b0;
    core_reset_request = 1'b0;
    @(negedge core_rst);
    if (sram_rst) @(negedge sram_rst);
    release_cycle = core_cycle;
    request(1'b1, 19'h07777, 64'h7777_0000_7777_0000);
    request(1'b0, 19'h07777, 64'd0);
    if (reply !== 64'h7777_0000_7777_0000 || reply_bad) begin
      $display("ERROR: both resets: read back %016h (uncorrectable %b)", reply, reply_bad);
      errors = errors + 1;
    end else
      $display("  both resets: write accepted %0d core cycles after the last release, read back intact",
               accepted_at - release_cycle);

    // Read a word written before the resets
    request(1'b0, 19'h01234, 64'd0);
    if (reply !== 64'h0123_4567_89AB_CDEF || reply_bad) begin
      $display("ERROR: word written before the resets reads %016h", reply);
      errors = errors + 1;
    end

    repeat (50) @(posedge core_clk);
    if (replies != 5) begin
      $display("ERROR: %0d replies for 5 reads", replies);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS: tb_first_cycle, 4 first-cycle writes and their reads");
    else
      $display("FAIL: tb_first_cycle, %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: tb_first_cycle, timed out");
    $finish;
  end

endmodule

`default_nettype wire
