// Core boundary probe
`timescale 1ps / 1ps

module core_probe (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       chain_valid,
  input logic [1:0][47:0] chain_word,
  input logic [1:0]       chain_ready,
  input logic [1:0]       chain_fault,
  input logic             pay_valid,
  input logic [15:0]      pay_data,
  input logic             pay_pair,
  input logic             pay_break,
  input logic             pay_ready,
  input logic             cap_valid,
  input logic [43:0]      cap_record,
  input logic [15:0]      status,
  input logic [1:0]       chain_freeze,
  input logic [1:0][21:0] freq_offset
);
  import tb_pkg::*;

  bit break_seen = 1'b0;
  bit offer_waiting = 1'b0;
  logic [16:0] offer_held;

  // A frozen loop still takes the words accepted before the freeze, at most
  // 16 per chain, which leave the loop well within this many clocks
  localparam int FREEZE_SETTLE = 256;
  int frozen_for[2] = '{0, 0};
  logic [1:0][21:0] frozen_value;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!core_in_reset) core_resets++;
      core_in_reset <= 1'b1;
      core_locked = 1'b0;
      core_tracking = 1'b0;
      break_seen <= 1'b0;
      offer_waiting <= 1'b0;
    end else begin
      if (core_in_reset) core_release_ps = $time;
      core_in_reset <= 1'b0;

      // Follow frame lock on the status port
      if (core_locked && status[2] !== 1'b1) lock_losses++;
      core_locked = status[2] === 1'b1;
      if (core_locked) lock_seen = 1'b1;

      // Frames are admitted once the sequencer reaches TRACK with frame lock
      if (!core_tracking && status[2] === 1'b1 && status[6:4] === 3'd5) track_rise_ps = $time;
      core_tracking = status[2] === 1'b1 && status[6:4] === 3'd5;

      // Record the first word taken on each chain
      for (int j = 0; j < 2; j++) begin
        if (chain_valid[j] === 1'b1 && chain_ready[j] === 1'b1) begin
          if (words_taken[j] < 4) first_words[j][words_taken[j]] = chain_word[j];
          words_taken[j]++;
        end
      end

      // Record link bytes as taken, with their break marks
      if (pay_break === 1'b1) break_seen <= 1'b1;
      if (pay_valid === 1'b1 && pay_ready === 1'b1) begin
        link_bytes.push_back({23'b0, break_seen | pay_break, pay_data[7:0]});
        if (pay_pair === 1'b1) link_bytes.push_back({24'b0, pay_data[15:8]});
        break_seen <= 1'b0;
      end

      // Count offers that vanish or change before they are taken
      if (offer_waiting && (pay_valid !== 1'b1 || {pay_pair, pay_data} !== offer_held)) link_dropped++;
      offer_waiting <= pay_valid === 1'b1 && pay_ready !== 1'b1;
      offer_held <= {pay_pair, pay_data};
      if (cap_valid === 1'b1) capture_records.push_back(cap_record);

      // Hold each frozen loop integrator once the words taken before the freeze are through
      for (int j = 0; j < 2; j++) begin
        if (chain_freeze[j] !== 1'b1) begin
          frozen_for[j] = 0;
        end else begin
          if (frozen_for[j] == FREEZE_SETTLE) frozen_value[j] = freq_offset[j];
          if (frozen_for[j] > FREEZE_SETTLE) begin
            frozen_clocks_checked[j]++;
            if (freq_offset[j] !== frozen_value[j]) begin
              frozen_moves[j]++;
              frozen_value[j] = freq_offset[j];
            end
          end
          frozen_for[j]++;
        end
      end

    end
  end

endmodule

bind rx_core core_probe probe (.*);
