// QAM slicer
#pragma once
#include <cmath>
#include <cstdint>

#include "num.h"

namespace trm {

// One symbol decision: the point and the symbol bits, right-aligned with the
// first bit in time at position k-1.
template <class N>
struct QamDecision {
    Cpx<N> point;
    unsigned bits = 0;
};

template <class N>
class QamSlice {
public:
    using V = typename N::value;

    static int clamp_order(int order) { return order < 2 ? 2 : (order > 10 ? 10 : order); }

    static QamDecision<N> slice(V y_re, V y_im, int order) {
        const int k = clamp_order(order);
        const int k_i = (k + 1) / 2;
        const int k_q = k / 2;
        const int step = 15 - k_i;
        QamDecision<N> out;
        int level_i = 0, level_q = 0;
        out.point.re = axis(y_re, step, k_i, level_i);
        out.point.im = axis(y_im, step, k_q, level_q);
        const unsigned gray_i = unsigned(level_i ^ (level_i >> 1));
        const unsigned gray_q = unsigned(level_q ^ (level_q >> 1));
        out.bits = (gray_i << k_q) | gray_q;
        return out;
    }

private:
    // level index from floor(y / 2A) + L/2, clamped to the outer levels
    static V axis(V y, int step, int levels_log2, int& level) {
        const int levels = 1 << levels_log2;
        long l;
        if constexpr (N::exact)
            l = long(N::floor_shr(y, step + 1)) + levels / 2;
        else
            l = long(std::floor(std::ldexp(double(y), -(step + 1)))) + levels / 2;
        if (l < 0) l = 0;
        if (l > levels - 1) l = levels - 1;
        level = int(l);
        return V((2 * l + 1 - levels) * (long(1) << step));
    }
};

}  // namespace trm
