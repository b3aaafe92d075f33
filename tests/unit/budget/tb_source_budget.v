// Budget stage unit testbench
`timescale 1ns/1ps
`default_nettype none

module tb_source_budget;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         word_valid = 1'b0;
  reg  [31:0] word = 32'd0;
  reg  [27:0] frame_stamp = 28'd0;
  reg         request = 1'b0;
  reg         frame_end = 1'b0;
  reg  [31:0] key = 32'd0;
  reg  [26:0] shape = {5'd15, 6'd16, 16'd200};
  reg         clear = 1'b0;
  reg  [27:0] stamp_gray = 28'd0;
  reg         read = 1'b0;
  reg  [1:0]  read_kind = 2'd0;
  reg  [9:0]  read_bucket = 10'd0;
  wire        answer, admit, read_valid;
  wire [31:0] read_data;
  wire [9:0]  read_count;

  always #5 clk = ~clk;

  source_budget dut (
    .clk(clk), .rst(rst),
    .word_valid(word_valid), .word(word), .frame_stamp(frame_stamp),
    .request(request), .frame_end(frame_end), .answer(answer), .admit(admit),
    .key(key), .shape(shape), .clear(clear), .stamp_gray(stamp_gray),
    .read(read), .read_kind(read_kind), .read_bucket(read_bucket),
    .read_valid(read_valid), .read_data(read_data), .read_count(read_count));

  integer errors = 0;
  integer checks = 0;
  integer cycles;
  integer worst_latency = 0;
  reg     decided;
  reg     asking = 1'b0;
  reg [31:0] value;

  // Shape word: rate R, burst B, slice s
  function [26:0] shape_of;
    input [15:0] rate;
    input [5:0]  burst;
    input [4:0]  slice;
    shape_of = {slice, burst, rate};
  endfunction

  task check;
    input [511:0] what;
    input [31:0]  got;
    input [31:0]  want;
    begin
      checks = checks + 1;
      if (got !== want) begin
        errors = errors + 1;
        $display("FAIL: %0s: got %0d (0x%0h), want %0d (0x%0h)", what, got, got, want, want);
      end else begin
        $display("  ok: %0s = %0d", what, got);
      end
    end
  endtask

  // Set the port's current stamp, bits 31:4, as the receive side would
  task set_now;
    input [27:0] now;
    begin
      @(negedge clk) stamp_gray = now ^ (now >> 1);
    end
  endtask

  // One fragment: two prefix words, the request after the rest of a short
  // frame, the answer, the frame end
  task fragment;
    input [63:0]  prefix;
    input [27:0]  stamp;
    input         want_admit;
    input [511:0] what;
    begin
      fragment_clearing(prefix, stamp, want_admit, 1'b0, what);
    end
  endtask

  // A clear inside the frame waits for its end
  task fragment_clearing;
    input [63:0]  prefix;
    input [27:0]  stamp;
    input         want_admit;
    input         clear_inside;
    input [511:0] what;
    begin
      @(negedge clk) begin word_valid = 1'b1; word = prefix[63:32]; frame_stamp = stamp; end
      @(negedge clk) begin word = prefix[31:0]; end
      @(negedge clk) begin word_valid = 1'b0; clear = clear_inside; end
      @(negedge clk) clear = 1'b0;
      repeat (11) @(negedge clk);
      request = 1'b1;
      asking  = 1'b1;
      @(negedge clk) request = 1'b0;
      decided = 1'b0;
      for (cycles = 1; cycles < 4000 && !decided; cycles = cycles + 1) begin
        @(posedge clk) #1;
        if (answer) begin
          decided = 1'b1;
          checks = checks + 1;
          if (admit !== want_admit) begin
            errors = errors + 1;
            $display("FAIL: %0s: %0s, want %0s", what, admit ? "admitted" : "refused",
                     want_admit ? "admitted" : "refused");
          end else begin
            $display("  ok: %0s: %0s after %0d cycles", what, admit ? "admitted" : "refused", cycles);
          end
          if (cycles > worst_latency)
            worst_latency = cycles;
        end
      end
      if (!decided) begin
        errors = errors + 1;
        $display("FAIL: %0s: no answer", what);
      end
      @(negedge clk) frame_end = 1'b1;
      @(negedge clk) begin frame_end = 1'b0; asking = 1'b0; end
      repeat (4) @(negedge clk);
    end
  endtask

  // One host read, answered through read_valid
  task host_read;
    input [1:0] kind;
    input [9:0] bucket;
    begin
      @(negedge clk) begin
        read_bucket = bucket;
        read_kind   = kind;
        read        = 1'b1;
      end
      decided = 1'b0;
      value   = 32'hDEADBEEF;
      for (cycles = 0; cycles < 100 && !decided; cycles = cycles + 1) begin
        @(posedge clk) #1;
        read = 1'b0;
        if (read_valid) begin
          decided = 1'b1;
          value   = read_data | {22'd0, read_count};
        end
      end
      if (!decided) begin
        errors = errors + 1;
        $display("FAIL: host read of kind %0d got no answer", kind);
      end
    end
  endtask

  // Write a shape, which asks for a clear as the host block does
  task write_shape;
    input [26:0] value;
    begin
      @(negedge clk) shape = value;
      clear_table;
    end
  endtask

  task clear_table;
    begin
      @(negedge clk) clear = 1'b1;
      @(negedge clk) clear = 1'b0;
      repeat (4) @(negedge clk);
    end
  endtask

  // Every answer belongs to a request
  always @(posedge clk)
    if (answer && !asking) begin
      errors = errors + 1;
      $display("FAIL: answer at %0t with no request waiting", $time);
    end

  localparam [63:0] SOURCE_A = 64'h20010DB800000001;
  localparam [63:0] SOURCE_B = 64'h20010DB800000002;

  initial begin
    $display("tb_source_budget: budget stage alone, core clock 100 MHz in simulation");

    key = 32'd0;
    set_now(28'd100);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    $display("power-on clear");
    @(negedge clk);
    host_read(2'd0, 10'h198);
    check("count read during the power-on clear", value, 32'd0);
    repeat (600) @(negedge clk);

    // Key 0, R = 128 (half a token per tick), B = 2, s = 4 (tick = stamp bits 14:4)
    write_shape(shape_of(16'd128, 6'd2, 5'd4));
    repeat (2100) @(negedge clk);

    // Spec example: with K = 0 the prefix 0x0000000000000001 falls in bucket 0x198
    $display("refusal and refill, key 0, R 128, B 2, s 4");
    set_now(28'd102);
    fragment(64'd1, 28'd100, 1'b1, "tick 100, full bucket");
    fragment(64'd1, 28'd100, 1'b1, "tick 100, second token");
    fragment(64'd1, 28'd100, 1'b0, "tick 100, empty");
    fragment(64'd1, 28'd101, 1'b0, "tick 101, half a token");
    fragment(64'd1, 28'd102, 1'b1, "tick 102, one token");
    host_read(2'd0, 10'h198);
    check("refused count of bucket 0x198", value, 32'd2);
    host_read(2'd0, 10'h199);
    check("refused count of an untouched bucket", value, 32'd0);
    host_read(2'd1, 10'd0);
    check("last refused prefix, high word", value, 32'd0);
    host_read(2'd2, 10'd0);
    check("last refused prefix, low word", value, 32'd1);

    $display("burst cap after a long gap");
    set_now(28'd200);
    fragment(64'd1, 28'd200, 1'b1, "tick 200, capped at two tokens");
    fragment(64'd1, 28'd200, 1'b1, "tick 200, second token");
    fragment(64'd1, 28'd200, 1'b0, "tick 200, burst used up");
    fragment(SOURCE_A, 28'd200, 1'b1, "another source, its own bucket");
    host_read(2'd0, 10'h198);
    check("refused count of bucket 0x198", value, 32'd3);

    $display("generation flip");
    fragment_clearing(64'd1, 28'd200, 1'b0, 1'b1, "clear inside the frame, old table");
    host_read(2'd0, 10'h198);
    check("refused count after the frame and its clear", value, 32'd0);
    fragment(64'd1, 28'd200, 1'b1, "after that frame, full again");
    repeat (2100) @(negedge clk);
    clear_table;
    host_read(2'd0, 10'h198);
    check("refused count after the clear", value, 32'd0);
    fragment(64'd1, 28'd200, 1'b1, "tick 200 after the clear, full again");
    fragment(64'd1, 28'd200, 1'b1, "tick 200 after the clear, second token");
    fragment(64'd1, 28'd200, 1'b0, "tick 200 after the clear, empty");
    host_read(2'd0, 10'h198);
    check("refused count after the clear and one refusal", value, 32'd1);

    // Spec example: with K = 1 the prefix 0 falls in bucket 0x16B. The key is
    // taken at the flip that its write asks for.
    $display("new key");
    key = 32'd1;
    set_now(28'd300);
    repeat (2100) @(negedge clk);
    clear_table;
    fragment(64'd0, 28'd300, 1'b1, "key 1, prefix 0, first token");
    fragment(64'd0, 28'd300, 1'b1, "key 1, prefix 0, second token");
    fragment(64'd0, 28'd300, 1'b0, "key 1, prefix 0, empty");
    host_read(2'd0, 10'h16B);
    check("refused count of bucket 0x16B", value, 32'd1);
    host_read(2'd1, 10'd0);
    check("last refused prefix, high word", value, 32'd0);
    host_read(2'd2, 10'd0);
    check("last refused prefix, low word", value, 32'd0);

    // Bucket of prefix 0 at tick 400 is empty. Half a wrap later the pass
    // writes it full and keeps its count. At tick 400 + 2049 the stored tick
    // alone would give one elapsed tick, half a token, and a refusal.
    $display("refresh pass");
    set_now(28'd400);
    repeat (2100) @(negedge clk);
    fragment(64'd0, 28'd400, 1'b1, "tick 400, first token");
    fragment(64'd0, 28'd400, 1'b1, "tick 400, second token");
    fragment(64'd0, 28'd400, 1'b0, "tick 400, empty");
    set_now(28'd400 + 28'd1100);
    repeat (2200) @(negedge clk);
    host_read(2'd0, 10'h16B);
    check("refused count kept by the refresh", value, 32'd2);
    set_now(28'd400 + 28'd2049);
    repeat (100) @(negedge clk);
    fragment(64'd0, 28'd400 + 28'd2049, 1'b1, "tick 2449, refreshed bucket");
    fragment(64'd0, 28'd400 + 28'd2049, 1'b1, "tick 2449, second token");
    fragment(64'd0, 28'd400 + 28'd2049, 1'b0, "tick 2449, empty");

    $display("slice 21");
    set_now(28'h0060000);
    write_shape(shape_of(16'd129, 6'd2, 5'd21));
    repeat (2100) @(negedge clk);
    fragment(SOURCE_B, 28'h0020000, 1'b1, "stamp tick 1, full");
    fragment(SOURCE_B, 28'h0020000, 1'b1, "stamp tick 1, second token");
    fragment(SOURCE_B, 28'h003FFFF, 1'b0, "same tick, empty");
    fragment(SOURCE_B, 28'h0040000, 1'b0, "tick 2, 129/256 token");
    fragment(SOURCE_B, 28'h0060000, 1'b1, "tick 3, 258/256 token");

    $display("worst answer latency %0d cycles", worst_latency);
    check("answer within ten cycles of the request", worst_latency <= 10, 32'd1);

    if (errors == 0)
      $display("PASS: tb_source_budget, %0d checks", checks);
    else
      $display("FAIL: tb_source_budget, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule

`default_nettype wire
