// DP16KD simulation model for netlists

`timescale 1ns / 1ps

// This model replaces the narrower one of tb/primitives when a synthesized
// netlist is simulated, because Yosys maps inferred memories to every width
// from 1 to 36 bits with byte enables and initial contents. The bit layout
// follows the one that Yosys assumes when it computes INITVAL: 1,024 rows of
// 18 bits, a 9-bit half per byte, and the narrow widths using 8 bits of each
// half. A 36-bit word spans two rows, written through port A and read through
// port B. Chip select decodes other than 0b000 stop the run.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */

module DP16KD (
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

    parameter DATA_WIDTH_A = 18;
    parameter DATA_WIDTH_B = 18;
    parameter REGMODE_A = "NOREG";
    parameter REGMODE_B = "NOREG";
    parameter RESETMODE = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A = "0b000";
    parameter CSDECODE_B = "0b000";
    parameter WRITEMODE_A = "NORMAL";
    parameter WRITEMODE_B = "NORMAL";
    parameter CLKAMUX = "CLKA";
    parameter CLKBMUX = "CLKB";
    parameter GSR = "ENABLED";
    parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
    parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
    parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
    parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
    parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
    parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
    parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
    parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
    parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
    parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
    parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
    parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
    parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
    parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
    parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
    parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

    localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    // Refuse the settings the model leaves out
    initial begin
        if (!(DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 || DATA_WIDTH_A == 9 ||
              DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36) ||
            !(DATA_WIDTH_B == 1 || DATA_WIDTH_B == 2 || DATA_WIDTH_B == 4 || DATA_WIDTH_B == 9 ||
              DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36))
            $fatal(1, "DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
            $fatal(1, "DP16KD model: only chip select decode 0b000 is modelled");
        if (CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD model: inverted clocks are not modelled");
        if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
            $fatal(1, "DP16KD model: reset mode %s is not modelled", RESETMODE);
    end

    wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7,
                             ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7,
                             ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
    wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

    reg [17:0] rows [0:1023];

    // Load the initial contents, 16 rows of 18 bits in 20 per INITVAL
    function [319:0] init_block;
        input integer block;
        begin
            case (block)
                'h00: init_block = INITVAL_00; 'h01: init_block = INITVAL_01; 'h02: init_block = INITVAL_02;
                'h03: init_block = INITVAL_03; 'h04: init_block = INITVAL_04; 'h05: init_block = INITVAL_05;
                'h06: init_block = INITVAL_06; 'h07: init_block = INITVAL_07; 'h08: init_block = INITVAL_08;
                'h09: init_block = INITVAL_09; 'h0A: init_block = INITVAL_0A; 'h0B: init_block = INITVAL_0B;
                'h0C: init_block = INITVAL_0C; 'h0D: init_block = INITVAL_0D; 'h0E: init_block = INITVAL_0E;
                'h0F: init_block = INITVAL_0F; 'h10: init_block = INITVAL_10; 'h11: init_block = INITVAL_11;
                'h12: init_block = INITVAL_12; 'h13: init_block = INITVAL_13; 'h14: init_block = INITVAL_14;
                'h15: init_block = INITVAL_15; 'h16: init_block = INITVAL_16; 'h17: init_block = INITVAL_17;
                'h18: init_block = INITVAL_18; 'h19: init_block = INITVAL_19; 'h1A: init_block = INITVAL_1A;
                'h1B: init_block = INITVAL_1B; 'h1C: init_block = INITVAL_1C; 'h1D: init_block = INITVAL_1D;
                'h1E: init_block = INITVAL_1E; 'h1F: init_block = INITVAL_1F; 'h20: init_block = INITVAL_20;
                'h21: init_block = INITVAL_21; 'h22: init_block = INITVAL_22; 'h23: init_block = INITVAL_23;
                'h24: init_block = INITVAL_24; 'h25: init_block = INITVAL_25; 'h26: init_block = INITVAL_26;
                'h27: init_block = INITVAL_27; 'h28: init_block = INITVAL_28; 'h29: init_block = INITVAL_29;
                'h2A: init_block = INITVAL_2A; 'h2B: init_block = INITVAL_2B; 'h2C: init_block = INITVAL_2C;
                'h2D: init_block = INITVAL_2D; 'h2E: init_block = INITVAL_2E; 'h2F: init_block = INITVAL_2F;
                'h30: init_block = INITVAL_30; 'h31: init_block = INITVAL_31; 'h32: init_block = INITVAL_32;
                'h33: init_block = INITVAL_33; 'h34: init_block = INITVAL_34; 'h35: init_block = INITVAL_35;
                'h36: init_block = INITVAL_36; 'h37: init_block = INITVAL_37; 'h38: init_block = INITVAL_38;
                'h39: init_block = INITVAL_39; 'h3A: init_block = INITVAL_3A; 'h3B: init_block = INITVAL_3B;
                'h3C: init_block = INITVAL_3C; 'h3D: init_block = INITVAL_3D; 'h3E: init_block = INITVAL_3E;
                default: init_block = INITVAL_3F;
            endcase
        end
    endfunction

    integer row_index;
    reg [319:0] block_bits;
    initial begin
        for (row_index = 0; row_index < 1024; row_index = row_index + 1) begin
            block_bits = init_block(row_index / 16);
            rows[row_index] = block_bits[(row_index % 16) * 20 +: 18];
        end
    end

    // Row of a port word; a 36-bit word starts on an even row
    function [9:0] row_of;
        input integer width;
        input [13:0] address;
        begin
            row_of = width == 36 ? {address[13:5], 1'b0} : address[13:4];
        end
    endfunction

    // Bits of the 18-bit row that a narrow port word occupies
    function [17:0] lane_mask;
        input integer width;
        input [13:0] address;
        integer first;
        begin
            case (width)
                1: first = address[3:0];
                2: first = {address[3:1], 1'b0};
                4: first = {address[3:2], 2'b00};
                default: first = {address[3], 3'b000};
            endcase
            first = 9 * (first / 8) + first % 8;
            case (width)
                1: lane_mask = 18'h1 << first;
                2: lane_mask = 18'h3 << first;
                4: lane_mask = 18'hF << first;
                9: lane_mask = 18'h1FF << first;
                default: lane_mask = 18'h3FFFF;
            endcase
        end
    endfunction

    function integer lane_shift;
        input integer width;
        input [13:0] address;
        integer first;
        begin
            case (width)
                1: first = address[3:0];
                2: first = {address[3:1], 1'b0};
                4: first = {address[3:2], 2'b00};
                default: first = {address[3], 3'b000};
            endcase
            lane_shift = width >= 18 ? 0 : 9 * (first / 8) + first % 8;
        end
    endfunction

    // Byte enables of the wide modes ride on the low address bits
    function [17:0] enable_mask;
        input integer width;
        input [13:0] address;
        input high_row;
        begin
            if (width == 18)
                enable_mask = {{9{address[1]}}, {9{address[0]}}};
            else if (width == 36)
                enable_mask = high_row ? {{9{address[3]}}, {9{address[2]}}}
                                       : {{9{address[1]}}, {9{address[0]}}};
            else
                enable_mask = 18'h3FFFF;
        end
    endfunction

    function [35:0] read_port;
        input integer width;
        input [13:0] address;
        reg [9:0] row;
        begin
            row = row_of(width, address);
            if (width == 36)
                read_port = {rows[row + 1], rows[row]};
            else
                read_port = {18'd0, (rows[row] & lane_mask(width, address)) >> lane_shift(width, address)};
        end
    endfunction

    // Written data as the port itself would read it back
    function [35:0] written_view;
        input integer width;
        input [35:0] data;
        begin
            case (width)
                1: written_view = data & 36'h1;
                2: written_view = data & 36'h3;
                4: written_view = data & 36'hF;
                9: written_view = data & 36'h1FF;
                18: written_view = data & 36'h3FFFF;
                default: written_view = data;
            endcase
        end
    endfunction

    wire write_a = CEA && WEA && select_a;
    wire write_b = CEB && WEB && select_b;
    reg [35:0] latch_a = 36'd0, register_a = 36'd0;
    reg [35:0] latch_b = 36'd0, register_b = 36'd0;
    reg [9:0] row_a, row_b;
    reg [17:0] mask_a, mask_high_a, mask_b;

    // The reset acts at the clock edge unless the asynchronous mode is set
    wire reset_edge_a = RESETMODE == "ASYNC" && RSTA;
    wire reset_edge_b = RESETMODE == "ASYNC" && RSTB;

    // Port A, or the write side of the 36-bit mode
    always @(posedge CLKA or posedge reset_edge_a) begin
        if (reset_edge_a) begin
            latch_a <= 36'd0;
            register_a <= 36'd0;
        end else begin
            if (write_a) begin
                row_a = row_of(DATA_WIDTH_A, address_a);
                if (DATA_WIDTH_A == 36) begin
                    mask_a = enable_mask(36, address_a, 1'b0);
                    mask_high_a = enable_mask(36, address_a, 1'b1);
                    rows[row_a] <= (rows[row_a] & ~mask_a) | (data_a & mask_a);
                    rows[row_a + 1] <= (rows[row_a + 1] & ~mask_high_a) | (data_b & mask_high_a);
                end else begin
                    mask_a = lane_mask(DATA_WIDTH_A, address_a) & enable_mask(DATA_WIDTH_A, address_a, 1'b0);
                    rows[row_a] <= (rows[row_a] & ~mask_a) |
                                   ((data_a << lane_shift(DATA_WIDTH_A, address_a)) & mask_a);
                end
            end
            if (CEA && select_a && DATA_WIDTH_A != 36) begin
                if (!write_a || WRITEMODE_A == "READBEFOREWRITE")
                    latch_a <= read_port(DATA_WIDTH_A, address_a);
                else if (WRITEMODE_A == "WRITETHROUGH")
                    latch_a <= written_view(DATA_WIDTH_A, {18'd0, data_a});
            end
            if (OCEA) register_a <= latch_a;
            if (RSTA) begin
                latch_a <= 36'd0;
                register_a <= 36'd0;
            end
        end
    end

    // Port B, or the read side of the 36-bit mode
    always @(posedge CLKB or posedge reset_edge_b) begin
        if (reset_edge_b) begin
            latch_b <= 36'd0;
            register_b <= 36'd0;
        end else begin
            if (write_b && !WIDE) begin
                row_b = row_of(DATA_WIDTH_B, address_b);
                mask_b = lane_mask(DATA_WIDTH_B, address_b) & enable_mask(DATA_WIDTH_B, address_b, 1'b0);
                rows[row_b] <= (rows[row_b] & ~mask_b) |
                               ((data_b << lane_shift(DATA_WIDTH_B, address_b)) & mask_b);
            end
            if (CEB && select_b) begin
                if (!write_b || WIDE || WRITEMODE_B == "READBEFOREWRITE")
                    latch_b <= read_port(DATA_WIDTH_B, address_b);
                else if (WRITEMODE_B == "WRITETHROUGH")
                    latch_b <= written_view(DATA_WIDTH_B, {18'd0, data_b});
            end
            if (OCEB) register_b <= latch_b;
            if (RSTB) begin
                latch_b <= 36'd0;
                register_b <= 36'd0;
            end
        end
    end

    wire [35:0] out_a = REGMODE_A == "OUTREG" ? register_a : latch_a;
    wire [35:0] out_b = REGMODE_B == "OUTREG" ? register_b : latch_b;

    // A 36-bit read puts its low half on the port A pins
    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} =
        DATA_WIDTH_B == 36 ? out_b[17:0] : out_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} =
        DATA_WIDTH_B == 36 ? out_b[35:18] : out_b[17:0];

endmodule
