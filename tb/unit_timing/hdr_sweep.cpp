// Header threshold sweep
#include <cstdio>
#include <cstdlib>
#include <map>
#include <vector>

#include "signal.h"
#include "tr_chain.h"

using namespace trm;

namespace {

constexpr int FRAMES = 10;
constexpr int SETTLE_FRAMES = 2;

// Hits per frame position after the loop has settled
std::map<int, int> run(uint32_t seed, double snr_db, double amplitude, int threshold) {
    tbt::Signal signal(seed, snr_db, amplitude);
    signal.set_offset(0, 300.0);
    TimingChain<Fixed> chain;

    // Scale the loop gains with the signal level as the settings table says
    chain.timing.settings.kp_shift = amplitude < 400 ? 0 : amplitude > 700 ? 4 : 2;
    chain.timing.settings.ki_shift = amplitude < 400 ? 10 : amplitude > 700 ? 14 : 12;
    chain.correlator.threshold = threshold;

    std::map<int, int> positions;
    for (int w = 0; w < FRAME_LEN * FRAMES; ++w) {
        int low, high;
        signal.word(0, low, high);
        auto field = [](int value, int shift) { return int(int32_t(uint32_t(value) << (20 - shift)) >> 20); };
        const Cpx<Fixed> in[2] = {{field(low, 0), field(low, 12)}, {field(high, 0), field(high, 12)}};
        chain.word(in);
        chain.symbols.clear();
        for (const auto& hit : chain.hits)
            if (hit.count > FRAME_LEN * SETTLE_FRAMES) ++positions[hit.count % FRAME_LEN];
        chain.hits.clear();
    }
    return positions;
}

}  // namespace

int main(int argc, char** argv) {
    std::vector<int> thresholds;
    for (int i = 1; i < argc; ++i) thresholds.push_back(std::atoi(argv[i]));
    if (thresholds.empty()) thresholds = {80, 96};

    // Count the frames whose header gave exactly one hit at the right place
    int passed = 0, failed = 0;
    for (int threshold : thresholds)
        for (uint32_t seed : {5u, 9u})
            for (double snr : {3.0, 10.0, 28.0})
                for (double amplitude : {250.0, 500.0, 1000.0}) {
                    const auto positions = run(seed, snr, amplitude, threshold);
                    int total = 0, best = 0;
                    for (const auto& p : positions) {
                        total += p.second;
                        if (p.second > best) best = p.second;
                    }
                    const int frames = FRAMES - SETTLE_FRAMES - 1;
                    const bool ok = positions.size() == 1 && best >= frames;
                    std::printf("threshold %3d, channel %u, %4.0f dB, %5.0f LSB: %d hits, %d at the header%s\n",
                                threshold, seed, snr, amplitude, total, best, ok ? "" : "  FAIL");
                    std::fflush(stdout);
                    ok ? ++passed : ++failed;
                }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
