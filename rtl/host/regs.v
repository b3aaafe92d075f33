// Host register file
`default_nettype none

module regs (
  input  wire         clk,
  input  wire         rst,

  input  wire         bus_read,
  input  wire         bus_take,
  input  wire         bus_write,
  /* verilator lint_off UNUSEDSIGNAL */
  // Byte lanes are ignored, registers are whole words
  input  wire [15:0]  bus_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [31:0]  bus_write_data,
  output reg  [31:0]  bus_read_data,
  output reg          bus_ack,

  output reg          counter_read,
  output reg  [15:0]  counter_address,
  input  wire [31:0]  counter_data,
  input  wire         counter_ack,

  output reg  [15:0]  min_first,
  output reg  [4:0]   timeout,
  output reg  [23:0]  frag_cost,
  output reg  [31:0]  frag_depth,
  output reg  [15:0]  held_cost,
  output reg  [31:0]  held_depth,
  output reg  [23:0]  credit_cap,
  output reg  [23:0]  fast_cap,
  output reg  [127:0] hash_key,

  // Per-source budget
  output reg  [3:0]   budget_enable,
  output reg  [31:0]  budget_key,
  output reg          budget_key_write,
  output wire [107:0] budget_shapes,
  output reg  [3:0]   budget_shape_write,
  output wire [9:0]   budget_bucket,
  output reg  [3:0]   budget_read,
  output reg  [1:0]   budget_read_kind,
  input  wire         budget_read_valid,
  input  wire [31:0]  budget_read_data,
  input  wire [9:0]   budget_read_count,

  output reg          storage_reset,
  output reg  [3:0]   net_port_reset,
  output reg  [3:0]   gw_port_reset,
  output reg  [3:0]   net_phy_reset,
  output reg  [3:0]   gw_phy_reset,

  input  wire         pll_locked,
  input  wire         storage_ready,
  input  wire [3:0]   net_rx_running,
  input  wire [3:0]   gw_rx_running,
  input  wire         net_phy_int_n,
  input  wire         gw_phy_int_n,
  output reg          host_int_n,

  output reg          mdio_start,
  output reg          mdio_bus,
  output reg  [1:0]   mdio_op,
  output reg  [4:0]   mdio_phy,
  output reg  [4:0]   mdio_register,
  output reg  [15:0]  mdio_write_data,
  input  wire         net_mdio_busy,
  input  wire         net_mdio_done,
  input  wire [15:0]  net_mdio_read_data,
  input  wire         gw_mdio_busy,
  input  wire         gw_mdio_done,
  input  wire [15:0]  gw_mdio_read_data
);

  localparam [31:0] ID_VALUE      = 32'h49505346;
  localparam [31:0] VERSION_VALUE = 32'h00020000;

  // Synchronize the status inputs and interrupt pins
  wire [11:0] status_sync;

  sync_bit #(.WIDTH(12)) status_synchronizer (
    .clk(clk),
    .in({pll_locked, storage_ready, net_rx_running, gw_rx_running, ~net_phy_int_n, ~gw_phy_int_n}),
    .out(status_sync)
  );

  wire [1:0] irq_status = {status_sync[0], status_sync[1]};
  wire [31:0] status_value = {16'd0, status_sync[5:2], status_sync[9:6], 6'd0, status_sync[10], status_sync[11]};

  reg  [1:0]  irq_enable;
  reg  [31:0] mdio_command;
  reg  [15:0] mdio_result;
  wire        mdio_busy = net_mdio_busy | gw_mdio_busy;

  // Clamp the timeout to 1..25 ms
  wire [4:0] timeout_clamped = (bus_write_data == 32'd0) ? 5'd1 :
                               (bus_write_data > 32'd25) ? 5'd25 : bus_write_data[4:0];

  wire is_counter = (bus_address[15:12] == 4'h1);
  wire [5:0] register_index = bus_address[7:2];
  wire is_register = (bus_address[15:8] == 8'h00) && (bus_address[7:2] <= 6'h14);

  // Budget registers at 0x0100 to 0x013C
  // The bucket counts and the last refused prefixes are kept in the budget
  // stages, which answer reads of them (kind 0 count, 1 high word, 2 low word).
  // Kind 3 gets no answer. It tells the stage that the host has taken the
  // high word, so the low word of the same fragment becomes the one read.
  wire [3:0]  budget_index  = bus_address[5:2];
  wire        is_budget     = (bus_address[15:8] == 8'h01) && (bus_address[7:6] == 2'b00);
  wire        budget_remote = is_budget && (budget_index == 4'd3 || budget_index[3]);
  wire [15:0] shape_rate    = bus_write_data[15:0];
  wire [7:0]  shape_burst   = bus_write_data[23:16];
  wire [4:0]  shape_slice   = bus_write_data[28:24];
  wire        shape_taken   = shape_burst != 8'd0 && shape_burst <= 8'd63 &&
                              {9'd0, shape_burst} <= {shape_rate, 1'b0} &&
                              shape_slice >= 5'd4 && shape_slice <= 5'd21;
  reg  [11:0] budget_select;
  reg  [1:0]  last_high_port;
  reg  [26:0] shape0, shape1, shape2, shape3;

  assign budget_bucket = budget_select[9:0];
  assign budget_shapes = {shape3, shape2, shape1, shape0};

  function [31:0] shape_word;
    input [26:0] shape;
    shape_word = {3'd0, shape[26:22], 2'd0, shape[21:0]};
  endfunction

  // Read multiplexer
  reg [31:0] register_value;

  always @(*) begin
    register_value = 32'd0;
    if (is_budget)
      case (budget_index)
        4'd0:    register_value = {28'd0, budget_enable};
        4'd1:    register_value = budget_key;
        4'd2:    register_value = {20'd0, budget_select};
        4'd4:    register_value = shape_word(shape0);
        4'd5:    register_value = shape_word(shape1);
        4'd6:    register_value = shape_word(shape2);
        4'd7:    register_value = shape_word(shape3);
        default: register_value = 32'd0;
      endcase
    else if (is_register)
      case (register_index)
        6'h00: register_value = ID_VALUE;
        6'h01: register_value = VERSION_VALUE;
        6'h02: register_value = {16'd0, gw_port_reset, net_port_reset, 8'd0};
        6'h03: register_value = status_value;
        6'h04: register_value = {16'd0, min_first};
        6'h05: register_value = {27'd0, timeout};
        6'h06: register_value = {8'd0, frag_cost};
        6'h07: register_value = frag_depth;
        6'h08: register_value = {16'd0, held_cost};
        6'h09: register_value = held_depth;
        6'h0A: register_value = {8'd0, credit_cap};
        6'h0B: register_value = {8'd0, fast_cap};
        6'h0C: register_value = hash_key[31:0];
        6'h0D: register_value = hash_key[63:32];
        6'h0E: register_value = hash_key[95:64];
        6'h0F: register_value = hash_key[127:96];
        6'h10: register_value = mdio_command;
        6'h11: register_value = {mdio_busy, 15'd0, mdio_result};
        6'h12: register_value = {24'd0, gw_phy_reset, net_phy_reset};
        6'h13: register_value = {30'd0, irq_status};
        6'h14: register_value = {30'd0, irq_enable};
        default: register_value = 32'd0;
      endcase
  end

  // Serve bus accesses
  always @(posedge clk) begin
    bus_ack       <= 1'b0;
    counter_read  <= 1'b0;
    storage_reset <= 1'b0;
    mdio_start    <= 1'b0;

    budget_key_write   <= 1'b0;
    budget_shape_write <= 4'd0;
    budget_read        <= 4'd0;

    if (rst) begin
      min_first       <= 16'd256;
      timeout         <= 5'd10;
      frag_cost       <= 24'd6667;
      frag_depth      <= 32'd53336;
      held_cost       <= 16'd80;
      held_depth      <= 32'd655360;
      credit_cap      <= 24'd73728;
      fast_cap        <= 24'd4096;
      hash_key        <= {32'hC2B2AE35, 32'h85EBCA6B, 32'h7F4A7C15, 32'h9E3779B9};
      net_port_reset  <= 4'd0;
      gw_port_reset   <= 4'd0;
      net_phy_reset   <= 4'd0;
      gw_phy_reset    <= 4'd0;
      irq_enable      <= 2'd0;
      mdio_command    <= 32'd0;
      mdio_result     <= 16'd0;
      mdio_bus        <= 1'b0;
      mdio_op         <= 2'b00;
      mdio_phy        <= 5'd0;
      mdio_register   <= 5'd0;
      mdio_write_data <= 16'd0;
      budget_enable   <= 4'd0;
      budget_key      <= 32'h165667B1;
      budget_select   <= 12'd0;
      shape0          <= {5'd15, 6'd16, 16'd200};
      shape1          <= {5'd15, 6'd16, 16'd200};
      shape2          <= {5'd15, 6'd16, 16'd200};
      shape3          <= {5'd15, 6'd16, 16'd200};
      last_high_port  <= 2'd0;
    end else begin
      // Read: local registers answer at once, counters through the statistics
      // block, budget registers a cycle later or through the budget stages
      if (bus_read) begin
        if (is_counter) begin
          counter_read    <= 1'b1;
          counter_address <= bus_address;
        end else if (budget_remote) begin
          if (budget_index == 4'd3) begin
            budget_read      <= 4'd1 << budget_select[11:10];
            budget_read_kind <= 2'd0;
          end else if (!budget_index[0]) begin
            budget_read      <= 4'd1 << budget_index[2:1];
            budget_read_kind <= 2'd1;
          end else begin
            budget_read      <= 4'd1 << last_high_port;
            budget_read_kind <= 2'd2;
          end
        end else begin
          bus_read_data <= register_value;
          bus_ack       <= 1'b1;
        end
      end
      // Hand the low word over once the host takes LAST_REFUSED_HIp
      if (bus_take && is_budget && budget_index[3] && !budget_index[0]) begin
        budget_read      <= 4'd1 << budget_index[2:1];
        budget_read_kind <= 2'd3;
        last_high_port   <= budget_index[2:1];
      end

      // A budget stage answers zero except in its answer cycle
      if (counter_ack || budget_read_valid) begin
        bus_read_data <= (counter_data & {32{counter_ack}}) | budget_read_data |
                         {22'd0, budget_read_count};
        bus_ack       <= 1'b1;
      end

      // Write
      if (bus_write) begin
        bus_ack <= 1'b1;
        if (is_register)
          case (register_index)
            6'h02: begin
              storage_reset  <= bus_write_data[0];
              net_port_reset <= bus_write_data[11:8];
              gw_port_reset  <= bus_write_data[15:12];
            end
            6'h04: min_first  <= bus_write_data[15:0];
            6'h05: timeout    <= timeout_clamped;
            6'h06: frag_cost  <= bus_write_data[23:0];
            6'h07: frag_depth <= bus_write_data;
            6'h08: held_cost  <= bus_write_data[15:0];
            6'h09: held_depth <= bus_write_data;
            6'h0A: credit_cap <= bus_write_data[23:0];
            6'h0B: fast_cap   <= bus_write_data[23:0];
            6'h0C: hash_key[31:0]   <= bus_write_data;
            6'h0D: hash_key[63:32]  <= bus_write_data;
            6'h0E: hash_key[95:64]  <= bus_write_data;
            6'h0F: hash_key[127:96] <= bus_write_data;
            6'h10:
              // A command written while a frame runs is dropped
              if (!mdio_busy) begin
                mdio_command    <= {1'b0, bus_write_data[30:28], 2'b00, bus_write_data[25:0]};
                mdio_start      <= 1'b1;
                mdio_bus        <= bus_write_data[30];
                mdio_op         <= bus_write_data[29:28];
                mdio_phy        <= bus_write_data[25:21];
                mdio_register   <= bus_write_data[20:16];
                mdio_write_data <= bus_write_data[15:0];
              end
            6'h12: begin
              net_phy_reset <= bus_write_data[3:0];
              gw_phy_reset  <= bus_write_data[7:4];
            end
            6'h14: irq_enable <= bus_write_data[1:0];
            default: ;
          endcase

        // A shape write that breaks the burst or slice rule is ignored
        if (is_budget)
          case (budget_index)
            4'd0: budget_enable <= bus_write_data[3:0];
            4'd1: begin
              budget_key       <= bus_write_data;
              budget_key_write <= 1'b1;
            end
            4'd2: budget_select <= bus_write_data[11:0];
            4'd4, 4'd5, 4'd6, 4'd7:
              if (shape_taken) begin
                budget_shape_write <= 4'd1 << budget_index[1:0];
                case (budget_index[1:0])
                  2'd0:    shape0 <= {shape_slice, shape_burst[5:0], shape_rate};
                  2'd1:    shape1 <= {shape_slice, shape_burst[5:0], shape_rate};
                  2'd2:    shape2 <= {shape_slice, shape_burst[5:0], shape_rate};
                  default: shape3 <= {shape_slice, shape_burst[5:0], shape_rate};
                endcase
              end
            default: ;
          endcase
      end

      // Keep the data of the last finished read frame
      if (net_mdio_done && !mdio_bus && mdio_op == 2'b10)
        mdio_result <= net_mdio_read_data;
      if (gw_mdio_done && mdio_bus && mdio_op == 2'b10)
        mdio_result <= gw_mdio_read_data;
    end
  end

  // Drive the interrupt
  always @(posedge clk)
    if (rst)
      host_int_n <= 1'b1;
    else
      host_int_n <= ~|(irq_status & irq_enable);

endmodule

`default_nettype wire
