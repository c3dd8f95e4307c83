// I/Q correction

module iq_correct
    import shell_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  iq_coeffs_t  coeffs,
    input  logic        in_valid,
    input  logic [47:0] in_word,
    output logic        in_ready,
    output logic        out_valid,
    output logic [47:0] out_word,
    input  logic        out_ready
);

    logic               advance;
    logic [2:0]         valid;
    logic signed [12:0] diff_i [2], diff_q [2];
    logic signed [12:0] held_i [2];
    logic signed [15:0] gain_q, phase_q;
    logic signed [28:0] gain_product [2], phase_product [2];
    logic [11:0]        out_i [2], out_q [2];

    function automatic logic [11:0] sat12(input logic signed [17:0] value);
        if (value > 18'sd2047)       return 12'h7FF;
        else if (value < -18'sd2048) return 12'h800;
        else                         return value[11:0];
    endfunction

    // Stall every stage together
    assign advance  = !out_valid || out_ready;
    assign in_ready = advance;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)       valid <= '0;
        else if (clear)   valid <= '0;
        else if (advance) valid <= {valid[1:0], in_valid};
    end

    assign out_valid = valid[2];

    // Take the multiplier coefficients with the DC values, so that every word
    // sees one coefficient set even when the set changes under it
    always_ff @(posedge clk) begin
        if (advance) begin
            gain_q  <= coeffs.gain_q;
            phase_q <= coeffs.phase_q;
        end
    end

    for (genvar s = 0; s < 2; s++) begin : sample
        // Remove DC
        always_ff @(posedge clk) begin
            if (advance) begin
                diff_i[s] <= $signed({in_word[24*s+11], in_word[24*s +: 12]}) - 13'(coeffs.dc_i);
                diff_q[s] <= $signed({in_word[24*s+23], in_word[24*s+12 +: 12]}) - 13'(coeffs.dc_q);
            end
        end

        // Multiply
        always_ff @(posedge clk) begin
            if (advance) begin
                gain_product[s]  <= gain_q * diff_q[s];
                phase_product[s] <= phase_q * diff_i[s];
                held_i[s]        <= diff_i[s];
            end
        end

        // Round, shift and saturate
        always_ff @(posedge clk) begin
            if (advance) begin
                out_i[s] <= sat12(18'(held_i[s]));
                out_q[s]      <= sat12(18'((30'(gain_product[s]) + 30'(phase_product[s]) + 30'sd8192) >>> 14));
            end
        end

        assign out_word[24*s +: 12]      = out_i[s];
        assign out_word[24*s+12 +: 12]   = out_q[s];
    end

endmodule
