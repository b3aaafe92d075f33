// Budget stage unit testbench
`timescale 1ns/1ps
`default_nettype none

module tb_source_budget;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         word_valid = 1'b0;
  reg  [31:0] word = 32'd0;
  reg  [31:0] frame_stamp = 32'd0;
  reg         frame_end = 1'b0;
  reg         enable = 1'b1;
  reg         request = 1'b0;
  reg         request_old = 1'b0;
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
    .word_valid(word_valid), .word(word), .frame_stamp(frame_stamp), .frame_end(frame_end),
    .enable(enable), .request(request), .request_old(request_old), .answer(answer), .admit(admit),
    .key(key), .shape(shape), .clear(clear), .stamp_gray(stamp_gray),
    .read(read), .read_kind(read_kind), .read_bucket(read_bucket),
    .read_valid(read_valid), .read_data(read_data), .read_count(read_count));

  integer errors = 0;
  integer checks = 0;
  integer cycles;
  integer latency;
  integer worst_latency = 0;
  integer count;
  integer offset;
  integer gap = 10;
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

  task check_true;
    input [511:0] what;
    input         condition;
    begin
      checks = checks + 1;
      if (condition !== 1'b1) begin
        errors = errors + 1;
        $display("FAIL: %0s", what);
      end else begin
        $display("  ok: %0s", what);
      end
    end
  endtask

  // Set the port's current byte stamp; bits 31:4 cross as a Gray count
  task set_now;
    input [31:0] now;
    begin
      @(negedge clk) stamp_gray = now[31:4] ^ (now[31:4] >> 1);
    end
  endtask

  // Hand over the two prefix words of a frame
  task hand_over;
    input [63:0] prefix;
    input [31:0] stamp;
    begin
      @(negedge clk) begin word_valid = 1'b1; word = prefix[63:32]; frame_stamp = stamp; end
      @(negedge clk) word = prefix[31:0];
      @(negedge clk) word_valid = 1'b0;
    end
  endtask

  // Ask for the decision and wait for it
  task decide;
    input         old;
    input         want_admit;
    input [511:0] what;
    begin
      @(negedge clk) begin request = 1'b1; request_old = old; asking = 1'b1; end
      @(negedge clk) request = 1'b0;
      decided = 1'b0;
      for (cycles = 1; cycles < 4000 && !decided; cycles = cycles + 1) begin
        @(posedge clk) #1;
        if (answer) begin
          decided = 1'b1;
          latency = cycles;
          checks  = checks + 1;
          if (admit !== want_admit) begin
            errors = errors + 1;
            $display("FAIL: %0s: %0s, want %0s", what, admit ? "admitted" : "refused",
                     want_admit ? "admitted" : "refused");
          end else begin
            $display("  ok: %0s: %0s after %0d cycles", what, admit ? "admitted" : "refused", cycles);
          end
        end
      end
      if (!decided) begin
        errors = errors + 1;
        $display("FAIL: %0s: no answer", what);
      end
      @(negedge clk) begin frame_end = 1'b1; request_old = 1'b0; end
      @(negedge clk) begin frame_end = 1'b0; asking = 1'b0; end
      repeat (4) @(negedge clk);
    end
  endtask

  // One short fragment: the prefix, the rest of the frame, the decision.
  // The port's current stamp follows the fragment's.
  task fragment;
    input [63:0]  prefix;
    input [31:0]  stamp;
    input         want_admit;
    input [511:0] what;
    begin
      set_now(stamp);
      hand_over(prefix, stamp);
      repeat (gap) @(negedge clk);
      decide(1'b0, want_admit, what);
      if (latency > worst_latency)
        worst_latency = latency;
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

  // The host takes the high word: kind 3, which gets no answer
  task host_take;
    begin
      @(negedge clk) begin
        read_kind = 2'd3;
        read      = 1'b1;
      end
      @(negedge clk) read = 1'b0;
      repeat (4) begin
        @(negedge clk);
        if (read_valid) begin
          errors = errors + 1;
          $display("FAIL: the take of the high word got an answer");
        end
      end
    end
  endtask

  task clear_table;
    begin
      @(negedge clk) clear = 1'b1;
      @(negedge clk) clear = 1'b0;
    end
  endtask

  // Write a shape, which asks for a clear as the host block does
  task write_shape;
    input [26:0] value;
    begin
      @(negedge clk) shape = value;
      clear_table;
      repeat (20) @(negedge clk);
    end
  endtask

  // Let the refresh pass visit every bucket
  task wait_pass;
    repeat (2200) @(negedge clk);
  endtask

  // Every answer belongs to a request
  always @(posedge clk)
    if (answer && !asking) begin
      errors = errors + 1;
      $display("FAIL: answer at %0t with no request waiting", $time);
    end

  // The generation never changes while a port-A update is in flight
  reg [4:0] last_generation;
  reg       was_updating;
  integer   flips = 0;

  always @(posedge clk) begin
    if (!rst && dut.generation !== last_generation) begin
      flips = flips + 1;
      if (was_updating) begin
        errors = errors + 1;
        $display("FAIL: generation flipped at %0t while an update was in flight", $time);
      end
    end
    last_generation <= dut.generation;
    was_updating    <= dut.working || dut.step != 7'd0;
  end

  localparam [63:0] SOURCE_A = 64'h20010DB800000001;
  localparam [63:0] SOURCE_B = 64'h20010DB800000002;

  // Stamps start from an unknown value; bits 3:0 of this one put a boundary
  // of the raw count 8 byte times after it
  localparam [31:0] BASE = 32'h9ABC_DEF8;

  // Stamp of the port at tick t of slice 4 from BASE, bits 3:0 zero
  function [31:0] now_at;
    input integer t;
    now_at = BASE + 32'd16 * t + 32'd8;
  endfunction

  integer first_clear, normal_latency, flips_before;
  reg [4:0] start_generation;

  initial begin
    $display("tb_source_budget: budget stage alone, core clock 100 MHz in simulation");

    key = 32'd0;
    set_now(BASE);
    repeat (4) @(negedge clk);
    rst = 1'b0;

    $display("power-on clear");
    @(negedge clk);
    host_read(2'd0, 10'h198);
    check("count read during the power-on clear", value, 32'd0);
    repeat (600) @(negedge clk);

    // Key 0, R = 128 (half a token per tick), B = 2, s = 4 (16 byte times a tick)
    write_shape(shape_of(16'd128, 6'd2, 5'd4));

    // With K = 0 the prefix 0x0000000000000001 falls in bucket 0x198
    $display("origin: ticks count from the first fragment after a clear");
    fragment(64'd1, BASE, 1'b1, "origin, full bucket");
    fragment(64'd1, BASE + 32'd15, 1'b1, "15 byte times on, tick 0, second token");
    fragment(64'd1, BASE + 32'd15, 1'b0, "tick 0, empty");
    fragment(64'd1, BASE + 32'd31, 1'b0, "tick 1 from the origin, half a token");
    fragment(64'd1, BASE + 32'd32, 1'b1, "tick 2 from the origin, one token");
    normal_latency = latency;
    host_read(2'd0, 10'h198);
    check("refused count of bucket 0x198", value, 32'd2);
    host_read(2'd0, 10'h199);
    check("refused count of an untouched bucket", value, 32'd0);
    host_read(2'd1, 10'd0);
    check("last refused prefix, high word", value, 32'd0);
    host_read(2'd2, 10'd0);
    check("low word before the host takes the high word", value, 32'd0);
    host_take;
    host_read(2'd2, 10'd0);
    check("last refused prefix, low word", value, 32'd1);

    $display("burst cap after a long gap");
    set_now(BASE + 32'd3200);
    fragment(64'd1, BASE + 32'd3200, 1'b1, "tick 200, capped at two tokens");
    fragment(64'd1, BASE + 32'd3200, 1'b1, "tick 200, second token");
    fragment(64'd1, BASE + 32'd3200, 1'b0, "tick 200, burst used up");
    fragment(SOURCE_A, BASE + 32'd3200, 1'b1, "another source, its own bucket");
    host_read(2'd0, 10'h198);
    check("refused count of bucket 0x198", value, 32'd3);

    $display("a fragment from before a flush");
    fragment(64'd1, BASE + 32'd3200, 1'b0, "tick 200, still empty");
    hand_over(64'd1, BASE + 32'd3200);
    repeat (gap) @(negedge clk);
    decide(1'b1, 1'b1, "marked old, admitted without an update");
    host_read(2'd0, 10'h198);
    check("refused count after the old fragment", value, 32'd4);
    fragment(64'd1, BASE + 32'd3200, 1'b0, "tick 200 after it, still empty");

    $display("a clear meets an update in flight");
    hand_over(64'd1, BASE + 32'd3200);
    repeat (gap) @(negedge clk);
    fork
      decide(1'b0, 1'b0, "request before the clear, old table");
      begin
        repeat (3) @(negedge clk);
        clear_table;
      end
    join
    host_read(2'd0, 10'h198);
    check("refused count after the flip", value, 32'd0);

    // The first fragment after the clear is marked old, so the next one sets the origin
    $display("new origin after the clear, 5 byte times after a raw boundary");
    hand_over(64'd1, BASE + 32'd4000);
    repeat (gap) @(negedge clk);
    decide(1'b1, 1'b1, "old fragment first, no origin from it");
    fragment(64'd1, BASE + 32'd5000 + 32'd5, 1'b1, "new origin, full again");
    fragment(64'd1, BASE + 32'd5005 + 32'd10, 1'b1, "tick 0 of the new origin, second token");
    fragment(64'd1, BASE + 32'd5005 + 32'd15, 1'b0, "tick 0, empty");
    fragment(64'd1, BASE + 32'd5005 + 32'd31, 1'b0, "tick 1, half a token");
    host_read(2'd0, 10'h198);
    check("refused count after the clear and two refusals", value, 32'd2);

    // With K = 1 the prefix 0 falls in bucket 0x16B. The key is written
    // after the fragment's prefix has been hashed.
    $display("recompute_flip: key written between the handoff and the request");
    hand_over(64'd0, BASE + 32'd8000);
    repeat (3) @(negedge clk);
    key = 32'd1;
    clear_table;
    repeat (gap - 5) @(negedge clk);
    decide(1'b0, 1'b1, "key 1, prefix 0, first token, hash computed again");
    check_true("the answer waits for the hash to be computed again", latency >= normal_latency + 7);
    check_true("the answer comes within 18 cycles", latency <= 18);
    fragment(64'd0, BASE + 32'd8000, 1'b1, "key 1, prefix 0, second token");
    check("the next fragment has the usual latency", latency, normal_latency);
    fragment(64'd0, BASE + 32'd8000, 1'b0, "key 1, prefix 0, empty");
    host_read(2'd0, 10'h16B);
    check("refused count of bucket 0x16B", value, 32'd1);
    host_read(2'd1, 10'd0);
    check("last refused prefix, high word", value, 32'd0);
    host_read(2'd2, 10'd0);
    check("low word kept until the host takes the high word", value, 32'd1);
    host_take;
    host_read(2'd2, 10'd0);
    check("last refused prefix, low word", value, 32'd0);

    $display("recompute_enable: enable changed between the handoff and the request");
    hand_over(64'd0, BASE + 32'd8000 + 32'd16);
    repeat (2) @(negedge clk) enable = 1'b0;
    @(negedge clk) enable = 1'b1;
    repeat (gap - 3) @(negedge clk);
    decide(1'b0, 1'b0, "tick 1, half a token");
    check_true("the answer waits for the hash to be computed again", latency >= normal_latency + 7);
    host_read(2'd0, 10'h16B);
    check("refused count of bucket 0x16B", value, 32'd2);

    $display("no recompute for a clear before the handoff");
    wait_pass;
    clear_table;
    repeat (5) @(negedge clk);
    fragment(64'd0, BASE + 32'd9000, 1'b1, "first fragment after the clear, full");
    check("usual latency", latency, normal_latency);

    // The bucket of prefix 0 is emptied at tick 0 of a fresh origin. Half a
    // wrap later the pass writes it full and keeps its count. At tick 2049
    // the stored tick alone would give one elapsed tick and half a token.
    $display("refresh pass");
    wait_pass;
    clear_table;
    repeat (5) @(negedge clk);
    fragment(64'd0, BASE, 1'b1, "origin at BASE, first token");
    fragment(64'd0, BASE, 1'b1, "second token");
    fragment(64'd0, BASE, 1'b0, "tick 0, empty");
    set_now(now_at(1100));
    wait_pass;
    host_read(2'd0, 10'h16B);
    check("refused count kept by the refresh", value, 32'd1);
    set_now(now_at(2049));
    repeat (100) @(negedge clk);
    fragment(64'd0, now_at(2049), 1'b1, "tick 2049, refreshed bucket");
    fragment(64'd0, now_at(2049), 1'b1, "tick 2049, second token");
    fragment(64'd0, now_at(2049), 1'b0, "tick 2049, empty");

    // The crossed count has odd parity at every odd tick of now_at, so the
    // pass must decode it at both parities. At ages of 1,100 and 1,101
    // ticks the bucket is half a wrap old and written full.
    $display("pass_parity: refresh pass at both parities of the crossed count");
    for (count = 0; count < 2; count = count + 1) begin
      wait_pass;
      clear_table;
      repeat (5) @(negedge clk);
      set_now(BASE);
      fragment(64'd0, BASE, 1'b1, "origin, first token");
      fragment(64'd0, BASE, 1'b1, "second token");
      fragment(64'd0, BASE, 1'b0, "tick 0, empty");
      set_now(now_at(1100 + count));
      wait_pass;
      set_now(now_at(2049));
      repeat (40) @(negedge clk);
      $display("  age %0d", 1100 + count);
      fragment(64'd0, now_at(2049), 1'b1, "tick 2049, refreshed bucket");
    end

    // Ages of 1,023 and 1,984 ticks leave the bucket alone, 1,024 and
    // 1,983 set it full. A fragment at tick 2,049 after the last update
    // tells the two apart: one elapsed tick on the stored time, or a full
    // bucket. now_at puts the stamp 8 byte times past the tick boundary of
    // the origin, so a now taken without the origin's bits 3:0 would be a
    // tick late.
    $display("pass_age_negative: refresh pass ages at the boundaries");
    for (count = 0; count < 4; count = count + 1) begin
      wait_pass;
      clear_table;
      repeat (5) @(negedge clk);
      set_now(BASE);
      fragment(64'd0, BASE, 1'b1, "origin, first token");
      fragment(64'd0, BASE, 1'b1, "second token");
      fragment(64'd0, BASE, 1'b0, "tick 0, empty");
      offset = count == 0 ? 1023 : count == 1 ? 1024 : count == 2 ? 1983 : 1984;
      set_now(now_at(offset));
      wait_pass;
      set_now(now_at(2049));
      repeat (40) @(negedge clk);
      $display("  age %0d", offset);
      fragment(64'd0, now_at(2049), offset == 1024 || offset == 1983,
               "tick 2049, full only where the pass took the age as old");
    end

    $display("pass_disabled: refresh pass with the budget disabled");
    wait_pass;
    clear_table;
    repeat (5) @(negedge clk);
    fragment(64'd0, BASE, 1'b1, "origin, first token");
    fragment(64'd0, BASE, 1'b1, "second token");
    enable = 1'b0;
    set_now(now_at(1100));
    wait_pass;
    set_now(now_at(2049));
    repeat (40) @(negedge clk);
    enable = 1'b1;
    repeat (4) @(negedge clk);
    fragment(64'd0, now_at(2049), 1'b1, "tick 2049, refreshed while disabled");
    fragment(64'd0, now_at(2049), 1'b1, "second token");
    fragment(64'd0, now_at(2049), 1'b0, "empty");

    $display("refused count saturates at 63");
    for (count = 0; count < 515; count = count + 1) begin
      hand_over(64'd0, now_at(2049));
      repeat (gap) @(negedge clk);
      @(negedge clk) begin request = 1'b1; asking = 1'b1; end
      @(negedge clk) request = 1'b0;
      @(posedge answer);
      @(negedge clk) frame_end = 1'b1;
      @(negedge clk) begin frame_end = 1'b0; asking = 1'b0; end
    end
    host_read(2'd0, 10'h16B);
    check("refused count at saturation", value, 32'd63);

    // A clear at each cycle of an update: the fragment is decided on the
    // old table, and the next ones on the cleared table, so the update's
    // write never lands after the flip
    $display("flip_in_flight: a clear in each cycle of an update");
    for (offset = 1; offset < 13; offset = offset + 1) begin
      wait_pass;
      clear_table;
      repeat (5) @(negedge clk);
      set_now(BASE + 32'd16000);
      fragment(SOURCE_B, BASE + 32'd16000, 1'b1, "origin, first token");
      hand_over(SOURCE_B, BASE + 32'd16000);
      repeat (gap) @(negedge clk);
      fork
        decide(1'b0, 1'b1, "second token, old table");
        begin
          repeat (offset) @(negedge clk);
          clear_table;
        end
      join
      fragment(SOURCE_B, BASE + 32'd16000, 1'b1, "after the clear, full");
      fragment(SOURCE_B, BASE + 32'd16000, 1'b1, "after the clear, second token");
      fragment(SOURCE_B, BASE + 32'd16000, 1'b0, "after the clear, empty");
    end

    // After a clear the bucket of prefix 0 is stale until the pass reaches
    // it. A fragment takes a token from it while the pass visits it, from
    // several visits before to just after; the pass must not write the
    // bucket full over the fragment's update.
    $display("pass_meets_update: a pass visit on the bucket of an update");
    for (offset = -1; offset < 8; offset = offset + 1) begin
      wait_pass;
      clear_table;
      repeat (5) @(negedge clk);
      set_now(BASE + 32'd17000);
      hand_over(64'd0, BASE + 32'd17000);
      repeat (gap) @(negedge clk);
      wait (dut.pass_visit[9:0] == ((10'h16B - offset) & 10'h3FF));
      decide(1'b0, 1'b1, "first token from the stale bucket");
      fragment(64'd0, BASE + 32'd17000, 1'b1, "second token");
      fragment(64'd0, BASE + 32'd17000, 1'b0, "empty, no refill written by the pass");
    end

    // Each of 32 clears a pass apart, and the generation is back where it
    // started. The bucket emptied before the first must be full.
    $display("clear_flip: generation wrap");
    wait_pass;
    clear_table;
    repeat (5) @(negedge clk);
    fragment(SOURCE_A, BASE + 32'd20000, 1'b1, "origin, first token");
    fragment(SOURCE_A, BASE + 32'd20000, 1'b1, "second token");
    fragment(SOURCE_A, BASE + 32'd20000, 1'b0, "empty");
    flips_before   = flips;
    start_generation = dut.generation;
    for (count = 0; count < 32; count = count + 1) begin
      wait_pass;
      clear_table;
    end
    repeat (20) @(negedge clk);
    check("32 flips", flips - flips_before, 32'd32);
    check("generation back where it started", dut.generation, start_generation);
    fragment(SOURCE_A, BASE + 32'd20000, 1'b1, "after the wrap, full");
    fragment(SOURCE_A, BASE + 32'd20000, 1'b1, "after the wrap, second token");

    // Bucket of SOURCE_A is emptied, the pass is then just past it, and
    // clears follow about 180 cycles apart, about as fast as a receive clock
    // can stop, run and stop again. Each takes effect at once, the fragment after it
    // is answered as usual, and the bucket is still full after the eighth,
    // before the pass has been round.
    $display("clear_flip: clears in quick succession take effect at once");
    wait_pass;
    clear_table;
    repeat (5) @(negedge clk);
    fragment(SOURCE_A, BASE + 32'd24000, 1'b1, "origin, first token");
    fragment(SOURCE_A, BASE + 32'd24000, 1'b1, "second token");
    fragment(SOURCE_A, BASE + 32'd24000, 1'b0, "empty");
    wait_pass;
    wait (dut.pass_visit == dut.a_address + 10'd2);
    first_clear  = $time;
    flips_before = flips;
    for (count = 0; count < 8; count = count + 1) begin
      clear_table;
      repeat (100) @(negedge clk);
      check("the clear has flipped", flips - flips_before, count + 1);
      fragment(64'd0, BASE + 32'd24000, 1'b1, "after a quick clear, full");
      check_true("answer as usual after a quick clear", latency <= normal_latency + 2);
      repeat (180 - 100 - 40) @(negedge clk);
    end
    check_true("eight clears within one pass", ($time - first_clear) / 10 < 2048);
    fragment(SOURCE_A, BASE + 32'd24000, 1'b1, "after the eighth clear, full");
    fragment(SOURCE_A, BASE + 32'd24000, 1'b1, "after the eighth clear, second token");
    fragment(SOURCE_A, BASE + 32'd24000, 1'b0, "after the eighth clear, empty");
    wait_pass;

    $display("slice 21");
    write_shape(shape_of(16'd129, 6'd2, 5'd21));
    set_now(32'h0060_0000);
    fragment(SOURCE_B, 32'h0020_0000, 1'b1, "origin, full");
    fragment(SOURCE_B, 32'h0020_0000, 1'b1, "tick 0, second token");
    fragment(SOURCE_B, 32'h003F_FFFF, 1'b0, "same tick, empty");
    fragment(SOURCE_B, 32'h0040_0000, 1'b0, "tick 1, 129/256 token");
    fragment(SOURCE_B, 32'h0060_0000, 1'b1, "tick 2, 258/256 token");

    // A frame that is no fragment ends before its slice walk does, and
    // the next fragment's walk starts while the last pairs of the first
    // are in flight. The fragment must wait for its own tick (2, with
    // 2/256 token) rather than take the first frame's (1,022, full).
    $display("walk_overlap: a fragment's walk starts behind another frame's");
    for (offset = 12; offset < 15; offset = offset + 1) begin
      set_now(32'h7FE0_0000);
      hand_over(SOURCE_A, 32'h7FE0_0000);
      @(negedge clk) frame_end = 1'b1;
      @(negedge clk) frame_end = 1'b0;
      repeat (offset) @(negedge clk);
      hand_over(SOURCE_B, 32'h0060_0000);
      decide(1'b0, 1'b0, "tick 2 of its own stamp, refused");
    end

    $display("worst answer latency %0d cycles", worst_latency);
    check_true("answer within 14 cycles of the request", worst_latency <= 14);

    if (errors == 0)
      $display("PASS: tb_source_budget, %0d checks", checks);
    else
      $display("FAIL: tb_source_budget, %0d of %0d checks failed", errors, checks);
    $finish;
  end

endmodule

`default_nettype wire
