// Chain alignment
#pragma once
#include <cstdint>
#include <deque>

#include "num.h"
#include "rx_params.h"
#include "tr_loop.h"

namespace trm {

constexpr int ALIGN_DEPTH = 512;
constexpr int ALIGN_WINDOW = 256;
constexpr int HDR_END_INDEX = SYNC_LEN + TRAIN_LEN - 1;

template <class N>
struct AlignedSymbol {
    Cpx<N> on[2], mid[2];
    int index = 0;
};

template <class N>
class ChainAlign {
public:
    bool aligned = false;
    int hit_index[2] = {0, 0};
    uint32_t overflow_count[2] = {0, 0};
    uint32_t disagree_count = 0;
    uint32_t unpaired_count = 0;

    void reset() {
        flush();
        hit_index[0] = hit_index[1] = 0;
        overflow_count[0] = overflow_count[1] = 0;
        disagree_count = 0;
        unpaired_count = 0;
    }

    // Drop frame timing and every buffered symbol (restart or realign).
    void flush() {
        for (int j = 0; j < 2; ++j) {
            buffer_[j].clear();
            pending_[j] = false;
            checked_[j] = false;
        }
        aligned = false;
    }

    void push_symbol(int chain, const TimingSymbol<N>& symbol) {
        auto& b = buffer_[chain];
        if (b.empty()) head_[chain] = symbol.count;
        if (aligned && int(b.size()) == ALIGN_DEPTH) {
            saturating_increment(overflow_count[chain]);
            flush();
            return;
        }
        if (!aligned && int(b.size()) == ALIGN_WINDOW) {
            b.pop_front();
            ++head_[chain];
        }
        b.push_back(symbol);
    }

    // Returns true when the hit shows that the chains disagree.
    bool push_hit(int chain, uint16_t count) {
        const uint16_t start = uint16_t(count - HDR_END_INDEX);
        if (!aligned) {
            pending_[chain] = true;
            start_[chain] = start;
            try_align();
            return false;
        }
        hit_index[chain] = int(uint16_t(count - base_[chain]) % FRAME_LEN);
        checked_[chain] = true;
        if (checked_[0] && checked_[1]) {
            checked_[0] = checked_[1] = false;
            if (hit_index[0] != hit_index[1]) {
                saturating_increment(disagree_count);
                return true;
            }
        }
        return false;
    }

    bool pop(AlignedSymbol<N>& out) {
        if (!aligned || buffer_[0].empty() || buffer_[1].empty()) return false;
        for (int j = 0; j < 2; ++j) {
            out.on[j] = buffer_[j].front().on;
            out.mid[j] = buffer_[j].front().mid;
            buffer_[j].pop_front();
            ++head_[j];
        }
        out.index = index_;
        index_ = (index_ + 1) % FRAME_LEN;
        return true;
    }

private:
    std::deque<TimingSymbol<N>> buffer_[2];
    uint16_t head_[2] = {0, 0};
    bool pending_[2] = {false, false};
    uint16_t start_[2] = {0, 0};
    uint16_t base_[2] = {0, 0};
    bool checked_[2] = {false, false};
    int index_ = 0;

    static void saturating_increment(uint32_t& counter) {
        if (counter < 0xFFFF) ++counter;
    }

    // Pair the two buffers at the first symbol of the frame whose header both saw.
    void try_align() {
        if (!pending_[0] || !pending_[1]) return;
        int skip[2];
        for (int j = 0; j < 2; ++j) {
            skip[j] = int16_t(uint16_t(start_[j] - head_[j]));
            if (skip[j] < 0 || skip[j] >= int(buffer_[j].size())) {
                pending_[j] = false;
                saturating_increment(unpaired_count);
                return;
            }
        }
        for (int j = 0; j < 2; ++j) {
            buffer_[j].erase(buffer_[j].begin(), buffer_[j].begin() + skip[j]);
            head_[j] = start_[j];
            base_[j] = start_[j];
            pending_[j] = false;
            checked_[j] = false;
        }
        index_ = 0;
        aligned = true;
    }
};

}  // namespace trm
