// RTL against gate-level block RAMs and multipliers
`timescale 1ps/1ps
`default_nettype none

module cell_tb;
  reg clk = 1'b0;
  reg clk_b = 1'b0;
  always #5000 clk = ~clk;

  // Offset so that the two clocks never share an edge
  initial begin
    #1234;
    forever #3500 clk_b = ~clk_b;
  end

  reg        we_a = 1'b0, we_b = 1'b0;
  reg [1:0]  byte_en = 2'b00;
  reg [11:0] addr_a = 12'd0, addr_b = 12'd0;
  reg [35:0] data_a = 36'd0;
  reg [17:0] data_b = 18'd0;

  wire [35:0] rtl36, gate36;
  wire [17:0] rtl18a, gate18a, rtl18b, gate18b, rtl_first, gate_first;
  wire [8:0]  rtl9, gate9;
  wire [3:0]  rtl4, gate4;
  wire [35:0] rtl_product, gate_product, rtl_signed, gate_signed;

  cell_suite rtl (.clk(clk), .clk_b(clk_b), .we_a(we_a), .we_b(we_b), .byte_en(byte_en), .addr_a(addr_a),
    .addr_b(addr_b), .data_a(data_a), .data_b(data_b), .read36(rtl36), .read18_a(rtl18a), .read18_b(rtl18b),
    .read9(rtl9), .read4(rtl4), .read_first(rtl_first), .product(rtl_product), .signed_product(rtl_signed));
  cell_suite_gate gate (.clk(clk), .clk_b(clk_b), .we_a(we_a), .we_b(we_b), .byte_en(byte_en), .addr_a(addr_a),
    .addr_b(addr_b), .data_a(data_a), .data_b(data_b), .read36(gate36), .read18_a(gate18a), .read18_b(gate18b),
    .read9(gate9), .read4(gate4), .read_first(gate_first), .product(gate_product),
    .signed_product(gate_signed));

  // Random traffic on a small address window so reads hit written words
  integer cycle;
  integer errors = 0;
  integer seed = 7;
  always @(negedge clk) begin
    we_a <= ($random(seed) & 3) != 0;
    byte_en <= $random(seed);
    addr_a <= $random(seed) & 12'h03F;
    data_a <= {$random(seed), $random(seed)};
  end
  always @(negedge clk_b) begin
    we_b <= ($random(seed) & 3) == 0;
    addr_b <= ($random(seed) & 12'h03F) | 12'h040;
    data_b <= $random(seed);
    if (($random(seed) & 1) == 0) addr_b <= $random(seed) & 12'h03F;
  end

  // Compare every read port 1 ns after its clock
  always @(posedge clk_b) #1000
    if (rtl36 !== gate36 || rtl18b !== gate18b) begin
      errors = errors + 1;
      if (errors <= 5) $display("cells: %0t clk_b: 36 %h/%h 18b %h/%h", $time, rtl36, gate36, rtl18b, gate18b);
    end
  always @(posedge clk) #1000
    if (rtl18a !== gate18a || rtl9 !== gate9 || rtl4 !== gate4 || rtl_first !== gate_first
        || rtl_product !== gate_product || rtl_signed !== gate_signed) begin
      errors = errors + 1;
      if (errors <= 5)
        $display("cells: %0t clk: 18a %h/%h 9 %h/%h 4 %h/%h first %h/%h product %h/%h signed %h/%h", $time,
                 rtl18a, gate18a, rtl9, gate9, rtl4, gate4, rtl_first, gate_first, rtl_product, gate_product,
                 rtl_signed, gate_signed);
    end

  initial begin
    for (cycle = 0; cycle < 20; cycle = cycle + 1) begin
      #1000000;
      $display("cells: %0d us, %0d mismatches", (cycle + 1), errors);
    end
    if (errors != 0) $fatal(1, "cells: verdict FAIL");
    $display("cells: verdict PASS");
    $finish;
  end
endmodule

`default_nettype wire
