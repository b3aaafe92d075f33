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
  reg signed [25:0] slow_filled;
  reg signed [25:0] fast_filled;

  wire signed [25:0] slow_cap = {2'b00, credit_cap};
  wire signed [25:0] fast_cap_signed = {2'b00, fast_cap};
  wire        [31:0] elapsed = event_stamp - last_stamp;

  // Headroom below each cap
  // The headroom is negative after the host lowers a cap below a credit, and
  // the credit is then set to the cap at its next event.
  wire signed [25:0] slow_room = slow_cap - credit_slow;
  wire signed [25:0] fast_room = fast_cap_signed - credit_fast;
  wire               slow_over = slow_room < 0;
  wire               fast_over = fast_room < 0;
  wire               long_gap  = |elapsed[31:26];
  wire               slow_full = slow_over || long_gap || elapsed[25:0] >= $unsigned(slow_room);
  wire               fast_full = fast_over || long_gap || elapsed[25:0] >= $unsigned(fast_room);

  wire signed [25:0] slow_left = slow_filled - cost;
  wire signed [25:0] fast_left = fast_filled - cost;
  wire               slow_pays = !slow_left[25];
  wire               fast_pays = !fast_left[25];

  // Floor each credit
  // A difference never falls more than 4,095 below the floor, so it is below
  // the floor exactly when its sign is set and bits 24:20 are not all ones.
  wire               slow_below = slow_left[25] && !(&slow_left[24:20]);
  wire               fast_below = fast_left[25] && !(&fast_left[24:20]);

  // Refill on the first cycle, charge on the second
  always @(posedge clk) begin
    event_done  <= 1'b0;
    event_grant <= 1'b0;

    if (event_valid && !charging) begin
      charging <= 1'b1;
      kind     <= event_kind;
      cost     <= {14'd0, event_cost};
      // Releases pay from C1 alone
      if (event_kind == KIND_RELEASE) begin
        slow_filled <= slow_over ? slow_cap : credit_slow;
      end else begin
        slow_filled <= (is_fresh || slow_full) ? slow_cap : credit_slow + $signed(elapsed[25:0]);
        fast_filled <= (is_fresh || fast_full) ? fast_cap_signed : credit_fast + $signed(elapsed[25:0]);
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
          credit_slow <= slow_below ? FLOOR : slow_left;
          credit_fast <= fast_below ? FLOOR : fast_left;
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
