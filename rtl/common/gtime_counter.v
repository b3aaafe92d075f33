// Global time base
`default_nettype none
module gtime_counter #(
  parameter TICK_CYCLES = 2880
) (
  input  wire       clk,
  input  wire       rst,
  output reg  [9:0] gtime,
  output reg  [9:0] gtime_gray
);

  reg [11:0] divider;

  // Count 32 us units of core_clk
  always @(posedge clk)
    if (rst) begin
      divider    <= 12'd0;
      gtime      <= 10'd0;
      gtime_gray <= 10'd0;
    end else begin
      if (divider == TICK_CYCLES - 1) begin
        divider <= 12'd0;
        gtime   <= gtime + 10'd1;
      end else begin
        divider <= divider + 12'd1;
      end
      gtime_gray <= gtime ^ (gtime >> 1);
    end

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(10)) gray_step (.clk(clk), .rst(rst), .gray(gtime_gray));
`endif

endmodule
`default_nettype wire
