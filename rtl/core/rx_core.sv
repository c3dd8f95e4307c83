// Receiver core

module rx_core #(
    parameter bit SHORT_HOP = 0
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [1:0]       chain_valid,
    input  logic [1:0][47:0] chain_word,
    output logic [1:0]       chain_ready,
    input  logic [1:0]       chain_fault,

    input  logic             creg_wr,
    input  logic             creg_rd,
    input  logic [7:0]       creg_addr,
    input  logic [31:0]      creg_wdata,
    output logic             creg_ack,
    output logic [31:0]      creg_rdata,

    output logic             pay_valid,
    output logic [15:0]      pay_data,
    output logic             pay_pair,
    output logic             pay_break,
    input  logic             pay_ready,

    output logic             cap_valid,
    output logic [43:0]      cap_record,

    output logic [15:0]      status,
    output logic             irq
);

    localparam int LLR_BITS = 5;

    // Register fields
    logic [3:0] order;
    logic       train_force;
    logic       capture_enable;
    logic       acq_enable;
    logic       acq_restart;
    logic       snapshot;
    logic       hist_clear;
    logic [4:0] timing_kp_shift;
    logic [4:0] timing_ki_shift;
    logic [7:0] hdr_threshold;
    // The delay-compensated tracker has a fixed proportional gain, so the kp
    // field of its loop register is only read back
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] tracker_kp_shift;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0] tracker_ki_shift;
    logic [2:0] tracker_est_shift;
    logic [4:0] lms_shift;
    logic        tap_write;
    logic [3:0]  tap_select;
    logic [35:0] tap_value;
    logic [5:0] sync_tolerance;
    logic [4:0] low_threshold;
    logic [7:0] timing_ticks;
    logic [7:0] align_ticks;
    logic [7:0] train_frames;
    logic [7:0] lock_ticks;
    logic       hist_enable;
    logic       hist_imag;
    logic [7:0] hist_addr;

    // Sequencer controls
    logic       hold_loops;
    logic       realign;
    logic       train;
    logic       tracker_restart_next;
    logic       hold_timing_next;
    logic       hold_loops_next;
    logic       timing_restart_next;
    logic       train_next;
    logic       drop_lock_next;
    logic       deliver_next;
    logic [2:0] acq_state;
    logic       reacquire;
    logic       acq_timeout;

    // Copy the settings of each reading unit in two stages, so the placer can
    // spread the copies along the way. A write then reaches the units two
    // clocks later, far below the latency of the register bus. The copies
    // have no reset, because the core reset lasts at least two clocks and
    // fills both stages with the reset values.
    logic [1:0][17:0] chain_settings_near;
    logic [1:0][17:0] chain_settings;
    logic [16:0]      eq_settings_near;
    logic [16:0]      eq_settings;
    logic [14:0]      link_settings_near;
    logic [14:0]      link_settings;

    for (genvar j = 0; j < 2; j++) begin : chain_copy
        (* keep *)
        always_ff @(posedge clk) begin
            chain_settings_near[j] <= {hdr_threshold, timing_ki_shift, timing_kp_shift};
            chain_settings[j]      <= chain_settings_near[j];
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        eq_settings_near <= {order, tracker_ki_shift, tracker_est_shift, lms_shift};
        eq_settings      <= eq_settings_near;
    end

    (* keep *)
    always_ff @(posedge clk) begin
        link_settings_near <= {order, sync_tolerance, low_threshold};
        link_settings      <= link_settings_near;
    end

    // Delay the initial tap writes with the settings
    logic        tap_write_near, eq_tap_write;
    logic [39:0] tap_near, eq_tap;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_write_near <= 1'b0;
            eq_tap_write   <= 1'b0;
        end else begin
            tap_write_near <= tap_write;
            eq_tap_write   <= tap_write_near;
        end
    end

    always_ff @(posedge clk) begin
        tap_near <= {tap_select, tap_value};
        eq_tap   <= tap_near;
    end

    // Register the sequencer controls beside each reader. They are decoded
    // from the next state, so every copy changes in the same clock as the
    // sequencer state.
    logic [1:0] chain_restart;
    logic [1:0] chain_freeze;
    logic       align_restart;
    logic       eq_hold;
    logic       eq_freeze;
    logic       eq_train;
    logic       link_drop_lock;
    logic       link_deliver;

    for (genvar j = 0; j < 2; j++) begin : chain_control
        (* keep *)
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                chain_restart[j] <= 1'b0;
                chain_freeze[j]  <= 1'b1;
            end else begin
                chain_restart[j] <= timing_restart_next;
                chain_freeze[j]  <= hold_timing_next;
            end
        end
    end

    // The alignment unit reads the timing-recovery outputs through a register
    // stage (below), so its restart and realign are delayed by the same clock
    // and it sees every event in the same order as the chains give them.
    logic align_restart_early;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align_restart_early <= 1'b0;
            align_restart       <= 1'b0;
        end else begin
            align_restart_early <= timing_restart_next;
            align_restart       <= align_restart_early;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) eq_hold <= 1'b1;
        else eq_hold <= hold_loops_next;
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eq_freeze <= 1'b1;
            eq_train  <= 1'b0;
        end else begin
            eq_freeze <= hold_loops_next;
            eq_train  <= train_next || train_force;
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            link_drop_lock <= 1'b1;
            link_deliver   <= 1'b0;
        end else begin
            link_drop_lock <= drop_lock_next;
            link_deliver   <= deliver_next;
        end
    end

    // Timing recovery per chain
    logic [1:0]       tr_valid;
    logic [1:0][31:0] tr_on;
    logic [1:0][31:0] tr_mid;
    logic [1:0][15:0] tr_count;
    logic [1:0]       hit_valid;
    logic [1:0][15:0] hit_count;
    logic [1:0][15:0] hit_metric;
    logic [1:0][21:0] freq_offset;

    for (genvar j = 0; j < 2; j++) begin : chain
        tr_chain #(.SHORT_HOP(SHORT_HOP)) timing (
            .clk, .rst_n,
            .in_valid(chain_valid[j]), .in_word(chain_word[j]), .in_ready(chain_ready[j]),
            .restart(chain_restart[j]), .freeze(chain_freeze[j]),
            .kp_shift(chain_settings[j][4:0]), .ki_shift(chain_settings[j][9:5]),
            .hdr_threshold(chain_settings[j][17:10]),
            .sym_valid(tr_valid[j]), .sym_on(tr_on[j]), .sym_mid(tr_mid[j]),
            .sym_count(tr_count[j]),
            .hit_valid(hit_valid[j]), .hit_count(hit_count[j]), .hit_metric(hit_metric[j]),
            .freq_offset(freq_offset[j])
        );
    end

    // Chain alignment and pacing
    logic             eq_valid;
    logic [1:0][31:0] eq_on;
    logic [1:0][31:0] eq_mid;
    logic [11:0]      eq_index;
    logic             eq_frame_valid;
    logic             aligned;
    logic             disagree;
    logic             unpaired;
    logic [1:0][11:0] hit_index;
    logic [1:0][15:0] align_overflow;
    logic [15:0]      disagree_count;
    logic [15:0]      unpaired_count;

    // Register stage between the timing recovery of each chain and the
    // alignment buffers, which sit apart on the device
    logic [1:0]       pair_valid;
    logic [1:0][31:0] pair_on;
    logic [1:0][31:0] pair_mid;
    logic [1:0][15:0] pair_count;
    logic [1:0]       pair_hit_valid;
    logic [1:0][15:0] pair_hit_count;
    logic             pair_realign;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid     <= '0;
            pair_hit_valid <= '0;
            pair_realign   <= 1'b0;
        end else begin
            pair_valid     <= tr_valid;
            pair_hit_valid <= hit_valid;
            pair_realign   <= realign;
        end
    end

    always_ff @(posedge clk) begin
        pair_on        <= tr_on;
        pair_mid       <= tr_mid;
        pair_count     <= tr_count;
        pair_hit_count <= hit_count;
    end

    align_pace #(.SHORT_HOP(SHORT_HOP)) align (
        .clk, .rst_n,
        .sym_valid(pair_valid), .sym_on(pair_on), .sym_mid(pair_mid), .sym_count(pair_count),
        .hit_valid(pair_hit_valid), .hit_count(pair_hit_count),
        .restart({2{align_restart}}), .realign(pair_realign),
        .eq_valid, .eq_on, .eq_mid, .eq_index, .eq_frame_valid,
        .aligned, .disagree, .unpaired, .hit_index,
        .overflow_count(align_overflow), .disagree_count, .unpaired_count
    );

    // Raise the timing-recovery output to the equalizer input scale. The taps
    // reach at most 8, and the matched filter leaves the ADC scale of about 505
    // RMS, so every sample is shifted left by 3 and saturated to 16 bits. The
    // register stage also lets a restart from the sequencer reach the
    // equalizer ahead of the first pair of a new alignment.
    localparam int INPUT_SHIFT = 3;

    function automatic logic [15:0] scale_sample(input logic [15:0] value);
        automatic logic signed [15+INPUT_SHIFT:0] wide = {value, INPUT_SHIFT'(0)};
        if (wide > 19'sd32767) return 16'h7FFF;
        if (wide < -19'sd32768) return 16'h8000;
        return wide[15:0];
    endfunction

    logic             eq_in_valid;
    logic [1:0][31:0] eq_in_on;
    logic [1:0][31:0] eq_in_mid;
    logic [11:0]      eq_in_index;
    logic             eq_in_frame;
    logic             frame_start;

    assign frame_start = eq_valid && eq_frame_valid && eq_index == '0;

    // Pass pairs only from the restart that starts training. Pairs of an
    // alignment made during TIMING, and pairs left in the alignment buffers
    // at a realign, depend on clock timing and never reach the equalizer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) eq_in_valid <= 1'b0;
        else eq_in_valid <= eq_valid && !eq_hold;
    end

    always_ff @(posedge clk) begin
        for (int j = 0; j < 2; j++) begin
            eq_in_on[j]  <= {scale_sample(eq_on[j][31:16]), scale_sample(eq_on[j][15:0])};
            eq_in_mid[j] <= {scale_sample(eq_mid[j][31:16]), scale_sample(eq_mid[j][15:0])};
        end
        eq_in_index <= eq_index;
        eq_in_frame <= eq_frame_valid;
    end

    // Equalizer, tracker and refinement. The in-loop outputs are read only by
    // testbench probes.
    /* verilator lint_off UNUSEDSIGNAL */
    logic             mon_valid;
    logic [11:0]      mon_index;
    logic             mon_frame;
    logic [1:0][35:0] mon_y;
    logic [1:0][35:0] mon_error;
    logic [1:0][35:0] mon_point;
    logic [1:0][9:0]  mon_bits;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [3:0][15:0] path_phase;
    logic             pd_valid;
    logic [3:0][15:0] path_pd;
    logic             ref_valid;
    logic [1:0][35:0] ref_y_packed;
    logic [35:0]      ref_y [2];
    logic [11:0]      ref_index;
    logic             ref_frame;

    eq_tracker #(.SHORT_HOP(SHORT_HOP)) equalizer (
        .clk, .rst_n,
        .order(eq_settings[16:13]), .train(eq_train), .freeze(eq_freeze), .restart(tracker_restart_next),
        .ki(eq_settings[12:8]), .est_shift(eq_settings[7:5]), .mu(eq_settings[4:0]),
        .tap_wr(eq_tap_write), .tap_sel(eq_tap[39:36]), .tap_data(eq_tap[35:0]),
        .in_valid(eq_in_valid), .in_on(eq_in_on), .in_mid(eq_in_mid), .in_index(eq_in_index),
        .in_frame(eq_in_frame),
        .mon_valid, .mon_index, .mon_frame, .mon_y, .mon_error, .mon_point, .mon_bits,
        .mon_phase(path_phase), .pd_valid, .pd(path_pd),
        .ref_valid, .ref_y(ref_y_packed), .ref_index, .ref_frame
    );

    assign ref_y[0] = ref_y_packed[0];
    assign ref_y[1] = ref_y_packed[1];

    // Final decisions, frame sync, deframers and the link byte stream
    logic                   dec_valid;
    logic [35:0]            dec_y [2];
    logic [35:0]            dec_point [2];
    logic [9:0]             dec_bits [2];
    logic [10*LLR_BITS-1:0] dec_llr [2];
    logic [1:0]             dec_low;
    logic [11:0]            dec_index;
    logic                   dec_frame;
    logic [1:0]             locked;
    logic [1:0]             lock_lost;
    logic [1:0]             header_done;
    logic [1:0]             header_good;
    logic [1:0]             header_mismatch;
    logic [3:0]             header_order;
    logic [3:0]             header_next_order;
    logic [15:0]            frame_counter;
    logic [1:0]             crc_valid;
    logic [1:0]             crc_ok;
    logic                   frame_accepted;
    logic                   frame_refused;
    logic                   frame_no_room;
    logic [1:0]             byte_dropped;

    dfm_link #(.LLR_BITS(LLR_BITS)) link (
        .clk, .rst_n,
        .order(link_settings[14:11]), .sync_tolerance(link_settings[10:5]),
        .low_threshold(link_settings[4:0]), .deliver(link_deliver), .drop_lock(link_drop_lock),
        .in_valid(ref_valid), .in_y(ref_y), .in_index(ref_index), .in_frame(ref_frame),
        .pay_valid, .pay_data, .pay_pair, .pay_break, .pay_ready,
        .dec_valid, .dec_y, .dec_point, .dec_bits, .dec_llr, .dec_low, .dec_index, .dec_frame,
        .locked, .lock_lost, .header_done, .header_good, .header_mismatch,
        .header_order, .header_next_order, .frame_counter,
        .crc_valid, .crc_ok, .frame_accepted, .frame_refused, .frame_no_room, .byte_dropped
    );

    // Link monitors
    logic [1:0][17:0] hist_data;
    logic [1:0]       hist_busy;
    logic [1:0][15:0] pilot_errors;
    logic [1:0][15:0] crc_pass_count;
    logic [1:0][15:0] crc_fail_count;
    logic [1:0][31:0] mse_sum;
    logic [1:0][1:0][15:0] pd_mean;
    logic [1:0][1:0][31:0] pd_mean_square;
    logic [1:0]       mse_done;

    for (genvar i = 0; i < 2; i++) begin : monitor
        mon_link #(.STREAM(i)) stream (
            .clk, .rst_n,
            .sym_valid(dec_valid), .sym_value(dec_y[i]), .sym_decision(dec_point[i]),
            .sym_index(dec_index), .sym_frame_valid(dec_frame),
            .crc_valid(crc_valid[i]), .crc_ok(crc_ok[i]),
            .pd_valid, .pd({path_pd[2*i+1], path_pd[2*i]}),
            .hist_enable, .hist_imag, .hist_clear, .hist_addr,
            .hist_data(hist_data[i]), .hist_busy(hist_busy[i]),
            .snapshot,
            .pilot_errors(pilot_errors[i]), .crc_pass(crc_pass_count[i]), .crc_fail(crc_fail_count[i]),
            .mse_sum(mse_sum[i]), .pd_mean(pd_mean[i]), .pd_mean_square(pd_mean_square[i]),
            .frame_done(mse_done[i])
        );
    end

    // Register the triggers that come from the shell and the far units, so
    // the next-state decode starts from local flip-flops. A trigger then acts
    // a clock later, and one more pair can reach the equalizer before it is
    // held.
    // The fault copy resets to the reset value of the shell's fault
    // synchronizer, so that a core reset never shows the sequencer a clock
    // without a fault.
    logic [1:0] fault_seen;
    logic       disagree_seen;
    logic       locked_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fault_seen    <= 2'b11;
            disagree_seen <= 1'b0;
            locked_seen   <= 1'b0;
        end else begin
            fault_seen    <= chain_fault;
            disagree_seen <= disagree;
            locked_seen   <= &locked;
        end
    end

    // Acquisition sequencer. The registered restart outputs are left open
    // here, because each reader registers its own copy of the early decode.
    /* verilator lint_off PINCONNECTEMPTY */
    acq_seq acquisition (
        .clk, .rst_n,
        .enable(acq_enable), .restart(acq_restart),
        .timing_ticks, .align_ticks, .train_frames, .lock_ticks,
        .chain_fault(fault_seen), .chains_disagree(disagree_seen), .aligned, .frame_start,
        .frame_locked(locked_seen),
        .hold_timing(), .hold_loops, .timing_restart(), .realign, .train, .tracker_restart(),
        .drop_lock(), .deliver(), .state_code(acq_state), .reacquire, .timeout(acq_timeout),
        .hold_timing_next, .hold_loops_next, .timing_restart_next, .train_next, .tracker_restart_next,
        .drop_lock_next, .deliver_next
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Capture record, one per refined symbol. The phase is the one the tracker
    // holds at that cycle, which belongs to a symbol about K symbols newer
    // than the refined output beside it.
    function automatic logic [8:0] capture_value(input logic [17:0] value);
        automatic logic signed [18:0] rounded = ($signed({value[17], value}) + 19'sd64) >>> 7;
        if (rounded > 19'sd255) return 9'h0FF;
        if (rounded < -19'sd256) return 9'h100;
        return rounded[8:0];
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid  <= 1'b0;
            cap_record <= '0;
        end else begin
            cap_valid  <= ref_valid && capture_enable;
            cap_record <= {capture_value(ref_y[0][17:0]), capture_value(ref_y[0][35:18]),
                           capture_value(ref_y[1][17:0]), capture_value(ref_y[1][35:18]),
                           ref_index[1:0], path_phase[ref_index[1:0]][15:10]};
        end
    end

    // Hold the decisions and soft metrics of one symbol for the host
    logic                   soft_capture;
    logic [9:0]             soft_bits [2];
    logic [10*LLR_BITS-1:0] soft_llr [2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_capture <= 1'b0;
            for (int i = 0; i < 2; i++) begin
                soft_bits[i] <= '0;
                soft_llr[i]  <= '0;
            end
        end else begin
            if (snapshot) soft_capture <= 1'b1;
            if (soft_capture && dec_valid) begin
                soft_capture <= 1'b0;
                for (int i = 0; i < 2; i++) begin
                    soft_bits[i] <= dec_bits[i];
                    soft_llr[i]  <= dec_llr[i];
                end
            end
        end
    end

    // Status, counters and interrupt causes
    logic [31:0] core_status;
    logic [15:0] events;
    logic [7:0]  irq_events;
    logic [31:0] view [32];

    // Register the status, so the shell synchronizes flip-flops and no decode
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) core_status <= 32'h0000_0200;
        else core_status <= {8'b0, header_next_order, header_order, 2'b0, hist_busy, 1'b0, train,
                             hold_loops, chain_fault, acq_state, aligned, &locked, locked};
    end

    assign status = core_status[15:0];

    assign events = {
        1'b0, mse_done[1],
        dec_valid && dec_low[1], dec_valid && dec_low[0],
        |lock_lost, disagree, acq_timeout, reacquire,
        frame_no_room || (byte_dropped != 2'b00), frame_refused, frame_accepted,
        header_done[1] && header_mismatch[1], header_done[0] && header_mismatch[0],
        header_done[1] && !header_good[1], header_done[0] && !header_good[0],
        mse_done[0]
    };

    // Mark the cycle in which both streams reach lock
    logic frame_lock_seen;
    logic frame_lock_gained;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) frame_lock_seen <= 1'b0;
        else frame_lock_seen <= &locked;
    end

    assign frame_lock_gained = (&locked) && !frame_lock_seen;

    assign irq_events = {
        unpaired, disagree, frame_no_room || (byte_dropped != 2'b00),
        header_done[0] && (header_mismatch != 2'b00), acq_timeout, reacquire,
        frame_lock_gained, |lock_lost
    };

    always_comb begin
        for (int n = 0; n < 32; n++) view[n] = '0;
        for (int i = 0; i < 2; i++) begin
            view[8*i + 0] = {16'b0, pilot_errors[i]};
            view[8*i + 1] = {16'b0, crc_pass_count[i]};
            view[8*i + 2] = {16'b0, crc_fail_count[i]};
            view[8*i + 3] = mse_sum[i];
            view[8*i + 4] = {pd_mean[i][1], pd_mean[i][0]};
            view[8*i + 5] = pd_mean_square[i][0];
            view[8*i + 6] = pd_mean_square[i][1];
            view[8*i + 7] = {14'b0, hist_data[i]};
        end
        view[16] = {4'b0, hit_index[1], 4'b0, hit_index[0]};
        view[17] = {align_overflow[1], align_overflow[0]};
        view[18] = {unpaired_count, disagree_count};
        view[19] = {{10{freq_offset[0][21]}}, freq_offset[0]};
        view[20] = {{10{freq_offset[1][21]}}, freq_offset[1]};
        view[21] = {hit_metric[1], hit_metric[0]};
        view[22] = {16'b0, frame_counter};
        view[23] = {6'b0, soft_bits[1], 6'b0, soft_bits[0]};
        for (int i = 0; i < 2; i++) begin
            view[24 + 2*i] = soft_llr[i][31:0];
            view[25 + 2*i] = {14'b0, soft_llr[i][49:32]};
        end
    end

    // Select the view word of a read a clock ahead of the register block
    logic [31:0] view_word;

    always_ff @(posedge clk)
        view_word <= view[creg_addr[4:0]];

    core_regs #(.SHORT_HOP(SHORT_HOP)) registers (
        .clk, .rst_n,
        .creg_wr, .creg_rd, .creg_addr, .creg_wdata, .creg_ack, .creg_rdata,
        .order, .train_force, .capture_enable, .acq_enable, .acq_restart, .snapshot, .hist_clear,
        .timing_kp_shift, .timing_ki_shift, .hdr_threshold,
        .tracker_kp_shift, .tracker_ki_shift, .tracker_est_shift, .lms_shift,
        .tap_write, .tap_select, .tap_value,
        .sync_tolerance, .low_threshold,
        .timing_ticks, .align_ticks, .train_frames, .lock_ticks,
        .hist_enable, .hist_imag, .hist_addr,
        .status(core_status), .events, .irq_events, .view_word, .irq
    );

endmodule
