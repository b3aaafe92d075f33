// SECDED (72,64) Hsiao code
`default_nettype none

module secded72 (
  input  wire        clk,
  input  wire        rst,

  input  wire [63:0] encode_data,
  output wire [7:0]  encode_check,

  input  wire        decode_valid,
  input  wire [71:0] decode_word,
  input  wire        decode_flush,
  output reg         out_valid,
  output reg  [63:0] out_data,
  output reg         out_corrected,
  output reg         out_uncorrectable
);

  // Column of the parity-check matrix for codeword bit index. Data bits 0 to
  // 55 take the 56 weight-3 columns in ascending order, data bits 56 to 63
  // the eight rotations of 0x1F, and check bit j (codeword bit 64 + j) the
  // unit column j. Every row then has exactly 27 ones.
  function [7:0] column;
    input integer index;
    integer high, middle, low, count;
    begin
      column = 8'd0;
      if (index >= 64) begin
        column = 8'd1 << (index - 64);
      end else if (index >= 56) begin
        column = (8'h1F << (index - 56)) | (8'h1F >> (64 - index));
      end else begin
        count = 0;
        for (high = 2; high < 8; high = high + 1)
          for (middle = 1; middle < high; middle = middle + 1)
            for (low = 0; low < middle; low = low + 1) begin
              if (count == index)
                column = (8'd1 << high) | (8'd1 << middle) | (8'd1 << low);
              count = count + 1;
            end
      end
    end
  endfunction

  function [71:0] row_mask;
    input [2:0] row;
    integer index;
    reg [7:0] pattern;
    begin
      row_mask = 72'd0;
      for (index = 0; index < 72; index = index + 1) begin
        pattern = column(index);
        row_mask[index] = pattern[row];
      end
    end
  endfunction

  function [255:0] column_set;
    input integer first;
    integer index;
    begin
      column_set = 256'd0;
      for (index = first; index < 72; index = index + 1)
        column_set[column(index)] = 1'b1;
    end
  endfunction

  localparam [255:0] COLUMNS = column_set(0);

  // Encoder and syndrome rows
  wire [7:0] syndrome;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : rows
      localparam [71:0] MASK = row_mask(r);
      assign encode_check[r] = ^(encode_data & MASK[63:0]);
      assign syndrome[r]     = ^(decode_word & MASK);
    end
  endgenerate

  // Stage 1: syndrome
  reg        syndrome_valid;
  reg [7:0]  syndrome_q;
  reg [63:0] data_q;

  always @(posedge clk) begin
    if (rst || decode_flush)
      syndrome_valid <= 1'b0;
    else
      syndrome_valid <= decode_valid;
    syndrome_q <= syndrome;
    data_q     <= decode_word[63:0];
  end

  // Stage 2: correct and classify
  wire [63:0] flip;

  genvar b;
  generate
    for (b = 0; b < 64; b = b + 1) begin : bits
      localparam [7:0] COLUMN = column(b);
      assign flip[b] = (syndrome_q == COLUMN);
    end
  endgenerate

  wire single = COLUMNS[syndrome_q];
  wire error  = |syndrome_q;

  reg        class_valid, single_q, error_q;
  reg [63:0] corrected_q;

  always @(posedge clk) begin
    if (rst || decode_flush)
      class_valid <= 1'b0;
    else
      class_valid <= syndrome_valid;
    corrected_q <= data_q ^ flip;
    single_q    <= single;
    error_q     <= error;
  end

  // Stage 3: flags
  // The column lookup of the syndrome and the flag logic together missed
  // sram_clk, so the flags take a cycle of their own.
  always @(posedge clk) begin
    if (rst || decode_flush)
      out_valid <= 1'b0;
    else
      out_valid <= class_valid;
    out_data          <= corrected_q;
    out_corrected     <= single_q;
    out_uncorrectable <= error_q & ~single_q;
  end

endmodule

`default_nettype wire
