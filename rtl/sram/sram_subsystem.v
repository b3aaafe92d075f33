// External SRAM subsystem
`default_nettype none

module sram_subsystem #(
  parameter WRITE_TO_READ_GAP = 1
) (
  input  wire         core_clk,
  input  wire         core_rst,
  output wire         core_peer_ack,
  input  wire         sram_clk,
  input  wire         sram_rst,
  output wire         sram_peer_ack,

  input  wire [3:0]   head_valid,
  input  wire [335:0] head_data,
  output wire [3:0]   head_read,
  output wire [3:0]   rsp_valid,
  output wire [63:0]  rsp_data,
  output wire         rsp_corrected,
  output wire         rsp_uncorrectable,
  output wire         sram_corrected,
  output wire         sram_uncorrectable,

  output wire [19:0]  sram_a,
  inout  wire [35:0]  sram_dq,
  output wire         sram_clk_out,
  output wire         sram_ce_n,
  output wire         sram_we_n,
  output wire         sram_adv_ld_n
);

  // A shallow queue fits in LUT RAM, whose registered read is far faster
  // than a block RAM output at sram_clk.
  localparam QUEUE_ADDR_BITS = 5;

  // Core side
  wire                     queue_wr_en, queue_wr_ready;
  wire [83:0]              queue_wr_data;
  wire [QUEUE_ADDR_BITS:0] queue_wr_free;
  wire                     reply_rd_en, reply_rd_empty, reply_rd_ready;
  wire [65:0]              reply_rd_data;

  sram_arbiter #(.QUEUE_ADDR_BITS(QUEUE_ADDR_BITS)) arbiter (
    .clk                (core_clk),
    .rst                (core_rst),
    .head_valid         (head_valid),
    .head_data          (head_data),
    .head_read          (head_read),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_corrected      (rsp_corrected),
    .rsp_uncorrectable  (rsp_uncorrectable),
    .sram_corrected     (sram_corrected),
    .sram_uncorrectable (sram_uncorrectable),
    .queue_wr_en        (queue_wr_en),
    .queue_wr_data      (queue_wr_data),
    .queue_wr_free      (queue_wr_free),
    .queue_wr_ready     (queue_wr_ready),
    .reply_rd_en        (reply_rd_en),
    .reply_rd_data      (reply_rd_data),
    .reply_rd_empty     (reply_rd_empty),
    .reply_rd_ready     (reply_rd_ready)
  );

  // SRAM side
  wire        cmd_valid, cmd_write, wr_enable;
  wire [19:0] cmd_addr;
  wire [35:0] wr_data, rd_data;

  // Relay read data to the decoder
  // The data pins span the whole top edge while the decoder needs all 72
  // bits together, so one register stage sits between the capture registers
  // at the pads and the decoder. It adds one cycle to the read latency.
  reg [35:0] read_relay;

  always @(posedge sram_clk)
    read_relay <= rd_data;

  sram_ctrl #(
    .QUEUE_ADDR_BITS   (QUEUE_ADDR_BITS),
    .REPLY_ADDR_BITS   (7),
    .READ_LATENCY      (6),
    .WRITE_TO_READ_GAP (WRITE_TO_READ_GAP)
  ) ctrl (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .queue_wr_en    (queue_wr_en),
    .queue_wr_data  (queue_wr_data),
    .queue_wr_free  (queue_wr_free),
    .queue_wr_ready (queue_wr_ready),
    .reply_rd_en    (reply_rd_en),
    .reply_rd_data  (reply_rd_data),
    .reply_rd_empty (reply_rd_empty),
    .reply_rd_ready (reply_rd_ready),
    .core_peer_ack  (core_peer_ack),
    .sram_clk       (sram_clk),
    .sram_rst       (sram_rst),
    .sram_peer_ack  (sram_peer_ack),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .wr_enable      (wr_enable),
    .wr_data        (wr_data),
    .rd_data        (read_relay)
  );

  sram_phy phy (
    .clk           (sram_clk),
    .rst           (sram_rst),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .wr_enable     (wr_enable),
    .wr_data       (wr_data),
    .rd_data       (rd_data),
    .sram_a        (sram_a),
    .sram_dq       (sram_dq),
    .sram_clk      (sram_clk_out),
    .sram_ce_n     (sram_ce_n),
    .sram_we_n     (sram_we_n),
    .sram_adv_ld_n (sram_adv_ld_n)
  );

endmodule

`default_nettype wire
