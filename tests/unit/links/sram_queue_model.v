// Behavioural SRAM behind the request queue
`timescale 1ps/1ps
`default_nettype none

module sram_queue_model #(
  parameter integer SEED = 7,
  parameter integer QUEUE_DEPTH = 32,
  parameter integer FREE_LAG = 3
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        flush,

  input  wire        queue_wr_en,
  input  wire [83:0] queue_wr_data,
  output reg  [5:0]  queue_wr_free,
  output wire        queue_wr_ready,
  input  wire        reply_rd_en,
  output reg  [65:0] reply_rd_data,
  output reg         reply_rd_empty,
  output wire        reply_rd_ready
);

  // Service settings, changed by the testbench
  integer service_percent = 100;
  integer latency_min = 10;
  integer latency_spread = 1;

  // Set when the testbench loads the memory itself
  reg preloaded = 1'b0;

  // Contents, with an error class per word: 1 corrected, 2 uncorrectable
  reg [63:0] memory [0:524287];
  reg [1:0]  error_kind [0:524287];
  reg        written [0:524287];

  function [63:0] initial_word;
    input [18:0] address;
    initial_word = {13'h1ACE, address, 13'h0B57, address} ^ 64'hA5A5_0000_5A5A_0000;
  endfunction

  function [63:0] read_word;
    input [18:0] address;
    read_word = (written[address] === 1'b1 || preloaded) ? memory[address] : initial_word(address);
  endfunction

  // Request queue
  reg [83:0] queue [0:4095];
  integer    queue_number [0:4095];
  integer    queue_head = 0, queue_tail = 0;
  integer    heads_seen [0:15];

  // Replies in queue order; number is the read's place among all reads
  reg [65:0] reply [0:4095];
  integer    reply_due [0:4095];
  integer    reply_number [0:4095];
  integer    reply_head = 0, reply_ready_tail = 0, reply_tail = 0;
  integer    last_due = 0;

  // Reads in queue order and whether their reply reached the arbiter
  integer    reads_entered = 0, reads_replied = 0, reads_discarded = 0;
  reg        replied [0:65535];
  integer    writes_done = 0, errors = 0, cycle = 0, seed;

  assign queue_wr_ready = ~flush;
  assign reply_rd_ready = ~flush;

  integer k, number;
  reg     flush_before = 1'b0;
  reg [83:0] word;

  initial seed = SEED;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst || flush) begin
      // Drop queued words and replies not yet taken
      for (k = queue_head; k < queue_tail; k = k + 1)
        reads_discarded = reads_discarded + !queue[k % 4096][83];
      reads_discarded = reads_discarded + (reply_tail - reply_head);
      queue_head = queue_tail;
      reply_head = reply_tail;
      reply_ready_tail = reply_tail;
      last_due = cycle;
      // A word granted just before the flush began is lost with the rest
      if (queue_wr_en && !rst) begin
        if (flush_before) begin
          $display("ERROR: queue written while the SRAM side flushes");
          errors = errors + 1;
        end
        if (!queue_wr_data[83]) begin
          replied[reads_entered % 65536] = 1'b0;
          reads_entered = reads_entered + 1;
          reads_discarded = reads_discarded + 1;
        end
      end
    end else begin
      if (queue_wr_en) begin
        if (queue_tail - queue_head >= QUEUE_DEPTH) begin
          $display("ERROR: queue written while full");
          errors = errors + 1;
        end
        queue[queue_tail % 4096] = queue_wr_data;
        queue_number[queue_tail % 4096] = reads_entered;
        if (!queue_wr_data[83]) begin
          replied[reads_entered % 65536] = 1'b0;
          reads_entered = reads_entered + 1;
        end
        queue_tail = queue_tail + 1;
      end
      if (reply_rd_en) begin
        if (reply_rd_empty) begin
          $display("ERROR: reply read while empty");
          errors = errors + 1;
        end else begin
          replied[reply_number[reply_head % 4096] % 65536] = 1'b1;
          reads_replied = reads_replied + 1;
          reply_head = reply_head + 1;
        end
      end

      // Serve the head of the queue
      if (queue_head != queue_tail && (($random(seed) & 32'h7FFFFFFF) % 100) < service_percent) begin
        word = queue[queue_head % 4096];
        number = queue_number[queue_head % 4096];
        queue_head = queue_head + 1;
        if (word[83]) begin
          memory[word[82:64]] = word[63:0];
          written[word[82:64]] = 1'b1;
          writes_done = writes_done + 1;
        end else begin
          last_due = cycle + latency_min + (($random(seed) & 32'h7FFFFFFF) % latency_spread);
          reply[reply_tail % 4096] = {error_kind[word[82:64]] === 2'd2, error_kind[word[82:64]] === 2'd1,
                                      read_word(word[82:64])};
          reply_due[reply_tail % 4096] = last_due;
          reply_number[reply_tail % 4096] = number;
          reply_tail = reply_tail + 1;
        end
      end
      while (reply_ready_tail != reply_tail && reply_due[reply_ready_tail % 4096] <= cycle)
        reply_ready_tail = reply_ready_tail + 1;
    end

    flush_before = flush & ~rst;

    // Outputs change only after the edge, like a register
    reply_rd_empty <= (reply_head == reply_ready_tail);
    reply_rd_data  <= reply[reply_head % 4096];

    // Free entries as the write side sees them, a few cycles late
    for (k = 15; k > 0; k = k - 1)
      heads_seen[k] = heads_seen[k-1];
    heads_seen[0] = queue_head;
    queue_wr_free <= QUEUE_DEPTH - (queue_tail - heads_seen[FREE_LAG]);
    if (rst || flush)
      for (k = 0; k < 16; k = k + 1)
        heads_seen[k] = queue_tail;
  end

  initial begin
    for (k = 0; k < 16; k = k + 1)
      heads_seen[k] = 0;
    queue_wr_free = QUEUE_DEPTH;
    reply_rd_empty = 1'b1;
    reply_rd_data = 66'd0;
  end

endmodule

`default_nettype wire
