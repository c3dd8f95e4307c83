// Pin-level smoke bench for the image netlist
`timescale 1ps / 1ps

// The same bench runs on the RTL and on the synthesized netlist, which is
// flattened and has no SHORT_HOP parameter. It reaches the design through
// its pins only, and writes the RGMII frames it saw to a file so that the
// two runs can be compared frame by frame.
module tb_netlist;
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

  // Design under test, netlist or RTL
`ifdef NETLIST
  triller_top dut (
`else
  triller_top #(.SHORT_HOP(SHORT_HOP)) dut (
`endif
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
  adc_driver #(.CHAIN(0)) adc0 (.data(adc0_data), .dco(adc0_dco), .edges(adc0_edges));
  adc_driver #(.CHAIN(1)) adc1 (.data(adc1_data), .dco(adc1_dco), .edges(adc1_edges));
  rgmii_monitor rgmii (.txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl));
  qspi_host host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));
  sdram_model #(.STOP_ON_ERROR(1'b0)) sdram (
    .clk(sdram_ck), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a),
    .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // Register addresses and host port codes
  localparam int REG_ID          = 'h000;
  localparam int REG_CORE_CONTROL = 'h101;
  localparam int REG_CORE_STATUS = 'h103;
  localparam int REG_CAP_CONTROL = 'h280;
  localparam int REG_CAP_STATUS  = 'h281;
  localparam logic [31:0] SHELL_ID = 32'h5452_4C52;
  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] OP_READ   = 8'h0B;
  localparam logic [7:0] OP_RESULT = 8'h05;

  // One single-lane transaction with its status byte
  task automatic transaction(input logic [7:0] opcode, input int address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output logic [7:0] status);
    logic [63:0] word, reply;
    host.select();
    host.send(opcode, 8, 1'b0);
    if (opcode != OP_RESULT) host.send(address, 16, 1'b0);
    if (opcode == OP_WRITE) begin
      host.send(wdata, 32, 1'b0);
      rdata = wdata;
      status = '0;
    end else begin
      if (opcode != OP_RESULT) host.idle_cycles(24);
      host.receive(word, 32, 1'b0);
      host.receive(reply, 8, 1'b0);
      rdata = word[31:0];
      status = reply[7:0];
    end
    host.deselect(10_000, 40_000);
  endtask

  // Status byte bits: live nibble 7:4, dropped 2, error 1, done 0
  task automatic reg_access(input bit write, input int address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    logic [7:0] status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      transaction(write ? OP_WRITE : OP_READ, address, wdata, rdata, status);
      if (write || (status[7:4] == 4'hA && !status[2] && !status[0])) begin
        for (int poll = 0; poll < 16; poll++) begin
          transaction(OP_RESULT, 0, '0, rdata, status);
          if (status[0]) break;
        end
      end
      if (!status[2]) break;
    end
    error = status[7:4] != 4'hA || !status[0] || status[1] || status[2];
  endtask

  task automatic reg_read(input int address, output logic [31:0] value, output bit error);
    reg_access(1'b0, address, '0, value, error);
  endtask

  task automatic reg_write(input int address, input logic [31:0] value);
    logic [31:0] ignored;
    bit error;
    reg_access(1'b1, address, value, ignored, error);
    if (error) progress($sformatf("write of %08x to %03x refused", value, address));
  endtask

  // Frames seen on RGMII, matched against the sent frames in order
  int matched[$];

  task automatic match_frames(output int unmatched, output int repeated);
    int next_sent = 0;
    frame_t cache[int];
    unmatched = 0;
    repeated = 0;
    matched.delete();
    foreach (rx_frames[n]) begin
      int found = -1;
      for (int s = 0; s < tb_sent_count() && found < 0; s++) begin
        if (!cache.exists(s)) cache[s] = sent_frame(s);
        if (cache[s] == rx_frames[n].data) found = s;
      end
      if (found < 0) unmatched++;
      else if (found < next_sent) repeated++;
      else next_sent = found + 1;
      matched.push_back(found);
    end
  endtask

  // Write one line per frame: sent index, length, FCS state, end time
  longint frame_end_ns[$];
  int last_count = 0;
  always @(negedge rgmii_txc) begin
    while (last_count < rx_frames.size()) begin
      frame_end_ns.push_back($time / 1000);
      last_count++;
    end
  end

  task automatic write_frames(string path);
    int handle = $fopen(path, "w");
    if (handle == 0) begin
      check("frame_list", 1'b0, {"cannot write ", path});
      return;
    end
    foreach (rx_frames[n])
      $fdisplay(handle, "%0d %0d %0d %0d", matched[n], rx_frames[n].data.size(),
                fcs_ok(rx_frames[n].data), frame_end_ns[n]);
    $fclose(handle);
    progress($sformatf("%0d frames written to %s", rx_frames.size(), path));
  endtask

  // Scenario
  string scenario_path;
  string frames_path;
  longint end_ps;
  longint frame_ps;
  int min_frames;

  initial begin
    logic [31:0] value;
    bit error;
    bit ready;
    longint start;
    int unmatched, repeated, bad;

    if (!$value$plusargs("scenario=%s", scenario_path) || !$value$plusargs("frames=%s", frames_path)) begin
      check("arguments", 1'b0, "+scenario= and +frames= are required");
      finish_run();
    end
    if (tb_open(scenario_path, SHORT_HOP) != 0) begin
      check("scenario", 1'b0, {"cannot load ", scenario_path});
      finish_run();
    end
    if (tb_event_count() != 0) begin
      check("scenario", 1'b0, "the smoke bench runs scenarios without events only");
      finish_run();
    end
    frame_ps = longint'(tb_frame_us() * 1.0e6);
    end_ps = longint'(tb_real("run_frames", 10.0) * tb_frame_us() * 1.0e6);
    if (!$value$plusargs("min_frames=%d", min_frames)) min_frames = 10;
    progress($sformatf("scenario %s, %s image, %s", tb_text("title", scenario_path),
                       SHORT_HOP ? "short-hop" : "long-hop",
`ifdef NETLIST
                       "synthesized netlist"
`else
                       "RTL"
`endif
                       ));
    tb_ready = 1'b1;

    // Release the board reset and wait for the host port
    #1us;
    reset_n = 1'b1;
    progress("board reset released");
    #20us;
    ready = 1'b0;
    start = $time;
    while (!ready && $time - start < 500_000_000) begin
      reg_read(REG_ID, value, error);
      ready = !error && value == SHELL_ID;
      if (!ready) #2us;
    end
    check("host_ready", ready, $sformatf("ID %08x after %0d us", value, ($time - start) / 1000000));
    if (!ready) finish_run();

    // Set the order, arm the capture once the SDRAM is up, start the sequencer
    reg_write(REG_CORE_CONTROL, tb_int("order", 6) | (tb_int("capture", 1) << 5) | (1 << 6));
    if (tb_int("capture", 1) != 0) begin
      start = $time;
      do begin
        reg_read(REG_CAP_STATUS, value, error);
        if (error || !value[0]) #10us;
      end while ((error || !value[0]) && $time - start < 400_000_000);
      reg_write(REG_CAP_CONTROL, 32'h1);
    end
    progress("receiver configured");

    // Poll frame lock in TRACK over the host port. The frame syncs lock
    // during training, before the sequencer admits frames.
    start = $time;
    do begin
      #20us;
      reg_read(REG_CORE_STATUS, value, error);
    end while ((error || !value[2] || value[6:4] != 3'd5) &&
               $time - start < longint'(tb_real("lock_frames", 8.0)) * frame_ps);
    check("frame_lock", !error && value[2] && value[6:4] == 3'd5,
          $sformatf("CORE_STATUS %08x after %0d us", value, ($time - start) / 1000000));

    // Let traffic run for at least four frames after the admission starts
    if (end_ps < longint'($time) + 4 * frame_ps) end_ps = longint'($time) + 4 * frame_ps;
    #(end_ps - longint'($time));
    progress($sformatf("run ended, adc edges %0d/%0d, rgmii frames %0d", adc0_edges, adc1_edges,
                       rx_frames.size()));

    // Every frame well formed, sent, in order and once
    bad = 0;
    foreach (rx_frames[n])
      if (!rx_frames[n].preamble_ok || rx_frames[n].error_seen || !fcs_ok(rx_frames[n].data) ||
          (n > 0 && rx_frames[n].gap_bytes < 12)) bad++;
    check("rgmii_format", rx_frames.size() > 0 && bad == 0,
          $sformatf("%0d frames, %0d malformed", rx_frames.size(), bad));
    match_frames(unmatched, repeated);
    check("rgmii_frames", rx_frames.size() >= min_frames && unmatched == 0 && repeated == 0,
          $sformatf("%0d received (at least %0d), %0d sent, %0d not sent, %0d out of order",
                    rx_frames.size(), min_frames, tb_sent_count(), unmatched, repeated));
    write_frames(frames_path);
    finish_run();
  end

  // Report the time every 100 us
  initial begin
    forever begin
      #100us;
      progress($sformatf("adc edges %0d/%0d, rgmii frames %0d", adc0_edges, adc1_edges, rx_frames.size()));
    end
  end

  task automatic finish_run();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "netlist smoke bench failed");
    $finish;
  endtask

endmodule
