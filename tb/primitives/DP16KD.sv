// DP16KD simulation model

`timescale 1ns / 1ps

// The model covers the way the shell uses the block: port A writes, port B
// reads, both 1 or 9 bits wide, chip select decode 0b000, with or without the
// output register on port B. Any other setting stops the run. A read of the
// word that port A writes on the same edge returns the old contents here,
// while the device leaves it undefined.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter string REGMODE_A = "NOREG",
    parameter string REGMODE_B = "NOREG",
    parameter string RESETMODE = "SYNC",
    parameter string ASYNC_RESET_RELEASE = "SYNC",
    parameter string CSDECODE_A = "0b000",
    parameter string CSDECODE_B = "0b000",
    parameter string WRITEMODE_A = "NORMAL",
    parameter string WRITEMODE_B = "NORMAL",
    parameter string GSR = "ENABLED"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
    input  wire ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
    input  wire ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    // In the 9-bit mode a word takes address bits 13:3, in the 1-bit mode 13:0
    localparam integer WIDTH = DATA_WIDTH_A;
    localparam integer WORDS = (WIDTH == 9) ? 2048 : 16384;
    localparam integer SHIFT = (WIDTH == 9) ? 3 : 0;
    localparam integer INDEX = 14 - SHIFT;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 9))
            $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (WRITEMODE_A != "NORMAL" || RESETMODE != "SYNC" || REGMODE_A != "NOREG")
            $fatal(1, "DP16KD model: port A must be a NORMAL write port with a synchronous reset");
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: only chip select decode 0b000 is modelled");
        if (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
            $fatal(1, "DP16KD model: port B register mode must be NOREG or OUTREG");
    end

    wire [17:0] data_in = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                           DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [INDEX-1:0] word_a = address_a[13:SHIFT];
    wire [INDEX-1:0] word_b = address_b[13:SHIFT];

    reg [WIDTH-1:0] memory [WORDS];
    reg [WIDTH-1:0] latch_b, register_b;

    // Start from the zero contents and outputs of a configured device
    initial begin
        for (int i = 0; i < WORDS; i++) memory[i] = '0;
        latch_b    = '0;
        register_b = '0;
    end

    // Write on port A
    always @(posedge CLKA) begin
        if (CEA && WEA && {CSA2, CSA1, CSA0} == 3'b000) memory[word_a] <= data_in[WIDTH-1:0];
    end

    // Read on port B into the output latch, then the output register
    always @(posedge CLKB) begin
        if (WEB) $fatal(1, "DP16KD model: port B writes are not modelled");
        if (RSTB)                                        latch_b <= '0;
        else if (CEB && {CSB2, CSB1, CSB0} == 3'b000)    latch_b <= memory[word_b];
        if (RSTB)      register_b <= '0;
        else if (OCEB) register_b <= latch_b;
    end

    wire [17:0] data_out = 18'(REGMODE_B == "OUTREG" ? register_b : latch_b);

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = '0;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out;

endmodule
