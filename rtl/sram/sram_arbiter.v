// SRAM request arbiter
`default_nettype none

module sram_arbiter #(
  parameter REQUESTERS = 5,
  parameter QUEUE_ADDR_BITS = 5,
  parameter MAX_READS = 16
) (
  input  wire                     clk,
  input  wire                     rst,

  input  wire [REQUESTERS-1:0]    req_valid,
  output wire [REQUESTERS-1:0]    req_ready,
  input  wire [REQUESTERS-1:0]    req_write,
  input  wire [REQUESTERS*19-1:0] req_addr,
  input  wire [REQUESTERS*64-1:0] req_wdata,
  output reg  [REQUESTERS-1:0]    rsp_valid,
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

  localparam TAG_ADDR_BITS = 7;
  localparam COUNT_BITS = 5;

  // Either FIFO not ready means the SRAM side is flushing. Reads still owed
  // are then completed here as uncorrectable, and nothing new is accepted
  // until every one of them has been answered, so the tail is constant
  // while aborting.
  wire flushing = ~queue_wr_ready | ~reply_rd_ready;
  reg  abort;

  // Outstanding reads per requester
  reg  [REQUESTERS*COUNT_BITS-1:0] reads;
  wire [REQUESTERS-1:0]            eligible;

  genvar i;
  generate
    for (i = 0; i < REQUESTERS; i = i + 1) begin : limit
      assign eligible[i] = req_valid[i] &
                           (req_write[i] | (reads[i*COUNT_BITS +: COUNT_BITS] < MAX_READS));
    end
  endgenerate

  // Round robin from the requester after the last one served
  reg  [REQUESTERS-1:0] last;
  reg  [REQUESTERS-1:0] grant;
  reg                   after, found;
  integer k;

  always @* begin
    grant = {REQUESTERS{1'b0}};
    found = 1'b0;
    after = 1'b0;
    for (k = 0; k < REQUESTERS; k = k + 1) begin
      if (after && eligible[k] && !found) begin
        grant[k] = 1'b1;
        found    = 1'b1;
      end
      after = after | last[k];
    end
    for (k = 0; k < REQUESTERS; k = k + 1)
      if (eligible[k] && !found) begin
        grant[k] = 1'b1;
        found    = 1'b1;
      end
  end

  // The granted request enters the queue a cycle later, so two free
  // entries are needed.
  wire can_accept = ~flushing & ~abort & (queue_wr_free > {{QUEUE_ADDR_BITS{1'b0}}, 1'b1});
  wire accept     = can_accept & (|eligible);

  assign req_ready = can_accept ? grant : {REQUESTERS{1'b0}};

  // Select the granted request
  reg [2:0]  grant_index;
  reg        grant_write;
  reg [18:0] grant_addr;
  reg [63:0] grant_data;
  integer m;

  always @* begin
    grant_index = 3'd0;
    grant_write = 1'b0;
    grant_addr  = 19'd0;
    grant_data  = 64'd0;
    for (m = 0; m < REQUESTERS; m = m + 1) begin
      if (grant[m])
        grant_index = m[2:0];
      grant_write = grant_write | (grant[m] & req_write[m]);
      grant_addr  = grant_addr | ({19{grant[m]}} & req_addr[m*19 +: 19]);
      grant_data  = grant_data | ({64{grant[m]}} & req_wdata[m*64 +: 64]);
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
    queue_word <= {grant_write, grant_addr, grant_data};

  assign queue_wr_en   = queue_write;
  assign queue_wr_data = queue_word;

  // Requester of every read in flight, in queue order
  reg  [2:0]               tag_mem [0:(1<<TAG_ADDR_BITS)-1];
  reg  [TAG_ADDR_BITS:0]   tag_head, tag_tail;
  wire                     tag_empty = (tag_head == tag_tail);
  wire [2:0]               tag_next  = tag_mem[tag_head[TAG_ADDR_BITS-1:0]];
  wire                     read_accept = accept & ~grant_write;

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
      last     <= {1'b1, {(REQUESTERS-1){1'b0}}};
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

  // Count reads per requester
  wire [REQUESTERS-1:0] answer;

  generate
    for (i = 0; i < REQUESTERS; i = i + 1) begin : count
      wire issued   = read_accept & grant[i];
      wire answered = take & (tag_next == i[2:0]);

      assign answer[i] = answered;

      always @(posedge clk)
        if (rst)
          reads[i*COUNT_BITS +: COUNT_BITS] <= {COUNT_BITS{1'b0}};
        else if (issued != answered)
          reads[i*COUNT_BITS +: COUNT_BITS] <= issued ? reads[i*COUNT_BITS +: COUNT_BITS] + 1'b1
                                                      : reads[i*COUNT_BITS +: COUNT_BITS] - 1'b1;
    end
  endgenerate

  // Register responses and events
  always @(posedge clk)
    if (rst) begin
      rsp_valid          <= {REQUESTERS{1'b0}};
      sram_corrected     <= 1'b0;
      sram_uncorrectable <= 1'b0;
    end else begin
      rsp_valid          <= answer;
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
