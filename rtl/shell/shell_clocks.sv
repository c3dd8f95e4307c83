// Shell clock generation

// Unused PLL outputs are left open
/* verilator lint_off PINCONNECTEMPTY */

module shell_clocks (
    input  logic ref_clk,
    output logic core_clk,
    output logic eth_clk,
    output logic eth_clk90,
    output logic bus_clk,
    output logic sdram_clk,
    output logic sdram_clk_shifted,
    output logic pll_a_lock,
    output logic pll_b_lock
);

    // PLL A, VCO 750 MHz, feedback from CLKOP
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "75" *)
    (* FREQUENCY_PIN_CLKOS = "125" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* FREQUENCY_PIN_CLKOS3 = "50" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKFB_DIV(3),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(10),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(5),
        .CLKOS_FPHASE(0),
        // Shift CLKOS2 by 1.5 VCO periods (2 ns, 90 degrees at 125 MHz).
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(6),
        .CLKOS2_FPHASE(4),
        .CLKOS3_ENABLE("ENABLED"),
        .CLKOS3_DIV(15),
        .CLKOS3_CPHASE(5),
        .CLKOS3_FPHASE(0)
    ) pll_a (
        .CLKI(ref_clk),
        .CLKFB(core_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(core_clk),
        .CLKOS(eth_clk),
        .CLKOS2(eth_clk90),
        .CLKOS3(bus_clk),
        .LOCK(pll_a_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    // PLL B, VCO 533.33 MHz, feedback from CLKOP
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "133.333333" *)
    (* FREQUENCY_PIN_CLKOS = "133.333333" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(3),
        .CLKFB_DIV(16),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(4),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        // Delay CLKOS by 1.5 VCO periods (2.81 ns, 135 degrees), which
        // balances command setup and read setup at the SDRAM pins.
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(4),
        .CLKOS_CPHASE(3),
        .CLKOS_FPHASE(4),
        .CLKOS2_ENABLE("DISABLED"),
        .CLKOS3_ENABLE("DISABLED")
    ) pll_b (
        .CLKI(ref_clk),
        .CLKFB(sdram_clk),
        .PHASESEL1(1'b0),
        .PHASESEL0(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .STDBY(1'b0),
        .PLLWAKESYNC(1'b0),
        .RST(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .CLKOP(sdram_clk),
        .CLKOS(sdram_clk_shifted),
        .CLKOS2(),
        .CLKOS3(),
        .LOCK(pll_b_lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

endmodule

/* verilator lint_on PINCONNECTEMPTY */
