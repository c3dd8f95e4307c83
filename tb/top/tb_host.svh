// Host accesses and scenario events

  // Register addresses
  localparam int REG_ID            = 'h000;
  localparam int REG_RESET_STATUS  = 'h003;
  localparam int REG_FLAGS         = 'h004;
  localparam int REG_SOFT_RESET    = 'h005;
  localparam int REG_SCRATCH       = 'h009;
  localparam int REG_CORE_VARIANT  = 'h100;
  localparam int REG_CORE_CONTROL  = 'h101;
  localparam int REG_CORE_STATUS   = 'h103;
  localparam int REG_CORE_IRQ      = 'h104;
  localparam int REG_CORE_TIMEOUTS = 'h119;
  localparam int REG_CORE_ALIGNED  = 'h132;
  localparam int REG_CORE_DISAGREE = 'h11A;
  localparam int REG_CORE_REFUSED  = 'h117;
  localparam int REG_MAC_CONTROL   = 'h200;
  localparam int REG_MAC_GOOD      = 'h208;
  localparam int REG_MAC_FCS       = 'h209;
  localparam int REG_MAC_ABORTED   = 'h20A;
  localparam int REG_MAC_OVERFLOW  = 'h20C;
  localparam int REG_MAC_SENT      = 'h20F;
  localparam int REG_CAP_CONTROL   = 'h280;
  localparam int REG_CAP_STATUS    = 'h281;
  localparam int REG_VERSION       = 'h001;
  localparam int REG_SHELL_CORE    = 'h002;
  localparam int REG_IRQ_ENABLE    = 'h006;
  localparam int REG_IRQ_STATUS    = 'h007;
  localparam int REG_LED           = 'h008;
  localparam int REG_ADC0_CLOCK    = 'h010;
  localparam int REG_ADC1_CLOCK    = 'h011;
  localparam int REG_MONITOR_STOP  = 'h012;
  localparam int REG_MONITOR_STABLE = 'h013;
  localparam int REG_ADC0_CONTROL  = 'h018;
  localparam int REG_ADC1_CONTROL  = 'h019;
  localparam int REG_IQ0_DC_I      = 'h020;
  localparam int REG_CORE_COMMAND  = 'h102;
  localparam int REG_CORE_IRQ_FLAGS = 'h104;
  localparam int REG_CORE_IRQ_ENABLE = 'h105;
  localparam int REG_CORE_TIMING   = 'h108;
  localparam int REG_CORE_MONITOR  = 'h10D;
  localparam int REG_CORE_ACQ_TIMES = 'h10C;
  localparam int REG_CORE_ADMITTED = 'h115;
  localparam int REG_CORE_RESTARTS = 'h118;
  localparam int REG_CORE_METRIC   = 'h135;
  localparam int REG_CORE_MONITORS = 'h120;
  localparam int REG_CORE_SOFT     = 'h137;
  localparam int REG_MAC_STATUS    = 'h201;
  localparam int REG_MAC_CLEAR     = 'h202;
  localparam int REG_MAC_CORE_RESETS = 'h210;
  localparam int REG_MDIO_COMMAND  = 'h218;
  localparam int REG_MDIO_STATUS   = 'h219;
  localparam int REG_CAP_RECORDS   = 'h282;
  localparam int REG_CAP_WORDS     = 'h283;
  localparam int REG_CAP_OVERFLOW  = 'h284;
  localparam int REG_RB_ADDR       = 'h2C0;
  localparam int REG_RB_DATA       = 'h2C1;

  localparam logic [31:0] SHELL_ID   = 32'h5452_4C52;
  localparam logic [31:0] ERROR_DATA = 32'hDEAD_DEAD;

  // Host port opcodes and timing
  localparam logic [7:0] OP_WRITE      = 8'h02;
  localparam logic [7:0] OP_WRITE_QUAD = 8'h32;
  localparam logic [7:0] OP_READ       = 8'h0B;
  localparam logic [7:0] OP_READ_QUAD  = 8'hEB;
  localparam logic [7:0] OP_RESULT     = 8'h05;
  localparam int         READ_DUMMY    = 24;
  localparam longint     HOST_WAIT_PS  = 20_000_000;
  localparam longint     BUS_WAIT_PS   = 5_000_000;
  localparam longint     CS_HOLD_PS    = 10_000;
  localparam longint     CS_GAP_PS     = 20_000;

  typedef struct packed {
    logic [3:0] live;
    logic       zero;
    logic       dropped;
    logic       error;
    logic       done;
  } host_status_t;

  host_status_t last_status;
  bit host_ok = 1'b0;
  int eth_resets = 0;
  longint mac_fcs_drops = -1;
  longint mac_aborts = -1;

  // One QSPI transaction, with the reply of a read or result
  task automatic transaction(input logic [7:0] opcode, input bit quad, input int address,
                             input logic [31:0] wdata, output logic [31:0] rdata,
                             output host_status_t status, input longint hold_ps = CS_HOLD_PS,
                             input longint gap_ps = 40_000);
    logic [63:0] word;
    logic [63:0] reply;
    bit lanes = quad && opcode != OP_RESULT;
    host.select();
    host.send(opcode, 8, 1'b0);
    if (opcode != OP_RESULT) host.send(address, 16, quad);
    if (opcode == OP_WRITE || opcode == OP_WRITE_QUAD) begin
      host.send(wdata, 32, quad);
      rdata = wdata;
      status = '0;
    end else begin
      if (opcode != OP_RESULT) host.idle_cycles(READ_DUMMY);
      host.receive(word, 32, lanes);
      host.receive(reply, 8, lanes);
      rdata = word[31:0];
      status = reply[7:0];
    end
    host.deselect(hold_ps, gap_ps);
  endtask

  // Fetch the answer of the last request until it is done
  task automatic fetch_result(output logic [31:0] rdata, output host_status_t status);
    for (int attempt = 0; attempt < 16; attempt++) begin
      transaction(OP_RESULT, 1'b0, 0, '0, rdata, status);
      if (status.done) break;
    end
  endtask

  // Plant a fault: flip bit 0 of every read of one address
  int planted_read = -1;
  initial begin
    if ($value$plusargs("plant_read=%h", planted_read))
      progress($sformatf("planted fault: bit 0 of every read of %03x flipped", planted_read));
  end

  // One register access, served by the host process below. Each call only
  // posts its request and waits, because Verilator inlines a task at every
  // call site and the transactions would otherwise be copied hundreds of times.
  typedef struct {
    bit quad;
    bit write;
    int address;
    logic [31:0] wdata;
    longint hold_ps;
    longint gap_ps;
  } host_request_t;

  host_request_t host_request;
  bit host_pending = 1'b0;
  logic [31:0] host_reply;
  bit host_error;

  task automatic reg_access(input bit quad, input bit write, input int address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, input longint hold_ps = CS_HOLD_PS,
                            input longint gap_ps = 40_000);
    host.lock.get(1);
    host_request = '{quad, write, address, wdata, hold_ps, gap_ps};
    host_pending = 1'b1;
    wait (!host_pending);
    rdata = host_reply;
    error = host_error;
    host.lock.put(1);
  endtask

  // Serve each access, repeated when the port dropped it
  initial begin
    host_status_t status;
    logic [31:0] rdata;
    forever begin
      wait (host_pending);
      for (int attempt = 0; attempt < 8; attempt++) begin
        if (host_request.write) begin
          transaction(host_request.quad ? OP_WRITE_QUAD : OP_WRITE, host_request.quad, host_request.address,
                      host_request.wdata, rdata, status, host_request.hold_ps, host_request.gap_ps);
          fetch_result(rdata, status);
        end else begin
          transaction(host_request.quad ? OP_READ_QUAD : OP_READ, host_request.quad, host_request.address, '0,
                      rdata, status, host_request.hold_ps, host_request.gap_ps);
          if (status.live == 4'hA && !status.dropped && !status.done) fetch_result(rdata, status);
        end
        if (!status.dropped) break;
      end
      last_status = status;
      host_error = status.live != 4'hA || !status.done || status.error || status.dropped;
      if (!host_request.write && host_request.address == planted_read) rdata[0] = ~rdata[0];
      host_reply = rdata;
      host_pending = 1'b0;
    end
  end

  task automatic reg_read(input int address, output logic [31:0] value, output bit error,
                          input bit quad = 1'b0);
    reg_access(quad, 1'b0, address, '0, value, error);
  endtask

  task automatic reg_write(input int address, input logic [31:0] value, input bit quad = 1'b0);
    logic [31:0] ignored;
    bit error;
    reg_access(quad, 1'b1, address, value, ignored, error);
    if (error) progress($sformatf("write of %08x to %03x refused, status %02x", value, address, last_status));
  endtask

  // First transaction after a reset, then poll ID until the port answers
  task automatic host_first_access(string after, bit quad, longint wait_ps = HOST_WAIT_PS);
    logic [31:0] value;
    host_status_t status;
    bit error;
    bit framed;
    longint start;
    #(wait_ps);
    start = $time;

    // The very first transaction must be framed correctly, whatever it answers
    host.lock.get(1);
    transaction(quad ? OP_READ_QUAD : OP_READ, quad, REG_ID, '0, value, status);
    host.lock.put(1);
    framed = status.live == 4'hA && !status.zero && (!status.done || status.error || value == SHELL_ID);
    check($sformatf("first_access_%s_%s", after, (quad ? string'("quad") : string'("single"))), framed,
          $sformatf("ID read %08x, status %02x", value, status));

    // Poll until the ID reads back, as the host port section asks
    host_ok = 1'b0;
    while (!host_ok && $time - start < 500_000_000) begin
      reg_read(REG_ID, value, error, quad);
      host_ok = !error && value == SHELL_ID;
      if (!host_ok) #2us;
    end
    check($sformatf("host_ready_%s", after), host_ok,
          $sformatf("ID %08x after %0d us of polling", value, ($time - start) / 1000000));
  endtask

  // Set the order, start capture and keep the sequencer on
  task automatic configure_receiver();
    int order = tb_int("order", 6);
    bit capture = tb_int("capture", 1) != 0;
    logic [31:0] value;
    bit error;
    longint start = $time;
    reg_write(REG_CORE_CONTROL, order | (capture << 5) | (1 << 6));

    // Arm the capture once the SDRAM is initialized
    if (capture) begin
      do begin
        reg_read(REG_CAP_STATUS, value, error);
        if (error || !value[0]) #10us;
      end while ((error || !value[0]) && $time - start < 400_000_000);
      reg_write(REG_CAP_CONTROL, 32'h1);
    end
    progress($sformatf("receiver set to order %0d, capture %0d", order, capture));
  endtask

  // Wait for frame lock on the status port, then confirm it over the host port
  task automatic wait_frame_lock(string after, longint limit_ps);
    logic [31:0] value;
    bit error;
    longint start = $time;
    longint restarts, timeouts, disagreements;
    while (!core_locked && $time - start < limit_ps) #200ns;
    read_counter(REG_CORE_RESTARTS, restarts);
    read_counter(REG_CORE_TIMEOUTS, timeouts);
    read_counter(REG_CORE_DISAGREE, disagreements);
    progress($sformatf("acquisition %s: %0d restarts, %0d time-outs, %0d chain disagreements so far", after, restarts,
                       timeouts, disagreements));
    if (core_locked) begin
      reg_read(REG_CORE_STATUS, value, error);
      check($sformatf("frame_lock_%s", after), !error && value[2],
            $sformatf("locked after %0d us, limit %0d us, STATUS %08x", ($time - start) / 1000000,
                      limit_ps / 1000000, value));
    end else begin
      reg_read(REG_CORE_STATUS, value, error);
      check($sformatf("frame_lock_%s", after), 1'b0,
            $sformatf("no lock within %0d us, STATUS %08x", limit_ps / 1000000, value));
    end
  endtask

  // Wait until the sequencer admits frames. The frame syncs can lock during
  // training, so frame lock alone does not start the traffic.
  task automatic wait_admission(longint limit_ps = 64'd5_000_000_000);
    longint start = $time;
    while (!core_tracking && $time - start < limit_ps) #200ns;
  endtask

  // Count new customer frames over two frame times from admission
  task automatic check_traffic(string name);
    int frames_before;
    bit tracking;
    wait_admission();
    tracking = core_tracking;
    frames_before = rx_frames.size();
    #(longint'(2 * tb_frame_us() * 1.0e6));
    check(name, tracking && rx_frames.size() > frames_before,
          tracking ? $sformatf("%0d frames in the two frame times after TRACK", rx_frames.size() - frames_before)
                   : "the sequencer did not reach TRACK within 5 ms");
  endtask

  // Read a counter, or -1 when the host port cannot
  task automatic read_counter(input int address, output longint value);
    logic [31:0] word;
    bit error;
    reg_read(address, word, error);
    value = error || !host_ok ? -1 : longint'(word);
  endtask

  // Nothing refused for room and no lock lost in an undisturbed run
  task automatic check_core_counters();
    longint refused;
    read_counter(REG_CORE_REFUSED, refused);
    check("core_no_overflow", refused == 0 && link_dropped == 0,
          $sformatf("%0d frames refused for lack of room, %0d transfers offered without pay_ready", refused,
                    link_dropped));
    check("no_lock_loss", lock_seen && lock_losses == 0,
          $sformatf("lock %s, %0d losses of frame lock after the first lock", lock_seen ? string'("seen") : string'("never seen"),
                    lock_losses));
  endtask

  // MAC counters against what RGMII carried
  task automatic check_mac_counters();
    longint good, fcs, aborted, overflow, sent;
    read_counter(REG_MAC_GOOD, good);
    read_counter(REG_MAC_FCS, fcs);
    read_counter(REG_MAC_ABORTED, aborted);
    read_counter(REG_MAC_OVERFLOW, overflow);
    read_counter(REG_MAC_SENT, sent);
    check("mac_frames_sent", sent >= 0 && (sent == rx_frames.size() || eth_resets != 0),
          $sformatf("FRAMES_SENT %0d, rgmii frames %0d", sent, rx_frames.size()));
    if (strict)
      check("mac_counters", rx_frames.size() > 0 && good == rx_frames.size() && overflow == 0,
            $sformatf("good %0d, fcs %0d, aborted %0d, overflow %0d, rgmii frames %0d", good, fcs, aborted,
                      overflow, rx_frames.size()));
    mac_fcs_drops = fcs;
    mac_aborts = aborted;
  endtask

  // Soft reset bits
  function automatic int domain_bit(string domain);
    case (domain)
      "core":  return 0;
      "eth":   return 1;
      "sdram": return 2;
      "adc0":  return 3;
      "adc1":  return 4;
      "bus":   return 8;
      default: begin
        check("scenario", 1'b0, {"unknown domain ", domain});
        return 0;
      end
    endcase
  endfunction

  // Register of a domain with a known value right after its reset
  function automatic int probe_register(int domain);
    return domain == 0 ? REG_CORE_VARIANT : domain == 1 ? REG_MAC_CONTROL : REG_CAP_CONTROL;
  endfunction

  function automatic logic [31:0] probe_value(int domain);
    if (domain == 0)
      return {8'(rx_params_pkg::fast_delay(SHORT_HOP != 0)), 8'(rx_params_pkg::lms_delay(SHORT_HOP != 0)), 8'(rx_params_pkg::track_delay(SHORT_HOP != 0)),
              7'd0, 1'(SHORT_HOP)};
    return domain == 1 ? 32'h1 : 32'h0;
  endfunction

  // Read a domain's own reset
  function automatic logic domain_running(int port);
    return port == 0 ? dut.shell.core_rst_n : port == 1 ? dut.shell.eth_rst_n : dut.shell.sdram_rst_n;
  endfunction

  // Release a held domain reset so that the register bus takes a host read in
  // the first cycle in which it sees the domain out of reset. SOFT_RESET is
  // forced at the port of shell_resets, because a host write cannot release a
  // reset within a host transaction of the read.
  task automatic first_cycle_sweep(string domain);
    int port = domain == "core" ? 0 : domain == "eth" ? 1 : 2;
    int bit_index = domain_bit(domain);
    logic [31:0] value;
    bit error;
    longint latency, release_delay, start;
    int first_cycle = 0, served = 0, refused = 0, wrong = 0;
    int earliest = 1 << 30;

    // Measure how long a read takes to reach the bus decision
    progress($sformatf("first-cycle sweep of the %s domain", domain));
    start = $time;
    reg_read(probe_register(port), value, error);
    latency = dispatch_ps[port] - start;

    for (int step = 0; step < 17; step++) begin
      longint offset;
      int dispatched = dispatch_cycles[port].size();
      int strobes = release_strobe_cycles[port].size();
      bit first;

      // Hold the domain in reset, waiting out a deferred Ethernet reset
      force dut.shell.resets.soft_reset = 5'b1 << bit_index;
      start = $time;
      while (domain_running(port) !== 1'b0 && $time - start < 50_000_000) #100ns;
      #3us;

      // Shift every other read by one bus cycle against the reference clock
      if (step % 2 == 1) #20ns;

      // Aim the release at the bus decision, then sweep 40 ns either side
      offset = step == 0 ? latency : latency - release_delay + (step / 2 - 4) * 10_000;
      if (offset < 0) offset = 0;
      start = $time;
      fork
        begin
          #(offset);
          release dut.shell.resets.soft_reset;
        end
        reg_read(probe_register(port), value, error);
      join
      if (step == 0) release_delay = bus_release_ps[port] - (start + offset);

      // Refused with the error data, or served with the reset value
      if (error) refused++;
      else served++;
      if (error ? value != ERROR_DATA : value != probe_value(port)) wrong++;
      first = dispatch_cycles[port].size() > dispatched && dispatch_cycles[port][$] == 0;
      if (first && !error && value == probe_value(port)) first_cycle++;
      if (release_strobe_cycles[port].size() > strobes && release_strobe_cycles[port][$] < earliest)
        earliest = release_strobe_cycles[port][$];
      #3us;
    end
    check($sformatf("first_cycle_access_%s", domain), wrong == 0 && first_cycle > 0,
          $sformatf("%0d reads taken in the first bus cycle after the release, %0d served, %0d refused, %0d wrong, earliest strobe %0d %s cycles after the release",
                    first_cycle, served, refused, wrong, earliest, domain));
  endtask

  // Hit the MAC mid-frame when asked
  task automatic wait_mid_frame(int index);
    longint start = $time;
    if (tb_event_number(index, "mid_frame", 0) == 0) return;
    while (rgmii_tx_ctl !== 1'b1 && $time - start < 200_000_000) #100ns;
    if (rgmii_tx_ctl === 1'b1) #2us;
    else progress("no RGMII frame in progress, resetting anyway");
  endtask

  // Reset one domain in mid-traffic and access it at once afterwards
  task automatic event_reset(int index);
    string domain = tb_event_text(index, "domain");
    bit quad = tb_event_text(index, "mode") == "quad";
    int bit_index = domain_bit(domain);
    logic [31:0] value;
    bit error;

    wait_mid_frame(index);
    progress($sformatf("resetting the %s domain alone", domain));
    if (domain == "eth") eth_resets++;

    if (domain == "bus") begin
      reg_write(REG_SOFT_RESET, 1 << bit_index, quad);
      host_first_access("after_bus_reset", quad, BUS_WAIT_PS);
    end else begin
      reg_write(REG_SOFT_RESET, 1 << bit_index, quad);
      #5us;
      reg_write(REG_SOFT_RESET, 0, quad);

      // The first access in the requested mode answers correctly or with the error status
      reg_read(REG_ID, value, error, quad);
      check($sformatf("first_access_after_%s_reset_%s", domain, (quad ? string'("quad") : string'("single"))),
            !error && value == SHELL_ID, $sformatf("ID %08x, status %02x", value, last_status));
      if (domain == "core" || domain == "eth" || domain == "sdram") begin
        int port = domain == "core" ? 0 : domain == "eth" ? 1 : 2;
        reg_read(probe_register(port), value, error, quad);
        check($sformatf("domain_access_after_%s_reset", domain),
              (error && value == ERROR_DATA) || (!error && value == probe_value(port)),
              $sformatf("read %08x, status %02x", value, last_status));
        if (domain == "core" && tb_int("reset_flags", 0) != 0) check_reset_flags("after_core_reset");
        if (tb_event_number(index, "sweep", 0) != 0) first_cycle_sweep(domain);
      end
    end

    // The link comes back and carries frames
    if (domain == "core") configure_receiver();
    if (domain != "eth" && domain != "sdram") wait_frame_lock($sformatf("after_%s_reset", domain), lock_limit_ps);
    check_traffic($sformatf("traffic_after_%s_reset", domain));
  endtask

  // Drop the SDRAM PLL lock while traffic runs
  task automatic event_pll_unlock(int index);
    longint length = longint'(tb_event_number(index, "for_us", 20) * 1.0e6);
    int frames_before;
    int resets_before = core_resets;
    int losses_before = lock_losses;
    longint start = $time;
    logic [31:0] value;
    bit error;

    // Start the loss only once customer frames flow
    while (rx_frames.size() == 0 && $time - start < lock_limit_ps) #1us;
    frames_before = rx_frames.size();
    progress("forcing the SDRAM PLL out of lock");
    force dut.shell.clocks.pll_b_lock = 1'b0;
    #5us;
    reg_read(REG_RESET_STATUS, value, error);
    check("sdram_held_during_pll_loss", !error && value[2] && !value[0] && !value[1],
          $sformatf("RESET_STATUS %08x", value));
    if (length > 5_000_000) #(length - 5_000_000);
    reg_read(REG_ID, value, error);
    check("host_during_sdram_pll_loss", !error && value == SHELL_ID, $sformatf("ID %08x", value));
    check("ethernet_during_sdram_pll_loss", rx_frames.size() > frames_before,
          $sformatf("%0d frames during the loss", rx_frames.size() - frames_before));

    // Restore LOCK from the PLL model's state after the release. Verilator keeps
    // a released variable at its forced value until its next assignment, and the
    // model assigns LOCK only when it changes.
    release dut.shell.clocks.pll_b_lock;
    dut.shell.clocks.pll_b.LOCK = dut.shell.clocks.pll_b.running;
    #100us;
    check("core_during_sdram_pll_loss", core_resets == resets_before && lock_losses == losses_before,
          $sformatf("%0d core resets, %0d lock losses", core_resets - resets_before, lock_losses - losses_before));
    reg_read(REG_FLAGS, value, error);
    check("sdram_pll_flag_sticky", !error && value[1], $sformatf("FLAGS %08x", value));
    reg_read(REG_RESET_STATUS, value, error);
    check("sdram_back_after_pll_loss", !error && !value[2] && value[9], $sformatf("RESET_STATUS %08x", value));
  endtask

  // Stall both chain inputs of the core
  task automatic event_stall(int index);
    int cycles = int'(tb_event_number(index, "cycles", 100));
    progress($sformatf("stalling the core inputs for %0d cycles", cycles));
    @(negedge dut.core_clk);
    force dut.chain_valid = 2'b00;
    force dut.chain_ready = 2'b00;
    repeat (cycles) @(negedge dut.core_clk);
    release dut.chain_valid;
    release dut.chain_ready;
  endtask

  // Hold off the payload port, short enough for the core to buffer
  task automatic event_pay_stall(int index);
    int cycles = int'(tb_event_number(index, "cycles", 16));
    progress($sformatf("holding pay_ready low for %0d cycles", cycles));
    @(negedge dut.core_clk);
    force dut.pay_ready = 1'b0;
    repeat (cycles) @(negedge dut.core_clk);
    release dut.pay_ready;
  endtask

  // Write with the minimum CS# hold and gap, then read back at once
  task automatic event_min_hold(int index);
    logic [31:0] pattern = 32'hA5C3_0F96 ^ index;
    logic [31:0] value;
    logic [31:0] ignored;
    bit error;
    for (int mode = 0; mode < 2; mode++) begin
      logic [31:0] expected = mode ? ~pattern : pattern;
      reg_access(mode, 1'b1, REG_SCRATCH, expected, ignored, error, CS_HOLD_PS, CS_GAP_PS);
      reg_access(mode, 1'b0, REG_SCRATCH, '0, value, error, CS_HOLD_PS, CS_GAP_PS);
      check($sformatf("qspi_min_hold_%s", (mode ? string'("quad") : string'("single"))), !error && value == expected,
            $sformatf("wrote %08x, read %08x", expected, value));
    end
  endtask

  // Board reset pin
  task automatic event_pin_reset(int index);
    bit quad = tb_event_text(index, "mode") == "quad";
    wait_mid_frame(index);
    progress("pulsing the board reset");
    rgmii_hard_reset = 1'b1;
    reset_n = 1'b0;
    #1us;
    reset_n = 1'b1;
    rgmii_hard_reset = 1'b0;
    eth_resets++;
    host_first_access("after_board_reset", quad);
    if (tb_int("reset_flags", 0) != 0) check_reset_flags("after_board_reset");
    configure_receiver();
    wait_frame_lock("after_board_reset", lock_limit_ps);
    check_traffic("traffic_after_board_reset");
  endtask

  // Require lock and fresh traffic within the limit after a model fault
  task automatic event_expect_lock(int index);
    string label = tb_event_text(index, "label");
    longint limit = longint'(tb_event_number(index, "limit_us", 5000) * 1.0e6);
    longint start = tb_event_time_ps(index);
    longint frame_ps = longint'(tb_frame_us() * 1.0e6);
    int frames_before;
    logic [31:0] value;
    bit error;
    if (label == "") label = "after_fault";

    // A stopped clock must have left its sticky flag, cleared here for the next fault
    if (tb_event_text(index, "flag") != "") begin
      int flag = int'(tb_event_number(index, "flag", 2));
      reg_read(REG_FLAGS, value, error);
      check({"clock_loss_flag_", label}, !error && value[flag], $sformatf("FLAGS %08x", value));
      reg_write(REG_FLAGS, 1 << flag);
      wait_timing_frozen(label);
    end

    // Give the core one frame to notice a shifted chain, and let stored frames drain.
    // The limit counts from the scheduled time, which the power-on lock may have passed.
    if (start + frame_ps > longint'($time)) #(start + frame_ps - longint'($time));
    frames_before = rx_frames.size();
    wait_frame_lock(label, limit - (longint'($time) - start));
    while (rx_frames.size() < frames_before + 3 && $time - start < limit) #1us;
    check({"traffic_", label}, rx_frames.size() >= frames_before + 3,
          $sformatf("%0d new frames %0d us after the fault", rx_frames.size() - frames_before,
                    ($time - start) / 1000000));
  endtask

  // Tally register checks by group
  int group_total[string];
  int group_failed[string];

  function automatic void note(string group, bit ok, string detail);
    if (!group_total.exists(group)) begin
      group_total[group] = 0;
      group_failed[group] = 0;
    end
    group_total[group]++;
    if (!ok) begin
      group_failed[group]++;
      if (group_failed[group] <= 6) progress($sformatf("%s: %s", group, detail));
    end
  endfunction

  function automatic void group_verdict(string group, string what);
    int total = group_total.exists(group) ? group_total[group] : 0;
    int bad = group_total.exists(group) ? group_failed[group] : 0;
    check(group, total > 0 && bad == 0, $sformatf("%0d of %0d %s as specified", total - bad, total, what));
  endfunction

  // Read and compare under a mask
  task automatic expect_read(string group, string name, int address, logic [31:0] expected,
                             logic [31:0] mask = 32'hFFFF_FFFF, bit quad = 1'b0);
    logic [31:0] value;
    bit error;
    reg_read(address, value, error, quad);
    note(group, !error && (value & mask) == (expected & mask),
         $sformatf("%s (%03x) reads %08x%s, expected %08x under mask %08x", name, address, value,
                   error ? " with the error status" : "", expected, mask));
  endtask

  // Write, then read back
  task automatic expect_write(string group, string name, int address, logic [31:0] written,
                              logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF, bit quad = 1'b0);
    logic [31:0] ignored;
    bit error;
    reg_access(quad, 1'b1, address, written, ignored, error);
    note(group, !error, $sformatf("write of %08x to %s (%03x) refused, status %02x", written, name, address,
                                  last_status));
    expect_read(group, name, address, expected, mask, quad);
  endtask

  // Write without the error status
  task automatic write_taken(string group, string name, int address, logic [31:0] value, bit quad = 1'b0);
    logic [31:0] ignored;
    bit error;
    reg_access(quad, 1'b1, address, value, ignored, error);
    note(group, !error, $sformatf("write of %08x to %s (%03x) refused, status %02x", value, name, address,
                                  last_status));
  endtask

  // Expect the error status
  task automatic expect_refused(string group, string name, int address, bit write, logic [31:0] value,
                                logic [31:0] error_data = ERROR_DATA);
    logic [31:0] data;
    bit error;
    reg_access(1'b0, write, address, value, data, error);
    note(group, error && last_status.error && (write || data == error_data),
         $sformatf("%s of %s (%03x) answered %08x, status %02x, expected the error status%s", write ? "write" : "read",
                   name, address, data, last_status, write ? "" : $sformatf(" with %08x", error_data)));
  endtask

  // Compare a pin
  task automatic expect_pin(string group, string name, logic level, logic expected);
    note(group, level === expected, $sformatf("pin %s is %b, expected %b", name, level, expected));
  endtask

  // Read, all ones on the error status
  task automatic read_value(input int address, output logic [31:0] value);
    bit error;
    reg_read(address, value, error);
    if (error) value = '1;
  endtask

  // Sweep every register by its access type
  task automatic event_register_sweep(int index);
    logic [31:0] value, earlier, later;
    logic [31:0] variant_word = probe_value(0);
    logic [31:0] acq_reset = SHORT_HOP ? 32'h3704_2512 : 32'h3704_2525;
    logic [3:0]  top_order = SHORT_HOP ? 4'd8 : 4'd10;
    logic [31:0] rate = SHORT_HOP ? 32'd4096 : 32'd2048;
    int iq_reset[4] = '{0, 0, 'h4000, 0};
    int unused_shell[9] = '{'h00A, 'h00F, 'h014, 'h01A, 'h02F, 'h0FF, 'h300, 'h7FFF, 'hFFFF};
    int unused_core[5] = '{'h106, 'h107, 'h11F, 'h13C, 'h1FF};
    int unused_mac[6] = '{'h203, 'h207, 'h211, 'h217, 'h21A, 'h27F};
    int unused_capture[4] = '{'h285, 'h2BF, 'h2C2, 'h2FF};
    logic [31:0] scratch_patterns[4] = '{32'hFFFF_FFFF, 32'h0, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    logic [31:0] monitor_patterns[2] = '{32'h000F_FFFF, 32'h0001_2345};
    logic [31:0] core_patterns[2] = '{32'hFFFF_FFFF, 32'h0};
    bit error;

    // Let customer frames reach the MAC first, so its counters have something to clear
    wait_admission();
    begin
      longint start = $time;
      while (rx_frames.size() == 0 && $time - start < longint'(2 * tb_frame_us() * 1.0e6)) #1us;
    end

    progress("register sweep: shell registers at their power-on values");
    expect_read("register_reset_shell", "ID", REG_ID, SHELL_ID);
    expect_read("register_reset_shell", "VERSION", REG_VERSION, 32'h0001_0000);
    expect_read("register_reset_shell", "RESET_STATUS", REG_RESET_STATUS, 32'h0000_0300);
    expect_read("register_reset_shell", "FLAGS", REG_FLAGS, 32'h0);
    expect_read("register_reset_shell", "SOFT_RESET", REG_SOFT_RESET, 32'h0);
    expect_read("register_reset_shell", "IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0);
    expect_read("register_reset_shell", "IRQ_STATUS", REG_IRQ_STATUS, 32'h0);
    expect_read("register_reset_shell", "LED", REG_LED, 32'h0);
    expect_read("register_reset_shell", "SCRATCH", REG_SCRATCH, 32'h0);
    expect_read("register_reset_shell", "MONITOR_STOP", REG_MONITOR_STOP, 32'd100);
    expect_read("register_reset_shell", "MONITOR_STABLE", REG_MONITOR_STABLE, 32'd1000);
    expect_read("register_reset_shell", "ADC0_CONTROL", REG_ADC0_CONTROL, 32'h108);
    expect_read("register_reset_shell", "ADC1_CONTROL", REG_ADC1_CONTROL, 32'h108);
    for (int n = 0; n < 8; n++)
      expect_read("register_reset_shell", $sformatf("IQ%0d register %0d", n / 4, n % 4), REG_IQ0_DC_I + n,
                  iq_reset[n % 4]);

    // Check the live read-only registers
    for (int chain = 0; chain < 2; chain++) begin
      read_value(REG_ADC0_CLOCK + chain, value);
      note("register_access_shell", value[2:0] == 3'b001 && value[31:16] >= rate - 1 && value[31:16] <= rate + 1,
           $sformatf("ADC%0d_CLOCK reads %08x, expected running, no hold or overflow, RATE %0d", chain, value, rate));
    end
    read_value(REG_SHELL_CORE, earlier);
    read_value(REG_CORE_STATUS, value);
    note("register_access_shell", earlier[31:17] == 0 && earlier[2] && earlier[15:0] == value[15:0],
         $sformatf("CORE_STATUS reads %08x, core STATUS %08x", earlier, value));

    // Write read-only and unused addresses
    progress("register sweep: writes to read-only and unused shell addresses");
    expect_write("register_access_shell", "ID", REG_ID, 32'h0, SHELL_ID);
    expect_write("register_access_shell", "VERSION", REG_VERSION, 32'hFFFF_FFFF, 32'h0001_0000);
    expect_write("register_access_shell", "RESET_STATUS", REG_RESET_STATUS, 32'hFFFF_FFFF, 32'h0000_0300);
    expect_write("register_access_shell", "IRQ_STATUS", REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    expect_write("register_access_shell", "ADC0_CLOCK", REG_ADC0_CLOCK, 32'h0000_0006, 32'h1, 32'h7);
    expect_write("register_access_shell", "CORE_STATUS", REG_SHELL_CORE, 32'h0, 32'h4, 32'h4);
    foreach (unused_shell[n])
      expect_write("register_unused", "unused address", unused_shell[n], 32'hFFFF_FFFF, 32'h0);

    // Sweep read-write shell registers and their pins
    progress("register sweep: read-write shell registers and their pins");
    foreach (scratch_patterns[n])
      expect_write("register_access_shell", "SCRATCH", REG_SCRATCH, scratch_patterns[n], scratch_patterns[n]);
    expect_write("register_access_shell", "LED", REG_LED, 32'hFFFF_FFFF, 32'h10F, 32'h10F);
    #200ns;
    expect_pin("register_pins", "led", led[0] & led[1] & led[2] & led[3], 1'b1);
    expect_write("register_access_shell", "LED", REG_LED, 32'h105, 32'h105, 32'h10F);
    #200ns;
    note("register_pins", led === 4'h5, $sformatf("led pins %b with LED 0x105, expected 0101", led));
    expect_write("register_access_shell", "LED", REG_LED, 32'h10A, 32'h10A, 32'h10F);
    #200ns;
    note("register_pins", led === 4'hA, $sformatf("led pins %b with LED 0x10A, expected 1010", led));
    expect_write("register_access_shell", "LED", REG_LED, 32'h00F, 32'h00F, 32'h10F);
    #200ns;
    note("register_pins", led === 4'hF, $sformatf("led pins %b with MANUAL clear, PLLs locked, clocks running and stream 0 locked",
                                                  led));
    expect_write("register_access_shell", "IRQ_ENABLE", REG_IRQ_ENABLE, 32'h1F, 32'h1F, 32'h1F);
    #200ns;
    expect_pin("register_pins", "host_irq_n", host_irq_n, 1'b1);
    expect_write("register_access_shell", "IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0, 32'h0, 32'h1F);
    foreach (monitor_patterns[n]) begin
      expect_write("register_access_shell", "MONITOR_STOP", REG_MONITOR_STOP, monitor_patterns[n],
                   monitor_patterns[n], 32'h000F_FFFF);
      expect_write("register_access_shell", "MONITOR_STABLE", REG_MONITOR_STABLE, monitor_patterns[n],
                   monitor_patterns[n], 32'h000F_FFFF);
    end
    expect_write("register_access_shell", "MONITOR_STOP", REG_MONITOR_STOP, 32'd100, 32'd100);
    expect_write("register_access_shell", "MONITOR_STABLE", REG_MONITOR_STABLE, 32'd1000, 32'd1000);

    // Drive the ADC SPI pins, data pin pulled up
    for (int chain = 0; chain < 2; chain++) begin
      int address = REG_ADC0_CONTROL + chain;
      expect_write("register_access_shell", $sformatf("ADC%0d_CONTROL", chain), address, 32'h17, 32'h117, 32'h11F);
      #200ns;
      note("register_pins", (chain ? {adc1_sclk, adc1_sdio, adc1_cs_n, adc1_pdwn} : {adc0_sclk, adc0_sdio, adc0_cs_n, adc0_pdwn}) === 4'b1101,
           $sformatf("adc%0d sclk, sdio, cs_n, pdwn are %b with control 0x17, expected 1101", chain,
                     chain ? {adc1_sclk, adc1_sdio, adc1_cs_n, adc1_pdwn} : {adc0_sclk, adc0_sdio, adc0_cs_n, adc0_pdwn}));
      expect_write("register_access_shell", $sformatf("ADC%0d_CONTROL", chain), address, 32'h04, 32'h04, 32'h11F);
      #200ns;
      note("register_pins", (chain ? {adc1_sclk, adc1_sdio, adc1_cs_n, adc1_pdwn} : {adc0_sclk, adc0_sdio, adc0_cs_n, adc0_pdwn}) === 4'b0000,
           $sformatf("adc%0d sclk, sdio, cs_n, pdwn are %b with control 0x04, expected 0000", chain,
                     chain ? {adc1_sclk, adc1_sdio, adc1_cs_n, adc1_pdwn} : {adc0_sclk, adc0_sdio, adc0_cs_n, adc0_pdwn}));
      expect_write("register_access_shell", $sformatf("ADC%0d_CONTROL", chain), address, 32'hFFFF_FEE8, 32'h108, 32'h11F);
      #200ns;
      note("register_pins", (chain ? {adc1_sclk, adc1_sdio, adc1_cs_n, adc1_pdwn} : {adc0_sclk, adc0_sdio, adc0_cs_n, adc0_pdwn}) === 4'b0110,
           $sformatf("adc%0d sclk, sdio, cs_n, pdwn are %b with control 0x08, expected 0110", chain,
                     chain ? {adc1_sclk, adc1_sdio, adc1_cs_n, adc1_pdwn} : {adc0_sclk, adc0_sdio, adc0_cs_n, adc0_pdwn}));
    end

    // Hold the core in reset so the link is not disturbed
    progress("register sweep: core held in reset");
    read_value(REG_MAC_CORE_RESETS, earlier);
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h1);
    #2us;
    expect_read("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h1);
    expect_read("register_domain_reset", "RESET_STATUS", REG_RESET_STATUS, 32'h301, 32'hFFFF_FFE7);
    expect_read("register_domain_reset", "CORE_STATUS", REG_SHELL_CORE, 32'h0);
    expect_refused("register_domain_reset", "VARIANT", REG_CORE_VARIANT, 1'b0, 0);
    expect_refused("register_domain_reset", "CONTROL", REG_CORE_CONTROL, 1'b1, 32'h3);
    drain_rgmii();

    // Sweep the MAC registers at rest
    progress("register sweep: MAC registers");
    read_value(REG_MAC_CORE_RESETS, later);
    note("register_access_mac", later == earlier + 1, $sformatf("CORE_RESETS went from %0d to %0d over one core reset",
                                                               earlier, later));
    expect_read("register_access_mac", "MAC_STATUS", REG_MAC_STATUS, 32'h20, 32'hFFFF_FFF9);
    expect_write("register_access_mac", "MAC_STATUS", REG_MAC_STATUS, 32'hFFFF_FFFF, 32'h20, 32'hFFFF_FFF9);
    read_value(REG_MAC_SENT, value);
    note("register_access_mac", value == rx_frames.size(), $sformatf("FRAMES_SENT %0d, rgmii frames %0d", value,
                                                                     rx_frames.size()));
    read_value(REG_MAC_GOOD, earlier);
    note("register_access_mac", earlier != 0 && earlier != '1, $sformatf("FRAMES_GOOD %0d before the clear", earlier));
    expect_write("register_access_mac", "FRAMES_GOOD", REG_MAC_GOOD, 32'h0, earlier);
    write_taken("register_access_mac", "COUNTER_CLEAR", REG_MAC_CLEAR, 32'h1);
    expect_read("register_access_mac", "FRAMES_GOOD", REG_MAC_GOOD, 32'h0);
    expect_read("register_access_mac", "FRAMES_SENT", REG_MAC_SENT, rx_frames.size());
    write_taken("register_access_mac", "COUNTER_CLEAR", REG_MAC_CLEAR, 32'h80);
    expect_read("register_access_mac", "FRAMES_SENT", REG_MAC_SENT, 32'h0);
    expect_read("register_access_mac", "CORE_RESETS", REG_MAC_CORE_RESETS, later);
    write_taken("register_access_mac", "COUNTER_CLEAR", REG_MAC_CLEAR, 32'h1FF);
    for (int n = 0; n < 9; n++)
      expect_read("register_access_mac", "MAC counter", REG_MAC_GOOD + n, 32'h0);
    expect_read("register_access_mac", "MDIO_STATUS", REG_MDIO_STATUS, 32'h0, 32'h0001_0000);
    foreach (unused_mac[n])
      expect_write("register_unused", "unused MAC address", unused_mac[n], 32'hFFFF_FFFF, 32'h0);
    expect_write("register_access_mac", "MAC_CONTROL", REG_MAC_CONTROL, 32'h3, 32'h3, 32'h3);
    #200ns;
    expect_pin("register_pins", "phy_rst_n", phy_rst_n, 1'b0);
    expect_write("register_access_mac", "MAC_CONTROL", REG_MAC_CONTROL, 32'h2, 32'h2, 32'h3);

    // Reset the Ethernet domain
    progress("register sweep: Ethernet domain reset");
    eth_resets++;
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h3);
    #2us;
    expect_read("register_domain_reset", "RESET_STATUS", REG_RESET_STATUS, 32'h303, 32'hFFFF_FFE7);
    expect_refused("register_domain_reset", "MAC_CONTROL", REG_MAC_CONTROL, 1'b0, 0);
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h1);
    expect_read("register_reset_mac", "MAC_CONTROL", REG_MAC_CONTROL, 32'h1, 32'h3);
    #200ns;
    expect_pin("register_pins", "phy_rst_n", phy_rst_n, 1'b1);
    expect_read("register_reset_mac", "MAC_STATUS", REG_MAC_STATUS, 32'h20);
    for (int n = 0; n < 9; n++)
      expect_read("register_reset_mac", "MAC counter", REG_MAC_GOOD + n, 32'h0);
    expect_read("register_reset_mac", "MDIO_STATUS", REG_MDIO_STATUS, 32'h0);

    // Sweep the capture registers, then reset the SDRAM domain
    progress("register sweep: capture registers and an SDRAM domain reset");
    expect_read("register_access_capture", "CAP_STATUS", REG_CAP_STATUS, 32'h1, 32'h7);
    expect_write("register_access_capture", "RB_ADDR", REG_RB_ADDR, 32'h00AB_CDEF, 32'h00AB_CDEF, 32'h00FF_FFFF);
    expect_write("register_access_capture", "RB_ADDR", REG_RB_ADDR, 32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF);
    write_taken("register_access_capture", "CAP_CONTROL", REG_CAP_CONTROL, 32'h2);
    expect_read("register_access_capture", "CAP_STATUS after a stop while idle", REG_CAP_STATUS, 32'h1, 32'h7);
    expect_write("register_access_capture", "CAP_RECORDS", REG_CAP_RECORDS, 32'hFFFF_FFFF, 32'h0);
    foreach (unused_capture[n])
      expect_write("register_unused", "unused capture address", unused_capture[n], 32'hFFFF_FFFF, 32'h0);
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h5);
    #2us;
    expect_read("register_domain_reset", "RESET_STATUS", REG_RESET_STATUS, 32'h305, 32'hFFFF_FFE7);
    expect_refused("register_domain_reset", "CAP_STATUS", REG_CAP_STATUS, 1'b0, 0);
    expect_refused("register_domain_reset", "RB_DATA", REG_RB_DATA, 1'b0, 0, 32'h0);
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h1);
    expect_read("register_reset_capture", "CAP_STATUS", REG_CAP_STATUS, 32'h0);
    expect_read("register_reset_capture", "CAP_CONTROL", REG_CAP_CONTROL, 32'h0);
    for (int n = 0; n < 3; n++)
      expect_read("register_reset_capture", "capture counter", REG_CAP_RECORDS + n, 32'h0);
    expect_read("register_reset_capture", "RB_ADDR", REG_RB_ADDR, 32'h0);
    expect_refused("register_access_capture", "CAP_CONTROL arm before SDRAM_READY", REG_CAP_CONTROL, 1'b1, 32'h1);

    // Sweep the I/Q coefficients
    progress("register sweep: I/Q coefficients");
    for (int chain = 0; chain < 2; chain++) begin
      int base = REG_IQ0_DC_I + 4 * chain;
      for (int n = 0; n < 2; n++) begin
        expect_write("register_access_shell", "IQ dc", base + n, 32'h0000_07FF, 32'h0000_07FF);
        expect_write("register_access_shell", "IQ dc", base + n, 32'h0000_0800, 32'hFFFF_F800);
        expect_write("register_access_shell", "IQ dc", base + n, 32'h0001_2345, 32'h0000_0345);
      end
      for (int n = 2; n < 4; n++) begin
        expect_write("register_access_shell", "IQ gain or phase", base + n, 32'h0000_7FFF, 32'h0000_7FFF);
        expect_write("register_access_shell", "IQ gain or phase", base + n, 32'h0000_8000, 32'hFFFF_8000);
        expect_write("register_access_shell", "IQ gain or phase", base + n, 32'h1234_5678, 32'h0000_5678);
      end
    end

    // Set both clock loss flags with a short stop time
    progress("register sweep: clock loss flags and the host interrupt");
    write_taken("register_flags_w1c", "IRQ_ENABLE", REG_IRQ_ENABLE, 32'h4);
    write_taken("register_flags_w1c", "MONITOR_STOP", REG_MONITOR_STOP, 32'd2);
    #5us;
    expect_read("register_flags_w1c", "FLAGS", REG_FLAGS, 32'hC);
    expect_read("register_flags_w1c", "IRQ_STATUS", REG_IRQ_STATUS, 32'hC, 32'hF);
    expect_read("register_flags_w1c", "ADC0_CLOCK while stopped", REG_ADC0_CLOCK, 32'h2, 32'h3);
    expect_read("register_flags_w1c", "RESET_STATUS while the ADC domains are held", REG_RESET_STATUS, 32'h319);
    #200ns;
    expect_pin("register_pins", "host_irq_n", host_irq_n, 1'b0);
    write_taken("register_flags_w1c", "FLAGS", REG_FLAGS, 32'h0);
    expect_read("register_flags_w1c", "FLAGS after a write of 0", REG_FLAGS, 32'hC);
    write_taken("register_flags_w1c", "MONITOR_STOP", REG_MONITOR_STOP, 32'd100);
    #25us;
    expect_read("register_flags_w1c", "ADC0_CLOCK after the stop time is restored", REG_ADC0_CLOCK, 32'h1, 32'h3);
    write_taken("register_flags_w1c", "FLAGS", REG_FLAGS, 32'h4);
    #1us;
    expect_read("register_flags_w1c", "FLAGS after clearing ADC0_LOST", REG_FLAGS, 32'h8);
    expect_read("register_flags_w1c", "IRQ_STATUS", REG_IRQ_STATUS, 32'h8, 32'hF);
    #200ns;
    expect_pin("register_pins", "host_irq_n", host_irq_n, 1'b1);
    write_taken("register_flags_w1c", "FLAGS", REG_FLAGS, 32'hFFFF_FFFF);
    #1us;
    expect_read("register_flags_w1c", "FLAGS after clearing every flag", REG_FLAGS, 32'h0);

    // Move every shell register off its reset value, then reset the bus
    progress("register sweep: bus reset");
    write_taken("register_bus_reset", "SCRATCH", REG_SCRATCH, 32'hC001_D00D);
    write_taken("register_bus_reset", "LED", REG_LED, 32'h109);
    write_taken("register_bus_reset", "IRQ_ENABLE", REG_IRQ_ENABLE, 32'h10);
    write_taken("register_bus_reset", "MONITOR_STOP", REG_MONITOR_STOP, 32'd300);
    write_taken("register_bus_reset", "MONITOR_STABLE", REG_MONITOR_STABLE, 32'd1200);
    write_taken("register_bus_reset", "ADC0_CONTROL", REG_ADC0_CONTROL, 32'h13);
    write_taken("register_bus_reset", "ADC1_CONTROL", REG_ADC1_CONTROL, 32'h11);
    for (int n = 0; n < 8; n++) write_taken("register_bus_reset", "IQ register", REG_IQ0_DC_I + n, 32'h35 + n);
    expect_read("register_bus_reset", "SOFT_RESET before the bus reset", REG_SOFT_RESET, 32'h1);
    reg_write(REG_SOFT_RESET, 32'h100);
    #(BUS_WAIT_PS);
    begin
      longint start = $time;
      do begin
        reg_read(REG_ID, value, error);
        if (error || value != SHELL_ID) #2us;
      end while ((error || value != SHELL_ID) && $time - start < 100_000_000);
    end
    expect_read("register_bus_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h0);
    expect_read("register_bus_reset", "SCRATCH", REG_SCRATCH, 32'h0);
    expect_read("register_bus_reset", "LED", REG_LED, 32'h0);
    expect_read("register_bus_reset", "IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0);
    expect_read("register_bus_reset", "MONITOR_STOP", REG_MONITOR_STOP, 32'd100);
    expect_read("register_bus_reset", "MONITOR_STABLE", REG_MONITOR_STABLE, 32'd1000);
    expect_read("register_bus_reset", "ADC0_CONTROL", REG_ADC0_CONTROL, 32'h108);
    expect_read("register_bus_reset", "ADC1_CONTROL", REG_ADC1_CONTROL, 32'h108);
    for (int n = 0; n < 8; n++)
      expect_read("register_bus_reset", "IQ register", REG_IQ0_DC_I + n, iq_reset[n % 4]);
    expect_read("register_bus_reset", "FLAGS", REG_FLAGS, 32'h0);
    #200ns;
    note("register_pins", adc0_cs_n === 1'b1 && adc1_cs_n === 1'b1 && adc0_sclk === 1'b0 && adc1_sclk === 1'b0,
         $sformatf("after the bus reset adc cs_n %b%b, sclk %b%b", adc1_cs_n, adc0_cs_n, adc1_sclk, adc0_sclk));

    // Read the core reset values at once after a core reset
    #30us;
    progress("register sweep: core registers after a core reset");
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h1);
    #2us;
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h0);

    read_value(REG_CORE_IRQ_FLAGS, value);
    read_value(REG_CORE_RESTARTS, later);
    note("register_reset_core", value == 0 && later == 0,
         $sformatf("IRQ_FLAGS reads %08x with %0d restarts counted after the reset, expected 0 and 0", value, later));
    expect_read("register_reset_core", "VARIANT", REG_CORE_VARIANT, variant_word);
    expect_read("register_reset_core", "CONTROL", REG_CORE_CONTROL, 32'h42);
    expect_read("register_reset_core", "IRQ_ENABLE", REG_CORE_IRQ_ENABLE, 32'h0);
    expect_read("register_reset_core", "TIMING_LOOP", REG_CORE_TIMING, 32'h0060_0E02);
    expect_read("register_reset_core", "TRACKER_LOOP", REG_CORE_TIMING + 1, 32'h0001_0D04);
    expect_read("register_reset_core", "LMS_STEP", REG_CORE_TIMING + 2, 32'h0);
    expect_read("register_reset_core", "FRAME_SYNC", REG_CORE_TIMING + 3, 32'h0204);
    expect_read("register_reset_core", "ACQ_TIMES", REG_CORE_TIMING + 4, acq_reset);
    expect_read("register_reset_core", "MONITOR", REG_CORE_MONITOR, 32'h0);
    expect_read("register_reset_core", "TAP_REAL", REG_CORE_TIMING + 6, 32'h0);
    expect_read("register_reset_core", "TAP_WRITE", REG_CORE_TIMING + 7, 32'h0);
    for (int n = 0; n < 3; n++)
      expect_read("register_reset_core", "monitor word", REG_CORE_MONITORS + n, 32'h0);

    // Sweep the read-write core registers
    progress("register sweep: core register access");
    expect_write("register_access_core", "VARIANT", REG_CORE_VARIANT, ~variant_word, variant_word);
    expect_write("register_access_core", "CONTROL", REG_CORE_CONTROL, 32'h1, 32'h2);
    expect_write("register_access_core", "CONTROL", REG_CORE_CONTROL, 32'hF, {28'h0, top_order});
    expect_write("register_access_core", "CONTROL", REG_CORE_CONTROL, 32'hFFFF_FFFF, {24'h0, 4'h7, top_order});
    expect_write("register_access_core", "CONTROL", REG_CORE_CONTROL, 32'h0000_0045, 32'h45);
    expect_write("register_access_core", "CONTROL", REG_CORE_CONTROL, 32'h42, 32'h42);
    foreach (core_patterns[n]) begin
      logic [31:0] pattern = core_patterns[n];
      expect_write("register_access_core", "IRQ_ENABLE", REG_CORE_IRQ_ENABLE, pattern, pattern & 32'hFF);
      expect_write("register_access_core", "TIMING_LOOP", REG_CORE_TIMING, pattern, pattern & 32'h00FF_1F1F);
      expect_write("register_access_core", "TRACKER_LOOP", REG_CORE_TIMING + 1, pattern, pattern & 32'h0007_1F0F);
      expect_write("register_access_core", "LMS_STEP", REG_CORE_TIMING + 2, pattern, pattern & 32'h1F);
      expect_write("register_access_core", "FRAME_SYNC", REG_CORE_TIMING + 3, pattern, pattern & 32'h1F3F);
      expect_write("register_access_core", "ACQ_TIMES", REG_CORE_TIMING + 4, pattern, pattern);
      expect_write("register_access_core", "MONITOR", REG_CORE_MONITOR, pattern, pattern & 32'hFF03);
      expect_write("register_access_core", "TAP_REAL", REG_CORE_TIMING + 6, pattern, pattern & 32'h3_FFFF);
      expect_write("register_access_core", "TAP_WRITE", REG_CORE_TIMING + 7, pattern, pattern & 32'h0F03_FFFF);
    end
    expect_write("register_access_core", "TIMING_LOOP", REG_CORE_TIMING, 32'h0060_0E02, 32'h0060_0E02);
    expect_write("register_access_core", "TRACKER_LOOP", REG_CORE_TIMING + 1, 32'h0001_0D04, 32'h0001_0D04);
    expect_write("register_access_core", "FRAME_SYNC", REG_CORE_TIMING + 3, 32'h0204, 32'h0204);
    expect_write("register_access_core", "ACQ_TIMES", REG_CORE_TIMING + 4, acq_reset, acq_reset);
    expect_write("register_access_core", "monitor word", REG_CORE_MONITORS, 32'hFFFF_FFFF, 32'h0);
    foreach (unused_core[n])
      expect_write("register_unused", "unused core address", unused_core[n], 32'hFFFF_FFFF, 32'h0);

    // Check commands, interrupt causes and host_irq_n
    progress("register sweep: core commands and interrupt");
    write_taken("register_irq_core", "COMMAND restart", REG_CORE_COMMAND, 32'h1);
    write_taken("register_irq_core", "COMMAND clear counters", REG_CORE_COMMAND, 32'h2);
    expect_read("register_irq_core", "restart counter after the clear", REG_CORE_RESTARTS, 32'h0);
    write_taken("register_irq_core", "IRQ_FLAGS", REG_CORE_IRQ_FLAGS, 32'hFF);
    write_taken("register_irq_core", "COMMAND restart", REG_CORE_COMMAND, 32'h1);
    #2us;
    expect_read("register_irq_core", "restart counter", REG_CORE_RESTARTS, 32'h1);
    expect_write("register_irq_core", "restart counter", REG_CORE_RESTARTS, 32'h0, 32'h1);
    expect_read("register_irq_core", "IRQ_FLAGS after a restart", REG_CORE_IRQ_FLAGS, 32'h4, 32'h4);
    expect_read("register_irq_core", "CORE_STATUS irq with the cause disabled", REG_SHELL_CORE, 32'h0, 32'h0001_0000);
    write_taken("register_irq_core", "IRQ_ENABLE", REG_CORE_IRQ_ENABLE, 32'h4);
    write_taken("register_irq_core", "shell IRQ_ENABLE", REG_IRQ_ENABLE, 32'h10);
    expect_read("register_irq_core", "CORE_STATUS irq", REG_SHELL_CORE, 32'h0001_0000, 32'h0001_0000);
    expect_read("register_irq_core", "IRQ_STATUS", REG_IRQ_STATUS, 32'h10, 32'h1F);
    #200ns;
    expect_pin("register_pins", "host_irq_n", host_irq_n, 1'b0);
    write_taken("register_irq_core", "IRQ_FLAGS", REG_CORE_IRQ_FLAGS, 32'h0);
    expect_read("register_irq_core", "IRQ_FLAGS after a write of 0", REG_CORE_IRQ_FLAGS, 32'h4, 32'h4);
    write_taken("register_irq_core", "IRQ_FLAGS", REG_CORE_IRQ_FLAGS, 32'h4);
    expect_read("register_irq_core", "IRQ_FLAGS after a write of 1", REG_CORE_IRQ_FLAGS, 32'h0, 32'h4);
    expect_read("register_irq_core", "IRQ_STATUS", REG_IRQ_STATUS, 32'h0, 32'h1F);
    #200ns;
    expect_pin("register_pins", "host_irq_n", host_irq_n, 1'b1);
    write_taken("register_irq_core", "IRQ_ENABLE", REG_CORE_IRQ_ENABLE, 32'h0);
    write_taken("register_irq_core", "shell IRQ_ENABLE", REG_IRQ_ENABLE, 32'h0);

    // Restore the default taps and the order
    progress("register sweep: restoring the receiver");
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h1);
    #2us;
    write_taken("register_domain_reset", "SOFT_RESET", REG_SOFT_RESET, 32'h0);
    configure_receiver();
    begin
      longint start = $time;
      do begin
        reg_read(REG_CAP_STATUS, value, error);
        if (error || !value[0]) #10us;
      end while ((error || !value[0]) && $time - start < 300_000_000);
      note("register_reset_capture", !error && value[2:0] == 3'b001,
           $sformatf("CAP_STATUS %08x after %0d us of polling for SDRAM_READY", value, ($time - start) / 1000000));
    end

    group_verdict("register_reset_shell", "shell reset values");
    group_verdict("register_access_shell", "shell register accesses");
    group_verdict("register_unused", "unused addresses");
    group_verdict("register_pins", "pin levels");
    group_verdict("register_domain_reset", "accesses around domain resets");
    group_verdict("register_access_mac", "MAC register accesses");
    group_verdict("register_reset_mac", "MAC reset values");
    group_verdict("register_access_capture", "capture register accesses");
    group_verdict("register_reset_capture", "capture reset values");
    group_verdict("register_flags_w1c", "flag accesses");
    group_verdict("register_bus_reset", "values around the bus reset");
    group_verdict("register_reset_core", "core reset values");
    group_verdict("register_access_core", "core register accesses");
    group_verdict("register_irq_core", "core command and interrupt accesses");

    wait_frame_lock("after_register_sweep", lock_limit_ps);
    check_traffic("traffic_after_register_sweep");
  endtask

  // Capture read-back
  longint readback_records[$];
  bit readback_done = 1'b0;

  // Wait until CAPTURING falls
  task automatic wait_capture_end(output logic [31:0] status);
    bit error;
    longint start = $time;
    do begin
      reg_read(REG_CAP_STATUS, status, error);
      if (error || status[1]) #2us;
    end while ((error || status[1]) && $time - start < 200_000_000);
    if (error) status = '1;
  endtask

  // Read words from RB_DATA, again while none is ready
  task automatic read_back(input int count, output logic [31:0] words[$], output int refusals);
    logic [31:0] value;
    bit error;
    words.delete();
    refusals = 0;
    while (words.size() < count && refusals < 64) begin
      reg_read(REG_RB_DATA, value, error, 1'b1);
      if (error) begin
        if (value != 0) refusals += 64;
        refusals++;
        #1us;
      end else begin
        words.push_back(value);
      end
    end
  endtask

  // Stop the power-on capture, then capture briefly and read it back
  task automatic event_capture_readback(int index);
    longint hold = longint'(tb_event_number(index, "for_us", 4) * 1.0e6);
    logic [31:0] status, records, words, value, first;
    logic [31:0] data[$];
    logic [31:0] tail[$];
    int refusals;
    bit error;

    progress("capture: refused requests while the power-on capture runs");
    expect_read("capture_refusals", "CAP_STATUS", REG_CAP_STATUS, 32'h3, 32'h7);
    expect_read("capture_refusals", "CAP_CONTROL", REG_CAP_CONTROL, 32'h1, 32'h1);
    read_value(REG_CAP_RECORDS, records);
    read_value(REG_CAP_RECORDS, value);
    note("capture_refusals", records != '1 && value > records,
         $sformatf("CAP_RECORDS %0d then %0d while the capture runs", records, value));
    expect_refused("capture_refusals", "CAP_CONTROL arm while capturing", REG_CAP_CONTROL, 1'b1, 32'h1);
    expect_refused("capture_refusals", "RB_ADDR while capturing", REG_RB_ADDR, 1'b1, 32'h0);
    expect_refused("capture_refusals", "RB_DATA while capturing", REG_RB_DATA, 1'b0, 0, 32'h0);

    // Stop and read the counters
    progress("capture: stopping the power-on capture");
    write_taken("capture_stop", "CAP_CONTROL stop", REG_CAP_CONTROL, 32'h2);
    wait_capture_end(status);
    note("capture_stop", status[2:0] == 3'b101, $sformatf("CAP_STATUS %08x after the stop", status));
    expect_read("capture_stop", "CAP_CONTROL", REG_CAP_CONTROL, 32'h0, 32'h1);
    read_value(REG_CAP_RECORDS, records);
    read_value(REG_CAP_WORDS, words);
    note("capture_stop", records > 1000 && records != '1 && words == (44 * longint'(records) + 31) / 32,
         $sformatf("CAP_RECORDS %0d, CAP_WORDS %0d, expected %0d words", records, words, (44 * longint'(records) + 31) / 32));
    expect_read("capture_stop", "CAP_OVERFLOW", REG_CAP_OVERFLOW, 32'h0);
    write_taken("capture_stop", "CAP_CONTROL stop while idle", REG_CAP_CONTROL, 32'h2);
    expect_read("capture_stop", "CAP_STATUS after a stop while idle", REG_CAP_STATUS, 32'h5, 32'h7);
    expect_read("capture_stop", "CAP_RECORDS after a stop while idle", REG_CAP_RECORDS, records);

    // Read back the last two words of memory
    progress("capture: read-back at the end of memory");
    expect_write("capture_readback_window", "RB_ADDR", REG_RB_ADDR, 32'h00FF_FFFE, 32'h00FF_FFFE);
    #3us;
    read_back(2, tail, refusals);
    note("capture_readback_window", tail.size() == 2, $sformatf("%0d of the last 2 words read, %0d refusals",
                                                                tail.size(), refusals));
    #5us;
    expect_refused("capture_readback_window", "RB_DATA past the last word", REG_RB_DATA, 1'b0, 0, 32'h0);

    // Arm while a read-back runs
    progress($sformatf("capture: arming a capture of about %0d us", hold / 1000000));
    write_taken("capture_readback_window", "RB_ADDR", REG_RB_ADDR, 32'h0);
    write_taken("capture_arm", "CAP_CONTROL arm", REG_CAP_CONTROL, 32'h1);
    expect_read("capture_arm", "CAP_STATUS after the arm", REG_CAP_STATUS, 32'h2, 32'hE);
    expect_refused("capture_arm", "RB_DATA after the arm stopped the read-back", REG_RB_DATA, 1'b0, 0, 32'h0);
    #(hold);
    write_taken("capture_arm", "CAP_CONTROL stop", REG_CAP_CONTROL, 32'h2);
    wait_capture_end(status);
    note("capture_arm", status[2:0] == 3'b101, $sformatf("CAP_STATUS %08x after the stop", status));
    read_value(REG_CAP_RECORDS, records);
    read_value(REG_CAP_WORDS, words);
    note("capture_arm", records >= 64 && records < 4096 && words == (44 * longint'(records) + 31) / 32,
         $sformatf("CAP_RECORDS %0d, CAP_WORDS %0d, expected %0d words", records, words, (44 * longint'(records) + 31) / 32));
    expect_read("capture_arm", "CAP_OVERFLOW", REG_CAP_OVERFLOW, 32'h0);

    // Read back from word 0
    progress($sformatf("capture: reading back %0d words", words));
    expect_write("capture_readback_window", "RB_ADDR", REG_RB_ADDR, 32'h0, 32'h0);
    #2us;
    read_back(int'(words), data, refusals);
    note("capture_readback_window", data.size() == words,
         $sformatf("%0d of %0d words read back, %0d refusals", data.size(), words, refusals));

    // Restart the read-back at word 5
    write_taken("capture_readback_window", "RB_ADDR", REG_RB_ADDR, 32'h5);
    #2us;
    read_back(1, tail, refusals);
    note("capture_readback_window", tail.size() == 1 && data.size() > 5 && tail[0] == data[5],
         $sformatf("the word at address 5 reads %08x after a restart, %08x in the first pass",
                   tail.size() ? tail[0] : 32'hX, data.size() > 5 ? data[5] : 32'hX));

    // Compare with the memory model's array
    begin
      int differ = 0;
      foreach (data[n]) begin
        logic [31:0] stored = sdram.peek(24'(n));
        if (data[n] !== stored) begin
          differ++;
          if (differ <= 3) progress($sformatf("capture: word %0d read %08x, in memory %08x", n, data[n], stored));
        end
      end
      check("capture_readback_memory", data.size() == words && differ == 0,
            $sformatf("%0d of %0d words read over QSPI differ from the SDRAM model's array", differ, data.size()));
    end

    // Unpack the records and check the padding
    readback_records.delete();
    if (data.size() == words) begin
      logic [43:0] record;
      for (int n = 0; n < records; n++) begin
        for (int b = 0; b < 44; b++) record[b] = data[(44 * n + b) / 32][(44 * n + b) % 32];
        readback_records.push_back(longint'(record));
      end
      value = 0;
      for (int b = 44 * int'(records); b < 32 * int'(words); b++) value |= data[b / 32][b % 32];
      note("capture_readback_window", value == 0, "the last word is padded with zeros");
    end
    readback_done = 1'b1;

    group_verdict("capture_refusals", "requests while capturing answered");
    group_verdict("capture_stop", "stop and counter accesses");
    group_verdict("capture_arm", "arm and counter accesses");
    group_verdict("capture_readback_window", "read-back window accesses");
  endtask

  // Count the symbols and detector updates taken by the link monitors
  typedef struct {
    logic [7:0] address;
    longint symbols;
    longint updates;
  } core_read_t;

  core_read_t core_reads[$];
  longint monitor_symbols = 0;
  longint detector_updates = 0;
  longint refined_outputs = 0;
  longint first_record_output = -1;
  longint snapshot_symbols = -1;
  longint soft_symbol = -1;
  longint histogram_first = -1;
  longint histogram_symbols = 0;
  int histogram_windows = 0;
  int current_index = 0;
  bit histogram_was_on = 1'b0;

  always @(posedge dut.core_clk or negedge dut.core_rst_n) begin
    if (!dut.core_rst_n) begin
      monitor_symbols <= 0;
      detector_updates <= 0;
      refined_outputs <= 0;
      first_record_output <= -1;
      soft_symbol = -1;
      histogram_was_on <= 1'b0;
    end else begin
      if (dut.core.creg_rd === 1'b1)
        core_reads.push_back('{dut.core.creg_addr, monitor_symbols, detector_updates});

      // The snapshot takes the counters before any event of its own cycle
      if (dut.core.snapshot === 1'b1) snapshot_symbols = monitor_symbols;

      // Note the symbol whose decisions and soft metrics the snapshot holds
      if (dut.core.soft_capture === 1'b1 && dut.core.dec_valid === 1'b1) soft_symbol = monitor_symbols;

      // A histogram window starts at the next symbol after the enable rises
      if (dut.core.hist_enable === 1'b1 && !histogram_was_on) begin
        histogram_first = monitor_symbols;
        histogram_symbols = 0;
        histogram_windows++;
      end
      histogram_was_on <= dut.core.hist_enable === 1'b1;
      if (dut.core.hist_enable === 1'b1 && dut.core.dec_valid === 1'b1) histogram_symbols++;

      // Each capture record belongs to the refined output of the cycle before
      if (dut.core.cap_valid === 1'b1 && first_record_output < 0) first_record_output <= refined_outputs - 1;
      if (dut.core.ref_valid === 1'b1) refined_outputs <= refined_outputs + 1;
      if (dut.core.dec_valid === 1'b1) begin
        monitor_symbols <= monitor_symbols + 1;
        current_index = dut.core.dec_index;
      end
      if (dut.core.pd_valid === 1'b1) detector_updates <= detector_updates + 1;
    end
  end

  // Monitor words with the probe counts at each read
  typedef struct {
    int address;
    logic [31:0] value;
    bit error;
    longint symbols;
    longint updates;
  } monitor_read_t;

  monitor_read_t monitor_reads[$];
  logic [31:0] soft_words[5];
  bit soft_errors[5];
  longint monitor_snapshot = -1;
  bit monitor_imag = 1'b0;
  bit monitor_done = 1'b0;

  // Read a monitor word and note the probe counts
  task automatic monitor_read(int address);
    monitor_read_t entry;
    int known = core_reads.size();
    entry.address = address;
    reg_read(address, entry.value, entry.error);
    entry.symbols = -1;
    entry.updates = -1;
    for (int n = core_reads.size() - 1; n >= known; n--) begin
      if (core_reads[n].address == address[7:0]) begin
        entry.symbols = core_reads[n].symbols;
        entry.updates = core_reads[n].updates;
        break;
      end
    end
    monitor_reads.push_back(entry);
  endtask

  // Take a histogram window and a snapshot, read every word
  task automatic event_monitor(int index);
    logic [31:0] value;
    bit error;
    longint start;
    longint window = longint'(tb_event_number(index, "window_us", 20) * 1.0e6);
    monitor_imag = tb_event_number(index, "imag", 0) != 0;

    // Fill a first window, then clear it
    progress("monitor: histogram window before a clear");
    reg_write(REG_CORE_MONITOR, {30'b0, monitor_imag, 1'b1});
    #5us;
    reg_write(REG_CORE_MONITOR, {30'b0, monitor_imag, 1'b0});
    reg_write(REG_CORE_COMMAND, 32'h8);
    start = $time;
    do begin
      reg_read(REG_CORE_STATUS, value, error);
    end while ((error || value[13:12] != 0) && $time - start < 50_000_000);
    check("monitor_histogram_clear_done", !error && value[13:12] == 0,
          $sformatf("STATUS %08x after the histogram clear", value));

    // Fill the window the model covers
    progress($sformatf("monitor: histogram window of %0d us on the %s axis", window / 1000000,
                       monitor_imag ? "quadrature" : "in-phase"));
    reg_write(REG_CORE_MONITOR, {30'b0, monitor_imag, 1'b1});
    #(window);
    reg_write(REG_CORE_MONITOR, {30'b0, monitor_imag, 1'b0});

    // Snapshot in mid-frame, away from the CRC results
    start = $time;
    while (!(current_index >= 256 && current_index < 1024) && $time - start < 200_000_000) #100ns;
    progress($sformatf("monitor: snapshot near symbol %0d of the frame", current_index));
    reg_write(REG_CORE_COMMAND, 32'h4);
    for (int stream = 0; stream < 2; stream++) monitor_read(REG_CORE_MONITORS + 8 * stream + 3);
    for (int stream = 0; stream < 2; stream++)
      for (int word = 0; word < 7; word++)
        if (word != 3) monitor_read(REG_CORE_MONITORS + 8 * stream + word);
    for (int word = 0; word < 5; word++) reg_read(REG_CORE_SOFT + word, soft_words[word], soft_errors[word]);
    monitor_snapshot = snapshot_symbols;
    monitor_done = 1'b1;
  endtask

  // Run one MDIO transaction
  task automatic mdio_transaction(input bit read, input logic [4:0] phy, input logic [4:0] register,
                                  input logic [15:0] data, output logic [31:0] status, output bit refused);
    logic [31:0] ignored;
    bit error;
    longint start;
    reg_access(1'b0, 1'b1, REG_MDIO_COMMAND, {5'b0, read, phy, register, data}, ignored, refused);
    start = $time;
    do begin
      #5us;
      reg_read(REG_MDIO_STATUS, status, error);
    end while ((error || status[16]) && $time - start < 200_000_000);
    if (error) status = '1;
  endtask

  // Wait until the refined output is in mid-frame, away from the frame ends
  task automatic wait_mid_frame_output();
    longint start = $time;
    while (!(current_index >= 256 && current_index < 1024) && $time - start < 200_000_000) #100ns;
  endtask

  // Radio CRCs and squared error of both streams over whole frames after training.
  // Both snapshots fall in mid-frame and at least the given number of frames apart.
  // A CRC result arrives several hundred symbols after the end of its frame, later
  // than a snapshot in mid-frame can catch, so one result fewer than frames is
  // allowed. The squared error is judged from frame settle + 1 on, once the LMS
  // has converged.
  task automatic event_link_quality(int index);
    int frames = int'(tb_event_number(index, "frames", 4));
    int settle = int'(tb_event_number(index, "settle", 0));
    real limit_db = tb_event_number(index, "max_mse_db", 0.0);
    int order = tb_int("order", 6);
    int levels_i = 1 << ((order + 1) / 2);
    int levels_q = 1 << (order / 2);
    real step = real'(1 << (15 - (order + 1) / 2));
    real energy = step * step * real'(levels_i * levels_i - 1 + levels_q * levels_q - 1) / 3.0;
    longint frame_ps = longint'(tb_frame_us() * 1.0e6);
    logic [31:0] passed_before[2], failed_before[2], passed_after[2], failed_after[2], value;
    real worst_db[2] = '{-1000.0, -1000.0};
    bit error, any_error = 1'b0;
    string text = "", crc_text = "";
    bit crc_ok = frames > 0, mse_ok = tb_event_text(index, "max_mse_db") != "" && settle < frames;
    longint start;

    // Wait for TRACK, since frame lock can come while the equalizer still trains
    start = $time;
    do begin
      reg_read(REG_CORE_STATUS, value, error);
      if (error || value[6:4] != 3'd5) #5us;
    end while ((error || value[6:4] != 3'd5) && $time - start < 10 * frame_ps);
    any_error |= error || value[6:4] != 3'd5;
    progress($sformatf("link quality: sequencer state %0d after %0d us", value[6:4], ($time - start) / 1000000));

    // Take the first snapshot
    wait_mid_frame_output();
    progress($sformatf("link quality: snapshot near symbol %0d, then %0d frames", current_index, frames));
    reg_write(REG_CORE_COMMAND, 32'h4);
    for (int stream = 0; stream < 2; stream++) begin
      reg_read(REG_CORE_MONITORS + 8 * stream + 1, passed_before[stream], error);
      any_error |= error;
      reg_read(REG_CORE_MONITORS + 8 * stream + 2, failed_before[stream], error);
      any_error |= error;
    end

    // Read the squared error of every whole frame, and the CRCs so far
    for (int frame = 0; frame < frames; frame++) begin
      #(frame_ps);
      reg_write(REG_CORE_COMMAND, 32'h4);
      for (int stream = 0; stream < 2; stream++) begin
        logic [31:0] failed;
        reg_read(REG_CORE_MONITORS + 8 * stream + 1, value, error);
        any_error |= error;
        reg_read(REG_CORE_MONITORS + 8 * stream + 2, failed, error);
        any_error |= error;
        crc_text = {crc_text, $sformatf(" %0d/%0d", value - passed_before[stream], failed - failed_before[stream])};
      end
      for (int stream = 0; stream < 2; stream++) begin
        real mse_db;
        reg_read(REG_CORE_MONITORS + 8 * stream + 3, value, error);
        // A zero word means no whole frame was measured, so it counts as a read error
        any_error |= error || value == 0;
        mse_db = value == 0 ? 0.0 : 10.0 * $log10(real'(value) * 4096.0 / 3906.0 / energy);
        if (frame >= settle && mse_db > worst_db[stream]) worst_db[stream] = mse_db;
        text = {text, $sformatf(" %0.1f", mse_db)};
      end
    end

    // Take the second snapshot
    wait_mid_frame_output();
    reg_write(REG_CORE_COMMAND, 32'h4);
    for (int stream = 0; stream < 2; stream++) begin
      reg_read(REG_CORE_MONITORS + 8 * stream + 1, passed_after[stream], error);
      any_error |= error;
      reg_read(REG_CORE_MONITORS + 8 * stream + 2, failed_after[stream], error);
      any_error |= error;
      crc_ok &= passed_after[stream] - passed_before[stream] + 1 >= frames && failed_after[stream] == failed_before[stream];
      mse_ok &= worst_db[stream] <= limit_db;
    end
    progress($sformatf("link quality: second snapshot near symbol %0d", current_index));
    progress($sformatf("link quality: squared error per frame, streams 0 and 1 in turn, dB:%s", text));
    progress($sformatf("link quality: radio CRCs passed/failed after each frame, streams 0 and 1 in turn:%s",
                       crc_text));
    check("crc_after_training", !any_error && crc_ok,
          $sformatf("radio CRCs passed %0d and %0d, failed %0d and %0d over %0d frames",
                    passed_after[0] - passed_before[0], passed_after[1] - passed_before[1],
                    failed_after[0] - failed_before[0], failed_after[1] - failed_before[1], frames));
    check("mse_after_training", !any_error && mse_ok,
          $sformatf("worst squared error %0.1f and %0.1f dB against the mean symbol energy from frame %0d of %0d, limit %s dB",
                    worst_db[0], worst_db[1], settle + 1, frames, tb_event_text(index, "max_mse_db")));
  endtask

  // Exercise MDIO against the PHY model
  task automatic event_mdio(int index);
    logic [31:0] status, ignored;
    bit refused, error;
    int reads_before, writes_before;

    progress("mdio: read of the PHY identifier");
    expect_read("mdio_frames", "MDIO_STATUS at rest", REG_MDIO_STATUS, 32'h0, 32'h0001_0000);
    reads_before = phy.reads;
    mdio_transaction(1'b1, phy.ADDRESS, 5'd2, 16'h0, status, refused);
    note("mdio_frames", !refused && status == {16'h0, phy.ID1_VALUE},
         $sformatf("read of register 2 gives MDIO_STATUS %08x, expected %04x", status, phy.ID1_VALUE));
    note("mdio_frames", phy.reads == reads_before + 1 && phy.last_read && phy.last_phy == phy.ADDRESS &&
                        phy.last_register == 5'd2,
         $sformatf("the PHY saw %0d reads, last %s of PHY %0d register %0d", phy.reads - reads_before,
                   phy.last_read ? "read" : "write", phy.last_phy, phy.last_register));

    // Write a command while BUSY
    progress("mdio: command while busy");
    reads_before = phy.reads;
    writes_before = phy.writes;
    reg_access(1'b0, 1'b1, REG_MDIO_COMMAND, {5'b0, 1'b1, phy.ADDRESS, 5'd3, 16'h0}, ignored, refused);
    note("mdio_frames", !refused, "read of register 3 refused");
    reg_access(1'b0, 1'b1, REG_MDIO_COMMAND, {5'b0, 1'b0, phy.ADDRESS, 5'd4, 16'hFFFF}, ignored, refused);
    note("mdio_frames", refused && last_status.error, $sformatf("write while BUSY answered with status %02x", last_status));
    begin
      longint start = $time;
      do begin
        #5us;
        reg_read(REG_MDIO_STATUS, status, error);
      end while ((error || status[16]) && $time - start < 200_000_000);
    end
    note("mdio_frames", status == {16'h0, phy.ID2_VALUE} && phy.reads == reads_before + 1 &&
                        phy.writes == writes_before && phy.advertise == phy.ADVERTISE_RESET,
         $sformatf("MDIO_STATUS %08x, expected %04x, PHY saw %0d reads and %0d writes, register 4 %04x",
                   status, phy.ID2_VALUE, phy.reads - reads_before, phy.writes - writes_before, phy.advertise));

    // Write and read back
    progress("mdio: write and read back");
    writes_before = phy.writes;
    mdio_transaction(1'b0, phy.ADDRESS, 5'd4, 16'h0DE1, status, refused);
    note("mdio_frames", !refused && phy.writes == writes_before + 1 && phy.last_register == 5'd4 &&
                        phy.last_data == 16'h0DE1 && phy.advertise == 16'h0DE1,
         $sformatf("write of 0DE1 to register 4: PHY saw %0d writes, register %0d data %04x, register 4 %04x",
                   phy.writes - writes_before, phy.last_register, phy.last_data, phy.advertise));
    note("mdio_frames", status[15:0] == phy.ID2_VALUE, $sformatf("a write changed the read data to %04x", status[15:0]));
    mdio_transaction(1'b1, phy.ADDRESS, 5'd4, 16'h0, status, refused);
    note("mdio_frames", !refused && status == 32'h0DE1, $sformatf("read back of register 4 gives %08x", status));

    // Read an address without a PHY
    mdio_transaction(1'b1, phy.ADDRESS ^ 5'h6, 5'd1, 16'h0, status, refused);
    note("mdio_frames", !refused && status == 32'hFFFF,
         $sformatf("read at PHY address %0d with no PHY gives %08x", phy.ADDRESS ^ 5'h6, status));

    // Reset the PHY through PHY_RESET
    progress("mdio: PHY reset");
    reg_write(REG_MAC_CONTROL, 32'h3);
    #1us;
    note("mdio_frames", phy_rst_n === 1'b0 && phy.resets > 0, $sformatf("phy_rst_n %b with PHY_RESET set", phy_rst_n));
    reg_write(REG_MAC_CONTROL, 32'h1);
    #1us;
    note("mdio_frames", phy_rst_n === 1'b1, $sformatf("phy_rst_n %b with PHY_RESET clear", phy_rst_n));
    mdio_transaction(1'b1, phy.ADDRESS, 5'd4, 16'h0, status, refused);
    note("mdio_frames", !refused && status == {16'h0, phy.ADVERTISE_RESET},
         $sformatf("register 4 reads %08x after the PHY reset", status));
    mdio_transaction(1'b1, phy.ADDRESS, 5'd0, 16'h0, status, refused);
    note("mdio_frames", !refused && status == {16'h0, phy.CONTROL_RESET},
         $sformatf("register 0 reads %08x after the PHY reset", status));

    group_verdict("mdio_frames", "MDIO transactions");
    check("mdio_format", phy.errors == 0 && phy.reads + phy.writes == 7 && phy.line_changes > 0,
          $sformatf("%0d frames, %0d format or timing errors at the PHY, %0d changes of MDIO", phy.reads + phy.writes,
                    phy.errors, phy.line_changes));
    check("mdio_clock", phy.mdc_period_min >= 511.0 && phy.mdc_period_max <= 513.0 && phy.mdc_high_min >= 160.0 &&
                        phy.mdc_low_min >= 160.0,
          $sformatf("MDC period %0.1f to %0.1f ns, high at least %0.1f ns, low at least %0.1f ns", phy.mdc_period_min,
                    phy.mdc_period_max, phy.mdc_high_min, phy.mdc_low_min));
  endtask

  // Both timing loops hold their integrators while a stopped clock keeps the
  // sequencer in FREEZE. Each check covers the frozen clocks since the last one
  // up to the end of the present freeze, at least 1,000 on each chain.
  longint frozen_checked_before[2] = '{0, 0};
  int frozen_moves_before[2] = '{0, 0};

  task automatic wait_timing_frozen(string label);
    longint start = $time;
    longint checked[2];
    int moves[2];
    while (dut.core.chain_freeze != 2'b00 && $time - start < 5_000_000_000) #1us;
    for (int j = 0; j < 2; j++) begin
      checked[j] = frozen_clocks_checked[j] - frozen_checked_before[j];
      moves[j] = frozen_moves[j] - frozen_moves_before[j];
    end
    frozen_checked_before = frozen_clocks_checked;
    frozen_moves_before = frozen_moves;
    check({"timing_frozen_", label}, moves[0] == 0 && moves[1] == 0 && checked[0] >= 1000 && checked[1] >= 1000,
          $sformatf("integrators held over %0d and %0d frozen clocks, %0d and %0d changes", checked[0], checked[1],
                    moves[0], moves[1]));
  endtask

  // A chain skew past the alignment range must raise the unpaired-header flag
  // and keep the sequencer retrying without ever aligning. The event starts
  // with the skew change and reads the core registers for_us later.
  task automatic event_expect_unpaired(int index);
    string label = tb_event_text(index, "label");
    longint length = longint'(tb_event_number(index, "for_us", 2000) * 1.0e6);
    int retries = int'(tb_event_number(index, "retries", 2));
    longint start = $time;
    longint unpaired_before, timeouts_before, unpaired, timeouts;
    logic [31:0] irq_flags, status;
    bit error, irq_error;
    read_counter(REG_CORE_ALIGNED, unpaired_before);
    read_counter(REG_CORE_TIMEOUTS, timeouts_before);
    unpaired_before = unpaired_before >>> 16;
    reg_write(REG_CORE_IRQ, 32'h80);
    progress($sformatf("chain skew past the alignment range, %0d unpaired header pairs and %0d time-outs so far",
                       unpaired_before, timeouts_before));
    #(start + length - longint'($time));
    read_counter(REG_CORE_ALIGNED, unpaired);
    read_counter(REG_CORE_TIMEOUTS, timeouts);
    unpaired = unpaired >>> 16;
    reg_read(REG_CORE_IRQ, irq_flags, irq_error);
    reg_read(REG_CORE_STATUS, status, error);
    check({"unpaired_flag_", label}, !irq_error && irq_flags[7] && unpaired_before >= 0 && unpaired > unpaired_before,
          $sformatf("IRQ_FLAGS %08x, %0d unpaired header pairs in %0d us", irq_flags, unpaired - unpaired_before,
                    length / 1000000));
    check({"reacquisition_", label}, timeouts_before >= 0 && timeouts - timeouts_before >= retries,
          $sformatf("%0d time-outs of the acquisition sequence, at least %0d required", timeouts - timeouts_before,
                    retries));
    check({"no_alignment_", label}, !error && !status[3] && !status[2] && !core_locked,
          $sformatf("STATUS %08x", status));
  endtask

  // A core reset leaves every interrupt cause clear and counts no restart.
  // The read must come before TIMING ends, the earliest point at which the
  // sequencer may raise a cause of its own.
  task automatic check_reset_flags(string after);
    logic [31:0] flags, restarts, status;
    bit flags_error, restarts_error, status_error;
    longint start = $time;

    // Wait out the core reset behind the register crossing
    do begin
      reg_read(REG_CORE_IRQ_FLAGS, flags, flags_error);
      if (flags_error) #1us;
    end while (flags_error && $time - start < 200_000_000);
    reg_read(REG_CORE_RESTARTS, restarts, restarts_error);
    reg_read(REG_CORE_STATUS, status, status_error);
    check({"reset_flags_", after}, !flags_error && !restarts_error && flags == 0 && restarts == 0,
          $sformatf("IRQ_FLAGS %08x, RESTARTS %0d, STATUS %08x, %0d us after the core reset ended",
                    flags, restarts, status, ($time - core_release_ps) / 1000000));
  endtask

  // Reset the core alone, as SOFT_RESET.CORE set and cleared
  task automatic pulse_core_reset();
    reg_write(REG_SOFT_RESET, 32'h1);
    #5us;
    reg_write(REG_SOFT_RESET, 32'h0);
  endtask

  // Header hits of both chains, and what each read of CORR_METRIC returns.
  // The register view may take the metric one or two clocks after the read
  // strobe, so a read expects the last hits either at the strobe or two
  // clocks later.
  typedef struct {
    logic [31:0] at_strobe;
    logic [31:0] settled;
    int settle;
  } metric_read_t;

  logic [15:0] hit_metric_seen[2] = '{16'h0, 16'h0};
  int header_hits = 0;
  metric_read_t metric_reads[$];

  always @(posedge dut.core_clk or negedge dut.core_rst_n) begin
    if (!dut.core_rst_n) begin
      hit_metric_seen = '{16'h0, 16'h0};
      header_hits = 0;
    end else begin
      for (int j = 0; j < 2; j++) begin
        if (dut.core.hit_valid[j] === 1'b1) begin
          hit_metric_seen[j] = dut.core.hit_metric[j];
          header_hits++;
        end
      end
      if (metric_reads.size() > 0 && metric_reads[$].settle > 0) begin
        metric_reads[$].settled = {hit_metric_seen[1], hit_metric_seen[0]};
        metric_reads[$].settle--;
      end
      if (dut.core.creg_rd === 1'b1 && dut.core.creg_addr == 8'(REG_CORE_METRIC))
        metric_reads.push_back('{{hit_metric_seen[1], hit_metric_seen[0]}, {hit_metric_seen[1], hit_metric_seen[0]}, 2});
    end
  end

  // Read CORR_METRIC and compare it with the last hits
  task automatic read_metric(output logic [31:0] value, output logic [31:0] expected, output bit ok);
    bit error;
    int known = metric_reads.size();
    reg_read(REG_CORE_METRIC, value, error);
    #100ns;
    if (metric_reads.size() == known) begin
      expected = 'x;
      ok = 1'b0;
      return;
    end
    expected = metric_reads[$].settled;
    ok = !error && (value == metric_reads[$].at_strobe || value == metric_reads[$].settled);
  endtask

  // Read CORR_METRIC several times about 1 us apart
  task automatic metric_reads_check(string name, int reads, bit hold_required);
    logic [31:0] value, expected, first;
    bit ok;
    int wrong = 0;
    int changes = 0;
    int hits_before = header_hits;
    string text = "";
    for (int n = 0; n < reads; n++) begin
      read_metric(value, expected, ok);
      if (n == 0) first = value;
      if (value != first) changes++;
      if (!ok) wrong++;
      if (n < 4 || !ok) text = {text, $sformatf(" %08x/%08x", value, expected)};
      #1us;
    end
    if (hold_required)
      check(name, wrong == 0 && changes == 0 && header_hits == hits_before && first[15:0] != 0 && first[31:16] != 0,
            $sformatf("%0d reads, %0d differ from the last hits, %0d differ from the first, %0d hits meanwhile, read/expected%s",
                      reads, wrong, changes, header_hits - hits_before, text));
    else
      check(name, wrong == 0, $sformatf("%0d reads, %0d differ from the last hits, %0d hits since the core reset, read/expected%s",
                                        reads, wrong, header_hits, text));
  endtask

  // CORR_METRIC holds the metric of the last header hit of each chain. A
  // threshold above any metric stops the hits while a long TIMING state keeps
  // the correlator running on the input.
  task automatic event_header_metric(int index);
    int reads = int'(tb_event_number(index, "reads", 10));
    logic [31:0] timing, times, status, value;
    bit error;
    longint start;

    progress("header metric: threshold 255 and a long TIMING state after a restart");
    read_value(REG_CORE_TIMING, timing);
    read_value(REG_CORE_ACQ_TIMES, times);
    reg_write(REG_CORE_TIMING, {timing[31:24], 8'd255, timing[15:0]});
    reg_write(REG_CORE_ACQ_TIMES, {times[31:8], 8'd255});
    reg_write(REG_CORE_COMMAND, 32'h1);

    // Let the restarted timing loop feed the correlator
    #20us;
    read_value(REG_CORE_STATUS, status);
    progress($sformatf("header metric: STATUS %08x, %0d hits so far", status, header_hits));
    metric_reads_check("header_metric_held", reads, 1'b1);
    read_value(REG_CORE_STATUS, status);
    check("header_metric_timing_state", status[6:4] == 3'd1, $sformatf("STATUS %08x after the reads", status));

    // Hits again with the settings restored
    progress("header metric: settings restored, reads after the next hits");
    reg_write(REG_CORE_TIMING, timing);
    reg_write(REG_CORE_ACQ_TIMES, times);
    reg_write(REG_CORE_COMMAND, 32'h1);
    wait_frame_lock("after_header_metric", lock_limit_ps);
    metric_reads_check("header_metric_last_hit", reads, 1'b0);

    // Read at once after a core reset
    progress("header metric: core reset");
    pulse_core_reset();
    start = $time;
    do begin
      reg_read(REG_CORE_METRIC, value, error);
      if (error) #1us;
    end while (error && $time - start < 200_000_000);
    metric_reads_check("header_metric_after_reset", reads, 1'b0);
    configure_receiver();
    wait_frame_lock("after_header_metric_reset", lock_limit_ps);
    check_traffic("traffic_after_header_metric");
  endtask

  // Acquire from power-on or a core reset, then count the radio CRCs of the
  // frames admitted from TRACK on. Each admitted frame must pass on both streams.
  // The snapshot is taken in mid-frame, where the frame admitted at the last
  // header is still open, so the admissions exceed the CRC results by one.
  string crc_results[2] = '{"", ""};

  always @(posedge dut.core_clk or negedge dut.core_rst_n) begin
    if (!dut.core_rst_n) begin
      crc_results = '{"", ""};
    end else begin
      for (int i = 0; i < 2; i++)
        if (dut.core.crc_valid[i] === 1'b1) crc_results[i] = {crc_results[i], dut.core.crc_ok[i] === 1'b1 ? "P" : "F"};
    end
  end

  task automatic event_first_frames(int index);
    string label = tb_event_text(index, "label");
    int frames = int'(tb_event_number(index, "frames", 4));
    longint limit = longint'(tb_event_number(index, "limit_us", 5000) * 1.0e6);
    longint frame_ps = longint'(tb_frame_us() * 1.0e6);
    longint lock_time, start;
    logic [31:0] status, pass[2], fail[2], admitted;
    bit locked;
    string errors = "";
    if (label == "") label = $sformatf("%0d", index);

    // Start over from a core reset unless this is the power-on acquisition
    if (tb_event_number(index, "reset", 0) != 0) begin
      progress($sformatf("first frames %s: core reset", label));
      pulse_core_reset();
      configure_receiver();
    end
    while (!core_tracking && $time - core_release_ps < limit) #200ns;
    locked = core_tracking;
    lock_time = track_rise_ps - core_release_ps;
    read_value(REG_CORE_STATUS, status);
    check({"lock_time_", label}, locked && lock_time < limit,
          locked ? $sformatf("frame lock in TRACK %0d us after the core reset ended, limit %0d us, STATUS %08x",
                             lock_time / 1000000, limit / 1000000, status)
                 : $sformatf("no frame lock %0d us after the core reset ended, STATUS %08x",
                             ($time - core_release_ps) / 1000000, status));
    if (!locked) return;

    // Take a snapshot in the middle of each frame and note the squared error of stream 0
    for (int frame = 1; frame <= frames; frame++) begin
      logic [31:0] error_sum;
      if (track_rise_ps + frame * frame_ps > longint'($time)) #(track_rise_ps + frame * frame_ps - longint'($time));
      start = $time;
      while (!(current_index >= 256 && current_index < 1024) && $time - start < frame_ps) #100ns;
      reg_write(REG_CORE_COMMAND, 32'h4);
      read_value(REG_CORE_MONITORS + 3, error_sum);
      errors = {errors, $sformatf(" %0d", error_sum)};
    end
    for (int i = 0; i < 2; i++) begin
      read_value(REG_CORE_MONITORS + 8 * i + 1, pass[i]);
      read_value(REG_CORE_MONITORS + 8 * i + 2, fail[i]);
    end
    read_value(REG_CORE_ADMITTED, admitted);
    read_value(REG_CORE_STATUS, status);
    check({"first_frames_", label},
          admitted >= frames && admitted != '1 && fail[0] == 0 && fail[1] == 0 &&
          pass[0] + 1 == admitted && pass[1] + 1 == admitted && status[6:4] == 3'd5,
          $sformatf("%0d frames admitted, CRCs passed %0d and %0d, failed %0d and %0d, in order %s and %s, squared error of stream 0 by frame%s, STATUS %08x",
                    admitted, pass[0], pass[1], fail[0], fail[1], crc_results[0], crc_results[1], errors, status));
  endtask

  task automatic run_event(int index);
    string action = tb_event_action(index);
    case (action)
      "reset":       event_reset(index);
      "pll_unlock":  event_pll_unlock(index);
      "stall":       event_stall(index);
      "pay_stall":   event_pay_stall(index);
      "min_hold":    event_min_hold(index);
      "pin_reset":   event_pin_reset(index);
      "expect_lock": event_expect_lock(index);
      "register_sweep": event_register_sweep(index);
      "capture_readback": event_capture_readback(index);
      "monitor":     event_monitor(index);
      "link_quality": event_link_quality(index);
      "mdio":        event_mdio(index);
      "expect_unpaired": event_expect_unpaired(index);
      "header_metric": event_header_metric(index);
      "first_frames": event_first_frames(index);
      default:       check("scenario", 1'b0, {"unknown event ", action});
    endcase
  endtask
