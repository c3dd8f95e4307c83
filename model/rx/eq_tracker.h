// Equalizer, phase tracker and refinement
#pragma once
#include <array>
#include <cstdint>

#include "eq_filter.h"
#include "num.h"
#include "rx_params.h"
#include "trk_loop.h"
#include "trk_refine.h"

namespace trm {

struct EqTrackerRegs {
    int order = 2;
    bool train = true;
    bool freeze = false;
    LoopGains gains;
    int mu = 8;
};

template <class N>
struct EqTrackerStep {
    LoopOutput<N> loop;
    bool refined = false;
    RefinedOutput<N> ref;
};

// Both moving sums of the smoother have SMOOTHER_SUM_1 symbols
constexpr int smoother_log2() {
    int bits = 0;
    while ((1 << bits) < SMOOTHER_SUM_1) bits++;
    return bits;
}
static_assert(SMOOTHER_SUM_1 == SMOOTHER_SUM_2 && (1 << smoother_log2()) == SMOOTHER_SUM_1,
              "the refinement needs two equal moving sums of a power of two");

template <class N>
class EqTracker {
public:
    using V = typename N::value;

    EqTracker(bool short_hop, int smooth_log2 = smoother_log2())
        : filter_(short_hop ? 3 : 4, short_hop ? LMS_DELAY_SHORT : LMS_DELAY_LONG),
          loop_(short_hop ? TRACK_DELAY_SHORT : TRACK_DELAY_LONG, short_hop ? FAST_DELAY_SHORT : FAST_DELAY_LONG),
          refine_(smooth_log2) {}

    void set_init_tap(int path, int tap, V re, V im) { filter_.set_init_tap(path, tap, re, im); }

    void restart() {
        filter_.restart();
        loop_.restart();
        refine_.restart();
    }

    int lag() const { return refine_.lag(); }

    EqTrackerStep<N> step(const EqInput<N>& in, int index, bool frame, const EqTrackerRegs& regs) {
        const SymbolTag tag = make_tag(index, frame, regs);
        int slot = 0;
        const auto p = filter_.step(in, regs.mu, regs.freeze, slot);
        EqTrackerStep<N> out;
        out.loop = loop_.step(p, tag, regs.gains);
        filter_.put_signs(slot, out.loop.update, out.loop.signs);
        out.refined = refine_.step(p, index, frame, out.loop.estimate, out.ref);
        return out;
    }

    // Known symbols by position in the frame
    static SymbolTag make_tag(int index, bool frame, const EqTrackerRegs& regs) {
        SymbolTag tag;
        tag.index = index;
        tag.frame = frame;
        tag.freeze = regs.freeze;
        tag.order = regs.order;
        tag.header = frame && index < PAYLOAD_START;
        tag.known = frame && (index < HEADER_START || (index >= PAYLOAD_START && index % BLOCK_LEN == 0));
        for (int i = 0; i < 2; i++) {
            unsigned bits = 0;
            if (index < TRAIN_START)
                bits = SYNC[i][index];
            else if (index < HEADER_START)
                bits = TRAIN[i][index - TRAIN_START];
            else if (index >= PAYLOAD_START)
                bits = PILOT[i][index / BLOCK_LEN - 2];
            tag.ref_bits |= bits << (2 * i);
        }
        tag.update = frame && !regs.freeze && (tag.known || !regs.train);
        return tag;
    }

private:
    EqFilter<N> filter_;
    TrkLoop<N> loop_;
    TrkRefine<N> refine_;
};

}  // namespace trm
