// Datagram index
`default_nettype none

module dgram_index (
  input  wire         clk,
  input  wire         rst,

  // Configuration and time
  input  wire [4:0]   timeout_ms,
  input  wire [9:0]   gtime_now,

  // Tracker requests, tracker n in slice n
  input  wire [3:0]   req_valid,
  input  wire [3:0]   req_coming,
  output wire [3:0]   req_ready,
  input  wire [7:0]   req_op,
  input  wire [7:0]   req_port,
  input  wire [39:0]  req_gtime,
  input  wire [175:0] req_buckets,
  input  wire [287:0] req_tags,
  input  wire [55:0]  req_slot,
  output reg  [3:0]   rsp_valid,
  output wire [31:0]  rsp_match,
  output wire [31:0]  rsp_poison,
  output wire [55:0]  rsp_slot,
  output wire [3:0]   rsp_full,

  // Port flush and storage reset
  input  wire [3:0]   epoch_request,
  output reg  [3:0]   epoch_done,
  input  wire         storage_reset,
  output wire         ready,

  // Events
  output reg  [3:0]   dgram_timeout,
  output reg  [3:0]   dgram_flushed
);

  localparam [1:0] OP_LOOKUP = 2'd0;
  localparam [1:0] OP_INSERT = 2'd1;
  localparam [1:0] OP_DELETE = 2'd2;
  localparam [1:0] OP_POISON = 2'd3;

  // Time-out threshold ceil(T * 125 / 4) and the free age 32 units later
  reg  [9:0]  threshold;
  reg  [9:0]  free_age;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 1:0 are the remainder of the division by four
  wire [11:0] timeout_units = {timeout_ms, 7'd0} - {6'd0, timeout_ms, 1'b0} - {7'd0, timeout_ms} + 12'd3;
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    threshold <= timeout_units[11:2];
    free_age  <= timeout_units[11:2] + 10'd32;
  end

  // Port epochs
  reg  [15:0] epoch;
  reg  [3:0]  inserted;
  reg  [3:0]  epoch_owed;
  reg  [15:0] retired;
  reg  [15:0] pass_retired;
  reg  [3:0]  pass_clean;

  function [3:0] epoch_of;
    input [15:0] epochs;
    input [1:0]  port;
    begin
      epoch_of = epochs[4*port +: 4];
    end
  endfunction

  // Storage clear state
  reg         clear_request;
  reg         clearing;
  reg         clear_load;
  reg         clear_check;
  reg  [10:0] clear_bucket;

  assign ready = !clear_request && !clearing;

  // Port A stages: read all banks, register the entries, decide, write at most one entry
  reg         a_read;
  reg         a_load;
  reg         a_decide;
  reg         a_write;
  reg  [1:0]  op_requester;
  reg  [1:0]  op_code;
  reg  [1:0]  op_port;
  reg  [9:0]  op_gtime;
  reg  [13:0] op_slot;
  reg  [7:0]  op_lane;
  reg  [3:0]  op_banks;
  reg  [43:0] op_address;
  reg  [71:0] op_tags;
  reg         op_blocked;

  // Port B stages of the sweep
  reg         b_load;
  reg         b_decide;
  reg         b_write;

  // Start the clear once both ports are idle
  wire clear_start = clear_request && !a_read && !a_load && !a_decide && !a_write &&
                     !b_load && !b_decide && !b_write;
  wire clear_request_next = rst || storage_reset || (clear_request && !clear_start);
  wire clearing_next      = !rst && (clear_start || (clearing && clear_bucket != 11'd2047));

  // Round-robin grant, registered a cycle ahead
  // The grant is chosen from the requests in the receive registers and those that the link relays
  // load into them now, so a request is granted in the cycle it arrives, as with a combinational
  // grant. A grant falls only in a cycle where the previous operation writes or port A is idle, and
  // never while the sweep decides, so no operation reads a bucket in the cycle the sweep writes it.
  // The request just taken may be chosen again, but no grant follows an accept.
  reg  [1:0]  last_grant;
  reg  [3:0]  grant;
  reg  [1:0]  grant_index;
  reg  [3:0]  next_grant;
  reg  [1:0]  next_index;
  reg  [1:0]  candidate_port;
  integer     step;

  wire [3:0] waiting       = req_coming | req_valid;
  wire       accept        = (grant & req_valid) != 4'd0;
  wire       grant_allowed = !accept && !a_read && !a_load && !b_load && !clear_request_next && !clearing_next;

  always @* begin
    next_grant     = 4'd0;
    next_index     = 2'd0;
    candidate_port = 2'd0;
    for (step = 4; step >= 1; step = step - 1) begin
      candidate_port = last_grant + step[1:0];
      if (waiting[candidate_port]) begin
        next_grant = 4'd1 << candidate_port;
        next_index = candidate_port;
      end
    end
  end

  always @(posedge clk)
    grant_index <= next_index;

  assign req_ready = grant;

  // Copy the grant for the ready and each group of operation registers
  // The copies change together. Each one drives the select of about forty request bits, where a
  // single grant would reach all 576, and they are marked keep, or synthesis would merge them.
  reg  [3:0]  select_head;
  reg  [3:0]  select_address;
  reg  [3:0]  select_tags_low;
  reg  [3:0]  select_tags_high;

  (* keep *)
  always @(posedge clk)
    grant <= grant_allowed ? next_grant : 4'd0;

  (* keep *)
  always @(posedge clk)
    select_head <= grant_allowed ? next_grant : 4'd0;

  (* keep *)
  always @(posedge clk)
    select_address <= grant_allowed ? next_grant : 4'd0;

  (* keep *)
  always @(posedge clk)
    select_tags_low <= grant_allowed ? next_grant : 4'd0;

  (* keep *)
  always @(posedge clk)
    select_tags_high <= grant_allowed ? next_grant : 4'd0;

  // Prepare each request's bank addresses, target lane and banks read
  wire [159:0] request_head;
  wire [175:0] request_address;

  genvar g;
  generate
    for (g = 0; g < 4; g = g + 1) begin : request
      wire [1:0]  code    = req_op[2*g +: 2];
      wire [13:0] slot    = req_slot[14*g +: 14];
      wire        by_slot = (code == OP_DELETE) || (code == OP_POISON);
      wire [7:0]  lane    = 8'd1 << {slot[13:12], slot[0]};
      wire [3:0]  banks   = by_slot ? 4'd1 << slot[13:12] : 4'hF;
      genvar b;

      for (b = 0; b < 4; b = b + 1) begin : bank_bucket
        assign request_address[44*g + 11*b +: 11] = by_slot ? slot[11:1] : req_buckets[44*g + 11*b +: 11];
      end

      assign request_head[40*g +: 40] = {code, req_port[2*g +: 2], req_gtime[10*g +: 10], slot, lane, banks};
    end
  endgenerate

  // Select the granted request
  reg  [39:0] head_pick;
  reg  [43:0] address_pick;
  reg  [71:0] tags_pick;
  integer     requester;

  always @* begin
    head_pick    = 40'd0;
    address_pick = 44'd0;
    tags_pick    = 72'd0;
    for (requester = 0; requester < 4; requester = requester + 1) begin
      head_pick    = head_pick | ({40{select_head[requester]}} & request_head[40*requester +: 40]);
      address_pick = address_pick | ({44{select_address[requester]}} & request_address[44*requester +: 44]);
      tags_pick    = tags_pick | {{36{select_tags_high[requester]}} & req_tags[72*requester + 36 +: 36],
                                  {36{select_tags_low[requester]}} & req_tags[72*requester +: 36]};
    end
  end

  // Load the operation registers
  always @(posedge clk) begin
    if (select_head != 4'd0)
      {op_code, op_port, op_gtime, op_slot, op_lane, op_banks} <= head_pick;
    if (select_address != 4'd0)
      op_address <= address_pick;
    if (select_tags_low != 4'd0)
      op_tags[35:0] <= tags_pick[35:0];
    if (select_tags_high != 4'd0)
      op_tags[71:36] <= tags_pick[71:36];
  end

  // Copy the operation code for the write data of each block RAM row, marked keep as the grant is
  wire [3:0]  row_code;

  generate
    for (g = 0; g < 2; g = g + 1) begin : row_operation
      reg [1:0] code;

      (* keep *)
      always @(posedge clk)
        if (select_head != 4'd0)
          code <= head_pick[39:38];

      assign row_code[2*g +: 2] = code;
    end
  endgenerate

  // Block RAM ports
  wire [43:0] port_a_bucket = op_address;
  reg  [3:0]  port_a_enable;
  wire [7:0]  port_a_write;
  reg  [143:0] port_a_data;
  wire [21:0] port_b_bucket;
  wire        port_b_enable;
  wire [7:0]  port_b_write;
  wire [287:0] a_rdata;
  wire [287:0] b_rdata;

  // Register the read data before any decision, because the block RAM output is slow
  reg  [287:0] a_entries;
  reg  [287:0] b_entries;

  always @(posedge clk) begin
    a_entries <= a_rdata;
    b_entries <= b_rdata;
  end

  generate
    // Bank g/2, way g%2: 2,048 entries in true dual-port block RAM
    for (g = 0; g < 8; g = g + 1) begin : way_ram
      // Collisions between the ports never reach the decisions, so their outcome is left undefined
      (* no_rw_check *)
      reg [35:0] cells [0:2047];
      reg [35:0] a_data;
      reg [35:0] b_data;
      integer n;

      initial
        for (n = 0; n < 2048; n = n + 1)
          cells[n] = 36'd0;

      always @(posedge clk)
        if (port_a_enable[g/2]) begin
          if (port_a_write[g])
            cells[port_a_bucket[11*(g/2) +: 11]] <= port_a_data[36*(g/2) +: 36];
          a_data <= cells[port_a_bucket[11*(g/2) +: 11]];
        end

      always @(posedge clk)
        if (port_b_enable) begin
          if (port_b_write[g])
            cells[port_b_bucket[11*(g/4) +: 11]] <= 36'd0;
          b_data <= cells[port_b_bucket[11*(g/4) +: 11]];
        end

      assign a_rdata[36*g +: 36] = a_data;
      assign b_rdata[36*g +: 36] = b_data;
    end
  endgenerate

  // Port A decision on the entries read
  reg  [7:0]  match_now;
  reg  [7:0]  free_now;
  /* verilator lint_off UNUSEDSIGNAL */
  // The poison bit is registered straight from the read data
  reg  [35:0] entry;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [9:0]  age_request;
  reg  [9:0]  age_now;
  integer     lane;

  always @* begin
    entry       = 36'd0;
    age_request = 10'd0;
    age_now     = 10'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      entry       = a_entries[36*lane +: 36];
      age_request = op_gtime - entry[27:18];
      age_now     = gtime_now - entry[27:18];
      match_now[lane] = entry[35] && entry[34:33] == op_port && entry[32:29] == epoch_of(epoch, op_port) &&
                        entry[17:0] == op_tags[18*(lane/2) +: 18] && age_request < threshold;
      free_now[lane]  = !entry[35] || (entry[32:29] == epoch_of(epoch, entry[34:33]) && age_now >= free_age);
    end
  end

  // Pick the first free candidate of an insert before the write cycle, because the choice drives
  // the write enables of every bank
  reg  [7:0]  first_now;
  reg         free_below;
  integer     free_lane;

  always @* begin
    free_below = 1'b0;
    for (free_lane = 0; free_lane < 8; free_lane = free_lane + 1) begin
      first_now[free_lane] = free_now[free_lane] && !free_below;
      free_below           = free_below || free_now[free_lane];
    end
  end

  // Entry named by the slot of a DELETE or POISON
  reg  [35:0] target;
  integer     target_lane;

  always @* begin
    target = 36'd0;
    for (target_lane = 0; target_lane < 8; target_lane = target_lane + 1)
      target = target | ({36{op_lane[target_lane]}} & a_entries[36*target_lane +: 36]);
  end

  reg  [7:0]  a_match;
  reg  [7:0]  a_poison;
  reg  [7:0]  a_first;
  reg  [7:0]  a_valid;
  reg  [15:0] a_port;
  reg         a_owned;
  reg  [35:0] a_target;
  integer     read_lane;

  // A blocked operation matches nothing and finds no free candidate. The clear of a_match and
  // a_first maps to the flops' synchronous reset, off the path through the age compares.
  always @(posedge clk) begin
    a_match  <= op_blocked ? 8'd0 : match_now;
    a_first  <= op_blocked ? 8'd0 : first_now;
    a_target <= target;
    a_owned  <= target[35] && target[34:33] == op_port;
    for (read_lane = 0; read_lane < 8; read_lane = read_lane + 1) begin
      a_valid[read_lane]        <= a_entries[36*read_lane + 35];
      a_poison[read_lane]       <= a_entries[36*read_lane + 28];
      a_port[2*read_lane +: 2]  <= a_entries[36*read_lane + 33 +: 2];
    end
  end

  // Number the chosen candidate and take its owner
  reg  [2:0]  chosen;
  reg  [1:0]  chosen_port;
  integer     chosen_lane;

  wire any_free      = a_first != 8'd0;
  wire chosen_claims = (a_first & a_valid & ~a_poison) != 8'd0;

  always @* begin
    chosen      = 3'd0;
    chosen_port = 2'd0;
    for (chosen_lane = 0; chosen_lane < 8; chosen_lane = chosen_lane + 1)
      if (a_first[chosen_lane]) begin
        chosen      = chosen | chosen_lane[2:0];
        chosen_port = chosen_port | a_port[2*chosen_lane +: 2];
      end
  end

  // Port A write
  // Each bank gets write data with its own tag, so the data does not wait for the choice of the
  // candidate, which only sets the write mask.
  reg  [7:0]  write_mask;
  integer     bank;

  always @* begin
    write_mask = 8'd0;
    case (op_code)
      OP_INSERT: write_mask = a_first;
      OP_DELETE, OP_POISON: write_mask = op_lane & {8{a_owned}};
      default: ;
    endcase
    for (bank = 0; bank < 4; bank = bank + 1) begin
      case (row_code[2*(bank/2) +: 2])
        OP_INSERT: port_a_data[36*bank +: 36] = {1'b1, op_port, epoch_of(epoch, op_port), 1'b0, op_gtime,
                                                 op_tags[18*bank +: 18]};
        OP_POISON: port_a_data[36*bank +: 36] = a_target | 36'h010000000;
        default:   port_a_data[36*bank +: 36] = 36'd0;
      endcase
      port_a_enable[bank] = (a_read && op_banks[bank]) ||
                            (a_write && write_mask[2*bank +: 2] != 2'b00);
    end
  end

  assign port_a_write = a_write ? write_mask : 8'd0;

  // Response
  reg  [7:0]  response_match;
  reg  [7:0]  response_poison;
  reg  [13:0] response_slot;
  reg         response_full;

  assign rsp_match  = {4{response_match}};
  assign rsp_poison = {4{response_poison}};
  assign rsp_slot   = {4{response_slot}};
  assign rsp_full   = {4{response_full}};

  // Events waiting to be counted, as masks over the eight entries of a bucket
  reg  [7:0]  event_timeout;
  reg  [7:0]  event_flushed;
  reg  [15:0] event_port;
  reg         claim_event;
  reg  [1:0]  claim_port;

  always @(posedge clk) begin
    rsp_valid   <= 4'd0;
    claim_event <= 1'b0;

    if (accept) begin
      op_requester <= grant_index;
      last_grant   <= grant_index;
    end

    // Refuse every operation of a port whose epoch move is owed
    if (a_read)
      op_blocked <= epoch_owed[op_port];
    a_read   <= accept;
    a_load   <= a_read;
    a_decide <= a_load;
    a_write  <= a_decide;

    // Answer and count the claim of an aged entry
    if (a_write) begin
      rsp_valid[op_requester] <= 1'b1;
      // A DELETE answers in bit 0 whether it removed the entry
      response_match  <= (op_code == OP_LOOKUP) ? a_match : {7'd0, (op_code == OP_DELETE) && a_owned};
      response_poison <= (op_code == OP_LOOKUP) ? (a_match & a_poison) : 8'd0;
      response_full   <= (op_code == OP_INSERT) && !any_free;
      response_slot   <= (op_code == OP_INSERT) ?
                         {chosen[2:1], op_address[11*chosen[2:1] +: 11], chosen[0]} : op_slot;
      claim_event     <= (op_code == OP_INSERT) && chosen_claims;
      claim_port      <= chosen_port;
    end

    if (rst) begin
      a_read     <= 1'b0;
      a_load     <= 1'b0;
      a_decide   <= 1'b0;
      a_write    <= 1'b0;
      rsp_valid  <= 4'd0;
      last_grant <= 2'd0;
      op_blocked <= 1'b0;
    end
  end

  // Sweep on port B: read a bucket of every bank, decide, clear what has expired
  reg  [10:0] sweep_bucket;
  reg  [7:0]  sweep_clear;
  reg  [7:0]  sweep_old;
  reg  [7:0]  sweep_poison;
  reg  [15:0] sweep_port;
  reg  [3:0]  sweep_hazard;
  reg  [3:0]  port_a_touch;
  wire        backlog;

  wire sweep_read = !clear_request && !clearing && !b_load && !b_decide && !b_write && !backlog;
  wire pass_start = sweep_read && sweep_bucket == 11'd0;

  // An operation touches its buckets from its read to its write. A sweep step that meets one drops its
  // write, because a read before the sweep's write followed by a write after it would count the entry twice.
  // Every operation in flight in the write cycle was already in flight while the sweep decided.
  integer     touch_bank;

  always @* begin
    for (touch_bank = 0; touch_bank < 4; touch_bank = touch_bank + 1)
      port_a_touch[touch_bank] = (a_read || a_load || a_decide || a_write) &&
                                 op_banks[touch_bank] &&
                                 port_a_bucket[11*touch_bank +: 11] == sweep_bucket;
  end

  wire [3:0] sweep_keep = ~sweep_hazard;
  wire [7:0] sweep_commit = sweep_clear & {{2{sweep_keep[3]}}, {2{sweep_keep[2]}},
                                           {2{sweep_keep[1]}}, {2{sweep_keep[0]}}};

  // Register the port B address once per block RAM row, banks 0 and 1 and banks 2 and 3
  wire [10:0] sweep_bucket_next = rst ? 11'd0 : (b_write ? sweep_bucket + 11'd1 : sweep_bucket);
  wire [10:0] clear_bucket_next = clear_start ? 11'd0 : (clearing ? clear_bucket + 11'd1 : clear_bucket);

  generate
    for (g = 0; g < 2; g = g + 1) begin : row_bucket
      reg [10:0] bucket;

      (* keep *)
      always @(posedge clk)
        bucket <= clearing_next ? clear_bucket_next : sweep_bucket_next;

      assign port_b_bucket[11*g +: 11] = bucket;
    end
  endgenerate

  assign port_b_enable = clearing || sweep_read || (b_write && sweep_commit != 8'd0);
  assign port_b_write  = clearing ? 8'hFF : (b_write ? sweep_commit : 8'd0);

  // Expired entries of the bucket read
  reg  [7:0]  old_now;
  reg  [7:0]  expired_now;
  /* verilator lint_off UNUSEDSIGNAL */
  // The sweep needs no tag, and it takes the poison bit straight from the read data
  reg  [35:0] swept;
  /* verilator lint_on UNUSEDSIGNAL */
  reg  [9:0]  swept_age;
  integer     sweep_lane;

  always @* begin
    swept     = 36'd0;
    swept_age = 10'd0;
    for (sweep_lane = 0; sweep_lane < 8; sweep_lane = sweep_lane + 1) begin
      swept     = b_entries[36*sweep_lane +: 36];
      swept_age = gtime_now - swept[27:18];
      old_now[sweep_lane]     = swept[35] && swept[32:29] != epoch_of(epoch, swept[34:33]);
      expired_now[sweep_lane] = swept[35] && (swept[32:29] != epoch_of(epoch, swept[34:33]) ||
                                              swept_age >= free_age);
    end
  end

  integer flag_lane;

  always @(posedge clk) begin
    b_load   <= sweep_read;
    b_decide <= b_load;
    b_write  <= b_decide;

    // Track port A around the step
    if (sweep_read)
      sweep_hazard <= port_a_touch;
    else if (b_load || b_decide)
      sweep_hazard <= sweep_hazard | port_a_touch;

    if (b_decide) begin
      sweep_old   <= old_now;
      sweep_clear <= expired_now;
      for (flag_lane = 0; flag_lane < 8; flag_lane = flag_lane + 1) begin
        sweep_poison[flag_lane]       <= b_entries[36*flag_lane + 28];
        sweep_port[2*flag_lane +: 2]  <= b_entries[36*flag_lane + 33 +: 2];
      end
    end

    sweep_bucket <= sweep_bucket_next;

    if (rst) begin
      b_load       <= 1'b0;
      b_decide     <= 1'b0;
      b_write      <= 1'b0;
    end
  end

  // Storage clear: every bucket of every bank in 2,048 cycles, reading the old entries as they are cleared.
  // The last buckets are still being counted for two cycles after ready rises.
  always @(posedge clk) begin
    clear_load    <= clearing;
    clear_check   <= clear_load;
    clear_request <= clear_request_next;
    clearing      <= clearing_next;
    clear_bucket  <= clear_bucket_next;

    if (rst) begin
      clear_load  <= 1'b0;
      clear_check <= 1'b0;
    end
  end

  // Epoch moves
  // A flush moves its port's epoch only if the port has inserted since the last move, because
  // otherwise the current epoch holds none of its entries. Each value left behind stays retired
  // until a clean pass has started and ended after it, and a move onto a retired value is owed
  // instead: the port's operations are refused until the value is free. Values are left and freed
  // in order, so the retired ones are always the retired count just below the current value, and
  // the values that the current pass sweeps are the oldest pass_retired of them.
  wire [3:0]  insert_port = (a_write && op_code == OP_INSERT && any_free) ? 4'd1 << op_port : 4'd0;
  wire [7:0]  dropped_old = sweep_clear & sweep_old & ~sweep_commit;
  reg  [3:0]  move;
  reg  [3:0]  want;
  reg  [3:0]  asked;
  reg  [15:0] retired_kept;
  integer     flush_port;
  integer     drop_lane;

  always @* begin
    for (flush_port = 0; flush_port < 4; flush_port = flush_port + 1) begin
      asked[flush_port] = epoch_request[flush_port] && !epoch_done[flush_port];
      want[flush_port]  = (asked[flush_port] && (inserted[flush_port] || insert_port[flush_port])) ||
                          epoch_owed[flush_port];
      move[flush_port]  = want[flush_port] && retired[4*flush_port +: 4] != 4'd15;
      retired_kept[4*flush_port +: 4] = retired[4*flush_port +: 4] -
                                        ((pass_start && pass_clean[flush_port]) ? pass_retired[4*flush_port +: 4]
                                                                                : 4'd0);
    end
  end

  always @(posedge clk) begin
    // Free the values that a clean pass has swept, and note those it must sweep next
    if (pass_start) begin
      pass_retired <= retired_kept;
      pass_clean   <= 4'hF;
    end
    if (b_write)
      for (drop_lane = 0; drop_lane < 8; drop_lane = drop_lane + 1)
        if (dropped_old[drop_lane])
          pass_clean[sweep_port[2*drop_lane +: 2]] <= 1'b0;

    // Take each request level once. It must be held until epoch_done, which stays high until it falls.
    for (flush_port = 0; flush_port < 4; flush_port = flush_port + 1) begin
      if (!epoch_request[flush_port])
        epoch_done[flush_port] <= 1'b0;
      else if (asked[flush_port])
        epoch_done[flush_port] <= 1'b1;

      inserted[flush_port]          <= (inserted[flush_port] || insert_port[flush_port]) && !move[flush_port];
      epoch_owed[flush_port]        <= want[flush_port] && !move[flush_port];
      retired[4*flush_port +: 4]    <= retired_kept[4*flush_port +: 4] + {3'd0, move[flush_port]};
      if (move[flush_port])
        epoch[4*flush_port +: 4] <= epoch[4*flush_port +: 4] + 4'd1;
    end

    if (clearing && clear_bucket == 11'd2047) begin
      inserted     <= 4'd0;
      epoch_owed   <= 4'd0;
      retired      <= 16'd0;
      pass_retired <= 16'd0;
    end

    if (rst) begin
      epoch        <= 16'd0;
      inserted     <= 4'd0;
      epoch_owed   <= 4'd0;
      retired      <= 16'd0;
      pass_retired <= 16'd0;
      pass_clean   <= 4'hF;
      epoch_done   <= 4'd0;
    end
  end

  // Collect the events of a sweep step or a cleared bucket
  integer event_lane;

  always @(posedge clk) begin
    event_timeout <= 8'd0;
    event_flushed <= 8'd0;
    if (b_write) begin
      event_timeout <= sweep_commit & ~sweep_old & ~sweep_poison;
      event_flushed <= sweep_commit & sweep_old;
      event_port    <= sweep_port;
    end else if (clear_check) begin
      for (event_lane = 0; event_lane < 8; event_lane = event_lane + 1) begin
        event_flushed[event_lane]       <= b_entries[36*event_lane + 35];
        event_port[2*event_lane +: 2]   <= b_entries[36*event_lane + 33 +: 2];
      end
    end
    if (rst) begin
      event_timeout <= 8'd0;
      event_flushed <= 8'd0;
    end
  end

  // Pending counts, one pulse per line per cycle. The sweep waits while any count is high; a storage
  // clear does not wait, so a full index on one port can leave 16,384 pulses to send after it.
  reg  [59:0] pending_timeout;
  reg  [59:0] pending_flushed;
  reg  [15:0] add_timeout;
  reg  [15:0] add_flushed;
  reg  [3:0]  high;
  integer     port;
  integer     count_lane;
  integer     count_port;

  assign backlog = high != 4'd0;

  always @* begin
    for (port = 0; port < 4; port = port + 1) begin
      add_timeout[4*port +: 4] = {3'd0, claim_event && claim_port == port[1:0]};
      add_flushed[4*port +: 4] = 4'd0;
      for (count_lane = 0; count_lane < 8; count_lane = count_lane + 1)
        if (event_port[2*count_lane +: 2] == port[1:0]) begin
          add_timeout[4*port +: 4] = add_timeout[4*port +: 4] + {3'd0, event_timeout[count_lane]};
          add_flushed[4*port +: 4] = add_flushed[4*port +: 4] + {3'd0, event_flushed[count_lane]};
        end
    end
  end

  always @(posedge clk) begin
    for (count_port = 0; count_port < 4; count_port = count_port + 1) begin
      dgram_timeout[count_port] <= pending_timeout[15*count_port +: 15] != 15'd0;
      dgram_flushed[count_port] <= pending_flushed[15*count_port +: 15] != 15'd0;
      pending_timeout[15*count_port +: 15] <= pending_timeout[15*count_port +: 15] +
                                              {11'd0, add_timeout[4*count_port +: 4]} -
                                              {14'd0, pending_timeout[15*count_port +: 15] != 15'd0};
      pending_flushed[15*count_port +: 15] <= pending_flushed[15*count_port +: 15] +
                                              {11'd0, add_flushed[4*count_port +: 4]} -
                                              {14'd0, pending_flushed[15*count_port +: 15] != 15'd0};
      high[count_port] <= pending_timeout[15*count_port + 4 +: 11] != 11'd0 ||
                          pending_flushed[15*count_port + 4 +: 11] != 11'd0;
    end
    if (rst) begin
      pending_timeout <= 60'd0;
      pending_flushed <= 60'd0;
      dgram_timeout   <= 4'd0;
      dgram_flushed   <= 4'd0;
      high            <= 4'd0;
    end
  end

endmodule

`default_nettype wire
