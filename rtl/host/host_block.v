// Host interface block
`default_nettype none

module host_block (
  input  wire         clk,
  input  wire         rst,

  input  wire         host_sck,
  input  wire         host_cs_n,
  input  wire         host_mosi,
  output wire         host_miso,
  output wire         host_miso_oe,
  output wire         host_int_n,

  output wire         net_mdc,
  output wire         net_mdio_out,
  output wire         net_mdio_oe,
  input  wire         net_mdio_in,
  output wire         gw_mdc,
  output wire         gw_mdio_out,
  output wire         gw_mdio_oe,
  input  wire         gw_mdio_in,
  input  wire         net_phy_int_n,
  input  wire         gw_phy_int_n,
  output wire [3:0]   net_phy_reset,
  output wire [3:0]   gw_phy_reset,

  output wire [15:0]  min_first,
  output wire [4:0]   timeout,
  output wire [23:0]  frag_cost,
  output wire [31:0]  frag_depth,
  output wire [15:0]  held_cost,
  output wire [31:0]  held_depth,
  output wire [23:0]  credit_cap,
  output wire [23:0]  fast_cap,
  output wire [127:0] hash_key,
  output wire         storage_reset,
  output wire [3:0]   net_port_reset,
  output wire [3:0]   gw_port_reset,

  input  wire         pll_locked,
  input  wire         storage_ready,
  input  wire [3:0]   net_rx_running,
  input  wire [3:0]   gw_rx_running,

  input  wire [131:0] net_events,
  input  wire [39:0]  gw_events,
  input  wire [2:0]   global_events,

  // Per-source budget
  output wire [3:0]   budget_enable,
  output wire [31:0]  budget_key,
  output wire         budget_key_write,
  output wire [107:0] budget_shapes,
  output wire [3:0]   budget_shape_write,
  output wire [9:0]   budget_bucket,
  output wire [3:0]   budget_read,
  output wire [1:0]   budget_read_kind,
  input  wire [3:0]   budget_read_valid,
  input  wire [127:0] budget_read_data,
  input  wire [39:0]  budget_read_count,
  input  wire [3:0]   budget_events
);

  wire        bus_read, bus_take, bus_write, bus_ack;
  wire [15:0] bus_address;
  wire [31:0] bus_write_data, bus_read_data;

  spi_target spi (
    .clk(clk), .rst(rst),
    .sck(host_sck), .cs_n(host_cs_n), .mosi(host_mosi), .miso(host_miso), .miso_oe(host_miso_oe),
    .bus_read(bus_read), .bus_take(bus_take), .bus_write(bus_write), .bus_address(bus_address),
    .bus_write_data(bus_write_data), .bus_read_data(bus_read_data), .bus_ack(bus_ack)
  );

  wire        counter_read, counter_ack;
  wire [15:0] counter_address;
  wire [31:0] counter_data;

  wire        mdio_start, mdio_bus;
  wire [1:0]  mdio_op;
  wire [4:0]  mdio_phy, mdio_register;
  wire [15:0] mdio_write_data;
  wire        net_mdio_busy, net_mdio_done, gw_mdio_busy, gw_mdio_done;
  wire [15:0] net_mdio_read_data, gw_mdio_read_data;

  // Each budget stage drives zeros except in the cycle of its answer
  wire        budget_answer_valid = |budget_read_valid;
  wire [31:0] budget_answer_data  = budget_read_data[31:0] | budget_read_data[63:32] |
                                    budget_read_data[95:64] | budget_read_data[127:96];

  regs registers (
    .clk(clk), .rst(rst),
    .bus_read(bus_read), .bus_take(bus_take), .bus_write(bus_write), .bus_address(bus_address),
    .bus_write_data(bus_write_data), .bus_read_data(bus_read_data), .bus_ack(bus_ack),
    .counter_read(counter_read), .counter_address(counter_address),
    .counter_data(counter_data), .counter_ack(counter_ack),
    .min_first(min_first), .timeout(timeout), .frag_cost(frag_cost), .frag_depth(frag_depth),
    .held_cost(held_cost), .held_depth(held_depth), .credit_cap(credit_cap), .fast_cap(fast_cap),
    .hash_key(hash_key),
    .budget_enable(budget_enable), .budget_key(budget_key), .budget_key_write(budget_key_write),
    .budget_shapes(budget_shapes), .budget_shape_write(budget_shape_write), .budget_bucket(budget_bucket),
    .budget_read(budget_read), .budget_read_kind(budget_read_kind), .budget_read_valid(budget_answer_valid),
    .budget_read_data(budget_answer_data),
    .budget_read_count(budget_read_count[9:0] | budget_read_count[19:10] | budget_read_count[29:20] |
                       budget_read_count[39:30]),
    .storage_reset(storage_reset), .net_port_reset(net_port_reset), .gw_port_reset(gw_port_reset),
    .net_phy_reset(net_phy_reset), .gw_phy_reset(gw_phy_reset),
    .pll_locked(pll_locked), .storage_ready(storage_ready),
    .net_rx_running(net_rx_running), .gw_rx_running(gw_rx_running),
    .net_phy_int_n(net_phy_int_n), .gw_phy_int_n(gw_phy_int_n), .host_int_n(host_int_n),
    .mdio_start(mdio_start), .mdio_bus(mdio_bus), .mdio_op(mdio_op), .mdio_phy(mdio_phy),
    .mdio_register(mdio_register), .mdio_write_data(mdio_write_data),
    .net_mdio_busy(net_mdio_busy), .net_mdio_done(net_mdio_done), .net_mdio_read_data(net_mdio_read_data),
    .gw_mdio_busy(gw_mdio_busy), .gw_mdio_done(gw_mdio_done), .gw_mdio_read_data(gw_mdio_read_data)
  );

  stats statistics (
    .clk(clk), .rst(rst),
    .net_events(net_events), .gw_events(gw_events), .global_events(global_events),
    .budget_events(budget_events),
    .read(counter_read), .address(counter_address), .read_data(counter_data), .read_ack(counter_ack)
  );

  mdio_master net_mdio (
    .clk(clk), .rst(rst),
    .start(mdio_start & ~mdio_bus), .op(mdio_op), .phy(mdio_phy), .phy_register(mdio_register),
    .write_data(mdio_write_data), .busy(net_mdio_busy), .done(net_mdio_done),
    .read_data(net_mdio_read_data),
    .mdc(net_mdc), .mdio_out(net_mdio_out), .mdio_oe(net_mdio_oe), .mdio_in(net_mdio_in)
  );

  mdio_master gw_mdio (
    .clk(clk), .rst(rst),
    .start(mdio_start & mdio_bus), .op(mdio_op), .phy(mdio_phy), .phy_register(mdio_register),
    .write_data(mdio_write_data), .busy(gw_mdio_busy), .done(gw_mdio_done),
    .read_data(gw_mdio_read_data),
    .mdc(gw_mdc), .mdio_out(gw_mdio_out), .mdio_oe(gw_mdio_oe), .mdio_in(gw_mdio_in)
  );

endmodule

`default_nettype wire
