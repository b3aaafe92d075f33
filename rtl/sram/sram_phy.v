// SRAM pin interface
`default_nettype none

module sram_phy (
  input  wire        clk,
  input  wire        rst,

  input  wire        cmd_valid,
  input  wire        cmd_write,
  input  wire [19:0] cmd_addr,
  input  wire        wr_enable,
  input  wire [35:0] wr_data,
  output reg  [35:0] rd_data,

  output wire [19:0] sram_a,
  inout  wire [35:0] sram_dq,
  output wire        sram_clk,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv_ld_n
);

  // Every register below is an I/O-cell primitive, so that each one is packed
  // into the IOLOGIC of its pin. Inferred flops would be merged (the 36 output
  // enables are identical) or get their reset folded into a LUT, and the
  // packer then refuses them. An I/O cell has one clock and one LSR for its
  // input, output and tristate registers, so all of them use clk and rst.

  // Address and control
  genvar i;
  generate
    for (i = 0; i < 20; i = i + 1) begin : address
      OFS1P3IX address_reg (.D(cmd_addr[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(sram_a[i]));
    end
  endgenerate

  OFS1P3JX enable_reg (.D(~cmd_valid), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(sram_ce_n));
  OFS1P3JX write_reg (.D(~(cmd_valid & cmd_write)), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(sram_we_n));

  // Every cycle loads a new address, so bursts are never used.
  assign sram_adv_ld_n = 1'b0;

  // Forward the clock inverted: the SRAM samples half a cycle after the
  // address, data and controls change, which centres them on its edge.
  ODDRX1F clock_out (.D0(1'b0), .D1(1'b1), .SCLK(clk), .RST(1'b0), .Q(sram_clk));

  // Data pins
  wire [35:0] dq_out, dq_off, dq_pin, dq_in;

  generate
    for (i = 0; i < 36; i = i + 1) begin : data
      OFS1P3IX out_reg (.D(wr_data[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(dq_out[i]));
      OFS1P3JX off_reg (.D(~wr_enable), .SP(1'b1), .SCLK(clk), .PD(rst), .Q(dq_off[i]));
      BB pad (.I(dq_out[i]), .T(dq_off[i]), .O(dq_pin[i]), .B(sram_dq[i]));
      IFS1P3IX in_reg (.D(dq_pin[i]), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(dq_in[i]));
    end
  endgenerate

  // Move read data out of the I/O cells
  always @(posedge clk)
    rd_data <= dq_in;

endmodule

`default_nettype wire
