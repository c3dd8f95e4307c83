// Cubic interpolator lane

module tr_interp #(
    parameter int PEAK = 32767
) (
    input  logic               clk,
    input  logic signed [15:0] in_before,
    input  logic signed [15:0] in_base,
    input  logic signed [15:0] in_after,
    input  logic signed [15:0] in_after2,
    input  logic        [15:0] in_mu,
    output logic signed [15:0] out_sample
);

    // Bounds of c3, c2 and c1, then of h2 and h1, for points within PEAK.
    // Where they stay inside 18 bits the saturation can never act and is
    // left out.
    localparam longint C3_PEAK = 8 * longint'(PEAK);
    localparam longint C2_PEAK = 12 * longint'(PEAK);
    localparam longint C1_PEAK = 2 * longint'(PEAK);
    localparam longint H2_PEAK = C2_PEAK + C3_PEAK + 1;
    localparam longint H1_PEAK = C1_PEAK + H2_PEAK + 1;
    localparam bit SATURATE = H1_PEAK > 131071;

    function automatic logic signed [17:0] sat18(input logic signed [20:0] value);
        if (SATURATE && value > 21'sd131071) return 18'sh1FFFF;
        if (SATURATE && value < -21'sd131072) return 18'sh20000;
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
    // The product bits below the rounding bit cannot change the result
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [34:0] p3, p2, p1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] h2, h1;
    logic signed [20:0] h2_wide, h1_wide;
    logic signed [18:0] y_wide;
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

    // Round each product inside the following sum. A one below the addend's
    // LSB and a product shifted one bit less give the same result as adding
    // half an LSB to the product first, with one short adder instead of two.
    assign h2_wide = 21'($signed({c2_hold, 1'b1})) + 21'($signed(p3[34:15]));
    assign h2_full = 19'(h2_wide >>> 1);
    assign h1_wide = 21'($signed({c1_hold[4], 1'b1})) + 21'($signed(p2[34:15]));
    assign h1_full = 19'(h1_wide >>> 1);
    assign y_wide = 19'($signed({base[6], 1'b1})) + 19'($signed(p1[34:16]));
    assign y_full = 18'(y_wide >>> 1);

endmodule
