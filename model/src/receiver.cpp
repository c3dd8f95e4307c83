// End-to-end receiver assembly
#include "receiver.h"

#include <cmath>

namespace trm {

namespace {

constexpr int64_t CORE_HZ = 75000000;

// Complex RMS of the matched-filter output at the ADC back-off of the channel model
constexpr double MF_RMS = 505;

int64_t core_clock_at(int64_t edge_ps) { return edge_ps * CORE_HZ / 1000000000000; }

int sign_extend12(int code) { return int(int32_t(uint32_t(code) << 20) >> 20); }

}  // namespace

RxSettings RxSettings::defaults(bool short_hop, int order) {
    RxSettings s;
    s.short_hop = short_hop;
    s.order = order;

    // Give the timing loops about 12,000 symbols in either image before the alignment
    s.times.timing = short_hop ? 18 : 37;

    // Scale the initial taps so that the four paths put the constellation on its grid, as the
    // core's default taps do
    const Order o(order);
    const double a = o.a;
    const double rms = a * std::sqrt((double(o.levels_i * o.levels_i - 1) + double(o.levels_q * o.levels_q - 1)) / 3);
    s.tap_gain = int(std::lround(rms / (std::sqrt(2.0) * MF_RMS * (1 << s.input_shift)) * (1 << 14)));
    return s;
}

template <class N>
Receiver<N>::Receiver(const RxSettings &settings, RxSink<N> *sink)
    : settings_(settings), sink_(sink), equalizer_(settings.short_hop, settings.smooth_log2) {
    for (int j = 0; j < 2; ++j) {
        chain_[j].restart();
        chain_[j].correlator.threshold = settings.hdr_threshold;
        chain_[j].timing.settings.kp_shift = settings.timing_kp;
        chain_[j].timing.settings.ki_shift = settings.timing_ki;
        monitor_[j].stream = j;
    }
    align_.reset();

    // Load the on-time taps of the orthogonal line-of-sight inverse, so paths 01 and 10 take -j.
    // The tracker cannot supply this quarter turn itself, because its projection holds
    // theta_00 - theta_01 - theta_10 + theta_11 at zero.
    for (int path = 0; path < 4; ++path) {
        const bool cross = path == 1 || path == 2;
        for (int t = 0; t < 4; ++t) {
            const V gain = V(t == 1 ? settings.tap_gain : 0);
            equalizer_.set_init_tap(path, t, cross ? V(0) : gain, cross ? -gain : V(0));
        }
    }

    // Leave the working taps at zero until the sequencer restarts the equalizer, as a core
    // reset does

    regs_.order = settings.order;
    regs_.gains.kp = settings.tracker_kp;
    regs_.gains.ki = settings.tracker_ki;
    regs_.gains.est_shift = settings.est_shift;
    regs_.mu = settings.mu;
    link_.settings.order = settings.order;
    link_.settings.sync_tolerance = settings.sync_tolerance;
    link_.settings.low_threshold = settings.low_threshold;
    sequencer_.times = settings.times;
    apply_controls();
}

template <class N>
void Receiver<N>::sample(int chain, int i_code, int q_code, int64_t edge_ps) {
    Capture &c = capture_[chain];
    const int64_t stop_ps = int64_t(settings_.monitor_stop_us * 1e6);
    const int64_t stable_ps = int64_t(settings_.monitor_stable_us * 1e6);

    // Hold the domain in reset from a stopped clock until it has run stably again
    if (c.last_edge >= 0 && edge_ps - c.last_edge > stop_ps) {
        c.fault_until = edge_ps + stable_ps;
        c.half = false;
    }
    c.last_edge = edge_ps;
    advance_clock(edge_ps);
    if (edge_ps < c.fault_until) return;

    // Pack two samples into one word
    const Cpx<N> value{V(sign_extend12(i_code)), V(sign_extend12(q_code))};
    if (!c.half) {
        c.first = value;
        c.half = true;
        return;
    }
    c.half = false;
    const Cpx<N> in[2] = {c.first, value};
    word(chain, in, edge_ps);
}

template <class N>
void Receiver<N>::advance_clock(int64_t edge_ps) {
    const int64_t target = core_clock_at(edge_ps);
    const int64_t stop_ps = int64_t(settings_.monitor_stop_us * 1e6);

    // Start the core clock with the first sample, as the core leaves FREEZE
    // when its chains come out of reset
    if (clock_ < 0) clock_ = target - 1;
    while (clock_ < target) {
        ++clock_;
        const int64_t now_ps = clock_ * 1000000000000 / CORE_HZ;
        AcqInputs in;
        in.enable = settings_.acquisition;
        for (int j = 0; j < 2; ++j) {
            const Capture &c = capture_[j];
            const bool stopped = c.last_edge >= 0 && now_ps - c.last_edge > stop_ps;
            if (stopped || now_ps < c.fault_until) in.chain_fault |= 1u << j;
        }
        in.chains_disagree = disagree_;
        in.aligned = align_.aligned;
        in.frame_locked = locked();
        disagree_ = false;
        sequencer_.clock(in);
        if (sequencer_.reacquire) ++counters_.reacquisitions;
        if (sequencer_.timing_restart) {
            for (auto &chain : chain_) chain.restart();
            align_.flush();
        }
        if (sequencer_.realign) align_.flush();
        if (sequencer_.tracker_restart) equalizer_.restart();
        apply_controls();
    }
}

template <class N>
void Receiver<N>::apply_controls() {
    for (auto &chain : chain_) chain.timing.settings.freeze = sequencer_.hold_timing();
    regs_.freeze = sequencer_.hold_loops();
    regs_.train = sequencer_.train() || settings_.train_force;
    link_.settings.deliver = sequencer_.deliver();
}

template <class N>
void Receiver<N>::word(int chain, const Cpx<N> in[2], int64_t) {
    TimingChain<N> &c = chain_[chain];
    c.word(in);
    while (!c.symbols.empty()) {
        sink_->timing(chain, c.symbols.front());
        align_.push_symbol(chain, c.symbols.front());
        c.symbols.pop_front();
    }
    while (!c.hits.empty()) {
        sink_->header_hit(chain, c.hits.front());
        if (align_.push_hit(chain, c.hits.front().count)) disagree_ = true;
        c.hits.pop_front();

        // Restart the equalizer before the first pair of a new alignment
        if (sequencer_.alignment(align_.aligned)) {
            equalizer_.restart();
            apply_controls();
        }
    }
    AlignedSymbol<N> symbol;
    while (align_.pop(symbol)) equalize(symbol);
}

template <class N>
void Receiver<N>::equalize(const AlignedSymbol<N> &symbol) {
    if (symbol.index == 0 && sequencer_.frame_start()) apply_controls();
    if (sequencer_.hold_loops()) return;
    sink_->equalizer_input(symbol, true);

    // Raise the timing-recovery output to the equalizer's input scale
    const int shift = settings_.input_shift;
    auto scale = [shift](V x) { return N::sat(N::shr(x, -shift), 16); };
    EqInput<N> in;
    for (int j = 0; j < 2; ++j) {
        in.on[j] = {scale(symbol.on[j].re), scale(symbol.on[j].im)};
        in.mid[j] = {scale(symbol.mid[j].re), scale(symbol.mid[j].im)};
    }

    const EqTrackerStep<N> out = equalizer_.step(in, symbol.index, true, regs_);
    sink_->loop_output(out.loop);
    if (out.refined) frame_path(out.ref);
}

template <class N>
void Receiver<N>::frame_path(const RefinedOutput<N> &refined) {
    sink_->refined(refined);
    const Cpx<N> y[2] = {refined.y[0], refined.y[1]};
    link_.symbol(y, refined.index, refined.frame);
    if (sequencer_.drop_lock()) {
        link_.sync[0].drop();
        link_.sync[1].drop();
    }

    // Count headers, lock and radio CRCs
    for (int i = 0; i < 2; ++i) {
        if (link_.header[i].done && !link_.header[i].good) ++counters_.header_errors;
        if (link_.sync[i].lock_lost) ++counters_.lock_losses;
        const Deframer &d = link_.deframer[i];
        if (d.crc_checked) {
            if (!d.crc_ok) ++counters_.crc_errors;
            monitor_[i].crc(d.crc_ok);
            sink_->radio_crc(i, d.crc_ok);
        }
    }
    if (link_.deframer[0].crc_checked) ++counters_.radio_frames;
    const bool now_locked = locked();
    if (now_locked && !was_locked_) ++counters_.frame_locks;
    was_locked_ = now_locked;

    // Check pilots and feed the monitors
    const int index = refined.index;
    const bool pilot = refined.frame && index >= PAYLOAD_START && index % BLOCK_LEN == 0;
    for (int i = 0; i < 2; ++i) {
        const SoftSymbol<N> &s = link_.soft[i];
        monitor_[i].symbol(refined.y[i], s.decision.point, index, refined.frame, false);
        if (pilot) {
            const uint8_t ref = PILOT[i][index / BLOCK_LEN - 2];
            const bool re_ok = (refined.y[i].re >= 0) == bool(ref & 2);
            const bool im_ok = (refined.y[i].im >= 0) == bool(ref & 1);
            if (!(re_ok && im_ok)) ++counters_.pilot_errors;
        }
    }
    sink_->decision(link_.soft, index, refined.frame, now_locked && sequencer_.state == AcqSequencer::TRACK);

    // Delineate the customer frames on the link byte stream
    bool pending_break = false;
    for (int value : link_.merge.out) {
        if (value == MERGE_BREAK) {
            pending_break = true;
            continue;
        }
        sink_->link_byte(value, pending_break);
        if (pending_break) delineator_.stream_break();
        pending_break = false;
        ++counters_.payload_bytes;
        delineator_.push(uint8_t(value));
        for (const auto &frame : delineator_.frames) sink_->customer_frame(frame);
        delineator_.frames.clear();
    }
    link_.merge.out.clear();

    // A break that ends the batch must reach the next byte
    if (pending_break) link_.merge.out.push_back(MERGE_BREAK);
}

template class Receiver<Fixed>;
template class Receiver<Float>;

}  // namespace trm
