// LMS sign product table

module trk_sign_product (
    input  logic               clk,
    input  logic signed [5:0]  error_a,
    input  logic [3:0]         weight_a,
    input  logic signed [5:0]  error_b,
    input  logic [3:0]         weight_b,
    output logic signed [9:0]  product_a,
    output logic signed [9:0]  product_b
);

    typedef logic signed [9:0] table_t [1024];

    function automatic table_t products();
        table_t values;
        for (int i = 0; i < 1024; i++)
            values[i] = 10'(int'(signed'(6'(i >> 4))) * (i & 15));
        return values;
    endfunction

    // Hold every product of a 6-bit error and a 4-bit table value in one
    // block RAM, read through both ports
    logic signed [9:0] rom [1024] = products();

    always_ff @(posedge clk) begin
        product_a <= rom[{error_a, weight_a}];
        product_b <= rom[{error_b, weight_b}];
    end

endmodule
