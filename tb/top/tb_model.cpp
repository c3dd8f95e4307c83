// Model access for the top-level testbench
#include <cstdio>
#include <cstdlib>
#include <set>
#include <string>
#include <vector>

#include "svdpi.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#include "tb_scenario.h"
#include "trm_api.h"
#include "../../model/rx/mon_link.h"

namespace {

tb::Scenario scenario;
void* model = nullptr;
int variant_short = 0;
std::string missing;
std::vector<int> samples[2];

const std::set<std::string> known_keys = {
    "title",      "variants",   "order",     "channel",   "seed",      "esn0_db",   "linewidth_hz",
    "symbol_ppm", "adc0_ppm",   "adc1_ppm",  "adc0_ramp", "adc1_ramp", "min_length", "max_length",
    "traffic",    "run_frames", "lock_frames", "lock_us", "qspi_mode", "carrier_hz", "strict",  "capture",
    "chain_skew", "reset_flags", "adc0_phase", "adc1_phase"};

const std::set<std::string> known_faults = {"clock_stop", "lost_cycles", "bit_errors", "chain_delay"};

long long picoseconds(double microseconds) { return (long long)(microseconds * 1e6 + 0.5); }

// Radio frames and microseconds both count, so one file serves both variants
double frame_us() { return variant_short ? 81.92 : 163.84; }

long long item_time_ps(const tb::Item& item) {
    return picoseconds(item.number("at_frame", 0) * frame_us() + item.number("at_us", 0));
}

int traffic_pattern(const std::string& name) {
    if (name == "random") return TRM_TRAFFIC_RANDOM;
    if (name == "zero") return TRM_TRAFFIC_ZERO;
    if (name == "repeat") return TRM_TRAFFIC_REPEAT;
    if (name == "mixed") return TRM_TRAFFIC_MIXED;
    std::fprintf(stderr, "scenario: unknown traffic pattern %s\n", name.c_str());
    std::exit(2);
}

// Round half up and clamp as the capture record does
long long record_field(double value) {
    long long x = (long long)value;
    x = (x + 64) >> 7;
    if (x > 255) x = 255;
    if (x < -256) x = -256;
    return x & 0x1FF;
}

}  // namespace

extern "C" {

int tb_open(const char* path, int short_hop) {
    std::string error;
    if (!scenario.load(path, error)) {
        std::fprintf(stderr, "scenario: %s\n", error.c_str());
        return -1;
    }
    for (const auto& entry : scenario.values) {
        if (!known_keys.count(entry.first)) {
            std::fprintf(stderr, "scenario: unknown key %s\n", entry.first.c_str());
            return -1;
        }
    }

    // Create the model scenario
    variant_short = short_hop;
    model = trm_create(short_hop, (int)scenario.number("order", 6), (int)scenario.number("channel", 0),
                       (long long)scenario.number("seed", 1));
    if (!model) {
        std::fprintf(stderr, "model: trm_create failed\n");
        return -1;
    }
    trm_set_noise(model, scenario.number("esn0_db", 40.0), scenario.number("linewidth_hz", 300.0));
    trm_set_clocks(model, scenario.number("symbol_ppm", 0.0), scenario.number("adc0_ppm", 0.0),
                   scenario.number("adc1_ppm", 0.0), scenario.number("adc0_ramp", 0.0),
                   scenario.number("adc1_ramp", 0.0));

    // Place the first DCO edge of each ADC a fraction of a symbol after a far-end symbol instant
    const double phase[2] = {scenario.number("adc0_phase", 0.0), scenario.number("adc1_phase", 0.0)};
    for (int chain = 0; chain < 2; chain++) {
        if (phase[chain] < 0 || phase[chain] >= 1) {
            std::fprintf(stderr, "scenario: adc%d_phase must lie in [0, 1) symbols, not %g\n", chain, phase[chain]);
            return -1;
        }
    }
    trm_set_adc_phase(model, phase[0], phase[1]);
    trm_set_traffic(model, (int)scenario.number("min_length", 64), (int)scenario.number("max_length", 1518),
                    traffic_pattern(scenario.text("traffic", "random")));
    if (scenario.values.count("carrier_hz")) {
        for (int oscillator = 0; oscillator < 4; oscillator++)
            trm_set_carrier_offset(model, oscillator, scenario.number("carrier_hz", 0.0) * (oscillator + 1) / 4);
    }

    // Delay chain 1 by a positive skew and chain 0 by a negative one, in symbols
    const double skew = scenario.number("chain_skew", 0.0);
    if (skew != 0) trm_fault_chain_delay(model, skew > 0 ? 1 : 0, 0, skew > 0 ? skew : -skew);

    // Schedule the faults
    for (const auto& fault : scenario.faults) {
        if (!known_faults.count(fault.kind)) {
            std::fprintf(stderr, "scenario: unknown fault %s\n", fault.kind.c_str());
            return -1;
        }
        const int chain = (int)fault.number("chain", 0);
        if (fault.kind == "clock_stop") {
            trm_fault_clock_stop(model, chain, item_time_ps(fault),
                                 picoseconds(fault.number("for_us", 0)), (long long)fault.number("phase_ps", 0),
                                 fault.number("ppm_step", 0));
        } else if (fault.kind == "chain_delay") {
            trm_fault_chain_delay(model, chain, item_time_ps(fault), fault.number("symbols", 0));
        } else if (fault.kind == "lost_cycles") {
            trm_fault_lost_cycles(model, chain, item_time_ps(fault),
                                  (int)fault.number("cycles", 2));
        } else {
            trm_fault_bit_errors(model, (int)fault.number("frame", 0), (int)fault.number("stream", 0),
                                 (int)fault.number("count", 1));
        }
    }
    return 0;
}

const char* tb_text(const char* key, const char* fallback) {
    static std::string result;
    result = scenario.text(key, fallback);
    return result.c_str();
}

int tb_int(const char* key, int fallback) { return (int)scenario.number(key, fallback); }

double tb_real(const char* key, double fallback) { return scenario.number(key, fallback); }

int tb_event_count() { return (int)scenario.events.size(); }

const char* tb_event_action(int index) { return scenario.events.at(index).kind.c_str(); }

double tb_event_number(int index, const char* name, double fallback) {
    return scenario.events.at(index).number(name, fallback);
}

long long tb_event_time_ps(int index) { return item_time_ps(scenario.events.at(index)); }

double tb_frame_us() { return frame_us(); }

const char* tb_event_text(int index, const char* name) {
    static std::string result;
    const auto& args = scenario.events.at(index).args;
    const auto found = args.find(name);
    result = found == args.end() ? "" : found->second;
    return result.c_str();
}

// ADC pins
int tb_adc_next(int chain, int* i_code, int* q_code, long long* edge_ps) {
    const int ok = trm_adc_next(model, chain, i_code, q_code, edge_ps);
    if (ok) samples[chain].push_back((*q_code << 12) | *i_code);
    return ok;
}

int tb_adc_period_ps(int) { return variant_short ? 10000 : 20000; }

int tb_adc_sample_count(int chain) { return (int)samples[chain].size(); }

int tb_adc_sample(int chain, int index) { return samples[chain].at(index); }

// Transmit side
int tb_sent_count() { return trm_sent_count(model); }
int tb_sent_length(int frame) { return trm_sent_length(model, frame); }
char tb_sent_byte(int frame, int index) { return (char)trm_sent_byte(model, frame, index); }

// Bit-exact receiver
int tb_model_start(int chain, long long sample) {
    if (trm_rx_start(model, chain, sample) != 0) {
        missing = "trm_rx_start refused sample " + std::to_string(sample);
        return -1;
    }
    return 0;
}

int tb_model_run() {
    if (trm_rx_run(model, 0) != 0) {
        const char* units = trm_rx_missing();
        missing = units ? units : "unknown units";
        return -1;
    }
    return 0;
}

const char* tb_model_missing() { return missing.c_str(); }

int tb_model_frames() { return trm_rx_frames(model); }
int tb_model_frame_length(int frame) { return trm_rx_frame_length(model, frame); }
char tb_model_frame_byte(int frame, int index) { return (char)trm_rx_frame_byte(model, frame, index); }

int tb_model_link_count() { return trm_rx_count(model, TRM_PROBE_PAYLOAD); }

int tb_model_link_byte(int index) {
    const int value = (int)trm_rx_field(model, TRM_PROBE_PAYLOAD, index, 0) & 0xFF;
    const int broken = trm_rx_field(model, TRM_PROBE_PAYLOAD, index, 1) != 0.0;
    return value | (broken << 8);
}

int tb_model_record_count() { return trm_rx_count(model, TRM_PROBE_REFINED); }

// Decision bits and packed soft metrics of one stream at one refined output
int tb_model_soft(int symbol, int stream, int* bits, long long* metrics) {
    if (symbol < 0 || symbol >= trm_rx_count(model, TRM_PROBE_DECISION)) return -1;
    *bits = (int)trm_rx_field(model, TRM_PROBE_DECISION, symbol, stream & 1);
    *metrics = (long long)trm_rx_field(model, TRM_PROBE_DECISION, symbol, 7 + (stream & 1));
    return 0;
}

// Capture record without its phase field, which the model does not probe
long long tb_model_record(int index) {
    long long record = 0;
    for (int field = 0; field < 4; field++)
        record = (record << 9) | record_field(trm_rx_field(model, TRM_PROBE_REFINED, index, field));
    const long long symbol = (long long)trm_rx_field(model, TRM_PROBE_REFINED, index, 4);
    return (record << 8) | ((symbol & 3) << 6);
}

// Link monitor of one stream over the model's refined outputs. The snapshot
// is taken after snapshot_symbol refined outputs, the squared error read after
// mse_symbol, and the phase statistics after pd_strobes detector updates.
static long long monitor_values[8];

int tb_model_monitor(int stream, int snapshot_symbol, int mse_symbol, int pd_strobes) {
    using trm::Fixed;
    const int symbols = trm_rx_count(model, TRM_PROBE_REFINED);
    if (trm_rx_count(model, TRM_PROBE_DECISION) != symbols || snapshot_symbol < 0 || mse_symbol < 0 ||
        snapshot_symbol > symbols || mse_symbol > symbols)
        return -1;
    trm::LinkMonitor<Fixed> monitor;
    monitor.stream = stream & 1;

    // Symbols and radio CRCs in the order the model met them
    const int crcs = trm_rx_count(model, TRM_PROBE_CRC);
    int next_crc = 0;
    long long snapshot[3] = {-1, -1, -1};
    long long mse = -1;
    const int last = snapshot_symbol > mse_symbol ? snapshot_symbol : mse_symbol;
    for (int n = 0; n <= last; n++) {
        while (next_crc < crcs && trm_rx_field(model, TRM_PROBE_CRC, next_crc, 2) <= n) {
            if ((int)trm_rx_field(model, TRM_PROBE_CRC, next_crc, 0) == monitor.stream)
                monitor.crc(trm_rx_field(model, TRM_PROBE_CRC, next_crc, 1) != 0.0);
            next_crc++;
        }
        if (n == snapshot_symbol) {
            monitor.snapshot();
            snapshot[0] = monitor.pilot_errors;
            snapshot[1] = monitor.crc_pass;
            snapshot[2] = monitor.crc_fail;
        }
        if (n == mse_symbol) mse = monitor.mse_sum;
        if (n == last) break;
        const trm::Cpx<Fixed> value{(Fixed::value)trm_rx_field(model, TRM_PROBE_REFINED, n, 2 * monitor.stream),
                                    (Fixed::value)trm_rx_field(model, TRM_PROBE_REFINED, n, 2 * monitor.stream + 1)};
        const trm::Cpx<Fixed> point{
            (Fixed::value)trm_rx_field(model, TRM_PROBE_DECISION, n, 2 + 2 * monitor.stream),
            (Fixed::value)trm_rx_field(model, TRM_PROBE_DECISION, n, 3 + 2 * monitor.stream)};
        monitor.symbol(value, point, (int)trm_rx_field(model, TRM_PROBE_REFINED, n, 4),
                       trm_rx_field(model, TRM_PROBE_REFINED, n, 5) != 0.0, false);
    }

    // Detector outputs of the two paths of this stream, on updates only
    const int steps = trm_rx_count(model, TRM_PROBE_DETECTOR);
    int updates = 0;
    for (int n = 0; n < steps && updates < pd_strobes; n++) {
        if (trm_rx_field(model, TRM_PROBE_DETECTOR, n, 4) == 0.0) continue;
        const Fixed::value pd[2] = {(Fixed::value)trm_rx_field(model, TRM_PROBE_DETECTOR, n, 2 * monitor.stream),
                                    (Fixed::value)trm_rx_field(model, TRM_PROBE_DETECTOR, n, 2 * monitor.stream + 1)};
        monitor.phase(pd);
        updates++;
    }
    if (updates < pd_strobes) return -1;

    monitor_values[0] = snapshot[0];
    monitor_values[1] = snapshot[1];
    monitor_values[2] = snapshot[2];
    monitor_values[3] = mse;
    monitor_values[4] = monitor.pd_mean[0];
    monitor_values[5] = monitor.pd_mean[1];
    monitor_values[6] = monitor.pd_mean_square[0];
    monitor_values[7] = monitor.pd_mean_square[1];
    return 0;
}

long long tb_model_monitor_value(int index) { return monitor_values[index & 7]; }

// Constellation histogram of one stream over refined outputs first to end - 1
static int histogram_bins[256];

int tb_model_histogram(int stream, int first, int end, int imag) {
    using trm::Fixed;
    if (first < 0 || end < first || end > trm_rx_count(model, TRM_PROBE_REFINED)) return -1;
    trm::LinkMonitor<Fixed> monitor;
    monitor.stream = stream & 1;
    monitor.hist_imag = imag != 0;
    for (int n = first; n < end; n++) {
        const trm::Cpx<Fixed> value{(Fixed::value)trm_rx_field(model, TRM_PROBE_REFINED, n, 2 * monitor.stream),
                                    (Fixed::value)trm_rx_field(model, TRM_PROBE_REFINED, n, 2 * monitor.stream + 1)};
        monitor.symbol(value, value, 0, false, true);
    }
    for (int bin = 0; bin < 256; bin++) histogram_bins[bin] = (int)monitor.histogram[bin];
    return 0;
}

int tb_model_bin(int bin) { return histogram_bins[bin & 0xFF]; }

// Write the coverage data before a failing run stops, since $fatal skips it
void tb_write_coverage() {
#if VM_COVERAGE
    VerilatedContext* context = Verilated::threadContextp();
    context->coveragep()->write(context->coverageFilename());
#endif
}

}  // extern "C"
