// Tracker unit testbench
`timescale 1ns/1ps
`default_nettype none

`include "job_fields.vh"
`include "descriptor_fields.vh"

module tb_tracker;

  parameter [1:0] PORT = 2'd1;

  localparam [18:0] RING_BASE = 19'd131072 + PORT * 19'd98304;

  reg clk = 1'b0;
  always #5 clk = ~clk;

  reg        rst = 1'b1;
  integer    cycle = 0;
  integer    seed = 1;
  integer    stall = 30;
  integer    limit_cycles = 4000000;
  integer    out_file;
  integer    stim_file;
  integer    errors = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Configuration
  reg [4:0]   timeout_ms  = 5'd10;
  reg [15:0]  held_cost   = 16'd80;
  reg [31:0]  held_depth  = 32'd655360;
  reg [23:0]  credit_cap  = 24'd73728;
  reg [23:0]  fast_cap    = 24'd4096;
  reg [127:0] hash_keys   = {32'hC2B2AE35, 32'h85EBCA6B, 32'h7F4A7C15, 32'h9E3779B9};
  reg [9:0]   gtime_now   = 10'd0;
  reg         fresh       = 1'b0;
  reg         flush_request = 1'b0;
  reg         ring_clear  = 1'b0;

  wire [11:0] thr_scaled = {7'd0, timeout_ms} * 12'd125 + 12'd3;
  wire [9:0]  thr = thr_scaled[11:2];

  // Job and charge queues, first-word fall-through
  reg  [`JOB_BITS-1:0]    job_queue [0:63];
  reg  [4:0]              job_flags [0:63];
  integer                 job_head = 0, job_count = 0;
  reg  [`CHARGE_BITS-1:0] charge_queue [0:511];
  integer                 charge_head = 0, charge_count = 0;
  wire                    job_read, charge_read;
  wire                    job_empty    = (job_count == 0);
  wire                    charge_empty = (charge_count == 0);
  wire [`JOB_BITS-1:0]    job_data     = job_queue[job_head];
  wire [`CHARGE_BITS-1:0] charge_data  = charge_queue[charge_head];

  // Fragment buffer
  reg         buffer_write = 1'b0;
  reg  [11:0] buffer_write_address = 12'd0;
  reg  [31:0] buffer_write_data = 32'd0;
  wire [11:0] buffer_read_address;
  wire [31:0] buffer_read_data;
  wire [11:0] buffer_tail;
  reg  [11:0] buffer_head = 12'd0;

  frag_buffer buffer (
    .clk           (clk),
    .write         (buffer_write),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read_address  (buffer_read_address),
    .read_data     (buffer_read_data)
  );

  // Index
  wire        index_req_valid;
  reg         index_req_ready = 1'b0;
  wire [1:0]  index_req_op;
  wire [1:0]  index_req_port;
  wire [9:0]  index_req_gtime;
  wire [43:0] index_req_buckets;
  wire [71:0] index_req_tags;
  wire [13:0] index_req_slot;
  reg         index_rsp_valid = 1'b0;
  reg  [7:0]  index_rsp_match = 8'd0;
  reg  [7:0]  index_rsp_poison = 8'd0;
  reg  [13:0] index_rsp_slot = 14'd0;
  reg         index_rsp_full = 1'b0;

  // SRAM
  wire        sram_req_valid;
  reg         sram_req_ready = 1'b0;
  wire        sram_req_write;
  wire [18:0] sram_req_addr;
  wire [63:0] sram_req_wdata;
  reg         sram_rsp_valid = 1'b0;
  reg  [63:0] sram_rsp_data = 64'd0;
  reg         sram_rsp_uncorrectable = 1'b0;

  // Pass stream
  wire        pass_valid;
  reg         pass_ready = 1'b0;
  wire [31:0] pass_data;
  wire        pass_last;
  wire [1:0]  pass_bytes;
  wire [10:0] pass_len;
  wire [2:0]  pass_flags;
  wire [7:0]  pass_proto;
  wire [31:0] pass_ulp;

  // Release engine side
  wire        release_write;
  wire [63:0] release_data;
  reg         release_full = 1'b0;
  reg         credit_request = 1'b0;
  reg  [11:0] credit_cost = 12'd0;
  wire        credit_answer;
  wire        credit_grant;
  reg         release_charged = 1'b0;

  wire flush_ack;
  wire drop_index_full, drop_overlap, drop_holes, drop_span, drop_records, drop_held_rate;
  wire drop_poisoned, drop_egress, drop_ring, drop_malformed, frag_passed, frag_held;
  wire dgram_complete;

  tracker #(.PORT(PORT)) dut (
    .clk                    (clk),
    .rst                    (rst),
    .job_data               (job_data),
    .job_empty              (job_empty),
    .job_read               (job_read),
    .charge_data            (charge_data),
    .charge_empty           (charge_empty),
    .charge_read            (charge_read),
    .buffer_read_address    (buffer_read_address),
    .buffer_read_data       (buffer_read_data),
    .buffer_tail            (buffer_tail),
    .timeout_ms             (timeout_ms),
    .held_cost              (held_cost),
    .held_depth             (held_depth),
    .credit_cap             (credit_cap),
    .fast_cap               (fast_cap),
    .hash_keys              (hash_keys),
    .gtime_now              (gtime_now),
    .fresh                  (fresh),
    .flush_request          (flush_request),
    .flush_ack              (flush_ack),
    .ring_clear             (ring_clear),
    .index_req_valid        (index_req_valid),
    .index_req_ready        (index_req_ready),
    .index_req_op           (index_req_op),
    .index_req_port         (index_req_port),
    .index_req_gtime        (index_req_gtime),
    .index_req_buckets      (index_req_buckets),
    .index_req_tags         (index_req_tags),
    .index_req_slot         (index_req_slot),
    .index_rsp_valid        (index_rsp_valid),
    .index_rsp_match        (index_rsp_match),
    .index_rsp_poison       (index_rsp_poison),
    .index_rsp_slot         (index_rsp_slot),
    .index_rsp_full         (index_rsp_full),
    .sram_req_valid         (sram_req_valid),
    .sram_req_ready         (sram_req_ready),
    .sram_req_write         (sram_req_write),
    .sram_req_addr          (sram_req_addr),
    .sram_req_wdata         (sram_req_wdata),
    .sram_rsp_valid         (sram_rsp_valid),
    .sram_rsp_data          (sram_rsp_data),
    .sram_rsp_corrected     (1'b0),
    .sram_rsp_uncorrectable (sram_rsp_uncorrectable),
    .pass_valid             (pass_valid),
    .pass_ready             (pass_ready),
    .pass_data              (pass_data),
    .pass_last              (pass_last),
    .pass_bytes             (pass_bytes),
    .pass_len               (pass_len),
    .pass_flags             (pass_flags),
    .pass_proto             (pass_proto),
    .pass_ulp               (pass_ulp),
    .release_write          (release_write),
    .release_data           (release_data),
    .release_full           (release_full),
    .credit_request         (credit_request),
    .credit_cost            (credit_cost),
    .credit_answer          (credit_answer),
    .credit_grant           (credit_grant),
    .release_charged        (release_charged),
    .drop_index_full        (drop_index_full),
    .drop_overlap           (drop_overlap),
    .drop_holes             (drop_holes),
    .drop_span              (drop_span),
    .drop_records           (drop_records),
    .drop_held_rate         (drop_held_rate),
    .drop_poisoned          (drop_poisoned),
    .drop_egress            (drop_egress),
    .drop_ring              (drop_ring),
    .drop_malformed         (drop_malformed),
    .frag_passed            (frag_passed),
    .frag_held              (frag_held),
    .dgram_complete         (dgram_complete)
  );

  // Random stall with the given percentage
  function stalled;
    input integer percent;
    begin
      stalled = (($random(seed) & 32'h7fffffff) % 100) < percent;
    end
  endfunction

  // Queues: pop on read, push from the stimulus
  reg [4:0] active_flags = 5'd0;
  integer   jobs_popped = 0;
  integer   jobs_finished = 0;

  // Cycles from taking a job to finishing it, release charging excluded
  integer job_cycles = 0, job_cycles_total = 0, job_cycles_most = 0;
  always @(posedge clk) begin
    if (dut.state != dut.S_IDLE && dut.state != dut.S_CHARGE && dut.state != dut.S_RELEASE_WAIT &&
        dut.state != dut.S_FLUSH)
      job_cycles = job_cycles + 1;
    if (dut.state == dut.S_FINISH) begin
      jobs_finished    = jobs_finished + 1;
      job_cycles_total = job_cycles_total + job_cycles;
      if (job_cycles > job_cycles_most)
        job_cycles_most = job_cycles;
      job_cycles = 0;
    end
  end
  always @(posedge clk) begin
    if (job_read) begin
      if (job_count == 0) begin
        $fdisplay(out_file, "X job read while empty");
        errors = errors + 1;
      end
      active_flags <= job_flags[job_head];
      jobs_popped  = jobs_popped + 1;
      job_head     = (job_head + 1) % 64;
      job_count    = job_count - 1;
    end
    if (charge_read) begin
      if (charge_count == 0) begin
        $fdisplay(out_file, "X charge read while empty");
        errors = errors + 1;
      end
      charge_head  = (charge_head + 1) % 512;
      charge_count = charge_count - 1;
    end
  end

  integer     i, k;
  reg  [63:0] memory [0:524287];
  reg         unreadable [0:131071];

  initial
    for (i = 0; i < 131072; i = i + 1)
      unreadable[i] = 1'b0;

  // Behavioural index with the specification's matching and insert rules
  reg  [35:0] index_entry [0:16383];
  reg  [3:0]  epoch [0:3];
  integer     index_delay = 0;
  reg         index_pending = 1'b0;
  reg  [1:0]  pending_op;
  reg  [9:0]  pending_gtime;
  reg  [43:0] pending_buckets;
  reg  [71:0] pending_tags;
  reg  [13:0] pending_slot;
  reg  [13:0] candidate_slot;
  reg  [35:0] entry;
  reg  [9:0]  age;
  reg         claimed;
  reg         phantom;

  initial begin
    for (i = 0; i < 16384; i = i + 1)
      index_entry[i] = 36'd0;
    for (i = 0; i < 4; i = i + 1)
      epoch[i] = 4'd0;
  end

  always @(posedge clk) begin
    index_rsp_valid <= 1'b0;
    index_req_ready <= !index_pending && !stalled(stall);
    if (index_req_valid && index_req_ready) begin
      if (index_req_port != PORT) begin
        $fdisplay(out_file, "X index port %0d", index_req_port);
        errors = errors + 1;
      end
      index_pending   <= 1'b1;
      index_req_ready <= 1'b0;
      pending_op      <= index_req_op;
      pending_gtime   <= index_req_gtime;
      pending_buckets <= index_req_buckets;
      pending_tags    <= index_req_tags;
      pending_slot    <= index_req_slot;
      index_delay     = 1 + (($random(seed) & 32'h7fffffff) % 12);
      if (index_req_op == 2'd0)
        $fdisplay(out_file, "L %h %h", index_req_buckets, index_req_tags);
    end else if (index_pending) begin
      index_delay = index_delay - 1;
      if (index_delay == 0) begin
        index_pending   <= 1'b0;
        index_rsp_valid <= 1'b1;
        index_rsp_match  <= 8'd0;
        index_rsp_poison <= 8'd0;
        index_rsp_full   <= 1'b0;
        case (pending_op)
          2'd0: begin
            for (i = 0; i < 8; i = i + 1) begin
              candidate_slot = {i[2:1], pending_buckets[11*(i/2) +: 11], i[0]};
              entry = index_entry[candidate_slot];
              age   = pending_gtime - entry[27:18];
              if (entry[35] && entry[34:33] == PORT && entry[32:29] == epoch[PORT] &&
                  entry[17:0] == pending_tags[18*(i/2) +: 18] && age < thr) begin
                index_rsp_match[i]  <= 1'b1;
                index_rsp_poison[i] <= entry[28];
              end
            end
          end
          2'd1: begin
            claimed = 1'b0;
            phantom = active_flags[3] | active_flags[4];
            for (i = 0; i < 8; i = i + 1) begin
              candidate_slot = {i[2:1], pending_buckets[11*(i/2) +: 11], i[0]};
              entry = index_entry[candidate_slot];
              age   = pending_gtime - entry[27:18];
              if (!claimed && !active_flags[2] &&
                  (!entry[35] || (entry[32:29] == epoch[entry[34:33]] && {1'b0, age} >= {1'b0, thr} + 11'd32))) begin
                index_entry[candidate_slot] = {1'b1, PORT, epoch[PORT], 1'b0, pending_gtime,
                                               pending_tags[18*(i/2) +: 18]};
                if (phantom) begin
                  // Leave a foreign datagram with the same tag in the first free candidate
                  phantom = 1'b0;
                  for (k = 0; k < 8; k = k + 1) begin
                    memory[{2'b00, candidate_slot, k[2:0]}] = 64'h5A5A_0000_0000_0000 | k;
                    unreadable[{candidate_slot, k[2:0]}] = active_flags[4];
                  end
                end else begin
                  claimed = 1'b1;
                  index_rsp_slot <= candidate_slot;
                end
              end
            end
            index_rsp_full <= !claimed;
          end
          // DELETE removes only a valid entry of this port and says so
          2'd2: begin
            entry = index_entry[pending_slot];
            if (entry[35] && entry[34:33] == PORT) begin
              index_entry[pending_slot] = 36'd0;
              index_rsp_match[0] <= 1'b1;
            end
          end
          default: index_entry[pending_slot] = index_entry[pending_slot] | (36'd1 << 28);
        endcase
      end
    end
  end

  // Behavioural SRAM: ordered, at most 16 reads outstanding, responses never held back
  reg  [63:0] response_data [0:63];
  reg         response_bad  [0:63];
  integer     response_due  [0:63];
  integer     response_head = 0, response_tail = 0, outstanding = 0, last_due = 0;
  integer     most_outstanding = 0;
  integer     latency;
  integer     reads_total = 0, writes_total = 0;

  always @(posedge clk) begin
    sram_rsp_valid <= 1'b0;
    sram_req_ready <= !stalled(stall);
    if (sram_req_valid && sram_req_ready) begin
      if (sram_req_write) begin
        memory[sram_req_addr] = sram_req_wdata;
        writes_total = writes_total + 1;
      end else begin
        reads_total = reads_total + 1;
        latency = 6 + (($random(seed) & 32'h7fffffff) % 30);
        last_due = (cycle + latency > last_due) ? cycle + latency : last_due + 1;
        response_data[response_tail] = memory[sram_req_addr];
        response_bad[response_tail]  = (active_flags[0] && sram_req_addr < 19'd131072) ||
                                       (sram_req_addr < 19'd131072 && unreadable[sram_req_addr[16:0]]) ||
                                       (active_flags[1] && sram_req_addr >= 19'd131072);
        response_due[response_tail]  = last_due;
        response_tail = (response_tail + 1) % 64;
        outstanding   = outstanding + 1;
        if (outstanding > most_outstanding)
          most_outstanding = outstanding;
        if (outstanding > 16) begin
          $fdisplay(out_file, "X more than 16 reads outstanding");
          errors = errors + 1;
        end
      end
    end
    if (outstanding > 0 && response_due[response_head] <= cycle) begin
      sram_rsp_valid         <= 1'b1;
      sram_rsp_data          <= response_data[response_head];
      sram_rsp_uncorrectable <= response_bad[response_head];
      response_head = (response_head + 1) % 64;
      outstanding   = outstanding - 1;
    end
  end

  // Egress blocked for a number of cycles, then the decisions made meanwhile are logged
  integer block_left = 0;
  integer jobs_pushed = 0;
  always @(posedge clk)
    if (block_left > 0) begin
      block_left = block_left - 1;
      if (block_left == 0)
        $fdisplay(out_file, "B %0d %0d", jobs_pushed, jobs_finished);
    end

  // Pass stream sink with back-pressure
  reg [31:0] pass_words [0:511];
  integer    pass_count = 0;
  reg [10:0] pass_first_len;
  reg [2:0]  pass_first_flags;
  reg [7:0]  pass_first_proto;
  reg [31:0] pass_first_ulp;
  always @(posedge clk) begin
    pass_ready <= !stalled(stall) && block_left == 0;
    if (pass_valid && pass_ready) begin
      if (pass_count == 0) begin
        pass_first_len   = pass_len;
        pass_first_flags = pass_flags;
        pass_first_proto = pass_proto;
        pass_first_ulp   = pass_ulp;
      end else if (pass_len != pass_first_len || pass_flags != pass_first_flags ||
                   pass_proto != pass_first_proto || pass_ulp != pass_first_ulp) begin
        $fdisplay(out_file, "X pass fields changed inside a frame");
        errors = errors + 1;
      end
      pass_words[pass_count] = pass_data;
      pass_count = pass_count + 1;
      if (pass_last) begin
        if (pass_bytes != pass_first_len[1:0] + 2'd1) begin
          $fdisplay(out_file, "X pass bytes %0d for length %0d", pass_bytes, pass_first_len);
          errors = errors + 1;
        end
        $fwrite(out_file, "P %0d %0d %h %h ", pass_first_len, pass_first_flags, pass_first_proto, pass_first_ulp);
        for (k = 0; k < pass_count; k = k + 1)
          $fwrite(out_file, "%h", pass_words[k]);
        $fwrite(out_file, "\n");
        pass_count = 0;
      end
    end
  end

  // Release engine: walk the links back, then charge and send oldest first
  reg  [63:0] command;
  reg  [16:0] record_list [0:127];
  reg  [63:0] header;
  reg  [16:0] link;
  integer     r, words, record_count;
  reg         release_busy = 1'b0;

  always @(posedge clk) begin
    if (release_write) begin
      if (release_busy) begin
        $fdisplay(out_file, "X release command while busy");
        errors = errors + 1;
      end
      command = release_data;
      release_busy = 1'b1;
    end
  end

  initial begin : release_engine
    forever begin
      @(posedge clk);
      if (release_busy) begin
        repeat (5 + (($random(seed) & 32'h7fffffff) % 40)) @(posedge clk);
        record_count = command[46:40];
        link = command[63:47];
        for (r = record_count - 1; r >= 0; r = r - 1) begin
          record_list[r] = link;
          header = memory[RING_BASE + link];
          link = header[`RECORD_PREV];
        end
        for (r = 0; r < record_count; r = r + 1) begin
          header = memory[RING_BASE + record_list[r]];
          // Hold the request until the answer, as the release engine does
          @(posedge clk);
          credit_request <= 1'b1;
          credit_cost    <= {1'b0, header[`RECORD_LEN]} + 12'd28;
          @(posedge clk);
          while (!credit_answer) @(posedge clk);
          credit_request <= 1'b0;
          if (credit_grant) begin
            words = (header[`RECORD_LEN] + 2 + 3) / 4;
            $fwrite(out_file, "R %0d %0d %h %h ", header[`RECORD_LEN],
                    {header[`RECORD_OFFSET] == 13'd0, !header[`RECORD_MORE], 1'b1},
                    command[39:32], command[31:0]);
            for (k = 0; k < words; k = k + 1)
              $fwrite(out_file, "%h", k[0] ? memory[RING_BASE + record_list[r] + 1 + k / 2][31:0]
                                           : memory[RING_BASE + record_list[r] + 1 + k / 2][63:32]);
            $fwrite(out_file, "\n");
          end else begin
            $fdisplay(out_file, "D");
          end
          repeat (($random(seed) & 32'h7fffffff) % 4) @(posedge clk);
        end
        @(posedge clk);
        release_charged <= 1'b1;
        release_busy = 1'b0;
        @(posedge clk);
        release_charged <= 1'b0;
      end
    end
  end

  // Event log
  always @(posedge clk) begin
    if (drop_index_full) $fdisplay(out_file, "E drop_index_full");
    if (drop_overlap)    $fdisplay(out_file, "E drop_overlap");
    if (drop_holes)      $fdisplay(out_file, "E drop_holes");
    if (drop_span)       $fdisplay(out_file, "E drop_span");
    if (drop_records)    $fdisplay(out_file, "E drop_records");
    if (drop_held_rate)  $fdisplay(out_file, "E drop_held_rate");
    if (drop_poisoned)   $fdisplay(out_file, "E drop_poisoned");
    if (drop_egress)     $fdisplay(out_file, "E drop_egress");
    if (drop_ring)       $fdisplay(out_file, "E drop_ring");
    if (drop_malformed)  $fdisplay(out_file, "E drop_malformed");
    if (frag_passed)     $fdisplay(out_file, "E frag_passed");
    if (frag_held)       $fdisplay(out_file, "E frag_held");
    if (dgram_complete)  $fdisplay(out_file, "E dgram_complete");
  end

  // Tracker has nothing left to do
  wire settled = job_empty && charge_empty && !release_busy && (dut.state == 5'd0) &&
                 (dut.drain_state == 2'd0) && !dut.pass_queued &&
                 (outstanding == 0) && !sram_req_valid && !index_pending && !index_req_valid;

  // Stimulus
  reg [8*16-1:0] command_name;
  reg [31:0]     field [0:19];
  reg [`JOB_BITS-1:0] job_vector;
  reg [31:0]     frame_word;
  integer        status, n, word_count, free_words;
  reg [8*256-1:0] stim_name;

  task read_fields;
    input integer count;
    integer f;
    begin
      for (f = 0; f < count; f = f + 1)
        status = $fscanf(stim_file, "%h", field[f]);
    end
  endtask

  task wait_settled;
    integer quiet;
    begin
      quiet = 0;
      while (quiet < 20) begin
        @(posedge clk);
        quiet = settled ? quiet + 1 : 0;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) begin
      $display("tb_tracker: no +stim file given");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("stall=%d", stall))
      ;
    stim_file = $fopen(stim_name, "r");
    if (stim_file == 0) begin
      $display("tb_tracker: cannot open %0s", stim_name);
      $finish;
    end
    out_file = $fopen("tracker_out.txt", "w");

    repeat (5) @(posedge clk);
    rst <= 1'b0;

    forever begin
      status = $fscanf(stim_file, "%s", command_name);
      if (status != 1)
        command_name = "end";
      if (command_name == "cfg") begin
        read_fields(9);
        timeout_ms  <= field[0][4:0];
        held_cost   <= field[1][15:0];
        held_depth  <= field[2];
        credit_cap  <= field[3][23:0];
        fast_cap    <= field[4][23:0];
        hash_keys   <= {field[8], field[7], field[6], field[5]};
        @(posedge clk);
      end else if (command_name == "ct") begin
        read_fields(3);
        while (charge_count >= 512) @(posedge clk);
        charge_queue[(charge_head + charge_count) % 512] = {field[0][15:0], field[1], field[2][10:0]};
        charge_count = charge_count + 1;
        @(posedge clk);
      end else if (command_name == "job") begin
        read_fields(18);
        word_count = field[17];
        // Wait for room in the buffer and the job queue
        free_words = 0;
        while (free_words <= word_count || job_count >= 64) begin
          @(posedge clk);
          free_words = 4096 - ((buffer_head - buffer_tail) & 12'hFFF);
        end
        job_vector = {`JOB_BITS{1'b0}};
        job_vector[`JOB_ADDR]     = buffer_head;
        job_vector[`JOB_WORDS]    = word_count;
        job_vector[`JOB_LEN]      = field[1];
        job_vector[`JOB_L3]       = field[2];
        job_vector[`JOB_DATA_POS] = field[3];
        job_vector[`JOB_DATA_LEN] = field[4];
        job_vector[`JOB_OFFSET]   = field[5];
        job_vector[`JOB_MORE]     = field[6];
        job_vector[`JOB_ID]       = field[7];
        job_vector[`JOB_STAMP]    = field[8];
        job_vector[`JOB_GTIME]    = field[9];
        job_vector[`JOB_WALK]     = field[10];
        job_vector[`JOB_NH]       = field[11];
        job_vector[`JOB_NEXT]     = field[12];
        job_vector[`JOB_PROTO]    = field[13];
        job_vector[`JOB_ULP]      = field[14];
        job_vector[`JOB_SEQ]      = field[15];
        for (n = 0; n < word_count; n = n + 1) begin
          status = $fscanf(stim_file, "%h", frame_word);
          @(posedge clk);
          buffer_write         <= 1'b1;
          buffer_write_address <= buffer_head;
          buffer_write_data    <= frame_word;
          buffer_head           = buffer_head + 12'd1;
        end
        @(posedge clk);
        buffer_write <= 1'b0;
        if (field[9][9:0] != gtime_now && ((field[9][9:0] - gtime_now) & 10'h200) == 10'd0)
          gtime_now <= field[9][9:0];
        job_queue[(job_head + job_count) % 64] = job_vector;
        job_flags[(job_head + job_count) % 64] = field[0][4:0];
        job_count = job_count + 1;
        jobs_pushed = jobs_pushed + 1;
      end else if (command_name == "block") begin
        read_fields(1);
        block_left = field[0];
        @(posedge clk);
      end else if (command_name == "gap") begin
        read_fields(1);
        repeat (field[0]) @(posedge clk);
      end else if (command_name == "gtime") begin
        read_fields(1);
        gtime_now <= field[0][9:0];
        @(posedge clk);
      end else if (command_name == "wait") begin
        wait_settled;
      end else if (command_name == "flush") begin
        // Port flush between jobs, or in the middle of the next job
        read_fields(1);
        if (field[0] == 0)
          wait_settled;
        else
          while (dut.state == 5'd0 || dut.state == 5'd1) @(posedge clk);
        repeat (field[0]) @(posedge clk);
        flush_request <= 1'b1;
        while (!flush_ack) @(posedge clk);
        epoch[PORT] = epoch[PORT] + 4'd1;
        fresh <= 1'b1;
        @(posedge clk);
        fresh <= 1'b0;
        flush_request <= 1'b0;
        $fdisplay(out_file, "F %0d %0d", jobs_popped, jobs_finished);
        repeat (3) @(posedge clk);
      end else if (command_name == "ringclear") begin
        wait_settled;
        ring_clear <= 1'b1;
        @(posedge clk);
        ring_clear <= 1'b0;
        repeat (200) @(posedge clk);
      end else begin
        wait_settled;
        $fdisplay(out_file, "S reads %0d writes %0d most_outstanding %0d cycles %0d job_cycles_mean %0d job_cycles_most %0d errors %0d",
                  reads_total, writes_total, most_outstanding, cycle,
                  jobs_finished ? job_cycles_total / jobs_finished : 0, job_cycles_most, errors);
        $fclose(out_file);
        $finish;
      end
    end
  end

  // Give up on a hung run
  always @(posedge clk)
    if (cycle > limit_cycles) begin
      $fdisplay(out_file, "X time-out at cycle %0d", cycle);
      $fclose(out_file);
      $finish;
    end

endmodule

`default_nettype wire
