// Hole list update
`default_nettype none

module hole_update (
  input  wire        clk,
  input  wire        rst,
  input  wire        start,
  input  wire [1:0]  hole_count,
  input  wire [77:0] holes,
  input  wire [12:0] frag_first,
  input  wire [12:0] frag_last,
  input  wire        frag_more,
  output reg         done,
  output reg         overlap,
  output reg         too_many,
  output reg  [1:0]  new_count,
  output reg  [77:0] new_holes
);

  localparam [12:0] OPEN_END = 13'd8191;

  // Each hole takes two steps: the hole or its left piece, then its right piece
  reg        busy;
  reg [2:0]  step;
  reg [77:0] rest;
  reg [1:0]  remaining;
  reg        hit_held;
  reg        found;
  reg [2:0]  fill;

  wire [12:0] first = rest[25:13];
  wire [12:0] last  = rest[12:0];
  wire        valid = (remaining != 2'd0);
  wire        hit   = valid && (first <= frag_first) && (frag_last <= last) &&
                      (frag_more || last == OPEN_END);

  reg        put;
  reg [25:0] piece;

  always @* begin
    put   = 1'b0;
    piece = rest[25:0];
    if (!step[0]) begin
      if (hit) begin
        put   = (frag_first > first);
        piece = {first, frag_first - 13'd1};
      end else begin
        put = valid;
      end
    end else if (hit_held && frag_more && frag_last < last) begin
      // A last fragment ends the datagram, so nothing remains to its right
      put   = 1'b1;
      piece = {frag_last + 13'd1, last};
    end
  end

  always @(posedge clk) begin
    done <= 1'b0;

    if (start) begin
      busy      <= 1'b1;
      step      <= 3'd0;
      rest      <= holes;
      remaining <= hole_count;
      found     <= 1'b0;
      fill      <= 3'd0;
      new_holes <= 78'd0;
    end else if (busy) begin
      step <= step + 3'd1;
      if (!step[0]) begin
        hit_held <= hit;
        found    <= found | hit;
      end else begin
        rest      <= {26'd0, rest[77:26]};
        remaining <= valid ? remaining - 2'd1 : 2'd0;
      end
      if (put) begin
        fill <= fill + 3'd1;
        case (fill)
          3'd0:    new_holes[25:0]  <= piece;
          3'd1:    new_holes[51:26] <= piece;
          3'd2:    new_holes[77:52] <= piece;
          default: ;
        endcase
      end
      if (step == 3'd5) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end

    if (rst)
      busy <= 1'b0;
  end

  always @* begin
    overlap   = !found;
    too_many  = found && fill[2];
    new_count = fill[1:0];
  end

endmodule

`default_nettype wire
