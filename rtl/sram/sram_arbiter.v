// SRAM request arbiter
`default_nettype none

module sram_arbiter #(
  parameter QUEUE_ADDR_BITS = 5
) (
  input  wire                     clk,
  input  wire                     rst,

  // Heads of the four pair links
  input  wire [3:0]               head_valid,
  input  wire [335:0]             head_data,
  output wire [3:0]               head_read,

  output reg  [3:0]               rsp_valid,
  output reg  [63:0]              rsp_data,
  output reg                      rsp_corrected,
  output reg                      rsp_uncorrectable,
  output reg                      sram_corrected,
  output reg                      sram_uncorrectable,

  output wire                     queue_wr_en,
  output wire [83:0]              queue_wr_data,
  input  wire [QUEUE_ADDR_BITS:0] queue_wr_free,
  input  wire                     queue_wr_ready,
  output wire                     reply_rd_en,
  input  wire [65:0]              reply_rd_data,
  input  wire                     reply_rd_empty,
  input  wire                     reply_rd_ready
);

  // Each pair has at most 32 reads in flight, so 128 tags always suffice
  localparam TAG_ADDR_BITS = 7;

  // Either FIFO not ready means the SRAM side is flushing. Reads still owed
  // are then completed here as uncorrectable, and nothing new is accepted
  // until every one of them has been answered, so the tail is constant
  // while aborting.
  wire flushing = ~queue_wr_ready | ~reply_rd_ready;
  reg  abort;

  // Round robin from the pair after the last one served
  reg  [3:0] last;
  reg  [3:0] grant;
  reg        after, found;
  integer k;

  always @* begin
    grant = 4'd0;
    found = 1'b0;
    after = 1'b0;
    for (k = 0; k < 4; k = k + 1) begin
      if (after && head_valid[k] && !found) begin
        grant[k] = 1'b1;
        found    = 1'b1;
      end
      after = after | last[k];
    end
    for (k = 0; k < 4; k = k + 1)
      if (head_valid[k] && !found) begin
        grant[k] = 1'b1;
        found    = 1'b1;
      end
  end

  // The granted request enters the queue a cycle later, so two free
  // entries are needed.
  wire can_accept = ~flushing & ~abort & (queue_wr_free > {{QUEUE_ADDR_BITS{1'b0}}, 1'b1});
  wire accept     = can_accept & (|head_valid);

  assign head_read = can_accept ? grant : 4'd0;

  // Select the granted head
  reg [1:0]  grant_index;
  reg [83:0] grant_word;
  integer m;

  always @* begin
    grant_index = 2'd0;
    grant_word  = 84'd0;
    for (m = 0; m < 4; m = m + 1) begin
      if (grant[m])
        grant_index = m[1:0];
      grant_word = grant_word | ({84{grant[m]}} & head_data[m*84 +: 84]);
    end
  end

  // Register the queue write
  reg        queue_write;
  reg [83:0] queue_word;

  always @(posedge clk)
    if (rst)
      queue_write <= 1'b0;
    else
      queue_write <= accept;

  always @(posedge clk)
    queue_word <= grant_word;

  assign queue_wr_en   = queue_write;
  assign queue_wr_data = queue_word;

  // Requester of every read in flight, in queue order
  reg  [1:0]               tag_mem [0:(1<<TAG_ADDR_BITS)-1];
  reg  [TAG_ADDR_BITS:0]   tag_head, tag_tail;
  wire                     tag_empty   = (tag_head == tag_tail);
  wire [1:0]               tag_next    = tag_mem[tag_head[TAG_ADDR_BITS-1:0]];
  wire                     read_accept = accept & ~grant_word[83];

  always @(posedge clk)
    if (read_accept)
      tag_mem[tag_tail[TAG_ADDR_BITS-1:0]] <= grant_index;

  // Answer from the reply FIFO, or from the tags alone while aborting
  wire take_reply = ~flushing & ~abort & ~reply_rd_empty & ~tag_empty;
  wire take_abort = (flushing | abort) & ~tag_empty;
  wire take       = take_reply | take_abort;

  assign reply_rd_en = take_reply;

  wire [TAG_ADDR_BITS:0] tag_head_next = tag_head + {{TAG_ADDR_BITS{1'b0}}, take};
  wire [TAG_ADDR_BITS:0] tag_tail_next = tag_tail + {{TAG_ADDR_BITS{1'b0}}, read_accept};

  always @(posedge clk)
    if (rst) begin
      last     <= 4'b1000;
      tag_head <= {(TAG_ADDR_BITS+1){1'b0}};
      tag_tail <= {(TAG_ADDR_BITS+1){1'b0}};
      abort    <= 1'b0;
    end else begin
      if (accept)
        last <= grant;
      tag_head <= tag_head_next;
      tag_tail <= tag_tail_next;
      abort    <= flushing | (abort & (tag_head_next != tag_tail));
    end

  // Register responses and events
  always @(posedge clk)
    if (rst) begin
      rsp_valid          <= 4'd0;
      sram_corrected     <= 1'b0;
      sram_uncorrectable <= 1'b0;
    end else begin
      rsp_valid          <= take ? (4'd1 << tag_next) : 4'd0;
      sram_corrected     <= take_reply & reply_rd_data[64];
      sram_uncorrectable <= take_reply & reply_rd_data[65];
    end

  always @(posedge clk) begin
    rsp_data          <= take_reply ? reply_rd_data[63:0] : 64'd0;
    rsp_corrected     <= take_reply & reply_rd_data[64];
    rsp_uncorrectable <= take_abort | (take_reply & reply_rd_data[65]);
  end

endmodule

`default_nettype wire
