// Stand-in ZBT SRAM, 1M x 36, pipelined, for testbench bring-up
`timescale 1ps/1ps
`default_nettype none

// While inject_enable is high, every write to an even address in
// [inject_first, inject_last] stores the data XOR inject_mask.
module zbt_sram (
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

  reg        stage1_valid;
  reg        stage1_write;
  reg [19:0] stage1_address;
  reg        stage2_valid;
  reg        stage2_write;
  reg [19:0] stage2_address;
  reg        drive;
  reg [35:0] read_data;
  reg [19:0] burst_address;
  reg        burst_write;
  reg        burst_valid;

  initial begin
    stage1_valid = 1'b0;
    stage2_valid = 1'b0;
    stage1_write = 1'b0;
    stage2_write = 1'b0;
    stage1_address = 20'd0;
    stage2_address = 20'd0;
    burst_valid = 1'b0;
    burst_write = 1'b0;
    burst_address = 20'd0;
    drive = 1'b0;
    read_data = 36'd0;
    inject_count = 32'd0;
  end

  wire        load = !adv_ld_n;
  wire        issue = load ? !ce_n : burst_valid;
  wire        issue_write = load ? !we_n : burst_write;
  wire [19:0] issue_address = load ? a : {burst_address[19:2], burst_address[1:0] + 2'd1};
  wire        corrupt = inject_enable && !stage2_address[0]
                        && stage2_address >= inject_first && stage2_address <= inject_last;

  // Write data two edges after its address, read data driven after the next edge
  always @(posedge clk) begin
    if (stage2_valid && stage2_write) begin
      memory[stage2_address] <= corrupt ? (dq ^ inject_mask) : dq;
      if (corrupt)
        inject_count <= inject_count + 32'd1;
    end
    drive <= stage1_valid && !stage1_write;
    if (stage2_valid && stage2_write && stage2_address == stage1_address)
      read_data <= corrupt ? (dq ^ inject_mask) : dq;
    else
      read_data <= memory[stage1_address];
    stage2_valid <= stage1_valid;
    stage2_write <= stage1_write;
    stage2_address <= stage1_address;
    stage1_valid <= issue;
    stage1_write <= issue_write;
    stage1_address <= issue_address;
    burst_valid <= issue;
    burst_write <= issue_write;
    burst_address <= issue_address;
  end

  assign dq = drive ? read_data : 36'bz;

endmodule

`default_nettype wire
