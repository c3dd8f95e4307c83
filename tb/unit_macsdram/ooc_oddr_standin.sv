// ODDRX1F stand-in for out-of-context timing

// An out-of-context build has no I/O cells to hold an ODDRX1F, so this
// stand-in keeps both data inputs on fabric registers. It is never simulated
// and never used in an image.
module ODDRX1F (
    input  logic D0,
    input  logic D1,
    input  logic SCLK,
    input  logic RST,
    output logic Q
);

    logic first_bit, second_bit;

    always_ff @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first_bit  <= 1'b0;
            second_bit <= 1'b0;
        end else begin
            first_bit  <= D0;
            second_bit <= D1;
        end
    end

    assign Q = first_bit ^ second_bit;

endmodule
