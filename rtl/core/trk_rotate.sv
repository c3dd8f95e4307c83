// Path rotator

module trk_rotate #(
    parameter bit SHARE = 0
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
    logic signed [35:0] prod_rc, prod_is, prod_rs, prod_ic;

    // Fold the quadrant into the path value. The path filter saturates
    // symmetrically, so the negation cannot overflow.
    always_ff @(posedge clk) begin
        if (load) begin
            case (quadrant)
                2'd0: begin a_re <= p_re;  a_im <= p_im;  end
                2'd1: begin a_re <= -p_im; a_im <= p_re;  end
                2'd2: begin a_re <= -p_re; a_im <= -p_im; end
                default: begin a_re <= p_im; a_im <= -p_re; end
            endcase
            c <= {1'b0, cos_value};
            s <= {1'b0, sin_value};
        end
    end

    generate
        if (SHARE) begin : g_shared
            logic first;
            logic signed [17:0] coef_0, coef_1;
            logic signed [35:0] mult_0, mult_1;

            // Run each multiplier twice per symbol, cosine terms first
            always_ff @(posedge clk)
                first <= load;

            assign coef_0 = first ? c : s;
            assign coef_1 = first ? s : c;
            assign mult_0 = a_re * coef_0;
            assign mult_1 = a_im * coef_1;

            always_ff @(posedge clk) begin
                if (first) begin
                    prod_rc <= mult_0;
                    prod_is <= mult_1;
                end else begin
                    prod_rs <= mult_0;
                    prod_ic <= mult_1;
                end
            end
        end else begin : g_parallel
            always_ff @(posedge clk) begin
                prod_rc <= a_re * c;
                prod_is <= a_im * s;
                prod_rs <= a_re * s;
                prod_ic <= a_im * c;
            end
        end
    endgenerate

    // Drop the table scale
    logic signed [36:0] sum_re, sum_im;
    assign sum_re = 37'(prod_rc) - 37'(prod_is);
    assign sum_im = 37'(prod_rs) + 37'(prod_ic);

    always_ff @(posedge clk) begin
        r_re <= 19'(sum_re >>> 17);
        r_im <= 19'(sum_im >>> 17);
    end

endmodule
