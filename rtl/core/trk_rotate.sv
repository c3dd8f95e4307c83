// Path rotator

module trk_rotate #(
    parameter bit SHARE = 0,
    parameter bit REGISTER_OUT = 1
) (
    input  logic               clk,
    input  logic               load,
    input  logic signed [17:0] p_re,
    input  logic signed [17:0] p_im,
    input  logic [1:0]         quadrant,
    input  logic [16:0]        cos_value,
    input  logic [16:0]        sin_value,
    output logic signed [18:0] r_re,
    output logic signed [18:0] r_im
);

    logic signed [17:0] a_re, a_im, c, s;
    logic signed [18:0] rot_re, rot_im;

    // Fold the quadrant into the path value. The path filter saturates
    // symmetrically, so the negation cannot overflow.
    always_comb begin
        case (quadrant)
            2'd0: begin a_re = p_re;  a_im = p_im;  end
            2'd1: begin a_re = -p_im; a_im = p_re;  end
            2'd2: begin a_re = -p_re; a_im = -p_im; end
            default: begin a_re = p_im; a_im = -p_re; end
        endcase
        c = {1'b0, cos_value};
        s = {1'b0, sin_value};
    end

    generate
        if (SHARE) begin : g_shared
            logic               first, second;
            logic signed [17:0] c_hold, s_hold;
            logic signed [35:0] prod_0, prod_1;
            logic signed [18:0] re_hold;

            // Run each multiplier twice per symbol, cosine terms first
            always_ff @(posedge clk) begin
                first <= load;
                second <= first;
                if (load) begin
                    c_hold <= c;
                    s_hold <= s;
                end
            end

            eq_mult mult_0 (
                .clk      (clk),
                .enable_a (load),
                .enable_b (1'b1),
                .enable_p (1'b1),
                .a        (a_re),
                .b        (load ? c : s_hold),
                .p        (prod_0)
            );

            eq_mult mult_1 (
                .clk      (clk),
                .enable_a (load),
                .enable_b (1'b1),
                .enable_p (1'b1),
                .a        (a_im),
                .b        (load ? s : c_hold),
                .p        (prod_1)
            );

            // Keep the real part, the products of the next clock overwrite it
            always_ff @(posedge clk)
                if (second)
                    re_hold <= 19'((37'(prod_0) - 37'(prod_1)) >>> 17);

            assign rot_re = re_hold;
            assign rot_im = 19'((37'(prod_0) + 37'(prod_1)) >>> 17);
        end else begin : g_parallel
            logic signed [35:0] prod_rc, prod_is, prod_rs, prod_ic;

            eq_mult mult_rc (.clk, .enable_a(load), .enable_b(load), .enable_p(1'b1), .a(a_re), .b(c), .p(prod_rc));
            eq_mult mult_is (.clk, .enable_a(load), .enable_b(load), .enable_p(1'b1), .a(a_im), .b(s), .p(prod_is));
            eq_mult mult_rs (.clk, .enable_a(load), .enable_b(load), .enable_p(1'b1), .a(a_re), .b(s), .p(prod_rs));
            eq_mult mult_ic (.clk, .enable_a(load), .enable_b(load), .enable_p(1'b1), .a(a_im), .b(c), .p(prod_ic));

            assign rot_re = 19'((37'(prod_rc) - 37'(prod_is)) >>> 17);
            assign rot_im = 19'((37'(prod_rs) + 37'(prod_ic)) >>> 17);
        end
    endgenerate

    // Drop the table scale. A shared rotator gives its held real part
    // directly, which stays put until two clocks after the next load.
    generate
        if (REGISTER_OUT && SHARE) begin : g_held
            assign r_re = rot_re;

            always_ff @(posedge clk)
                r_im <= rot_im;
        end else if (REGISTER_OUT) begin : g_registered
            always_ff @(posedge clk) begin
                r_re <= rot_re;
                r_im <= rot_im;
            end
        end else begin : g_direct
            assign r_re = rot_re;
            assign r_im = rot_im;
        end
    endgenerate

endmodule
