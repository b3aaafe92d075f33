// Token bucket policer
`default_nettype none

module token_bucket #(
  parameter COST_BITS = 24
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 fresh,
  input  wire                 event_valid,
  input  wire [31:0]          event_stamp,
  input  wire [COST_BITS-1:0] cost,
  input  wire [31:0]          depth,
  output wire                 ready,
  output reg                  result_valid,
  output reg                  admit
);

  // The level is read in stage 2 and written in stage 4, so only one event
  // may be in flight. The caller waits for ready between events.
  reg        stage1, stage2, stage3;
  reg        is_fresh, fresh1, fresh2;
  reg [31:0] level, last_stamp;
  reg [31:0] elapsed;
  reg [36:0] refilled;
  reg [31:0] capped;

  assign ready = ~(stage1 | stage2 | stage3);

  // Stage 1: elapsed byte times
  always @(posedge clk) begin
    stage1  <= event_valid & ~rst;
    elapsed <= event_stamp - last_stamp;
    fresh1  <= is_fresh;
    if (rst)
      last_stamp <= 32'd0;
    else if (event_valid)
      last_stamp <= event_stamp;
  end

  always @(posedge clk)
    if (rst | fresh)
      is_fresh <= 1'b1;
    else if (event_valid)
      is_fresh <= 1'b0;

  // Stage 2: refill in 1/16 byte times
  always @(posedge clk) begin
    stage2   <= stage1 & ~rst;
    fresh2   <= fresh1;
    refilled <= {5'd0, level} + {1'b0, elapsed, 4'd0};
  end

  // Stage 3: cap at the depth
  always @(posedge clk) begin
    stage3 <= stage2 & ~rst;
    if (fresh2 || refilled > {5'd0, depth})
      capped <= depth;
    else
      capped <= refilled[31:0];
  end

  // Stage 4: pay the cost or refuse
  localparam DIFF_BITS = (COST_BITS > 32) ? COST_BITS + 1 : 33;

  wire [DIFF_BITS-1:0] remaining = {{(DIFF_BITS-32){1'b0}}, capped}
                                 - {{(DIFF_BITS-COST_BITS){1'b0}}, cost};
  wire                 short = remaining[DIFF_BITS-1];

  always @(posedge clk) begin
    result_valid <= stage3 & ~rst;
    admit        <= stage3 & ~short;
    if (rst)
      level <= 32'd0;
    else if (stage3)
      level <= short ? capped : remaining[31:0];
  end

endmodule

`default_nettype wire
