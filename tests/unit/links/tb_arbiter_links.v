// SRAM arbiter with four pair links testbench
`timescale 1ps/1ps
`default_nettype none

module tb_arbiter_links;

  parameter integer SEED = 1;
  parameter integer CYCLES = 5000;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg flush = 1'b0;

  always #5555 clk = ~clk;

  // Pair senders
  reg  [3:0]   send_valid = 4'd0, send_write = 4'd0;
  reg  [335:0] send_data = 336'd0;
  wire [3:0]   send_ready, writes_idle;

  // Arbiter and queue side
  wire [3:0]   head_valid, head_read, rsp_valid;
  wire [335:0] head_data;
  wire [63:0]  rsp_data;
  wire         rsp_corrected, rsp_uncorrectable, sram_corrected, sram_uncorrectable;
  wire         queue_wr_en, queue_wr_ready, reply_rd_en, reply_rd_empty, reply_rd_ready;
  wire [83:0]  queue_wr_data;
  wire [5:0]   queue_wr_free;
  wire [65:0]  reply_rd_data;

  // Answers in the pairs
  wire [3:0]   answer_valid, answer_corrected, answer_uncorrectable;
  wire [255:0] answer_word;

  genvar pair;
  generate
    for (pair = 0; pair < 4; pair = pair + 1) begin : link
      credit_link #(.WIDTH(84), .DEPTH_BITS(4), .RELAY(1)) request (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (send_valid[pair]),
        .in_ready    (send_ready[pair]),
        .in_marked   (send_write[pair]),
        .in_data     (send_data[84*pair +: 84]),
        .marked_idle (writes_idle[pair]),
        .out_valid   (head_valid[pair]),
        .out_read    (head_read[pair]),
        .out_data    (head_data[84*pair +: 84]));

      relay_pipe #(.WIDTH(66), .STAGES(2)) answer (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (rsp_valid[pair]),
        .in_data   ({rsp_corrected, rsp_uncorrectable, rsp_data}),
        .out_valid (answer_valid[pair]),
        .out_data  ({answer_corrected[pair], answer_uncorrectable[pair], answer_word[64*pair +: 64]}));
    end
  endgenerate

  sram_arbiter #(.QUEUE_ADDR_BITS(5)) dut (
    .clk                (clk),
    .rst                (rst),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_read          (head_read),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_corrected      (rsp_corrected),
    .rsp_uncorrectable  (rsp_uncorrectable),
    .sram_corrected     (sram_corrected),
    .sram_uncorrectable (sram_uncorrectable),
    .queue_wr_en        (queue_wr_en),
    .queue_wr_data      (queue_wr_data),
    .queue_wr_free      (queue_wr_free),
    .queue_wr_ready     (queue_wr_ready),
    .reply_rd_en        (reply_rd_en),
    .reply_rd_data      (reply_rd_data),
    .reply_rd_empty     (reply_rd_empty),
    .reply_rd_ready     (reply_rd_ready)
  );

  sram_queue_model #(.SEED(SEED + 100)) sram (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .queue_wr_en    (queue_wr_en),
    .queue_wr_data  (queue_wr_data),
    .queue_wr_free  (queue_wr_free),
    .queue_wr_ready (queue_wr_ready),
    .reply_rd_en    (reply_rd_en),
    .reply_rd_data  (reply_rd_data),
    .reply_rd_empty (reply_rd_empty),
    .reply_rd_ready (reply_rd_ready)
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

  // Pool word i of pair p; words 0xF0 to 0xF7 are corrected on every
  // read, 0xF8 to 0xFF uncorrectable
  function [18:0] address_of;
    input integer p;
    input integer i;
    address_of = {p[1:0], 9'h0A5, i[7:0]};
  endfunction

  // Shadow contents in queue order
  reg [63:0] shadow [0:1023];
  reg        known [0:1023];
  integer    written_at [0:1023];

  // Expected answers per pair, in queue order
  integer    expect_number [0:4*256-1];
  reg [63:0] expect_data [0:4*256-1];
  reg        expect_known [0:4*256-1];
  reg [1:0]  expect_kind [0:4*256-1];
  integer    expect_head [0:3];
  integer    expect_tail [0:3];

  // Sender state
  integer rate [0:3];
  integer write_percent;
  integer sent [0:3];
  integer queued [0:3];
  integer granted [0:3];
  integer reads_entered, answers, aborted_answers, corrected_answers, uncorrectable_answers;
  integer events_corrected, events_uncorrectable;

  // Round-robin bookkeeping: for pair p, whether pair q was waiting all
  // through since p's last grant and whether q was served meanwhile
  reg     waiting_since [0:15];
  reg     served_since [0:15];
  integer fairness_checks;

  integer p, q, grants, index, slot;
  reg [83:0] word;
  reg        writing;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst) begin
      for (p = 0; p < 4; p = p + 1) begin
        expect_head[p] = expect_tail[p];
        queued[p] = sent[p];
        for (q = 0; q < 4; q = q + 1) begin
          waiting_since[4*p+q] = 1'b0;
          served_since[4*p+q] = 1'b0;
        end
      end
      send_valid <= 4'd0;
    end else begin
      // Grants
      grants = 0;
      for (p = 0; p < 4; p = p + 1)
        if (head_read[p]) begin
          grants = grants + 1;
          if (!head_valid[p])
            fail("head read from an empty link");
        end
      if (grants > 1)
        fail("two heads read in one cycle");
      if (grants != 0 && !queue_wr_ready)
        fail("head read while the SRAM side flushes");

      // Round robin: a pair waiting all through is served before a
      // second grant to another pair
      for (p = 0; p < 4; p = p + 1) begin
        for (q = 0; q < 4; q = q + 1)
          if (q != p) begin
            waiting_since[4*p+q] = waiting_since[4*p+q] & head_valid[q];
            served_since[4*p+q]  = served_since[4*p+q] | head_read[q];
          end
        if (head_read[p]) begin
          granted[p] = granted[p] + 1;
          for (q = 0; q < 4; q = q + 1)
            if (q != p) begin
              if (waiting_since[4*p+q] && !served_since[4*p+q]) begin
                fail("round robin skipped a waiting pair");
                $display("     pair %0d granted twice while pair %0d waited", p, q);
              end
              fairness_checks = fairness_checks + 1;
              waiting_since[4*p+q] = 1'b1;
              served_since[4*p+q]  = 1'b0;
            end
        end
      end

      // Queue entries keep each pair's order
      if (queue_wr_en) begin
        word = queue_wr_data;
        p = word[63:56];
        if (p > 3) begin
          fail("queue word from no pair");
        end else begin
          if (word[55:32] !== queued[p][23:0]) begin
            fail("pair order broken on entry to the queue");
            $display("     pair %0d request %0d entered, expected %0d", p, word[55:32], queued[p]);
          end
          queued[p] = queued[p] + 1;
          index = 256 * p + word[71:64];
          if (word[82:81] !== p[1:0])
            fail("queue word address outside its pair");
          if (word[83]) begin
            shadow[index] = word[63:0];
            known[index] = 1'b1;
            written_at[index] = cycle;
          end else begin
            slot = 256 * p + expect_tail[p] % 256;
            expect_number[slot] = reads_entered;
            expect_data[slot]   = known[index] ? shadow[index] : sram.initial_word(word[82:64]);
            expect_known[slot]  = known[index] | ~sram.written[word[82:64]];
            expect_kind[slot]   = (word[71:64] >= 8'hF8) ? 2'd2 : (word[71:64] >= 8'hF0) ? 2'd1 : 2'd0;
            expect_tail[p] = expect_tail[p] + 1;
            reads_entered = reads_entered + 1;
          end
        end
      end

      // Answers
      if ((rsp_valid & (rsp_valid - 4'd1)) != 4'd0)
        fail("two answers in one cycle");
      events_corrected = events_corrected + sram_corrected;
      events_uncorrectable = events_uncorrectable + sram_uncorrectable;
      for (p = 0; p < 4; p = p + 1)
        if (answer_valid[p]) begin
          answers = answers + 1;
          if (expect_head[p] == expect_tail[p]) begin
            fail("answer with no read outstanding");
          end else begin
            slot = 256 * p + expect_head[p] % 256;
            expect_head[p] = expect_head[p] + 1;
            if (!sram.replied[expect_number[slot] % 65536]) begin
              aborted_answers = aborted_answers + 1;
              if (answer_uncorrectable[p] !== 1'b1)
                fail("read cut off by the flush not answered as uncorrectable");
            end else begin
              corrected_answers = corrected_answers + answer_corrected[p];
              uncorrectable_answers = uncorrectable_answers + answer_uncorrectable[p];
              if (answer_uncorrectable[p] !== (expect_kind[slot] == 2'd2) ||
                  answer_corrected[p] !== (expect_kind[slot] == 2'd1))
              begin
                fail("error flags wrong or answer routed to the wrong pair");
                if (failures <= 5)
                  $display("     pair %0d read %0d: corrected %b uncorrectable %b data %h, expected kind %0d data %h",
                           p, expect_number[slot], answer_corrected[p], answer_uncorrectable[p],
                           answer_word[64*p +: 64], expect_kind[slot], expect_data[slot]);
              end
              else if (expect_kind[slot] != 2'd2 && expect_known[slot] &&
                       answer_word[64*p +: 64] !== expect_data[slot]) begin
                fail("answer data wrong or routed to the wrong pair");
                $display("     pair %0d got %h, expected %h", p, answer_word[64*p +: 64], expect_data[slot]);
              end
            end
          end
        end

      // Senders
      for (p = 0; p < 4; p = p + 1) begin
        if (send_valid[p] && send_ready[p]) begin
          sent[p] = sent[p] + 1;
          send_valid[p] <= 1'b0;
        end
        if (!(send_valid[p] && !send_ready[p]) && chance(rate[p])) begin
          index = ($random(seed) & 32'h7FFFFFFF) % 256;
          writing = (index < 8'hF0) && chance(write_percent);
          send_valid[p] <= 1'b1;
          send_write[p] <= writing;
          send_data[84*p +: 84] <= {writing, address_of(p, index), p[7:0], sent[p][23:0], $random(seed)};
        end
      end
    end
  end

  task set_rates;
    input integer r0;
    input integer r1;
    input integer r2;
    input integer r3;
    begin
      rate[0] = r0;
      rate[1] = r1;
      rate[2] = r2;
      rate[3] = r3;
    end
  endtask

  task forget_recent;
    integer n;
    for (n = 0; n < 1024; n = n + 1)
      if (cycle - written_at[n] < 1500)
        known[n] = 1'b0;
  endtask

  task drain;
    integer waited, n, outstanding;
    begin
      set_rates(0, 0, 0, 0);
      waited = 0;
      outstanding = 1;
      while (outstanding != 0 && waited < 20000) begin
        @(posedge clk);
        waited = waited + 1;
        outstanding = 0;
        for (n = 0; n < 4; n = n + 1)
          outstanding = outstanding + (expect_tail[n] - expect_head[n]) + (sent[n] - queued[n]) + send_valid[n];
      end
      repeat (10) @(posedge clk);
      if (outstanding != 0)
        fail("requests or answers left after draining");
      if (writes_idle != 4'hF)
        fail("writes_idle low after draining");
    end
  endtask

  task report;
    input [8*40-1:0] phase;
    $display("  %0s: %0d reads, %0d answers (%0d aborted, %0d corrected, %0d uncorrectable), grants %0d %0d %0d %0d, %0d failures",
             phase, reads_entered, answers, aborted_answers, corrected_answers, uncorrectable_answers,
             granted[0], granted[1], granted[2], granted[3], failures);
  endtask

  integer window_start, total_before, n, most, least, first_sent;
  integer grants_before [0:3];
  real    share;

  task measure;
    input integer cycles;
    begin
      for (n = 0; n < 4; n = n + 1)
        grants_before[n] = granted[n];
      window_start = cycle;
      repeat (cycles) @(posedge clk);
      most = 0;
      least = cycles;
      total_before = 0;
      for (n = 0; n < 4; n = n + 1) begin
        total_before = total_before + granted[n] - grants_before[n];
        if (rate[n] > 0 && granted[n] - grants_before[n] > most)
          most = granted[n] - grants_before[n];
        if (rate[n] > 0 && granted[n] - grants_before[n] < least)
          least = granted[n] - grants_before[n];
      end
    end
  endtask

  initial begin
    seed = SEED;
    failures = 0; cycle = 0; reads_entered = 0; answers = 0; aborted_answers = 0;
    corrected_answers = 0; uncorrectable_answers = 0; events_corrected = 0; events_uncorrectable = 0;
    fairness_checks = 0; write_percent = 40;
    for (n = 0; n < 1024; n = n + 1) begin
      known[n] = 1'b0;
      written_at[n] = -100000;
    end
    for (n = 0; n < 4; n = n + 1) begin
      rate[n] = 0; sent[n] = 0; queued[n] = 0; granted[n] = 0; expect_head[n] = 0; expect_tail[n] = 0;
    end
    for (n = 0; n < 16; n = n + 1) begin
      waiting_since[n] = 1'b0;
      served_since[n] = 1'b0;
    end
    for (p = 0; p < 4; p = p + 1)
      for (n = 240; n < 256; n = n + 1)
        sram.error_kind[address_of(p, n)] = (n >= 8'hF8) ? 2'd2 : 2'd1;
    $display("SRAM arbiter with four links: seed %0d", SEED);

    repeat (5) @(posedge clk);
    #1 rst = 1'b0;

    // Random traffic
    sram.service_percent = 60;
    sram.latency_min = 10;
    sram.latency_spread = 30;
    set_rates(50, 50, 50, 50);
    repeat (CYCLES) @(posedge clk);
    drain;
    report("random");

    // Saturation: the four pairs share the queue equally
    sram.service_percent = 100;
    sram.latency_min = 5;
    sram.latency_spread = 20;
    set_rates(100, 100, 100, 100);
    repeat (100) @(posedge clk);
    measure(CYCLES);
    $display("  saturated: %0d grants in %0d cycles, per pair between %0d and %0d", total_before, CYCLES, least, most);
    if (most - least > 1)
      fail("grants under saturation not shared equally");
    drain;

    // One pair alone fills the queue at the SRAM rate (75 M of 90 M cycles)
    set_rates(0, 100, 0, 0);
    repeat (100) @(posedge clk);
    measure(CYCLES);
    share = 1.0 * total_before / CYCLES;
    $display("  one pair alone: %0d grants in %0d cycles (%0.3f per cycle)", total_before, CYCLES, share);
    if (share < 75.0 / 90.0)
      fail("one pair cannot reach the SRAM rate through its link");
    drain;

    // Unequal loads
    set_rates(100, 10, 100, 0);
    repeat (CYCLES) @(posedge clk);
    drain;
    set_rates(30, 100, 70, 100);
    sram.service_percent = 40;
    repeat (CYCLES) @(posedge clk);
    drain;
    report("unequal loads");

    // SRAM side flushes with reads outstanding
    for (n = 0; n < 3; n = n + 1) begin
      sram.service_percent = 50;
      sram.latency_min = 15;
      sram.latency_spread = 30;
      set_rates(70, 70, 70, 70);
      repeat (300 + 97 * n) @(posedge clk);
      @(negedge clk);
      flush = 1'b1;
      forget_recent;
      repeat (20 + 30 * n) @(posedge clk);
      @(negedge clk);
      flush = 1'b0;
      forget_recent;
      repeat (500) @(posedge clk);
    end
    drain;
    report("flush with reads outstanding");
    if (aborted_answers == 0)
      fail("no read was cut off by a flush");

    // Core reset in mid-traffic, a read offered in the first cycle after it
    set_rates(80, 80, 80, 80);
    repeat (400) @(posedge clk);
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;
    forget_recent;
    set_rates(0, 0, 0, 0);
    first_sent = sent[2];
    send_valid = 4'b0100;
    send_write = 4'b0000;
    send_data[84*2 +: 84] = {1'b0, address_of(2, 8'h11), 8'd2, sent[2][23:0], 32'h600D_F00D};
    @(posedge clk);
    #1;
    if (sent[2] != first_sent + 1)
      fail("read offered in the first cycle after reset not accepted");
    n = answers;
    drain;
    if (answers != n + 1)
      fail("read offered in the first cycle after reset not answered");
    else
      $display("  reset: read offered in the first cycle after reset accepted and answered");

    sram.service_percent = 70;
    set_rates(60, 60, 60, 60);
    repeat (CYCLES) @(posedge clk);
    drain;
    report("after reset");

    if (events_corrected != corrected_answers || events_uncorrectable != uncorrectable_answers)
      fail("error events differ from the flagged answers");
    if (sram.errors != 0)
      fail("queue model saw a protocol error");
    $display("  %0d round-robin checks; events %0d corrected, %0d uncorrectable; model: %0d reads replied, %0d discarded",
             fairness_checks, events_corrected, events_uncorrectable, sram.reads_replied, sram.reads_discarded);
    if (failures == 0)
      $display("PASS: SRAM arbiter with four links, %0d requests", queued[0] + queued[1] + queued[2] + queued[3]);
    else
      $display("FAIL: SRAM arbiter with four links, %0d failures", failures);
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL: time-out");
    $finish;
  end

endmodule

`default_nettype wire
