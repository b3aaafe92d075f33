// RGMII receive cells
`default_nettype none

module rgmii_rx (
  input  wire       rxc,
  input  wire [3:0] rxd,
  input  wire       rx_ctl,
  output wire       rx_clk,
  output wire [7:0] rx_data,
  output wire       rx_valid,
  output wire       rx_error
);

  wire ctl_rise, ctl_fall;

  // Capture both edges of RXC in the I/O cells
  // The PHY delays RXC into the data eye, so no input delay is added here.
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : data_bit
      IDDRX1F capture (
        .D(rxd[i]), .SCLK(rxc), .RST(1'b0),
        .Q0(rx_data[i]), .Q1(rx_data[i+4]));
    end
  endgenerate

  IDDRX1F capture_ctl (
    .D(rx_ctl), .SCLK(rxc), .RST(1'b0),
    .Q0(ctl_rise), .Q1(ctl_fall));

  // Decode RX_DV and RX_ER
  assign rx_valid = ctl_rise;
  assign rx_error = ctl_rise ^ ctl_fall;
  assign rx_clk = rxc;

endmodule

`default_nettype wire
