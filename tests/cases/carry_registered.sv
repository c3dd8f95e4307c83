// Registered carry chains for the trim proof
module carry_registered (
    input  logic         clk,
    input  logic [15:0]  a,
    input  logic [15:0]  b,
    input  logic [8:0]   c,
    input  logic         carry_in,
    output logic [124:0] results
);
    logic [15:0]  a_q, b_q;
    logic [8:0]   c_q;
    logic         carry_q;
    logic [124:0] sums;

    always_ff @(posedge clk) begin
        a_q <= a;
        b_q <= b;
        c_q <= c;
        carry_q <= carry_in;
        results <= sums;
    end

    carry_chains chains (
        .a(a_q), .b(b_q), .c(c_q), .carry_in(carry_q),
        .sum(sums[15:0]), .difference(sums[32:16]), .odd_sum(sums[42:33]), .sum_high(sums[57:43]),
        .constant_sum(sums[73:58]), .constant_difference(sums[89:74]), .less(sums[90]),
        .less_signed(sums[91]), .sum_carry(sums[107:92]), .three_sum(sums[124:108])
    );
endmodule
