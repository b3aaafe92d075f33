// Release engine testbench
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

module tb_release_engine;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5555 clk = ~clk;

  integer cycle = 0;
  integer seed = 3;

  wire [3:0]   cmd_empty, cmd_read, credit_valid, credit_answer, credit_grant, charge_done;
  wire [255:0] cmd_data;
  wire [47:0]  credit_cost;
  wire [3:0]   rel_valid, rel_ready, rel_last, frag_released, drop_egress, drop_poisoned;
  wire [127:0] rel_data, rel_ulp;
  wire [7:0]   rel_bytes;
  wire [43:0]  rel_len;
  wire [11:0]  rel_flags;
  wire [31:0]  rel_proto;

  wire        req_valid, req_write;
  reg         req_ready = 1'b0;
  wire [18:0] req_addr;
  wire [63:0] req_wdata;
  reg         rsp_valid = 1'b0;
  reg  [63:0] rsp_data = 64'd0;
  reg         rsp_uncorrectable = 1'b0;

  release_engine dut (
    .clk(clk), .rst(rst), .flush(1'b0),
    .cmd_empty(cmd_empty), .cmd_data(cmd_data), .cmd_read(cmd_read),
    .credit_valid(credit_valid), .credit_cost(credit_cost), .credit_answer(credit_answer),
    .credit_grant(credit_grant), .charge_done(charge_done),
    .req_valid(req_valid), .req_ready(req_ready), .req_write(req_write), .req_addr(req_addr),
    .req_wdata(req_wdata), .rsp_valid(rsp_valid), .rsp_data(rsp_data), .rsp_corrected(1'b0),
    .rsp_uncorrectable(rsp_uncorrectable),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_data(rel_data), .rel_last(rel_last),
    .rel_bytes(rel_bytes), .rel_len(rel_len), .rel_flags(rel_flags), .rel_proto(rel_proto),
    .rel_ulp(rel_ulp),
    .frag_released(frag_released), .drop_egress(drop_egress), .drop_poisoned(drop_poisoned)
  );

  // Ports 0 to 2 drain freely; port 3 stays stalled until they finish
  wire [3:0] done, charged_all;
  wire       stall3 = ~&done[2:0];

  genvar port;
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

  // Behavioural SRAM: in-order responses after 10 to 40 cycles
  reg  [63:0] sram [0:524287];
  reg         sram_bad [0:524287];
  reg  [18:0] pending_addr [0:63];
  integer     pending_due [0:63];
  integer     pending_head = 0, pending_tail = 0, last_due = 0;
  integer     outstanding = 0, max_outstanding = 0, reads = 0, latency;
  integer     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rsp_valid <= 1'b0;
    if (!rst) begin
      if (req_valid && req_ready) begin
        if (req_write) begin
          $display("ERROR: release engine wrote the SRAM");
          errors = errors + 1;
        end
        latency = cycle + 10 + $unsigned($random(seed)) % 30;
        last_due = (latency > last_due) ? latency : last_due + 1;
        pending_addr[pending_tail % 64] = req_addr;
        pending_due[pending_tail % 64]  = last_due;
        pending_tail = pending_tail + 1;
        outstanding = outstanding + 1;
        reads = reads + 1;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
        if (outstanding > 16) begin
          $display("ERROR: cycle %0d %0d reads outstanding", cycle, outstanding);
          errors = errors + 1;
        end
      end
      if (pending_head != pending_tail && pending_due[pending_head % 64] <= cycle) begin
        rsp_valid         <= 1'b1;
        rsp_data          <= sram[pending_addr[pending_head % 64]];
        rsp_uncorrectable <= (sram_bad[pending_addr[pending_head % 64]] === 1'b1);
        pending_head = pending_head + 1;
        outstanding = outstanding - 1;
      end
      req_ready <= ($unsigned($random(seed)) % 100) < 80;
    end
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
    $readmemh("sram.hex", sram);
    $readmemh("bad.hex", sram_bad);
    $display("tb_release_engine: four ports, behavioural SRAM");
    repeat (10) @(posedge clk);
    rst = 1'b0;

    while (done != 4'hF && cycle < 3000000) begin
      repeat (20000) @(posedge clk);
      $display("  cycle %0d: done %b, %0d SRAM reads, at most %0d outstanding", cycle, done, reads, max_outstanding);
    end
    repeat (200) @(posedge clk);

    model[0].unit.report;
    model[1].unit.report;
    model[2].unit.report;
    model[3].unit.report;
    total_errors = errors + model[0].unit.errors + model[1].unit.errors + model[2].unit.errors + model[3].unit.errors;
    if (!stall_checked) begin
      $display("ERROR: ports 0 to 2 never finished");
      total_errors = total_errors + 1;
    end
    if (total_errors == 0)
      $display("PASS: tb_release_engine, %0d SRAM reads, at most %0d outstanding", reads, max_outstanding);
    else
      $display("FAIL: tb_release_engine, %0d errors", total_errors);
    $finish;
  end

endmodule

`default_nettype wire
