// Crossing FIFO with skewed pointer bits
`timescale 1ps/1ps
`default_nettype none

// The first stage of each pointer synchronizer and the register that feeds
// it across the crossing. Define these to follow a renamed crossing.
`ifndef XFIFO_WR_LAUNCH
`define XFIFO_WR_LAUNCH dut.wr_pub_gray
`endif
`ifndef XFIFO_WR_FIRST
`define XFIFO_WR_FIRST dut.wr_gray_meta
`endif
`ifndef XFIFO_RD_LAUNCH
`define XFIFO_RD_LAUNCH dut.rd_gray
`endif
`ifndef XFIFO_RD_FIRST
`define XFIFO_RD_FIRST dut.rd_gray_meta
`endif

module tb_xfifo_skew;

  parameter ADDR_BITS = 10;
  parameter AUTO_COMMIT = 0;
  parameter WR_HALF = 4000;
  parameter RD_HALF = 3950;
  parameter BOUND = 6500;
  parameter RUN_NS = 1000000;
  parameter SEED = 1;

  localparam PTR_BITS = ADDR_BITS + 1;
  localparam DEPTH = 1 << ADDR_BITS;
  localparam LONGEST = (DEPTH - 8 < 384) ? DEPTH - 8 : 384;
  localparam FIRST_COMMIT = 16;
  localparam QUEUE = 1 << 16;

  integer seed = SEED;

  function integer pick(input integer range);
    pick = {$random(seed)} % range;
  endfunction

  // Free-running unrelated clocks
  reg wr_clk = 0, rd_clk = 0;

  initial begin
    #(1000 + pick(WR_HALF));
    forever #(WR_HALF) wr_clk = ~wr_clk;
  end

  initial begin
    #(1000 + pick(RD_HALF));
    forever #(RD_HALF) rd_clk = ~rd_clk;
  end

  reg          wr_rst = 1, rd_rst = 1;
  reg          wr_en = 0, wr_commit = 0, wr_rewind = 0, rd_en = 0;
  reg  [35:0]  wr_data = 0;
  wire [PTR_BITS-1:0] wr_free, rd_count;
  wire         wr_ready, wr_peer_ack, rd_empty, rd_ready, rd_peer_ack;
  wire [35:0]  rd_data;

  xfifo #(.WIDTH(36), .ADDR_BITS(ADDR_BITS), .AUTO_COMMIT(AUTO_COMMIT)) dut (
    .wr_clk(wr_clk), .wr_rst(wr_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_commit(wr_commit), .wr_rewind(wr_rewind), .wr_free(wr_free),
    .wr_ready(wr_ready), .wr_peer_ack(wr_peer_ack),
    .rd_clk(rd_clk), .rd_rst(rd_rst), .rd_en(rd_en), .rd_data(rd_data),
    .rd_empty(rd_empty), .rd_count(rd_count), .rd_ready(rd_ready),
    .rd_peer_ack(rd_peer_ack));

  integer errors = 0;

  task error_seen;
    begin
      errors = errors + 1;
      if (errors >= 20) begin
        $display("FAIL xfifo skew: stopped at %0d errors", errors);
        $finish;
      end
    end
  endtask

  function [PTR_BITS-1:0] to_binary(input [PTR_BITS-1:0] gray);
    integer i;
    for (i = 0; i < PTR_BITS; i = i + 1)
      to_binary[i] = ^(gray >> i);
  endfunction

  // Crossing model
  // Each launched bit reaches the far side after its own delay, drawn again
  // at every change, between 0 and BOUND. The first synchronizer stage is
  // forced to take the delayed copy at its clock edge, so that a value whose
  // bits change together can be caught with some bits old and some new.
  reg [PTR_BITS-1:0] wr_arrived, rd_arrived;
  reg [PTR_BITS-1:0] wr_first, rd_first;

  genvar b;
  generate
    for (b = 0; b < PTR_BITS; b = b + 1) begin : skew
      integer wr_delay, rd_delay;

      always @(`XFIFO_WR_LAUNCH[b]) begin
        wr_delay = pick(BOUND + 1);
        wr_arrived[b] <= #(wr_delay) `XFIFO_WR_LAUNCH[b];
      end

      always @(`XFIFO_RD_LAUNCH[b]) begin
        rd_delay = pick(BOUND + 1);
        rd_arrived[b] <= #(rd_delay) `XFIFO_RD_LAUNCH[b];
      end
    end
  endgenerate

  initial begin
    wr_arrived = 0;
    rd_arrived = 0;
    wr_first = 0;
    rd_first = 0;
    force `XFIFO_WR_FIRST = wr_first;
    force `XFIFO_RD_FIRST = rd_first;
  end

  always @(posedge rd_clk) wr_first <= wr_arrived;
  always @(posedge wr_clk) rd_first <= rd_arrived;

  // Check that the force holds and count samples taken with a bit still in flight
  integer wr_late = 0, rd_late = 0, mixed = 0;
  reg [PTR_BITS-1:0] pub_old = 0, pub_new = 0;

  always @(`XFIFO_WR_LAUNCH) begin
    pub_old = pub_new;
    pub_new = `XFIFO_WR_LAUNCH;
  end

  always @(posedge rd_clk) begin
    if (wr_arrived !== `XFIFO_WR_LAUNCH) wr_late = wr_late + 1;
    if (wr_arrived !== pub_new && wr_arrived !== pub_old) begin
      mixed = mixed + 1;
      if (mixed <= 5)
        $display("  %0t: first stage took Gray %b (%0d), a mix of Gray %b (%0d) and Gray %b (%0d)",
                 $time, wr_arrived, to_binary(wr_arrived), pub_old, to_binary(pub_old),
                 pub_new, to_binary(pub_new));
    end
  end

  always @(posedge wr_clk)
    if (rd_arrived !== `XFIFO_RD_LAUNCH) rd_late = rd_late + 1;

  always @(negedge rd_clk)
    if (`XFIFO_WR_FIRST !== wr_first) begin
      $display("ERROR %0t: the write pointer's first stage does not follow the crossing model", $time);
      error_seen;
    end

  always @(negedge wr_clk)
    if (`XFIFO_RD_FIRST !== rd_first) begin
      $display("ERROR %0t: the read pointer's first stage does not follow the crossing model", $time);
      error_seen;
    end

  // Keep the fate of every word by serial number
  localparam [1:0] PENDING = 2'd0, COMMITTED = 2'd1, REWOUND = 2'd2;

  reg [1:0]  fate [0:QUEUE-1];
  reg [35:0] committed_words [0:QUEUE-1];
  integer    committed_total = 0, pending_first = 0, taken = 0, serial = 0;
  integer    drain_cycles;
  integer    frames_committed = 0, frames_rewound = 0, words_rewound = 0;

  // Record what the FIFO takes at each write edge
  always @(posedge wr_clk)
    if (wr_ready) begin
      if (wr_en) begin
        fate[wr_data[15:0]] = PENDING;
        taken = taken + 1;
        if (AUTO_COMMIT != 0) begin
          fate[wr_data[15:0]] = COMMITTED;
          committed_words[committed_total % QUEUE] = wr_data;
          committed_total = committed_total + 1;
        end
      end
      if (AUTO_COMMIT == 0 && wr_commit) begin
        while (pending_first != taken) begin
          fate[pending_first % QUEUE] = COMMITTED;
          committed_words[committed_total % QUEUE] = {4'h0, 16'h0, pending_first[15:0]};
          committed_total = committed_total + 1;
          pending_first = pending_first + 1;
        end
      end else if (AUTO_COMMIT == 0 && wr_rewind) begin
        while (pending_first != taken) begin
          fate[pending_first % QUEUE] = REWOUND;
          words_rewound = words_rewound + 1;
          pending_first = pending_first + 1;
        end
      end
    end

  // Write return frames, rewound frames and cut-through frames
  localparam RETURN = 0, REWIND = 1, CUT = 2, CUT_DROP = 3;

  integer write_rate = 90;
  reg     writing = 1;
  integer style = RETURN, length = 0, written = 0, closing = 0;

  always @(posedge wr_clk) begin
    wr_en     <= 1'b0;
    wr_commit <= 1'b0;
    wr_rewind <= 1'b0;
    if (wr_ready && !wr_rst) begin
      if (closing != 0) begin
        if (closing == 1) begin
          wr_commit <= 1'b1;
          frames_committed = frames_committed + 1;
        end else begin
          wr_rewind <= 1'b1;
          frames_rewound = frames_rewound + 1;
        end
        closing = 0;
      end else if (written == length) begin
        if (writing && pick(100) < 80) begin
          written = 0;
          case (pick(10))
            0, 1, 2, 3: begin style = RETURN; length = 1 + pick(LONGEST); end
            4, 5:       begin style = REWIND; length = 1 + pick(LONGEST); end
            6, 7, 8:    begin style = CUT; length = FIRST_COMMIT + 1 + pick(LONGEST - FIRST_COMMIT); end
            default:    begin style = CUT_DROP; length = 1 + pick(FIRST_COMMIT - 1); end
          endcase
        end
      end else if (pick(100) < write_rate && wr_free > wr_en) begin
        wr_en   <= 1'b1;
        wr_data <= {4'h0, 16'h0, serial[15:0]};
        serial = serial + 1;
        written = written + 1;
        if (style == CUT && written >= FIRST_COMMIT)
          wr_commit <= 1'b1;
        if (written == length) begin
          case (style)
            RETURN:   if (pick(2) == 0) begin
                        wr_commit <= 1'b1;
                        frames_committed = frames_committed + 1;
                      end else
                        closing = 1;
            CUT:      frames_committed = frames_committed + 1;
            default:  closing = 2;
          endcase
        end
      end
    end
  end

  // Read every committed word once and in order, and never count more
  integer read_rate = 90;
  integer words_read = 0;

  always @(posedge rd_clk) begin
    if (rd_ready && !rd_rst) begin
      if (rd_count > committed_total - words_read) begin
        $display("ERROR %0t: rd_count %0d with %0d words committed and %0d read", $time,
                 rd_count, committed_total, words_read);
        error_seen;
      end
      if (rd_en && !rd_empty) begin
        if (words_read >= committed_total) begin
          $display("ERROR %0t: read word %0d (serial %0d, %0s) with only %0d committed", $time,
                   words_read, rd_data[15:0],
                   fate[rd_data[15:0]] == REWOUND ? "rewound" : fate[rd_data[15:0]] == PENDING ? "uncommitted" : "committed",
                   committed_total);
          error_seen;
        end else if (rd_data !== committed_words[words_read % QUEUE]) begin
          $display("ERROR %0t: read word %0d is serial %0d (%0s), expected serial %0d", $time,
                   words_read, rd_data[15:0],
                   fate[rd_data[15:0]] == REWOUND ? "rewound" : fate[rd_data[15:0]] == PENDING ? "uncommitted" : "committed",
                   committed_words[words_read % QUEUE] & 36'hFFFF);
          error_seen;
        end
        words_read = words_read + 1;
      end
    end
    rd_en <= pick(100) < read_rate;
  end

  // Check the free count against the depth
  always @(posedge wr_clk)
    if (wr_ready && wr_free > DEPTH) begin
      $display("ERROR %0t: wr_free %0d above depth", $time, wr_free);
      error_seen;
    end

  task report(input [8*32-1:0] phase);
    $display("  %0s: %0d committed, %0d read, %0d frames committed, %0d rewound (%0d words), %0d errors",
             phase, committed_total, words_read, frames_committed, frames_rewound, words_rewound, errors);
  endtask

  integer phase, settle;

  initial begin
    $display("xfifo skew test: depth %0d, auto commit %0d, periods %0d and %0d ps, bound %0d ps, seed %0d",
             DEPTH, AUTO_COMMIT, 2 * WR_HALF, 2 * RD_HALF, BOUND, SEED);

    // Leave reset on both sides
    #50000;
    wr_rst = 0;
    rd_rst = 0;

    // Run the reader ahead of the writer, behind it and level with it
    for (phase = 0; phase < 8; phase = phase + 1) begin
      case (phase % 4)
        0: begin write_rate = 90;  read_rate = 100; end
        1: begin write_rate = 100; read_rate = 60;  end
        2: begin write_rate = 40;  read_rate = 100; end
        default: begin write_rate = 100; read_rate = 100; end
      endcase
      #(RUN_NS * 125);
    end
    report("traffic");

    // Finish the frame in hand and drain
    writing = 0;
    read_rate = 100;
    settle = 0;
    drain_cycles = 0;
    while (settle < 1000 && drain_cycles < 200000) begin
      @(posedge rd_clk);
      drain_cycles = drain_cycles + 1;
      if (written == length && closing == 0 && !wr_en && !wr_commit && !wr_rewind && rd_empty)
        settle = settle + 1;
      else
        settle = 0;
    end
    report("drain");

    // End a drain that makes no progress, so a stuck FIFO fails at once
    if (settle < 1000) begin
      $display("ERROR: the FIFO did not drain within %0d read clocks", drain_cycles);
      error_seen;
    end

    if (words_read != committed_total) begin
      $display("ERROR: %0d words read of %0d committed", words_read, committed_total);
      error_seen;
    end
    if (rd_count != 0) begin
      $display("ERROR: rd_count %0d after the drain", rd_count);
      error_seen;
    end
    if (wr_late == 0 || rd_late == 0) begin
      $display("ERROR: no sample caught a pointer bit in flight (%0d write, %0d read)", wr_late, rd_late);
      error_seen;
    end
    if (AUTO_COMMIT == 0 && (frames_committed < 100 || frames_rewound < 50)) begin
      $display("ERROR: too few frames (%0d committed, %0d rewound)", frames_committed, frames_rewound);
      error_seen;
    end
    $display("  %0d write pointer and %0d read pointer samples caught a bit in flight, %0d took a mix",
             wr_late, rd_late, mixed);
    if (errors == 0)
      $display("PASS xfifo skew depth %0d auto commit %0d seed %0d: %0d words", DEPTH, AUTO_COMMIT, SEED,
               words_read);
    else
      $display("FAIL xfifo skew: %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
