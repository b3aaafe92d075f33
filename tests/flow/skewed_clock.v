// Register pair on a clock delayed through LUTs
`default_nettype none

module skewed_clock (
  input  wire clk,
  input  wire d,
  output reg  q_late,
  output reg  q_back
);

  // Delay the clock through twelve kept LUTs
  wire [12:0] chain;

  assign chain[0] = clk;

  genvar i;
  generate
    for (i = 0; i < 12; i = i + 1) begin : buffers
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
    end
  endgenerate

  wire late_clk = chain[12];

  // Launch on the late clock and capture on the early one, which fails hold
  reg launch, late_launch;

  always @(posedge clk)
    launch <= d;

  always @(posedge late_clk) begin
    q_late      <= launch;
    late_launch <= d;
  end

  always @(posedge clk)
    q_back <= late_launch;

endmodule

`default_nettype wire
