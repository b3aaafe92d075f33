// Walker unit testbench
`timescale 1ns/1ps
`default_nettype none
`include "job_fields.vh"

`ifndef CT_BITS
`define CT_BITS 12
`endif

module tb_walker;

  // Clocks and resets
  reg core_clk = 1'b0;
  reg rx_clk   = 1'b0;
  reg tx_clk   = 1'b0;

  always #5.5556 core_clk = ~core_clk;
  always #4.0 rx_clk = ~rx_clk;
  initial begin
    #1.3;
    forever #4.0 tx_clk = ~tx_clk;
  end

  reg core_rst = 1'b1;
  reg tx_rst   = 1'b1;
  reg rx_start = 1'b1;
  reg rx_flush = 1'b0;
  reg tx_flush = 1'b0;
  wire tx_clear = tx_rst | tx_flush;
  wire rx_rst  = rx_start | rx_flush;

  // Options
  reg [1023:0] stim_name, log_name;
  integer fast, tracker_held, tx_hold, job_delay;
  reg [15:0] min_first;
  reg [23:0] frag_cost;
  reg [31:0] frag_depth;
  integer log;

  initial begin
    if (!$value$plusargs("stim=%s", stim_name)) stim_name = "stim.txt";
    if (!$value$plusargs("log=%s", log_name)) log_name = "walk.log";
    if (!$value$plusargs("fast=%d", fast)) fast = 0;
    if (!$value$plusargs("tracker_held=%d", tracker_held)) tracker_held = 0;
    if (!$value$plusargs("tx_hold=%d", tx_hold)) tx_hold = 0;
    if (!$value$plusargs("job_delay=%d", job_delay)) job_delay = 0;
    if (!$value$plusargs("min_first=%d", min_first)) min_first = 16'd256;
    if (!$value$plusargs("frag_cost=%d", frag_cost)) frag_cost = 24'd6667;
    if (!$value$plusargs("frag_depth=%d", frag_depth)) frag_depth = 32'd53336;
    log = $fopen(log_name, "w");
    if (log == 0) begin
      $display("cannot open %0s", log_name);
      $finish;
    end
  end

  // RX FIFO
  reg         rx_write = 1'b0;
  reg  [35:0] rx_write_data = 36'd0;
  wire [9:0]  rx_free, rx_count;
  wire [35:0] rx_data;
  wire        rx_empty, rx_ready, rx_read;

  xfifo #(.WIDTH(36), .ADDR_BITS(9), .AUTO_COMMIT(1)) rx_fifo (
    .wr_clk(rx_clk), .wr_rst(rx_rst), .wr_en(rx_write), .wr_data(rx_write_data),
    .wr_commit(1'b0), .wr_rewind(1'b0), .wr_free(rx_free), .wr_ready(), .wr_peer_ack(),
    .rd_clk(core_clk), .rd_rst(core_rst), .rd_en(rx_read), .rd_data(rx_data),
    .rd_empty(rx_empty), .rd_count(rx_count), .rd_ready(rx_ready), .rd_peer_ack());

  // CT FIFO
  wire               ct_write, ct_commit, ct_rewind, ct_ready;
  wire [35:0]        ct_data;
  wire [`CT_BITS:0]  ct_free;
  reg                tx_read = 1'b0;
  wire [35:0]        tx_data;
  wire               tx_empty;

  xfifo #(.WIDTH(36), .ADDR_BITS(`CT_BITS), .AUTO_COMMIT(0)) ct_fifo (
    .wr_clk(core_clk), .wr_rst(core_rst), .wr_en(ct_write), .wr_data(ct_data),
    .wr_commit(ct_commit), .wr_rewind(ct_rewind), .wr_free(ct_free), .wr_ready(ct_ready),
    .wr_peer_ack(), .rd_clk(tx_clk), .rd_rst(tx_clear), .rd_en(tx_read), .rd_data(tx_data),
    .rd_empty(tx_empty), .rd_count(), .rd_ready(), .rd_peer_ack());

  // Fragment buffer
  wire        buffer_write;
  wire [11:0] buffer_address;
  wire [31:0] buffer_data;
  reg  [11:0] tracker_tail = 12'd0;
  reg  [11:0] tracker_address = 12'd0;
  wire [31:0] tracker_data;

  frag_buffer buffer (
    .clk(core_clk), .write(buffer_write), .write_address(buffer_address),
    .write_data(buffer_data), .read_address(tracker_address), .read_data(tracker_data));

  // Walker
  reg                       job_read = 1'b0, charge_read = 1'b0;
  wire [`JOB_BITS-1:0]      job_data;
  wire [`CHARGE_BITS-1:0]   charge_data;
  wire                      job_empty, charge_empty, undecided_long;
  wire                      fresh;
  wire ev_rx_frames, ev_rx_fcs_errors, ev_rx_errors, ev_rx_runts, ev_rx_giants, ev_ct_frames;
  wire ev_fragments, ev_drop_shim, ev_drop_malformed, ev_drop_bad_fragment, ev_drop_atomic;
  wire ev_drop_small_first, ev_drop_rate, ev_drop_buffer_full, ev_rx_overflow, ev_charge_overflow;

  walker #(.CT_ADDR_BITS(`CT_BITS)) dut (
    .clk(core_clk), .rst(core_rst),
    .rx_read(rx_read), .rx_data(rx_data), .rx_empty(rx_empty), .rx_ready(rx_ready),
    .ct_write(ct_write), .ct_data(ct_data), .ct_commit(ct_commit), .ct_rewind(ct_rewind),
    .ct_free(ct_free), .ct_ready(ct_ready),
    .buffer_write(buffer_write), .buffer_address(buffer_address), .buffer_data(buffer_data),
    .buffer_tail(tracker_tail),
    .job_read(job_read), .job_data(job_data), .job_empty(job_empty),
    .charge_read(charge_read), .charge_data(charge_data), .charge_empty(charge_empty),
    .undecided_long(undecided_long),
    .min_first(min_first), .frag_cost(frag_cost), .frag_depth(frag_depth), .fresh(fresh),
    .budget_enable(1'b0), .budget_flush(1'b0), .budget_answer(1'b0), .budget_admit(1'b0),
    .rx_frames(ev_rx_frames), .rx_fcs_errors(ev_rx_fcs_errors), .rx_errors(ev_rx_errors),
    .rx_runts(ev_rx_runts), .rx_giants(ev_rx_giants), .ct_frames(ev_ct_frames),
    .fragments(ev_fragments), .drop_shim(ev_drop_shim), .drop_malformed(ev_drop_malformed),
    .drop_bad_fragment(ev_drop_bad_fragment), .drop_atomic(ev_drop_atomic),
    .drop_small_first(ev_drop_small_first), .drop_rate(ev_drop_rate),
    .drop_buffer_full(ev_drop_buffer_full), .rx_overflow(ev_rx_overflow),
    .charge_overflow(ev_charge_overflow));

  // Core cycle count and reset release
  integer cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    repeat (20) @(posedge core_clk);
    core_rst <= 1'b0;
    tx_rst   <= 1'b0;
    rx_start <= 1'b0;
  end

  // Fresh pulse from the stimulus, moved into core_clk
  reg       fresh_toggle = 1'b0;
  reg [2:0] fresh_sync = 3'd0;

  always @(posedge core_clk)
    fresh_sync <= {fresh_sync[1:0], fresh_toggle};

  assign fresh = fresh_sync[2] ^ fresh_sync[1];

  // Receive side: play the stimulus into the RX FIFO
  integer stim, scan, rx_blocked = 0, frames_sent = 0;
  reg [31:0] op, delay;
  reg [35:0] word;
  reg        stim_done = 1'b0;

  task write_word;
    input [35:0] value;
    begin
      while (rx_free == 10'd0) begin
        rx_blocked = rx_blocked + 1;
        @(negedge rx_clk);
      end
      rx_write      = 1'b1;
      rx_write_data = value;
      @(negedge rx_clk);
      rx_write = 1'b0;
    end
  endtask

  initial begin
    stim = $fopen(stim_name, "r");
    if (stim == 0) begin
      $display("cannot open %0s", stim_name);
      $finish;
    end
    #1;
    wait (!core_rst);
    repeat (50) @(negedge rx_clk);
    while (!$feof(stim)) begin
      scan = $fscanf(stim, "%h %h %h\n", op, delay, word);
      if (scan == 3) begin
        case (op)
          0: begin
            if (!fast && delay > 1)
              repeat (delay - 1) @(negedge rx_clk);
            if (word[35:32] == 4'h1)
              frames_sent = frames_sent + 1;
            write_word(word);
          end
          1: begin
            rx_flush = 1'b1;
            repeat (delay) @(negedge rx_clk);
            rx_flush = 1'b0;
          end
          2: begin
            fresh_toggle = ~fresh_toggle;
            @(negedge rx_clk);
          end
          4: begin
            tx_flush = 1'b1;
            repeat (delay) @(negedge rx_clk);
            tx_flush = 1'b0;
          end
          default:
            repeat (delay) @(negedge rx_clk);
        endcase
      end
    end
    stim_done = 1'b1;
    $display("stimulus done: %0d frames at core cycle %0d", frames_sent, cycle);
  end

  // Transmit side: drain the CT FIFO at wire speed
  integer    tx_state = 0, tx_timer = 0, tx_words = 0, tx_frames = 0, underruns = 0, index;
  integer    tx_cycle = 0;
  reg [35:0] tx_frame [0:1023];

  task log_tx_frame;
    input [35:0] final_word;
    begin
      $fwrite(log, "CT %0d", tx_words + 1);
      for (index = 0; index < tx_words; index = index + 1)
        $fwrite(log, " %09h", tx_frame[index]);
      $fwrite(log, " %09h\n", final_word);
    end
  endtask

  always @(posedge tx_clk) begin
    tx_cycle <= tx_cycle + 1;
    tx_read  <= 1'b0;
    if (tx_clear) begin
      tx_state <= 0;
      tx_timer <= 0;
    end else if (tx_timer != 0) begin
      tx_timer <= tx_timer - 1;
    end else if (tx_cycle >= tx_hold) begin
      case (tx_state)
        0:
          if (!tx_empty) begin
            tx_state <= 1;
            tx_words <= 0;
            tx_timer <= 8;
          end
        1:
          if (tx_empty) begin
            underruns = underruns + 1;
            $fwrite(log, "UNDERRUN %0d\n", tx_frames);
            tx_state <= 2;
          end else begin
            tx_read  <= 1'b1;
            tx_timer <= 3;
            if (tx_data[35:34] == 2'b01 || tx_data[35:32] == 4'hF) begin
              log_tx_frame(tx_data);
              tx_frames = tx_frames + 1;
              tx_state <= 0;
              tx_timer <= 11;
            end else begin
              tx_frame[tx_words] <= tx_data;
              tx_words <= tx_words + 1;
            end
          end
        default:
          if (!tx_empty) begin
            tx_read  <= 1'b1;
            tx_timer <= 1;
            if (tx_data[35:34] == 2'b01 || tx_data[35:32] == 4'hF)
              tx_state <= 0;
          end
      endcase
    end
  end

  // Tracker stand-in: take charges and jobs in sequence order, read each job's words
  reg [15:0]            expect_seq = 16'd0;
  reg [`JOB_BITS-1:0]   job;
  reg                   tracker_release = 1'b0;
  integer               tk_state = 0, tk_count = 0, tk_index = 0, seq_errors = 0, word_index;
  reg [31:0]            job_words [0:511];
  reg [1:0]             read_pipe = 2'b00;
  integer               tk_taken = 0;

  always @(posedge core_clk) begin
    job_read    <= 1'b0;
    charge_read <= 1'b0;
    if (!core_rst) begin
      case (tk_state)
        0:
          if (!tracker_held || tracker_release) begin
            if (!charge_empty && charge_data[`CHARGE_SEQ] == expect_seq) begin
              $fwrite(log, "CH %0d %08h %0d\n", charge_data[`CHARGE_SEQ],
                      charge_data[`CHARGE_STAMP], charge_data[`CHARGE_LEN]);
              charge_read <= 1'b1;
              expect_seq  <= expect_seq + 16'd1;
              tk_state    <= 9;
            end else if (!job_empty && job_data[`JOB_SEQ] == expect_seq) begin
              $fwrite(log, "JOB %0d %0d %0d %0d %0d %0d %0d %0d %08h %08h %0d %0d %0d %0d %0d %08h %0d\n",
                      job_data[`JOB_ADDR], job_data[`JOB_WORDS], job_data[`JOB_LEN],
                      job_data[`JOB_L3], job_data[`JOB_DATA_POS], job_data[`JOB_DATA_LEN],
                      job_data[`JOB_OFFSET], job_data[`JOB_MORE], job_data[`JOB_ID],
                      job_data[`JOB_STAMP], job_data[`JOB_GTIME], job_data[`JOB_WALK],
                      job_data[`JOB_NH], job_data[`JOB_NEXT], job_data[`JOB_PROTO],
                      job_data[`JOB_ULP], job_data[`JOB_SEQ]);
              job        <= job_data;
              job_read   <= 1'b1;
              expect_seq <= expect_seq + 16'd1;
              tk_count   <= job_delay;
              tk_state   <= 1;
            end else if (!charge_empty && !job_empty) begin
              seq_errors = seq_errors + 1;
              $fwrite(log, "SEQ_ERROR %0d %0d %0d\n", expect_seq,
                      charge_data[`CHARGE_SEQ], job_data[`JOB_SEQ]);
              tk_state <= 8;
            end
          end
        1:
          if (tk_count > 0) begin
            tk_count <= tk_count - 1;
          end else begin
            tk_index <= 0;
            tk_taken = 0;
            tk_state <= 2;
          end
        // Read the job's words, one address per cycle, data two cycles later
        2: begin
          tracker_address <= job[`JOB_ADDR] + tk_index[11:0];
          if (tk_index + 1 < job[`JOB_WORDS])
            tk_index <= tk_index + 1;
          read_pipe <= {read_pipe[0], 1'b1};
          if (tk_index + 1 == job[`JOB_WORDS])
            tk_state <= 3;
          if (read_pipe[1]) begin
            job_words[tk_taken] = tracker_data;
            tk_taken = tk_taken + 1;
          end
        end
        3: begin
          read_pipe <= {read_pipe[0], 1'b0};
          if (read_pipe[1]) begin
            job_words[tk_taken] = tracker_data;
            tk_taken = tk_taken + 1;
          end
          if (tk_taken == job[`JOB_WORDS]) begin
            $fwrite(log, "BUF");
            for (word_index = 0; word_index < tk_taken; word_index = word_index + 1)
              $fwrite(log, " %08h", job_words[word_index]);
            $fwrite(log, "\n");
            tracker_tail <= job[`JOB_ADDR] + job[`JOB_WORDS];
            read_pipe    <= 2'b00;
            tk_state     <= 0;
          end
        end
        8: ;
        default:
          tk_state <= 0;
      endcase
    end
  end

  // Counter events, undecided_long and RX FIFO backlog
  integer rx_max = 0;
  integer total [0:15];
  reg     previous_long = 1'b0;

  initial
    for (index = 0; index < 16; index = index + 1)
      total[index] = 0;

  always @(posedge core_clk) begin
    if (!core_rst) begin
      if (rx_count > rx_max)
        rx_max = rx_count;
      if (undecided_long != previous_long)
        $fwrite(log, "UL %0d %0d\n", undecided_long, dut.word_count);
      previous_long <= undecided_long;
      if (ev_rx_frames) begin
        $fwrite(log, "EV %0d", cycle);
        if (ev_rx_frames)         begin $fwrite(log, " rx_frames");         total[0]  = total[0] + 1;  end
        if (ev_rx_fcs_errors)     begin $fwrite(log, " rx_fcs_errors");     total[1]  = total[1] + 1;  end
        if (ev_rx_errors)         begin $fwrite(log, " rx_errors");         total[2]  = total[2] + 1;  end
        if (ev_rx_runts)          begin $fwrite(log, " rx_runts");          total[3]  = total[3] + 1;  end
        if (ev_rx_giants)         begin $fwrite(log, " rx_giants");         total[4]  = total[4] + 1;  end
        if (ev_ct_frames)         begin $fwrite(log, " ct_frames");         total[5]  = total[5] + 1;  end
        if (ev_fragments)         begin $fwrite(log, " fragments");         total[6]  = total[6] + 1;  end
        if (ev_drop_shim)         begin $fwrite(log, " drop_shim");         total[7]  = total[7] + 1;  end
        if (ev_drop_malformed)    begin $fwrite(log, " drop_malformed");    total[8]  = total[8] + 1;  end
        if (ev_drop_bad_fragment) begin $fwrite(log, " drop_bad_fragment"); total[9]  = total[9] + 1;  end
        if (ev_drop_atomic)       begin $fwrite(log, " drop_atomic");       total[10] = total[10] + 1; end
        if (ev_drop_small_first)  begin $fwrite(log, " drop_small_first");  total[11] = total[11] + 1; end
        if (ev_drop_rate)         begin $fwrite(log, " drop_rate");         total[12] = total[12] + 1; end
        if (ev_drop_buffer_full)  begin $fwrite(log, " drop_buffer_full");  total[13] = total[13] + 1; end
        if (ev_rx_overflow)       begin $fwrite(log, " rx_overflow");       total[14] = total[14] + 1; end
        if (ev_charge_overflow)   begin $fwrite(log, " charge_overflow");   total[15] = total[15] + 1; end
        $fwrite(log, "\n");
        if (total[0] % 200 == 0)
          $display("  %0d frames decided at core cycle %0d", total[0], cycle);
      end else if (ev_rx_fcs_errors | ev_rx_errors | ev_rx_runts | ev_rx_giants | ev_ct_frames |
                   ev_fragments | ev_drop_shim | ev_drop_malformed | ev_drop_bad_fragment |
                   ev_drop_atomic | ev_drop_small_first | ev_drop_rate | ev_drop_buffer_full |
                   ev_rx_overflow | ev_charge_overflow) begin
        $fwrite(log, "STRAY_EVENT %0d\n", cycle);
      end
    end
  end

  // Finish once everything has drained
  integer quiet = 0, settled = 0;

  initial begin
    wait (stim_done);
    while (quiet < 3000 && cycle < 20000000) begin
      @(posedge core_clk);
      if (rx_empty && dut.state == 3'd0)
        settled = settled + 1;
      else
        settled = 0;
      if (settled > 200)
        tracker_release = 1'b1;
      if (settled > 200 && job_empty && charge_empty && tk_state == 0 && tx_empty && tx_state == 0)
        quiet = quiet + 1;
      else
        quiet = 0;
    end
    if (quiet < 3000)
      $fwrite(log, "TIMEOUT\n");
    $fwrite(log, "RXMAX %0d\nRXBLOCKED %0d\nCYCLES %0d\nDONE\n", rx_max, rx_blocked, cycle);
    $fclose(log);
    $display("simulation done at core cycle %0d, RX FIFO peak %0d words", cycle, rx_max);
    $finish;
  end

endmodule

`default_nettype wire
