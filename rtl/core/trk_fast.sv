// Fast phase stage

module trk_fast #(
    parameter bit SHORT_HOP = 1,
    // Clocks from the detector products to the measurement sum: 0 takes the
    // products straight from the multipliers, 1 from their output registers
    parameter int PRODUCT_STAGES
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     restart,

    // Angles of the symbol whose rotated outputs load the correction
    // products, read with the slot of the symbol a clock behind it
    input  logic [3:0]               rotate_slot_ahead,
    output logic [3:0][15:0]         angle,

    // Error and scaled raw sums into the fast detectors
    input  logic                     detect_load,
    input  logic [1:0][1:0][17:0]    error,
    input  logic [1:0][1:0][17:0]    sum_scaled,
    input  logic [1:0][1:0][17:0]    diff_scaled,

    // Symbol in the measurement stage, 1 + PRODUCT_STAGES clocks after the
    // load
    input  logic                     measure_valid,
    input  logic [3:0]               measure_slot,
    input  logic                     measure_update,

    // Path steps of a symbol, from the path loop
    input  logic                     step_valid,
    input  logic [3:0]               step_slot,
    input  logic [2:0][17:0]         step_next,
    input  logic [2:0][17:0]         step_flight,
    input  logic [3:0]               step_read_slot
);

    localparam int FAST_DELAY = rx_params_pkg::fast_delay(SHORT_HOP);

    if (PRODUCT_STAGES != 0 && PRODUCT_STAGES != 1) begin : unsupported_stages
        $error("trk_fast: PRODUCT_STAGES = %0d, only 0 and 1 are built", PRODUCT_STAGES);
    end

    typedef logic signed [17:0] state_t;

    // Stores by slot: the angles and states of an update under the slot of
    // the symbol that uses them, and the path steps of each symbol

    (* ram_style = "distributed" *) logic [3:0][15:0] angle_mem [16];
    (* ram_style = "distributed" *) logic [2:0][17:0] state_mem [16];
    (* ram_style = "distributed" *) logic [2:0][35:0] step_mem [16];
    logic [15:0] angle_written, step_written;

    logic              update_valid;
    logic [3:0]        update_slot;
    logic [3:0][15:0]  angle_new;
    logic [2:0][17:0]  state_new;

    // Read the angles a clock ahead. An update in that clock or in the clock
    // of the load is passed straight through. The words are the angle sums
    // shifted down, which the loop limits to +-127 behind its register.
    logic [3:0][15:0] angle_ahead;

    always_ff @(posedge clk) begin
        if (update_valid && update_slot == rotate_slot_ahead)
            angle_ahead <= angle_new;
        else if (angle_written[rotate_slot_ahead])
            angle_ahead <= angle_mem[rotate_slot_ahead];
        else
            angle_ahead <= '0;
    end

    // The select of the straight path is decoded a clock ahead
    logic bypass_now;

    always_ff @(posedge clk)
        bypass_now <= measure_valid && !restart && measure_slot + 4'(FAST_DELAY) == rotate_slot_ahead;

    assign angle = bypass_now ? angle_new : angle_ahead;

    // Fast detectors. The error comes in as the box value less the
    // reference, so each difference takes its products in swapped order.
    logic signed [35:0] common_a [2], common_b [2], diff_a [2], diff_b [2];

    generate
        for (genvar i = 0; i < 2; i++) begin : g_detect
            eq_mult #(.REGISTER_OUTPUT(PRODUCT_STAGES != 0)) mult_common_a (
                .clk, .enable_a(detect_load), .enable_b(detect_load), .enable_p(1'b1),
                .a(error[i][0]), .b(sum_scaled[i][1]), .p(common_a[i]));
            eq_mult #(.REGISTER_OUTPUT(PRODUCT_STAGES != 0)) mult_common_b (
                .clk, .enable_a(detect_load), .enable_b(detect_load), .enable_p(1'b1),
                .a(error[i][1]), .b(sum_scaled[i][0]), .p(common_b[i]));
            eq_mult #(.REGISTER_OUTPUT(PRODUCT_STAGES != 0)) mult_diff_a (
                .clk, .enable_a(detect_load), .enable_b(detect_load), .enable_p(1'b1),
                .a(error[i][0]), .b(diff_scaled[i][1]), .p(diff_a[i]));
            eq_mult #(.REGISTER_OUTPUT(PRODUCT_STAGES != 0)) mult_diff_b (
                .clk, .enable_a(detect_load), .enable_b(detect_load), .enable_p(1'b1),
                .a(error[i][1]), .b(diff_scaled[i][0]), .p(diff_b[i]));
        end
    endgenerate

    // Measurements in 2^-16 rad. The products bound them to 23 bits.
    logic signed [22:0] measure [3];

    // The differential sum takes its four products through two carry-save
    // levels, with the ones of the two inverted operands in the carry vector
    always_ff @(posedge clk) begin
        logic [38:0] a, b, c, d, s1, c1, s2, c2;
        for (int i = 0; i < 2; i++)
            measure[i] <= 23'((37'(common_a[i]) - 37'(common_b[i])) >>> 13);
        a = 39'(diff_a[0]);
        b = ~39'(diff_b[0]);
        c = 39'(diff_a[1]);
        d = ~39'(diff_b[1]);
        s1 = a ^ b ^ c;
        c1 = {((a[37:0] & b[37:0]) | (a[37:0] & c[37:0]) | (b[37:0] & c[37:0])), 1'b1};
        s2 = s1 ^ c1 ^ d;
        c2 = {((s1[37:0] & c1[37:0]) | (s1[37:0] & d[37:0]) | (c1[37:0] & d[37:0])), 1'b1};
        measure[2] <= 23'(signed'(s2 + c2) >>> 14);
    end

    // Path steps and the states dc symbols back of the measured symbol, read
    // a clock ahead. Only the long-hop path steps can arrive in the clock of
    // their read, so only that image passes them straight through.
    logic [2:0][35:0] step_read;
    logic [2:0][17:0] state_back;

    always_ff @(posedge clk)
        state_back <= angle_written[step_read_slot] ? state_mem[step_read_slot] : '0;

    always_ff @(posedge clk) begin
        if (!SHORT_HOP && step_valid && step_slot == step_read_slot)
            step_read <= {step_next[2], step_flight[2], step_next[1], step_flight[1], step_next[0], step_flight[0]};
        else if (step_written[step_read_slot])
            step_read <= step_mem[step_read_slot];
        else
            step_read <= '0;
    end

    always_ff @(posedge clk)
        if (step_valid)
            step_mem[step_slot] <= {step_next[2], step_flight[2], step_next[1], step_flight[1], step_next[0],
                                    step_flight[0]};

    // Early terms of the update: the states dc symbols back less the steps
    // in flight, then the single step of the target symbol. Each is one
    // carry-save tree over the signed terms and their gated copies, with the
    // ones of the inverted terms in the constant, and one carry chain.
    logic signed [21:0] early_state [3];
    logic signed [23:0] early_angle [4];
    logic               update_enable;
    logic [3:0]         target_slot;

    function automatic logic [25:0] sum7(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c,
                                         input logic [25:0] d, input logic [25:0] e, input logic [25:0] f,
                                         input logic [25:0] g);
        logic [25:0] s1, c1, s2, c2, s3, c3, s4, c4, s5, c5;
        {s1, c1} = csa(a, b, c);
        {s2, c2} = csa(d, e, f);
        {s3, c3} = csa(g, s1, c1);
        {s4, c4} = csa(s2, c2, s3);
        {s5, c5} = csa(c3, s4, c4);
        return s5 + c5;
    endfunction

    always_ff @(posedge clk) begin
        logic [25:0] back [3], flight [3], next_step [3];
        for (int x = 0; x < 3; x++) begin
            back[x] = measure_update ? 26'(signed'(state_back[x])) : '0;
            flight[x] = measure_update ? ~26'(signed'(step_read[x][17:0])) : '1;
            next_step[x] = ~26'(signed'(step_read[x][35:18]));
        end

        // The constants make up the ones of the inverted terms. A gated-off
        // flight term is all ones, the inverse of zero, and needs its one too.
        for (int i = 0; i < 2; i++)
            early_state[i] <= 22'(sum7(back[i], flight[i], next_step[i] << 1, 26'd3, '0, '0, '0));
        early_state[2] <= 22'(sum7(back[2], flight[2], next_step[2] << 2, 26'd5, '0, '0, '0));
        for (int i = 0; i < 2; i++) begin
            early_angle[2*i] <= 24'(sum7(back[i] << 1, flight[i] << 1, next_step[i] << 2, back[2], flight[2],
                                         next_step[2] << 2, 26'd523));
            early_angle[2*i+1] <= 24'(sum7(back[i] << 1, flight[i] << 1, next_step[i] << 2, ~back[2], ~flight[2],
                                           ~(next_step[2] << 2), 26'd518));
        end
        update_enable <= measure_update;
        target_slot <= measure_slot + 4'(FAST_DELAY);
    end

    logic valid_update;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            valid_update <= 1'b0;
        else
            valid_update <= measure_valid && !restart;
    end

    assign update_valid = valid_update;
    assign update_slot = target_slot;

    // Carry-save step of three operands
    function automatic logic [51:0] csa(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
        return {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    endfunction

    // Carry-save step of a state, the measurement or the same state again,
    // and a third term, with the select folded into the step
    function automatic logic [51:0] csa_gated(input logic [25:0] own, input logic [25:0] measured,
                                              input logic [25:0] c, input bit use_measured);
        logic [25:0] sum, carry;
        sum = use_measured ? own ^ measured ^ c : c;
        carry = use_measured ? (own & measured) | (own & c) | (measured & c) : own;
        return {sum, carry << 1};
    endfunction

    function automatic logic signed [17:0] sat18(input logic signed [25:0] x);
        if (x[25:17] != 9'b000000000 && x[25:17] != 9'b111111111)
            return x[25] ? -18'sd131072 : 18'sd131071;
        return 18'(x);
    endfunction

    // Update the three states and form the four angles of symbol m + dc.
    // Every sum goes through carry-save levels into a single carry chain,
    // and the angles come from the sums before the states are shifted.
    state_t phase [3];

    always_comb begin
        logic [25:0] own [3], measured [3], early [3];
        logic [25:0] s0, c0, s1, c1, s2, c2, s3, c3;
        logic signed [25:0] sum_common [2], sum_diff;
        for (int x = 0; x < 3; x++) begin
            own[x] = 26'(phase[x]);
            measured[x] = 26'(measure[x]);
            early[x] = 26'(early_state[x]);
        end

        for (int i = 0; i < 2; i++) begin
            {s0, c0} = csa_gated(own[i], measured[i], early[i], update_enable);
            sum_common[i] = signed'(s0 + c0);
        end
        {s0, c0} = csa_gated(own[2], measured[2], own[2] << 1, update_enable);
        {s1, c1} = csa(s0, c0, early[2]);
        sum_diff = signed'(s1 + c1);
        state_new[0] = sat18(sum_common[0] >>> 1);
        state_new[1] = sat18(sum_common[1] >>> 1);
        state_new[2] = sat18(sum_diff >>> 2);

        for (int i = 0; i < 2; i++) begin
            logic [25:0] stream_s, stream_c, diff_s, diff_c;
            // 2 phi_i + 2 G_i with the early term, and 3 phi_d + G_d, each in
            // carry-save form
            {stream_s, stream_c} = csa_gated(own[i] << 1, measured[i] << 1, 26'(early_angle[2*i]), update_enable);
            {diff_s, diff_c} = csa_gated(own[2], measured[2], own[2] << 1, update_enable);
            {s2, c2} = csa(stream_s, stream_c, diff_s);
            {s3, c3} = csa(s2, c2, diff_c);
            angle_new[2*i] = 16'((s3 + c3) >> 10);

            // Subtract the differential terms as inverted operands, whose two
            // ones are already in the early term
            {stream_s, stream_c} = csa_gated(own[i] << 1, measured[i] << 1, 26'(early_angle[2*i+1]),
                                             update_enable);
            {s2, c2} = csa(stream_s, stream_c, ~diff_s);
            {s3, c3} = csa(s2, c2, ~diff_c);
            angle_new[2*i+1] = 16'((s3 + c3) >> 10);
        end
    end

    always_ff @(posedge clk) begin
        if (restart || !rst_n) begin
            for (int x = 0; x < 3; x++)
                phase[x] <= '0;
        end else if (update_valid) begin
            for (int x = 0; x < 3; x++)
                phase[x] <= state_new[x];
        end
    end

    always_ff @(posedge clk) begin
        if (update_valid) begin
            angle_mem[update_slot] <= angle_new;
            state_mem[update_slot] <= state_new;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_written <= '0;
            step_written <= '0;
        end else if (restart) begin
            angle_written <= '0;
            step_written <= '0;
        end else begin
            if (update_valid)
                angle_written[update_slot] <= 1'b1;
            if (step_valid)
                step_written[step_slot] <= 1'b1;
        end
    end

endmodule
