// Receive FPGA top level

module triller_top #(
    parameter int SHORT_HOP = 0
) (
    input  logic        ref_clk,
    input  logic        reset_n,
    output logic [3:0]  led,

    input  logic        adc0_dco,
    input  logic [11:0] adc0_data,
    output logic        adc0_sclk,
    inout  wire         adc0_sdio,
    output logic        adc0_cs_n,
    output logic        adc0_pdwn,

    input  logic        adc1_dco,
    input  logic [11:0] adc1_data,
    output logic        adc1_sclk,
    inout  wire         adc1_sdio,
    output logic        adc1_cs_n,
    output logic        adc1_pdwn,

    output logic        sdram_ck,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_rst_n,

    input  logic        qspi_sck,
    input  logic        qspi_cs_n,
    inout  wire  [3:0]  qspi_io,
    output logic        host_irq_n
);

    logic              core_clk;
    logic              core_rst_n;
    logic [1:0]        chain_valid;
    logic [1:0][47:0]  chain_word;
    logic [1:0]        chain_ready;
    logic [1:0]        chain_fault;
    logic              creg_wr;
    logic              creg_rd;
    logic [7:0]        creg_addr;
    logic [31:0]       creg_wdata;
    logic              creg_ack;
    logic [31:0]       creg_rdata;
    logic              pay_valid;
    logic [15:0]       pay_data;
    logic              pay_pair;
    logic              pay_break;
    logic              pay_ready;
    logic              cap_valid;
    logic [43:0]       cap_record;
    logic [15:0]       core_status;
    logic              core_irq;

    rx_shell shell (
        .ref_clk, .reset_n, .led,
        .adc0_dco, .adc0_data, .adc0_sclk, .adc0_sdio, .adc0_cs_n, .adc0_pdwn,
        .adc1_dco, .adc1_data, .adc1_sclk, .adc1_sdio, .adc1_cs_n, .adc1_pdwn,
        .sdram_ck, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
        .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .phy_mdc, .phy_mdio, .phy_rst_n,
        .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n,
        .core_clk, .core_rst_n,
        .chain_valid, .chain_word, .chain_ready, .chain_fault,
        .creg_wr, .creg_rd, .creg_addr, .creg_wdata, .creg_ack, .creg_rdata,
        .pay_valid, .pay_data, .pay_pair, .pay_break, .pay_ready,
        .cap_valid, .cap_record,
        .core_status, .core_irq
    );

    rx_core #(
        .SHORT_HOP(SHORT_HOP)
    ) core (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .chain_valid, .chain_word, .chain_ready, .chain_fault,
        .creg_wr, .creg_rd, .creg_addr, .creg_wdata, .creg_ack, .creg_rdata,
        .pay_valid, .pay_data, .pay_pair, .pay_break, .pay_ready,
        .cap_valid, .cap_record,
        .status(core_status),
        .irq(core_irq)
    );

endmodule
