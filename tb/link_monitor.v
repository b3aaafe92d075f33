// Order checks on the pair links
`default_nettype none

module link_monitor (
  input  wire         clk,
  input  wire [3:0]   write_sent,
  input  wire [3:0]   write_waiting,
  input  wire [3:0]   head_read,
  input  wire [3:0]   head_write,
  input  wire         storage_reset,
  input  wire         storage_hold,
  input  wire [3:0]   stale_job,
  input  wire [3:0]   index_grant,
  input  wire [7:0]   index_op
);

  reg [31:0] sent [0:3];
  reg [31:0] entered [0:3];
  reg [31:0] mark [0:3];
  reg        hold_seen;
  integer    pair;

  initial begin
    hold_seen = 1'b0;
    for (pair = 0; pair < 4; pair = pair + 1) begin
      sent[pair]    = 32'd0;
      entered[pair] = 32'd0;
      mark[pair]    = 32'd0;
    end
  end

  always @(posedge clk) begin
    for (pair = 0; pair < 4; pair = pair + 1) begin
      // Count writes into each link and into the queue
      if (write_sent[pair])
        sent[pair] <= sent[pair] + 32'd1;
      if (head_read[pair] && head_write[pair])
        entered[pair] <= entered[pair] + 32'd1;

      // Check the hold after a storage reset
      if (storage_reset)
        mark[pair] <= sent[pair] + {31'd0, write_waiting[pair]};
      if (hold_seen && !storage_hold && entered[pair] < mark[pair])
        $fatal(1, "link_monitor: pair %0d still had %0d writes from before a storage reset outside the queue when the hold ended",
               pair, mark[pair] - entered[pair]);
      if (hold_seen && !storage_hold && (sent[pair] != entered[pair] || write_waiting[pair]))
        $fatal(1, "link_monitor: pair %0d had a write outside the queue when the hold ended", pair);
      if (index_grant[pair] && storage_hold && !stale_job[pair])
        $fatal(1, "link_monitor: pair %0d was granted an index request during the storage-reset hold", pair);

      // Check that a DELETE finds every write of its pair in the queue
      if (index_grant[pair] && index_op[2*pair +: 2] == 2'd2 &&
          (sent[pair] != entered[pair] || write_waiting[pair]))
        $fatal(1, "link_monitor: pair %0d was granted DELETE with %0d writes outside the queue",
               pair, sent[pair] - entered[pair] + {31'd0, write_waiting[pair]});
    end
    hold_seen <= storage_hold;
  end

endmodule

`default_nettype wire
