// Testbench probes
`timescale 1ps/1ps
`default_nettype none

module tb_probes (
  input  wire         sram_clk,
  input  wire [19:0]  sram_a,
  input  wire         sram_ce_n,
  input  wire         sram_we_n,
  output wire [991:0] probe_bus
);

  localparam integer RING_BASE  = 131072;
  localparam integer RING_WORDS = 98304;

  reg  [31:0] read_words  [0:4];
  reg  [31:0] write_words [0:4];
  reg  [31:0] ring_shortest [0:3];
  reg  [31:0] ring_longest  [0:3];
  reg  [31:0] ring_rewrites [0:3];
  reg  [31:0] written_at [0:4*RING_WORDS-1];

  integer i;
  initial begin
    for (i = 0; i < 5; i = i + 1) begin
      read_words[i]  = 32'd0;
      write_words[i] = 32'd0;
    end
    for (i = 0; i < 4; i = i + 1) begin
      ring_shortest[i] = 32'hFFFFFFFF;
      ring_longest[i]  = 32'd0;
      ring_rewrites[i] = 32'd0;
    end
    for (i = 0; i < 4 * RING_WORDS; i = i + 1)
      written_at[i] = 32'd0;
  end

  // Count words at the SRAM pins
  // Every access is two beats and starts on an even address, so the even
  // beat stands for the word. Only the pins are watched, so this part works
  // with every design variant.
  wire [18:0] word     = sram_a[19:1];
  wire        in_ring  = word >= RING_BASE[18:0];
  wire [18:0] ring_off = word - RING_BASE[18:0];
  wire [2:0]  region   = !in_ring ? 3'd0 :
                         ring_off < 19'd98304  ? 3'd1 :
                         ring_off < 19'd196608 ? 3'd2 :
                         ring_off < 19'd294912 ? 3'd3 : 3'd4;
  wire [2:0]  ring_above = region - 3'd1;
  wire [1:0]  ring       = ring_above[1:0];

  reg [63:0] now_full;
  reg [31:0] now_ns;
  reg [31:0] held_for;

  always @(posedge sram_clk) begin
    if (sram_ce_n === 1'b0 && sram_a[0] === 1'b0) begin
      if (sram_we_n === 1'b1)
        read_words[region] <= read_words[region] + 32'd1;
      else if (sram_we_n === 1'b0) begin
        write_words[region] <= write_words[region] + 32'd1;

        // Time each ring word from one write to the next
        if (in_ring) begin
          now_full = $time / 64'd1000;
          now_ns   = now_full[31:0];
          if (written_at[ring_off] != 32'd0) begin
            held_for = now_ns - written_at[ring_off];
            if (held_for < ring_shortest[ring])
              ring_shortest[ring] <= held_for;
            if (held_for > ring_longest[ring])
              ring_longest[ring] <= held_for;
            ring_rewrites[ring] <= ring_rewrites[ring] + 32'd1;
          end
          written_at[ring_off] <= now_ns;
        end
      end
    end
  end

  // Tracker lag, from the SFD of a job's frame to the tracker taking it
  wire [31:0] lag_present;
  wire [31:0] lag_violations, lag_checked, lag_unmatched;
  wire [127:0] lag_worst;
  wire [31:0]  index_full;

`ifdef TB_PROBES
  reg [31:0] lag_limit_ns;
  initial begin
    if (!$value$plusargs("tracker_lag_limit_ns=%d", lag_limit_ns))
      lag_limit_ns = 32'd1000000;
    $display("tb_probes: tracker lag limit %0d ns", lag_limit_ns);
  end

  wire [127:0] port_violations, port_checked, port_unmatched, port_index_full;

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : tracker
      tracker_lag #(.PORT(p)) check (
        .limit_ns   (lag_limit_ns),
        .violations (port_violations[32*p +: 32]),
        .checked    (port_checked[32*p +: 32]),
        .unmatched  (port_unmatched[32*p +: 32]),
        .index_full (port_index_full[32*p +: 32]),
        .worst_ns   (lag_worst[32*p +: 32]));
    end
  endgenerate

  assign lag_present    = 32'd1;
  assign lag_violations = port_violations[31:0] + port_violations[63:32] + port_violations[95:64] + port_violations[127:96];
  assign lag_checked    = port_checked[31:0] + port_checked[63:32] + port_checked[95:64] + port_checked[127:96];
  assign lag_unmatched  = port_unmatched[31:0] + port_unmatched[63:32] + port_unmatched[95:64] + port_unmatched[127:96];
  assign index_full     = port_index_full[31:0] + port_index_full[63:32] + port_index_full[95:64] + port_index_full[127:96];
`else
  assign lag_present    = 32'd0;
  assign lag_violations = 32'd0;
  assign lag_checked    = 32'd0;
  assign lag_unmatched  = 32'd0;
  assign lag_worst      = 128'd0;
  assign index_full     = 32'd0;
`endif

  // Probe bus, in 32-bit words, read by tb/harness/probes.h
  //   0        [0] tracker lag check built in
  //   1        jobs whose lag exceeded the limit
  //   2        jobs checked
  //   3        jobs checked by gtime because their SFD time was not found
  //   4-7      worst lag of each tracker, ns
  //   8-9      SRAM words read and written, descriptor region
  //   10-17    SRAM words read and written, ring of network port 0 to 3
  //   18-21    shortest time a ring word stayed readable before it was overwritten, ns
  //   22-25    longest such time, ns
  //   26-29    ring words overwritten
  //   30       fragments the trackers dropped for a full index
  assign probe_bus = {
    index_full,
    ring_rewrites[3], ring_rewrites[2], ring_rewrites[1], ring_rewrites[0],
    ring_longest[3], ring_longest[2], ring_longest[1], ring_longest[0],
    ring_shortest[3], ring_shortest[2], ring_shortest[1], ring_shortest[0],
    write_words[4], read_words[4], write_words[3], read_words[3],
    write_words[2], read_words[2], write_words[1], read_words[1],
    write_words[0], read_words[0],
    lag_worst, lag_unmatched, lag_checked, lag_violations, lag_present};

endmodule

`ifdef TB_PROBES
// One tracker: its lag behind its network port and its index refusals
// The SFD time of every frame is kept by its byte stamp. Frames start at
// least 72 byte times apart, so stamp[19:5] names one frame within 8.4 ms of
// stamps. A job whose stamp is not found there (after a receive reset, or
// older than that) is checked by its gtime instead, in 32 us steps.
module tracker_lag #(
  parameter integer PORT = 0
) (
  input  wire [31:0] limit_ns,
  output reg  [31:0] violations,
  output reg  [31:0] checked,
  output reg  [31:0] unmatched,
  output reg  [31:0] index_full,
  output reg  [31:0] worst_ns
);

  localparam integer STAMP_LSB = 105;
  localparam integer GTIME_LSB = 137;

  reg [31:0] sfd_stamp [0:32767];
  reg [63:0] sfd_time  [0:32767];
  reg        sfd_known [0:32767];

  integer i;
  initial begin
    violations = 32'd0;
    checked    = 32'd0;
    unmatched  = 32'd0;
    index_full = 32'd0;
    worst_ns   = 32'd0;
    for (i = 0; i < 32768; i = i + 1)
      sfd_known[i] = 1'b0;
  end

  // Note the SFD time as the SOF word is written
  wire        rx_clk   = tb_top.dut.pair[PORT].network.rx_mac.clk;
  wire        sof      = tb_top.dut.pair[PORT].network.rx_mac.wr_en &&
                         tb_top.dut.pair[PORT].network.rx_mac.wr_data[35:32] == 4'h1;
  wire [31:0] sof_data = tb_top.dut.pair[PORT].network.rx_mac.wr_data[31:0];

  always @(posedge rx_clk)
    if (sof) begin
      sfd_stamp[sof_data[19:5]] <= sof_data;
      sfd_time[sof_data[19:5]]  <= $time;
      sfd_known[sof_data[19:5]] <= 1'b1;
    end

  // Age the job at the head of the tracker's queue
  wire        core_clk   = tb_top.dut.core.pair[PORT].track.clk;
  wire        job_empty  = tb_top.dut.core.pair[PORT].track.job_empty;
  wire        job_read   = tb_top.dut.core.pair[PORT].track.job_read;
  wire [31:0] job_stamp  = tb_top.dut.core.pair[PORT].track.job_data[STAMP_LSB +: 32];
  wire [9:0]  job_gtime  = tb_top.dut.core.pair[PORT].track.job_data[GTIME_LSB +: 10];
  wire [9:0]  gtime_now  = tb_top.dut.core.pair[PORT].track.gtime_now;

  wire        found     = sfd_known[job_stamp[19:5]] && sfd_stamp[job_stamp[19:5]] == job_stamp;
  wire [9:0]  age_units = gtime_now - job_gtime;

  reg [63:0] age_full;
  reg [31:0] age_ns;
  reg        late;
  reg [31:0] flagged_stamp;
  reg        flagged;

  initial flagged = 1'b0;

  always @(posedge core_clk) begin
    if (!job_empty) begin
      // A gtime age can be a unit long, so it flags only from 33 units
      age_full = ($time - sfd_time[job_stamp[19:5]]) / 64'd1000;
      age_ns = found ? age_full[31:0] : {22'd0, age_units} * 32'd32000;
      late   = found ? age_ns > limit_ns : age_units > 10'd32 && age_ns > limit_ns;
      if (age_ns > worst_ns)
        worst_ns <= age_ns;
      if (late && !(flagged && flagged_stamp == job_stamp)) begin
        violations <= violations + 32'd1;
        flagged       <= 1'b1;
        flagged_stamp <= job_stamp;
        if (violations < 32'd10)
          $display("tb_probes: tracker %0d is %0d ns behind its input at %0t ps (job stamp %0d, limit %0d ns)",
                   PORT, age_ns, $time, job_stamp, limit_ns);
      end
    end
    if (tb_top.dut.core.pair[PORT].track.drop_index_full)
      index_full <= index_full + 32'd1;
    if (job_read) begin
      checked <= checked + 32'd1;
      if (!found)
        unmatched <= unmatched + 32'd1;
    end
  end

endmodule
`endif

`default_nettype wire
