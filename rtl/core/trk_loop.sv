// Phase tracker loop

module trk_loop #(
    parameter bit SHORT_HOP = 1,
    parameter int META_BITS = 25
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  restart,
    input  logic [4:0]            ki,
    input  logic [2:0]            est_shift,

    input  logic                  p_valid,
    input  logic [3:0][35:0]      p,
    input  logic [3:0]            p_slot,
    input  logic [3:0]            p_slot_next,
    input  logic                  meta_valid,
    input  logic [3:0]            meta_slot,
    input  logic [META_BITS-1:0]  meta_data,

    output logic                  sign_valid,
    output logic [3:0]            sign_slot,
    output logic                  sign_update,
    output logic [7:0]            sign_bits,

    output logic                  mon_valid,
    output logic [11:0]           mon_index,
    output logic                  mon_frame,
    output logic [1:0][35:0]      mon_y,
    output logic [1:0][35:0]      mon_error,
    output logic [1:0][35:0]      mon_point,
    output logic [1:0][9:0]       mon_bits,
    output logic [3:0][15:0]      mon_phase,

    output logic                  store_valid,
    output logic [3:0][35:0]      store_p,
    output logic [12:0]           store_tag,

    output logic                  est_valid,
    output logic [3:0][23:0]      est_phase,

    output logic                  pd_valid,
    output logic [3:0][15:0]      pd
);

    localparam int DELAY = rx_params_pkg::track_delay(SHORT_HOP);
    localparam int FAST_DELAY = rx_params_pkg::fast_delay(SHORT_HOP);

    // Clock of each stage, counted from the rotator load
    localparam int MULT_STAGES = SHORT_HOP ? 1 : 2;
    localparam int DETECT_STAGES = SHORT_HOP ? 2 : 1;
    localparam int ROT = MULT_STAGES + 1;
    localparam int CORR = ROT + 1;
    localparam int SUM = CORR + 1;
    localparam int MEAS = SUM + 1;
    localparam int LMS = MEAS + 1;

    // With dc symbols spanning at least 5 clocks the fast error takes a
    // clock of its own after the corrected sum, which the slicer does not
    // wait for
    localparam int SPLIT = (SHORT_HOP ? FAST_DELAY >= 4 : FAST_DELAY >= 3) ? 1 : 0;
    localparam int FERR = SUM + SPLIT;
    // The long-hop fast detectors register their products in the block,
    // which the 8 clocks of dc = 3 symbols leave room for. The fast stage
    // then reads the path steps a clock later, in the clock before its
    // measurement.
    localparam int FAST_PRODUCT_STAGES = SHORT_HOP ? 0 : 1;
    localparam int FMEAS = FERR + 1 + FAST_PRODUCT_STAGES;
    localparam int STEP_READ = FMEAS - 1;
    localparam int SIGN = LMS + 2;
    // The path error takes a clock of its own after the decision
    localparam int PATH_STAGES = 1;
    localparam int DET = MEAS + PATH_STAGES + DETECT_STAGES;
    localparam int PRJ = DET + 1;
    localparam int COARSE = PRJ + 1;
    localparam int GAIN = COARSE + 1;
    localparam int EST = GAIN + 1;
    localparam int NCO = EST + 1;
    // The short-hop sine tables take their address from the NCO registers a
    // clock later, which the 17 clocks of D = 13 symbols leave room for. The
    // path steps for the fast stage do not wait for the tables.
    localparam int TABLE_STAGES = SHORT_HOP ? 1 : 0;
    localparam int TAB = NCO + 1 + TABLE_STAGES;
    localparam int CONV = NCO + 2;
    localparam int LAST = TAB > CONV ? TAB : CONV;

    // meta fields, low to high
    localparam int M_INDEX = 0;
    localparam int M_FRAME = 12;
    localparam int M_FREEZE = 13;
    localparam int M_KNOWN = 14;
    localparam int M_REF = 15;
    localparam int M_HEADER = 19;
    localparam int M_UPDATE = 20;
    localparam int M_ORDER = 21;

    typedef struct packed {
        logic [23:0] theta;
        logic [16:0] cos_value;
        logic [16:0] sin_value;
    } phase_entry_t;

    function automatic logic [16:0] table_entry(input int i);
        return 17'($rtoi($floor(131071.0 * $sin((real'(i) + 0.5) * 3.14159265358979323846 / 2048.0) + 0.5)));
    endfunction

    localparam phase_entry_t PHASE_ZERO = '{theta: 24'd0, cos_value: table_entry(1023), sin_value: table_entry(0)};

    // Valid and slot per stage, indexed by clock
    logic [LAST:1] valid;
    logic [3:0]    slot [1:LAST];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid <= '0;
        else if (restart)
            valid <= '0;
        else
            valid <= {valid[LAST-1:1], p_valid};
    end

    always_ff @(posedge clk) begin
        slot[1] <= p_slot;
        for (int n = 2; n <= LAST; n++)
            slot[n] <= slot[n-1];
    end

    // Side information of each symbol, written as it enters the path filters
    // and read by slot where a stage needs it. One copy per read.
    (* ram_style = "distributed" *) logic [5:0]  order_mem [16];
    (* ram_style = "distributed" *) logic [5:0]  reference_mem [16];
    (* ram_style = "distributed" *) logic [12:0] tag_mem [16];
    (* ram_style = "distributed" *) logic [12:0] store_mem [16];
    (* ram_style = "distributed" *) logic [1:0]  control_mem [16];

    always_ff @(posedge clk) begin
        if (meta_valid) begin
            order_mem[meta_slot] <= {meta_data[M_ORDER +: 4], meta_data[M_HEADER], meta_data[M_KNOWN]};
            reference_mem[meta_slot] <= {meta_data[M_REF +: 4], meta_data[M_KNOWN], meta_data[M_UPDATE]};
            tag_mem[meta_slot] <= {meta_data[M_FRAME], meta_data[M_INDEX +: 12]};
            store_mem[meta_slot] <= {meta_data[M_FRAME], meta_data[M_INDEX +: 12]};
            control_mem[meta_slot] <= {meta_data[M_FREEZE], meta_data[M_UPDATE]};
        end
    end

    logic [5:0] order_side, reference_side;
    logic       sign_enable;
    logic       update_mon;

    assign order_side = order_mem[slot[ROT]];
    assign reference_side = reference_mem[slot[ROT]];

    always_ff @(posedge clk) begin
        sign_enable <= control_mem[slot[SIGN-1]][0];
        update_mon <= control_mem[slot[EST]][0];
    end

    // Pending phases by slot. A phase is written under the slot of the
    // symbol that takes it, D symbols on. Each read has its own copy of the
    // queue in distributed RAM, and a slot not written since the restart
    // reads as the zero phase.
    typedef struct packed {
        logic [1:0] quadrant;
        logic [3:0] cos_sign;
        logic [3:0] sin_sign;
    } lms_entry_t;

    localparam lms_entry_t LMS_ZERO = '{quadrant: 2'd0, cos_sign: PHASE_ZERO.cos_value[16:13],
                                        sin_sign: PHASE_ZERO.sin_value[16:13]};

    (* ram_style = "distributed" *) phase_entry_t [3:0] rotate_queue [16];
    (* ram_style = "distributed" *) lms_entry_t [3:0]   lms_queue [16];
    (* ram_style = "distributed" *) logic [3:0][23:0]   theta_queue [16];
    logic [15:0]      written;
    logic [3:0]       target_slot;
    logic [16:0]      table_cos [4];
    logic [16:0]      table_sin [4];
    logic [23:0]      theta_acc [4];
    logic [23:0]      theta_table [4];
    phase_entry_t     entry_new [4];
    phase_entry_t     entry_ahead [4];

    always_ff @(posedge clk)
        target_slot <= slot[TAB-1] + 4'(DELAY);

    always_comb
        for (int path = 0; path < 4; path++)
            entry_new[path] = '{theta: theta_table[path], cos_value: table_cos[path], sin_value: table_sin[path]};

    // Read the rotator operands a clock ahead. The loop takes 14 clocks
    // long-hop and 15 short-hop, and D symbols take at least 16 and 17, so a
    // phase is always in the queue a clock before its read and needs no
    // bypass.
    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            if (!written[p_slot_next])
                entry_ahead[path] <= PHASE_ZERO;
            else
                entry_ahead[path] <= rotate_queue[p_slot_next][path];
        end
    end

    // Rotators
    logic signed [18:0] rot_re [4];
    logic signed [18:0] rot_im [4];

    generate
        for (genvar path = 0; path < 4; path++) begin : g_rot
            trk_rotate #(.SHARE(!SHORT_HOP), .REGISTER_OUT(0)) rotate (
                .clk       (clk),
                .load      (p_valid),
                .p_re      (p[path][17:0]),
                .p_im      (p[path][35:18]),
                .quadrant  (entry_ahead[path].theta[23:22]),
                .cos_value (entry_ahead[path].cos_value),
                .sin_value (entry_ahead[path].sin_value),
                .r_re      (rot_re[path]),
                .r_im      (rot_im[path])
            );
        end
    endgenerate

    // Saturate by the sign bits, which keeps compare chains out of the path
    function automatic logic signed [17:0] sat18(input logic signed [20:0] x);
        if (x[20:17] != 4'b0000 && x[20:17] != 4'b1111)
            return x[20] ? -18'sd131072 : 18'sd131071;
        return 18'(x);
    endfunction

    function automatic logic signed [16:0] sat17(input logic signed [20:0] x);
        if (x[20:16] != 5'b00000 && x[20:16] != 5'b11111)
            return x[20] ? -17'sd65536 : 17'sd65535;
        return 17'(x);
    endfunction

    function automatic logic [3:0] clamp_order(input logic [3:0] value);
        if (value < 4'd2)
            return 4'd2;
        if (value > 4'd10)
            return 4'd10;
        return value;
    endfunction

    // Register the rotated outputs, and load them with the angles of the
    // fast stage into the correction products
    logic signed [18:0] r_re [4], r_im [4];
    logic [3:0][15:0]   angle_word;
    logic [3:0][7:0]    angle;
    logic signed [35:0] corr_re [4], corr_im [4];

    // Limit to +-127 by the bits above the angle, without a compare chain
    function automatic logic [7:0] angle_limit(input logic [15:0] x);
        if (!x[15] && x[14:7] != 8'h00)
            return 8'd127;
        if (x[15] && (x[14:7] != 8'hFF || x[7:0] == 8'h80))
            return 8'h81;
        return x[7:0];
    endfunction

    // The angles of the fast stage and the rotated outputs come from fabric
    // registers and go into the multipliers without their input registers,
    // so the routes and the limit fall into the clock of the products, which
    // has room for them. Both operands stay unregistered in the block,
    // because nextpnr times a registered input of a block with an
    // unregistered one as if it ran through the multiplier.
    logic [3:0][15:0]   angle_held;
    logic signed [17:0] r_sat_re [4], r_sat_im [4];

    always_ff @(posedge clk)
        if (valid[ROT]) begin
            angle_held <= angle_word;
            for (int path = 0; path < 4; path++) begin
                r_sat_re[path] <= sat18(21'(rot_re[path]));
                r_sat_im[path] <= sat18(21'(rot_im[path]));
            end
        end

    always_comb
        for (int path = 0; path < 4; path++)
            angle[path] = angle_limit(angle_held[path]);

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            r_re[path] <= rot_re[path];
            r_im[path] <= rot_im[path];
        end
    end

    generate
        for (genvar path = 0; path < 4; path++) begin : g_correct
            eq_mult #(.REGISTER_INPUT(0)) mult_re (
                .clk, .enable_a(1'b1), .enable_b(1'b1), .enable_p(1'b1),
                .a(r_sat_re[path]), .b(18'(signed'(angle[path]))), .p(corr_re[path]));
            eq_mult #(.REGISTER_INPUT(0)) mult_im (
                .clk, .enable_a(1'b1), .enable_b(1'b1), .enable_p(1'b1),
                .a(r_sat_im[path]), .b(18'(signed'(angle[path]))), .p(corr_im[path]));
        end
    endgenerate

    // Decision constants of the symbol, taken as its outputs are rotated.
    // The step of the order, the outer level of each axis, and the
    // saturated box values less the reference.
    logic [3:0]         order_corr;
    logic [3:0]         step_corr;
    logic               narrow_corr, known_corr, update_corr;
    logic [3:0]         ref_corr;
    logic signed [17:0] outer_re, outer_im;

    always_ff @(posedge clk) begin
        logic [3:0] order, k, step;
        logic signed [17:0] half;
        order = (order_side[1] || order_side[0]) ? 4'd2 : order_side[5:2];
        k = clamp_order(order);
        step = 4'd15 - ((k + 4'd1) >> 1);
        half = 18'sd1 <<< step;
        order_corr <= order;
        step_corr <= step;
        narrow_corr <= k[0];
        outer_re <= 18'sd32768 - half;
        outer_im <= (k[0] ? 18'sd16384 : 18'sd32768) - half;
        {ref_corr, known_corr, update_corr} <= reference_side;
    end

    // Raw sums, path differences, and the errors of a saturated box value
    logic signed [19:0] raw_re [2], raw_im [2];
    logic signed [17:0] outer_sum_re, outer_sum_im;
    logic signed [17:0] dif_re [2], dif_im [2];
    logic [3:0]         step_sum, order_sum;
    logic               narrow_sum, known_sum, update_sum;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            logic signed [19:0] s_re, s_im;
            s_re = 20'(r_re[2*i]) + 20'(r_re[2*i+1]);
            s_im = 20'(r_im[2*i]) + 20'(r_im[2*i+1]);
            raw_re[i] <= s_re;
            raw_im[i] <= s_im;
            dif_re[i] <= sat18(21'(r_re[2*i]) - 21'(r_re[2*i+1]));
            dif_im[i] <= sat18(21'(r_im[2*i]) - 21'(r_im[2*i+1]));
        end
        outer_sum_re <= outer_re;
        outer_sum_im <= outer_im;
        step_sum <= step_corr;
        order_sum <= order_corr;
        narrow_sum <= narrow_corr;
        known_sum <= known_corr;
        update_sum <= update_corr;
    end

    logic [3:0] ref_sum;

    always_ff @(posedge clk)
        ref_sum <= ref_corr;

    // Corrected sum, the raw value shifted up with the two correction
    // products through one carry-save level and one carry chain
    function automatic logic signed [20:0] correct(input logic signed [19:0] raw, input logic signed [28:0] a,
                                                   input logic signed [28:0] b, input bit negate);
        logic [28:0] x, y, z, s, c;
        x = {raw[19], raw, 6'd0, negate, 1'b0};
        y = negate ? ~a : a;
        z = negate ? ~b : b;
        s = x ^ y ^ z;
        c = ((x & y) | (x & z) | (y & z)) << 1;
        return 21'(signed'(29'(s + c)) >>> 8);
    endfunction

    // Error of one axis against the reference, taken as the box value less
    // the reference. Inside the outer levels only the bits below the step
    // differ from the point. Beyond them, and for a known symbol, it is the
    // box value less the outer level on the side of its sign or of the known
    // point, which for a known symbol is the outer level of order 2.
    function automatic logic signed [17:0] axis_error(input logic signed [20:0] y, input logic signed [17:0] outer,
                                                      input logic signed [17:0] outer_negative, input logic [3:0] step,
                                                      input bit narrow, input bit known, input bit positive);
        logic sat_high, sat_low, outer_high, outer_low;
        logic [17:0] inner;
        logic signed [17:0] level, box, beyond;
        sat_high = !y[20] && y[19:16] != 4'b0000;
        sat_low = y[20] && y[19:16] != 4'b1111;
        level = (known ? positive : !y[20]) ? outer : outer_negative;
        box = sat_high ? 18'sd65535 : sat_low ? -18'sd65536 : 18'(y);
        beyond = box - level;
        outer_high = !y[20] && (narrow ? y[19:14] != 6'b000000 : y[19:15] != 5'b00000);
        outer_low = y[20] && (narrow ? y[19:14] != 6'b111111 : y[19:15] != 5'b11111);
        for (int b = 0; b < 18; b++)
            inner[b] = (b < int'(step)) ? y[b] : !y[5'(step)];
        if (known || outer_high || outer_low)
            return beyond;
        return signed'(inner);
    endfunction

    logic signed [17:0] err_hat [2][2];
    logic signed [16:0] box_re [2], box_im [2];
    logic signed [17:0] yout_re [2], yout_im [2];
    logic signed [16:0] braw_re [2], braw_im [2];
    logic [1:0][1:0][17:0] fast_error, fast_sum, fast_diff;
    logic [3:0]         step_meas, order_meas;
    logic               known_meas, update_meas;
    logic [3:0]         ref_meas;

    // Corrected sums and the operands of the error, at the corrected sum or
    // a clock later
    typedef struct packed {
        logic [1:0][1:0][20:0] y;
        logic [1:0][17:0]      outer;
        logic [1:0][17:0]      outer_negative;
        logic [3:0]            step;
        logic                  narrow;
        logic                  known;
        logic [3:0]            ref_bits;
    } error_operands_t;

    error_operands_t operands_sum, operands_err;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            operands_sum.y[i][0] = correct(raw_re[i], 29'(corr_im[2*i]), 29'(corr_im[2*i+1]), 1'b1);
            operands_sum.y[i][1] = correct(raw_im[i], 29'(corr_re[2*i]), 29'(corr_re[2*i+1]), 1'b0);
        end
        operands_sum.outer = {outer_sum_im, outer_sum_re};
        operands_sum.outer_negative = {-outer_sum_im, -outer_sum_re};
        operands_sum.step = step_sum;
        operands_sum.narrow = narrow_sum;
        operands_sum.known = known_sum;
        operands_sum.ref_bits = ref_sum;
    end

    // Scale the raw sums and path differences by 97/128 in multipliers,
    // whose output registers stand beside the error operands
    logic signed [35:0] scaled_sum [2][2], scaled_diff [2][2];

    generate
        for (genvar i = 0; i < 2; i++) begin : g_scale
            eq_mult #(.REGISTER_INPUT(0), .REGISTER_OUTPUT(SPLIT != 0)) mult_sum_re (
                .clk, .enable_a(1'b1), .enable_b(1'b1), .enable_p(1'b1),
                .a(sat18(21'(raw_re[i]))), .b(18'sd97), .p(scaled_sum[i][0]));
            eq_mult #(.REGISTER_INPUT(0), .REGISTER_OUTPUT(SPLIT != 0)) mult_sum_im (
                .clk, .enable_a(1'b1), .enable_b(1'b1), .enable_p(1'b1),
                .a(sat18(21'(raw_im[i]))), .b(18'sd97), .p(scaled_sum[i][1]));
            eq_mult #(.REGISTER_INPUT(0), .REGISTER_OUTPUT(SPLIT != 0)) mult_diff_re (
                .clk, .enable_a(1'b1), .enable_b(1'b1), .enable_p(1'b1),
                .a(dif_re[i]), .b(18'sd97), .p(scaled_diff[i][0]));
            eq_mult #(.REGISTER_INPUT(0), .REGISTER_OUTPUT(SPLIT != 0)) mult_diff_im (
                .clk, .enable_a(1'b1), .enable_b(1'b1), .enable_p(1'b1),
                .a(dif_im[i]), .b(18'sd97), .p(scaled_diff[i][1]));
        end
    endgenerate

    generate
        if (SPLIT != 0) begin : g_error_stage
            always_ff @(posedge clk)
                operands_err <= operands_sum;
        end else begin : g_error_direct
            assign operands_err = operands_sum;
        end
    endgenerate

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            err_hat[i][0] = axis_error(signed'(operands_err.y[i][0]), signed'(operands_err.outer[0]),
                                       signed'(operands_err.outer_negative[0]), operands_err.step, 1'b0,
                                       operands_err.known, operands_err.ref_bits[2*i+1]);
            err_hat[i][1] = axis_error(signed'(operands_err.y[i][1]), signed'(operands_err.outer[1]),
                                       signed'(operands_err.outer_negative[1]), operands_err.step, operands_err.narrow,
                                       operands_err.known, operands_err.ref_bits[2*i]);
            fast_error[i][0] = err_hat[i][0];
            fast_error[i][1] = err_hat[i][1];
            for (int axis = 0; axis < 2; axis++) begin
                fast_sum[i][axis] = 18'(scaled_sum[i][axis] >>> 7);
                fast_diff[i][axis] = 18'(scaled_diff[i][axis] >>> 7);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            logic signed [20:0] y_re, y_im;
            y_re = correct(raw_re[i], 29'(corr_im[2*i]), 29'(corr_im[2*i+1]), 1'b1);
            y_im = correct(raw_im[i], 29'(corr_re[2*i]), 29'(corr_re[2*i+1]), 1'b0);
            box_re[i] <= sat17(y_re);
            box_im[i] <= sat17(y_im);
            yout_re[i] <= sat18(y_re);
            yout_im[i] <= sat18(y_im);
            braw_re[i] <= sat17(21'(raw_re[i]));
            braw_im[i] <= sat17(21'(raw_im[i]));
        end
        step_meas <= step_sum;
        order_meas <= order_sum;
        known_meas <= known_sum;
        update_meas <= update_sum;
        ref_meas <= ref_sum;
    end

    // Fast stage, which measures with the update flag of the symbol in its
    // measurement clock
    logic             update_fast;

    generate
        if (FMEAS > MEAS) begin : g_update_stage
            logic [FMEAS-MEAS:1] update_delay;

            always_ff @(posedge clk) begin
                update_delay[1] <= update_meas;
                for (int n = 2; n <= FMEAS - MEAS; n++)
                    update_delay[n] <= update_delay[n-1];
            end

            assign update_fast = update_delay[FMEAS-MEAS];
        end else begin : g_update_direct
            assign update_fast = update_meas;
        end
    endgenerate

    logic             step_valid;
    logic [3:0]       step_slot;
    logic [2:0][17:0] step_next, step_flight;

    trk_fast #(.SHORT_HOP(SHORT_HOP), .PRODUCT_STAGES(FAST_PRODUCT_STAGES)) fast (
        .clk            (clk),
        .rst_n          (rst_n),
        .restart        (restart),
        .rotate_slot_ahead (slot[ROT-1]),
        .angle          (angle_word),
        .detect_load    (valid[FERR]),
        .error          (fast_error),
        .sum_scaled     (fast_sum),
        .diff_scaled    (fast_diff),
        .measure_valid  (valid[FMEAS]),
        .measure_slot   (slot[FMEAS]),
        .measure_update (update_fast),
        .step_valid     (step_valid),
        .step_slot      (step_slot),
        .step_next      (step_next),
        .step_flight    (step_flight),
        .step_read_slot (slot[STEP_READ])
    );

    // Decision, error against the corrected box, and the path error against
    // the raw box, which goes into the path detector multipliers
    logic signed [17:0] d_re [2], d_im [2];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]         d_bits [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] f_re [2], f_im [2];
    logic signed [17:0] e_next_re [2], e_next_im [2];
    logic signed [17:0] e_re [2], e_im [2];
    logic signed [17:0] point_re [2], point_im [2];
    logic signed [17:0] yo_re [2], yo_im [2];
    logic [3:0]         quant_shift;
    logic [17:0]        quant_mask;
    logic [3:0]         order_err;
    logic signed [17:0] rpd_re [4], rpd_im [4];
    logic signed [17:0] rhold_re [PATH_STAGES+1][4], rhold_im [PATH_STAGES+1][4];

    generate
        for (genvar i = 0; i < 2; i++) begin : g_slice
            qam_slice slice (
                .order (order_meas),
                .y_re  (18'(box_re[i])),
                .y_im  (18'(box_im[i])),
                .d_re  (d_re[i]),
                .d_im  (d_im[i]),
                .bits  (d_bits[i])
            );
        end
    endgenerate

    logic signed [17:0] ref_re [2], ref_im [2];

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            ref_re[i] = known_meas ? (ref_meas[2*i+1] ? 18'sd16384 : -18'sd16384) : d_re[i];
            ref_im[i] = known_meas ? (ref_meas[2*i] ? 18'sd16384 : -18'sd16384) : d_im[i];
            e_next_re[i] = ref_re[i] - 18'(box_re[i]);
            e_next_im[i] = ref_im[i] - 18'(box_im[i]);
        end
    end

    // Register both operands of the path error, zeroed where the symbol does
    // not update, so that only the carry chain and the route to the detector
    // multipliers remain in the next clock
    logic signed [17:0] held_ref_re [2], held_ref_im [2];
    logic signed [16:0] held_raw_re [2], held_raw_im [2];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            held_ref_re[i] <= update_meas ? ref_re[i] : '0;
            held_ref_im[i] <= update_meas ? ref_im[i] : '0;
            held_raw_re[i] <= update_meas ? braw_re[i] : '0;
            held_raw_im[i] <= update_meas ? braw_im[i] : '0;
        end
    end

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            f_re[i] = held_ref_re[i] - 18'(held_raw_re[i]);
            f_im[i] = held_ref_im[i] - 18'(held_raw_im[i]);
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            e_re[i] <= e_next_re[i];
            e_im[i] <= e_next_im[i];
            point_re[i] <= d_re[i];
            point_im[i] <= d_im[i];
            yo_re[i] <= yout_re[i];
            yo_im[i] <= yout_im[i];
        end
        quant_shift <= step_meas - 4'd5;
        for (int b = 0; b < 18; b++)
            quant_mask[b] <= b >= int'(step_meas) && b < 17;
        order_err <= order_meas;
    end

    // Phase detector products. The short-hop image registers them in the
    // block, the long-hop image subtracts them in the same clock.
    logic signed [35:0] pd_a [4], pd_b [4];
    logic signed [5:0]  eq_re [2], eq_im [2];
    lms_entry_t         lms_entry [4];
    logic [1:0]         quadrant_pds [4];

    // Quantize the LMS error to 6 bits. The limits are powers of two, so the
    // clamp tests the bits that the shift drops instead of comparing.
    function automatic logic signed [5:0] err_quant(input logic signed [17:0] e, input logic [3:0] shift,
                                                    input logic [17:0] mask);
        if (!e[17] && |(e & mask))
            return 6'sd31;
        if (e[17] && |(~e & mask))
            return -6'sd32;
        return 6'(e >>> shift);
    endfunction

    generate
        for (genvar path = 0; path < 4; path++) begin : g_detect
            eq_mult #(.REGISTER_OUTPUT(DETECT_STAGES > 1)) mult_a (
                .clk      (clk),
                .enable_a (1'b1),
                .enable_b (1'b1),
                .enable_p (1'b1),
                .a        (f_im[path >> 1]),
                .b        (rpd_re[path]),
                .p        (pd_a[path])
            );

            eq_mult #(.REGISTER_OUTPUT(DETECT_STAGES > 1)) mult_b (
                .clk      (clk),
                .enable_a (1'b1),
                .enable_b (1'b1),
                .enable_p (1'b1),
                .a        (f_re[path >> 1]),
                .b        (rpd_im[path]),
                .p        (pd_b[path])
            );
        end
    endgenerate

    // Rotated outputs held for the path detectors until the path error is
    // ready, three clocks after they were registered
    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            rhold_re[0][path] <= sat18(21'(r_re[path]));
            rhold_im[0][path] <= sat18(21'(r_im[path]));
            for (int n = 1; n <= PATH_STAGES; n++) begin
                rhold_re[n][path] <= rhold_re[n-1][path];
                rhold_im[n][path] <= rhold_im[n-1][path];
            end
            rpd_re[path] <= rhold_re[PATH_STAGES][path];
            rpd_im[path] <= rhold_im[PATH_STAGES][path];
        end
    end

    // Quantize the error and read the phase for the LMS signs
    always_comb begin
        for (int path = 0; path < 4; path++)
            lms_entry[path] = written[slot[LMS]] ? lms_queue[slot[LMS]][path] : LMS_ZERO;
        for (int i = 0; i < 2; i++) begin
            eq_re[i] = err_quant(e_re[i], quant_shift, quant_mask);
            eq_im[i] = err_quant(e_im[i], quant_shift, quant_mask);
        end
    end

    // Phase detector output and rotated error for the LMS
    logic signed [29:0] detect [4];
    logic signed [9:0]  prod_rc [4], prod_is [4], prod_ic [4], prod_rs [4];
    logic signed [10:0] lms_a [4], lms_b [4];
    logic [1:0]         lms_quadrant [4];

    generate
        for (genvar path = 0; path < 4; path++) begin : g_sign
            trk_sign_product cos_terms (
                .clk       (clk),
                .error_a   (eq_re[path >> 1]),
                .weight_a  (lms_entry[path].cos_sign),
                .error_b   (eq_im[path >> 1]),
                .weight_b  (lms_entry[path].cos_sign),
                .product_a (prod_rc[path]),
                .product_b (prod_ic[path])
            );

            trk_sign_product sin_terms (
                .clk       (clk),
                .error_a   (eq_im[path >> 1]),
                .weight_a  (lms_entry[path].sin_sign),
                .error_b   (eq_re[path >> 1]),
                .weight_b  (lms_entry[path].sin_sign),
                .product_a (prod_is[path]),
                .product_b (prod_rs[path])
            );
        end
    endgenerate

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            quadrant_pds[path] <= lms_entry[path].quadrant;
            lms_a[path] <= 11'(prod_rc[path]) + 11'(prod_is[path]);
            lms_b[path] <= 11'(prod_ic[path]) - 11'(prod_rs[path]);
            lms_quadrant[path] <= quadrant_pds[path];
            detect[path] <= 30'((36'(pd_a[path]) - 36'(pd_b[path])) >>> 6);
        end
    end

    // Loop gain settings. The coarse part of the integral gain shift and the
    // overflow test of the whole shift are done a stage ahead of the rest.
    // Each path takes the rest of the shift from its own copy of the setting,
    // one clock behind the copy of the path before, because Yosys merges
    // identical registers and one copy would fan out across the gain stage.
    // A new gain has taken effect in every path four clocks after it is
    // written.
    logic [4:0]  shift_i;
    logic [1:0]  shift_i_gain [3];
    logic [2:0]  shift_e;
    logic [30:0] mask_i, mask_e;

    function automatic logic [30:0] overflow_mask(input logic [4:0] shift);
        logic [30:0] mask;
        for (int b = 0; b < 31; b++)
            mask[b] = b >= 23 + int'(shift);
        return mask;
    endfunction

    always_ff @(posedge clk) begin
        shift_i <= ki;
        shift_e <= est_shift;
        shift_i_gain[0] <= shift_i[1:0];
        for (int path = 1; path < 3; path++)
            shift_i_gain[path] <= shift_i_gain[path-1];
        mask_i <= overflow_mask(shift_i);
        mask_e <= overflow_mask(5'(est_shift));
    end

    // Positive and negative overflow of a shift, from the bits it drops
    function automatic logic [1:0] overflow(input logic signed [30:0] x, input logic [30:0] mask);
        return {x[30] && |(~x & mask), !x[30] && |(x & mask)};
    endfunction

    // Project onto the three degrees of freedom of four oscillators, the
    // common part first
    logic signed [29:0] detect_prj [4], common;
    logic signed [30:0] project [4], project_i [3];
    logic [1:0]         over_i [3];

    always_ff @(posedge clk) begin
        logic signed [31:0] excess;
        excess = (32'(detect[0]) + 32'(detect[3])) - (32'(detect[1]) + 32'(detect[2]));
        common <= 30'(excess >>> 2);
        detect_prj <= detect;
    end

    always_ff @(posedge clk) begin
        logic signed [30:0] value [4];
        value[0] = 31'(detect_prj[0]) - 31'(common);
        value[1] = 31'(detect_prj[1]) + 31'(common);
        value[2] = 31'(detect_prj[2]) + 31'(common);
        value[3] = 31'(detect_prj[3]) - 31'(common);
        for (int path = 0; path < 4; path++)
            project[path] <= value[path];
        for (int path = 0; path < 3; path++) begin
            project_i[path] <= value[path] >>> {shift_i[4:2], 2'b00};
            over_i[path] <= overflow(value[path], mask_i);
        end
    end

    // Detector outputs for the monitor, delayed to the NCO stage
    function automatic logic signed [15:0] sat16(input logic signed [20:0] x);
        if (x[20:15] != 6'b000000 && x[20:15] != 6'b111111)
            return x[20] ? -16'sd32768 : 16'sd32767;
        return 16'(x);
    endfunction

    logic [3:0][15:0] detect_mon [DET+2:NCO-1];

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++)
            detect_mon[DET+2][path] <= sat16(21'(detect[path] >>> 9));
        for (int n = DET + 3; n < NCO; n++)
            detect_mon[n] <= detect_mon[n-1];
    end

    // Shift and saturate the estimate weight
    function automatic logic signed [23:0] gain(input logic signed [30:0] x, input logic [2:0] shift,
                                               input logic [30:0] mask);
        logic signed [23:0] y;
        y = 24'(x >>> shift);
        if (!x[30] && |(x & mask))
            return 24'sh7F_FFFF;
        if (x[30] && |(~x & mask))
            return -24'sh80_0000;
        return y;
    endfunction

    // Finish the integral gain shift. The operand is already shifted by the
    // coarse part, and the overflow flags were taken from the whole shift,
    // which gives the same result because the shift is arithmetic.
    function automatic logic signed [23:0] gain_fine(input logic signed [30:0] x, input logic [2:0] shift,
                                                    input logic [1:0] over);
        if (over[0])
            return 24'sh7F_FFFF;
        if (over[1])
            return -24'sh80_0000;
        return 24'(x >>> shift);
    endfunction

    function automatic logic is_negative(input logic signed [10:0] x, input bit negate);
        return negate ? (x > 11'sd0) : x[10];
    endfunction

    logic signed [23:0] u_i [3], u_l [3], u_e [4];
    logic [23:0]        theta_now [4];

    // The NCO takes the detector at the fixed weight 2^-1, the refinement at
    // the weight of est_shift
    always_ff @(posedge clk) begin
        for (int path = 0; path < 3; path++) begin
            u_i[path] <= gain_fine(project_i[path], 3'(shift_i_gain[path]), over_i[path]);
            u_l[path] <= gain(project[path], 3'd1, overflow_mask(5'd1));
        end
        for (int path = 0; path < 4; path++) begin
            u_e[path] <= gain(project[path], shift_e, mask_e);
            theta_now[path] <= written[slot[GAIN]] ? theta_queue[slot[GAIN]][path] : '0;
        end
    end

    // Estimates per path. The NCO of path 11 also takes z_01 + z_10 - z_00
    // of the loop estimates as a whole number, formed here.
    logic [23:0]        z [4], z_loop [3];
    logic signed [25:0] z_combined;
    logic [23:0]        theta_used [4];
    logic signed [23:0] u_i_nco [3];

    always_ff @(posedge clk) begin
        logic [23:0] estimate [3];
        for (int path = 0; path < 3; path++)
            estimate[path] = theta_now[path] + u_l[path];
        for (int path = 0; path < 4; path++)
            z[path] <= theta_now[path] + u_e[path];
        z_loop <= estimate;
        u_i_nco <= u_i;
        z_combined <= 26'(estimate[1]) + 26'(estimate[2]) - 26'(estimate[0]);
        theta_used <= theta_now;
        for (int path = 0; path < 4; path++)
            pd[path] <= detect_mon[NCO-1][path];
    end

    // Error signs rotated back by the path phase
    assign sign_valid = valid[SIGN];
    assign sign_slot = slot[SIGN];
    assign sign_update = sign_enable;

    always_comb begin
        for (int path = 0; path < 4; path++) begin
            logic signed [10:0] a, b;
            a = lms_a[path];
            b = lms_b[path];
            case (lms_quadrant[path])
                2'd0: sign_bits[2*path +: 2] = {is_negative(b, 0), is_negative(a, 0)};
                2'd1: sign_bits[2*path +: 2] = {is_negative(a, 1), is_negative(b, 0)};
                2'd2: sign_bits[2*path +: 2] = {is_negative(b, 1), is_negative(a, 1)};
                default: sign_bits[2*path +: 2] = {is_negative(a, 0), is_negative(b, 1)};
            endcase
        end
    end

    // The multiples D + 1 and D - 1 of the integrator, each written as two
    // shifted copies, the second one added or subtracted
    typedef struct packed {
        logic [2:0] high;
        logic [2:0] low;
        logic       negate;
    } multiple_t;

    function automatic multiple_t two_terms(input int value);
        for (int a = 0; a < 6; a++)
            for (int b = 0; b < 6; b++) begin
                if ((1 << a) + (1 << b) == value)
                    return '{high: 3'(a), low: 3'(b), negate: 1'b0};
                if ((1 << a) - (1 << b) == value)
                    return '{high: 3'(a), low: 3'(b), negate: 1'b1};
            end
        return '0;
    endfunction

    localparam multiple_t AHEAD = two_terms(DELAY + 1);
    localparam multiple_t BEHIND = two_terms(DELAY - 1);

    function automatic int multiple_value(input multiple_t m);
        return m.negate ? (1 << m.high) - (1 << m.low) : (1 << m.high) + (1 << m.low);
    endfunction

    // Check the two-term form that the NCO sums rely on, since two_terms
    // gives zero for a multiple it cannot write
    if (multiple_value(AHEAD) != DELAY + 1 || multiple_value(BEHIND) != DELAY - 1) begin : unsupported_delay
        $error("trk_loop: D + 1 = %0d or D - 1 = %0d is not a sum or difference of two powers of two",
               DELAY + 1, DELAY - 1);
    end

    function automatic logic [28:0] term(input logic signed [25:0] x, input logic [2:0] shift, input bit negate);
        return negate ? ~(29'(x) << shift) : 29'(x) << shift;
    endfunction

    // Carry-save step of three operands modulo 2^29, with a carry into the
    // free low bit of the carry vector
    function automatic logic [57:0] csa(input logic [28:0] a, input logic [28:0] b, input logic [28:0] c,
                                        input bit carry_in);
        return {a ^ b ^ c, (a[27:0] & b[27:0]) | (a[27:0] & c[27:0]) | (b[27:0] & c[27:0]), carry_in};
    endfunction

    // Delay-compensated NCO. For an updating symbol the independent paths
    // take N + I + (z + D I - N - I) / 2 as (N + z + (D + 1) I) / 2, whose bit
    // 23 flips where z + (D - 1) I - N wraps. Path 11 sums the three the same
    // way, so its table address also sits behind one carry chain.
    logic signed [23:0] integ [3];
    logic signed [25:0] integ_combined;
    logic [23:0]        theta_next [4];
    logic signed [22:0] step_new [3];
    logic               advance, update_nco, clear;

    // Decode the NCO enables a clock ahead, so they leave registers
    logic update_ahead, advance_ahead;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_ahead <= 1'b0;
            advance_ahead <= 1'b0;
        end else begin
            update_ahead <= valid[EST] && !restart && control_mem[slot[EST]][0];
            advance_ahead <= valid[EST] && !restart && !control_mem[slot[EST]][1];
        end
    end

    assign update_nco = update_ahead;
    assign advance = advance_ahead;

    always_comb begin
        logic [28:0] a, b, c, d, e, f, g, s1, c1, s2, c2, s3, c3, s4, c4, s5, c5;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [28:0] sum;
        /* verilator lint_on UNUSEDSIGNAL */
        logic [2:0]  flip;
        logic [2:0]  parity;
        logic [23:0] held;
        for (int path = 0; path < 3; path++) begin
            logic signed [25:0] rate;
            /* verilator lint_off UNUSEDSIGNAL */
            logic [28:0] behind, x;
            /* verilator lint_on UNUSEDSIGNAL */
            rate = 26'(integ[path]);

            // Sum for the table address
            a = 29'(theta_acc[path]);
            b = 29'(z_loop[path]);
            c = term(rate, AHEAD.high, 1'b0);
            d = term(rate, AHEAD.low, AHEAD.negate);
            {s1, c1} = csa(a, b, c, AHEAD.negate);
            {s2, c2} = csa(s1, c1, d, 1'b0);
            x = s2 + c2;

            // Difference whose wrap flips bit 23, and the proportional step
            b = ~29'(theta_acc[path]);
            a = 29'(z_loop[path]);
            c = term(rate, BEHIND.high, 1'b0);
            d = term(rate, BEHIND.low, BEHIND.negate);
            {s1, c1} = csa(a, b, c, 1'b1);
            {s2, c2} = csa(s1, c1, d, BEHIND.negate);
            behind = s2 + c2;

            flip[path] = behind[24] ^ behind[23];
            parity[path] = update_nco && (theta_acc[path][0] ^ z_loop[path][0] ^ (DELAY % 2 == 0 && integ[path][0]));
            step_new[path] = update_nco ? signed'(behind[23:1]) : '0;
            held = theta_acc[path] + (advance ? 24'(integ[path]) : 24'd0);
            theta_next[path] = update_nco ? x[24:1] ^ {flip[path], 23'd0} : held;
        end

        // Path 11 from N_01 + N_10 - N_00 + z_01 + z_10 - z_00 + (D + 1) I_c,
        // less the low bits that the three halvings drop. The parities come
        // from the NCO registers of this clock, so their correction enters at
        // the last carry-save level.
        a = 29'(theta_acc[1]);
        b = 29'(theta_acc[2]);
        c = ~29'(theta_acc[0]);
        d = 29'(z_combined);
        e = term(integ_combined, AHEAD.high, 1'b0);
        g = term(integ_combined, AHEAD.low, AHEAD.negate);
        case ({parity[0], parity[1], parity[2]})
            3'b100: f = 29'd2;
            3'b000, 3'b110, 3'b101: f = 29'd1;
            3'b010, 3'b001, 3'b111: f = 29'd0;
            default: f = '1;
        endcase
        {s1, c1} = csa(a, b, c, AHEAD.negate);
        {s2, c2} = csa(d, e, g, 1'b0);
        {s3, c3} = csa(s1, c1, s2, 1'b0);
        {s4, c4} = csa(s3, c3, c2, 1'b0);
        {s5, c5} = csa(s4, c4, f, 1'b0);
        sum = s5 + c5;
        held = theta_acc[3] + (advance ? 24'(integ_combined) : 24'd0);
        theta_next[3] = update_nco ? sum[24:1] ^ {^flip, 23'd0} : held;
    end

    function automatic logic signed [23:0] sat_add24(input logic signed [23:0] a, input logic signed [23:0] b);
        logic signed [24:0] sum;
        sum = 25'(a) + 25'(b);
        if (sum[24] != sum[23])
            return sum[24] ? -24'sh80_0000 : 24'sh7F_FFFF;
        return 24'(sum);
    endfunction

    assign clear = restart || !rst_n;

    // Proportional steps of the newest symbol, and the step sums of the
    // symbols before it, for the path steps of the fast stage
    logic signed [22:0] step_now [3];
    logic [23:0]        sum_now [3];
    logic [23:0]        sum_history [1:FAST_DELAY-1][3];

    always_ff @(posedge clk) begin
        if (clear) begin
            for (int path = 0; path < 4; path++)
                theta_acc[path] <= '0;
            for (int path = 0; path < 3; path++) begin
                integ[path] <= '0;
                step_now[path] <= '0;
                for (int n = 1; n < FAST_DELAY; n++)
                    sum_history[n][path] <= '0;
            end
            integ_combined <= '0;
        end else begin
            for (int path = 0; path < 4; path++)
                theta_acc[path] <= theta_next[path];
            if (valid[NCO]) begin
                step_now <= step_new;
                sum_history[1] <= sum_now;
                for (int n = 2; n < FAST_DELAY; n++)
                    sum_history[n] <= sum_history[n-1];
            end
            if (advance) begin
                logic signed [23:0] next [3];
                for (int path = 0; path < 3; path++)
                    next[path] = sat_add24(integ[path], u_i_nco[path]);
                integ <= next;
                integ_combined <= 26'(next[1]) + 26'(next[2]) - 26'(next[0]);
            end
        end
    end

    // Table address and the phase beside the table output
    logic [23:0] theta_address [4];

    generate
        if (TABLE_STAGES != 0) begin : g_table_stage
            always_ff @(posedge clk)
                theta_table <= theta_acc;

            assign theta_address = theta_acc;
        end else begin : g_table_direct
            assign theta_table = theta_acc;
            assign theta_address = theta_next;
        end

        for (genvar path = 0; path < 4; path++) begin : g_table
            trk_sincos sincos (
                .clk       (clk),
                .angle     (theta_address[path][21:12]),
                .cos_value (table_cos[path]),
                .sin_value (table_sin[path])
            );
        end
    endgenerate

    // Write the new phase under the slot of the symbol that takes it
    phase_entry_t [3:0] rotate_word;
    lms_entry_t [3:0]   lms_word;
    logic [3:0][23:0]   theta_word;

    always_comb begin
        for (int path = 0; path < 4; path++) begin
            rotate_word[path] = entry_new[path];
            lms_word[path] = '{quadrant: theta_table[path][23:22], cos_sign: table_cos[path][16:13],
                               sin_sign: table_sin[path][16:13]};
            theta_word[path] = theta_table[path];
        end
    end

    always_ff @(posedge clk) begin
        if (valid[TAB]) begin
            rotate_queue[target_slot] <= rotate_word;
            lms_queue[target_slot] <= lms_word;
            theta_queue[target_slot] <= theta_word;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            written <= '0;
        else if (restart)
            written <= '0;
        else if (valid[TAB])
            written[target_slot] <= 1'b1;
    end

    // Step sums of the new step for the three degrees of freedom, with path
    // 11 entering through U_11 = U_01 + U_10 - U_00. The sums of the steps in
    // flight before it add up the kept sums, modulo 2^24 like the sums.
    logic signed [23:0] sum_next [3], sum_flight [3];
    logic [3:0]         step_target;

    always_comb begin
        sum_now[0] = 24'(step_now[0]) + 24'(step_now[1]);
        sum_now[1] = (24'(step_now[2]) << 1) + 24'(step_now[1]) - 24'(step_now[0]);
        sum_now[2] = (24'(step_now[0]) - 24'(step_now[1])) << 1;
    end

    always_ff @(posedge clk) begin
        logic [23:0] flight [3];
        for (int x = 0; x < 3; x++) begin
            flight[x] = '0;
            for (int n = 1; n < FAST_DELAY; n++)
                flight[x] += sum_history[n][x];
            sum_next[x] <= sum_now[x];
            sum_flight[x] <= flight[x];
        end
        step_target <= slot[CONV-1] + 4'(DELAY - FAST_DELAY);
    end

    // Take the path steps to 2^-16 rad, which fit 18 bits. The product by
    // 201 is formed as 67 times 3 x, which takes one carry-save level fewer.
    function automatic logic signed [17:0] to_radians(input logic signed [23:0] x, input int shift);
        logic [31:0] triple, a, b, c, s1, c1;
        triple = 32'(x) + (32'(x) << 1);
        a = triple << 6;
        b = triple << 1;
        c = triple;
        s1 = a ^ b ^ c;
        c1 = ((a & b) | (a & c) | (b & c)) << 1;
        return 18'(signed'(32'(s1 + c1)) >>> shift);
    endfunction

    assign step_valid = valid[CONV];
    assign step_slot = step_target;

    always_comb begin
        for (int x = 0; x < 3; x++) begin
            step_next[x] = to_radians(sum_next[x], x == 2 ? 15 : 14);
            step_flight[x] = to_radians(sum_flight[x], x == 2 ? 15 : 14);
        end
    end

    // Monitor delay line in block RAM, read a fixed number of clocks after
    // the write and registered again in the fabric, so that the ports never
    // see the slow output of the block. The symbol bits are sliced from the
    // registered decision and follow in flip-flops.
    typedef struct packed {
        logic [11:0]             index;
        logic                    frame;
        logic [1:0][1:0][17:0]   y;
        logic [1:0][1:0][17:0]   point;
        logic [1:0][1:0][17:0]   error;
    } monitor_t;

    (* ram_style = "block", no_rw_check *) monitor_t monitor_mem [16];
    monitor_t     monitor_in, monitor_read, monitor_out;
    logic [3:0]   monitor_write;
    logic [4:0]   label_level [2][2];
    logic [9:0]   label_bits [2];
    logic [2:0]   label_q_bits;
    logic [19:0]  label_word [LMS+2:NCO];

    always_comb begin
        {monitor_in.frame, monitor_in.index} = tag_mem[slot[LMS]];
        for (int i = 0; i < 2; i++) begin
            monitor_in.y[i] = {yo_im[i], yo_re[i]};
            monitor_in.point[i] = {point_im[i], point_re[i]};
            monitor_in.error[i] = {e_im[i], e_re[i]};
        end
    end

    // Label the decided point in two steps. A point needs no clamp, so its
    // level is the bits above the step with the top one inverted.
    function automatic logic [4:0] point_level(input logic signed [17:0] point, input logic [3:0] step,
                                               input logic [2:0] levels_log2);
        logic [4:0] mask, half;
        mask = 5'((6'd1 << levels_log2) - 6'd1);
        half = 5'(6'd1 << (levels_log2 - 3'd1));
        return (5'(point >>> (step + 4'd1)) & mask) ^ half;
    endfunction

    always_ff @(posedge clk) begin
        logic [3:0] k, step;
        logic [2:0] k_i, k_q;
        k = clamp_order(order_err);
        k_i = 3'((k + 4'd1) >> 1);
        k_q = 3'(k >> 1);
        step = 4'd15 - 4'(k_i);
        for (int i = 0; i < 2; i++) begin
            label_level[i][0] <= point_level(point_re[i], step, k_i);
            label_level[i][1] <= point_level(point_im[i], step, k_q);
        end
        label_q_bits <= k_q;
    end

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            logic [4:0] gray_i, gray_q;
            gray_i = label_level[i][0] ^ (label_level[i][0] >> 1);
            gray_q = label_level[i][1] ^ (label_level[i][1] >> 1);
            label_bits[i] = 10'((10'(gray_i) << label_q_bits) | 10'(gray_q));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            monitor_write <= '0;
        else
            monitor_write <= monitor_write + 4'd1;
    end

    always_ff @(posedge clk) begin
        monitor_mem[monitor_write] <= monitor_in;
        monitor_read <= monitor_mem[monitor_write - 4'(NCO - LMS - 2)];
        monitor_out <= monitor_read;
        label_word[LMS+2] <= {label_bits[1], label_bits[0]};
        for (int n = LMS + 3; n <= NCO; n++)
            label_word[n] <= label_word[n-1];
    end

    assign mon_valid = valid[NCO];
    assign mon_index = monitor_out.index;
    assign mon_frame = monitor_out.frame;
    assign pd_valid = valid[NCO] && update_mon;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            mon_y[i] = monitor_out.y[i];
            mon_point[i] = monitor_out.point[i];
            mon_error[i] = monitor_out.error[i];
            mon_bits[i] = label_word[NCO][10*i +: 10];
        end
        for (int path = 0; path < 4; path++)
            mon_phase[path] = theta_used[path][23:8];
    end

    // Symbols and phase estimates for the refinement
    assign store_valid = p_valid;
    assign store_p = p;
    assign store_tag = store_mem[p_slot];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            est_valid <= 1'b0;
        else
            est_valid <= valid[NCO] && !restart;
    end

    always_ff @(posedge clk)
        for (int path = 0; path < 4; path++)
            est_phase[path] <= z[path];

endmodule
