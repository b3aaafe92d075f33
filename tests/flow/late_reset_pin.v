// Reset synchronizer asserted from a register and a late pin
`default_nettype none

module late_reset_pin (
  input  wire       a_clk,
  input  wire       b_clk,
  input  wire       b_arst,
  output reg  [3:0] b_count
);

  // Flush the read domain once every sixteen write clocks
  reg [3:0] a_count;
  reg       a_flush;

  always @(posedge a_clk) begin
    a_count <= a_count + 4'd1;
    a_flush <= a_count == 4'd0;
  end

  // Delay the pin through sixteen kept LUTs, so it arrives after the register
  wire [16:0] chain;

  assign chain[0] = b_arst;

  genvar i;
  generate
    for (i = 0; i < 16; i = i + 1) begin : buffers
      (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (.A(chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(chain[i + 1]));
    end
  endgenerate

  // Assert the read-domain reset from both
  wire b_rst;

  reset_sync b_reset (.clk(b_clk), .arst(chain[16] | a_flush), .rst(b_rst));

  always @(posedge b_clk)
    if (b_rst) b_count <= 4'd0;
    else b_count <= b_count + 4'd1;

endmodule

`default_nettype wire
