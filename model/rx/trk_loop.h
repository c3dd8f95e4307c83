// Phase tracker loop
#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "num.h"
#include "qam_slice.h"
#include "trk_sincos.h"

namespace trm {

// Per-symbol side information carried from the equalizer input
struct SymbolTag {
    int index = 0;
    bool frame = false;
    bool freeze = false;
    bool known = false;
    bool header = false;
    bool update = false;
    int order = 2;
    unsigned ref_bits = 0;  // stream i at bits 2i+1 (in-phase), 2i (quadrature)
};

struct LoopGains {
    int kp = 4, ki = 10, est_shift = 0;
};

template <class N>
struct LoopOutput {
    std::array<Cpx<N>, 2> y, error, point;
    std::array<unsigned, 2> bits{};
    std::array<typename N::value, 4> phase{};      // phase used for the symbol, 16 bits
    std::array<typename N::value, 4> estimate{};   // phase estimate, 24 bits
    std::array<typename N::value, 4> detector{};   // detector output, 16-bit phase units
    bool update = false;
    unsigned signs = 0;
};

template <class N>
class TrkLoop {
public:
    using V = typename N::value;
    static constexpr int TURN_BITS = 24;
    static constexpr int PD_SHIFT = 6;
    static constexpr int MONITOR_SHIFT = 9;

    explicit TrkLoop(int delay) : delay_(delay) { restart(); }

    void restart() {
        queue_.assign(delay_, {});
        for (auto& slot : queue_)
            for (auto& e : slot) e = phase_entry<N>(0, TURN_BITS);
        theta_.fill(0);
        integ_.fill(0);
        count_ = 0;
    }

    LoopOutput<N> step(const std::array<Cpx<N>, 4>& p, const SymbolTag& tag, const LoopGains& gains) {
        LoopOutput<N> out;
        const int slot = count_;
        count_ = (count_ + 1) % delay_;
        const auto& entry = queue_[slot];

        // Rotate and sum per stream
        std::array<Cpx<N>, 4> r, r_pd;
        for (int path = 0; path < 4; path++) {
            r[path] = rotate<N>(p[path], entry[path], TURN_BITS);
            r_pd[path] = {N::sat(r[path].re, 18), N::sat(r[path].im, 18)};
        }

        // Decide and form the error
        const int order = (tag.header || tag.known) ? 2 : tag.order;
        const int k = QamSlice<N>::clamp_order(order);
        const int step = 15 - (k + 1) / 2;
        std::array<Cpx<N>, 2> e_masked;
        for (int i = 0; i < 2; i++) {
            const V sum_re = r[2 * i].re + r[2 * i + 1].re;
            const V sum_im = r[2 * i].im + r[2 * i + 1].im;
            out.y[i] = {N::sat(sum_re, 18), N::sat(sum_im, 18)};
            const Cpx<N> boxed = {N::sat(sum_re, 16), N::sat(sum_im, 16)};
            const auto d = QamSlice<N>::slice(boxed.re, boxed.im, order);
            out.point[i] = d.point;
            out.bits[i] = d.bits;
            Cpx<N> ref = d.point;
            if (tag.known) {
                ref.re = ((tag.ref_bits >> (2 * i + 1)) & 1) ? 16384 : -16384;
                ref.im = ((tag.ref_bits >> (2 * i)) & 1) ? 16384 : -16384;
            }
            out.error[i] = {ref.re - boxed.re, ref.im - boxed.im};
            e_masked[i] = tag.update ? out.error[i] : Cpx<N>{};
        }

        // Phase detector per path and the rotated error signs for the LMS
        out.update = tag.update;
        out.signs = 0;
        std::array<V, 4> q{};
        for (int path = 0; path < 4; path++) {
            const int i = path >> 1;
            const V pd = e_masked[i].im * r_pd[path].re - e_masked[i].re * r_pd[path].im;
            q[path] = N::floor_shr(pd, PD_SHIFT);
            out.detector[path] = N::sat(N::floor_shr(q[path], MONITOR_SHIFT), 16);
            out.signs |= error_signs(out.error[i], step, entry[path]) << (2 * path);
        }

        // Project onto the three degrees of freedom of four oscillators
        const V c = N::floor_shr(q[0] - q[1] - q[2] + q[3], 2);
        const std::array<V, 4> v = {q[0] - c, q[1] + c, q[2] + c, q[3] - c};

        // Loop filter and NCO, the result is used D symbols later
        // Form path 11 from the other three, so rounding never moves the
        // combination that the projection removed
        std::array<V, 4> u_p{}, u_i{};
        for (int path = 0; path < 3; path++) {
            u_p[path] = N::sat(N::floor_shr(v[path], gains.kp), 24);
            u_i[path] = N::sat(N::floor_shr(v[path], gains.ki), 24);
        }
        u_p[3] = N::sat(u_p[1] + u_p[2] - u_p[0], 24);
        u_i[3] = N::sat(u_i[1] + u_i[2] - u_i[0], 24);

        for (int path = 0; path < 4; path++) {
            const V u_e = N::sat(N::floor_shr(v[path], gains.est_shift), 24);
            const V theta_now = entry[path].theta;
            out.phase[path] = phase16(theta_now);
            out.estimate[path] = N::wrap(theta_now + u_e, 24);
            if (!tag.freeze) {
                theta_[path] = N::wrap(theta_[path] + u_p[path] + integ_[path], 24);
                integ_[path] = N::sat(integ_[path] + u_i[path], 24);
            }
        }
        auto& fresh = queue_[slot];
        for (int path = 0; path < 4; path++)
            fresh[path] = phase_entry<N>(theta_[path], TURN_BITS);
        return out;
    }

private:
    static V phase16(V theta) {
        if constexpr (N::exact)
            return V((uint64_t(theta) >> 8) & 0xFFFF);
        else
            return std::ldexp(theta, -8);
    }

    // Sign of the stream error rotated back by the path phase, quantized in
    // the fixed-point receiver to 6-bit errors and 4-bit table values
    static unsigned error_signs(const Cpx<N>& e, int step, const PhaseEntry<N>& entry) {
        V a, b;
        if constexpr (N::exact) {
            const V er = std::clamp<V>(N::floor_shr(e.re, step - 5), -32, 31);
            const V ei = std::clamp<V>(N::floor_shr(e.im, step - 5), -32, 31);
            const V c = entry.cos_value >> 13, s = entry.sin_value >> 13;
            const V ar = er * c + ei * s, br = ei * c - er * s;
            switch (quadrant<N>(entry.theta, TURN_BITS)) {
            case 1: a = br; b = -ar; break;
            case 2: a = -ar; b = -br; break;
            case 3: a = -br; b = ar; break;
            default: a = ar; b = br; break;
            }
        } else {
            a = e.re * entry.cos_value + e.im * entry.sin_value;
            b = e.im * entry.cos_value - e.re * entry.sin_value;
        }
        return unsigned(a < 0) | (unsigned(b < 0) << 1);
    }

    int delay_;
    int count_ = 0;
    std::vector<std::array<PhaseEntry<N>, 4>> queue_;
    std::array<V, 4> theta_{}, integ_{};
};

}  // namespace trm
