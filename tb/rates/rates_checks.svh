// Rate and fill measurements

  import "DPI-C" function int rates_model_begin(input string path, input int short_hop, input longint start0,
                                               input longint start1);
  import "DPI-C" function void rates_model_allow(input longint count0, input longint count1);
  import "DPI-C" function int rates_model_finish();
  import "DPI-C" function string rates_model_failure();
  import "DPI-C" function int rates_model_record_count();
  import "DPI-C" function longint rates_model_record(input int index);
  import "DPI-C" function int rates_model_link_count();
  import "DPI-C" function int rates_model_link_byte(input int index);

  // Capture registers beyond the ones that the top-level bench reads
  localparam int CAPTURE_RECORDS  = 'h282;
  localparam int CAPTURE_WORDS    = 'h283;
  localparam int CAPTURE_OVERFLOW = 'h284;
  localparam int READBACK_ADDRESS = 'h2C0;
  localparam int READBACK_DATA    = 'h2C1;

  // Memory and record sizes
  localparam longint FILL_WORDS   = 64'd1 << 24;
  localparam longint FILL_RECORDS = (FILL_WORDS * 32) / 44;
  localparam int     BLOCK_WORDS  = 88;

  typedef longint record_queue_t[$];

  // The model receiver of the fill run follows the samples that the bench drove
  longint model_start[2] = '{-1, -1};
  bit model_started = 1'b0;

  initial forever begin
    #100us;
    if (model_started) rates_model_allow(tb_adc_sample_count(0), tb_adc_sample_count(1));
  end

  // Blocks read back at the start, the middle and the end of the capture
  longint fill_records = 0;
  longint fill_block_start[3];
  record_queue_t qspi_records[3];
  record_queue_t stored_records[3];

  // Bars of the requirements
  localparam real CAPTURE_BAR_BPS   = 2.2e9;
  localparam real CAPTURE_FILL_S    = 0.23;
  localparam real SHORT_HOP_BAR_BPS = 760.0e6;
  localparam real REFRESH_LIMIT_PS  = 7_812_500.0;

  // Tolerances of the measurements
  localparam real LINK_TOLERANCE     = 0.001;
  localparam real CUSTOMER_TOLERANCE = 0.005;
  localparam real FILL_TOLERANCE     = 0.005;

  // Bytes taken at the core's payload port
  longint port_bytes = 0;
  always @(posedge dut.core_clk)
    if (dut.pay_valid === 1'b1 && dut.pay_ready === 1'b1) port_bytes += dut.pay_pair === 1'b1 ? 2 : 1;

  // Planted fault: hold the payload port off for part of every radio frame
  // during the rate window, as a shell that takes bytes too slowly would
  bit window_open = 1'b0;
  bit stall_forced = 1'b0;

  initial begin
    int stall_cycles;
    if ($value$plusargs("plant_pay_stall=%d", stall_cycles) && stall_cycles > 0) begin
      wait (window_open);
      progress($sformatf("planted fault: pay_ready low for %0d of every radio frame's core cycles", stall_cycles));
      while (window_open) begin
        @(negedge dut.core_clk);
        stall_forced = 1'b1;
        force dut.pay_ready = 1'b0;
        repeat (stall_cycles) @(negedge dut.core_clk);
        release dut.pay_ready;
        stall_forced = 1'b0;
        #(longint'(tb_frame_us() * 1.0e6) - longint'(stall_cycles) * 13_333);
      end
    end
  end

  // Symbol rate and payload bytes per stream frame of the running order
  function automatic real symbol_rate();
    return SHORT_HOP ? 50.0e6 : 25.0e6;
  endfunction

  function automatic real record_rate();
    return symbol_rate();
  endfunction

  function automatic longint payload_bytes(int order);
    return (3906 * order) / 8 - 4;
  endfunction

  // Payload rate of both streams, 2 N_k bytes per frame of 4,096 symbols
  function automatic real link_payload_bps(int order);
    return 2.0 * real'(payload_bytes(order)) * 8.0 * symbol_rate() / 4096.0;
  endfunction

  // A plusarg raises every bar by a factor, to see the checks fail
  function automatic real bar_factor();
    real factor;
    if (!$value$plusargs("rate_bar=%f", factor)) factor = 1.0;
    return factor;
  endfunction

  function automatic longint frame_bytes(int first, int last);
    longint total = 0;
    for (int n = first; n < last; n++) total += rx_frames[n].data.size();
    return total;
  endfunction

  // Rate run
  // The window starts two radio frames after the first customer frame on
  // RGMII and lasts run_frames radio frames. Because the bytes arrive in the
  // same pattern in every radio frame, a window of whole frames counts them
  // to within one customer frame at each end.
  task automatic run_rate();
    int order = tb_int("order", 6);
    longint frame_ps = longint'(tb_frame_us() * 1.0e6);
    longint window_frames = tb_int("run_frames", 100);
    longint start = $time;
    longint begin_ps, end_ps, begin_port, end_port;
    int begin_frame, end_frame;
    longint customer = 0, framed = 0;
    int missing = -1;
    real seconds, link_bps, customer_bps, expected_link, expected_customer, share;

    while (rx_frames.size() == 0 && $time - start < lock_limit_ps) #1us;
    if (rx_frames.size() == 0) begin
      check("rate_window", 1'b0, "no customer frame reached RGMII");
      return;
    end
    #(2 * frame_ps);

    begin_ps = $time;
    begin_port = port_bytes;
    begin_frame = rx_frames.size();
    progress($sformatf("rate window of %0d radio frames opens", window_frames));
    window_open = 1'b1;
    #(window_frames * frame_ps);
    window_open = 1'b0;
    end_ps = $time;
    end_port = port_bytes;
    end_frame = rx_frames.size();
    wait (!stall_forced);
    progress("rate window closed");

    // Rates over the window
    seconds = real'(end_ps - begin_ps) * 1.0e-12;
    customer = frame_bytes(begin_frame, end_frame);
    framed = customer + 4 * (end_frame - begin_frame);
    share = framed > 0 ? real'(customer) / real'(framed) : 0.0;
    link_bps = real'(end_port - begin_port) * 8.0 / seconds;
    customer_bps = real'(customer) * 8.0 / seconds;
    expected_link = link_payload_bps(order) * bar_factor();
    expected_customer = expected_link * share;

    // Core counters first, since the link is stopped for the MAC counters
    check_core_counters();
    stop_link();
    drain_rgmii();
    final_checks();

    // Sent frames missing between the first and the last frame of the window
    if (end_frame > begin_frame && match_index.size() >= end_frame && match_index[begin_frame] >= 0 &&
        match_index[end_frame - 1] >= 0)
      missing = match_index[end_frame - 1] - match_index[begin_frame] + 1 - (end_frame - begin_frame);
    progress($sformatf("rate: %0d radio frames, %0d customer frames, %0d sent frames missing among them, %0d link bytes at the core port",
                       window_frames, end_frame - begin_frame, missing, end_port - begin_port));
    progress($sformatf("rate: link payload %.2f Mb/s (nominal %.2f), customer %.2f Mb/s on RGMII (%.2f expected with %.3f %% GFP headers)",
                       link_bps / 1.0e6, link_payload_bps(order) / 1.0e6, customer_bps / 1.0e6,
                       expected_customer / 1.0e6, (1.0 - share) * 100.0));
    check("rate_window", window_frames >= 100 && end_frame - begin_frame > 0,
          $sformatf("%0d radio frames, %0d customer frames", window_frames, end_frame - begin_frame));
    check("rate_link_payload", link_bps >= expected_link * (1.0 - LINK_TOLERANCE) &&
                               link_bps <= expected_link * (1.0 + LINK_TOLERANCE),
          $sformatf("%.2f Mb/s against %.2f Mb/s, within %.1f %%", link_bps / 1.0e6, expected_link / 1.0e6,
                    LINK_TOLERANCE * 100.0));
    check("rate_customer", customer_bps >= expected_customer * (1.0 - CUSTOMER_TOLERANCE) &&
                           customer_bps <= expected_customer * (1.0 + CUSTOMER_TOLERANCE),
          $sformatf("%.2f Mb/s on RGMII against %.2f Mb/s, within %.1f %%", customer_bps / 1.0e6,
                    expected_customer / 1.0e6, CUSTOMER_TOLERANCE * 100.0));
    if (SHORT_HOP)
      check("rate_requirement", link_bps >= SHORT_HOP_BAR_BPS * bar_factor() * (1.0 - 0.01),
            $sformatf("link payload %.2f Mb/s against about %.0f Mb/s", link_bps / 1.0e6,
                      SHORT_HOP_BAR_BPS * bar_factor() / 1.0e6));
  endtask

  // Fill run
  // The capture armed at power-on writes until the memory is full. Its rate
  // and the refreshes come from the SDRAM pins, and three blocks of the store
  // are read back over QSPI and compared with the model. A trial run can stop
  // the capture early with +fill_stop_us, which fails fill_complete.
  task automatic run_fill();
    logic [31:0] status, records, words, overflow;
    longint start = $time;
    longint next_report = 0;
    longint refreshes, shortest, longest;
    longint limit = longint'(real'(FILL_RECORDS) / record_rate() * 1.05e12);
    longint stop_ps = 0;
    real stop_us, fill_seconds, write_bps, expected_fill;
    logic [31:0] block_data[3][$];
    logic [31:0] block_stored[3][$];
    bit blocks_read = 1'b1;
    bit stopped = 1'b0;
    if ($value$plusargs("fill_stop_us=%f", stop_us)) stop_ps = longint'(stop_us * 1.0e6);

    // Start the model on its own thread at the core's first samples
    model_start[0] = first_sample(0);
    model_start[1] = first_sample(1);
    if (model_start[0] < 0 || model_start[1] < 0)
      progress("fill: the core's first words are not found once among the samples");
    else if (rates_model_begin(scenario_path, SHORT_HOP, model_start[0], model_start[1]) != 0)
      progress({"fill: the model cannot start: ", rates_model_failure()});
    else
      model_started = 1'b1;

    // Wait for the end of memory, polling rarely to keep the host port quiet
    do begin
      #1ms;
      if (stop_ps > 0 && !stopped && $time - start >= stop_ps) begin
        progress("fill: stopping the capture early, as +fill_stop_us asks");
        reg_write(REG_CAP_CONTROL, 32'h2);
        stopped = 1'b1;
      end
      fill_read(REG_CAP_STATUS, status);
      if ($time - start >= next_report) begin
        fill_read(CAPTURE_WORDS, words);
        progress($sformatf("fill: CAP_STATUS %08x, %0d of %0d words written", status, words, FILL_WORDS));
        next_report += 64'd10_000_000_000;
      end
    end while ((status == '1 || status[1] || !(status[3] || stopped)) && $time - start < limit);
    fill_read(CAPTURE_RECORDS, records);
    fill_read(CAPTURE_WORDS, words);
    fill_read(CAPTURE_OVERFLOW, overflow);
    check("fill_complete", status[3] && !status[1] && records == FILL_RECORDS && words == FILL_WORDS && overflow == 0,
          $sformatf("CAP_STATUS %08x, CAP_RECORDS %0d of %0d, CAP_WORDS %0d of %0d, CAP_OVERFLOW %0d", status,
                    records, FILL_RECORDS, words, FILL_WORDS, overflow));

    // Write rate and fill time at the pins, each burst counted with its eight beats
    fill_seconds = real'(meter.last_write_ps - meter.first_write_ps) * 1.0e-12 + 8.0 * 7.5e-9;
    write_bps = real'(words) * 32.0 / fill_seconds;
    expected_fill = real'(FILL_WORDS) * 32.0 / (CAPTURE_BAR_BPS * bar_factor());
    meter.refresh_summary(refreshes, shortest, longest);
    progress($sformatf("fill: %0d bursts, %0d row activations, first write at %0d us, last at %0d us",
                       meter.writes, meter.activates, meter.first_write_ps / 1000000, meter.last_write_ps / 1000000));
    progress($sformatf("fill: %.4f Gb/s over %.4f s, %0d refreshes, gaps %.3f to %.3f us",
                       write_bps / 1.0e9, fill_seconds, refreshes, real'(shortest) / 1.0e6, real'(longest) / 1.0e6));
    check("fill_write_rate", meter.writes == (longint'(words) + 7) / 8 &&
                             write_bps >= CAPTURE_BAR_BPS * bar_factor() * (1.0 - FILL_TOLERANCE),
          $sformatf("%0d bursts for %0d words at %.4f Gb/s against %.2f Gb/s", meter.writes, words, write_bps / 1.0e9,
                    CAPTURE_BAR_BPS * bar_factor() / 1.0e9));
    check("fill_time", words == FILL_WORDS && fill_seconds <= expected_fill * (1.0 + FILL_TOLERANCE),
          $sformatf("%0d words in %.4f s, %.4f s for 2^29 bits at %.2f Gb/s, about %.2f s in the requirements",
                    words, fill_seconds, expected_fill, CAPTURE_BAR_BPS * bar_factor() / 1.0e9, CAPTURE_FILL_S));
    check("fill_refresh", longest > 0 && real'(longest) <= REFRESH_LIMIT_PS &&
                          real'(refreshes) >= fill_seconds * 1.0e12 / REFRESH_LIMIT_PS,
          $sformatf("%0d refreshes in %.4f s, longest gap %.3f us, limit %.4f us", refreshes, fill_seconds,
                    real'(longest) / 1.0e6, REFRESH_LIMIT_PS / 1.0e6));

    // Read back blocks at the start, the middle and the end of what was written
    fill_records = records;
    fill_block_start[0] = 0;
    fill_block_start[1] = longint'(words) / 2;
    fill_block_start[2] = longint'(words) - BLOCK_WORDS;
    for (int block = 0; block < 3; block++) begin
      int refusals;
      logic [31:0] written;
      logic [31:0] data[$];
      logic [31:0] stored[$];
      progress($sformatf("fill: reading back %0d words from word %0d", BLOCK_WORDS, fill_block_start[block]));
      reg_write(READBACK_ADDRESS, 32'(fill_block_start[block]));
      fill_read(READBACK_ADDRESS, written);
      #2us;
      fill_read_words(BLOCK_WORDS, data, refusals);
      if (written != fill_block_start[block] || data.size() != BLOCK_WORDS) begin
        blocks_read = 1'b0;
        progress($sformatf("fill: RB_ADDR reads %08x, %0d words read, %0d refusals", written, data.size(), refusals));
      end
      for (int k = 0; k < BLOCK_WORDS; k++) stored.push_back(sdram.peek(24'(fill_block_start[block] + k)));
      qspi_records[block] = unpack_records(fill_block_start[block], data);
      stored_records[block] = unpack_records(fill_block_start[block], stored);
      block_data[block] = data;
      block_stored[block] = stored;
    end
    check("fill_readback", blocks_read && qspi_records[0].size() == 64 && qspi_records[1].size() > 60 &&
                           qspi_records[2].size() > 60 && last_word_padded(block_stored[2]),
          $sformatf("%0d, %0d and %0d records read in the three blocks, last word in memory %08x",
                    qspi_records[0].size(), qspi_records[1].size(), qspi_records[2].size(),
                    block_stored[2][$]));

    // The words read over QSPI against the memory model's own array
    begin
      int differ = 0, first = -1;
      for (int block = 0; block < 3; block++)
        foreach (block_data[block][k])
          if (block_data[block][k] !== block_stored[block][k]) begin
            differ++;
            if (first < 0) first = block * BLOCK_WORDS + k;
          end
      if (differ > 0)
        for (int k = 0; k < 10 && k < block_data[0].size(); k++)
          progress($sformatf("fill: word %0d read %08x, in memory %08x", k, block_data[0][k], block_stored[0][k]));
      check("fill_readback_memory", blocks_read && differ == 0,
            $sformatf("%0d of %0d words read over QSPI differ from the SDRAM model's array", differ, 3 * BLOCK_WORDS));
    end

    // Everything at the pins, then the model over the same samples
    check_core_counters();
    stop_link();
    drain_rgmii();
    check_rgmii_format();
    check_rgmii_order();
    check("sdram_timing", sdram.errors == 0, $sformatf("%0d violations seen by the SDRAM model", sdram.errors));
    check("register_ports", port_faults == 0,
          $sformatf("%0d handshake faults at the core, eth and sdram register ports", port_faults));
    check_mac_counters();
    fill_model_checks();
  endtask

  // Read a register, all ones when refused
  task automatic fill_read(input int address, output logic [31:0] value);
    bit error;
    reg_read(address, value, error);
    if (error) value = '1;
  endtask

  // Read words from the read-back window in quad mode, again while none is ready
  task automatic fill_read_words(input int count, output logic [31:0] words[$], output int refusals);
    logic [31:0] value;
    bit error;
    words.delete();
    refusals = 0;
    while (words.size() < count && refusals < 64) begin
      reg_read(READBACK_DATA, value, error, 1'b1);
      if (error) begin
        refusals++;
        #1us;
      end else begin
        words.push_back(value);
      end
    end
  endtask

  // Records whose 44 bits lie wholly in the words read, least significant bit first
  function automatic record_queue_t unpack_records(longint first_word, logic [31:0] data[$]);
    record_queue_t found;
    longint first_bit = first_word * 32;
    longint end_bit = (first_word + data.size()) * 32;
    for (longint n = (first_bit + 43) / 44; (n + 1) * 44 <= end_bit && n < fill_records; n++) begin
      logic [43:0] record;
      for (int b = 0; b < 44; b++) begin
        longint position = n * 44 + b - first_bit;
        record[b] = data[position / 32][position % 32];
      end
      found.push_back(longint'(record));
    end
    return found;
  endfunction

  // The bits after the last record are zero
  function automatic bit last_word_padded(logic [31:0] data[$]);
    int used = int'((fill_records * 44) % 32);
    if (data.size() == 0) return 1'b0;
    return used == 0 || (data[$] >> used) == 0;
  endfunction

  // Index of the first record of a block
  function automatic longint first_record(longint first_word);
    return (first_word * 32 + 43) / 44;
  endfunction

  // Model comparisons of the fill run
  task automatic fill_model_checks();
    longint mask = 44'hFFF_FFFF_FFC0;
    longint found[2];
    int model_count, port_count, anchor;
    int offset = 0, offset_fits = 0, port_at = -1, port_fits = 0;
    int compared = 0, first_error = -1;

    // The first words must still occur once among all the samples driven
    found[0] = first_sample(0);
    found[1] = first_sample(1);
    check("model_alignment", model_started && found[0] == model_start[0] && found[1] == model_start[1],
          $sformatf("model started at samples %0d and %0d, the first core words are samples %0d and %0d",
                    model_start[0], model_start[1], found[0], found[1]));
    progress("waiting for the bit-exact model on its thread");
    if (!model_started) return;
    if (rates_model_finish() != 0) begin
      check("model_receiver", 1'b0, rates_model_failure());
      return;
    end
    model_count = rates_model_record_count();
    port_count = capture_records.size();
    check("model_receiver", model_count > 0, $sformatf("%0d records, %0d link bytes", model_count,
                                                       rates_model_link_count()));

    // Place the model's records among the port's, the phase field excluded
    anchor = model_count / 4;
    for (int n = 0; n + 32 <= port_count && anchor + 32 <= model_count && offset_fits < 2; n++) begin
      bit same = 1'b1;
      for (int k = 0; k < 32 && same; k++)
        if ((rates_model_record(anchor + k) & mask) != (capture_records[n + k] & mask)) same = 1'b0;
      if (same) begin
        if (offset_fits == 0) offset = n - anchor;
        offset_fits++;
      end
    end

    // Every port record that the model also made
    for (int m = 0; m < model_count && offset_fits == 1; m++) begin
      if (m + offset < 0) continue;
      if (m + offset >= port_count) break;
      compared++;
      if ((rates_model_record(m) & mask) != (capture_records[m + offset] & mask) && first_error < 0) first_error = m;
    end
    check("capture_records", offset_fits == 1 && compared > 0 && first_error < 0,
          offset_fits != 1 ? $sformatf("model records %0d to %0d fit the port's %0d times", anchor, anchor + 31,
                                       offset_fits)
          : first_error < 0 ? $sformatf("%0d records at the core port equal to the model, port record %0d is model record 0",
                                        compared, offset)
          : $sformatf("model record %0d differs, rtl %011x, model %011x", first_error,
                      capture_records[first_error + offset], rates_model_record(first_error)));

    // Place the first block in memory among the port's records, phase field included
    for (int n = 0; n + 32 <= port_count && port_fits < 2; n++) begin
      bit same = 1'b1;
      for (int k = 0; k < 32 && same; k++)
        if (capture_records[n + k] != stored_records[0][k]) same = 1'b0;
      if (same) begin
        if (port_fits == 0) port_at = n;
        port_fits++;
      end
    end

    // Every record of the three blocks, in memory and as read over QSPI
    compare_blocks("fill_store", stored_records, port_at, port_fits, offset, offset_fits, model_count);
    compare_blocks("fill_readback", qspi_records, port_at, port_fits, offset, offset_fits, model_count);

    fill_compare_link();
  endtask

  // Records of the three blocks against the port, phase field included, and the model
  task automatic compare_blocks(string name, record_queue_t blocks[3], int port_at, int port_fits, int offset,
                                int offset_fits, int model_count);
    longint mask = 44'hFFF_FFFF_FFC0;
    int compared = 0, differ_port = 0, differ_model = 0;
    for (int block = 0; block < 3; block++) begin
      longint index = first_record(fill_block_start[block]);
      foreach (blocks[block][k]) begin
        longint port_index = port_at + index + k;
        longint model_index = port_index - offset;
        compared++;
        if (port_fits != 1 || port_index >= capture_records.size() || capture_records[port_index] != blocks[block][k])
          differ_port++;
        if (port_fits != 1 || offset_fits != 1 || model_index < 0 || model_index >= model_count ||
            (rates_model_record(int'(model_index)) & mask) != (blocks[block][k] & mask)) differ_model++;
      end
    end
    check({name, "_port"}, port_fits == 1 && differ_port == 0,
          $sformatf("%0d records of three blocks, %0d differ from the core port with the phase field, memory record 0 is port record %0d",
                    compared, differ_port, port_at));
    check({name, "_model"}, port_fits == 1 && offset_fits == 1 && differ_model == 0,
          $sformatf("%0d records of three blocks, %0d differ from the model, memory record 0 is model record %0d",
                    compared, differ_model, port_at - offset));
  endtask

  // Every link byte after the first break against the model's byte stream
  task automatic fill_compare_link();
    int model_count = rates_model_link_count();
    int start = -1, window = 0, offset = 0, fits = 0, first_error = -1, compared = 0;
    foreach (link_bytes[n]) if (link_bytes[n][8]) begin start = n; break; end
    if (start >= 0) window = link_bytes.size() - start > 2048 ? 2048 : link_bytes.size() - start;
    if (start < 0 || window < 256 || model_count < window) begin
      check("link_bytes", 1'b0, $sformatf("too few bytes, rtl %0d, model %0d", link_bytes.size(), model_count));
      return;
    end
    for (int m = 0; m + window <= model_count && fits < 2; m++) begin
      bit same = 1'b1;
      for (int k = 0; k < window && same; k++)
        if ((rates_model_link_byte(m + k) & 8'hFF) != link_bytes[start + k][7:0]) same = 1'b0;
      if (same) begin
        if (fits == 0) offset = m - start;
        fits++;
      end
    end
    if (fits != 1) begin
      check("link_bytes", 1'b0, $sformatf("the first %0d rtl bytes after a break fit the model's stream %0d times",
                                          window, fits));
      return;
    end
    for (int n = start; n < link_bytes.size() && offset + n < model_count; n++) begin
      compared++;
      if ((rates_model_link_byte(offset + n) & 8'hFF) != link_bytes[n][7:0] && first_error < 0) first_error = n;
    end
    check("link_bytes", first_error < 0,
          first_error < 0 ? $sformatf("%0d bytes equal to the model", compared)
                          : $sformatf("byte %0d differs, rtl %02x, model %02x", first_error,
                                      link_bytes[first_error][7:0], rates_model_link_byte(offset + first_error) & 8'hFF));
  endtask
