// Receive clock watchdog
`default_nettype none

module rx_watchdog #(
  parameter PORTS = 8,
  parameter STOP_CYCLES = 90,
  parameter QUIET_CYCLES = 16
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             lock_lost,
  input  wire [PORTS-1:0] rx_clk,
  output wire [PORTS-1:0] running
);

  genvar port;
  generate
    for (port = 0; port < PORTS; port = port + 1) begin : watch

      // Toggle in the receive domain
      // Its reset comes only from lock loss, so the toggle runs while the
      // receive domain itself is held in reset.
      wire toggle_rst;
      reg  toggle;

      reset_sync toggle_reset (.clk(rx_clk[port]), .arst(lock_lost), .rst(toggle_rst));

      always @(posedge rx_clk[port])
        if (toggle_rst) toggle <= 1'b0;
        else toggle <= ~toggle;

      // Sample through three flops
      (* async_reg = "true" *) reg toggle_meta;
      reg [1:0] samples;
      reg       previous;

      always @(posedge clk) begin
        toggle_meta <= toggle;
        samples     <= {samples[0], toggle_meta};
        previous    <= samples[1];
      end

      wire changed = samples[1] ^ previous;

      // Count quiet and running time
      reg [6:0] quiet;
      reg [6:0] active;
      reg       stopped;

      always @(posedge clk)
        if (rst) begin
          quiet   <= 7'd0;
          active  <= 7'd0;
          stopped <= 1'b1;
        end else begin
          if (changed) quiet <= 7'd0;
          else if (quiet != 7'd127) quiet <= quiet + 1'b1;

          if (quiet >= QUIET_CYCLES) active <= 7'd0;
          else if (active != 7'd127) active <= active + 1'b1;

          if (!stopped && quiet >= STOP_CYCLES - 1)
            stopped <= 1'b1;
          else if (stopped && active >= STOP_CYCLES - 1)
            stopped <= 1'b0;
        end

      assign running[port] = ~stopped;
    end
  endgenerate

endmodule

`default_nettype wire
