// Release engine port context
`default_nettype none

module release_context #(
  parameter [1:0] PORT = 2'd0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        flush,

  input  wire        cmd_empty,
  input  wire [63:0] cmd_data,
  output wire        cmd_read,

  output wire        credit_valid,
  output wire [11:0] credit_cost,
  input  wire        credit_answer,
  input  wire        credit_grant,
  output reg         charge_done,

  output wire        read_want,
  output wire [18:0] read_addr,
  output wire        read_header,
  output wire        read_last,
  input  wire        read_grant,

  input  wire        rsp_header,
  input  wire        rsp_data,
  input  wire        rsp_last,
  input  wire [63:0] rsp_word,
  input  wire        rsp_uncorrectable,

  output wire        rel_valid,
  input  wire        rel_ready,
  output wire [31:0] rel_data,
  output wire        rel_last,
  output wire [1:0]  rel_bytes,
  output wire [10:0] rel_len,
  output wire [2:0]  rel_flags,
  output wire [7:0]  rel_proto,
  output wire [31:0] rel_ulp,

  output reg         frag_released,
  output reg         drop_egress,
  output reg         drop_poisoned
);

  localparam [18:0] RING_BASE = 19'd131072 + 19'd98304 * {17'd0, PORT};

  // Record list
  // One entry per granted record: {address, length, first, last, protocol,
  // upper-layer bytes}. Records that C1 admits beyond elapsed time are
  // bounded by CREDIT_CAP over the smallest record cost (73,728 / 92 = 801 at
  // the default cap), and 960 of the 1,024 entries are usable.
  reg  [69:0] list [0:1023];
  reg  [69:0] list_rdata;
  reg  [69:0] list_entry;
  wire        list_we;
  wire [9:0]  list_waddr;
  wire [69:0] list_wdata;
  wire        list_re;
  wire [9:0]  list_raddr;

  // Register the list output before any logic uses it, because the block
  // RAM clock-to-out takes half the cycle
  always @(posedge clk) begin
    if (list_we)
      list[list_waddr] <= list_wdata;
    if (list_re)
      list_rdata <= list[list_raddr];
    list_entry <= list_rdata;
  end

  wire [16:0] entry_addr  = list_entry[69:53];
  wire [10:0] entry_len   = list_entry[52:42];
  wire        entry_first = list_entry[41];
  wire        entry_last  = list_entry[40];
  wire [7:0]  entry_proto = list_entry[39:32];
  wire [31:0] entry_ulp   = list_entry[31:0];

  // List pointers (11 bits over 1,024 entries)
  reg  [10:0] tail;
  reg  [10:0] issue_head;
  reg  [10:0] drain_head;
  wire [10:0] list_used = tail - drain_head;

  // Record buffer
  reg  [63:0] buffer [0:511];
  reg  [63:0] buffer_rdata;
  wire        buffer_re;
  wire [8:0]  buffer_raddr;
  reg  [8:0]  fill_ptr;

  always @(posedge clk) begin
    if (rsp_data)
      buffer[fill_ptr] <= rsp_word;
    if (buffer_re)
      buffer_rdata <= buffer[buffer_raddr];
  end

  // Front end: walk the links back, then charge oldest first
  localparam [2:0] F_IDLE = 3'd0, F_WALK_REQ = 3'd1, F_WALK_WAIT = 3'd2, F_CHARGE = 3'd3,
                   F_CHARGE_READ = 3'd4, F_CREDIT = 3'd5, F_DONE = 3'd6;

  reg  [2:0]  front;
  reg  [6:0]  count;
  reg  [7:0]  proto;
  reg  [31:0] ulp;
  reg  [16:0] walk_addr;
  reg  [5:0]  walk_index;
  reg  [6:0]  reachable_from;
  reg  [6:0]  charge_index;
  reg  [6:0]  granted;
  reg  [69:0] charge_entry;

  // Take a command only with room for 64 entries. The room flag is a cycle
  // old and may miss the last tail step, so it keeps 64 more in reserve.
  reg  list_room;

  always @(posedge clk)
    list_room <= (list_used <= 11'd896);

  // Abort for as long as a flush is being worked off
  // The flush can be a single-cycle pulse. The discard flag keeps every part
  // aborting until the command in hand, the unissued list and the reads in
  // flight are all gone, so no record from before the flush can leave after it.
  reg  discarding;
  wire abort = flush | discarding;

  wire cmd_take = (front == F_IDLE) & ~cmd_empty & (abort | list_room);
  assign cmd_read = cmd_take;

  wire [16:0] header_prev   = rsp_word[63:47];
  wire [10:0] header_len    = rsp_word[46:36];
  wire [12:0] header_offset = rsp_word[24:12];
  wire        header_more   = rsp_word[0];

  wire charge_active      = (front == F_CHARGE) & ~abort & (charge_index != count);
  wire charge_unreachable = charge_active & (charge_index < reachable_from);
  wire front_list_req     = charge_active & ~charge_unreachable;

  // Write walked headers in place, then pack the granted entries from the tail
  wire walk_write    = (front == F_WALK_WAIT) & rsp_header & ~rsp_uncorrectable & ~abort;
  wire compact_write = (front == F_CREDIT) & credit_answer & credit_grant & ~abort;

  assign list_we    = walk_write | compact_write;
  assign list_waddr = walk_write ? tail[9:0] + {4'd0, walk_index} : tail[9:0] + {3'd0, granted};
  assign list_wdata = walk_write ? {walk_addr, header_len, header_offset == 13'd0, ~header_more, proto, ulp}
                                 : charge_entry;

  assign credit_valid = (front == F_CREDIT);
  assign credit_cost  = {1'b0, charge_entry[52:42]} + 12'd28;

  // Issue side: read granted records into the buffer
  localparam [2:0] I_IDLE = 3'd0, I_READ = 3'd1, I_WAIT = 3'd2, I_LATCH = 3'd3, I_ISSUE = 3'd4;

  reg  [2:0]  issue;
  reg  [16:0] issue_addr;
  reg  [7:0]  issue_words;
  reg  [7:0]  issue_count;
  reg  [9:0]  reserved;
  reg  [2:0]  in_flight;

  wire issue_list_req = (issue == I_READ);
  wire issue_want     = (issue == I_ISSUE) & (reserved != 10'd512);

  // Drain side: check each filled record, then stream or drop it
  localparam [2:0] D_IDLE = 3'd0, D_READ = 3'd1, D_WAIT = 3'd2, D_LATCH = 3'd3, D_CHECK = 3'd4,
                   D_STREAM = 3'd5;

  reg  [2:0]  drain;
  reg  [8:0]  drain_ptr;
  reg  [10:0] drain_len;
  reg  [2:0]  drain_flags;
  reg  [7:0]  drain_proto;
  reg  [31:0] drain_ulp;
  reg  [7:0]  drain_words;

  // Filled records, one poison bit each, oldest first
  reg  [3:0]  filled_poison;
  reg  [2:0]  filled_count;
  reg         fill_poison;

  wire drain_list_req = (drain == D_READ);

  // Arbitrate the list read port
  wire drain_list_grant = drain_list_req & ~front_list_req;
  wire issue_list_grant = issue_list_req & ~front_list_req & ~drain_list_req;

  assign list_re    = front_list_req | drain_list_req | issue_list_req;
  assign list_raddr = front_list_req ? tail[9:0] + {3'd0, charge_index} :
                      drain_list_req ? drain_head[9:0] : issue_head[9:0];

  // SRAM reads, header walk first
  wire walk_want = (front == F_WALK_REQ);
  assign read_want   = walk_want | issue_want;
  assign read_header = walk_want;
  assign read_addr   = walk_want ? RING_BASE + {2'd0, walk_addr} :
                       RING_BASE + {2'd0, issue_addr} + {11'd0, issue_count} + 19'd1;
  assign read_last   = walk_want | (issue_count == issue_words - 8'd1);
  wire issue_granted = read_grant & ~walk_want;

  // Stream queue: two buffer words ahead of the output
  reg  [63:0] queue_word [0:1];
  reg         queue_head;
  reg  [1:0]  queue_count;
  reg         queue_pending;
  reg         queue_half;
  reg  [7:0]  stream_words_left;
  reg  [9:0]  stream_out_left;
  reg  [8:0]  stream_ptr;

  assign buffer_re    = (drain == D_STREAM) & (stream_words_left != 8'd0) &
                        ({1'b0, queue_count} + {2'd0, queue_pending} < 3'd2);
  assign buffer_raddr = stream_ptr;

  wire [63:0] queue_front = queue_word[queue_head];
  assign rel_valid = (drain == D_STREAM) & (queue_count != 2'd0);
  assign rel_data  = queue_half ? queue_front[31:0] : queue_front[63:32];
  assign rel_last  = (stream_out_left == 10'd1);
  assign rel_bytes = drain_len[1:0] + 2'd1;
  assign rel_len   = drain_len;
  assign rel_flags = drain_flags;
  assign rel_proto = drain_proto;
  assign rel_ulp   = drain_ulp;

  wire out_take    = rel_valid & rel_ready;
  wire out_pop     = out_take & (queue_half | rel_last);
  wire drain_bad   = filled_poison[0] | abort;
  wire drain_skip  = (drain == D_CHECK) & drain_bad;
  wire filled_pop  = (drain == D_CHECK);
  wire drain_done  = (out_take & rel_last) | drain_skip;

  // Records lost to poison or to a flush
  // Every record of a taken command ends as exactly one of frag_released,
  // drop_egress or drop_poisoned. Records that a flush removes together are
  // added to a count that is sent one pulse per cycle.
  wire [6:0]  uncharged = count - charge_index + granted;
  reg  [10:0] front_lost;

  always @(*) begin
    front_lost = 11'd0;
    if (abort)
      case (front)
        F_IDLE:
          if (cmd_take)
            front_lost = {4'd0, cmd_data[46:40]};
          else if (issue == I_IDLE)
            front_lost = tail - issue_head;
        F_WALK_REQ:
          if (!read_grant)
            front_lost = {4'd0, count};
        F_WALK_WAIT:
          if (rsp_header)
            front_lost = {4'd0, count};
        F_CHARGE, F_CHARGE_READ, F_CREDIT:
          front_lost = {4'd0, uncharged};
        default:
          front_lost = {4'd0, granted};
      endcase
  end

  reg  [11:0] lost;
  wire        lost_pulse = (lost != 12'd0);

  always @(posedge clk) begin
    drop_poisoned <= lost_pulse;
    if (rst)
      lost <= 12'd0;
    else
      lost <= lost + {1'b0, front_lost} + {11'd0, drain_skip} + {11'd0, charge_unreachable} -
              {11'd0, lost_pulse};
  end

  // Front end
  always @(posedge clk) begin
    charge_done <= 1'b0;
    drop_egress <= 1'b0;

    if (rst) begin
      front <= F_IDLE;
      tail  <= 11'd0;
    end else begin
      case (front)
        F_IDLE:
          if (cmd_take) begin
            count          <= cmd_data[46:40];
            proto          <= cmd_data[39:32];
            ulp            <= cmd_data[31:0];
            walk_addr      <= cmd_data[63:47];
            walk_index     <= cmd_data[45:40] - 6'd1;
            charge_index   <= 7'd0;
            granted        <= 7'd0;
            reachable_from <= 7'd0;
            if (abort || cmd_data[46:40] == 7'd0)
              charge_done <= 1'b1;
            else
              front <= F_WALK_REQ;
          end else if (abort && issue == I_IDLE)
            tail <= issue_head;

        F_WALK_REQ:
          if (read_grant)
            front <= F_WALK_WAIT;
          else if (abort) begin
            charge_done <= 1'b1;
            front       <= F_IDLE;
          end

        F_WALK_WAIT:
          if (rsp_header) begin
            if (abort) begin
              charge_done <= 1'b1;
              front       <= F_IDLE;
            end else if (rsp_uncorrectable) begin
              // Records from here back are unreachable
              reachable_from <= {1'b0, walk_index} + 7'd1;
              front          <= F_CHARGE;
            end else begin
              walk_addr  <= header_prev;
              walk_index <= walk_index - 6'd1;
              front      <= (walk_index == 6'd0) ? F_CHARGE : F_WALK_REQ;
            end
          end

        F_CHARGE:
          if (abort) begin
            charge_done <= 1'b1;
            front       <= F_IDLE;
          end else if (charge_index == count)
            front <= F_DONE;
          else if (charge_unreachable)
            charge_index <= charge_index + 7'd1;
          else
            front <= F_CHARGE_READ;

        F_CHARGE_READ: begin
          charge_entry <= list_rdata;
          if (abort) begin
            charge_done <= 1'b1;
            front       <= F_IDLE;
          end else
            front <= F_CREDIT;
        end

        F_CREDIT:
          if (abort) begin
            charge_done <= 1'b1;
            front       <= F_IDLE;
          end else if (credit_answer) begin
            if (credit_grant)
              granted <= granted + 7'd1;
            else
              drop_egress <= 1'b1;
            charge_index <= charge_index + 7'd1;
            front        <= F_CHARGE;
          end

        default: begin
          if (!abort)
            tail <= tail + {4'd0, granted};
          charge_done <= 1'b1;
          front       <= F_IDLE;
        end
      endcase
    end
  end

  // Issue side
  always @(posedge clk) begin
    if (rst) begin
      issue      <= I_IDLE;
      issue_head <= 11'd0;
    end else begin
      case (issue)
        I_IDLE:
          if (!abort && issue_head != tail && in_flight != 3'd4)
            issue <= I_READ;

        I_READ:
          if (issue_list_grant)
            issue <= I_WAIT;

        I_WAIT:
          issue <= I_LATCH;

        I_LATCH: begin
          issue_addr  <= entry_addr;
          issue_words <= entry_len[10:3] + {7'd0, entry_len[2:0] > 3'd6} + 8'd1;
          issue_count <= 8'd0;
          issue       <= abort ? I_IDLE : I_ISSUE;
        end

        default:
          if (issue_granted) begin
            issue_count <= issue_count + 8'd1;
            if (read_last) begin
              issue_head <= issue_head + 11'd1;
              issue      <= I_IDLE;
            end
          end
      endcase
    end
  end

  // Record accounting
  wire record_issued = issue_granted & read_last;

  always @(posedge clk) begin
    if (rst) begin
      reserved   <= 10'd0;
      in_flight  <= 3'd0;
      discarding <= 1'b0;
    end else begin
      reserved  <= reserved + {9'd0, issue_granted} - (drain_done ? {2'd0, drain_words} : 10'd0);
      in_flight <= in_flight + {2'd0, record_issued} - {2'd0, drain_done};
      if (flush)
        discarding <= 1'b1;
      else if (front == F_IDLE && !cmd_take && issue == I_IDLE && drain == D_IDLE &&
               issue_head == drain_head && tail == issue_head)
        discarding <= 1'b0;
    end
  end

  // Fill the buffer from responses
  always @(posedge clk) begin
    if (rst) begin
      fill_ptr      <= 9'd0;
      fill_poison   <= 1'b0;
      filled_count  <= 3'd0;
      filled_poison <= 4'd0;
    end else begin
      if (rsp_data) begin
        fill_ptr    <= fill_ptr + 9'd1;
        fill_poison <= rsp_last ? 1'b0 : (fill_poison | rsp_uncorrectable);
      end

      // Queue one poison bit per filled record
      case ({rsp_data & rsp_last, filled_pop})
        2'b10: begin
          filled_poison[filled_count[1:0]] <= fill_poison | rsp_uncorrectable;
          filled_count <= filled_count + 3'd1;
        end
        2'b01: begin
          filled_poison <= {1'b0, filled_poison[3:1]};
          filled_count  <= filled_count - 3'd1;
        end
        2'b11: begin
          filled_poison <= {1'b0, filled_poison[3:1]};
          filled_poison[filled_count[1:0] - 2'd1] <= fill_poison | rsp_uncorrectable;
        end
        default: ;
      endcase
    end
  end

  // Drain side
  always @(posedge clk) begin
    frag_released <= 1'b0;

    if (rst) begin
      drain      <= D_IDLE;
      drain_head <= 11'd0;
      drain_ptr  <= 9'd0;
    end else begin
      case (drain)
        D_IDLE:
          if (filled_count != 3'd0)
            drain <= D_READ;

        D_READ:
          if (drain_list_grant)
            drain <= D_WAIT;

        D_WAIT:
          drain <= D_LATCH;

        D_LATCH: begin
          drain_len   <= entry_len;
          drain_flags <= {entry_first, entry_last, 1'b1};
          drain_proto <= entry_proto;
          drain_ulp   <= entry_ulp;
          drain_words <= entry_len[10:3] + {7'd0, entry_len[2:0] > 3'd6} + 8'd1;
          stream_ptr  <= drain_ptr;
          stream_words_left <= entry_len[10:3] + {7'd0, entry_len[2:0] > 3'd6} + 8'd1;
          stream_out_left   <= {1'b0, entry_len[10:2]} + {9'd0, entry_len[1:0] > 2'd2} + 10'd1;
          queue_count   <= 2'd0;
          queue_head    <= 1'b0;
          queue_pending <= 1'b0;
          queue_half    <= 1'b0;
          drain         <= D_CHECK;
        end

        // Drop a poisoned record, or every record while discarding
        D_CHECK:
          if (drain_skip) begin
            drain_ptr     <= drain_ptr + {1'b0, drain_words};
            drain_head    <= drain_head + 11'd1;
            drain         <= D_IDLE;
          end else if (filled_pop)
            drain <= D_STREAM;

        default: begin
          if (buffer_re) begin
            stream_ptr        <= stream_ptr + 9'd1;
            stream_words_left <= stream_words_left - 8'd1;
          end
          queue_pending <= buffer_re;
          if (queue_pending)
            queue_word[queue_head ^ queue_count[0]] <= buffer_rdata;
          queue_count <= queue_count + {1'b0, queue_pending} - {1'b0, out_pop};
          if (out_pop)
            queue_head <= ~queue_head;
          if (out_take) begin
            queue_half      <= ~out_pop;
            stream_out_left <= stream_out_left - 10'd1;
          end
          if (out_take && rel_last) begin
            frag_released <= 1'b1;
            drain_ptr     <= drain_ptr + {1'b0, drain_words};
            drain_head    <= drain_head + 11'd1;
            drain         <= D_IDLE;
          end
        end
      endcase
    end
  end

endmodule

`default_nettype wire
