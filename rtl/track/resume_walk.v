// Header-chain walk over one fragment
`default_nettype none

module resume_walk (
  input  wire        clk,
  input  wire        rst,
  input  wire        cancel,

  input  wire        start,
  input  wire [7:0]  start_nh,
  input  wire [12:0] start_x,
  input  wire [12:0] frag_offset,
  input  wire [10:0] frag_data_len,
  input  wire        frag_more,
  input  wire [10:0] frag_data_pos,

  output reg         fetch_valid,
  output reg  [8:0]  fetch_word,
  input  wire        fetch_ready,
  input  wire        word_valid,
  input  wire [31:0] word_data,
  input  wire        word_bad,

  output reg         finish,
  output reg  [1:0]  result,
  output reg  [7:0]  result_nh,
  output reg  [12:0] result_x,
  output reg  [31:0] result_ulp
);

  localparam [1:0] RESULT_PAUSED    = 2'd0;
  localparam [1:0] RESULT_DONE      = 2'd1;
  localparam [1:0] RESULT_MALFORMED = 2'd2;
  localparam [1:0] RESULT_BAD_READ  = 2'd3;

  localparam [1:0] ST_IDLE  = 2'd0;
  localparam [1:0] ST_STEP  = 2'd1;
  localparam [1:0] ST_FETCH = 2'd2;
  localparam [1:0] ST_WAIT  = 2'd3;

  reg [1:0]  state;
  reg [7:0]  nh;
  reg [12:0] x;
  reg [12:0] offset;
  reg [10:0] data_len;
  reg        more;
  reg [10:0] data_pos;

  wire is_extension = (nh == 8'd0) || (nh == 8'd43) || (nh == 8'd60) || (nh == 8'd51) ||
                      (nh == 8'd135) || (nh == 8'd139) || (nh == 8'd140);

  // Bytes needed by this step, counted from the start of the fragment's data
  wire [12:0] units_in   = x - offset;
  wire [16:0] byte_in    = {units_in, 3'b000} + (is_extension ? 17'd2 : 17'd4);
  wire        past_end   = (byte_in > {6'd0, data_len});
  /* verilator lint_off UNUSEDSIGNAL */
  // A fetch is made only inside the frame, which ends below byte 2048
  wire [16:0] frame_byte = {6'd0, data_pos} + {1'b0, units_in, 3'b000};
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the fetched word
  // It comes straight from a block RAM output or the SRAM reply path, and
  // the step logic below is too deep to follow either in the same cycle.
  reg        word_seen;
  reg        word_seen_bad;
  reg [31:0] word;

  always @(posedge clk) begin
    word_seen     <= word_valid & ~(rst | cancel);
    word_seen_bad <= word_bad;
    word          <= word_data;
  end

  wire [7:0]  next_nh     = word[31:24];
  wire [7:0]  header_len  = word[23:16];
  wire [12:0] advance     = (nh == 8'd51) ? {6'd0, header_len[7:1]} + 13'd1 : {5'd0, header_len} + 13'd1;

  always @(posedge clk) begin
    finish <= 1'b0;

    case (state)
      ST_IDLE: begin
        if (start) begin
          nh       <= start_nh;
          x        <= start_x;
          offset   <= frag_offset;
          data_len <= frag_data_len;
          more     <= frag_more;
          data_pos <= frag_data_pos;
          state    <= ST_STEP;
        end
      end

      ST_STEP: begin
        result_nh <= nh;
        result_x  <= x;
        if (nh == 8'd59) begin
          finish     <= 1'b1;
          result     <= RESULT_DONE;
          result_ulp <= 32'd0;
          state      <= ST_IDLE;
        end else if (nh == 8'd44) begin
          finish <= 1'b1;
          result <= RESULT_MALFORMED;
          state  <= ST_IDLE;
        end else if (past_end) begin
          finish <= 1'b1;
          result <= more ? RESULT_PAUSED : RESULT_MALFORMED;
          state  <= ST_IDLE;
        end else begin
          fetch_valid <= 1'b1;
          fetch_word  <= frame_byte[10:2];
          state       <= ST_FETCH;
        end
      end

      ST_FETCH: begin
        if (fetch_ready) begin
          fetch_valid <= 1'b0;
          state       <= ST_WAIT;
        end
      end

      ST_WAIT: begin
        if (word_seen) begin
          if (word_seen_bad) begin
            finish <= 1'b1;
            result <= RESULT_BAD_READ;
            state  <= ST_IDLE;
          end else if (!is_extension) begin
            finish     <= 1'b1;
            result     <= RESULT_DONE;
            result_ulp <= word;
            state      <= ST_IDLE;
          end else if (nh == 8'd51 && header_len[0]) begin
            finish <= 1'b1;
            result <= RESULT_MALFORMED;
            state  <= ST_IDLE;
          end else begin
            nh    <= next_nh;
            x     <= x + advance;
            state <= ST_STEP;
          end
        end
      end

      default: state <= ST_IDLE;
    endcase

    if (rst || cancel) begin
      state       <= ST_IDLE;
      fetch_valid <= 1'b0;
    end
  end

endmodule

`default_nettype wire
