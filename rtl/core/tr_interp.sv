// Cubic interpolator lane

module tr_interp
    import rx_params_pkg::*;
#(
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

    // Bounds of the coefficients and Horner sums, in 1/8 LSB, for points
    // within PEAK. The datapath has no saturation, so they must fit.
    localparam longint C3_PEAK = 8 * longint'(PEAK);
    localparam longint C2_PEAK = 8 * longint'(PEAK);
    localparam longint C1_PEAK = 11 * longint'(PEAK) + 1;
    localparam longint C0_PEAK = 8 * longint'(PEAK) + 5;
    localparam longint H2_PEAK = C2_PEAK + C3_PEAK / 2 + 1;
    localparam longint H1_PEAK = C1_PEAK + H2_PEAK / 2 + 1;
    localparam longint Y_PEAK = (C0_PEAK + H1_PEAK / 2 + 1) / 8 + 1;

    if (C3_PEAK > 131071 || H2_PEAK > 131071 || H1_PEAK > 131071 || C1_PEAK > 262143 || C0_PEAK > 131071 || Y_PEAK > 32767) begin : range
        $error("tr_interp: PEAK %0d can overflow the 18-bit Horner sums", PEAK);
    end

    // The shifts below implement exactly this kernel
    if (TR_KERNEL_A != 1 || TR_KERNEL_B != 8 || TR_KERNEL_D != 5 || TR_KERNEL_F != 4) begin : kernel
        $error("tr_interp: kernel %0d/%0d/%0d/%0d in 1/32 differs from the RTL",
               TR_KERNEL_A, TR_KERNEL_B, TR_KERNEL_D, TR_KERNEL_F);
    end

    // Register the points, then their sum and first differences
    logic signed [15:0] xb, x0, x1, x2;
    logic signed [17:0] sum_up, rise, back, ahead;
    logic [15:0] mu_in;
    logic signed [15:0] v_entry;

    always_ff @(posedge clk) begin
        xb <= in_before;
        x0 <= in_base;
        x1 <= in_after;
        x2 <= in_after2;
        mu_in <= in_mu;

        sum_up <= 18'(x0) + 18'(x1) + 18'sd1;
        rise <= 18'(x1) - 18'(x0);
        back <= 18'(x0) - 18'(xb);
        ahead <= 18'(x2) - 18'(x1);
        v_entry <= {~mu_in[15], mu_in[14:0]};
    end

    // Form c3 = t3 and c2 = 2q
    logic signed [17:0] c3, c2, rise_hold, sum_hold;
    logic signed [15:0] v [1:5];

    always_ff @(posedge clk) begin
        c3 <= ahead + back - (rise <<< 1);
        c2 <= (ahead - back) <<< 1;
        rise_hold <= rise;
        sum_hold <= sum_up;
        v[1] <= v_entry;
    end

    always_ff @(posedge clk)
        for (int s = 2; s <= 5; s++) v[s] <= v[s-1];

    // Form c1 = 8 d0 + rshr(5 t3, 2) and c0 = 4 s1 + 4 + rshr(q, 2) beside
    // the first product. The 4 is the rounding half of the final shift, taken
    // in through sum_up.
    logic signed [20:0] five_t3;
    logic signed [21:0] c1_wide;
    logic signed [20:0] c0_wide;
    logic signed [18:0] c1;
    logic signed [18:0] c1_hold [5:6];
    logic signed [17:0] c0 [4:8];
    logic signed [17:0] c2_hold;

    assign five_t3 = (21'(c3) <<< 2) + 21'(c3);
    assign c1_wide = 22'($signed({rise_hold, 4'b0001})) + 22'(five_t3 >>> 1);
    assign c0_wide = 21'($signed({sum_hold, 3'b001})) + 21'(c2 >>> 2);

    // The product bits below the rounding bit cannot change the result
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [33:0] p3, p2, p1;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] h2, h1;
    logic signed [19:0] h2_wide;
    logic signed [20:0] h1_wide;
    logic signed [18:0] y_wide;

    // Horner steps, one product and one sum per two stages
    always_ff @(posedge clk) begin
        p3 <= c3 * v[1];
        c2_hold <= c2;
        c1 <= 19'(c1_wide >>> 1);
        c0[4] <= 18'(c0_wide >>> 1);

        h2 <= 18'(h2_wide >>> 1);
        c1_hold[5] <= c1;

        p2 <= h2 * v[3];
        c1_hold[6] <= c1_hold[5];

        h1 <= 18'(h1_wide >>> 1);

        p1 <= h1 * v[5];

        out_sample <= 16'(y_wide >>> 3);
    end

    always_ff @(posedge clk)
        for (int s = 5; s <= 8; s++) c0[s] <= c0[s-1];

    // Round each product inside the following sum. A one below the addend's
    // LSB and a product shifted one bit less give the same result as adding
    // half an LSB to the product first, with one short adder instead of two.
    assign h2_wide = 20'($signed({c2_hold, 1'b1})) + 20'($signed(p3[33:15]));
    assign h1_wide = 21'($signed({c1_hold[6], 1'b1})) + 21'($signed(p2[33:15]));
    assign y_wide = 19'(c0[8]) + 19'($signed(p1[33:16]));

endmodule
