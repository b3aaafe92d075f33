// Fragment tracker
`default_nettype none

`include "job_fields.vh"
`include "descriptor_fields.vh"

module tracker #(
  parameter [1:0] PORT        = 2'd0,
  parameter       RING_MARGIN = 21
) (
  input  wire                     clk,
  input  wire                     rst,

  // Walker queues, first-word fall-through
  input  wire [`JOB_BITS-1:0]     job_data,
  input  wire                     job_empty,
  output reg                      job_read,
  input  wire [`CHARGE_BITS-1:0]  charge_data,
  input  wire                     charge_empty,
  output reg                      charge_read,

  // Fragment buffer read side
  output reg  [11:0]              buffer_read_address,
  input  wire [31:0]              buffer_read_data,
  output reg  [11:0]              buffer_tail,

  // Configuration and control
  input  wire [4:0]               timeout_ms,
  input  wire [15:0]              held_cost,
  input  wire [31:0]              held_depth,
  input  wire [23:0]              credit_cap,
  input  wire [23:0]              fast_cap,
  input  wire [127:0]             hash_keys,
  input  wire [9:0]               gtime_now,
  input  wire                     fresh,
  input  wire                     flush_request,
  output reg                      flush_ack,
  input  wire                     ring_clear,

  // Datagram index
  output reg                      index_req_valid,
  input  wire                     index_req_ready,
  output reg  [1:0]               index_req_op,
  output wire [1:0]               index_req_port,
  output wire [9:0]               index_req_gtime,
  output wire [43:0]              index_req_buckets,
  output wire [71:0]              index_req_tags,
  output reg  [13:0]              index_req_slot,
  input  wire                     index_rsp_valid,
  input  wire [7:0]               index_rsp_match,
  input  wire [7:0]               index_rsp_poison,
  input  wire [13:0]              index_rsp_slot,
  input  wire                     index_rsp_full,

  // SRAM requester
  output reg                      sram_req_valid,
  input  wire                     sram_req_ready,
  output reg                      sram_req_write,
  output reg  [18:0]              sram_req_addr,
  output reg  [63:0]              sram_req_wdata,
  input  wire                     sram_rsp_valid,
  input  wire [63:0]              sram_rsp_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Corrected words are counted by the arbiter and need nothing here
  input  wire                     sram_rsp_corrected,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                     sram_rsp_uncorrectable,

  // Pass stream to the egress merge
  output wire                     pass_valid,
  input  wire                     pass_ready,
  output wire [31:0]              pass_data,
  output wire                     pass_last,
  output wire [1:0]               pass_bytes,
  output wire [10:0]              pass_len,
  output wire [2:0]               pass_flags,
  output wire [7:0]               pass_proto,
  output wire [31:0]              pass_ulp,

  // Release commands and their credit
  output reg                      release_write,
  output reg  [63:0]              release_data,
  input  wire                     release_full,
  input  wire                     credit_request,
  input  wire [11:0]              credit_cost,
  output reg                      credit_answer,
  output reg                      credit_grant,
  input  wire                     release_charged,

  // Source budget stage
  input  wire                     budget_word_valid,
  input  wire [31:0]              budget_word,
  input  wire [31:0]              budget_stamp,
  input  wire                     budget_frame_end,
  input  wire                     budget_enable,
  input  wire                     budget_request,
  input  wire                     budget_old,
  output wire                     budget_answer,
  output wire                     budget_admit,
  input  wire [31:0]              budget_key,
  input  wire [26:0]              budget_shape,
  input  wire                     budget_clear,
  input  wire [27:0]              stamp_gray,
  input  wire                     budget_read,
  input  wire [1:0]               budget_read_kind,
  input  wire [9:0]               budget_read_bucket,
  output wire                     budget_read_valid,
  output wire [31:0]              budget_read_data,
  output wire [9:0]               budget_read_count,

  // Events
  output reg                      drop_index_full,
  output reg                      drop_overlap,
  output reg                      drop_holes,
  output reg                      drop_span,
  output reg                      drop_records,
  output reg                      drop_held_rate,
  output reg                      drop_poisoned,
  output reg                      drop_egress,
  output reg                      drop_ring,
  output reg                      drop_malformed,
  output reg                      frag_passed,
  output reg                      frag_held,
  output reg                      dgram_complete
);

  localparam [18:0] RING_BASE   = 19'd131072 + PORT * 19'd98304;
  localparam [10:0] RING_EXTRA  = RING_MARGIN;

  localparam [1:0] OP_LOOKUP = 2'd0;
  localparam [1:0] OP_INSERT = 2'd1;
  localparam [1:0] OP_DELETE = 2'd2;
  localparam [1:0] OP_POISON = 2'd3;

  localparam [1:0] KIND_CUT_THROUGH = 2'd0;
  localparam [1:0] KIND_FRAGMENT    = 2'd1;
  localparam [1:0] KIND_RELEASE     = 2'd2;

  localparam [1:0] RESULT_PAUSED    = 2'd0;
  localparam [1:0] RESULT_DONE      = 2'd1;
  localparam [1:0] RESULT_MALFORMED = 2'd2;

  localparam [3:0] OUT_NONE       = 4'd0;
  localparam [3:0] OUT_INDEX_FULL = 4'd1;
  localparam [3:0] OUT_OVERLAP    = 4'd2;
  localparam [3:0] OUT_HOLES      = 4'd3;
  localparam [3:0] OUT_SPAN       = 4'd4;
  localparam [3:0] OUT_RECORDS    = 4'd5;
  localparam [3:0] OUT_HELD_RATE  = 4'd6;
  localparam [3:0] OUT_POISONED   = 4'd7;
  localparam [3:0] OUT_EGRESS     = 4'd8;
  localparam [3:0] OUT_RING       = 4'd9;
  localparam [3:0] OUT_MALFORMED  = 4'd10;
  localparam [3:0] OUT_PASSED     = 4'd11;
  localparam [3:0] OUT_HELD       = 4'd12;

  localparam [4:0] S_IDLE          = 5'd0;
  localparam [4:0] S_CHARGE        = 5'd1;
  localparam [4:0] S_KEY           = 5'd2;
  localparam [4:0] S_LOOKUP        = 5'd3;
  localparam [4:0] S_CANDIDATE     = 5'd4;
  localparam [4:0] S_DESC_READ     = 5'd5;
  localparam [4:0] S_DESC_CHECK    = 5'd6;
  localparam [4:0] S_INSERT        = 5'd7;
  localparam [4:0] S_HOLES         = 5'd8;
  localparam [4:0] S_WALK          = 5'd9;
  localparam [4:0] S_WALK_RUN      = 5'd10;
  localparam [4:0] S_CONTINUE      = 5'd11;
  localparam [4:0] S_RECORD_HEADER = 5'd12;
  localparam [4:0] S_DECIDE        = 5'd13;
  localparam [4:0] S_CREDIT_WAIT   = 5'd14;
  localparam [4:0] S_POLICE_WAIT   = 5'd15;
  localparam [4:0] S_RING_WAIT     = 5'd16;
  localparam [4:0] S_PREPARE       = 5'd17;
  localparam [4:0] S_WRITEBACK     = 5'd18;
  localparam [4:0] S_ACTION        = 5'd19;
  localparam [4:0] S_HOLD          = 5'd20;
  localparam [4:0] S_RELEASE       = 5'd22;
  localparam [4:0] S_RELEASE_WAIT  = 5'd23;
  localparam [4:0] S_INDEX_OP      = 5'd24;
  localparam [4:0] S_POISON_COUNT  = 5'd25;
  localparam [4:0] S_FINISH        = 5'd26;
  localparam [4:0] S_ABORT         = 5'd27;
  localparam [4:0] S_FLUSH         = 5'd28;

  reg [4:0] state;

  // Job fields
  /* verilator lint_off UNUSEDSIGNAL */
  // The sequence number is used before the job is latched
  reg [`JOB_BITS-1:0] job;
  /* verilator lint_on UNUSEDSIGNAL */

  wire [11:0] job_addr     = job[`JOB_ADDR];
  wire [8:0]  job_words    = job[`JOB_WORDS];
  wire [10:0] job_len      = job[`JOB_LEN];
  /* verilator lint_off UNUSEDSIGNAL */
  // The IPv6 header is word-aligned
  wire [4:0]  job_l3       = job[`JOB_L3];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [10:0] job_data_pos = job[`JOB_DATA_POS];
  wire [10:0] job_data_len = job[`JOB_DATA_LEN];
  wire [12:0] job_offset   = job[`JOB_OFFSET];
  wire        job_more     = job[`JOB_MORE];
  wire [31:0] job_id       = job[`JOB_ID];
  wire [31:0] job_stamp    = job[`JOB_STAMP];
  wire [9:0]  job_gtime    = job[`JOB_GTIME];
  wire [1:0]  job_walk     = job[`JOB_WALK];
  wire [7:0]  job_nh       = job[`JOB_NH];
  wire [12:0] job_next     = job[`JOB_NEXT];
  wire [7:0]  job_proto    = job[`JOB_PROTO];
  wire [31:0] job_ulp      = job[`JOB_ULP];

  // Sizes derived once per job, while the key is read
  wire [8:0]  job_units = {1'b0, job_data_len[10:3]} + {8'd0, job_data_len[2:0] != 3'd0};
  reg         job_first;
  reg  [12:0] job_frag_last;
  reg  [12:0] job_frag_end;
  reg  [7:0]  job_record_words;
  reg  [11:0] job_buffer_end;

  // Event order between the two queues: the older sequence number goes first
  wire [15:0] job_seq    = job_data[`JOB_SEQ];
  wire [15:0] charge_seq = charge_data[`CHARGE_SEQ];
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the sign of the modular difference matters
  wire [15:0] seq_order  = charge_seq - job_seq;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        take_charge = !charge_empty && (job_empty || seq_order[15]);
  wire        take_job    = !job_empty && !take_charge;

  // Time-out threshold in gtime units, ceil(T * 125 / 4), and the ring reuse limit
  reg  [10:0] ring_limit;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 1:0 are the remainder of the division by four
  wire [11:0] timeout_units = {timeout_ms, 7'd0} - {6'd0, timeout_ms, 1'b0} - {7'd0, timeout_ms} + 12'd3;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk)
    ring_limit <= {1'b0, timeout_units[11:2]} + RING_EXTRA;

  // Key words, source then destination, as four 64-bit descriptor words
  reg  [31:0]  key_high [0:3];
  reg  [31:0]  key_low  [0:3];
  reg  [3:0]   key_issued;
  reg          key_pending;
  reg  [3:0]   key_received;
  reg  [1:0]   key_tail;

  // Hash
  reg          hash_start;
  reg          hash_word_valid;
  reg  [31:0]  hash_word;
  reg          hash_finish;
  wire         hash_done;
  wire [43:0]  buckets;
  wire [71:0]  tags;

  key_hash hash (
    .clk        (clk),
    .hash_keys  (hash_keys),
    .start      (hash_start),
    .word_valid (hash_word_valid),
    .word       (hash_word),
    .finish     (hash_finish),
    .done       (hash_done),
    .buckets    (buckets),
    .tags       (tags)
  );

  assign index_req_port    = PORT;
  assign index_req_gtime   = job_gtime;
  assign index_req_buckets = buckets;
  assign index_req_tags    = tags;

  // Index state
  reg         index_busy;
  reg  [7:0]  match_mask;
  reg  [7:0]  poison_mask;
  reg  [2:0]  candidate;
  reg  [13:0] slot;
  reg         unreadable;
  reg  [13:0] unreadable_slot;
  reg         is_new;

  // Descriptor state, updated in place, and the words changed so far
  reg  [`DESC_STATE_BITS-1:0] desc;
  reg  [3:0]   dirty;
  reg  [3:0]   desc_issued;
  reg  [3:0]   desc_received;
  reg          key_equal;
  reg          key_bad;
  reg          state_bad;

  wire [6:0]  desc_records    = desc[`DESC_RECORDS];
  wire [16:0] desc_last       = desc[`DESC_LAST];
  wire [29:0] desc_candidate0 = desc[`DESC_CANDIDATE0];
  wire [29:0] desc_candidate1 = desc[`DESC_CANDIDATE1];

  // Fresh descriptor: hole count 1 and hole 0 from 0 to the open end, nothing else
  wire [`DESC_STATE_BITS-1:0] fresh_state = {{(`DESC_STATE_BITS-58){1'b0}}, 13'd0, `HOLE_OPEN_END, 27'd0, 2'd1, 3'd0};

  // Hole update
  reg         hole_start;
  wire        hole_done;
  wire        hole_overlap;
  wire        hole_too_many;
  wire [1:0]  hole_new_count;
  wire [77:0] hole_new_list;
  reg  [1:0]  holes_count;
  reg  [77:0] holes_list;

  hole_update hole_list_update (
    .clk        (clk),
    .rst        (rst),
    .start      (hole_start),
    .hole_count (desc[`DESC_HOLE_COUNT]),
    .holes      ({desc[`DESC_HOLE2], desc[`DESC_HOLES01]}),
    .frag_first (job_offset),
    .frag_last  (job_frag_last),
    .frag_more  (job_more),
    .done       (hole_done),
    .overlap    (hole_overlap),
    .too_many   (hole_too_many),
    .new_count  (hole_new_count),
    .new_holes  (hole_new_list)
  );

  // Walk state of this job
  reg  [1:0]  walk_code;
  reg  [7:0]  walk_nh;
  reg  [12:0] walk_x;
  reg  [1:0]  walk_k;
  reg  [12:0] walk_e;
  reg  [7:0]  walk_proto;
  reg  [31:0] walk_ulp;
  reg         walk_moved;
  reg         walk_completed;
  reg         poison_job;
  reg  [1:0]  walked_index;
  reg  [12:0] walked_end;
  reg         walk_from_record;
  reg  [18:0] record_data_base;
  reg         fetch_half;

  reg         walk_start;
  reg  [7:0]  walk_start_nh;
  reg  [12:0] walk_start_x;
  reg  [12:0] walk_offset;
  reg  [10:0] walk_data_len;
  reg         walk_more;
  reg  [10:0] walk_data_pos;
  wire        fetch_valid;
  wire [8:0]  fetch_word;
  wire        fetch_ready;
  reg         buffer_fetch_pending;
  wire        walk_word_valid;
  wire [31:0] walk_word_data;
  wire        walk_word_bad;
  wire        walk_finish;
  wire [1:0]  walk_result;
  wire [7:0]  walk_result_nh;
  wire [12:0] walk_result_x;
  wire [31:0] walk_result_ulp;
  reg         walk_abort;

  resume_walk chain_walk (
    .clk           (clk),
    .rst           (rst),
    .cancel        (walk_abort),
    .start         (walk_start),
    .start_nh      (walk_start_nh),
    .start_x       (walk_start_x),
    .frag_offset   (walk_offset),
    .frag_data_len (walk_data_len),
    .frag_more     (walk_more),
    .frag_data_pos (walk_data_pos),
    .fetch_valid   (fetch_valid),
    .fetch_word    (fetch_word),
    .fetch_ready   (fetch_ready),
    .word_valid    (walk_word_valid),
    .word_data     (walk_word_data),
    .word_bad      (walk_word_bad),
    .finish        (walk_finish),
    .result        (walk_result),
    .result_nh     (walk_result_nh),
    .result_x      (walk_result_x),
    .result_ulp    (walk_result_ulp)
  );

  // SRAM request slot and outstanding reads
  wire       sram_free = !sram_req_valid || sram_req_ready;
  reg  [4:0] reads_outstanding;

  assign fetch_ready     = walk_from_record ? sram_free : 1'b1;
  assign walk_word_valid = walk_from_record ? (state == S_WALK_RUN && sram_rsp_valid) : buffer_fetch_pending;
  assign walk_word_data  = walk_from_record ? (fetch_half ? sram_rsp_data[31:0] : sram_rsp_data[63:32])
                                            : buffer_read_data;
  assign walk_word_bad   = walk_from_record && sram_rsp_uncorrectable;

  integer i;

  // Held-data policer
  reg         police_valid;
  reg  [26:0] held_charge;
  wire        police_ready;
  wire        police_done;
  wire        police_admit;

  token_bucket #(.COST_BITS(27)) held_policer (
    .clk          (clk),
    .rst          (rst),
    .fresh        (fresh),
    .event_valid  (police_valid),
    .event_stamp  (job_stamp),
    .cost         (held_charge),
    .depth        (held_depth),
    .ready        (police_ready),
    .result_valid (police_done),
    .admit        (police_admit)
  );

  // Ring
  reg         ring_valid;
  wire        ring_done;
  wire        ring_ok;
  wire [16:0] ring_start;
  reg  [16:0] record_prev;
  reg  [18:0] hold_address;

  ring_alloc ring (
    .clk         (clk),
    .rst         (rst),
    .clear       (ring_clear),
    .gtime_now   (gtime_now),
    .alloc_valid (ring_valid),
    .alloc_words (job_record_words),
    .alloc_gtime (job_gtime),
    .alloc_limit (ring_limit),
    .alloc_done  (ring_done),
    .alloc_ok    (ring_ok),
    .alloc_start (ring_start)
  );

  // Source budget
  source_budget budget (
    .clk          (clk),
    .rst          (rst),
    .word_valid   (budget_word_valid),
    .word         (budget_word),
    .frame_stamp  (budget_stamp),
    .frame_end    (budget_frame_end),
    .enable       (budget_enable),
    .request      (budget_request),
    .request_old  (budget_old),
    .answer       (budget_answer),
    .admit        (budget_admit),
    .key          (budget_key),
    .shape        (budget_shape),
    .clear        (budget_clear),
    .stamp_gray   (stamp_gray),
    .read         (budget_read),
    .read_kind    (budget_read_kind),
    .read_bucket  (budget_read_bucket),
    .read_valid   (budget_read_valid),
    .read_data    (budget_read_data),
    .read_count   (budget_read_count)
  );

  // Egress credit
  reg         credit_valid;
  reg         credit_busy;
  reg  [1:0]  credit_kind;
  reg  [31:0] credit_stamp;
  reg  [11:0] credit_charge;
  wire        credit_done;
  wire        credit_granted;

  egress_credit credit (
    .clk         (clk),
    .rst         (rst),
    .fresh       (fresh),
    .credit_cap  (credit_cap),
    .fast_cap    (fast_cap),
    .event_valid (credit_valid),
    .event_kind  (credit_kind),
    .event_stamp (credit_stamp),
    .event_cost  (credit_charge),
    .event_done  (credit_done),
    .event_grant (credit_granted)
  );

  // Decision
  reg  [3:0]  outcome;
  reg         do_hold;
  reg         do_pass;
  reg         do_release;
  reg         do_delete;
  reg         do_poison;
  reg  [6:0]  poison_count;
  reg  [7:0]  write_mask;

  // Hold stream out of the fragment buffer
  reg  [31:0] fifo_word [0:3];
  reg  [1:0]  fifo_head;
  reg  [1:0]  fifo_tail;
  reg  [2:0]  fifo_count;
  reg  [8:0]  stream_issued;
  reg  [8:0]  stream_taken;
  reg         stream_pending;
  reg         header_written;
  reg  [63:0] pair_word;
  reg         pair_half;
  reg         pair_ready;

  wire        stream_issue = (state == S_HOLD) && header_written && (stream_issued != job_words) &&
                             ({1'b0, fifo_count} + {3'd0, stream_pending} < 4'd4);
  wire [31:0] fifo_first   = fifo_word[fifo_head];
  wire        final_word   = (stream_taken + 9'd1 == job_words);
  wire        hold_take    = (state == S_HOLD) && header_written && !pair_ready && (fifo_count != 3'd0);

  // Pass queue, {address, length, first, last, protocol, upper-layer bytes}
  // Passing fragments wait here for the drain, so a busy egress never holds
  // up a decision. Every queued fragment keeps at least 17 buffer words, so
  // at most 240 are queued and the 256 entries need no full flag. An entry
  // is read a cycle after its write at the earliest, so no bypass is built.
  (* ram_style = "block", no_rw_check *)
  reg  [64:0] pass_queue [0:255];
  reg  [64:0] pass_entry;
  reg         pass_push;
  reg  [64:0] pass_push_entry;
  reg  [8:0]  pass_write_ptr;
  reg  [8:0]  pass_read_ptr;
  reg         pass_committed;
  wire        pass_queued = (pass_write_ptr != pass_read_ptr);

  always @(posedge clk) begin
    if (pass_push)
      pass_queue[pass_write_ptr[7:0]] <= pass_push_entry;
    pass_entry <= pass_queue[pass_read_ptr[7:0]];
  end

  // Drain of passing fragments
  localparam [1:0] D_IDLE = 2'd0, D_LOAD = 2'd1, D_SIZE = 2'd2, D_STREAM = 2'd3;

  reg  [1:0]  drain_state;
  reg  [11:0] drain_start;
  reg  [11:0] drain_read_address;
  reg  [10:0] drain_len;
  reg         drain_first;
  reg         drain_final;
  reg  [7:0]  drain_proto;
  reg  [31:0] drain_ulp;
  reg  [8:0]  drain_words;
  reg  [8:0]  drain_issued;
  reg  [8:0]  drain_taken;
  reg         drain_last;
  reg  [31:0] drain_word [0:3];
  reg  [1:0]  drain_head;
  reg  [1:0]  drain_tail;
  reg  [2:0]  drain_count;
  reg         drain_pending;
  reg  [11:0] finished_end;

  // The job side owns the buffer read port while it reads the key, walks
  // from the buffer or streams a hold; the drain takes every other cycle.
  wire job_reading = (state == S_KEY) || (state == S_WALK_RUN && !walk_from_record) || stream_issue;
  wire drain_issue = (drain_state == D_STREAM) && (drain_issued != drain_words) &&
                     ({1'b0, drain_count} + {3'd0, drain_pending} < 4'd4) && !job_reading;

  assign pass_valid = (drain_state == D_STREAM) && (drain_count != 3'd0);
  assign pass_data  = drain_word[drain_head];
  assign pass_last  = drain_last;
  assign pass_bytes = drain_len[1:0] + 2'd1;
  assign pass_len   = drain_len;
  assign pass_flags = {drain_first, drain_final, 1'b0};
  assign pass_proto = drain_proto;
  assign pass_ulp   = drain_ulp;

  wire pass_take  = pass_valid && pass_ready;
  wire drain_done = pass_take && pass_last;

  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 1:0 fall away in the divide by four
  wire [11:0] drain_bytes = {1'b0, drain_len} + 12'd5;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    drain_pending <= drain_issue;
    if (drain_pending) begin
      drain_word[drain_tail] <= buffer_read_data;
      drain_tail <= drain_tail + 2'd1;
    end
    drain_count <= drain_count + {2'd0, drain_pending} - {2'd0, pass_take};
    if (pass_take)
      drain_head <= drain_head + 2'd1;
    if (pass_push)
      pass_write_ptr <= pass_write_ptr + 9'd1;

    case (drain_state)
      D_IDLE:
        if (pass_queued)
          drain_state <= D_LOAD;

      // Latch the queue head, read from the block RAM the cycle before, then
      // size it a cycle later to keep the adder off the block RAM output
      D_LOAD: begin
        drain_start        <= pass_entry[64:53];
        drain_read_address <= pass_entry[64:53];
        drain_len          <= pass_entry[52:42];
        drain_first        <= pass_entry[41];
        drain_final        <= pass_entry[40];
        drain_proto        <= pass_entry[39:32];
        drain_ulp          <= pass_entry[31:0];
        drain_issued       <= 9'd0;
        drain_taken        <= 9'd0;
        drain_head         <= 2'd0;
        drain_tail         <= 2'd0;
        drain_count        <= 3'd0;
        drain_state        <= D_SIZE;
      end

      // Keep the last-word flag in a register, because the merge decides on
      // it in the same cycle and sits at the far end of the band
      D_SIZE: begin
        drain_words <= drain_bytes[10:2];
        drain_last  <= drain_bytes[10:2] == 9'd1;
        drain_state <= D_STREAM;
      end

      default: begin
        if (drain_issue) begin
          drain_issued       <= drain_issued + 9'd1;
          drain_read_address <= drain_read_address + 12'd1;
        end
        if (pass_take) begin
          drain_taken <= drain_taken + 9'd1;
          drain_last  <= drain_taken + 9'd2 == drain_words;
        end
        if (drain_done) begin
          pass_read_ptr <= pass_read_ptr + 9'd1;
          drain_state   <= D_IDLE;
        end
      end
    endcase

    // Free buffer words up to the oldest fragment still queued or streaming.
    // Between two queued fragments the old value stands, which is safe.
    if (!pass_queued)
      buffer_tail <= finished_end;
    else if (drain_state == D_STREAM)
      buffer_tail <= drain_start;

    if (rst) begin
      drain_state    <= D_IDLE;
      drain_pending  <= 1'b0;
      drain_count    <= 3'd0;
      pass_write_ptr <= 9'd0;
      pass_read_ptr  <= 9'd0;
      buffer_tail    <= 12'd0;
    end
  end

  // Buffer read address
  always @* begin
    if (state == S_KEY)
      buffer_read_address = job_addr + {9'd0, job_l3[4:2]} + 12'd2 + {8'd0, key_issued};
    else if (state == S_WALK_RUN && !walk_from_record)
      buffer_read_address = job_addr + {3'd0, fetch_word};
    else if (stream_issue)
      buffer_read_address = job_addr + {3'd0, stream_issued};
    else
      buffer_read_address = drain_read_address;
  end

  // First matching index candidate and its slot
  reg [2:0] match_first;
  always @* begin
    match_first = 3'd0;
    for (i = 7; i >= 0; i = i - 1)
      if (match_mask[i])
        match_first = i[2:0];
  end

  wire [10:0] first_bucket = buckets[11*match_first[2:1] +: 11];

  // Candidate record whose offset continues the walk
  wire match_candidate0 = (desc_candidate0[`CANDIDATE_OFFSET] != 13'd0) && (desc_candidate0[`CANDIDATE_OFFSET] == walk_e);
  wire match_candidate1 = (desc_candidate1[`CANDIDATE_OFFSET] != 13'd0) && (desc_candidate1[`CANDIDATE_OFFSET] == walk_e);
  wire [16:0] match_address = match_candidate0 ? desc_candidate0[`CANDIDATE_ADDRESS] : desc_candidate1[`CANDIDATE_ADDRESS];

  // Candidate list with this record added, smallest offsets first
  wire below_candidate0 = (desc_candidate0[`CANDIDATE_OFFSET] == 13'd0) || (job_offset < desc_candidate0[`CANDIDATE_OFFSET]);
  wire below_candidate1 = (desc_candidate1[`CANDIDATE_OFFSET] == 13'd0) || (job_offset < desc_candidate1[`CANDIDATE_OFFSET]);

  // Held record header
  wire [63:0] header_word = {record_prev, job_len, job_data_pos, job_offset, job_data_len, job_more};

  // Lowest descriptor word still to write, and its contents
  reg       write_pending;
  reg [2:0] write_next;
  integer   w;
  always @* begin
    write_pending = 1'b0;
    write_next    = 3'd0;
    for (w = 7; w >= 0; w = w - 1)
      if (write_mask[w]) begin
        write_pending = 1'b1;
        write_next    = w[2:0];
      end
  end

  // Key word for the compare or the write of a new descriptor
  wire [1:0]  key_index = (state == S_WRITEBACK) ? write_next[1:0] : desc_received[1:0];
  wire [63:0] key_word  = {key_high[key_index], key_low[key_index]};

  reg [63:0] desc_word;
  always @* begin
    case (write_next)
      3'd4:    desc_word = {job_id, desc[31:0]};
      3'd5:    desc_word = desc[95:32];
      3'd6:    desc_word = desc[159:96];
      3'd7:    desc_word = desc[223:160];
      default: desc_word = key_word;
    endcase
  end

  // A flush gives up the job, except where a pass or a release is already under way
  wire abortable = !pass_committed && (
                   (state == S_KEY) || (state == S_LOOKUP) || (state == S_CANDIDATE) ||
                   (state == S_DESC_READ) || (state == S_DESC_CHECK) || (state == S_INSERT) ||
                   (state == S_HOLES) || (state == S_WALK) || (state == S_WALK_RUN) ||
                   (state == S_CONTINUE) || (state == S_RECORD_HEADER) || (state == S_DECIDE) ||
                   (state == S_PREPARE) || (state == S_WRITEBACK) || (state == S_ACTION) ||
                   (state == S_HOLD) || (state == S_INDEX_OP));

  always @(posedge clk) begin
    job_read        <= 1'b0;
    charge_read     <= 1'b0;
    hash_start      <= 1'b0;
    hash_word_valid <= 1'b0;
    hash_finish     <= 1'b0;
    hole_start      <= 1'b0;
    walk_start      <= 1'b0;
    walk_abort      <= 1'b0;
    police_valid    <= 1'b0;
    ring_valid      <= 1'b0;
    credit_valid    <= 1'b0;
    credit_answer   <= 1'b0;
    release_write   <= 1'b0;
    flush_ack       <= 1'b0;
    pass_push       <= 1'b0;

    drop_index_full <= 1'b0;
    drop_overlap    <= 1'b0;
    drop_holes      <= 1'b0;
    drop_span       <= 1'b0;
    drop_records    <= 1'b0;
    drop_held_rate  <= 1'b0;
    drop_poisoned   <= 1'b0;
    drop_egress     <= 1'b0;
    drop_ring       <= 1'b0;
    drop_malformed  <= 1'b0;
    frag_passed     <= 1'b0;
    frag_held       <= 1'b0;
    dgram_complete  <= 1'b0;

    // SRAM handshake and read count
    if (sram_req_valid && sram_req_ready)
      sram_req_valid <= 1'b0;
    case ({sram_req_valid && sram_req_ready && !sram_req_write, sram_rsp_valid})
      2'b10:   reads_outstanding <= reads_outstanding + 5'd1;
      2'b01:   reads_outstanding <= reads_outstanding - 5'd1;
      default: ;
    endcase

    // The engine may hold its request until it sees the answer
    if (credit_answer)
      credit_busy <= 1'b0;

    // Index handshake
    if (index_req_valid && index_req_ready) begin
      index_req_valid <= 1'b0;
      index_busy      <= 1'b1;
    end
    if (index_rsp_valid)
      index_busy <= 1'b0;

    // Fragment buffer stream
    buffer_fetch_pending <= (state == S_WALK_RUN) && !walk_from_record && fetch_valid;
    stream_pending <= stream_issue;
    if (stream_issue)
      stream_issued <= stream_issued + 9'd1;
    if (stream_pending) begin
      fifo_word[fifo_tail] <= buffer_read_data;
      fifo_tail <= fifo_tail + 2'd1;
    end
    fifo_head    <= fifo_head + {1'b0, hold_take};
    fifo_count   <= fifo_count + {2'd0, stream_pending} - {2'd0, hold_take};
    stream_taken <= stream_taken + {8'd0, hold_take};

    case (state)
      S_IDLE: begin
        if (flush_request) begin
          state <= S_FLUSH;
        end else if (take_charge || take_job) begin
          if (take_charge) begin
            charge_read   <= 1'b1;
            credit_valid  <= 1'b1;
            credit_kind   <= KIND_CUT_THROUGH;
            credit_stamp  <= charge_data[`CHARGE_STAMP];
            credit_charge <= {1'b0, charge_data[`CHARGE_LEN]} + 12'd20;
            state         <= S_CHARGE;
          end else begin
            job_read     <= 1'b1;
            job          <= job_data;
            hash_start   <= 1'b1;
            key_issued   <= 4'd0;
            key_received <= 4'd0;
            key_pending  <= 1'b0;
            key_tail     <= 2'd0;
            do_hold      <= 1'b0;
            do_pass      <= 1'b0;
            do_release   <= 1'b0;
            do_delete    <= 1'b0;
            do_poison    <= 1'b0;
            poison_count <= 7'd0;
            pass_committed <= 1'b0;
            dirty        <= 4'd0;
            outcome      <= OUT_NONE;
            state        <= S_KEY;
          end
        end
      end

      S_CHARGE: begin
        if (credit_done)
          state <= S_IDLE;
      end

      // Read the key from the buffer and hash it with the identification and port
      S_KEY: begin
        held_charge      <= held_cost * job_len;
        job_first        <= (job_offset == 13'd0);
        job_frag_last    <= job_offset + {4'd0, job_units} - 13'd1;
        job_frag_end     <= job_offset + {4'd0, job_units};
        job_record_words <= 8'd1 + job_words[8:1] + {7'd0, job_words[0]};
        job_buffer_end   <= job_addr + {3'd0, job_words};
        key_pending <= (key_issued < 4'd8);
        if (key_issued < 4'd8)
          key_issued <= key_issued + 4'd1;
        if (key_pending) begin
          if (key_received[0])
            key_low[key_received[2:1]]  <= buffer_read_data;
          else
            key_high[key_received[2:1]] <= buffer_read_data;
          hash_word_valid <= 1'b1;
          hash_word       <= buffer_read_data;
          key_received    <= key_received + 4'd1;
        end else if (key_received == 4'd8 && key_tail != 2'd3) begin
          key_tail <= key_tail + 2'd1;
          case (key_tail)
            2'd0: begin
              hash_word_valid <= 1'b1;
              hash_word       <= job_id;
            end
            2'd1: begin
              hash_word_valid <= 1'b1;
              hash_word       <= {30'd0, PORT};
            end
            default: hash_finish <= 1'b1;
          endcase
        end
        if (hash_done) begin
          index_req_valid <= 1'b1;
          index_req_op    <= OP_LOOKUP;
          state           <= S_LOOKUP;
        end
      end

      S_LOOKUP: begin
        unreadable <= 1'b0;
        if (index_rsp_valid) begin
          match_mask  <= index_rsp_match;
          poison_mask <= index_rsp_poison;
          state       <= S_CANDIDATE;
        end
      end

      // Next matching candidate, or insert when none is left
      S_CANDIDATE: begin
        if (match_mask == 8'd0 && unreadable) begin
          // No other candidate holds the key, so the unreadable one is taken to be this datagram
          slot      <= unreadable_slot;
          outcome   <= OUT_POISONED;
          do_poison <= 1'b1;
          state     <= S_ACTION;
        end else if (match_mask == 8'd0) begin
          index_req_valid <= 1'b1;
          index_req_op    <= OP_INSERT;
          state           <= S_INSERT;
        end else begin
          candidate <= match_first;
          slot      <= {match_first[2:1], first_bucket, match_first[0]};
          state     <= S_DESC_READ;
        end
        desc_issued   <= 4'd0;
        desc_received <= 4'd0;
        key_equal     <= 1'b1;
        key_bad       <= 1'b0;
        state_bad     <= 1'b0;
      end

      // Read all eight words and compare the key as it returns
      S_DESC_READ: begin
        if (!desc_issued[3] && sram_free) begin
          sram_req_valid <= 1'b1;
          sram_req_write <= 1'b0;
          sram_req_addr  <= {2'b00, slot, desc_issued[2:0]};
          desc_issued    <= desc_issued + 4'd1;
        end
        if (sram_rsp_valid) begin
          desc_received <= desc_received + 4'd1;
          if (!desc_received[2])
            key_equal <= key_equal && (sram_rsp_data == key_word);
          else if (desc_received[1:0] == 2'd0)
            key_equal <= key_equal && (sram_rsp_data[`DESC_ID] == job_id);
          if (desc_received[2:0] <= 3'd4)
            key_bad <= key_bad || sram_rsp_uncorrectable;
          else
            state_bad <= state_bad || sram_rsp_uncorrectable;
          case (desc_received[2:0])
            3'd4: desc[31:0]    <= sram_rsp_data[31:0];
            3'd5: desc[95:32]   <= sram_rsp_data;
            3'd6: desc[159:96]  <= sram_rsp_data;
            3'd7: desc[223:160] <= sram_rsp_data;
            default: ;
          endcase
          if (desc_received == 4'd7)
            state <= S_DESC_CHECK;
        end
      end

      S_DESC_CHECK: begin
        is_new <= 1'b0;
        if (key_equal && state_bad) begin
          // The descriptor cannot be trusted, so only the index entry is marked
          outcome   <= OUT_POISONED;
          do_poison <= 1'b1;
          state     <= S_ACTION;
        end else if (key_bad) begin
          if (!unreadable)
            unreadable_slot <= slot;
          unreadable <= 1'b1;
          match_mask[candidate] <= 1'b0;
          state <= S_CANDIDATE;
        end else if (!key_equal) begin
          match_mask[candidate] <= 1'b0;
          state <= S_CANDIDATE;
        end else if (poison_mask[candidate] || desc[`DESC_POISON]) begin
          outcome <= OUT_POISONED;
          state   <= S_ACTION;
        end else begin
          hole_start <= 1'b1;
          state      <= S_HOLES;
        end
      end

      S_INSERT: begin
        if (index_rsp_valid) begin
          if (index_rsp_full) begin
            outcome <= OUT_INDEX_FULL;
            state   <= S_ACTION;
          end else begin
            slot       <= index_rsp_slot;
            is_new     <= 1'b1;
            desc       <= fresh_state;
            hole_start <= 1'b1;
            state      <= S_HOLES;
          end
        end
      end

      // Overlap and hole count
      S_HOLES: begin
        holes_count    <= hole_new_count;
        holes_list     <= hole_new_list;
        walk_code      <= desc[`DESC_WALK];
        walk_nh        <= desc[`DESC_PAUSE_NH];
        walk_x         <= desc[`DESC_PAUSE_X];
        walk_k         <= desc[`DESC_PAUSE_K];
        walk_e         <= desc[`DESC_PAUSE_E];
        walk_proto     <= desc[`DESC_DONE_PROTO];
        walk_ulp       <= desc[`DESC_DONE_ULP];
        walk_moved     <= 1'b0;
        walk_completed <= 1'b0;
        poison_job     <= 1'b0;
        if (hole_done) begin
          if (hole_overlap) begin
            outcome    <= OUT_OVERLAP;
            poison_job <= 1'b1;
            state      <= S_DECIDE;
          end else if (hole_too_many) begin
            outcome <= OUT_HOLES;
            state   <= S_ACTION;
          end else begin
            state <= S_WALK;
          end
        end
      end

      // Start of the walk for this fragment
      S_WALK: begin
        walk_from_record <= 1'b0;
        walked_index     <= walk_k + 2'd1;
        walked_end       <= job_frag_end;
        walk_offset      <= job_offset;
        walk_data_len    <= job_data_len;
        walk_more        <= job_more;
        walk_data_pos    <= job_data_pos;
        walk_start_nh    <= walk_nh;
        walk_start_x     <= walk_x;
        state            <= S_DECIDE;
        if (walk_code == `DESC_WALK_DONE) begin
          state <= S_DECIDE;
        end else if (job_first) begin
          case (job_walk)
            `WALK_PAUSED: begin
              walk_code  <= `DESC_WALK_PAUSED;
              walk_nh    <= job_nh;
              walk_x     <= job_next;
              walk_k     <= 2'd1;
              walk_e     <= job_frag_end;
              walk_moved <= 1'b1;
              state      <= S_CONTINUE;
            end
            `WALK_DONE: begin
              walk_code      <= `DESC_WALK_DONE;
              walk_proto     <= job_proto;
              walk_ulp       <= job_ulp;
              walk_completed <= 1'b1;
            end
            default: begin
              outcome    <= OUT_MALFORMED;
              poison_job <= 1'b1;
            end
          endcase
        end else if (walk_code == `DESC_WALK_PAUSED && job_offset == walk_e) begin
          walk_start <= 1'b1;
          state      <= S_WALK_RUN;
        end
      end

      S_WALK_RUN: begin
        if (fetch_valid && fetch_ready && walk_from_record) begin
          sram_req_valid <= 1'b1;
          sram_req_write <= 1'b0;
          sram_req_addr  <= record_data_base + {11'd0, fetch_word[8:1]};
          fetch_half     <= fetch_word[0];
        end
        if (walk_finish) begin
          case (walk_result)
            RESULT_DONE: begin
              walk_code      <= `DESC_WALK_DONE;
              walk_proto     <= walk_result_nh;
              walk_ulp       <= walk_result_ulp;
              walk_completed <= 1'b1;
              state          <= S_DECIDE;
            end
            RESULT_PAUSED: begin
              walk_nh    <= walk_result_nh;
              walk_x     <= walk_result_x;
              walk_k     <= walked_index;
              walk_e     <= walked_end;
              walk_moved <= 1'b1;
              if (walked_index == 2'd3) begin
                outcome    <= OUT_SPAN;
                poison_job <= 1'b1;
                state      <= S_DECIDE;
              end else begin
                state <= S_CONTINUE;
              end
            end
            RESULT_MALFORMED: begin
              outcome    <= OUT_MALFORMED;
              poison_job <= 1'b1;
              state      <= S_DECIDE;
            end
            default: begin
              outcome    <= OUT_POISONED;
              poison_job <= 1'b1;
              state      <= S_DECIDE;
            end
          endcase
        end
      end

      // Continue through a held record that starts where the walk paused
      S_CONTINUE: begin
        if (!(match_candidate0 || match_candidate1)) begin
          state <= S_DECIDE;
        end else if (sram_free) begin
          sram_req_valid   <= 1'b1;
          sram_req_write   <= 1'b0;
          sram_req_addr    <= RING_BASE + {2'd0, match_address};
          record_data_base <= RING_BASE + {2'd0, match_address} + 19'd1;
          state            <= S_RECORD_HEADER;
        end
      end

      S_RECORD_HEADER: begin
        if (sram_rsp_valid) begin
          if (sram_rsp_uncorrectable) begin
            outcome    <= OUT_POISONED;
            poison_job <= 1'b1;
            state      <= S_DECIDE;
          end else begin
            walk_from_record <= 1'b1;
            walked_index     <= walk_k + 2'd1;
            walked_end       <= sram_rsp_data[`RECORD_OFFSET] + {4'd0, sram_rsp_data[11:4]} +
                                {12'd0, sram_rsp_data[3:1] != 3'd0};
            walk_offset      <= sram_rsp_data[`RECORD_OFFSET];
            walk_data_len    <= sram_rsp_data[`RECORD_DATA_LEN];
            walk_more        <= sram_rsp_data[`RECORD_MORE];
            walk_data_pos    <= sram_rsp_data[`RECORD_DATA_POS];
            walk_start_nh    <= walk_nh;
            walk_start_x     <= walk_x;
            walk_start       <= 1'b1;
            state            <= S_WALK_RUN;
          end
        end
      end

      // Pass, hold or poison; holes and walk are committed unless the datagram is poisoned
      S_DECIDE: begin
        release_data <= {desc_last, desc_records, walk_proto, walk_ulp};
        if (poison_job) begin
          desc[`DESC_POISON] <= 1'b1;
          dirty[0]     <= 1'b1;
          do_poison    <= 1'b1;
          poison_count <= desc_records;
          state        <= S_PREPARE;
        end else if (walk_code != `DESC_WALK_DONE && desc_records[6]) begin
          outcome            <= OUT_RECORDS;
          desc[`DESC_POISON] <= 1'b1;
          dirty[0]           <= 1'b1;
          do_poison          <= 1'b1;
          poison_count       <= desc_records;
          state              <= S_PREPARE;
        end else begin
          desc[`DESC_HOLE_COUNT] <= holes_count;
          desc[`DESC_HOLES01]    <= holes_list[51:0];
          desc[`DESC_HOLE2]      <= holes_list[77:52];
          desc[`DESC_WALK]       <= walk_code;
          dirty[0] <= dirty[0] || (holes_count != desc[`DESC_HOLE_COUNT]) || (walk_code != desc[`DESC_WALK]) ||
                      walk_completed;
          dirty[1] <= dirty[1] || (holes_list[51:0] != desc[`DESC_HOLES01]);
          dirty[3] <= dirty[3] || (holes_list[77:52] != desc[`DESC_HOLE2]) || walk_moved;
          if (walk_moved) begin
            desc[`DESC_PAUSE_NH] <= walk_nh;
            desc[`DESC_PAUSE_X]  <= walk_x;
            desc[`DESC_PAUSE_K]  <= walk_k;
            desc[`DESC_PAUSE_E]  <= walk_e;
          end
          if (walk_completed) begin
            desc[`DESC_RECORDS] <= 7'd0;
            desc[`DESC_LAST]    <= 17'd0;
            desc[159:96]        <= {24'd0, walk_ulp, walk_proto};
            dirty[2]            <= 1'b1;
          end
          if (walk_code == `DESC_WALK_DONE) begin
            credit_valid  <= 1'b1;
            credit_kind   <= KIND_FRAGMENT;
            credit_stamp  <= job_stamp;
            credit_charge <= {1'b0, job_len} + 12'd28;
            do_release    <= walk_completed && (desc_records != 7'd0);
            do_delete     <= (holes_count == 2'd0);
            state         <= S_CREDIT_WAIT;
          end else if (police_ready) begin
            police_valid <= 1'b1;
            state        <= S_POLICE_WAIT;
          end
        end
      end

      S_CREDIT_WAIT: begin
        if (credit_done) begin
          outcome <= credit_granted ? OUT_PASSED : OUT_EGRESS;
          do_pass <= credit_granted;
          state   <= S_PREPARE;
        end
      end

      S_POLICE_WAIT: begin
        if (police_done) begin
          if (police_admit) begin
            ring_valid <= 1'b1;
            state      <= S_RING_WAIT;
          end else begin
            outcome <= OUT_HELD_RATE;
            state   <= S_PREPARE;
          end
        end
      end

      S_RING_WAIT: begin
        if (ring_done) begin
          if (ring_ok) begin
            outcome             <= OUT_HELD;
            do_hold             <= 1'b1;
            record_prev         <= desc_last;
            hold_address        <= RING_BASE + {2'd0, ring_start};
            desc[`DESC_RECORDS] <= desc_records + 7'd1;
            desc[`DESC_LAST]    <= ring_start;
            dirty[0]            <= 1'b1;
            if (!job_first && below_candidate0) begin
              desc[`DESC_CANDIDATES] <= {desc_candidate0, job_offset, ring_start};
              dirty[2] <= 1'b1;
            end else if (!job_first && below_candidate1) begin
              desc[`DESC_CANDIDATE1] <= {job_offset, ring_start};
              dirty[2] <= 1'b1;
            end
          end else begin
            outcome <= OUT_RING;
          end
          state <= S_PREPARE;
        end
      end

      // A new descriptor is written whole, a deleted one not at all
      S_PREPARE: begin
        if (do_delete)
          write_mask <= 8'd0;
        else if (is_new)
          write_mask <= 8'hFF;
        else
          write_mask <= {dirty, 4'd0};
        state <= S_WRITEBACK;
      end

      S_WRITEBACK: begin
        if (!write_pending) begin
          state <= S_ACTION;
        end else if (sram_free) begin
          sram_req_valid <= 1'b1;
          sram_req_write <= 1'b1;
          sram_req_addr  <= {2'b00, slot, write_next};
          sram_req_wdata <= desc_word;
          write_mask[write_next] <= 1'b0;
        end
      end

      S_ACTION: begin
        stream_issued  <= 9'd0;
        stream_taken   <= 9'd0;
        header_written <= 1'b0;
        pair_half      <= 1'b0;
        pair_ready     <= 1'b0;
        fifo_head      <= 2'd0;
        fifo_tail      <= 2'd0;
        fifo_count     <= 3'd0;
        if (do_hold) begin
          state <= S_HOLD;
        end else if (do_pass) begin
          pass_push       <= 1'b1;
          pass_push_entry <= {job_addr, job_len, job_first, !job_more, walk_proto, walk_ulp};
          pass_committed  <= 1'b1;
          do_pass         <= 1'b0;
        end else if (do_release) begin
          state <= S_RELEASE;
        end else if (do_delete || do_poison) begin
          index_req_valid <= 1'b1;
          index_req_op    <= do_delete ? OP_DELETE : OP_POISON;
          index_req_slot  <= slot;
          state           <= S_INDEX_OP;
        end else if (poison_count != 7'd0) begin
          state <= S_POISON_COUNT;
        end else begin
          state <= S_FINISH;
        end
      end

      // Header, then the frame two buffer words per SRAM word
      S_HOLD: begin
        if (!header_written) begin
          if (sram_free) begin
            sram_req_valid <= 1'b1;
            sram_req_write <= 1'b1;
            sram_req_addr  <= hold_address;
            sram_req_wdata <= header_word;
            hold_address   <= hold_address + 19'd1;
            header_written <= 1'b1;
          end
        end else if (pair_ready) begin
          if (sram_free) begin
            sram_req_valid <= 1'b1;
            sram_req_write <= 1'b1;
            sram_req_addr  <= hold_address;
            sram_req_wdata <= pair_word;
            hold_address   <= hold_address + 19'd1;
            pair_ready     <= 1'b0;
          end
        end else if (stream_taken == job_words) begin
          do_hold <= 1'b0;
          state   <= S_ACTION;
        end
        if (hold_take) begin
          pair_half <= !pair_half;
          if (!pair_half) begin
            pair_word  <= {fifo_first, 32'd0};
            pair_ready <= final_word;
          end else begin
            pair_word[31:0] <= fifo_first;
            pair_ready      <= 1'b1;
          end
        end
      end

      // Every word of the held records must have left before the release
      // context can ask for them
      S_RELEASE: begin
        if (!release_full && !sram_req_valid) begin
          release_write <= 1'b1;
          state         <= S_RELEASE_WAIT;
        end
      end

      // Charge each released record against C1 until the engine is through
      S_RELEASE_WAIT: begin
        if (credit_request && !credit_busy && !credit_answer) begin
          credit_busy   <= 1'b1;
          credit_valid  <= 1'b1;
          credit_kind   <= KIND_RELEASE;
          credit_charge <= credit_cost;
        end
        if (credit_done) begin
          credit_answer <= 1'b1;
          credit_grant  <= credit_granted;
        end
        if (release_charged) begin
          do_release <= 1'b0;
          state      <= S_ACTION;
        end
      end

      S_INDEX_OP: begin
        if (index_rsp_valid) begin
          dgram_complete <= do_delete & index_rsp_match[0];
          do_delete      <= 1'b0;
          do_poison      <= 1'b0;
          state          <= S_ACTION;
        end
      end

      S_POISON_COUNT: begin
        drop_poisoned <= 1'b1;
        poison_count  <= poison_count - 7'd1;
        if (poison_count == 7'd1)
          state <= S_FINISH;
      end

      S_FINISH: begin
        finished_end <= job_buffer_end;
        case (outcome)
          OUT_INDEX_FULL: drop_index_full <= 1'b1;
          OUT_OVERLAP:    drop_overlap    <= 1'b1;
          OUT_HOLES:      drop_holes      <= 1'b1;
          OUT_SPAN:       drop_span       <= 1'b1;
          OUT_RECORDS:    drop_records    <= 1'b1;
          OUT_HELD_RATE:  drop_held_rate  <= 1'b1;
          OUT_POISONED:   drop_poisoned   <= 1'b1;
          OUT_EGRESS:     drop_egress     <= 1'b1;
          OUT_RING:       drop_ring       <= 1'b1;
          OUT_MALFORMED:  drop_malformed  <= 1'b1;
          OUT_PASSED:     frag_passed     <= 1'b1;
          OUT_HELD:       frag_held       <= 1'b1;
          default: ;
        endcase
        state <= S_IDLE;
      end

      // Give up the job once nothing is in flight
      // A DELETE that had left before the abort still removes the entry,
      // and its answer says so, so the datagram is counted here.
      S_ABORT: begin
        walk_abort <= 1'b1;
        if (index_rsp_valid && index_req_op == OP_DELETE && index_rsp_match[0])
          dgram_complete <= 1'b1;
        if (sram_req_valid && !sram_req_ready)
          sram_req_valid <= 1'b0;
        if (index_req_valid && !index_req_ready)
          index_req_valid <= 1'b0;
        if (!sram_req_valid && !index_req_valid && !index_busy && reads_outstanding == 5'd0) begin
          finished_end <= job_buffer_end;
          state        <= S_FLUSH;
        end
      end

      S_FLUSH: begin
        walk_abort <= 1'b1;
        flush_ack  <= flush_request;
        if (!flush_request)
          state <= S_IDLE;
      end

      default: state <= S_IDLE;
    endcase

    if (flush_request && abortable)
      state <= S_ABORT;

    if (rst) begin
      state                <= S_IDLE;
      sram_req_valid       <= 1'b0;
      index_req_valid      <= 1'b0;
      credit_busy          <= 1'b0;
      index_busy           <= 1'b0;
      reads_outstanding    <= 5'd0;
      finished_end         <= 12'd0;
      pass_committed       <= 1'b0;
      fifo_count           <= 3'd0;
      stream_pending       <= 1'b0;
      buffer_fetch_pending <= 1'b0;
    end
  end

endmodule

`default_nettype wire
