// Statistics block testbench
`timescale 1ps/1ps
`default_nettype none

module tb_stats;

  localparam LINES = 175;
  localparam STALE_CYCLES = 180;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5555 clk = ~clk;

  reg  [LINES-1:0] pulse = {LINES{1'b0}};
  reg              read = 1'b0;
  reg  [15:0]      address = 16'd0;
  wire [31:0]      read_data;
  wire             read_ack;

  stats dut (
    .clk(clk), .rst(rst),
    .net_events(pulse[131:0]), .gw_events(pulse[171:132]), .global_events(pulse[174:172]), .budget_events(4'd0),
    .read(read), .address(address), .read_data(read_data), .read_ack(read_ack)
  );

  // Reference counts, their recent history, and read results
  integer expected [0:LINES-1];
  integer history [0:LINES*256-1];
  integer cycle = 0;
  integer errors = 0;
  integer line;
  reg     ack_seen = 1'b0;
  reg [31:0] value;
  integer ack_cycle;

  always @(posedge clk) begin
    for (line = 0; line < LINES; line = line + 1) begin
      if (rst)
        expected[line] = 0;
      else if (pulse[line])
        expected[line] = expected[line] + 1;
      history[line*256 + cycle % 256] = expected[line];
    end
    if (read_ack) begin
      value     = read_data;
      ack_cycle = cycle;
      ack_seen  = 1'b1;
    end
    cycle = cycle + 1;
  end

  function [15:0] line_address;
    input integer index;
    begin
      if (index < 132)
        line_address = 16'h1000 + 16'h100 * (index / 33) + 4 * (index % 33);
      else if (index < 172)
        line_address = 16'h1400 + 16'h100 * ((index - 132) / 10) + 4 * ((index - 132) % 10);
      else
        line_address = 16'h1800 + 4 * (index - 172);
    end
  endfunction

  // Read one counter over the bus
  task read_counter;
    input [15:0] where;
    begin
      @(posedge clk);
      ack_seen = 1'b0;
      read <= 1'b1;
      address <= where;
      @(posedge clk);
      read <= 1'b0;
      while (!ack_seen) @(posedge clk);
    end
  endtask

  // Check a read against the counts of the last 2 us
  integer low, high, reads = 0, stale, max_stale = 0;

  task check_recent;
    input integer index;
    begin
      read_counter(line_address(index));
      high = history[index*256 + ack_cycle % 256];
      low  = (ack_cycle < STALE_CYCLES) ? 0 : history[index*256 + (ack_cycle - STALE_CYCLES) % 256];
      reads = reads + 1;
      stale = 0;
      while (stale < 255 && stale < ack_cycle && history[index*256 + (ack_cycle - stale) % 256] > value)
        stale = stale + 1;
      if (stale > max_stale)
        max_stale = stale;
      if (value < low || value > high) begin
        $display("ERROR: line %0d read %0d outside [%0d, %0d]", index, value, low, high);
        errors = errors + 1;
      end
    end
  endtask

  task check_all;
    input [8*24-1:0] label;
    integer index, bad;
    begin
      bad = 0;
      for (index = 0; index < LINES; index = index + 1) begin
        read_counter(line_address(index));
        if (value != expected[index]) begin
          if (bad < 5)
            $display("ERROR: %0s line %0d read %0d expected %0d", label, index, value, expected[index]);
          bad = bad + 1;
        end
      end
      errors = errors + bad;
      $display("  %0s: %0d lines checked, %0d wrong", label, LINES, bad);
    end
  endtask

  integer seed = 5;
  integer step, rate;
  reg [LINES-1:0] pattern;

  initial begin
    $display("tb_stats: %0d event lines", LINES);
    repeat (5) @(posedge clk);
    rst <= 1'b0;

    // Read in the first cycle after reset
    read <= 1'b1;
    address <= line_address(0);
    @(posedge clk);
    read <= 1'b0;
    while (!ack_seen) @(posedge clk);
    if (value != 0) begin
      $display("ERROR: first read after reset returned %0d", value);
      errors = errors + 1;
    end

    // Every line pulses every cycle
    pulse <= {LINES{1'b1}};
    for (step = 0; step < 400; step = step + 1) begin
      repeat (40) @(posedge clk);
      check_recent($unsigned($random(seed)) % LINES);
    end
    $display("  all lines pulsing: %0d reads, oldest value %0d cycles behind", reads, max_stale);
    pulse <= {LINES{1'b0}};
    repeat (STALE_CYCLES) @(posedge clk);
    check_all("all lines pulsing");

    // Random rates per line, with reads during traffic
    for (step = 0; step < 20000; step = step + 1) begin
      for (line = 0; line < LINES; line = line + 1) begin
        rate = (line * 37) % 101;
        pattern[line] = ($unsigned($random(seed)) % 100) < rate;
      end
      pulse <= pattern;
      @(posedge clk);
      if (step % 97 == 0)
        check_recent($unsigned($random(seed)) % LINES);
    end
    pulse <= {LINES{1'b0}};
    repeat (STALE_CYCLES) @(posedge clk);
    check_all("random rates");

    // Unmapped counter addresses read zero
    read_counter(16'h1084);
    if (value != 0) errors = errors + 1;
    read_counter(16'h13FC);
    if (value != 0) errors = errors + 1;
    read_counter(16'h1428);
    if (value != 0) errors = errors + 1;
    read_counter(16'h180C);
    if (value != 0) errors = errors + 1;
    read_counter(16'h1C00);
    if (value != 0) errors = errors + 1;

    // Reset in mid-traffic, then count again from zero
    pulse <= {LINES{1'b1}};
    repeat (1000) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (5000) @(posedge clk);
    pulse <= {LINES{1'b0}};
    repeat (STALE_CYCLES) @(posedge clk);
    check_all("after reset");

    if (errors == 0)
      $display("PASS: tb_stats, %0d reads during traffic, at most %0d cycles stale", reads, max_stale);
    else
      $display("FAIL: tb_stats, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
