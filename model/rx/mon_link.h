// Link monitor
#pragma once
#include <array>
#include <cstdint>

#include "num.h"
#include "rx_params.h"

namespace trm {

constexpr int MON_BINS = 256;
constexpr int MON_BIN_SHIFT = 10;
constexpr int MON_PD_BLOCK_BITS = 12;
constexpr int MON_MSE_SHIFT = 12;

template <class N>
class LinkMonitor {
public:
    using V = typename N::value;

    int stream = 0;
    bool hist_imag = false;

    // snapshot outputs
    uint32_t pilot_errors = 0, crc_pass = 0, crc_fail = 0;
    // per-frame and per-block outputs
    V mse_sum{};
    V pd_mean[2]{}, pd_mean_square[2]{};
    std::array<uint32_t, MON_BINS> histogram{};

    void reset() {
        const int keep_stream = stream;
        const bool keep_axis = hist_imag;
        *this = LinkMonitor<N>();
        stream = keep_stream;
        hist_imag = keep_axis;
    }

    void clear_histogram() { histogram.fill(0); }

    // One refined symbol with its decision. Returns true at the end of a frame.
    bool symbol(const Cpx<N>& value, const Cpx<N>& decision, int index, bool frame_valid, bool hist_enable) {
        if (hist_enable) {
            const V axis = hist_imag ? value.im : value.re;
            const int bin = int(N::real(N::floor_shr(N::sat(axis, 18), MON_BIN_SHIFT))) + MON_BINS / 2;
            if (histogram[bin] < 0x3FFFF) ++histogram[bin];
        }
        if (!frame_valid) {
            mse_running_ = V{};
            mse_started_ = false;
            return false;
        }
        if (index == 0) {
            mse_running_ = V{};
            mse_started_ = true;
        }
        const bool pilot = index >= PAYLOAD_START && index % BLOCK_LEN == 0;
        if (pilot) {
            const uint8_t ref = PILOT[stream][index / BLOCK_LEN - 2];
            const bool re_ok = (value.re >= 0) == bool(ref & 2);
            const bool im_ok = (value.im >= 0) == bool(ref & 1);
            if (!(re_ok && im_ok)) saturating_increment(pilot_errors_running_);
        } else if (index >= PAYLOAD_START) {
            const V er = N::sat(value.re - decision.re, 18);
            const V ei = N::sat(value.im - decision.im, 18);
            mse_running_ += er * er + ei * ei;
        }
        if (index == FRAME_LEN - 1 && mse_started_) {
            mse_sum = N::sat(N::shr(mse_running_, MON_MSE_SHIFT), 33);
            return true;
        }
        return false;
    }

    void crc(bool ok) { saturating_increment(ok ? crc_pass_running_ : crc_fail_running_); }

    // One pair of phase detector outputs.
    void phase(const V pd[2]) {
        for (int p = 0; p < 2; ++p) {
            pd_sum_[p] += pd[p];
            pd_square_[p] += pd[p] * pd[p];
        }
        if (++pd_count_ == (1 << MON_PD_BLOCK_BITS)) {
            for (int p = 0; p < 2; ++p) {
                pd_mean[p] = N::shr(pd_sum_[p], MON_PD_BLOCK_BITS);
                pd_mean_square[p] = N::shr(pd_square_[p], MON_PD_BLOCK_BITS);
                pd_sum_[p] = pd_square_[p] = V{};
            }
            pd_count_ = 0;
        }
    }

    void snapshot() {
        pilot_errors = pilot_errors_running_;
        crc_pass = crc_pass_running_;
        crc_fail = crc_fail_running_;
    }

private:
    V mse_running_{};
    bool mse_started_ = false;
    uint32_t pilot_errors_running_ = 0, crc_pass_running_ = 0, crc_fail_running_ = 0;
    V pd_sum_[2]{}, pd_square_[2]{};
    int pd_count_ = 0;

    static void saturating_increment(uint32_t& counter) {
        if (counter < 0xFFFF) ++counter;
    }
};

}  // namespace trm
