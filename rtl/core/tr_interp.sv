// Cubic interpolator lane

module tr_interp (
    input  logic               clk,
    input  logic signed [15:0] in_before,
    input  logic signed [15:0] in_base,
    input  logic signed [15:0] in_after,
    input  logic signed [15:0] in_after2,
    input  logic        [15:0] in_mu,
    output logic signed [15:0] out_sample
);

    function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
        if (value > 21'sd131071) return 18'sh1FFFF;
        if (value < -21'sd131072) return 18'sh20000;
        return 18'(value);
    endfunction

    // Register the points, then form the Catmull-Rom coefficients of the
    // Horner form in two steps
    logic signed [20:0] xb, x0, x1, x2;
    logic signed [20:0] rise, outer, span_back;
    logic signed [20:0] c3_full, c2_full;
    logic signed [17:0] c1_full;
    logic [15:0] mu_in, mu_entry;
    logic signed [15:0] base_in;

    always_ff @(posedge clk) begin
        xb <= 21'(in_before);
        x0 <= 21'(in_base);
        x1 <= 21'(in_after);
        x2 <= 21'(in_after2);
        mu_in <= in_mu;

        rise <= x1 - x0;
        outer <= x2 - xb;
        span_back <= (xb <<< 1) - x2;
        c1_full <= 18'(x1 - xb);
        base_in <= 16'(x0);
        mu_entry <= mu_in;
    end

    // Shifts only, so that no multiplier is spent on the constants
    assign c3_full = outer - (rise <<< 1) - rise;
    assign c2_full = span_back + (rise <<< 2) - 21'(base_in);

    logic signed [17:0] c3, c2, c1;
    logic signed [16:0] mu [1:6];
    logic signed [15:0] base [1:6];
    logic signed [17:0] c2_hold;
    logic signed [17:0] c1_hold [2:4];
    logic signed [34:0] p3, p2, p1;
    logic signed [17:0] h2, h1;
    logic signed [34:0] p3_round, p2_round;
    logic signed [34:0] p1_round;
    logic signed [18:0] h2_full, h1_full;
    logic signed [17:0] y_full;

    always_ff @(posedge clk) begin
        c3 <= sat18(c3_full);
        c2 <= sat18(c2_full);
        c1 <= c1_full;
        base[1] <= base_in;
        mu[1] <= {1'b0, mu_entry};
    end

    // Horner steps, one product and one sum per two stages
    always_ff @(posedge clk) begin
        p3 <= c3 * mu[1];
        c2_hold <= c2;
        c1_hold[2] <= c1;

        h2 <= sat18(21'(h2_full));
        c1_hold[3] <= c1_hold[2];

        p2 <= h2 * mu[3];
        c1_hold[4] <= c1_hold[3];

        h1 <= sat18(21'(h1_full));

        p1 <= h1 * mu[5];

        if (y_full > 18'sd32767)
            out_sample <= 16'sh7FFF;
        else if (y_full < -18'sd32768)
            out_sample <= 16'sh8000;
        else
            out_sample <= 16'(y_full);
    end

    always_ff @(posedge clk)
        for (int s = 2; s <= 6; s++) begin
            mu[s] <= mu[s-1];
            base[s] <= base[s-1];
        end

    assign p3_round = p3 + 35'sd32768;
    assign h2_full = 19'(c2_hold) + 19'(p3_round >>> 16);
    assign p2_round = p2 + 35'sd32768;
    assign h1_full = 19'(c1_hold[4]) + 19'(p2_round >>> 16);
    assign p1_round = p1 + 35'sd65536;
    assign y_full = 18'(base[6]) + 18'(p1_round >>> 17);

endmodule
