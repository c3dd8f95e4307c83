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
    bool frame_locked = false;
};

struct AcqTimes {
    int timing = 37, align = 37, train = 110, lock = 55;  // ticks of 1024 clocks
};

class AcqSequencer {
public:
    enum State { FREEZE, TIMING, ALIGN, TRAIN, LOCK, TRACK };
    static constexpr int TICK_CLOCKS = 1024;

    State state = FREEZE;
    AcqTimes times;
    bool timing_restart = false, realign = false, tracker_restart = false;
    bool reacquire = false, timeout = false;

    bool hold_timing() const { return state == FREEZE; }
    bool hold_loops() const { return state == FREEZE || state == TIMING || state == ALIGN; }
    bool train() const { return state == TRAIN; }
    bool drop_lock() const { return hold_loops(); }
    bool deliver() const { return state == LOCK || state == TRACK; }

    // One core clock
    void clock(const AcqInputs& in) {
        timing_restart = realign = tracker_restart = reacquire = timeout = false;
        const bool tick = prescale_ == TICK_CLOCKS - 1;
        prescale_ = (prescale_ + 1) % TICK_CLOCKS;
        const int ticks = ticks_;
        if (tick && ticks_ != 255) ++ticks_;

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
            if (in.aligned && ticks != 0) {
                enter(TRAIN);
                tracker_restart = true;
            } else if (ticks >= times.align) {
                state = FREEZE;
                timeout = true;
            }
            break;
        case TRAIN:
            if (ticks >= times.train) enter(LOCK);
            break;
        case LOCK:
            if (in.frame_locked) {
                state = TRACK;
            } else if (ticks >= times.lock) {
                state = FREEZE;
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

    void enter(State next) {
        state = next;
        ticks_ = 0;
    }
};

}  // namespace trm
