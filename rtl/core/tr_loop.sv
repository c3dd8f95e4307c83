// Interpolator, Gardner detector and timing loop

module tr_loop #(
    parameter bit SHORT_HOP = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic [4:0]       kp_shift,
    input  logic [4:0]       ki_shift,
    input  logic             in_valid,
    input  logic [1:0][31:0] in_samples,
    input  logic             in_freeze,
    output logic             in_take,
    output logic             sym_valid,
    output logic [31:0]      sym_on,
    output logic [31:0]      sym_mid,
    output logic [15:0]      sym_count,
    output logic [21:0]      freq_offset
);

    localparam int FRACTION = 24;
    localparam int DELAY = 16;
    localparam int LOOP_BITS = 22;
    localparam int LANES = SHORT_HOP ? 2 : 1;
    localparam int INTERP_LATENCY = 9;

    // Clear the data registers on restart and once after reset
    logic settle, wipe;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) settle <= 1'b1;
        else settle <= 1'b0;

    assign wipe = clear || settle;

    // Sample window, index 0 oldest
    logic [5:0][31:0] window, window_shifted;
    logic [1:0] filled, filled_shifted;
    logic [27:0] position, position_shifted, position_next;
    logic [3:0] index;
    logic need_word, issue, slot_busy, started;
    logic [15:0] issued;
    logic [4:0] pending;
    logic loop_write;
    logic signed [LOOP_BITS-1:0] applied, loop_out;
    logic [3:0] loop_slot;

    assign need_word = (filled != 2'd3) || (position[27:24] >= 4'd3);
    assign in_take = need_word && in_valid && !clear;

    // Take a word and issue a symbol in the same cycle. The sums for the next
    // position come from registers only, so the issue decision just selects.
    logic shift_position, full_after, index_ok;
    logic [27:0] position_down, position_step, position_same;

    assign shift_position = in_take && filled == 2'd3;
    assign full_after = filled == 2'd3 || (filled == 2'd2 && in_take);
    assign index_ok = shift_position ? position[27:24] <= 4'd4 : position[27:24] <= 4'd2;
    // Steps of 2.0 touch only the integer part
    assign position_down = {position[27:25] - 3'd1, position[24:0]};
    assign position_same = position + 28'(applied);
    assign position_step = {position_same[27:25] + 3'd1, position_same[24:0]};

    always_comb begin
        window_shifted = in_take ? {in_samples, window[5:2]} : window;
        filled_shifted = (in_take && filled != 2'd3) ? filled + 2'd1 : filled;
        position_shifted = shift_position ? position_down : position;
        index = shift_position ? position[27:24] - 4'd2 : position[27:24];
        issue = !clear && full_after && index_ok && pending < 5'(DELAY) && !slot_busy;
        if (!issue)
            position_next = position_shifted;
        else if (shift_position)
            position_next = position_same;
        else
            position_next = position_step;
    end

    // Fetch the loop output for the next symbol a cycle ahead. Both candidate
    // slots are read, so that the issue decision only selects, and a value
    // written in the same cycle passes straight through.
    logic [3:0] slot_after;
    logic started_next;
    logic signed [LOOP_BITS-1:0] value_same, value_after, history_same, history_after;

    assign slot_after = issued[3:0] + 4'd1;
    assign started_next = started || (issue && issued[3:0] == 4'd15);
    assign value_same = (loop_write && loop_slot == issued[3:0]) ? loop_out : history_same;
    assign value_after = (loop_write && loop_slot == slot_after) ? loop_out : history_after;

    // Yosys merges two reads of one memory into one port, whose address the
    // issue decision then selects. The short-hop image can issue in every
    // clock and keeps a copy of the history per read to hold that path off
    // the RAM. The long-hop image issues every second clock at most.
    if (SHORT_HOP) begin : two_copies
        logic signed [LOOP_BITS-1:0] copy_same [DELAY], copy_after [DELAY];

        always_ff @(posedge clk)
            if (loop_write) begin
                copy_same[loop_slot] <= loop_out;
                copy_after[loop_slot] <= loop_out;
            end

        assign history_same = copy_same[issued[3:0]];
        assign history_after = copy_after[slot_after];
    end else begin : one_copy
        logic signed [LOOP_BITS-1:0] history [DELAY];

        always_ff @(posedge clk)
            if (loop_write) history[loop_slot] <= loop_out;

        assign history_same = history[issued[3:0]];
        assign history_after = history[slot_after];
    end

    always_ff @(posedge clk)
        if (clear || !started_next)
            applied <= '0;
        else
            applied <= issue ? value_after : value_same;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= '0;
            started <= 1'b0;
            pending <= '0;
            slot_busy <= 1'b0;
        end else if (clear) begin
            filled <= '0;
            started <= 1'b0;
            pending <= '0;
            slot_busy <= 1'b0;
        end else begin
            filled <= filled_shifted;
            if (issue && issued[3:0] == 4'd15) started <= 1'b1;
            pending <= pending + 5'(issue) - 5'(loop_write);
            slot_busy <= issue && !SHORT_HOP;
        end
    end

    always_ff @(posedge clk)
        if (wipe) begin
            position <= 28'd1 << FRACTION;
            issued <= '0;
        end else begin
            position <= position_next;
            if (issue) issued <= issued + 16'd1;
        end

    always_ff @(posedge clk) window <= window_shifted;

    // Give each symbol the freeze tag of the newest word in its window
    logic newest_freeze, issue_freeze;

    assign issue_freeze = in_take ? in_freeze : newest_freeze;

    always_ff @(posedge clk)
        if (in_take) newest_freeze <= in_freeze;

    // Hold the five samples and mu of the issued symbol. They are picked
    // from the registered window a clock after the issue, so that neither
    // the take nor the issue decision reaches the sample multiplexers.
    logic [4:0][31:0] picked;
    logic [15:0] picked_mu, issued_mu;
    logic issued_low, issued_now, picked_valid, second_phase;
    logic issued_freeze, picked_freeze;

    always_ff @(posedge clk) begin
        issued_low <= index == 4'd1;
        issued_mu <= position[23:8];
        issued_freeze <= issue_freeze;
        if (issued_now) begin
            picked <= issued_low ? window[4:0] : window[5:1];
            picked_mu <= issued_mu;
            picked_freeze <= issued_freeze;
        end
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issued_now <= 1'b0;
            picked_valid <= 1'b0;
            second_phase <= 1'b0;
        end else begin
            issued_now <= issue;
            picked_valid <= issued_now && !clear;
            second_phase <= picked_valid && !SHORT_HOP && !clear;
        end

    // Lane 0 gives the on-time sample, then in the long-hop image the mid sample
    logic [LANES-1:0][31:0] lane_out;
    logic [INTERP_LATENCY:1] lane_valid, lane_second;

    for (genvar lane = 0; lane < LANES; lane++) begin : interp
        logic [3:0][31:0] points;
        assign points = (lane == 1 || second_phase) ? picked[4:1] : picked[3:0];
        for (genvar c = 0; c < 2; c++) begin : part
            // The samples come from the matched filter and stay within MF_PEAK
            tr_interp #(
                .PEAK(rx_params_pkg::MF_PEAK)
            ) unit (
                .clk,
                .in_before(points[0][16*c +: 16]),
                .in_base(points[1][16*c +: 16]),
                .in_after(points[2][16*c +: 16]),
                .in_after2(points[3][16*c +: 16]),
                .in_mu(picked_mu),
                .out_sample(lane_out[lane][16*c +: 16])
            );
        end
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_valid <= '0;
            lane_second <= '0;
        end else if (clear) begin
            lane_valid <= '0;
            lane_second <= '0;
        end else begin
            lane_valid <= {lane_valid[INTERP_LATENCY-1:1], picked_valid || second_phase};
            lane_second <= {lane_second[INTERP_LATENCY-1:1], second_phase};
        end

    logic [INTERP_LATENCY:1] lane_freeze;

    always_ff @(posedge clk) lane_freeze <= {lane_freeze[INTERP_LATENCY-1:1], picked_freeze};

    // Assemble the symbol
    logic [31:0] on_hold;
    logic sym_freeze;

    always_ff @(posedge clk) sym_freeze <= lane_freeze[INTERP_LATENCY];

    always_ff @(posedge clk)
        if (lane_valid[INTERP_LATENCY] && !lane_second[INTERP_LATENCY]) on_hold <= lane_out[0];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) sym_valid <= 1'b0;
        else sym_valid <= lane_valid[INTERP_LATENCY] && (SHORT_HOP || lane_second[INTERP_LATENCY]) && !clear;

    always_ff @(posedge clk)
        if (wipe) sym_count <= '0;
        else if (sym_valid) sym_count <= sym_count + 16'd1;

    always_ff @(posedge clk)
        if (SHORT_HOP) begin
            sym_on <= lane_out[0];
            sym_mid <= lane_out[LANES-1];
        end else begin
            sym_on <= on_hold;
            sym_mid <= lane_out[0];
        end

    // Gardner detector on the previous on-time and mid samples
    logic [31:0] previous_on, previous_mid;
    logic have_previous;
    logic signed [16:0] diff_re, diff_im;
    logic signed [15:0] mid_re, mid_im;
    logic signed [32:0] product_re, product_im;
    logic signed [33:0] error;
    logic [4:1] detect_valid;
    logic detect_first [1:2];
    logic detect_freeze [1:2];

    always_ff @(posedge clk) begin
        diff_re <= 17'($signed(previous_on[15:0])) - 17'($signed(sym_on[15:0]));
        diff_im <= 17'($signed(previous_on[31:16])) - 17'($signed(sym_on[31:16]));
        mid_re <= previous_mid[15:0];
        mid_im <= previous_mid[31:16];
        detect_first[1] <= !have_previous;
        detect_freeze[1] <= sym_freeze;

        product_re <= diff_re * mid_re;
        product_im <= diff_im * mid_im;
        detect_first[2] <= detect_first[1];
        detect_freeze[2] <= detect_freeze[1];

        // Hold the detector output until the next symbol, for the shared shifter
        if (detect_valid[2] && (detect_first[2] || detect_freeze[2]))
            error <= '0;
        else if (detect_valid[2])
            error <= 34'(product_re) + 34'(product_im);

        if (sym_valid) begin
            previous_on <= sym_on;
            previous_mid <= sym_mid;
        end
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            have_previous <= 1'b0;
            detect_valid <= '0;
        end else if (clear) begin
            have_previous <= 1'b0;
            detect_valid <= '0;
        end else begin
            if (sym_valid) have_previous <= 1'b1;
            detect_valid <= {detect_valid[3:1], sym_valid};
        end

    // PI loop filter with power-of-two gains. Each shift keeps one bit below
    // the LSB, which is the rounding bit and enters the next sum as its carry.
    function automatic logic signed [34:0] shift_keep(input logic signed [33:0] value, input logic [4:0] shift);
        return $signed({value, 1'b0}) >>> shift;
    endfunction

    function automatic logic signed [LOOP_BITS-1:0] sat_loop(input logic signed [35:0] value);
        if (value > 36'sd2097151) return 22'sh1FFFFF;
        if (value < -36'sd2097152) return 22'sh200000;
        return LOOP_BITS'(value);
    endfunction

    logic signed [34:0] error_integral, proportional_hold;
    logic signed [LOOP_BITS-1:0] integrator;

    if (SHORT_HOP) begin : two_shifters
        logic signed [34:0] error_proportional;

        always_ff @(posedge clk) begin
            error_integral <= shift_keep(error, ki_shift);
            error_proportional <= shift_keep(error, kp_shift);
            proportional_hold <= error_proportional;
        end
    end else begin : one_shifter
        // Symbols are two clocks apart at least, so the detector output
        // stays for two clocks and one shifter serves both gains, the
        // integral gain first
        logic signed [34:0] shifted;

        always_ff @(posedge clk)
            shifted <= shift_keep(error, detect_valid[4] ? kp_shift : ki_shift);

        assign error_integral = shifted;
        assign proportional_hold = shifted;
    end

    always_ff @(posedge clk)
        if (wipe)
            integrator <= '0;
        else if (detect_valid[4])
            integrator <= sat_loop(36'(integrator) + 36'($signed(error_integral[34:1])) + 36'(error_integral[0]));

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) loop_slot <= '0;
        else if (clear) loop_slot <= '0;
        else if (loop_write) loop_slot <= loop_slot + 4'd1;

    // Register the loop output before the history and its bypass, so that
    // the sum and its saturation stay off the path into the issue logic. The
    // extra clock leaves the loop 18 clocks from issue to write, inside the
    // 21 clocks that 16 symbols take at 110 % of the short-hop rate.
    logic loop_ready;

    always_ff @(posedge clk)
        loop_out <= sat_loop(36'(integrator) + 36'($signed(proportional_hold[34:1])) + 36'(proportional_hold[0]));

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            loop_ready <= 1'b0;
            loop_write <= 1'b0;
        end else begin
            loop_ready <= detect_valid[4] && !clear;
            loop_write <= loop_ready && !clear;
        end


    assign freq_offset = integrator;

endmodule
