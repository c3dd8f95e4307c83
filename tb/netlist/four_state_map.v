// Flat cell map for the four-state run

// LUTs and carry cells become the gates of their installed models, so that
// Icarus compiles one flat module instead of a hundred thousand instances.
// The LUTs keep the mux tree of the model, whose unknown select passes a
// value on which both halves agree. Flip-flops become the primitives of
// four_state_cells.v.

module LUT4 (input A, B, C, D, output Z);
    parameter [15:0] INIT = 16'h0000;

    wire [7:0] s3 = D ? INIT[15:8] : INIT[7:0];
    wire [3:0] s2 = C ? s3[7:4] : s3[3:0];
    wire [1:0] s1 = B ? s2[3:2] : s2[1:0];
    assign Z = A ? s1[1] : s1[0];
endmodule

module CCU2C (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
    parameter [15:0] INIT0 = 16'h0000;
    parameter [15:0] INIT1 = 16'h0000;
    parameter INJECT1_0 = "YES";
    parameter INJECT1_1 = "YES";

    // Look up both halves
    wire [7:0] a3 = D0 ? INIT0[15:8] : INIT0[7:0];
    wire [3:0] a2 = C0 ? a3[7:4] : a3[3:0];
    wire [1:0] a1 = B0 ? a2[3:2] : a2[1:0];
    wire lut4_0 = A0 ? a1[1] : a1[0];
    wire [1:0] a0 = B0 ? INIT0[3:2] : INIT0[1:0];
    wire lut2_0 = A0 ? a0[1] : a0[0];

    wire [7:0] b3 = D1 ? INIT1[15:8] : INIT1[7:0];
    wire [3:0] b2 = C1 ? b3[7:4] : b3[3:0];
    wire [1:0] b1 = B1 ? b2[3:2] : b2[1:0];
    wire lut4_1 = A1 ? b1[1] : b1[0];
    wire [1:0] b0 = B1 ? INIT1[3:2] : INIT1[1:0];
    wire lut2_1 = A1 ? b0[1] : b0[0];

    // Carry through both halves
    wire gated_cin_0 = INJECT1_0 == "YES" ? 1'b0 : CIN;
    wire gated_lut2_0 = INJECT1_0 == "YES" ? 1'b0 : lut2_0;
    wire cout_0 = (~lut4_0 & gated_lut2_0) | (lut4_0 & CIN);
    assign S0 = lut4_0 ^ gated_cin_0;

    wire gated_cin_1 = INJECT1_1 == "YES" ? 1'b0 : cout_0;
    wire gated_lut2_1 = INJECT1_1 == "YES" ? 1'b0 : lut2_1;
    assign COUT = (~lut4_1 & gated_lut2_1) | (lut4_1 & cout_0);
    assign S1 = lut4_1 ^ gated_cin_1;
endmodule

// The start value is the configuration value (REGSET), as the device loads
// it. With X_START a flip-flop that has a set or reset input starts unknown
// instead, so that only its reset can make it known.
module TRELLIS_FF (input CLK, LSR, CE, DI, M, output Q);
    parameter GSR = "ENABLED";
    parameter [127:0] CEMUX = "1";
    parameter CLKMUX = "CLK";
    parameter LSRMUX = "LSR";
    parameter SRMODE = "LSR_OVER_CE";
    parameter REGSET = "RESET";
    parameter [127:0] LSRMODE = "LSR";

    parameter _TECHMAP_CONSTMSK_LSR_ = 1'b0;
    parameter _TECHMAP_CONSTVAL_LSR_ = 1'bx;

    localparam SET = REGSET == "SET" ? 1'b1 : 1'b0;
    localparam RESET_TIED_OFF = _TECHMAP_CONSTMSK_LSR_ && _TECHMAP_CONSTVAL_LSR_ == (LSRMUX == "INV");

    wire _TECHMAP_FAIL_ = LSRMODE == "PRLD";

    // Select the enable, clock and reset polarity
    wire enable = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
    wire clock = CLKMUX == "INV" ? ~CLK : CLK;
    wire reset = LSRMUX == "INV" ? ~LSR : LSR;

    // Pick the table of the reset kind and start value
`ifdef X_START
    localparam KNOWN_START = RESET_TIED_OFF;
`else
    localparam KNOWN_START = 1;
`endif
    localparam ASYNC = SRMODE == "ASYNC";

    generate
        if (RESET_TIED_OFF && SET)
            flop_enable_start1 flop (.clock(clock), .enable(enable), .d(DI), .q(Q));
        else if (RESET_TIED_OFF)
            flop_enable_start0 flop (.clock(clock), .enable(enable), .d(DI), .q(Q));
        else if (ASYNC && SET && KNOWN_START)
            flop_async_set_start1 flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
        else if (ASYNC && SET)
            flop_async_set_startx flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
        else if (ASYNC && KNOWN_START)
            flop_async_reset_start0 flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
        else if (ASYNC)
            flop_async_reset_startx flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
        else if (SET && KNOWN_START)
            flop_sync_set_start1 flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
        else if (SET)
            flop_sync_set_startx flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
        else if (KNOWN_START)
            flop_sync_reset_start0 flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
        else
            flop_sync_reset_startx flop (.clock(clock), .reset(reset), .enable(enable), .d(DI), .q(Q));
    endgenerate
endmodule
