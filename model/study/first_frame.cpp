// First admitted frame after acquisition
#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "channel.h"
#include "receiver.h"
#include "transmitter.h"

using namespace trm;

namespace {

struct FrameResult {
    bool tracking = false;
    bool crc[2] = {false, false};
    double error = -1;
};

// Radio CRCs and the monitor's whole-frame squared error of stream 0
class FrameSink : public RxSink<Fixed> {
public:
    const Receiver<Fixed> *receiver = nullptr;
    std::vector<FrameResult> frames;

    void refined(const RefinedOutput<Fixed> &out) override { y_ = out.y[0]; }

    void decision(const SoftSymbol<Fixed> *soft, int index, bool frame, bool) override {
        if (!frame) {
            started_ = false;
            return;
        }
        if (index == 0) {
            sum_ = 0;
            started_ = true;
        }
        if (index >= PAYLOAD_START && index % BLOCK_LEN != 0) {
            const double er = std::clamp(Fixed::real(y_.re - soft[0].decision.point.re), -131072.0, 131071.0);
            const double ei = std::clamp(Fixed::real(y_.im - soft[0].decision.point.im), -131072.0, 131071.0);
            sum_ += er * er + ei * ei;
        }
        if (index == FRAME_LEN - 1 && started_) current_.error = std::floor(sum_ / 4096);
    }

    void radio_crc(int stream, bool ok) override {
        current_.crc[stream] = ok;
        if (stream == 1) {
            current_.tracking = receiver->state() == AcqSequencer::TRACK && receiver->locked();
            frames.push_back(current_);
            current_ = FrameResult();
        }
    }

private:
    Cpx<Fixed> y_;
    double sum_ = 0;
    bool started_ = false;
    FrameResult current_;
};

struct Outcome {
    double track_us = -1;
    int first = -1;
    int lost_later = 0;
    std::vector<FrameResult> frames;
};

// One acquisition from power-up, sampled on the symbol instants without phase noise
Outcome acquire(bool short_hop, int order, double es_n0_db, int train, uint64_t seed, double run_ms) {
    TrafficSource source(seed * 3 + 11, 64, 1518, Traffic::random);
    Encapsulator link(source, seed * 5 + 17, 0.05);
    Framer framer(link, order, seed * 7 + 23);
    const Order o(order);
    const double a = double(o.a) / 32768;
    ChannelConfig config;
    config.short_hop = short_hop;
    config.seed = seed;
    config.es_n0_db = es_n0_db;
    config.linewidth_hz = 0;
    config.symbol_energy = a * a * (double(o.levels_i * o.levels_i - 1) + double(o.levels_q * o.levels_q - 1)) / 3;
    FrameSymbols symbols;
    int cursor = FRAME_LEN;
    Channel channel(config, [&](cd &s0, cd &s1) {
        if (cursor == FRAME_LEN) {
            symbols = framer.next();
            cursor = 0;
        }
        s0 = cd(symbols.re[0][cursor], symbols.im[0][cursor]) / 32768.0;
        s1 = cd(symbols.re[1][cursor], symbols.im[1][cursor]) / 32768.0;
        ++cursor;
    });

    RxSettings settings = RxSettings::defaults(short_hop, order);
    settings.times.train = train;
    FrameSink sink;
    Receiver<Fixed> receiver(settings, &sink);
    sink.receiver = &receiver;

    // Feed both chains, whose edges coincide without clock offsets
    Outcome outcome;
    const long long samples = (long long)(run_ms * 1e9 / (short_hop ? 10000 : 20000));
    for (long long n = 0; n < samples; ++n) {
        for (int chain = 0; chain < 2; ++chain) {
            const AdcSample s = channel.next(chain);
            receiver.sample(chain, s.i_code, s.q_code, s.edge_ps);
            if (outcome.track_us < 0 && receiver.state() == AcqSequencer::TRACK) outcome.track_us = s.edge_ps * 1e-6;
        }
    }

    outcome.frames = sink.frames;
    for (size_t k = 0; k < outcome.frames.size(); ++k) {
        const FrameResult &f = outcome.frames[k];
        if (outcome.first < 0 && f.tracking) outcome.first = int(k);
        else if (outcome.first >= 0 && !(f.crc[0] && f.crc[1])) ++outcome.lost_later;
    }
    return outcome;
}

}  // namespace

int main(int argc, char **argv) {
    if (argc < 6) {
        std::fprintf(stderr, "usage: first_frame long|short order es_n0_db train_frames|reset acquisitions [first_seed]\n");
        return 2;
    }
    const std::string image = argv[1];
    if (image != "long" && image != "short") {
        std::fprintf(stderr, "error: image must be long or short, not %s\n", argv[1]);
        return 2;
    }
    const bool short_hop = image == "short";
    const int order = std::atoi(argv[2]);
    const double es_n0_db = std::atof(argv[3]);
    // Take the training time out of reset unless one is given
    const int train = std::string(argv[4]) == "reset" ? RxSettings::defaults(short_hop, order).times.train
                                                       : std::atoi(argv[4]);
    const int acquisitions = std::atoi(argv[5]);
    const uint64_t first_seed = argc > 6 ? uint64_t(std::atoll(argv[6])) : 1;
    if (order < 2 || order > (short_hop ? 8 : 10) || train < 0 || train > 255 || acquisitions < 1) {
        std::fprintf(stderr, "error: order, training frames or acquisitions out of range\n");
        return 2;
    }

    // Run past acquisition and six more frames
    const double frame_ms = FRAME_LEN * (short_hop ? 20e-6 : 40e-6);
    const double run_ms = (short_hop ? 0.45 : 0.75) + (train + 10) * frame_ms;
    std::printf("%s-hop, %d bits per symbol, %.1f dB, %d training frames, %d acquisitions of %.2f ms\n",
                short_hop ? "short" : "long", order, es_n0_db, train, acquisitions, run_ms);

    int lost_first = 0, lost_later = 0, later_frames = 0, missing = 0;
    double track_sum = 0, track_max = 0, first_error = 0, steady_error = 0;
    int steady_count = 0;
    for (int n = 0; n < acquisitions; ++n) {
        const uint64_t seed = first_seed + uint64_t(n);
        const Outcome o = acquire(short_hop, order, es_n0_db, train, seed, run_ms);
        if (o.first < 0 || o.track_us < 0) {
            ++missing;
            std::printf("  seed %llu: no frame in TRACK\n", (unsigned long long)seed);
            continue;
        }
        const FrameResult &first = o.frames[size_t(o.first)];
        const bool lost = !(first.crc[0] && first.crc[1]);
        lost_first += lost;
        lost_later += o.lost_later;
        later_frames += int(o.frames.size()) - o.first - 1;
        track_sum += o.track_us;
        track_max = std::max(track_max, o.track_us);
        first_error += first.error;

        // Frames 5 on after the first are taken as the steady state
        for (size_t k = size_t(o.first) + 5; k < o.frames.size(); ++k) {
            steady_error += o.frames[k].error;
            ++steady_count;
        }
        std::printf("  seed %llu: TRACK at %.0f us, first frame %s, squared error", (unsigned long long)seed,
                    o.track_us, lost ? "lost" : "passed");
        for (size_t k = size_t(o.first); k < o.frames.size() && k < size_t(o.first) + 5; ++k)
            std::printf(" %.0f", o.frames[k].error);
        std::printf("\n");
        std::fflush(stdout);
    }

    const int measured = acquisitions - missing;
    if (measured == 0) {
        std::printf("error: no acquisition reached TRACK\n");
        return 1;
    }
    std::printf("first frame lost in %d of %d, %d of %d later frames lost, %d without TRACK\n", lost_first,
                measured, lost_later, later_frames, missing);
    std::printf("TRACK after %.0f us mean, %.0f us most\n", track_sum / measured, track_max);
    std::printf("squared error of stream 0: first frame %.0f mean, steady state %.0f mean\n",
                first_error / measured, steady_count ? steady_error / steady_count : -1.0);
    return missing || lost_first ? 1 : 0;
}
