// Index request link testbench
`timescale 1ps/1ps
`default_nettype none

module tb_index_link;

  parameter integer SEED = 1;
  parameter integer REQUESTS = 3000;

  localparam integer WIDTH = 144;

  // Sender, relay and receive registers
  localparam integer LATENCY = 3;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5555 clk = ~clk;

  reg              in_valid = 1'b0, in_delete = 1'b0, writes_idle = 1'b1, answered = 1'b0, out_ready = 1'b0;
  reg  [WIDTH-1:0] in_data = {WIDTH{1'b0}};
  wire             in_ready, out_valid, out_coming;
  wire [WIDTH-1:0] out_data;

  index_link #(.WIDTH(WIDTH)) dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_delete   (in_delete),
    .in_data     (in_data),
    .writes_idle (writes_idle),
    .answered    (answered),
    .out_valid   (out_valid),
    .out_coming  (out_coming),
    .out_ready   (out_ready),
    .out_data    (out_data)
  );

  integer seed, failures, cycle;

  task fail;
    input [8*72-1:0] what;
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

  // Request n carries n, its kind and a pattern, so that every bit moves
  function [WIDTH-1:0] request_of;
    input integer number;
    input         delete;
    request_of = {delete ? 2'd2 : number[1:0] ^ 2'd1, 10'd0, {4{number[31:0]}} ^ {4{32'h5A3C_96E1}}};
  endfunction

  // Tracker side
  integer offered, accepted, delivered, answers, outstanding;
  integer accept_cycle, answer_cycle, take_cycle;
  integer delete_percent, idle_percent, gap_percent, grant_percent;
  integer deletes_held, deletes_released, deletes_accepted, held_cycles, longest_hold;
  integer latency_seen, credit_return_seen, first_take;
  reg     pending, pending_delete, checking;
  integer answer_due;

  // Words in flight, for the index side
  reg [WIDTH-1:0] expected_word;
  reg             expected_valid;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst) begin
      pending = 1'b0;
      outstanding = 0;
      answer_due = -1;
      expected_valid = 1'b0;
      answered <= 1'b0;
      out_ready <= 1'b0;
      in_valid <= 1'b0;
    end else if (checking) begin
      // Index side takes the held request
      if (out_valid && out_ready) begin
        if (!expected_valid)
          fail("request delivered twice or never accepted");
        else if (out_data !== expected_word)
          fail("request data changed in the link");
        take_cycle = cycle;
        expected_valid = 1'b0;
        first_take = (first_take < 0) ? cycle - accept_cycle : first_take;
        delivered = delivered + 1;
        answer_due = cycle + 2 + (($random(seed) & 32'h7FFFFFFF) % 9);
      end
      if (out_valid && !expected_valid && !(out_ready))
        fail("out_valid high with no request in the link");
      if (expected_valid && take_cycle < 0 && out_valid !== (cycle - accept_cycle >= LATENCY)) begin
        fail("request not at the index exactly three cycles after acceptance");
        latency_seen = cycle - accept_cycle;
      end

      // Accept
      if (in_valid && in_ready) begin
        if (!pending)
          fail("testbench request accepted twice");
        if (outstanding != 0)
          fail("second request accepted before the answer");
        if (in_delete && !writes_idle)
          fail("DELETE accepted while writes_idle is low");
        if (answer_cycle == cycle - 1)
          credit_return_seen = credit_return_seen + 1;
        if (in_delete && held_cycles > 0) begin
          deletes_released = deletes_released + 1;
          if (held_cycles > longest_hold)
            longest_hold = held_cycles;
        end
        deletes_accepted = deletes_accepted + in_delete;
        expected_word  = in_data;
        expected_valid = 1'b1;
        accept_cycle   = cycle;
        take_cycle     = -1;
        outstanding    = outstanding + 1;
        accepted       = accepted + 1;
        pending        = 1'b0;
        held_cycles    = 0;
      end else if (in_valid) begin
        // Refused: only for a missing credit or a DELETE with writes outside
        if (outstanding == 0 && !(in_delete && !writes_idle))
          fail("request refused with the credit free");
        if (in_delete && !writes_idle && outstanding == 0) begin
          if (held_cycles == 0)
            deletes_held = deletes_held + 1;
          held_cycles = held_cycles + 1;
        end
      end

      // Answer pulse, its credit usable from the next cycle
      answered <= 1'b0;
      if (answer_due == cycle + 1) begin
        answered <= 1'b1;
        answer_due = -1;
      end
      if (answered) begin
        answers = answers + 1;
        outstanding = outstanding - 1;
        answer_cycle = cycle;
      end

      // Credit must be back in the cycle after the answer
      if (outstanding == 0 && answer_cycle >= 0 && cycle > answer_cycle && !in_ready &&
          !(in_delete && !writes_idle))
        fail("credit not returned after the answer");

      // Next request, offered at once to test the credit
      if (!pending && offered < REQUESTS && chance(100 - gap_percent)) begin
        pending_delete = chance(delete_percent);
        pending = 1'b1;
        offered = offered + 1;
      end
      in_valid  <= pending;
      in_delete <= pending_delete;
      in_data   <= request_of(accepted, pending_delete);

      // Pair writes come and go in runs
      if (chance(writes_idle ? 100 - idle_percent : idle_percent))
        writes_idle <= ~writes_idle;
      out_ready <= chance(grant_percent);
    end
  end

  // The relay must announce every request in the cycle before the receive register holds it
  reg     coming_before, held_before;
  integer announced;

  always @(posedge clk)
    if (rst || !checking) begin
      coming_before = 1'b0;
      held_before   = 1'b0;
    end else begin
      if (out_valid !== (coming_before || held_before))
        fail("out_coming does not announce the request one cycle ahead");
      announced     = announced + out_coming;
      coming_before = out_coming;
      held_before   = out_valid && !out_ready;
    end

  // Outputs must not follow the inputs within a cycle, except in_ready on
  // the pair's own delete and writes_idle
  reg sample_ready, sample_valid, sample_coming;
  reg [WIDTH-1:0] sample_data;
  integer probes;

  always @(negedge clk)
    if (!rst && checking && chance(25)) begin
      #100;
      sample_ready = in_ready;
      sample_valid = out_valid;
      sample_coming = out_coming;
      sample_data  = out_data;
      in_valid  = ~in_valid;
      in_data   = ~in_data;
      answered  = ~answered;
      out_ready = ~out_ready;
      #100;
      if (in_ready !== sample_ready || out_valid !== sample_valid || out_coming !== sample_coming ||
          out_data !== sample_data)
        fail("an output follows in_valid, answered or out_ready within a cycle");
      in_valid  = ~in_valid;
      in_data   = ~in_data;
      answered  = ~answered;
      out_ready = ~out_ready;
      probes = probes + 1;
    end

  task settle;
    integer waited;
    begin
      gap_percent = 100;
      grant_percent = 100;
      waited = 0;
      while ((pending || outstanding != 0) && waited < 2000) begin
        writes_idle <= 1'b1;
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (5) @(posedge clk);
      if (pending || outstanding != 0)
        fail("request not answered after settling");
    end
  endtask

  task run;
    input integer count;
    input integer gap_p;
    input integer delete_p;
    input integer idle_p;
    input integer grant_p;
    integer target;
    begin
      gap_percent = gap_p;
      delete_percent = delete_p;
      idle_percent = idle_p;
      grant_percent = grant_p;
      target = offered + count;
      while (offered < target && offered < REQUESTS)
        @(posedge clk);
      settle;
    end
  endtask

  task report;
    input [8*40-1:0] phase;
    $display("  %0s: %0d accepted, %0d delivered, %0d answered, %0d DELETEs (%0d held, longest %0d cycles), %0d failures",
             phase, accepted, delivered, answers, deletes_accepted, deletes_held, longest_hold, failures);
  endtask

  integer delivered_before;

  initial begin
    seed = SEED;
    failures = 0; cycle = 0; offered = 0; accepted = 0; delivered = 0; answers = 0; outstanding = 0;
    accept_cycle = 0; answer_cycle = -1; take_cycle = 0; deletes_held = 0; deletes_released = 0;
    deletes_accepted = 0; held_cycles = 0; longest_hold = 0; latency_seen = -1; credit_return_seen = 0; first_take = -1;
    pending = 1'b0; pending_delete = 1'b0; checking = 1'b0; answer_due = -1; expected_valid = 1'b0;
    probes = 0; announced = 0; delete_percent = 0; idle_percent = 50; gap_percent = 100; grant_percent = 100;
    $display("index link test: seed %0d", SEED);

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    checking = 1'b1;

    // Latency of one request through the three registers
    grant_percent = 100;
    gap_percent = 0;
    @(posedge clk);
    #1 gap_percent = 100;
    settle;
    if (latency_seen >= 0)
      fail("request latency differs from three cycles");
    $display("  first request taken %0d cycles after acceptance", first_take);

    // Back-to-back requests with a prompt index
    run(REQUESTS / 4, 0, 0, 50, 100);
    report("back to back");

    // Slow index and DELETEs held by pair writes
    run(REQUESTS / 4, 20, 40, 10, 30);
    report("DELETEs, writes coming and going");
    run(REQUESTS / 4, 0, 100, 3, 60);
    report("DELETEs only, long write runs");
    if (deletes_released == 0)
      fail("no DELETE was held and then released");

    // DELETE held for a long write run, released as writes_idle rises
    @(negedge clk);
    idle_percent = 0;
    writes_idle = 1'b0;
    delete_percent = 100;
    gap_percent = 0;
    repeat (50) @(posedge clk);
    if (outstanding != 0 || !pending)
      fail("DELETE not held while writes_idle is low");
    @(negedge clk);
    writes_idle = 1'b1;
    @(posedge clk);
    #1;
    if (outstanding != 1)
      fail("DELETE not accepted in the cycle writes_idle rose");
    else
      $display("  DELETE held for 50 cycles, accepted in the cycle writes_idle rose");
    gap_percent = 100;
    settle;

    // Reset in mid-traffic, a request offered in the first cycle after it
    idle_percent = 50;
    delete_percent = 30;
    gap_percent = 0;
    grant_percent = 40;
    repeat (37) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    expected_valid = 1'b0;
    answer_cycle = -1;
    delivered_before = delivered;
    pending = 1'b1;
    pending_delete = 1'b1;
    offered = offered + 1;
    writes_idle = 1'b1;
    in_valid = 1'b1;
    in_delete = 1'b1;
    in_data = request_of(accepted, 1'b1);
    out_ready = 1'b1;
    grant_percent = 100;
    gap_percent = 100;
    @(posedge clk);
    #1;
    if (outstanding != 1)
      fail("request offered in the first cycle after reset not accepted");
    settle;
    if (delivered - delivered_before != 1)
      fail("request offered in the first cycle after reset not delivered alone");
    else
      $display("  reset: DELETE offered in the first cycle after reset accepted and delivered");

    run(REQUESTS / 4, 10, 30, 20, 50);
    report("after reset");

    $display("  %0d in-cycle probes of the outputs, %0d requests offered the cycle after an answer",
             probes, credit_return_seen);
    $display("  %0d requests announced a cycle before they reached the receive register", announced);
    if (failures == 0)
      $display("PASS: index link, %0d requests", accepted);
    else
      $display("FAIL: index link, %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

`default_nettype wire
