// Release contexts behind the pair SRAM ports testbench
`timescale 1ps/1ps
`default_nettype none

module release_port_model #(
  parameter PORT = 0
) (
  input  wire        clk,
  input  wire        rst,
  input  wire        stall,

  output wire        cmd_empty,
  output wire [63:0] cmd_data,
  input  wire        cmd_read,

  input  wire        credit_valid,
  input  wire [11:0] credit_cost,
  output reg         credit_answer,
  output reg         credit_grant,
  input  wire        charge_done,

  input  wire        rel_valid,
  output reg         rel_ready,
  input  wire [31:0] rel_data,
  input  wire        rel_last,
  input  wire [1:0]  rel_bytes,
  input  wire [10:0] rel_len,
  input  wire [2:0]  rel_flags,
  input  wire [7:0]  rel_proto,
  input  wire [31:0] rel_ulp,

  input  wire        frag_released,
  input  wire        drop_egress,
  input  wire        drop_poisoned,

  output reg         done,
  output reg         charged_all,
  output integer     errors
);

  reg [63:0] commands [0:1023];
  reg [12:0] credits  [0:4095];
  reg [95:0] stream   [0:262143];

  integer command_total, credit_total, stream_total, released_total, denied_total, poisoned_total;
  integer command_index = 0, credit_index = 0, stream_index = 0;
  integer released = 0, denied = 0, poisoned = 0, charged = 0;
  integer seed;
  reg [8*64-1:0] text;

  initial begin
    errors = 0;
    seed = 11 + PORT;
    $sformat(text, "commands%0d=%%d", PORT);
    if (!$value$plusargs(text, command_total)) command_total = -1;
    $sformat(text, "credits%0d=%%d", PORT);
    if (!$value$plusargs(text, credit_total)) credit_total = -1;
    $sformat(text, "stream%0d=%%d", PORT);
    if (!$value$plusargs(text, stream_total)) stream_total = -1;
    $sformat(text, "released%0d=%%d", PORT);
    if (!$value$plusargs(text, released_total)) released_total = -1;
    $sformat(text, "denied%0d=%%d", PORT);
    if (!$value$plusargs(text, denied_total)) denied_total = -1;
    $sformat(text, "poisoned%0d=%%d", PORT);
    if (!$value$plusargs(text, poisoned_total)) poisoned_total = -1;
    if (command_total < 0 || credit_total < 0 || stream_total < 0) begin
      $display("ERROR: port %0d vector sizes missing", PORT);
      errors = errors + 1;
    end
    $sformat(text, "commands%0d.hex", PORT);
    $readmemh(text, commands, 0, command_total - 1);
    $sformat(text, "credits%0d.hex", PORT);
    $readmemh(text, credits, 0, credit_total - 1);
    $sformat(text, "stream%0d.hex", PORT);
    $readmemh(text, stream, 0, stream_total - 1);
  end

  // Tracker side: one command at a time, the next after charge_done
  reg     present = 1'b0, waiting = 1'b0;
  integer delay = 20;

  assign cmd_empty = ~present;
  assign cmd_data  = commands[command_index];

  always @(posedge clk) begin
    if (!rst) begin
      if (cmd_read) begin
        if (!present) begin
          $display("ERROR: port %0d command read while empty", PORT);
          errors = errors + 1;
        end
        present <= 1'b0;
        waiting <= 1'b1;
      end
      if (charge_done) begin
        if (!waiting) begin
          $display("ERROR: port %0d charge_done without a command", PORT);
          errors = errors + 1;
        end
        waiting <= 1'b0;
        charged = charged + 1;
        command_index <= command_index + 1;
        delay = $unsigned($random(seed)) % 40;
      end
      if (!present && !waiting && !charge_done && command_index < command_total) begin
        if (delay == 0)
          present <= 1'b1;
        else
          delay = delay - 1;
      end
    end
    charged_all <= (charged == command_total);
  end

  // Credit unit: check the cost, answer as planned after 0 to 3 cycles
  integer answer_wait = -1;

  always @(posedge clk) begin
    credit_answer <= 1'b0;
    if (!rst) begin
      if (credit_valid && !credit_answer && answer_wait < 0)
        answer_wait = $unsigned($random(seed)) % 4;
      if (answer_wait == 0) begin
        if (credit_index >= credit_total) begin
          $display("ERROR: port %0d unexpected credit request, cost %0d", PORT, credit_cost);
          errors = errors + 1;
        end else if (credit_cost != credits[credit_index][12:1]) begin
          if (errors < 10)
            $display("ERROR: port %0d credit request %0d cost %0d expected %0d",
                   PORT, credit_index, credit_cost, credits[credit_index][12:1]);
          errors = errors + 1;
        end
        if (!credit_valid) begin
          $display("ERROR: port %0d credit request withdrawn", PORT);
          errors = errors + 1;
        end
        credit_answer <= 1'b1;
        credit_grant  <= credits[credit_index][0];
        credit_index  <= credit_index + 1;
        answer_wait = -1;
      end else if (answer_wait > 0)
        answer_wait = answer_wait - 1;
    end
  end

  // Egress sink: compare every word in order
  reg [95:0] expected;
  wire [95:0] observed = {7'd0, rel_last, rel_bytes, rel_len, rel_flags, rel_proto, rel_ulp, rel_data};

  always @(posedge clk) begin
    if (!rst) begin
      if (rel_valid && rel_ready) begin
        expected = stream[stream_index];
        if (stream_index >= stream_total) begin
          $display("ERROR: port %0d extra word %08h", PORT, rel_data);
          errors = errors + 1;
        end else if (observed !== expected) begin
          if (errors < 10)
            $display("ERROR: port %0d word %0d got %024h expected %024h", PORT, stream_index, observed, expected);
          errors = errors + 1;
        end
        stream_index <= stream_index + 1;
      end
      rel_ready <= !stall && ($unsigned($random(seed)) % 100) < 70;
      released = released + frag_released;
      denied   = denied + drop_egress;
      poisoned = poisoned + drop_poisoned;
    end
    done <= (stream_index == stream_total) && (charged == command_total) && (released == released_total);
  end

  task report;
    begin
      $display("  port %0d: %0d/%0d commands, %0d/%0d credit answers, %0d/%0d words, released %0d/%0d, denied %0d/%0d, poisoned %0d/%0d",
               PORT, charged, command_total, credit_index, credit_total, stream_index, stream_total,
               released, released_total, denied, denied_total, poisoned, poisoned_total);
      if (charged != command_total || credit_index != credit_total || stream_index != stream_total ||
          released != released_total || denied != denied_total || poisoned != poisoned_total) begin
        $display("ERROR: port %0d totals differ", PORT);
        errors = errors + 1;
      end
    end
  endtask

endmodule

module tb_release_pairs;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5555 clk = ~clk;

  integer cycle = 0;
  integer seed = 3;

  // Percentage of cycles in which each tracker offers a descriptor access
  integer tracker_percent = 10;

  wire [3:0]   cmd_empty, cmd_read, credit_valid, credit_answer, credit_grant, charge_done;
  wire [255:0] cmd_data;
  wire [47:0]  credit_cost;
  wire [3:0]   rel_valid, rel_ready, rel_last, frag_released, drop_egress, drop_poisoned;
  wire [127:0] rel_data, rel_ulp;
  wire [7:0]   rel_bytes;
  wire [43:0]  rel_len;
  wire [11:0]  rel_flags;
  wire [31:0]  rel_proto;

  // Tracker side of each pair port
  reg  [3:0]   tracker_valid = 4'd0, tracker_write = 4'd0;
  reg  [75:0]  tracker_addr = 76'd0;
  reg  [255:0] tracker_wdata = 256'd0;
  wire [3:0]   tracker_ready, tracker_rsp_valid;

  // Context reads and answers
  wire [3:0]   read_want, read_header, read_last, read_grant;
  wire [75:0]  read_addr;
  wire [3:0]   rsp_header, rsp_data, rsp_last;

  // Links and arbiter
  wire [3:0]   head_valid, head_read, rsp_valid, writes_idle;
  wire [335:0] head_data;
  wire [63:0]  arbiter_data;
  wire         arbiter_corrected, arbiter_uncorrectable, sram_corrected, sram_uncorrectable;
  wire [3:0]   answer_valid, answer_corrected, answer_uncorrectable;
  wire [255:0] answer_word;

  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : pair
      wire        link_valid, link_ready, link_write;
      wire [83:0] link_data;

      release_context #(.PORT(port)) unit (
        .clk(clk), .rst(rst), .flush(1'b0),
        .cmd_empty(cmd_empty[port]), .cmd_data(cmd_data[64*port +: 64]), .cmd_read(cmd_read[port]),
        .credit_valid(credit_valid[port]), .credit_cost(credit_cost[12*port +: 12]),
        .credit_answer(credit_answer[port]), .credit_grant(credit_grant[port]),
        .charge_done(charge_done[port]),
        .read_want(read_want[port]), .read_addr(read_addr[19*port +: 19]),
        .read_header(read_header[port]), .read_last(read_last[port]), .read_grant(read_grant[port]),
        .rsp_header(rsp_header[port]), .rsp_data(rsp_data[port]), .rsp_last(rsp_last[port]),
        .rsp_word(answer_word[64*port +: 64]), .rsp_uncorrectable(answer_uncorrectable[port]),
        .rel_valid(rel_valid[port]), .rel_ready(rel_ready[port]), .rel_data(rel_data[32*port +: 32]),
        .rel_last(rel_last[port]), .rel_bytes(rel_bytes[2*port +: 2]), .rel_len(rel_len[11*port +: 11]),
        .rel_flags(rel_flags[3*port +: 3]), .rel_proto(rel_proto[8*port +: 8]),
        .rel_ulp(rel_ulp[32*port +: 32]),
        .frag_released(frag_released[port]), .drop_egress(drop_egress[port]),
        .drop_poisoned(drop_poisoned[port])
      );

      pair_sram_port sram_port (
        .clk(clk), .rst(rst),
        .tracker_valid(tracker_valid[port]), .tracker_ready(tracker_ready[port]),
        .tracker_write(tracker_write[port]), .tracker_addr(tracker_addr[19*port +: 19]),
        .tracker_wdata(tracker_wdata[64*port +: 64]), .tracker_rsp_valid(tracker_rsp_valid[port]),
        .context_want(read_want[port]), .context_addr(read_addr[19*port +: 19]),
        .context_header(read_header[port]), .context_last(read_last[port]), .context_grant(read_grant[port]),
        .context_rsp_header(rsp_header[port]), .context_rsp_data(rsp_data[port]),
        .context_rsp_last(rsp_last[port]),
        .link_valid(link_valid), .link_ready(link_ready), .link_write(link_write), .link_data(link_data),
        .answer_valid(answer_valid[port])
      );

      credit_link #(.WIDTH(84), .DEPTH_BITS(4), .RELAY(1)) sram_link (
        .clk(clk), .rst(rst),
        .in_valid(link_valid), .in_ready(link_ready), .in_marked(link_write), .in_data(link_data),
        .marked_idle(writes_idle[port]),
        .out_valid(head_valid[port]), .out_read(head_read[port]), .out_data(head_data[84*port +: 84])
      );

      relay_pipe #(.WIDTH(66), .STAGES(2)) sram_answer (
        .clk(clk), .rst(rst),
        .in_valid(rsp_valid[port]), .in_data({arbiter_corrected, arbiter_uncorrectable, arbiter_data}),
        .out_valid(answer_valid[port]),
        .out_data({answer_corrected[port], answer_uncorrectable[port], answer_word[64*port +: 64]})
      );
    end
  endgenerate

  wire        queue_wr_en, queue_wr_ready, reply_rd_en, reply_rd_empty, reply_rd_ready;
  wire [83:0] queue_wr_data;
  wire [5:0]  queue_wr_free;
  wire [65:0] reply_rd_data;

  sram_arbiter #(.QUEUE_ADDR_BITS(5)) arbiter (
    .clk(clk), .rst(rst),
    .head_valid(head_valid), .head_data(head_data), .head_read(head_read),
    .rsp_valid(rsp_valid), .rsp_data(arbiter_data), .rsp_corrected(arbiter_corrected),
    .rsp_uncorrectable(arbiter_uncorrectable), .sram_corrected(sram_corrected),
    .sram_uncorrectable(sram_uncorrectable),
    .queue_wr_en(queue_wr_en), .queue_wr_data(queue_wr_data), .queue_wr_free(queue_wr_free),
    .queue_wr_ready(queue_wr_ready), .reply_rd_en(reply_rd_en), .reply_rd_data(reply_rd_data),
    .reply_rd_empty(reply_rd_empty), .reply_rd_ready(reply_rd_ready)
  );

  // Behavioural SRAM: in-order responses after 10 to 40 cycles, the queue
  // served in 80% of cycles
  sram_queue_model #(.SEED(5)) sram (
    .clk(clk), .rst(rst), .flush(1'b0),
    .queue_wr_en(queue_wr_en), .queue_wr_data(queue_wr_data), .queue_wr_free(queue_wr_free),
    .queue_wr_ready(queue_wr_ready), .reply_rd_en(reply_rd_en), .reply_rd_data(reply_rd_data),
    .reply_rd_empty(reply_rd_empty), .reply_rd_ready(reply_rd_ready)
  );

  // Ports 0 to 2 drain freely; port 3 stays stalled until they finish
  wire [3:0] done, charged_all;
  wire       stall3 = ~&done[2:0];

  generate
    for (port = 0; port < 4; port = port + 1) begin : model
      release_port_model #(.PORT(port)) unit (
        .clk(clk), .rst(rst), .stall(port == 3 ? stall3 : 1'b0),
        .cmd_empty(cmd_empty[port]), .cmd_data(cmd_data[64*port +: 64]), .cmd_read(cmd_read[port]),
        .credit_valid(credit_valid[port]), .credit_cost(credit_cost[12*port +: 12]),
        .credit_answer(credit_answer[port]), .credit_grant(credit_grant[port]),
        .charge_done(charge_done[port]),
        .rel_valid(rel_valid[port]), .rel_ready(rel_ready[port]), .rel_data(rel_data[32*port +: 32]),
        .rel_last(rel_last[port]), .rel_bytes(rel_bytes[2*port +: 2]), .rel_len(rel_len[11*port +: 11]),
        .rel_flags(rel_flags[3*port +: 3]), .rel_proto(rel_proto[8*port +: 8]),
        .rel_ulp(rel_ulp[32*port +: 32]),
        .frag_released(frag_released[port]), .drop_egress(drop_egress[port]),
        .drop_poisoned(drop_poisoned[port]),
        .done(done[port]), .charged_all(charged_all[port]), .errors()
      );
    end
  endgenerate

  // Trackers: descriptor writes, and reads of words written before
  reg  [63:0] descriptor [0:1023];
  reg         descriptor_known [0:1023];
  reg  [9:0]  expect_slot [0:4*64-1];
  reg  [63:0] expect_value [0:4*64-1];
  integer     expect_head [0:3];
  integer     expect_tail [0:3];
  integer     context_reads [0:3];
  integer     most_context_reads [0:3];
  integer     tracker_reads = 0, tracker_writes = 0, tracker_answers = 0, context_requests = 0;
  integer     errors = 0;
  integer     p, slot;
  reg  [9:0]  pick;

  function [18:0] descriptor_address;
    input [9:0] slot;
    descriptor_address = {2'd0, slot[9:8], 5'd0, slot[7:0], 2'd1};
  endfunction

  function [9:0] slot_of;
    input [18:0] address;
    slot_of = {address[16:15], address[9:2]};
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      tracker_valid <= 4'd0;
    end else begin
      for (p = 0; p < 4; p = p + 1) begin
        // Answers to the tracker, in order
        if (tracker_rsp_valid[p]) begin
          tracker_answers = tracker_answers + 1;
          if (expect_head[p] == expect_tail[p]) begin
            $display("ERROR: pair %0d tracker answer with no read outstanding", p);
            errors = errors + 1;
          end else begin
            slot = 64 * p + expect_head[p] % 64;
            expect_head[p] = expect_head[p] + 1;
            if (answer_word[64*p +: 64] !== expect_value[slot] || answer_uncorrectable[p]) begin
              if (errors < 10)
                $display("ERROR: pair %0d tracker read of slot %0d got %h expected %h", p, expect_slot[slot],
                         answer_word[64*p +: 64], expect_value[slot]);
              errors = errors + 1;
            end
          end
        end

        // Release reads in flight
        if (read_grant[p]) begin
          context_reads[p] = context_reads[p] + 1;
          context_requests = context_requests + 1;
          if (tracker_valid[p]) begin
            $display("ERROR: pair %0d release read granted ahead of a tracker request", p);
            errors = errors + 1;
          end
        end
        if (rsp_header[p] || rsp_data[p])
          context_reads[p] = context_reads[p] - 1;
        if (context_reads[p] > most_context_reads[p])
          most_context_reads[p] = context_reads[p];
        if (context_reads[p] > 8) begin
          $display("ERROR: cycle %0d pair %0d has %0d release reads in flight", cycle, p, context_reads[p]);
          errors = errors + 1;
        end

        // Tracker requests; each pair owns a quarter of the slots
        if (tracker_valid[p] && tracker_ready[p]) begin
          if (tracker_write[p]) begin
            descriptor[slot_of(tracker_addr[19*p +: 19])] = tracker_wdata[64*p +: 64];
            descriptor_known[slot_of(tracker_addr[19*p +: 19])] = 1'b1;
            tracker_writes = tracker_writes + 1;
          end else begin
            expect_slot[64 * p + expect_tail[p] % 64] = slot_of(tracker_addr[19*p +: 19]);
            expect_value[64 * p + expect_tail[p] % 64] = descriptor[slot_of(tracker_addr[19*p +: 19])];
            expect_tail[p] = expect_tail[p] + 1;
            tracker_reads = tracker_reads + 1;
          end
          tracker_valid[p] <= 1'b0;
        end
        if (!(tracker_valid[p] && !tracker_ready[p]) && ($unsigned($random(seed)) % 100) < tracker_percent &&
            expect_tail[p] - expect_head[p] < 24) begin
          pick = $random(seed);
          pick[9:8] = p[1:0];
          tracker_valid[p] <= 1'b1;
          tracker_write[p] <= !descriptor_known[pick] || ($unsigned($random(seed)) % 2);
          tracker_addr[19*p +: 19] <= descriptor_address(pick);
          tracker_wdata[64*p +: 64] <= {$random(seed), $random(seed)};
        end
      end
    end
  end

  // Only trackers write, and only descriptors
  integer queue_reads = 0, queue_writes = 0;

  always @(posedge clk)
    if (!rst && queue_wr_en) begin
      if (queue_wr_data[83]) begin
        queue_writes = queue_writes + 1;
        if (queue_wr_data[82:64] >= 19'd131072) begin
          $display("ERROR: write to the record rings at word %0d", queue_wr_data[82:64]);
          errors = errors + 1;
        end
      end else
        queue_reads = queue_reads + 1;
    end

  // Port 3 must have every command charged while its egress is stalled
  reg stall_checked = 1'b0;

  always @(posedge clk)
    if (!rst && !stall_checked && !stall3) begin
      stall_checked <= 1'b1;
      if (!charged_all[3]) begin
        $display("ERROR: port 3 commands were held up by its stalled egress");
        errors = errors + 1;
      end else
        $display("  cycle %0d: ports 0 to 2 done, port 3 charged all commands while stalled", cycle);
    end

  integer total_errors, i;

  initial begin
    for (i = 0; i < 4; i = i + 1) begin
      expect_head[i] = 0;
      expect_tail[i] = 0;
      context_reads[i] = 0;
      most_context_reads[i] = 0;
    end
    for (i = 0; i < 1024; i = i + 1)
      descriptor_known[i] = 1'b0;
    if (!$value$plusargs("tracker_percent=%d", tracker_percent))
      tracker_percent = 10;
    $readmemh("sram.hex", sram.memory);
    $readmemh("bad.hex", sram.error_kind);
    sram.preloaded = 1'b1;
    sram.service_percent = 80;
    sram.latency_min = 10;
    sram.latency_spread = 30;
    $display("tb_release_pairs: four pairs, tracker load %0d%%, behavioural SRAM", tracker_percent);
    repeat (10) @(posedge clk);
    rst = 1'b0;

    while (done != 4'hF && cycle < 3000000) begin
      repeat (20000) @(posedge clk);
      $display("  cycle %0d: done %b, %0d release reads, %0d tracker reads, %0d tracker writes", cycle, done,
               context_requests, tracker_reads, tracker_writes);
    end
    tracker_percent = 0;
    repeat (200) @(posedge clk);

    model[0].unit.report;
    model[1].unit.report;
    model[2].unit.report;
    model[3].unit.report;
    $display("  release reads in flight at most %0d %0d %0d %0d; %0d tracker answers checked; queue %0d reads, %0d writes",
             most_context_reads[0], most_context_reads[1], most_context_reads[2], most_context_reads[3],
             tracker_answers, queue_reads, queue_writes);
    total_errors = errors + sram.errors + model[0].unit.errors + model[1].unit.errors + model[2].unit.errors +
                   model[3].unit.errors;
    for (i = 0; i < 4; i = i + 1)
      if (expect_head[i] != expect_tail[i] || context_reads[i] != 0) begin
        $display("ERROR: pair %0d reads left unanswered", i);
        total_errors = total_errors + 1;
      end
    if (!stall_checked) begin
      $display("ERROR: ports 0 to 2 never finished");
      total_errors = total_errors + 1;
    end
    if (total_errors == 0)
      $display("PASS: tb_release_pairs, %0d release reads, at most %0d in flight per pair", context_requests,
               most_context_reads[0] > most_context_reads[1] ? most_context_reads[0] : most_context_reads[1]);
    else
      $display("FAIL: tb_release_pairs, %0d errors", total_errors);
    $finish;
  end

endmodule

`default_nettype wire
