// Frame path unit test, transmitter and model side
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <algorithm>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "dfm_link.h"
#include "rx_params.h"

using namespace trm;

namespace {

// Transmitter written from the frame format, apart from the model's code

uint32_t tx_crc32(const std::vector<uint8_t>& data) {
    uint32_t crc = 0xFFFFFFFFu;
    for (uint8_t b : data) {
        crc ^= b;
        for (int i = 0; i < 8; ++i) crc = (crc >> 1) ^ (0xEDB88320u & (0u - (crc & 1)));
    }
    return ~crc;
}

uint8_t tx_crc8(uint32_t bits24) {
    unsigned c = 0;
    for (int i = 23; i >= 0; --i) {
        unsigned in = (bits24 >> i) & 1;
        unsigned top = (c >> 7) & 1;
        c = (c << 1) & 0xFF;
        if (top ^ in) c ^= 0x07;
    }
    return uint8_t(c);
}

struct TxSymbol {
    int y_re[2], y_im[2];
    int index;
    bool frame;
    int gap;
};

struct FrameOptions {
    int order = 4;
    int header_order = 0;        // 0: same as order
    bool bad_header[2] = {false, false};
    int bit_errors_stream = -1;  // stream with payload symbol errors
    int pattern = 0;             // 0 random, 1 all zero, 2 repeated
    int drop_frame_at = -1;      // frame timing lost from this index for 100 symbols
    int skip_at = -1;            // five symbols never sent from this index
};

int qpsk(unsigned two_bits, bool in_phase) {
    const unsigned bit = in_phase ? (two_bits >> 1) & 1 : two_bits & 1;
    return bit ? 16384 : -16384;
}

class Transmitter {
public:
    std::mt19937_64 rng;
    double noise_steps = 0.12;
    std::vector<uint8_t> sent;  // link bytes of every frame, stream 0 then stream 1

    explicit Transmitter(uint64_t seed) : rng(seed) {}

    void frame(uint16_t counter, const FrameOptions& opt, std::vector<TxSymbol>& out,
               std::vector<uint8_t>& link_bytes) {
        const int k = opt.order;
        const int k_i = (k + 1) / 2, k_q = k / 2;
        const int a = 1 << (15 - k_i);
        std::vector<unsigned> bits_per_stream[2];
        link_bytes.clear();

        for (int i = 0; i < 2; ++i) {
            // payload bytes, CRC least significant byte first, pad bits
            std::vector<uint8_t> payload(size_t(N_K[k]));
            for (size_t n = 0; n < payload.size(); ++n) {
                if (opt.pattern == 1) payload[n] = 0;
                else if (opt.pattern == 2) payload[n] = uint8_t("\x12\x34\x56\x78"[n % 4]);
                else payload[n] = uint8_t(rng());
            }
            link_bytes.insert(link_bytes.end(), payload.begin(), payload.end());
            const uint32_t crc = tx_crc32(payload);
            std::vector<uint8_t> field = payload;
            for (int b = 0; b < 4; ++b) field.push_back(uint8_t(crc >> (8 * b)));
            std::vector<unsigned> bits;
            for (uint8_t b : field)
                for (int j = 7; j >= 0; --j) bits.push_back((b >> j) & 1);
            for (int p = 0; p < P_K[k]; ++p) bits.push_back(0);

            // additive scrambler, x^23 + x^18 + 1
            uint32_t s = (1u << 22) | (uint32_t(i) << 21) | counter;
            for (auto& bit : bits) {
                const unsigned out_bit = (s >> 22) & 1;
                s = ((s << 1) | (out_bit ^ ((s >> 17) & 1))) & 0x7FFFFF;
                bit ^= out_bit;
            }
            bits_per_stream[i] = bits;
        }

        std::normal_distribution<double> noise(0.0, 1.0);
        std::uniform_int_distribution<int> pick(0, 99);
        size_t position[2] = {0, 0};
        int errors_left = 3;
        for (int n = 0; n < FRAME_LEN; ++n) {
            if (opt.skip_at >= 0 && n >= opt.skip_at && n < opt.skip_at + 5) {
                for (int i = 0; i < 2; ++i) position[i] += (n >= PAYLOAD_START && n % 32) ? size_t(k) : 0;
                continue;
            }
            TxSymbol t{};
            t.index = n;
            t.frame = !(opt.drop_frame_at >= 0 && n >= opt.drop_frame_at && n < opt.drop_frame_at + 100);
            for (int i = 0; i < 2; ++i) {
                int re = 0, im = 0;
                double sigma = noise_steps * 16384;
                if (n < SYNC_LEN) {
                    re = qpsk(SYNC[i][n], true);
                    im = qpsk(SYNC[i][n], false);
                } else if (n < HEADER_START) {
                    re = qpsk(TRAIN[i][n - TRAIN_START], true);
                    im = qpsk(TRAIN[i][n - TRAIN_START], false);
                } else if (n < PAYLOAD_START) {
                    const int hk = opt.header_order ? opt.header_order : k;
                    uint32_t top = (uint32_t(hk) << 20) | (uint32_t(hk) << 16) | counter;
                    uint32_t word = (top << 8) | tx_crc8(top);
                    if (opt.bad_header[i]) word ^= 0x00000100u;
                    word ^= HMASK[i];
                    const unsigned two = (word >> (2 * (PAYLOAD_START - 1 - n))) & 3;
                    re = qpsk(two, true);
                    im = qpsk(two, false);
                } else if (n % BLOCK_LEN == 0) {
                    const unsigned p = PILOT[i][n / BLOCK_LEN - 2];
                    re = qpsk(p, true);
                    im = qpsk(p, false);
                } else {
                    unsigned gi = 0, gq = 0;
                    for (int j = 0; j < k_i; ++j) gi = (gi << 1) | bits_per_stream[i][position[i]++];
                    for (int j = 0; j < k_q; ++j) gq = (gq << 1) | bits_per_stream[i][position[i]++];
                    re = level(gi, k_i) * a;
                    im = level(gq, k_q) * a;
                    sigma = noise_steps * a;
                    if (opt.bit_errors_stream == i && errors_left > 0 && n > 1000 && pick(rng) == 0) {
                        re = re > 0 ? re - 2 * a : re + 2 * a;
                        --errors_left;
                    }
                }
                re = clamp18(re + int(std::lround(noise(rng) * sigma)));
                im = clamp18(im + int(std::lround(noise(rng) * sigma)));
                t.y_re[i] = re;
                t.y_im[i] = im;
            }
            out.push_back(t);
        }
    }

private:
    static int level(unsigned gray, int m) {
        unsigned l = gray;
        for (unsigned shift = gray >> 1; shift; shift >>= 1) l ^= shift;
        return 2 * int(l) - ((1 << m) - 1);
    }
    static int clamp18(int v) { return v > 131071 ? 131071 : (v < -131072 ? -131072 : v); }
};

// Scenarios

struct Scenario {
    std::string name;
    int order;
    bool short_hop;
    int ready_percent;
    int frames;
    std::vector<FrameOptions> options;  // per frame, default when shorter
    int expect_admitted;                // frames on the byte stream, -1 to skip
    int expect_crc_fail;
    int expect_breaks;                  // -1 to skip
    bool payload_intact;                // the byte stream equals the sent payload
    bool overflow = false;              // pay_ready held low until bytes are dropped
    bool densest = false;               // symbols at the densest pacing of the variant
};

std::vector<Scenario> scenarios() {
    std::vector<Scenario> list;
    for (int k = 2; k <= 10; ++k) {
        Scenario s{"clean order " + std::to_string(k), k, false, 100, 4, {}, 3, 0, 1, true};
        for (int f = 0; f < 4; ++f) {
            FrameOptions o;
            o.order = k;
            s.options.push_back(o);
        }
        list.push_back(s);
    }
    {
        Scenario s{"all-zero payload, 16-QAM, short-hop pacing", 4, true, 100, 4, {}, 3, 0, 1, true};
        for (int f = 0; f < 4; ++f) { FrameOptions o; o.order = 4; o.pattern = 1; s.options.push_back(o); }
        list.push_back(s);
    }
    {
        // Above one byte per clock, so the link stream needs both bytes of the port
        Scenario s{"256-QAM at the densest short-hop pacing", 8, true, 100, 8, {}, 7, 0, 1, true};
        for (int f = 0; f < 8; ++f) { FrameOptions o; o.order = 8; s.options.push_back(o); }
        s.densest = true;
        list.push_back(s);
    }
    {
        Scenario s{"repeated payload, 16-QAM, stalls on pay_ready", 4, false, 60, 4, {}, 3, 0, 1, true};
        for (int f = 0; f < 4; ++f) { FrameOptions o; o.order = 4; o.pattern = 2; s.options.push_back(o); }
        list.push_back(s);
    }
    {
        Scenario s{"symbol errors in one frame, 256-QAM", 8, false, 100, 4, {}, 3, 1, 1, false};
        for (int f = 0; f < 4; ++f) { FrameOptions o; o.order = 8; s.options.push_back(o); }
        s.options[2].bit_errors_stream = 1;
        list.push_back(s);
    }
    {
        Scenario s{"one bad header keeps lock", 4, false, 100, 5, {}, 4, 0, 1, true};
        for (int f = 0; f < 5; ++f) { FrameOptions o; o.order = 4; s.options.push_back(o); }
        s.options[2].bad_header[0] = true;
        list.push_back(s);
    }
    {
        Scenario s{"three bad headers lose lock", 4, false, 100, 9, {}, 6, 0, 2, false};
        for (int f = 0; f < 9; ++f) { FrameOptions o; o.order = 4; s.options.push_back(o); }
        for (int f = 2; f < 5; ++f) s.options[size_t(f)].bad_header[1] = true;
        list.push_back(s);
    }
    {
        Scenario s{"order mismatch in the header", 4, false, 100, 5, {}, 3, 0, 2, false};
        for (int f = 0; f < 5; ++f) { FrameOptions o; o.order = 4; s.options.push_back(o); }
        s.options[2].header_order = 6;
        list.push_back(s);
    }
    {
        Scenario s{"frame timing lost mid-frame", 4, false, 100, 7, {}, 5, 0, 3, false};
        for (int f = 0; f < 7; ++f) { FrameOptions o; o.order = 4; s.options.push_back(o); }
        s.options[2].drop_frame_at = 2000;
        list.push_back(s);
    }
    {
        Scenario s{"symbols missing mid-frame, 1024-QAM", 10, false, 100, 5, {}, 4, 0, 3, false};
        for (int f = 0; f < 5; ++f) { FrameOptions o; o.order = 10; s.options.push_back(o); }
        s.options[2].skip_at = 1500;
        list.push_back(s);
    }
    {
        Scenario s{"pay_ready mostly low, FIFOs overflow", 8, false, 10, 5, {}, -1, 0, -1, false};
        for (int f = 0; f < 5; ++f) { FrameOptions o; o.order = 8; s.options.push_back(o); }
        s.overflow = true;
        list.push_back(s);
    }
    return list;
}

// Test state

struct ExpectedDecision {
    unsigned bits;
    int re, im;
    uint64_t llr;
    bool low;
    int index;
};

struct ExpectedHeader {
    bool good, locked, mismatch;
    uint16_t counter;
};

std::vector<Scenario> g_list;
Scenario g_scenario;
Transmitter* g_tx = nullptr;
FrameLink<Fixed>* g_model = nullptr;
std::vector<TxSymbol> g_symbols;
size_t g_next = 0;
std::vector<uint8_t> g_sent;
std::vector<std::vector<uint8_t>> g_frame_bytes;
std::deque<ExpectedDecision> g_decisions[2];
std::deque<ExpectedHeader> g_headers[2];
std::deque<bool> g_crc[2];
std::vector<int> g_rtl_bytes;
int g_admitted = 0;
int g_crc_fail = 0;
long g_mismatch_decision = 0, g_mismatch_header = 0, g_mismatch_crc = 0, g_sign_errors = 0;
int g_passed = 0, g_failed = 0;
int g_history[4] = {0, 0, 0, 0};
std::mt19937 g_ready_rng(7);

bool planted() { return std::getenv("FRAME_TEST_PLANT") != nullptr; }

void check(bool ok, const std::string& what) {
    std::printf("  %s: %s\n", ok ? "pass" : "FAIL", what.c_str());
    if (ok) ++g_passed; else ++g_failed;
}

int pacing_gap(bool short_hop, bool densest, std::mt19937& rng) {
    // clocks since the third last symbol must reach 8 (long-hop) or 4 (short-hop)
    const int span = short_hop ? 4 : 8;
    const int min_gap = short_hop ? 1 : 2;
    int gap = min_gap + (densest ? 0 : int(rng() % 3 == 0 ? rng() % 3 : 0));
    const int since_third = g_history[0] + g_history[1] + gap;
    if (since_third < span) gap += span - since_third;
    g_history[0] = g_history[1];
    g_history[1] = gap;
    return gap - 1;
}

}  // namespace

extern "C" int tbf_begin(int scenario, int* order, int* tolerance) {
    if (g_list.empty()) g_list = scenarios();
    if (scenario >= int(g_list.size())) return 0;
    g_scenario = g_list[size_t(scenario)];
    std::printf("scenario %d: %s\n", scenario, g_scenario.name.c_str());
    std::fflush(stdout);

    delete g_tx;
    delete g_model;
    g_tx = new Transmitter(1000 + uint64_t(scenario));
    g_model = new FrameLink<Fixed>();
    g_model->settings.order = g_scenario.order;
    g_model->settings.sync_tolerance = 4;
    g_symbols.clear();
    g_frame_bytes.clear();
    std::mt19937 pace(uint32_t(scenario) + 11);
    g_history[0] = g_history[1] = 8;
    for (int f = 0; f < g_scenario.frames; ++f) {
        std::vector<uint8_t> bytes;
        const size_t first = g_symbols.size();
        g_tx->frame(uint16_t(0xFFF0 + f), g_scenario.options[size_t(f)], g_symbols, bytes);
        for (size_t n = first; n < g_symbols.size(); ++n) g_symbols[n].gap = pacing_gap(g_scenario.short_hop, g_scenario.densest, pace);
        g_frame_bytes.push_back(bytes);
    }
    g_next = 0;
    for (auto& q : g_decisions) q.clear();
    for (auto& q : g_headers) q.clear();
    for (auto& q : g_crc) q.clear();
    g_rtl_bytes.clear();
    g_admitted = g_crc_fail = 0;
    g_mismatch_decision = g_mismatch_header = g_mismatch_crc = g_sign_errors = 0;
    *order = g_scenario.order;
    *tolerance = 4;
    return 1;
}

extern "C" int tbf_symbol(int* y0_re, int* y0_im, int* y1_re, int* y1_im, int* index, int* frame,
                          int* gap) {
    if (g_next >= g_symbols.size()) return 0;
    const TxSymbol& t = g_symbols[g_next++];
    *y0_re = t.y_re[0];
    *y0_im = t.y_im[0];
    *y1_re = t.y_re[1];
    *y1_im = t.y_im[1];
    *index = t.index;
    *frame = t.frame;
    *gap = t.gap;

    // Run the model on the same symbol and queue what the RTL must show
    Cpx<Fixed> y[2];
    for (int i = 0; i < 2; ++i) {
        y[i].re = t.y_re[i];
        y[i].im = t.y_im[i];
    }
    g_model->symbol(y, t.index, t.frame);
    for (int i = 0; i < 2; ++i) {
        const auto& s = g_model->soft[size_t(i)];
        uint64_t llr = 0;
        for (int j = 0; j < 10; ++j) llr |= (uint64_t(s.llr[size_t(j)]) & 0x1F) << (5 * j);
        g_decisions[i].push_back({s.decision.bits, int(s.decision.point.re), int(s.decision.point.im),
                                  llr, s.low, t.index});
        const auto& h = g_model->header[i];
        if (h.done) g_headers[i].push_back({h.good, g_model->sync[i].locked(), h.mismatch, h.counter});
        if (g_model->deframer[i].crc_checked) {
            g_crc[i].push_back(g_model->deframer[i].crc_ok);
            if (!g_model->deframer[i].crc_ok) ++g_crc_fail;
        }
    }
    if (g_model->accepted) ++g_admitted;
    return 1;
}

extern "C" int tbf_ready() {
    if (g_next >= g_symbols.size()) return 1;
    return int(g_ready_rng() % 100) < g_scenario.ready_percent;
}

extern "C" void tbf_decision(int stream, int bits, int re, int im, long long llr, int low, int index) {
    auto& q = g_decisions[stream];
    if (q.empty()) {
        if (g_mismatch_decision++ < 3) std::printf("  unexpected decision of stream %d\n", stream);
        return;
    }
    const ExpectedDecision e = q.front();
    q.pop_front();

    // A nonzero metric must agree in sign with the decided bit
    const int k = g_scenario.order;
    for (int j = 0; j < k; ++j) {
        int value = int((uint64_t(llr) >> (5 * j)) & 0x1F);
        if (value >= 16) value -= 32;
        const int bit = (bits >> (k - 1 - j)) & 1;
        if (value != 0 && (value > 0) != (bit == 1)) ++g_sign_errors;
    }

    const bool ok = unsigned(bits) == e.bits && re == e.re && im == e.im &&
                    (uint64_t(llr) & ((uint64_t(1) << 50) - 1)) == e.llr && bool(low) == e.low && index == e.index;
    if (!ok && g_mismatch_decision++ < 3)
        std::printf("  stream %d: rtl index %d bits %03x (%d, %d) llr %013llx low %d, model index %d bits %03x "
                    "(%d, %d) llr %013llx low %d\n",
                    stream, index, bits, re, im, (unsigned long long)llr, low, e.index, e.bits, e.re, e.im,
                    (unsigned long long)e.llr, int(e.low));
}

extern "C" void tbf_header(int stream, int good, int locked, int counter, int mismatch) {
    auto& q = g_headers[stream];
    if (q.empty()) {
        if (g_mismatch_header++ < 3) std::printf("  unexpected header of stream %d\n", stream);
        return;
    }
    const ExpectedHeader e = q.front();
    q.pop_front();
    // frame_counter is stream 0's, so the counter is compared on stream 0 only
    const bool ok = bool(good) == e.good && bool(locked) == e.locked && bool(mismatch) == e.mismatch &&
                    (stream != 0 || uint16_t(counter) == e.counter);
    if (!ok && g_mismatch_header++ < 3)
        std::printf("  header of stream %d: rtl good %d locked %d counter %04x mismatch %d, model %d %d %04x %d\n",
                    stream, good, locked, counter, mismatch, int(e.good), int(e.locked), e.counter,
                    int(e.mismatch));
}

extern "C" void tbf_crc(int stream, int ok) {
    auto& q = g_crc[stream];
    if (q.empty() || q.front() != bool(ok)) {
        if (g_mismatch_crc++ < 3) std::printf("  unexpected CRC result %d of stream %d\n", ok, stream);
        if (!q.empty()) q.pop_front();
        return;
    }
    q.pop_front();
}

extern "C" void tbf_byte(int value) { g_rtl_bytes.push_back(value); }

extern "C" void tbf_end(int dropped, int transfers, int pairs, int withdrawn) {
    std::vector<int> expected = g_model->merge.out;
    if (planted() && expected.size() > 100) expected[100] ^= 0x01;

    size_t first_difference = 0;
    while (first_difference < expected.size() && first_difference < g_rtl_bytes.size() &&
           expected[first_difference] == g_rtl_bytes[first_difference])
        ++first_difference;
    const bool same = expected.size() == g_rtl_bytes.size() && first_difference == expected.size();
    if (!same)
        std::printf("  byte stream differs at entry %zu (rtl %zu entries, model %zu)\n", first_difference,
                    g_rtl_bytes.size(), expected.size());

    // A frame refused for lack of room never reports its CRC
    const bool queues_empty = g_decisions[0].empty() && g_decisions[1].empty() && g_headers[0].empty() &&
                              g_headers[1].empty() &&
                              (g_scenario.overflow || (g_crc[0].empty() && g_crc[1].empty()));
    check(g_mismatch_decision == 0 && queues_empty, "decisions, soft metrics, headers and CRC results drained");
    check(g_mismatch_decision == 0, "decisions and soft metrics match the model");
    check(g_sign_errors == 0, "soft metric signs agree with the decided bits");
    check(g_mismatch_header == 0, "header results and lock state match the model");
    check(g_mismatch_crc == 0, "radio CRC results match the model");
    check(withdrawn == 0, "every offer on the payload port is held until taken (" + std::to_string(withdrawn) +
                              " withdrawn)");
    if (g_scenario.overflow) {
        // Every run of bytes between breaks must be a piece of the sent link bytes
        std::vector<uint8_t> sent;
        for (const auto& f : g_frame_bytes) sent.insert(sent.end(), f.begin(), f.end());
        std::vector<std::vector<uint8_t>> runs(1);
        for (int v : g_rtl_bytes) {
            if (v == MERGE_BREAK) runs.emplace_back();
            else runs.back().push_back(uint8_t(v));
        }
        size_t pieces = 0, misplaced = 0;
        for (const auto& r : runs) {
            if (r.empty()) continue;
            ++pieces;
            if (std::search(sent.begin(), sent.end(), r.begin(), r.end()) == sent.end()) {
                ++misplaced;
                size_t longest = 0;
                for (size_t n = 1; n <= r.size(); ++n)
                    if (std::search(sent.begin(), sent.end(), r.begin(), r.begin() + long(n)) != sent.end()) longest = n;
                std::printf("  a run of %zu bytes matches the sent bytes only for its first %zu\n", r.size(), longest);
            }
        }
        check(dropped > 0, "bytes were dropped (" + std::to_string(dropped) + " stream frames)");
        check(pieces > 1 && misplaced == 0, "each of the " + std::to_string(pieces) +
                                                " runs between breaks is a piece of the sent bytes");
        std::fflush(stdout);
        return;
    }
    check(same, "link byte stream with breaks matches the model (" + std::to_string(g_rtl_bytes.size()) +
                    " entries)");
    check(dropped == 0, "no byte dropped");
    if (g_scenario.densest) {
        const long clocks = long(g_symbols.size()) * (g_scenario.short_hop ? 4 : 8) / 3;
        const double rate = double(g_rtl_bytes.size()) / double(clocks);
        std::printf("  %d transfers, %d of them pairs, %.2f link bytes per clock on average\n", transfers, pairs, rate);
        check(rate > 1.0 && pairs > 0, "the link stream runs above one byte per clock with byte pairs");
    }

    int breaks = 0;
    std::vector<uint8_t> bytes;
    for (int v : g_model->merge.out) {
        if (v == MERGE_BREAK) ++breaks;
        else bytes.push_back(uint8_t(v));
    }
    if (g_scenario.expect_admitted >= 0)
        check(g_admitted == g_scenario.expect_admitted,
              "frames admitted " + std::to_string(g_admitted) + ", expected " +
                  std::to_string(g_scenario.expect_admitted));
    check(g_crc_fail == g_scenario.expect_crc_fail,
          "CRC failures " + std::to_string(g_crc_fail) + ", expected " + std::to_string(g_scenario.expect_crc_fail));
    if (g_scenario.expect_breaks >= 0)
        check(breaks == g_scenario.expect_breaks,
              "breaks " + std::to_string(breaks) + ", expected " + std::to_string(g_scenario.expect_breaks));
    if (g_scenario.payload_intact) {
        std::vector<uint8_t> sent;
        for (size_t f = size_t(g_scenario.frames - g_scenario.expect_admitted); f < g_frame_bytes.size(); ++f)
            sent.insert(sent.end(), g_frame_bytes[f].begin(), g_frame_bytes[f].end());
        check(bytes == sent, "byte stream equals the sent payload of the admitted frames");
    }
    std::fflush(stdout);
}

extern "C" int tbf_summary() {
    std::printf("%d passed, %d failed\n", g_passed, g_failed);
    std::fflush(stdout);
    return g_failed;
}
