// Frame path of both streams
#pragma once
#include <cstdint>

#include "dfm_stream.h"
#include "fs_sync.h"
#include "merge_link.h"
#include "soft_demap.h"

namespace trm {

struct FrameLinkSettings {
    int order = 2;
    int sync_tolerance = 4;
    int low_threshold = 2;
    bool deliver = true;
};

template <class N>
class FrameLink {
public:
    using V = typename N::value;

    FrameLinkSettings settings;
    FrameSync<N> sync[2]{FrameSync<N>(0), FrameSync<N>(1)};
    Deframer deframer[2]{Deframer(0), Deframer(1)};
    MergeLink merge;
    SoftSymbol<N> soft[2];
    HeaderResult header[2];

    // events of the last symbol
    bool accepted = false, refused = false;

    // One refined symbol of both streams
    void symbol(const Cpx<N> y[2], int index, bool frame_valid) {
        accepted = refused = false;
        for (int i = 0; i < 2; ++i) {
            soft[i] = SoftDemap<N>::demap(y[i].re, y[i].im, settings.order, settings.low_threshold);
            header[i] = sync[i].symbol(y[i].re, y[i].im, index, frame_valid, settings.order,
                                       settings.sync_tolerance);
        }

        if (header[0].done) admit();

        for (int i = 0; i < 2; ++i) {
            deframer[i].symbol(soft[i].decision.bits, index, frame_valid);
            if (deframer[i].frame_end && !deframer[i].frame_complete) continuous_ = false;
        }
        merge.run(deframer[0].fifo, deframer[1].fifo);
    }

private:
    bool continuous_ = false;
    uint16_t last_counter_ = 0;

    void admit() {
        const bool in_lock = settings.deliver && sync[0].locked() && sync[1].locked();
        const bool ok = in_lock && !header[0].mismatch && !header[1].mismatch &&
                        header[0].counter == header[1].counter && !deframer[0].busy &&
                        !deframer[1].busy;
        if (ok) {
            const bool brk = !(continuous_ && header[0].counter == uint16_t(last_counter_ + 1));
            for (int i = 0; i < 2; ++i) deframer[i].start(settings.order, header[0].counter, brk);
            last_counter_ = header[0].counter;
            continuous_ = true;
            accepted = true;
        } else {
            continuous_ = false;
            for (int i = 0; i < 2; ++i) deframer[i].cancel();
            refused = in_lock;
        }
    }
};

}  // namespace trm
