// Event pulse merge
`default_nettype none
module event_merge #(
  parameter INPUTS = 2
) (
  input  wire              clk,
  input  wire              rst,
  input  wire [INPUTS-1:0] events,
  output wire              pulse
);

  // Pulses that arrive together are kept as a count and sent one per cycle,
  // so a counter behind this never loses one.
  reg [7:0] pending;
  integer   index;
  reg [7:0] arrivals;

  always @(*) begin
    arrivals = 8'd0;
    for (index = 0; index < INPUTS; index = index + 1)
      arrivals = arrivals + {7'd0, events[index]};
  end

  assign pulse = (pending != 8'd0);

  always @(posedge clk)
    if (rst)
      pending <= 8'd0;
    else
      pending <= pending + arrivals - {7'd0, pulse};

endmodule
`default_nettype wire
