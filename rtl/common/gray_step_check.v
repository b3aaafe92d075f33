// Gray step check
`default_nettype none

// Simulation only, instantiated under the same condition
`ifndef SYNTHESIS
module gray_step_check #(
  parameter WIDTH = 8
) (
  input wire             clk,
  input wire             rst,
  input wire [WIDTH-1:0] gray
);

  // Leave the check out of the design's line coverage
  /* verilator coverage_off */

  reg  [WIDTH-1:0] last;
  reg              last_valid;
  wire [WIDTH-1:0] change = gray ^ last;

  initial last_valid = 1'b0;

  // Stop on a change of more than one bit in one clock
  // A reset or clear may move the count by any amount, so the value that
  // follows one is not compared.
  always @(posedge clk) begin
    if (last_valid && (change & (change - 1'b1)) != {WIDTH{1'b0}})
      $fatal(1, "%m: Gray value went from %b to %b in one clock at %0t", last, gray, $time);
    last       <= gray;
    last_valid <= ~rst;
  end

endmodule
`endif

`default_nettype wire
