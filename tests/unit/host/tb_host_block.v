// Host block testbench: SPI at 8 MHz, registers, counters, MDIO
`timescale 1ps/1ps
`default_nettype none

module mdio_phy_model #(
  parameter [4:0] ADDRESS = 5'd1
) (
  input  wire mdc,
  inout  wire mdio
);

  reg        drive = 1'b0;
  reg        level = 1'b1;
  reg [15:0] registers [0:31];
  integer    ones = 0;
  integer    position = -1;
  reg [13:0] header;
  reg [15:0] data;
  integer    frames = 0, writes = 0, reads = 0;
  reg [4:0]  last_phy, last_register;
  reg [15:0] last_data;
  integer    k;

  assign mdio = drive ? level : 1'bz;

  initial
    for (k = 0; k < 32; k = k + 1)
      registers[k] = 16'hA000 + k;

  // Decode frames on the rising edge; answer reads 100 ns after it
  always @(posedge mdc) begin
    if (position < 0) begin
      if (mdio === 1'b1)
        ones = ones + 1;
      else if (mdio === 1'b0 && ones >= 32) begin
        position = 1;
        header[13] = 1'b0;
      end else
        ones = 0;
    end else begin
      if (position < 14)
        header[13 - position] = mdio;
      position = position + 1;
      if (position == 15 && header[13:12] == 2'b01 && header[11:10] == 2'b10 && header[9:5] == ADDRESS) begin
        // Drive the second turnaround bit low, then the data
        #100000;
        drive = 1'b1;
        level = 1'b0;
        data = registers[header[4:0]];
      end else if (position >= 16 && position < 32 && header[11:10] == 2'b10 && drive) begin
        #100000;
        level = data[31 - position];
      end else if (position == 32 && header[11:10] == 2'b10) begin
        #100000;
        drive = 1'b0;
        reads = reads + 1;
        frames = frames + 1;
        last_phy = header[9:5];
        last_register = header[4:0];
        position = -1;
        ones = 0;
      end else if (position > 16 && header[11:10] == 2'b01) begin
        data[32 - position] = mdio;
        if (position == 32) begin
          if (header[9:5] == ADDRESS)
            registers[header[4:0]] = data;
          writes = writes + 1;
          frames = frames + 1;
          last_phy = header[9:5];
          last_register = header[4:0];
          last_data = data;
          position = -1;
          ones = 0;
        end
      end
    end
  end

endmodule

module tb_host_block;

  reg clk = 1'b0;
  reg rst = 1'b1;

  always #5555 clk = ~clk;

  // SPI pins
  reg  sck = 1'b0, cs_n = 1'b1, mosi = 1'b0;
  wire miso, miso_oe;
  wire miso_pin = miso_oe ? miso : 1'b1;

  // MDIO buses with pull-ups
  wire net_mdc, net_mdio_out, net_mdio_oe, gw_mdc, gw_mdio_out, gw_mdio_oe;
  wire net_mdio, gw_mdio;
  assign net_mdio = net_mdio_oe ? net_mdio_out : 1'bz;
  assign gw_mdio  = gw_mdio_oe ? gw_mdio_out : 1'bz;
  pullup (net_mdio);
  pullup (gw_mdio);

  reg         net_phy_int_n = 1'b1, gw_phy_int_n = 1'b1;
  reg         pll_locked = 1'b1, storage_ready = 1'b1;
  reg  [3:0]  net_rx_running = 4'b1011, gw_rx_running = 4'b0110;
  reg  [131:0] net_events = 132'd0;
  reg  [39:0]  gw_events = 40'd0;
  reg  [2:0]   global_events = 3'd0;

  wire        host_int_n, storage_reset;
  wire [3:0]  net_phy_reset, gw_phy_reset, net_port_reset, gw_port_reset;
  wire [15:0] min_first, held_cost;
  wire [4:0]  timeout;
  wire [23:0] frag_cost;
  wire [31:0] frag_depth, held_depth;
  wire [23:0] credit_cap, fast_cap;
  wire [127:0] hash_key;
  wire [3:0]  budget_read;
  wire [1:0]  budget_read_kind;

  host_block dut (
    .clk(clk), .rst(rst),
    .host_sck(sck), .host_cs_n(cs_n), .host_mosi(mosi), .host_miso(miso), .host_miso_oe(miso_oe),
    .host_int_n(host_int_n),
    .net_mdc(net_mdc), .net_mdio_out(net_mdio_out), .net_mdio_oe(net_mdio_oe), .net_mdio_in(net_mdio),
    .gw_mdc(gw_mdc), .gw_mdio_out(gw_mdio_out), .gw_mdio_oe(gw_mdio_oe), .gw_mdio_in(gw_mdio),
    .net_phy_int_n(net_phy_int_n), .gw_phy_int_n(gw_phy_int_n),
    .net_phy_reset(net_phy_reset), .gw_phy_reset(gw_phy_reset),
    .min_first(min_first), .timeout(timeout), .frag_cost(frag_cost), .frag_depth(frag_depth),
    .held_cost(held_cost), .held_depth(held_depth), .credit_cap(credit_cap), .fast_cap(fast_cap),
    .hash_key(hash_key), .storage_reset(storage_reset),
    .net_port_reset(net_port_reset), .gw_port_reset(gw_port_reset),
    .pll_locked(pll_locked), .storage_ready(storage_ready),
    .net_rx_running(net_rx_running), .gw_rx_running(gw_rx_running),
    .net_events(net_events), .gw_events(gw_events), .global_events(global_events),
    .budget_read(budget_read), .budget_read_kind(budget_read_kind),
    .budget_read_valid(4'd0), .budget_read_data(128'd0), .budget_read_count(40'd0), .budget_events(4'd0)
  );

  mdio_phy_model #(.ADDRESS(5'd3)) net_phy (.mdc(net_mdc), .mdio(net_mdio));
  mdio_phy_model #(.ADDRESS(5'd9)) gw_phy (.mdc(gw_mdc), .mdio(gw_mdio));

  integer errors = 0;
  integer storage_pulses = 0;
  time    last_rise = 0, last_change = 0, period;
  integer mdc_checked = 0;

  always @(posedge clk)
    if (storage_reset)
      storage_pulses = storage_pulses + 1;

  // SPI host, mode 0, 8 MHz
  localparam HALF = 62500;
  reg [31:0] words [0:63];

  task spi_byte;
    input  [7:0] out;
    output [7:0] in;
    integer b;
    begin
      for (b = 7; b >= 0; b = b - 1) begin
        mosi = out[b];
        #HALF;
        sck = 1'b1;
        in[b] = miso_pin;
        #HALF;
        sck = 1'b0;
      end
    end
  endtask

  task spi_start;
    input [7:0] command;
    input [15:0] address;
    reg [7:0] ignored;
    begin
      cs_n = 1'b0;
      #100000;
      spi_byte(command, ignored);
      spi_byte(address[15:8], ignored);
      spi_byte(address[7:0], ignored);
    end
  endtask

  task spi_end;
    begin
      #100000;
      cs_n = 1'b1;
      #200000;
    end
  endtask

  task spi_write;
    input [15:0] address;
    input integer count;
    integer w, b;
    reg [7:0] ignored;
    begin
      spi_start(8'h02, address);
      for (w = 0; w < count; w = w + 1)
        for (b = 3; b >= 0; b = b - 1)
          spi_byte(words[w][8*b +: 8], ignored);
      spi_end;
    end
  endtask

  task spi_read;
    input [15:0] address;
    input integer count;
    integer w, b;
    reg [7:0] ignored, value;
    begin
      spi_start(8'h03, address);
      spi_byte(8'h00, ignored);
      for (w = 0; w < count; w = w + 1)
        for (b = 3; b >= 0; b = b - 1) begin
          spi_byte(8'h00, value);
          words[w][8*b +: 8] = value;
        end
      spi_end;
    end
  endtask

  task write_one;
    input [15:0] address;
    input [31:0] value;
    begin
      words[0] = value;
      spi_write(address, 1);
    end
  endtask

  reg [31:0] read_value;

  task read_one;
    input [15:0] address;
    begin
      spi_read(address, 1);
      read_value = words[0];
    end
  endtask

  task expect_value;
    input [8*20-1:0] label;
    input [31:0] got;
    input [31:0] want;
    begin
      if (got !== want) begin
        $display("ERROR: %0s read %08h expected %08h", label, got, want);
        errors = errors + 1;
      end
    end
  endtask

  // Count the takes of a LAST_REFUSED_HIp word and note their ports
  integer   takes = 0;
  reg [3:0] take_ports = 4'd0;

  always @(posedge clk)
    if (budget_read != 4'd0 && budget_read_kind == 2'd3) begin
      takes      = takes + 1;
      take_ports = take_ports | budget_read;
    end

  reg [31:0] reset_values [0:20];
  reg [7:0]  scratch;
  integer i, pulses;
  time    busy_start;

  initial begin
    reset_values[0]  = 32'h49505346; reset_values[1]  = 32'h00020000; reset_values[2]  = 32'h0;
    reset_values[3]  = 32'h00006B03; reset_values[4]  = 32'd256;      reset_values[5]  = 32'd10;
    reset_values[6]  = 32'd6667;     reset_values[7]  = 32'd53336;    reset_values[8]  = 32'd80;
    reset_values[9]  = 32'd655360;   reset_values[10] = 32'd73728;    reset_values[11] = 32'd4096;
    reset_values[12] = 32'h9E3779B9; reset_values[13] = 32'h7F4A7C15; reset_values[14] = 32'h85EBCA6B;
    reset_values[15] = 32'hC2B2AE35; reset_values[16] = 32'h0;        reset_values[17] = 32'h0;
    reset_values[18] = 32'h0;        reset_values[19] = 32'h0;        reset_values[20] = 32'h0;

    $display("tb_host_block: SPI at 8 MHz, core at 90 MHz");
    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (300) @(posedge clk);

    // Reset values in one burst
    spi_read(16'h0000, 21);
    for (i = 0; i < 21; i = i + 1)
      expect_value("reset value", words[i], reset_values[i]);
    $display("  reset values: 21 registers read in one burst");

    // Burst write of the policer and credit registers, read back
    words[0] = 32'h1234ABCD; words[1] = 32'd0;        words[2] = 32'hFF123456; words[3] = 32'd99;
    words[4] = 32'hFFFF0051; words[5] = 32'hC00F4240;  words[6] = 32'h81015F90; words[7] = 32'hFF001388;
    spi_write(16'h0010, 8);
    spi_read(16'h0010, 8);
    expect_value("MIN_FIRST", words[0], 32'h0000ABCD);
    expect_value("TIMEOUT", words[1], 32'd1);
    expect_value("FRAG_COST", words[2], 32'h00123456);
    expect_value("FRAG_DEPTH", words[3], 32'd99);
    expect_value("HELD_COST", words[4], 32'h00000051);
    expect_value("HELD_DEPTH", words[5], 32'hC00F4240);
    expect_value("CREDIT_CAP", words[6], 32'd90000);
    expect_value("FAST_CAP", words[7], 32'd5000);
    expect_value("min_first pins", {16'd0, min_first}, 32'h0000ABCD);
    expect_value("held_depth pins", held_depth, 32'hC00F4240);
    expect_value("credit_cap pins", {8'd0, credit_cap}, 32'd90000);
    expect_value("fast_cap pins", {8'd0, fast_cap}, 32'd5000);
    $display("  burst write of eight registers, read back within their fields");

    // Timeout clamp
    write_one(16'h0014, 32'd26);       read_one(16'h0014); expect_value("TIMEOUT 26", read_value, 32'd25);
    write_one(16'h0014, 32'hFFFFFFFF); read_one(16'h0014); expect_value("TIMEOUT max", read_value, 32'd25);
    write_one(16'h0014, 32'd7);        read_one(16'h0014); expect_value("TIMEOUT 7", read_value, 32'd7);
    write_one(16'h0014, 32'd25);       expect_value("timeout pins", {27'd0, timeout}, 32'd25);
    $display("  timeout clamps to 1..25");

    // Control: storage reset pulse and port reset levels
    pulses = storage_pulses;
    write_one(16'h0008, 32'h0000A501);
    read_one(16'h0008);
    expect_value("CONTROL", read_value, 32'h0000A500);
    expect_value("storage pulses", storage_pulses - pulses, 1);
    expect_value("port resets", {24'd0, gw_port_reset, net_port_reset}, 32'h000000A5);
    $display("  control: one storage-reset pulse, port reset levels held");

    // Hash keys, PHY resets, interrupts, status
    words[0] = 32'h11111111; words[1] = 32'h22222222; words[2] = 32'h33333333; words[3] = 32'h44444444;
    spi_write(16'h0030, 4);
    expect_value("hash key 3", hash_key[127:96], 32'h44444444);
    write_one(16'h0048, 32'h0000003C);
    expect_value("phy resets", {24'd0, gw_phy_reset, net_phy_reset}, 32'h0000003C);
    write_one(16'h0050, 32'd1);
    net_phy_int_n = 1'b0;
    repeat (10) @(posedge clk);
    expect_value("host_int_n net", {31'd0, host_int_n}, 32'd0);
    read_one(16'h004C);
    expect_value("IRQ_STATUS", read_value, 32'd1);
    write_one(16'h0050, 32'd2);
    repeat (10) @(posedge clk);
    expect_value("host_int_n masked", {31'd0, host_int_n}, 32'd1);
    gw_phy_int_n = 1'b0;
    repeat (10) @(posedge clk);
    expect_value("host_int_n gw", {31'd0, host_int_n}, 32'd0);
    net_rx_running = 4'b0001;
    storage_ready = 1'b0;
    read_one(16'h000C);
    expect_value("STATUS", read_value, 32'h00006101);
    $display("  hash keys, PHY resets, interrupt mask and status");

    // Unused addresses and an unknown command
    read_one(16'h0054); expect_value("unused 0x0054", read_value, 32'd0);
    read_one(16'h0100); expect_value("unused 0x0100", read_value, 32'd0);
    read_one(16'h2000); expect_value("unused 0x2000", read_value, 32'd0);
    write_one(16'h0000, 32'hDEADBEEF);
    read_one(16'h0000); expect_value("ID after write", read_value, 32'h49505346);
    spi_start(8'h05, 16'h0010);
    words[0] = 32'd0;
    for (i = 0; i < 4; i = i + 1) spi_byte(8'h77, scratch);
    spi_end;
    read_one(16'h0010); expect_value("after unknown cmd", read_value, 32'h0000ABCD);
    $display("  unused addresses read zero, an unknown command is ignored");

    // Only a word the host clocks in is taken, never one fetched ahead
    read_one(16'h011C);
    read_one(16'h0124);
    expect_value("takes, 0x011C 0x0124", takes, 0);
    read_one(16'h0130);
    expect_value("takes of HI2", takes, 1);
    expect_value("port of HI2", {28'd0, take_ports}, 32'b0100);
    takes = 0;
    take_ports = 4'd0;
    spi_read(16'h0118, 4);
    expect_value("takes, 0x0118-0x0124", takes, 1);
    expect_value("port of HI0", {28'd0, take_ports}, 32'b0001);
    $display("  a LAST_REFUSED_HIp word is taken only when the host clocks it in");

    // Counters through SPI
    for (i = 0; i < 1000; i = i + 1) begin
      @(posedge clk);
      net_events[2*33 + 5] <= 1'b1;
      net_events[1*33 + 32] <= (i % 5 == 0);
      gw_events[10*3 + 9] <= (i % 3 == 0);
      global_events[1] <= (i < 77);
    end
    @(posedge clk);
    net_events <= 132'd0; gw_events <= 40'd0; global_events <= 3'd0;
    repeat (400) @(posedge clk);
    spi_read(16'h1200, 8);
    expect_value("net2 ct_frames", words[5], 32'd1000);
    expect_value("net2 rx_frames", words[0], 32'd0);
    read_one(16'h1180); expect_value("net1 frag_rewound", read_value, 32'd200);
    read_one(16'h1724); expect_value("gw3 rx_overflow", read_value, 32'd334);
    read_one(16'h1804); expect_value("sram_uncorrectable", read_value, 32'd77);
    $display("  counters read over SPI");

    // MDIO write on the network bus, read on the gateway bus
    write_one(16'h0040, {1'b0, 1'b0, 2'b01, 2'b00, 5'd3, 5'd17, 16'hBEEF});
    read_one(16'h0044);
    expect_value("MDIO busy", read_value & 32'h80000000, 32'h80000000);
    write_one(16'h0040, {1'b0, 1'b1, 2'b10, 2'b00, 5'd9, 5'd2, 16'h0000});
    busy_start = $time;
    read_value = 32'h80000000;
    while (read_value[31]) read_one(16'h0044);
    expect_value("net PHY frames", net_phy.writes, 1);
    expect_value("net PHY register", {16'd0, net_phy.registers[17]}, 32'h0000BEEF);
    expect_value("gw PHY idle", gw_phy.frames, 0);
    write_one(16'h0040, {1'b0, 1'b1, 2'b10, 2'b00, 5'd9, 5'd2, 16'h0000});
    read_value = 32'h80000000;
    while (read_value[31]) read_one(16'h0044);
    expect_value("gw PHY reads", gw_phy.reads, 1);
    expect_value("MDIO read data", read_value, 32'h0000A002);

    // Bits outside the fields of MDIO_CMD read as zero
    write_one(16'h0040, {1'b1, 1'b1, 2'b10, 2'b11, 5'd9, 5'd2, 16'h0000});
    read_one(16'h0040);
    expect_value("MDIO_CMD fields", read_value, {1'b0, 1'b1, 2'b10, 2'b00, 5'd9, 5'd2, 16'h0000});
    read_value = 32'h80000000;
    while (read_value[31]) read_one(16'h0044);
    $display("  MDIO: write frame on the network bus, read frame on the gateway bus, %0d MDC edges timed", mdc_checked);

    // Reset during a write, then an access in the first cycle after reset
    cs_n = 1'b0;
    #100000;
    spi_byte(8'h02, scratch);
    spi_byte(8'h00, scratch);
    spi_byte(8'h10, scratch);
    spi_byte(8'h55, scratch);
    @(posedge clk);
    rst = 1'b1;
    for (i = 0; i < 3; i = i + 1) spi_byte(8'h55, scratch);
    cs_n = 1'b1;
    repeat (5) @(posedge clk);
    rst = 1'b0;
    cs_n = 1'b0;
    #100000;
    spi_byte(8'h03, scratch);
    spi_byte(8'h00, scratch);
    spi_byte(8'h10, scratch);
    spi_byte(8'h00, scratch);
    for (i = 3; i >= 0; i = i - 1) begin
      spi_byte(8'h00, scratch);
      read_value[8*i +: 8] = scratch;
    end;
    spi_end;
    expect_value("MIN_FIRST after reset", read_value, 32'd256);
    read_one(16'h1214); expect_value("counter after reset", read_value, 32'd0);
    $display("  reset during a write, read in the first cycle after reset");

    if (errors == 0)
      $display("PASS: tb_host_block");
    else
      $display("FAIL: tb_host_block, %0d errors", errors);
    $finish;
  end

  // MDC period and MDIO timing at the pins
  always @(net_mdio_out or net_mdio_oe)
    last_change = $time;

  always @(posedge rst)
    last_rise = 0;

  always @(posedge net_mdc) begin
    if (last_rise != 0) begin
      period = $time - last_rise;
      if (period != 36 * 11110) begin
        $display("ERROR: MDC period %0t", period);
        errors = errors + 1;
      end
      if (net_mdio_oe && $time - last_change < 85000) begin
        $display("ERROR: MDIO setup %0t before MDC", $time - last_change);
        errors = errors + 1;
      end
      mdc_checked = mdc_checked + 1;
    end
    last_rise = $time;
  end

  always @(net_mdio_out)
    if (net_mdio_oe && last_rise != 0 && $time - last_rise < 300000) begin
      $display("ERROR: MDIO hold %0t after MDC", $time - last_rise);
      errors = errors + 1;
    end

endmodule

`default_nettype wire
