// MULT18X18D simulation model

`timescale 1ns / 1ps

// The model covers the plain multiply with optional input, pipeline and
// output registers on any of the four clocks. The shift inputs, the cascade
// match and the bypass mode stop the run, because no netlist of this design
// uses them. Registers start at zero, as after configuration.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */

module MULT18X18D (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9,
    input  wire SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9,
    input  wire SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
    output wire SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
    output wire SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
    output wire ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
    output wire ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
    output wire ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output wire P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output wire P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    parameter REG_INPUTA_CLK = "NONE";
    parameter REG_INPUTA_CE = "CE0";
    parameter REG_INPUTA_RST = "RST0";
    parameter REG_INPUTB_CLK = "NONE";
    parameter REG_INPUTB_CE = "CE0";
    parameter REG_INPUTB_RST = "RST0";
    parameter REG_INPUTC_CLK = "NONE";
    parameter REG_INPUTC_CE = "CE0";
    parameter REG_INPUTC_RST = "RST0";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_PIPELINE_CE = "CE0";
    parameter REG_PIPELINE_RST = "RST0";
    parameter REG_OUTPUT_CLK = "NONE";
    parameter REG_OUTPUT_CE = "CE0";
    parameter REG_OUTPUT_RST = "RST0";
    parameter CLK0_DIV = "ENABLED";
    parameter CLK1_DIV = "ENABLED";
    parameter CLK2_DIV = "ENABLED";
    parameter CLK3_DIV = "ENABLED";
    parameter HIGHSPEED_CLK = "NONE";
    parameter GSR = "ENABLED";
    parameter CAS_MATCH_REG = "FALSE";
    parameter SOURCEB_MODE = "B_SHIFT";
    parameter MULT_BYPASS = "DISABLED";
    parameter RESETMODE = "SYNC";

    // Refuse the features the model leaves out
    initial begin
        if (MULT_BYPASS != "DISABLED" || CAS_MATCH_REG != "FALSE")
            $fatal(1, "MULT18X18D model: bypass and cascade match are not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "MULT18X18D model: reset mode %s is not modelled", RESETMODE);
    end

    always @(SOURCEA or SOURCEB)
        if (SOURCEA === 1'b1 || SOURCEB === 1'b1)
            $fatal(1, "MULT18X18D model: the shift inputs are not modelled");

    // Select one of the four clocks, enables and resets by name
    function select_line;
        input [8*8-1:0] name;
        input [3:0] lines;
        begin
            case (name)
                "CLK0", "CE0", "RST0": select_line = lines[0];
                "CLK1", "CE1", "RST1": select_line = lines[1];
                "CLK2", "CE2", "RST2": select_line = lines[2];
                "CLK3", "CE3", "RST3": select_line = lines[3];
                default:               select_line = 1'b0;
            endcase
        end
    endfunction

    wire [3:0] clocks  = {CLK3, CLK2, CLK1, CLK0};
    wire [3:0] enables = {CE3, CE2, CE1, CE0};
    wire [3:0] resets  = {RST3, RST2, RST1, RST0};

    wire [17:0] a_pins = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_pins = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // Input registers carry the sign control with the operand
    wire a_clock = select_line(REG_INPUTA_CLK, clocks);
    wire a_enable = select_line(REG_INPUTA_CE, enables);
    wire a_reset = select_line(REG_INPUTA_RST, resets);
    wire b_clock = select_line(REG_INPUTB_CLK, clocks);
    wire b_enable = select_line(REG_INPUTB_CE, enables);
    wire b_reset = select_line(REG_INPUTB_RST, resets);
    wire pipe_clock = select_line(REG_PIPELINE_CLK, clocks);
    wire pipe_enable = select_line(REG_PIPELINE_CE, enables);
    wire pipe_reset = select_line(REG_PIPELINE_RST, resets);
    wire out_clock = select_line(REG_OUTPUT_CLK, clocks);
    wire out_enable = select_line(REG_OUTPUT_CE, enables);
    wire out_reset = select_line(REG_OUTPUT_RST, resets);

    reg [18:0] a_held = 19'd0;
    reg [18:0] b_held = 19'd0;
    reg [35:0] pipe_held = 36'd0;
    reg [35:0] out_held = 36'd0;

    wire [18:0] a_word = REG_INPUTA_CLK == "NONE" ? {SIGNEDA, a_pins} : a_held;
    wire [18:0] b_word = REG_INPUTB_CLK == "NONE" ? {SIGNEDB, b_pins} : b_held;

    // Multiply with each operand extended by its own sign control
    wire [35:0] a_wide = {{18{a_word[18] & a_word[17]}}, a_word[17:0]};
    wire [35:0] b_wide = {{18{b_word[18] & b_word[17]}}, b_word[17:0]};
    wire [35:0] product = a_wide * b_wide;

    wire [35:0] piped = REG_PIPELINE_CLK == "NONE" ? product : pipe_held;

    // Registers, with the reset taking priority over the enable
    generate
        if (RESETMODE == "ASYNC") begin : async_registers
            always @(posedge a_clock or posedge a_reset)
                if (a_reset) a_held <= 19'd0;
                else if (a_enable) a_held <= {SIGNEDA, a_pins};
            always @(posedge b_clock or posedge b_reset)
                if (b_reset) b_held <= 19'd0;
                else if (b_enable) b_held <= {SIGNEDB, b_pins};
            always @(posedge pipe_clock or posedge pipe_reset)
                if (pipe_reset) pipe_held <= 36'd0;
                else if (pipe_enable) pipe_held <= product;
            always @(posedge out_clock or posedge out_reset)
                if (out_reset) out_held <= 36'd0;
                else if (out_enable) out_held <= piped;
        end else begin : sync_registers
            always @(posedge a_clock)
                if (a_reset) a_held <= 19'd0;
                else if (a_enable) a_held <= {SIGNEDA, a_pins};
            always @(posedge b_clock)
                if (b_reset) b_held <= 19'd0;
                else if (b_enable) b_held <= {SIGNEDB, b_pins};
            always @(posedge pipe_clock)
                if (pipe_reset) pipe_held <= 36'd0;
                else if (pipe_enable) pipe_held <= product;
            always @(posedge out_clock)
                if (out_reset) out_held <= 36'd0;
                else if (out_enable) out_held <= piped;
        end
    endgenerate

    wire [35:0] result = REG_OUTPUT_CLK == "NONE" ? piped : out_held;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;
    assign SIGNEDP = a_word[18] | b_word[18];

    // Register outputs for the cascade are left at zero
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9,
            SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = 18'd0;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9,
            SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = 18'd0;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9,
            ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a_word[17:0];
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9,
            ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b_word[17:0];
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9,
            ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'd0;

endmodule
