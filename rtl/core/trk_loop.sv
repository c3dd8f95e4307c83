// Phase tracker loop

module trk_loop #(
    parameter bit SHORT_HOP = 1,
    parameter int DELAY = SHORT_HOP ? 8 : 4,
    parameter int META_BITS = 25
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  restart,
    input  logic [3:0]            kp,
    input  logic [4:0]            ki,
    input  logic [2:0]            est_shift,

    input  logic                  p_valid,
    input  logic [3:0][35:0]      p,
    input  logic [3:0]            p_slot,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]            p_slot_next,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // Clock of each stage, counted from the rotator load
    localparam int MULT_STAGES = SHORT_HOP ? 1 : 2;
    localparam int DETECT_STAGES = SHORT_HOP ? 2 : 1;
    localparam int ROT = MULT_STAGES + 1;
    localparam int SUM = ROT + 1;
    localparam int ERR = SUM + 1;
    localparam int LMS = ERR + 1;
    localparam int SIGN = LMS + 2;
    localparam int DET = ERR + DETECT_STAGES;
    localparam int PRJ = DET + 1;
    localparam int COARSE = PRJ + 1;
    localparam int GAIN = COARSE + 1;
    localparam int NCO = GAIN + 1;
    localparam int TAB = NCO + 1;
    localparam int LAST = TAB;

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
    logic [3:0] ref_sum;
    logic       known_sum;
    logic       sign_enable;
    logic [1:0] control_nco;

    assign order_side = order_mem[slot[SUM]];
    assign reference_side = reference_mem[slot[SUM]];

    always_ff @(posedge clk) begin
        {ref_sum, known_sum} <= reference_side[5:1];
        sign_enable <= control_mem[slot[SIGN-1]][0];
        control_nco <= control_mem[slot[NCO-1]];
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
    phase_entry_t     entry_new [4];
    phase_entry_t     entry_ahead [4];
    logic             bypass_ahead;

    always_ff @(posedge clk)
        target_slot <= slot[NCO] + 4'(DELAY);

    always_comb
        for (int path = 0; path < 4; path++)
            entry_new[path] = '{theta: theta_acc[path], cos_value: table_cos[path], sin_value: table_sin[path]};

    // Read the rotator operands a clock ahead, passing a phase written in
    // that clock straight through. The loop takes 11 clocks and D symbols
    // take at least 12 in both images, so no later bypass is needed.
    assign bypass_ahead = valid[TAB] && target_slot == p_slot_next;

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++) begin
            if (bypass_ahead)
                entry_ahead[path] <= entry_new[path];
            else if (!written[p_slot_next])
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
            trk_rotate #(.SHARE(!SHORT_HOP)) rotate (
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

    // Sum per stream and box for the slicer
    // Saturate by the sign bits, which keeps compare chains out of the path
    function automatic logic signed [17:0] sat18(input logic signed [19:0] x);
        if (x[19:17] != 3'b000 && x[19:17] != 3'b111)
            return x[19] ? -18'sd131072 : 18'sd131071;
        return 18'(x);
    endfunction

    function automatic logic signed [17:0] box16(input logic signed [19:0] x);
        if (x[19:15] != 5'b00000 && x[19:15] != 5'b11111)
            return x[19] ? -18'sd32768 : 18'sd32767;
        return 18'(x);
    endfunction

    logic signed [17:0] y_re [2], y_im [2], yc_re [2], yc_im [2];
    logic signed [17:0] rpd_re [4], rpd_im [4];

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            logic signed [19:0] sum_re, sum_im;
            sum_re = 20'(rot_re[2*i]) + 20'(rot_re[2*i+1]);
            sum_im = 20'(rot_im[2*i]) + 20'(rot_im[2*i+1]);
            y_re[i] <= sat18(sum_re);
            y_im[i] <= sat18(sum_im);
            yc_re[i] <= box16(sum_re);
            yc_im[i] <= box16(sum_im);
        end
        for (int path = 0; path < 4; path++) begin
            rpd_re[path] <= sat18(20'(rot_re[path]));
            rpd_im[path] <= sat18(20'(rot_im[path]));
        end
    end

    // Decision order and error constants, taken a clock ahead of the slicer
    logic [3:0]         order_now, order_err;
    logic [3:0]         step_now;
    logic signed [17:0] half_step;
    logic [17:0]        low_mask;
    logic               narrow_im;
    logic signed [17:0] edge_im;

    function automatic logic [3:0] clamp_order(input logic [3:0] value);
        if (value < 4'd2)
            return 4'd2;
        if (value > 4'd10)
            return 4'd10;
        return value;
    endfunction

    // Minuend and mask of the detector error, zero for a symbol that does not
    // update, so that the error into the multipliers is one subtraction
    logic signed [17:0] minuend_re [2], minuend_im [2];
    logic [17:0]        mask_re [2], mask_im [2];
    logic [1:0]         outer_enable;

    always_ff @(posedge clk) begin
        logic [3:0] order, k, step;
        logic [3:0] reference;
        logic known, update;
        logic signed [17:0] half;
        logic [17:0] low;
        order = (order_side[1] || order_side[0]) ? 4'd2 : order_side[5:2];
        k = clamp_order(order);
        step = 4'd15 - ((k + 4'd1) >> 1);
        half = 18'sd1 <<< step;
        low = (18'd2 << step) - 18'd1;
        order_now <= order;
        step_now <= step;
        half_step <= half;
        low_mask <= low;
        narrow_im <= k[0];
        edge_im <= 18'sd16384 - half;

        {reference, known, update} = reference_side;
        for (int i = 0; i < 2; i++) begin
            minuend_re[i] <= !update ? 18'sd0 : known ? (reference[2*i+1] ? 18'sd16384 : -18'sd16384) : half;
            minuend_im[i] <= !update ? 18'sd0 : known ? (reference[2*i] ? 18'sd16384 : -18'sd16384) : half;
            mask_re[i] <= !update ? 18'd0 : known ? '1 : low;
            mask_im[i] <= !update ? 18'd0 : known ? '1 : low;
            outer_enable[i] <= update && !known && k[0];
        end
    end

    // Decision for the monitor. The symbol bits are sliced again from the
    // point on its way down the monitor delay line, because only the monitor
    // needs them.
    logic signed [17:0] d_re [2], d_im [2];
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]         d_bits [2];
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] point_re [2], point_im [2];

    generate
        for (genvar i = 0; i < 2; i++) begin : g_slice
            qam_slice slice (
                .order (order_now),
                .y_re  (yc_re[i]),
                .y_im  (yc_im[i]),
                .d_re  (d_re[i]),
                .d_im  (d_im[i]),
                .bits  (d_bits[i])
            );
        end
    endgenerate

    // Error against the reference, without waiting for the decision. Inside
    // the outer levels only the bits below the decision step differ. The
    // in-phase box is 2^15 at every order, so only the quadrature axis of an
    // odd order can lie outside. The masked error goes straight into the
    // input registers of the detector multipliers.
    logic signed [16:0] diff_re [2], diff_im [2], em_re [2], em_im [2];
    logic signed [16:0] e_re [2], e_im [2];
    logic signed [17:0] yo_re [2], yo_im [2];
    logic [3:0]         quant_shift;
    logic [16:0]        quant_mask;

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            logic signed [17:0] known_re, known_im, inner_re, inner_im, outer_im;
            logic [1:0] known;
            logic inside_im;
            known = ref_sum[2*i +: 2];
            known_re = (known[1] ? 18'sd16384 : -18'sd16384) - yc_re[i];
            known_im = (known[0] ? 18'sd16384 : -18'sd16384) - yc_im[i];
            inner_re = half_step - signed'(yc_re[i] & low_mask);
            inner_im = half_step - signed'(yc_im[i] & low_mask);
            outer_im = (yc_im[i][17] ? -edge_im : edge_im) - yc_im[i];
            inside_im = !narrow_im || yc_im[i][17:14] == 4'b0000 || yc_im[i][17:14] == 4'b1111;
            diff_re[i] = 17'(known_sum ? known_re : inner_re);
            diff_im[i] = 17'(known_sum ? known_im : (inside_im ? inner_im : outer_im));
            em_re[i] = 17'(minuend_re[i] - signed'(yc_re[i] & mask_re[i]));
            em_im[i] = (outer_enable[i] && !inside_im) ? 17'(outer_im) :
                       17'(minuend_im[i] - signed'(yc_im[i] & mask_im[i]));
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < 2; i++) begin
            e_re[i] <= diff_re[i];
            e_im[i] <= diff_im[i];
            point_re[i] <= d_re[i];
            point_im[i] <= d_im[i];
            yo_re[i] <= y_re[i];
            yo_im[i] <= y_im[i];
        end
        quant_shift <= step_now - 4'd5;
        for (int b = 0; b < 17; b++)
            quant_mask[b] <= b >= int'(step_now);
        order_err <= order_now;
    end

    // Phase detector products. The short-hop image registers them in the
    // block, the long-hop image subtracts them in the same clock.
    logic signed [35:0] pd_a [4], pd_b [4];
    logic signed [5:0]  eq_re [2], eq_im [2];
    lms_entry_t         lms_entry [4];
    logic [1:0]         quadrant_pds [4];

    // Quantize the LMS error to 6 bits. The limits are powers of two, so the
    // clamp tests the bits that the shift drops instead of comparing.
    function automatic logic signed [5:0] err_quant(input logic signed [16:0] e, input logic [3:0] shift,
                                                    input logic [16:0] mask);
        if (!e[16] && |(e & mask))
            return 6'sd31;
        if (e[16] && |(~e & mask))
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
                .a        (18'(em_im[path >> 1])),
                .b        (rpd_re[path]),
                .p        (pd_a[path])
            );

            eq_mult #(.REGISTER_OUTPUT(DETECT_STAGES > 1)) mult_b (
                .clk      (clk),
                .enable_a (1'b1),
                .enable_b (1'b1),
                .enable_p (1'b1),
                .a        (18'(em_re[path >> 1])),
                .b        (rpd_im[path]),
                .p        (pd_b[path])
            );
        end
    endgenerate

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
            detect[path] <= 30'((36'(pd_a[path]) - 36'(pd_b[path])) >>> 6);
            lms_a[path] <= 11'(prod_rc[path]) + 11'(prod_is[path]);
            lms_b[path] <= 11'(prod_ic[path]) - 11'(prod_rs[path]);
            lms_quadrant[path] <= quadrant_pds[path];
        end
    end

    // Loop gain settings. The coarse part of each gain shift and the
    // overflow test of the whole shift are done a stage ahead of the rest.
    // Each path takes the rest of the shift from its own copy of the setting,
    // one clock behind the copy of the path before, because Yosys merges
    // identical registers and one copy would fan out across the gain stage.
    // A new gain has taken effect in every path four clocks after it is
    // written.
    logic [3:0]  shift_p;
    logic [1:0]  shift_p_gain [3];
    logic [4:0]  shift_i;
    logic [1:0]  shift_i_gain [3];
    logic [2:0]  shift_e;
    logic [30:0] mask_p, mask_i, mask_e;

    function automatic logic [30:0] overflow_mask(input logic [4:0] shift);
        logic [30:0] mask;
        for (int b = 0; b < 31; b++)
            mask[b] = b >= 23 + int'(shift);
        return mask;
    endfunction

    always_ff @(posedge clk) begin
        shift_p <= kp;
        shift_i <= ki;
        shift_e <= est_shift;
        shift_p_gain[0] <= shift_p[1:0];
        shift_i_gain[0] <= shift_i[1:0];
        for (int path = 1; path < 3; path++) begin
            shift_p_gain[path] <= shift_p_gain[path-1];
            shift_i_gain[path] <= shift_i_gain[path-1];
        end
        mask_p <= overflow_mask(5'(shift_p));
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
    logic signed [30:0] project [4], project_p [4], project_i [4];
    logic [1:0]         over_p [3], over_i [3];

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
        for (int path = 0; path < 4; path++) begin
            project[path] <= value[path];
            project_p[path] <= value[path] >>> {shift_p[3:2], 2'b00};
            project_i[path] <= value[path] >>> {shift_i[4:2], 2'b00};
        end
        for (int path = 0; path < 3; path++) begin
            over_p[path] <= overflow(value[path], mask_p);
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

    // Finish a loop gain shift. The operand is already shifted by the coarse
    // part, and the overflow flags were taken from the whole shift, which
    // gives the same result because the shift is arithmetic.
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

    logic signed [23:0] u_p [4], u_i [4], u_e [4];
    logic [23:0]        theta_now [4];

    // Form path 11 from the other three, so rounding never moves the
    // combination that the projection removed. The three operands go through
    // one carry-save level, so a single carry chain remains in the stage.
    function automatic logic signed [23:0] sat_combine(input logic signed [23:0] a, input logic signed [23:0] b,
                                                       input logic signed [23:0] c);
        logic [25:0] wide_a, wide_b, wide_c, half_sum, carry;
        logic signed [25:0] sum;
        wide_a = 26'(a);
        wide_b = 26'(b);
        wide_c = ~26'(c);
        half_sum = wide_a ^ wide_b ^ wide_c;
        carry = {(wide_a[24:0] & wide_b[24:0]) | (wide_a[24:0] & wide_c[24:0]) | (wide_b[24:0] & wide_c[24:0]), 1'b1};
        sum = 26'(half_sum + carry);
        if (sum[25:23] != 3'b000 && sum[25:23] != 3'b111)
            return sum[25] ? -24'sh80_0000 : 24'sh7F_FFFF;
        return 24'(sum);
    endfunction

    logic signed [23:0] gain_p [3], gain_i [3];

    always_comb begin
        for (int path = 0; path < 3; path++) begin
            gain_p[path] = gain_fine(project_p[path], 3'(shift_p_gain[path]), over_p[path]);
            gain_i[path] = gain_fine(project_i[path], 3'(shift_i_gain[path]), over_i[path]);
        end
    end

    always_ff @(posedge clk) begin
        for (int path = 0; path < 3; path++) begin
            u_p[path] <= gain_p[path];
            u_i[path] <= gain_i[path];
        end
        u_p[3] <= sat_combine(gain_p[1], gain_p[2], gain_p[0]);
        u_i[3] <= sat_combine(gain_i[1], gain_i[2], gain_i[0]);

        for (int path = 0; path < 4; path++) begin
            u_e[path] <= gain(project[path], shift_e, mask_e);
            theta_now[path] <= written[slot[NCO-1]] ? theta_queue[slot[NCO-1]][path] : '0;
            pd[path] <= detect_mon[NCO-1][path];
        end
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

    // Loop filter and NCO
    logic signed [23:0] integ [4];
    logic [23:0]        theta_next [4];
    logic               advance, clear;

    assign advance = valid[NCO] && !control_nco[1];

    // Add the three phase terms through one carry-save level, so that the
    // table address sits behind a single carry chain
    function automatic logic [23:0] add3(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
        return (a ^ b ^ c) + {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), 1'b0};
    endfunction

    // Gate the terms rather than the sum, so the gate folds into the
    // carry-save level
    always_comb
        for (int path = 0; path < 4; path++)
            theta_next[path] = add3(theta_acc[path], advance ? u_p[path] : '0, advance ? integ[path] : '0);

    function automatic logic signed [23:0] sat_add24(input logic signed [23:0] a, input logic signed [23:0] b);
        logic signed [24:0] sum;
        sum = 25'(a) + 25'(b);
        if (sum[24] != sum[23])
            return sum[24] ? -24'sh80_0000 : 24'sh7F_FFFF;
        return 24'(sum);
    endfunction

    assign clear = restart || !rst_n;

    always_ff @(posedge clk) begin
        if (clear) begin
            for (int path = 0; path < 4; path++) begin
                theta_acc[path] <= '0;
                integ[path] <= '0;
            end
        end else begin
            for (int path = 0; path < 4; path++) begin
                theta_acc[path] <= theta_next[path];
                if (advance)
                    integ[path] <= sat_add24(integ[path], u_i[path]);
            end
        end
    end

    generate
        for (genvar path = 0; path < 4; path++) begin : g_table
            trk_sincos sincos (
                .clk       (clk),
                .angle     (theta_next[path][21:12]),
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
            lms_word[path] = '{quadrant: theta_acc[path][23:22], cos_sign: table_cos[path][16:13],
                               sin_sign: table_sin[path][16:13]};
            theta_word[path] = theta_acc[path];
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

    // Monitor delay line in block RAM, read a fixed number of clocks after
    // the write and registered again in the fabric, so that the ports never
    // see the slow output of the block. The symbol bits are sliced from the
    // registered decision and follow in flip-flops.
    typedef struct packed {
        logic [11:0]             index;
        logic                    frame;
        logic [1:0][1:0][17:0]   y;
        logic [1:0][1:0][17:0]   point;
        logic [1:0][1:0][16:0]   error;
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
    assign pd_valid = valid[NCO] && control_nco[0];

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            mon_y[i] = monitor_out.y[i];
            mon_point[i] = monitor_out.point[i];
            mon_error[i] = {18'(signed'(monitor_out.error[i][1])), 18'(signed'(monitor_out.error[i][0]))};
            mon_bits[i] = label_word[NCO][10*i +: 10];
        end
        for (int path = 0; path < 4; path++)
            mon_phase[path] = theta_now[path][23:8];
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

    always_ff @(posedge clk) begin
        for (int path = 0; path < 4; path++)
            est_phase[path] <= theta_now[path] + u_e[path];
    end

endmodule
