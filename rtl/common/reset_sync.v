// Reset synchronizer
`default_nettype none

module reset_sync (
  input  wire clk,
  input  wire arst,
  output wire rst
);

  (* async_reg = "true" *) reg [2:0] stages;

  // Assert at once and release three clocks later, so the domain enters
  // reset even while its clock is stopped.
  always @(posedge clk or posedge arst)
    if (arst)
      stages <= 3'b111;
    else
      stages <= {stages[1:0], 1'b0};

  assign rst = stages[2];

endmodule

`default_nettype wire
