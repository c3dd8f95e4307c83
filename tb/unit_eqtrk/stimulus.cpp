// Test symbols through a small 2x2 channel
#include <cmath>
#include <complex>
#include <cstdint>
#include <random>

#include "rx_params.h"

namespace {

using cd = std::complex<double>;

struct Channel {
    std::mt19937_64 rng{1};
    std::normal_distribution<double> normal{0.0, 1.0};
    long symbol = 0;
    double phase[4] = {0.1, -0.4, 0.7, 2.0};
    double drift[4] = {2e-4, -1e-4, 3e-4, -2.5e-4};
    cd gain[4] = {cd(0.5, 0), cd(0, 0.15), cd(0, 0.12), cd(0.48, 0.02)};
    cd ahead[2];
    bool primed = false;
    double noise = 60.0;

    // Impulses draw from a generator of their own, so the symbols and noise
    // stay the same whether they are on or off
    std::mt19937_64 impulse_rng{1};
    int impulse_period = 0;
    double impulse_low = 0.0, impulse_high = 0.0;
};

Channel channel;

double level(int bits, int count, int step) {
    const int l = bits ^ (bits >> 1) ^ (bits >> 2) ^ (bits >> 3) ^ (bits >> 4);
    return double((2 * l - (count - 1)) * (1 << step));
}

// QAM point of stream i at frame position n, known symbols where the frame has them
cd transmit(int stream, int n, int order) {
    auto qpsk = [](unsigned bits) { return cd((bits & 2) ? 16384.0 : -16384.0, (bits & 1) ? 16384.0 : -16384.0); };
    if (n < trm::TRAIN_START) return qpsk(trm::SYNC[stream][n]);
    if (n < trm::HEADER_START) return qpsk(trm::TRAIN[stream][n - trm::TRAIN_START]);
    if (n < trm::PAYLOAD_START) return qpsk(unsigned(channel.rng() & 3));
    if (n % trm::BLOCK_LEN == 0) return qpsk(trm::PILOT[stream][n / trm::BLOCK_LEN - 2]);
    const int k_i = (order + 1) / 2, k_q = order / 2, step = 15 - k_i;
    const uint64_t r = channel.rng();
    return cd(level(int(r & ((1 << k_i) - 1)), 1 << k_i, step), level(int((r >> 8) & ((1 << k_q) - 1)), 1 << k_q, step));
}

cd received(int chain, const cd s[2]) {
    cd x = 0;
    for (int i = 0; i < 2; i++) x += channel.gain[2 * chain + i] * std::polar(1.0, channel.phase[2 * chain + i]) * s[i];
    return x + cd(channel.noise * channel.normal(channel.rng), channel.noise * channel.normal(channel.rng));
}

// Add an impulse of random magnitude and phase to one on-time sample in
// impulse_period of each chain
void add_impulses(cd on[2]) {
    if (channel.impulse_period <= 0) return;
    std::uniform_real_distribution<double> magnitude(channel.impulse_low, channel.impulse_high);
    std::uniform_real_distribution<double> angle(-M_PI, M_PI);
    for (int j = 0; j < 2; j++) {
        if (channel.impulse_rng() % uint64_t(channel.impulse_period) != 0) continue;
        const double m = magnitude(channel.impulse_rng);
        on[j] += std::polar(m, angle(channel.impulse_rng));
    }
}

int32_t pack(cd x) {
    auto q = [](double v) { return int32_t(std::lround(std::fmax(-32768.0, std::fmin(32767.0, v)))) & 0xFFFF; };
    return int32_t((uint32_t(q(x.imag())) << 16) | uint32_t(q(x.real())));
}

}  // namespace

extern "C" {

void stim_seed(long long seed, double noise) {
    channel = Channel{};
    channel.rng.seed(uint64_t(seed));
    channel.impulse_rng.seed(~uint64_t(seed));
    channel.noise = noise;
}

// Period 0 turns the impulses off
void stim_impulses(int period, double low, double high) {
    channel.impulse_period = period;
    channel.impulse_low = low;
    channel.impulse_high = high;
}

// Next symbol of both chains; mid is halfway to the following symbol
void stim_next(int order, int* on0, int* mid0, int* on1, int* mid1, int* index) {
    const int n = int(channel.symbol % trm::FRAME_LEN);
    const int n_next = int((channel.symbol + 1) % trm::FRAME_LEN);
    cd s[2], s_next[2];
    for (int i = 0; i < 2; i++) {
        s[i] = channel.primed ? channel.ahead[i] : transmit(i, n, order);
        s_next[i] = transmit(i, n_next, order);
        channel.ahead[i] = s_next[i];
    }
    channel.primed = true;
    cd on[2], mid[2];
    for (int j = 0; j < 2; j++) {
        on[j] = received(j, s);
        mid[j] = 0.5 * (on[j] + received(j, s_next));
    }
    add_impulses(on);
    for (int p = 0; p < 4; p++) channel.phase[p] += channel.drift[p] + 0.004 * channel.normal(channel.rng);
    *on0 = pack(on[0]);
    *mid0 = pack(mid[0]);
    *on1 = pack(on[1]);
    *mid1 = pack(mid[1]);
    *index = n;
    channel.symbol++;
}
}
