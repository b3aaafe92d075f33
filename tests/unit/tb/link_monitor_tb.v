// Stimulus for the link order checks
`timescale 1ns/1ps
`default_nettype none

module link_monitor_tb;

  reg        clk = 1'b0;
  reg  [3:0] write_sent = 4'd0, write_waiting = 4'd0, head_read = 4'd0, head_write = 4'd0;
  reg        clear_start = 1'b0, clearing = 1'b0;
  reg  [3:0] index_grant = 4'd0;
  reg  [7:0] index_op = 8'd0;

  always #5 clk = ~clk;

  link_monitor monitor (
    .clk(clk), .write_sent(write_sent), .write_waiting(write_waiting), .head_read(head_read),
    .head_write(head_write), .clear_start(clear_start), .clearing(clearing),
    .index_grant(index_grant), .index_op(index_op));

  task step;
    begin
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    // Send two writes on pair 1
    step; write_sent = 4'b0010;
    step; step; write_sent = 4'd0;
    step;

    // Let both writes enter the queue, unless the late variant is asked for
    head_read = 4'b0010; head_write = 4'b0010;
    step;
`ifndef LATE_WRITE
    step;
`endif
    head_read = 4'd0; head_write = 4'd0;
    step;

    // Start the index clear of a storage reset, then grant DELETE on pair 1
    clear_start = 1'b1; clearing = 1'b1;
    step; clear_start = 1'b0;
    step; clearing = 1'b0;
    step; step;
`ifdef WAITING_WRITE
    write_waiting = 4'b0010;
`endif
    index_grant = 4'b0010; index_op = 8'b0000_1000;
    step;
    index_grant = 4'd0;
    step; step;
    $display("link_monitor_tb: no violation");
    $finish;
  end

endmodule

`default_nettype wire
