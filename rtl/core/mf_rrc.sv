// RRC matched filter

module mf_rrc
    import rx_params_pkg::*;
#(
    parameter bit SHORT_HOP = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             in_valid,
    input  logic [47:0]      in_word,
    output logic             out_valid,
    output logic [1:0][31:0] out_sample
);

    // Samples per clock, and the last stage of the transposed chain
    localparam int LANES = SHORT_HOP ? 2 : 1;
    localparam int STAGES = (MF_TAPS - 1 + LANES - 1) / LANES;
    localparam int FUNDAMENTALS = 1 << (MF_COEF_BITS - 1);

    function automatic int magnitude(input int value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic int odd_part(input int value);
        int v = magnitude(value);
        while (v != 0 && v % 2 == 0) v = v / 2;
        return v;
    endfunction

    function automatic int power_part(input int value);
        int v = magnitude(value);
        int power = 0;
        while (v != 0 && v % 2 == 0) begin
            v = v / 2;
            power++;
        end
        return power;
    endfunction

    // An odd fundamental must be 1 or a power of two plus or minus one
    function automatic int plus_shift(input int odd);
        for (int a = 1; a < 31; a++)
            if ((1 << a) + 1 == odd) return a;
        return 0;
    endfunction

    function automatic int minus_shift(input int odd);
        for (int a = 2; a < 31; a++)
            if ((1 << a) - 1 == odd) return a;
        return 0;
    endfunction

    function automatic bit fundamental_used(input int odd);
        for (int k = 0; k < MF_TAPS; k++)
            if (odd_part(mf_coef(k)) == odd) return 1'b1;
        return 1'b0;
    endfunction

    // Coefficient of lane q at phase p and stage d, zero outside the filter
    function automatic int stage_coef(input int p, input int d, input int q);
        int k = LANES * d + p - q;
        return (k >= 0 && k < MF_TAPS) ? mf_coef(k) : 0;
    endfunction

    // Signed width of a sum of stage terms from stage first to the end, each
    // term without its MF_DROP dropped LSBs
    function automatic int chain_width(input int p, input int first);
        longint bound = 0;
        int width = 1;
        for (int d = first; d <= STAGES; d++)
            for (int q = 0; q < LANES; q++)
                if (stage_coef(p, d, q) != 0)
                    bound = bound + ((2048 * longint'(magnitude(stage_coef(p, d, q)))) >> MF_DROP) + 1;
        while ((longint'(1) << (width - 1)) < bound) width++;
        return width;
    endfunction

    localparam int TOTAL_BITS = chain_width(0, 0) > chain_width(LANES - 1, 0) ? chain_width(0, 0)
                                                                              : chain_width(LANES - 1, 0);

    // Check the coefficient form that the product stage relies on
    for (genvar k = 0; k < MF_TAPS; k++) begin : coefficient
        localparam int ODD = odd_part(mf_coef(k));
        if (ODD > 1 && plus_shift(ODD) == 0 && minus_shift(ODD) == 0) begin : unsupported
            $error("mf_rrc: coefficient %0d has more than two digits", k);
        end
    end

    // Wipe the chain on restart and once after reset
    logic settle, wipe;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) settle <= 1'b1;
        else settle <= 1'b0;

    assign wipe = clear || settle;

    // Load the input samples, in the long-hop image one per clock
    logic [LANES-1:0][11:0] x_re, x_im;
    logic x_valid;

    if (SHORT_HOP) begin : parallel
        always_ff @(posedge clk) begin
            x_re <= {in_word[35:24], in_word[11:0]};
            x_im <= {in_word[47:36], in_word[23:12]};
        end

        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n) x_valid <= 1'b0;
            else x_valid <= in_valid && !clear;
    end else begin : serial
        // No word may follow in the next clock, because that clock loads the
        // held second sample. tr_chain keeps in_ready low for it.
        logic held_valid, x_second;
        logic [23:0] held;

        always_ff @(posedge clk) begin
            if (in_valid) held <= in_word[47:24];
            x_re <= in_valid ? in_word[11:0] : held[11:0];
            x_im <= in_valid ? in_word[23:12] : held[23:12];
        end

        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n) begin
                held_valid <= 1'b0;
                x_valid <= 1'b0;
                x_second <= 1'b0;
            end else begin
                held_valid <= in_valid && !clear;
                x_valid <= (in_valid || held_valid) && !clear;
                x_second <= held_valid && !clear;
            end
    end

    // Form x times each odd fundamental with one adder
    logic product_valid;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) product_valid <= 1'b0;
        else product_valid <= x_valid && !clear;

    for (genvar q = 0; q < LANES; q++) begin : lane
        for (genvar c = 0; c < 2; c++) begin : part
            logic signed [11:0] x;
            assign x = (c == 0) ? x_re[q] : x_im[q];

            for (genvar odd = 1; odd < FUNDAMENTALS; odd += 2) begin : fundamental
                localparam int BITS = 13 + $clog2(odd + 1);
                if (fundamental_used(odd)) begin : used
                    logic signed [BITS-1:0] product;
                    if (odd == 1) begin : plain
                        always_ff @(posedge clk) product <= BITS'(x);
                    end else if (plus_shift(odd) != 0) begin : plus
                        always_ff @(posedge clk) product <= (BITS'(x) <<< plus_shift(odd)) + BITS'(x);
                    end else begin : minus
                        always_ff @(posedge clk) product <= (BITS'(x) <<< minus_shift(odd)) - BITS'(x);
                    end
                end
            end
        end
    end

    // Pair the two lanes' terms of a stage in the short-hop image
    function automatic int pair_sign(input int p, input int d);
        for (int q = 0; q < LANES; q++)
            if (stage_coef(p, d, q) != 0) return (stage_coef(p, d, q) < 0) ? -1 : 1;
        return 1;
    endfunction

    logic term_valid, term_second;

    if (SHORT_HOP) begin : paired
        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n) term_valid <= 1'b0;
            else term_valid <= product_valid && !clear;
        assign term_second = 1'b1;
    end else begin : direct
        always_ff @(posedge clk or negedge rst_n)
            if (!rst_n) term_second <= 1'b0;
            else term_second <= serial.x_second;
        assign term_valid = product_valid;
    end

    for (genvar p = 0; p < LANES; p++) begin : phase
        for (genvar c = 0; c < 2; c++) begin : part
            logic signed [TOTAL_BITS-1:0] total;

            for (genvar d = 0; d <= STAGES; d++) begin : stage
                localparam int CHAIN = chain_width(p, d);
                localparam int SIGN = pair_sign(p, d);
                logic signed [CHAIN-1:0] term, chain;

                // Build the stage term, magnitudes combined with the stage sign
                if (SHORT_HOP) begin : two_lanes
                    localparam int COEF0 = stage_coef(p, d, 0);
                    localparam int COEF1 = stage_coef(p, d, 1);
                    logic signed [CHAIN-1:0] term0, term1;

                    if (COEF0 != 0 && power_part(COEF0) >= MF_DROP) begin : use0
                        assign term0 = CHAIN'(lane[0].part[c].fundamental[odd_part(COEF0)].used.product)
                                       <<< (power_part(COEF0) - MF_DROP);
                    end else if (COEF0 != 0) begin : drop0
                        assign term0 = CHAIN'(lane[0].part[c].fundamental[odd_part(COEF0)].used.product
                                              >>> (MF_DROP - power_part(COEF0)));
                    end else begin : none0
                        assign term0 = '0;
                    end
                    if (COEF1 != 0 && power_part(COEF1) >= MF_DROP) begin : use1
                        assign term1 = CHAIN'(lane[1].part[c].fundamental[odd_part(COEF1)].used.product)
                                       <<< (power_part(COEF1) - MF_DROP);
                    end else if (COEF1 != 0) begin : drop1
                        assign term1 = CHAIN'(lane[1].part[c].fundamental[odd_part(COEF1)].used.product
                                              >>> (MF_DROP - power_part(COEF1)));
                    end else begin : none1
                        assign term1 = '0;
                    end

                    if (COEF0 != 0 && COEF1 != 0 && (COEF0 < 0) != (COEF1 < 0)) begin : differ
                        always_ff @(posedge clk) term <= term0 - term1;
                    end else if (COEF0 != 0 && COEF1 != 0) begin : agree
                        always_ff @(posedge clk) term <= term0 + term1;
                    end else begin : single
                        always_ff @(posedge clk) term <= term0 | term1;
                    end
                end else begin : one_lane
                    localparam int COEF = stage_coef(p, d, 0);
                    if (COEF != 0 && power_part(COEF) >= MF_DROP) begin : tap_term
                        assign term = CHAIN'(lane[0].part[c].fundamental[odd_part(COEF)].used.product)
                                      <<< (power_part(COEF) - MF_DROP);
                    end else if (COEF != 0) begin : drop_term
                        assign term = CHAIN'(lane[0].part[c].fundamental[odd_part(COEF)].used.product
                                             >>> (MF_DROP - power_part(COEF)));
                    end else begin : no_term
                        assign term = '0;
                    end
                end

                // Accumulate towards stage 0, which gives the output
                if (d == STAGES) begin : last
                    always_ff @(posedge clk)
                        if (wipe) chain <= '0;
                        else if (term_valid) chain <= (SIGN < 0) ? -term : term;
                end else begin : inner
                    logic signed [CHAIN-1:0] previous;
                    assign previous = CHAIN'(phase[p].part[c].stage[d + 1].chain);

                    if (d == 0) begin : output_stage
                        always_ff @(posedge clk)
                            if (term_valid) chain <= (SIGN < 0) ? previous - term : previous + term;
                    end else begin : state
                        always_ff @(posedge clk)
                            if (wipe) chain <= '0;
                            else if (term_valid) chain <= (SIGN < 0) ? previous - term : previous + term;
                    end
                end
            end

            assign total = TOTAL_BITS'(stage[0].chain);
        end
    end

    logic total_valid, total_second;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            total_valid <= 1'b0;
            total_second <= 1'b0;
        end else begin
            total_valid <= term_valid && !clear;
            total_second <= term_second;
        end

    // Add the bias of the dropped bits, round half up and saturate
    localparam int OUT_SHIFT = MF_SHIFT - MF_DROP;
    localparam int ROUNDING = MF_BIAS + (1 << (OUT_SHIFT - 1));

    logic [LANES-1:0][31:0] rounded_sample;

    for (genvar p = 0; p < LANES; p++) begin : round
        for (genvar c = 0; c < 2; c++) begin : part
            logic signed [TOTAL_BITS:0] biased;
            logic signed [TOTAL_BITS-OUT_SHIFT:0] rounded;
            assign biased = (TOTAL_BITS + 1)'(phase[p].part[c].total) + (TOTAL_BITS + 1)'(ROUNDING);
            assign rounded = (TOTAL_BITS - OUT_SHIFT + 1)'(biased >>> OUT_SHIFT);

            always_ff @(posedge clk)
                if (int'(rounded) > 32767)
                    rounded_sample[p][16*c +: 16] <= 16'h7FFF;
                else if (int'(rounded) < -32768)
                    rounded_sample[p][16*c +: 16] <= 16'h8000;
                else
                    rounded_sample[p][16*c +: 16] <= 16'(rounded);
        end
    end

    // Emit both samples of a word together
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) out_valid <= 1'b0;
        else out_valid <= total_valid && total_second && !clear;

    if (SHORT_HOP) begin : both
        assign out_sample = rounded_sample;
    end else begin : gather
        logic [31:0] first;
        logic first_ready;

        always_ff @(posedge clk) begin
            first_ready <= total_valid && !total_second;
            if (first_ready) first <= rounded_sample[0];
        end

        assign out_sample = {rounded_sample[0], first};
    end

endmodule
