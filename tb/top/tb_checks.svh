// Final checks of one scenario

  int match_index[$];

  // Model link monitor
  import "DPI-C" function int tb_model_monitor(input int stream, input int snapshot_symbol, input int mse_symbol,
                                               input int pd_strobes);
  import "DPI-C" function longint tb_model_monitor_value(input int index);
  import "DPI-C" function int tb_model_histogram(input int stream, input int first, input int last, input int imag);
  import "DPI-C" function int tb_model_bin(input int bin);
  import "DPI-C" function int tb_model_soft(input int symbol, input int stream, output int bits,
                                            output longint metrics);

  // Offset of the model's records, found by check_capture
  int capture_offset = 0;
  bit capture_located = 1'b0;

  // Stop the link into the MAC so that its counters can be read at rest. The
  // model keeps sending, so the core counters must be read before this. The
  // link byte FIFO empties within 33 us.
  task automatic stop_link();
    progress("holding pay_ready low to read the MAC at rest");
    @(negedge dut.core_clk);
    force dut.pay_ready = 1'b0;
    #40us;
  endtask

  // Wait until RGMII has been idle for 20 us
  task automatic drain_rgmii();
    int quiet = 0;
    int seen = rx_frames.size();
    longint start = $time;
    while (quiet < 20 && $time - start < 300_000_000) begin
      #1us;
      if (rx_frames.size() != seen || rgmii_tx_ctl) begin
        seen = rx_frames.size();
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // A frame that a board reset ended early, with a bad FCS
  function automatic bit cut_frame(int n);
    return rx_frames[n].hard_reset && !fcs_ok(rx_frames[n].data);
  endfunction

  function automatic bit is_prefix(frame_t part, frame_t whole);
    if (part.size() >= whole.size()) return 1'b0;
    foreach (part[k]) if (part[k] != whole[k]) return 1'b0;
    return 1'b1;
  endfunction

  // Match the received frames against the sent frames in order. A frame cut by
  // a board reset must be the start of a sent frame.
  function automatic void match_frames(output int unmatched, output int repeated);
    int next_sent = 0;
    int total = tb_sent_count();
    frame_t sent_cache[int];
    unmatched = 0;
    repeated = 0;
    match_index.delete();
    foreach (rx_frames[n]) begin
      int found = -1;
      for (int s = next_sent; s < total && found < 0; s++) begin
        if (!sent_cache.exists(s)) sent_cache[s] = sent_frame(s);
        if (sent_cache[s] == rx_frames[n].data) found = s;
        if (cut_frame(n) && is_prefix(rx_frames[n].data, sent_cache[s])) found = s;
      end
      if (found < 0) begin
        for (int s = 0; s < next_sent && found < 0; s++) begin
          if (!sent_cache.exists(s)) sent_cache[s] = sent_frame(s);
          if (sent_cache[s] == rx_frames[n].data) found = s;
        end
        if (found >= 0) repeated++;
        else unmatched++;
        if (unmatched + repeated <= 3)
          progress($sformatf("rgmii frame %0d (%0d bytes) %s", n, rx_frames[n].data.size(),
                             found >= 0 ? $sformatf("repeats sent frame %0d", found) : "matches no sent frame"));
        match_index.push_back(-1);
      end else begin
        match_index.push_back(found);
        next_sent = found + 1;
      end
    end
  endfunction

  // Check the line format of every frame
  task automatic check_rgmii_format();
    int bad_preamble = 0, bad_error = 0, bad_gap = 0, bad_fcs = 0, cut = 0;
    foreach (rx_frames[n]) begin
      if (!rx_frames[n].preamble_ok) bad_preamble++;
      if (rx_frames[n].error_seen) bad_error++;
      if (n > 0 && rx_frames[n].gap_bytes < 12) bad_gap++;
      if (cut_frame(n)) cut++;
      else if (!fcs_ok(rx_frames[n].data)) bad_fcs++;
    end
    check("rgmii_format", rx_frames.size() > 0 && bad_preamble + bad_error + bad_gap + bad_fcs == 0,
          $sformatf("%0d frames, preamble/SFD %0d bad, TX_ER %0d, gap under 12 bytes %0d, FCS %0d bad, %0d cut by a board reset",
                    rx_frames.size(), bad_preamble, bad_error, bad_gap, bad_fcs, cut));
  endtask

  // Every received frame is a sent frame, in order, never repeated
  task automatic check_rgmii_order();
    int unmatched, repeated;
    match_frames(unmatched, repeated);
    check("rgmii_frames", rx_frames.size() > 0 && unmatched == 0 && repeated == 0,
          $sformatf("%0d received, %0d sent, %0d not sent, %0d repeated", rx_frames.size(),
                    tb_sent_count(), unmatched, repeated));
  endtask

  // Frames missing after the first delivery against the model receiver
  task automatic check_frame_gaps();
    int first = -1, last = -1, missing = 0;
    int model_missing = 0, model_first = -1;
    int model_frames;
    int model_index[$];
    int rtl_set[int];
    foreach (match_index[n]) if (match_index[n] >= 0) begin
      if (first < 0) first = match_index[n];
      last = match_index[n];
      rtl_set[match_index[n]] = 1;
    end
    if (first < 0) begin
      check("frame_gaps", 1'b0, "no frame was delivered");
      return;
    end
    missing = last - first + 1 - rtl_set.num();

    // Locate the model's deliveries among the sent frames
    model_frames = tb_model_frames();
    begin
      int next_sent = 0;
      for (int m = 0; m < model_frames; m++) begin
        frame_t data;
        for (int k = 0; k < tb_model_frame_length(m); k++) data.push_back(tb_model_frame_byte(m, k));
        for (int s = next_sent; s < tb_sent_count(); s++) begin
          if (sent_frame(s) == data) begin
            model_index.push_back(s);
            next_sent = s + 1;
            break;
          end
        end
      end
    end

    // Compare the missing frames inside the window both receivers covered
    begin
      int model_set[int];
      int differ = 0;
      foreach (model_index[m]) model_set[model_index[m]] = 1;
      for (int s = first; s <= last; s++) begin
        bit model_has = model_set.exists(s);
        bit rtl_has = rtl_set.exists(s);
        if (model_index.size() > 0 && s >= model_index[0] && s <= model_index[$] && model_has != rtl_has) begin
          differ++;
          if (differ <= 3) progress($sformatf("sent frame %0d: model %s, rtl %s", s,
                                              (model_has ? string'("delivers") : string'("drops")), (rtl_has ? string'("delivers") : string'("drops"))));
        end
      end
      check("frame_gaps", model_index.size() > 0 && differ == 0,
            $sformatf("sent %0d to %0d, rtl drops %0d, model delivers %0d frames, %0d differ",
                      first, last, missing, model_index.size(), differ));
      check("dropped_frames_counted", mac_fcs_drops >= 0 && mac_fcs_drops + mac_aborts >= missing,
            $sformatf("%0d frames missing on RGMII, FRAMES_FCS %0d, FRAMES_ABORTED %0d", missing,
                      mac_fcs_drops, mac_aborts));
    end
  endtask

  // Link bytes at the core boundary against the model. A window of 2,048 bytes
  // after the first break always holds a GFP header, so it fits in one place only.
  task automatic check_link_bytes();
    int model_count = tb_model_link_count();
    byte unsigned model_bytes[];
    int window;
    int start = -1;
    int offset = 0;
    int fits = 0;
    int first_error = -1;
    int compared = 0;

    // Skip the bytes before the first break, where lock timing differs
    foreach (link_bytes[n]) if (link_bytes[n][8]) begin start = n; break; end
    window = start < 0 ? 0 : link_bytes.size() - start;
    if (window > 2048) window = 2048;
    if (start < 0 || window < 256 || model_count < window) begin
      check("link_bytes", 1'b0, $sformatf("too few bytes, rtl %0d, model %0d", link_bytes.size(), model_count));
      return;
    end
    model_bytes = new[model_count];
    foreach (model_bytes[m]) model_bytes[m] = tb_model_link_byte(m) & 8'hFF;

    for (int m = 0; m + window <= model_count; m++) begin
      bit same = 1'b1;
      for (int k = 0; k < window && same; k++)
        if (model_bytes[m + k] != link_bytes[start + k][7:0]) same = 1'b0;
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
      if (model_bytes[offset + n] != link_bytes[n][7:0] && first_error < 0) first_error = n;
    end
    check("link_bytes", first_error < 0,
          first_error < 0 ? $sformatf("%0d bytes equal to the model", compared)
                          : $sformatf("byte %0d differs, rtl %02x, model %02x", first_error,
                                      link_bytes[first_error][7:0], model_bytes[offset + first_error]));
  endtask

  // Capture records against the model's refined outputs, phase field excluded.
  // The core records from the moment capture is armed, the model only once its
  // equalizer runs, so a window from the first quarter of the model's records is
  // located among the core's and everything after it is compared.
  task automatic check_capture();
    int model_count = tb_model_record_count();
    longint mask = 44'hFFF_FFFF_FFC0;
    int anchor = model_count / 4;
    int offset = 0;
    bit found = 1'b0;
    int first_error = -1;
    int compared = 0;
    if (capture_records.size() < 64 || model_count < 256) begin
      check("capture_records", 1'b0, $sformatf("too few records, rtl %0d, model %0d",
                                               capture_records.size(), model_count));
      return;
    end
    for (int n = 0; n + 32 <= capture_records.size() && !found; n++) begin
      bit same = 1'b1;
      for (int k = 0; k < 32 && same; k++)
        if ((tb_model_record(anchor + k) & mask) != (capture_records[n + k] & mask)) same = 1'b0;
      if (same) begin
        offset = n - anchor;
        found = 1'b1;
      end
    end
    capture_offset = offset;
    capture_located = found;
    if (!found) begin
      check("capture_records", 1'b0, $sformatf("model records %0d to %0d are not among the %0d rtl records",
                                               anchor, anchor + 31, capture_records.size()));
      return;
    end
    for (int m = anchor; m < model_count && m + offset < capture_records.size(); m++) begin
      compared++;
      if ((tb_model_record(m) & mask) != (capture_records[m + offset] & mask) && first_error < 0) first_error = m;
    end
    check("capture_records", first_error < 0,
          first_error < 0 ? $sformatf("%0d records equal to the model from model record %0d", compared, anchor)
                          : $sformatf("model record %0d differs, rtl %011x, model %011x", first_error,
                                      capture_records[first_error + offset], tb_model_record(first_error)));
  endtask

  // Find the sample index of the first word the core took on each chain
  function automatic longint first_sample(int chain);
    int count = tb_adc_sample_count(chain);
    longint found = -1;
    int hits = 0;
    for (int n = 0; n + 8 <= count; n++) begin
      bit same = 1'b1;
      for (int w = 0; w < 4 && same; w++) begin
        if (tb_adc_sample(chain, n + 2 * w) != int'(first_words[chain][w][23:0])) same = 1'b0;
        if (tb_adc_sample(chain, n + 2 * w + 1) != int'(first_words[chain][w][47:24])) same = 1'b0;
      end
      if (same) begin
        if (found < 0) found = n;
        hits++;
      end
    end
    return hits == 1 ? found : -1;
  endfunction

  // Start the model receiver where the core started
  function automatic int start_model_at_first_words();
    for (int chain = 0; chain < 2; chain++) begin
      longint sample = first_sample(chain);
      if (words_taken[chain] < 4 || sample < 0) begin
        check("model_alignment", 1'b0, $sformatf("chain %0d: first core words not found once in the adc samples", chain));
        return -1;
      end
      progress($sformatf("chain %0d: core took adc sample %0d first", chain, sample));
      if (tb_model_start(chain, sample) != 0) begin
        check("model_alignment", 1'b0, {"the model cannot start there: ", tb_model_missing()});
        return -1;
      end
    end
    check("model_alignment", 1'b1, "model receiver starts at the core's first samples");
    return 0;
  endfunction

  // Run the model and every end-of-run check
  task automatic final_checks();
    int model_status;
    check_rgmii_format();
    check_rgmii_order();
    check("sdram_timing", sdram.errors == 0, $sformatf("%0d violations seen by the SDRAM model", sdram.errors));
    check("register_ports", port_faults == 0,
          $sformatf("%0d handshake faults at the core, eth and sdram register ports", port_faults));
    check_mac_counters();

    progress("running the bit-exact model on the same samples");
    if (strict) void'(start_model_at_first_words());
    model_status = tb_model_run();
    check("model_receiver", model_status == 0,
          model_status == 0 ? "" : {"model units missing: ", tb_model_missing()});
    if (model_status != 0 || !strict) return;

    check_frame_gaps();
    check_link_bytes();
    if (tb_int("capture", 1) != 0) check_capture();
    if (readback_done) check_capture_readback();
    if (monitor_done) check_monitors();
  endtask

  // Compare the records read back with the model and the core port
  task automatic check_capture_readback();
    longint mask = 44'hFFF_FFFF_FFC0;
    int model_count = tb_model_record_count();
    int count = readback_records.size();
    int window = count < 32 ? count : 32;
    int model_at = -1, model_fits = 0, port_at = -1, port_fits = 0;
    int model_error = -1, port_error = -1;
    if (count < 64) begin
      check("capture_readback_model", 1'b0, $sformatf("only %0d records read back", count));
      check("capture_readback_port", 1'b0, $sformatf("only %0d records read back", count));
      return;
    end

    // Locate the first records
    for (int m = 0; m + window <= model_count; m++) begin
      bit same = 1'b1;
      for (int k = 0; k < window && same; k++)
        if ((tb_model_record(m + k) & mask) != (readback_records[k] & mask)) same = 1'b0;
      if (same) begin
        if (model_fits == 0) model_at = m;
        model_fits++;
      end
    end
    for (int n = 0; n + window <= capture_records.size(); n++) begin
      bit same = 1'b1;
      for (int k = 0; k < window && same; k++)
        if (capture_records[n + k] != readback_records[k]) same = 1'b0;
      if (same) begin
        if (port_fits == 0) port_at = n;
        port_fits++;
      end
    end

    // Compare every record
    if (model_fits == 1) begin
      for (int k = 0; k < count && model_error < 0; k++)
        if (model_at + k >= model_count || (tb_model_record(model_at + k) & mask) != (readback_records[k] & mask))
          model_error = k;
    end
    if (port_fits == 1) begin
      for (int k = 0; k < count && port_error < 0; k++)
        if (port_at + k >= capture_records.size() || capture_records[port_at + k] != readback_records[k])
          port_error = k;
    end
    check("capture_readback_model", model_fits == 1 && model_error < 0,
          model_fits != 1 ? $sformatf("the first %0d records read back fit the model's %0d records %0d times",
                                      window, model_count, model_fits)
          : model_error < 0 ? $sformatf("%0d records read back equal model records %0d on", count, model_at)
          : $sformatf("record %0d read back as %011x, model %011x", model_error, readback_records[model_error],
                      model_at + model_error < model_count ? tb_model_record(model_at + model_error) : 0));
    check("capture_readback_port", port_fits == 1 && port_error < 0,
          port_fits != 1 ? $sformatf("the first %0d records read back fit the %0d core port records %0d times",
                                     window, capture_records.size(), port_fits)
          : port_error < 0 ? $sformatf("%0d records read back equal port records %0d on, phase field included", count,
                                       port_at)
          : $sformatf("record %0d read back as %011x, at the core port %011x", port_error,
                      readback_records[port_error], port_at + port_error < capture_records.size()
                                                    ? capture_records[port_at + port_error] : 0));
  endtask

  // Compare the monitor words with a model monitor over the same symbols.
  // The capture records place the model's refined outputs on the core's.
  task automatic check_monitors();
    longint base = first_record_output + capture_offset;
    int reads_ok = 0, reads_bad = 0;
    if (!capture_located || first_record_output < 0 || monitor_snapshot < 0) begin
      check("monitor_words", 1'b0, $sformatf("no place for the model's symbols: records %s, first record at output %0d, snapshot at symbol %0d",
                                              capture_located ? "located" : "not located", first_record_output,
                                              monitor_snapshot));
      check("monitor_soft_words", 1'b0, "not compared");
      check("monitor_histogram", 1'b0, "not compared");
      return;
    end
    progress($sformatf("monitor: model symbol 0 is core symbol %0d, snapshot after core symbol %0d", base,
                       monitor_snapshot));

    // Compare every word read
    foreach (monitor_reads[n]) begin
      monitor_read_t entry = monitor_reads[n];
      int stream = (entry.address - REG_CORE_MONITORS) / 8;
      int word = (entry.address - REG_CORE_MONITORS) % 8;
      longint model_words[8];
      logic [31:0] expected;
      int status;
      status = tb_model_monitor(stream, int'(monitor_snapshot - base), int'(entry.symbols - base), int'(entry.updates));
      for (int k = 0; k < 8; k++) model_words[k] = tb_model_monitor_value(k);
      case (word)
        0, 1, 2, 3: expected = model_words[word][31:0];
        4: expected = {model_words[5][15:0], model_words[4][15:0]};
        5: expected = model_words[6][31:0];
        default: expected = model_words[7][31:0];
      endcase
      if (status == 0 && !entry.error && entry.symbols >= 0 && entry.value == expected) begin
        reads_ok++;
      end else begin
        reads_bad++;
        progress($sformatf("monitor word %03x reads %08x%s after core symbol %0d and %0d detector updates, model %08x%s",
                           entry.address, entry.value, entry.error ? " with the error status" : "", entry.symbols,
                           entry.updates, expected, status == 0 ? "" : " (model has too few symbols)"));
      end
    end
    for (int stream = 0; stream < 2; stream++) begin
      string text = "";
      foreach (monitor_reads[n])
        if ((monitor_reads[n].address - REG_CORE_MONITORS) / 8 == stream)
          text = {text, $sformatf(" %03x=%08x", monitor_reads[n].address, monitor_reads[n].value)};
      progress($sformatf("monitor: stream %0d words%s", stream, text));
    end
    check("monitor_words", monitor_reads.size() == 14 && reads_bad == 0,
          $sformatf("%0d of %0d monitor words equal to the model", reads_ok, monitor_reads.size()));
    check_soft_words(base);

    // Read the filled bins, their neighbours and the end bins
    begin
      int first = int'(histogram_first - base);
      int counts[2][256];
      bit wanted[256];
      int compared = 0, bad = 0, total = 0;
      logic [31:0] value;
      bit error;
      for (int stream = 0; stream < 2; stream++) begin
        if (tb_model_histogram(stream, first, first + int'(histogram_symbols), monitor_imag) != 0) begin
          check("monitor_histogram", 1'b0, $sformatf("the model has no symbols %0d to %0d", first,
                                                      first + histogram_symbols));
          return;
        end
        for (int bin = 0; bin < 256; bin++) begin
          counts[stream][bin] = tb_model_bin(bin);
          total += counts[stream][bin];
          if (counts[stream][bin] != 0) for (int near = bin - 1; near <= bin + 1; near++) wanted[near & 8'hFF] = 1'b1;
        end
      end
      wanted[0] = 1'b1;
      wanted[255] = 1'b1;
      for (int bin = 0; bin < 256; bin++) begin
        if (!wanted[bin]) continue;
        reg_write(REG_CORE_MONITOR, {16'b0, 8'(bin), 6'b0, monitor_imag, 1'b0});
        for (int stream = 0; stream < 2; stream++) begin
          reg_read(REG_CORE_MONITORS + 8 * stream + 7, value, error);
          compared++;
          if (error || value != counts[stream][bin]) begin
            bad++;
            if (bad <= 4) progress($sformatf("histogram bin %0d of stream %0d reads %0d, model %0d", bin, stream,
                                             value, counts[stream][bin]));
          end
        end
      end
      check("monitor_histogram", histogram_windows == 2 && total == 2 * histogram_symbols && compared > 0 && bad == 0,
            $sformatf("%0d of %0d bins equal to the model over a window of %0d symbols, %0d windows", compared - bad, compared,
                      histogram_symbols, histogram_windows));
    end
  endtask

  // Compare the decisions and soft metrics held by the snapshot with the
  // model's symbol at the same place
  task automatic check_soft_words(longint base);
    longint symbol = soft_symbol - base;
    int bits[2];
    longint metrics[2];
    logic [31:0] expected[5];
    int status = 0;
    int bad = 0;
    string text = "";

    for (int stream = 0; stream < 2; stream++)
      if (soft_symbol < 0 || tb_model_soft(int'(symbol), stream, bits[stream], metrics[stream]) != 0) status = -1;
    if (status != 0) begin
      check("monitor_soft_words", 1'b0, $sformatf("no model symbol for core symbol %0d", soft_symbol));
      return;
    end
    expected[0] = {6'b0, bits[1][9:0], 6'b0, bits[0][9:0]};
    for (int stream = 0; stream < 2; stream++) begin
      expected[1 + 2 * stream] = metrics[stream][31:0];
      expected[2 + 2 * stream] = {14'b0, metrics[stream][49:32]};
    end

    // Compare each word read after the snapshot
    for (int word = 0; word < 5; word++) begin
      text = {text, $sformatf(" %03x=%08x", REG_CORE_SOFT + word, soft_words[word])};
      if (soft_errors[word] || soft_words[word] !== expected[word]) begin
        bad++;
        progress($sformatf("soft word %03x reads %08x%s, model %08x", REG_CORE_SOFT + word, soft_words[word],
                           soft_errors[word] ? string'(" with the error status") : string'(""), expected[word]));
      end
    end
    progress($sformatf("monitor: soft words of core symbol %0d (model symbol %0d)%s", soft_symbol, symbol, text));
    check("monitor_soft_words", bad == 0,
          $sformatf("%0d of 5 words equal to the model's symbol %0d", 5 - bad, symbol));
  endtask
