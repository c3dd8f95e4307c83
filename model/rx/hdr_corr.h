// Per-chain header correlator
#pragma once
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>

#include "num.h"
#include "rx_params.h"

namespace trm {

constexpr int HDR_LEN = SYNC_LEN + TRAIN_LEN;
constexpr int HDR_SHIFT = 6;
constexpr int HDR_BITS = 4;
constexpr int HDR_THRESHOLD_SHIFT = 6;

struct HeaderHit {
    uint16_t count = 0;
    int64_t metric = 0;
};

template <class N>
class HeaderCorrelator {
public:
    using V = typename N::value;

    int threshold = 48;

    void reset() {
        window_.fill(Cpx<N>{});
        filled_ = 0;
        last_metric_ = V{};
        before_metric_ = V{};
        last_above_ = false;
        last_count_ = 0;
        have_last_ = false;
    }

    HeaderCorrelator() { reset(); }

    // reference symbol n of stream i as signs
    static int ref_re(int stream, int n) { return (known(stream, n) & 2) ? 1 : -1; }
    static int ref_im(int stream, int n) { return (known(stream, n) & 1) ? 1 : -1; }

    // Take one on-time sample, return true with a hit for the previous symbol.
    bool step(const Cpx<N>& on, uint16_t count, HeaderHit& hit) {
        for (int n = 0; n < HDR_LEN - 1; ++n) window_[n] = window_[n + 1];
        window_[HDR_LEN - 1] = {N::sat(N::shr(on.re, HDR_SHIFT), HDR_BITS),
                                N::sat(N::shr(on.im, HDR_SHIFT), HDR_BITS)};
        if (filled_ < HDR_LEN) ++filled_;

        V metric{}, energy{};
        for (int stream = 0; stream < 2; ++stream) {
            V re{}, im{};
            for (int n = 0; n < HDR_LEN; ++n) {
                const V sr = ref_re(stream, n), si = ref_im(stream, n);
                re += sr * window_[n].re + si * window_[n].im;
                im += sr * window_[n].im - si * window_[n].re;
            }
            metric += magnitude(re, im);
        }
        for (int n = 0; n < HDR_LEN; ++n) energy += magnitude(window_[n].re, window_[n].im);
        const bool above = filled_ == HDR_LEN &&
                           metric * V(int64_t(1) << HDR_THRESHOLD_SHIFT) >= V(threshold) * energy;

        // Report a local peak one symbol late
        bool found = have_last_ && last_above_ && last_metric_ > before_metric_ && last_metric_ >= metric;
        if (found) {
            hit.count = last_count_;
            hit.metric = int64_t(std::llround(N::real(last_metric_)));
        }
        before_metric_ = last_metric_;
        last_metric_ = metric;
        last_above_ = above;
        last_count_ = count;
        have_last_ = true;
        return found;
    }

private:
    std::array<Cpx<N>, HDR_LEN> window_{};
    int filled_ = 0;
    V last_metric_{}, before_metric_{};
    bool last_above_ = false;
    uint16_t last_count_ = 0;
    bool have_last_ = false;

    static int known(int stream, int n) {
        return n < SYNC_LEN ? SYNC[stream][n] : TRAIN[stream][n - SYNC_LEN];
    }

    // max plus half min, within 12 % of the true magnitude
    static V magnitude(V re, V im) {
        const V a = re < 0 ? -re : re;
        const V b = im < 0 ? -im : im;
        return std::max(a, b) + N::floor_shr(std::min(a, b), 1);
    }
};

}  // namespace trm
