// SPI register target
`default_nettype none

module spi_target (
  input  wire        clk,
  input  wire        rst,

  input  wire        sck,
  input  wire        cs_n,
  input  wire        mosi,
  output reg         miso,
  output reg         miso_oe,

  output reg         bus_read,
  output reg         bus_take,
  output reg         bus_write,
  output reg  [15:0] bus_address,
  output reg  [31:0] bus_write_data,
  input  wire [31:0] bus_read_data,
  input  wire        bus_ack
);

  localparam [7:0] COMMAND_WRITE = 8'h02, COMMAND_READ = 8'h03;

  localparam [1:0] HEADER = 2'd0, TURNAROUND = 2'd1, DATA = 2'd2, IGNORE = 2'd3;

  // Sample the pins in core_clk
  wire sck_sync, cs_n_sync, mosi_sync;
  reg  sck_last;

  sync_bit #(.WIDTH(3)) pin_sync (
    .clk(clk),
    .in({sck, cs_n, mosi}),
    .out({sck_sync, cs_n_sync, mosi_sync})
  );

  always @(posedge clk)
    sck_last <= sck_sync;

  wire rise = sck_sync & ~sck_last;
  wire fall = ~sck_sync & sck_last;

  reg        armed, active;
  reg [1:0]  phase;
  reg [4:0]  bit_count;
  reg        reading;
  reg [30:0] shift_in;
  reg [31:0] shift_out;
  reg [31:0] read_word;

  wire [31:0] word_in = {shift_in, mosi_sync};

  always @(posedge clk) begin
    bus_read  <= 1'b0;
    bus_take  <= 1'b0;
    bus_write <= 1'b0;

    if (bus_ack)
      read_word <= bus_read_data;

    if (rst) begin
      armed   <= 1'b0;
      active  <= 1'b0;
      miso    <= 1'b0;
      miso_oe <= 1'b0;
    end else if (cs_n_sync) begin
      // A transfer starts only on a CS_n fall seen after reset
      armed     <= 1'b1;
      active    <= 1'b0;
      miso_oe   <= 1'b0;
      miso      <= 1'b0;
      phase     <= HEADER;
      bit_count <= 5'd0;
    end else if (armed && !active) begin
      active  <= 1'b1;
      miso_oe <= 1'b1;
    end else if (active && rise) begin
      shift_in  <= word_in[30:0];
      bit_count <= bit_count + 5'd1;
      case (phase)
        HEADER: begin
          // Check the command byte, then take the address
          if (bit_count == 5'd7 && word_in[7:0] != COMMAND_WRITE && word_in[7:0] != COMMAND_READ)
            phase <= IGNORE;
          if (bit_count == 5'd23) begin
            reading     <= (word_in[23:16] == COMMAND_READ);
            bus_address <= {word_in[15:2], 2'b00};
            bus_read    <= (word_in[23:16] == COMMAND_READ);
            phase       <= (word_in[23:16] == COMMAND_READ) ? TURNAROUND : DATA;
            bit_count   <= 5'd0;
          end
        end

        TURNAROUND:
          if (bit_count == 5'd7) begin
            phase     <= DATA;
            bit_count <= 5'd0;
          end

        DATA:
          if (reading) begin
            // Take each word at its first bit, fetch the next 8 bits ahead
            // A fetch has no side effect, so the word after the last one can
            // be fetched too. Only the take, once the host has clocked in the
            // first bit of a word, acts on a register.
            if (bit_count == 5'd0)
              bus_take <= 1'b1;
            if (bit_count == 5'd23) begin
              bus_read    <= 1'b1;
              bus_address <= bus_address + 16'd4;
            end
          end else if (bit_count == 5'd31) begin
            // Write each complete word
            bus_write      <= 1'b1;
            bus_write_data <= word_in;
          end

        default: ;
      endcase
    end else if (active && fall && phase == DATA && reading) begin
      // Load the next word at its first bit
      if (bit_count == 5'd0) begin
        miso      <= read_word[31];
        shift_out <= {read_word[30:0], 1'b0};
      end else begin
        miso      <= shift_out[31];
        shift_out <= {shift_out[30:0], 1'b0};
      end
    end

    // Step the address after each written word
    if (bus_write)
      bus_address <= bus_address + 16'd4;
  end

endmodule

`default_nettype wire
