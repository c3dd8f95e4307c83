// RRC matched filter
#pragma once
#include <array>

#include "num.h"
#include "rx_params.h"

namespace trm {

template <class N>
class MatchedFilter {
public:
    using V = typename N::value;

    void reset() { line_.fill(Cpx<N>{}); }

    // Filter one corrected word, sample 0 first in time.
    void step(const Cpx<N> in[2], Cpx<N> out[2]) {
        for (int s = 0; s < 2; ++s) {
            for (int k = MF_TAPS - 1; k > 0; --k) line_[k] = line_[k - 1];
            line_[0] = in[s];
            out[s] = filter();
        }
    }

private:
    std::array<Cpx<N>, MF_TAPS> line_{};

    Cpx<N> filter() const {
        V re{}, im{};
        for (int k = 0; k < MF_TAPS; ++k) {
            re += V(MF_COEF[k]) * line_[k].re;
            im += V(MF_COEF[k]) * line_[k].im;
        }
        return {N::sat(N::shr(re, MF_SHIFT), 16), N::sat(N::shr(im, MF_SHIFT), 16)};
    }
};

}  // namespace trm
