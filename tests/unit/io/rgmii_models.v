// RGMII source and sink models for the unit tests
`timescale 1ps/1ps

// Drives one RGMII receive port as a PHY would: data changes on the edges
// of an internal clock, and RXC leaves 2 ns later, centred in the data eye.
module rgmii_source #(
  parameter HIGH = 4000,
  parameter LOW = 4000
) (
  output reg       rxc,
  output reg [3:0] rxd,
  output reg       rx_ctl
);

  reg raw = 0;
  reg run = 1;

  initial begin
    rxc = 0;
    rxd = 0;
    rx_ctl = 0;
  end

  always begin
    #(HIGH);
    if (run) raw = 0;
    #(LOW);
    if (run) raw = 1;
  end

  always @(raw) rxc <= #2000 raw;

  // Byte-time queue: {frame start, dv, er, byte}
  reg [10:0] queue [0:(1<<20)-1];
  integer    queue_frame [0:(1<<20)-1];
  integer    head = 0, tail = 0;
  integer    byte_time = 0;
  integer    sfd_time [0:4095];
  real       sfd_at [0:4095];
  reg [10:0] current = 0;

  always @(posedge raw) begin
    byte_time = byte_time + 1;
    if (head != tail) begin
      current = queue[head];
      if (queue_frame[head] >= 0) begin
        sfd_time[queue_frame[head]] = byte_time;
        sfd_at[queue_frame[head]] = $realtime;
      end
      head = head + 1;
    end else
      current = 0;
    rxd <= current[3:0];
    rx_ctl <= current[9];
  end

  always @(negedge raw) begin
    rxd <= current[7:4];
    rx_ctl <= current[9] ^ current[8];
  end

  task push(input dv, input er, input [7:0] value, input integer frame);
    begin
      queue[tail] = {1'b0, dv, er, value};
      queue_frame[tail] = frame;
      tail = tail + 1;
    end
  endtask

  task idle(input integer count);
    integer i;
    for (i = 0; i < count; i = i + 1) push(1'b0, 1'b0, 8'h00, -1);
  endtask

  function busy(input dummy);
    busy = head != tail;
  endfunction

endmodule

// Records the frames of one RGMII transmit port, sampling 2 ns after each
// TXC edge as a PHY with its TX delay on would.
module rgmii_sink (
  input wire       txc,
  input wire [3:0] txd,
  input wire       tx_ctl
);

  reg [7:0] bytes [0:(1<<20)-1];
  integer   frame_start [0:4095];
  integer   frame_length [0:4095];
  integer   frame_gap [0:4095];
  reg       frame_error [0:4095];
  reg       frame_preamble_ok [0:4095];
  integer   frames = 0, fill = 0, idle_count = 0, position = 0;
  reg       in_frame = 0, saw_error = 0, preamble_ok = 0;
  reg [3:0] low_nibble;
  reg       enable;

  always @(posedge txc) begin
    #2000;
    low_nibble = txd;
    enable = tx_ctl;
  end

  always @(negedge txc) begin
    #2000;
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1;
        saw_error = 0;
        preamble_ok = 1;
        position = 0;
        frame_start[frames] = fill;
        frame_gap[frames] = idle_count;
      end
      if (enable ^ tx_ctl) saw_error = 1;
      if (position < 7) begin
        if ({txd, low_nibble} != 8'h55) preamble_ok = 0;
      end else if (position == 7) begin
        if ({txd, low_nibble} != 8'hD5) preamble_ok = 0;
      end else begin
        bytes[fill] = {txd, low_nibble};
        fill = fill + 1;
      end
      position = position + 1;
      idle_count = 0;
    end else begin
      if (in_frame) begin
        frame_length[frames] = fill - frame_start[frames];
        frame_error[frames] = saw_error;
        frame_preamble_ok[frames] = preamble_ok;
        frames = frames + 1;
      end
      in_frame = 0;
      idle_count = idle_count + 1;
    end
  end

endmodule
