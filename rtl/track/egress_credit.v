// Egress credit of one pair
`default_nettype none

module egress_credit (
  input  wire        clk,
  input  wire        rst,
  input  wire        fresh,
  input  wire [23:0] credit_cap,
  input  wire [23:0] fast_cap,

  input  wire        event_valid,
  input  wire [1:0]  event_kind,
  input  wire [31:0] event_stamp,
  input  wire [11:0] event_cost,
  output reg         event_done,
  output reg         event_grant
);

  localparam [1:0] KIND_CUT_THROUGH = 2'd0;
  localparam [1:0] KIND_FRAGMENT    = 2'd1;
  localparam [1:0] KIND_RELEASE     = 2'd2;

  localparam signed [25:0] FLOOR = -26'sd1048576;

  reg signed [25:0] credit_slow;
  reg signed [25:0] credit_fast;
  reg        [31:0] last_stamp;
  reg               is_fresh;

  reg               charging;
  reg        [1:0]  kind;
  reg signed [25:0] cost;
  reg signed [25:0] floor_bound;
  reg signed [25:0] slow_filled;
  reg signed [25:0] fast_filled;

  wire signed [25:0] slow_cap = {2'b00, credit_cap};
  wire signed [25:0] fast_cap_signed = {2'b00, fast_cap};
  wire        [31:0] elapsed = event_stamp - last_stamp;

  // Headroom below each cap, never negative because a credit never exceeds its cap
  wire        [25:0] slow_room = slow_cap - credit_slow;
  wire        [25:0] fast_room = fast_cap_signed - credit_fast;

  wire signed [25:0] slow_left = slow_filled - cost;
  wire signed [25:0] fast_left = fast_filled - cost;
  wire               slow_pays = slow_filled >= cost;
  wire               fast_pays = fast_filled >= cost;

  // Refill on the first cycle, charge on the second
  always @(posedge clk) begin
    event_done  <= 1'b0;
    event_grant <= 1'b0;

    if (event_valid && !charging) begin
      charging <= 1'b1;
      kind     <= event_kind;
      cost     <= {14'd0, event_cost};
      // A charge would cross the floor exactly when the credit is below floor + cost
      floor_bound <= FLOOR + {14'd0, event_cost};
      if (event_kind == KIND_RELEASE) begin
        slow_filled <= credit_slow;
        fast_filled <= credit_fast;
      end else if (is_fresh) begin
        slow_filled <= slow_cap;
        fast_filled <= fast_cap_signed;
      end else begin
        slow_filled <= (elapsed >= {6'd0, slow_room}) ? slow_cap : credit_slow + $signed(elapsed[25:0]);
        fast_filled <= (elapsed >= {6'd0, fast_room}) ? fast_cap_signed : credit_fast + $signed(elapsed[25:0]);
      end
      if (event_kind != KIND_RELEASE) begin
        last_stamp <= event_stamp;
        is_fresh   <= 1'b0;
      end
    end

    if (charging) begin
      charging   <= 1'b0;
      event_done <= 1'b1;
      case (kind)
        KIND_CUT_THROUGH: begin
          event_grant <= 1'b1;
          credit_slow <= (slow_filled < floor_bound) ? FLOOR : slow_left;
          credit_fast <= (fast_filled < floor_bound) ? FLOOR : fast_left;
        end
        KIND_FRAGMENT: begin
          event_grant <= slow_pays && fast_pays;
          credit_slow <= (slow_pays && fast_pays) ? slow_left : slow_filled;
          credit_fast <= (slow_pays && fast_pays) ? fast_left : fast_filled;
        end
        default: begin
          event_grant <= slow_pays;
          credit_slow <= slow_pays ? slow_left : slow_filled;
        end
      endcase
    end

    if (fresh)
      is_fresh <= 1'b1;

    if (rst) begin
      charging    <= 1'b0;
      is_fresh    <= 1'b1;
      credit_slow <= 26'sd0;
      credit_fast <= 26'sd0;
      last_stamp  <= 32'd0;
    end
  end

endmodule

`default_nettype wire
