// Acquisition sequencer
#pragma once
#include <cstdint>

namespace trm {

struct AcqInputs {
    bool enable = true;
    bool restart = false;
    unsigned chain_fault = 0;
    bool chains_disagree = false;
    bool aligned = false;
    bool frame_start = false;
    bool frame_locked = false;
};

struct AcqTimes {
    int timing = 37, align = 37; // ticks of 1024 clocks, timing 18 in the short-hop image
    int train = 4;               // frames at the equalizer input
    int lock = 55;               // ticks
};

class AcqSequencer {
public:
    enum State { FREEZE, TIMING, ALIGN, TRAIN, LOCK, TRACK };
    static constexpr int TICK_CLOCKS = 1024;
    static constexpr int KNOWN_FRAMES = 2;

    State state = FREEZE;
    AcqTimes times;
    bool timing_restart = false, realign = false, tracker_restart = false;
    bool reacquire = false, timeout = false;

    bool hold_timing() const { return state == FREEZE; }
    bool hold_loops() const { return state == FREEZE || state == TIMING || state == ALIGN; }
    bool train() const { return state == TRAIN && frames_ <= KNOWN_FRAMES; }
    bool drop_lock() const { return hold_loops(); }
    bool deliver() const { return state == LOCK || state == TRACK; }

    // A new alignment in ALIGN starts training at once, ahead of the first pair
    bool alignment(bool aligned) {
        const bool now = aligned && !aligned_before_;
        aligned_before_ = aligned;
        if (state != ALIGN || !now) return false;
        enter(TRAIN);
        tracker_restart = true;
        return true;
    }

    // A frame starts at the equalizer input, before that symbol is equalized.
    // Returns true when a control changes.
    bool frame_start() {
        if (state != TRAIN) return false;
        if (frames_ >= times.train) {
            enter(LOCK);
            return true;
        }
        ++frames_;
        return frames_ == KNOWN_FRAMES + 1;
    }

    // One core clock
    void clock(const AcqInputs& in) {
        timing_restart = realign = tracker_restart = reacquire = timeout = false;
        const bool tick = prescale_ == TICK_CLOCKS - 1;
        prescale_ = (prescale_ + 1) % TICK_CLOCKS;
        const int ticks = ticks_;
        if (tick && ticks_ != 255) ++ticks_;
        const bool aligned_now = in.aligned && !aligned_before_;
        aligned_before_ = in.aligned;

        const bool trigger = in.chain_fault != 0 || in.restart ||
                             (in.chains_disagree && (state == TRAIN || state == LOCK || state == TRACK)) ||
                             (state == TRACK && !in.frame_locked);
        if (!in.enable) {
            enter(TRACK);
            return;
        }
        if (trigger && state != FREEZE) {
            enter(FREEZE);
            reacquire = true;
            return;
        }
        switch (state) {
        case FREEZE:
            if (in.chain_fault == 0 && !in.restart) {
                enter(TIMING);
                timing_restart = true;
            }
            break;
        case TIMING:
            if (ticks >= times.timing) {
                enter(ALIGN);
                realign = true;
            }
            break;
        case ALIGN:
            if (aligned_now) {
                enter(TRAIN);
                tracker_restart = true;
            } else if (ticks >= times.align) {
                enter(FREEZE);
                timeout = true;
            }
            break;
        case TRAIN:
            if (in.frame_start) frame_start();
            break;
        case LOCK:
            if (in.frame_locked) {
                enter(TRACK);
            } else if (ticks >= times.lock) {
                enter(FREEZE);
                timeout = true;
            }
            break;
        case TRACK:
            break;
        }
    }

private:
    int prescale_ = 0;
    int ticks_ = 0;
    int frames_ = 0;
    bool aligned_before_ = false;

    void enter(State next) {
        state = next;
        prescale_ = 0;
        ticks_ = 0;
        frames_ = 0;
    }
};

}  // namespace trm
