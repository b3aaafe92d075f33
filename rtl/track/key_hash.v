// Keyed hash of the four index banks
`default_nettype none

module key_hash (
  input  wire         clk,
  input  wire [127:0] hash_keys,
  input  wire         start,
  input  wire         word_valid,
  input  wire [31:0]  word,
  input  wire         finish,
  output reg          done,
  output wire [43:0]  buckets,
  output wire [71:0]  tags
);

  reg [31:0] state [0:3];
  reg [1:0]  final_step;
  integer    b;

  function [31:0] rotl;
    input [31:0] value;
    input integer amount;
    begin
      rotl = (value << amount) | (value >> (32 - amount));
    end
  endfunction

  always @(posedge clk) begin
    done       <= 1'b0;
    final_step <= {final_step[0], finish};
    for (b = 0; b < 4; b = b + 1) begin
      if (start)
        state[b] <= hash_keys[32*b +: 32];
      else if (word_valid)
        state[b] <= rotl(state[b] ^ word, 7) + hash_keys[32*b +: 32];
      else if (final_step[0])
        state[b] <= state[b] ^ (state[b] >> 15);
      else if (final_step[1])
        state[b] <= state[b] + rotl(state[b], 11);
    end
    if (final_step[1])
      done <= 1'b1;
  end

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      assign buckets[11*g +: 11] = state[g][10:0];
      assign tags[18*g +: 18]    = state[g][28:11];
    end
  endgenerate

endmodule

`default_nettype wire
