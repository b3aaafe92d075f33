// RGMII transmit cells
`default_nettype none

module rgmii_tx (
  input  wire       tx_clk,
  input  wire [7:0] tx_data,
  input  wire       tx_enable,
  input  wire       tx_error,
  output wire       txc,
  output wire [3:0] txd,
  output wire       tx_ctl
);

  // Drive data and control from the I/O cells
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : data_bit
      ODDRX1F launch (
        .D0(tx_data[i]), .D1(tx_data[i+4]), .SCLK(tx_clk), .RST(1'b0),
        .Q(txd[i]));
    end
  endgenerate

  ODDRX1F launch_ctl (
    .D0(tx_enable), .D1(tx_enable ^ tx_error), .SCLK(tx_clk), .RST(1'b0),
    .Q(tx_ctl));

  // Forward TXC edge-aligned
  // The PHY adds the TX delay, so TXC leaves through the same cell type and
  // path as the data.
  ODDRX1F launch_clock (
    .D0(1'b1), .D1(1'b0), .SCLK(tx_clk), .RST(1'b0),
    .Q(txc));

endmodule

`default_nettype wire
