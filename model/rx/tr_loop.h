// Timing recovery
#pragma once
#include <array>
#include <cmath>
#include <cstdint>

#include "num.h"
#include "rx_params.h"

namespace trm {

constexpr int TR_LOOP_DELAY = 16;
constexpr int TR_FRACTION_BITS = 24;
constexpr int TR_MU_BITS = 16;
constexpr int TR_LOOP_BITS = 22;

struct TimingSettings {
    int kp_shift = 6;
    int ki_shift = 16;
    bool freeze = false;
};

template <class N>
struct TimingSymbol {
    Cpx<N> on, mid;
    uint16_t count = 0;
    typename N::value frequency{};  // loop integrator after this symbol
};

template <class N>
class TimingRecovery {
public:
    using V = typename N::value;

    TimingSettings settings;

    void reset() {
        window_.fill(Cpx<N>{});
        filled_ = 0;
        position_ = V(int64_t(1) << TR_FRACTION_BITS);
        integrator_ = V{};
        history_.fill(V{});
        issued_ = 0;
        previous_ = TimingSymbol<N>{};
    }

    TimingRecovery() { reset(); }

    // Take two matched-filter samples and return the symbols they complete (0 to 2).
    int step(const Cpx<N> in[2], TimingSymbol<N> out[2]) {
        for (int k = 0; k < 4; ++k) window_[k] = window_[k + 2];
        window_[4] = in[0];
        window_[5] = in[1];
        if (filled_ < 3)
            ++filled_;
        else
            position_ -= V(int64_t(2) << TR_FRACTION_BITS);

        int produced = 0;
        while (filled_ == 3 && index() <= 2) out[produced++] = issue();
        return produced;
    }

    V frequency() const { return integrator_; }

    // Cubic kernel in v = mu - 1/2, Horner form in units of 1/8 LSB, x points at sample m - 1
    static V interpolate(const V* x, V mu) {
        const V s1 = x[1] + x[2];
        const V d0 = x[2] - x[1];
        const V q = x[0] - x[1] - x[2] + x[3];
        const V t3 = x[3] - 3 * x[2] + 3 * x[1] - x[0];
        const V c3 = N::shr(TR_KERNEL_F * t3, 2);
        const V c2 = N::shr(TR_KERNEL_B * q, 2);
        const V c1 = 8 * d0 + N::shr(TR_KERNEL_D * t3, 2);
        const V c0 = 4 * s1 + N::shr(TR_KERNEL_A * q, 2);
        const V v = mu - V(1 << (TR_MU_BITS - 1));
        const V h2 = c2 + N::shr(c3 * v, TR_MU_BITS);
        const V h1 = c1 + N::shr(h2 * v, TR_MU_BITS);
        return N::shr(c0 * V(1 << TR_MU_BITS) + h1 * v, TR_MU_BITS + 3);
    }

private:
    std::array<Cpx<N>, 6> window_{};
    int filled_ = 0;
    V position_{};
    V integrator_{};
    std::array<V, TR_LOOP_DELAY> history_{};
    uint32_t issued_ = 0;
    TimingSymbol<N> previous_{};

    int index() const {
        if constexpr (N::exact)
            return int(position_ >> TR_FRACTION_BITS);
        else
            return int(std::floor(std::ldexp(position_, -TR_FRACTION_BITS)));
    }

    V mu() const {
        const V fraction = position_ - V(int64_t(index()) << TR_FRACTION_BITS);
        if constexpr (N::exact)
            return fraction >> (TR_FRACTION_BITS - TR_MU_BITS);
        else
            return std::ldexp(fraction, TR_MU_BITS - TR_FRACTION_BITS);
    }

    Cpx<N> sample_at(int first, V mu_value) const {
        V re[4], im[4];
        for (int k = 0; k < 4; ++k) {
            re[k] = window_[first + k].re;
            im[k] = window_[first + k].im;
        }
        return {interpolate(re, mu_value), interpolate(im, mu_value)};
    }

    TimingSymbol<N> issue() {
        const int m = index();
        const V mu_value = mu();
        TimingSymbol<N> symbol;
        symbol.on = sample_at(m - 1, mu_value);
        symbol.mid = sample_at(m, mu_value);
        symbol.count = uint16_t(issued_);

        // Gardner detector, zero for the first symbol after restart
        V error{};
        if (issued_ > 0)
            error = (previous_.on.re - symbol.on.re) * previous_.mid.re +
                    (previous_.on.im - symbol.on.im) * previous_.mid.im;
        if (settings.freeze) error = V{};

        // Apply the loop output of symbol k - TR_LOOP_DELAY
        const uint32_t slot = issued_ % TR_LOOP_DELAY;
        const V applied = issued_ >= uint32_t(TR_LOOP_DELAY) ? history_[slot] : V{};
        position_ += V(int64_t(2) << TR_FRACTION_BITS) + applied;

        integrator_ = N::sat(integrator_ + N::shr(error, settings.ki_shift), TR_LOOP_BITS);
        history_[slot] = N::sat(integrator_ + N::shr(error, settings.kp_shift), TR_LOOP_BITS);
        symbol.frequency = integrator_;

        previous_ = symbol;
        ++issued_;
        return symbol;
    }
};

}  // namespace trm
