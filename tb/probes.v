// Testbench probes
`timescale 1ps/1ps
`default_nettype none

module tb_probes (
  input  wire         sram_clk,
  input  wire [19:0]  sram_a,
  input  wire         sram_ce_n,
  input  wire         sram_we_n,
  output wire [1471:0] probe_bus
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

  // SRAM controller efficiency and the queue at the arbiter
  wire [31:0]  sram_present;
  wire [31:0]  sram_busy_cycles, sram_beat_cycles;
  wire [31:0]  sram_read_after_write, sram_write_after_read;
  wire [31:0]  queue_deepest, waiting_deepest, queue_violations;
  wire [31:0]  queue_full_cycles, queue_depth_sum, queue_cycles;
  wire [127:0] link_deepest;

`ifdef TB_PROBES
  reg [31:0] queue_limit;
  initial begin
    if (!$value$plusargs("sram_queue_limit=%d", queue_limit))
      queue_limit = 32'd32;
    $display("tb_probes: SRAM queue limit %0d words", queue_limit);
  end

  sram_queue_probe queue_probe (
    .limit            (queue_limit),
    .busy_cycles      (sram_busy_cycles),
    .beat_cycles      (sram_beat_cycles),
    .read_after_write (sram_read_after_write),
    .write_after_read (sram_write_after_read),
    .queue_deepest    (queue_deepest),
    .waiting_deepest  (waiting_deepest),
    .link_deepest     (link_deepest),
    .violations       (queue_violations),
    .full_cycles      (queue_full_cycles),
    .depth_sum        (queue_depth_sum),
    .live_cycles      (queue_cycles));

  assign sram_present = 32'd1;
`else
  assign sram_present          = 32'd0;
  assign sram_busy_cycles      = 32'd0;
  assign sram_beat_cycles      = 32'd0;
  assign sram_read_after_write = 32'd0;
  assign sram_write_after_read = 32'd0;
  assign queue_deepest         = 32'd0;
  assign waiting_deepest       = 32'd0;
  assign link_deepest          = 128'd0;
  assign queue_violations      = 32'd0;
  assign queue_full_cycles     = 32'd0;
  assign queue_depth_sum       = 32'd0;
  assign queue_cycles          = 32'd0;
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
  //   31       [0] SRAM controller and queue probes built in
  //   32       sram_clk cycles with a word ready in the controller or on the pins
  //   33       sram_clk cycles of those that issue a beat
  //   34-35    words started after a write and after a read, of the other direction
  //   36       deepest request queue between the arbiter and the controller
  //   37       deepest total of that queue and the four pair receive FIFOs
  //   38-41    deepest receive FIFO of each pair link
  //   42       core cycles with the request queue deeper than its limit
  //   43       core cycles with the request queue too full to take a request
  //   44       request queue depth summed over core cycles
  //   45       core cycles counted in that sum
  assign probe_bus = {
    queue_cycles, queue_depth_sum, queue_full_cycles, queue_violations, link_deepest, waiting_deepest, queue_deepest,
    sram_write_after_read, sram_read_after_write, sram_beat_cycles, sram_busy_cycles, sram_present,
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
// SRAM controller use and the depth of the queue at the arbiter
// A cycle counts as busy when the controller holds a word ready to start or
// is issuing one. Cycles in which the queue word is still crossing into
// sram_clk are latency rather than lost bandwidth, so they are left out, and
// busy cycles that issue no beat are then only direction turnarounds, at
// most one per word.
module sram_queue_probe (
  input  wire [31:0]  limit,
  output reg  [31:0]  busy_cycles,
  output reg  [31:0]  beat_cycles,
  output reg  [31:0]  read_after_write,
  output reg  [31:0]  write_after_read,
  output reg  [31:0]  queue_deepest,
  output reg  [31:0]  waiting_deepest,
  output wire [127:0] link_deepest,
  output reg  [31:0]  violations,
  output reg  [31:0]  full_cycles,
  output reg  [31:0]  depth_sum,
  output reg  [31:0]  live_cycles
);

  reg [31:0] link_high [0:3];
  reg        last_write, any_word;

  integer i;
  initial begin
    busy_cycles      = 32'd0;
    beat_cycles      = 32'd0;
    read_after_write = 32'd0;
    write_after_read = 32'd0;
    queue_deepest    = 32'd0;
    waiting_deepest  = 32'd0;
    violations       = 32'd0;
    full_cycles      = 32'd0;
    depth_sum        = 32'd0;
    live_cycles      = 32'd0;
    last_write       = 1'b0;
    any_word         = 1'b0;
    for (i = 0; i < 4; i = i + 1)
      link_high[i] = 32'd0;
  end

  // Count busy and issuing cycles in the controller
  wire sram_clk    = tb_top.dut.memory.ctrl.sram_clk;
  wire staged      = tb_top.dut.memory.ctrl.staged;
  wire start       = tb_top.dut.memory.ctrl.start;
  wire second_beat = tb_top.dut.memory.ctrl.second_beat;
  wire flushing    = tb_top.dut.memory.ctrl.flushing;
  wire word_write  = tb_top.dut.memory.ctrl.staged_write;

  always @(posedge sram_clk)
    if (!flushing) begin
      if (staged || start || second_beat)
        busy_cycles <= busy_cycles + 32'd1;
      if (start || second_beat)
        beat_cycles <= beat_cycles + 32'd1;
      if (start) begin
        any_word   <= 1'b1;
        last_write <= word_write;
        if (any_word && word_write && !last_write)
          write_after_read <= write_after_read + 32'd1;
        if (any_word && !word_write && last_write)
          read_after_write <= read_after_write + 32'd1;
      end
    end

  // Track the queue depth as the arbiter sees it
  // Count nothing while a side is in reset, when the pointers mean nothing
  wire       core_clk   = tb_top.dut.memory.arbiter.clk;
  wire       queue_live = !tb_top.dut.memory.arbiter.rst && tb_top.dut.memory.arbiter.queue_wr_ready;
  wire [5:0] queue_free = tb_top.dut.memory.arbiter.queue_wr_free;
  wire [5:0] queue_used = queue_live ? 6'd32 - queue_free : 6'd0;
  wire [4:0] link_used [0:3];

  genvar p;
  generate
    for (p = 0; p < 4; p = p + 1) begin : link
      assign link_used[p] = tb_top.dut.core.pair[p].sram_link.rst ? 5'd0 :
                            tb_top.dut.core.pair[p].sram_link.tail - tb_top.dut.core.pair[p].sram_link.head;
      assign link_deepest[32*p +: 32] = link_high[p];
    end
  endgenerate

  reg [31:0] waiting;

  always @(posedge core_clk) begin
    waiting = {26'd0, queue_used} + {27'd0, link_used[0]} + {27'd0, link_used[1]} +
              {27'd0, link_used[2]} + {27'd0, link_used[3]};
    if ({26'd0, queue_used} > queue_deepest)
      queue_deepest <= {26'd0, queue_used};
    if (waiting > waiting_deepest)
      waiting_deepest <= waiting;
    for (i = 0; i < 4; i = i + 1)
      if ({27'd0, link_used[i]} > link_high[i])
        link_high[i] <= {27'd0, link_used[i]};
    if (queue_live) begin
      live_cycles <= live_cycles + 32'd1;
      depth_sum   <= depth_sum + {26'd0, queue_used};
      if (queue_free <= 6'd1)
        full_cycles <= full_cycles + 32'd1;
    end
    if ({26'd0, queue_used} > limit) begin
      violations <= violations + 32'd1;
      if (violations < 32'd10)
        $display("tb_probes: SRAM request queue holds %0d words at %0t ps (limit %0d)", queue_used, $time, limit);
    end
  end

endmodule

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
