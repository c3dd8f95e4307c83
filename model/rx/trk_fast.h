// Fast stage of the phase tracker
#pragma once
#include <array>
#include <vector>

#include "num.h"

namespace trm {

// Degrees of freedom of the four path phases: common phase of stream 0, of
// stream 1, and the differential phase of the receive oscillators
constexpr int FAST_DOF = 3;

template <class N>
class TrkFast {
public:
    using V = typename N::value;
    using Triple = std::array<V, FAST_DOF>;
    static constexpr int ANGLE_LIMIT = 127;

    explicit TrkFast(int delay) : delay_(delay) { restart(); }

    int delay() const { return delay_; }

    void restart() {
        states_.assign(delay_, Triple{});
        angles_.assign(delay_, std::array<V, 4>{});
        count_ = 0;
    }

    // Correction angles of the current symbol in 2^-8 rad
    const std::array<V, 4>& angles() const { return angles_[count_]; }

    // Measurements from the masked errors, the raw sums and the path differences (2^-16 rad)
    static Triple measure(const std::array<Cpx<N>, 2>& em, const std::array<Cpx<N>, 2>& raw,
                          const std::array<Cpx<N>, 2>& dif) {
        V common[2], differential = 0;
        for (int i = 0; i < 2; i++) {
            const Cpx<N> g = {N::floor_shr(raw[i].re * 97, 7), N::floor_shr(raw[i].im * 97, 7)};
            const Cpx<N> h = {N::floor_shr(dif[i].re * 97, 7), N::floor_shr(dif[i].im * 97, 7)};
            common[i] = em[i].im * g.re - em[i].re * g.im;
            differential += em[i].im * h.re - em[i].re * h.im;
        }
        return {N::floor_shr(common[0], 13), N::floor_shr(common[1], 13), N::floor_shr(differential, 14)};
    }

    // Take the update of the current symbol. The path steps come from the path loop phase
    // sums (P1 the step at symbol m + dc, PF the steps from m to m + dc - 1), and the
    // angles go to symbol m + dc.
    void update(const Triple& measured, bool update, const Triple& step_last, const Triple& step_flight) {
        const Triple& previous = states_[(count_ + delay_ - 1) % delay_];
        const Triple& oldest = states_[count_];
        Triple sum;
        for (int x = 0; x < FAST_DOF; x++) {
            const bool common = x < 2;
            const V weight = common ? 1 : 3;
            sum[x] = weight * previous[x] + (update ? measured[x] : previous[x]) +
                     (update ? oldest[x] - step_flight[x] : V(0)) - (common ? 2 : 4) * step_last[x];
        }

        std::array<V, 4>& angle = angles_[count_];
        for (int i = 0; i < 2; i++) {
            angle[2 * i] = limit(N::shr(2 * sum[i] + sum[2], 10));
            angle[2 * i + 1] = limit(N::shr(2 * sum[i] - sum[2], 10));
        }
        states_[count_] = {N::sat(N::floor_shr(sum[0], 1), 18), N::sat(N::floor_shr(sum[1], 1), 18),
                           N::sat(N::floor_shr(sum[2], 2), 18)};
        count_ = (count_ + 1) % delay_;
    }

private:
    static V limit(V a) {
        if constexpr (N::exact) return std::clamp<V>(a, -ANGLE_LIMIT, ANGLE_LIMIT);
        return a;
    }

    // states_[k] holds phi(m) of the symbol m that used slot k last, angles_[k] the
    // angles of the next symbol to use slot k
    int delay_;
    int count_ = 0;
    std::vector<Triple> states_;
    std::vector<std::array<V, 4>> angles_;
};

}  // namespace trm
