// Equalizer path filters and LMS

module eq_filter #(
    parameter bit SHORT_HOP = 1,
    parameter int TAPS = SHORT_HOP ? 3 : 4
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      restart,
    input  logic [4:0]                mu,

    input  logic                      tap_wr,
    input  logic [3:0]                tap_sel,
    input  logic [35:0]               tap_data,

    input  logic                      in_valid,
    input  logic [1:0][31:0]          in_on,
    input  logic [1:0][31:0]          in_mid,
    input  logic                      in_freeze,
    output logic [3:0]                in_slot,

    input  logic                      sign_valid,
    input  logic [3:0]                sign_slot,
    input  logic                      sign_update,
    input  logic [7:0]                sign_bits,

    output logic                      p_valid,
    output logic [3:0][35:0]          p,
    output logic [3:0]                p_slot,
    output logic [3:0]                p_slot_next
);

    localparam int LMS_DELAY = rx_params_pkg::lms_delay(SHORT_HOP);
    localparam int MULT_STAGES = SHORT_HOP ? 1 : 2;
    localparam int STAGES = 2 + MULT_STAGES + 3;
    localparam int TAP_FRACTION = 14;
    localparam int OUT_SHIFT = 14;

    typedef logic signed [15:0] sample_t;
    typedef logic signed [31:0] tap_acc_t;

    function automatic sample_t part(input logic [31:0] x, input bit imag);
        return imag ? sample_t'(x[31:16]) : sample_t'(x[15:0]);
    endfunction

    function automatic logic [31:0] shift_sample(input logic [31:0] x, input logic [4:0] amount);
        sample_t re, im;
        re = part(x, 0) >>> amount;
        im = part(x, 1) >>> amount;
        return {im, re};
    endfunction

    logic [STAGES-1:0] valid_pipe;

    // Stage 0: input registers
    logic [1:0][31:0] x_on, x_mid, x_on_prev, x_mid_prev;
    logic [3:0]  count;
    logic        valid_0;
    logic [3:0]  slot_0;
    logic        clear;

    assign clear = restart || !rst_n;

    // Clear only the newest samples. The older ones are overwritten by them
    // before any product or update reads them, which keeps the clear net
    // small.
    always_ff @(posedge clk) begin
        if (clear) begin
            x_on <= '0;
            x_mid <= '0;
        end else if (in_valid) begin
            x_on <= in_on;
            x_mid <= in_mid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            x_on_prev <= x_on;
            x_mid_prev <= x_mid;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            count <= '0;
        else if (restart)
            count <= '0;
        else if (in_valid)
            count <= count + 4'd1;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_0 <= 1'b0;
        else
            valid_0 <= in_valid && !restart;
    end

    always_ff @(posedge clk) begin
        slot_0 <= count;
    end

    // LMS regressor history. Only the newest entry is cleared by the
    // restart, because the first update after it (symbol D_LMS) reads that
    // entry as its older regressor and every other entry it reads is newer.
    logic [1:0][31:0] hist_on [LMS_DELAY+1];
    logic [1:0][31:0] hist_mid [LMS_DELAY+1];
    logic [3:0]       sign_read;

    always_ff @(posedge clk) begin
        if (clear) begin
            hist_on[0] <= '0;
            hist_mid[0] <= '0;
        end else if (in_valid) begin
            for (int j = 0; j < 2; j++) begin
                hist_on[0][j] <= shift_sample(in_on[j], mu);
                hist_mid[0][j] <= shift_sample(in_mid[j], mu);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            for (int d = 1; d <= LMS_DELAY; d++) begin
                hist_on[d] <= hist_on[d-1];
                hist_mid[d] <= hist_mid[d-1];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sign_read <= 4'(-LMS_DELAY);
        else if (restart)
            sign_read <= 4'(-LMS_DELAY);
        else if (in_valid)
            sign_read <= sign_read + 4'd1;
    end

    // Error signs from the loop, one slot per symbol. The update flags are
    // cleared by a restart, the sign bits live in distributed RAM.
    logic [7:0]  sign_mem [16];
    logic [15:0] sign_flag;

    always_ff @(posedge clk) begin
        if (sign_valid)
            sign_mem[sign_slot] <= sign_bits;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sign_flag <= '0;
        else if (restart)
            sign_flag <= '0;
        else if (sign_valid)
            sign_flag[sign_slot] <= sign_update;
    end

    // Sum and difference of the regressor parts that the LMS takes next,
    // formed as the symbol enters so that the sign read only selects
    logic signed [17:0] lms_sum [2][TAPS], lms_diff [2][TAPS];

    always_ff @(posedge clk) begin
        if (in_valid) begin
            for (int j = 0; j < 2; j++) begin
                for (int t = 0; t < TAPS; t++) begin
                    logic [31:0] x;
                    logic signed [17:0] xr, xi;
                    case (t)
                        0: x = hist_mid[LMS_DELAY - 1][j];
                        1: x = hist_on[LMS_DELAY - 1][j];
                        2: x = hist_mid[LMS_DELAY][j];
                        default: x = hist_on[LMS_DELAY][j];
                    endcase
                    xr = 18'(part(x, 0));
                    xi = 18'(part(x, 1));
                    lms_sum[j][t] <= xr + xi;
                    lms_diff[j][t] <= xr - xi;
                end
            end
        end
    end

    // Read the signs as the symbol enters, a clock before they are applied,
    // so that the wide select below starts from a register. This takes one of
    // the spare clocks between the sign write and this read.
    logic [7:0] sign_entry;
    logic       sign_apply;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            sign_entry <= sign_mem[sign_read];
            sign_apply <= sign_flag[sign_read] && !in_freeze;
        end
    end

    // Stage 1: tap increments from the sign of the rotated error. A negative
    // increment is kept inverted and its carry goes into the accumulator.
    logic signed [17:0] delta_re [4][TAPS];
    logic signed [17:0] delta_im [4][TAPS];
    logic [3:0]         negate_re, negate_im;
    logic               apply_1;
    logic               valid_1;

    always_ff @(posedge clk) begin
        apply_1 <= sign_apply;
        for (int path = 0; path < 4; path++) begin
            logic [1:0] signs;
            signs = sign_entry[2 * path +: 2];
            negate_re[path] <= signs[0];
            negate_im[path] <= signs[1];
            for (int t = 0; t < TAPS; t++) begin
                delta_re[path][t] <= (signs[0] ^ signs[1] ? lms_diff[path & 1][t] : lms_sum[path & 1][t])
                                     ^ {18{signs[0]}};
                delta_im[path][t] <= (signs[0] ^ signs[1] ? lms_sum[path & 1][t] : lms_diff[path & 1][t])
                                     ^ {18{signs[1]}};
            end
        end
    end

    // Stage 2: tap accumulators with their initial values
    tap_acc_t tap_re [4][TAPS];
    tap_acc_t tap_im [4][TAPS];
    tap_acc_t next_re [4][TAPS];
    tap_acc_t next_im [4][TAPS];
    logic [35:0] init_tap [4][4];
    logic [3:0]  tap_init, tap_load;

    // Load the initial taps one path per clock after the restart, so that
    // each select net drives a quarter of the taps. The last path is loaded
    // four clocks after the restart, before the first symbol can reach the
    // multipliers, and no update can come before symbol D_LMS.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            tap_init[3:1] <= '0;
        else
            tap_init[3:1] <= tap_init[2:0];
    end

    assign tap_init[0] = restart;

    // Skip the tap load of a symbol without update, whose increment is zero
    always_comb
        for (int path = 0; path < 4; path++)
            tap_load[path] = tap_init[path] || (valid_1 && apply_1);

    function automatic tap_acc_t tap_step(input tap_acc_t acc, input logic signed [17:0] delta, input logic carry);
        logic signed [32:0] sum;
        sum = 33'(acc) + 33'(delta) + 33'(carry);
        if (sum[32] != sum[31])
            return sum[32] ? -32'sh8000_0000 : 32'sh7FFF_FFFF;
        return 32'(sum);
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int path = 0; path < 4; path++)
                for (int t = 0; t < 4; t++)
                    init_tap[path][t] <= '0;
        end else if (tap_wr) begin
            init_tap[tap_sel[3:2]][tap_sel[1:0]] <= tap_data;
        end
    end

    // The multipliers hold their own copy of each tap, loaded from the same
    // next value as the accumulator
    always_comb begin
        for (int path = 0; path < 4; path++)
            for (int t = 0; t < TAPS; t++) begin
                if (tap_init[path]) begin
                    next_re[path][t] = {init_tap[path][t][17:0], 14'd0};
                    next_im[path][t] = {init_tap[path][t][35:18], 14'd0};
                end else begin
                    next_re[path][t] = tap_step(tap_re[path][t], delta_re[path][t], negate_re[path]);
                    next_im[path][t] = tap_step(tap_im[path][t], delta_im[path][t], negate_im[path]);
                end
            end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int path = 0; path < 4; path++)
                for (int t = 0; t < TAPS; t++) begin
                    tap_re[path][t] <= '0;
                    tap_im[path][t] <= '0;
                end
        end else begin
            for (int path = 0; path < 4; path++)
                if (tap_load[path]) begin
                    tap_re[path] <= next_re[path];
                    tap_im[path] <= next_im[path];
                end
        end
    end

    // Regressor of each tap as the products take it. The long-hop image swaps
    // its halves once they are loaded, so that each shared multiplier takes
    // the other half next without a select in front of it.
    logic [1:0][31:0] reg_1 [TAPS];

    always_ff @(posedge clk) begin
        for (int t = 0; t < TAPS; t++) begin
            if (valid_0) begin
                case (t)
                    0: reg_1[t] <= x_mid;
                    1: reg_1[t] <= x_on;
                    2: reg_1[t] <= x_mid_prev;
                    default: reg_1[t] <= x_on_prev;
                endcase
            end else if (!SHORT_HOP && valid_1) begin
                for (int j = 0; j < 2; j++)
                    reg_1[t][j] <= {reg_1[t][j][15:0], reg_1[t][j][31:16]};
            end
        end
    end

    // Stage 3: tap products
    logic signed [34:0] term_re [4][4];
    logic signed [34:0] term_im [4][4];
    logic valid_2;


    generate
        for (genvar path = 0; path < 4; path++) begin : g_path
            for (genvar t = 0; t < TAPS; t++) begin : g_tap
                logic signed [17:0] xr, xi, next_wr, next_wi;
                assign xr = 18'(part(reg_1[t][path & 1], 0));
                assign xi = 18'(part(reg_1[t][path & 1], 1));
                assign next_wr = 18'(next_re[path][t] >>> TAP_FRACTION);
                assign next_wi = 18'(next_im[path][t] >>> TAP_FRACTION);

                if (SHORT_HOP) begin : g_parallel
                    logic signed [35:0] prod_rr, prod_ii, prod_ri, prod_ir;

                    eq_mult mult_rr (.clk, .enable_a(valid_1), .enable_b(tap_load[path]), .enable_p(valid_2),
                                     .a(xr), .b(next_wr), .p(prod_rr));
                    eq_mult mult_ii (.clk, .enable_a(valid_1), .enable_b(tap_load[path]), .enable_p(valid_2),
                                     .a(xi), .b(next_wi), .p(prod_ii));
                    eq_mult mult_ri (.clk, .enable_a(valid_1), .enable_b(tap_load[path]), .enable_p(valid_2),
                                     .a(xr), .b(next_wi), .p(prod_ri));
                    eq_mult mult_ir (.clk, .enable_a(valid_1), .enable_b(tap_load[path]), .enable_p(valid_2),
                                     .a(xi), .b(next_wr), .p(prod_ir));

                    always_ff @(posedge clk) begin
                        term_re[path][t] <= 35'(prod_rr - prod_ii);
                        term_im[path][t] <= 35'(prod_ri + prod_ir);
                    end
                end else begin : g_shared
                    logic signed [35:0] prod_0, prod_1;
                    logic signed [34:0] re_hold;

                    // Share each multiplier between two terms of one tap
                    // part. The regressor halves arrive swapped a clock later.
                    eq_mult mult_0 (.clk, .enable_a(valid_1 || valid_2), .enable_b(tap_load[path]), .enable_p(1'b1),
                                    .a(xr), .b(next_wr), .p(prod_0));
                    eq_mult mult_1 (.clk, .enable_a(valid_1 || valid_2), .enable_b(tap_load[path]), .enable_p(1'b1),
                                    .a(xi), .b(next_wi), .p(prod_1));

                    // The pair adders read the held real part directly. It
                    // changes two clocks later at the earliest, because
                    // symbols are at least two clocks apart.
                    always_ff @(posedge clk) begin
                        if (valid_pipe[2])
                            re_hold <= 35'(prod_0 - prod_1);
                        term_im[path][t] <= 35'(prod_0 + prod_1);
                    end

                    assign term_re[path][t] = re_hold;
                end
            end
            for (genvar t = TAPS; t < 4; t++) begin : g_unused
                assign term_re[path][t] = '0;
                assign term_im[path][t] = '0;
            end
        end
    endgenerate

    // Sum of the tap terms through a carry-save level, so that the last
    // stage only shifts and saturates
    logic signed [36:0] sum_re [4], sum_im [4];

    function automatic logic signed [36:0] add4(input logic signed [34:0] a, input logic signed [34:0] b,
                                                input logic signed [34:0] c, input logic signed [34:0] d);
        logic [36:0] wa, wb, wc, wd, half_1, carry_1, half_2, carry_2;
        wa = 37'(a);
        wb = 37'(b);
        wc = 37'(c);
        wd = 37'(d);
        half_1 = wa ^ wb ^ wc;
        carry_1 = {(wa[35:0] & wb[35:0]) | (wa[35:0] & wc[35:0]) | (wb[35:0] & wc[35:0]), 1'b0};
        half_2 = half_1 ^ carry_1 ^ wd;
        carry_2 = {(half_1[35:0] & carry_1[35:0]) | (half_1[35:0] & wd[35:0]) | (carry_1[35:0] & wd[35:0]), 1'b0};
        return half_2 + carry_2;
    endfunction

    function automatic logic [17:0] path_out(input logic signed [36:0] sum);
        logic signed [22:0] value;
        value = 23'(sum >>> OUT_SHIFT);
        if (!value[22] && value[21:17] != 5'b00000)
            return 18'sd131071;
        if (value[22] && (value[21:17] != 5'b11111 || value[16:0] == 17'd0))
            return -18'sd131071;
        return 18'(value);
    endfunction

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            sum_re[path] <= add4(term_re[path][0], term_re[path][1], term_re[path][2], term_re[path][3]);
            sum_im[path] <= add4(term_im[path][0], term_im[path][1], term_im[path][2], term_im[path][3]);
            p[path] <= {path_out(sum_im[path]), path_out(sum_re[path])};
        end
    end

    // Valid and slot
    logic [3:0] slot_pipe [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_pipe <= '0;
        else if (restart)
            valid_pipe <= '0;
        else
            valid_pipe <= {valid_pipe[STAGES-2:0], valid_0};
    end

    always_ff @(posedge clk) begin
        slot_pipe[0] <= slot_0;
        for (int n = 1; n < STAGES; n++)
            slot_pipe[n] <= slot_pipe[n-1];
    end

    assign in_slot = count;
    assign valid_1 = valid_pipe[0];
    assign valid_2 = valid_pipe[1];
    assign p_valid = valid_pipe[STAGES-1];
    assign p_slot = slot_pipe[STAGES-1];
    assign p_slot_next = slot_pipe[STAGES-2];

endmodule
