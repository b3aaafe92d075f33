// Crossing FIFO testbench
`timescale 1ps/1ps
`default_nettype none

module tb_xfifo;

  parameter ADDR_BITS = 4;
  parameter AUTO_COMMIT = 1;
  parameter WR_HALF = 4000;
  parameter RD_HALF = 5555;

  localparam DEPTH = 1 << ADDR_BITS;
  localparam [35:0] POISON = 36'hF_DEAD_BEEF;
  localparam LONGEST = (DEPTH - 2 < 40) ? DEPTH - 2 : 40;

  // Clocks with small jitter, each can be stopped
  reg wr_clk = 0, rd_clk = 0;
  reg wr_clk_run = 1, rd_clk_run = 1;

  always begin
    #(WR_HALF + $urandom % 97);
    if (wr_clk_run) wr_clk = ~wr_clk;
  end

  always begin
    #(RD_HALF + $urandom % 89);
    if (rd_clk_run) rd_clk = ~rd_clk;
  end

  // Domain resets released only after the peer acknowledged
  reg  wr_request = 1, rd_request = 1;
  reg  wr_rst = 1, rd_rst = 1;
  wire wr_peer_ack, rd_peer_ack;

  always @(posedge wr_clk or posedge wr_request)
    if (wr_request) wr_rst <= 1'b1;
    else if (wr_peer_ack) wr_rst <= 1'b0;

  always @(posedge rd_clk or posedge rd_request)
    if (rd_request) rd_rst <= 1'b1;
    else if (rd_peer_ack) rd_rst <= 1'b0;

  reg         wr_en = 0, wr_commit = 0, wr_rewind = 0;
  reg  [35:0] wr_data = 0;
  wire [ADDR_BITS:0] wr_free, rd_count;
  wire        wr_ready, rd_empty, rd_ready;
  reg         rd_en = 0;
  wire [35:0] rd_data;

  xfifo #(.WIDTH(36), .ADDR_BITS(ADDR_BITS), .AUTO_COMMIT(AUTO_COMMIT)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_commit(wr_commit), .wr_rewind(wr_rewind), .wr_free(wr_free),
    .wr_ready(wr_ready), .wr_peer_ack(wr_peer_ack),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_count(rd_count), .rd_ready(rd_ready),
    .rd_peer_ack(rd_peer_ack));

  integer errors = 0;
  integer write_rate = 80, read_rate = 80;
  reg     try_overflow = 0;
  integer overflow_tries = 0;

  // Writer: words {epoch, seq}, frames with commit or rewind
  reg  [7:0]  wr_epoch = 0;
  reg  [27:0] next_seq = 0, committed_seq = 0;
  integer     frame_left = 0, frame_style = 0, frame_done = 0;
  reg         flushed_w = 0;
  integer     words_written = 0;

  always @(posedge wr_clk) begin
    wr_en     <= 1'b0;
    wr_commit <= 1'b0;
    wr_rewind <= 1'b0;
    if (!wr_ready) begin
      if (!flushed_w) wr_epoch <= wr_epoch + 1'b1;
      flushed_w     <= 1'b1;
      next_seq      <= 0;
      committed_seq <= 0;
      frame_left    <= 0;
      frame_done    <= 0;
    end else begin
      flushed_w <= 1'b0;
      if (AUTO_COMMIT != 0) begin
        if (try_overflow && wr_free == 0 && !wr_en) begin
          wr_en   <= 1'b1;
          wr_data <= POISON;
          overflow_tries = overflow_tries + 1;
        end else if ($urandom % 100 < write_rate && wr_free > wr_en) begin
          wr_en   <= 1'b1;
          wr_data <= {wr_epoch, next_seq};
          next_seq <= next_seq + 1'b1;
        end
      end else if (frame_done != 0) begin
        // close the frame one cycle after its last word
        if (frame_done == 1) begin
          wr_commit     <= 1'b1;
          committed_seq <= next_seq;
        end else begin
          wr_rewind <= 1'b1;
          next_seq  <= committed_seq;
        end
        frame_done <= 0;
      end else if (frame_left == 0) begin
        // start a frame only with room for all of it
        frame_left  <= 1 + $urandom % LONGEST;
        frame_style <= $urandom % 5;
      end else if ($urandom % 100 < write_rate && wr_free > frame_left + wr_en) begin
        wr_en    <= 1'b1;
        wr_data  <= {wr_epoch, next_seq};
        next_seq <= next_seq + 1'b1;
        frame_left <= frame_left - 1;
        if (frame_style == 4 && frame_left <= 3) begin
          // publish word by word near the end, as the walker does
          wr_commit     <= 1'b1;
          committed_seq <= next_seq + 1'b1;
        end else if (frame_left == 1) begin
          case (frame_style)
            0, 1, 4: begin
              wr_commit     <= 1'b1;
              committed_seq <= next_seq + 1'b1;
            end
            2: frame_done <= 1;
            default: frame_done <= 2;
          endcase
        end
      end
    end
    if (wr_en && wr_ready && wr_data != POISON) words_written = words_written + 1;
  end

  // Reader: checks order, flush and counts
  reg  [7:0]  last_epoch = 0;
  reg  [27:0] last_seq = 0;
  reg         expect_fresh = 1;
  integer     words_read = 0, flushes_seen = 0;
  reg         flushed_r = 0;

  always @(posedge rd_clk) begin
    if (rd_ready && (rd_count == 0) != rd_empty) begin
      errors = errors + 1;
      $display("ERROR %0t: rd_count %0d disagrees with rd_empty %b", $time, rd_count, rd_empty);
    end
    if (!rd_ready) begin
      if (!rd_empty) begin
        errors = errors + 1;
        $display("ERROR %0t: not empty while flushing", $time);
      end
      if (!flushed_r) flushes_seen = flushes_seen + 1;
      flushed_r    <= 1'b1;
      expect_fresh <= 1'b1;
    end else begin
      flushed_r <= 1'b0;
      if (rd_en && !rd_empty) begin
        words_read = words_read + 1;
        if (rd_data == POISON) begin
          errors = errors + 1;
          $display("ERROR %0t: a write into a full FIFO was stored", $time);
        end else if (expect_fresh) begin
          if (rd_data[27:0] != 0 || (words_read > 1 && rd_data[35:28] == last_epoch)) begin
            errors = errors + 1;
            $display("ERROR %0t: first word after flush is epoch %0d seq %0d (last epoch %0d)",
                     $time, rd_data[35:28], rd_data[27:0], last_epoch);
          end
        end else if (rd_data[35:28] != last_epoch || rd_data[27:0] != last_seq + 1) begin
          errors = errors + 1;
          $display("ERROR %0t: read epoch %0d seq %0d after epoch %0d seq %0d",
                   $time, rd_data[35:28], rd_data[27:0], last_epoch, last_seq);
        end
        last_epoch   <= rd_data[35:28];
        last_seq     <= rd_data[27:0];
        expect_fresh <= 1'b0;
      end
    end
    rd_en <= ($urandom % 100 < read_rate);
  end

  // Free count never above depth
  always @(posedge wr_clk)
    if (wr_free > DEPTH) begin
      errors = errors + 1;
      $display("ERROR %0t: wr_free %0d above depth", $time, wr_free);
    end

  task run_for(input integer ns);
    begin
      #(ns * 1000);
    end
  endtask

  task report(input [8*40-1:0] phase);
    begin
      $display("  %0s: %0d words read, %0d flushes seen, %0d errors",
               phase, words_read, flushes_seen, errors);
    end
  endtask

  integer start_read;

  initial begin
    $display("xfifo test: depth %0d, auto commit %0d, write half period %0d ps, read half period %0d ps",
             DEPTH, AUTO_COMMIT, WR_HALF, RD_HALF);

    // Start from reset on both sides
    #20000;
    wr_request = 0;
    rd_request = 0;
    run_for(200);
    if (wr_rst || rd_rst) begin
      errors = errors + 1;
      $display("ERROR: resets not released after start");
    end

    // Random traffic, then writer faster, then reader faster
    run_for(20000);
    report("random traffic");
    write_rate = 100; read_rate = 30;
    run_for(10000);
    write_rate = 30; read_rate = 100;
    run_for(10000);
    write_rate = 80; read_rate = 80;
    report("rate changes");

    // Flush from the write side mid-stream
    start_read = words_read;
    @(posedge wr_clk); #1000 wr_request = 1;
    run_for(100);
    wr_request = 0;
    run_for(10000);
    if (words_read == start_read) begin
      errors = errors + 1;
      $display("ERROR: no traffic after write-side flush");
    end
    report("write-side flush");

    // Flush from the read side mid-stream
    start_read = words_read;
    @(posedge rd_clk); #1000 rd_request = 1;
    run_for(100);
    rd_request = 0;
    run_for(10000);
    if (words_read == start_read) begin
      errors = errors + 1;
      $display("ERROR: no traffic after read-side flush");
    end
    report("read-side flush");

    // Read clock stopped: writer fills and is held off
    write_rate = 100;
    rd_clk_run = 0;
    run_for(2000 + DEPTH * 12);
    if (wr_free > ((AUTO_COMMIT != 0) ? 0 : LONGEST)) begin
      errors = errors + 1;
      $display("ERROR: FIFO not full with the read clock stopped (free %0d)", wr_free);
    end
    if (AUTO_COMMIT != 0) begin
      try_overflow = 1;
      run_for(200);
      try_overflow = 0;
      if (overflow_tries == 0) begin
        errors = errors + 1;
        $display("ERROR: overflow write never tried");
      end
    end
    start_read = words_read;
    rd_clk_run = 1;
    write_rate = 80;
    run_for(10000);
    if (words_read - start_read < DEPTH - LONGEST) begin
      errors = errors + 1;
      $display("ERROR: traffic did not resume after the read clock restarted");
    end
    report("stopped read clock");

    // Write clock stopped, read side reset: it must wait, then release
    // once the write domain is held in reset without a clock
    wr_clk_run = 0;
    run_for(200);
    rd_request = 1;
    run_for(100);
    rd_request = 0;
    run_for(2000);
    if (!rd_rst) begin
      errors = errors + 1;
      $display("ERROR: read side left reset without an acknowledge");
    end
    wr_request = 1;
    run_for(200);
    if (rd_rst) begin
      errors = errors + 1;
      $display("ERROR: read side still in reset with the write domain held in reset");
    end
    if (rd_ready) begin
      errors = errors + 1;
      $display("ERROR: read side ready while the write domain is in reset");
    end
    wr_clk_run = 1;
    run_for(1000);
    wr_request = 0;
    start_read = words_read;
    run_for(10000);
    if (words_read == start_read) begin
      errors = errors + 1;
      $display("ERROR: no traffic after the write clock restarted");
    end
    report("stopped write clock, read reset");

    // Both sides reset together
    rd_request = 1;
    wr_request = 1;
    run_for(100);
    rd_request = 0;
    run_for(37);
    wr_request = 0;
    run_for(10000);
    report("both sides reset");

    // Drain
    write_rate = 0; read_rate = 100;
    run_for(2000 + DEPTH * 12);
    if (!rd_empty) begin
      errors = errors + 1;
      $display("ERROR: FIFO not empty after drain");
    end
    report("drain");

    if (words_read < 1000) begin
      errors = errors + 1;
      $display("ERROR: too little traffic (%0d words)", words_read);
    end
    if (errors == 0) $display("PASS xfifo depth %0d auto commit %0d: %0d words", DEPTH, AUTO_COMMIT, words_read);
    else $display("FAIL xfifo: %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
