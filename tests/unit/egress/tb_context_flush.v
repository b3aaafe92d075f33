// Release context flush pulse testbench
`timescale 1ps/1ps
`default_nettype none

module tb_context_flush;

  parameter TRIALS = 400;
  parameter SEED = 5;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg flush = 1'b0;

  always #5555 clk = ~clk;

  localparam RECORDS = 8;
  localparam COMMANDS = 4;
  localparam LENGTH = 200;
  localparam WORDS = (LENGTH + 5) / 4;
  localparam [10:0] LENGTH_BITS = LENGTH;
  localparam POST = 100;

  integer errors = 0;
  integer cycle = 0;
  integer seed = SEED;

  // Command source; a flush also empties it, as the command FIFO is reset
  reg  [63:0] queue [0:15];
  integer     queue_head = 0, queue_tail = 0;
  wire        cmd_empty = (queue_head == queue_tail);
  wire [63:0] cmd_data = queue[queue_head % 16];
  wire        cmd_read;
  integer     taken_records = 0;

  wire        credit_valid, charge_done;
  wire [11:0] credit_cost;
  reg         credit_answer = 1'b0, credit_grant = 1'b0;
  integer     refuse_percent = 0;

  wire        read_want, read_header, read_last;
  wire [18:0] read_addr;
  reg         read_grant = 1'b0;
  reg         rsp_header = 1'b0, rsp_data = 1'b0, rsp_last = 1'b0;
  reg  [63:0] rsp_word = 64'd0;

  wire        rel_valid, rel_last;
  reg         rel_ready = 1'b0;
  wire [31:0] rel_data, rel_ulp;
  wire [1:0]  rel_bytes;
  wire [10:0] rel_len;
  wire [2:0]  rel_flags;
  wire [7:0]  rel_proto;
  wire        frag_released, drop_egress, drop_poisoned;

  release_context #(.PORT(2'd0)) dut (
    .clk(clk), .rst(rst), .flush(flush),
    .cmd_empty(cmd_empty), .cmd_data(cmd_data), .cmd_read(cmd_read),
    .credit_valid(credit_valid), .credit_cost(credit_cost), .credit_answer(credit_answer),
    .credit_grant(credit_grant), .charge_done(charge_done),
    .read_want(read_want), .read_addr(read_addr), .read_header(read_header), .read_last(read_last),
    .read_grant(read_grant),
    .rsp_header(rsp_header), .rsp_data(rsp_data), .rsp_last(rsp_last), .rsp_word(rsp_word),
    .rsp_uncorrectable(1'b0),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_data(rel_data), .rel_last(rel_last),
    .rel_bytes(rel_bytes), .rel_len(rel_len), .rel_flags(rel_flags), .rel_proto(rel_proto),
    .rel_ulp(rel_ulp),
    .frag_released(frag_released), .drop_egress(drop_egress), .drop_poisoned(drop_poisoned)
  );

  // Records: record id at ring word 1000 + 40 id, the previous one 40 words lower
  // Stream word k of record id is {0xA5, id, k}.
  function [63:0] sram_word;
    input [18:0] address;
    integer id, j, r;
    reg [16:0] previous;
    reg [15:0] first_word;
    begin
      id = (address - 131072 - 1000) / 40;
      j  = (address - 131072 - 1000) % 40;
      r  = id % RECORDS;
      previous   = 1000 + 40 * (id - 1);
      first_word = 2 * (j - 1);
      if (j == 0)
        sram_word = {(r == 0) ? 17'd0 : previous, LENGTH_BITS, 11'd56, 13'd8 * r[12:0], 11'd150,
                     r != RECORDS - 1};
      else
        sram_word = {8'hA5, id[7:0], first_word, 8'hA5, id[7:0], first_word + 16'd1};
    end
  endfunction

  // Behavioural SRAM port: in order, 20 to 35 cycles, grants withheld now and then
  reg [20:0] pending [0:63];
  integer    due [0:63];
  integer    head = 0, tail = 0, latency = 20;

  always @(*)
    read_grant = read_want && (cycle % 7 != 3);

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rsp_header <= 1'b0;
    rsp_data   <= 1'b0;
    rsp_last   <= 1'b0;
    if (read_want && read_grant) begin
      pending[tail % 64] = {read_header, read_last, read_addr};
      latency = (latency >= 35) ? 20 : latency + 3;
      due[tail % 64] = cycle + latency;
      tail = tail + 1;
    end
    if (head != tail && due[head % 64] <= cycle) begin
      rsp_header <= pending[head % 64][20];
      rsp_data   <= ~pending[head % 64][20];
      rsp_last   <= pending[head % 64][19];
      rsp_word   <= sram_word(pending[head % 64][18:0]);
      head = head + 1;
    end
  end

  // Credit answers one cycle after the request, refusing a share
  always @(posedge clk) begin
    credit_answer <= credit_valid && !credit_answer;
    credit_grant  <= ($urandom(seed) % 100) >= refuse_percent;
    if (credit_valid && !credit_answer && credit_cost != LENGTH + 28) begin
      $display("ERROR: credit cost %0d", credit_cost);
      errors = errors + 1;
    end
  end

  // Commands and their records
  always @(posedge clk) begin
    if (cmd_read)
      taken_records = taken_records + cmd_data[46:40];
    if (flush)
      queue_head <= queue_tail;
    else if (cmd_read)
      queue_head <= queue_head + 1;
  end

  task queue_command;
    input integer number;
    input integer records;
    reg [16:0] newest;
    begin
      newest = 1000 + 40 * (RECORDS * number + records - 1);
      queue[queue_tail % 16] = {newest, records[6:0], 8'd17, 32'h00350035};
      queue_tail = queue_tail + 1;
    end
  endtask

  // Outcome of every record, and what leaves after a flush
  integer released = 0, refused = 0, poisoned = 0;
  integer word_index = 0, record_id = 0, flush_cycle = -1, streaming_at_flush = 0;
  integer post_out = 0;

  always @(posedge clk) begin
    if (frag_released) released = released + 1;
    if (drop_egress)   refused = refused + 1;
    if (drop_poisoned) poisoned = poisoned + 1;
    if (rel_valid && rel_ready) begin
      if (word_index == 0) begin
        record_id = rel_data[23:16];
        if (flush_cycle >= 0 && record_id < POST && streaming_at_flush == 1)
          streaming_at_flush = 0;
        else if (flush_cycle >= 0 && record_id < POST) begin
          $display("ERROR: record %0d from before the flush starts at cycle %0d, flush at %0d",
                   record_id, cycle, flush_cycle);
          errors = errors + 1;
        end
      end
      if (rel_data != {8'hA5, record_id[7:0], word_index[15:0]}) begin
        $display("ERROR: record %0d word %0d reads %08h", record_id, word_index, rel_data);
        errors = errors + 1;
      end
      if (rel_last) begin
        if (record_id >= POST) begin
          if (record_id != RECORDS * 13 + post_out) begin
            $display("ERROR: record %0d after the flush, expected %0d", record_id, RECORDS * 13 + post_out);
            errors = errors + 1;
          end
          post_out = post_out + 1;
        end
        word_index = 0;
      end else
        word_index = word_index + 1;
    end
  end

  // One trial: commands in flight, one flush pulse at a chosen cycle, then a
  // command after the flush that must leave whole
  integer trial, k, at, stall, pulse, pre_records, released_before;

  task run_trial;
    input integer flush_at;
    input integer pulse_cycles;
    input integer egress_stall;
    begin
      rst = 1'b1;
      flush = 1'b0;
      queue_head = 0;
      queue_tail = 0;
      head = 0;
      tail = 0;
      rel_ready = 1'b0;
      repeat (4) @(posedge clk);
      taken_records = 0;
      released = 0;
      refused = 0;
      poisoned = 0;
      word_index = 0;
      post_out = 0;
      flush_cycle = -1;
      streaming_at_flush = 0;
      @(negedge clk);
      rst = 1'b0;

      for (k = 0; k < COMMANDS; k = k + 1)
        queue_command(k, RECORDS);

      // Egress stalled for a while, then draining
      for (k = 0; k < flush_at; k = k + 1) begin
        @(negedge clk);
        rel_ready = (k >= egress_stall) && ($urandom(seed) % 4 != 0);
      end
      @(negedge clk);
      flush = 1'b1;
      flush_cycle = cycle;
      // A record that the drain side has started to stream may still leave
      streaming_at_flush = (dut.drain == 3'd5 && word_index == 0) ? 1 : 0;
      repeat (pulse_cycles) @(negedge clk);
      flush = 1'b0;
      pre_records = taken_records;

      // Drain, then a command after the flush
      rel_ready = 1'b1;
      repeat (3000) @(negedge clk);
      if (released + refused + poisoned != pre_records) begin
        $display("ERROR: trial %0d flush at %0d: %0d records taken, %0d released + %0d refused + %0d poisoned",
                 trial, flush_at, pre_records, released, refused, poisoned);
        errors = errors + 1;
      end
      released_before = released;
      refuse_percent = 0;
      queue_command(13, RECORDS);
      repeat (3000) @(negedge clk);
      if (post_out != RECORDS || released - released_before != RECORDS) begin
        $display("ERROR: trial %0d flush at %0d: %0d of %0d records after the flush left",
                 trial, flush_at, post_out, RECORDS);
        errors = errors + 1;
      end
    end
  endtask

  integer poisoned_total = 0, released_total = 0;

  initial begin
    $display("tb_context_flush: %0d trials, a flush pulse at a different cycle in each", TRIALS);
    for (trial = 0; trial < TRIALS; trial = trial + 1) begin
      at = 1 + (trial * 7) % 1400;
      stall = (trial % 3 == 0) ? 0 : 200 + (trial * 13) % 1200;
      pulse = (trial % 5 == 4) ? 3 : 1;
      refuse_percent = (trial % 4 == 1) ? 20 : 0;
      run_trial(at, pulse, stall);
      poisoned_total = poisoned_total + poisoned;
      released_total = released_total + released;
      if (trial % 50 == 0)
        $display("  trial %0d: flush at %0d, %0d taken, %0d released, %0d refused, %0d poisoned",
                 trial, at, pre_records, released - RECORDS, refused, poisoned);
      if (errors > 20) trial = TRIALS;
    end
    if (errors == 0)
      $display("PASS: tb_context_flush, %0d trials, %0d records released, %0d dropped as poisoned",
               TRIALS, released_total, poisoned_total);
    else
      $display("FAIL: tb_context_flush, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
