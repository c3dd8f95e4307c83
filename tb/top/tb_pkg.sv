// Top-level testbench package
`timescale 1ps / 1ps

package tb_pkg;

  // Scenario file
  import "DPI-C" function int tb_open(input string path, input int short_hop);
  import "DPI-C" function string tb_text(input string key, input string fallback);
  import "DPI-C" function int tb_int(input string key, input int fallback);
  import "DPI-C" function real tb_real(input string key, input real fallback);
  import "DPI-C" function int tb_event_count();
  import "DPI-C" function string tb_event_action(input int index);
  import "DPI-C" function real tb_event_number(input int index, input string name, input real fallback);
  import "DPI-C" function string tb_event_text(input int index, input string name);
  import "DPI-C" function longint tb_event_time_ps(input int index);
  import "DPI-C" function real tb_frame_us();

  // ADC samples, one per DCO edge
  import "DPI-C" function int tb_adc_next(input int chain, output int i_code,
                                          output int q_code, output longint edge_ps);
  import "DPI-C" function int tb_adc_period_ps(input int chain);
  import "DPI-C" function int tb_adc_sample_count(input int chain);
  import "DPI-C" function int tb_adc_sample(input int chain, input int index);

  // Customer frames sent
  import "DPI-C" function int tb_sent_count();
  import "DPI-C" function int tb_sent_length(input int frame);
  import "DPI-C" function byte tb_sent_byte(input int frame, input int index);

  // Bit-exact receiver on the same samples
  import "DPI-C" function int tb_model_start(input int chain, input longint sample);
  import "DPI-C" function int tb_model_run();
  import "DPI-C" function string tb_model_missing();
  import "DPI-C" function int tb_model_frames();
  import "DPI-C" function int tb_model_frame_length(input int frame);
  import "DPI-C" function byte tb_model_frame_byte(input int frame, input int index);
  import "DPI-C" function int tb_model_link_count();
  import "DPI-C" function int tb_model_link_byte(input int index);
  import "DPI-C" function int tb_model_record_count();
  import "DPI-C" function longint tb_model_record(input int index);
  import "DPI-C" function void tb_write_coverage();

  // Check tally
  int passed = 0;
  int failed = 0;

  function automatic void check(string name, bit ok, string detail = "");
    if (ok) begin
      passed++;
      $display("[%0t ns] PASS %s %s", $time / 1000, name, detail);
    end else begin
      failed++;
      $display("[%0t ns] FAIL %s %s", $time / 1000, name, detail);
    end
  endfunction

  function automatic void progress(string text);
    $display("[%0t ns] .... %s", $time / 1000, text);
  endfunction

  // Received RGMII frames
  typedef byte unsigned frame_t[$];

  typedef struct {
    frame_t data;
    bit preamble_ok;
    bit error_seen;
    int gap_bytes;
    bit hard_reset;
  } rx_frame_t;

  // High while the bench pulls the board reset, the one reset that may cut a frame
  bit rgmii_hard_reset = 1'b0;

  rx_frame_t rx_frames[$];

  // Core port traffic seen by the probe
  int link_bytes[$];
  longint capture_records[$];
  int link_dropped = 0;
  int core_resets = 0;
  longint first_words[2][4];
  longint words_taken[2] = '{0, 0};
  int port_faults = 0;
  int release_strobe_cycles[3][$];
  longint release_ps[3] = '{0, 0, 0};
  longint strobe_ps[3] = '{0, 0, 0};
  int dispatch_cycles[3][$];
  longint bus_release_ps[3] = '{0, 0, 0};
  longint dispatch_ps[3] = '{0, 0, 0};

  function automatic string domain_name(int domain);
    return domain == 0 ? "core" : domain == 1 ? "eth" : "sdram";
  endfunction
  bit core_in_reset = 1'b1;
  bit core_locked = 1'b0;
  bit core_tracking = 1'b0;
  bit lock_seen = 1'b0;
  int lock_losses = 0;

  // Timing-loop integrators while their loops are frozen
  longint frozen_clocks_checked[2] = '{0, 0};
  int frozen_moves[2] = '{0, 0};
  bit tb_ready = 1'b0;

  // Ethernet CRC-32, reflected
  function automatic bit [31:0] crc32(frame_t data, int length);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int n = 0; n < length; n++) begin
      crc ^= {24'b0, data[n]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit fcs_ok(frame_t data);
    bit [31:0] fcs;
    if (data.size() < 8) return 1'b0;
    fcs = {data[data.size()-1], data[data.size()-2], data[data.size()-3], data[data.size()-4]};
    return crc32(data, data.size() - 4) == fcs;
  endfunction

  function automatic frame_t sent_frame(int frame);
    frame_t data;
    for (int k = 0; k < tb_sent_length(frame); k++) data.push_back(tb_sent_byte(frame, k));
    return data;
  endfunction

endpackage
