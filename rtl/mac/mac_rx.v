// Receive MAC
`default_nettype none

module mac_rx #(
  parameter FREE_BITS = 10
) (
  input  wire                 clk,
  input  wire                 rst,

  input  wire [7:0]           rx_data,
  input  wire                 rx_valid,
  input  wire                 rx_error,

  input  wire [9:0]           gtime_gray,

  output reg                  wr_en,
  output reg  [35:0]          wr_data,
  input  wire [FREE_BITS-1:0] wr_free,
  input  wire                 wr_ready,

  output reg                  frame_lost,

  // Bits 31:4 of the byte stamp, Gray-coded for the budget stage in core_clk
  output reg  [27:0]          stamp_gray
);

  localparam [3:0] TAG_SOF  = 4'h1;
  localparam [3:0] TAG_DATA = 4'h2;
  localparam [3:0] TAG_LAST = 4'h4;
  localparam [3:0] TAG_EOF  = 4'h8;

  localparam [10:0] MAX_STORED = 11'd1536;
  localparam [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  localparam [1:0] IDLE     = 2'd0;
  localparam [1:0] PREAMBLE = 2'd1;
  localparam [1:0] BODY     = 2'd2;
  localparam [1:0] DISCARD  = 2'd3;

  // Byte stamp
  reg [31:0] stamp;

  always @(posedge clk)
    if (rst) stamp <= 32'd0;
    else stamp <= stamp + 1'b1;

  // Gray-code bits 31:4 of the stamp
  always @(posedge clk)
    if (rst) stamp_gray <= 28'd0;
    else stamp_gray <= stamp[31:4] ^ {1'b0, stamp[31:5]};

`ifndef SYNTHESIS
  gray_step_check #(.WIDTH(28)) stamp_gray_step (.clk(clk), .rst(rst), .gray(stamp_gray));
`endif

  // Synchronize gtime
  (* async_reg = "true" *) reg [9:0] gtime_meta;
  reg [9:0] gtime_sync;

  always @(posedge clk) begin
    gtime_meta <= gtime_gray;
    gtime_sync <= gtime_meta;
  end

  function [9:0] gray_to_binary;
    input [9:0] gray;
    integer i;
    begin
      gray_to_binary[9] = gray[9];
      for (i = 8; i >= 0; i = i - 1)
        gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
    end
  endfunction

  // Frame check sequence
  reg  [31:0] crc;
  wire [31:0] crc_next;

  crc32 #(.BYTES(1)) fcs (
    .crc_in(crc), .data(rx_data), .count(3'd1), .crc_out(crc_next));

  // Keep room for LAST and EOF after every DATA word
  // The flag is a cycle old and wr_free leaves out the write in the output
  // register, so up to three writes are missing from it. The threshold adds
  // those three to the two words that LAST and EOF need.
  reg room;

  always @(posedge clk)
    room <= wr_free >= 5;

  // Hold off frames that started in reset
  // RX_DV reaches this MAC three cycles after the pins, and its reset ends a
  // cycle after the domain reset, so for two cycles after the reset RX_DV
  // still shows bytes that arrived in reset. A frame seen then is discarded
  // whole, or it would be entered at a 0xD5 byte inside it.
  reg [1:0] settling;

  always @(posedge clk)
    if (rst) settling <= 2'b11;
    else settling <= {settling[0], 1'b0};

  // Frame state
  reg [1:0]  state;
  reg [31:0] sof_stamp;
  reg [9:0]  sof_gtime;
  reg [31:0] word;
  reg [2:0]  word_bytes;
  reg [10:0] stored;
  reg        started, saw_error, truncated, overflowed;
  reg        eof_pending;

  wire [31:0] eof_status = {crc == CRC_RESIDUE, saw_error, truncated, overflowed,
                            2'b00, sof_gtime, 5'd0, stored};

  always @(posedge clk) begin
    wr_en      <= 1'b0;
    frame_lost <= 1'b0;

    if (rst) begin
      state       <= IDLE;
      eof_pending <= 1'b0;
      started     <= 1'b0;
    end else begin

      // Write the status word after LAST
      if (eof_pending) begin
        wr_en       <= wr_ready;
        wr_data     <= {TAG_EOF, eof_status};
        eof_pending <= 1'b0;
      end

      if (state != BODY)
        crc <= 32'hFFFFFFFF;

      case (state)
        IDLE:
          if (rx_valid) begin
            if (settling[1]) begin
              state <= DISCARD;
            end else if (rx_data == 8'hD5 && !rx_error) begin
              state     <= BODY;
              sof_stamp <= stamp;
              sof_gtime <= gray_to_binary(gtime_sync);
            end else if (rx_data == 8'h55 && !rx_error) begin
              state <= PREAMBLE;
            end else begin
              state <= DISCARD;
            end
          end

        PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_data == 8'hD5 && !rx_error) begin
            state     <= BODY;
            sof_stamp <= stamp;
            sof_gtime <= gray_to_binary(gtime_sync);
          end else if (rx_data != 8'h55 || rx_error)
            state <= DISCARD;

        BODY:
          if (!wr_ready) begin
            // drop the frame while the FIFO flushes
            state   <= DISCARD;
            started <= 1'b0;
          end else if (rx_valid && !started) begin
            // start on the first byte after SFD, so an empty frame leaves nothing
            if (room) begin
              wr_en      <= 1'b1;
              wr_data    <= {TAG_SOF, sof_stamp};
              started    <= 1'b1;
              word       <= {16'h0000, rx_data, 8'h00};
              word_bytes <= 3'd3;
              stored     <= 11'd1;
              crc        <= crc_next;
              saw_error  <= rx_error;
              truncated  <= 1'b0;
              overflowed <= 1'b0;
            end else begin
              state      <= DISCARD;
              frame_lost <= 1'b1;
            end
          end else if (rx_valid) begin
            crc <= crc_next;
            if (rx_error) saw_error <= 1'b1;
            if (stored == MAX_STORED)
              truncated <= 1'b1;
            else if (!overflowed) begin
              if (word_bytes == 3'd4) begin
                if (room) begin
                  wr_en      <= 1'b1;
                  wr_data    <= {TAG_DATA, word};
                  word       <= {rx_data, 24'h000000};
                  word_bytes <= 3'd1;
                  stored     <= stored + 1'b1;
                end else begin
                  // keep the full word for LAST and store nothing more
                  overflowed <= 1'b1;
                end
              end else begin
                word[31 - 8*word_bytes -: 8] <= rx_data;
                word_bytes <= word_bytes + 1'b1;
                stored     <= stored + 1'b1;
              end
            end
          end else begin
            // frame ended
            state <= IDLE;
            if (started) begin
              wr_en       <= 1'b1;
              wr_data     <= {TAG_LAST[3:2], word_bytes[1:0] - 2'd1, word};
              eof_pending <= 1'b1;
              started     <= 1'b0;
            end
          end

        default:
          if (!rx_valid)
            state <= IDLE;
      endcase
    end
  end

endmodule

`default_nettype wire
