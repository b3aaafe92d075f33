// Two-domain design for the flow checks
`default_nettype none

module crossing_pair (
  input  wire       a_clk,
  input  wire       a_rst,
  input  wire       a_write,
  input  wire [7:0] a_data,
  input  wire       a_level,
  input  wire       a_event,
  input  wire       b_clk,
  input  wire       b_arst,
  input  wire       b_read,
  output wire [7:0] b_data,
  output wire       b_empty,
  output wire       b_level,
  output wire       b_event,
  output reg  [7:0] b_sum
);

  // Reset of the read domain, asserted from the write domain too
  reg  a_flush;
  wire b_rst;

  always @(posedge a_clk)
    a_flush <= a_rst;

  reset_sync b_reset (.clk(b_clk), .arst(b_arst | a_flush), .rst(b_rst));

  // Frame data through a crossing FIFO
  /* verilator lint_off PINCONNECTEMPTY */
  xfifo #(.WIDTH(8), .ADDR_BITS(4)) fifo (
    .wr_clk(a_clk), .wr_rst(a_rst), .wr_en(a_write), .wr_data(a_data),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(), .wr_ready(), .wr_peer_ack(),
    .rd_clk(b_clk), .rd_rst(b_rst), .rd_en(b_read), .rd_data(b_data), .rd_empty(b_empty),
    .rd_count(), .rd_ready(), .rd_peer_ack());
  /* verilator lint_on PINCONNECTEMPTY */

  // Level through a bit synchronizer
  reg a_level_reg;

  always @(posedge a_clk)
    a_level_reg <= a_level;

  sync_bit level_sync (.clk(b_clk), .in(a_level_reg), .out(b_level));

  // Events through a Gray count
  wire [5:0] a_gray;

  gray_counter #(.WIDTH(6)) events (.clk(a_clk), .rst(a_rst), .event_in(a_event), .gray(a_gray));
  gray_count_sync #(.WIDTH(6)) event_sync (
    .clk(b_clk), .rst(b_rst), .source_gray(a_gray), .source_rst(a_rst), .event_out(b_event));

  // Sum of read data
  // With BAD_CROSSING the sum also takes the write-domain data register
  // straight into the read domain, which the crossing check must reject.
`ifdef BAD_CROSSING
  reg [7:0] a_data_reg;

  always @(posedge a_clk)
    a_data_reg <= a_data;

  wire [7:0] addend = b_data ^ a_data_reg;
`else
  wire [7:0] addend = b_data;
`endif

  always @(posedge b_clk)
    if (b_rst) b_sum <= 8'd0;
    else if (b_read && !b_empty) b_sum <= b_sum + addend;

endmodule

`default_nettype wire
