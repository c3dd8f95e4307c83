// Receive shell

module rx_shell
    import shell_pkg::*;
(
    input  logic             ref_clk,
    input  logic             reset_n,
    output logic [3:0]       led,

    input  logic             adc0_dco,
    input  logic [11:0]      adc0_data,
    output logic             adc0_sclk,
    inout  wire              adc0_sdio,
    output logic             adc0_cs_n,
    output logic             adc0_pdwn,

    input  logic             adc1_dco,
    input  logic [11:0]      adc1_data,
    output logic             adc1_sclk,
    inout  wire              adc1_sdio,
    output logic             adc1_cs_n,
    output logic             adc1_pdwn,

    output logic             sdram_ck,
    output logic             sdram_cke,
    output logic             sdram_cs_n,
    output logic             sdram_ras_n,
    output logic             sdram_cas_n,
    output logic             sdram_we_n,
    output logic [1:0]       sdram_ba,
    output logic [12:0]      sdram_a,
    output logic [3:0]       sdram_dqm,
    inout  wire  [31:0]      sdram_dq,

    output logic             rgmii_txc,
    output logic             rgmii_tx_ctl,
    output logic [3:0]       rgmii_txd,
    output logic             phy_mdc,
    inout  wire              phy_mdio,
    output logic             phy_rst_n,

    input  logic             qspi_sck,
    input  logic             qspi_cs_n,
    inout  wire  [3:0]       qspi_io,
    output logic             host_irq_n,

    output logic             core_clk,
    output logic             core_rst_n,
    output logic [1:0]       chain_valid,
    output logic [1:0][47:0] chain_word,
    input  logic [1:0]       chain_ready,
    output logic [1:0]       chain_fault,
    output logic             creg_wr,
    output logic             creg_rd,
    output logic [7:0]       creg_addr,
    output logic [31:0]      creg_wdata,
    input  logic             creg_ack,
    input  logic [31:0]      creg_rdata,
    input  logic             pay_valid,
    input  logic [15:0]      pay_data,
    input  logic             pay_pair,
    input  logic             pay_break,
    output logic             pay_ready,
    input  logic             cap_valid,
    input  logic [43:0]      cap_record,
    input  logic [15:0]      core_status,
    input  logic             core_irq
);

    logic       eth_clk, eth_clk90, bus_clk, sdram_clk, sdram_clk_shifted;
    logic       pll_a_lock, pll_b_lock;
    logic       por_n;
    logic       eth_rst_n, bus_rst_n, bus_active, sdram_rst_n;
    logic [1:0] adc_clk, adc_rst_n, adc_por_n;
    logic [1:0] adc_hold, adc_running, adc_overflow, chain_in_reset;
    logic [15:0] adc_rate [2];
    logic [4:0] soft_reset;
    logic       eth_reset_request, eth_reset_ready;
    logic       bus_reset_request;
    logic [3:0] flag_clear;
    logic       flag_clear_toggle;
    logic [3:0] flags_ref;
    logic [1:0] pll_locked_ref;
    logic [19:0] stop_cycles, stable_cycles;
    iq_coeffs_t iq_coeffs [2];
    logic       iq_update_toggle;

    logic        host_start, host_write, host_done, host_error;
    logic [15:0] host_addr;
    logic [31:0] host_wdata, host_rdata;

    logic        ereg_wr, ereg_rd, ereg_ack, ereg_error;
    logic [6:0]  ereg_addr;
    logic [31:0] ereg_wdata, ereg_rdata;
    logic        sreg_wr, sreg_rd, sreg_ack, sreg_error;
    logic [6:0]  sreg_addr;
    logic [31:0] sreg_wdata, sreg_rdata;
    logic        breg_wr, breg_rd, breg_ack, breg_error;
    logic [31:0] breg_rdata;

    logic [1:0]  adc_sclk, adc_cs_n, adc_pdwn, adc_sdio_out, adc_sdio_oe, adc_sdio_in;
    logic [11:0] adc_data [2];

    // Clocks and resets
    shell_clocks clocks (
        .ref_clk, .core_clk, .eth_clk, .eth_clk90, .bus_clk,
        .sdram_clk, .sdram_clk_shifted, .pll_a_lock, .pll_b_lock
    );

    assign adc_clk = {adc1_dco, adc0_dco};

    shell_resets resets (
        .ref_clk, .reset_n, .pll_a_lock, .pll_b_lock,
        .core_clk, .eth_clk, .bus_clk, .sdram_clk, .adc_clk,
        .soft_reset, .bus_reset_request, .adc_hold, .adc_running,
        .flag_clear, .flag_clear_toggle,
        .eth_reset_ready, .eth_reset_request,
        .por_n, .core_rst_n, .eth_rst_n, .bus_rst_n, .bus_active, .sdram_rst_n, .adc_rst_n, .adc_por_n,
        .flags_ref, .pll_locked_ref
    );

    // ADC chains
    assign adc_data[0] = adc0_data;
    assign adc_data[1] = adc1_data;

    for (genvar j = 0; j < 2; j++) begin : chain
        adc_chain adc (
            .adc_clk(adc_clk[j]), .adc_rst_n(adc_rst_n[j]), .adc_data(adc_data[j]),
            .core_clk, .core_rst_n, .bus_rst_n,
            .coeffs(iq_coeffs[j]), .coeffs_toggle(iq_update_toggle),
            .chain_valid(chain_valid[j]), .chain_word(chain_word[j]),
            .chain_ready(chain_ready[j]), .chain_fault(chain_fault[j]),
            .in_reset(chain_in_reset[j]), .overflow(adc_overflow[j])
        );

        clock_monitor monitor (
            .adc_clk(adc_clk[j]), .adc_por_n(adc_por_n[j]),
            .bus_clk, .bus_rst_n,
            .stop_cycles, .stable_cycles,
            .running(adc_running[j]), .hold(adc_hold[j]), .rate(adc_rate[j])
        );
    end

    // Host port and register bus
    qspi_port host (
        .qspi_sck, .qspi_cs_n, .qspi_io, .por_n,
        .bus_clk, .bus_active,
        .host_start, .host_write, .host_addr, .host_wdata,
        .host_done, .host_error, .host_rdata
    );

    shell_regs regs (
        .bus_clk, .bus_rst_n,
        .host_start, .host_write, .host_addr, .host_wdata,
        .host_done, .host_error, .host_rdata,
        .core_clk, .core_rst_n,
        .creg_wr, .creg_rd, .creg_addr, .creg_wdata, .creg_ack, .creg_rdata,
        .core_status, .core_irq,
        .eth_clk, .eth_rst_n,
        .ereg_wr, .ereg_rd, .ereg_addr, .ereg_wdata,
        .ereg_ack, .ereg_error, .ereg_rdata,
        .sdram_clk, .sdram_rst_n,
        .sreg_wr, .sreg_rd, .sreg_addr, .sreg_wdata,
        .sreg_ack, .sreg_error, .sreg_rdata,
        .breg_wr, .breg_rd, .breg_ack, .breg_error, .breg_rdata,
        .soft_reset, .bus_reset_request, .flag_clear, .flag_clear_toggle,
        .flags_ref, .pll_locked_ref, .adc_rst_n,
        .adc_running, .adc_hold, .adc_overflow, .chain_in_reset, .adc_rate,
        .stop_cycles, .stable_cycles,
        .iq_coeffs, .iq_update_toggle,
        .adc_sclk, .adc_cs_n, .adc_pdwn, .adc_sdio_out, .adc_sdio_oe, .adc_sdio_in,
        .led, .host_irq_n
    );

    // ADC control pins
    assign adc0_sclk = adc_sclk[0];
    assign adc0_cs_n = adc_cs_n[0];
    assign adc0_pdwn = adc_pdwn[0];
    assign adc0_sdio = adc_sdio_oe[0] ? adc_sdio_out[0] : 1'bz;
    assign adc1_sclk = adc_sclk[1];
    assign adc1_cs_n = adc_cs_n[1];
    assign adc1_pdwn = adc_pdwn[1];
    assign adc1_sdio = adc_sdio_oe[1] ? adc_sdio_out[1] : 1'bz;
    assign adc_sdio_in = {adc1_sdio, adc0_sdio};

    // Payload and MAC
    mac_top mac (
        .core_clk, .core_rst_n,
        .pay_valid, .pay_data, .pay_pair, .pay_break, .pay_ready,
        .eth_clk, .eth_clk90, .eth_rst_n,
        .reset_request(eth_reset_request), .reset_ready(eth_reset_ready),
        .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
        .phy_mdc, .phy_mdio, .phy_rst_n,
        .xreg_wr(ereg_wr), .xreg_rd(ereg_rd), .xreg_addr(ereg_addr), .xreg_wdata(ereg_wdata),
        .xreg_ack(ereg_ack), .xreg_error(ereg_error), .xreg_rdata(ereg_rdata)
    );

    // Capture and SDRAM
    capture_top capture (
        .core_clk, .core_rst_n,
        .cap_valid, .cap_record,
        .sdram_clk, .sdram_clk_shifted, .sdram_rst_n,
        .sdram_ck, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
        .xreg_wr(sreg_wr), .xreg_rd(sreg_rd), .xreg_addr(sreg_addr), .xreg_wdata(sreg_wdata),
        .xreg_ack(sreg_ack), .xreg_error(sreg_error), .xreg_rdata(sreg_rdata),
        .bus_clk, .bus_rst_n,
        .breg_wr, .breg_rd, .breg_ack, .breg_error, .breg_rdata
    );

endmodule
