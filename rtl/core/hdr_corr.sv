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
    localparam int ENERGY_BITS = $clog2(LENGTH * 3 * (1 << (BITS - 1)) / 2 + 1);

    // Quarter turns of the conjugate reference, so that conj(ref) q = (1 - j) q j^k
    function automatic int turns(input int stream, input int n);
        logic [1:0] symbol = (n < SYNC_LEN) ? sync_symbol(stream, n) : train_symbol(stream, n - SYNC_LEN);
        case (symbol)
            2'b11: return 0;
            2'b10: return 1;
            2'b00: return 2;
            default: return 3;
        endcase
    endfunction

    // Stream 1's reference relative to stream 0's, which sorts the window
    // positions into four groups
    function automatic int group_of(input int n);
        return (turns(1, n) - turns(0, n) + 4) % 4;
    endfunction

    function automatic int group_size(input int g);
        int count = 0;
        for (int n = 0; n < LENGTH; n++)
            if (group_of(n) == g) count++;
        return count;
    endfunction

    function automatic int member(input int g, input int index);
        int count = 0;
        for (int n = 0; n < LENGTH; n++)
            if (group_of(n) == g) begin
                if (count == index) return n;
                count++;
            end
        return 0;
    endfunction

    // The stream 0 term of position n is (s - j d) j^k with s = re + im and
    // d = re - im. Part 0 is its real part, part 1 its imaginary part.
    function automatic bit leaf_uses_sum(input int part, input int n);
        return (turns(0, n) % 2 == 0) == (part == 0);
    endfunction

    function automatic int leaf_sign(input int part, input int n);
        int k = turns(0, n);
        if (part == 0) return (k < 2) ? 1 : -1;
        return (k == 1 || k == 2) ? 1 : -1;
    endfunction

    function automatic int nodes_at(input int size, input int level);
        return (size + (1 << level) - 1) >> level;
    endfunction

    function automatic int levels_for(input int size);
        int depth = 0;
        while ((1 << depth) < size) depth++;
        return depth;
    endfunction

    function automatic int deepest();
        int depth = 0;
        for (int g = 0; g < 4; g++)
            if (levels_for(group_size(g)) > depth) depth = levels_for(group_size(g));
        return depth;
    endfunction

    localparam int DEPTH = deepest();
    localparam int LATENCY = DEPTH + 2;

    function automatic int sum_width(input int terms);
        return $clog2(16 * terms + 1) + 1;
    endfunction

    for (genvar g = 0; g < 4; g++) begin : check
        if (group_size(g) == 0) begin : empty
            $error("hdr_corr: group %0d of the known sequences is empty", g);
        end
    end

    // Round to 4 bits per axis in a stage of its own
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

    // Saturate, then form the sum, the difference and the magnitude
    logic signed [BITS-1:0] saturated_re, saturated_im;
    logic signed [BITS:0] sum_new, diff_new;
    logic [BITS-1:0] magnitude_new;
    logic saturated_valid, quantized_valid;
    logic [15:0] saturated_count, quantized_count;

    always_ff @(posedge clk) begin
        saturated_re <= saturate(rounded_re);
        saturated_im <= saturate(rounded_im);
        saturated_count <= rounded_count;

        sum_new <= (BITS + 1)'(saturated_re) + (BITS + 1)'(saturated_im);
        diff_new <= (BITS + 1)'(saturated_re) - (BITS + 1)'(saturated_im);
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

    // Clear the window a clock after restart and once after reset. The
    // clear and the shift enable each come straight from a register, because
    // both nets reach every bit of the window. No symbol reaches the window
    // within three clocks of a restart, so the late clear loses nothing.
    logic settle, window_wipe, window_enable;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) settle <= 1'b1;
        else settle <= 1'b0;

    always_ff @(posedge clk) begin
        window_wipe <= clear || settle;
        window_enable <= (saturated_valid && !clear) || clear || settle;
    end

    // Window of sums, differences and magnitudes, position 0 oldest. A
    // cleared window removes a zero magnitude, as the model's does.
    logic signed [BITS:0] window_sum [LENGTH];
    logic signed [BITS:0] window_diff [LENGTH];
    logic [BITS-1:0] window_magnitude [LENGTH];
    logic [ENERGY_BITS-1:0] window_energy;
    logic [5:0] filled;
    logic window_valid;
    logic [15:0] window_count;

    always_ff @(posedge clk)
        if (window_enable && window_wipe) begin
            for (int n = 0; n < LENGTH; n++) begin
                window_sum[n] <= '0;
                window_diff[n] <= '0;
                window_magnitude[n] <= '0;
            end
            window_energy <= '0;
            filled <= '0;
        end else if (window_enable) begin
            for (int n = 0; n < LENGTH - 1; n++) begin
                window_sum[n] <= window_sum[n + 1];
                window_diff[n] <= window_diff[n + 1];
                window_magnitude[n] <= window_magnitude[n + 1];
            end
            window_sum[LENGTH - 1] <= sum_new;
            window_diff[LENGTH - 1] <= diff_new;
            window_magnitude[LENGTH - 1] <= magnitude_new;
            window_energy <= window_energy + ENERGY_BITS'(magnitude_new) - ENERGY_BITS'(window_magnitude[0]);
            if (filled != 6'(LENGTH)) filled <= filled + 6'd1;
        end

    always_ff @(posedge clk)
        if (quantized_valid) window_count <= quantized_count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) window_valid <= 1'b0;
        else window_valid <= quantized_valid && !clear;

    // Sum each group of the stream 0 terms in a registered tree. A node
    // keeps the sign of its leftmost leaf, so that a difference replaces
    // every negation. The trees run every clock on the current window.
    for (genvar g = 0; g < 4; g++) begin : group
        localparam int SIZE = group_size(g);

        for (genvar part = 0; part < 2; part++) begin : part_tree
            for (genvar level = 0; level <= DEPTH; level++) begin : level_nodes
                localparam int NODES = nodes_at(SIZE, level);

                for (genvar i = 0; i < NODES; i++) begin : node
                    localparam int FIRST = i << level;
                    localparam int TERMS = (SIZE - FIRST < (1 << level)) ? SIZE - FIRST : (1 << level);
                    localparam int NODE_WIDTH = sum_width(TERMS);
                    localparam int SIGN = leaf_sign(part, member(g, FIRST));
                    logic signed [NODE_WIDTH-1:0] value;

                    if (level == 0) begin : leaf
                        localparam int N = member(g, i);
                        assign value = leaf_uses_sum(part, N) ? NODE_WIDTH'(window_sum[N])
                                                              : NODE_WIDTH'(window_diff[N]);
                    end else if (2 * i + 1 < nodes_at(SIZE, level - 1)) begin : pair
                        localparam int RIGHT_SIGN = leaf_sign(part, member(g, FIRST + (1 << (level - 1))));
                        logic signed [NODE_WIDTH-1:0] left, right;
                        assign left = NODE_WIDTH'(level_nodes[level - 1].node[2 * i].value);
                        assign right = NODE_WIDTH'(level_nodes[level - 1].node[2 * i + 1].value);
                        always_ff @(posedge clk)
                            value <= (SIGN == RIGHT_SIGN) ? left + right : left - right;
                    end else begin : single
                        always_ff @(posedge clk)
                            value <= NODE_WIDTH'(level_nodes[level - 1].node[2 * i].value);
                    end
                end
            end
        end
    end

    // Combine the groups. Stream 0 takes their sum, and stream 1 turns group g
    // by g quarter turns. The sign of each result is dropped, because the
    // metric uses magnitudes only.
    function automatic int group_sign(input int g, input int part);
        return leaf_sign(part, member(g, 0));
    endfunction

    // Part and sign of the group t term of result r, where r = 0, 1 are
    // the real and imaginary parts of stream 0 and r = 2, 3 those of stream 1
    function automatic int term_part(input int r, input int t);
        if (r < 2) return r;
        return (t % 2 == 0) ? r - 2 : 3 - r;
    endfunction

    function automatic int term_sign(input int r, input int t);
        int turn_sign;
        if (r < 2) turn_sign = 1;
        else if (r == 2) turn_sign = (t == 0 || t == 3) ? 1 : -1;
        else turn_sign = (t == 0 || t == 1) ? 1 : -1;
        return turn_sign * group_sign(t, term_part(r, t));
    endfunction

    logic signed [3:0][WIDTH-1:0] result;

    for (genvar r = 0; r < 4; r++) begin : combine
        logic signed [WIDTH-1:0] term [4];
        logic signed [WIDTH-1:0] first, second;

        for (genvar t = 0; t < 4; t++) begin : pick
            if (term_part(r, t) == 0) begin : real_part
                assign term[t] = WIDTH'(group[t].part_tree[0].level_nodes[DEPTH].node[0].value);
            end else begin : imaginary_part
                assign term[t] = WIDTH'(group[t].part_tree[1].level_nodes[DEPTH].node[0].value);
            end
        end

        always_ff @(posedge clk) begin
            first <= (term_sign(r, 0) == term_sign(r, 1)) ? term[0] + term[1] : term[0] - term[1];
            second <= (term_sign(r, 2) == term_sign(r, 3)) ? term[2] + term[3] : term[2] - term[3];
            result[r] <= (term_sign(r, 0) == term_sign(r, 2)) ? first + second : first - second;
        end
    end

    // Carry the energy, the full flag and the count beside the trees
    logic [LATENCY:1] result_pipe;
    logic [ENERGY_BITS+16:0] tag_pipe [1:LATENCY];
    logic result_valid;
    logic [ENERGY_BITS+16:0] result_tag;

    always_ff @(posedge clk) begin
        tag_pipe[1] <= {window_energy, filled == 6'(LENGTH), window_count};
        for (int s = 2; s <= LATENCY; s++) tag_pipe[s] <= tag_pipe[s - 1];
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) result_pipe <= '0;
        else if (clear) result_pipe <= '0;
        else result_pipe <= {result_pipe[LATENCY-1:1], window_valid};

    assign result_valid = result_pipe[LATENCY];
    assign result_tag = tag_pipe[LATENCY];

    // Metric and energy
    function automatic logic [WIDTH-1:0] magnitude(input logic signed [WIDTH-1:0] re,
                                                   input logic signed [WIDTH-1:0] im);
        logic [WIDTH-1:0] a, b;
        a = re[WIDTH-1] ? WIDTH'(-re) : WIDTH'(re);
        b = im[WIDTH-1] ? WIDTH'(-im) : WIDTH'(im);
        return (a > b) ? a + (b >> 1) : b + (a >> 1);
    endfunction

    localparam int PRODUCT_BITS = ENERGY_BITS + 8;

    logic [WIDTH-1:0] magnitude_0, magnitude_1;
    logic [ENERGY_BITS-1:0] energy;
    logic [16:0] tag_a, tag_b, tag_c, tag_d;
    logic valid_a, valid_b, valid_c, valid_d;
    logic [WIDTH:0] metric_b, metric_c, metric;
    logic [3:0][PRODUCT_BITS-1:0] scaled_b;
    logic [1:0][PRODUCT_BITS-1:0] scaled_c;
    logic [PRODUCT_BITS-1:0] threshold_energy;

    // Threshold times energy by shifts and adds over three stages, to keep
    // the multipliers free
    function automatic logic [PRODUCT_BITS-1:0] shifted(input logic enable, input logic [ENERGY_BITS-1:0] value,
                                                        input int shift);
        return enable ? PRODUCT_BITS'(value) << shift : '0;
    endfunction

    always_ff @(posedge clk) begin
        magnitude_0 <= magnitude(result[0], result[1]);
        magnitude_1 <= magnitude(result[2], result[3]);
        energy <= result_tag[ENERGY_BITS+16:17];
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

    assign above = tag_d[16] && ((PRODUCT_BITS + 1)'({metric, 6'b0}) >= (PRODUCT_BITS + 1)'(threshold_energy));

    logic hit_next;

    assign hit_next = valid_d && have_last && last_above && last_metric > before_metric
                      && last_metric >= metric;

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
            hit_valid <= hit_next;
            if (valid_d) begin
                have_last <= 1'b1;
                last_above <= above;
            end
        end

    // Hold the metric of the last hit for the register view
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) hit_metric <= '0;
        else if (hit_next && !clear) hit_metric <= 16'(last_metric);

    always_ff @(posedge clk)
        if (valid_d) begin
            hit_count <= last_count;
            before_metric <= last_metric;
            last_metric <= metric;
            last_count <= tag_d[15:0];
        end

endmodule
