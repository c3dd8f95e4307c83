// Sine and cosine table and path rotation
#pragma once
#include <array>
#include <cmath>
#include <cstdint>

#include "num.h"

namespace trm {

constexpr int TABLE_SCALE = 131071;

// Quarter-wave table sampled at half steps, so sin(i) = cos(~i)
inline const std::array<int32_t, 1024>& quarter_wave() {
    static const std::array<int32_t, 1024> values = [] {
        std::array<int32_t, 1024> t{};
        for (int i = 0; i < 1024; i++)
            t[i] = int32_t(std::floor(131071.0 * std::sin((double(i) + 0.5) * 3.14159265358979323846 / 2048.0) + 0.5));
        return t;
    }();
    return values;
}

// A phase entry as the tracker holds it: 24-bit accumulator phase (2^24 per
// turn) with the table values for its quadrant-folded angle
template <class N>
struct PhaseEntry {
    typename N::value theta{};
    typename N::value cos_value{};
    typename N::value sin_value{};
};

template <class N>
PhaseEntry<N> phase_entry(typename N::value theta, int frac_bits) {
    PhaseEntry<N> e;
    e.theta = theta;
    if constexpr (N::exact) {
        const int index = int((uint64_t(theta) >> (frac_bits - 12)) & 1023);
        e.sin_value = quarter_wave()[index];
        e.cos_value = quarter_wave()[1023 - index];
    } else {
        e.cos_value = TABLE_SCALE * std::cos(theta * 2 * M_PI / std::ldexp(1.0, frac_bits));
        e.sin_value = TABLE_SCALE * std::sin(theta * 2 * M_PI / std::ldexp(1.0, frac_bits));
    }
    return e;
}

template <class N>
int quadrant(typename N::value theta, int turn_bits) {
    if constexpr (N::exact)
        return int((uint64_t(theta) >> (turn_bits - 2)) & 3);
    else
        return 0;
}

// Rotate a path output by a phase entry and drop the table scale (19 bits)
template <class N>
Cpx<N> rotate(const Cpx<N>& p, const PhaseEntry<N>& e, int turn_bits) {
    using V = typename N::value;
    V a_re = p.re, a_im = p.im;
    switch (quadrant<N>(e.theta, turn_bits)) {
    case 1: a_re = -p.im; a_im = p.re; break;
    case 2: a_re = -p.re; a_im = -p.im; break;
    case 3: a_re = p.im; a_im = -p.re; break;
    default: break;
    }
    Cpx<N> r;
    r.re = N::floor_shr(a_re * e.cos_value - a_im * e.sin_value, 17);
    r.im = N::floor_shr(a_re * e.sin_value + a_im * e.cos_value, 17);
    return r;
}

}  // namespace trm
