// Link byte stream
#pragma once
#include <cstdint>
#include <deque>
#include <vector>

#include "dfm_stream.h"

namespace trm {

// Output events: a byte value, or MERGE_BREAK ahead of the next byte
constexpr int MERGE_BREAK = -1;

class MergeLink {
public:
    std::vector<int> out;

    // Forward what the two stream FIFOs hold, in link order
    void run(std::deque<uint16_t>& fifo_0, std::deque<uint16_t>& fifo_1) {
        for (;;) {
            auto& fifo = serve_ ? fifo_1 : fifo_0;
            if (fifo.empty()) return;
            const uint16_t entry = fifo.front();
            fifo.pop_front();
            if (entry & DFM_MARK) {
                if (entry & DFM_MARK_START) {
                    if ((entry & DFM_MARK_BREAK) && !serve_) pending_break_ = true;
                } else {
                    serve_ = !serve_;
                    if (entry & DFM_MARK_ABORT) pending_break_ = true;
                }
            } else {
                if (pending_break_) out.push_back(MERGE_BREAK);
                pending_break_ = false;
                out.push_back(entry & 0xFF);
            }
        }
    }

private:
    bool serve_ = false;
    bool pending_break_ = true;
};

}  // namespace trm
