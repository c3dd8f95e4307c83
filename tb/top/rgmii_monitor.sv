// RGMII transmit monitor
`timescale 1ps / 1ps

module rgmii_monitor (
  input logic       txc,
  input logic [3:0] txd,
  input logic       tx_ctl
);
  import tb_pkg::*;

  logic [3:0] low_nibble;
  logic       rise_ctl;
  bit         in_frame = 1'b0;
  bit         plant_flip = 1'b0;
  int         idle_bytes = 1000;
  int         frame_number = 0;
  rx_frame_t  current;

  initial plant_flip = $test$plusargs("plant_rgmii_byte");

  // Sample the rising half
  always @(posedge txc) begin
    low_nibble <= txd;
    rise_ctl <= tx_ctl;
  end

  // Assemble one byte per TXC cycle
  always @(negedge txc) begin
    byte unsigned value;
    bit enable;
    bit error;
    value = {txd, low_nibble};
    enable = rise_ctl;
    error = rise_ctl ^ tx_ctl;

    if (enable) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        current.data.delete();
        current.error_seen = 1'b0;
        current.gap_bytes = idle_bytes;
      end
      current.data.push_back(value);
      if (error) current.error_seen = 1'b1;
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        idle_bytes = 0;
        finish_frame();
      end
      if (error) $display("[%0t ns] .... rgmii carrier extension or error outside a frame", $time / 1000);
      idle_bytes++;
    end
  end

  // Strip preamble and SFD, hand the frame over
  task automatic finish_frame();
    rx_frame_t frame;
    int start;
    frame.preamble_ok = current.data.size() >= 8;
    for (int n = 0; n < 7 && frame.preamble_ok; n++)
      if (current.data[n] != 8'h55) frame.preamble_ok = 1'b0;
    if (frame.preamble_ok && current.data[7] != 8'hD5) frame.preamble_ok = 1'b0;
    start = frame.preamble_ok ? 8 : 0;
    for (int n = start; n < current.data.size(); n++) frame.data.push_back(current.data[n]);
    frame.error_seen = current.error_seen;
    frame.gap_bytes = current.gap_bytes;
    frame.hard_reset = rgmii_hard_reset;

    // Flip one byte of the third frame when the planted fault is asked for
    if (plant_flip && frame_number == 2 && frame.data.size() > 20) begin
      frame.data[20] ^= 8'h01;
      progress("planted fault: byte 20 of rgmii frame 2 flipped");
    end

    rx_frames.push_back(frame);
    frame_number++;
  endtask

endmodule
