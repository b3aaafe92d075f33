// Crossing FIFO
`default_nettype none

module xfifo #(
  parameter WIDTH = 36,
  parameter ADDR_BITS = 9,
  parameter AUTO_COMMIT = 1
) (
  input  wire                 wr_clk,
  input  wire                 wr_rst,
  input  wire                 wr_en,
  input  wire [WIDTH-1:0]     wr_data,
  input  wire                 wr_commit,
  input  wire                 wr_rewind,
  output wire [ADDR_BITS:0]   wr_free,
  output wire                 wr_ready,
  output wire                 wr_peer_ack,

  input  wire                 rd_clk,
  input  wire                 rd_rst,
  input  wire                 rd_en,
  output wire [WIDTH-1:0]     rd_data,
  output wire                 rd_empty,
  output wire [ADDR_BITS:0]   rd_count,
  output wire                 rd_ready,
  output wire                 rd_peer_ack
);

  localparam PTR_BITS = ADDR_BITS + 1;
  localparam [PTR_BITS-1:0] DEPTH = 1 << ADDR_BITS;

  function [PTR_BITS-1:0] to_gray;
    input [PTR_BITS-1:0] value;
    to_gray = value ^ (value >> 1);
  endfunction

  function [PTR_BITS-1:0] to_binary;
    input [PTR_BITS-1:0] gray;
    integer i;
    begin
      // Each bit is its own XOR tree; a chain through the lower bits is
      // as long as the pointer and missed tx_clk
      for (i = 0; i < PTR_BITS; i = i + 1)
        to_binary[i] = ^(gray >> i);
    end
  endfunction

  // Storage slices shaped like an 18 Kbit block RAM at this depth, so every
  // slice maps to one RAM and no output multiplexer follows the RAMs
  localparam SLICE_BITS = (ADDR_BITS <= 9) ? WIDTH :
                          (ADDR_BITS == 10) ? 18 : (ADDR_BITS == 11) ? 9 :
                          (ADDR_BITS == 12) ? 4 : (ADDR_BITS == 13) ? 2 : 1;
  localparam SLICES = (WIDTH + SLICE_BITS - 1) / SLICE_BITS;

  // Write side: flush request from the read side
  (* async_reg = "true" *) reg rd_rst_meta;
  reg wr_flush_sync, wr_flush, wr_flush_seen, wr_flush_done;

  always @(posedge wr_clk) begin
    rd_rst_meta   <= rd_rst;
    wr_flush_sync <= rd_rst_meta;
    wr_flush      <= wr_flush_sync;
    wr_flush_seen <= wr_flush;
    wr_flush_done <= wr_flush & wr_flush_seen;
  end

  // Serve the write port's ready and free outputs from a copy of the flush
  // flag, so that the pointer clear, a net of many loads, stays off the path
  // into the writer's logic. Both copies follow the synchronized flag, never
  // the first stage.
  reg wr_flush_port;

  (* keep *)
  always @(posedge wr_clk)
    wr_flush_port <= wr_flush_sync;

  wire wr_clear      = wr_rst | wr_flush;
  wire wr_clear_port = wr_rst | wr_flush_port;

  // Write side: read pointer seen through Gray synchronizer
  // After a clear the peer pointer is zero, but the synchronizer may still
  // carry its old value for a few clocks after the acknowledge, which
  // crosses in fewer flops. Pin the seen pointer to zero for seven clocks.
  reg [PTR_BITS-1:0] rd_gray;
  (* async_reg = "true" *) reg [PTR_BITS-1:0] rd_gray_meta;
  reg [PTR_BITS-1:0] rd_gray_sync, rd_seen;
  reg [2:0]          wr_settle;

  always @(posedge wr_clk) begin
    rd_gray_meta <= rd_gray;
    rd_gray_sync <= rd_gray_meta;
    if (wr_clear) wr_settle <= 3'd0;
    else if (wr_settle != 3'd7) wr_settle <= wr_settle + 1'b1;
    if (wr_clear || wr_settle != 3'd7) rd_seen <= {PTR_BITS{1'b0}};
    else rd_seen <= to_binary(rd_gray_sync);
  end

  // The pointer value that means full: the read pointer one lap back
  wire [PTR_BITS-1:0] wr_limit = {~rd_seen[PTR_BITS-1], rd_seen[PTR_BITS-2:0]};

  // Write side: pointers
  reg  [PTR_BITS-1:0] wr_ptr, wr_ptr_inc, wr_pub, wr_pub_gray, free_words;
  reg                 wr_full;
  wire                write = wr_en & ~wr_clear & ~wr_full;
  wire [PTR_BITS-1:0] wr_ptr_step = write ? wr_ptr_inc : wr_ptr;
  wire                publish = (AUTO_COMMIT != 0) | wr_commit;
  wire [PTR_BITS-1:0] wr_pub_next = publish ? wr_ptr_step : wr_pub;
  wire [PTR_BITS-1:0] wr_ptr_next = (!publish && wr_rewind) ? wr_pub : wr_ptr_step;

  // Keep the free count and the full flag in registers, computed from the
  // next write pointer so that they always cover the writes of earlier
  // cycles. The read pointer they use is one clock older, which only
  // understates the room.
  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr      <= {PTR_BITS{1'b0}};
      wr_ptr_inc  <= {{ADDR_BITS{1'b0}}, 1'b1};
      wr_pub      <= {PTR_BITS{1'b0}};
      free_words  <= DEPTH;
      wr_full     <= 1'b0;
    end else begin
      wr_ptr      <= wr_ptr_next;
      wr_ptr_inc  <= wr_ptr_next + 1'b1;
      wr_pub      <= wr_pub_next;
      free_words  <= wr_limit - wr_ptr_next;
      wr_full     <= wr_ptr_next == wr_limit;
    end
  end

  // Write side: pointer shown to the reader
  // The reader's synchronizer may take each changing bit of wr_pub_gray old
  // or new, so the Gray value must change in at most one bit per clock. A
  // commit can move wr_pub by many words, and the shown pointer then steps
  // towards it one word per clock. It never passes wr_pub, so a rewind never
  // takes back a word that the reader can see.
  generate
    if (AUTO_COMMIT != 0) begin : show_each_write
      always @(posedge wr_clk)
        if (wr_clear) wr_pub_gray <= {PTR_BITS{1'b0}};
        else wr_pub_gray <= to_gray(wr_pub_next);
    end else begin : show_by_steps
      reg [PTR_BITS-1:0] wr_shown, wr_shown_inc;

      always @(posedge wr_clk)
        if (wr_clear) begin
          wr_shown     <= {PTR_BITS{1'b0}};
          wr_shown_inc <= {{ADDR_BITS{1'b0}}, 1'b1};
          wr_pub_gray  <= {PTR_BITS{1'b0}};
        end else if (wr_shown != wr_pub) begin
          wr_shown     <= wr_shown_inc;
          wr_shown_inc <= wr_shown_inc + 1'b1;
          wr_pub_gray  <= to_gray(wr_shown_inc);
        end
    end
  endgenerate

  assign wr_free  = wr_clear_port ? {PTR_BITS{1'b0}} : free_words;
  assign wr_ready = ~wr_clear_port;

  // Read side: flush request from the write side
  (* async_reg = "true" *) reg wr_rst_meta;
  reg rd_flush, rd_flush_seen, rd_flush_done;

  always @(posedge rd_clk) begin
    wr_rst_meta   <= wr_rst;
    rd_flush      <= wr_rst_meta;
    rd_flush_seen <= rd_flush;
    rd_flush_done <= rd_flush & rd_flush_seen;
  end

  wire rd_clear = rd_rst | rd_flush;

  // Read side: published write pointer through Gray synchronizer
  // The binary value passes two registers, so the flag that says words are
  // waiting can be computed a cycle ahead and agree exactly with rd_count.
  // It is pinned to zero after a clear for the same reason as on the write
  // side, so no stale word is offered.
  (* async_reg = "true" *) reg [PTR_BITS-1:0] wr_gray_meta;
  reg [PTR_BITS-1:0] wr_gray_sync, wr_binary, wr_seen;
  reg [2:0]          rd_settle;

  always @(posedge rd_clk) begin
    wr_gray_meta <= wr_pub_gray;
    wr_gray_sync <= wr_gray_meta;
    if (rd_clear) rd_settle <= 3'd0;
    else if (rd_settle != 3'd7) rd_settle <= rd_settle + 1'b1;
    if (rd_clear || rd_settle != 3'd7) begin
      wr_binary <= {PTR_BITS{1'b0}};
      wr_seen   <= {PTR_BITS{1'b0}};
    end else begin
      wr_binary <= to_binary(wr_gray_sync);
      wr_seen   <= wr_binary;
    end
  end

  // Read side: pointer and head word
  reg  [PTR_BITS-1:0] rd_ptr, rd_ptr_inc;
  reg                 rd_waiting;
  wire                empty = rd_clear | ~rd_waiting;
  wire                read = rd_en & ~empty;
  wire [PTR_BITS-1:0] rd_ptr_next = rd_clear ? {PTR_BITS{1'b0}} : read ? rd_ptr_inc : rd_ptr;

  always @(posedge rd_clk) begin
    rd_ptr     <= rd_ptr_next;
    rd_ptr_inc <= rd_ptr_next + 1'b1;
    rd_gray    <= to_gray(rd_ptr_next);
    rd_waiting <= wr_binary != rd_ptr_next;
  end

  // Write and read the slices
  // The next head word is read every cycle. A word becomes visible at least
  // three read clocks after its write, so the re-read that happens meanwhile
  // always returns the written value, even when the first read of that
  // address collided with the write.
  wire [SLICES*SLICE_BITS-1:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // Padding bits of the last slice are never read
  wire [SLICES*SLICE_BITS-1:0] head_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word[WIDTH-1:0] = wr_data;

  genvar slice;
  generate
    if (SLICES * SLICE_BITS > WIDTH) begin : padding
      assign write_word[SLICES*SLICE_BITS-1:WIDTH] = {(SLICES*SLICE_BITS-WIDTH){1'b0}};
    end

    for (slice = 0; slice < SLICES; slice = slice + 1) begin : storage
      reg [SLICE_BITS-1:0] mem [0:(1<<ADDR_BITS)-1];
      reg [SLICE_BITS-1:0] head_slice;

      always @(posedge wr_clk)
        if (write)
          mem[wr_ptr[ADDR_BITS-1:0]] <= write_word[slice*SLICE_BITS +: SLICE_BITS];

      always @(posedge rd_clk)
        head_slice <= mem[rd_ptr_next[ADDR_BITS-1:0]];

      assign head_word[slice*SLICE_BITS +: SLICE_BITS] = head_slice;
    end
  endgenerate

  assign rd_data  = head_word[WIDTH-1:0];
  assign rd_empty = empty;
  assign rd_count = rd_clear ? {PTR_BITS{1'b0}} : wr_seen - rd_ptr;
  assign rd_ready = ~rd_clear;

`ifndef SYNTHESIS
  // Check that each crossing pointer steps one bit at a time
  gray_step_check #(.WIDTH(PTR_BITS)) wr_gray_step (.clk(wr_clk), .rst(wr_clear), .gray(wr_pub_gray));
  gray_step_check #(.WIDTH(PTR_BITS)) rd_gray_step (.clk(rd_clk), .rst(rd_clear), .gray(rd_gray));
`endif

  // Flush acknowledges, raised one cycle after the side cleared its pointer
  // Each leaves its own domain from a flop that the domain reset sets
  // asynchronously, so a side whose clock has stopped still acknowledges
  // and no gate sits in front of the peer's synchronizer.
  reg wr_ack_out, rd_ack_out;

  always @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) wr_ack_out <= 1'b1;
    else wr_ack_out <= wr_flush_done;

  always @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) rd_ack_out <= 1'b1;
    else rd_ack_out <= rd_flush_done;

  (* async_reg = "true" *) reg wr_ack_meta, rd_ack_meta;
  reg wr_ack_sync, rd_ack_sync;

  always @(posedge rd_clk) begin
    wr_ack_meta <= wr_ack_out;
    wr_ack_sync <= wr_ack_meta;
  end

  always @(posedge wr_clk) begin
    rd_ack_meta <= rd_ack_out;
    rd_ack_sync <= rd_ack_meta;
  end

  assign wr_peer_ack = rd_ack_sync;
  assign rd_peer_ack = wr_ack_sync;

endmodule

`default_nettype wire
