// Final decisions and soft metrics

module soft_demap #(
    parameter int LLR_BITS = 5
) (
    input  logic                   clk,
    input  logic                   rst_n,

    input  logic [3:0]             order,
    input  logic [4:0]             low_threshold,

    input  logic                   in_valid,
    input  logic [35:0]            in_y,
    input  logic [11:0]            in_index,
    input  logic                   in_frame,

    output logic                   out_valid,
    output logic [9:0]             out_bits,
    output logic [35:0]            out_point,
    output logic [11:0]            out_index,
    output logic                   out_frame,
    output logic [10*LLR_BITS-1:0] out_llr,
    output logic                   out_low
);

    localparam int STAGES = dfm_pkg::SOFT_LATENCY;
    localparam int LW = 20;

    typedef logic signed [LW-1:0] metric_t;
    typedef logic signed [LLR_BITS-1:0] llr_t;

    // Delay the symbol tags alongside the arithmetic
    logic        tag_valid [STAGES];
    logic [11:0] tag_index [STAGES];
    logic        tag_frame [STAGES];
    logic [3:0]  tag_order [STAGES];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < STAGES; s++) tag_valid[s] <= 1'b0;
        end else begin
            tag_valid[0] <= in_valid;
            for (int s = 1; s < STAGES; s++) tag_valid[s] <= tag_valid[s-1];
        end
    end

    always_ff @(posedge clk) begin
        tag_index[0] <= in_index;
        tag_frame[0] <= in_frame;
        tag_order[0] <= (order < 4'd2) ? 4'd2 : (order > 4'd10) ? 4'd10 : order;
        for (int s = 1; s < STAGES; s++) begin
            tag_index[s] <= tag_index[s-1];
            tag_frame[s] <= tag_frame[s-1];
            tag_order[s] <= tag_order[s-1];
        end
    end

    // Bits per axis for a given order
    function automatic int bits_i(input logic [3:0] k);
        return (int'(k) + 1) / 2;
    endfunction

    function automatic int bits_q(input logic [3:0] k);
        return int'(k) / 2;
    endfunction

    // Fold the metric of the previous bit around the next boundary pair. The
    // boundary of bit i is 2^(15-i), or half that on the shorter quadrature
    // axis of an odd order.
    function automatic metric_t fold(input metric_t lam, input logic short_axis, input int i);
        automatic metric_t boundary = short_axis ? metric_t'(1) <<< (14 - i) : metric_t'(1) <<< (15 - i);
        return (lam < 0) ? boundary + lam : boundary - lam;
    endfunction

    // Scale to quarter steps of A_k with rounding and saturate. Only a halved
    // metric in [-2^LLR_BITS - 1, 2^LLR_BITS - 2] rounds into range, so the
    // rounding is formed on one bit more than the result and the upper bits
    // only pick a limit. Written as bit tests, the limits need no carry chain.
    function automatic llr_t scale(input metric_t lam, input logic [3:0] k);
        automatic metric_t half;
        automatic logic above;
        automatic logic below;
        case (k)
            4'd2:          half = lam >>> 11;
            4'd3, 4'd4:    half = lam >>> 10;
            4'd5, 4'd6:    half = lam >>> 9;
            4'd7, 4'd8:    half = lam >>> 8;
            default:       half = lam >>> 7;
        endcase
        above = !half[LW-1] && (half[LW-2:LLR_BITS] != '0 || half[LLR_BITS-1:0] == '1);
        below = half[LW-1] && (half[LW-2:LLR_BITS+1] != '1 ||
                               half[LLR_BITS:0] <= (LLR_BITS+1)'((1 << LLR_BITS) - 2));
        if (above) return llr_t'((1 << (LLR_BITS - 1)) - 1);
        if (below) return llr_t'(-(1 << (LLR_BITS - 1)));
        return llr_t'((half[LLR_BITS:0] + 1'b1) >> 1);
    endfunction

    // Stage 0: register the input and decide the symbol with the loop slicer
    logic [35:0] y_reg;

    always_ff @(posedge clk) y_reg <= in_y;

    logic signed [17:0] decided_re, decided_im;
    logic [9:0]         decided_bits;

    qam_slice slicer (
        .order(tag_order[0]),
        .y_re(y_reg[17:0]), .y_im(y_reg[35:18]),
        .d_re(decided_re), .d_im(decided_im), .bits(decided_bits)
    );

    // Flag a metric whose magnitude is below the threshold
    function automatic logic below_threshold(input llr_t value, input logic [4:0] threshold);
        automatic logic [LLR_BITS:0] magnitude = value[LLR_BITS-1] ? -{value[LLR_BITS-1], value}
                                                                    : {1'b0, value};
        return magnitude < (LLR_BITS+1)'(threshold);
    endfunction

    // Stages 1 to 6: one boundary fold and one scaling per stage and axis
    metric_t     lam  [1:5][2];
    llr_t        llr  [1:6][2][5];
    logic [9:0]  bits [1:6];
    logic [35:0] point [1:6];

    always_ff @(posedge clk) begin
        bits[1]  <= decided_bits;
        point[1] <= {decided_im, decided_re};
        for (int s = 2; s <= 6; s++) begin
            bits[s]  <= bits[s-1];
            point[s] <= point[s-1];
        end

        for (int a = 0; a < 2; a++) begin
            lam[1][a] <= metric_t'($signed(a == 0 ? y_reg[17:0] : y_reg[35:18]));
            for (int s = 2; s <= 5; s++)
                lam[s][a] <= fold(lam[s-1][a], a == 1 && tag_order[s-1][0], s - 1);
            for (int s = 2; s <= 6; s++)
                for (int i = 0; i < 5; i++)
                    llr[s][a][i] <= (i == s - 2) ? scale(lam[s-1][a], tag_order[s-1]) : llr[s-1][a][i];
        end
    end

    // Stage 7: metrics in time order and the low-confidence flag
    logic [2:0]               axis_bits [2];
    logic [10*LLR_BITS-1:0]   packed_llr;
    logic                     any_low;

    assign axis_bits[0] = 3'(bits_i(tag_order[6]));
    assign axis_bits[1] = 3'(bits_q(tag_order[6]));

    always_comb begin
        packed_llr = '0;
        any_low = 1'b0;
        for (int i = 0; i < 5; i++)
            for (int a = 0; a < 2; a++)
                if (i < int'(axis_bits[a]) && below_threshold(llr[6][a][i], low_threshold)) any_low = 1'b1;
        for (int j = 0; j < 10; j++) begin
            if (j < int'(axis_bits[0]))
                packed_llr[LLR_BITS*j +: LLR_BITS] = llr[6][0][j % 5];
            else if (j < int'(axis_bits[0]) + int'(axis_bits[1]))
                packed_llr[LLR_BITS*j +: LLR_BITS] = llr[6][1][(j - int'(axis_bits[0])) % 5];
        end
    end

    always_ff @(posedge clk) begin
        out_bits  <= bits[6];
        out_llr   <= packed_llr;
        out_low   <= any_low;
        out_point <= point[6];
        out_index <= tag_index[6];
        out_frame <= tag_frame[6];
    end

    assign out_valid = tag_valid[STAGES-1];

endmodule
