// Receive FPGA top-level testbench
`timescale 1ps / 1ps

module tb_top;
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

  // Board models
  // LVDS inputs have one port each, the complement ball follows from the I/O type
  adc_driver #(.CHAIN(0)) adc0 (.data(adc0_data), .dco(adc0_dco), .edges(adc0_edges));
  adc_driver #(.CHAIN(1)) adc1 (.data(adc1_data), .dco(adc1_dco), .edges(adc1_edges));
  rgmii_monitor rgmii (.txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl));
  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));
  // The pins have no delay, so read data returns after the clock to pad and
  // both traces of the SDRAM I/O budget (4.5 + 0.5 + 0.5 ns)
  sdram_model #(.STOP_ON_ERROR(1'b0), .T_RETURN(5.5)) sdram (
    .clk(sdram_ck), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
    .dqm(sdram_dqm), .dq(sdram_dq)
  );
  mdio_phy phy (.mdc(phy_mdc), .mdio(phy_mdio), .rst_n(phy_rst_n));

  `include "tb_host.svh"
  `include "tb_checks.svh"

  // Scenario
  string scenario_path;
  string scenario_title;
  longint run_ps;
  longint lock_limit_ps;
  bit strict;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario_path)) begin
      check("scenario", 1'b0, "no +scenario= argument");
      finish_run();
    end
    if (tb_open(scenario_path, SHORT_HOP) != 0) begin
      check("scenario", 1'b0, {"cannot load ", scenario_path});
      finish_run();
    end
    scenario_title = tb_text("title", scenario_path);
    progress($sformatf("scenario %s, %s", scenario_title, (SHORT_HOP ? string'("short-hop") : string'("long-hop"))));
    run_ps = longint'(tb_real("run_frames", 10.0) * tb_frame_us() * 1.0e6);
    lock_limit_ps = longint'(tb_real("lock_us", tb_real("lock_frames", 8.0) * tb_frame_us()) * 1.0e6);
    strict = tb_int("strict", 1) != 0;
    tb_ready = 1'b1;

    // Release the board reset
    #1us;
    reset_n = 1'b1;
    progress("board reset released");

    // Bring up the link
    host_first_access("power-on", tb_text("qspi_mode", "single") == "quad");

    // Check the core's reset flags after power-on and after a core reset
    if (tb_int("reset_flags", 0) != 0) begin
      check_reset_flags("power_on");
      pulse_core_reset();
      check_reset_flags("core_reset_at_power_on");
    end
    configure_receiver();
    wait_frame_lock("power-on", lock_limit_ps);

    // Run the scheduled events
    for (int index = 0; index < tb_event_count(); index++) begin
      longint when;
      when = tb_event_time_ps(index);
      if (when > longint'($time)) #(when - longint'($time));
      run_event(index);
    end

    // Let the traffic run, then drain the MAC
    if (run_ps > longint'($time)) #(run_ps - longint'($time));
    progress("traffic window ended, draining");
    if (strict) check_core_counters();
    stop_link();
    drain_rgmii();

    final_checks();
    finish_run();
  end

  // Report the time every 100 us
  initial begin
    forever begin
      #100us;
      progress($sformatf("adc edges %0d/%0d, link bytes %0d, rgmii frames %0d, core resets %0d",
                         adc0_edges, adc1_edges, link_bytes.size(), rx_frames.size(), core_resets));
    end
  end

  // Stop a run that hangs, allowing one lock time and a 5 ms recovery past the last event
  initial begin
    longint last = 0;
    #1us;
    wait (tb_ready);
    last = run_ps;
    for (int index = 0; index < tb_event_count(); index++)
      if (tb_event_time_ps(index) > last) last = tb_event_time_ps(index);
    #(last + lock_limit_ps + 6ms);
    check("watchdog", 1'b0, "the scenario did not finish in time");
    finish_run();
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      tb_write_coverage();
      $fatal(1, "top-level testbench failed");
    end
    $finish;
  endtask

endmodule
