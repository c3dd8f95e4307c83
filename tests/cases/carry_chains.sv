// Carry chains for the carry trim check
module carry_chains (
    input  logic [15:0] a,
    input  logic [15:0] b,
    input  logic [8:0]  c,
    input  logic        carry_in,
    output logic [15:0] sum,
    output logic [16:0] difference,
    output logic [9:0]  odd_sum,
    output logic [14:0] sum_high,
    output logic [15:0] constant_sum,
    output logic [15:0] constant_difference,
    output logic        less,
    output logic        less_signed,
    output logic [15:0] sum_carry,
    output logic [16:0] three_sum
);
    assign sum = a + b;
    assign difference = {1'b0, a} - {1'b0, b};
    assign odd_sum = {1'b0, c} + {1'b0, a[8:0]};

    // Drop the low sum bit, so its LUT4 is not needed
    logic [15:0] wide;
    assign wide = a + b + 16'd1;
    assign sum_high = wide[15:1];

    assign constant_sum = a + 16'd13;
    assign constant_difference = 16'd1000 - b;
    assign less = a < b;
    assign less_signed = $signed(a) < $signed(b);
    assign sum_carry = a + b + {15'd0, carry_in};
    assign three_sum = {1'b0, a} + {1'b0, b} + {8'd0, c};
endmodule
