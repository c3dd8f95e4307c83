// End-to-end receiver assembly
#pragma once
#include <cstdint>
#include <string>
#include <vector>

#include "../rx/acq_seq.h"
#include "../rx/align_pace.h"
#include "../rx/dfm_link.h"
#include "../rx/eq_tracker.h"
#include "../rx/mon_link.h"
#include "../rx/tr_chain.h"
#include "transmitter.h"

namespace trm {

// Receiver unit headers that are not in model/rx yet
inline std::string missing_units() {
    std::string missing;
#if !__has_include("../rx/mf_rrc.h")
    missing += " mf_rrc.h";
#endif
#if !__has_include("../rx/tr_loop.h")
    missing += " tr_loop.h";
#endif
#if !__has_include("../rx/hdr_corr.h")
    missing += " hdr_corr.h";
#endif
#if !__has_include("../rx/tr_chain.h")
    missing += " tr_chain.h";
#endif
#if !__has_include("../rx/align_pace.h")
    missing += " align_pace.h";
#endif
#if !__has_include("../rx/mon_link.h")
    missing += " mon_link.h";
#endif
#if !__has_include("../rx/eq_filter.h")
    missing += " eq_filter.h";
#endif
#if !__has_include("../rx/trk_loop.h")
    missing += " trk_loop.h";
#endif
#if !__has_include("../rx/trk_refine.h")
    missing += " trk_refine.h";
#endif
#if !__has_include("../rx/trk_sincos.h")
    missing += " trk_sincos.h";
#endif
#if !__has_include("../rx/eq_tracker.h")
    missing += " eq_tracker.h";
#endif
#if !__has_include("../rx/qam_slice.h")
    missing += " qam_slice.h";
#endif
#if !__has_include("../rx/soft_demap.h")
    missing += " soft_demap.h";
#endif
#if !__has_include("../rx/fs_sync.h")
    missing += " fs_sync.h";
#endif
#if !__has_include("../rx/dfm_stream.h")
    missing += " dfm_stream.h";
#endif
#if !__has_include("../rx/dfm_link.h")
    missing += " dfm_link.h";
#endif
#if !__has_include("../rx/merge_link.h")
    missing += " merge_link.h";
#endif
#if !__has_include("../rx/acq_seq.h")
    missing += " acq_seq.h";
#endif
    return missing.empty() ? missing : missing.substr(1);
}

// Register settings and the shell's clock monitor, as the host would program them
struct RxSettings {
    bool short_hop = false;
    int order = 2;
    bool train_force = false;
    bool acquisition = true;

    int timing_kp = 2, timing_ki = 14;
    int hdr_threshold = 96;

    // A loop gain of 2^-2 lets decision errors at 1024-QAM pull the long-hop loop off for a
    // few hundred symbols, so both variants use 2^-3
    int tracker_kp = 4, tracker_ki = 13, est_shift = 1;
    int mu = 0;
    int smooth_log2 = smoother_log2();
    int input_shift = 3;
    int tap_gain = 56000;

    int sync_tolerance = 4, low_threshold = 2;
    AcqTimes times;

    double monitor_stop_us = 2, monitor_stable_us = 20;

    // Register reset values of the core, with the default taps of the given order
    static RxSettings defaults(bool short_hop, int order);
};

// Receiver events at the unit boundaries
template <class N>
struct RxSink {
    virtual ~RxSink() = default;
    virtual void timing(int, const TimingSymbol<N> &) {}
    virtual void header_hit(int, const HeaderHit &) {}
    virtual void equalizer_input(const AlignedSymbol<N> &, bool) {}
    virtual void refined(const RefinedOutput<N> &) {}
    virtual void decision(const SoftSymbol<N> *, int, bool, bool) {}
    virtual void loop_output(const LoopOutput<N> &) {}
    virtual void radio_crc(int, bool) {}
    virtual void link_byte(int, bool) {}
    virtual void customer_frame(const std::vector<uint8_t> &) {}
};

struct RxCounters {
    uint64_t frame_locks = 0, radio_frames = 0, crc_errors = 0, pilot_errors = 0;
    uint64_t header_errors = 0, payload_bytes = 0, reacquisitions = 0, lock_losses = 0;
};

template <class N>
class Receiver {
public:
    using V = typename N::value;

    Receiver(const RxSettings &settings, RxSink<N> *sink);

    // One ADC sample of a chain as 12-bit pin codes, with the time of its DCO edge
    void sample(int chain, int i_code, int q_code, int64_t edge_ps);

    const RxSettings &settings() const { return settings_; }
    const RxCounters &counters() const { return counters_; }
    const Delineator &delineator() const { return delineator_; }
    AcqSequencer::State state() const { return sequencer_.state; }
    bool locked() const { return link_.sync[0].locked() && link_.sync[1].locked(); }
    uint16_t frame_counter() const { return link_.sync[0].last.counter; }

private:
    void word(int chain, const Cpx<N> in[2], int64_t edge_ps);
    void advance_clock(int64_t edge_ps);
    void apply_controls();
    void equalize(const AlignedSymbol<N> &symbol);
    void frame_path(const RefinedOutput<N> &refined);

    RxSettings settings_;
    RxSink<N> *sink_;
    RxCounters counters_;

    TimingChain<N> chain_[2];
    ChainAlign<N> align_;
    EqTracker<N> equalizer_;
    EqTrackerRegs regs_;
    FrameLink<N> link_;
    LinkMonitor<N> monitor_[2];
    AcqSequencer sequencer_;
    Delineator delineator_;

    // word packing and clock monitor per chain
    struct Capture {
        Cpx<N> first;
        bool half = false;
        int64_t last_edge = -1;
        int64_t fault_until = -1;
    } capture_[2];

    int64_t clock_ = -1;
    bool disagree_ = false;
    bool was_locked_ = false;
};

extern template class Receiver<Fixed>;
extern template class Receiver<Float>;

}  // namespace trm
