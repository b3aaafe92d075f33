// Registered first-word fall-through stage
`default_nettype none

module fwft_stage #(
  parameter WIDTH = 36,
  parameter COUNT_BITS = 10
) (
  input  wire                  clk,

  input  wire [WIDTH-1:0]      in_data,
  input  wire                  in_empty,
  input  wire [COUNT_BITS-1:0] in_count,
  input  wire                  in_ready,
  output wire                  in_read,

  output wire [WIDTH-1:0]      out_data,
  output wire                  out_empty,
  output reg  [COUNT_BITS-1:0] out_count,
  output reg                   out_ready,
  input  wire                  out_read
);

  // Landing register straight after the block RAM output
  // Nothing sits between the RAM and this register, because the RAM's own
  // clock-to-output takes most of a 125 MHz cycle.
  reg [WIDTH-1:0] landing;
  reg             landing_valid;

  // Three-word queue behind it, head in main
  reg [WIDTH-1:0] main_data, spare_data, extra_data;
  reg             main_valid, spare_valid, extra_valid;

  // Read only while at most two words are held or landing, so the word
  // landing next cycle always finds a free place
  wire [2:0] held = {2'b00, landing_valid} + {2'b00, main_valid}
                  + {2'b00, spare_valid} + {2'b00, extra_valid};

  assign in_read = in_ready & ~in_empty & (held <= 3'd2);

  wire take = main_valid & out_read;
  wire push = landing_valid;

  always @(posedge clk) begin
    out_count     <= in_count;
    out_ready     <= in_ready;
    landing       <= in_data;
    landing_valid <= in_read;

    // Drop held words while the source flushes
    if (!in_ready) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      extra_valid <= 1'b0;
    end else if (take) begin
      main_data   <= spare_valid ? spare_data : landing;
      main_valid  <= spare_valid | push;
      spare_data  <= extra_valid ? extra_data : landing;
      spare_valid <= extra_valid | (spare_valid & push);
      extra_data  <= landing;
      extra_valid <= extra_valid & push;
    end else if (push) begin
      if (!main_valid) begin
        main_data  <= landing;
        main_valid <= 1'b1;
      end else if (!spare_valid) begin
        spare_data  <= landing;
        spare_valid <= 1'b1;
      end else begin
        extra_data  <= landing;
        extra_valid <= 1'b1;
      end
    end
  end

  assign out_data  = main_data;
  assign out_empty = ~main_valid | ~out_ready;

endmodule

`default_nettype wire
