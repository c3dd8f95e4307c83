// Arithmetic policies
#pragma once
#include <algorithm>
#include <cmath>
#include <cstdint>

namespace trm {

// Every receiver unit is a template over one of these two policies. Both hold
// values in the same units (the integer LSB of the fixed-point receiver), so
// the floating-point receiver is the same algorithm with rounding, wrapping and
// saturation switched off.

struct Fixed {
    using value = int64_t;
    static constexpr bool exact = true;

    // shift right by s with round half up, or left for negative s
    static value shr(value x, int s) {
        if (s <= 0) return x * (int64_t(1) << -s);
        return (x + (int64_t(1) << (s - 1))) >> s;
    }

    // shift right by s, rounding toward minus infinity
    static value floor_shr(value x, int s) { return x >> s; }

    // clamp to a signed field of the given width
    static value sat(value x, int bits) {
        const value hi = (int64_t(1) << (bits - 1)) - 1;
        return std::clamp(x, -hi - 1, hi);
    }

    // two's complement wrap to the given width
    static value wrap(value x, int bits) {
        const uint64_t mask = (bits >= 64) ? ~0ull : ((1ull << bits) - 1);
        uint64_t u = uint64_t(x) & mask;
        if (bits < 64 && ((u >> (bits - 1)) & 1)) u |= ~mask;
        return value(u);
    }

    static value lit(double v) { return value(std::llround(v)); }
    static double real(value v) { return double(v); }
};

struct Float {
    using value = double;
    static constexpr bool exact = false;

    static value shr(value x, int s) { return std::ldexp(x, -s); }
    static value floor_shr(value x, int s) { return std::ldexp(x, -s); }
    static value sat(value x, int) { return x; }

    // wrap keeps phase-like quantities in the same signed range
    static value wrap(value x, int bits) {
        const double span = std::ldexp(1.0, bits);
        double r = std::fmod(x, span);
        if (r >= span / 2) r -= span;
        if (r < -span / 2) r += span;
        return r;
    }

    static value lit(double v) { return v; }
    static double real(value v) { return v; }
};

template <class N>
struct Cpx {
    typename N::value re{}, im{};
};

}  // namespace trm
