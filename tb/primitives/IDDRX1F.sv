// IDDRX1F simulation model

`timescale 1ns / 1ps

module IDDRX1F (
    input  wire D,
    input  wire SCLK,
    input  wire RST,
    output reg  Q0,
    output reg  Q1
);

    reg rise_bit;
    reg fall_bit;

    // Capture on both edges
    always @(posedge SCLK or posedge RST) begin
        if (RST) rise_bit <= 1'b0;
        else     rise_bit <= D;
    end

    always @(negedge SCLK or posedge RST) begin
        if (RST) fall_bit <= 1'b0;
        else     fall_bit <= D;
    end

    // Present the pair on the next rising edge
    always @(posedge SCLK or posedge RST) begin
        if (RST) begin
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            Q0 <= rise_bit;
            Q1 <= fall_bit;
        end
    end

endmodule
