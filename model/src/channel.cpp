// Channel and ADC model
#include "channel.h"

#include <algorithm>

namespace trm {

namespace {

constexpr int SPAN = 16;
constexpr int PHASES = 512;

double rrc(double t, double beta) {
    if (std::fabs(t) < 1e-12) return 1 - beta + 4 * beta / M_PI;
    if (std::fabs(std::fabs(4 * beta * t) - 1) < 1e-9)
        return beta / std::sqrt(2.0) *
               ((1 + 2 / M_PI) * std::sin(M_PI / (4 * beta)) + (1 - 2 / M_PI) * std::cos(M_PI / (4 * beta)));
    return (std::sin(M_PI * t * (1 - beta)) + 4 * beta * t * std::cos(M_PI * t * (1 + beta))) /
           (M_PI * t * (1 - 16 * beta * beta * t * t));
}

}  // namespace

void Channel::matrix(int choice, cd h[2][2]) {
    const double r = 1 / std::sqrt(2.0);
    if (choice == 0) {
        h[0][0] = r;
        h[0][1] = cd(0, r);
        h[1][0] = cd(0, r);
        h[1][1] = r;
    } else {
        h[0][0] = 0.75;
        h[0][1] = std::polar(0.6, 1.25);
        h[1][0] = std::polar(0.65, 1.40);
        h[1][1] = std::polar(0.7, 0.15);
    }
}

Channel::Channel(const ChannelConfig &config, SymbolSource source)
    : config_(config), source_(std::move(source)), tx_rng_(config.seed * 7 + 1) {
    symbol_period_ = config.short_hop ? 20e-9 : 40e-9;
    remote_period_ = symbol_period_ / (1 + config.symbol_ppm * 1e-6);
    sample_period_ = symbol_period_ / 2;
    matrix(config.matrix, h_);
    for (int j = 0; j < 2; ++j) chain_[j].rng.reseed(config.seed * 13 + 5 + j);

    // tabulate the pulse for linear interpolation
    table_.resize(2 * SPAN * PHASES + 2);
    for (size_t n = 0; n < table_.size(); ++n) table_[n] = rrc(double(n) / PHASES - SPAN, 0.12);

    // full-scale symbols have unit peak per axis, so use the mean power of the payload order
    double es = 0;
    int count = 0;
    for (int trial = 0; trial < 4096; ++trial) {
        cd s0, s1;
        source_(s0, s1);
        symbols_[0].push_back(s0);
        symbols_[1].push_back(s1);
        es += std::norm(s0) + std::norm(s1);
        count += 2;
    }
    es = config.symbol_energy > 0 ? config.symbol_energy : es / count;
    for (int k = 0; k < 2; ++k)
        for (size_t n = 0; n < symbols_[k].size(); ++n) {
            tx_walk_[k] += std::sqrt(2 * M_PI * config_.linewidth_hz * remote_period_) * tx_rng_.normal();
            tx_phase_[k].push_back(tx_walk_[k]);
        }

    // noise per complex sample for Es/N0 after the matched filter at two samples per symbol
    noise_variance_ = 2 * es / std::pow(10.0, config.es_n0_db / 10);
    double power = noise_variance_;
    for (int k = 0; k < 2; ++k) power += es * std::max(std::norm(h_[0][k]), std::norm(h_[1][k]));
    const double rms = 2047 * std::pow(10.0, -config.backoff_db / 20);
    gain_ = rms / std::sqrt(power);
}

double Channel::pulse(double t) const {
    if (t <= -SPAN || t >= SPAN) return 0;
    const double x = (t + SPAN) * PHASES;
    const int n = int(x);
    const double f = x - n;
    return table_[n] + f * (table_[n + 1] - table_[n]);
}

void Channel::extend_to(int64_t index) {
    while (base_ + int64_t(symbols_[0].size()) <= index) {
        cd s0, s1;
        source_(s0, s1);
        symbols_[0].push_back(s0);
        symbols_[1].push_back(s1);
        for (int k = 0; k < 2; ++k) {
            tx_walk_[k] += std::sqrt(2 * M_PI * config_.linewidth_hz * remote_period_) * tx_rng_.normal();
            tx_phase_[k].push_back(tx_walk_[k]);
        }
    }
}

double Channel::tx_phase(int k, double t) const {
    const double x = t / remote_period_;
    int64_t n = int64_t(std::floor(x));
    const double f = x - double(n);
    n -= base_;
    if (n < 0) return tx_phase_[k].front();
    if (n + 1 >= int64_t(tx_phase_[k].size())) return tx_phase_[k].back();
    return tx_phase_[k][n] + f * (tx_phase_[k][n + 1] - tx_phase_[k][n]) + 2 * M_PI * config_.carrier_hz[k] * t;
}

void Channel::add_fault(int chain, const ChainDelay &delay) {
    delays_[chain].push_back(delay);
    std::sort(delays_[chain].begin(), delays_[chain].end(),
              [](const ChainDelay &a, const ChainDelay &b) { return a.at_ps < b.at_ps; });
    longest_delay_ = std::max(longest_delay_, delay.symbols);
}

AdcSample Channel::next(int j) {
    Chain &c = chain_[j];
    const double ms = c.time_s * 1e3;
    const double ppm = config_.adc_ppm[j] + config_.adc_ramp_ppm_per_ms[j] * ms + c.ppm_extra;
    const double period = sample_period_ / (1 + ppm * 1e-6);

    // advance the DCO, applying stops and lost cycles
    double t = c.edges == 0 ? config_.adc_phase[j] * remote_period_ : c.time_s + period;
    for (const auto &stop : stops_[j]) {
        // A stop at time 0 delays the very first edge, which has no edge before it
        const double start = stop.start_ps * 1e-12;
        if ((c.edges == 0 || c.time_s < start) && t >= start) {
            t = start + (stop.length_ps + stop.phase_ps) * 1e-12;
            c.ppm_extra += stop.ppm_step;
        }
    }
    for (auto &lost : lost_[j]) {
        if (lost.cycles > 0 && t >= lost.at_ps * 1e-12) {
            t += lost.cycles * period;
            lost.cycles = 0;
        }
    }
    c.time_s = t;
    ++c.edges;
    const double dt = c.edges == 1 ? period : t - c.last_s;
    c.last_s = t;
    c.rx_walk += std::sqrt(2 * M_PI * config_.linewidth_hz * dt) * c.rng.normal();
    const double rx_phase = c.rx_walk + 2 * M_PI * config_.carrier_hz[2 + j] * t;

    // sum the shaped symbols of both streams around t, less the path delay of the chain
    double delay = 0;
    for (const auto &step : delays_[j])
        if (t >= step.at_ps * 1e-12) delay = step.symbols;
    const double x = t / remote_period_ - delay;
    const int64_t centre = int64_t(std::floor(x));
    extend_to(centre + SPAN + 1);
    cd acc = 0;
    for (int k = 0; k < 2; ++k) {
        cd shaped = 0;
        for (int64_t m = centre - SPAN + 1; m <= centre + SPAN; ++m) {
            if (m < base_) continue;
            shaped += symbols_[k][m - base_] * pulse(x - double(m));
        }
        acc += h_[j][k] * std::polar(1.0, tx_phase(k, t - delay * remote_period_) - rx_phase) * shaped;
    }
    const double sigma = std::sqrt(noise_variance_ / 2);
    acc += cd(sigma * c.rng.normal(), sigma * c.rng.normal());

    // drop symbols that neither chain needs any more, with either delay
    const double slowest = std::min(chain_[0].time_s, chain_[1].time_s);
    const int64_t keep = int64_t(std::floor(slowest / remote_period_ - longest_delay_)) - 2 * SPAN;
    while (base_ < keep && symbols_[0].size() > size_t(4 * SPAN)) {
        for (int k = 0; k < 2; ++k) {
            symbols_[k].pop_front();
            tx_phase_[k].pop_front();
        }
        ++base_;
    }

    // quantize to 12 bits
    AdcSample s;
    s.re = acc.real() * gain_;
    s.im = acc.imag() * gain_;
    const int vi = int(std::clamp(std::lround(s.re), -2048l, 2047l));
    const int vq = int(std::clamp(std::lround(s.im), -2048l, 2047l));
    s.i_code = vi & 0xFFF;
    s.q_code = vq & 0xFFF;
    s.edge_ps = int64_t(std::llround(t * 1e12));
    return s;
}

}  // namespace trm
