// Crossing FIFO writes in the first cycle after a reset
`timescale 1ps/1ps
`default_nettype none

module tb_xfifo_first;

  parameter ADDR_BITS = 4;
  parameter WR_HALF = 4000;
  parameter RD_HALF = 5555;

  reg wr_clk = 1'b0, rd_clk = 1'b0;

  always #(WR_HALF) wr_clk = ~wr_clk;
  always #(RD_HALF) rd_clk = ~rd_clk;

  // Domain resets released only after the peer acknowledged
  reg  wr_request = 1'b1, rd_request = 1'b1;
  reg  wr_rst = 1'b1, rd_rst = 1'b1;
  wire wr_peer_ack, rd_peer_ack;

  always @(posedge wr_clk or posedge wr_request)
    if (wr_request) wr_rst <= 1'b1;
    else if (wr_peer_ack) wr_rst <= 1'b0;

  always @(posedge rd_clk or posedge rd_request)
    if (rd_request) rd_rst <= 1'b1;
    else if (rd_peer_ack) rd_rst <= 1'b0;

  reg         wr_en = 1'b0;
  reg  [35:0] wr_data = 36'd0;
  wire [ADDR_BITS:0] wr_free, rd_count;
  wire        wr_ready, rd_empty, rd_ready;
  reg         rd_en = 1'b0;
  wire [35:0] rd_data;

  xfifo #(.WIDTH(36), .ADDR_BITS(ADDR_BITS), .AUTO_COMMIT(1)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(wr_free),
    .wr_ready(wr_ready), .wr_peer_ack(wr_peer_ack),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_count(rd_count), .rd_ready(rd_ready),
    .rd_peer_ack(rd_peer_ack));

  integer errors = 0;

  // Words taken by the FIFO, in order, and words read out
  reg [35:0] taken [0:255];
  integer    taken_count = 0, read_count = 0;

  always @(posedge wr_clk)
    if (wr_en && wr_ready && wr_free != 0) begin
      taken[taken_count % 256] = wr_data;
      taken_count = taken_count + 1;
    end

  always @(posedge rd_clk)
    if (rd_en && !rd_empty) begin
      if (read_count >= taken_count || rd_data !== taken[read_count % 256]) begin
        $display("ERROR: read %09h, expected %09h (word %0d of %0d taken)",
                 rd_data, taken[read_count % 256], read_count, taken_count);
        errors = errors + 1;
      end
      read_count = read_count + 1;
    end

  // Write a run of words, each on the edge after a cycle with wr_ready high
  integer offered;

  task write_run;
    input [7:0] tag;
    input integer count;
    integer k;
    begin
      offered = 0;
      for (k = 0; k < count; k = k + 1) begin
        wr_data = {4'h2, tag, 16'h0, k[7:0]};
        wr_en = 1'b1;
        @(posedge wr_clk);
        #1;
        offered = offered + 1;
      end
      wr_en = 1'b0;
    end
  endtask

  // Drain until empty for a while
  task drain;
    begin
      rd_en = 1'b1;
      repeat (60) @(posedge rd_clk);
      rd_en = 1'b0;
      if (read_count != taken_count) begin
        $display("ERROR: %0d words taken, %0d read", taken_count, read_count);
        errors = errors + 1;
        read_count = taken_count;
      end
    end
  endtask

  integer first_taken, before;

  // A reset clears the FIFO, so words taken before it are never read
  task forget;
    read_count = taken_count;
  endtask

  initial begin
    $display("tb_xfifo_first: writes in the first write clock after each reset ends");
    #50000;
    wr_request = 1'b0;
    rd_request = 1'b0;

    // Write side reset alone: the first write after the release is taken
    @(negedge rd_rst);
    repeat (20) @(posedge wr_clk);
    write_run(8'h10, 4);
    repeat (5) @(posedge wr_clk);
    wr_request = 1'b1;
    repeat (10) @(posedge wr_clk);
    wr_request = 1'b0;
    @(negedge wr_rst);
    #1;
    forget;
    before = taken_count;
    write_run(8'h11, 6);
    if (taken_count - before != 6) begin
      $display("ERROR: write side reset: %0d of 6 words from the first cycle taken", taken_count - before);
      errors = errors + 1;
    end
    drain;
    $display("  write side reset: all 6 words from the first write clock after it taken and read in order");

    // Read side reset alone: writes are refused until the flush has ended, then taken
    wr_data = {4'h2, 8'h20, 24'h0};
    wr_en = 1'b1;
    rd_request = 1'b1;
    repeat (10) @(posedge rd_clk);
    if (wr_ready) begin
      $display("ERROR: wr_ready high while the read side is in reset");
      errors = errors + 1;
    end
    wr_en = 1'b0;
    rd_request = 1'b0;
    @(negedge rd_rst);
    #1;
    forget;
    before = taken_count;
    write_run(8'h21, 8);
    first_taken = 8 - (taken_count - before);
    if (taken_count - before < 5) begin
      $display("ERROR: read side reset: only %0d of 8 words taken, the write side stayed in its flush", taken_count - before);
      errors = errors + 1;
    end
    drain;
    $display("  read side reset: the first %0d write clocks after it refused, the rest taken and read in order",
             first_taken);

    // Both sides, released together
    wr_request = 1'b1;
    rd_request = 1'b1;
    repeat (10) @(posedge rd_clk);
    wr_request = 1'b0;
    rd_request = 1'b0;
    @(negedge wr_rst);
    if (rd_rst) @(negedge rd_rst);
    #1;
    forget;
    before = taken_count;
    write_run(8'h31, 8);
    if (taken_count - before < 5) begin
      $display("ERROR: both resets: only %0d of 8 words taken", taken_count - before);
      errors = errors + 1;
    end
    drain;
    $display("  both resets: %0d of 8 words from the first write clock after them taken and read in order",
             taken_count - before);

    if (errors == 0)
      $display("PASS: tb_xfifo_first, %0d words", read_count);
    else
      $display("FAIL: tb_xfifo_first, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
