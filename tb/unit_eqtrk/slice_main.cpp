// Slicer test against the model
#include <cstdio>
#include <cstdint>

#include "Vqam_slice.h"
#include "qam_slice.h"

using trm::Fixed;

static int64_t sext18(uint32_t v) { return int64_t(int32_t(v << 14) >> 14); }

int main() {
    Vqam_slice dut;
    long passed = 0, failed = 0;

    // Sweep every order and every 18-bit input on the in-phase axis, with the
    // quadrature input running backwards so both axes see the whole range
    for (int order = 0; order < 16; order++) {
        long order_fail = 0;
        for (uint32_t v = 0; v < (1u << 18); v++) {
            const int64_t y_re = sext18(v);
            const int64_t y_im = sext18(~v & 0x3FFFF);
            dut.order = order;
            dut.y_re = uint32_t(y_re) & 0x3FFFF;
            dut.y_im = uint32_t(y_im) & 0x3FFFF;
            dut.eval();
            const auto ref = trm::QamSlice<Fixed>::slice(y_re, y_im, order);
            const bool ok = sext18(dut.d_re) == ref.point.re && sext18(dut.d_im) == ref.point.im &&
                            dut.bits == ref.bits;
            if (!ok && order_fail < 3)
                std::printf("  order %d y (%lld, %lld): rtl (%lld, %lld) bits %03x, model (%lld, %lld) bits %03x\n",
                            order, (long long)y_re, (long long)y_im, (long long)sext18(dut.d_re),
                            (long long)sext18(dut.d_im), dut.bits, (long long)ref.point.re,
                            (long long)ref.point.im, ref.bits);
            order_fail += !ok;
        }
        std::printf("order %2d: %s\n", order, order_fail ? "FAIL" : "ok");
        if (order_fail) failed++; else passed++;
    }

    std::printf("%ld passed, %ld failed\n", passed, failed);
    return failed ? 1 : 0;
}
