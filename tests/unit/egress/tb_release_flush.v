// Release engine flush testbench
`timescale 1ps/1ps
`default_nettype none

module tb_release_flush;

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

  // Port 0 tracker side
  reg  [63:0] command = 64'd0;
  reg         command_present = 1'b0;
  wire [3:0]  cmd_read, credit_valid, charge_done;
  wire [47:0] credit_cost;
  reg         credit_answer = 1'b0;
  integer     credit_requests = 0, charges = 0;

  // Port 0 egress
  wire [3:0]   rel_valid, rel_last, frag_released, drop_egress, drop_poisoned;
  reg          rel_ready = 1'b0;
  wire [127:0] rel_data, rel_ulp;
  wire [7:0]   rel_bytes;
  wire [43:0]  rel_len;
  wire [11:0]  rel_flags;
  wire [31:0]  rel_proto;

  wire        req_valid, req_write;
  reg         req_ready = 1'b1;
  wire [18:0] req_addr;
  wire [63:0] req_wdata;
  reg         rsp_valid = 1'b0;
  reg  [63:0] rsp_data = 64'd0;

  release_engine dut (
    .clk(clk), .rst(rst), .flush(flush),
    .cmd_empty({3'b111, ~command_present}), .cmd_data({192'd0, command}), .cmd_read(cmd_read),
    .credit_valid(credit_valid), .credit_cost(credit_cost), .credit_answer({3'b000, credit_answer}),
    .credit_grant(4'b0001), .charge_done(charge_done),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_corrected(1'b0),
    .rsp_uncorrectable(1'b0),
    .rel_valid(rel_valid), .rel_ready({3'b000, rel_ready}), .rel_data(rel_data), .rel_last(rel_last),
    .rel_bytes(rel_bytes), .rel_len(rel_len), .rel_flags(rel_flags), .rel_proto(rel_proto),
    .rel_ulp(rel_ulp),
    .frag_released(frag_released), .drop_egress(drop_egress), .drop_poisoned(drop_poisoned)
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

  // Behavioural SRAM, 20 cycles, in order
  reg [18:0] pending [0:63];
  integer    due [0:63];
  integer    head = 0, tail = 0, outstanding = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rsp_valid <= 1'b0;
    if (req_valid && req_ready) begin
      pending[tail % 64] = req_addr;
      due[tail % 64] = cycle + 20;
      tail = tail + 1;
      outstanding = outstanding + 1;
      if (outstanding > 16) begin
        $display("ERROR: %0d reads outstanding", outstanding);
        errors = errors + 1;
      end
    end
    if (head != tail && due[head % 64] <= cycle) begin
      rsp_valid <= 1'b1;
      rsp_data  <= sram_word(pending[head % 64]);
      head = head + 1;
      outstanding = outstanding - 1;
    end
  end

  // Credit unit grants everything and counts requests
  always @(posedge clk) begin
    credit_answer <= credit_valid[0] && !credit_answer;
    if (credit_valid[0] && !credit_answer) begin
      credit_requests = credit_requests + 1;
      if (credit_cost[11:0] != LENGTH + 28) begin
        $display("ERROR: credit cost %0d", credit_cost[11:0]);
        errors = errors + 1;
      end
    end
    if (charge_done[0])
      charges = charges + 1;
    if (cmd_read[0])
      command_present <= 1'b0;
  end

  // Check every record that leaves
  integer records_out = 0, word_index = 0, record_id = -1;
  integer next_id = -1;
  reg [31:0] expected_word;

  always @(posedge clk)
    if (rel_valid[0] && rel_ready) begin
      if (word_index == 0) begin
        record_id = rel_data[23:16];
        if (rel_len[10:0] != LENGTH || rel_flags[2:0] != {record_id % RECORDS == 0, record_id % RECORDS == RECORDS - 1, 1'b1}) begin
          $display("ERROR: record %0d sideband len %0d flags %b", record_id, rel_len[10:0], rel_flags[2:0]);
          errors = errors + 1;
        end
      end
      expected_word = {8'hA5, record_id[7:0], word_index[15:0]};
      if (rel_data[31:0] != expected_word || rel_last[0] != (word_index == WORDS - 1)) begin
        $display("ERROR: record %0d word %0d got %08h last %b", record_id, word_index, rel_data[31:0], rel_last[0]);
        errors = errors + 1;
      end
      if (rel_last[0]) begin
        if (next_id >= 0) begin
          if (record_id != next_id) begin
            $display("ERROR: record %0d out of order, expected %0d", record_id, next_id);
            errors = errors + 1;
          end
          next_id = next_id + 1;
        end
        word_index = 0;
        records_out = records_out + 1;
        $display("  cycle %0d: record %0d out", cycle, record_id);
      end else
        word_index = word_index + 1;
    end

  task send_command;
    input [7:0] number;
    input [6:0] records;
    integer charges_before;
    reg [16:0] newest;
    begin
      charges_before = charges;
      newest = 1000 + 40 * (RECORDS * number + records - 1);
      command = {newest, records, 8'd17, 32'h00350035};
      command_present = 1'b1;
      while (charges == charges_before) @(posedge clk);
      repeat (3) @(posedge clk);
    end
  endtask

  integer released_before_flush, requests_before_flush, k;

  initial begin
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

    // Flush, with two commands arriving meanwhile
    flush = 1'b1;
    repeat (20) @(posedge clk);
    send_command(5, RECORDS);
    send_command(6, RECORDS);
    repeat (100) @(posedge clk);
    flush = 1'b0;
    if (credit_requests != requests_before_flush) begin
      $display("ERROR: %0d credit requests during the flush", credit_requests - requests_before_flush);
      errors = errors + 1;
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
    if (outstanding != 0 || charges != 10) begin
      $display("ERROR: %0d reads outstanding, %0d commands charged", outstanding, charges);
      errors = errors + 1;
    end

    if (errors == 0)
      $display("PASS: tb_release_flush, %0d records released", records_out);
    else
      $display("FAIL: tb_release_flush, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
