// Return path checks
`default_nettype none

module return_check #(
  parameter FREE_BITS = 11
) (
  input  wire                 clk,
  input  wire                 rst,

  input  wire                 in_valid,
  input  wire [35:0]          in_data,

  output reg                  wr_en,
  output reg  [35:0]          wr_data,
  output reg                  wr_commit,
  output reg                  wr_rewind,
  input  wire [FREE_BITS-1:0] wr_free,
  input  wire                 wr_ready,

  output wire [7:0]           frames_gray,
  output wire [7:0]           fcs_errors_gray,
  output wire [7:0]           errors_gray,
  output wire [7:0]           runts_gray,
  output wire [7:0]           giants_gray,
  output wire [7:0]           forwarded_gray,
  output wire [7:0]           shim_drops_gray,
  output wire [7:0]           overflows_gray
);

  localparam [3:0] TAG_SOF = 4'h1;
  localparam [3:0] TAG_EOF = 4'h8;

  localparam [15:0] ETHERTYPE_SHIM  = 16'h88B5;
  localparam [15:0] ETHERTYPE_CTAG  = 16'h8100;
  localparam [15:0] ETHERTYPE_STAG  = 16'h88A8;

  wire [3:0]  tag = in_data[35:32];
  wire [15:0] type_field = in_data[15:0];
  wire        is_vlan = type_field == ETHERTYPE_CTAG || type_field == ETHERTYPE_STAG;
  wire        is_frame_word = tag == 4'h2 || tag[3:2] == 2'b01;

  // Frame state
  reg       in_frame;
  reg [2:0] word_index;
  reg       one_tag, two_tags, shim, no_room;

  // Count the write already on its way as used
  wire full = wr_free <= 1;

  // Decision at EOF, first matching reason only
  wire        fcs_ok    = in_data[31];
  wire        rx_error  = in_data[30];
  wire        truncated = in_data[29];
  wire        overflow  = in_data[28];
  wire [15:0] length    = in_data[15:0];

  reg count_frame, count_fcs, count_error, count_runt, count_giant;
  reg count_forward, count_shim, count_overflow;

  always @(posedge clk) begin
    wr_en          <= 1'b0;
    wr_commit      <= 1'b0;
    wr_rewind      <= 1'b0;
    count_frame    <= 1'b0;
    count_fcs      <= 1'b0;
    count_error    <= 1'b0;
    count_runt     <= 1'b0;
    count_giant    <= 1'b0;
    count_forward  <= 1'b0;
    count_shim     <= 1'b0;
    count_overflow <= 1'b0;

    if (rst || !wr_ready) begin
      in_frame <= 1'b0;
    end else if (in_valid) begin

      // Start a frame
      if (tag == TAG_SOF) begin
        in_frame      <= 1'b1;
        word_index    <= 3'd0;
        one_tag       <= 1'b0;
        two_tags      <= 1'b0;
        shim          <= 1'b0;
        no_room       <= 1'b0;
      end

      // Store frame words and look for the shim EtherType
      if (in_frame && is_frame_word) begin
        if (full || no_room)
          no_room <= 1'b1;
        else begin
          wr_en   <= 1'b1;
          wr_data <= in_data;
        end
        if (word_index != 3'd7) word_index <= word_index + 1'b1;
        if (word_index == 3'd3) begin
          one_tag <= is_vlan;
          if (type_field == ETHERTYPE_SHIM) shim <= 1'b1;
        end
        if (word_index == 3'd4 && one_tag) begin
          two_tags <= is_vlan;
          if (type_field == ETHERTYPE_SHIM) shim <= 1'b1;
        end
        if (word_index == 3'd5 && two_tags && type_field == ETHERTYPE_SHIM)
          shim <= 1'b1;
      end

      // Decide at the status word
      if (in_frame && tag == TAG_EOF) begin
        in_frame    <= 1'b0;
        count_frame <= 1'b1;
        if (shim)
          count_shim <= 1'b1;
        else if (!fcs_ok)
          count_fcs <= 1'b1;
        else if (rx_error)
          count_error <= 1'b1;
        else if (length < 16'd64)
          count_runt <= 1'b1;
        else if (length > 16'd1526 || truncated)
          count_giant <= 1'b1;
        else if (no_room || overflow)
          count_overflow <= 1'b1;
        else
          count_forward <= 1'b1;

        if (!shim && fcs_ok && !rx_error && length >= 16'd64 && length <= 16'd1526
            && !truncated && !no_room && !overflow)
          wr_commit <= 1'b1;
        else
          wr_rewind <= 1'b1;
      end
    end
  end

  // Counts for the core
  gray_counter #(.WIDTH(8)) frames_counter (
    .clk(clk), .rst(rst), .event_in(count_frame), .gray(frames_gray));
  gray_counter #(.WIDTH(8)) fcs_counter (
    .clk(clk), .rst(rst), .event_in(count_fcs), .gray(fcs_errors_gray));
  gray_counter #(.WIDTH(8)) error_counter (
    .clk(clk), .rst(rst), .event_in(count_error), .gray(errors_gray));
  gray_counter #(.WIDTH(8)) runt_counter (
    .clk(clk), .rst(rst), .event_in(count_runt), .gray(runts_gray));
  gray_counter #(.WIDTH(8)) giant_counter (
    .clk(clk), .rst(rst), .event_in(count_giant), .gray(giants_gray));
  gray_counter #(.WIDTH(8)) forward_counter (
    .clk(clk), .rst(rst), .event_in(count_forward), .gray(forwarded_gray));
  gray_counter #(.WIDTH(8)) shim_counter (
    .clk(clk), .rst(rst), .event_in(count_shim), .gray(shim_drops_gray));
  gray_counter #(.WIDTH(8)) overflow_counter (
    .clk(clk), .rst(rst), .event_in(count_overflow), .gray(overflows_gray));

endmodule

`default_nettype wire
