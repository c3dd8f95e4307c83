// Four-state run of the image netlist
`timescale 1ps / 1ps

// Every output pin is checked for X and Z from the end of its domain reset
// on, at the release, at every change and every microsecond. A pin that the
// design may release (the bidirectional ones) has a pull resistor here, so it
// reads X only when the design drives X or fights the board. The domain
// resets are read from the flattened netlist by name, and a domain that never
// leaves reset fails the run rather than passing unchecked.
module tb_four_state;

  parameter integer SHORT_HOP = 0;

  localparam integer ADC_HALF_PS = SHORT_HOP ? 5000 : 10000;
  localparam [31:0] SHELL_ID = 32'h5452_4C52;
  localparam [31:0] PATTERN = 32'hC3A5_5A3C;

  // Board clock and reset
  reg ref_clk = 1'b0;
  reg reset_n = 1'b0;
  always #20000 ref_clk = ~ref_clk;

  // Pins
  wire [3:0]  led;
  reg  [11:0] adc0_data = 12'd0, adc1_data = 12'd0;
  reg         adc0_dco = 1'b0, adc1_dco = 1'b0;
  wire        adc0_sclk, adc0_cs_n, adc0_pdwn, adc1_sclk, adc1_cs_n, adc1_pdwn;
  wire        adc0_sdio, adc1_sdio;
  wire        sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_txc, rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        phy_mdc, phy_rst_n;
  wire        phy_mdio;
  reg         qspi_sck = 1'b0, qspi_cs_n = 1'b1;
  wire [3:0]  qspi_io;
  wire        host_irq_n;

  pullup (adc0_sdio);
  pullup (adc1_sdio);
  pullup (phy_mdio);
  pullup (qspi_io[0]);
  pullup (qspi_io[1]);
  pullup (qspi_io[2]);
  pullup (qspi_io[3]);
  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : dq_pull
      pulldown (sdram_dq[bit_index]);
    end
  endgenerate

  triller_top dut (
    .ref_clk(ref_clk), .reset_n(reset_n), .led(led),
    .adc0_dco(adc0_dco), .adc0_data(adc0_data),
    .adc0_sclk(adc0_sclk), .adc0_sdio(adc0_sdio), .adc0_cs_n(adc0_cs_n), .adc0_pdwn(adc0_pdwn),
    .adc1_dco(adc1_dco), .adc1_data(adc1_data),
    .adc1_sclk(adc1_sclk), .adc1_sdio(adc1_sdio), .adc1_cs_n(adc1_cs_n), .adc1_pdwn(adc1_pdwn),
    .sdram_ck(sdram_ck), .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n),
    .sdram_ba(sdram_ba), .sdram_a(sdram_a), .sdram_dqm(sdram_dqm), .sdram_dq(sdram_dq),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .phy_mdc(phy_mdc), .phy_mdio(phy_mdio), .phy_rst_n(phy_rst_n),
    .qspi_sck(qspi_sck), .qspi_cs_n(qspi_cs_n), .qspi_io(qspi_io), .host_irq_n(host_irq_n)
  );

  // Domain resets inside the netlist
  wire bus_rst_n = dut.\shell.bus_rst_n ;
  wire eth_rst_n = dut.\shell.eth_rst_n ;
  wire sdram_rst_n = dut.\shell.sdram_rst_n ;
  wire core_rst_n = dut.\core_rst_n ;

  // Pins per domain, control first
  wire [13:0] bus_pins = {led, host_irq_n, adc0_sclk, adc0_cs_n, adc0_pdwn, adc0_sdio,
                          adc1_sclk, adc1_cs_n, adc1_pdwn, adc1_sdio, qspi_io[0]};
  wire [2:0]  qspi_upper = qspi_io[3:1];
  wire [4:0]  eth_control = {rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_mdio, phy_rst_n};
  wire [3:0]  eth_data = rgmii_txd;
  wire [9:0]  sdram_control = {sdram_ck, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm};
  wire [46:0] sdram_data = {sdram_ba, sdram_a, sdram_dq};

  integer failures = 0;
  integer run_us;
  integer samples [0:2];
  integer released [0:2];
  initial begin
    samples[0] = 0; samples[1] = 0; samples[2] = 0;
    released[0] = 0; released[1] = 0; released[2] = 0;
  end

  // Report the first few unknown values of one group
  task check_group;
    input integer domain;
    input [8*16-1:0] group;
    input [63:0] value;
    input integer width;
    integer n;
    reg unknown;
    begin
      unknown = 1'b0;
      for (n = 0; n < width; n = n + 1)
        if (value[n] === 1'bx || value[n] === 1'bz) unknown = 1'b1;
      samples[domain] = samples[domain] + 1;
      if (unknown) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("[%0t ns] .... %0s pins unknown: %b", $time / 1000, group, value[46:0]);
      end
    end
  endtask

  task check_bus;
    begin
      check_group(0, "bus", {50'd0, bus_pins}, 14);
      check_group(0, "qspi_io[3:1]", {61'd0, qspi_upper}, 3);
    end
  endtask

  task check_eth;
    begin
      check_group(1, "eth control", {59'd0, eth_control}, 5);
      check_group(1, "rgmii_txd", {60'd0, eth_data}, 4);
    end
  endtask

  task check_sdram;
    begin
      check_group(2, "sdram control", {54'd0, sdram_control}, 10);
      check_group(2, "sdram address", {17'd0, sdram_data}, 47);
    end
  endtask

  // Check at each release, at every change and every microsecond
  always @(posedge bus_rst_n) begin released[0] = released[0] + 1; check_bus; end
  always @(posedge eth_rst_n) begin released[1] = released[1] + 1; check_eth; end
  always @(posedge sdram_rst_n) begin released[2] = released[2] + 1; check_sdram; end
  always @(bus_pins or qspi_upper) if (bus_rst_n === 1'b1) check_bus;
  always @(eth_control or eth_data) if (eth_rst_n === 1'b1) check_eth;
  always @(sdram_control or sdram_data) if (sdram_rst_n === 1'b1) check_sdram;
  always #1000000 begin
    if (bus_rst_n === 1'b1) check_bus;
    if (eth_rst_n === 1'b1) check_eth;
    if (sdram_rst_n === 1'b1) check_sdram;
  end

  // ADC pins: a free-running DCO per chain and pseudo-random data
  reg [31:0] lfsr0 = 32'h1234_5678, lfsr1 = 32'h9ABC_DEF0;
  always #(ADC_HALF_PS) adc0_dco = ~adc0_dco;
  always #(ADC_HALF_PS + 37) adc1_dco = ~adc1_dco;
  always @(adc0_dco) begin
    #(ADC_HALF_PS / 2);
    lfsr0 = {lfsr0[30:0], lfsr0[31] ^ lfsr0[21] ^ lfsr0[1] ^ lfsr0[0]};
    adc0_data = lfsr0[11:0];
  end
  always @(adc1_dco) begin
    #(ADC_HALF_PS / 2);
    lfsr1 = {lfsr1[30:0], lfsr1[31] ^ lfsr1[21] ^ lfsr1[1] ^ lfsr1[0]};
    adc1_data = lfsr1[11:0];
  end

  // Host port, single lane, 50 MHz
  reg        host_drive = 1'b0;
  reg        host_bit = 1'b0;
  assign qspi_io[0] = host_drive ? host_bit : 1'bz;

  task host_send;
    input [31:0] value;
    input integer bits;
    integer n;
    begin
      host_drive = 1'b1;
      for (n = bits - 1; n >= 0; n = n - 1) begin
        host_bit = value[n];
        #10000 qspi_sck = 1'b1;
        #10000 qspi_sck = 1'b0;
      end
      host_drive = 1'b0;
    end
  endtask

  task host_receive;
    output [39:0] value;
    input integer bits;
    integer n;
    begin
      value = 40'd0;
      for (n = bits - 1; n >= 0; n = n - 1) begin
        #10000 qspi_sck = 1'b1;
        value[n] = qspi_io[1];
        #10000 qspi_sck = 1'b0;
      end
    end
  endtask

  task host_transaction;
    input [7:0] opcode;
    input [15:0] address;
    input [31:0] data;
    output [39:0] reply;
    begin
      qspi_cs_n = 1'b0;
      host_send(opcode, 8);
      reply = 40'd0;
      if (opcode == 8'h02) begin
        host_send(address, 16);
        host_send(data, 32);
      end else begin
        if (opcode == 8'h0B) begin
          host_send(address, 16);
          host_receive(reply, 24);
        end
        host_receive(reply, 40);
      end
      #10000 qspi_cs_n = 1'b1;
      #40000;
    end
  endtask

  // Read or write one register, fetching the answer until it is done
  task host_access;
    input write;
    input [15:0] address;
    input [31:0] data;
    output [39:0] reply;
    integer poll;
    begin
      host_transaction(write ? 8'h02 : 8'h0B, address, data, reply);
      poll = 0;
      while ((write || reply[0] !== 1'b1) && poll < 16) begin
        host_transaction(8'h05, 16'd0, 32'd0, reply);
        write = 1'b0;
        poll = poll + 1;
      end
    end
  endtask

  // Sequence: reset, host traffic, then idle to the end
  reg [39:0] reply;
  integer ready;
  initial begin
    #0 $display("[0 ns] .... four-state run of the %0s netlist, %0d us", SHORT_HOP ? "short-hop" : "long-hop", run_us);
    #1000000 reset_n = 1'b1;
    $display("[%0t ns] .... board reset released", $time / 1000);
    #20000000;
    ready = 0;
    while (!ready && $time < 200000000) begin
      host_access(1'b0, 16'h000, 32'd0, reply);
      if (reply[39:8] === SHELL_ID && reply[0] === 1'b1) ready = 1;
      else #2000000;
    end
    $display("[%0t ns] .... ID read %h, status %h", $time / 1000, reply[39:8], reply[7:0]);
    if (!ready) failures = failures + 1;
    host_access(1'b1, 16'h009, PATTERN, reply);
    host_access(1'b0, 16'h009, 32'd0, reply);
    $display("[%0t ns] .... scratch read %h, status %h", $time / 1000, reply[39:8], reply[7:0]);
    if (reply[39:8] !== PATTERN) failures = failures + 1;
  end

  // Report progress, flushed so that the runner can show it, and finish
  always #20000000 begin
    $display("[%0t ns] .... resets bus %b eth %b sdram %b core %b, checks %0d/%0d/%0d, unknown %0d",
             $time / 1000, bus_rst_n, eth_rst_n, sdram_rst_n, core_rst_n,
             samples[0], samples[1], samples[2], failures);
    $fflush;
  end

  initial begin
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 120;
    #(run_us * 64'd1000000);
    if (released[0] == 0 || released[1] == 0 || released[2] == 0) begin
      $display("FAIL four_state a domain never left reset: bus %0d, eth %0d, sdram %0d releases",
               released[0], released[1], released[2]);
      failures = failures + 1;
    end
    $display("%0s four_state %0d checks of bus pins, %0d of eth pins, %0d of sdram pins, %0d unknown or failed",
             failures == 0 ? "PASS" : "FAIL", samples[0], samples[1], samples[2], failures);
    $finish;
  end

endmodule
