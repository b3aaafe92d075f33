// Domain reset with peer acknowledge
`default_nettype none

module domain_reset #(
  parameter ACKS = 1
) (
  input  wire            clk,
  input  wire            arst,
  input  wire [ACKS-1:0] peer_ack,
  output wire            rst
);

  wire request;
  reg  held;

  reset_sync request_sync (.clk(clk), .arst(arst), .rst(request));

  // Release only once every crossing FIFO peer has acknowledged
  always @(posedge clk or posedge arst)
    if (arst) held <= 1'b1;
    else if (request) held <= 1'b1;
    else if (&peer_ack) held <= 1'b0;

  assign rst = held;

endmodule

`default_nettype wire
