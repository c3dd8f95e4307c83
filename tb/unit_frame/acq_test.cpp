// Acquisition sequencer unit test, model side
#include <cstdio>
#include <cstdlib>
#include <random>
#include <string>

#include "acq_seq.h"

using namespace trm;

namespace {

constexpr long FRAME_CLOCKS = 12288;    // long-hop frame, 4096 symbols of 3 clocks
constexpr long LIMIT_CLOCKS = 375000;   // 5 ms at 75 MHz

struct Case {
    std::string name;
    AcqTimes times;
    long clocks;
};

const Case CASES[] = {
    {"random triggers, short state times", {2, 3, 4, 3}, 400000},
    {"return after a clock fault, default times", {}, 400000},
    {"lock loss in TRACK restarts acquisition", {}, 400000},
};

int g_case = -1;
AcqSequencer g_model;
AcqInputs g_in;
std::mt19937 g_rng(3);
long g_clock = 0;
long g_mismatches = 0;
long g_early_mismatches = 0;
long g_fault_clear = -1, g_tracking = -1, g_realign = -1, g_lock_state = -1, g_lost_at = -1;
bool g_restarted_after_loss = false;
int g_train_starts = 0;
int g_train_length = -1;
int g_known_length = -1;
int g_passed = 0, g_failed = 0;

void check(bool ok, const std::string& what) {
    std::printf("  %s: %s\n", ok ? "pass" : "FAIL", what.c_str());
    if (ok) ++g_passed; else ++g_failed;
}

int flags(const AcqSequencer& m) {
    return (m.hold_timing() << 9) | (m.hold_loops() << 8) | (m.timing_restart << 7) | (m.realign << 6) |
           (m.train() << 5) | (m.tracker_restart << 4) | (m.drop_lock() << 3) | (m.deliver() << 2) |
           (m.reacquire << 1) | int(m.timeout);
}

// Stand-ins for the loops: alignment one frame after realign, lock two frames into LOCK
void scripted_inputs() {
    const AcqSequencer& m = g_model;
    g_in.restart = false;
    g_in.chains_disagree = false;
    g_in.chain_fault = (g_clock >= 1000 && g_clock < 21000) ? 1u : 0u;
    if (g_clock == 21000) g_fault_clear = g_clock;
    if (m.realign) g_realign = g_clock;
    if (m.state == AcqSequencer::LOCK && g_lock_state < 0) g_lock_state = g_clock;
    if (m.state != AcqSequencer::LOCK && m.state != AcqSequencer::TRACK) g_lock_state = -1;
    g_in.aligned = g_realign >= 0 && g_clock >= g_realign + FRAME_CLOCKS && m.state != AcqSequencer::FREEZE;
    g_in.frame_start = g_in.aligned && (g_clock - g_realign - FRAME_CLOCKS) % FRAME_CLOCKS == 2;
    bool locked = g_lock_state >= 0 && g_clock >= g_lock_state + 2 * FRAME_CLOCKS;
    if (g_case == 2 && g_lost_at < 0 && m.state == AcqSequencer::TRACK && g_clock > g_tracking + 5000 &&
        g_tracking >= 0)
        g_lost_at = g_clock;
    if (g_lost_at >= 0 && g_clock >= g_lost_at && g_clock < g_lost_at + 10) locked = false;
    g_in.frame_locked = locked;
}

void random_inputs() {
    auto chance = [](int per_million) { return int(g_rng() % 1000000) < per_million; };
    g_in.restart = chance(20);
    g_in.chains_disagree = chance(30);
    if (chance(40)) g_in.chain_fault = g_in.chain_fault ? 0u : unsigned(1 + g_rng() % 3);
    if (chance(300)) g_in.aligned = !g_in.aligned;
    g_in.frame_start = chance(2000);
    if (chance(300)) g_in.frame_locked = !g_in.frame_locked;
    if (chance(10)) g_in.enable = !g_in.enable;
    if (!g_in.enable && chance(1000)) g_in.enable = true;
}

}  // namespace

extern "C" int acq_begin(int scenario, int* times) {
    if (scenario >= int(sizeof CASES / sizeof CASES[0])) return 0;
    g_case = scenario;
    const Case& c = CASES[scenario];
    std::printf("scenario %d: %s\n", scenario, c.name.c_str());
    std::fflush(stdout);
    g_model = AcqSequencer();
    g_model.times = c.times;
    g_in = AcqInputs();
    g_clock = 0;
    g_mismatches = 0;
    g_fault_clear = g_tracking = g_realign = g_lock_state = g_lost_at = -1;
    g_early_mismatches = 0;
    g_restarted_after_loss = false;
    g_train_starts = 0;
    g_train_length = -1;
    g_known_length = -1;
    *times = c.times.timing | (c.times.align << 8) | (c.times.train << 16) | (c.times.lock << 24);
    return 1;
}

extern "C" int acq_inputs(int* enable, int* restart, int* fault, int* disagree, int* aligned, int* frame_start,
                          int* locked) {
    if (g_clock >= CASES[g_case].clocks) return 0;
    if (g_case == 0) random_inputs();
    else scripted_inputs();
    *enable = g_in.enable;
    *restart = g_in.restart;
    *fault = int(g_in.chain_fault);
    *disagree = g_in.chains_disagree;
    *aligned = g_in.aligned;
    *frame_start = g_in.frame_start;
    *locked = g_in.frame_locked;
    return 1;
}

extern "C" void acq_outputs(int state, int rtl_flags) {
    const bool training = g_model.state == AcqSequencer::TRAIN;
    if (training && g_in.frame_start) ++g_train_starts;
    g_model.clock(g_in);
    if (training && g_model.state == AcqSequencer::LOCK && g_train_length < 0) g_train_length = g_train_starts;
    if (training && g_model.state == AcqSequencer::TRAIN && !g_model.train() && g_known_length < 0)
        g_known_length = g_train_starts;
    int expected = flags(g_model);
    if (std::getenv("FRAME_TEST_PLANT") && g_clock == 100000) expected ^= 1;
    if ((state != int(g_model.state) || rtl_flags != expected) && g_mismatches++ < 3)
        std::printf("  clock %ld: rtl state %d flags %03x, model state %d flags %03x\n", g_clock, state,
                    rtl_flags, int(g_model.state), expected);
    if (g_model.state == AcqSequencer::TRACK && g_tracking < 0 && g_fault_clear >= 0) g_tracking = g_clock;
    if (g_lost_at >= 0 && g_model.reacquire) g_restarted_after_loss = true;
    ++g_clock;
}

// Early decodes of the clock before, against the model's controls of this clock
extern "C" void acq_early(int early) {
    const AcqSequencer& m = g_model;
    const int expected = (m.hold_timing() << 6) | (m.hold_loops() << 5) | (m.timing_restart << 4) |
                         (m.train() << 3) | (m.tracker_restart << 2) | (m.drop_lock() << 1) | int(m.deliver());
    if (early != expected && g_early_mismatches++ < 3)
        std::printf("  clock %ld: early decodes %02x, model controls %02x\n", g_clock, early, expected);
}

extern "C" void acq_end() {
    check(g_mismatches == 0, "state and controls match the model on every clock (" + std::to_string(g_clock) +
                                 " clocks)");
    check(g_early_mismatches == 0, "every early decode matches the model one clock later");
    if (g_case == 1) {
        const long lock_clocks = g_tracking - g_fault_clear;
        std::printf("  frame lock %.2f ms after the fault clears\n", double(lock_clocks) / 75e3);
        check(g_tracking > 0 && lock_clocks < LIMIT_CLOCKS, "frame lock within 5 ms of the clock's return");
        check(g_train_length == g_model.times.train + 1,
              "training ends at frame start " + std::to_string(g_train_length) + ", expected " +
                  std::to_string(g_model.times.train + 1));

        // The first two training frames update on known symbols only
        check(g_known_length == 3, "known-symbol training ends at frame start " + std::to_string(g_known_length) +
                                       ", expected 3");
    }
    if (g_case == 2) check(g_restarted_after_loss, "a loss of lock in TRACK restarts the sequence");
    std::fflush(stdout);
}

extern "C" int acq_summary() {
    std::printf("%d passed, %d failed\n", g_passed, g_failed);
    std::fflush(stdout);
    return g_failed;
}
