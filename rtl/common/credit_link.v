// Registered request link with credit return
`default_nettype none

module credit_link #(
  parameter WIDTH      = 84,
  parameter DEPTH_BITS = 4,
  parameter RELAY      = 1
) (
  input  wire                  clk,
  input  wire                  rst,

  input  wire                  in_valid,
  output wire                  in_ready,
  input  wire                  in_marked,
  input  wire [WIDTH-1:0]      in_data,
  output wire                  marked_idle,

  output wire                  out_valid,
  input  wire                  out_read,
  output wire [WIDTH-1:0]      out_data
);

  localparam DEPTH = 1 << DEPTH_BITS;

  // Sender
  reg  [DEPTH_BITS:0] credits;
  reg  [DEPTH_BITS:0] marked_count;
  reg                 send_valid;
  reg                 send_marked;
  reg  [WIDTH-1:0]    send_data;
  wire                credit_back, credit_marked;
  wire                accept = in_valid & in_ready;

  assign in_ready    = (credits != {(DEPTH_BITS+1){1'b0}}) & ~rst;
  assign marked_idle = (marked_count == {(DEPTH_BITS+1){1'b0}});

  always @(posedge clk)
    if (rst) begin
      credits      <= DEPTH[DEPTH_BITS:0];
      marked_count <= {(DEPTH_BITS+1){1'b0}};
      send_valid   <= 1'b0;
    end else begin
      credits      <= credits - {{DEPTH_BITS{1'b0}}, accept} + {{DEPTH_BITS{1'b0}}, credit_back};
      marked_count <= marked_count + {{DEPTH_BITS{1'b0}}, accept & in_marked}
                                   - {{DEPTH_BITS{1'b0}}, credit_back & credit_marked};
      send_valid   <= accept;
    end

  always @(posedge clk) begin
    send_marked <= in_marked;
    send_data   <= in_data;
  end

  // Relay stages, forward and back
  wire [WIDTH:0] forward [0:RELAY];
  wire           forward_valid [0:RELAY];
  wire [1:0]     backward [0:RELAY];

  assign forward[0]       = {send_marked, send_data};
  assign forward_valid[0] = send_valid;

  genvar stage;
  generate
    for (stage = 0; stage < RELAY; stage = stage + 1) begin : relay
      reg           valid_q;
      reg [WIDTH:0] data_q;
      reg [1:0]     back_q;

      always @(posedge clk)
        if (rst) begin
          valid_q <= 1'b0;
          back_q  <= 2'b00;
        end else begin
          valid_q <= forward_valid[stage];
          back_q  <= backward[stage+1];
        end

      always @(posedge clk)
        data_q <= forward[stage];

      assign forward[stage+1]       = data_q;
      assign forward_valid[stage+1] = valid_q;
      assign backward[stage]        = back_q;
    end
  endgenerate

  assign credit_back   = backward[0][0];
  assign credit_marked = backward[0][1];

  // Receiver queue
  reg  [WIDTH:0]      memory [0:DEPTH-1];
  reg  [DEPTH_BITS:0] head, tail;
  reg                 filled;
  reg                 return_valid, return_marked;
  wire [WIDTH:0]      head_word = memory[head[DEPTH_BITS-1:0]];
  wire                take      = out_read & filled;
  wire [DEPTH_BITS:0] head_next = head + {{DEPTH_BITS{1'b0}}, take};
  wire [DEPTH_BITS:0] tail_next = tail + {{DEPTH_BITS{1'b0}}, forward_valid[RELAY]};

  always @(posedge clk)
    if (forward_valid[RELAY])
      memory[tail[DEPTH_BITS-1:0]] <= forward[RELAY];

  always @(posedge clk)
    if (rst) begin
      head          <= {(DEPTH_BITS+1){1'b0}};
      tail          <= {(DEPTH_BITS+1){1'b0}};
      filled        <= 1'b0;
      return_valid  <= 1'b0;
      return_marked <= 1'b0;
    end else begin
      head          <= head_next;
      tail          <= tail_next;
      filled        <= (head_next != tail_next);
      return_valid  <= take;
      return_marked <= take & head_word[WIDTH];
    end

  assign backward[RELAY] = {return_marked, return_valid};
  assign out_valid       = filled;
  assign out_data        = head_word[WIDTH-1:0];

endmodule

`default_nettype wire
