// Link monitor

module mon_link
    import rx_params_pkg::*;
#(
    parameter int STREAM = 0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             sym_valid,
    input  logic [35:0]      sym_value,
    input  logic [35:0]      sym_decision,
    input  logic [11:0]      sym_index,
    input  logic             sym_frame_valid,
    input  logic             crc_valid,
    input  logic             crc_ok,
    input  logic             pd_valid,
    input  logic [1:0][15:0] pd,
    input  logic             hist_enable,
    input  logic             hist_imag,
    input  logic             hist_clear,
    input  logic [7:0]       hist_addr,
    output logic [17:0]      hist_data,
    output logic             hist_busy,
    input  logic             snapshot,
    output logic [15:0]      pilot_errors,
    output logic [15:0]      crc_pass,
    output logic [15:0]      crc_fail,
    output logic [31:0]      mse_sum,
    output logic [1:0][15:0] pd_mean,
    output logic [1:0][31:0] pd_mean_square,
    output logic             frame_done
);

    function automatic logic signed [17:0] sat18(input logic signed [18:0] value);
        if (value > 19'sd131071) return 18'sh1FFFF;
        if (value < -19'sd131072) return 18'sh20000;
        return 18'(value);
    endfunction

    logic signed [17:0] value_re, value_im, decision_re, decision_im;
    assign value_re = sym_value[17:0];
    assign value_im = sym_value[35:18];
    assign decision_re = sym_decision[17:0];
    assign decision_im = sym_decision[35:18];

    // Classify the symbol
    logic pilot, payload, first, last;
    logic [6:0] pilot_number;
    logic [1:0] pilot_reference;
    logic pilot_wrong;

    assign pilot = sym_index >= 12'(PAYLOAD_START) && sym_index[4:0] == 5'd0;
    assign payload = sym_index >= 12'(PAYLOAD_START) && !pilot;
    assign first = sym_index == 12'd0;
    assign last = sym_index == 12'(FRAME_LEN - 1);
    assign pilot_number = 7'(sym_index[11:5] - 7'd2);
    assign pilot_reference = PILOT_TABLE[2 * (STREAM * PILOTS + int'(pilot_number)) +: 2];
    assign pilot_wrong = (value_re[17] == pilot_reference[1]) || (value_im[17] == pilot_reference[0]);

    // Squared error of payload symbols
    logic signed [17:0] error_re, error_im;
    logic signed [35:0] square_re, square_im;
    logic [36:0] energy;
    logic [3:1] stage_valid, stage_payload, stage_first, stage_last, stage_frame;
    logic [47:0] mse_running;
    logic mse_started, mse_finish;

    always_ff @(posedge clk) begin
        error_re <= sat18(19'(value_re) - 19'(decision_re));
        error_im <= sat18(19'(value_im) - 19'(decision_im));
        square_re <= error_re * error_re;
        square_im <= error_im * error_im;
        energy <= 37'(square_re) + 37'(square_im);
        stage_payload <= {stage_payload[2:1], payload};
        stage_first <= {stage_first[2:1], first};
        stage_last <= {stage_last[2:1], last};
        stage_frame <= {stage_frame[2:1], sym_frame_valid};
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_valid <= '0;
            mse_running <= '0;
            mse_started <= 1'b0;
            mse_finish <= 1'b0;
            mse_sum <= '0;
            frame_done <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[2:1], sym_valid};
            mse_finish <= 1'b0;
            if (stage_valid[3]) begin
                if (stage_first[3] || !stage_frame[3])
                    mse_running <= (stage_payload[3] && stage_frame[3]) ? 48'(energy) : '0;
                else if (stage_payload[3])
                    mse_running <= mse_running + 48'(energy);
                if (!stage_frame[3])
                    mse_started <= 1'b0;
                else if (stage_first[3])
                    mse_started <= 1'b1;
                mse_finish <= stage_frame[3] && stage_last[3] && (mse_started || stage_first[3]);
            end

            // Publish the rounded sum one cycle after the last symbol
            frame_done <= mse_finish;
            if (mse_finish)
                mse_sum <= (mse_running[47:12] + 36'(mse_running[11]) > 36'hFFFFFFFF)
                               ? 32'hFFFFFFFF : 32'(mse_running[47:12] + 36'(mse_running[11]));
        end

    // Running counters and their snapshots
    logic [15:0] pilot_running, pass_running, fail_running;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pilot_running <= '0;
            pass_running <= '0;
            fail_running <= '0;
            pilot_errors <= '0;
            crc_pass <= '0;
            crc_fail <= '0;
        end else begin
            if (snapshot) begin
                pilot_errors <= pilot_running;
                crc_pass <= pass_running;
                crc_fail <= fail_running;
            end
            if (sym_valid && sym_frame_valid && pilot && pilot_wrong && pilot_running != 16'hFFFF)
                pilot_running <= pilot_running + 16'd1;
            if (crc_valid && crc_ok && pass_running != 16'hFFFF) pass_running <= pass_running + 16'd1;
            if (crc_valid && !crc_ok && fail_running != 16'hFFFF) fail_running <= fail_running + 16'd1;
        end

    // Histogram with read-modify-write in block RAM. The read data and the
    // new count are both registered, so an update reads the RAM before the
    // three previous updates are written. Those come from a short history.
    logic [17:0] histogram [256];
    logic [7:0] clear_address, read_address;
    logic [17:0] read_data, read_hold, base;
    logic clearing;
    logic signed [17:0] axis;
    logic [2:1] history_valid;
    logic [2:1][7:0] history_bin;
    logic [3:1][17:0] history_count;
    logic [2:1] fetch_valid;
    logic [2:1][7:0] fetch_bin;
    logic [3:1] match;

    assign axis = hist_imag ? value_im : value_re;
    assign read_address = hist_enable ? 8'(axis >>> 10) + 8'd128 : hist_addr;

    always_ff @(posedge clk) read_data <= histogram[read_address];

    // Compare the bins a cycle ahead, against the history as it will stand
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            match <= '0;
        else if (hist_clear)
            match <= '0;
        else
            match <= {history_valid[2] && history_bin[2] == fetch_bin[1],
                      history_valid[1] && history_bin[1] == fetch_bin[1],
                      fetch_valid[2] && !clearing && fetch_bin[2] == fetch_bin[1]};

    always_comb begin
        base = read_hold;
        for (int h = 3; h >= 1; h--)
            if (match[h]) base = history_count[h];
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fetch_valid <= '0;
            history_valid <= '0;
            clearing <= 1'b0;
            clear_address <= '0;
        end else begin
            fetch_valid <= {fetch_valid[1], sym_valid && hist_enable && !clearing};
            history_valid <= {history_valid[1], fetch_valid[2] && !clearing};
            if (hist_clear) begin
                clearing <= 1'b1;
                clear_address <= '0;
                history_valid <= '0;
            end else if (clearing) begin
                clear_address <= clear_address + 8'd1;
                if (clear_address == 8'd255) clearing <= 1'b0;
            end
        end

    always_ff @(posedge clk) begin
        fetch_bin <= {fetch_bin[1], read_address};
        read_hold <= read_data;
        history_bin <= {history_bin[1], fetch_bin[2]};
        history_count <= {history_count[2:1], base + 18'(base != 18'h3FFFF)};
        hist_data <= read_data;
    end

    always_ff @(posedge clk)
        if (clearing)
            histogram[clear_address] <= '0;
        else if (history_valid[1])
            histogram[history_bin[1]] <= history_count[1];

    assign hist_busy = clearing;

    // Phase detector statistics over blocks of 4096
    logic signed [15:0] pd_hold [2];
    logic signed [31:0] pd_square [2];
    logic pd_stage, pd_finish;
    logic [11:0] pd_count;
    logic signed [27:0] pd_sum [2], pd_total [2];
    logic [43:0] pd_square_sum [2], pd_square_total [2];

    always_ff @(posedge clk)
        for (int p = 0; p < 2; p++) begin
            pd_hold[p] <= pd[p];
            pd_square[p] <= $signed(pd[p]) * $signed(pd[p]);
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pd_stage <= 1'b0;
            pd_finish <= 1'b0;
            pd_count <= '0;
            for (int p = 0; p < 2; p++) begin
                pd_sum[p] <= '0;
                pd_square_sum[p] <= '0;
                pd_total[p] <= '0;
                pd_square_total[p] <= '0;
                pd_mean[p] <= '0;
                pd_mean_square[p] <= '0;
            end
        end else begin
            pd_stage <= pd_valid;
            pd_finish <= pd_stage && pd_count == 12'hFFF;
            if (pd_stage) begin
                pd_count <= pd_count + 12'd1;
                for (int p = 0; p < 2; p++)
                    if (pd_count == 12'hFFF) begin
                        pd_total[p] <= pd_sum[p] + 28'(pd_hold[p]);
                        pd_square_total[p] <= pd_square_sum[p] + 44'(pd_square[p]);
                        pd_sum[p] <= '0;
                        pd_square_sum[p] <= '0;
                    end else begin
                        pd_sum[p] <= pd_sum[p] + 28'(pd_hold[p]);
                        pd_square_sum[p] <= pd_square_sum[p] + 44'(pd_square[p]);
                    end
            end

            // Round the block totals one cycle later
            if (pd_finish)
                for (int p = 0; p < 2; p++) begin
                    pd_mean[p] <= 16'((pd_total[p] + 28'sd2048) >>> 12);
                    pd_mean_square[p] <= 32'((pd_square_total[p] + 44'd2048) >> 12);
                end
        end

endmodule
