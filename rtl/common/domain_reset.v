// Domain reset with peer acknowledge
`default_nettype none

module domain_reset #(
  parameter ACKS   = 1,
  parameter COPIES = 1
) (
  input  wire              clk,
  input  wire              arst,
  input  wire [ACKS-1:0]   peer_ack,
  output wire [COPIES-1:0] rst
);

  wire request;

  reset_sync request_sync (.clk(clk), .arst(arst), .rst(request));

  // Release only once every crossing FIFO peer has acknowledged
  // Each copy of the held flop takes the same inputs and changes in the same
  // cycle as the others. The copies serve loads far apart on the die and are
  // marked keep, or synthesis would merge them back into one.
  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
      reg held;

      (* keep *)
      always @(posedge clk or posedge arst)
        if (arst) held <= 1'b1;
        else if (request) held <= 1'b1;
        else if (&peer_ack) held <= 1'b0;

      assign rst[copy] = held;
    end
  endgenerate

endmodule

`default_nettype wire
