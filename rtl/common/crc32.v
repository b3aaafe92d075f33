// Ethernet CRC-32 step
`default_nettype none

module crc32 #(
  parameter BYTES = 1
) (
  input  wire [31:0]          crc_in,
  input  wire [8*BYTES-1:0]   data,
  input  wire [2:0]           count,
  output wire [31:0]          crc_out
);

  // Bit order: the register is kept in the reflected form of IEEE 802.3
  // (polynomial 0xEDB88320, start value 0xFFFFFFFF, no final inversion here).
  // Each byte enters least significant bit first, and bytes enter from the
  // top of data down, the earliest byte in data[8*BYTES-1 -: 8]. Only the
  // first count bytes are taken. The FCS sent on the wire is ~crc, low byte
  // first, and a frame checked through its FCS leaves 0xDEBB20E3.
  function [31:0] byte_step;
    input [31:0] crc;
    input [7:0]  value;
    integer bit_index;
    reg [31:0] next;
    begin
      next = crc;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        next = (next >> 1) ^ ((next[0] ^ value[bit_index]) ? 32'hEDB88320 : 32'h0);
      byte_step = next;
    end
  endfunction

  reg [31:0] result;
  integer i;

  always @(*) begin
    result = crc_in;
    for (i = 0; i < BYTES; i = i + 1)
      if (i < count)
        result = byte_step(result, data[8*(BYTES-1-i) +: 8]);
  end

  assign crc_out = result;

endmodule

`default_nettype wire
