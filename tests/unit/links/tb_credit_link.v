// Credit link testbench
`timescale 1ps/1ps
`default_nettype none

module tb_credit_link;

  parameter integer SEED = 1;
  parameter integer RELAY = 1;
  parameter integer CYCLES = 4000;

  localparam integer WIDTH = 24;
  localparam integer DEPTH = 16;

  // Words reach the FIFO head RELAY + 2 cycles after acceptance, and a
  // credit is back in the sender RELAY + 1 cycles after its word is taken.
  localparam integer LATENCY = RELAY + 2;
  localparam integer RETURN = RELAY + 1;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5555 clk = ~clk;

  reg              in_valid = 1'b0, in_marked = 1'b0, out_read = 1'b0;
  reg  [WIDTH-1:0] in_data = {WIDTH{1'b0}};
  wire             in_ready, marked_idle, out_valid;
  wire [WIDTH-1:0] out_data;

  credit_link #(.WIDTH(WIDTH), .DEPTH_BITS(4), .RELAY(RELAY)) dut (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_marked   (in_marked),
    .in_data     (in_data),
    .marked_idle (marked_idle),
    .out_valid   (out_valid),
    .out_read    (out_read),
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

  // Scoreboard
  // Word n carries n in its data; its mark is kept here.
  reg     marked_of [0:65535];
  integer accepted, popped, marked_accepted, marked_popped, marked_credited, epoch_start;
  integer accept_cycle [0:65535];
  integer pop_history [0:7];
  integer marked_history [0:7];
  integer first_pop_latency;

  // Stimulus settings
  integer valid_percent, read_percent, mark_percent;
  reg     checking;
  integer offered_in_reset, ready_in_reset, words_total, full_rate_cycles, full_rate_gaps, full_rate_stalls;
  reg     measure_full;

  function [WIDTH-1:0] word_of;
    input integer number;
    word_of = number[WIDTH-1:0];
  endfunction

  function integer chance;
    input integer percent;
    chance = (($random(seed) & 32'h7FFFFFFF) % 100) < percent;
  endfunction

  // Check and drive at every edge
  integer k, pops_now, marked_pops_now, in_flight_back, expected;

  always @(posedge clk) begin
    cycle = cycle + 1;
    pops_now = 0;
    marked_pops_now = 0;

    if (rst) begin
      if (in_valid)
        offered_in_reset = offered_in_reset + 1;
      if (in_ready === 1'b1)
        ready_in_reset = ready_in_reset + 1;
    end else begin
      // Take a word
      if (out_valid && out_read) begin
        expected = popped;
        if (out_data !== word_of(expected)) begin
          fail("word out of order, lost or duplicated");
          $display("     got %0d, expected %0d", out_data, expected);
        end
        if (out_data >= word_of(accepted))
          fail("word delivered that was never accepted");
        if (expected == epoch_start && first_pop_latency < 0)
          first_pop_latency = cycle - accept_cycle[expected % 65536];
        marked_pops_now = marked_of[expected % 65536];
        marked_popped = marked_popped + marked_pops_now;
        pops_now = 1;
        popped = popped + 1;
      end

      // Accept a word
      if (in_valid && in_ready) begin
        if (in_data !== word_of(accepted))
          fail("testbench offered the wrong word");
        marked_of[accepted % 65536] = in_marked;
        accept_cycle[accepted % 65536] = cycle;
        accepted = accepted + 1;
        words_total = words_total + 1;
        marked_accepted = marked_accepted + in_marked;
      end

      if (measure_full) begin
        full_rate_cycles = full_rate_cycles + 1;
        if (!out_valid)
          full_rate_gaps = full_rate_gaps + 1;
        if (!in_ready)
          full_rate_stalls = full_rate_stalls + 1;
      end
    end

    // Pops of the last cycles, newest first
    for (k = 7; k > 0; k = k - 1) begin
      pop_history[k]    = pop_history[k-1];
      marked_history[k] = marked_history[k-1];
    end
    pop_history[0]    = pops_now;
    marked_history[0] = marked_pops_now;
    marked_credited   = marked_credited + marked_history[RETURN];

    // Next stimulus
    in_valid  <= rst ? chance(50) : chance(valid_percent);
    in_marked <= chance(mark_percent);
    in_data   <= rst ? {1'b1, {(WIDTH-1){1'b0}}} | word_of(cycle) : word_of(accepted);
    out_read  <= chance(read_percent);
  end

  // Invariants after every edge
  always @(negedge clk)
    if (!rst && checking) begin
      in_flight_back = 0;
      for (k = 0; k < RETURN; k = k + 1)
        in_flight_back = in_flight_back + pop_history[k];

      // Credits, words ahead of the FIFO, FIFO contents and credits on their
      // way back add up to the depth
      if (dut.credits + (accepted - popped) + in_flight_back != DEPTH) begin
        fail("credits, words in flight and FIFO occupancy do not add up to 16");
        $display("     credits %0d, accepted %0d, popped %0d, returning %0d",
                 dut.credits, accepted, popped, in_flight_back);
      end
      if (in_ready !== (accepted - popped + in_flight_back < DEPTH))
        fail("in_ready differs from the credit count");

      // Marked words whose credit has not come back
      if (marked_idle !== (marked_accepted == marked_credited))
        fail("marked_idle differs from the marked words not yet credited");
      if (marked_idle && marked_accepted != marked_popped)
        fail("marked_idle high while a marked word has not left the FIFO");
    end

  // Outputs must not follow the other inputs within a cycle
  reg sample_ready, sample_idle, sample_valid;
  reg [WIDTH-1:0] sample_data;
  integer probes;

  task probe;
    begin
      #100;
      sample_ready = in_ready;
      sample_idle  = marked_idle;
      sample_valid = out_valid;
      sample_data  = out_data;
      in_valid  = ~in_valid;
      in_marked = ~in_marked;
      in_data   = ~in_data;
      #100;
      if (in_ready !== sample_ready || marked_idle !== sample_idle)
        fail("in_ready or marked_idle follows the inputs within a cycle");
      out_read = ~out_read;
      #100;
      if (in_ready !== sample_ready || marked_idle !== sample_idle ||
          out_valid !== sample_valid || out_data !== sample_data)
        fail("an output follows out_read within a cycle");
      in_valid  = ~in_valid;
      in_marked = ~in_marked;
      in_data   = ~in_data;
      out_read  = ~out_read;
      probes = probes + 1;
    end
  endtask

  always @(negedge clk)
    if (!rst && chance(25))
      probe;

  task run;
    input integer cycles;
    input integer valid_p;
    input integer read_p;
    input integer mark_p;
    begin
      valid_percent = valid_p;
      read_percent = read_p;
      mark_percent = mark_p;
      repeat (cycles) @(posedge clk);
    end
  endtask

  task drain;
    begin
      valid_percent = 0;
      read_percent = 100;
      repeat (40) @(posedge clk);
      if (accepted != popped)
        fail("words left in the link after draining");
      if (!marked_idle)
        fail("marked_idle low after draining");
      if (dut.credits != DEPTH)
        fail("credits not all returned after draining");
    end
  endtask

  task report;
    input [8*40-1:0] phase;
    $display("  %0s: %0d accepted, %0d delivered, %0d marked, %0d failures", phase, accepted, popped,
             marked_accepted, failures);
  endtask

  integer accepted_before;

  initial begin
    seed = SEED;
    failures = 0; cycle = 0; accepted = 0; popped = 0; marked_accepted = 0; marked_popped = 0; marked_credited = 0;
    epoch_start = 0; first_pop_latency = -1; offered_in_reset = 0; ready_in_reset = 0; words_total = 0; probes = 0;
    full_rate_cycles = 0; full_rate_gaps = 0; full_rate_stalls = 0; measure_full = 1'b0;
    valid_percent = 0; read_percent = 0; mark_percent = 0; checking = 1'b0;
    for (k = 0; k < 8; k = k + 1) begin
      pop_history[k] = 0;
      marked_history[k] = 0;
    end
    $display("credit link test: relay stages %0d, seed %0d", RELAY, SEED);

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;
    in_valid = 1'b0;
    checking = 1'b1;

    // Latency of a lone word
    valid_percent = 100;
    read_percent = 100;
    @(posedge clk);
    #1 valid_percent = 0;
    repeat (20) @(posedge clk);
    $display("  lone word taken %0d cycles after it was accepted", first_pop_latency);
    if (first_pop_latency != LATENCY)
      fail("lone word latency differs from the link stages");
    drain;

    // Random patterns
    run(CYCLES, 50, 50, 50);
    drain;
    report("random, half load");
    run(CYCLES, 90, 20, 50);
    drain;
    report("random, slow reader");
    run(CYCLES, 30, 90, 70);
    drain;
    report("random, fast reader");
    run(CYCLES, 100, 60, 10);
    drain;
    report("random, saturated sender");

    // Full rate with out_read held high
    valid_percent = 100;
    read_percent = 100;
    mark_percent = 50;
    repeat (20) @(posedge clk);
    measure_full = 1'b1;
    accepted_before = popped;
    repeat (CYCLES) @(posedge clk);
    measure_full = 1'b0;
    $display("  full rate: %0d words in %0d cycles, %0d cycles without a word, %0d cycles without a credit",
             popped - accepted_before, full_rate_cycles, full_rate_gaps, full_rate_stalls);
    if (full_rate_gaps != 0 || full_rate_stalls != 0)
      fail("link did not sustain one word per cycle");
    drain;

    // Marked words only, then a burst of them held in the FIFO
    run(200, 100, 0, 100);
    if (marked_idle)
      fail("marked_idle high with marked words in the FIFO");
    run(100, 0, 30, 0);
    drain;
    report("marked words");

    // Reset in mid-traffic, a word offered in the first cycle after it
    run(300, 80, 60, 50);
    @(negedge clk);
    checking = 1'b0;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    popped = 0; accepted = 0; marked_accepted = 0; marked_popped = 0; marked_credited = 0; epoch_start = 0;
    first_pop_latency = -1;
    for (k = 0; k < 8; k = k + 1) begin
      pop_history[k] = 0;
      marked_history[k] = 0;
    end
    in_valid = 1'b1;
    in_data = word_of(0);
    in_marked = 1'b1;
    out_read = 1'b1;
    valid_percent = 0;
    read_percent = 100;
    checking = 1'b1;
    @(posedge clk);
    #1;
    if (accepted != 1)
      fail("word offered in the first cycle after reset not accepted");
    repeat (20) @(posedge clk);
    if (popped != 1)
      fail("word offered in the first cycle after reset not delivered alone");
    $display("  reset: word offered in the first cycle after reset accepted, delivered after %0d cycles",
             first_pop_latency);
    $display("  reset: %0d words offered during reset, none delivered; in_ready high in %0d reset cycles",
             offered_in_reset, ready_in_reset);
    drain;
    run(CYCLES, 60, 60, 50);
    drain;
    report("after reset");

    $display("  %0d in-cycle probes of the outputs", probes);
    if (failures == 0)
      $display("PASS: credit link, relay %0d, %0d words", RELAY, words_total);
    else
      $display("FAIL: credit link, %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

`default_nettype wire
