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
  localparam int REG_CORE_REFUSED  = 'h117;
  localparam int REG_MAC_CONTROL   = 'h200;
  localparam int REG_MAC_GOOD      = 'h208;
  localparam int REG_MAC_FCS       = 'h209;
  localparam int REG_MAC_ABORTED   = 'h20A;
  localparam int REG_MAC_OVERFLOW  = 'h20C;
  localparam int REG_MAC_SENT      = 'h20F;
  localparam int REG_CAP_CONTROL   = 'h280;
  localparam int REG_CAP_STATUS    = 'h281;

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

  // One register access, repeated when the port dropped it
  task automatic reg_access(input bit quad, input bit write, input int address,
                            input logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, input longint hold_ps = CS_HOLD_PS,
                            input longint gap_ps = 40_000);
    host_status_t status;
    host.lock.get(1);
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (write) begin
        transaction(quad ? OP_WRITE_QUAD : OP_WRITE, quad, address, wdata, rdata, status, hold_ps, gap_ps);
        fetch_result(rdata, status);
      end else begin
        transaction(quad ? OP_READ_QUAD : OP_READ, quad, address, '0, rdata, status, hold_ps, gap_ps);
        if (status.live == 4'hA && !status.dropped && !status.done) fetch_result(rdata, status);
      end
      if (!status.dropped) break;
    end
    last_status = status;
    error = status.live != 4'hA || !status.done || status.error || status.dropped;
    host.lock.put(1);
  endtask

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
    while (!core_locked && $time - start < limit_ps) #200ns;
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
      return {8'd0, 8'(rx_params_pkg::lms_delay(SHORT_HOP != 0)), 8'(rx_params_pkg::track_delay(SHORT_HOP != 0)),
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
    int frames_before;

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
        if (tb_event_number(index, "sweep", 0) != 0) first_cycle_sweep(domain);
      end
    end

    // The link comes back and carries frames
    if (domain == "core") configure_receiver();
    if (domain != "eth" && domain != "sdram") wait_frame_lock($sformatf("after_%s_reset", domain), lock_limit_ps);
    frames_before = rx_frames.size();
    #(longint'(2 * tb_frame_us() * 1.0e6));
    check($sformatf("traffic_after_%s_reset", domain), rx_frames.size() > frames_before,
          $sformatf("%0d frames in the two frame times after", rx_frames.size() - frames_before));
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
    configure_receiver();
    wait_frame_lock("after_board_reset", lock_limit_ps);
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
      default:       check("scenario", 1'b0, {"unknown event ", action});
    endcase
  endtask
