// Held-record ring allocation
`default_nettype none

module ring_alloc (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire [9:0]  gtime_now,

  input  wire        alloc_valid,
  input  wire [7:0]  alloc_words,
  input  wire [9:0]  alloc_gtime,
  input  wire [10:0] alloc_limit,
  output reg         alloc_done,
  output reg         alloc_ok,
  output reg  [16:0] alloc_start
);

  localparam [16:0] RING_WORDS = 17'd98304;
  localparam [7:0]  LAST_BLOCK = 8'd191;

  // Forget a block long before its age could wrap; no write can be refused at this age
  localparam [9:0]  STALE_AGE = 10'd960;

  localparam [3:0] ST_CLEAR        = 4'd0;
  localparam [3:0] ST_SCAN         = 4'd1;
  localparam [3:0] ST_SCAN_WAIT    = 4'd2;
  localparam [3:0] ST_SCAN_CHECK   = 4'd3;
  localparam [3:0] ST_START        = 4'd4;
  localparam [3:0] ST_FIRST        = 4'd5;
  localparam [3:0] ST_SECOND       = 4'd6;
  localparam [3:0] ST_THIRD        = 4'd7;
  localparam [3:0] ST_WRITE_SECOND = 4'd8;

  reg [3:0]  state;
  reg [16:0] head;
  reg [7:0]  scan_block;
  reg [16:0] start;
  reg [16:0] finish;
  reg [9:0]  gtime;
  reg [10:0] limit;
  reg        start_refused;

  // Place at the head, or at 0 when the record does not fit before the ring end
  wire [7:0]  words_less = alloc_words - 8'd1;
  wire [17:0] head_after = {1'b0, head} + {10'd0, alloc_words};
  wire [16:0] head_last  = head + {9'd0, words_less};
  wire        fits       = (head_after <= {1'b0, RING_WORDS});
  wire [16:0] place      = fits ? head : 17'd0;
  wire [16:0] place_last = fits ? head_last : {9'd0, words_less};

  // Block table: valid bit and gtime of the last write
  reg [10:0] table_memory [0:255];
  reg [10:0] read_memory;
  reg [10:0] read_data;
  reg [7:0]  read_block;
  reg        write_enable;
  reg [7:0]  write_block;
  reg [10:0] write_data;
  reg        pending;

  wire [9:0] read_age   = gtime - read_data[9:0];
  wire       read_young = read_data[10] && ({1'b0, read_age} < limit);
  wire [9:0] scan_age   = gtime_now - read_data[9:0];
  wire       new_start  = (start[8:0] == 9'd0);
  wire       two_blocks = (finish[16:9] != start[16:9]);
  wire       refused    = start_refused || (two_blocks && read_young);

  always @* begin
    case (state)
      ST_START: read_block = start[16:9];
      ST_FIRST: read_block = finish[16:9];
      default:  read_block = scan_block;
    endcase

    write_enable = 1'b0;
    write_block  = scan_block;
    write_data   = 11'd0;
    case (state)
      ST_CLEAR:        write_enable = 1'b1;
      ST_SCAN_CHECK:   write_enable = read_data[10] && scan_age >= STALE_AGE;
      ST_THIRD: begin
        write_enable = !refused;
        write_block  = start[16:9];
        write_data   = {1'b1, gtime};
      end
      ST_WRITE_SECOND: begin
        write_enable = 1'b1;
        write_block  = finish[16:9];
        write_data   = {1'b1, gtime};
      end
      default: ;
    endcase
  end

  // The block RAM output is registered once more, because its clock-to-output is long
  always @(posedge clk) begin
    read_memory <= table_memory[read_block];
    read_data   <= read_memory;
    if (write_enable)
      table_memory[write_block] <= write_data;
  end

  always @(posedge clk) begin
    alloc_done <= 1'b0;
    if (alloc_valid)
      pending <= 1'b1;

    case (state)
      ST_CLEAR: begin
        scan_block <= scan_block + 8'd1;
        if (scan_block == LAST_BLOCK) begin
          scan_block <= 8'd0;
          state      <= ST_SCAN;
        end
      end

      ST_SCAN: begin
        if (pending) begin
          pending <= 1'b0;
          start   <= place;
          finish  <= place_last;
          gtime   <= alloc_gtime;
          limit   <= alloc_limit;
          state   <= ST_START;
        end else begin
          state <= ST_SCAN_WAIT;
        end
      end

      ST_SCAN_WAIT: state <= ST_SCAN_CHECK;

      // Age out the scanned block
      ST_SCAN_CHECK: begin
        scan_block <= (scan_block == LAST_BLOCK) ? 8'd0 : scan_block + 8'd1;
        state      <= ST_SCAN;
      end

      ST_START: state <= ST_FIRST;

      ST_FIRST: state <= ST_SECOND;

      // Only a block that the head enters is checked; the block it is in is already its own
      ST_SECOND: begin
        start_refused <= new_start && read_young;
        state         <= ST_THIRD;
      end

      ST_THIRD: begin
        alloc_done  <= 1'b1;
        alloc_ok    <= !refused;
        alloc_start <= start;
        state       <= (!refused && two_blocks) ? ST_WRITE_SECOND : ST_SCAN;
        if (!refused)
          head <= finish + 17'd1;
      end

      ST_WRITE_SECOND: state <= ST_SCAN;

      default: state <= ST_SCAN;
    endcase

    if (rst || clear) begin
      state      <= ST_CLEAR;
      scan_block <= 8'd0;
      head       <= 17'd0;
      pending    <= 1'b0;
    end
  end

endmodule

`default_nettype wire
