// Input delay model testbench
// Read before the primitive models, which delay only with this defined
`define DELAYG_TIMING
`timescale 1ps/1ps

module tb_delay;

  parameter integer CENTERED_PS = 975;
  parameter integer USER_PS = 1700;

  integer errors = 0;

  reg  pin = 0;
  wire centered, user;

  DELAYG #(.DEL_MODE("SCLK_CENTERED")) centered_delay (.A(pin), .Z(centered));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(68)) user_delay (.A(pin), .Z(user));

  // Record the time of every output change
  realtime centered_at, user_at;
  integer centered_changes = 0, user_changes = 0;

  always @(centered) begin
    centered_at = $realtime;
    centered_changes = centered_changes + 1;
  end

  always @(user) begin
    user_at = $realtime;
    user_changes = user_changes + 1;
  end

  task expect_time(input [8*16-1:0] name, input realtime seen, input realtime wanted);
    if (seen != wanted) begin
      $display("ERROR: %0s changed at %0t, expected %0t", name, seen, wanted);
      errors = errors + 1;
    end
  endtask

  initial begin
    #10000;

    // Check both delays on one edge
    $display("  rising edge at 10000 ps");
    pin = 1;
    #5000;
    expect_time("SCLK_CENTERED", centered_at, 10000 + CENTERED_PS);
    expect_time("USER_DEFINED", user_at, 10000 + USER_PS);

    // Check that a pulse shorter than the delay passes whole
    $display("  100 ps pulse at 20000 ps");
    #5000;
    centered_changes = 0;
    user_changes = 0;
    pin = 0;
    #100;
    pin = 1;
    #5000;
    if (centered_changes != 2 || user_changes != 2) begin
      $display("ERROR: the pulse gave %0d and %0d output changes, expected 2 each",
               centered_changes, user_changes);
      errors = errors + 1;
    end
    expect_time("SCLK_CENTERED", centered_at, 20100 + CENTERED_PS);
    expect_time("USER_DEFINED", user_at, 20100 + USER_PS);

    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
