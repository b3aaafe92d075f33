// SRAM port of one pair
`default_nettype none

module pair_sram_port (
  input  wire        clk,
  input  wire        rst,

  // Tracker
  input  wire        tracker_valid,
  output wire        tracker_ready,
  input  wire        tracker_write,
  input  wire [18:0] tracker_addr,
  input  wire [63:0] tracker_wdata,
  output wire        tracker_rsp_valid,

  // Release context, reads only
  input  wire        context_want,
  input  wire [18:0] context_addr,
  input  wire        context_header,
  input  wire        context_last,
  output wire        context_grant,
  output wire        context_rsp_header,
  output wire        context_rsp_data,
  output wire        context_rsp_last,

  // Request link
  output wire        link_valid,
  input  wire        link_ready,
  output wire        link_write,
  output wire [83:0] link_data,

  // Answers from the arbiter
  input  wire        answer_valid
);

  localparam MAX_READS = 32;

  // A release streams at wire rate with about five reads in flight. More
  // would only sit in the link ahead of the tracker's next request.
  localparam CONTEXT_READS = 8;

  // Reads in flight, from acceptance here to the answer
  reg  [5:0] reads;
  reg  [3:0] context_reads;
  wire       read_room    = (reads < MAX_READS);
  wire       context_room = (context_reads < CONTEXT_READS);

  // Tracker first, so that a record write still waiting here always goes
  // ahead of a release read of the same record
  assign tracker_ready = link_ready & (tracker_write | read_room);
  assign context_grant = context_want & ~tracker_valid & link_ready & read_room & context_room;

  wire tracker_take = tracker_valid & tracker_ready;
  wire read_issued  = (tracker_take & ~tracker_write) | context_grant;

  assign link_valid = tracker_take | context_grant;
  assign link_write = tracker_valid & tracker_write;
  assign link_data  = tracker_valid ? {tracker_write, tracker_addr, tracker_wdata}
                                    : {1'b0, context_addr, 64'd0};

  // Requester of each read, in order: {context, header, last}
  reg  [2:0] tags [0:MAX_READS-1];
  reg  [4:0] tag_write, tag_read;
  wire [2:0] tag = tags[tag_read];

  always @(posedge clk)
    if (read_issued)
      tags[tag_write] <= {~tracker_valid, context_header, context_last};

  always @(posedge clk)
    if (rst) begin
      reads         <= 6'd0;
      context_reads <= 4'd0;
      tag_write     <= 5'd0;
      tag_read  <= 5'd0;
    end else begin
      reads         <= reads + {5'd0, read_issued} - {5'd0, answer_valid};
      context_reads <= context_reads + {3'd0, context_grant} - {3'd0, answer_valid & tag[2]};
      tag_write <= tag_write + {4'd0, read_issued};
      tag_read  <= tag_read + {4'd0, answer_valid};
    end

  // Steer each answer by its tag
  assign tracker_rsp_valid  = answer_valid & ~tag[2];
  assign context_rsp_header = answer_valid & tag[2] & tag[1];
  assign context_rsp_data   = answer_valid & tag[2] & ~tag[1];
  assign context_rsp_last   = tag[0];

endmodule

`default_nettype wire
