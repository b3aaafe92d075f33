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

  wire [4:0] pins = {rx_ctl, rxd};
  wire [4:0] delayed;
  wire [4:0] rise, fall;

  // Delay each input, then capture both edges of RXC in the I/O cell
  // The delay makes up for the insertion delay of RXC on the primary clock
  // network. DEL_VALUE must stay unset, because nextpnr replaces the tap
  // count of the mode with any DEL_VALUE given, even 0.
  genvar i;
  generate
    for (i = 0; i < 5; i = i + 1) begin : pin
      DELAYG #(.DEL_MODE("SCLK_CENTERED")) delay (.A(pins[i]), .Z(delayed[i]));
      IDDRX1F capture (
        .D(delayed[i]), .SCLK(rxc), .RST(1'b0),
        .Q0(rise[i]), .Q1(fall[i]));
    end
  endgenerate

  // Decode RX_DV and RX_ER, then register them in the fabric
  // The I/O cells sit at the pins, and the MAC's first decisions fan out
  // from RX_DV, so a register near the MAC takes the pin-to-logic route
  // out of the MAC's paths.
  reg [7:0] data_q;
  reg       valid_q, error_q;

  always @(posedge rxc) begin
    data_q  <= {fall[3:0], rise[3:0]};
    valid_q <= rise[4];
    error_q <= rise[4] ^ fall[4];
  end

  assign rx_data  = data_q;
  assign rx_valid = valid_q;
  assign rx_error = error_q;
  assign rx_clk   = rxc;

endmodule

`default_nettype wire
