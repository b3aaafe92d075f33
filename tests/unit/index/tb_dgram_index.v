// Datagram index testbench
`timescale 1ns/1ps
`default_nettype none

module tb_dgram_index;

  parameter MAX_CYCLES = 4000000;
  localparam QUEUE = 8192;

  reg clk = 1'b0;
  always #5 clk = !clk;

  reg          rst = 1'b1;
  reg  [4:0]   timeout_ms = 5'd10;
  reg  [9:0]   gtime_now = 10'd0;
  reg  [3:0]   req_valid = 4'd0;
  reg  [3:0]   req_coming = 4'd0;
  wire [3:0]   req_ready;
  reg  [7:0]   req_op = 8'd0;
  reg  [7:0]   req_port = 8'd0;
  reg  [39:0]  req_gtime = 40'd0;
  reg  [175:0] req_buckets = 176'd0;
  reg  [287:0] req_tags = 288'd0;
  reg  [55:0]  req_slot = 56'd0;
  wire [3:0]   rsp_valid;
  wire [31:0]  rsp_match;
  wire [31:0]  rsp_poison;
  wire [55:0]  rsp_slot;
  wire [3:0]   rsp_full;
  reg  [3:0]   epoch_request = 4'd0;
  wire [3:0]   epoch_done;
  reg          storage_reset = 1'b0;
  wire         ready;
  wire [3:0]   dgram_timeout;
  wire [3:0]   dgram_flushed;

  dgram_index dut (
    .clk           (clk),
    .rst           (rst),
    .timeout_ms    (timeout_ms),
    .gtime_now     (gtime_now),
    .req_valid     (req_valid),
    .req_coming    (req_coming),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_port      (req_port),
    .req_gtime     (req_gtime),
    .req_buckets   (req_buckets),
    .req_tags      (req_tags),
    .req_slot      (req_slot),
    .rsp_valid     (rsp_valid),
    .rsp_match     (rsp_match),
    .rsp_poison    (rsp_poison),
    .rsp_slot      (rsp_slot),
    .rsp_full      (rsp_full),
    .epoch_request (epoch_request),
    .epoch_done    (epoch_done),
    .storage_reset (storage_reset),
    .ready         (ready),
    .dgram_timeout (dgram_timeout),
    .dgram_flushed (dgram_flushed)
  );

  // Requests in the link relays, as the testbench issued them
  reg  [7:0]   relay_op = 8'd0;
  reg  [39:0]  relay_gtime = 40'd0;
  reg  [175:0] relay_buckets = 176'd0;
  reg  [287:0] relay_tags = 288'd0;
  reg  [55:0]  relay_slot = 56'd0;

  // Request queues, one per tracker port, indexed port * QUEUE + number
  reg [2:0]   queue_op      [0:4*QUEUE-1];
  reg [15:0]  queue_delay   [0:4*QUEUE-1];
  reg [9:0]   queue_lag     [0:4*QUEUE-1];
  reg         queue_by_ref  [0:4*QUEUE-1];
  reg [13:0]  queue_slot    [0:4*QUEUE-1];
  reg [43:0]  queue_buckets [0:4*QUEUE-1];
  reg [71:0]  queue_tags    [0:4*QUEUE-1];
  reg [11:0]  queue_trigger [0:4*QUEUE-1];
  reg [13:0]  result_slot   [0:4*QUEUE-1];
  reg         result_ok     [0:4*QUEUE-1];

  integer head [0:3];
  integer tail [0:3];
  integer waited [0:3];
  integer stalled [0:3];
  reg     outstanding [0:3];
  reg     fired [0:3];
  reg [1:0] epoch_state [0:3];
  reg [11:0] armed [0:3];

  integer cycle = 0;
  integer log_file;
  integer script;
  integer errors = 0;
  integer p;
  integer i;
  integer b;
  integer w;

  // Sweep window kept for the port A hit check
  reg [10:0] window_bucket = 11'd0;
  integer    window_left = 0;
  reg [3:0]  done_seen = 4'd0;
  reg        ready_seen = 1'b1;
  reg [15:0] epoch_seen = 16'd0;
  reg [3:0]  owed_seen = 4'd0;

  function idle;
    input dummy;
    integer k;
    begin
      idle = 1'b1;
      for (k = 0; k < 4; k = k + 1)
        if (head[k] != tail[k] || outstanding[k] || req_coming[k] || req_valid[k] || epoch_state[k] != 2'd0)
          idle = 1'b0;
    end
  endfunction

  function [13:0] first_match;
    input [7:0]  match;
    input [43:0] buckets;
    integer k;
    begin
      first_match = 14'd0;
      for (k = 7; k >= 0; k = k - 1)
        if (match[k])
          first_match = {k[2:1], buckets[11*(k/2) +: 11], k[0]};
    end
  endfunction

  // Drive the four trackers, watch the outputs, write the log
  always @(posedge clk) begin
    cycle = cycle + 1;

    if (dgram_timeout != 4'd0)
      $fdisplay(log_file, "T %0d %h", cycle, dgram_timeout);
    if (dgram_flushed != 4'd0)
      $fdisplay(log_file, "F %0d %h", cycle, dgram_flushed);
    if ((ready === 1'b0 || ready === 1'b1) && ready !== ready_seen) begin
      $fdisplay(log_file, "Y %0d %0d", cycle, ready);
      ready_seen = ready;
    end
    if (^{rsp_valid, dgram_timeout, dgram_flushed, ready, epoch_done, req_ready} === 1'bx && !rst) begin
      $fdisplay(log_file, "X %0d unknown value on a control output", cycle);
      errors = errors + 1;
    end

    // Sweep probes: pass starts, and port A on the swept bucket from the sweep's read to its write
    if (dut.sweep_read && dut.port_b_bucket[10:0] == 11'd0 && !rst)
      $fdisplay(log_file, "P %0d", cycle);
    if (dut.sweep_read && !rst) begin
      window_bucket = dut.port_b_bucket[10:0];
      window_left   = 4;
    end
    if (window_left > 0) begin
      for (b = 0; b < 4; b = b + 1)
        if (dut.port_a_enable[b] && dut.port_a_bucket[11*b +: 11] == window_bucket)
          $fdisplay(log_file, "W %0d %0d %0d %0d", cycle, window_bucket, 4 - window_left,
                    dut.port_a_write[2*b +: 2] != 2'b00);
      window_left = window_left - 1;
    end

    // Block RAM collisions that the hardware leaves undefined
    for (b = 0; b < 4; b = b + 1)
      for (w = 0; w < 2; w = w + 1)
        if (dut.port_a_enable[b] && dut.port_b_enable &&
            dut.port_a_bucket[11*b +: 11] == dut.port_b_bucket[11*(b/2) +: 11] && dut.port_b_write[2*b + w]) begin
          $fdisplay(log_file, "X %0d port B writes bank %0d way %0d bucket %0d while port A uses it",
                    cycle, b, w, dut.port_b_bucket[11*(b/2) +: 11]);
          errors = errors + 1;
        end

    for (p = 0; p < 4; p = p + 1) begin
      // Link receive register, loaded a cycle after the relay announces the request
      if (req_coming[p]) begin
        req_coming[p]           <= 1'b0;
        req_valid[p]            <= 1'b1;
        req_op[2*p +: 2]        <= relay_op[2*p +: 2];
        req_port[2*p +: 2]      <= p[1:0];
        req_gtime[10*p +: 10]   <= relay_gtime[10*p +: 10];
        req_buckets[44*p +: 44] <= relay_buckets[44*p +: 44];
        req_tags[72*p +: 72]    <= relay_tags[72*p +: 72];
        req_slot[14*p +: 14]    <= relay_slot[14*p +: 14];
      end

      // Handshake
      if (req_valid[p] && req_ready[p]) begin
        i = p * QUEUE + head[p];
        $fdisplay(log_file, "A %0d %0d %0d %0d %0d %h %h %0d %0d", cycle, p, req_op[2*p +: 2],
                  req_gtime[10*p +: 10], req_slot[14*p +: 14], req_buckets[44*p +: 44],
                  req_tags[72*p +: 72], req_port[2*p +: 2], head[p]);
        req_valid[p] <= 1'b0;
        outstanding[p] = 1'b1;
      end

      // Response
      if (rsp_valid[p]) begin
        if (!outstanding[p]) begin
          $fdisplay(log_file, "X %0d response on port %0d with no request outstanding", cycle, p);
          errors = errors + 1;
        end
        i = p * QUEUE + head[p];
        $fdisplay(log_file, "R %0d %0d %h %h %0d %0d", cycle, p, rsp_match[8*p +: 8],
                  rsp_poison[8*p +: 8], rsp_slot[14*p +: 14], rsp_full[p]);
        if (queue_op[i] == 3'd1) begin
          result_ok[i]   = !rsp_full[p];
          result_slot[i] = rsp_slot[14*p +: 14];
        end else if (queue_op[i] == 3'd0) begin
          result_ok[i]   = rsp_match[8*p +: 8] != 8'd0;
          result_slot[i] = first_match(rsp_match[8*p +: 8], queue_buckets[i]);
        end
        outstanding[p] = 1'b0;
        head[p] = head[p] + 1;
        waited[p] = 0;
        fired[p] = 1'b0;
      end

      // Port flush: wait for the port to go quiet, then hold the request until the index answers
      case (epoch_state[p])
        2'd1: if (!outstanding[p] && !req_coming[p] && !req_valid[p]) begin
          epoch_request[p] <= 1'b1;
          epoch_state[p] = 2'd2;
          $fdisplay(log_file, "Q %0d %0d", cycle, p);
        end
        2'd2: if (epoch_done[p]) begin
          epoch_request[p] <= 1'b0;
          epoch_state[p] = 2'd3;
        end
        2'd3: if (!epoch_done[p])
          epoch_state[p] = 2'd0;
        default: ;
      endcase
      if (epoch_done[p] && !done_seen[p])
        $fdisplay(log_file, "E %0d %0d", cycle, p);
      done_seen[p] = epoch_done[p];

      // Epoch moves and owed moves, seen a cycle after the index decides them
      if (dut.epoch[4*p +: 4] !== epoch_seen[4*p +: 4] && !rst)
        $fdisplay(log_file, "B %0d %0d %0d", cycle, p, dut.epoch[4*p +: 4]);
      epoch_seen[4*p +: 4] = dut.epoch[4*p +: 4];
      if (dut.epoch_owed[p] !== owed_seen[p] && !rst)
        $fdisplay(log_file, "O %0d %0d %0d", cycle, p, dut.epoch_owed[p]);
      owed_seen[p] = dut.epoch_owed[p];

      // Next request, after its delay and its sweep trigger
      if (!outstanding[p] && !req_coming[p] && !req_valid[p] && head[p] != tail[p] && epoch_state[p] == 2'd0 &&
          !rst) begin
        i = p * QUEUE + head[p];
        if (queue_trigger[i] != 12'd0 && !fired[p] && dut.sweep_read &&
            dut.port_b_bucket[10:0] == queue_trigger[i][10:0] - 11'd1)
          fired[p] = 1'b1;
        if (queue_trigger[i] == 12'd0 || fired[p]) begin
          if (waited[p] < queue_delay[i]) begin
            waited[p] = waited[p] + 1;
          end else if (queue_op[i] == 3'd4) begin
            epoch_state[p] = 2'd1;
            head[p] = head[p] + 1;
            waited[p] = 0;
          end else if (queue_by_ref[i] && !result_ok[p * QUEUE + {18'd0, queue_slot[i]}]) begin
            $fdisplay(log_file, "U %0d %0d %0d", cycle, p, head[p]);
            head[p] = head[p] + 1;
            waited[p] = 0;
          end else begin
            $fdisplay(log_file, "V %0d %0d", cycle, p);
            req_coming[p]             <= 1'b1;
            relay_op[2*p +: 2]        <= queue_op[i][1:0];
            relay_gtime[10*p +: 10]   <= gtime_now - queue_lag[i];
            relay_buckets[44*p +: 44] <= queue_buckets[i];
            relay_tags[72*p +: 72]    <= queue_tags[i];
            relay_slot[14*p +: 14]    <= queue_by_ref[i] ? result_slot[p * QUEUE + {18'd0, queue_slot[i]}] :
                                       queue_slot[i];
          end
        end
      end
    end

    // Stop a run that has hung: no answer, no grant, or no epoch bump for far too long
    for (p = 0; p < 4; p = p + 1) begin
      if (outstanding[p] || req_coming[p] || req_valid[p] || epoch_state[p] == 2'd2)
        stalled[p] = stalled[p] + 1;
      else
        stalled[p] = 0;
      if (stalled[p] > 100000) begin
        $fdisplay(log_file, "X %0d port %0d has waited %0d cycles for the index", cycle, p, stalled[p]);
        $fdisplay(log_file, "Z %0d", cycle);
        $fclose(log_file);
        $finish;
      end
    end

    if (cycle > MAX_CYCLES) begin
      $fdisplay(log_file, "X %0d the run passed %0d cycles", cycle, MAX_CYCLES);
      $fdisplay(log_file, "Z %0d", cycle);
      $fclose(log_file);
      $finish;
    end
  end

  // Script commands, applied between clock edges
  integer command;
  integer arg0;
  integer arg1;
  integer arg2;
  integer arg3;
  integer arg4;
  integer arg5;
  reg [43:0] read_buckets;
  reg [71:0] read_tags;
  integer status;
  integer queued = 0;
  reg [1023:0] stimulus_name;
  reg [1023:0] log_name;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("log=%s", log_name)) begin
      $display("tb_dgram_index: +stimulus= and +log= are required");
      $finish;
    end
    script   = $fopen(stimulus_name, "r");
    log_file = $fopen(log_name, "w");
    if (script == 0 || log_file == 0) begin
      $display("tb_dgram_index: cannot open the stimulus or the log");
      $finish;
    end
    for (p = 0; p < 4; p = p + 1) begin
      head[p] = 0;
      tail[p] = 0;
      waited[p] = 0;
      stalled[p] = 0;
      outstanding[p] = 1'b0;
      fired[p] = 1'b0;
      epoch_state[p] = 2'd0;
      armed[p] = 12'd0;
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    while (!$feof(script)) begin
      status = $fscanf(script, "%d", command);
      if (status != 1)
        command = -1;
      case (command)
        0: begin
          status = $fscanf(script, "%d", arg0);
          repeat (arg0) @(negedge clk);
        end
        1: begin
          status = $fscanf(script, "%d %d %d %d %d %d %h %h", arg0, arg1, arg2, arg3, arg4, arg5,
                           read_buckets, read_tags);
          i = arg0 * QUEUE + tail[arg0];
          queue_op[i]      = arg1[2:0];
          queue_delay[i]   = arg2[15:0];
          queue_lag[i]     = arg3[9:0];
          queue_by_ref[i]  = arg4[0];
          queue_slot[i]    = arg5[13:0];
          queue_buckets[i] = read_buckets;
          queue_tags[i]    = read_tags;
          queue_trigger[i] = armed[arg0];
          result_ok[i]     = 1'b0;
          armed[arg0]      = 12'd0;
          tail[arg0]       = tail[arg0] + 1;
          queued = queued + 1;
        end
        2: begin
          status = $fscanf(script, "%d", arg0);
          gtime_now = arg0[9:0];
          $fdisplay(log_file, "G %0d %0d", cycle + 1, arg0);
        end
        3: begin
          status = $fscanf(script, "%d", arg0);
          timeout_ms = arg0[4:0];
          $fdisplay(log_file, "M %0d %0d", cycle + 1, arg0);
        end
        4: begin
          status = $fscanf(script, "%d", arg0);
          while (epoch_state[arg0] != 2'd0)
            @(negedge clk);
          epoch_state[arg0] = 2'd1;
        end
        5: begin
          storage_reset = 1'b1;
          $fdisplay(log_file, "S %0d", cycle + 1);
          @(negedge clk);
          storage_reset = 1'b0;
        end
        6: begin
          while (!idle(0))
            @(negedge clk);
        end
        7: begin
          status = $fscanf(script, "%d", arg0);
          while (!idle(0) || !ready)
            @(negedge clk);
          repeat (arg0) @(negedge clk);
          $fdisplay(log_file, "L %0d", cycle);
        end
        8: begin
          status = $fscanf(script, "%d", arg0);
          $fdisplay(log_file, "K %0d %0d", cycle + 1, arg0);
        end
        9: begin
          status = $fscanf(script, "%d %d", arg0, arg1);
          armed[arg0] = arg1[11:0] + 12'd1;
        end
        11: begin
          while (!ready)
            @(negedge clk);
        end
        12: begin
          status = $fscanf(script, "%d", arg0);
          while (!(dut.sweep_read && dut.port_b_bucket[10:0] == arg0[10:0]))
            @(negedge clk);
        end
        13: begin
          status = $fscanf(script, "%d", arg0);
          rst = 1'b1;
          $fdisplay(log_file, "S %0d", cycle + 1);
          repeat (arg0) @(negedge clk);
          rst = 1'b0;
        end
        -1: ;
        default: begin
          $fdisplay(log_file, "X %0d unknown script command %0d", cycle, command);
          errors = errors + 1;
        end
      endcase
    end

    while (!idle(0) || !ready)
      @(negedge clk);
    repeat (200) @(negedge clk);
    $fdisplay(log_file, "Z %0d", cycle);
    $fclose(log_file);
    $display("tb_dgram_index: %0d requests queued, %0d cycles, %0d testbench errors", queued, cycle, errors);
    $finish;
  end

endmodule

`default_nettype wire
