// Feed-forward phase refinement
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "num.h"
#include "trk_sincos.h"

namespace trm {

template <class N>
struct RefinedOutput {
    std::array<Cpx<N>, 2> y;
    int index = 0;
    bool frame = false;
};

template <class N>
class TrkRefine {
public:
    using V = typename N::value;

    explicit TrkRefine(int smooth_log2)
        : log2_(smooth_log2), length_(1 << smooth_log2), width_(20 + 2 * smooth_log2) {
        restart();
    }

    int lag() const { return length_ - 1; }

    void restart() {
        stored_.clear();
        count_ = 0;
        for (int path = 0; path < 4; path++) {
            prev_[path] = 0;
            unwrapped_[path] = sum_1_[path] = sum_2_[path] = 0;
            hist_1_[path].assign(length_, 0);
            hist_2_[path].assign(length_, 0);
        }
    }

    // Take the path outputs and phase estimates of one symbol. Returns true
    // with the refined output of the symbol lag() places back.
    bool step(const std::array<Cpx<N>, 4>& p, int index, bool frame, const std::array<V, 4>& estimate,
              RefinedOutput<N>& out) {
        stored_.push_back({p, index, frame});
        if (int(stored_.size()) > length_) stored_.pop_front();

        std::array<PhaseEntry<N>, 4> entry;
        for (int path = 0; path < 4; path++) {
            const V phase20 = N::floor_shr(estimate[path], 4);
            const V delta = N::wrap(phase20 - prev_[path], 20);
            prev_[path] = wrap_unsigned(phase20, 20);
            unwrapped_[path] = N::wrap(unwrapped_[path] + delta, width_);
            const V diff_1 = N::wrap(unwrapped_[path] - hist_1_[path].back(), width_);
            hist_1_[path].push_front(unwrapped_[path]);
            hist_1_[path].pop_back();
            sum_1_[path] = N::wrap(sum_1_[path] + diff_1, width_);
            const V diff_2 = N::wrap(sum_1_[path] - hist_2_[path].back(), width_);
            hist_2_[path].push_front(sum_1_[path]);
            hist_2_[path].pop_back();
            sum_2_[path] = N::wrap(sum_2_[path] + diff_2, width_);
            entry[path] = phase_entry<N>(wrap_unsigned(N::floor_shr(sum_2_[path], 2 * log2_), 20), 20);
        }

        const bool ready = count_ >= lag();
        count_++;
        if (!ready) return false;

        const Stored& s = stored_.front();
        for (int i = 0; i < 2; i++) {
            const Cpx<N> r0 = rotate<N>(s.p[2 * i], entry[2 * i], 20);
            const Cpx<N> r1 = rotate<N>(s.p[2 * i + 1], entry[2 * i + 1], 20);
            out.y[i] = {N::sat(r0.re + r1.re, 18), N::sat(r0.im + r1.im, 18)};
        }
        out.index = s.index;
        out.frame = s.frame;
        return true;
    }

private:
    struct Stored {
        std::array<Cpx<N>, 4> p;
        int index;
        bool frame;
    };

    static V wrap_unsigned(V x, int bits) {
        if constexpr (N::exact)
            return V(uint64_t(x) & ((uint64_t(1) << bits) - 1));
        else
            return N::wrap(x, bits);
    }

    int log2_, length_, width_;
    std::deque<Stored> stored_;
    long count_ = 0;
    std::array<V, 4> prev_{}, unwrapped_{}, sum_1_{}, sum_2_{};
    std::array<std::deque<V>, 4> hist_1_, hist_2_;
};

}  // namespace trm
