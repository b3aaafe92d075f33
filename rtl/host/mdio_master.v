// Clause 22 MDIO master
`default_nettype none

module mdio_master (
  input  wire        clk,
  input  wire        rst,

  input  wire        start,
  input  wire [1:0]  op,
  input  wire [4:0]  phy,
  input  wire [4:0]  phy_register,
  input  wire [15:0] write_data,
  output reg         busy,
  output reg         done,
  output reg  [15:0] read_data,

  output reg         mdc,
  output reg         mdio_out,
  output reg         mdio_oe,
  input  wire        mdio_in
);

  // MDC is core_clk / 36: low in phases 0 to 17, high in 18 to 35.
  // MDIO changes 10 cycles after the falling edge and is sampled on the
  // rising edge, which gives the PHY 89 ns of setup and 311 ns of hold.
  localparam [5:0] LAST_PHASE   = 6'd35;
  localparam [5:0] RISE_PHASE   = 6'd17;
  localparam [5:0] LAUNCH_PHASE = 6'd9;

  reg  [5:0]  phase;
  reg  [63:0] frame;
  reg  [6:0]  bit_index;
  reg         reading;
  wire        mdio_sync;

  sync_bit input_sync (.clk(clk), .in(mdio_in), .out(mdio_sync));

  // Divide the clock
  always @(posedge clk)
    if (rst) begin
      phase <= 6'd0;
      mdc   <= 1'b0;
    end else begin
      phase <= (phase == LAST_PHASE) ? 6'd0 : phase + 6'd1;
      if (phase == LAST_PHASE)
        mdc <= 1'b0;
      else if (phase == RISE_PHASE)
        mdc <= 1'b1;
    end

  // Shift the frame out on launch, sample read data on the rising edge
  // Frame bits: 32 of preamble, start 01, op, PHY, register, turnaround and
  // data. A read releases the line from the turnaround on (bit 46).
  always @(posedge clk) begin
    done <= 1'b0;
    if (rst) begin
      busy      <= 1'b0;
      mdio_oe   <= 1'b0;
      mdio_out  <= 1'b1;
      read_data <= 16'd0;
    end else if (!busy) begin
      if (start) begin
        busy      <= 1'b1;
        reading   <= (op == 2'b10);
        frame     <= {32'hFFFFFFFF, 2'b01, op, phy, phy_register, 2'b10, write_data};
        bit_index <= 7'd0;
      end
    end else if (phase == LAUNCH_PHASE) begin
      if (bit_index == 7'd64) begin
        busy     <= 1'b0;
        done     <= 1'b1;
        mdio_oe  <= 1'b0;
        mdio_out <= 1'b1;
      end else begin
        mdio_out  <= frame[63];
        mdio_oe   <= ~(reading && bit_index >= 7'd46);
        frame     <= {frame[62:0], 1'b0};
        bit_index <= bit_index + 7'd1;
      end
    end else if (phase == RISE_PHASE && reading && bit_index > 7'd48)
      read_data <= {read_data[14:0], mdio_sync};
  end

endmodule

`default_nettype wire
