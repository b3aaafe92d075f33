// Registered answer path without flow control
`default_nettype none

module relay_pipe #(
  parameter WIDTH  = 64,
  parameter STAGES = 2
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             in_valid,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data
);

  reg             valid_q [0:STAGES-1];
  reg [WIDTH-1:0] data_q  [0:STAGES-1];
  integer         stage;

  always @(posedge clk) begin
    valid_q[0] <= in_valid & ~rst;
    data_q[0]  <= in_data;
    for (stage = 1; stage < STAGES; stage = stage + 1) begin
      valid_q[stage] <= valid_q[stage-1] & ~rst;
      data_q[stage]  <= data_q[stage-1];
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_data  = data_q[STAGES-1];

endmodule

`default_nettype wire
