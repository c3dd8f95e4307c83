// Sine and cosine table

module trk_sincos (
    input  logic        clk,
    input  logic [9:0]  angle,
    output logic [16:0] cos_value,
    output logic [16:0] sin_value
);

    typedef logic [16:0] table_t [1024];

    // Sample the first quadrant at half-step offsets, so that sin at index i
    // equals cos at index ~i and the fold needs no adder
    function automatic table_t quarter_wave();
        table_t values;
        for (int i = 0; i < 1024; i++)
            values[i] = 17'($rtoi($floor(131071.0 * $sin((real'(i) + 0.5) * 3.14159265358979323846 / 2048.0) + 0.5)));
        return values;
    endfunction

    logic [16:0] rom [1024] = quarter_wave();

    // Read both ports of one block RAM
    always_ff @(posedge clk) begin
        sin_value <= rom[angle];
        cos_value <= rom[~angle];
    end

endmodule
