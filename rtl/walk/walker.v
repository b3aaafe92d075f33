// Line-rate header-chain walker
`default_nettype none
`include "job_fields.vh"

module walker #(
  parameter CT_ADDR_BITS = 12
) (
  input  wire                      clk,
  input  wire                      rst,

  // RX FIFO read side
  output wire                      rx_read,
  input  wire [35:0]               rx_data,
  input  wire                      rx_empty,
  input  wire                      rx_ready,

  // CT FIFO write side
  output reg                       ct_write,
  output reg  [35:0]               ct_data,
  output reg                       ct_commit,
  output reg                       ct_rewind,
  input  wire [CT_ADDR_BITS:0]     ct_free,
  input  wire                      ct_ready,

  // Fragment buffer write port
  output reg                       buffer_write,
  output reg  [11:0]               buffer_address,
  output reg  [31:0]               buffer_data,
  input  wire [11:0]               buffer_tail,

  // Job and charge FIFO read sides
  input  wire                      job_read,
  output wire [`JOB_BITS-1:0]      job_data,
  output wire                      job_empty,
  input  wire                      charge_read,
  output wire [`CHARGE_BITS-1:0]   charge_data,
  output wire                      charge_empty,

  output reg                       undecided_long,

  // Configuration
  input  wire [15:0]               min_first,
  input  wire [23:0]               frag_cost,
  input  wire [31:0]               frag_depth,
  input  wire                      fresh,

  // Source budget stage
  input  wire                      budget_enable,
  input  wire                      budget_flush,
  output reg                       budget_word_valid,
  output reg  [31:0]               budget_word,
  output wire [31:0]               budget_stamp,
  output reg                       budget_request,
  output wire                      budget_old,
  output reg                       budget_frame_end,
  input  wire                      budget_answer,
  input  wire                      budget_admit,

  // Counter events
  output reg                       rx_frames,
  output reg                       rx_fcs_errors,
  output reg                       rx_errors,
  output reg                       rx_runts,
  output reg                       rx_giants,
  output reg                       ct_frames,
  output reg                       fragments,
  output reg                       drop_shim,
  output reg                       drop_malformed,
  output reg                       drop_bad_fragment,
  output reg                       drop_atomic,
  output reg                       drop_small_first,
  output reg                       drop_rate,
  output reg                       drop_buffer_full,
  output reg                       drop_source_budget,
  output reg                       rx_overflow,
  output reg                       charge_overflow
);

  // Stream tags
  localparam [3:0] TAG_SOF   = 4'h1;
  localparam [3:0] TAG_DATA  = 4'h2;
  localparam [3:0] TAG_EOF   = 4'h8;
  localparam [3:0] TAG_ABORT = 4'hF;

  // Frame states
  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] FRAME  = 3'd1;
  localparam [2:0] CLOSE  = 3'd2;
  localparam [2:0] FINISH = 3'd3;
  localparam [2:0] QUEUE  = 3'd4;
  localparam [2:0] CUT    = 3'd5;

  // Walk phases
  localparam [2:0] ETHER = 3'd0;
  localparam [2:0] IP    = 3'd1;
  localparam [2:0] CHAIN = 3'd2;
  localparam [2:0] FRAG  = 3'd3;
  localparam [2:0] PART  = 3'd4;
  localparam [2:0] STOP  = 3'd5;

  // Frame classes
  localparam [2:0] OPEN        = 3'd0;
  localparam [2:0] CUT_THROUGH = 3'd1;
  localparam [2:0] SHIM        = 3'd2;
  localparam [2:0] MALFORMED   = 3'd3;
  localparam [2:0] FRAGMENT    = 3'd4;

  // Verdicts
  localparam [3:0] V_RUNT      = 4'd0;
  localparam [3:0] V_SHIM      = 4'd1;
  localparam [3:0] V_CT        = 4'd2;
  localparam [3:0] V_MALFORMED = 4'd3;
  localparam [3:0] V_BAD       = 4'd4;
  localparam [3:0] V_ATOMIC    = 4'd5;
  localparam [3:0] V_SMALL     = 4'd6;
  localparam [3:0] V_POLICE    = 4'd7;
  localparam [3:0] V_RATE      = 4'd8;
  localparam [3:0] V_FULL      = 4'd9;
  localparam [3:0] V_JOB       = 4'd10;
  localparam [3:0] V_BUDGET    = 4'd11;

  function is_extension;
    input [7:0] value;
    is_extension = value == 8'd0   || value == 8'd43  || value == 8'd60 ||
                   value == 8'd51  || value == 8'd135 || value == 8'd139 ||
                   value == 8'd140;
  endfunction

  reg  [2:0] state;
  reg  [1:0] close_step;
  reg  [2:0] queue_step;
  reg  [3:0] verdict;
  reg        hold;

  // Input stage
  reg        in_valid;
  reg [35:0] in_word;

  assign rx_read = ~rx_empty & rx_ready & ~hold & (state == IDLE || state == FRAME);

  always @(posedge clk) begin
    in_valid <= rx_read & ~rst;
    in_word  <= rx_data;
  end

  wire [3:0] in_tag   = in_word[35:32];
  wire       in_sof   = in_valid & (in_tag == TAG_SOF);
  wire       in_eof   = in_valid & (in_tag == TAG_EOF);
  wire       in_last  = in_valid & (in_tag[3:2] == 2'b01);
  wire       in_bytes = (in_valid & (in_tag == TAG_DATA)) | in_last;
  wire       in_full  = in_valid & (in_tag == TAG_DATA || in_tag == 4'h7);

  // An SOF inside a frame means words were lost, so the frame is cut as on a flush
  wire       start    = state == IDLE && in_sof;
  wire       flush    = state == FRAME && (~rx_ready | in_sof);
  wire       payload  = state == FRAME && in_bytes && rx_ready;

  // Frame counters and status
  reg  [8:0]  word_count;
  reg         reached64;
  reg  [31:0] stamp;
  reg         fcs_ok, rx_er, truncated, overflow;
  reg  [9:0]  gtime;
  reg  [15:0] length;
  reg  [35:0] last_word;
  reg         last_held;

  wire        cut_short = rx_er | truncated | overflow;

  always @(posedge clk) begin
    if (start) begin
      stamp      <= in_word[31:0];
      word_count <= 9'd0;
      reached64  <= 1'b0;
      last_held  <= 1'b0;
    end else if (payload) begin
      word_count <= word_count + 9'd1;

      // Count 64 frame bytes once word 16 holds two of them
      if (word_count == 9'd16 && !(in_last && in_tag[1:0] == 2'd0))
        reached64 <= 1'b1;
      if (in_last) begin
        last_word <= in_word;
        last_held <= 1'b1;
      end
    end
    if (state == FRAME && in_eof) begin
      fcs_ok    <= in_word[31];
      rx_er     <= in_word[30];
      truncated <= in_word[29];
      overflow  <= in_word[28];
      gtime     <= in_word[25:16];
      length    <= in_word[15:0];
    end
  end

  // Walk state
  reg  [2:0]  phase;
  reg  [2:0]  frame_class;
  reg  [14:0] target;
  reg  [1:0]  tags;
  reg  [4:0]  l3;
  reg  [15:0] payload_length;
  reg  [16:0] packet_end;
  reg  [7:0]  nh;
  reg  [16:0] pos;
  reg         settle;
  reg  [16:0] data_pos;
  reg  [12:0] offset;
  reg         more;
  reg  [31:0] ident;
  reg  [1:0]  walk_result;
  reg  [7:0]  proto;
  reg  [31:0] ulp;

  wire        at_target  = payload && ({6'd0, word_count} == target);
  wire [15:0] ether_type = in_word[15:0];
  wire [7:0]  byte0      = in_word[31:24];
  wire [7:0]  byte1      = in_word[23:16];
  wire [7:0]  ip_nh      = in_word[15:8];
  wire        nh_ext     = is_extension(nh);
  wire        nh_ah      = nh == 8'd51;
  wire        nh_frag    = nh == 8'd44;
  wire        ah_bad     = nh_ah & byte1[0];
  wire [8:0]  ah_words   = {1'b0, byte1} + 9'd2;
  wire [8:0]  ext_units  = {1'b0, byte1} + 9'd1;
  wire [11:0] ext_bytes  = nh_ah ? {1'b0, ah_words, 2'b00} : {ext_units, 3'b000};
  wire [16:0] pos_step   = pos + {5'd0, ext_bytes};
  wire [16:0] l3_end     = {12'd0, l3} + 17'd40;
  wire        walking    = state == FRAME || (state == CLOSE && close_step == 2'd0);

  // Compare the walk position with the packet end a cycle ahead
  reg in_packet, fits2, fits4, fits8;

  always @(posedge clk) begin
    in_packet <= {1'b0, pos} <= {1'b0, packet_end};
    fits2  <= {1'b0, pos} + 18'd2 <= {1'b0, packet_end};
    fits4  <= {1'b0, pos} + 18'd4 <= {1'b0, packet_end};
    fits8  <= {1'b0, pos} + 18'd8 <= {1'b0, packet_end};
  end

  // Step the walk as its words arrive. After each move the walk rests for one
  // cycle (settle) so that the fits flags follow the new position. The next
  // header is always at least two words on, so no word is missed.
  always @(posedge clk) begin
    settle <= 1'b0;
    if (start) begin
      phase       <= ETHER;
      frame_class       <= OPEN;
      target      <= 15'd3;
      tags        <= 2'd0;
      offset      <= 13'd0;
      more        <= 1'b0;
      ident       <= 32'd0;
      data_pos    <= 17'd0;
      walk_result <= `WALK_NONE;
      proto       <= 8'd0;
      ulp         <= 32'd0;
    end else if (walking) begin
      case (phase)
        ETHER:
          if (at_target) begin
            if (ether_type == 16'h88B5) begin
              frame_class <= SHIM;
              phase <= STOP;
            end else if ((ether_type == 16'h8100 || ether_type == 16'h88A8) && tags != 2'd2) begin
              tags   <= tags + 2'd1;
              target <= target + 15'd1;
            end else if (ether_type == 16'h86DD) begin
              l3     <= {target[2:0] + 3'd1, 2'b00};
              target <= target + 15'd2;
              phase  <= IP;
            end else begin
              frame_class <= CUT_THROUGH;
              phase <= STOP;
            end
          end

        IP:
          if (at_target) begin
            payload_length <= in_word[31:16];
            packet_end     <= l3_end + {1'b0, in_word[31:16]};
            nh             <= ip_nh;
            pos            <= l3_end;
            target         <= l3_end[16:2];
            settle         <= 1'b1;
            if (!is_extension(ip_nh) && ip_nh != 8'd44) begin
              frame_class <= CUT_THROUGH;
              phase <= STOP;
            end else begin
              phase <= CHAIN;
            end
          end

        // The last header before an upper layer must end inside the frame.
        // That holds exactly when the first word after it is complete, so
        // the decision waits for that word instead of the next header byte.
        CHAIN:
          if (!settle) begin
            if (!in_packet || (nh_ext && !fits2) || (nh_frag && !fits8)) begin
              frame_class <= MALFORMED;
              phase <= STOP;
            end else if (at_target) begin
              if (nh_ext) begin
                if (ah_bad) begin
                  frame_class <= MALFORMED;
                  phase <= STOP;
                end else begin
                  nh     <= byte0;
                  pos    <= pos_step;
                  target <= pos_step[16:2];
                  settle <= 1'b1;
                end
              end else if (nh_frag) begin
                nh       <= byte0;
                offset   <= {in_word[15:8], in_word[7:3]};
                more     <= in_word[0];
                pos      <= pos + 17'd8;
                data_pos <= pos + 17'd8;
                target   <= target + 15'd1;
                settle   <= 1'b1;
                phase    <= FRAG;
              end else begin
                frame_class <= in_full ? CUT_THROUGH : MALFORMED;
                phase <= STOP;
              end
            end
          end

        FRAG:
          if (at_target) begin
            ident  <= in_word[31:0];
            target <= target + 15'd1;
            frame_class <= FRAGMENT;
            phase <= offset == 13'd0 ? PART : STOP;
          end

        PART:
          if (!settle) begin
            if (nh == 8'd59) begin
              walk_result <= `WALK_DONE;
              proto       <= nh;
              phase       <= STOP;
            end else if (nh_frag) begin
              walk_result <= `WALK_MALFORMED;
              phase       <= STOP;
            end else if (nh_ext) begin
              if (!fits2) begin
                walk_result <= `WALK_PAUSED;
                phase       <= STOP;
              end else if (at_target) begin
                if (ah_bad) begin
                  walk_result <= `WALK_MALFORMED;
                  phase       <= STOP;
                end else begin
                  nh     <= byte0;
                  pos    <= pos_step;
                  target <= pos_step[16:2];
                  settle <= 1'b1;
                end
              end
            end else begin
              if (!fits4) begin
                walk_result <= `WALK_PAUSED;
                phase       <= STOP;
              end else if (at_target) begin
                walk_result <= `WALK_DONE;
                proto       <= nh;
                ulp         <= in_word[31:0];
                phase       <= STOP;
              end
            end
          end

        default: ;
      endcase
    end
  end

  // Hand the source /64, the two words after the Payload Length word, to the
  // budget stage as they arrive, and tell it where each frame ends
  reg [1:0] prefix_step;

  always @(posedge clk) begin
    budget_word_valid <= 1'b0;
    budget_frame_end  <= state == FINISH || state == CUT;
    if (start) begin
      prefix_step <= 2'd0;
    end else if (walking && phase == IP && at_target) begin
      prefix_step <= 2'd1;
    end else if (payload && prefix_step != 2'd0) begin
      budget_word       <= in_word[31:0];
      budget_word_valid <= 1'b1;
      prefix_step       <= prefix_step == 2'd1 ? 2'd2 : 2'd0;
    end
    if (rst) begin
      prefix_step       <= 2'd0;
      budget_word_valid <= 1'b0;
      budget_frame_end  <= 1'b0;
    end
  end

  assign budget_stamp = stamp;

  // Mark the frame in progress when its port's flush starts (a one-cycle
  // budget_flush), because its stamp belongs to the count before the
  // restart. Frames that start later are not marked. The stage takes the
  // mark when it takes the request, which can be after the flush starts.
  reg frame_flushed;

  always @(posedge clk)
    if (start)
      frame_flushed <= budget_flush;
    else if (budget_flush)
      frame_flushed <= 1'b1;

  assign budget_old = frame_flushed | budget_flush;

  // Prepare the fragment checks while the frame arrives
  reg [16:0] data_len;
  reg        no_data, ragged, beyond;
  reg [12:0] walk_units;
  wire [17:0] data_end = {2'b00, offset, 3'b000} + {1'b0, data_len};
  // Walk positions inside the fragmentable part are multiples of 8 apart
  /* verilator lint_off UNUSEDSIGNAL */
  wire [16:0] walk_bytes = pos - data_pos;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    data_len   <= packet_end - data_pos;
    no_data    <= data_len == 17'd0;
    ragged     <= more & (data_len[2:0] != 3'd0);
    beyond     <= data_end > 18'd65535;
    walk_units <= walk_bytes[15:3];
  end

  wire [1:0] walk_code = offset != 13'd0 ? `WALK_NONE :
                         phase == PART   ? `WALK_PAUSED : walk_result;

  // Compare with the frame end once the EOF word is in
  reg runt, packet_fits, header_fits, below_min;

  always @(posedge clk) begin
    runt        <= length < 16'd64;
    packet_fits <= {1'b0, packet_end} + 18'd2 <= {2'b00, length};
    header_fits <= {1'b0, data_pos} + 18'd2 <= {2'b00, length};
    below_min   <= payload_length < min_first;
  end

  wire bad_fragment = ~fcs_ok | cut_short | ~packet_fits | no_data | ragged | beyond;
  wire first        = offset == 13'd0;

  // Source budget answer
  reg budget_asking, budget_answered, budget_admitted;

  always @(posedge clk) begin
    budget_answered <= budget_answer & ~rst;
    budget_admitted <= budget_admit;
  end

  // Fragment-rate policer
  wire police_ready, police_done, police_admit;
  wire police = state == CLOSE && close_step == 2'd2 && verdict == V_POLICE && police_ready && !budget_asking;

  token_bucket #(.COST_BITS(24)) policer (
    .clk          (clk),
    .rst          (rst),
    .fresh        (fresh),
    .event_valid  (police),
    .event_stamp  (stamp),
    .cost         (frag_cost),
    .depth        (frag_depth),
    .ready        (police_ready),
    .result_valid (police_done),
    .admit        (police_admit)
  );

  // Job FIFO room
  reg  [6:0] job_count;
  reg  [6:0] job_written;
  reg  [15:0] seq;
  reg  [11:0] head;
  reg         buffer_over;
  wire        job_full = job_count[6];

  // Frame state machine
  always @(posedge clk) begin
    budget_request <= 1'b0;
    if (rst) begin
      state         <= IDLE;
      close_step    <= 2'd0;
      queue_step    <= 3'd0;
      verdict       <= V_RUNT;
      hold          <= 1'b0;
      budget_asking <= 1'b0;
    end else begin
      if (state == FRAME && rx_read && rx_data[35:32] == TAG_EOF)
        hold <= 1'b1;
      case (state)
        IDLE:
          if (in_sof)
            state <= FRAME;

        FRAME:
          if (flush) begin
            state <= CUT;
          end else if (in_eof) begin
            state      <= CLOSE;
            close_step <= 2'd0;
          end

        // Step 1 decides, step 2 asks the budget stage if it is enabled and
        // then starts the policer, step 3 waits for the policer
        CLOSE: begin
          if (close_step == 2'd0)
            close_step <= 2'd1;
          if (close_step == 2'd1) begin
            close_step <= 2'd2;
            if (runt)
              verdict <= V_RUNT;
            else if (frame_class == SHIM)
              verdict <= V_SHIM;
            else if (frame_class == CUT_THROUGH)
              verdict <= V_CT;
            else if (frame_class != FRAGMENT || !header_fits)
              verdict <= V_MALFORMED;
            else if (bad_fragment)
              verdict <= V_BAD;
            else if (first && !more)
              verdict <= V_ATOMIC;
            else if (first && below_min)
              verdict <= V_SMALL;
            else begin
              verdict        <= V_POLICE;
              budget_asking  <= budget_enable;
              budget_request <= budget_enable;
            end
          end
          if (close_step == 2'd2) begin
            if (verdict != V_POLICE) begin
              state <= FINISH;
            end else if (budget_asking) begin
              if (budget_answered) begin
                budget_asking <= 1'b0;
                if (!budget_admitted) begin
                  verdict <= V_BUDGET;
                  state   <= FINISH;
                end
              end
            end else if (police_ready) begin
              close_step <= 2'd3;
            end
          end
          if (close_step == 2'd3 && police_done) begin
            state <= FINISH;
            if (!police_admit)
              verdict <= V_RATE;
            else if (buffer_over || job_full)
              verdict <= V_FULL;
            else
              verdict <= V_JOB;
          end
        end

        FINISH: begin
          if (verdict == V_JOB) begin
            state      <= QUEUE;
            queue_step <= 3'd0;
          end else begin
            state <= IDLE;
            hold  <= 1'b0;
          end
        end

        QUEUE: begin
          queue_step <= queue_step + 3'd1;
          if (queue_step == 3'd6) begin
            state <= IDLE;
            hold  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
          hold  <= 1'b0;
        end
      endcase
    end
  end

  // CT FIFO writes
  reg ct_dead, ct_over, ct_started;

  // Keep one word free for the closing LAST or ABORT. The room flag is
  // registered from ct_free, which already lags the FIFO's write port by
  // one cycle, so two writes can be in flight that neither counts: the one
  // at this edge and the one at the next. A write decided now lands a cycle
  // after those, so four free words leave one for the close. The flag does
  // not look at ct_write, whose flop belongs next to the FIFO's write port;
  // it costs at most two words of the FIFO when fewer writes are in flight.
  reg ct_room;

  always @(posedge clk)
    ct_room <= ct_free >= 4;
  wire ct_publish = state == FRAME && frame_class == CUT_THROUGH && reached64 && !ct_dead && !ct_over;

  always @(posedge clk) begin
    ct_write  <= 1'b0;
    ct_commit <= 1'b0;
    ct_rewind <= 1'b0;
    if (rst) begin
      ct_dead    <= 1'b0;
      ct_over    <= 1'b0;
      ct_started <= 1'b0;
    end else begin
      if (start) begin
        ct_dead    <= ~ct_ready;
        ct_over    <= 1'b0;
        ct_started <= 1'b0;
      end else if (state != IDLE && !ct_ready) begin
        ct_dead <= 1'b1;
      end

      // Hold the last word back until EOF says whether it ends with ABORT
      if (payload && !in_last && !ct_dead && !ct_over && ct_ready) begin
        if (ct_room) begin
          ct_write <= 1'b1;
          ct_data  <= in_word;
        end else begin
          ct_over <= 1'b1;
        end
      end

      if (ct_publish) begin
        ct_commit  <= 1'b1;
        ct_started <= 1'b1;
      end

      // Close the frame in the FIFO
      if (state == FINISH || state == CUT) begin
        if (state == FINISH && verdict == V_CT && !ct_dead && !ct_over) begin
          ct_write  <= 1'b1;
          ct_data   <= (cut_short || !last_held) ? {TAG_ABORT, 32'd0} : last_word;
          ct_commit <= 1'b1;
        end else if ((state == CUT || verdict == V_CT) && ct_started && !ct_dead) begin
          ct_write  <= 1'b1;
          ct_data   <= {TAG_ABORT, 32'd0};
          ct_commit <= 1'b1;
        end else begin
          ct_rewind <= 1'b1;
        end
      end
    end
  end

  // Fragment buffer writes
  reg [11:0] buffer_room;

  always @(posedge clk) begin
    buffer_write <= 1'b0;
    buffer_room  <= buffer_tail - head - 12'd1;
    if (start)
      buffer_over <= 1'b0;
    if (payload) begin
      buffer_address <= head + {3'd0, word_count};
      buffer_data    <= in_word[31:0];
      if (!buffer_over && {3'd0, word_count} < buffer_room)
        buffer_write <= 1'b1;
      else
        buffer_over <= 1'b1;
    end
    if (rst)
      buffer_write <= 1'b0;
  end

  // Job entry
  wire [`JOB_BITS-1:0] job_entry;
  wire                 paused = walk_code == `WALK_PAUSED;
  wire                 done   = walk_code == `WALK_DONE;

  assign job_entry[`JOB_ADDR]     = head;
  assign job_entry[`JOB_WORDS]    = word_count;
  assign job_entry[`JOB_LEN]      = length[10:0];
  assign job_entry[`JOB_L3]       = l3;
  assign job_entry[`JOB_DATA_POS] = data_pos[10:0];
  assign job_entry[`JOB_DATA_LEN] = data_len[10:0];
  assign job_entry[`JOB_OFFSET]   = offset;
  assign job_entry[`JOB_MORE]     = more;
  assign job_entry[`JOB_ID]       = ident;
  assign job_entry[`JOB_STAMP]    = stamp;
  assign job_entry[`JOB_GTIME]    = gtime;
  assign job_entry[`JOB_WALK]     = walk_code;
  assign job_entry[`JOB_NH]       = paused ? nh : 8'd0;
  assign job_entry[`JOB_NEXT]     = paused ? walk_units : 13'd0;
  assign job_entry[`JOB_PROTO]    = done ? proto : 8'd0;
  assign job_entry[`JOB_ULP]      = done ? ulp : 32'd0;
  assign job_entry[`JOB_SEQ]      = seq;

  // Job FIFO: seven 36-bit words per job, eight-word slots in one block RAM
  localparam JOB_WORDS = 7;

  wire [JOB_WORDS*36-1:0] job_flat = {{(JOB_WORDS*36-`JOB_BITS){1'b0}}, job_entry};

  (* no_rw_check *)
  reg [35:0] job_memory [0:511];

  reg [35:0] job_slice;

  always @(*)
    case (queue_step)
      3'd0:    job_slice = job_flat[35:0];
      3'd1:    job_slice = job_flat[71:36];
      3'd2:    job_slice = job_flat[107:72];
      3'd3:    job_slice = job_flat[143:108];
      3'd4:    job_slice = job_flat[179:144];
      3'd5:    job_slice = job_flat[215:180];
      default: job_slice = job_flat[251:216];
    endcase

  always @(posedge clk)
    if (state == QUEUE)
      job_memory[{job_written[5:0], queue_step}] <= job_slice;

  reg  [6:0]  job_taken;
  reg  [2:0]  load_step, capture_step;
  reg         loading, capturing, job_valid;
  reg  [35:0] job_word;
  // The last slot word carries padding above the job
  /* verilator lint_off UNUSEDSIGNAL */
  reg  [JOB_WORDS*36-1:0] job_out;
  /* verilator lint_on UNUSEDSIGNAL */
  wire        job_pop = job_read & job_valid;

  always @(posedge clk)
    job_word <= job_memory[{job_taken[5:0], load_step}];

  always @(posedge clk) begin
    if (rst) begin
      job_written  <= 7'd0;
      job_taken    <= 7'd0;
      job_count    <= 7'd0;
      loading      <= 1'b0;
      capturing    <= 1'b0;
      job_valid    <= 1'b0;
      load_step    <= 3'd0;
      capture_step <= 3'd0;
    end else begin
      if (state == QUEUE && queue_step == 3'd6)
        job_written <= job_written + 7'd1;
      job_count <= job_count + {6'd0, state == QUEUE && queue_step == 3'd6} - {6'd0, job_pop};

      // Gather a job from its slot into the output register
      capturing    <= loading;
      capture_step <= load_step;
      if (!loading && !capturing && !job_valid && job_written != job_taken) begin
        loading   <= 1'b1;
        load_step <= 3'd0;
      end else if (loading) begin
        if (load_step == 3'd6)
          loading <= 1'b0;
        else
          load_step <= load_step + 3'd1;
      end
      if (capturing) begin
        job_out <= {job_word, job_out[JOB_WORDS*36-1:36]};
        if (capture_step == 3'd6) begin
          job_valid <= 1'b1;
          job_taken <= job_taken + 7'd1;
        end
      end
      if (job_pop)
        job_valid <= 1'b0;
    end
  end

  assign job_data  = job_out[`JOB_BITS-1:0];
  assign job_empty = ~job_valid;

  // CT charge FIFO
  (* no_rw_check *)
  reg [`CHARGE_BITS-1:0] charge_memory [0:511];

  reg  [9:0] charge_written, charge_seen, charge_taken;
  reg  [`CHARGE_BITS-1:0] charge_head, charge_out;
  reg        charge_valid;
  wire       charge_full  = (charge_written - charge_taken) == (charge_valid ? 10'd511 : 10'd512);
  wire       charge_take  = charge_read & charge_valid;
  wire       charge_fetch = (charge_seen != charge_taken) & (~charge_valid | charge_take);
  wire [9:0] charge_next  = charge_taken + {9'd0, charge_fetch};
  wire       charge_push  = state == FINISH && verdict == V_CT && !charge_full;

  always @(posedge clk)
    if (charge_push)
      charge_memory[charge_written[8:0]] <= {seq, stamp, length[10:0]};

  // The head is re-read every cycle, and a new entry is shown one cycle
  // after its write, so the head never returns the old contents.
  always @(posedge clk)
    charge_head <= charge_memory[charge_next[8:0]];

  always @(posedge clk) begin
    if (rst) begin
      charge_written <= 10'd0;
      charge_seen    <= 10'd0;
      charge_taken   <= 10'd0;
      charge_valid   <= 1'b0;
    end else begin
      charge_written <= charge_written + {9'd0, charge_push};
      charge_seen    <= charge_written;
      charge_taken   <= charge_next;
      if (charge_fetch)
        charge_valid <= 1'b1;
      else if (charge_take)
        charge_valid <= 1'b0;
    end
  end

  // Hand the head over from a flop
  // The block RAM output is late in the cycle and the tracker's sequence
  // compare behind it is long, so the head is copied to a register first.
  // That register counts as one of the 512 places.
  always @(posedge clk)
    if (charge_fetch)
      charge_out <= charge_head;

  assign charge_data  = charge_out;
  assign charge_empty = ~charge_valid;

  // Sequence number and buffer head
  always @(posedge clk) begin
    if (rst) begin
      seq            <= 16'd0;
      head           <= 12'd0;
    end else begin
      if (charge_push)
        seq <= seq + 16'd1;
      if (state == QUEUE && queue_step == 3'd6) begin
        seq            <= seq + 16'd1;
        head           <= head + {3'd0, word_count};
      end
    end
  end

  // Keep undecided_long up a little after the decision, until the commit
  // of a cut-through frame has crossed into tx_clk
  reg [4:0] undecided_hold;
  always @(posedge clk)
    if (rst)
      undecided_hold <= 5'd0;
    else if ((state == FRAME || state == CLOSE) && reached64 && frame_class == OPEN)
      undecided_hold <= 5'd16;
    else if (undecided_hold != 5'd0)
      undecided_hold <= undecided_hold - 5'd1;

  // Counter events and undecided_long
  always @(posedge clk) begin
    rx_frames         <= 1'b0;
    rx_fcs_errors     <= 1'b0;
    rx_errors         <= 1'b0;
    rx_runts          <= 1'b0;
    rx_giants         <= 1'b0;
    ct_frames         <= 1'b0;
    fragments         <= 1'b0;
    drop_shim         <= 1'b0;
    drop_malformed    <= 1'b0;
    drop_bad_fragment <= 1'b0;
    drop_atomic       <= 1'b0;
    drop_small_first  <= 1'b0;
    drop_rate         <= 1'b0;
    drop_buffer_full  <= 1'b0;
    drop_source_budget <= 1'b0;
    rx_overflow       <= 1'b0;
    charge_overflow   <= 1'b0;
    undecided_long    <= 1'b0;
    if (!rst) begin
      undecided_long <= ((state == FRAME || state == CLOSE) && reached64 && frame_class == OPEN) ||
                        undecided_hold != 5'd0;
      if (state == FINISH) begin
        rx_frames         <= 1'b1;
        rx_fcs_errors     <= ~fcs_ok;
        rx_errors         <= rx_er;
        rx_giants         <= truncated;
        rx_runts          <= verdict == V_RUNT;
        ct_frames         <= verdict == V_CT;
        fragments         <= verdict >= V_BAD;
        drop_shim         <= verdict == V_SHIM;
        drop_malformed    <= verdict == V_MALFORMED;
        drop_bad_fragment <= verdict == V_BAD;
        drop_atomic       <= verdict == V_ATOMIC;
        drop_small_first  <= verdict == V_SMALL;
        drop_rate         <= verdict == V_RATE;
        drop_buffer_full  <= verdict == V_FULL;
        drop_source_budget <= verdict == V_BUDGET;
        rx_overflow       <= overflow | (verdict == V_CT && ct_over);
        charge_overflow   <= verdict == V_CT && charge_full;
      end
    end
  end

endmodule

`default_nettype wire
