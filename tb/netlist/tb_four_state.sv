// Four-state run of the image netlist
`timescale 1ps / 1ps

// Every output pin is checked for X and Z from the end of its domain reset
// on, at the release, at every change and every microsecond. A pin that the
// design may release (the bidirectional ones) has a pull resistor here, so it
// reads X only when the design drives X or fights the board. The domain
// resets are read from the flattened netlist by name, and a domain that never
// leaves reset fails the run rather than passing unchecked. The SDRAM command
// pins must also show the whole initialization and at least one refresh
// after it, so the default run of 270 us covers the 200 us power-up wait.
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

  // Report the first few unknown values of one group. The reduction is X when
  // any bit is X or Z.
  task check_group;
    input integer domain;
    input [8*16-1:0] group;
    input [63:0] value;
    begin
      samples[domain] = samples[domain] + 1;
      if (^value === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("[%0t ns] .... %0s pins unknown: %b", $time / 1000, group, value[46:0]);
      end
    end
  endtask

  task check_bus;
    begin
      check_group(0, "bus", {50'd0, bus_pins});
      check_group(0, "qspi_io[3:1]", {61'd0, qspi_upper});
    end
  endtask

  task check_eth;
    begin
      check_group(1, "eth control", {59'd0, eth_control});
      check_group(1, "rgmii_txd", {60'd0, eth_data});
    end
  endtask

  task check_sdram;
    begin
      check_group(2, "sdram control", {54'd0, sdram_control});
      check_group(2, "sdram address", {17'd0, sdram_data});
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

  // SDRAM commands as the memory samples them. The power-up wait is the
  // controller's, and tRP, tRFC, tMRD and tREFI are the assumed memory's.
  localparam integer POWER_UP_PS = 200000000;
  localparam integer PRECHARGE_PS = 20000;
  localparam integer REFRESH_CYCLE_PS = 70000;
  localparam integer MODE_CYCLE_PS = 15000;
  localparam integer REFRESH_INTERVAL_PS = 7812500;
  localparam integer INIT_REFRESHES = 8;
  localparam [12:0] MODE_WORD = 13'h033;
  localparam [3:0] COMMAND_NOP = 4'b0111;
  localparam [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam [3:0] COMMAND_REFRESH = 4'b0001;
  localparam [3:0] COMMAND_MODE = 4'b0000;

  wire [3:0] command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};
  integer sdram_phase = 0;
  integer init_refreshes = 0;
  integer refreshes = 0;
  integer sequence_errors = 0;
  integer interval_ps;
  integer longest_interval_ps = 0;
  time cke_time = 0, command_time = 0, refresh_time = 0, wait_ps = 0, ready_time = 0;
  reg [3:0] last_command = 4'b0111;

  task sequence_error;
    input [8*48-1:0] message;
    begin
      sequence_errors = sequence_errors + 1;
      failures = failures + 1;
      if (sequence_errors <= 10)
        $display("[%0t ns] .... SDRAM %0s, command %b, BA %b, A %h", $time / 1000, message,
                 command, sdram_ba, sdram_a);
    end
  endtask

  // Check the spacing after the previous command
  task check_spacing;
    begin
      if (last_command == COMMAND_PRECHARGE && $time - command_time < PRECHARGE_PS)
        sequence_error("tRP not met after the precharge");
      if (last_command == COMMAND_REFRESH && $time - command_time < REFRESH_CYCLE_PS)
        sequence_error("tRFC not met after a refresh");
      if (last_command == COMMAND_MODE && $time - command_time < MODE_CYCLE_PS)
        sequence_error("tMRD not met after the mode register set");
      last_command = command;
      command_time = $time;
    end
  endtask

  always @(posedge sdram_ck) if (sdram_rst_n === 1'b1 && sdram_cke === 1'b1) begin
    if (cke_time == 0) cke_time = $time;

    // Check that refresh keeps pace
    if (sdram_phase == 3 && $time - refresh_time > REFRESH_INTERVAL_PS) begin
      sequence_error("refresh interval exceeded");
      refresh_time = $time;
    end

    if (^command === 1'bx)
      sequence_error("unknown command");
    else if (command[3] == 1'b1 || command == COMMAND_NOP) begin
      // Deselect or NOP
    end else if (sdram_phase == 0) begin
      // Precharge all banks after the power-up wait
      wait_ps = $time - cke_time;
      if (command != COMMAND_PRECHARGE || sdram_a[10] !== 1'b1)
        sequence_error("command other than precharge all after power-up");
      else if (wait_ps < POWER_UP_PS)
        sequence_error("power-up wait too short");
      $display("[%0t ns] .... SDRAM precharge all %0d.%03d us after CKE rose", $time / 1000,
               wait_ps / 1000000, wait_ps / 1000 % 1000);
      check_spacing;
      sdram_phase = 1;
    end else if (sdram_phase == 1) begin
      // Eight refreshes, then the mode register
      check_spacing;
      if (command == COMMAND_REFRESH) begin
        init_refreshes = init_refreshes + 1;
        refresh_time = $time;
      end else if (command == COMMAND_MODE) begin
        if (init_refreshes != INIT_REFRESHES)
          sequence_error("mode register set after the wrong refresh count");
        if (sdram_ba !== 2'b00 || sdram_a !== MODE_WORD)
          sequence_error("wrong mode word");
        $display("[%0t ns] .... SDRAM mode register %h after %0d refreshes", $time / 1000,
                 sdram_a, init_refreshes);
        ready_time = $time;
        sdram_phase = 3;
      end else
        sequence_error("unexpected command during initialization");
    end else begin
      // Refresh only, since the bench starts no capture
      check_spacing;
      if (command == COMMAND_REFRESH) begin
        refreshes = refreshes + 1;
        interval_ps = $time - refresh_time;
        if (interval_ps > longest_interval_ps) longest_interval_ps = interval_ps;
        refresh_time = $time;
        if (refreshes <= 3)
          $display("[%0t ns] .... SDRAM refresh %0d after the initialization, %0d ns after the last refresh",
                   $time / 1000, refreshes, interval_ps / 1000);
      end else
        sequence_error("unexpected command after initialization");
    end
  end

  // Planted fault: drive one control pin unknown for 100 ns
  integer plant_us;
  initial if ($value$plusargs("plant_unknown_us=%d", plant_us)) begin
    #(plant_us * 64'd1000000);
    $display("[%0t ns] .... planting an unknown value on sdram_cs_n", $time / 1000);
    force sdram_cs_n = 1'bx;
    #100000 release sdram_cs_n;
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
    if (!$value$plusargs("run_us=%d", run_us)) run_us = 270;
    #(run_us * 64'd1000000);
    if (released[0] == 0 || released[1] == 0 || released[2] == 0) begin
      $display("FAIL four_state a domain never left reset: bus %0d, eth %0d, sdram %0d releases",
               released[0], released[1], released[2]);
      failures = failures + 1;
    end
    if (sdram_phase != 3 || refreshes == 0) begin
      $display("FAIL four_state the SDRAM did not reach its first refresh after the initialization");
      failures = failures + 1;
    end
    $display("sdram_sequence wait %0d ns, %0d initialization refreshes, mode set at %0d ns, %0d refreshes after it, longest interval %0d ns, %0d errors",
             wait_ps / 1000, init_refreshes, ready_time / 1000, refreshes, longest_interval_ps / 1000, sequence_errors);
    $display("%0s four_state %0d checks of bus pins, %0d of eth pins, %0d of sdram pins, %0d unknown or failed",
             failures == 0 ? "PASS" : "FAIL", samples[0], samples[1], samples[2], failures);
    $finish;
  end

endmodule
