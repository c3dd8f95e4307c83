// Channel and ADC model
#pragma once
#include <cstdint>
#include <deque>
#include <functional>
#include <vector>

#include "common.h"

namespace trm {

struct ClockStop {
    int64_t start_ps, length_ps, phase_ps;
    double ppm_step;
};

struct LostCycles {
    int64_t at_ps;
    int cycles;
};

// Path delay of one chain in remote symbols, from at_ps on
struct ChainDelay {
    int64_t at_ps;
    double symbols;
};

struct ChannelConfig {
    bool short_hop = false;
    int matrix = 0;
    double es_n0_db = 40;
    double linewidth_hz = 300;
    double carrier_hz[4] = {0, 0, 0, 0};
    double symbol_ppm = 0;
    double adc_ppm[2] = {0, 0};
    double adc_ramp_ppm_per_ms[2] = {0, 0};
    double adc_phase[2] = {0, 0};
    double backoff_db = 12;
    double symbol_energy = 0;
    uint64_t seed = 1;
};

struct AdcSample {
    int i_code, q_code;
    int64_t edge_ps;
    double re, im;
};

// Supplies the transmitted symbols of both streams, normalized to full scale
using SymbolSource = std::function<void(cd &s0, cd &s1)>;

class Channel {
public:
    Channel(const ChannelConfig &config, SymbolSource source);
    AdcSample next(int chain);
    void add_fault(int chain, const ClockStop &stop) { stops_[chain].push_back(stop); }
    void add_fault(int chain, const LostCycles &lost) { lost_[chain].push_back(lost); }
    void add_fault(int chain, const ChainDelay &delay);

    double symbol_period_s() const { return symbol_period_; }
    double sample_noise_variance() const { return noise_variance_; }
    double gain() const { return gain_; }
    static void matrix(int choice, cd h[2][2]);
    double pulse(double t_symbols) const;

private:
    void extend_to(int64_t index);
    double tx_phase(int k, double t) const;

    ChannelConfig config_;
    SymbolSource source_;
    double symbol_period_;
    double remote_period_;
    double sample_period_;
    double noise_variance_;
    double gain_;
    cd h_[2][2];

    // transmitted symbols and transmit phases from base_ on
    int64_t base_ = 0;
    std::deque<cd> symbols_[2];
    std::deque<double> tx_phase_[2];
    Rng tx_rng_;
    double tx_walk_[2] = {0, 0};

    struct Chain {
        double time_s = 0;
        double last_s = 0;
        double rx_walk = 0;
        int64_t edges = 0;
        double ppm_extra = 0;
        int64_t shift_ps = 0;
        Rng rng;
    } chain_[2];
    std::vector<ClockStop> stops_[2];
    std::vector<LostCycles> lost_[2];
    std::vector<ChainDelay> delays_[2];
    double longest_delay_ = 0;

    std::vector<double> table_;
};

}  // namespace trm
