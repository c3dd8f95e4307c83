// ODDRX1F simulation model

`timescale 1ns / 1ps

module ODDRX1F (
    input  wire D0,
    input  wire D1,
    input  wire SCLK,
    input  wire RST,
    output wire Q
);

    reg first_bit;
    reg second_bit;
    reg second_late;

    // Take both bits on the rising edge
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            first_bit  <= 1'b0;
            second_bit <= 1'b0;
        end else begin
            first_bit  <= D0;
            second_bit <= D1;
        end
    end

    // Hold the second bit over the low phase
    always @(negedge SCLK or posedge RST) begin
        if (RST) second_late <= 1'b0;
        else     second_late <= second_bit;
    end

    assign Q = SCLK ? first_bit : second_late;

endmodule
