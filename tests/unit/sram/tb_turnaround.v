// SRAM bus turnaround testbench
`timescale 1ps/1ps
`default_nettype none

module tb_turnaround;

  parameter integer READ_TO_WRITE_GAP = 1;
  parameter integer WRITE_TO_READ_GAP = 1;
  parameter integer RETURN_DELAY = 4350;
  parameter integer SEED = 1;
  parameter integer ACCESSES = 4000;

  localparam integer POOL = 64;
  localparam integer DEPTH = 256;

  // Clocks from one 450 MHz VCO: sram_clk /3, core_clk /5, rising together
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
  reg  reset_request;
  wire sram_rst, core_rst, sram_peer_ack, core_peer_ack;

  reset_sync sram_reset (.clk(sram_clk), .arst(reset_request | (sram_rst & ~sram_peer_ack)), .rst(sram_rst));
  reset_sync core_reset (.clk(core_clk), .arst(reset_request | (core_rst & ~core_peer_ack)), .rst(core_rst));

  // Controller, pins and SRAM, as the subsystem connects them
  reg         queue_wr_en;
  reg  [83:0] queue_wr_data;
  wire [5:0]  queue_wr_free;
  wire        queue_wr_ready, reply_rd_empty, reply_rd_ready, reply_rd_en;
  wire [65:0] reply_rd_data;
  wire        cmd_valid, cmd_write, wr_enable;
  wire [19:0] cmd_addr;
  wire [35:0] wr_data, rd_data;
  reg  [35:0] read_relay;
  wire [19:0] sram_a;
  wire [35:0] sram_dq;
  wire        sram_ck, sram_ce_n, sram_we_n, sram_adv_ld_n;

  sram_ctrl #(
    .QUEUE_ADDR_BITS   (5),
    .REPLY_ADDR_BITS   (7),
    .READ_LATENCY      (6),
    .WRITE_TO_READ_GAP (WRITE_TO_READ_GAP),
    .READ_TO_WRITE_GAP (READ_TO_WRITE_GAP)
  ) ctrl (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .queue_wr_en    (queue_wr_en),
    .queue_wr_data  (queue_wr_data),
    .queue_wr_free  (queue_wr_free),
    .queue_wr_ready (queue_wr_ready),
    .reply_rd_en    (reply_rd_en),
    .reply_rd_data  (reply_rd_data),
    .reply_rd_empty (reply_rd_empty),
    .reply_rd_ready (reply_rd_ready),
    .core_peer_ack  (core_peer_ack),
    .sram_clk       (sram_clk),
    .sram_rst       (sram_rst),
    .sram_peer_ack  (sram_peer_ack),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .wr_enable      (wr_enable),
    .wr_data        (wr_data),
    .rd_data        (read_relay)
  );

  always @(posedge sram_clk)
    read_relay <= rd_data;

  sram_phy phy (
    .clk           (sram_clk),
    .rst           (sram_rst),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .wr_enable     (wr_enable),
    .wr_data       (wr_data),
    .rd_data       (rd_data),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_clk      (sram_ck),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n)
  );

  /* verilator lint_off PINCONNECTEMPTY */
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
    .inject_count  ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  integer failures;

  task fail;
    input [8*72-1:0] what;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL %0t ps: %0s", $time, what);
    end
  endtask

  // Watch the data pins cycle by cycle
  // A cycle runs from 1 ps after one sram_clk edge to 1 ps after the next, so
  // that the registers of both edges have settled. The SRAM counts as driving
  // in a cycle if its output enable was on at any time in it.
  reg     sram_drove, sram_ended, fpga_starts, watching;
  integer cycle, sram_last_at, fpga_last_at, gap;
  integer read_write_close, write_read_close, overlaps, read_write_gap_least, write_read_gap_least;

  always @(posedge sram.out_enable)
    sram_drove = 1'b1;

  always @(posedge sram_clk) begin
    #1;
    cycle       = cycle + 1;
    sram_ended  = sram_drove;
    sram_drove  = sram.out_enable;
    fpga_starts = ~&phy.dq_off;

    // Check the SRAM's drive in the cycle that just ended
    if (sram_ended) begin
      gap = cycle - 1 - fpga_last_at - 1;
      if (watching && gap < 0) begin
        overlaps = overlaps + 1;
        fail("FPGA and SRAM drive the data pins in the same cycle");
      end else if (watching && fpga_last_at > sram_last_at) begin
        write_read_gap_least = (gap < write_read_gap_least) ? gap : write_read_gap_least;
        if (gap == 0) begin
          write_read_close = write_read_close + 1;
          fail("SRAM drives the data pins in the cycle after the FPGA drove write data");
        end
      end
      sram_last_at = cycle - 1;
    end

    // Check the FPGA's drive in the cycle that starts
    if (fpga_starts) begin
      gap = cycle - sram_last_at - 1;
      if (watching && sram_last_at > fpga_last_at) begin
        read_write_gap_least = (gap < read_write_gap_least) ? gap : read_write_gap_least;
        if (gap == 0) begin
          read_write_close = read_write_close + 1;
          fail("FPGA drives the data pins in the cycle after the SRAM drove read data");
        end
      end
      fpga_last_at = cycle;
    end
  end

  // Count operations at the SRAM's own clock edges
  integer sram_writes_after_read, last_op;

  always @(posedge sram_ck)
    if (watching) begin
      if (sram_ce_n === 1'b0 && sram_we_n === 1'b0 && last_op == 1)
        sram_writes_after_read = sram_writes_after_read + 1;
      last_op = (sram_ce_n !== 1'b0) ? 0 : (sram_we_n === 1'b0) ? 2 : 1;
    end

  // Pool words spread over the address bits
  function [18:0] word_of;
    input [5:0] index;
    word_of = {index[5:3], 13'h0A5C, index[2:0]};
  endfunction

  // Expected contents in acceptance order, and expected replies
  reg [63:0] value [0:POOL-1];
  reg [63:0] expect_value [0:DEPTH-1];
  reg [5:0]  expect_index [0:DEPTH-1];
  integer    expect_head, expect_tail;

  // Requests in core_clk
  // Patterns: 0 random, 1 alternate read and write, 2 pairs, 3 same word
  // written and read back to back, 4 every word written in turn
  integer seed, pattern, write_percent, sent, target, replies, step;
  reg     feeding;
  reg     next_write;
  reg [5:0]  next_index;
  reg [63:0] next_data;

  task choose;
    begin
      case (pattern)
        1: next_write = step[0];
        2: next_write = step[1];
        3: next_write = ~step[0];
        4: next_write = 1'b1;
        default: next_write = ($random(seed) & 32'h7FFFFFFF) % 100 < write_percent;
      endcase
      next_index = (pattern == 3) ? step[6:1] : (pattern == 4) ? step[5:0] : ($random(seed) & 32'h3F);
      next_data  = {$random(seed), $random(seed)};
      step = step + 1;
    end
  endtask

  assign reply_rd_en = reply_rd_ready & ~reply_rd_empty;

  always @(posedge core_clk) begin
    // Check replies in order
    if (reply_rd_en) begin
      replies = replies + 1;
      if (expect_head == expect_tail)
        fail("reply with no read outstanding");
      else begin
        if (reply_rd_data[65:64] !== 2'b00)
          fail("error flag on a reply");
        if (reply_rd_data[63:0] !== expect_value[expect_head % DEPTH]) begin
          fail("read data out of order or wrong");
          $display("     word %0d: got %h, expected %h", expect_index[expect_head % DEPTH],
                   reply_rd_data[63:0], expect_value[expect_head % DEPTH]);
        end
        expect_head = expect_head + 1;
      end
    end

    // Send one request per cycle while the queue has room
    queue_wr_en <= 1'b0;
    if (feeding && sent < target && queue_wr_ready && queue_wr_free > 6'd1 &&
        expect_tail - expect_head < DEPTH - 8) begin
      choose;
      queue_wr_en   <= 1'b1;
      queue_wr_data <= {next_write, word_of(next_index), next_data};
      if (next_write) begin
        value[next_index] = next_data;
      end else begin
        expect_value[expect_tail % DEPTH] = value[next_index];
        expect_index[expect_tail % DEPTH] = next_index;
        expect_tail = expect_tail + 1;
      end
      sent = sent + 1;
    end
  end

  // Throughput in sram_clk
  integer measured_cycles, measured_beats;
  reg     measuring;

  always @(posedge sram_clk)
    if (measuring) begin
      measured_cycles = measured_cycles + 1;
      if (cmd_valid)
        measured_beats = measured_beats + 1;
    end

  task run;
    input integer kind;
    input integer percent;
    input integer count;
    input [8*32-1:0] name;
    begin
      pattern = kind;
      write_percent = percent;
      step = 0;
      sent = 0;
      target = count;
      feeding = 1'b1;
      while (sent < target)
        @(posedge core_clk);
      feeding = 1'b0;
      while (expect_head != expect_tail)
        @(posedge core_clk);
      repeat (20) @(posedge sram_clk);
      $display("  %0s: %0d requests, %0d replies, %0d failures", name, count, replies, failures);
    end
  endtask

  // Measure the rate of a pattern once the queue is full
  real cycles_per_access;

  task measure;
    input integer kind;
    input integer percent;
    input [8*32-1:0] name;
    begin
      pattern = kind;
      write_percent = percent;
      step = 0;
      sent = 0;
      target = 1200;
      feeding = 1'b1;
      while (sent < 200)
        @(posedge core_clk);
      @(posedge sram_clk);
      measured_cycles = 0;
      measured_beats = 0;
      measuring = 1'b1;
      while (sent < 1000)
        @(posedge core_clk);
      measuring = 1'b0;
      while (sent < target)
        @(posedge core_clk);
      feeding = 1'b0;
      while (expect_head != expect_tail)
        @(posedge core_clk);
      repeat (20) @(posedge sram_clk);
      cycles_per_access = 2.0 * measured_cycles / measured_beats;
      $display("  rate, %0s: %0.3f cycles per access, %0.1f M accesses/s, %0.2f Gb/s of data",
               name, cycles_per_access, 150.0 / cycles_per_access, 150.0 / cycles_per_access * 0.064);
    end
  endtask

  integer n;

  initial begin
    seed = SEED;
    failures = 0; replies = 0; sent = 0; target = 0; step = 0; pattern = 0; write_percent = 100;
    expect_head = 0; expect_tail = 0; feeding = 1'b0; measuring = 1'b0; watching = 1'b0;
    queue_wr_en = 1'b0; queue_wr_data = 84'd0;
    sram_drove = 1'b0; cycle = 0; sram_last_at = -1000; fpga_last_at = -1000; last_op = 0;
    read_write_close = 0; write_read_close = 0; overlaps = 0; sram_writes_after_read = 0;
    read_write_gap_least = 1000; write_read_gap_least = 1000;
    for (n = 0; n < POOL; n = n + 1)
      value[n] = 64'd0;

    $display("SRAM turnaround test: read-to-write gap %0d, write-to-read gap %0d, return delay %0d ps",
             READ_TO_WRITE_GAP, WRITE_TO_READ_GAP, RETURN_DELAY);
    reset_request = 1'b1;
    #200000;
    reset_request = 1'b0;
    wait (core_rst === 1'b0 && sram_rst === 1'b0);

    // Fill the pool, then watch the pins from the first read on
    run(4, 100, POOL, "fill");
    watching = 1'b1;

    run(1, 0, ACCESSES, "read, write alternately");
    run(2, 0, ACCESSES, "reads and writes in pairs");
    run(3, 0, ACCESSES, "write then read one word");
    run(0, 50, ACCESSES, "random, half writes");
    run(0, 10, ACCESSES, "random, one write in ten");

    measure(1, 0, "alternate");
    measure(0, 100, "writes only");
    measure(0, 0, "reads only");
    watching = 1'b0;

    // Final checks
    if (sram.timing_errors != 0)
      fail("SRAM timing violations");
    if (sram.unknown_writes != 0)
      fail("SRAM wrote undriven data");
    if (READ_TO_WRITE_GAP != 0 && sram_writes_after_read != 0)
      fail("write sampled by the SRAM right after a read");
    if (WRITE_TO_READ_GAP != 0 && sram.write_read_turns != 0)
      fail("read sampled by the SRAM right after a write");
    $display("  pins: %0d cycles, least idle cycles read-to-write %0d and write-to-read %0d",
             cycle, read_write_gap_least, write_read_gap_least);
    $display("  pins: %0d read-to-write and %0d write-to-read neighbours, %0d overlaps",
             read_write_close, write_read_close, overlaps);
    $display("  SRAM: %0d writes right after a read, %0d reads right after a write, %0d timing errors",
             sram_writes_after_read, sram.write_read_turns, sram.timing_errors);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d failures", failures);
    $finish;
  end

  // Give up on a hang
  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

`default_nettype wire
