// ZBT SRAM model, 1M x 36, pipelined
`timescale 1ps/1ps
`default_nettype none

// Error injection: while inject_enable is high, every write to an even
// address in [inject_first, inject_last] stores the data XOR inject_mask and
// adds one to inject_count. An even address holds beat 0 of a 72-bit word, so
// a mask with one or two bits set leaves exactly that many bad bits in the
// word. The task corrupt(address, mask) flips bits of one stored location of
// either beat directly. The integers timing_errors, unknown_writes and
// write_read_turns count timing violations, writes of undriven data and reads
// addressed right after a write.

// A behavioural model: state moves in blocking steps at each clock edge, and
// the controls are watched by level as well as by edge for the timing checks.
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
module zbt_sram #(
  parameter integer T_CYCLE      = 5000,
  parameter integer T_HIGH       = 2000,
  parameter integer T_LOW        = 2000,
  parameter integer T_SETUP      = 1400,
  parameter integer T_HOLD       = 400,
  parameter integer T_CO         = 3000,
  parameter integer T_OH         = 1300,
  parameter integer T_CLZ        = 1300,
  parameter integer T_CHZ        = 3000,
  // FPGA clock to pad, board both ways and pad to input register, in ps
  parameter integer RETURN_DELAY = 4350
) (
  input  wire        clk,
  input  wire [19:0] a,
  inout  wire [35:0] dq,
  input  wire        ce_n,
  input  wire        we_n,
  input  wire        adv_ld_n,
  input  wire        inject_enable,
  input  wire [19:0] inject_first,
  input  wire [19:0] inject_last,
  input  wire [35:0] inject_mask,
  output reg  [31:0] inject_count
);

  reg [35:0] memory [0:1048575];

  integer timing_errors;
  integer unknown_writes;
  integer write_read_turns;

  // Pipeline: op1 was sampled one edge ago, op2 two edges ago
  reg        op1_valid, op1_write, op2_valid, op2_write;
  reg [19:0] op1_addr, op2_addr;
  reg        burst_valid, burst_write;
  reg [19:0] burst_addr;
  reg        driving, release_at_fall;

  // Data as seen at the controller's pins
  reg        out_enable;
  reg [35:0] out_data;

  assign dq = out_enable ? out_data : 36'bz;

  realtime last_rise, last_fall, last_control, last_data;
  reg      powered, data_hold;
  integer  rises;

  initial begin
    timing_errors    = 0;
    unknown_writes   = 0;
    write_read_turns = 0;
    inject_count     = 32'd0;
    op1_valid        = 1'b0;
    op1_write        = 1'b0;
    op1_addr         = 20'd0;
    op2_valid        = 1'b0;
    op2_write        = 1'b0;
    op2_addr         = 20'd0;
    burst_valid      = 1'b0;
    burst_write      = 1'b0;
    burst_addr       = 20'd0;
    driving          = 1'b0;
    release_at_fall  = 1'b0;
    out_enable       = 1'b0;
    out_data         = 36'd0;
    last_rise        = -1.0e9;
    last_fall        = -1.0e9;
    last_control     = -1.0e9;
    last_data        = -1.0e9;
    rises            = 0;
    powered          = 1'b0;
    data_hold        = 1'b0;
  end

  task violation;
    input [8*40-1:0] what;
    begin
      timing_errors = timing_errors + 1;
      if (timing_errors <= 10)
        $display("zbt_sram: %0t ps: %0s", $time, what);
    end
  endtask

  task corrupt;
    input [19:0] address;
    input [35:0] mask;
    memory[address] = memory[address] ^ mask;
  endtask

  // Check controls
  always @(a or ce_n or we_n or adv_ld_n) begin
    if (powered && $realtime - last_rise < T_HOLD)
      violation("address or control hold");
    last_control = $realtime;
    if (ce_n === 1'b0 || ce_n === 1'b1)
      powered = 1'b1;
  end

  // Check write data hold
  always @(dq) begin
    if (data_hold && $realtime - last_rise < T_HOLD)
      violation("write data hold");
    last_data = $realtime;
  end

  always @(negedge clk) begin
    if (rises > 1 && $realtime - last_rise < T_HIGH)
      violation("clock high time");
    last_fall = $realtime;
    data_hold = 1'b0;

    // The whole round trip is lumped into the return path, so the read data
    // would otherwise still be on dq when the controller drives the next
    // write. Release at this edge, where the controller samples the last
    // beat and takes the bus back.
    if (release_at_fall)
      out_enable <= 1'b0;
    release_at_fall = 1'b0;
  end

  reg        load, issue, issue_write;
  reg [19:0] issue_addr;
  reg        corrupting;

  // Output events, delivered in time order by one process. Delayed
  // assignments would do, but Verilator reads their right side only when
  // the delay ends. The events of one edge all fall before those of the
  // next, so the list stays sorted.
  realtime   event_at [0:15];
  reg        event_enable [0:15];
  reg [35:0] event_value [0:15];
  reg [3:0]  event_head, event_tail;
  event      scheduled;

  initial begin
    event_head = 4'd0;
    event_tail = 4'd0;
  end

  task schedule;
    input integer delay;
    input         enable;
    input [35:0]  value;
    begin
      event_at[event_tail]     = $realtime + delay;
      event_enable[event_tail] = enable;
      event_value[event_tail]  = value;
      event_tail = event_tail + 4'd1;
      -> scheduled;
    end
  endtask

  always begin
    if (event_head == event_tail) begin
      @(scheduled);
    end else begin
      /* verilator lint_off ZERODLY */
      // The wait is never zero, it only runs for a later event.
      if (event_at[event_head] > $realtime)
        #(event_at[event_head] - $realtime);
      /* verilator lint_on ZERODLY */
      if (event_enable[event_head])
        out_enable = event_value[event_head][0];
      else
        out_data = event_value[event_head];
      event_head = event_head + 4'd1;
    end
  end

  always @(posedge clk) begin
    // Check the clock and the setup of controls and data
    if (rises > 1) begin
      if ($realtime - last_rise < T_CYCLE)
        violation("clock period");
      if ($realtime - last_fall < T_LOW)
        violation("clock low time");
    end
    rises = rises + 1;
    if (powered) begin
      if ($realtime - last_control < T_SETUP)
        violation("address or control setup");
      if (^{a, ce_n, we_n, adv_ld_n} === 1'bx)
        violation("unknown address or control");
    end
    last_rise = $realtime;

    // Complete the write addressed two edges ago
    data_hold = 1'b0;
    if (op2_valid && op2_write) begin
      if ($realtime - last_data < T_SETUP)
        violation("write data setup");
      data_hold = 1'b1;
      if (^dq === 1'bx)
        unknown_writes = unknown_writes + 1;
      corrupting = inject_enable && !op2_addr[0] &&
                   op2_addr >= inject_first && op2_addr <= inject_last;
      memory[op2_addr] = corrupting ? (dq ^ inject_mask) : dq;
      if (corrupting)
        inject_count <= inject_count + 32'd1;
    end

    // Drive the data of the read addressed one edge ago
    if (op1_valid && !op1_write) begin
      schedule(RETURN_DELAY + T_OH, 1'b0, 36'bx);
      if (!driving)
        schedule(RETURN_DELAY + T_CLZ, 1'b1, 36'd1);
      schedule(RETURN_DELAY + T_CO, 1'b0, memory[op1_addr]);
      driving = 1'b1;
    end else if (driving) begin
      schedule(RETURN_DELAY + T_OH, 1'b0, 36'bx);
      schedule(RETURN_DELAY + T_CHZ, 1'b1, 36'd0);
      driving = 1'b0;
      release_at_fall = 1'b1;
    end

    // Sample the next operation
    load        = !adv_ld_n;
    issue       = load ? !ce_n : burst_valid;
    issue_write = load ? !we_n : burst_write;
    issue_addr  = load ? a : {burst_addr[19:2], burst_addr[1:0] + 2'd1};
    if (issue && !issue_write && op1_valid && op1_write)
      write_read_turns = write_read_turns + 1;

    op2_valid   = op1_valid;
    op2_write   = op1_write;
    op2_addr    = op1_addr;
    op1_valid   = issue === 1'b1;
    op1_write   = issue_write;
    op1_addr    = issue_addr;
    burst_valid = issue === 1'b1;
    burst_write = issue_write;
    burst_addr  = issue_addr;
  end

endmodule

`default_nettype wire
