// CRC-32 step testbench
`timescale 1ps/1ps

module tb_crc32;

  integer errors = 0;

  // Byte step
  reg  [31:0] byte_crc;
  reg  [7:0]  byte_data;
  wire [31:0] byte_next;

  crc32 #(.BYTES(1)) byte_step (
    .crc_in(byte_crc), .data(byte_data), .count(3'd1), .crc_out(byte_next));

  // Word step with a byte count
  reg  [31:0] word_crc;
  reg  [31:0] word_data;
  reg  [2:0]  word_count;
  wire [31:0] word_next;

  crc32 #(.BYTES(4)) word_step (
    .crc_in(word_crc), .data(word_data), .count(word_count), .crc_out(word_next));

  reg [7:0] message [0:15];
  integer   i;
  reg [31:0] fcs;

  initial begin
    $display("crc32 test: check value of \"123456789\" and the FCS residue");
    for (i = 0; i < 9; i = i + 1) message[i] = "1" + i;

    // Byte by byte
    byte_crc = 32'hFFFFFFFF;
    for (i = 0; i < 9; i = i + 1) begin
      byte_data = message[i];
      #1 byte_crc = byte_next;
    end
    $display("  byte step: %h", ~byte_crc);
    if (~byte_crc !== 32'hCBF43926) errors = errors + 1;

    // Words, the last one with one byte
    word_crc = 32'hFFFFFFFF;
    word_data = {message[0], message[1], message[2], message[3]}; word_count = 4;
    #1 word_crc = word_next;
    word_data = {message[4], message[5], message[6], message[7]};
    #1 word_crc = word_next;
    word_data = {message[8], 24'hA5A5A5}; word_count = 1;
    #1 word_crc = word_next;
    $display("  word step: %h", ~word_crc);
    if (~word_crc !== 32'hCBF43926) errors = errors + 1;

    // FCS appended low byte first leaves the residue
    fcs = ~word_crc;
    word_data = {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]}; word_count = 4;
    #1 word_crc = word_next;
    $display("  residue: %h", word_crc);
    if (word_crc !== 32'hDEBB20E3) errors = errors + 1;

    // A zero count leaves the register alone
    word_count = 0;
    #1 if (word_next !== word_crc) errors = errors + 1;

    if (errors == 0) $display("PASS crc32");
    else $display("FAIL crc32: %0d errors", errors);
    $finish;
  end

endmodule
