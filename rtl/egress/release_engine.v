// Release engine
`default_nettype none

module release_engine (
  input  wire         clk,
  input  wire         rst,
  input  wire         flush,

  input  wire [3:0]   cmd_empty,
  input  wire [255:0] cmd_data,
  output wire [3:0]   cmd_read,

  output wire [3:0]   credit_valid,
  output wire [47:0]  credit_cost,
  input  wire [3:0]   credit_answer,
  input  wire [3:0]   credit_grant,
  output wire [3:0]   charge_done,

  output reg          req_valid,
  input  wire         req_ready,
  output wire         req_write,
  output reg  [18:0]  req_addr,
  output wire [63:0]  req_wdata,
  input  wire         rsp_valid,
  input  wire [63:0]  rsp_data,
  /* verilator lint_off UNUSEDSIGNAL */
  // Corrected words are counted by the controller and need nothing here
  input  wire         rsp_corrected,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         rsp_uncorrectable,

  output wire [3:0]   rel_valid,
  input  wire [3:0]   rel_ready,
  output wire [127:0] rel_data,
  output wire [3:0]   rel_last,
  output wire [7:0]   rel_bytes,
  output wire [43:0]  rel_len,
  output wire [11:0]  rel_flags,
  output wire [31:0]  rel_proto,
  output wire [127:0] rel_ulp,

  output wire [3:0]   frag_released,
  output wire [3:0]   drop_egress,
  output wire [3:0]   drop_poisoned
);

  assign req_write = 1'b0;
  assign req_wdata = 64'd0;

  wire [3:0]  read_want, read_header, read_last;
  wire [75:0] read_addr;
  reg  [3:0]  read_grant;

  // Outstanding reads: {context, header, last of record}
  reg  [3:0] tag_fifo [0:15];
  reg  [3:0] tag_write, tag_read;
  reg  [4:0] tag_count;

  // Pick the next context round robin
  reg  [1:0] last_served;
  reg  [1:0] pick;
  reg        pick_valid;
  integer    step;

  always @(*) begin
    pick       = last_served;
    pick_valid = 1'b0;
    for (step = 4; step >= 1; step = step - 1)
      if (read_want[(last_served + step[1:0]) & 2'd3]) begin
        pick       = (last_served + step[1:0]) & 2'd3;
        pick_valid = 1'b1;
      end
  end

  wire load = pick_valid && (!req_valid || req_ready) && (tag_count != 5'd16);

  always @(*) begin
    read_grant = 4'd0;
    read_grant[pick] = load;
  end

  // Register the response, then route it by its tag
  reg        rsp_valid_q, rsp_uncorrectable_q;
  reg [63:0] rsp_data_q;
  wire [3:0] rsp_tag = tag_fifo[tag_read];

  always @(posedge clk) begin
    rsp_data_q <= rsp_data;
    rsp_uncorrectable_q  <= rsp_uncorrectable;
    if (rst)
      rsp_valid_q <= 1'b0;
    else
      rsp_valid_q <= rsp_valid;
  end

  always @(posedge clk) begin
    if (rst) begin
      req_valid   <= 1'b0;
      last_served <= 2'd0;
      tag_write   <= 4'd0;
      tag_read    <= 4'd0;
      tag_count   <= 5'd0;
    end else begin
      if (load) begin
        req_valid           <= 1'b1;
        req_addr            <= read_addr[19*pick +: 19];
        last_served         <= pick;
        tag_fifo[tag_write] <= {pick, read_header[pick], read_last[pick]};
        tag_write           <= tag_write + 4'd1;
      end else if (req_ready)
        req_valid <= 1'b0;
      if (rsp_valid_q)
        tag_read <= tag_read + 4'd1;
      tag_count <= tag_count + {4'd0, load} - {4'd0, rsp_valid_q};
    end
  end

  // Port contexts
  genvar port;
  generate
    for (port = 0; port < 4; port = port + 1) begin : port_context
      wire routed = rsp_valid_q && (rsp_tag[3:2] == port);

      release_context #(.PORT(port)) unit (
        .clk(clk), .rst(rst), .flush(flush),
        .cmd_empty(cmd_empty[port]), .cmd_data(cmd_data[64*port +: 64]), .cmd_read(cmd_read[port]),
        .credit_valid(credit_valid[port]), .credit_cost(credit_cost[12*port +: 12]),
        .credit_answer(credit_answer[port]), .credit_grant(credit_grant[port]),
        .charge_done(charge_done[port]),
        .read_want(read_want[port]), .read_addr(read_addr[19*port +: 19]),
        .read_header(read_header[port]), .read_last(read_last[port]), .read_grant(read_grant[port]),
        .rsp_header(routed & rsp_tag[1]), .rsp_data(routed & ~rsp_tag[1]), .rsp_last(rsp_tag[0]),
        .rsp_word(rsp_data_q), .rsp_uncorrectable(rsp_uncorrectable_q),
        .rel_valid(rel_valid[port]), .rel_ready(rel_ready[port]), .rel_data(rel_data[32*port +: 32]),
        .rel_last(rel_last[port]), .rel_bytes(rel_bytes[2*port +: 2]), .rel_len(rel_len[11*port +: 11]),
        .rel_flags(rel_flags[3*port +: 3]), .rel_proto(rel_proto[8*port +: 8]),
        .rel_ulp(rel_ulp[32*port +: 32]),
        .frag_released(frag_released[port]), .drop_egress(drop_egress[port]),
        .drop_poisoned(drop_poisoned[port])
      );
    end
  endgenerate

endmodule

`default_nettype wire
