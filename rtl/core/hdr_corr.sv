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
    localparam int SHIFT = 6;
    localparam int BITS = 4;
    localparam int WIDTH = BITS + 1 + $clog2(LENGTH);

    function automatic logic [1:0] known_symbol(input int stream, input int n);
        return (n < SYNC_LEN) ? sync_symbol(stream, n) : train_symbol(stream, n - SYNC_LEN);
    endfunction

    // Quantize to 4 bits per axis, rounding in a stage of its own
    logic signed [11:0] rounded_re, rounded_im;
    logic rounded_valid;
    logic [15:0] rounded_count;

    function automatic logic signed [11:0] round_down(input logic signed [15:0] value);
        return 12'((17'(value) + 17'(1 << (SHIFT - 1))) >>> SHIFT);
    endfunction

    function automatic logic signed [BITS-1:0] saturate(input logic signed [11:0] value);
        if (value > 12'((1 << (BITS - 1)) - 1)) return BITS'((1 << (BITS - 1)) - 1);
        if (value < -12'(1 << (BITS - 1))) return BITS'(-(1 << (BITS - 1)));
        return BITS'(value);
    endfunction

    always_ff @(posedge clk) begin
        rounded_re <= round_down(sym_on[15:0]);
        rounded_im <= round_down(sym_on[31:16]);
        rounded_count <= sym_count;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) rounded_valid <= 1'b0;
        else rounded_valid <= sym_valid && !clear;

    function automatic logic [BITS-1:0] magnitude_small(input logic signed [BITS-1:0] re,
                                                        input logic signed [BITS-1:0] im);
        logic [BITS-1:0] a, b;
        a = re[BITS-1] ? BITS'(-re) : BITS'(re);
        b = im[BITS-1] ? BITS'(-im) : BITS'(im);
        return (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    // Saturate, then take the magnitude a stage later
    logic signed [BITS-1:0] saturated_re, saturated_im, q_re, q_im;
    logic [BITS-1:0] magnitude_new;
    logic saturated_valid, quantized_valid;
    logic [15:0] saturated_count, quantized_count;

    always_ff @(posedge clk) begin
        saturated_re <= saturate(rounded_re);
        saturated_im <= saturate(rounded_im);
        saturated_count <= rounded_count;

        q_re <= saturated_re;
        q_im <= saturated_im;
        magnitude_new <= magnitude_small(saturated_re, saturated_im);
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

    // Clear the correlation chains on restart and once after reset
    logic settle, wipe;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) settle <= 1'b1;
        else settle <= 1'b0;

    assign wipe = clear || settle;

    // Form the sum and difference of the new symbol and update the energy
    logic signed [BITS:0] sum_new, diff_new;
    logic [10:0] window_energy;
    logic [5:0] filled, slot;
    logic window_valid, window_full;
    logic [15:0] window_count;
    logic [BITS-1:0] magnitude_line [LENGTH];
    logic [BITS-1:0] magnitude_old;

    assign window_full = filled == 6'(LENGTH);

    // The line is never cleared. Until the window is full the magnitude that
    // leaves it is zero, as after a restart.
    assign magnitude_old = window_full ? magnitude_line[slot] : '0;

    always_ff @(posedge clk) begin
        if (quantized_valid) begin
            sum_new <= (BITS + 1)'(q_re) + (BITS + 1)'(q_im);
            diff_new <= (BITS + 1)'(q_re) - (BITS + 1)'(q_im);
            window_count <= quantized_count;
            magnitude_line[slot] <= magnitude_new;
        end
        if (wipe)
            window_energy <= '0;
        else if (quantized_valid)
            window_energy <= window_energy + 11'(magnitude_new) - 11'(magnitude_old);
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            filled <= '0;
            slot <= '0;
            window_valid <= 1'b0;
        end else if (clear) begin
            filled <= '0;
            window_valid <= 1'b0;
        end else begin
            window_valid <= quantized_valid;
            if (quantized_valid && filled != 6'(LENGTH)) filled <= filled + 6'd1;
            if (quantized_valid) slot <= (slot == 6'(LENGTH - 1)) ? 6'd0 : slot + 6'd1;
        end

    // Correlate with both streams, real and imaginary parts, in transposed
    // form. Chain element n holds the terms of window positions 0 to n, so
    // the last element plus the newest term is the whole correlation.
    function automatic bit term_negative(input int t, input int n);
        logic [1:0] symbol = known_symbol(t / 2, n);
        return (t % 2 == 1) ? ((symbol[1] == symbol[0]) == symbol[1]) : !symbol[1];
    endfunction

    function automatic bit term_uses_sum(input int t, input int n);
        logic [1:0] symbol = known_symbol(t / 2, n);
        return (t % 2 == 1) ? (symbol[1] != symbol[0]) : (symbol[1] == symbol[0]);
    endfunction

    function automatic int chain_width(input int n);
        return BITS + 1 + $clog2(n + 2);
    endfunction

    logic [3:0][WIDTH-1:0] result;
    logic result_valid;
    logic [27:0] result_tag;

    for (genvar t = 0; t < 4; t++) begin : correlation
        for (genvar n = 0; n < LENGTH; n++) begin : element
            localparam int CHAIN = chain_width(n);
            logic signed [CHAIN-1:0] term, chain;

            assign term = term_uses_sum(t, n) ? CHAIN'(sum_new) : CHAIN'(diff_new);

            if (n == 0) begin : first
                always_ff @(posedge clk)
                    if (wipe) chain <= '0;
                    else if (window_valid) chain <= term_negative(t, n) ? -term : term;
            end else begin : next
                logic signed [CHAIN-1:0] previous;
                assign previous = CHAIN'(element[n-1].chain);

                if (n == LENGTH - 1) begin : last
                    always_ff @(posedge clk)
                        if (window_valid) chain <= term_negative(t, n) ? previous - term : previous + term;
                end else begin : inner
                    always_ff @(posedge clk)
                        if (wipe) chain <= '0;
                        else if (window_valid) chain <= term_negative(t, n) ? previous - term : previous + term;
                end
            end
        end

        assign result[t] = WIDTH'(element[LENGTH-1].chain);
    end

    always_ff @(posedge clk)
        if (window_valid) result_tag <= {window_energy, window_full, window_count};

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) result_valid <= 1'b0;
        else result_valid <= window_valid && !clear;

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
