// Header correlator

module hdr_corr
    import rx_params_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic [7:0]  threshold,
    input  logic        sym_valid,
    input  logic [31:0] sym_on,
    input  logic [15:0] sym_count,
    output logic        hit_valid,
    output logic [15:0] hit_count,
    output logic [15:0] hit_metric
);

    localparam int LENGTH = SYNC_LEN + TRAIN_LEN;
    localparam int SHIFT = 5;
    localparam int WIDTH = 13;

    function automatic logic [1:0] known_symbol(input int stream, input int n);
        return (n < SYNC_LEN) ? sync_symbol(stream, n) : train_symbol(stream, n - SYNC_LEN);
    endfunction

    // Quantize to 5 bits per axis, rounding in a stage of its own
    logic signed [11:0] rounded_re, rounded_im;
    logic rounded_valid;
    logic [15:0] rounded_count;

    function automatic logic signed [11:0] round_down(input logic signed [15:0] value);
        return 12'((17'(value) + 17'sd16) >>> SHIFT);
    endfunction

    function automatic logic signed [4:0] saturate(input logic signed [11:0] value);
        if (value > 12'sd15) return 5'sd15;
        if (value < -12'sd16) return -5'sd16;
        return 5'(value);
    endfunction

    always_ff @(posedge clk) begin
        rounded_re <= round_down(sym_on[15:0]);
        rounded_im <= round_down(sym_on[31:16]);
        rounded_count <= sym_count;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) rounded_valid <= 1'b0;
        else rounded_valid <= sym_valid && !clear;

    function automatic logic [4:0] magnitude5(input logic signed [4:0] re, input logic signed [4:0] im);
        logic [4:0] a, b;
        a = re[4] ? 5'(-re) : 5'(re);
        b = im[4] ? 5'(-im) : 5'(im);
        return (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    // Saturate, then take the magnitude a stage later
    logic signed [4:0] saturated_re, saturated_im, q_re, q_im;
    logic [4:0] magnitude_new;
    logic saturated_valid, quantized_valid;
    logic [15:0] saturated_count, quantized_count;

    always_ff @(posedge clk) begin
        saturated_re <= saturate(rounded_re);
        saturated_im <= saturate(rounded_im);
        saturated_count <= rounded_count;

        q_re <= saturated_re;
        q_im <= saturated_im;
        magnitude_new <= magnitude5(saturated_re, saturated_im);
        quantized_count <= saturated_count;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            saturated_valid <= 1'b0;
            quantized_valid <= 1'b0;
        end else begin
            saturated_valid <= rounded_valid && !clear;
            quantized_valid <= saturated_valid && !clear;
        end

    // Window of sums, differences and magnitudes, index 0 oldest
    logic [LENGTH-1:0][6:0] sum_window, diff_window;
    logic [LENGTH-1:0][4:0] mag_window;
    logic [10:0] window_energy;
    logic [5:0] filled;
    logic window_valid, window_full;
    logic [15:0] window_count;

    always_ff @(posedge clk)
        if (quantized_valid) window_count <= quantized_count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sum_window <= '0;
            diff_window <= '0;
            mag_window <= '0;
            window_energy <= '0;
            filled <= '0;
            window_valid <= 1'b0;
        end else if (clear) begin
            sum_window <= '0;
            diff_window <= '0;
            mag_window <= '0;
            window_energy <= '0;
            filled <= '0;
            window_valid <= 1'b0;
        end else begin
            if (quantized_valid) begin
                sum_window <= {7'(q_re) + 7'(q_im), sum_window[LENGTH-1:1]};
                diff_window <= {7'(q_re) - 7'(q_im), diff_window[LENGTH-1:1]};
                mag_window <= {magnitude_new, mag_window[LENGTH-1:1]};
                window_energy <= window_energy + 11'(magnitude_new) - 11'(mag_window[0]);
            end
            window_valid <= quantized_valid;
            if (quantized_valid && filled != 6'(LENGTH)) filled <= filled + 6'd1;
        end

    assign window_full = filled == 6'(LENGTH);

    // Correlate with both streams, real and imaginary parts. Terms of
    // negative sign go to a second tree, because inverting them costs a LUT
    // per bit.
    function automatic bit term_negative(input int t, input int n);
        logic [1:0] symbol = known_symbol(t / 2, n);
        return (t % 2 == 1) ? ((symbol[1] == symbol[0]) == symbol[1]) : !symbol[1];
    endfunction

    function automatic bit term_uses_sum(input int t, input int n);
        logic [1:0] symbol = known_symbol(t / 2, n);
        return (t % 2 == 1) ? (symbol[1] != symbol[0]) : (symbol[1] == symbol[0]);
    endfunction

    function automatic int sign_count(input int t, input bit negative);
        int count = 0;
        for (int n = 0; n < LENGTH; n++)
            if (term_negative(t, n) == negative) count++;
        return count;
    endfunction

    // Position of the i-th term of a sign
    function automatic int sign_term(input int t, input bit negative, input int i);
        int count = 0;
        for (int n = 0; n < LENGTH; n++)
            if (term_negative(t, n) == negative) begin
                if (count == i) return n;
                count++;
            end
        return 0;
    endfunction

    localparam int TREE_LEVELS = $clog2(LENGTH);

    logic [3:0][WIDTH-1:0] result;
    logic result_valid;
    logic [27:0] result_tag;

    for (genvar t = 0; t < 4; t++) begin : tree
        logic [1:0][WIDTH-1:0] part;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [1:0] part_valid;
        logic [1:0][27:0] part_tag;
        /* verilator lint_on UNUSEDSIGNAL */

        for (genvar negative = 0; negative < 2; negative++) begin : sign
            localparam int COUNT = sign_count(t, negative);
            logic [COUNT-1:0][WIDTH-1:0] terms;

            for (genvar i = 0; i < COUNT; i++) begin : tap
                localparam int N = sign_term(t, negative, i);
                assign terms[i] = term_uses_sum(t, N) ? WIDTH'($signed(sum_window[N]))
                                                      : WIDTH'($signed(diff_window[N]));
            end

            mf_sum_tree #(
                .INPUTS(COUNT),
                .WIDTH(WIDTH),
                .LEAF_WIDTH(7),
                .MIN_LEVELS(TREE_LEVELS),
                .TAG_BITS(28)
            ) adder (
                .clk,
                .rst_n,
                .clear,
                .in_valid(window_valid),
                .in_terms(terms),
                .in_tag({window_energy, window_full, window_count}),
                .out_valid(part_valid[negative]),
                .out_tag(part_tag[negative]),
                .out_sum(part[negative])
            );
        end

        always_ff @(posedge clk) result[t] <= part[0] - part[1];

        if (t == 0) begin : timing
            always_ff @(posedge clk) result_tag <= part_tag[0];

            always_ff @(posedge clk or negedge rst_n)
                if (!rst_n) result_valid <= 1'b0;
                else result_valid <= part_valid[0] && !clear;
        end
    end

    // Metric and energy
    function automatic logic [WIDTH-1:0] magnitude(input logic signed [WIDTH-1:0] re,
                                                   input logic signed [WIDTH-1:0] im);
        logic [WIDTH-1:0] a, b;
        a = re[WIDTH-1] ? WIDTH'(-re) : WIDTH'(re);
        b = im[WIDTH-1] ? WIDTH'(-im) : WIDTH'(im);
        return (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    logic [WIDTH-1:0] magnitude_0, magnitude_1, energy;
    logic [16:0] tag_a, tag_b, tag_c, tag_d;
    logic valid_a, valid_b, valid_c, valid_d;
    logic [WIDTH:0] metric_b, metric_c, metric;
    logic [3:0][WIDTH+8:0] scaled_b;
    logic [1:0][WIDTH+8:0] scaled_c;
    logic [WIDTH+8:0] threshold_energy;

    // Threshold times energy by shifts and adds over three stages, to keep
    // the multipliers free
    function automatic logic [WIDTH+8:0] shifted(input logic enable, input logic [WIDTH-1:0] value,
                                                 input int shift);
        return enable ? (WIDTH + 9)'(value) << shift : '0;
    endfunction

    always_ff @(posedge clk) begin
        magnitude_0 <= magnitude(result[0], result[1]);
        magnitude_1 <= magnitude(result[2], result[3]);
        energy <= WIDTH'(result_tag[27:17]);
        tag_a <= result_tag[16:0];

        metric_b <= (WIDTH + 1)'(magnitude_0) + (WIDTH + 1)'(magnitude_1);
        for (int i = 0; i < 4; i++)
            scaled_b[i] <= shifted(threshold[2*i], energy, 2 * i) + shifted(threshold[2*i+1], energy, 2 * i + 1);
        tag_b <= tag_a;

        metric_c <= metric_b;
        scaled_c[0] <= scaled_b[0] + scaled_b[1];
        scaled_c[1] <= scaled_b[2] + scaled_b[3];
        tag_c <= tag_b;

        metric <= metric_c;
        threshold_energy <= scaled_c[0] + scaled_c[1];
        tag_d <= tag_c;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
        end else if (clear) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
        end else begin
            valid_a <= result_valid;
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
        end

    // Report a local peak above the threshold one symbol late
    logic above, last_above, have_last;
    logic [WIDTH:0] last_metric, before_metric;
    logic [15:0] last_count;

    assign above = tag_d[16] && ((WIDTH + 9)'({metric, 6'b0}) >= threshold_energy);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            hit_valid <= 1'b0;
            have_last <= 1'b0;
            last_above <= 1'b0;
        end else if (clear) begin
            hit_valid <= 1'b0;
            have_last <= 1'b0;
            last_above <= 1'b0;
        end else begin
            hit_valid <= valid_d && have_last && last_above && last_metric > before_metric
                         && last_metric >= metric;
            if (valid_d) begin
                have_last <= 1'b1;
                last_above <= above;
            end
        end

    always_ff @(posedge clk)
        if (valid_d) begin
            hit_count <= last_count;
            hit_metric <= 16'(last_metric);
            before_metric <= last_metric;
            last_metric <= metric;
            last_count <= tag_d[15:0];
        end

endmodule
