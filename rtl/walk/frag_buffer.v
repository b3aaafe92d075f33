// Fragment buffer
`default_nettype none

module frag_buffer (
  input  wire        clk,
  input  wire        write,
  input  wire [11:0] write_address,
  input  wire [31:0] write_data,
  input  wire [11:0] read_address,
  output reg  [31:0] read_data
);

  // The walker writes only outside the words the tracker may read, so no
  // read-during-write bypass is built.
  (* no_rw_check *)
  reg [31:0] memory [0:4095];

  always @(posedge clk)
    if (write)
      memory[write_address] <= write_data;

  always @(posedge clk)
    read_data <= memory[read_address];

endmodule

`default_nettype wire
