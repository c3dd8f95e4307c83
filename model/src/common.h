// Shared model helpers
#pragma once
#include <cmath>
#include <complex>
#include <cstdint>
#include <vector>

#include "rx_params.h"

namespace trm {

using cd = std::complex<double>;

class Rng {
public:
    explicit Rng(uint64_t seed = 1) { reseed(seed); }

    void reseed(uint64_t seed) {
        for (auto &v : state_) {
            seed += 0x9E3779B97F4A7C15ull;
            uint64_t z = seed;
            z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
            z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
            v = z ^ (z >> 31);
        }
        have_spare_ = false;
    }

    uint64_t next() {
        const uint64_t result = rotl(state_[1] * 5, 7) * 9;
        const uint64_t t = state_[1] << 17;
        state_[2] ^= state_[0];
        state_[3] ^= state_[1];
        state_[1] ^= state_[2];
        state_[0] ^= state_[3];
        state_[2] ^= t;
        state_[3] = rotl(state_[3], 45);
        return result;
    }

    double uniform() { return double(next() >> 11) * 0x1.0p-53; }
    int below(int n) { return int(next() % uint64_t(n)); }

    double normal() {
        if (have_spare_) {
            have_spare_ = false;
            return spare_;
        }
        double u, v, r;
        do {
            u = 2 * uniform() - 1;
            v = 2 * uniform() - 1;
            r = u * u + v * v;
        } while (r >= 1 || r == 0);
        const double f = std::sqrt(-2 * std::log(r) / r);
        spare_ = v * f;
        have_spare_ = true;
        return u * f;
    }

private:
    static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }
    uint64_t state_[4];
    bool have_spare_ = false;
    double spare_ = 0;
};

// CRC-32 of Ethernet, reflected, bytes in order
inline uint32_t crc32_update(uint32_t reg, const uint8_t *data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t n = 0; n < 256; ++n) {
            uint32_t c = n;
            for (int b = 0; b < 8; ++b) c = (c & 1) ? (c >> 1) ^ CRC32_POLY_REFLECTED : c >> 1;
            table[n] = c;
        }
        ready = true;
    }
    for (size_t n = 0; n < length; ++n) reg = table[(reg ^ data[n]) & 0xFF] ^ (reg >> 8);
    return reg;
}

inline uint32_t crc32(const uint8_t *data, size_t length) {
    return crc32_update(CRC32_INIT, data, length) ^ CRC32_XOROUT;
}

// CRC-16 of the GFP core header, MSB first, initial value 0
inline uint16_t crc16(const uint8_t *data, size_t length) {
    uint16_t reg = 0;
    for (size_t n = 0; n < length; ++n) {
        reg ^= uint16_t(data[n]) << 8;
        for (int b = 0; b < 8; ++b) reg = (reg & 0x8000) ? uint16_t((reg << 1) ^ CRC16_POLY) : uint16_t(reg << 1);
    }
    return reg;
}

// CRC-8 of the frame header, over a bit sequence MSB first
inline uint8_t crc8_bits(uint32_t value, int bits) {
    uint8_t reg = 0;
    for (int b = bits - 1; b >= 0; --b) {
        const int in = (value >> b) & 1;
        const int msb = reg >> 7;
        reg = uint8_t(reg << 1);
        if (msb ^ in) reg ^= CRC8_POLY;
    }
    return reg;
}

// Payload scrambler, x^23 + x^18 + 1
class Scrambler {
public:
    void load(int stream, uint16_t frame_counter) {
        state_ = (1u << 22) | (uint32_t(stream & 1) << 21) | frame_counter;
    }
    int next() {
        const int out = (state_ >> 22) & 1;
        const int feedback = out ^ ((state_ >> SCRAMBLER_TAP) & 1);
        state_ = ((state_ << 1) | uint32_t(feedback)) & ((1u << SCRAMBLER_LEN) - 1);
        return out;
    }
    uint32_t state() const { return state_; }

private:
    uint32_t state_ = 0;
};

// QAM axes, Gray coded, MSB first
struct Order {
    int k, bits_i, bits_q, levels_i, levels_q, a;
    explicit Order(int order)
        : k(order), bits_i((order + 1) / 2), bits_q(order / 2), levels_i(1 << ((order + 1) / 2)),
          levels_q(1 << (order / 2)), a(A_K[order]) {}
};

inline int gray_to_index(int g) {
    int l = 0;
    for (; g; g >>= 1) l ^= g;
    return l;
}

inline int index_to_gray(int l) { return l ^ (l >> 1); }

// Map k bits (first in time in the MSB) to integer point coordinates
inline void qam_map(const Order &o, int bits, int &re, int &im) {
    const int gi = bits >> o.bits_q;
    const int gq = bits & ((1 << o.bits_q) - 1);
    re = (2 * gray_to_index(gi) - (o.levels_i - 1)) * o.a;
    im = o.bits_q ? (2 * gray_to_index(gq) - (o.levels_q - 1)) * o.a : 0;
}

inline int slice_axis(double x, int levels, int a) {
    int l = int(std::floor((x / a + levels) / 2));
    return l < 0 ? 0 : (l >= levels ? levels - 1 : l);
}

inline int qam_slice(const Order &o, double re, double im) {
    const int li = slice_axis(re, o.levels_i, o.a);
    const int lq = o.bits_q ? slice_axis(im, o.levels_q, o.a) : 0;
    return (index_to_gray(li) << o.bits_q) | index_to_gray(lq);
}

// Known QPSK symbol, bit 1 in-phase, bit 0 quadrature
inline void qpsk_point(int symbol, int &re, int &im) {
    re = (symbol & 2) ? A_K[2] : -A_K[2];
    im = (symbol & 1) ? A_K[2] : -A_K[2];
}

}  // namespace trm
