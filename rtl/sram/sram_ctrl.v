// SRAM controller
`default_nettype none

module sram_ctrl #(
  parameter QUEUE_ADDR_BITS = 5,
  parameter REPLY_ADDR_BITS = 7,
  parameter READ_LATENCY = 5,
  parameter WRITE_TO_READ_GAP = 1,
  parameter READ_TO_WRITE_GAP = 1
) (
  input  wire                       core_clk,
  input  wire                       core_rst,
  input  wire                       queue_wr_en,
  input  wire [83:0]                queue_wr_data,
  output wire [QUEUE_ADDR_BITS:0]   queue_wr_free,
  output wire                       queue_wr_ready,
  input  wire                       reply_rd_en,
  output wire [65:0]                reply_rd_data,
  output wire                       reply_rd_empty,
  output wire                       reply_rd_ready,
  output wire                       core_peer_ack,

  input  wire                       sram_clk,
  input  wire                       sram_rst,
  output wire                       sram_peer_ack,
  output reg                        cmd_valid,
  output reg                        cmd_write,
  output reg  [19:0]                cmd_addr,
  output reg                        wr_enable,
  output reg  [35:0]                wr_data,
  input  wire [35:0]                rd_data
);

  // Request queue, {write, word address, write data}
  wire        queue_rd_en;
  wire [83:0] queue_head;
  wire        queue_empty;
  wire        queue_rd_ready;
  wire        queue_wr_peer_ack, queue_rd_peer_ack;

  /* verilator lint_off UNUSEDSIGNAL */
  // Occupancy on the controller side is not needed.
  wire [QUEUE_ADDR_BITS:0] queue_count;
  wire [REPLY_ADDR_BITS:0] reply_count;
  /* verilator lint_on UNUSEDSIGNAL */

  xfifo #(.WIDTH(84), .ADDR_BITS(QUEUE_ADDR_BITS), .AUTO_COMMIT(1)) queue (
    .wr_clk      (core_clk),
    .wr_rst      (core_rst),
    .wr_en       (queue_wr_en),
    .wr_data     (queue_wr_data),
    .wr_commit   (1'b0),
    .wr_rewind   (1'b0),
    .wr_free     (queue_wr_free),
    .wr_ready    (queue_wr_ready),
    .wr_peer_ack (queue_wr_peer_ack),
    .rd_clk      (sram_clk),
    .rd_rst      (sram_rst),
    .rd_en       (queue_rd_en),
    .rd_data     (queue_head),
    .rd_empty    (queue_empty),
    .rd_count    (queue_count),
    .rd_ready    (queue_rd_ready),
    .rd_peer_ack (queue_rd_peer_ack)
  );

  // Read replies, {uncorrectable, corrected, data}
  wire                     reply_wr_en;
  wire [65:0]              reply_wr_data;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only whether 16 entries are free matters.
  wire [REPLY_ADDR_BITS:0] reply_free;
  /* verilator lint_on UNUSEDSIGNAL */
  wire                     reply_wr_ready;
  wire                     reply_wr_peer_ack, reply_rd_peer_ack;

  xfifo #(.WIDTH(66), .ADDR_BITS(REPLY_ADDR_BITS), .AUTO_COMMIT(1)) reply (
    .wr_clk      (sram_clk),
    .wr_rst      (sram_rst),
    .wr_en       (reply_wr_en),
    .wr_data     (reply_wr_data),
    .wr_commit   (1'b0),
    .wr_rewind   (1'b0),
    .wr_free     (reply_free),
    .wr_ready    (reply_wr_ready),
    .wr_peer_ack (reply_wr_peer_ack),
    .rd_clk      (core_clk),
    .rd_rst      (core_rst),
    .rd_en       (reply_rd_en),
    .rd_data     (reply_rd_data),
    .rd_empty    (reply_rd_empty),
    .rd_count    (reply_count),
    .rd_ready    (reply_rd_ready),
    .rd_peer_ack (reply_rd_peer_ack)
  );

  assign core_peer_ack = queue_wr_peer_ack & reply_rd_peer_ack;
  assign sram_peer_ack = queue_rd_peer_ack & reply_wr_peer_ack;

  // A flush from the core side shows on either FIFO. While it lasts no word
  // starts and reads in flight are dropped, but writes already addressed
  // still get their data beats. The flag is registered to keep the reset
  // fan-out off the queue pop. The FIFOs themselves ignore both sides at
  // once, and a flush lasts far longer than the extra cycle.
  reg flushing;

  always @(posedge sram_clk)
    flushing <= sram_rst | ~queue_rd_ready | ~reply_wr_ready;

  // Stage queue words in two slots
  // The pop is a flop output, because the pop logic inside the FIFO is long.
  // A word leaves at most every second cycle, so popping while at most one
  // slot will be full keeps a word always ready.
  reg        pop;
  reg [83:0] slot0, slot1;
  reg        full0, full1, fill_next, take_next;
  wire       start;

  assign queue_rd_en = pop;

  wire        popped      = pop & ~queue_empty;
  wire        staged      = take_next ? full1 : full0;
  wire [83:0] staged_word = take_next ? slot1 : slot0;
  wire [1:0]  slots_next  = {1'b0, full0} + {1'b0, full1} + {1'b0, popped} - {1'b0, start};

  always @(posedge sram_clk)
    if (sram_rst || flushing) begin
      pop       <= 1'b0;
      full0     <= 1'b0;
      full1     <= 1'b0;
      fill_next <= 1'b0;
      take_next <= 1'b0;
    end else begin
      pop <= (slots_next < 2'd2);
      if (popped)
        fill_next <= ~fill_next;
      if (start)
        take_next <= ~take_next;
      full0 <= (full0 & ~(start & ~take_next)) | (popped & ~fill_next);
      full1 <= (full1 & ~(start & take_next)) | (popped & fill_next);
    end

  always @(posedge sram_clk) begin
    if (popped && !fill_next)
      slot0 <= queue_head;
    if (popped && fill_next)
      slot1 <= queue_head;
  end

  // Start a word
  // A read reaches the reply FIFO 11 cycles after it starts, so at most 6 are
  // in flight and 16 free entries always hold them.
  // One idle cycle follows a write before a read and a read before a write,
  // so that the FPGA and the SRAM never drive the data pins in neighbouring
  // cycles. The words still leave in queue order.
  reg  second_beat, write_recent, read_recent, reply_room;
  wire staged_write = staged_word[83];
  wire write_turn   = (WRITE_TO_READ_GAP != 0) & write_recent;
  wire read_turn    = (READ_TO_WRITE_GAP != 0) & read_recent;

  assign start = staged & ~second_beat & ~flushing &
                 (staged_write ? ~read_turn : (reply_room & ~write_turn));

  always @(posedge sram_clk)
    reply_room <= |reply_free[REPLY_ADDR_BITS:4];

  reg [18:0] word_addr;
  reg        word_write;
  reg [63:0] word_data;

  always @(posedge sram_clk)
    if (start) begin
      word_write <= staged_write;
      word_addr  <= staged_word[82:64];
      word_data  <= staged_word[63:0];
    end

  // Issue both beats back to back
  always @(posedge sram_clk)
    if (sram_rst) begin
      second_beat  <= 1'b0;
      write_recent <= 1'b0;
      read_recent  <= 1'b0;
      cmd_valid    <= 1'b0;
      cmd_write    <= 1'b0;
      cmd_addr     <= 20'd0;
    end else begin
      second_beat  <= start;
      write_recent <= second_beat & word_write;
      read_recent  <= second_beat & ~word_write;
      cmd_valid    <= start | second_beat;
      cmd_write    <= start ? staged_write : (second_beat & word_write);
      if (start)
        cmd_addr <= {staged_word[82:64], 1'b0};
      else if (second_beat)
        cmd_addr <= {word_addr, 1'b1};
    end

  // Encode write data
  wire [7:0] check;
  reg [71:0] codeword;

  always @(posedge sram_clk)
    codeword <= {check, word_data};

  // Drive write beats two cycles after their address
  reg write_beat, write_high;

  always @(posedge sram_clk)
    if (sram_rst) begin
      write_beat <= 1'b0;
      wr_enable  <= 1'b0;
    end else begin
      write_beat <= cmd_valid & cmd_write;
      wr_enable  <= write_beat;
    end

  always @(posedge sram_clk) begin
    write_high <= cmd_addr[0];
    wr_data    <= write_high ? codeword[71:36] : codeword[35:0];
  end

  // Track read beats through the pins
  reg [READ_LATENCY-1:0] read_beat, read_high;

  always @(posedge sram_clk) begin
    if (sram_rst || flushing)
      read_beat <= {READ_LATENCY{1'b0}};
    else
      read_beat <= {read_beat[READ_LATENCY-2:0], cmd_valid & ~cmd_write};
    read_high <= {read_high[READ_LATENCY-2:0], cmd_addr[0]};
  end

  wire beat_valid = read_beat[READ_LATENCY-1];
  wire beat_high  = read_high[READ_LATENCY-1];

  // Assemble the two beats and decode
  reg [35:0] low_beat;

  always @(posedge sram_clk)
    if (beat_valid && !beat_high)
      low_beat <= rd_data;

  wire [63:0] decoded;
  wire        decoded_valid, corrected, uncorrectable;

  secded72 ecc (
    .clk               (sram_clk),
    .rst               (sram_rst),
    .encode_data       (word_data),
    .encode_check      (check),
    .decode_valid      (beat_valid & beat_high),
    .decode_word       ({rd_data, low_beat}),
    .decode_flush      (flushing),
    .out_valid         (decoded_valid),
    .out_data          (decoded),
    .out_corrected     (corrected),
    .out_uncorrectable (uncorrectable)
  );

  assign reply_wr_en   = decoded_valid & ~flushing;
  assign reply_wr_data = {uncorrectable, corrected, decoded};

endmodule

`default_nettype wire
