// Index request link of one tracker
`default_nettype none

module index_link #(
  parameter WIDTH = 144
) (
  input  wire             clk,
  input  wire             rst,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire             in_delete,
  input  wire [WIDTH-1:0] in_data,
  input  wire             writes_idle,
  input  wire             answered,

  output reg              out_valid,
  output wire             out_coming,
  input  wire             out_ready,
  output reg  [WIDTH-1:0] out_data
);

  // One request at a time, so one credit, returned by the answer
  reg credit;

  // Hold a delete until every descriptor write of the pair has entered the
  // SRAM queue, because the freed slot may be claimed by another port at once
  assign in_ready = credit & (~in_delete | writes_idle) & ~rst;

  wire accept = in_valid & in_ready;

  // Sender, relay and receiver registers
  reg             send_valid, relay_valid;
  reg [WIDTH-1:0] send_data, relay_data;

  always @(posedge clk)
    if (rst) begin
      credit      <= 1'b1;
      send_valid  <= 1'b0;
      relay_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      credit      <= (credit & ~accept) | answered;
      send_valid  <= accept;
      relay_valid <= send_valid;
      if (relay_valid)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
    end

  // Announce a request in the cycle before the receive register takes it, so that the index can
  // register its grant
  assign out_coming = relay_valid;

  // Copy the relay valid for the enables of the receive register
  // Each copy enables a quarter of the request, where the relay valid alone would reach all of it,
  // and the copies are marked keep, or synthesis would merge them.
  localparam COPIES = 4;

  wire [COPIES-1:0] relay_load;

  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : relay_copy
      reg load;

      (* keep *)
      always @(posedge clk)
        if (rst) load <= 1'b0;
        else load <= send_valid;

      assign relay_load[copy] = load;
    end
  endgenerate

  integer position;

  always @(posedge clk) begin
    send_data  <= in_data;
    relay_data <= send_data;
    for (position = 0; position < WIDTH; position = position + 1)
      if (relay_load[position * COPIES / WIDTH])
        out_data[position] <= relay_data[position];
  end

endmodule

`default_nettype wire
