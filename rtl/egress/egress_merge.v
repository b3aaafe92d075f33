// Egress merge and shim insertion
`default_nettype none

module egress_merge (
  input  wire        clk,
  input  wire        rst,

  input  wire        pass_valid,
  output wire        pass_ready,
  input  wire [31:0] pass_data,
  input  wire        pass_last,
  input  wire [1:0]  pass_bytes,
  input  wire [10:0] pass_len,
  input  wire [2:0]  pass_flags,
  input  wire [7:0]  pass_proto,
  input  wire [31:0] pass_ulp,

  input  wire        rel_valid,
  output wire        rel_ready,
  input  wire [31:0] rel_data,
  input  wire        rel_last,
  input  wire [1:0]  rel_bytes,
  input  wire [10:0] rel_len,
  input  wire [2:0]  rel_flags,
  input  wire [7:0]  rel_proto,
  input  wire [31:0] rel_ulp,

  output reg         fifo_wr_en,
  output reg  [35:0] fifo_wr_data,
  output reg         fifo_wr_commit,
  output reg         fifo_wr_rewind,
  input  wire [10:0] fifo_wr_free,
  input  wire        fifo_wr_ready,

  output reg         frame_error
);

  localparam [2:0] IDLE = 3'd0, STREAM = 3'd1, FINAL = 3'd2, PENULTIMATE = 3'd3, TAIL = 3'd4, PICK = 3'd5;

  localparam [3:0] TAG_DATA = 4'h2, TAG_LAST = 4'h4;

  // Register start value that absorbs the two zero pad bytes. Stepping it
  // over 0x00 0x00 gives 0xFFFFFFFF, so the first word can go through the
  // plain four-byte step and the CRC still starts at the destination address.
  localparam [31:0] CRC_PAD_START = 32'h9A1C9D90;

  reg  [2:0]  state;
  reg         from_rel;
  reg  [2:0]  flags;
  reg  [7:0]  proto;
  reg  [31:0] ulp;
  reg  [9:0]  reserved;
  reg  [9:0]  written;
  reg  [2:0]  word_index;
  reg  [1:0]  shim_phase;
  reg         held_valid;
  reg  [31:0] held;
  reg  [31:0] crc;
  reg  [31:0] fcs;
  reg  [1:0]  last_bytes;
  reg         bad;

  // Select the source
  wire        in_valid = from_rel ? rel_valid : pass_valid;
  wire [31:0] in_data  = from_rel ? rel_data  : pass_data;
  wire        in_last  = from_rel ? rel_last  : pass_last;
  wire [1:0]  in_bytes = from_rel ? rel_bytes : pass_bytes;

  // Choose the next frame, passing fragments first
  wire        start_rel = ~pass_valid;
  wire        start_any = pass_valid | rel_valid;
  wire [10:0] start_len = start_rel ? rel_len : pass_len;
  /* verilator lint_off UNUSEDSIGNAL */
  // Low bits fall away in the divide by four
  wire [11:0] start_sum = {1'b0, start_len} + 12'd13;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [9:0]  start_words = start_sum[11:2];

  // Room is checked a cycle after the pick, on registered words, because
  // the pick itself hangs on the tracker's drain through the length adder
  reg  [9:0]  picked_words;
  wire        picked_valid = from_rel ? rel_valid : pass_valid;
  wire        picked_room  = fifo_wr_ready && ({1'b0, picked_words} <= fifo_wr_free);

  // Build the shimmed word sequence
  // Input word 3 (last two source address bytes, EtherType) is held for
  // three cycles while the two shim words are placed around it.
  wire [7:0] shim_control = {4'h1, flags, 1'b0};
  reg  [31:0] word;
  reg         pop;

  always @(*) begin
    word = in_data;
    pop  = 1'b1;
    if (word_index == 3'd0)
      word = {16'h0000, in_data[15:0]};
    else if (word_index == 3'd3) begin
      case (shim_phase)
        2'd0:    begin word = {in_data[31:16], 16'h88B5};       pop = 1'b0; end
        2'd1:    begin word = {shim_control, proto, ulp[31:16]}; pop = 1'b0; end
        default: word = {ulp[15:0], in_data[15:0]};
      endcase
    end
  end

  wire in_ready = (state == STREAM) & pop & ~rst;
  wire fire     = (state == STREAM) & in_valid;
  wire pop_last = fire & pop & in_last;
  wire short    = pop_last & (word_index <= 3'd3);
  wire word_end = pop_last & ~short;

  assign pass_ready = in_ready & ~from_rel;
  assign rel_ready  = in_ready & from_rel;

  // Step the CRC over each held word
  wire [31:0] crc_next;

  crc32 #(.BYTES(4)) crc_word (
    .crc_in(crc),
    .data(held),
    .count(3'd4),
    .crc_out(crc_next)
  );

  // Finish the CRC on the data bytes of the last held word
  // The old FCS fills the rest of that word and the last input word, so the
  // data bytes in it are as many as the last input word has bytes.
  wire [31:0] crc_last;

  crc32 #(.BYTES(4)) crc_final (
    .crc_in(crc),
    .data(held),
    .count({1'b0, last_bytes} + 3'd1),
    .crc_out(crc_last)
  );

  // Place the new FCS after the data bytes of the held word
  reg [31:0] held_with_fcs;

  always @(*)
    case (last_bytes)
      2'd0:    held_with_fcs = {held[31:24], fcs[7:0], fcs[15:8], fcs[23:16]};
      2'd1:    held_with_fcs = {held[31:16], fcs[7:0], fcs[15:8]};
      2'd2:    held_with_fcs = {held[31:8],  fcs[7:0]};
      default: held_with_fcs = held;
    endcase

  reg [31:0] tail_word;

  always @(*)
    case (last_bytes)
      2'd0:    tail_word = {fcs[31:24], 24'h000000};
      2'd1:    tail_word = {fcs[23:16], fcs[31:24], 16'h0000};
      2'd2:    tail_word = {fcs[15:8], fcs[23:16], fcs[31:24], 8'h00};
      default: tail_word = {fcs[7:0], fcs[15:8], fcs[23:16], fcs[31:24]};
    endcase

  wire write_word = fire & held_valid & ~short;
  wire room_left  = written != reserved;

  always @(posedge clk) begin
    fifo_wr_en     <= 1'b0;
    fifo_wr_commit <= 1'b0;
    fifo_wr_rewind <= 1'b0;
    frame_error    <= 1'b0;

    if (rst) begin
      state      <= IDLE;
      from_rel   <= 1'b0;
      held_valid <= 1'b0;
      bad        <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (start_any) begin
            from_rel     <= start_rel;
            picked_words <= start_words;
            state        <= PICK;
          end

        // Pick again if the source went away, or if a passing fragment
        // arrived while a released record waited for room
        PICK:
          if (!picked_valid || (from_rel && pass_valid))
            state <= IDLE;
          else if (picked_room) begin
            flags      <= from_rel ? rel_flags : pass_flags;
            proto      <= from_rel ? rel_proto : pass_proto;
            ulp        <= from_rel ? rel_ulp   : pass_ulp;
            reserved   <= picked_words;
            written    <= 10'd0;
            word_index <= 3'd0;
            shim_phase <= 2'd0;
            held_valid <= 1'b0;
            crc        <= CRC_PAD_START;
            bad        <= 1'b0;
            state      <= STREAM;
          end

        STREAM: begin
          // Track the position in the frame
          if (fire && !word_end) begin
            if (word_index == 3'd3) begin
              shim_phase <= shim_phase + 2'd1;
              if (shim_phase == 2'd2)
                word_index <= 3'd4;
            end else if (word_index != 3'd4)
              word_index <= word_index + 3'd1;
            held       <= word;
            held_valid <= 1'b1;
          end

          // Write the held word once the next one shows it is not the last
          if (write_word && !word_end) begin
            if (room_left) begin
              fifo_wr_en   <= 1'b1;
              fifo_wr_data <= {TAG_DATA, held};
              written      <= written + 10'd1;
            end else
              bad <= 1'b1;
            crc <= crc_next;
          end

          if (fire && !fifo_wr_ready)
            bad <= 1'b1;

          // Frames too short to carry a shim are dropped
          if (short)
            bad <= 1'b1;

          if (word_end || short) begin
            last_bytes <= in_bytes;
            state      <= short ? TAIL : FINAL;
          end
        end

        FINAL: begin
          fcs   <= ~crc_last;
          state <= PENULTIMATE;
        end

        PENULTIMATE: begin
          if (room_left && fifo_wr_ready) begin
            fifo_wr_en   <= 1'b1;
            fifo_wr_data <= {TAG_DATA, held_with_fcs};
            written      <= written + 10'd1;
          end else
            bad <= 1'b1;
          state <= TAIL;
        end

        default: begin
          // Write the last word and publish the frame
          // The commit takes the word written in the same cycle. A frame that
          // lost a word, or met a FIFO flush, is rewound instead.
          if (bad || !room_left || !fifo_wr_ready) begin
            fifo_wr_rewind <= 1'b1;
            frame_error    <= 1'b1;
          end else begin
            fifo_wr_en     <= 1'b1;
            fifo_wr_data   <= {TAG_LAST | {2'b00, last_bytes}, tail_word};
            fifo_wr_commit <= 1'b1;
          end
          held_valid <= 1'b0;
          state      <= IDLE;
        end
      endcase
    end
  end

endmodule

`default_nettype wire
