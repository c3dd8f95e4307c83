// Equalizer path filters and LMS
#pragma once
#include <array>
#include <cstdint>
#include <deque>

#include "num.h"

namespace trm {

// One symbol at the equalizer input: on-time and mid samples of both chains
template <class N>
struct EqInput {
    std::array<Cpx<N>, 2> on, mid;
};

template <class N>
class EqFilter {
public:
    using V = typename N::value;
    static constexpr int TAP_FRACTION = 14;
    static constexpr int OUT_SHIFT = 14;

    EqFilter(int taps, int lms_delay) : taps_(taps), lms_delay_(lms_delay) { restart(); }

    void set_init_tap(int path, int tap, V re, V im) {
        init_[path][tap] = {re, im};
    }

    // Clear the state and load the initial taps
    void restart() {
        prev_ = EqInput<N>{};
        hist_.assign(lms_delay_ + 2, EqInput<N>{});
        count_ = 0;
        for (auto& s : signs_) s = Sign{};
        for (int path = 0; path < 4; path++)
            for (int t = 0; t < 4; t++) {
                acc_[path][t].re = init_[path][t].re * V(1 << TAP_FRACTION);
                acc_[path][t].im = init_[path][t].im * V(1 << TAP_FRACTION);
            }
    }

    // Apply the update due now, then filter. Returns the four path outputs.
    std::array<Cpx<N>, 4> step(const EqInput<N>& in, int mu, bool freeze, int& slot) {
        slot = count_;
        count_ = (count_ + 1) & 15;

        EqInput<N> shifted;
        for (int j = 0; j < 2; j++) {
            shifted.on[j] = {N::floor_shr(in.on[j].re, mu), N::floor_shr(in.on[j].im, mu)};
            shifted.mid[j] = {N::floor_shr(in.mid[j].re, mu), N::floor_shr(in.mid[j].im, mu)};
        }
        hist_.push_front(shifted);
        hist_.pop_back();

        const Sign& sign = signs_[(slot - lms_delay_) & 15];
        if (sign.update && !freeze) {
            for (int path = 0; path < 4; path++) {
                const bool sr = (sign.bits >> (2 * path)) & 1;
                const bool si = (sign.bits >> (2 * path + 1)) & 1;
                for (int t = 0; t < taps_; t++) {
                    const Cpx<N> x = regressor(hist_[lms_delay_], hist_[lms_delay_ + 1], path & 1, t);
                    const V delta_re = (sr ? -x.re : x.re) + (si ? -x.im : x.im);
                    const V delta_im = (si ? -x.re : x.re) - (sr ? -x.im : x.im);
                    acc_[path][t].re = N::sat(acc_[path][t].re + delta_re, 32);
                    acc_[path][t].im = N::sat(acc_[path][t].im + delta_im, 32);
                }
            }
        }

        std::array<Cpx<N>, 4> p;
        for (int path = 0; path < 4; path++) {
            V sum_re = 0, sum_im = 0;
            for (int t = 0; t < taps_; t++) {
                const Cpx<N> x = regressor(in, prev_, path & 1, t);
                const V w_re = N::floor_shr(acc_[path][t].re, TAP_FRACTION);
                const V w_im = N::floor_shr(acc_[path][t].im, TAP_FRACTION);
                sum_re += x.re * w_re - x.im * w_im;
                sum_im += x.re * w_im + x.im * w_re;
            }
            p[path] = {sat_symmetric(N::floor_shr(sum_re, OUT_SHIFT)), sat_symmetric(N::floor_shr(sum_im, OUT_SHIFT))};
        }
        prev_ = in;
        return p;
    }

    // Store the error signs of a finished symbol
    void put_signs(int slot, bool update, unsigned bits) { signs_[slot & 15] = {update, bits}; }

    Cpx<N> tap(int path, int t) const {
        return {N::floor_shr(acc_[path][t].re, TAP_FRACTION), N::floor_shr(acc_[path][t].im, TAP_FRACTION)};
    }

private:
    struct Sign {
        bool update = false;
        unsigned bits = 0;
    };

    static V sat_symmetric(V x) {
        if constexpr (N::exact) {
            if (x > 131071) return 131071;
            if (x < -131071) return -131071;
        }
        return x;
    }

    // Taps run mid(n), on(n), mid(n-1), on(n-1)
    static Cpx<N> regressor(const EqInput<N>& now, const EqInput<N>& before, int chain, int t) {
        switch (t) {
        case 0: return now.mid[chain];
        case 1: return now.on[chain];
        case 2: return before.mid[chain];
        default: return before.on[chain];
        }
    }

    int taps_, lms_delay_;
    EqInput<N> prev_;
    std::deque<EqInput<N>> hist_;
    int count_ = 0;
    std::array<Sign, 16> signs_;
    std::array<std::array<Cpx<N>, 4>, 4> acc_{};
    std::array<std::array<Cpx<N>, 4>, 4> init_{};
};

}  // namespace trm
