// EHXPLLL simulation model

`timescale 1ns / 1ps

// This is timed behavioural code, and most ports and parameters only
// configure features that the model does not reproduce.
/* verilator lint_off BLKSEQ */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module EHXPLLL #(
    parameter integer CLKI_DIV = 1,
    parameter integer CLKFB_DIV = 1,
    parameter integer CLKOP_DIV = 8,
    parameter integer CLKOS_DIV = 8,
    parameter integer CLKOS2_DIV = 8,
    parameter integer CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter integer CLKOP_CPHASE = 0,
    parameter integer CLKOS_CPHASE = 0,
    parameter integer CLKOS2_CPHASE = 0,
    parameter integer CLKOS3_CPHASE = 0,
    parameter integer CLKOP_FPHASE = 0,
    parameter integer CLKOS_FPHASE = 0,
    parameter integer CLKOS2_FPHASE = 0,
    parameter integer CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter integer CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter integer CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLLRST_ENA = "DISABLED",
    parameter PLL_LOCK_MODE = 0,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLL_LOCK_DELAY = 200,
    parameter INTFB_WAKE = "DISABLED"
) (
    input  wire CLKI,
    input  wire CLKFB,
    input  wire PHASESEL1,
    input  wire PHASESEL0,
    input  wire PHASEDIR,
    input  wire PHASESTEP,
    input  wire PHASELOADREG,
    input  wire STDBY,
    input  wire PLLWAKESYNC,
    input  wire RST,
    input  wire ENCLKOP,
    input  wire ENCLKOS,
    input  wire ENCLKOS2,
    input  wire ENCLKOS3,
    output reg  CLKOP,
    output reg  CLKOS,
    output reg  CLKOS2,
    output reg  CLKOS3,
    output reg  LOCK,
    output reg  INTLOCK,
    output wire REFCLK,
    output wire CLKINTFB
);

    // Cycles of a steady reference before LOCK rises. The silicon takes
    // milliseconds, which would only slow the testbench down.
    localparam integer LOCK_CYCLES = 64;

    realtime last_edge = 0;
    realtime in_period = 0;
    realtime vco_period = 0;
    integer  steady = 0;
    reg      running = 1'b0;

    assign REFCLK   = CLKI;
    assign CLKINTFB = CLKOP;

    initial begin
        CLKOP   = 1'b0;
        CLKOS   = 1'b0;
        CLKOS2  = 1'b0;
        CLKOS3  = 1'b0;
        LOCK    = 1'b0;
        INTLOCK = 1'b0;
    end

    // Measure the reference and lock to it
    always @(posedge CLKI) begin
        if (last_edge > 0) begin
            if (in_period > 0 && ($realtime - last_edge) < in_period * 1.01
                              && ($realtime - last_edge) > in_period * 0.99)
                steady = steady + 1;
            else
                steady = 0;
            in_period = $realtime - last_edge;
        end
        last_edge = $realtime;

        if (RST || STDBY) begin
            running = 1'b0;
            LOCK    = 1'b0;
        end else if (!running && steady >= LOCK_CYCLES) begin
            vco_period = in_period * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);
            running    = 1'b1;
            LOCK       = 1'b1;
        end
        INTLOCK = LOCK;
    end

    // Drop lock when the reference stops
    always begin
        if (running && in_period > 0) begin
            #(in_period * 4);
            if ($realtime - last_edge > in_period * 3) begin
                running = 1'b0;
                LOCK    = 1'b0;
                INTLOCK = 1'b0;
                steady  = 0;
            end
        end else begin
            #10;
        end
    end

    // Generate one output
    task automatic generate_output(input integer divider, input integer cphase,
                                   input integer fphase, input integer which);
        realtime offset, half;
        forever begin
            wait (running);
            half   = vco_period * divider / 2.0;
            offset = vco_period * ((cphase - CLKOP_CPHASE) + (fphase - CLKOP_FPHASE) / 8.0);
            while (offset < 0) offset = offset + 2.0 * half;
            #(offset);
            while (running) begin
                set_output(which, 1'b1);
                #(half);
                set_output(which, 1'b0);
                #(half);
            end
        end
    endtask

    task automatic set_output(input integer which, input reg value);
        case (which)
            0: CLKOP  = value;
            1: CLKOS  = value;
            2: CLKOS2 = value;
            default: CLKOS3 = value;
        endcase
    endtask

    initial if (CLKOP_ENABLE == "ENABLED")  generate_output(CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE,  0);
    initial if (CLKOS_ENABLE == "ENABLED")  generate_output(CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE,  1);
    initial if (CLKOS2_ENABLE == "ENABLED") generate_output(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE, 2);
    initial if (CLKOS3_ENABLE == "ENABLED") generate_output(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE, 3);

endmodule
