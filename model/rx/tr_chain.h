// Receive chain front end
#pragma once
#include <deque>

#include "hdr_corr.h"
#include "mf_rrc.h"
#include "tr_loop.h"

namespace trm {

template <class N>
class TimingChain {
public:
    MatchedFilter<N> filter;
    TimingRecovery<N> timing;
    HeaderCorrelator<N> correlator;
    std::deque<TimingSymbol<N>> symbols;
    std::deque<HeaderHit> hits;

    void restart() {
        filter.reset();
        timing.reset();
        correlator.reset();
        symbols.clear();
        hits.clear();
    }

    // One corrected word, 12-bit samples, sample 0 first in time.
    void word(const Cpx<N> in[2]) {
        Cpx<N> filtered[2];
        TimingSymbol<N> out[2];
        filter.step(in, filtered);
        const int produced = timing.step(filtered, out);
        for (int k = 0; k < produced; ++k) {
            symbols.push_back(out[k]);
            HeaderHit hit;
            if (correlator.step(out[k].on, out[k].count, hit)) hits.push_back(hit);
        }
    }
};

}  // namespace trm
