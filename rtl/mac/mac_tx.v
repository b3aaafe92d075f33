// Transmit MAC
`default_nettype none

module mac_tx #(
  parameter CT_COUNT_BITS = 13,
  parameter FRAG_COUNT_BITS = 11
) (
  input  wire                       clk,
  input  wire                       rst,

  input  wire [35:0]                ct_data,
  input  wire                       ct_empty,
  input  wire [CT_COUNT_BITS-1:0]   ct_count,
  input  wire                       ct_ready,
  output wire                       ct_read,

  input  wire [35:0]                frag_data,
  input  wire                       frag_empty,
  input  wire [FRAG_COUNT_BITS-1:0] frag_count,
  input  wire                       frag_ready,
  output wire                       frag_read,

  input  wire                       undecided_long,

  output reg  [7:0]                 tx_data,
  output reg                        tx_enable,
  output reg                        tx_error,

  output wire [7:0]                 frames_gray,
  output wire [7:0]                 underruns_gray
);

  localparam [3:0] TAG_DATA  = 4'h2;
  localparam [3:0] TAG_ABORT = 4'hF;

  localparam [2:0] IDLE     = 3'd0;
  localparam [2:0] PREAMBLE = 3'd1;
  localparam [2:0] SEND     = 3'd2;
  localparam [2:0] TAIL     = 3'd3;
  localparam [2:0] GAP      = 3'd4;

  // Synchronize undecided_long
  (* async_reg = "true" *) reg undecided_meta;
  reg undecided_sync;

  always @(posedge clk) begin
    undecided_meta <= undecided_long;
    undecided_sync <= undecided_meta;
  end

  // Shorten the gap while the backlog is above 1,024 bytes
  reg backlog;

  always @(posedge clk)
    backlog <= ({{(CT_COUNT_BITS+1-FRAG_COUNT_BITS){1'b0}}, frag_count}
                + {1'b0, ct_count}) > 256;

  // Selected source
  reg         from_frag;
  wire [35:0] head = from_frag ? frag_data : ct_data;
  wire        head_empty = from_frag ? frag_empty : ct_empty;
  wire        head_ready = from_frag ? frag_ready : ct_ready;

  // Frame state
  reg [2:0]  state;
  reg [3:0]  count;
  reg [35:0] word;
  reg [1:0]  byte_index;
  reg        frame_done, frame_failed;

  wire [3:0] word_tag = word[35:32];
  wire       word_is_last = word_tag[3:2] == 2'b01;
  wire       word_is_data = word_tag == TAG_DATA;
  wire [1:0] last_index = word_is_last ? word_tag[1:0] : 2'd3;
  wire       word_end = byte_index == last_index;
  wire       head_ends = head[35:34] == 2'b01 || head[35:32] == TAG_ABORT;

  // Fetch a word at the end of the preamble, after each full DATA word, and
  // every cycle of the error tail. Only local state and the empty flag decide,
  // so the source data feeds nothing but the word register.
  wire fetch = head_ready && !head_empty &&
               ((state == PREAMBLE && count == 4'd7) ||
                (state == SEND && word_is_data && word_end) ||
                state == TAIL);

  assign ct_read   = fetch & ~from_frag;
  assign frag_read = fetch & from_frag;

  // A frame is on the wire, with more of it still to come
  wire in_frame = tx_enable && (state == PREAMBLE || state == SEND || state == TAIL);

  always @(posedge clk) begin
    frame_done   <= 1'b0;
    frame_failed <= 1'b0;

    if (rst) begin
      // End a frame cut by the reset with one byte of TX_ER, so that the PHY
      // cannot pass on what was sent of it as a shorter good frame
      state     <= IDLE;
      tx_enable <= in_frame;
      tx_error  <= in_frame;
      tx_data   <= 8'h00;
      from_frag <= 1'b0;
    end else begin
      if (fetch) word <= head;

      case (state)
        IDLE: begin
          tx_enable <= 1'b0;
          tx_error  <= 1'b0;
          count     <= 4'd0;
          if (ct_ready && !ct_empty) begin
            from_frag <= 1'b0;
            state     <= PREAMBLE;
          end else if (frag_ready && !frag_empty && !undecided_sync) begin
            from_frag <= 1'b1;
            state     <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          tx_enable  <= 1'b1;
          tx_data    <= (count == 4'd7) ? 8'hD5 : 8'h55;
          count      <= count + 1'b1;
          byte_index <= 2'd2;
          if (count == 4'd7 && !fetch) begin
            tx_error     <= 1'b1;
            state        <= GAP;
            count        <= 4'd0;
            frame_done   <= 1'b1;
            frame_failed <= 1'b1;
          end else if (count == 4'd7)
            state <= SEND;
        end

        SEND: begin
          tx_data    <= word[31 - 8*byte_index -: 8];
          byte_index <= byte_index + 1'b1;
          if (!head_ready && !word_is_last) begin
            // source flushed: nothing of this frame is left to discard
            tx_error     <= 1'b1;
            state        <= GAP;
            count        <= 4'd0;
            frame_done   <= 1'b1;
            frame_failed <= 1'b1;
          end else if (word_tag == TAG_ABORT || !(word_is_data || word_is_last)) begin
            tx_error     <= 1'b1;
            state        <= GAP;
            count        <= 4'd0;
            frame_done   <= 1'b1;
            frame_failed <= 1'b1;
          end else if (word_end && word_is_last) begin
            state      <= GAP;
            count      <= 4'd0;
            frame_done <= 1'b1;
          end else if (word_end && !fetch) begin
            // underrun: error out the rest of this frame
            state <= TAIL;
          end
        end

        TAIL: begin
          tx_enable <= 1'b1;
          tx_error  <= 1'b1;
          if (!head_ready || (fetch && head_ends)) begin
            state        <= GAP;
            count        <= 4'd0;
            frame_done   <= 1'b1;
            frame_failed <= 1'b1;
          end
        end

        default: begin
          tx_enable <= 1'b0;
          tx_error  <= 1'b0;
          count     <= count + 1'b1;
          // the output register adds two idle byte times to the count
          if (count == (backlog ? 4'd9 : 4'd10))
            state <= IDLE;
        end
      endcase
    end
  end

  // Frame counts for the core
  gray_counter #(.WIDTH(8)) frames_counter (
    .clk(clk), .rst(rst), .event_in(frame_done), .gray(frames_gray));

  gray_counter #(.WIDTH(8)) underruns_counter (
    .clk(clk), .rst(rst), .event_in(frame_failed), .gray(underruns_gray));

endmodule

`default_nettype wire
