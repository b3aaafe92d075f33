// Statistics counters
`default_nettype none

module stats (
  input  wire         clk,
  input  wire         rst,

  input  wire [131:0] net_events,
  input  wire [39:0]  gw_events,
  input  wire [2:0]   global_events,
  input  wire [3:0]   budget_events,

  input  wire         read,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes within a counter are ignored
  input  wire [15:0]  address,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg  [31:0]  read_data,
  output reg          read_ack
);

  localparam LINES = 179;

  // Register the event lines, network counter 33 (drop_source_budget) after
  // each port's first 33
  reg [LINES-1:0] events;

  always @(posedge clk)
    if (rst)
      events <= {LINES{1'b0}};
    else
      events <= {global_events, gw_events,
                 budget_events[3], net_events[131:99], budget_events[2], net_events[98:66],
                 budget_events[1], net_events[65:33], budget_events[0], net_events[32:0]};

  // Decode the counter address into a line
  // Lines: network 34 p + c, gateway 136 + 10 p + c, global 176 + c.
  reg [7:0] request_line;
  reg       request_mapped;

  always @(*) begin
    request_line   = 8'd0;
    request_mapped = 1'b0;
    if (address[15:12] == 4'h1) begin
      case (address[11:10])
        2'b00: begin
          request_line   = {1'b0, address[9:8], 5'd0} + {5'd0, address[9:8], 1'b0} + {2'd0, address[7:2]};
          request_mapped = address[7:2] < 6'd34;
        end
        2'b01: begin
          request_line   = 8'd136 + {3'd0, address[9:8], 3'd0} + {5'd0, address[9:8], 1'b0} + {2'd0, address[7:2]};
          request_mapped = address[7:2] < 6'd10;
        end
        2'b10: begin
          request_line   = 8'd176 + {6'd0, address[3:2]};
          request_mapped = (address[9:2] < 8'd3);
        end
        default: ;
      endcase
    end
  end

  // Track the host read, which takes the read port in its first cycle
  reg       host_reading;
  reg       host_mapped;

  always @(posedge clk) begin
    if (rst)
      host_reading <= 1'b0;
    else
      host_reading <= read;
    if (read)
      host_mapped <= request_mapped;
  end

  // Pre-counters
  // Each line has an 8-bit maximal LFSR (x^8 + x^6 + x^5 + x^4 + 1, XNOR
  // form, period 255) that runs freely. It costs one LUT where a binary
  // counter needs a carry chain. The scanner turns the state back into a
  // position through a table and adds the growth since its last visit,
  // modulo 255, so no pre-counter is ever cleared.
  function [7:0] lfsr_step;
    input [7:0] state;
    lfsr_step = {state[6:0], ~(state[7] ^ state[5] ^ state[4] ^ state[3])};
  endfunction

  reg [8*LINES-1:0] pre_count;

  genvar line;
  generate
    for (line = 0; line < LINES; line = line + 1) begin : pre_counter
      always @(posedge clk)
        if (rst)
          pre_count[8*line +: 8] <= 8'd0;
        else if (events[line])
          pre_count[8*line +: 8] <= lfsr_step(pre_count[8*line +: 8]);
    end
  endgenerate

  // Scanner
  // The lines are split over two banks (line = 2 index + bank), each with its
  // own counter memory, so every line is visited once per 90 cycles (plus
  // one for each host read) and a count reaches the memory about 1 us after
  // its event. Every memory output is registered before it is used, because
  // the block RAM clock-to-out takes half the cycle.
  localparam BANKS = 2;
  localparam [6:0] LAST_INDEX = 7'd89;

  reg  [6:0] scan_index, taken_index;
  reg  [6:0] index_b, index_c, index_d, index_e;
  reg        scan_taken, valid_b, valid_c, valid_d, valid_e;
  reg        first_pass;
  reg        stepped;
  reg  [5:0] settled;
  reg        host_bank;
  wire       scan_step = ~read;
  wire [6:0] memory_read_index = read ? request_line[7:1] : scan_index;
  wire [6:0] scan_after = (scan_index == LAST_INDEX) ? 7'd0 : scan_index + 7'd1;
  localparam GROUPS = 12;

  reg [31:0] memory_data [0:BANKS-1];
  reg [7:0]  taken_state [0:BANKS-1];
  reg [7:0]  position [0:BANKS-1];

  // Position table, one read port per bank
  (* ram_style = "block" *) reg [7:0] position_table [0:255];
  reg [7:0] table_walk;
  integer   step;

  initial begin
    table_walk = 8'd0;
    for (step = 0; step < 256; step = step + 1)
      position_table[step] = 8'd0;
    for (step = 0; step < 255; step = step + 1) begin
      position_table[table_walk] = step[7:0];
      table_walk = lfsr_step(table_walk);
    end
  end

  always @(posedge clk) begin
    position[0] <= position_table[taken_state[0]];
    position[1] <= position_table[taken_state[1]];
  end

  genvar bank;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : counter_bank
      (* ram_style = "block" *) reg [31:0] counters [0:127];
      (* ram_style = "block" *) reg [7:0]  last_position [0:127];
      reg  [7:0]  last_data;
      reg  [31:0] old_b, old_c, old_d;
      reg  [7:0]  previous_b, previous_c, position_c;
      reg  [7:0]  growth_d;
      reg  [31:0] sum_e;
      wire [8:0]  difference = {1'b0, position_c} - {1'b0, previous_c};

      always @(posedge clk) begin
        if (valid_e)
          counters[index_e] <= sum_e;
        memory_data[bank] <= counters[memory_read_index];

        if (valid_c)
          last_position[index_c] <= position_c;
        last_data <= last_position[scan_index];
      end

      // Pick the state in two steps
      // The pre-counters lie all over the die, so a 90-way choice in one
      // cycle missed core_clk. Each group of eight lines has registers that
      // hold the state of its line at the scan index and at the index after
      // it, and the bank then picks a group. A scan step moves the index, so
      // the bank takes the register of the next index in the cycle after a
      // step and that of the current index otherwise.
      reg [7:0] group_now [0:GROUPS-1];
      reg [7:0] group_next [0:GROUPS-1];

      genvar group;
      for (group = 0; group < GROUPS; group = group + 1) begin : line_group
        wire [63:0] group_lines;

        genvar member;
        for (member = 0; member < 8; member = member + 1) begin : member_line
          localparam integer LINE = 2 * (8 * group + member) + bank;
          if (LINE < LINES) begin : counted
            assign group_lines[8*member +: 8] = pre_count[8*LINE +: 8];
          end else begin : spare
            assign group_lines[8*member +: 8] = 8'd0;
          end
        end

        always @(posedge clk)
          if (rst) begin
            group_now[group]  <= 8'd0;
            group_next[group] <= 8'd0;
          end else begin
            group_now[group]  <= group_lines[8*scan_index[2:0] +: 8];
            group_next[group] <= group_lines[8*scan_after[2:0] +: 8];
          end
      end

      // Take the state, convert it to a position, add the growth
      always @(posedge clk) begin
        if (scan_step)
          taken_state[bank] <= stepped ? group_next[scan_index[6:3]] : group_now[scan_index[6:3]];
        if (scan_taken) begin
          old_b      <= first_pass ? 32'd0 : memory_data[bank];
          previous_b <= first_pass ? 8'd0 : last_data;
        end
        position_c <= position[bank];
        previous_c <= previous_b;
        old_c      <= old_b;
        growth_d   <= difference[7:0] - {7'd0, difference[8]};
        old_d      <= old_c;
        sum_e      <= old_d + {24'd0, growth_d};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (read)
      host_bank <= request_line[0];
    index_b <= taken_index;
    index_c <= index_b;
    index_d <= index_c;
    index_e <= index_d;
    if (rst) begin
      scan_index <= 7'd0;
      stepped    <= 1'b0;
      scan_taken <= 1'b0;
      valid_b    <= 1'b0;
      valid_c    <= 1'b0;
      valid_d    <= 1'b0;
      valid_e    <= 1'b0;
      first_pass <= 1'b1;
      settled    <= 6'd0;
    end else begin
      stepped    <= scan_step;
      scan_taken <= scan_step;
      valid_b    <= scan_taken;
      valid_c    <= valid_b;
      valid_d    <= valid_c;
      valid_e    <= valid_d;
      if (scan_step) begin
        taken_index <= scan_index;
        scan_index  <= scan_after;
      end
      if (scan_taken && taken_index == LAST_INDEX)
        first_pass <= 1'b0;

      // Return zero to the host until the last first-pass write has landed
      settled <= {settled[4:0], ~first_pass};
    end
  end

  // Return the host read
  always @(posedge clk) begin
    read_ack <= 1'b0;
    if (!rst && host_reading) begin
      read_ack  <= 1'b1;
      read_data <= (host_mapped && settled[5]) ? memory_data[host_bank] : 32'd0;
    end
  end

endmodule

`default_nettype wire
