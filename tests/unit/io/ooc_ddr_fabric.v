// Fabric stand-ins for the DDR I/O cells, for out-of-context timing only
`default_nettype none

module ooc_iddr (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);

  reg rise_bit, fall_bit;

  always @(posedge SCLK) begin
    rise_bit <= D & ~RST;
    Q0 <= rise_bit;
    Q1 <= fall_bit;
  end

  always @(negedge SCLK)
    fall_bit <= D & ~RST;

endmodule

module ooc_delay #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  wire A,
  output wire Z
);

  assign Z = A;

endmodule

module ooc_oddr (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output reg  Q
);

  reg first_bit, second_bit;

  always @(posedge SCLK) begin
    first_bit  <= D0 & ~RST;
    second_bit <= D1 & ~RST;
  end

  always @(negedge SCLK)
    Q <= first_bit ^ second_bit;

endmodule

`default_nettype wire
