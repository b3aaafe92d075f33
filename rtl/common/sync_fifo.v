// Small synchronous FIFO
`default_nettype none
module sync_fifo #(
  parameter WIDTH = 64,
  parameter DEPTH_BITS = 4
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             write,
  input  wire [WIDTH-1:0] write_data,
  output wire             full,
  input  wire             read,
  output wire [WIDTH-1:0] read_data,
  output wire             empty
);

  reg [WIDTH-1:0]    memory [0:(1<<DEPTH_BITS)-1];
  reg [DEPTH_BITS:0] head, tail;

  assign empty     = (head == tail);
  assign full      = (tail - head) == (1 << DEPTH_BITS);
  assign read_data = memory[head[DEPTH_BITS-1:0]];

  // Store and advance
  always @(posedge clk) begin
    if (write && !full)
      memory[tail[DEPTH_BITS-1:0]] <= write_data;
    if (rst) begin
      head <= 0;
      tail <= 0;
    end else begin
      if (write && !full)
        tail <= tail + 1'b1;
      if (read && !empty)
        head <= head + 1'b1;
    end
  end

endmodule
`default_nettype wire
