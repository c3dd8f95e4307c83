// DELAYG simulation model

`timescale 1ns / 1ps

// The delay lines up the data with the DCO after the clock network, which
// the testbenches leave out as well, so the model passes A through at once.
/* verilator lint_off UNUSEDPARAM */

module DELAYG #(
    parameter DEL_MODE = "USER_DEFINED",
    parameter integer DEL_VALUE = 0
) (
    input  wire A,
    output wire Z
);

    initial begin
        if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127)
            $fatal(1, "DELAYG model: only USER_DEFINED with DEL_VALUE 0 to 127 is modelled");
    end

    assign Z = A;

endmodule
