// Model interface for DPI-C
#include "trm_api.h"

#include <array>
#include <cmath>
#include <cstdint>
#include <memory>
#include <string>

#include "channel.h"
#include "receiver.h"
#include "transmitter.h"

namespace trm {

// Probe records of one receiver run, every field as a double
struct ProbeStore {
    using Record = std::array<double, 10>;
    std::vector<Record> probes[TRM_PROBES];
    std::vector<std::vector<uint8_t>> frames;
};

template <class N>
class ProbeSink : public RxSink<N> {
public:
    explicit ProbeSink(ProbeStore &store) : store_(store) {}

    void timing(int chain, const TimingSymbol<N> &s) override {
        store_.probes[TRM_PROBE_TR0 + chain].push_back(
            {N::real(s.on.re), N::real(s.on.im), N::real(s.mid.re), N::real(s.mid.im), 0, double(s.count)});
    }

    // Mark the symbol that the hit names, which is the previous one
    void header_hit(int chain, const HeaderHit &hit) override {
        auto &records = store_.probes[TRM_PROBE_TR0 + chain];
        for (size_t n = records.size(); n-- > 0 && n + 4 > records.size();) {
            if (uint16_t(records[n][5]) == hit.count) {
                records[n][4] = 1;
                break;
            }
        }
    }

    void equalizer_input(const AlignedSymbol<N> &s, bool frame) override {
        ProbeStore::Record r{};
        for (int j = 0; j < 2; ++j) {
            r[4 * j] = N::real(s.on[j].re);
            r[4 * j + 1] = N::real(s.on[j].im);
            r[4 * j + 2] = N::real(s.mid[j].re);
            r[4 * j + 3] = N::real(s.mid[j].im);
        }
        r[8] = s.index;
        r[9] = frame;
        store_.probes[TRM_PROBE_EQ_IN].push_back(r);
    }

    void refined(const RefinedOutput<N> &out) override {
        store_.probes[TRM_PROBE_REFINED].push_back({N::real(out.y[0].re), N::real(out.y[0].im), N::real(out.y[1].re),
                                                    N::real(out.y[1].im), double(out.index), double(out.frame)});
    }

    void decision(const SoftSymbol<N> *soft, int index, bool, bool) override {
        store_.probes[TRM_PROBE_DECISION].push_back(
            {double(soft[0].decision.bits), double(soft[1].decision.bits), N::real(soft[0].decision.point.re),
             N::real(soft[0].decision.point.im), N::real(soft[1].decision.point.re),
             N::real(soft[1].decision.point.im), double(index), packed_metrics(soft[0]), packed_metrics(soft[1])});
    }

    // Phase detector outputs of the four paths, the update flag and the refined outputs so far
    void loop_output(const LoopOutput<N> &loop) override {
        store_.probes[TRM_PROBE_DETECTOR].push_back(
            {N::real(loop.detector[0]), N::real(loop.detector[1]), N::real(loop.detector[2]),
             N::real(loop.detector[3]), double(loop.update), double(store_.probes[TRM_PROBE_REFINED].size())});
    }

    void radio_crc(int stream, bool ok) override {
        store_.probes[TRM_PROBE_CRC].push_back(
            {double(stream), double(ok), double(store_.probes[TRM_PROBE_REFINED].size())});
    }

    void link_byte(int value, bool brk) override {
        store_.probes[TRM_PROBE_PAYLOAD].push_back({double(value), double(brk)});
    }

    void customer_frame(const std::vector<uint8_t> &frame) override { store_.frames.push_back(frame); }

private:
    // Pack the ten soft metrics of a symbol as dec_llr does, five bits each in
    // time order. The 50 bits fit a double exactly.
    static double packed_metrics(const SoftSymbol<N> &symbol) {
        uint64_t word = 0;
        for (int j = 0; j < 10; ++j)
            word |= (uint64_t(std::llround(N::real(symbol.llr[size_t(j)]))) & 0x1F) << (5 * j);
        return double(word);
    }

    ProbeStore &store_;
};

// One receiver over the scenario's samples, with its own probes
template <class N>
struct RxRun {
    ProbeStore store;
    ProbeSink<N> sink{store};
    Receiver<N> receiver;
    size_t next[2] = {0, 0};
    explicit RxRun(const RxSettings &settings) : receiver(settings, &sink) {}
};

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
    std::vector<std::pair<int, ChainDelay>> delays;

    std::unique_ptr<TrafficSource> source;
    std::unique_ptr<Encapsulator> link;
    std::unique_ptr<Framer> framer;
    std::unique_ptr<Channel> channel;
    FrameSymbols frame;
    int cursor = FRAME_LEN;
    std::vector<AdcSample> samples[2];

    // receiver runs, bit-exact and floating point
    long long rx_start[2] = {0, 0};
    std::unique_ptr<RxRun<Fixed>> rx_fixed;
    std::unique_ptr<RxRun<Float>> rx_float;
    int rx_last = 0;

    const ProbeStore *store() const {
        if (rx_last == 1) return rx_float ? &rx_float->store : nullptr;
        return rx_fixed ? &rx_fixed->store : nullptr;
    }
    const RxCounters *counters() const {
        if (rx_last == 1) return rx_float ? &rx_float->receiver.counters() : nullptr;
        return rx_fixed ? &rx_fixed->receiver.counters() : nullptr;
    }
    const Delineator *delineator() const {
        if (rx_last == 1) return rx_float ? &rx_float->receiver.delineator() : nullptr;
        return rx_fixed ? &rx_fixed->receiver.delineator() : nullptr;
    }

    // Feed every new sample of both chains in the order of their DCO edges
    template <class N>
    void run(RxRun<N> &run) {
        for (int j = 0; j < 2; ++j)
            if (run.next[j] < size_t(rx_start[j])) run.next[j] = size_t(rx_start[j]);
        for (;;) {
            int chain = -1;
            for (int j = 0; j < 2; ++j) {
                if (run.next[j] >= samples[j].size()) continue;
                if (chain < 0 || samples[j][run.next[j]].edge_ps < samples[chain][run.next[chain]].edge_ps)
                    chain = j;
            }
            if (chain < 0) return;
            const AdcSample &a = samples[chain][run.next[chain]++];
            run.receiver.sample(chain, a.i_code, a.q_code, a.edge_ps);
        }
    }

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
        for (const auto &d : delays) channel->add_fault(d.first, d.second);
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

void trm_set_adc_phase(void *scenario, double adc0_symbols, double adc1_symbols) {
    auto &c = cast(scenario)->channel_config;
    c.adc_phase[0] = adc0_symbols;
    c.adc_phase[1] = adc1_symbols;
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

void trm_fault_chain_delay(void *scenario, int chain, long long at_ps, double symbols) {
    cast(scenario)->delays.push_back({chain & 1, trm::ChainDelay{at_ps, symbols}});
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

int trm_rx_start(void *scenario, int chain, long long sample) {
    Scenario *s = cast(scenario);
    if (s->rx_fixed || s->rx_float || sample < 0) return -1;
    s->rx_start[chain & 1] = sample;
    return 0;
}

int trm_rx_run(void *scenario, int arithmetic) {
    Scenario *s = cast(scenario);
    if (!trm::missing_units().empty()) return -1;
    const trm::RxSettings settings = trm::RxSettings::defaults(s->short_hop, s->order);
    s->rx_last = arithmetic ? 1 : 0;
    if (arithmetic) {
        if (!s->rx_float) s->rx_float = std::make_unique<trm::RxRun<trm::Float>>(settings);
        s->run(*s->rx_float);
    } else {
        if (!s->rx_fixed) s->rx_fixed = std::make_unique<trm::RxRun<trm::Fixed>>(settings);
        s->run(*s->rx_fixed);
    }
    return 0;
}

int trm_rx_count(void *scenario, int probe) {
    const trm::ProbeStore *store = cast(scenario)->store();
    if (!store || probe < 0 || probe >= TRM_PROBES) return 0;
    return int(store->probes[probe].size());
}

double trm_rx_field(void *scenario, int probe, int index, int field) {
    if (index < 0 || field < 0 || field >= 10 || index >= trm_rx_count(scenario, probe)) return 0;
    return cast(scenario)->store()->probes[probe][index][field];
}

int trm_rx_frames(void *scenario) {
    const trm::ProbeStore *store = cast(scenario)->store();
    return store ? int(store->frames.size()) : 0;
}

int trm_rx_frame_length(void *scenario, int index) {
    const trm::ProbeStore *store = cast(scenario)->store();
    if (!store || index < 0 || index >= int(store->frames.size())) return -1;
    return int(store->frames[index].size());
}

int trm_rx_frame_byte(void *scenario, int index, int offset) {
    if (offset < 0 || offset >= trm_rx_frame_length(scenario, index)) return -1;
    return cast(scenario)->store()->frames[index][offset];
}

long long trm_rx_counter(void *scenario, int counter) {
    const Scenario *s = cast(scenario);
    const trm::RxCounters *c = s->counters();
    const trm::Delineator *d = s->delineator();
    if (!c) return 0;
    switch (counter) {
    case TRM_COUNT_FRAME_LOCKS: return (long long)c->frame_locks;
    case TRM_COUNT_RADIO_FRAMES: return (long long)c->radio_frames;
    case TRM_COUNT_CRC_ERRORS: return (long long)c->crc_errors;
    case TRM_COUNT_PILOT_ERRORS: return (long long)c->pilot_errors;
    case TRM_COUNT_HEADER_ERRORS: return (long long)c->header_errors;
    case TRM_COUNT_FCS_DROPS: return (long long)d->fcs_drops;
    case TRM_COUNT_ABORTS: return (long long)d->aborts;
    case TRM_COUNT_PAYLOAD_BYTES: return (long long)c->payload_bytes;
    default: return 0;
    }
}

const char *trm_rx_missing(void) {
    static std::string text;
    text = trm::missing_units();
    return text.c_str();
}

}  // extern "C"
