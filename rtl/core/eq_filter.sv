// Equalizer path filters and LMS

module eq_filter #(
    parameter bit SHORT_HOP = 1,
    parameter int TAPS = SHORT_HOP ? 3 : 4,
    parameter int LMS_DELAY = 12,
    parameter int META_BITS = 1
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
    input  logic [META_BITS-1:0]      in_meta,

    input  logic                      sign_valid,
    input  logic [3:0]                sign_slot,
    input  logic                      sign_update,
    input  logic [7:0]                sign_bits,

    output logic                      p_valid,
    output logic [3:0][35:0]          p,
    output logic [3:0]                p_slot,
    output logic [META_BITS-1:0]      p_meta
);

    localparam int MULT_STAGES = SHORT_HOP ? 1 : 2;
    localparam int STAGES = 2 + MULT_STAGES + 3;
    localparam int HISTORY = LMS_DELAY + 2;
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

    // Stage 0: input registers and LMS history
    logic [1:0][31:0] x_on, x_mid, x_on_prev, x_mid_prev;
    logic [1:0][31:0] hist_on [HISTORY];
    logic [1:0][31:0] hist_mid [HISTORY];
    logic [3:0]  count;
    logic        valid_0;
    logic [3:0]  slot_0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x_on <= '0;
            x_mid <= '0;
            x_on_prev <= '0;
            x_mid_prev <= '0;
            for (int d = 0; d < HISTORY; d++) begin
                hist_on[d] <= '0;
                hist_mid[d] <= '0;
            end
            count <= '0;
        end else if (restart) begin
            x_on <= '0;
            x_mid <= '0;
            x_on_prev <= '0;
            x_mid_prev <= '0;
            for (int d = 0; d < HISTORY; d++) begin
                hist_on[d] <= '0;
                hist_mid[d] <= '0;
            end
            count <= '0;
        end else if (in_valid) begin
            x_on <= in_on;
            x_mid <= in_mid;
            x_on_prev <= x_on;
            x_mid_prev <= x_mid;
            for (int j = 0; j < 2; j++) begin
                hist_on[0][j] <= shift_sample(in_on[j], mu);
                hist_mid[0][j] <= shift_sample(in_mid[j], mu);
            end
            for (int d = 1; d < HISTORY; d++) begin
                hist_on[d] <= hist_on[d-1];
                hist_mid[d] <= hist_mid[d-1];
            end
            count <= count + 4'd1;
        end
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

    // Error signs from the loop, one slot per symbol
    logic [8:0] sign_mem [16];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 0; n < 16; n++)
                sign_mem[n] <= '0;
        end else if (restart) begin
            for (int n = 0; n < 16; n++)
                sign_mem[n] <= '0;
        end else if (sign_valid) begin
            sign_mem[sign_slot] <= {sign_update, sign_bits};
        end
    end

    // Sums and differences of the regressor parts that the LMS takes next.
    // They are formed as the history shifts, so that the sign read only
    // selects among them.
    logic signed [17:0] lms_sum [2][TAPS][4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int j = 0; j < 2; j++)
                for (int t = 0; t < TAPS; t++)
                    for (int n = 0; n < 4; n++)
                        lms_sum[j][t][n] <= '0;
        end else if (restart) begin
            for (int j = 0; j < 2; j++)
                for (int t = 0; t < TAPS; t++)
                    for (int n = 0; n < 4; n++)
                        lms_sum[j][t][n] <= '0;
        end else if (in_valid) begin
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
                    lms_sum[j][t][0] <= xr + xi;
                    lms_sum[j][t][1] <= xr - xi;
                    lms_sum[j][t][2] <= xi - xr;
                    lms_sum[j][t][3] <= -xr - xi;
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
            sign_entry <= sign_mem[4'(count - 4'(LMS_DELAY))][7:0];
            sign_apply <= sign_mem[4'(count - 4'(LMS_DELAY))][8] && !in_freeze;
        end
    end

    // Stage 1: tap increments from the sign of the rotated error
    logic signed [17:0] delta_re [4][TAPS];
    logic signed [17:0] delta_im [4][TAPS];
    logic               valid_1;

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            for (int t = 0; t < TAPS; t++) begin
                logic [1:0] signs;
                signs = sign_entry[2 * path +: 2];
                if (sign_apply) begin
                    case (signs)
                        2'b00: begin
                            delta_re[path][t] <= lms_sum[path & 1][t][0];
                            delta_im[path][t] <= lms_sum[path & 1][t][1];
                        end
                        2'b01: begin
                            delta_re[path][t] <= lms_sum[path & 1][t][2];
                            delta_im[path][t] <= lms_sum[path & 1][t][0];
                        end
                        2'b10: begin
                            delta_re[path][t] <= lms_sum[path & 1][t][1];
                            delta_im[path][t] <= lms_sum[path & 1][t][3];
                        end
                        default: begin
                            delta_re[path][t] <= lms_sum[path & 1][t][3];
                            delta_im[path][t] <= lms_sum[path & 1][t][2];
                        end
                    endcase
                end else begin
                    delta_re[path][t] <= '0;
                    delta_im[path][t] <= '0;
                end
            end
        end
    end

    // Stage 2: tap accumulators with their initial values
    tap_acc_t tap_re [4][TAPS];
    tap_acc_t tap_im [4][TAPS];
    tap_acc_t next_re [4][TAPS];
    tap_acc_t next_im [4][TAPS];
    logic [35:0] init_tap [4][4];

    function automatic tap_acc_t tap_step(input tap_acc_t acc, input logic signed [17:0] delta);
        logic signed [32:0] sum;
        sum = 33'(acc) + 33'(delta);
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
                if (restart) begin
                    next_re[path][t] = {init_tap[path][t][17:0], 14'd0};
                    next_im[path][t] = {init_tap[path][t][35:18], 14'd0};
                end else begin
                    next_re[path][t] = tap_step(tap_re[path][t], delta_re[path][t]);
                    next_im[path][t] = tap_step(tap_im[path][t], delta_im[path][t]);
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
        end else if (restart || valid_1) begin
            tap_re <= next_re;
            tap_im <= next_im;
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
    logic tap_load;

    assign tap_load = restart || valid_1;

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

                    eq_mult mult_rr (.clk, .enable_a(valid_1), .enable_b(tap_load), .enable_p(valid_2),
                                     .a(xr), .b(next_wr), .p(prod_rr));
                    eq_mult mult_ii (.clk, .enable_a(valid_1), .enable_b(tap_load), .enable_p(valid_2),
                                     .a(xi), .b(next_wi), .p(prod_ii));
                    eq_mult mult_ri (.clk, .enable_a(valid_1), .enable_b(tap_load), .enable_p(valid_2),
                                     .a(xr), .b(next_wi), .p(prod_ri));
                    eq_mult mult_ir (.clk, .enable_a(valid_1), .enable_b(tap_load), .enable_p(valid_2),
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
                    eq_mult mult_0 (.clk, .enable_a(valid_1 || valid_2), .enable_b(tap_load), .enable_p(1'b1),
                                    .a(xr), .b(next_wr), .p(prod_0));
                    eq_mult mult_1 (.clk, .enable_a(valid_1 || valid_2), .enable_b(tap_load), .enable_p(1'b1),
                                    .a(xi), .b(next_wi), .p(prod_1));

                    always_ff @(posedge clk) begin
                        if (valid_pipe[2])
                            re_hold <= 35'(prod_0 - prod_1);
                        term_re[path][t] <= re_hold;
                        term_im[path][t] <= 35'(prod_0 + prod_1);
                    end
                end
            end
            for (genvar t = TAPS; t < 4; t++) begin : g_unused
                assign term_re[path][t] = '0;
                assign term_im[path][t] = '0;
            end
        end
    endgenerate

    // Adder tree
    logic signed [35:0] pair_re [4][2];
    logic signed [35:0] pair_im [4][2];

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
            pair_re[path][0] <= 36'(term_re[path][0]) + 36'(term_re[path][1]);
            pair_re[path][1] <= 36'(term_re[path][2]) + 36'(term_re[path][3]);
            pair_im[path][0] <= 36'(term_im[path][0]) + 36'(term_im[path][1]);
            pair_im[path][1] <= 36'(term_im[path][2]) + 36'(term_im[path][3]);
            p[path] <= {path_out(37'(pair_im[path][0]) + 37'(pair_im[path][1])),
                        path_out(37'(pair_re[path][0]) + 37'(pair_re[path][1]))};
        end
    end

    // Valid and side information
    logic [3:0]        slot_pipe [STAGES];
    logic [META_BITS-1:0] meta_0;
    logic [META_BITS-1:0] meta_pipe [STAGES];

    always_ff @(posedge clk)
        meta_0 <= in_meta;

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
        meta_pipe[0] <= meta_0;
        for (int n = 1; n < STAGES; n++) begin
            slot_pipe[n] <= slot_pipe[n-1];
            meta_pipe[n] <= meta_pipe[n-1];
        end
    end

    assign valid_1 = valid_pipe[0];
    assign valid_2 = valid_pipe[1];
    assign p_valid = valid_pipe[STAGES-1];
    assign p_slot = slot_pipe[STAGES-1];
    assign p_meta = meta_pipe[STAGES-1];

endmodule
