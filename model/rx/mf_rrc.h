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

    // Each product with the magnitude of its tap drops MF_DROP LSBs before
    // the sign is applied, and MF_BIAS makes up for their mean
    Cpx<N> filter() const {
        V re{}, im{};
        for (int k = 0; k < MF_TAPS; ++k) {
            const V tap = V(MF_COEF[k] < 0 ? -MF_COEF[k] : MF_COEF[k]);
            const V term_re = N::floor_shr(tap * line_[k].re, MF_DROP);
            const V term_im = N::floor_shr(tap * line_[k].im, MF_DROP);
            re += MF_COEF[k] < 0 ? -term_re : term_re;
            im += MF_COEF[k] < 0 ? -term_im : term_im;
        }
        if constexpr (N::exact) {
            re += V(MF_BIAS);
            im += V(MF_BIAS);
        }
        return {N::sat(N::shr(re, MF_SHIFT - MF_DROP), 16), N::sat(N::shr(im, MF_SHIFT - MF_DROP), 16)};
    }
};

}  // namespace trm
