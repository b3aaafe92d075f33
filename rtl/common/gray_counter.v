// Gray-coded event counter
`default_nettype none

module gray_counter #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             event_in,
  output wire [WIDTH-1:0] gray
);

  reg [WIDTH-1:0] count, count_gray;

  always @(posedge clk)
    if (rst) begin
      count      <= {WIDTH{1'b0}};
      count_gray <= {WIDTH{1'b0}};
    end else if (event_in) begin
      count      <= count + 1'b1;
      count_gray <= (count + 1'b1) ^ ((count + 1'b1) >> 1);
    end

  assign gray = count_gray;

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(WIDTH)) gray_step (.clk(clk), .rst(rst), .gray(count_gray));
`endif

endmodule

`default_nettype wire
