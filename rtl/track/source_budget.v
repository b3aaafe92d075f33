// Per-source fragment budget
`default_nettype none

module source_budget (
  input  wire        clk,
  input  wire        rst,

  // Walker
  input  wire        word_valid,
  input  wire [31:0] word,
  input  wire [31:0] frame_stamp,
  input  wire        frame_end,
  input  wire        enable,
  input  wire        request,
  input  wire        request_old,
  output reg         answer,
  output reg         admit,

  // Configuration and clears
  input  wire [31:0] key,
  input  wire [26:0] shape,
  input  wire        clear,

  // Bits 31:4 of the port's byte stamp, Gray-coded in the receive clock
  input  wire [27:0] stamp_gray,

  // Host reads: kind 0 bucket count, 1 and 2 last refused prefix, 3 the
  // host took the high word. The answers are zero outside the cycle of
  // read_valid, and kind 3 has none.
  input  wire        read,
  input  wire [1:0]  read_kind,
  input  wire [9:0]  read_bucket,
  output reg         read_valid,
  output reg  [31:0] read_data,
  output wire [9:0]  read_count
);

  // Bucket: [35:31] generation, [30:25] refused count, [24:14] tick, [13:0] tokens in 1/256
  localparam [35:0] INIT_WORD = {5'd0, 6'd0, 11'd0, 6'd16, 8'd0};

  // Table, two 1K x 18 block RAMs in true dual-port mode
  // Port A serves the fragments and the lower half of the power-on clear,
  // port B the refresh pass, the host reads and the upper half.
  (* no_rw_check *)
  reg [35:0] table_memory [0:1023];

  reg        a_enable, a_write;
  reg [9:0]  a_address;
  reg [35:0] a_write_data, a_read_data;
  wire       a_port_enable, a_port_write;
  wire [9:0] a_port_address;
  wire       b_enable, b_write;
  wire [9:0] b_address;
  reg [35:0] b_write_data, b_read_data;

  always @(posedge clk)
    if (a_port_enable) begin
      if (a_port_write)
        table_memory[a_port_address] <= a_write_data;
      a_read_data <= table_memory[a_port_address];
    end

  always @(posedge clk)
    if (b_enable) begin
      if (b_write)
        table_memory[b_address] <= b_write_data;
      b_read_data <= table_memory[b_address];
    end

  // Settings in force, taken at each generation flip
  reg  [31:0] key_copy;
  reg  [21:0] shape_copy;
  reg  [3:0]  last_pair;
  reg         phase;
  reg  [4:0]  generation;

  wire [15:0] rate  = shape_copy[15:0];
  wire [5:0]  burst = shape_copy[21:16];
  wire [13:0] cap   = {burst, 8'd0};

  // Origin, the stamp of the first fragment decided after a clear
  reg  [31:0] origin;
  reg         origin_valid;

  // Prefix words
  // The pair rotates through word_low, which feeds the hash lane, so that a
  // hash can be computed again from the same words. The high word ends in
  // word_high and the low word in word_low.
  reg  [31:0] word_low, word_high;
  reg         first_word, word_step, word_last;
  reg  [2:0]  redo;
  wire        rotate = redo[1] || redo[2];

  always @(posedge clk) begin
    word_step <= word_valid || rotate;
    word_last <= (word_valid && !first_word) || redo[2];
    if (word_valid || rotate) begin
      word_high <= word_low;
      word_low  <= word_valid ? word : word_high;
    end
    if (word_valid)
      first_word <= 1'b0;
    if (frame_end || rst)
      first_word <= 1'b1;
  end

  // Hash lane
  // The lane is zero before it takes the key, then takes each word and
  // applies the three finishing pairs, h ^= h >> 15 and h += rotl(h, 11),
  // one pair per cycle. Every step uses the one adder.
  reg  [2:0]  finish;
  reg         hash_done;
  reg  [31:0] hash;
  wire        key_step  = (word_valid && first_word) || redo[1];
  wire        finishing = |finish;
  wire [31:0] mixed     = hash ^ word_low;
  wire [31:0] folded    = hash ^ {15'd0, hash[31:15]};
  wire [31:0] addend_a  = word_step ? {mixed[24:0], mixed[31:25]} : folded;
  wire [31:0] addend_b  = finishing ? {folded[20:0], folded[31:21]} : key_copy;

  always @(posedge clk) begin
    if (frame_end || redo[0] || rst)
      hash <= 32'd0;
    else if (key_step || word_step || finishing)
      hash <= addend_a + addend_b;

    finish <= {finish[1:0], word_step && word_last};
    if (finish[2])
      hash_done <= 1'b1;
    if (key_step || redo[0] || rst)
      finish <= 3'd0;
    if (key_step || rst)
      hash_done <= 1'b0;
  end

  // Walk engine
  // One walk at a time subtracts the origin from a stamp, two bits a cycle
  // from bit 0 up, and keeps bits s+10 to s of the difference: a fragment's
  // stamp from its first prefix word, and otherwise the port's current
  // stamp. The pairs are placed so that the last one ends on bit s+10, the
  // first taking a zero below bit 0 where s is even. A flip or a new origin
  // stops the walk, and only a current-stamp walk that started after them
  // gives a tick. A pair is shifted into place in one cycle, picked in the
  // next and subtracted in the third.
  // The current stamp is a snapshot of the Gray count, whose stamp bits 3:0
  // are zero. With the count's parity as Gray bit 3 they are zero in binary
  // too, the parity of all Gray bits is zero, and each binary bit is the
  // parity of the Gray bits below it.
  reg         walk_busy, walk_fragment, tick_ready, tick_zero, now_valid;
  reg  [3:0]  pair;
  reg  [10:0] tick, now_tick;
  (* async_reg = "true" *) reg [27:0] gray_meta;
  reg  [27:0] gray_sync, now_gray;
  wire [31:0] gray_wide  = {now_gray, ^now_gray, 3'd0};
  wire        walk_start = word_valid && first_word;

  // Shift each half of a word left in a multiplier, so that pair j of the
  // word lands on product bits 16 and 17. The halves carry one bit below
  // them, a zero for the lower half. A one moves down a shift register two
  // places a pair, from bit 32 or 31: bits 32 to 17 are the lower half's
  // operand, and bits 16 to 0 the upper half's. The lower half never needs
  // a shift of 0, so register bit 16 feeds the upper half alone, and the
  // half that does not hold the pair is multiplied by zero.
  reg         shift_valid, shift_first, shift_last, shift_fragment;
  reg  [32:0] shift;
  wire [16:0] shift_lower = {shift[32:17], 1'b0};
  wire [16:0] shift_upper = shift[16:0];
  /* verilator lint_off UNUSEDSIGNAL */
  wire [33:0] stamp_lower  = {frame_stamp[15:0], 1'b0} * shift_lower;
  wire [33:0] stamp_upper  = frame_stamp[31:15] * shift_upper;
  wire [33:0] origin_lower = {origin[15:0], 1'b0} * shift_lower;
  wire [33:0] origin_upper = origin[31:15] * shift_upper;
  wire [33:0] gray_lower   = {gray_wide[15:0], 1'b0} * shift_lower;
  wire [33:0] gray_upper   = gray_wide[31:15] * shift_upper;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pair j of each word, low bit first
  reg         pick_valid, pick_first, pick_last, pick_fragment;
  reg         stamp_low, stamp_high, origin_low, origin_high, gray_low, gray_high;

  // Subtraction state
  reg         walk_borrow, gray_parity;
  reg  [8:0]  collected;

  // Subtract the pair, from no borrow and even parity at the first
  wire        borrow_in    = walk_borrow && !pick_first;
  wire        parity_in    = gray_parity && !pick_first;
  wire        minuend_low  = pick_fragment ? stamp_low : parity_in;
  wire        minuend_high = pick_fragment ? stamp_high : parity_in ^ gray_low;
  wire        borrow_mid   = (!minuend_low && origin_low) || (minuend_low == origin_low && borrow_in);
  wire        borrow_out   = (!minuend_high && origin_high) || (minuend_high == origin_high && borrow_mid);
  wire        difference_low  = minuend_low ^ origin_low ^ borrow_in;
  wire        difference_high = minuend_high ^ origin_high ^ borrow_mid;
  wire [10:0] walk_result  = {difference_high, difference_low, collected};

  // Requests and clears
  // A flip waits while an update of the port is in flight, from its request
  // to its port-A write, and a request that arrives while a flip waits is
  // taken after it. A flip never waits for the pass. A generation comes
  // back 32 flips after it was left, and the clears of one port are too
  // sparse to give 32 flips within a pass, so by then the pass has
  // rewritten every bucket of it.
  // Port A steps, one-hot: 0 read, 1 register, 2 elapsed, 3 product,
  // 4 refill, 5 decide and answer, 6 write
  reg  [6:0]  step;
  reg         request_pending, working, clear_pending, initializing;
  reg         discard, enable_seen;
  wire        a_hold     = |step;
  wire        flip       = clear_pending && !working && !a_hold && !initializing;
  wire        accept     = request_pending && !clear_pending && !working && !initializing;
  wire        fire       = working && redo == 3'd0 && !discard && hash_done && (tick_ready || tick_zero);
  wire        origin_set = accept && !request_old && !origin_valid;

  always @(posedge clk) begin
    gray_meta <= stamp_gray;
    gray_sync <= gray_meta;

    // Start a fragment's walk, or else a current-tick walk when idle
    if (walk_start) begin
      walk_busy     <= 1'b1;
      walk_fragment <= 1'b1;
    end else if (!walk_busy) begin
      walk_busy     <= 1'b1;
      walk_fragment <= 1'b0;
      now_gray      <= gray_sync;
    end

    // Shift and pick
    shift_valid    <= walk_busy && !walk_start;
    shift_first    <= pair == 4'd0;
    shift_last     <= pair == last_pair;
    shift_fragment <= walk_fragment;
    shift          <= pair == 4'd0 ? {phase, !phase, 31'd0} : shift >> 2;
    pick_valid     <= shift_valid && !walk_start;
    pick_first     <= shift_first;
    pick_last      <= shift_last;
    pick_fragment  <= shift_fragment;
    {stamp_high, stamp_low}   <= stamp_upper[17:16] | stamp_lower[17:16];
    {origin_high, origin_low} <= origin_upper[17:16] | origin_lower[17:16];
    {gray_high, gray_low}     <= gray_upper[17:16] | gray_lower[17:16];
    if (walk_start || !walk_busy) begin
      pair <= 4'd0;
    end else begin
      pair <= pair + 4'd1;
      if (pair == last_pair)
        walk_busy <= 1'b0;
    end

    // Subtract
    if (pick_valid) begin
      collected   <= {difference_high, difference_low, collected[8:2]};
      walk_borrow <= borrow_out;
      gray_parity <= parity_in ^ gray_low ^ gray_high;
      if (pick_last) begin
        if (pick_fragment) begin
          tick       <= walk_result;
          tick_ready <= 1'b1;
        end else begin
          now_tick  <= walk_result;
          now_valid <= origin_valid;
        end
      end
    end

    // Drop the pairs in flight of a walk that a fragment's walk stops, and
    // any tick that the last of them would give
    if (walk_start)
      tick_ready <= 1'b0;

    // Stop the walk at a flip or a new origin, whose fragment is at tick 0
    if (flip || origin_set) begin
      shift_valid <= 1'b0;
      pick_valid <= 1'b0;
      now_valid  <= 1'b0;
      if (!walk_start)
        walk_busy <= 1'b0;
    end
    if (origin_set)
      tick <= 11'd0;
    if (rst) begin
      walk_busy  <= 1'b0;
      shift_valid <= 1'b0;
      pick_valid <= 1'b0;
      tick_ready <= 1'b0;
      now_valid  <= 1'b0;
    end
  end

  // Decision datapath
  reg  [35:0] bucket_word;
  reg  [10:0] elapsed;
  reg  [13:0] tokens;
  reg  [5:0]  refused;
  reg  [26:0] refill;
  reg  [13:0] level;
  reg  [63:0] last_refused;

  // A stale bucket is full. It gets 512 elapsed ticks, which by the burst
  // rule refill any burst from empty.
  wire        stale        = bucket_word[35:31] != generation;
  wire [10:0] difference   = tick - bucket_word[24:14];
  wire [14:0] level_sum    = {1'b0, tokens} + {1'b0, refill[13:0]};
  wire        level_capped = (|refill[26:14]) || level_sum[14:8] >= {1'b0, burst};
  wire        take         = |level[13:8];
  wire [5:0]  refused_next = refused + {5'd0, !take && !(&refused)};
  wire [5:0]  whole_next   = level[13:8] - {5'd0, take};

  always @(posedge clk) begin
    answer <= 1'b0;

    if (step[1])
      bucket_word <= a_read_data;

    if (step[2]) begin
      elapsed <= {difference[10], difference[9] | stale, difference[8:0]};
      tokens  <= bucket_word[13:0];
      if (stale)
        refused <= 6'd0;
      else
        refused <= bucket_word[30:25];
    end

    if (step[3])
      refill <= elapsed * rate;

    if (step[4]) begin
      level[13:8] <= level_capped ? burst : level_sum[13:8];
      if (level_capped)
        level[7:0] <= 8'd0;
      else
        level[7:0] <= level_sum[7:0];
    end

    if (step[5]) begin
      a_write_data <= {generation, refused_next, tick, whole_next, level[7:0]};
      answer       <= 1'b1;
      admit        <= take;
      if (!take)
        last_refused <= {word_high, word_low};
    end

    // Admit a fragment from before its port's flush without touching the table
    if (accept && request_old) begin
      answer <= 1'b1;
      admit  <= 1'b1;
    end

    if (rst) begin
      answer       <= 1'b0;
      a_write_data <= INIT_WORD;
      last_refused <= 64'd0;
    end
  end

  // Pass position, also the power-on clear's
  reg  [9:0]  pass_visit, read_visit;
  reg         pass_check;

  always @(posedge clk) begin
    a_enable <= 1'b0;
    a_write  <= 1'b0;

    if (request)
      request_pending <= 1'b1;

    // A clear during the power-on clear is covered by it
    if (clear && !initializing)
      clear_pending <= 1'b1;
    if (flip) begin
      generation            <= generation + 5'd1;
      key_copy              <= key;
      shape_copy            <= shape[21:0];
      last_pair             <= shape[26:23] + 4'd5;
      phase                 <= !shape[22];
      origin_valid          <= 1'b0;
      clear_pending         <= clear;
    end
    if (initializing) begin
      key_copy   <= key;
      shape_copy <= shape[21:0];
      last_pair  <= shape[26:23] + 4'd5;
      phase      <= !shape[22];
    end

    // Compute the hash again where a flip or an enable change came after
    // the prefix was handed over and before the request was taken
    enable_seen <= enable;
    if (walk_start)
      discard <= 1'b0;
    if ((flip || enable != enable_seen) && !working)
      discard <= 1'b1;
    redo <= {redo[1:0], working && discard};
    if (working && discard)
      discard <= 1'b0;

    // Take a request, and the first one after a clear as the origin
    if (accept) begin
      request_pending <= 1'b0;
      working         <= !request_old;
      tick_zero       <= !origin_valid;
    end
    if (origin_set) begin
      origin       <= frame_stamp;
      origin_valid <= 1'b1;
    end

    step <= {step[5:0], fire};
    if (fire) begin
      working   <= 1'b0;
      a_address <= hash[9:0];
      a_enable  <= 1'b1;
    end
    if (step[5]) begin
      a_enable <= 1'b1;
      a_write  <= 1'b1;
    end

    if (initializing && pass_visit[8:0] == 9'd511)
      initializing <= 1'b0;

    if (rst) begin
      a_enable        <= 1'b0;
      a_write         <= 1'b0;
      initializing    <= 1'b1;
      generation      <= 5'd0;
      clear_pending   <= 1'b0;
      request_pending <= 1'b0;
      working         <= 1'b0;
      origin_valid    <= 1'b0;
      discard         <= 1'b0;
      redo            <= 3'd0;
      step            <= 7'd0;
    end
  end

  // Refresh pass on port B
  // A read slot and a write slot alternate, and a host read takes a read
  // slot without moving the pass on. A bucket read in one read slot is
  // checked two cycles later and written in the next write slot. The pass
  // drops its write if port A holds the bucket in the cycle of the read or
  // of the write. Port A holds a bucket for seven cycles, longer than the
  // pass's window, so it cannot hold it only in between, and its next update
  // comes much later, so its address in the write cycle is the one it held.
  // A host read waits while port A holds a bucket.
  // The power-on clear writes buckets n and 512 + n together.
  reg         slot, pass_read, read_hold, check_hold, write_pending;
  reg         host_pending, host_check, host_answer;
  reg  [9:0]  host_bucket;
  reg  [9:0]  check_visit;
  /* verilator lint_off UNUSEDSIGNAL */
  // The pass needs no tokens
  reg  [35:0] pass_word;
  reg  [31:0] low_pending, low_capture;
  reg  [5:0]  count_word;
  wire        host_go    = host_pending && !slot && !a_hold && !initializing;
  wire        pass_go    = !slot && !host_go && !initializing;
  wire        meets_a    = (check_hold || a_hold) && a_address == check_visit;
  wire        pass_stale = pass_word[35:31] != generation;
  wire [10:0] pass_age   = now_tick - pass_word[24:14];
  /* verilator lint_on UNUSEDSIGNAL */

  // Ages from half the wrap to 1,983 ticks are old; 1,984 and above are a
  // stamp later than the crossed one, so young
  wire        pass_old   = now_valid && pass_age[10] && !(&pass_age[9:6]);

  assign a_port_enable  = initializing || a_enable;
  assign a_port_write   = initializing || a_write;
  assign a_port_address = initializing ? {1'b0, pass_visit[8:0]} : a_address;
  assign b_enable       = initializing || !slot || (write_pending && !meets_a);
  assign b_write        = initializing || slot;
  assign b_address      = slot ? check_visit : host_go ? host_bucket : pass_visit;
  assign read_count     = {4'd0, count_word};

  always @(posedge clk) begin
    pass_read   <= pass_go;
    pass_check  <= pass_read;
    host_check  <= host_go;
    host_answer <= host_check;
    pass_word   <= b_read_data;
    read_valid  <= 1'b0;
    read_data   <= 32'd0;
    count_word  <= 6'd0;

    if (initializing) begin
      pass_visit <= pass_visit + 10'd1;
    end else begin
      if (!host_go)
        slot <= ~slot;
      if (pass_go) begin
        read_visit <= pass_visit;
        read_hold  <= a_hold;
        pass_visit <= pass_visit + 10'd1;
      end
      if (slot)
        write_pending <= 1'b0;
    end

    // Write a stale bucket full with no count, and one half a wrap old full with its count
    if (pass_check) begin
      check_visit   <= read_visit;
      check_hold    <= read_hold;
      write_pending <= pass_stale || pass_old;
      b_write_data  <= {generation, pass_word[30:25] & {6{!pass_stale}}, now_tick, cap};
    end

    // Bucket counts, zero for a stale bucket and during the power-on clear
    if (host_go)
      host_pending <= 1'b0;
    if (host_answer) begin
      read_valid <= 1'b1;
      if (!pass_stale)
        count_word <= pass_word[30:25];
    end

    // Last refused prefix, the low word kept for the read after the high word
    // A fetch of the high word only sets the low word aside, because the
    // host target fetches ahead of the host. The word read as low is
    // replaced when the host takes the high word.
    if (read) begin
      case (read_kind)
        2'd0: begin
          host_bucket  <= read_bucket;
          host_pending <= !initializing;
          read_valid   <= initializing;
        end
        2'd1: begin
          read_valid  <= 1'b1;
          read_data   <= last_refused[63:32];
          low_pending <= last_refused[31:0];
        end
        2'd2: begin
          read_valid <= 1'b1;
          read_data  <= low_capture;
        end
        default:
          low_capture <= low_pending;
      endcase
    end

    if (rst) begin
      slot          <= 1'b0;
      pass_visit    <= 10'd512;
      write_pending <= 1'b0;
      pass_read     <= 1'b0;
      pass_check    <= 1'b0;
      host_pending  <= 1'b0;
      host_check    <= 1'b0;
      host_answer   <= 1'b0;
      read_valid    <= 1'b0;
      low_capture   <= 32'd0;
      b_write_data  <= INIT_WORD;
    end
  end

endmodule

`default_nettype wire
