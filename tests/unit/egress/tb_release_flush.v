// Release context flush testbench
`timescale 1ps/1ps
`default_nettype none

module tb_release_flush;

  // A held flush as a reset gives, or a one-cycle flush as a storage reset
  // gives, that many cycles after the last command is offered
  parameter integer PULSE = 0;
  parameter integer PULSE_DELAY = 12;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg flush = 1'b0;

  always #5555 clk = ~clk;

  localparam RECORDS = 8;
  localparam LENGTH = 200;
  localparam WORDS = (LENGTH + 5) / 4;
  localparam [10:0] LENGTH_BITS = LENGTH;

  integer errors = 0;
  integer cycle = 0;
  integer seed = 9;

  // Tracker side
  reg  [63:0] command = 64'd0;
  reg         command_present = 1'b0;
  wire        cmd_read, credit_valid, charge_done;
  wire [11:0] credit_cost;
  reg         credit_answer = 1'b0;
  integer     credit_requests = 0, charges = 0;

  // Egress
  wire        rel_valid, rel_last, frag_released, drop_egress, drop_poisoned;
  reg         rel_ready = 1'b0;
  wire [31:0] rel_data, rel_ulp;
  wire [1:0]  rel_bytes;
  wire [10:0] rel_len;
  wire [2:0]  rel_flags;
  wire [7:0]  rel_proto;

  // Context reads through the pair port and its links
  wire        read_want, read_header, read_last, read_grant;
  wire [18:0] read_addr;
  wire        rsp_header, rsp_data, rsp_last;
  wire        link_valid, link_ready, link_write;
  wire [83:0] link_data;
  wire [3:0]  head_valid, head_read, rsp_valid;
  wire [83:0] head_word;
  wire [63:0] arbiter_data;
  wire        arbiter_corrected, arbiter_uncorrectable, sram_corrected, sram_uncorrectable;
  wire        answer_valid, answer_corrected, answer_uncorrectable;
  wire [63:0] answer_word;

  release_context #(.PORT(0)) dut (
    .clk(clk), .rst(rst), .flush(flush),
    .cmd_empty(~command_present), .cmd_data(command), .cmd_read(cmd_read),
    .credit_valid(credit_valid), .credit_cost(credit_cost), .credit_answer(credit_answer),
    .credit_grant(1'b1), .charge_done(charge_done),
    .read_want(read_want), .read_addr(read_addr), .read_header(read_header), .read_last(read_last),
    .read_grant(read_grant),
    .rsp_header(rsp_header), .rsp_data(rsp_data), .rsp_last(rsp_last), .rsp_word(answer_word),
    .rsp_uncorrectable(answer_uncorrectable),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_data(rel_data), .rel_last(rel_last),
    .rel_bytes(rel_bytes), .rel_len(rel_len), .rel_flags(rel_flags), .rel_proto(rel_proto),
    .rel_ulp(rel_ulp),
    .frag_released(frag_released), .drop_egress(drop_egress), .drop_poisoned(drop_poisoned)
  );

  pair_sram_port sram_port (
    .clk(clk), .rst(rst),
    .tracker_valid(1'b0), .tracker_ready(), .tracker_write(1'b0), .tracker_addr(19'd0),
    .tracker_wdata(64'd0), .tracker_rsp_valid(),
    .context_want(read_want), .context_addr(read_addr), .context_header(read_header),
    .context_last(read_last), .context_grant(read_grant),
    .context_rsp_header(rsp_header), .context_rsp_data(rsp_data), .context_rsp_last(rsp_last),
    .link_valid(link_valid), .link_ready(link_ready), .link_write(link_write), .link_data(link_data),
    .answer_valid(answer_valid)
  );

  credit_link #(.WIDTH(84), .DEPTH_BITS(4), .RELAY(1)) sram_link (
    .clk(clk), .rst(rst),
    .in_valid(link_valid), .in_ready(link_ready), .in_marked(link_write), .in_data(link_data),
    .marked_idle(),
    .out_valid(head_valid[0]), .out_read(head_read[0]), .out_data(head_word)
  );

  assign head_valid[3:1] = 3'b000;

  relay_pipe #(.WIDTH(66), .STAGES(2)) sram_answer (
    .clk(clk), .rst(rst),
    .in_valid(rsp_valid[0]), .in_data({arbiter_corrected, arbiter_uncorrectable, arbiter_data}),
    .out_valid(answer_valid), .out_data({answer_corrected, answer_uncorrectable, answer_word})
  );

  wire        queue_wr_en, queue_wr_ready, reply_rd_en, reply_rd_empty, reply_rd_ready;
  wire [83:0] queue_wr_data;
  wire [5:0]  queue_wr_free;
  wire [65:0] reply_rd_data;

  sram_arbiter #(.QUEUE_ADDR_BITS(5)) arbiter (
    .clk(clk), .rst(rst),
    .head_valid(head_valid), .head_data({252'd0, head_word}), .head_read(head_read),
    .rsp_valid(rsp_valid), .rsp_data(arbiter_data), .rsp_corrected(arbiter_corrected),
    .rsp_uncorrectable(arbiter_uncorrectable), .sram_corrected(sram_corrected),
    .sram_uncorrectable(sram_uncorrectable),
    .queue_wr_en(queue_wr_en), .queue_wr_data(queue_wr_data), .queue_wr_free(queue_wr_free),
    .queue_wr_ready(queue_wr_ready), .reply_rd_en(reply_rd_en), .reply_rd_data(reply_rd_data),
    .reply_rd_empty(reply_rd_empty), .reply_rd_ready(reply_rd_ready)
  );

  // Behavioural SRAM, 20 cycles, in order
  sram_queue_model #(.SEED(9)) sram (
    .clk(clk), .rst(rst), .flush(1'b0),
    .queue_wr_en(queue_wr_en), .queue_wr_data(queue_wr_data), .queue_wr_free(queue_wr_free),
    .queue_wr_ready(queue_wr_ready), .reply_rd_en(reply_rd_en), .reply_rd_data(reply_rd_data),
    .reply_rd_empty(reply_rd_empty), .reply_rd_ready(reply_rd_ready)
  );

  // Records: command c, record r at ring word 1000 + 40 (8 c + r)
  // Stream word k of record id is {0xA5, id, k}.
  function [18:0] ring_address;
    input integer id;
    ring_address = 19'd131072 + 19'd1000 + 40 * id;
  endfunction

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

  // Release reads between grant and answer
  integer outstanding = 0, most_outstanding = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (read_grant)
      outstanding = outstanding + 1;
    if (rsp_header || rsp_data)
      outstanding = outstanding - 1;
    if (outstanding > most_outstanding)
      most_outstanding = outstanding;
    if (outstanding > 8) begin
      $display("ERROR: %0d reads outstanding", outstanding);
      errors = errors + 1;
    end
    if (queue_wr_en && queue_wr_data[83]) begin
      $display("ERROR: release context wrote the SRAM");
      errors = errors + 1;
    end
  end

  // Credit unit grants everything and counts requests
  always @(posedge clk) begin
    credit_answer <= credit_valid && !credit_answer;
    if (credit_valid && !credit_answer) begin
      credit_requests = credit_requests + 1;
      if (credit_cost != LENGTH + 28) begin
        $display("ERROR: credit cost %0d", credit_cost);
        errors = errors + 1;
      end
    end
    if (charge_done)
      charges = charges + 1;
    if (cmd_read)
      command_present <= 1'b0;
  end

  // Check every record that leaves
  integer records_out = 0, word_index = 0, record_id = -1;
  integer next_id = -1;
  integer stream_start = -1, stream_end = -1;
  real    bytes_per_cycle;
  reg [31:0] expected_word;

  always @(posedge clk)
    if (rel_valid && rel_ready) begin
      if (word_index == 0) begin
        record_id = rel_data[23:16];
        if (rel_len != LENGTH || rel_flags != {record_id % RECORDS == 0, record_id % RECORDS == RECORDS - 1, 1'b1}) begin
          $display("ERROR: record %0d sideband len %0d flags %b", record_id, rel_len, rel_flags);
          errors = errors + 1;
        end
      end
      expected_word = {8'hA5, record_id[7:0], word_index[15:0]};
      if (rel_data != expected_word || rel_last != (word_index == WORDS - 1)) begin
        $display("ERROR: record %0d word %0d got %08h last %b", record_id, word_index, rel_data, rel_last);
        errors = errors + 1;
      end
      if (word_index == 0 && next_id >= 0 && stream_start < 0)
        stream_start = cycle;
      if (rel_last) begin
        if (next_id >= 0) begin
          if (record_id != next_id) begin
            $display("ERROR: record %0d out of order, expected %0d", record_id, next_id);
            errors = errors + 1;
          end
          next_id = next_id + 1;
          stream_end = cycle;
        end
        word_index = 0;
        records_out = records_out + 1;
        $display("  cycle %0d: record %0d out", cycle, record_id);
      end else
        word_index = word_index + 1;
    end

  function [16:0] newest_of;
    input integer id;
    newest_of = 1000 + 40 * id;
  endfunction

  task send_command;
    input [7:0] number;
    input [6:0] records;
    integer charges_before;
    reg [16:0] newest;
    begin
      charges_before = charges;
      newest = newest_of(RECORDS * number + records - 1);
      command = {newest, records, 8'd17, 32'h00350035};
      command_present = 1'b1;
      while (charges == charges_before) @(posedge clk);
      repeat (3) @(posedge clk);
    end
  endtask

  integer released_before_flush, requests_before_flush, charges_before_pulse, k, word;

  initial begin
    for (k = 0; k < 10 * RECORDS; k = k + 1)
      for (word = 0; word < 40; word = word + 1)
        sram.memory[ring_address(k) + word] = sram_word(ring_address(k) + word);
    sram.preloaded = 1'b1;
    sram.service_percent = 100;
    sram.latency_min = 20;
    sram.latency_spread = 1;
    if (PULSE)
      $display("tb_release_flush: one-cycle flush %0d cycles into a command with records waiting, then normal release",
               PULSE_DELAY);
    else
      $display("tb_release_flush: flush with records waiting, then normal release");
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (10) @(posedge clk);

    // Five commands charged while the egress is stalled
    for (k = 0; k < 5; k = k + 1)
      send_command(k, RECORDS);
    repeat (2000) @(posedge clk);
    requests_before_flush = credit_requests;
    $display("  %0d records charged with the egress stalled", requests_before_flush);

    if (PULSE) begin
      // Flush for one cycle, as a storage reset does, while a sixth
      // command walks its headers
      command = {newest_of(5), 7'd8, 8'd17, 32'h00350035};
      command_present = 1'b1;
      charges_before_pulse = charges;
      repeat (PULSE_DELAY) @(posedge clk);
      requests_before_flush = credit_requests;
      @(negedge clk);
      flush = 1'b1;
      @(negedge clk);
      flush = 1'b0;
      command_present = 1'b0;
      repeat (2000) @(posedge clk);
      if (charges != charges_before_pulse + 1) begin
        $display("ERROR: the command walking at the flush was not ended");
        errors = errors + 1;
      end
      if (credit_requests != requests_before_flush) begin
        $display("ERROR: %0d credit requests after the flush", credit_requests - requests_before_flush);
        errors = errors + 1;
      end
    end else begin
      // Flush, with two commands arriving meanwhile
      @(negedge clk);
      flush = 1'b1;
      repeat (20) @(posedge clk);
      send_command(5, RECORDS);
      send_command(6, RECORDS);
      repeat (100) @(posedge clk);
      @(negedge clk);
      flush = 1'b0;
      if (credit_requests != requests_before_flush) begin
        $display("ERROR: %0d credit requests during the flush", credit_requests - requests_before_flush);
        errors = errors + 1;
      end
    end

    // Only a record already streaming may leave
    rel_ready = 1'b1;
    repeat (5000) @(posedge clk);
    released_before_flush = records_out;
    if (records_out > 1) begin
      $display("ERROR: %0d records left after the flush", records_out);
      errors = errors + 1;
    end
    $display("  %0d record left after the flush (at most the one streaming)", records_out);

    // Normal operation afterwards, in order, including an empty command
    next_id = RECORDS * 7;
    send_command(9, 0);
    send_command(7, RECORDS);
    send_command(8, RECORDS);
    repeat (5000) @(posedge clk);
    if (records_out - released_before_flush != 2 * RECORDS) begin
      $display("ERROR: %0d records after the flush, expected %0d", records_out - released_before_flush, 2 * RECORDS);
      errors = errors + 1;
    end
    // A release must keep up with the wire, 125 MB/s against 90 MHz
    if (stream_start < 0 || stream_end <= stream_start) begin
      $display("ERROR: no release after the flush to time");
      errors = errors + 1;
    end else begin
      bytes_per_cycle = 2.0 * RECORDS * LENGTH / (stream_end - stream_start + 1);
      $display("  release after the flush: %0d records in %0d cycles, %0.2f bytes per cycle against 1.39 on the wire",
               2 * RECORDS, stream_end - stream_start + 1, bytes_per_cycle);
      if (bytes_per_cycle < 125.0 / 90.0) begin
        $display("ERROR: release slower than the wire");
        errors = errors + 1;
      end
    end
    if (outstanding != 0 || charges != (PULSE ? 9 : 10)) begin
      $display("ERROR: %0d reads outstanding, %0d commands charged", outstanding, charges);
      errors = errors + 1;
    end

    $display("  at most %0d release reads in flight", most_outstanding);
    errors = errors + sram.errors;
    if (errors == 0)
      $display("PASS: tb_release_flush, %0d records released", records_out);
    else
      $display("FAIL: tb_release_flush, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
