// Full-length rate testbench
`timescale 1ps / 1ps

module tb_rates;
  import tb_pkg::*;

  parameter int SHORT_HOP = 0;

  // Board clock and reset
  logic ref_clk = 1'b0;
  logic reset_n = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  // Pins
  logic [3:0]  led;
  logic [11:0] adc0_data, adc1_data;
  logic        adc0_dco, adc1_dco;
  longint      adc0_edges, adc1_edges;
  logic        adc0_sclk, adc0_cs_n, adc0_pdwn, adc1_sclk, adc1_cs_n, adc1_pdwn;
  wire         adc0_sdio, adc1_sdio;
  logic        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        phy_mdc, phy_rst_n;
  wire         phy_mdio;
  logic        qspi_sck, qspi_cs_n;
  wire  [3:0]  qspi_io;
  logic        host_irq_n;

  pullup (adc0_sdio);
  pullup (adc1_sdio);
  pullup (phy_mdio);

  // Design under test
  triller_top #(.SHORT_HOP(SHORT_HOP)) dut (
    .ref_clk, .reset_n, .led,
    .adc0_dco, .adc0_data,
    .adc0_sclk, .adc0_sdio, .adc0_cs_n, .adc0_pdwn,
    .adc1_dco, .adc1_data,
    .adc1_sclk, .adc1_sdio, .adc1_cs_n, .adc1_pdwn,
    .sdram_ck, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .phy_mdc, .phy_mdio, .phy_rst_n,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq_n
  );

  // Board models, as in the top-level bench
  adc_driver #(.CHAIN(0)) adc0 (.data(adc0_data), .dco(adc0_dco), .edges(adc0_edges));
  adc_driver #(.CHAIN(1)) adc1 (.data(adc1_data), .dco(adc1_dco), .edges(adc1_edges));
  rgmii_monitor rgmii (.txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl));
  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));
  // The read data takes the board's round trip of the interface budget
  sdram_model #(.STOP_ON_ERROR(1'b0), .T_RETURN(5.5)) sdram (
    .clk(sdram_ck), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
    .dqm(sdram_dqm), .dq(sdram_dq)
  );
  mdio_phy phy (.mdc(phy_mdc), .mdio(phy_mdio), .rst_n(phy_rst_n));
  sdram_meter meter (.clk(sdram_ck), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
                     .we_n(sdram_we_n));

  `include "tb_host.svh"
  `include "tb_checks.svh"
  `include "rates_checks.svh"

  // Scenario
  string scenario_path;
  string scenario_title;
  string run_mode;
  longint run_ps;
  longint lock_limit_ps;
  bit strict;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario_path)) begin
      check("scenario", 1'b0, "no +scenario= argument");
      finish_run();
    end
    if (!$value$plusargs("mode=%s", run_mode)) run_mode = "rate";
    if (run_mode != "rate" && run_mode != "fill") begin
      check("scenario", 1'b0, {"unknown +mode=", run_mode});
      finish_run();
    end
    if (tb_open(scenario_path, SHORT_HOP) != 0) begin
      check("scenario", 1'b0, {"cannot load ", scenario_path});
      finish_run();
    end
    scenario_title = tb_text("title", scenario_path);
    progress($sformatf("scenario %s, %s, %s run", scenario_title,
                       (SHORT_HOP ? string'("short-hop") : string'("long-hop")), run_mode));
    run_ps = longint'(tb_real("run_frames", 100.0) * tb_frame_us() * 1.0e6);
    lock_limit_ps = longint'(tb_real("lock_frames", 8.0) * tb_frame_us() * 1.0e6);
    strict = 1'b1;
    tb_ready = 1'b1;

    // Release the board reset
    #1us;
    reset_n = 1'b1;
    progress("board reset released");

    // Bring up the link, with the capture armed as soon as the SDRAM is ready
    host_first_access("power-on", tb_text("qspi_mode", "single") == "quad");
    configure_receiver();
    wait_frame_lock("power-on", lock_limit_ps);

    if (run_mode == "fill") run_fill();
    else run_rate();
    finish_run();
  end

  // Report progress every millisecond
  initial begin
    forever begin
      #1ms;
      progress($sformatf("adc edges %0d/%0d, link bytes %0d, rgmii frames %0d, capture records %0d, sdram writes %0d",
                         adc0_edges, adc1_edges, link_bytes.size(), rx_frames.size(), capture_records.size(),
                         meter.writes));
    end
  end

  // Stop a run that hangs
  initial begin
    longint limit;
    #1us;
    wait (tb_ready);
    limit = lock_limit_ps + 64'd20_000_000_000;
    if (run_mode == "fill") limit += longint'(FILL_RECORDS / record_rate() * 1.05e12);
    else limit += run_ps + longint'(8 * tb_frame_us() * 1.0e6);
    #(limit);
    check("watchdog", 1'b0, "the run did not finish in time");
    finish_run();
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "rate testbench failed");
    $finish;
  endtask

endmodule
