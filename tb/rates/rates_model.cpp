// Lean model receiver for the long runs
#include <condition_variable>
#include <cstdint>
#include <memory>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

#include "receiver.h"
#include "tb_scenario.h"
#include "trm_api.h"

// Samples that the ADC drivers took, kept by the top-level bench's DPI layer
extern "C" int tb_adc_sample_count(int chain);
extern "C" int tb_adc_sample(int chain, int index);

namespace {

// Keep only the capture records and the link bytes, because the full probe
// store of the model needs about 1 kB per symbol
class LeanSink : public trm::RxSink<trm::Fixed> {
public:
    std::vector<uint64_t> records;
    std::vector<uint16_t> link;

    void refined(const trm::RefinedOutput<trm::Fixed> &out) override {
        const long long fields[4] = {out.y[0].re, out.y[0].im, out.y[1].re, out.y[1].im};
        uint64_t record = 0;
        for (long long value : fields) record = (record << 9) | uint64_t(record_field(value));
        records.push_back((record << 8) | (uint64_t(out.index & 3) << 6));
    }

    void link_byte(int value, bool brk) override { link.push_back(uint16_t((value & 0xFF) | (brk ? 0x100 : 0))); }

private:
    // Round half up and clamp to 9 bits, as the capture record does
    static long long record_field(long long x) {
        x = (x + 64) >> 7;
        if (x > 255) x = 255;
        if (x < -256) x = -256;
        return x & 0x1FF;
    }
};

uint64_t mix(uint64_t hash, int value) { return (hash ^ uint64_t(uint32_t(value))) * 0x100000001B3ull; }

// One receiver on its own thread, fed from a second scenario with the same
// settings, which yields the same samples as the one the bench drives. It
// takes only samples that the bench has already driven, so it never runs
// past the end of the simulation.
struct LeanRun {
    LeanSink sink;
    void *model = nullptr;
    std::unique_ptr<trm::Receiver<trm::Fixed>> receiver;
    long long start[2] = {0, 0};
    uint64_t hash[2] = {0xCBF29CE484222325ull, 0xCBF29CE484222325ull};

    std::thread worker;
    std::mutex lock;
    std::condition_variable wake;
    long long allowed[2] = {0, 0};
    bool final = false;

    // Block until sample n of a chain may be taken, false when it never will
    bool may_take(int chain, long long n) {
        std::unique_lock<std::mutex> guard(lock);
        wake.wait(guard, [&] { return n < allowed[chain] || final; });
        return n < allowed[chain];
    }

    void run() {
        long long next[2] = {0, 0};
        int code[2][2];
        long long edge[2];
        bool pending[2] = {false, false};
        bool ended[2] = {false, false};
        for (;;) {
            for (int j = 0; j < 2; ++j) {
                if (pending[j] || ended[j]) continue;
                if (!may_take(j, next[j])) {
                    ended[j] = true;
                    continue;
                }
                trm_adc_next(model, j, &code[j][0], &code[j][1], &edge[j]);
                hash[j] = mix(hash[j], (code[j][1] << 12) | code[j][0]);
                pending[j] = true;
            }
            int chain = -1;
            for (int j = 0; j < 2; ++j)
                if (pending[j] && (chain < 0 || edge[j] < edge[chain])) chain = j;
            if (chain < 0) return;
            pending[chain] = false;
            if (next[chain]++ >= start[chain]) receiver->sample(chain, code[chain][0], code[chain][1], edge[chain]);
        }
    }
};

std::unique_ptr<LeanRun> lean;
std::string failure;

int traffic_pattern(const std::string &name) {
    if (name == "random") return TRM_TRAFFIC_RANDOM;
    if (name == "zero") return TRM_TRAFFIC_ZERO;
    if (name == "repeat") return TRM_TRAFFIC_REPEAT;
    if (name == "mixed") return TRM_TRAFFIC_MIXED;
    return -1;
}

}  // namespace

extern "C" {

// Start the bit-exact receiver at the core's first samples. Returns 0, or -1
// with the reason in rates_model_failure().
int rates_model_begin(const char *path, int short_hop, long long start0, long long start1) {
    tb::Scenario scenario;
    std::string error;
    if (lean) {
        failure = "the lean receiver runs already";
        return -1;
    }
    if (!scenario.load(path, error)) {
        failure = error;
        return -1;
    }
    bool plain = scenario.faults.empty() && scenario.events.empty();
    for (const char *key : {"carrier_hz", "symbol_ppm", "adc0_ppm", "adc1_ppm", "adc0_ramp", "adc1_ramp"})
        if (scenario.values.count(key)) plain = false;
    if (!plain) {
        failure = "the lean receiver replays only scenarios without faults, events and clock offsets";
        return -1;
    }
    const int pattern = traffic_pattern(scenario.text("traffic", "random"));
    const int order = (int)scenario.number("order", 6);
    if (pattern < 0) {
        failure = "unknown traffic pattern";
        return -1;
    }

    auto run = std::make_unique<LeanRun>();
    run->model = trm_create(short_hop, order, (int)scenario.number("channel", 0), (long long)scenario.number("seed", 1));
    if (!run->model) {
        failure = "trm_create failed";
        return -1;
    }
    trm_set_noise(run->model, scenario.number("esn0_db", 40.0), scenario.number("linewidth_hz", 300.0));
    trm_set_traffic(run->model, (int)scenario.number("min_length", 64), (int)scenario.number("max_length", 1518),
                    pattern);
    run->receiver = std::make_unique<trm::Receiver<trm::Fixed>>(trm::RxSettings::defaults(short_hop != 0, order),
                                                                &run->sink);
    run->start[0] = start0;
    run->start[1] = start1;
    lean = std::move(run);
    lean->worker = std::thread([] { lean->run(); });
    return 0;
}

// Let the receiver take the samples that the bench has driven so far
void rates_model_allow(long long count0, long long count1) {
    if (!lean) return;
    {
        std::lock_guard<std::mutex> guard(lean->lock);
        lean->allowed[0] = count0;
        lean->allowed[1] = count1;
    }
    lean->wake.notify_all();
}

// Give the final sample counts, wait for the receiver and check that it saw
// the samples that the bench drove
int rates_model_finish() {
    if (!lean) {
        failure = "the lean receiver was never started";
        return -1;
    }
    const long long count[2] = {tb_adc_sample_count(0), tb_adc_sample_count(1)};
    {
        std::lock_guard<std::mutex> guard(lean->lock);
        lean->allowed[0] = count[0];
        lean->allowed[1] = count[1];
        lean->final = true;
    }
    lean->wake.notify_all();
    lean->worker.join();
    trm_destroy(lean->model);
    lean->model = nullptr;
    for (int j = 0; j < 2; ++j) {
        uint64_t hash = 0xCBF29CE484222325ull;
        for (long long n = 0; n < count[j]; ++n) hash = mix(hash, tb_adc_sample(j, (int)n));
        if (hash != lean->hash[j]) {
            failure = "the samples of chain " + std::to_string(j) + " differ from the ones the bench drove";
            return -1;
        }
    }
    return 0;
}

const char *rates_model_failure() { return failure.c_str(); }

int rates_model_record_count() { return lean ? (int)lean->sink.records.size() : 0; }

long long rates_model_record(int index) {
    return lean && index >= 0 && index < (int)lean->sink.records.size() ? (long long)lean->sink.records[index] : -1;
}

int rates_model_link_count() { return lean ? (int)lean->sink.link.size() : 0; }

int rates_model_link_byte(int index) {
    return lean && index >= 0 && index < (int)lean->sink.link.size() ? lean->sink.link[index] : -1;
}

}  // extern "C"
