// Frame sync of one stream
#pragma once
#include <cstdint>

#include "num.h"
#include "rx_params.h"

namespace trm {

struct HeaderResult {
    bool done = false;
    bool good = false;
    bool mismatch = false;
    int order = 0;
    int next_order = 0;
    uint16_t counter = 0;
};

inline uint8_t header_crc8(uint32_t word) {
    uint8_t c = 0;
    for (int i = 31; i >= 8; --i) {
        const bool feedback = ((c >> 7) & 1) ^ ((word >> i) & 1);
        c = uint8_t(c << 1);
        if (feedback) c ^= CRC8_POLY;
    }
    return c;
}

template <class N>
class FrameSync {
public:
    using V = typename N::value;
    enum State { HUNT, CHECK, LOCK };

    static constexpr int LOCK_HEADERS = 2;
    static constexpr int LOSS_HEADERS = 3;

    int stream = 0;
    State state = HUNT;
    bool lock_lost = false;
    HeaderResult last;

    explicit FrameSync(int stream_index = 0) : stream(stream_index) {}

    bool locked() const { return state == LOCK; }

    void drop() {
        if (state == LOCK) lock_lost = true;
        state = HUNT;
    }

    // One refined symbol. Returns the header result after symbol 63.
    HeaderResult symbol(V y_re, V y_im, int index, bool frame_valid, int order, int tolerance) {
        HeaderResult result;
        lock_lost = false;
        if (!frame_valid) {
            drop();
            return result;
        }
        const unsigned bits = (y_re >= 0 ? 2u : 0u) | (y_im >= 0 ? 1u : 0u);
        if (index == SYNC_START) {
            sync_errors_ = errors(bits ^ SYNC[stream][0]);
            known_ = 1;
        } else if (index < SYNC_START + SYNC_LEN) {
            sync_errors_ += errors(bits ^ SYNC[stream][index]);
            ++known_;
        } else if (index >= HEADER_START && index < PAYLOAD_START) {
            word_ = (word_ << 2) | bits;
            ++known_;
            if (index == PAYLOAD_START - 1) {
                result = evaluate(order, tolerance);
                known_ = 0;
            }
        }
        return result;
    }

private:
    int sync_errors_ = 0;
    int known_ = 0;
    uint32_t word_ = 0;
    int good_count_ = 0;
    int bad_count_ = 0;
    uint16_t counter_ = 0;

    static int errors(unsigned x) { return int(x & 1) + int((x >> 1) & 1); }

    HeaderResult evaluate(int order, int tolerance) {
        const uint32_t plain = word_ ^ HMASK[stream];
        const int k = int(plain >> 28);
        const uint16_t counter = uint16_t(plain >> 8);
        const bool ok = known_ == SYNC_LEN + HEADER_LEN && sync_errors_ <= tolerance &&
                        header_crc8(plain) == (plain & 0xFF) && k >= 2 && k <= 10;
        HeaderResult r;
        r.done = true;
        r.good = ok;
        if (ok) {
            r.order = k;
            r.next_order = int((plain >> 24) & 0xF);
            r.mismatch = k != order;
        } else {
            r.order = last.order;
            r.next_order = last.next_order;
        }
        const uint16_t previous = counter_;
        counter_ = ok ? counter : uint16_t(counter_ + 1);
        r.counter = counter_;

        switch (state) {
        case HUNT:
            if (ok) {
                state = CHECK;
                good_count_ = 1;
            }
            break;
        case CHECK:
            if (!ok) {
                state = HUNT;
            } else if (counter != uint16_t(previous + 1)) {
                good_count_ = 1;
            } else if (good_count_ + 1 >= LOCK_HEADERS) {
                state = LOCK;
                bad_count_ = 0;
            } else {
                ++good_count_;
            }
            break;
        case LOCK:
            if (ok) {
                bad_count_ = 0;
            } else if (bad_count_ + 1 >= LOSS_HEADERS) {
                state = HUNT;
                lock_lost = true;
            } else {
                ++bad_count_;
            }
            break;
        }
        last = r;
        return r;
    }
};

}  // namespace trm
