// Test signal for the timing units
#pragma once
#include <algorithm>
#include <cmath>
#include <complex>
#include <cstdint>
#include <random>
#include <vector>

#include "rx_params.h"

namespace tbt {

using cd = std::complex<double>;

// Two framed streams through a 2x2 channel, sampled by two free-running ADCs.
class Signal {
public:
    static constexpr double ROLL_OFF = 0.12;
    static constexpr int SPAN = 16;

    Signal(uint32_t seed, double snr_db, double amplitude) : random_(seed), amplitude_(amplitude) {
        noise_ = amplitude * std::pow(10.0, -snr_db / 20.0);
        const double pi = std::acos(-1.0);
        std::uniform_real_distribution<double> phase(0, 2 * pi);
        for (int j = 0; j < 2; ++j)
            for (int i = 0; i < 2; ++i)
                channel_[j][i] = std::polar(std::sqrt(0.5), phase(random_));
        for (int j = 0; j < 2; ++j) time_[j] = 0.37 + 0.41 * j;
    }

    // symbol period in units of ADC samples, per chain
    void set_offset(int chain, double ppm) { step_[chain] = 0.5 * (1.0 + ppm * 1e-6); }

    // Delay a chain against the other by starting the other later in the stream
    void set_delay(int chain, double symbols) { time_[1 - chain] += symbols; }

    // Next 12-bit sample of a chain.
    void sample(int chain, int& re, int& im) {
        const double t = time_[chain];
        time_[chain] += step_[chain];
        const int centre = int(std::floor(t));
        while (int(symbols_[0].size()) <= centre + SPAN + 1) extend();
        cd value = 0;
        for (int k = std::max(0, centre - SPAN); k <= centre + SPAN; ++k) {
            const double pulse = rrc(t - k);
            value += pulse * (channel_[chain][0] * symbols_[0][k] + channel_[chain][1] * symbols_[1][k]);
        }
        std::normal_distribution<double> gauss(0.0, noise_ / std::sqrt(2.0));
        value = value * amplitude_ + cd(gauss(random_), gauss(random_));
        re = quantize(value.real());
        im = quantize(value.imag());
    }

    // 48-bit word {q1,i1,q0,i0} as two 24-bit halves
    void word(int chain, int& low, int& high) {
        int i0, q0, i1, q1;
        sample(chain, i0, q0);
        sample(chain, i1, q1);
        low = (i0 & 0xFFF) | (q0 & 0xFFF) << 12;
        high = (i1 & 0xFFF) | (q1 & 0xFFF) << 12;
    }

private:
    std::mt19937 random_;
    double amplitude_, noise_;
    cd channel_[2][2];
    double time_[2] = {0, 0};
    double step_[2] = {0.5, 0.5};
    std::vector<cd> symbols_[2];

    static int quantize(double v) {
        const long r = std::lround(v);
        return int(std::clamp(r, -2048L, 2047L));
    }

    static double rrc(double t) {
        const double pi = std::acos(-1.0);
        const double b = ROLL_OFF;
        if (std::abs(t) < 1e-9) return 1 - b + 4 * b / pi;
        if (std::abs(std::abs(4 * b * t) - 1) < 1e-9)
            return b / std::sqrt(2.0) * ((1 + 2 / pi) * std::sin(pi / (4 * b)) + (1 - 2 / pi) * std::cos(pi / (4 * b)));
        return (std::sin(pi * t * (1 - b)) + 4 * b * t * std::cos(pi * t * (1 + b))) /
               (pi * t * (1 - 16 * b * b * t * t));
    }

    // Append one frame per stream: SYNC, TRAIN, then 16-QAM of the same power.
    void extend() {
        std::uniform_int_distribution<int> level(0, 3);
        const double scale = std::sqrt(2.0 / 10.0);
        for (int i = 0; i < 2; ++i)
            for (int n = 0; n < trm::FRAME_LEN; ++n) {
                if (n < trm::SYNC_LEN + trm::TRAIN_LEN) {
                    const int s = n < trm::SYNC_LEN ? trm::SYNC[i][n] : trm::TRAIN[i][n - trm::SYNC_LEN];
                    symbols_[i].push_back(cd((s & 2) ? 1 : -1, (s & 1) ? 1 : -1));
                } else {
                    symbols_[i].push_back(cd(2 * level(random_) - 3, 2 * level(random_) - 3) * scale);
                }
            }
    }
};

}  // namespace tbt
