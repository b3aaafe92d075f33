// Screen core, core_clk domain
`default_nettype none
`include "job_fields.vh"
module screen_core (
  input  wire         clk,
  input  wire         rst,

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

  // SRAM requesters: trackers 0 to 3, release engine 4
  output wire [4:0]   sram_req_valid,
  input  wire [4:0]   sram_req_ready,
  output wire [4:0]   sram_req_write,
  output wire [94:0]  sram_req_addr,
  output wire [319:0] sram_req_wdata,
  input  wire [4:0]   sram_rsp_valid,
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

  // Storage reset
  // A core reset, an SRAM domain reset or the CONTROL bit clears the index
  // and the rings; the hash keys are taken over only here.
  reg          sram_reset_seen;
  reg          storage_reset;
  reg          storage_pending;
  reg  [127:0] hash_keys;
  wire         index_ready;

  always @(posedge clk)
    if (rst) begin
      sram_reset_seen <= 1'b0;
      storage_reset   <= 1'b1;
      storage_pending <= 1'b0;
      hash_keys       <= hash_keys_written;
    end else begin
      sram_reset_seen <= sram_reset;
      storage_reset   <= storage_reset_request | (sram_reset & ~sram_reset_seen) | (storage_pending & ~sram_reset);
      storage_pending <= sram_reset;
      if (storage_reset)
        hash_keys <= hash_keys_written;
    end

  // Per-pair datapath
  wire [3:0]   walker_rx_overflow, walker_charge_overflow;
  wire [3:0]   walker_malformed, tracker_malformed;
  wire [3:0]   tracker_poisoned, tracker_egress, release_poisoned, release_egress;
  wire [3:0]   release_frag_released;
  wire [3:0]   index_timeout, index_flushed;
  wire [14:0]  walker_events [0:3];
  wire [11:0]  tracker_events [0:3];

  wire [3:0]   index_req_valid, index_req_ready, index_rsp_valid, index_rsp_full;
  wire [7:0]   index_req_op, index_req_port;
  wire [39:0]  index_req_gtime;
  wire [175:0] index_req_buckets;
  wire [287:0] index_req_tags;
  wire [55:0]  index_req_slot, index_rsp_slot;
  wire [31:0]  index_rsp_match, index_rsp_poison;
  wire [3:0]   epoch_request, epoch_done;

  wire [3:0]   command_empty, command_read, command_write, command_full;
  wire [255:0] command_data, command_write_data;
  wire [3:0]   credit_request, credit_answer, credit_grant, release_charged;
  wire [47:0]  credit_cost;

  wire [3:0]   pass_valid, pass_ready, pass_last;
  wire [127:0] pass_data, pass_ulp;
  wire [7:0]   pass_bytes;
  wire [43:0]  pass_len;
  wire [11:0]  pass_flags;
  wire [31:0]  pass_proto;

  wire [3:0]   rel_valid, rel_ready, rel_last;
  wire [127:0] rel_data, rel_ulp;
  wire [7:0]   rel_bytes;
  wire [43:0]  rel_len;
  wire [11:0]  rel_flags;
  wire [31:0]  rel_proto;

  wire [3:0]   tracker_flush_ack;
  wire [3:0]   merge_frame_error;
  reg  [1:0]   flush_phase [0:3];
  reg  [3:0]   fresh;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : pair
      wire                     buffer_write;
      wire [11:0]              buffer_write_address, buffer_read_address, buffer_tail;
      wire [31:0]              buffer_write_data, buffer_read_data;
      wire                     job_read, job_empty, charge_read, charge_empty;
      wire [`JOB_BITS-1:0]     job_data;
      wire [`CHARGE_BITS-1:0]  charge_data;

      walker #(.CT_ADDR_BITS(12)) walk (
        .clk               (clk),
        .rst               (rst),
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
        .rst                    (rst),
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
        .flush_request          (flush_phase[port] != 2'd0),
        .flush_ack              (tracker_flush_ack[port]),
        .ring_clear             (storage_reset),
        .index_req_valid        (index_req_valid[port]),
        .index_req_ready        (index_req_ready[port]),
        .index_req_op           (index_req_op[2*port +: 2]),
        .index_req_port         (index_req_port[2*port +: 2]),
        .index_req_gtime        (index_req_gtime[10*port +: 10]),
        .index_req_buckets      (index_req_buckets[44*port +: 44]),
        .index_req_tags         (index_req_tags[72*port +: 72]),
        .index_req_slot         (index_req_slot[14*port +: 14]),
        .index_rsp_valid        (index_rsp_valid[port]),
        .index_rsp_match        (index_rsp_match[8*port +: 8]),
        .index_rsp_poison       (index_rsp_poison[8*port +: 8]),
        .index_rsp_slot         (index_rsp_slot[14*port +: 14]),
        .index_rsp_full         (index_rsp_full[port]),
        .sram_req_valid         (sram_req_valid[port]),
        .sram_req_ready         (sram_req_ready[port]),
        .sram_req_write         (sram_req_write[port]),
        .sram_req_addr          (sram_req_addr[19*port +: 19]),
        .sram_req_wdata         (sram_req_wdata[64*port +: 64]),
        .sram_rsp_valid         (sram_rsp_valid[port]),
        .sram_rsp_data          (sram_rsp_data),
        .sram_rsp_corrected     (sram_rsp_corrected),
        .sram_rsp_uncorrectable (sram_rsp_uncorrectable),
        .pass_valid             (pass_valid[port]),
        .pass_ready             (pass_ready[port]),
        .pass_data              (pass_data[32*port +: 32]),
        .pass_last              (pass_last[port]),
        .pass_bytes             (pass_bytes[2*port +: 2]),
        .pass_len               (pass_len[11*port +: 11]),
        .pass_flags             (pass_flags[3*port +: 3]),
        .pass_proto             (pass_proto[8*port +: 8]),
        .pass_ulp               (pass_ulp[32*port +: 32]),
        .release_write          (command_write[port]),
        .release_data           (command_write_data[64*port +: 64]),
        .release_full           (command_full[port]),
        .credit_request         (credit_request[port]),
        .credit_cost            (credit_cost[12*port +: 12]),
        .credit_answer          (credit_answer[port]),
        .credit_grant           (credit_grant[port]),
        .release_charged        (release_charged[port]),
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

      sync_fifo #(.WIDTH(64), .DEPTH_BITS(4)) commands (
        .clk        (clk),
        .rst        (rst | storage_reset),
        .write      (command_write[port]),
        .write_data (command_write_data[64*port +: 64]),
        .full       (command_full[port]),
        .read       (command_read[port]),
        .read_data  (command_data[64*port +: 64]),
        .empty      (command_empty[port]));

      egress_merge merge (
        .clk            (clk),
        .rst            (rst),
        .pass_valid     (pass_valid[port]),
        .pass_ready     (pass_ready[port]),
        .pass_data      (pass_data[32*port +: 32]),
        .pass_last      (pass_last[port]),
        .pass_bytes     (pass_bytes[2*port +: 2]),
        .pass_len       (pass_len[11*port +: 11]),
        .pass_flags     (pass_flags[3*port +: 3]),
        .pass_proto     (pass_proto[8*port +: 8]),
        .pass_ulp       (pass_ulp[32*port +: 32]),
        .rel_valid      (rel_valid[port]),
        .rel_ready      (rel_ready[port]),
        .rel_data       (rel_data[32*port +: 32]),
        .rel_last       (rel_last[port]),
        .rel_bytes      (rel_bytes[2*port +: 2]),
        .rel_len        (rel_len[11*port +: 11]),
        .rel_flags      (rel_flags[3*port +: 3]),
        .rel_proto      (rel_proto[8*port +: 8]),
        .rel_ulp        (rel_ulp[32*port +: 32]),
        .fifo_wr_en     (frag_write[port]),
        .fifo_wr_data   (frag_data[36*port +: 36]),
        .fifo_wr_commit (frag_commit[port]),
        .fifo_wr_rewind (frag_rewind[port]),
        .fifo_wr_free   (frag_free[11*port +: 11]),
        .fifo_wr_ready  (frag_ready[port]),
        .frame_error    (merge_frame_error[port]));

      // Port flush sequence
      // Abort the tracker, move the port to a new epoch, then wait for the
      // receive domain to leave reset; the policers and credit start fresh.
      always @(posedge clk)
        if (rst) begin
          flush_phase[port] <= 2'd0;
          fresh[port]       <= 1'b1;
        end else begin
          fresh[port] <= 1'b0;
          case (flush_phase[port])
            2'd0: if (net_rx_reset[port]) flush_phase[port] <= 2'd1;
            2'd1: if (tracker_flush_ack[port]) flush_phase[port] <= 2'd2;
            2'd2: if (epoch_done[port]) flush_phase[port] <= 2'd3;
            default:
              if (!net_rx_reset[port]) begin
                flush_phase[port] <= 2'd0;
                fresh[port]       <= 1'b1;
              end
          endcase
        end
      assign epoch_request[port] = (flush_phase[port] == 2'd2);
    end
  endgenerate

  // Datagram index
  dgram_index index (
    .clk           (clk),
    .rst           (rst),
    .timeout_ms    (timeout_ms),
    .gtime_now     (gtime),
    .req_valid     (index_req_valid),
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
    .storage_reset (storage_reset),
    .ready         (index_ready),
    .dgram_timeout (index_timeout),
    .dgram_flushed (index_flushed));

  // Release engine
  release_engine releases (
    .clk               (clk),
    .rst               (rst),
    .flush             (storage_reset),
    .cmd_empty         (command_empty),
    .cmd_data          (command_data),
    .cmd_read          (command_read),
    .credit_valid      (credit_request),
    .credit_cost       (credit_cost),
    .credit_answer     (credit_answer),
    .credit_grant      (credit_grant),
    .charge_done       (release_charged),
    .req_valid         (sram_req_valid[4]),
    .req_ready         (sram_req_ready[4]),
    .req_write         (sram_req_write[4]),
    .req_addr          (sram_req_addr[94:76]),
    .req_wdata         (sram_req_wdata[319:256]),
    .rsp_valid         (sram_rsp_valid[4]),
    .rsp_data          (sram_rsp_data),
    .rsp_corrected     (sram_rsp_corrected),
    .rsp_uncorrectable (sram_rsp_uncorrectable),
    .rel_valid         (rel_valid),
    .rel_ready         (rel_ready),
    .rel_data          (rel_data),
    .rel_last          (rel_last),
    .rel_bytes         (rel_bytes),
    .rel_len           (rel_len),
    .rel_flags         (rel_flags),
    .rel_proto         (rel_proto),
    .rel_ulp           (rel_ulp),
    .frag_released     (release_frag_released),
    .drop_egress       (release_egress),
    .drop_poisoned     (release_poisoned));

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
  wire [31:0] credit_cap_register, fast_cap_register;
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
    .credit_cap     (credit_cap_register),
    .fast_cap       (fast_cap_register),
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
    .global_events  (global_lines));

  // The credits count in 24 bits, enough for the 16 MB a cap could ask for
  assign credit_cap    = credit_cap_register[23:0];
  assign fast_cap      = fast_cap_register[23:0];
  assign net_phy_rst_n = ~net_phy_reset;
  assign gw_phy_rst_n  = ~gw_phy_reset;

  /* verilator lint_off UNUSEDSIGNAL */
  // Gateway receive resets need no action in the core; the cap registers
  // are wider than the credits
  wire unused = |{gw_rx_reset, merge_frame_error, credit_cap_register[31:24], fast_cap_register[31:24]};
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
`default_nettype wire
