// Screen core, core_clk domain
`default_nettype none
`include "job_fields.vh"
module screen_core (
  input  wire         clk,
  input  wire         rst,
  input  wire [3:0]   pair_rst,

  // Network RX FIFO read sides
  output wire [3:0]   rx_read,
  input  wire [143:0] rx_data,
  input  wire [3:0]   rx_empty,
  input  wire [3:0]   rx_ready,

  // Cut-through and fragment FIFO write sides
  output wire [3:0]   ct_write,
  output wire [143:0] ct_data,
  output wire [3:0]   ct_commit,
  output wire [3:0]   ct_rewind,
  input  wire [51:0]  ct_free,
  input  wire [3:0]   ct_ready,
  output wire [3:0]   frag_write,
  output wire [143:0] frag_data,
  output wire [3:0]   frag_commit,
  output wire [3:0]   frag_rewind,
  input  wire [43:0]  frag_free,
  input  wire [3:0]   frag_ready,
  output wire [3:0]   undecided_long,

  output wire [9:0]   gtime_gray,

  // SRAM request links, one per pair
  output wire [3:0]   sram_head_valid,
  output wire [335:0] sram_head_data,
  input  wire [3:0]   sram_head_read,
  input  wire [3:0]   sram_rsp_valid,
  input  wire [63:0]  sram_rsp_data,
  input  wire         sram_rsp_corrected,
  input  wire         sram_rsp_uncorrectable,
  input  wire         sram_corrected,
  input  wire         sram_uncorrectable,

  // Status and resets
  input  wire         locked,
  input  wire         sram_reset,
  input  wire [3:0]   net_rx_reset,
  input  wire [3:0]   gw_rx_reset,
  input  wire [3:0]   net_rx_running,
  input  wire [3:0]   gw_rx_running,
  output wire [3:0]   net_port_reset,
  output wire [3:0]   gw_port_reset,

  // Events from the port domains
  input  wire [3:0]   net_rx_overflow,
  input  wire [111:0] net_stamp_gray,
  input  wire [3:0]   net_tx_frame,
  input  wire [3:0]   net_tx_underrun,
  input  wire [31:0]  gw_rx_events,
  input  wire [3:0]   gw_tx_frame,
  input  wire [3:0]   gw_tx_underrun,

  // Host pins
  input  wire         host_sck,
  input  wire         host_cs_n,
  input  wire         host_mosi,
  output wire         host_miso,
  output wire         host_miso_enable,
  output wire         host_int_n,
  output wire         net_mdc,
  input  wire         net_mdio_in,
  output wire         net_mdio_out,
  output wire         net_mdio_enable,
  output wire         gw_mdc,
  input  wire         gw_mdio_in,
  output wire         gw_mdio_out,
  output wire         gw_mdio_enable,
  output wire [3:0]   net_phy_rst_n,
  output wire [3:0]   gw_phy_rst_n,
  input  wire         net_phy_int_n,
  input  wire         gw_phy_int_n
);

  // Global time
  wire [9:0] gtime;

  gtime_counter time_base (
    .clk        (clk),
    .rst        (rst),
    .gtime      (gtime),
    .gtime_gray (gtime_gray));

  // Configuration from the host registers
  wire [15:0]  min_first;
  wire [4:0]   timeout_ms;
  wire [23:0]  frag_cost;
  wire [31:0]  frag_depth;
  wire [15:0]  held_cost;
  wire [31:0]  held_depth;
  wire [23:0]  credit_cap;
  wire [23:0]  fast_cap;
  wire [127:0] hash_keys_written;
  wire         storage_reset_request;

  // Per-source budget registers and the stages' answers
  wire [3:0]   budget_enable;
  wire [31:0]  budget_key;
  wire         budget_key_write;
  wire [107:0] budget_shapes;
  wire [3:0]   budget_shape_write;
  wire [9:0]   budget_bucket;
  wire [3:0]   budget_read, budget_read_valid;
  wire [1:0]   budget_read_kind;
  wire [127:0] budget_read_data;
  wire [39:0]  budget_read_count;
  wire [3:0]   walker_budget_drop;

  // Storage reset requests
  // A core reset, an SRAM domain reset (at both edges) or the CONTROL bit
  // starts a storage reset.
  reg          sram_reset_seen;
  reg          storage_reset;
  reg          storage_pending;
  wire         index_ready, index_clear_done;

  always @(posedge clk)
    if (rst) begin
      sram_reset_seen <= 1'b0;
      storage_reset   <= 1'b1;
      storage_pending <= 1'b0;
    end else begin
      sram_reset_seen <= sram_reset;
      storage_reset   <= storage_reset_request | (sram_reset & ~sram_reset_seen) | (storage_pending & ~sram_reset);
      storage_pending <= sram_reset;
    end

  // Per-pair datapath
  wire [3:0]   walker_rx_overflow, walker_charge_overflow;
  wire [3:0]   walker_malformed, tracker_malformed;
  wire [3:0]   tracker_poisoned, tracker_egress, release_poisoned, release_egress;
  wire [3:0]   release_frag_released;
  wire [3:0]   index_timeout, index_flushed;
  wire [14:0]  walker_events [0:3];
  wire [11:0]  tracker_events [0:3];

  wire [3:0]   index_req_valid, index_req_ready, index_rsp_valid;
  wire [575:0] index_req_fields;
  wire [123:0] index_rsp_fields;
  wire [3:0]   epoch_request, epoch_done;
  wire [3:0]   sram_writes_idle, writes_queued;
  wire [3:0]   index_held_valid, index_held_coming, index_held_ready;

  wire [3:0]   tracker_flush_ack;
  wire [3:0]   merge_frame_error;
  reg  [1:0]   flush_phase [0:3];
  reg  [3:0]   fresh;

  // Storage reset sequence
  // Every tracker aborts its job as for a port flush, and the index answers
  // the requests already sent against the old table. Only when every tracker
  // has acknowledged and no pair has a write outside the SRAM queue is the
  // index cleared and are the rings emptied, so that no job from before the
  // reset meets the cleared index and no old write lands on a new
  // descriptor. The release contexts discard until the clear starts. The hash
  // keys are taken over at the clear.
  localparam [1:0] STORAGE_RUN = 2'd0, STORAGE_ABORT = 2'd1, STORAGE_CLEAR = 2'd2;

  wire [3:0]   pair_drained;
  reg  [1:0]   storage_phase;
  reg          clear_start;
  reg  [127:0] hash_keys;
  wire         storage_abort = (storage_phase != STORAGE_RUN);

  always @(posedge clk)
    if (rst) begin
      storage_phase <= STORAGE_ABORT;
      clear_start   <= 1'b0;
      hash_keys     <= hash_keys_written;
    end else begin
      clear_start <= 1'b0;
      if (storage_reset)
        storage_phase <= STORAGE_ABORT;
      else case (storage_phase)
        STORAGE_ABORT:
          if (pair_drained == 4'hF) begin
            clear_start   <= 1'b1;
            hash_keys     <= hash_keys_written;
            storage_phase <= STORAGE_CLEAR;
          end
        STORAGE_CLEAR:
          if (index_clear_done && !clear_start)
            storage_phase <= STORAGE_RUN;
        default: ;
      endcase
    end
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : pair
      wire pair_reset = pair_rst[port];

      // Copy the storage reset sequence into the pair
      // One flop fanning out to all four bands missed core_clk, so each
      // pair takes its own copy a cycle later. The flops themselves are
      // marked keep, or synthesis would merge the copies back into one.
      reg pair_abort;
      reg pair_clear;
      reg drained;

      (* keep *)
      always @(posedge clk)
        pair_abort <= storage_abort;

      // Give the release context a copy of its own, placed at the egress end
      reg context_abort;

      (* keep *)
      always @(posedge clk)
        context_abort <= storage_abort;

      (* keep *)
      always @(posedge clk)
        pair_clear <= clear_start;

      // Report the pair drained from a flop of its own, because the AND of
      // four bands' handshakes into the clear start and the hash keys
      // missed core_clk. The tracker stays in its flush and issues nothing
      // while the abort lasts, so the flag cannot go stale.
      always @(posedge clk)
        drained <= tracker_flush_ack[port] & writes_queued[port] & pair_abort;

      assign pair_drained[port] = drained;

      wire                     buffer_write;
      wire [11:0]              buffer_write_address, buffer_read_address, buffer_tail;
      wire [31:0]              buffer_write_data, buffer_read_data;
      wire                     job_read, job_empty, charge_read, charge_empty;
      wire [`JOB_BITS-1:0]     job_data;
      wire [`CHARGE_BITS-1:0]  charge_data;

      wire                     find_valid, find_ready, found_valid;
      wire [143:0]             find_fields;
      wire [30:0]              found_fields;

      wire                     tracker_req_valid, tracker_req_ready, tracker_req_write, tracker_rsp_valid;
      wire [18:0]              tracker_req_addr;
      wire [63:0]              tracker_req_wdata;
      wire                     answer_valid, answer_corrected, answer_uncorrectable;
      wire [63:0]              answer_word;

      wire                     command_empty, command_read, command_write, command_full;
      wire [63:0]              command_data, command_write_data;
      wire                     credit_request, credit_answer, credit_grant, release_charged;
      wire [11:0]              credit_cost;

      wire                     budget_word_valid, budget_request, budget_frame_end;
      wire                     budget_answer, budget_admit;
      wire [31:0]              budget_word;
      wire [31:0]              budget_stamp;
      wire                     budget_old;

      // Clear the pair's budget table at a storage reset, at the start of
      // each flush of its port and at every write of the key or of its shape
      (* keep *)
      reg budget_clear;
      reg flush_again;
      reg flush_start;

      always @(posedge clk)
        budget_clear <= storage_reset | (flush_phase[port] == 2'd0 && net_rx_reset[port]) |
                        (flush_phase[port] == 2'd0 && flush_again) |
                        budget_key_write | budget_shape_write[port];

      // Mark the frame that the walker holds when a flush starts
      always @(posedge clk)
        flush_start <= flush_phase[port] == 2'd0 && (net_rx_reset[port] || flush_again);

      wire                     pass_valid, pass_ready, pass_last;
      wire [31:0]              pass_data, pass_ulp;
      wire [1:0]               pass_bytes;
      wire [10:0]              pass_len;
      wire [2:0]               pass_flags;
      wire [7:0]               pass_proto;

      wire                     rel_valid, rel_ready, rel_last;
      wire [31:0]              rel_data, rel_ulp;
      wire [1:0]               rel_bytes;
      wire [10:0]              rel_len;
      wire [2:0]               rel_flags;
      wire [7:0]               rel_proto;

      walker #(.CT_ADDR_BITS(12)) walk (
        .clk               (clk),
        .rst               (pair_reset),
        .rx_read           (rx_read[port]),
        .rx_data           (rx_data[36*port +: 36]),
        .rx_empty          (rx_empty[port]),
        .rx_ready          (rx_ready[port]),
        .ct_write          (ct_write[port]),
        .ct_data           (ct_data[36*port +: 36]),
        .ct_commit         (ct_commit[port]),
        .ct_rewind         (ct_rewind[port]),
        .ct_free           (ct_free[13*port +: 13]),
        .ct_ready          (ct_ready[port]),
        .buffer_write      (buffer_write),
        .buffer_address    (buffer_write_address),
        .buffer_data       (buffer_write_data),
        .buffer_tail       (buffer_tail),
        .job_read          (job_read),
        .job_data          (job_data),
        .job_empty         (job_empty),
        .charge_read       (charge_read),
        .charge_data       (charge_data),
        .charge_empty      (charge_empty),
        .undecided_long    (undecided_long[port]),
        .min_first         (min_first),
        .frag_cost         (frag_cost),
        .frag_depth        (frag_depth),
        .fresh             (fresh[port]),
        .budget_enable     (budget_enable[port]),
        .budget_flush      (flush_start),
        .budget_word_valid (budget_word_valid),
        .budget_word       (budget_word),
        .budget_stamp      (budget_stamp),
        .budget_request    (budget_request),
        .budget_old        (budget_old),
        .budget_frame_end  (budget_frame_end),
        .budget_answer     (budget_answer),
        .budget_admit      (budget_admit),
        .rx_frames         (walker_events[port][0]),
        .rx_fcs_errors     (walker_events[port][1]),
        .rx_errors         (walker_events[port][2]),
        .rx_runts          (walker_events[port][3]),
        .rx_giants         (walker_events[port][4]),
        .ct_frames         (walker_events[port][5]),
        .fragments         (walker_events[port][6]),
        .drop_shim         (walker_events[port][7]),
        .drop_malformed    (walker_malformed[port]),
        .drop_bad_fragment (walker_events[port][9]),
        .drop_atomic       (walker_events[port][10]),
        .drop_small_first  (walker_events[port][11]),
        .drop_rate         (walker_events[port][12]),
        .drop_buffer_full  (walker_events[port][13]),
        .drop_source_budget (walker_budget_drop[port]),
        .rx_overflow       (walker_rx_overflow[port]),
        .charge_overflow   (walker_charge_overflow[port]));
      assign walker_events[port][8]  = 1'b0;
      assign walker_events[port][14] = 1'b0;

      frag_buffer buffer (
        .clk           (clk),
        .write         (buffer_write),
        .write_address (buffer_write_address),
        .write_data    (buffer_write_data),
        .read_address  (buffer_read_address),
        .read_data     (buffer_read_data));

      tracker #(.PORT(port)) track (
        .clk                    (clk),
        .rst                    (pair_reset),
        .job_data               (job_data),
        .job_empty              (job_empty),
        .job_read               (job_read),
        .charge_data            (charge_data),
        .charge_empty           (charge_empty),
        .charge_read            (charge_read),
        .buffer_read_address    (buffer_read_address),
        .buffer_read_data       (buffer_read_data),
        .buffer_tail            (buffer_tail),
        .timeout_ms             (timeout_ms),
        .held_cost              (held_cost),
        .held_depth             (held_depth),
        .credit_cap             (credit_cap),
        .fast_cap               (fast_cap),
        .hash_keys              (hash_keys),
        .gtime_now              (gtime),
        .fresh                  (fresh[port]),
        .flush_request          ((flush_phase[port] != 2'd0) | pair_abort),
        .flush_ack              (tracker_flush_ack[port]),
        .ring_clear             (pair_clear),
        .index_req_valid        (find_valid),
        .index_req_ready        (find_ready),
        .index_req_op           (find_fields[143:142]),
        .index_req_port         (find_fields[141:140]),
        .index_req_gtime        (find_fields[139:130]),
        .index_req_buckets      (find_fields[129:86]),
        .index_req_tags         (find_fields[85:14]),
        .index_req_slot         (find_fields[13:0]),
        .index_rsp_valid        (found_valid),
        .index_rsp_match        (found_fields[30:23]),
        .index_rsp_poison       (found_fields[22:15]),
        .index_rsp_slot         (found_fields[14:1]),
        .index_rsp_full         (found_fields[0]),
        .sram_req_valid         (tracker_req_valid),
        .sram_req_ready         (tracker_req_ready),
        .sram_req_write         (tracker_req_write),
        .sram_req_addr          (tracker_req_addr),
        .sram_req_wdata         (tracker_req_wdata),
        .sram_rsp_valid         (tracker_rsp_valid),
        .sram_rsp_data          (answer_word),
        .sram_rsp_corrected     (answer_corrected),
        .sram_rsp_uncorrectable (answer_uncorrectable),
        .pass_valid             (pass_valid),
        .pass_ready             (pass_ready),
        .pass_data              (pass_data),
        .pass_last              (pass_last),
        .pass_bytes             (pass_bytes),
        .pass_len               (pass_len),
        .pass_flags             (pass_flags),
        .pass_proto             (pass_proto),
        .pass_ulp               (pass_ulp),
        .release_write          (command_write),
        .release_data           (command_write_data),
        .release_full           (command_full),
        .credit_request         (credit_request),
        .credit_cost            (credit_cost),
        .credit_answer          (credit_answer),
        .credit_grant           (credit_grant),
        .release_charged        (release_charged),
        .budget_word_valid      (budget_word_valid),
        .budget_word            (budget_word),
        .budget_stamp           (budget_stamp),
        .budget_frame_end       (budget_frame_end),
        .budget_enable          (budget_enable[port]),
        .budget_request         (budget_request),
        .budget_old             (budget_old),
        .budget_answer          (budget_answer),
        .budget_admit           (budget_admit),
        .budget_key             (budget_key),
        .budget_shape           (budget_shapes[27*port +: 27]),
        .budget_clear           (budget_clear),
        .stamp_gray             (net_stamp_gray[28*port +: 28]),
        .budget_read            (budget_read[port]),
        .budget_read_kind       (budget_read_kind),
        .budget_read_bucket     (budget_bucket),
        .budget_read_valid      (budget_read_valid[port]),
        .budget_read_data       (budget_read_data[32*port +: 32]),
        .budget_read_count      (budget_read_count[10*port +: 10]),
        .drop_index_full        (tracker_events[port][0]),
        .drop_overlap           (tracker_events[port][1]),
        .drop_holes             (tracker_events[port][2]),
        .drop_span              (tracker_events[port][3]),
        .drop_records           (tracker_events[port][4]),
        .drop_held_rate         (tracker_events[port][5]),
        .drop_poisoned          (tracker_poisoned[port]),
        .drop_egress            (tracker_egress[port]),
        .drop_ring              (tracker_events[port][6]),
        .drop_malformed         (tracker_malformed[port]),
        .frag_passed            (tracker_events[port][7]),
        .frag_held              (tracker_events[port][8]),
        .dgram_complete         (tracker_events[port][9]));
      assign tracker_events[port][11:10] = 2'b00;

      // A storage reset leaves the queued commands to the release context,
      // which takes each one while it discards and counts its records
      sync_fifo #(.WIDTH(64), .DEPTH_BITS(4)) commands (
        .clk        (clk),
        .rst        (pair_reset),
        .write      (command_write),
        .write_data (command_write_data),
        .full       (command_full),
        .read       (command_read),
        .read_data  (command_data),
        .empty      (command_empty));

      // Release context
      wire        read_want, read_header, read_last, read_grant;
      wire [18:0] read_addr;
      wire        context_rsp_header, context_rsp_data, context_rsp_last;

      release_context #(.PORT(port)) release_unit (
        .clk               (clk),
        .rst               (pair_reset),
        .flush             (context_abort),
        .cmd_empty         (command_empty),
        .cmd_data          (command_data),
        .cmd_read          (command_read),
        .credit_valid      (credit_request),
        .credit_cost       (credit_cost),
        .credit_answer     (credit_answer),
        .credit_grant      (credit_grant),
        .charge_done       (release_charged),
        .read_want         (read_want),
        .read_addr         (read_addr),
        .read_header       (read_header),
        .read_last         (read_last),
        .read_grant        (read_grant),
        .rsp_header        (context_rsp_header),
        .rsp_data          (context_rsp_data),
        .rsp_last          (context_rsp_last),
        .rsp_word          (answer_word),
        .rsp_uncorrectable (answer_uncorrectable),
        .rel_valid         (rel_valid),
        .rel_ready         (rel_ready),
        .rel_data          (rel_data),
        .rel_last          (rel_last),
        .rel_bytes         (rel_bytes),
        .rel_len           (rel_len),
        .rel_flags         (rel_flags),
        .rel_proto         (rel_proto),
        .rel_ulp           (rel_ulp),
        .frag_released     (release_frag_released[port]),
        .drop_egress       (release_egress[port]),
        .drop_poisoned     (release_poisoned[port]));

      // SRAM port and its links to the arbiter
      wire        link_valid, link_ready, link_write;
      wire [83:0] link_data;

      pair_sram_port sram_port (
        .clk                (clk),
        .rst                (pair_reset),
        .tracker_valid      (tracker_req_valid),
        .tracker_ready      (tracker_req_ready),
        .tracker_write      (tracker_req_write),
        .tracker_addr       (tracker_req_addr),
        .tracker_wdata      (tracker_req_wdata),
        .tracker_rsp_valid  (tracker_rsp_valid),
        .context_want       (read_want),
        .context_addr       (read_addr),
        .context_header     (read_header),
        .context_last       (read_last),
        .context_grant      (read_grant),
        .context_rsp_header (context_rsp_header),
        .context_rsp_data   (context_rsp_data),
        .context_rsp_last   (context_rsp_last),
        .link_valid         (link_valid),
        .link_ready         (link_ready),
        .link_write         (link_write),
        .link_data          (link_data),
        .answer_valid       (answer_valid));

      credit_link #(.WIDTH(84), .DEPTH_BITS(4), .RELAY(1)) sram_link (
        .clk         (clk),
        .rst         (pair_reset),
        .in_valid    (link_valid),
        .in_ready    (link_ready),
        .in_marked   (link_write),
        .in_data     (link_data),
        .marked_idle (sram_writes_idle[port]),
        .out_valid   (sram_head_valid[port]),
        .out_read    (sram_head_read[port]),
        .out_data    (sram_head_data[84*port +: 84]));

      relay_pipe #(.WIDTH(66), .STAGES(2)) sram_answer (
        .clk       (clk),
        .rst       (pair_reset),
        .in_valid  (sram_rsp_valid[port]),
        .in_data   ({sram_rsp_corrected, sram_rsp_uncorrectable, sram_rsp_data}),
        .out_valid (answer_valid),
        .out_data  ({answer_corrected, answer_uncorrectable, answer_word}));

      // Every write of the pair is in the SRAM queue, none waiting in the
      // tracker's register or in the link
      assign writes_queued[port] = sram_writes_idle[port] & ~(tracker_req_valid & tracker_req_write);

      // Index links
      index_link #(.WIDTH(144)) index_request (
        .clk         (clk),
        .rst         (pair_reset),
        .in_valid    (find_valid),
        .in_ready    (find_ready),
        .in_delete   (find_fields[143:142] == 2'd2),
        .in_data     (find_fields),
        .writes_idle (writes_queued[port]),
        .answered    (found_valid),
        .out_valid   (index_held_valid[port]),
        .out_coming  (index_held_coming[port]),
        .out_ready   (index_held_ready[port]),
        .out_data    (index_req_fields[144*port +: 144]));

      relay_pipe #(.WIDTH(31), .STAGES(2)) index_answer (
        .clk       (clk),
        .rst       (pair_reset),
        .in_valid  (index_rsp_valid[port]),
        .in_data   (index_rsp_fields[31*port +: 31]),
        .out_valid (found_valid),
        .out_data  (found_fields));

      egress_merge merge (
        .clk            (clk),
        .rst            (pair_reset),
        .pass_valid     (pass_valid),
        .pass_ready     (pass_ready),
        .pass_data      (pass_data),
        .pass_last      (pass_last),
        .pass_bytes     (pass_bytes),
        .pass_len       (pass_len),
        .pass_flags     (pass_flags),
        .pass_proto     (pass_proto),
        .pass_ulp       (pass_ulp),
        .rel_valid      (rel_valid),
        .rel_ready      (rel_ready),
        .rel_data       (rel_data),
        .rel_last       (rel_last),
        .rel_bytes      (rel_bytes),
        .rel_len        (rel_len),
        .rel_flags      (rel_flags),
        .rel_proto      (rel_proto),
        .rel_ulp        (rel_ulp),
        .fifo_wr_en     (frag_write[port]),
        .fifo_wr_data   (frag_data[36*port +: 36]),
        .fifo_wr_commit (frag_commit[port]),
        .fifo_wr_rewind (frag_rewind[port]),
        .fifo_wr_free   (frag_free[11*port +: 11]),
        .fifo_wr_ready  (frag_ready[port]),
        .frame_error    (merge_frame_error[port]));

      // Port flush sequence
      // Abort the tracker and let its SRAM writes enter the queue, move the
      // port to a new epoch, then wait for the receive domain to leave reset;
      // the policers and credit start fresh. The index answers the epoch
      // request at once. A receive reset that rises again while the sequence
      // runs is kept in flush_again and starts a sequence of its own after it,
      // because the port's byte count restarts at each one.
      reg reset_seen;

      always @(posedge clk)
        if (pair_reset) begin
          flush_phase[port] <= 2'd0;
          fresh[port]       <= 1'b1;
          reset_seen        <= 1'b0;
          flush_again       <= 1'b0;
        end else begin
          fresh[port] <= 1'b0;
          reset_seen  <= net_rx_reset[port];
          if (flush_phase[port] == 2'd0)
            flush_again <= 1'b0;
          else if (net_rx_reset[port] && !reset_seen)
            flush_again <= 1'b1;
          case (flush_phase[port])
            2'd0: if (net_rx_reset[port] || flush_again) flush_phase[port] <= 2'd1;
            2'd1: if (tracker_flush_ack[port] && writes_queued[port]) flush_phase[port] <= 2'd2;
            2'd2: if (epoch_done[port]) flush_phase[port] <= 2'd3;
            default:
              if (!net_rx_reset[port] || flush_again) begin
                flush_phase[port] <= 2'd0;
                fresh[port]       <= 1'b1;
              end
          endcase
        end
      assign epoch_request[port] = (flush_phase[port] == 2'd2);
    end
  endgenerate

  wire [7:0]  index_req_op, index_req_port;
  wire [39:0] index_req_gtime;
  wire [175:0] index_req_buckets;
  wire [287:0] index_req_tags;
  wire [55:0] index_req_slot, index_rsp_slot;
  wire [31:0] index_rsp_match, index_rsp_poison;
  wire [3:0]  index_rsp_full;

  generate
    for (port = 0; port < 4; port = port + 1) begin : index_fields
      wire [143:0] fields = index_req_fields[144*port +: 144];

      assign index_req_valid[port]          = index_held_valid[port];
      assign index_held_ready[port]         = index_req_ready[port];
      assign index_req_op[2*port +: 2]      = fields[143:142];
      assign index_req_port[2*port +: 2]    = fields[141:140];
      assign index_req_gtime[10*port +: 10] = fields[139:130];
      assign index_req_buckets[44*port +: 44] = fields[129:86];
      assign index_req_tags[72*port +: 72]  = fields[85:14];
      assign index_req_slot[14*port +: 14]  = fields[13:0];
      assign index_rsp_fields[31*port +: 31] = {index_rsp_match[8*port +: 8], index_rsp_poison[8*port +: 8],
                                                index_rsp_slot[14*port +: 14], index_rsp_full[port]};
    end
  endgenerate

  assign index_ready = index_clear_done & (storage_phase == STORAGE_RUN);

  // Datagram index
  dgram_index index (
    .clk           (clk),
    .rst           (rst),
    .timeout_ms    (timeout_ms),
    .gtime_now     (gtime),
    .req_valid     (index_req_valid),
    .req_coming    (index_held_coming),
    .req_ready     (index_req_ready),
    .req_op        (index_req_op),
    .req_port      (index_req_port),
    .req_gtime     (index_req_gtime),
    .req_buckets   (index_req_buckets),
    .req_tags      (index_req_tags),
    .req_slot      (index_req_slot),
    .rsp_valid     (index_rsp_valid),
    .rsp_match     (index_rsp_match),
    .rsp_poison    (index_rsp_poison),
    .rsp_slot      (index_rsp_slot),
    .rsp_full      (index_rsp_full),
    .epoch_request (epoch_request),
    .epoch_done    (epoch_done),
    .storage_reset (clear_start),
    .ready         (index_clear_done),
    .dgram_timeout (index_timeout),
    .dgram_flushed (index_flushed));

  // Counter lines
  wire [131:0] net_lines;
  wire [39:0]  gw_lines;
  wire [2:0]   global_lines;
  wire         charge_overflow_line;

  generate
    for (port = 0; port < 4; port = port + 1) begin : lines
      wire malformed_line, poisoned_line, egress_line, overflow_line;

      event_merge #(.INPUTS(2)) malformed_merge (
        .clk(clk), .rst(rst), .events({tracker_malformed[port], walker_malformed[port]}), .pulse(malformed_line));
      event_merge #(.INPUTS(2)) poisoned_merge (
        .clk(clk), .rst(rst), .events({release_poisoned[port], tracker_poisoned[port]}), .pulse(poisoned_line));
      event_merge #(.INPUTS(2)) egress_merge_line (
        .clk(clk), .rst(rst), .events({release_egress[port], tracker_egress[port]}), .pulse(egress_line));
      event_merge #(.INPUTS(2)) overflow_merge (
        .clk(clk), .rst(rst), .events({walker_rx_overflow[port], net_rx_overflow[port]}), .pulse(overflow_line));

      assign net_lines[33*port +: 33] = {
        merge_frame_error[port],       // 32 frag_rewound
        overflow_line,                 // 31 rx_overflow
        gw_tx_underrun[port],          // 30 tx_underruns
        gw_tx_frame[port],             // 29 tx_frames
        index_flushed[port],           // 28 dgram_flushed
        index_timeout[port],           // 27 dgram_timeout
        tracker_events[port][9],       // 26 dgram_complete
        release_frag_released[port],   // 25 frag_released
        tracker_events[port][8],       // 24 frag_held
        tracker_events[port][7],       // 23 frag_passed
        tracker_events[port][6],       // 22 drop_ring
        egress_line,                   // 21 drop_egress
        poisoned_line,                 // 20 drop_poisoned
        tracker_events[port][5],       // 19 drop_held_rate
        tracker_events[port][4],       // 18 drop_records
        tracker_events[port][3],       // 17 drop_span
        tracker_events[port][2],       // 16 drop_holes
        tracker_events[port][1],       // 15 drop_overlap
        tracker_events[port][0],       // 14 drop_index_full
        walker_events[port][13:9],     // 13 to 9
        malformed_line,                // 8 drop_malformed
        walker_events[port][7:0]};     // 7 to 0

      assign gw_lines[10*port +: 10] = {
        gw_rx_events[8*port + 7],      // 9 rx_overflow
        net_tx_underrun[port],         // 8 tx_underruns
        net_tx_frame[port],            // 7 tx_frames
        gw_rx_events[8*port +: 7]};    // 6 to 0
    end
  endgenerate

  event_merge #(.INPUTS(4)) charge_merge (
    .clk(clk), .rst(rst), .events(walker_charge_overflow), .pulse(charge_overflow_line));
  assign global_lines = {charge_overflow_line, sram_uncorrectable, sram_corrected};

  // Host side
  wire [3:0]  net_phy_reset, gw_phy_reset;

  host_block host (
    .clk            (clk),
    .rst            (rst),
    .host_sck       (host_sck),
    .host_cs_n      (host_cs_n),
    .host_mosi      (host_mosi),
    .host_miso      (host_miso),
    .host_miso_oe   (host_miso_enable),
    .host_int_n     (host_int_n),
    .net_mdc        (net_mdc),
    .net_mdio_out   (net_mdio_out),
    .net_mdio_oe    (net_mdio_enable),
    .net_mdio_in    (net_mdio_in),
    .gw_mdc         (gw_mdc),
    .gw_mdio_out    (gw_mdio_out),
    .gw_mdio_oe     (gw_mdio_enable),
    .gw_mdio_in     (gw_mdio_in),
    .net_phy_int_n  (net_phy_int_n),
    .gw_phy_int_n   (gw_phy_int_n),
    .net_phy_reset  (net_phy_reset),
    .gw_phy_reset   (gw_phy_reset),
    .min_first      (min_first),
    .timeout        (timeout_ms),
    .frag_cost      (frag_cost),
    .frag_depth     (frag_depth),
    .held_cost      (held_cost),
    .held_depth     (held_depth),
    .credit_cap     (credit_cap),
    .fast_cap       (fast_cap),
    .hash_key       (hash_keys_written),
    .storage_reset  (storage_reset_request),
    .net_port_reset (net_port_reset),
    .gw_port_reset  (gw_port_reset),
    .pll_locked     (locked),
    .storage_ready  (index_ready),
    .net_rx_running (net_rx_running),
    .gw_rx_running  (gw_rx_running),
    .net_events     (net_lines),
    .gw_events      (gw_lines),
    .global_events  (global_lines),
    .budget_enable      (budget_enable),
    .budget_key         (budget_key),
    .budget_key_write   (budget_key_write),
    .budget_shapes      (budget_shapes),
    .budget_shape_write (budget_shape_write),
    .budget_bucket      (budget_bucket),
    .budget_read        (budget_read),
    .budget_read_kind   (budget_read_kind),
    .budget_read_valid  (budget_read_valid),
    .budget_read_data   (budget_read_data),
    .budget_read_count  (budget_read_count),
    .budget_events      (walker_budget_drop));

  assign net_phy_rst_n = ~net_phy_reset;
  assign gw_phy_rst_n  = ~gw_phy_reset;

  /* verilator lint_off UNUSEDSIGNAL */
  // Gateway receive resets need no action in the core
  wire unused = |gw_rx_reset;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
`default_nettype wire
