// Cell sample for the flat map check

// Every flip-flop mode that the map handles, a few LUTs and carry chains.
// All cells take the inputs directly, so that no value passes from one
// flip-flop to another within a time step.
module four_state_sample (input [15:0] in, output [87:0] out);

    // Flip-flops: sync or async, reset or set, four enable modes, both clock
    // and reset polarities
    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_flop
            TRELLIS_FF #(
                .GSR("DISABLED"),
                .SRMODE(i[0] ? "ASYNC" : "LSR_OVER_CE"),
                .REGSET(i[1] ? "SET" : "RESET"),
                .CEMUX(i[3:2] == 0 ? "1" : i[3:2] == 1 ? "CE" : i[3:2] == 2 ? "INV" : "0"),
                .CLKMUX(i[4] ? "INV" : "CLK"),
                .LSRMUX(i[5] ? "INV" : "LSR")
            ) flop (.CLK(in[i % 2]), .LSR(in[2 + i % 2]), .CE(in[4 + i % 3]), .DI(in[7 + i % 3]), .M(1'b0), .Q(out[i]));
        end

        // Flip-flops whose reset is tied off
        for (i = 0; i < 8; i = i + 1) begin : g_plain
            TRELLIS_FF #(
                .GSR("DISABLED"),
                .SRMODE(i[0] ? "ASYNC" : "LSR_OVER_CE"),
                .REGSET(i[1] ? "SET" : "RESET"),
                .CEMUX(i[2] ? "CE" : "1"),
                .LSRMUX("LSR")
            ) flop (.CLK(in[i % 2]), .LSR(1'b0), .CE(in[5]), .DI(in[8]), .M(1'b0), .Q(out[64 + i]));
        end
    endgenerate

    // LUTs with a spread of functions
    LUT4 #(.INIT(16'h8000)) lut_and (.A(in[9]), .B(in[10]), .C(in[11]), .D(in[12]), .Z(out[72]));
    LUT4 #(.INIT(16'hFFFE)) lut_or (.A(in[9]), .B(in[10]), .C(in[11]), .D(in[12]), .Z(out[73]));
    LUT4 #(.INIT(16'h6996)) lut_xor (.A(in[9]), .B(in[10]), .C(in[11]), .D(in[12]), .Z(out[74]));
    LUT4 #(.INIT(16'hCACA)) lut_mux (.A(in[13]), .B(in[9]), .C(in[10]), .D(in[11]), .Z(out[75]));
    LUT4 #(.INIT(16'h5555)) lut_not (.A(in[9]), .B(in[10]), .C(in[11]), .D(in[12]), .Z(out[76]));
    LUT4 #(.INIT(16'h1E4B)) lut_mixed (.A(in[14]), .B(in[13]), .C(in[12]), .D(in[11]), .Z(out[77]));
    LUT4 #(.INIT(16'hF0F0)) lut_wire (.A(in[9]), .B(in[10]), .C(in[11]), .D(in[12]), .Z(out[78]));
    LUT4 #(.INIT(16'h0000)) lut_zero (.A(in[9]), .B(in[10]), .C(in[11]), .D(in[12]), .Z(out[79]));

    // Carry chains: an adder with carry in, and one that injects its carry
    wire carry_0, carry_1, carry_2;
    CCU2C #(.INIT0(16'h9666), .INIT1(16'h9666), .INJECT1_0("NO"), .INJECT1_1("NO"))
        add_low (.CIN(in[15]), .A0(in[9]), .B0(in[10]), .C0(1'b0), .D0(1'b1), .A1(in[11]), .B1(in[12]),
                 .C1(1'b0), .D1(1'b1), .S0(out[80]), .S1(out[81]), .COUT(carry_0));
    CCU2C #(.INIT0(16'h6AAA), .INIT1(16'h9A5C), .INJECT1_0("NO"), .INJECT1_1("NO"))
        add_high (.CIN(carry_0), .A0(in[13]), .B0(in[14]), .C0(in[9]), .D0(in[10]), .A1(in[11]),
                  .B1(in[12]), .C1(in[13]), .D1(in[14]), .S0(out[82]), .S1(out[83]), .COUT(carry_1));
    CCU2C #(.INIT0(16'h3C3C), .INIT1(16'hA5A5), .INJECT1_0("YES"), .INJECT1_1("NO"))
        inject (.CIN(carry_1), .A0(in[9]), .B0(in[10]), .C0(in[11]), .D0(in[12]), .A1(in[13]),
                .B1(in[14]), .C1(in[15]), .D1(in[9]), .S0(out[84]), .S1(out[85]), .COUT(carry_2));
    CCU2C #(.INIT0(16'hC33C), .INIT1(16'h0FF0), .INJECT1_0("NO"), .INJECT1_1("YES"))
        inject_high (.CIN(carry_2), .A0(in[10]), .B0(in[11]), .C0(in[12]), .D0(in[13]), .A1(in[14]),
                     .B1(in[15]), .C1(in[9]), .D1(in[10]), .S0(out[86]), .S1(out[87]), .COUT());

endmodule
