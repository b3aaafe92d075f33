// Stand-in screen_top: RGMII loopback for testbench bring-up, not the screen
`timescale 1ps/1ps
`default_nettype none
// Keep the helper modules in this one file, so the stand-in swaps in by file.
/* verilator lint_off DECLFILENAME */
// The path reset is asserted asynchronously into RXC and used synchronously in clk.
/* verilator lint_off SYNCASYNCNET */

module screen_top (
  input  wire        osc_125,
  input  wire [3:0]  net_rxc,
  input  wire [15:0] net_rxd,
  input  wire [3:0]  net_rx_ctl,
  output wire [3:0]  net_txc,
  output wire [15:0] net_txd,
  output wire [3:0]  net_tx_ctl,
  input  wire [3:0]  gw_rxc,
  input  wire [15:0] gw_rxd,
  input  wire [3:0]  gw_rx_ctl,
  output wire [3:0]  gw_txc,
  output wire [15:0] gw_txd,
  output wire [3:0]  gw_tx_ctl,
  output wire        net_mdc,
  inout  wire        net_mdio,
  output wire        gw_mdc,
  inout  wire        gw_mdio,
  output wire [3:0]  net_phy_rst_n,
  output wire [3:0]  gw_phy_rst_n,
  input  wire        net_phy_int_n,
  input  wire        gw_phy_int_n,
  output wire [19:0] sram_a,
  inout  wire [35:0] sram_dq,
  output wire        sram_clk,
  output wire        sram_ce_n,
  output wire        sram_we_n,
  output wire        sram_adv_ld_n,
  input  wire        host_sck,
  input  wire        host_cs_n,
  input  wire        host_mosi,
  output wire        host_miso,
  output wire        host_int_n,
  input  wire        host_rst_n
);

  // The oscillator is the transmit and register clock here, so no PLL is needed.
  wire clk = osc_125;

  // Reset from the host pin
  reg [2:0] rst_pipe;
  reg       rst;
  always @(posedge clk or negedge host_rst_n)
    if (!host_rst_n) begin
      rst_pipe <= 3'b111;
      rst <= 1'b1;
    end else begin
      rst_pipe <= {rst_pipe[1:0], 1'b0};
      rst <= rst_pipe[2];
    end

  // Loopback paths: net n to gw n, gw n to net n
  wire [7:0]   path_rxc = {gw_rxc, net_rxc};
  wire [31:0]  path_rxd = {gw_rxd, net_rxd};
  wire [7:0]   path_rx_ctl = {gw_rx_ctl, net_rx_ctl};
  wire [7:0]   path_txc;
  wire [31:0]  path_txd;
  wire [7:0]   path_tx_ctl;
  wire [7:0]   path_reset;
  wire [7:0]   path_running;
  wire [255:0] path_rx_frames;
  wire [255:0] path_tx_frames;

  genvar path;
  generate
    for (path = 0; path < 8; path = path + 1) begin : loop
      standin_loop u_loop (
        .rx_clk     (path_rxc[path]),
        .rx_data    (path_rxd[4*path +: 4]),
        .rx_ctl     (path_rx_ctl[path]),
        .clk        (clk),
        .rst        (rst | path_reset[path]),
        .tx_clk_out (path_txc[path]),
        .tx_data    (path_txd[4*path +: 4]),
        .tx_ctl     (path_tx_ctl[path]),
        .rx_running (path_running[path]),
        .rx_frames  (path_rx_frames[32*path +: 32]),
        .tx_frames  (path_tx_frames[32*path +: 32])
      );
    end
  endgenerate

  // Network RX n leaves on gateway TX n and the other way round
  assign gw_txc = path_txc[3:0];
  assign gw_txd = path_txd[15:0];
  assign gw_tx_ctl = path_tx_ctl[3:0];
  assign net_txc = path_txc[7:4];
  assign net_txd = path_txd[31:16];
  assign net_tx_ctl = path_tx_ctl[7:4];

  standin_regs u_regs (
    .clk            (clk),
    .rst            (rst),
    .host_sck       (host_sck),
    .host_cs_n      (host_cs_n),
    .host_mosi      (host_mosi),
    .host_miso      (host_miso),
    .host_int_n     (host_int_n),
    .net_mdc        (net_mdc),
    .net_mdio       (net_mdio),
    .gw_mdc         (gw_mdc),
    .gw_mdio        (gw_mdio),
    .net_phy_rst_n  (net_phy_rst_n),
    .gw_phy_rst_n   (gw_phy_rst_n),
    .net_phy_int_n  (net_phy_int_n),
    .gw_phy_int_n   (gw_phy_int_n),
    .path_reset     (path_reset),
    .path_running   (path_running),
    .path_rx_frames (path_rx_frames),
    .path_tx_frames (path_tx_frames)
  );

  // Hold the SRAM idle
  assign sram_a = 20'd0;
  assign sram_dq = 36'bz;
  assign sram_clk = 1'b0;
  assign sram_ce_n = 1'b1;
  assign sram_we_n = 1'b1;
  assign sram_adv_ld_n = 1'b0;

endmodule

// One loopback path through a 2,048-entry byte FIFO
module standin_loop (
  input  wire        rx_clk,
  input  wire [3:0]  rx_data,
  input  wire        rx_ctl,
  input  wire        clk,
  input  wire        rst,
  output wire        tx_clk_out,
  output wire [3:0]  tx_data,
  output wire        tx_ctl,
  output wire        rx_running,
  output reg  [31:0] rx_frames,
  output reg  [31:0] tx_frames
);

  // Reset into the receive domain
  reg [2:0] rx_rst_pipe;
  always @(posedge rx_clk or posedge rst)
    if (rst)
      rx_rst_pipe <= 3'b111;
    else
      rx_rst_pipe <= {rx_rst_pipe[1:0], 1'b0};
  wire rx_rst = rx_rst_pipe[2];

  // Capture both RXC edges
  reg [3:0] low_nibble;
  reg       rx_dv;
  reg [3:0] high_nibble;
  reg       rx_ctl_fall;
  always @(posedge rx_clk) begin
    low_nibble <= rx_data;
    rx_dv <= rx_ctl;
  end
  always @(negedge rx_clk) begin
    high_nibble <= rx_data;
    rx_ctl_fall <= rx_ctl;
  end

  // Write {start, er, byte} for every byte with RX_DV
  reg [9:0]  fifo [0:2047];
  reg [11:0] write_ptr;
  reg [11:0] write_gray;
  reg        dv_last;
  reg        toggle;
  always @(posedge rx_clk)
    if (rx_dv)
      fifo[write_ptr[10:0]] <= {~dv_last, rx_dv ^ rx_ctl_fall, high_nibble, low_nibble};

  always @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      write_ptr <= 12'd0;
      write_gray <= 12'd0;
      dv_last <= 1'b0;
      rx_frames <= 32'd0;
      toggle <= 1'b0;
    end else begin
      toggle <= ~toggle;
      dv_last <= rx_dv;
      if (rx_dv) begin
        write_ptr <= write_ptr + 12'd1;
        write_gray <= (write_ptr + 12'd1) ^ ((write_ptr + 12'd1) >> 1);
      end
      if (rx_dv && !dv_last)
        rx_frames <= rx_frames + 32'd1;
    end

  // Bring the write pointer and the clock toggle across
  reg [11:0] gray_meta;
  reg [11:0] gray_sync;
  reg [2:0]  toggle_sync;
  reg [6:0]  idle_count;
  always @(posedge clk) begin
    gray_meta <= write_gray;
    gray_sync <= gray_meta;
    toggle_sync <= {toggle_sync[1:0], toggle};
  end

  always @(posedge clk)
    if (rst)
      idle_count <= 7'd127;
    else if (toggle_sync[2] != toggle_sync[1])
      idle_count <= 7'd0;
    else if (idle_count != 7'd127)
      idle_count <= idle_count + 7'd1;
  assign rx_running = (idle_count < 7'd100);

  reg [11:0] write_sync;
  integer bit_index;
  always @(*) begin
    write_sync[11] = gray_sync[11];
    for (bit_index = 10; bit_index >= 0; bit_index = bit_index - 1)
      write_sync[bit_index] = write_sync[bit_index + 1] ^ gray_sync[bit_index];
  end

  // Send a frame once 16 bytes wait or the input has gone quiet
  reg  [11:0] read_ptr;
  reg  [9:0]  head;
  reg         sending;
  reg  [7:0]  gap;
  reg  [6:0]  stale;
  reg  [7:0]  tx_byte;
  reg         tx_en;
  reg         tx_er;
  wire [11:0] count = write_sync - read_ptr;
  wire        have = (count != 12'd0);
  wire        start = !sending && have && gap >= 8'd12 && (count >= 12'd16 || stale == 7'd127);
  wire        more = sending && have && !head[9];
  wire        consume = start | more;
  wire [11:0] read_next = read_ptr + {11'd0, consume};

  always @(posedge clk)
    head <= fifo[read_next[10:0]];

  always @(posedge clk)
    if (rst) begin
      read_ptr <= 12'd0;
      sending <= 1'b0;
      gap <= 8'd0;
      stale <= 7'd0;
      tx_byte <= 8'd0;
      tx_en <= 1'b0;
      tx_er <= 1'b0;
      tx_frames <= 32'd0;
    end else begin
      read_ptr <= read_next;
      sending <= consume;
      tx_byte <= consume ? head[7:0] : 8'd0;
      tx_en <= consume;
      tx_er <= consume & head[8];
      if (consume)
        gap <= 8'd0;
      else if (gap != 8'd255)
        gap <= gap + 8'd1;
      if (!have || sending)
        stale <= 7'd0;
      else if (stale != 7'd127)
        stale <= stale + 7'd1;
      if (start)
        tx_frames <= tx_frames + 32'd1;
    end

  // Forward the clock edge-aligned; the PHY adds the TX delay
  assign tx_clk_out = clk;
  assign tx_data = clk ? tx_byte[3:0] : tx_byte[7:4];
  assign tx_ctl = clk ? tx_en : (tx_en ^ tx_er);

endmodule

// SPI register target, counters and one MDIO master shared by both buses
module standin_regs (
  input  wire         clk,
  input  wire         rst,
  input  wire         host_sck,
  input  wire         host_cs_n,
  input  wire         host_mosi,
  output wire         host_miso,
  output wire         host_int_n,
  output wire         net_mdc,
  inout  wire         net_mdio,
  output wire         gw_mdc,
  inout  wire         gw_mdio,
  output wire [3:0]   net_phy_rst_n,
  output wire [3:0]   gw_phy_rst_n,
  input  wire         net_phy_int_n,
  input  wire         gw_phy_int_n,
  output wire [7:0]   path_reset,
  input  wire [7:0]   path_running,
  input  wire [255:0] path_rx_frames,
  input  wire [255:0] path_tx_frames
);

  // Synchronize the host pins
  reg [2:0] sck_sync;
  reg [1:0] cs_sync;
  reg [1:0] mosi_sync;
  reg [1:0] int_sync_net;
  reg [1:0] int_sync_gw;
  always @(posedge clk) begin
    sck_sync <= {sck_sync[1:0], host_sck};
    cs_sync <= {cs_sync[0], host_cs_n};
    mosi_sync <= {mosi_sync[0], host_mosi};
    int_sync_net <= {int_sync_net[0], net_phy_int_n};
    int_sync_gw <= {int_sync_gw[0], gw_phy_int_n};
  end
  wire selected = !cs_sync[1];
  wire sck_rise = selected && sck_sync[2:1] == 2'b01;
  wire sck_fall = selected && sck_sync[2:1] == 2'b10;

  // Register file from MIN_FIRST to IRQ_ENABLE
  reg  [31:0] control;
  reg  [31:0] settings [0:16];
  reg  [31:0] mdio_status;
  wire [1:0]  irq_status = {~int_sync_gw[1], ~int_sync_net[1]};

  function [31:0] counter_value;
    input [15:0] address;
    reg   [2:0]  path;
    begin
      counter_value = 32'd0;
      path = {address[10], address[9:8]};
      if (address[15:12] == 4'h1 && address[11] == 1'b0) begin
        if (address[7:0] == 8'd0)
          counter_value = path_rx_frames[32*path +: 32];
        if (!address[10] && address[7:0] == 8'd116)
          counter_value = path_tx_frames[32*path +: 32];
        if (address[10] && address[7:0] == 8'd28)
          counter_value = path_tx_frames[32*path +: 32];
      end
    end
  endfunction

  function [31:0] read_value;
    input [15:0] address;
    begin
      case (address)
        16'h0000: read_value = 32'h49505346;
        16'h0004: read_value = 32'h00020000;
        16'h0008: read_value = control;
        16'h000C: read_value = {16'd0, path_running, 6'd0, 2'b11};
        16'h0044: read_value = mdio_status;
        16'h004C: read_value = {30'd0, irq_status};
        default:
          if (address >= 16'h0010 && address <= 16'h0050)
            read_value = settings[address[6:2] - 5'd4];
          else
            read_value = counter_value(address);
      endcase
    end
  endfunction

  // SPI frame: command, address, then words
  reg [2:0]  bit_count;
  reg [7:0]  byte_count;
  reg [6:0]  shift_in;
  reg [7:0]  command;
  reg [15:0] address;
  reg [31:0] write_word;
  reg [31:0] shift_out;
  reg [4:0]  out_count;
  reg        miso_bit;
  reg        write_strobe;
  reg [15:0] write_address;
  wire [7:0] byte_in = {shift_in[6:0], mosi_sync[1]};

  always @(posedge clk)
    if (rst || !selected) begin
      bit_count <= 3'd0;
      byte_count <= 8'd0;
      out_count <= 5'd0;
      write_strobe <= 1'b0;
      miso_bit <= 1'b0;
    end else begin
      write_strobe <= 1'b0;
      if (sck_rise) begin
        shift_in <= byte_in[6:0];
        bit_count <= bit_count + 3'd1;
        if (bit_count == 3'd7) begin
          if (byte_count != 8'd255)
            byte_count <= byte_count + 8'd1;
          case (byte_count)
            8'd0: command <= byte_in;
            8'd1: address[15:8] <= byte_in;
            8'd2: begin
              address[7:0] <= byte_in;
              shift_out <= read_value({address[15:8], byte_in});
            end
            default: ;
          endcase
          if (command == 8'h02 && byte_count >= 8'd3) begin
            write_word <= {write_word[23:0], byte_in};
            if (byte_count[1:0] == 2'b10) begin
              write_strobe <= 1'b1;
              write_address <= address;
              address <= address + 16'd4;
            end
          end
        end
      end
      if (sck_fall && command == 8'h03 && byte_count >= 8'd4) begin
        miso_bit <= shift_out[31];
        out_count <= out_count + 5'd1;
        if (out_count == 5'd31) begin
          shift_out <= read_value(address + 16'd4);
          address <= address + 16'd4;
        end else begin
          shift_out <= {shift_out[30:0], 1'b0};
        end
      end
    end

  assign host_miso = host_cs_n ? 1'bz : miso_bit;

  // Register writes and the MDIO engine
  reg [5:0]  mdc_divider;
  reg        mdio_busy;
  reg        mdio_bus;
  reg        mdio_read;
  reg [63:0] mdio_frame;
  reg [6:0]  mdio_bit;
  reg        mdc;
  reg        mdio_out;
  reg        mdio_drive;
  reg [15:0] mdio_data;
  wire       mdio_in = mdio_bus ? gw_mdio : net_mdio;
  integer    index;

  always @(posedge clk)
    if (rst) begin
      control <= 32'd0;
      settings[0] <= 32'd256;
      settings[1] <= 32'd10;
      settings[2] <= 32'd6667;
      settings[3] <= 32'd53336;
      settings[4] <= 32'd80;
      settings[5] <= 32'd2621440;
      settings[6] <= 32'd73728;
      settings[7] <= 32'd4096;
      settings[8] <= 32'h9E3779B9;
      settings[9] <= 32'h7F4A7C15;
      settings[10] <= 32'h85EBCA6B;
      settings[11] <= 32'hC2B2AE35;
      for (index = 12; index < 17; index = index + 1)
        settings[index] <= 32'd0;
      mdio_status <= 32'd0;
      mdio_busy <= 1'b0;
      mdio_bus <= 1'b0;
      mdio_read <= 1'b0;
      mdio_frame <= 64'd0;
      mdio_bit <= 7'd0;
      mdc_divider <= 6'd0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_drive <= 1'b0;
      mdio_data <= 16'd0;
    end else begin
      control[0] <= 1'b0;
      if (write_strobe) begin
        if (write_address == 16'h0008)
          control <= {16'd0, write_word[15:8], 7'd0, write_word[0]};
        else if (write_address == 16'h0014)
          settings[1] <= (write_word < 32'd1) ? 32'd1 : (write_word > 32'd25) ? 32'd25 : write_word;
        else if (write_address >= 16'h0010 && write_address <= 16'h0050
                 && write_address != 16'h0044 && write_address != 16'h004C)
          settings[write_address[6:2] - 5'd4] <= write_word;
        if (write_address == 16'h0040 && !mdio_busy) begin
          mdio_busy <= 1'b1;
          mdio_bus <= write_word[30];
          mdio_read <= write_word[29:28] == 2'b10;
          mdio_frame <= {32'hFFFFFFFF, 2'b01, write_word[29:28], write_word[25:21], write_word[20:16],
                         (write_word[29:28] == 2'b10) ? 2'b11 : 2'b10, write_word[15:0]};
          mdio_bit <= 7'd0;
          mdc_divider <= 6'd0;
          mdio_status[31] <= 1'b1;
        end
      end

      // Run MDC at clk / 50 and change MDIO on its falling edge
      if (mdio_busy) begin
        mdc_divider <= (mdc_divider == 6'd49) ? 6'd0 : mdc_divider + 6'd1;
        if (mdc_divider == 6'd0) begin
          mdc <= 1'b0;
          if (mdio_bit == 7'd64) begin
            mdio_busy <= 1'b0;
            mdio_drive <= 1'b0;
            mdio_status <= {16'd0, mdio_read ? mdio_data : 16'd0};
          end else begin
            mdio_out <= mdio_frame[63];
            mdio_drive <= !(mdio_read && mdio_bit >= 7'd46);
            mdio_frame <= {mdio_frame[62:0], 1'b1};
          end
        end
        if (mdc_divider == 6'd25) begin
          mdc <= 1'b1;
          if (mdio_bit >= 7'd48)
            mdio_data <= {mdio_data[14:0], mdio_in};
          mdio_bit <= mdio_bit + 7'd1;
        end
      end else begin
        mdc <= 1'b0;
      end
    end

  assign net_mdc = mdc & ~mdio_bus;
  assign gw_mdc = mdc & mdio_bus;
  assign net_mdio = (mdio_drive && !mdio_bus) ? mdio_out : 1'bz;
  assign gw_mdio = (mdio_drive && mdio_bus) ? mdio_out : 1'bz;

  // PHY resets, port resets and the interrupt
  assign net_phy_rst_n = ~settings[14][3:0];
  assign gw_phy_rst_n = ~settings[14][7:4];
  assign path_reset = {control[15:12], control[11:8]};
  assign host_int_n = ~|(irq_status & settings[16][1:0]);

endmodule

`default_nettype wire
