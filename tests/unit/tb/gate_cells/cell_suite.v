// Block RAM shapes and multipliers for the gate cell model check
`default_nettype none

module cell_suite (
  input  wire        clk,
  input  wire        clk_b,
  input  wire        we_a,
  input  wire        we_b,
  input  wire [1:0]  byte_en,
  input  wire [11:0] addr_a,
  input  wire [11:0] addr_b,
  input  wire [35:0] data_a,
  input  wire [17:0] data_b,
  output reg  [35:0] read36,
  output reg  [17:0] read18_a,
  output reg  [17:0] read18_b,
  output reg  [8:0]  read9,
  output reg  [3:0]  read4,
  output reg  [17:0] read_first,
  output reg  [35:0] product,
  output reg  [35:0] signed_product
);

  // Simple dual port, 512 x 36, two clocks
  (* ram_style = "block" *) reg [35:0] wide [0:511];
  always @(posedge clk)
    if (we_a) wide[addr_a[8:0]] <= data_a;
  always @(posedge clk_b)
    read36 <= wide[addr_b[8:0]];

  // True dual port, 1024 x 18, byte enables on port A
  (* ram_style = "block" *) reg [17:0] dual [0:1023];
  always @(posedge clk) begin
    if (we_a && byte_en[0]) dual[addr_a[9:0]][8:0] <= data_a[8:0];
    if (we_a && byte_en[1]) dual[addr_a[9:0]][17:9] <= data_a[17:9];
    read18_a <= dual[addr_a[9:0]];
  end
  always @(posedge clk_b) begin
    if (we_b) dual[addr_b[9:0]] <= data_b;
    read18_b <= dual[addr_b[9:0]];
  end

  // 2048 x 9 and 4096 x 4, write first
  (* ram_style = "block" *) reg [8:0] narrow9 [0:2047];
  (* ram_style = "block" *) reg [3:0] narrow4 [0:4095];
  always @(posedge clk) begin
    if (we_a) narrow9[addr_a[10:0]] <= data_a[8:0];
    read9 <= we_a ? data_a[8:0] : narrow9[addr_a[10:0]];
    if (we_a) narrow4[addr_a] <= data_a[3:0];
    read4 <= we_a ? data_a[3:0] : narrow4[addr_a];
  end

  // 1024 x 18, read before write, initialized
  (* ram_style = "block" *) reg [17:0] first [0:1023];
  // Start every array known, so RTL and netlist can be compared from the first read
  integer index;
  initial begin
    for (index = 0; index < 512; index = index + 1)
      wide[index] = 36'd0;
    for (index = 0; index < 1024; index = index + 1) begin
      dual[index] = 18'd0;
      first[index] = index * 37 + 5;
    end
    for (index = 0; index < 2048; index = index + 1)
      narrow9[index] = 9'd0;
    for (index = 0; index < 4096; index = index + 1)
      narrow4[index] = 4'd0;
  end
  always @(posedge clk) begin
    if (we_a) first[addr_a[9:0]] <= data_a[17:0];
    read_first <= first[addr_a[9:0]];
  end

  // Unsigned and signed 18 x 18 products
  always @(posedge clk) begin
    product <= data_a[17:0] * data_b;
    signed_product <= $signed(data_a[35:18]) * $signed(data_b);
  end

endmodule

`default_nettype wire
