// Phase tracker loop
#pragma once
#include <array>
#include <cstdint>
#include <vector>

#include "num.h"
#include "qam_slice.h"
#include "trk_fast.h"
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

// kp is kept for the register layout and has no effect on the compensated loop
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
    std::array<typename N::value, 4> angle{};      // fast-stage correction angle, 2^-8 rad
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

    TrkLoop(int delay, int fast_delay) : delay_(delay), fast_(fast_delay) { restart(); }

    void restart() {
        queue_.assign(delay_, {});
        steps_.assign(delay_, std::array<V, 4>{});
        for (auto& slot : queue_)
            for (auto& e : slot) e = phase_entry<N>(0, TURN_BITS);
        theta_.fill(0);
        integ_.fill(0);
        count_ = 0;
        fast_.restart();
    }

    LoopOutput<N> step(const std::array<Cpx<N>, 4>& p, const SymbolTag& tag, const LoopGains& gains) {
        LoopOutput<N> out;
        const int slot = count_;
        count_ = (count_ + 1) % delay_;
        const auto& entry = queue_[slot];

        // Rotate by the path loop phase
        std::array<Cpx<N>, 4> r, r_pd;
        for (int path = 0; path < 4; path++) {
            r[path] = rotate<N>(p[path], entry[path], TURN_BITS);
            r_pd[path] = {N::sat(r[path].re, 18), N::sat(r[path].im, 18)};
        }

        // Correct each stream by the fast-stage angles of its paths
        const std::array<V, 4>& angle = fast_.angles();
        out.angle = angle;
        std::array<Cpx<N>, 2> raw, braw, dif, corrected;
        for (int i = 0; i < 2; i++) {
            const Cpx<N>& r0 = r[2 * i];
            const Cpx<N>& r1 = r[2 * i + 1];
            const Cpx<N> sum = {r0.re + r1.re, r0.im + r1.im};
            raw[i] = {N::sat(sum.re, 18), N::sat(sum.im, 18)};
            braw[i] = {N::sat(sum.re, 17), N::sat(sum.im, 17)};
            dif[i] = {N::sat(r0.re - r1.re, 18), N::sat(r0.im - r1.im, 18)};
            const V t_re = angle[2 * i] * r_pd[2 * i].re + angle[2 * i + 1] * r_pd[2 * i + 1].re;
            const V t_im = angle[2 * i] * r_pd[2 * i].im + angle[2 * i + 1] * r_pd[2 * i + 1].im;
            corrected[i] = {N::floor_shr(sum.re * 256 - t_im, 8), N::floor_shr(sum.im * 256 + t_re, 8)};
        }

        // Decide on the corrected sum, and form its error and the error of the raw sum
        const int order = (tag.header || tag.known) ? 2 : tag.order;
        const int k = QamSlice<N>::clamp_order(order);
        const int step = 15 - (k + 1) / 2;
        std::array<Cpx<N>, 2> e_masked, f_masked;
        for (int i = 0; i < 2; i++) {
            out.y[i] = {N::sat(corrected[i].re, 18), N::sat(corrected[i].im, 18)};
            const Cpx<N> boxed = {N::sat(corrected[i].re, 17), N::sat(corrected[i].im, 17)};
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
            f_masked[i] = tag.update ? Cpx<N>{ref.re - braw[i].re, ref.im - braw[i].im} : Cpx<N>{};
        }

        // Phase detector per path on the raw error, and the rotated error signs for the LMS
        out.update = tag.update;
        out.signs = 0;
        std::array<V, 4> q{};
        for (int path = 0; path < 4; path++) {
            const int i = path >> 1;
            const V pd = f_masked[i].im * r_pd[path].re - f_masked[i].re * r_pd[path].im;
            q[path] = N::floor_shr(pd, PD_SHIFT);
            out.detector[path] = N::sat(N::floor_shr(q[path], MONITOR_SHIFT), 16);
            out.signs |= error_signs(out.error[i], step, entry[path]) << (2 * path);
        }

        // Update the fast stage against the proportional steps of the path loop up to symbol n + dc
        const int dc = fast_.delay();
        const auto sums_last = step_sums(steps_[(slot + dc) % delay_]);
        std::array<V, FAST_DOF> sums_flight{};
        for (int k = 1; k < dc; k++) {
            const auto sums = step_sums(steps_[(slot + k) % delay_]);
            for (int x = 0; x < FAST_DOF; x++) sums_flight[x] += sums[x];
        }
        typename TrkFast<N>::Triple step_last, step_flight;
        for (int x = 0; x < FAST_DOF; x++) {
            const int w = x < 2 ? 14 : 15;
            step_last[x] = N::floor_shr(N::wrap(sums_last[x], TURN_BITS) * 201, w);
            step_flight[x] = N::floor_shr(N::wrap(sums_flight[x], TURN_BITS) * 201, w);
        }
        fast_.update(TrkFast<N>::measure(e_masked, raw, dif), tag.update, step_last, step_flight);

        // Project onto the three degrees of freedom of four oscillators
        const V excess = N::floor_shr(q[0] - q[1] - q[2] + q[3], 2);
        const std::array<V, 4> v = {q[0] - excess, q[1] + excess, q[2] + excess, q[3] - excess};

        // Form the estimates of the refinement and of the NCO
        std::array<V, 4> target{};
        for (int path = 0; path < 4; path++) {
            const V theta_now = entry[path].theta;
            out.phase[path] = phase16(theta_now);
            out.estimate[path] = N::wrap(theta_now + N::sat(N::floor_shr(v[path], gains.est_shift), 24), TURN_BITS);
            target[path] = N::wrap(theta_now + N::sat(N::floor_shr(v[path], 1), 24), TURN_BITS);
        }

        // Step the NCO of paths 00, 01 and 10 halfway towards the estimate carried D symbols
        // ahead at the integrator's frequency, the result used D symbols later. Path 11
        // follows from the other three, so rounding never moves the combination that the
        // projection removed.
        std::array<V, 4> proportional{};
        for (int path = 0; path < 3; path++) {
            const V advanced = tag.freeze ? theta_[path] : N::wrap(theta_[path] + integ_[path], TURN_BITS);
            if (tag.update)
                proportional[path] =
                    N::floor_shr(N::wrap(target[path] + V(delay_) * integ_[path] - advanced, TURN_BITS), 1);
            theta_[path] = N::wrap(advanced + proportional[path], TURN_BITS);
            if (!tag.freeze) integ_[path] = N::sat(integ_[path] + N::sat(N::floor_shr(v[path], gains.ki), 24), 24);
        }
        theta_[3] = N::wrap(theta_[1] + theta_[2] - theta_[0], TURN_BITS);
        proportional[3] = proportional[1] + proportional[2] - proportional[0];

        auto& fresh = queue_[slot];
        for (int path = 0; path < 4; path++)
            fresh[path] = phase_entry<N>(theta_[path], TURN_BITS);
        steps_[slot] = proportional;
        return out;
    }

private:
    // Sums of the proportional steps of one symbol: both paths of stream 0, of stream 1, and
    // the differential combination
    static std::array<V, FAST_DOF> step_sums(const std::array<V, 4>& u) {
        return {u[0] + u[1], u[2] + u[3], u[0] - u[1] + u[2] - u[3]};
    }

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
    std::vector<std::array<V, 4>> steps_;
    std::array<V, 4> theta_{}, integ_{};
    TrkFast<N> fast_;
};

}  // namespace trm
