// SRAM subsystem testbench
`timescale 1ps/1ps
`default_nettype none

module tb_sram;

  parameter integer RETURN_DELAY = 4350;
  parameter integer GAP = 1;
  parameter integer SEED = 1;
  parameter integer ACCESSES = 3000;
  parameter integer THROUGHPUT_ONLY = 0;

  localparam integer POOL = 256;
  localparam integer DEPTH = 64;

  // Requesters 0 to 3 are the trackers of pairs 0 to 3, 4 to 7 their
  // release contexts, which only read. FIRST takes the request offered in
  // the first cycle after a reset.
  localparam integer REQUESTERS = 8;
  localparam integer FIRST = 2;

  // Clocks from one 450 MHz VCO: sram_clk /3, core_clk /5, rising together
  reg sram_clk, core_clk;

  initial begin
    sram_clk = 1'b0;
    #1000;
    forever begin
      sram_clk = 1'b1;
      #3333;
      sram_clk = 1'b0;
      #3333;
    end
  end

  initial begin
    core_clk = 1'b0;
    #1000;
    forever begin
      core_clk = 1'b1;
      #5555;
      core_clk = 1'b0;
      #5555;
    end
  end

  // Domain resets, each released only after its FIFO peers acknowledge
  reg  sram_reset_request, core_reset_request;
  wire sram_rst, core_rst, sram_peer_ack, core_peer_ack;

  reset_sync sram_reset (.clk(sram_clk), .arst(sram_reset_request | (sram_rst & ~sram_peer_ack)), .rst(sram_rst));
  reset_sync core_reset (.clk(core_clk), .arst(core_reset_request | (core_rst & ~core_peer_ack)), .rst(core_rst));

  // Pair ports and their links, wired as in the core
  reg  [3:0]   tracker_valid, tracker_write, context_want, context_header, context_last;
  reg  [75:0]  tracker_addr, context_addr;
  reg  [255:0] tracker_wdata;
  wire [3:0]   tracker_ready, tracker_rsp_valid, context_grant;
  wire [3:0]   context_rsp_header, context_rsp_data, context_rsp_last;
  wire [3:0]   answer_valid, answer_corrected, answer_uncorrectable;
  wire [255:0] answer_word;

  wire [3:0]   head_valid, head_read, rsp_valid;
  wire [335:0] head_data;
  wire [63:0]  rsp_data;
  wire         rsp_corrected, rsp_uncorrectable, sram_corrected, sram_uncorrectable;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : link
      wire        link_valid, link_ready, link_write;
      wire [83:0] link_data;

      pair_sram_port port (
        .clk                (core_clk),
        .rst                (core_rst),
        .tracker_valid      (tracker_valid[pair]),
        .tracker_ready      (tracker_ready[pair]),
        .tracker_write      (tracker_write[pair]),
        .tracker_addr       (tracker_addr[19*pair +: 19]),
        .tracker_wdata      (tracker_wdata[64*pair +: 64]),
        .tracker_rsp_valid  (tracker_rsp_valid[pair]),
        .context_want       (context_want[pair]),
        .context_addr       (context_addr[19*pair +: 19]),
        .context_header     (context_header[pair]),
        .context_last       (context_last[pair]),
        .context_grant      (context_grant[pair]),
        .context_rsp_header (context_rsp_header[pair]),
        .context_rsp_data   (context_rsp_data[pair]),
        .context_rsp_last   (context_rsp_last[pair]),
        .link_valid         (link_valid),
        .link_ready         (link_ready),
        .link_write         (link_write),
        .link_data          (link_data),
        .answer_valid       (answer_valid[pair]));

      credit_link #(.WIDTH(84), .DEPTH_BITS(4), .RELAY(1)) request (
        .clk         (core_clk),
        .rst         (core_rst),
        .in_valid    (link_valid),
        .in_ready    (link_ready),
        .in_marked   (link_write),
        .in_data     (link_data),
        .marked_idle (),
        .out_valid   (head_valid[pair]),
        .out_read    (head_read[pair]),
        .out_data    (head_data[84*pair +: 84]));

      relay_pipe #(.WIDTH(66), .STAGES(2)) answer (
        .clk       (core_clk),
        .rst       (core_rst),
        .in_valid  (rsp_valid[pair]),
        .in_data   ({rsp_corrected, rsp_uncorrectable, rsp_data}),
        .out_valid (answer_valid[pair]),
        .out_data  ({answer_corrected[pair], answer_uncorrectable[pair], answer_word[64*pair +: 64]}));
    end
  endgenerate

  // Design and SRAM
  wire [19:0]  sram_a;
  wire [35:0]  sram_dq;
  wire         sram_ck, sram_ce_n, sram_we_n, sram_adv_ld_n;

  sram_subsystem #(.WRITE_TO_READ_GAP(GAP)) dut (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_peer_ack      (core_peer_ack),
    .sram_clk           (sram_clk),
    .sram_rst           (sram_rst),
    .sram_peer_ack      (sram_peer_ack),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_read          (head_read),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_corrected      (rsp_corrected),
    .rsp_uncorrectable  (rsp_uncorrectable),
    .sram_corrected     (sram_corrected),
    .sram_uncorrectable (sram_uncorrectable),
    .sram_a             (sram_a),
    .sram_dq            (sram_dq),
    .sram_clk_out       (sram_ck),
    .sram_ce_n          (sram_ce_n),
    .sram_we_n          (sram_we_n),
    .sram_adv_ld_n      (sram_adv_ld_n)
  );

  reg         inject_enable;
  reg  [19:0] inject_first, inject_last;
  reg  [35:0] inject_mask;
  wire [31:0] inject_count;

  zbt_sram #(.RETURN_DELAY(RETURN_DELAY)) sram (
    .clk           (sram_ck),
    .a             (sram_a),
    .dq            (sram_dq),
    .ce_n          (sram_ce_n),
    .we_n          (sram_we_n),
    .adv_ld_n      (sram_adv_ld_n),
    .inject_enable (inject_enable),
    .inject_first  (inject_first),
    .inject_last   (inject_last),
    .inject_mask   (inject_mask),
    .inject_count  (inject_count)
  );

  // Pool words spread over the address bits; index 0xA0 to 0xAF is the
  // injection range
  function [18:0] word_of;
    input [7:0] index;
    word_of = {index[7:4], 11'h5A3, index[3:0]};
  endfunction

  function integer ones;
    input [35:0] mask;
    integer b;
    begin
      ones = 0;
      for (b = 0; b < 36; b = b + 1)
        ones = ones + mask[b];
    end
  endfunction

  // Expected contents, in queue order
  reg [63:0] value [0:POOL-1];
  reg        known [0:POOL-1];
  integer    errors [0:POOL-1];
  integer    written_at [0:POOL-1];

  // Expected replies per requester
  reg [7:0]  expect_index  [0:REQUESTERS*DEPTH-1];
  reg [63:0] expect_value  [0:REQUESTERS*DEPTH-1];
  reg        expect_known  [0:REQUESTERS*DEPTH-1];
  integer    expect_errors [0:REQUESTERS*DEPTH-1];
  integer    expect_epoch  [0:REQUESTERS*DEPTH-1];
  reg [1:0]  expect_marks  [0:REQUESTERS*DEPTH-1];
  integer    expect_head [0:REQUESTERS-1];
  integer    expect_tail [0:REQUESTERS-1];

  // Requests of each pair between its port and the queue, in link order
  integer    link_requester [0:4*DEPTH-1];
  reg        link_write [0:4*DEPTH-1];
  reg [7:0]  link_index [0:4*DEPTH-1];
  reg [63:0] link_value [0:4*DEPTH-1];
  reg [1:0]  link_marks [0:4*DEPTH-1];
  integer    link_epoch [0:4*DEPTH-1];
  integer    link_head [0:3];
  integer    link_tail [0:3];

  // Requester state
  reg        pending [0:REQUESTERS-1];
  reg        pending_write [0:REQUESTERS-1];
  reg [7:0]  pending_index [0:REQUESTERS-1];
  reg [63:0] pending_data [0:REQUESTERS-1];
  reg [1:0]  pending_marks [0:REQUESTERS-1];
  integer    rate [0:REQUESTERS-1];
  integer    write_percent;
  reg        directed_write [0:REQUESTERS-1][0:31];
  reg [7:0]  directed_index [0:REQUESTERS-1][0:31];
  reg [63:0] directed_data [0:REQUESTERS-1][0:31];
  integer    directed_count [0:REQUESTERS-1];
  integer    directed_next [0:REQUESTERS-1];

  integer failures, accepted, accepted_reads, queued, replies, replies_corrected, replies_uncorrectable;
  integer flush_replies, events_corrected, events_uncorrectable, resets_started, resets_ended, core_cycle;
  integer seed, presented_at, first_accept_delay, first_reply_ok, context_replies;
  reg     watch_first;

  task fail;
    input [8*64-1:0] what;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL %0t ps: %0s", $time, what);
    end
  endtask

  // Forget words whose writes may not have reached the SRAM
  task forget_recent;
    integer n;
    for (n = 0; n < POOL; n = n + 1)
      if (core_cycle - written_at[n] < 1500)
        known[n] = 1'b0;
  endtask

  task choose;
    input integer r;
    integer index;
    begin
      if (directed_next[r] < directed_count[r]) begin
        pending[r]       = 1'b1;
        pending_write[r] = directed_write[r][directed_next[r]];
        pending_index[r] = directed_index[r][directed_next[r]];
        pending_data[r]  = directed_data[r][directed_next[r]];
        pending_marks[r] = 2'b00;
        directed_next[r] = directed_next[r] + 1;
        if (watch_first && r == FIRST && directed_next[r] == 1)
          presented_at = core_cycle;
      end else if (rate[r] > 0 && ($random(seed) & 32'h7FFFFFFF) % 100 < rate[r]) begin
        index            = ($random(seed) & 32'h7FFFFFFF) % POOL;
        pending[r]       = 1'b1;
        pending_index[r] = index[7:0];
        pending_write[r] = r < 4 && (!known[index] || (($random(seed) & 32'h7FFFFFFF) % 100 < write_percent));
        pending_data[r]  = {$random(seed), $random(seed)};
        pending_marks[r] = $random(seed);
      end else begin
        pending[r] = 1'b0;
      end
    end
  endtask

  // A request accepted by its pair port joins the pair's link
  task accept;
    input integer r;
    integer p, slot;
    begin
      p = r % 4;
      accepted = accepted + 1;
      if (watch_first && r == FIRST && directed_next[r] == 1) begin
        first_accept_delay = core_cycle - presented_at - 1;
        watch_first = 1'b0;
      end
      if (link_tail[p] - link_head[p] >= DEPTH)
        fail("link expectation overflow");
      slot = p * DEPTH + link_tail[p] % DEPTH;
      link_requester[slot] = r;
      link_write[slot]     = pending_write[r];
      link_index[slot]     = pending_index[r];
      link_value[slot]     = pending_data[r];
      link_marks[slot]     = pending_marks[r];
      link_epoch[slot]     = resets_ended;
      link_tail[p] = link_tail[p] + 1;
      if (!pending_write[r])
        accepted_reads = accepted_reads + 1;
    end
  endtask

  // The arbiter takes the head of a pair's link into the queue
  task enter_queue;
    input integer p;
    integer r, index, slot, head;
    begin
      queued = queued + 1;
      if (link_head[p] == link_tail[p]) begin
        fail("link head read with nothing accepted");
      end else begin
        head  = p * DEPTH + link_head[p] % DEPTH;
        r     = link_requester[head];
        index = link_index[head];
        link_head[p] = link_head[p] + 1;
        if (head_data[84*p +: 84] !== {link_write[head], word_of(link_index[head]),
                                        link_write[head] ? link_value[head] : head_data[84*p +: 64]})
          fail("pair order broken between the port and the queue");
        if (link_write[head]) begin
          value[index]      = link_value[head];
          known[index]      = 1'b1;
          written_at[index] = core_cycle;
          errors[index]     = (inject_enable && index[7:4] == 4'hA) ? ones(inject_mask) : 0;
        end else begin
          if (expect_tail[r] - expect_head[r] >= DEPTH)
            fail("expectation queue overflow");
          slot = r * DEPTH + expect_tail[r] % DEPTH;
          expect_index[slot]  = index[7:0];
          expect_value[slot]  = value[index];
          expect_known[slot]  = known[index];
          expect_errors[slot] = errors[index];
          expect_epoch[slot]  = link_epoch[head];
          expect_marks[slot]  = link_marks[head];
          expect_tail[r]      = expect_tail[r] + 1;
        end
      end
    end
  endtask

  // A read accepted before an sram_clk reset has ended may be answered as
  // flushed once that reset has started.
  task check_reply;
    input integer r;
    integer p, slot, failures_before;
    begin
      p = r % 4;
      replies = replies + 1;
      if (expect_head[r] == expect_tail[r]) begin
        fail("reply with no read outstanding");
      end else begin
        slot = r * DEPTH + expect_head[r] % DEPTH;
        expect_head[r] = expect_head[r] + 1;
        failures_before = failures;
        if (r >= 4) begin
          context_replies = context_replies + 1;
          if ({context_rsp_header[p], context_rsp_last[p]} !== expect_marks[slot])
            fail("context reply carries the wrong header or last mark");
        end
        if (answer_corrected[p] === 1'b1)
          replies_corrected = replies_corrected + 1;
        if (answer_uncorrectable[p] === 1'b1 && expect_errors[slot] < 2 && expect_epoch[slot] < resets_started) begin
          flush_replies = flush_replies + 1;
        end else if (answer_uncorrectable[p] === 1'b1) begin
          replies_uncorrectable = replies_uncorrectable + 1;
          if (expect_known[slot] && expect_errors[slot] < 2)
            fail("uncorrectable reply for a good word");
        end else if (expect_known[slot]) begin
          if (expect_errors[slot] >= 2)
            fail("double error not flagged");
          else if (answer_word[64*p +: 64] !== expect_value[slot])
            fail("read data mismatch");
          else if (answer_corrected[p] !== (expect_errors[slot] == 1))
            fail("corrected flag wrong");
          else if (r == FIRST && expect_index[slot] == 8'hF7)
            first_reply_ok = first_reply_ok + 1;
        end
        if (failures != failures_before && failures <= 20)
          $display("     requester %0d word %02h: got %h corrected %b uncorrectable %b, expected %h with %0d bad bits",
                   r, expect_index[slot], answer_word[64*p +: 64], answer_corrected[p], answer_uncorrectable[p],
                   expect_value[slot], expect_errors[slot]);
      end
    end
  endtask

  // Requesters and scoreboard in core_clk
  integer r, p, handshakes;

  always @(posedge core_clk) begin
    core_cycle = core_cycle + 1;
    if (core_rst) begin
      for (r = 0; r < REQUESTERS; r = r + 1) begin
        pending[r]     = 1'b0;
        expect_head[r] = expect_tail[r];
      end
      for (p = 0; p < 4; p = p + 1)
        link_head[p] = link_tail[p];
    end else begin
      // Replies, steered by the pair port
      for (p = 0; p < 4; p = p + 1) begin
        if (tracker_rsp_valid[p])
          check_reply(p);
        if (context_rsp_header[p] || context_rsp_data[p])
          check_reply(p + 4);
        if (answer_valid[p] && !tracker_rsp_valid[p] && !context_rsp_header[p] && !context_rsp_data[p])
          fail("answer steered to no requester");
        if (tracker_rsp_valid[p] + context_rsp_header[p] + context_rsp_data[p] > 1)
          fail("answer steered to two requesters");
      end
      if ((rsp_valid & (rsp_valid - 4'd1)) != 4'd0)
        fail("two replies in one cycle");
      if (sram_corrected === 1'b1)
        events_corrected = events_corrected + 1;
      if (sram_uncorrectable === 1'b1)
        events_uncorrectable = events_uncorrectable + 1;

      // Requests into the queue, one at a time
      handshakes = 0;
      for (p = 0; p < 4; p = p + 1)
        if (head_read[p]) begin
          handshakes = handshakes + 1;
          enter_queue(p);
        end
      if (handshakes > 1)
        fail("two requests entered the queue in one cycle");

      // Requests accepted by the pair ports; the tracker goes first
      for (p = 0; p < 4; p = p + 1) begin
        if (tracker_valid[p] && tracker_ready[p]) begin
          accept(p);
          pending[p] = 1'b0;
        end
        if (context_want[p] && context_grant[p]) begin
          if (tracker_valid[p])
            fail("release context granted ahead of a tracker request");
          accept(p + 4);
          pending[p + 4] = 1'b0;
        end
      end

      for (r = 0; r < REQUESTERS; r = r + 1)
        if (!pending[r])
          choose(r);
    end

    for (p = 0; p < 4; p = p + 1) begin
      tracker_valid[p]           <= pending[p];
      tracker_write[p]           <= pending_write[p];
      tracker_addr[p*19 +: 19]   <= word_of(pending_index[p]);
      tracker_wdata[p*64 +: 64]  <= pending_data[p];
      context_want[p]            <= pending[p + 4];
      context_addr[p*19 +: 19]   <= word_of(pending_index[p + 4]);
      context_header[p]          <= pending_marks[p + 4][1];
      context_last[p]            <= pending_marks[p + 4][0];
    end
  end

  // Present a request in the first cycle after a core reset ends
  reg present_after_core_reset;

  // Wait 1 ps so that the requesters' own updates at that edge are done.
  always @(negedge core_rst)
    if (present_after_core_reset) begin
      #1;
      present_after_core_reset = 1'b0;
      choose(FIRST);
      tracker_valid[FIRST]            = pending[FIRST];
      tracker_write[FIRST]            = pending_write[FIRST];
      tracker_addr[FIRST*19 +: 19]    = word_of(pending_index[FIRST]);
      tracker_wdata[FIRST*64 +: 64]   = pending_data[FIRST];
      $display("  request presented in the first core cycle after the core reset");
    end

  // Throughput counters in sram_clk
  integer busy_cycles, sram_cycles;
  reg     measuring;

  always @(posedge sram_clk)
    if (measuring) begin
      sram_cycles = sram_cycles + 1;
      if (dut.ctrl.cmd_valid)
        busy_cycles = busy_cycles + 1;
    end

  // Phase steps
  task set_rates;
    input integer percent;
    for (r = 0; r < REQUESTERS; r = r + 1)
      rate[r] = percent;
  endtask

  task run_accesses;
    input integer count;
    integer target;
    begin
      target = accepted + count;
      while (accepted < target)
        @(posedge core_clk);
    end
  endtask

  task drain;
    integer quiet, n, outstanding;
    begin
      set_rates(0);
      quiet = 0;
      while (quiet < 40) begin
        @(posedge sram_clk);
        outstanding = 0;
        for (n = 0; n < REQUESTERS; n = n + 1)
          outstanding = outstanding + (expect_tail[n] - expect_head[n]) + pending[n];
        for (n = 0; n < 4; n = n + 1)
          outstanding = outstanding + (link_tail[n] - link_head[n]);
        if (outstanding == 0 && dut.ctrl.queue_empty && !dut.ctrl.cmd_valid && !dut.ctrl.wr_enable &&
            !dut.ctrl.write_beat && !dut.ctrl.second_beat)
          quiet = quiet + 1;
        else
          quiet = 0;
      end
    end
  endtask

  task direct;
    input integer r;
    input        write;
    input [7:0]  index;
    input [63:0] data;
    begin
      directed_write[r][directed_count[r]] = write;
      directed_index[r][directed_count[r]] = index;
      directed_data[r][directed_count[r]]  = data;
      directed_count[r] = directed_count[r] + 1;
    end
  endtask

  task backdoor;
    input [7:0]  index;
    input        beat;
    input [35:0] mask;
    begin
      sram.corrupt({word_of(index), beat}, mask);
      errors[index] = errors[index] + ones(mask);
    end
  endtask

  task report_progress;
    input [8*32-1:0] phase;
    $display("  %0s: %0d accepted (%0d reads), %0d replies (%0d to contexts), %0d corrected, %0d uncorrectable, %0d flushed, %0d failures",
             phase, accepted, accepted_reads, replies, context_replies, replies_corrected, replies_uncorrectable,
             flush_replies, failures);
  endtask

  // Phases
  integer n, window_start, window_queued, unknown_before;
  real    rate_per_second, efficiency;

  initial begin
    seed = SEED;
    failures = 0; accepted = 0; accepted_reads = 0; queued = 0; replies = 0; context_replies = 0; replies_corrected = 0;
    replies_uncorrectable = 0; flush_replies = 0; events_corrected = 0; events_uncorrectable = 0;
    resets_started = 0; resets_ended = 0; core_cycle = 0; first_reply_ok = 0; first_accept_delay = -1; presented_at = 0;
    watch_first = 1'b0; present_after_core_reset = 1'b0; measuring = 1'b0;
    busy_cycles = 0; sram_cycles = 0; write_percent = 50;
    inject_enable = 1'b0; inject_first = 20'd0; inject_last = 20'd0; inject_mask = 36'd0;
    tracker_valid = 4'd0; tracker_write = 4'd0; tracker_addr = 76'd0; tracker_wdata = 256'd0;
    context_want = 4'd0; context_header = 4'd0; context_last = 4'd0; context_addr = 76'd0;
    for (n = 0; n < 4; n = n + 1) begin
      link_head[n] = 0; link_tail[n] = 0;
    end
    for (n = 0; n < POOL; n = n + 1) begin
      value[n] = 64'd0; known[n] = 1'b0; errors[n] = 0; written_at[n] = -100000;
    end
    for (n = 0; n < REQUESTERS; n = n + 1) begin
      pending[n] = 1'b0; pending_write[n] = 1'b0; pending_index[n] = 8'd0; pending_data[n] = 64'd0; pending_marks[n] = 2'd0;
      rate[n] = 0; expect_head[n] = 0; expect_tail[n] = 0; directed_count[n] = 0; directed_next[n] = 0;
    end

    $display("SRAM subsystem test: return delay %0d ps, write-to-read gap %0d, seed %0d", RETURN_DELAY, GAP, SEED);
    sram_reset_request = 1'b1;
    core_reset_request = 1'b1;
    #200000;
    sram_reset_request = 1'b0;
    core_reset_request = 1'b0;
    wait (core_rst === 1'b0 && sram_rst === 1'b0);
    $display("  out of reset at %0t ps", $time);

    // Fill the pool
    write_percent = 100;
    set_rates(100);
    run_accesses(POOL * 2);
    write_percent = 50;
    drain;
    report_progress("fill");

    if (!THROUGHPUT_ONLY) begin
      // Random traffic from four trackers and four release contexts
      set_rates(40);
      run_accesses(ACCESSES);
      drain;
      report_progress("random traffic");
    end

    // Throughput with every requester busy
    set_rates(100);
    run_accesses(500);
    window_start = core_cycle;
    window_queued = queued;
    busy_cycles = 0;
    sram_cycles = 0;
    measuring = 1'b1;
    run_accesses(ACCESSES);
    measuring = 1'b0;
    rate_per_second = (queued - window_queued) / ((core_cycle - window_start) * 11.110e-9);
    efficiency = rate_per_second / 75.0e6;
    drain;
    report_progress("throughput");
    $display("  throughput: %0d accesses in %0d core cycles, %0.2f M accesses/s, %0.1f%% of 75 M/s, pins busy %0.1f%%",
             queued - window_queued, core_cycle - window_start, rate_per_second / 1.0e6,
             efficiency * 100.0, 100.0 * busy_cycles / sram_cycles);

    if (!THROUGHPUT_ONLY) begin
      // Single-bit errors injected on write
      inject_first  = {word_of(8'hA0), 1'b0};
      inject_last   = {word_of(8'hAF), 1'b1};
      inject_mask   = 36'h000000001 << (($random(seed) & 32'h7FFFFFFF) % 36);
      inject_enable = 1'b1;
      set_rates(50);
      run_accesses(ACCESSES);
      drain;
      inject_enable = 1'b0;
      report_progress("single-bit injection");

      // Errors in the high beat, check bits included, and across both beats
      for (n = 0; n < 16; n = n + 1)
        if (known[8'hB0 + n] && errors[8'hB0 + n] == 0)
          backdoor(8'hB0 + n, 1, 36'h1 << (20 + n));
      for (n = 0; n < 4; n = n + 1)
        if (known[8'hC0 + n] && errors[8'hC0 + n] == 0) begin
          backdoor(8'hC0 + n, 0, 36'h1 << (3 * n));
          backdoor(8'hC0 + n, 1, 36'h1 << (35 - n));
        end
      for (n = 0; n < 16; n = n + 1)
        direct(4, 1'b0, 8'hB0 + n, 64'd0);
      for (n = 0; n < 4; n = n + 1)
        direct(3, 1'b0, 8'hC0 + n, 64'd0);
      while (directed_next[4] < directed_count[4] || directed_next[3] < directed_count[3])
        @(posedge core_clk);
      drain;
      report_progress("high-beat and split errors");

      // Double-bit errors injected on write
      inject_mask   = 36'h800000001;
      inject_enable = 1'b1;
      set_rates(50);
      run_accesses(ACCESSES);
      drain;
      inject_enable = 1'b0;
      report_progress("double-bit injection");

      // Rewrite the words with double errors
      for (n = 0; n < 16; n = n + 1)
        direct(0, 1'b1, 8'hA0 + n, {$random(seed), $random(seed)});
      for (n = 0; n < 4; n = n + 1)
        direct(1, 1'b1, 8'hC0 + n, {$random(seed), $random(seed)});
      while (directed_next[0] < directed_count[0] || directed_next[1] < directed_count[1])
        @(posedge core_clk);
      drain;

      // sram_clk reset in mid-traffic, then a request in the first core cycle after it
      unknown_before = sram.unknown_writes;
      set_rates(60);
      rate[FIRST] = 0;
      run_accesses(ACCESSES / 2);
      first_reply_ok = 0;
      @(posedge sram_clk);
      sram_reset_request = 1'b1;
      resets_started = resets_started + 1;
      forget_recent;
      repeat (3) @(posedge sram_clk);
      sram_reset_request = 1'b0;
      @(negedge sram_rst);
      resets_ended = resets_ended + 1;
      forget_recent;
      watch_first = 1'b1;
      directed_count[FIRST] = 0;
      directed_next[FIRST] = 0;
      direct(FIRST, 1'b1, 8'hF7, 64'h0123456789ABCDEF);
      direct(FIRST, 1'b0, 8'hF7, 64'd0);
      $display("  sram_clk reset ended at %0t ps, request queued for the next core cycle", $time);
      run_accesses(ACCESSES);
      drain;
      report_progress("sram_clk reset");
      $display("  first request after the sram_clk reset accepted %0d core cycles after it was presented",
               first_accept_delay);
      if (first_reply_ok != 1)
        fail("request after the sram_clk reset not served");
      $display("  writes with undriven data during the reset: %0d", sram.unknown_writes - unknown_before);

      // core_clk reset in mid-traffic, then a request in the first core cycle after it
      set_rates(60);
      rate[FIRST] = 0;
      run_accesses(ACCESSES / 2);
      first_reply_ok = 0;
      @(posedge core_clk);
      core_reset_request = 1'b1;
      @(negedge core_clk);
      forget_recent;
      for (n = 0; n < REQUESTERS; n = n + 1) begin
        directed_count[n] = 0;
        directed_next[n]  = 0;
      end
      direct(FIRST, 1'b1, 8'hF7, 64'hFEDCBA9876543210);
      direct(FIRST, 1'b0, 8'hF7, 64'd0);
      present_after_core_reset = 1'b1;
      watch_first = 1'b1;
      repeat (2) @(posedge core_clk);
      core_reset_request = 1'b0;
      @(negedge core_rst);
      $display("  core_clk reset ended at %0t ps", $time);
      run_accesses(ACCESSES);
      drain;
      report_progress("core_clk reset");
      $display("  first request after the core_clk reset accepted %0d core cycles after it was presented",
               first_accept_delay);
      if (first_reply_ok != 1)
        fail("request after the core_clk reset not served");
      if (first_accept_delay != 0)
        fail("request after the core_clk reset not accepted at once");
    end

    // Final checks
    if (events_corrected != replies_corrected)
      fail("sram_corrected events differ from corrected replies");
    if (events_uncorrectable != replies_uncorrectable)
      fail("sram_uncorrectable events differ from uncorrectable replies");
    if (sram.timing_errors != 0)
      fail("SRAM timing violations");
    if (GAP != 0 && sram.write_read_turns != 0)
      fail("read issued right after a write");
    if (!THROUGHPUT_ONLY && (replies_corrected == 0 || replies_uncorrectable == 0 || flush_replies == 0 ||
                             context_replies == 0))
      fail("a reply class was never seen");
    $display("  events: %0d sram_corrected, %0d sram_uncorrectable; injected writes %0d; timing errors %0d; write-read turns %0d",
             events_corrected, events_uncorrectable, inject_count, sram.timing_errors, sram.write_read_turns);
    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL: %0d failures", failures);
    $finish;
  end

  // Give up on a hang
  initial begin
    #1000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

`default_nettype wire
