// Gray count to event pulses
`default_nettype none

module gray_count_sync #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst,
  input  wire [WIDTH-1:0] source_gray,
  input  wire             source_rst,
  output wire             event_out
);

  (* async_reg = "true" *) reg [WIDTH-1:0] gray_meta;
  reg [WIDTH-1:0] gray_sync, seen;
  reg [WIDTH-1:0] taken;
  (* async_reg = "true" *) reg source_rst_meta;
  reg             source_rst_sync;
  reg [2:0]       source_rst_hold;
  reg             pulse;

  function [WIDTH-1:0] to_binary;
    input [WIDTH-1:0] value;
    integer i;
    begin
      to_binary[WIDTH-1] = value[WIDTH-1];
      for (i = WIDTH - 2; i >= 0; i = i - 1)
        to_binary[i] = to_binary[i+1] ^ value[i];
    end
  endfunction

  // Synchronize count and source reset
  always @(posedge clk) begin
    gray_meta       <= source_gray;
    gray_sync       <= gray_meta;
    seen            <= to_binary(gray_sync);
    source_rst_meta <= source_rst;
    source_rst_sync <= source_rst_meta;
    source_rst_hold <= {source_rst_hold[1:0], source_rst_sync};
  end

  // Stretch the source reset by three clocks to cover the extra binary stage
  // of the count and the synchronizer skew between count and reset.
  wire source_in_reset = source_rst_sync | (|source_rst_hold);

  // Emit one pulse per counted step
  // While either side is in reset the taken count follows the source without
  // pulses, so a source count that returns to zero is never read as growth.
  always @(posedge clk)
    if (rst || source_in_reset) begin
      taken <= seen;
      pulse <= 1'b0;
    end else if (taken != seen) begin
      taken <= taken + 1'b1;
      pulse <= 1'b1;
    end else begin
      pulse <= 1'b0;
    end

  assign event_out = pulse;

endmodule

`default_nettype wire
