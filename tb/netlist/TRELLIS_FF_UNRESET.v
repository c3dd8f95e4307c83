// Flip-flop without configuration value or reset

`timescale 1ns / 1ps

// The planted fault of the four-state check puts this cell in place of one
// TRELLIS_FF of a netlist copy. It ignores the set and reset input and starts
// unknown, so the check must report the pin behind it.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module TRELLIS_FF_UNRESET (input CLK, LSR, CE, DI, M, output reg Q);
    parameter GSR = "ENABLED";
    parameter [127:0] CEMUX = "1";
    parameter CLKMUX = "CLK";
    parameter LSRMUX = "LSR";
    parameter SRMODE = "LSR_OVER_CE";
    parameter REGSET = "RESET";
    parameter [127:0] LSRMODE = "LSR";

    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
    wire clock = CLKMUX == "INV" ? ~CLK : CLK;

    always @(posedge clock)
        if (enable) Q <= DI;

endmodule
