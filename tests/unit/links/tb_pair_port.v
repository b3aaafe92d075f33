// Pair SRAM port testbench
`timescale 1ps/1ps
`default_nettype none

module tb_pair_port;

  parameter integer SEED = 1;
  parameter integer CYCLES = 6000;

  localparam integer MAX_READS = 32;
  localparam integer CONTEXT_READS = 8;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5555 clk = ~clk;

  reg         tracker_valid = 1'b0, tracker_write = 1'b0;
  reg  [18:0] tracker_addr = 19'd0;
  reg  [63:0] tracker_wdata = 64'd0;
  reg         context_want = 1'b0, context_header = 1'b0, context_last = 1'b0;
  reg  [18:0] context_addr = 19'd0;
  reg         link_ready = 1'b0, answer_valid = 1'b0;
  wire        tracker_ready, tracker_rsp_valid, context_grant;
  wire        context_rsp_header, context_rsp_data, context_rsp_last;
  wire        link_valid, link_write;
  wire [83:0] link_data;

  pair_sram_port dut (
    .clk                (clk),
    .rst                (rst),
    .tracker_valid      (tracker_valid),
    .tracker_ready      (tracker_ready),
    .tracker_write      (tracker_write),
    .tracker_addr       (tracker_addr),
    .tracker_wdata      (tracker_wdata),
    .tracker_rsp_valid  (tracker_rsp_valid),
    .context_want       (context_want),
    .context_addr       (context_addr),
    .context_header     (context_header),
    .context_last       (context_last),
    .context_grant      (context_grant),
    .context_rsp_header (context_rsp_header),
    .context_rsp_data   (context_rsp_data),
    .context_rsp_last   (context_rsp_last),
    .link_valid         (link_valid),
    .link_ready         (link_ready),
    .link_write         (link_write),
    .link_data          (link_data),
    .answer_valid       (answer_valid)
  );

  integer seed, failures, cycle;

  task fail;
    input [8*80-1:0] what;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("FAIL cycle %0d: %0s", cycle, what);
    end
  endtask

  function integer chance;
    input integer percent;
    chance = (($random(seed) & 32'h7FFFFFFF) % 100) < percent;
  endfunction

  // Reads in flight, in link order: {context, header, last}
  reg  [2:0] owner [0:1023];
  integer    due [0:1023];
  integer    read_head, read_tail, reads, context_reads, most_reads, most_context;

  // Requester state
  integer tracker_percent, write_percent, context_percent, ready_percent;
  integer answer_min, answer_spread;
  integer tracker_sent, tracker_writes_sent, context_sent, writes_owed_by_context;
  integer tracker_answers, context_answers, overtakes_checked, tracker_first_cycle;
  reg     checking, answers_paused, writes_past_limit;

  // Statistics
  integer priority_conflicts, blocked_at_limit, context_blocked_at_limit, writes_at_limit;

  integer grants;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst) begin
      read_head = 0;
      read_tail = 0;
      reads = 0;
      context_reads = 0;
     
      tracker_valid <= 1'b0;
      context_want <= 1'b0;
      answer_valid <= 1'b0;
    end else if (checking) begin
      // Priority and limits, from the inputs of this cycle
      grants = (tracker_valid && tracker_ready) + context_grant;
      if (context_grant && !context_want)
        fail("context granted without asking");
      if (context_grant && tracker_valid)
        fail("context granted while the tracker had a request waiting");
      if (tracker_valid && context_want)
        priority_conflicts = priority_conflicts + 1;
      if (tracker_valid && tracker_ready !== (link_ready && (tracker_write || reads < MAX_READS)))
        fail("tracker_ready wrong for the credit and the reads in flight");
      if (context_grant !== (context_want && !tracker_valid && link_ready && reads < MAX_READS &&
                             context_reads < CONTEXT_READS))
        fail("context grant wrong for priority, credit and reads in flight");
      if (tracker_valid && !tracker_write && link_ready && reads >= MAX_READS)
        blocked_at_limit = blocked_at_limit + 1;
      if (tracker_valid && tracker_write && link_ready && reads >= MAX_READS)
        writes_at_limit = writes_at_limit + 1;
      if (context_want && !tracker_valid && link_ready && reads < MAX_READS && context_reads >= CONTEXT_READS)
        context_blocked_at_limit = context_blocked_at_limit + 1;

      // Link word
      if (link_valid !== (grants != 0))
        fail("link_valid differs from the grants");
      if (link_valid && !link_ready)
        fail("link word sent without a credit");
      if (grants > 1)
        fail("two requests in one cycle");
      if (tracker_valid && tracker_ready) begin
        if (link_write !== tracker_write || link_data !== {tracker_write, tracker_addr, tracker_wdata})
          fail("link word differs from the tracker request");
        tracker_sent = tracker_sent + 1;
        if (tracker_write)
          tracker_writes_sent = tracker_writes_sent + 1;
        else begin
          owner[read_tail % 1024] = 3'b000;
          due[read_tail % 1024] = cycle + answer_min + (($random(seed) & 32'h7FFFFFFF) % answer_spread);
          read_tail = read_tail + 1;
          reads = reads + 1;
        end
        tracker_valid <= 1'b0;
      end
      if (context_grant) begin
        if (link_write !== 1'b0 || link_data[83] !== 1'b0 || link_data[82:64] !== context_addr)
          fail("link word differs from the context read");
        if (tracker_writes_sent < writes_owed_by_context)
          fail("context read overtook a tracker write pending when it was requested");
        overtakes_checked = overtakes_checked + 1;
        owner[read_tail % 1024] = {1'b1, context_header, context_last};
        due[read_tail % 1024] = cycle + answer_min + (($random(seed) & 32'h7FFFFFFF) % answer_spread);
        read_tail = read_tail + 1;
        reads = reads + 1;
        context_reads = context_reads + 1;
        context_sent = context_sent + 1;
        context_want <= 1'b0;
      end

      // Answer steering
      if (answer_valid) begin
        if (read_head == read_tail)
          fail("testbench answered with no read in flight");
        if (owner[read_head % 1024][2]) begin
          if (tracker_rsp_valid || context_rsp_header !== owner[read_head % 1024][1] ||
              context_rsp_data !== !owner[read_head % 1024][1] ||
              context_rsp_last !== owner[read_head % 1024][0])
            fail("context answer steered wrongly");
          context_reads = context_reads - 1;
          context_answers = context_answers + 1;
        end else begin
          if (!tracker_rsp_valid || context_rsp_header || context_rsp_data)
            fail("tracker answer steered wrongly");
          tracker_answers = tracker_answers + 1;
        end
        read_head = read_head + 1;
        reads = reads - 1;
      end else if (tracker_rsp_valid || context_rsp_header || context_rsp_data)
        fail("answer strobe without an answer");

      if (reads > most_reads)
        most_reads = reads;
      if (context_reads > most_context)
        most_context = context_reads;
      if (reads > MAX_READS || context_reads > CONTEXT_READS)
        fail("reads in flight above the limit");

      // Next answer, in order
      answer_valid <= 1'b0;
      if (!answers_paused && read_head != read_tail && due[read_head % 1024] <= cycle)
        answer_valid <= 1'b1;

      // New requests
      if (!(tracker_valid && !tracker_ready) && chance(tracker_percent)) begin
        tracker_valid <= 1'b1;
        tracker_write <= (writes_past_limit && reads >= MAX_READS) ? 1'b1 : chance(write_percent);
        tracker_addr  <= {$random(seed)} % 19'h7FFFF;
        tracker_wdata <= {$random(seed), $random(seed)};
      end
      if (!(context_want && !context_grant) && chance(context_percent)) begin
        context_want   <= 1'b1;
        context_addr   <= {$random(seed)} % 19'h7FFFF;
        context_header <= chance(50);
        context_last   <= chance(50);
        // Tracker writes accepted by now, plus one still waiting at the port
        writes_owed_by_context = tracker_writes_sent +
          ((tracker_valid && tracker_write && !tracker_ready) ? 1 : 0);
      end
      link_ready <= chance(ready_percent);
    end
  end

  // Outputs must not follow the link credit's other side within a cycle
  reg sample_ready;
  integer probes;

  always @(negedge clk)
    if (!rst && checking && chance(20)) begin
      #100;
      sample_ready = tracker_ready;
      answer_valid = ~answer_valid;
      #100;
      if (tracker_ready !== sample_ready)
        fail("tracker_ready follows answer_valid within a cycle");
      answer_valid = ~answer_valid;
      probes = probes + 1;
    end

  task run;
    input integer cycles;
    input integer tracker_p;
    input integer write_p;
    input integer context_p;
    input integer ready_p;
    input integer min_wait;
    input integer spread;
    begin
      tracker_percent = tracker_p;
      write_percent = write_p;
      context_percent = context_p;
      ready_percent = ready_p;
      answer_min = min_wait;
      answer_spread = spread;
      repeat (cycles) @(posedge clk);
    end
  endtask

  task drain;
    integer waited;
    begin
      tracker_percent = 0;
      context_percent = 0;
      ready_percent = 100;
      answers_paused = 1'b0;
      waited = 0;
      while ((read_head != read_tail || tracker_valid || context_want) && waited < 5000) begin
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (5) @(posedge clk);
      if (read_head != read_tail || tracker_valid || context_want)
        fail("requests or reads left after draining");
    end
  endtask

  task report;
    input [8*40-1:0] phase;
    $display("  %0s: tracker %0d requests (%0d writes), context %0d reads, answers %0d/%0d, most in flight %0d (%0d context), %0d failures",
             phase, tracker_sent, tracker_writes_sent, context_sent, tracker_answers, context_answers, most_reads,
             most_context, failures);
  endtask

  initial begin
    seed = SEED;
    failures = 0; cycle = 0; read_head = 0; read_tail = 0; reads = 0; context_reads = 0;
    most_reads = 0; most_context = 0;
    tracker_sent = 0; tracker_writes_sent = 0; context_sent = 0; writes_owed_by_context = 0;
    tracker_answers = 0; context_answers = 0; overtakes_checked = 0; tracker_first_cycle = 0;
    priority_conflicts = 0; blocked_at_limit = 0; context_blocked_at_limit = 0; writes_at_limit = 0;
    probes = 0; checking = 1'b0; answers_paused = 1'b0; writes_past_limit = 1'b0;
    tracker_percent = 0; write_percent = 0; context_percent = 0; ready_percent = 0;
    answer_min = 10; answer_spread = 20;
    $display("pair SRAM port test: seed %0d", SEED);

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    checking = 1'b1;

    // Mixed traffic
    run(CYCLES, 40, 40, 40, 70, 10, 30);
    drain;
    report("mixed");
    run(CYCLES, 80, 50, 90, 50, 5, 60);
    drain;
    report("busy tracker and context");
    run(CYCLES, 20, 80, 100, 90, 3, 10);
    drain;
    report("context streaming");

    // Fill the read limits with answers held back; tracker writes must
    // still pass at the limit
    answers_paused = 1'b1;
    writes_past_limit = 1'b1;
    run(400, 50, 0, 100, 100, 10, 10);
    $display("  answers held: %0d reads in flight, %0d from the context", reads, context_reads);
    if (reads != MAX_READS)
      fail("pair did not take 32 reads");
    if (writes_at_limit == 0)
      fail("no tracker write tried at the read limit");
    writes_past_limit = 1'b0;
    run(50, 100, 0, 0, 100, 10, 10);
    if (reads != MAX_READS || !tracker_valid || tracker_write)
      fail("tracker read not held at the read limit");
    drain;
    answers_paused = 1'b1;
    run(400, 0, 0, 100, 100, 10, 10);
    $display("  answers held, context alone: %0d reads in flight", context_reads);
    if (context_reads != CONTEXT_READS)
      fail("context did not reach 8 reads in flight");
    drain;
    report("read limits");

    // Tracker writes queued at the port while the context asks
    run(CYCLES, 90, 90, 90, 30, 10, 20);
    drain;
    report("writes ahead of context reads");

    // Reset with reads in flight, a tracker read in the first cycle after it
    run(300, 60, 40, 60, 70, 10, 30);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    tracker_percent = 0;
    context_percent = 0;
    tracker_valid = 1'b1;
    tracker_write = 1'b0;
    tracker_addr = 19'h12345;
    link_ready = 1'b1;
    tracker_first_cycle = tracker_sent;
    @(posedge clk);
    #1;
    if (tracker_sent != tracker_first_cycle + 1)
      fail("tracker read in the first cycle after reset not accepted");
    drain;
    if (tracker_answers == 0)
      fail("no tracker answers");
    $display("  reset: tracker read in the first cycle after reset accepted and answered");
    run(CYCLES, 50, 50, 50, 70, 10, 30);
    drain;
    report("after reset");

    $display("  %0d cycles with both requesters asking, %0d tracker reads and %0d context reads held at a limit, %0d writes passed it",
             priority_conflicts, blocked_at_limit, context_blocked_at_limit, writes_at_limit);
    $display("  %0d context reads checked against pending tracker writes, %0d in-cycle probes",
             overtakes_checked, probes);
    if (priority_conflicts == 0 || blocked_at_limit == 0 || context_blocked_at_limit == 0)
      fail("a priority or limit case was never reached");
    if (failures == 0)
      $display("PASS: pair SRAM port, %0d requests", tracker_sent + context_sent);
    else
      $display("FAIL: pair SRAM port, %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

`default_nettype wire
