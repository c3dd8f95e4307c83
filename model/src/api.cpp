// Model interface for DPI-C
#include "trm_api.h"

#include <memory>
#include <string>

#include "channel.h"
#include "receiver.h"
#include "transmitter.h"

namespace trm {

struct Scenario {
    bool short_hop;
    int order;
    uint64_t seed;
    ChannelConfig channel_config;
    int min_length = 64, max_length = 1518;
    Traffic traffic = Traffic::random;
    std::vector<BitErrorFault> bit_faults;
    std::vector<std::pair<int, ClockStop>> stops;
    std::vector<std::pair<int, LostCycles>> lost;

    std::unique_ptr<TrafficSource> source;
    std::unique_ptr<Encapsulator> link;
    std::unique_ptr<Framer> framer;
    std::unique_ptr<Channel> channel;
    FrameSymbols frame;
    int cursor = FRAME_LEN;
    std::vector<AdcSample> samples[2];

    void start() {
        source = std::make_unique<TrafficSource>(seed * 3 + 11, min_length, max_length, traffic);
        link = std::make_unique<Encapsulator>(*source, seed * 5 + 17, 0.05);
        framer = std::make_unique<Framer>(*link, order, seed * 7 + 23);
        for (const auto &f : bit_faults) framer->add_fault(f);
        const Order o(order);
        const double a = double(o.a) / 32768;
        channel_config.short_hop = short_hop;
        channel_config.seed = seed;
        channel_config.symbol_energy =
            a * a * (double(o.levels_i * o.levels_i - 1) + double(o.levels_q * o.levels_q - 1)) / 3;
        channel = std::make_unique<Channel>(channel_config, [this](cd &s0, cd &s1) { next_symbols(s0, s1); });
        for (const auto &s : stops) channel->add_fault(s.first, s.second);
        for (const auto &l : lost) channel->add_fault(l.first, l.second);
    }

    void next_symbols(cd &s0, cd &s1) {
        if (cursor == FRAME_LEN) {
            frame = framer->next();
            cursor = 0;
        }
        s0 = cd(frame.re[0][cursor], frame.im[0][cursor]) / 32768.0;
        s1 = cd(frame.re[1][cursor], frame.im[1][cursor]) / 32768.0;
        ++cursor;
    }
};

}  // namespace trm

using trm::Scenario;

namespace {

Scenario *cast(void *s) { return static_cast<Scenario *>(s); }

}  // namespace

extern "C" {

void *trm_create(int short_hop, int order, int channel, long long seed) {
    if (order < 2 || order > 10) return nullptr;
    auto *s = new Scenario;
    s->short_hop = short_hop != 0;
    s->order = order;
    s->seed = uint64_t(seed);
    s->channel_config.matrix = channel;
    return s;
}

void trm_destroy(void *scenario) { delete cast(scenario); }

void trm_set_noise(void *scenario, double es_n0_db, double linewidth_hz) {
    cast(scenario)->channel_config.es_n0_db = es_n0_db;
    cast(scenario)->channel_config.linewidth_hz = linewidth_hz;
}

void trm_set_carrier_offset(void *scenario, int oscillator, double hz) {
    if (oscillator >= 0 && oscillator < 4) cast(scenario)->channel_config.carrier_hz[oscillator] = hz;
}

void trm_set_clocks(void *scenario, double symbol_ppm, double adc0_ppm, double adc1_ppm,
                    double adc0_ramp_ppm_per_ms, double adc1_ramp_ppm_per_ms) {
    auto &c = cast(scenario)->channel_config;
    c.symbol_ppm = symbol_ppm;
    c.adc_ppm[0] = adc0_ppm;
    c.adc_ppm[1] = adc1_ppm;
    c.adc_ramp_ppm_per_ms[0] = adc0_ramp_ppm_per_ms;
    c.adc_ramp_ppm_per_ms[1] = adc1_ramp_ppm_per_ms;
}

void trm_set_traffic(void *scenario, int min_length, int max_length, int pattern) {
    Scenario *s = cast(scenario);
    s->min_length = min_length;
    s->max_length = max_length;
    s->traffic = trm::Traffic(pattern & 3);
}

void trm_fault_clock_stop(void *scenario, int chain, long long start_ps, long long length_ps,
                          long long phase_ps, double ppm_step) {
    cast(scenario)->stops.push_back({chain & 1, trm::ClockStop{start_ps, length_ps, phase_ps, ppm_step}});
}

void trm_fault_lost_cycles(void *scenario, int chain, long long at_ps, int cycles) {
    cast(scenario)->lost.push_back({chain & 1, trm::LostCycles{at_ps, cycles}});
}

void trm_fault_bit_errors(void *scenario, int frame, int stream, int count) {
    cast(scenario)->bit_faults.push_back({uint64_t(frame), stream & 1, count});
}

int trm_adc_next(void *scenario, int chain, int *i_code, int *q_code, long long *edge_ps) {
    Scenario *s = cast(scenario);
    if (!s->channel) s->start();
    const trm::AdcSample sample = s->channel->next(chain & 1);
    s->samples[chain & 1].push_back(sample);
    *i_code = sample.i_code;
    *q_code = sample.q_code;
    *edge_ps = sample.edge_ps;
    return 1;
}

int trm_sent_count(void *scenario) {
    Scenario *s = cast(scenario);
    return s->link ? int(s->link->sent().size()) : 0;
}

int trm_sent_length(void *scenario, int index) {
    Scenario *s = cast(scenario);
    if (!s->link || index < 0 || index >= int(s->link->sent().size())) return -1;
    return int(s->link->sent()[index].size());
}

int trm_sent_byte(void *scenario, int index, int offset) {
    Scenario *s = cast(scenario);
    if (trm_sent_length(scenario, index) <= offset || offset < 0) return -1;
    return s->link->sent()[index][offset];
}

// The receiver is assembled from the unit models, so it refuses to run until they exist.
int trm_rx_run(void *, int) { return -1; }
int trm_rx_count(void *, int) { return 0; }
double trm_rx_field(void *, int, int, int) { return 0; }
int trm_rx_frames(void *) { return 0; }
int trm_rx_frame_length(void *, int) { return -1; }
int trm_rx_frame_byte(void *, int, int) { return -1; }
long long trm_rx_counter(void *, int) { return 0; }

const char *trm_rx_missing(void) {
    static std::string text;
    text = trm::missing_units();
    if (text.empty()) text = "assembly";
    return text.c_str();
}

}  // extern "C"
