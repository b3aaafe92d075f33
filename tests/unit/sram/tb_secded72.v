// SECDED (72,64) testbench
`timescale 1ns/1ps
`default_nettype none

module tb_secded72;

  reg         clk, rst, decode_valid, decode_flush;
  reg  [63:0] encode_data;
  reg  [71:0] decode_word;
  wire [7:0]  encode_check;
  wire        out_valid, out_corrected, out_uncorrectable;
  wire [63:0] out_data;

  secded72 dut (
    .clk               (clk),
    .rst               (rst),
    .encode_data       (encode_data),
    .encode_check      (encode_check),
    .decode_valid      (decode_valid),
    .decode_word       (decode_word),
    .decode_flush      (decode_flush),
    .out_valid         (out_valid),
    .out_data          (out_data),
    .out_corrected     (out_corrected),
    .out_uncorrectable (out_uncorrectable)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Expected results, three cycles behind the inputs (syndrome, correction, flags)
  reg [63:0] expect_data  [0:3];
  reg [1:0]  expect_class [0:3];
  reg        expect_valid [0:3];
  integer    failures, checked, sent;
  integer    seed, word, first, second, stage;
  reg [63:0] data;
  reg [71:0] codeword;

  task fail;
    input [8*48-1:0] what;
    begin
      failures = failures + 1;
      if (failures <= 10)
        $display("FAIL %0t ns: %0s", $time, what);
    end
  endtask

  // Compare the word that entered three stages ago
  always @(posedge clk) begin
    if (!rst && out_valid !== expect_valid[3]) begin
      fail("valid out of step");
    end else if (!rst && out_valid) begin
      checked = checked + 1;
      if (expect_class[3] == 2'd2) begin
        if (out_uncorrectable !== 1'b1 || out_corrected !== 1'b0)
          fail("double error not flagged");
      end else if (out_data !== expect_data[3]) begin
        fail("data wrong");
      end else if (out_corrected !== (expect_class[3] == 2'd1) || out_uncorrectable !== 1'b0) begin
        fail("flags wrong");
      end
    end
    for (stage = 3; stage > 0; stage = stage - 1) begin
      expect_data[stage]  = expect_data[stage-1];
      expect_class[stage] = expect_class[stage-1];
      expect_valid[stage] = expect_valid[stage-1];
    end
    expect_valid[0] = 1'b0;
  end

  task send;
    input [71:0] word_in;
    input [63:0] data_in;
    input [1:0]  class_in;
    begin
      decode_word     <= word_in;
      decode_valid    <= 1'b1;
      expect_data[0]  = data_in;
      expect_class[0] = class_in;
      expect_valid[0] = 1'b1;
      sent = sent + 1;
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    failures = 0; checked = 0; sent = 0; seed = 7;
    expect_valid[0] = 1'b0; expect_valid[1] = 1'b0; expect_valid[2] = 1'b0;
    rst = 1'b1; decode_valid = 1'b0; decode_flush = 1'b0; decode_word = 72'd0; encode_data = 64'd0;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;

    $display("secded72: every single and double error on 24 data words");
    for (word = 0; word < 24; word = word + 1) begin
      if (word == 0)
        data = 64'd0;
      else if (word == 1)
        data = {64{1'b1}};
      else
        data = {$random(seed), $random(seed)};
      encode_data = data;
      #1;
      codeword = {encode_check, data};
      send(codeword, data, 2'd0);
      for (first = 0; first < 72; first = first + 1) begin
        send(codeword ^ (72'd1 << first), data, 2'd1);
        for (second = first + 1; second < 72; second = second + 1)
          send(codeword ^ (72'd1 << first) ^ (72'd1 << second), data, 2'd2);
      end
      if (word % 6 == 5)
        $display("  %0d words, %0d codewords checked, %0d failures", word + 1, checked, failures);
    end
    decode_valid <= 1'b0;
    repeat (2) @(posedge clk);
    #1;

    // A flush drops every stage
    send(codeword, data, 2'd0);
    decode_valid <= 1'b0;
    decode_flush <= 1'b1;
    expect_valid[0] = 1'b0;
    expect_valid[1] = 1'b0;
    expect_valid[2] = 1'b0;
    expect_valid[3] = 1'b0;
    @(posedge clk);
    #1 decode_flush <= 1'b0;
    repeat (4) @(posedge clk);

    $display("  %0d sent, %0d checked", sent, checked);
    if (checked != sent - 1)
      fail("results missing");
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d failures", failures);
    $finish;
  end

endmodule

`default_nettype wire
