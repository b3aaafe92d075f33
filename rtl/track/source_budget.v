// Per-source fragment budget
`default_nettype none

module source_budget (
  input  wire        clk,
  input  wire        rst,

  // Walker
  input  wire        word_valid,
  input  wire [31:0] word,
  input  wire [27:0] frame_stamp,
  input  wire        request,
  input  wire        frame_end,
  output reg         answer,
  output reg         admit,

  // Configuration and clears
  input  wire [31:0] key,
  input  wire [26:0] shape,
  input  wire        clear,

  // Bits 31:4 of the port's byte stamp, Gray-coded in the receive clock
  input  wire [27:0] stamp_gray,

  // Host reads: kind 0 bucket count, 1 and 2 last refused prefix. The
  // answers are zero outside the cycle of read_valid.
  input  wire        read,
  input  wire [1:0]  read_kind,
  input  wire [9:0]  read_bucket,
  output reg         read_valid,
  output wire [31:0] read_data,
  output wire [9:0]  read_count
);

  // Bucket: [35] generation, [34:25] refused count, [24:14] tick, [13:0] tokens in 1/256
  localparam [35:0] INIT_WORD = {1'b0, 10'd0, 11'd0, 6'd16, 8'd0};

  // Table, two 1K x 18 block RAMs in true dual-port mode
  // Port A serves the fragments, the host reads and the first half of the
  // power-on clear, port B the refresh pass and the second half.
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

  // Frame state
  // A frame is open from its first prefix word to its end. A clear waits for
  // the end of an open frame and the key and the shape are copied only when
  // the generation flips, so a fragment is decided wholly with one key, shape
  // and table. Every write of the key or a shape asks for a clear.
  reg         frame_open;
  reg         low_next;
  reg  [31:0] key_copy;
  reg  [26:0] shape_copy;
  reg  [27:0] stamp_copy;
  reg  [31:0] word_copy;
  reg         word_step;
  reg  [63:0] prefix_copy;

  wire [15:0] rate  = shape_copy[15:0];
  wire [5:0]  burst = shape_copy[21:16];
  wire [13:0] cap   = {burst, 8'd0};

  // Hash lane
  // The lane is zero while no frame is open and takes the key in the cycle
  // of the first prefix word. It then takes each word as it arrives and
  // applies the three finishing pairs, h ^= h >> 15 and h += rotl(h, 11),
  // one pair per cycle. Every step uses the one adder.
  reg  [1:0]  finish_step;
  reg         hash_done;
  reg  [31:0] hash;
  wire        finishing = finish_step != 2'd0;
  wire [31:0] mixed     = hash ^ word_copy;
  wire [31:0] folded    = hash ^ {15'd0, hash[31:15]};
  wire [31:0] addend_a  = word_step ? {mixed[24:0], mixed[31:25]} : folded;
  wire [31:0] addend_b  = finishing ? {folded[20:0], folded[31:21]} : key_copy;

  always @(posedge clk) begin
    if (!frame_open && !word_valid)
      hash <= 32'd0;
    else if (!hash_done && (word_step || finishing || !frame_open))
      hash <= addend_a + addend_b;
    if (word_step && !low_next)
      finish_step <= 2'd1;
    else if (finishing)
      finish_step <= finish_step + 2'd1;
    if (finish_step == 2'd3)
      hash_done <= 1'b1;
    if (frame_end || rst) begin
      finish_step <= 2'd0;
      hash_done   <= 1'b0;
    end
  end

  // Decision steps, one-hot: 0 read, 1 register, 2 elapsed, 3 product,
  // 4 refill, 5 decide and answer, 6 write
  reg  [6:0]  step;
  wire        busy   = |step;
  wire [4:0]  slice  = shape_copy[26:22];

  // Tick state
  (* async_reg = "true" *) reg [27:0] gray_meta;
  reg [27:0] gray_sync;
  reg [27:0] now_snapshot;
  reg [4:0]  tick_index, now_index;
  reg        fragment_walk, tick_ready, now_parity, now_loading, now_valid;
  reg [9:0]  now_shift;
  reg [10:0] tick, now_tick;

  // Clears and the sweep after each
  // A sweep ends when the pass has checked the bucket that it checked first
  // after the flip once more, so every bucket was read after the flip.
  reg         generation;
  reg         initializing;
  reg         clear_pending;
  reg         sweeping, sweep_marked;
  reg  [9:0]  sweep_mark;
  reg         request_pending;
  reg         slot;
  wire        flip     = clear_pending && !sweeping && !frame_open && !word_valid && !busy && !initializing;
  wire        start    = request_pending && hash_done && tick_ready && !(clear_pending && sweeping) &&
                         !busy && !initializing && slot;

  // Take the prefix words, the stamp, and the key and shape at each flip
  always @(posedge clk) begin
    word_step <= word_valid;
    if (word_valid) begin
      word_copy  <= word;
      frame_open <= 1'b1;
      low_next   <= ~low_next;
      if (!low_next)
        stamp_copy <= frame_stamp;
    end
    if (word_step) begin
      if (low_next)
        prefix_copy[63:32] <= word_copy;
      else
        prefix_copy[31:0] <= word_copy;
    end
    if (flip || initializing) begin
      key_copy   <= key;
      shape_copy <= shape;
    end
    if (frame_end) begin
      frame_open <= 1'b0;
      low_next   <= 1'b0;
    end
    if (rst) begin
      frame_open <= 1'b0;
      low_next   <= 1'b0;
      word_step  <= 1'b0;
    end
  end

  // Ticks
  // Two walks slice the fragment's stamp and the port's current stamp into
  // ticks, a bit per cycle. The fragment's walk starts with its first prefix
  // word and takes eleven cycles. The port's stamp arrives as a Gray count,
  // so its walk goes down from bit 31 and carries the parity of the bits
  // above, and it starts again as soon as it ends. A flip starts it again
  // too, and the pass judges ages only by a walk that started after the
  // last flip. Stamp bits 31:4 sit at positions 31:4.
  wire [31:0] fragment_bits = {stamp_copy, 4'd0};
  wire [31:0] now_bits      = {now_snapshot, 4'd0};
  wire        tick_bit      = fragment_bits[tick_index];
  wire        now_bit       = now_parity ^ now_bits[now_index];

  always @(posedge clk) begin
    if (word_valid && !low_next) begin
      fragment_walk <= 1'b1;
      tick_ready    <= 1'b0;
      tick_index    <= slice;
    end else if (fragment_walk) begin
      tick       <= {tick_bit, tick[10:1]};
      tick_index <= tick_index + 5'd1;
      if (tick_index == slice + 5'd10) begin
        fragment_walk <= 1'b0;
        tick_ready    <= 1'b1;
      end
    end
    if (rst) begin
      fragment_walk <= 1'b0;
      tick_ready    <= 1'b0;
    end
  end

  always @(posedge clk) begin
    gray_meta <= stamp_gray;
    gray_sync <= gray_meta;

    if (now_loading) begin
      now_snapshot <= gray_sync;
      now_index    <= 5'd31;
      now_parity   <= 1'b0;
      now_loading  <= 1'b0;
    end else begin
      now_parity <= now_bit;
      now_shift  <= {now_shift[8:0], now_bit};
      now_index  <= now_index - 5'd1;
      if (now_index == slice) begin
        now_tick    <= {now_shift, now_bit};
        now_valid   <= 1'b1;
        now_loading <= 1'b1;
      end
    end
    if (flip || rst) begin
      now_loading <= 1'b1;
      now_valid   <= 1'b0;
    end
  end

  // Answers to the host, zero outside the answer cycle
  reg  [31:0] read_word;
  reg  [9:0]  count_word;

  assign read_data  = read_word;
  assign read_count = count_word;

  // Refresh pass state
  reg  [9:0]  pass_bucket, write_bucket;
  reg         pass_read, pass_check;
  reg         read_conflict, write_conflict, write_pending;
  /* verilator lint_off UNUSEDSIGNAL */
  // The pass needs no tokens
  reg  [35:0] pass_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Host reads of a bucket count go through the decision steps on port A
  // and write nothing
  reg         host_pending, host_item;
  reg  [9:0]  host_bucket;
  wire        host_start    = host_pending && !start && !busy && !initializing && slot;
  wire        read_collides = busy && !host_item && a_address == pass_bucket;
  wire        pass_stale     = pass_word[35] != generation;
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the half-wrap bit of the age matters
  wire [10:0] pass_age       = now_tick - pass_word[24:14];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [9:0]  pass_refused   = pass_stale ? 10'd0 : pass_word[34:25];

  // Decision datapath
  reg  [35:0] bucket_word;
  reg  [10:0] elapsed;
  reg  [13:0] tokens;
  reg  [9:0]  refused;
  reg  [26:0] refill;
  reg  [13:0] level;
  reg  [31:0] low_capture;
  reg  [63:0] last_refused;

  // A stale bucket is full. It gets 512 elapsed ticks, which by the burst
  // rule refill any burst from empty.
  wire        stale        = bucket_word[35] != generation;
  wire [10:0] difference   = tick - bucket_word[24:14];
  wire [14:0] level_sum    = {1'b0, tokens} + {1'b0, refill[13:0]};
  wire        level_capped = (|refill[26:14]) || level_sum[14:8] >= {1'b0, burst};
  wire        take         = |level[13:8];
  wire [9:0]  refused_next = refused + {9'd0, !take && refused != 10'd1023};
  wire [5:0]  whole_next   = level[13:8] - {5'd0, take};

  always @(posedge clk) begin
    answer <= 1'b0;

    if (step[1])
      bucket_word <= a_read_data;

    if (step[2]) begin
      elapsed <= {difference[10], difference[9] | stale, difference[8:0]};
      tokens  <= bucket_word[13:0];
      if (stale)
        refused <= 10'd0;
      else
        refused <= bucket_word[34:25];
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

    if (step[5] && !host_item) begin
      a_write_data <= {generation, refused_next, tick, whole_next, level[7:0]};
      answer       <= 1'b1;
      admit        <= take;
      if (!take)
        last_refused <= prefix_copy;
    end

    if (rst) begin
      answer       <= 1'b0;
      a_write_data <= INIT_WORD;
      last_refused <= 64'd0;
    end
  end

  // Control: power-on clear, clears, decision steps
  always @(posedge clk) begin
    a_enable <= 1'b0;
    a_write  <= 1'b0;

    if (request)
      request_pending <= 1'b1;

    // A clear during the power-on clear is covered by it
    if (clear)
      clear_pending <= !initializing;
    if (flip) begin
      generation    <= ~generation;
      sweeping      <= 1'b1;
      sweep_marked  <= 1'b0;
      clear_pending <= clear;
    end else if (pass_check && sweeping) begin
      sweep_marked <= 1'b1;
      if (!sweep_marked)
        sweep_mark <= write_bucket;
      else if (write_bucket == sweep_mark)
        sweeping <= 1'b0;
    end

    // Start in a write slot, so that port A is read and written in read slots
    step <= {step[5:0], start || host_start};
    if (start) begin
      request_pending <= 1'b0;
      host_item       <= 1'b0;
      a_address       <= hash[9:0];
      a_enable        <= 1'b1;
    end
    if (host_start) begin
      host_pending <= 1'b0;
      host_item    <= 1'b1;
      a_address    <= host_bucket;
      a_enable     <= 1'b1;
    end
    if (step[5] && !host_item) begin
      a_enable <= 1'b1;
      a_write  <= 1'b1;
    end
    if (read && read_kind == 2'd0) begin
      host_bucket  <= read_bucket;
      host_pending <= !initializing;
    end

    if (initializing && pass_bucket[8:0] == 9'd511)
      initializing <= 1'b0;

    if (rst) begin
      a_enable        <= 1'b0;
      a_write         <= 1'b0;
      initializing    <= 1'b1;
      generation      <= 1'b0;
      clear_pending   <= 1'b0;
      sweeping        <= 1'b0;
      request_pending <= 1'b0;
      host_pending    <= 1'b0;
      step            <= 7'd0;
    end
  end

  // Refresh pass on port B
  // A read slot and a write slot alternate. A bucket read in one read slot is
  // checked two cycles later and written in the next write slot. Port A reads
  // and writes only in read slots, so the two ports never meet on a bucket
  // in one cycle. The pass drops its write if a decision on the bucket was
  // under way in the read slot or the cycle after it. A decision that reads
  // the bucket later writes it after the pass, and finds the same tokens
  // and count before the pass write as after it.
  // The power-on clear writes buckets n and 512 + n in cycle n
  assign a_port_enable  = initializing || a_enable;
  assign a_port_write   = initializing || a_write;
  assign a_port_address = initializing ? {1'b0, pass_bucket[8:0]} : a_address;
  assign b_enable       = initializing || !slot || (write_pending && !write_conflict);
  assign b_write        = initializing || slot;
  assign b_address      = initializing ? {1'b1, pass_bucket[8:0]} :
                          slot ? write_bucket : pass_bucket;

  always @(posedge clk) begin
    pass_read  <= 1'b0;
    pass_check <= pass_read;
    read_valid <= 1'b0;
    read_word  <= 32'd0;

    if (initializing) begin
      pass_bucket <= pass_bucket[8:0] == 9'd511 ? 10'd0 : pass_bucket + 10'd1;
    end else begin
      slot <= ~slot;

      // Read slot
      if (!slot) begin
        pass_read     <= 1'b1;
        read_conflict <= read_collides;
      end

      // Write slot: move the bucket just read on to the check
      if (slot) begin
        write_pending <= 1'b0;
        if (pass_read) begin
          write_bucket   <= pass_bucket;
          write_conflict <= read_conflict | read_collides;
          pass_bucket    <= pass_bucket + 10'd1;
        end
      end
    end

    if (pass_read)
      pass_word <= b_read_data;

    // Write a stale bucket full with no count, and one half a wrap old full with its count
    if (pass_check) begin
      write_pending <= pass_stale || (pass_age[10] && now_valid);
      b_write_data  <= {generation, pass_refused, now_tick, cap};
    end
    count_word <= 10'd0;
    if (step[3] && host_item) begin
      read_valid <= 1'b1;
      count_word <= refused;
    end

    // Last refused prefix, the low word kept for the read after the high
    // word. Bucket counts read as zero during the power-on clear.
    if (read) begin
      case (read_kind)
        2'd0:
          read_valid <= initializing;
        2'd1: begin
          read_valid  <= 1'b1;
          read_word   <= last_refused[63:32];
          low_capture <= last_refused[31:0];
        end
        default: begin
          read_valid <= 1'b1;
          read_word  <= low_capture;
        end
      endcase
    end

    if (rst) begin
      slot          <= 1'b0;
      pass_bucket   <= 10'd0;
      write_pending <= 1'b0;
      pass_read     <= 1'b0;
      pass_check    <= 1'b0;
      read_valid    <= 1'b0;
      low_capture   <= 32'd0;
      b_write_data  <= INIT_WORD;
    end
  end

endmodule

`default_nettype wire
