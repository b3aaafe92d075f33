// Egress merge testbench
`timescale 1ps/1ps
`default_nettype none

module tb_egress_merge;

  localparam MAX_WORDS = 131072;

  reg core_clk = 1'b0;
  reg tx_clk = 1'b0;
  reg rst = 1'b1;

  always #5555 core_clk = ~core_clk;
  always #4000 tx_clk = ~tx_clk;

  reg [127:0] pass_in   [0:MAX_WORDS-1];
  reg [127:0] rel_in    [0:MAX_WORDS-1];
  reg [35:0]  pass_exp  [0:MAX_WORDS-1];
  reg [35:0]  rel_exp   [0:MAX_WORDS-1];

  integer pass_words, rel_words, pass_expect, rel_expect, pass_frames, rel_frames;
  integer errors = 0;
  integer cycle = 0;

  // Sources
  integer pass_index = 0, rel_index = 0;
  reg     pass_valid = 1'b0, rel_valid = 1'b0;
  wire    pass_ready, rel_ready;
  wire [127:0] pass_entry = pass_in[pass_index];
  wire [127:0] rel_entry  = rel_in[rel_index];
  integer seed = 7;
  integer source_rate = 90;

  wire        fifo_wr_en, fifo_wr_commit, fifo_wr_rewind, fifo_wr_ready;
  wire [35:0] fifo_wr_data;
  wire [10:0] fifo_wr_free;
  wire        frame_error;

  egress_merge dut (
    .clk(core_clk), .rst(rst),
    .pass_valid(pass_valid), .pass_ready(pass_ready), .pass_data(pass_entry[31:0]),
    .pass_last(pass_entry[64]), .pass_bytes(pass_entry[69:68]), .pass_len(pass_entry[82:72]),
    .pass_flags(pass_entry[86:84]), .pass_proto(pass_entry[95:88]), .pass_ulp(pass_entry[127:96]),
    .rel_valid(rel_valid), .rel_ready(rel_ready), .rel_data(rel_entry[31:0]),
    .rel_last(rel_entry[64]), .rel_bytes(rel_entry[69:68]), .rel_len(rel_entry[82:72]),
    .rel_flags(rel_entry[86:84]), .rel_proto(rel_entry[95:88]), .rel_ulp(rel_entry[127:96]),
    .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data), .fifo_wr_commit(fifo_wr_commit),
    .fifo_wr_rewind(fifo_wr_rewind), .fifo_wr_free(fifo_wr_free), .fifo_wr_ready(fifo_wr_ready),
    .frame_error(frame_error)
  );

  // Fragment egress FIFO and its reader
  reg         rd_en = 1'b0;
  wire [35:0] rd_data;
  wire        rd_empty;
  reg         tx_rst = 1'b1;
  integer     reader_rate = 100;

  xfifo #(.WIDTH(36), .ADDR_BITS(10), .AUTO_COMMIT(0)) fifo (
    .wr_clk(core_clk), .wr_rst(rst), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
    .wr_commit(fifo_wr_commit), .wr_rewind(fifo_wr_rewind), .wr_free(fifo_wr_free),
    .wr_ready(fifo_wr_ready), .wr_peer_ack(),
    .rd_clk(tx_clk), .rd_rst(tx_rst), .rd_en(rd_en), .rd_data(rd_data), .rd_empty(rd_empty),
    .rd_count(), .rd_ready(), .rd_peer_ack()
  );

  // Drive the sources with random gaps
  // A word stays valid until it is taken, as the stream rules require.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (pass_valid && pass_ready) begin
        pass_index <= pass_index + 1;
        pass_valid <= (pass_index + 1 < pass_words) && ($unsigned($random(seed)) % 100) < source_rate;
      end else if (!pass_valid)
        pass_valid <= (pass_index < pass_words) && ($unsigned($random(seed)) % 100) < source_rate;

      if (rel_valid && rel_ready) begin
        rel_index <= rel_index + 1;
        rel_valid <= (rel_index + 1 < rel_words) && ($unsigned($random(seed)) % 100) < source_rate;
      end else if (!rel_valid)
        rel_valid <= (rel_index < rel_words) && ($unsigned($random(seed)) % 100) < source_rate;
    end
  end

  // Check priority at every frame start
  // The merge decides one cycle before it takes the first word, so a
  // released record may start only if no passing fragment was waiting then.
  reg pass_mid = 1'b0, rel_mid = 1'b0;
  reg pass_valid_before = 1'b0, rel_valid_before = 1'b0;
  integer contested = 0;
  integer plan_words [0:1023];
  integer plan_head = 0, plan_tail = 0;

  always @(posedge core_clk) begin
    pass_valid_before <= pass_valid;
    rel_valid_before  <= rel_valid;
    if (!rst && pass_valid && pass_ready) begin
      if (!pass_mid) begin
        if (rel_valid_before && !rel_mid)
          contested = contested + 1;
        plan_words[plan_tail % 1024] = (pass_entry[82:72] + 13) / 4;
        plan_tail = plan_tail + 1;
      end
      pass_mid <= ~pass_entry[64];
    end
    if (!rst && rel_valid && rel_ready) begin
      if (!rel_mid) begin
        if (pass_valid_before && !pass_mid) begin
          $display("ERROR: cycle %0d released record started while a passing fragment waited", cycle);
          errors = errors + 1;
        end
        plan_words[plan_tail % 1024] = (rel_entry[82:72] + 13) / 4;
        plan_tail = plan_tail + 1;
      end
      rel_mid <= ~rel_entry[64];
    end
  end

  // Check the whole-frame rule on the write side
  reg     write_mid = 1'b0;
  integer write_count = 0;
  integer frame_words = 0;

  always @(posedge core_clk) begin
    if (!rst && fifo_wr_en) begin
      if (!write_mid) begin
        if (plan_head == plan_tail) begin
          $display("ERROR: cycle %0d write with no frame taken", cycle);
          errors = errors + 1;
        end
        frame_words = plan_words[plan_head % 1024];
        plan_head = plan_head + 1;
        if (fifo_wr_free < frame_words) begin
          $display("ERROR: cycle %0d frame of %0d words started with %0d free", cycle, frame_words, fifo_wr_free);
          errors = errors + 1;
        end
        write_count = 0;
      end
      if (fifo_wr_free == 0) begin
        $display("ERROR: cycle %0d write into a full FIFO", cycle);
        errors = errors + 1;
      end
      write_count = write_count + 1;
      write_mid = 1'b1;
    end
    if (!rst && (fifo_wr_commit || fifo_wr_rewind)) begin
      if (fifo_wr_rewind || write_count != frame_words) begin
        $display("ERROR: cycle %0d frame closed after %0d of %0d words (rewind %0d)",
                 cycle, write_count, frame_words, fifo_wr_rewind);
        errors = errors + 1;
      end
      write_mid = 1'b0;
    end
    if (!rst && frame_error) begin
      $display("ERROR: cycle %0d frame_error", cycle);
      errors = errors + 1;
    end
  end

  // Read frames on tx_clk and compare each path in order
  reg [35:0] frame_buf [0:511];
  integer    frame_len = 0;
  integer    pass_seen = 0, rel_seen = 0, pass_pos = 0, rel_pos = 0;
  integer    i;
  reg        released;
  reg [35:0] expected;

  always @(posedge tx_clk) begin
    if (!tx_rst) begin
      if (rd_en && !rd_empty) begin
        frame_buf[frame_len] = rd_data;
        frame_len = frame_len + 1;
        if (rd_data[35:32] != 4'h2) begin
          released = frame_buf[4][25];
          for (i = 0; i < frame_len; i = i + 1) begin
            expected = released ? rel_exp[rel_pos + i] : pass_exp[pass_pos + i];
            if (frame_buf[i] !== expected) begin
              if (errors < 20)
                $display("ERROR: %0s frame %0d word %0d got %09h expected %09h",
                         released ? "rel" : "pass", released ? rel_seen : pass_seen, i,
                         frame_buf[i], expected);
              errors = errors + 1;
            end
          end
          if (released) begin
            rel_pos = rel_pos + frame_len;
            rel_seen = rel_seen + 1;
          end else begin
            pass_pos = pass_pos + frame_len;
            pass_seen = pass_seen + 1;
          end
          frame_len = 0;
        end
      end
      rd_en <= ($unsigned($random(seed)) % 100) < reader_rate;
    end
  end

  initial begin
    if (!$value$plusargs("pass_words=%d", pass_words) || !$value$plusargs("rel_words=%d", rel_words) ||
        !$value$plusargs("pass_expect=%d", pass_expect) || !$value$plusargs("rel_expect=%d", rel_expect) ||
        !$value$plusargs("pass_frames=%d", pass_frames) || !$value$plusargs("rel_frames=%d", rel_frames)) begin
      $display("FAIL: vector sizes missing from the plusargs");
      $finish;
    end
    $readmemh("pass_in.hex", pass_in, 0, pass_words - 1);
    $readmemh("rel_in.hex", rel_in, 0, rel_words - 1);
    $readmemh("pass_expect.hex", pass_exp, 0, pass_expect - 1);
    $readmemh("rel_expect.hex", rel_exp, 0, rel_expect - 1);
    $display("tb_egress_merge: %0d passing and %0d released frames", pass_frames, rel_frames);

    repeat (10) @(posedge core_clk);
    rst = 1'b0;
    repeat (20) @(posedge tx_clk);
    tx_rst = 1'b0;

    // Run in phases: free flow, a stalled reader, a slow reader
    while (pass_seen + rel_seen < pass_frames + rel_frames && cycle < 4000000) begin
      reader_rate = 100; source_rate = 90;
      repeat (3000) @(posedge core_clk);
      $display("  %0d passing, %0d released frames checked, %0d contested starts", pass_seen, rel_seen, contested);
      reader_rate = 0;
      repeat (4000) @(posedge core_clk);
      reader_rate = 30; source_rate = 50;
      repeat (6000) @(posedge core_clk);
    end
    reader_rate = 100;
    repeat (2000) @(posedge core_clk);

    if (pass_seen != pass_frames || rel_seen != rel_frames) begin
      $display("ERROR: received %0d/%0d passing and %0d/%0d released frames",
               pass_seen, pass_frames, rel_seen, rel_frames);
      errors = errors + 1;
    end
    if (contested < 5) begin
      $display("ERROR: only %0d starts with both inputs waiting, priority not exercised", contested);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("PASS: tb_egress_merge, %0d frames, %0d contested starts", pass_seen + rel_seen, contested);
    else
      $display("FAIL: tb_egress_merge, %0d errors", errors);
    $finish;
  end

endmodule

`default_nettype wire
