// RRC matched filter

module mf_rrc
    import rx_params_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             in_valid,
    input  logic [47:0]      in_word,
    output logic             out_valid,
    output logic [1:0][31:0] out_sample
);

    localparam int HALF = MF_TAPS / 2;
    localparam int UNIQUE = HALF + 1;
    localparam int LINE = MF_TAPS + 1;
    localparam int PAIR_BITS = 13;
    localparam int WEIGHTS = MF_COEF_BITS + 1;
    localparam int SUM_BITS = PAIR_BITS + MF_COEF_BITS + 2;

    // Non-adjacent form digit of a coefficient
    function automatic int naf_digit(input int value, input int position);
        int v = value;
        int digit = 0;
        for (int b = 0; b <= position; b++) begin
            if (v % 2 != 0) begin
                digit = 2 - (((v % 4) + 4) % 4);
                v = v - digit;
            end else begin
                digit = 0;
            end
            v = v / 2;
        end
        return digit;
    endfunction

    function automatic int term_count(input int dummy);
        int count = dummy;
        for (int b = 0; b < WEIGHTS; b++)
            for (int k = 0; k < UNIQUE; k++)
                if (naf_digit(mf_coef(k), b) != 0) count++;
        return count;
    endfunction

    localparam int TERMS = term_count(0);
    localparam int LEVELS = $clog2(TERMS);
    localparam int LATENCY = 1 + LEVELS + 2;

    // Terms in order of weight, one byte per term: tap, weight, or 1 for a
    // positive digit. Flat vectors, because Icarus rejects array parameters.
    function automatic logic [8*TERMS-1:0] term_table(input int field);
        logic [8*TERMS-1:0] table_out = '0;
        int count = 0;
        for (int b = 0; b < WEIGHTS; b++)
            for (int k = 0; k < UNIQUE; k++)
                if (naf_digit(mf_coef(k), b) != 0) begin
                    table_out[8*count +: 8] = 8'((field == 0) ? k : (field == 1) ? b : int'(naf_digit(mf_coef(k), b) > 0));
                    count++;
                end
        return table_out;
    endfunction

    localparam logic [8*TERMS-1:0] TERM_TAP = term_table(0);
    localparam logic [8*TERMS-1:0] TERM_WEIGHT = term_table(1);
    localparam logic [8*TERMS-1:0] TERM_POSITIVE = term_table(2);

    function automatic int term_weight(input int t);
        return int'(TERM_WEIGHT[8*t +: 8]);
    endfunction

    // Width that holds every node value of the subtree from term first to last
    function automatic int node_width(input int first, input int last);
        longint bound = 0;
        int width = PAIR_BITS;
        int last_term = (last < TERMS) ? last : TERMS - 1;
        for (int t = first; t <= last_term; t++)
            bound = bound + (longint'(1) << (term_weight(t) - term_weight(first)));
        while (bound > 1) begin
            width++;
            bound = (bound + 1) / 2;
        end
        return (width < SUM_BITS) ? width : SUM_BITS;
    endfunction

    // Shift two samples per word into the delay line, newest at index 0
    logic [LINE-1:0][11:0] line_re, line_im;
    logic [LATENCY:0] valid;

    always_ff @(posedge clk) begin
        if (clear) begin
            line_re <= '0;
            line_im <= '0;
        end else if (in_valid) begin
            line_re <= {line_re[LINE-3:0], in_word[11:0], in_word[35:24]};
            line_im <= {line_im[LINE-3:0], in_word[23:12], in_word[47:36]};
        end
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) valid <= '0;
        else if (clear) valid <= '0;
        else valid <= {valid[LATENCY-1:0], in_valid};

    assign out_valid = valid[LATENCY];

    // Sample 0 is at line offset 1, sample 1 at offset 0
    for (genvar s = 0; s < 2; s++) begin : sample
        for (genvar c = 0; c < 2; c++) begin : part
            logic [UNIQUE-1:0][PAIR_BITS-1:0] pair;

            // Fold the symmetric taps
            always_ff @(posedge clk) begin
                for (int k = 0; k < HALF; k++)
                    pair[k] <= (c == 0)
                        ? PAIR_BITS'($signed(line_re[k + 1 - s])) + PAIR_BITS'($signed(line_re[MF_TAPS - k - s]))
                        : PAIR_BITS'($signed(line_im[k + 1 - s])) + PAIR_BITS'($signed(line_im[MF_TAPS - k - s]));
                pair[HALF] <= (c == 0) ? PAIR_BITS'($signed(line_re[HALF + 1 - s]))
                                       : PAIR_BITS'($signed(line_im[HALF + 1 - s]));
            end

            // Add the terms in a tree ordered by weight. A node keeps its
            // value in units of its lowest weight, with the sign of its
            // leftmost term, so no term needs an inverter. The low bits of
            // the left child pass through without an adder.
            for (genvar l = 0; l <= LEVELS; l++) begin : level
                localparam int SPAN = 1 << l;
                localparam int SIZE = (TERMS + SPAN - 1) / SPAN;
                logic [SIZE-1:0][SUM_BITS-1:0] node;

                if (l == 0) begin : leaves
                    for (genvar t = 0; t < TERMS; t++) begin : term
                        assign node[t] = SUM_BITS'($signed(pair[int'(TERM_TAP[8*t +: 8])]));
                    end
                end else begin : nodes
                    for (genvar i = 0; i < SIZE; i++) begin : pair_node
                        localparam int LEFT = 2 * i * (SPAN / 2);
                        localparam int RIGHT = (2 * i + 1) * (SPAN / 2);
                        localparam int OWN = node_width(LEFT, LEFT + SPAN - 1);
                        localparam int BELOW_LEFT = node_width(LEFT, RIGHT - 1);

                        if (RIGHT < TERMS) begin : add
                            localparam int BELOW_RIGHT = node_width(RIGHT, RIGHT + SPAN / 2 - 1);
                            localparam int D = term_weight(RIGHT) - term_weight(LEFT);
                            localparam bit SAME = TERM_POSITIVE[8*RIGHT] == TERM_POSITIVE[8*LEFT];
                            logic signed [BELOW_LEFT-1:0] low;
                            logic signed [BELOW_RIGHT-1:0] high;
                            logic signed [OWN-D-1:0] upper;
                            logic signed [OWN-1:0] value;

                            assign low = BELOW_LEFT'(level[l-1].node[2*i]);
                            assign high = BELOW_RIGHT'(level[l-1].node[2*i+1]);
                            if (D == 0) begin : aligned
                                assign upper = SAME ? OWN'(low) + OWN'(high) : OWN'(low) - OWN'(high);
                                assign value = upper;
                            end else begin : shifted
                                assign upper = SAME ? (OWN - D)'(low >>> D) + (OWN - D)'(high)
                                                    : (OWN - D)'(low >>> D) - (OWN - D)'(high);
                                assign value = {upper, low[D-1:0]};
                            end

                            always_ff @(posedge clk) node[i] <= SUM_BITS'(value);
                        end else begin : pass
                            always_ff @(posedge clk) node[i] <= level[l-1].node[2*i];
                        end
                    end
                end
            end

            // Round half up and saturate
            logic signed [SUM_BITS-1:0] total;
            logic signed [SUM_BITS-MF_SHIFT:0] halved, rounded;
            always_ff @(posedge clk)
                total <= TERM_POSITIVE[0] ? $signed(level[LEVELS].node[0]) : -$signed(level[LEVELS].node[0]);
            assign halved = (SUM_BITS - MF_SHIFT + 1)'(total >>> (MF_SHIFT - 1));
            assign rounded = (SUM_BITS - MF_SHIFT + 1)'(((SUM_BITS - MF_SHIFT + 2)'(halved)
                                                         + (SUM_BITS - MF_SHIFT + 2)'(1)) >>> 1);

            always_ff @(posedge clk)
                if (rounded > 32767)
                    out_sample[s][16*c +: 16] <= 16'h7FFF;
                else if (rounded < -32768)
                    out_sample[s][16*c +: 16] <= 16'h8000;
                else
                    out_sample[s][16*c +: 16] <= 16'(rounded);
        end
    end

endmodule
