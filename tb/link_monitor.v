// Order checks on the pair links
`default_nettype none

module link_monitor (
  input  wire         clk,
  input  wire [3:0]   write_sent,
  input  wire [3:0]   write_waiting,
  input  wire [3:0]   head_read,
  input  wire [3:0]   head_write,
  input  wire         clear_start,
  input  wire         clearing,
  input  wire [3:0]   index_grant,
  input  wire [7:0]   index_op
);

  reg [31:0] sent [0:3];
  reg [31:0] entered [0:3];
  integer    pair;

  initial
    for (pair = 0; pair < 4; pair = pair + 1) begin
      sent[pair]    = 32'd0;
      entered[pair] = 32'd0;
    end

  always @(posedge clk)
    for (pair = 0; pair < 4; pair = pair + 1) begin
      // Count writes into each link and into the queue
      if (write_sent[pair])
        sent[pair] <= sent[pair] + 32'd1;
      if (head_read[pair] && head_write[pair])
        entered[pair] <= entered[pair] + 32'd1;

      // Check that the index clear of a storage reset finds every write in the queue
      if (clear_start && (sent[pair] != entered[pair] || write_waiting[pair]))
        $fatal(1, "link_monitor: pair %0d had %0d writes outside the queue when the index clear started",
               pair, sent[pair] - entered[pair] + {31'd0, write_waiting[pair]});
      if (index_grant[pair] && clearing)
        $fatal(1, "link_monitor: pair %0d was granted an index request during the storage-reset clear", pair);

      // Check that a DELETE finds every write of its pair in the queue
      if (index_grant[pair] && index_op[2*pair +: 2] == 2'd2 &&
          (sent[pair] != entered[pair] || write_waiting[pair]))
        $fatal(1, "link_monitor: pair %0d was granted DELETE with %0d writes outside the queue",
               pair, sent[pair] - entered[pair] + {31'd0, write_waiting[pair]});
    end

endmodule

`default_nettype wire
