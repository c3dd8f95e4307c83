// Block RAM with a registered read port

// Read data appears on the second read clock edge after the address, from the
// output register of the block. That register takes 0.8 ns from the clock
// instead of the 5 ns of the bare array output, which would otherwise limit
// every 125 MHz path that starts at a block RAM.
module block_ram #(
    parameter int WIDTH = 9,
    localparam int SHIFT = (WIDTH == 9) ? 3 : 0,
    localparam int ADDR_WIDTH = 14 - SHIFT
) (
    input  logic                  write_clk,
    input  logic                  write_enable,
    input  logic [ADDR_WIDTH-1:0] write_address,
    input  logic [WIDTH-1:0]      write_data,

    input  logic                  read_clk,
    input  logic [ADDR_WIDTH-1:0] read_address,
    output logic [WIDTH-1:0]      read_data
);

    logic [17:0] data_in, data_out, port_a_out;
    logic [13:0] address_a, address_b;

    assign data_in   = 18'(write_data);
    assign address_a = 14'(write_address) << SHIFT;
    assign address_b = 14'(read_address) << SHIFT;
    assign read_data = data_out[WIDTH-1:0];

    logic unused;
    assign unused = &{1'b0, port_a_out, data_out};

    DP16KD #(
        .DATA_WIDTH_A(WIDTH),
        .DATA_WIDTH_B(WIDTH),
        .REGMODE_A("NOREG"),
        .REGMODE_B("OUTREG"),
        .RESETMODE("SYNC"),
        .CSDECODE_A("0b000"),
        .CSDECODE_B("0b000"),
        .WRITEMODE_A("NORMAL"),
        .WRITEMODE_B("NORMAL")
    ) ram (
        .DIA17(data_in[17]), .DIA16(data_in[16]), .DIA15(data_in[15]), .DIA14(data_in[14]),
        .DIA13(data_in[13]), .DIA12(data_in[12]), .DIA11(data_in[11]), .DIA10(data_in[10]),
        .DIA9(data_in[9]), .DIA8(data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]),
        .DIA5(data_in[5]), .DIA4(data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]),
        .DIA1(data_in[1]), .DIA0(data_in[0]),
        .ADA13(address_a[13]), .ADA12(address_a[12]), .ADA11(address_a[11]), .ADA10(address_a[10]),
        .ADA9(address_a[9]), .ADA8(address_a[8]), .ADA7(address_a[7]), .ADA6(address_a[6]),
        .ADA5(address_a[5]), .ADA4(address_a[4]), .ADA3(address_a[3]), .ADA2(address_a[2]),
        .ADA1(address_a[1]), .ADA0(address_a[0]),
        .CEA(1'b1), .OCEA(1'b1), .CLKA(write_clk), .WEA(write_enable), .RSTA(1'b0),
        .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
        .DOA17(port_a_out[17]), .DOA16(port_a_out[16]), .DOA15(port_a_out[15]), .DOA14(port_a_out[14]),
        .DOA13(port_a_out[13]), .DOA12(port_a_out[12]), .DOA11(port_a_out[11]), .DOA10(port_a_out[10]),
        .DOA9(port_a_out[9]), .DOA8(port_a_out[8]), .DOA7(port_a_out[7]), .DOA6(port_a_out[6]),
        .DOA5(port_a_out[5]), .DOA4(port_a_out[4]), .DOA3(port_a_out[3]), .DOA2(port_a_out[2]),
        .DOA1(port_a_out[1]), .DOA0(port_a_out[0]),
        .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0),
        .DIB13(1'b0), .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0),
        .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0),
        .DIB5(1'b0), .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0),
        .DIB1(1'b0), .DIB0(1'b0),
        .ADB13(address_b[13]), .ADB12(address_b[12]), .ADB11(address_b[11]), .ADB10(address_b[10]),
        .ADB9(address_b[9]), .ADB8(address_b[8]), .ADB7(address_b[7]), .ADB6(address_b[6]),
        .ADB5(address_b[5]), .ADB4(address_b[4]), .ADB3(address_b[3]), .ADB2(address_b[2]),
        .ADB1(address_b[1]), .ADB0(address_b[0]),
        .CEB(1'b1), .OCEB(1'b1), .CLKB(read_clk), .WEB(1'b0), .RSTB(1'b0),
        .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
        .DOB17(data_out[17]), .DOB16(data_out[16]), .DOB15(data_out[15]), .DOB14(data_out[14]),
        .DOB13(data_out[13]), .DOB12(data_out[12]), .DOB11(data_out[11]), .DOB10(data_out[10]),
        .DOB9(data_out[9]), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
        .DOB5(data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]),
        .DOB1(data_out[1]), .DOB0(data_out[0])
    );

endmodule

// Synthesis takes the primitive from this port list and its parameters from
// the instance. Lint and simulation read the model among the testbench
// primitives instead, which does not define SYNTHESIS.
`ifdef SYNTHESIS
(* blackbox *)
module DP16KD #(
    parameter integer DATA_WIDTH_A = 18,
    parameter integer DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL"
) (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
