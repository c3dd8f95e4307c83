// Implementation-loss runner
#include <algorithm>
#include <atomic>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

#include "channel.h"
#include "receiver.h"
#include "transmitter.h"

using namespace trm;

namespace {

// One BER curve: a variant at its top order, one arithmetic, one linewidth, one sampling phase
struct Curve {
    bool short_hop;
    int order;
    double linewidth_hz;
    bool floating;
    std::vector<double> es_n0_db;
    double phase = 0;
};

struct Point {
    int curve;
    double es_n0_db;
    uint64_t bits = 0, errors = 0, symbols = 0;
    uint64_t reacquisitions = 0, lock_losses = 0, crc_errors = 0, radio_frames = 0;
    int started = 0, finished = 0, unlocked = 0;
    std::vector<uint64_t> run_bits, run_errors;
};

struct Options {
    int threads = 15;
    uint64_t min_errors = 100;
    double max_bits = 2e8;
    int chunk_frames = 120;
    double target_ber = 1e-6;
    std::string variant = "both";
    std::string plan = "full";
    std::vector<double> phases = {0, 0.125, 0.25};
    std::map<std::string, std::vector<double>> grids;
};

struct Chunk {
    uint64_t bits = 0, errors = 0, symbols = 0;
    RxCounters counters;
    bool locked = false;
};

// Compare every payload decision of a tracked, locked frame with the sent symbol bits
template <class N>
class ErrorSink : public RxSink<N> {
public:
    std::map<uint16_t, FrameSymbols> sent;
    const Receiver<N> *receiver = nullptr;
    int settle_frames = 2;
    uint64_t bits = 0, errors = 0, symbols = 0;

    ErrorSink() {
        int m = 0;
        for (int n = 0; n < FRAME_LEN; ++n) ordinal_[n] = (n >= PAYLOAD_START && n % BLOCK_LEN) ? m++ : -1;
    }

    void decision(const SoftSymbol<N> *soft, int index, bool frame, bool tracking) override {
        if (!frame || !tracking) {
            tracked_frames_ = 0;
            return;
        }
        if (index == 0) ++tracked_frames_;
        if (tracked_frames_ <= settle_frames || ordinal_[index] < 0) return;
        const auto found = sent.find(receiver->frame_counter());
        if (found == sent.end()) return;
        const FrameSymbols &f = found->second;
        const int k = f.order;
        for (int i = 0; i < 2; ++i) {
            unsigned want = 0;
            const uint8_t *b = &f.bits[i][size_t(ordinal_[index]) * k];
            for (int n = 0; n < k; ++n) want = want << 1 | b[n];
            errors += unsigned(__builtin_popcount(soft[i].decision.bits ^ want));
            bits += k;
        }
        ++symbols;
    }

private:
    int ordinal_[FRAME_LEN];
    int tracked_frames_ = 0;
};

template <class N>
Chunk run_chunk(const Curve &curve, double es_n0_db, uint64_t seed, int frames) {
    const int order = curve.order;
    TrafficSource source(seed * 3 + 11, 64, 1518, Traffic::random);
    Encapsulator link(source, seed * 5 + 17, 0.05);
    Framer framer(link, order, seed * 7 + 23);

    ErrorSink<N> sink;
    FrameSymbols frame;
    int cursor = FRAME_LEN;
    auto next_symbols = [&](cd &s0, cd &s1) {
        if (cursor == FRAME_LEN) {
            frame = framer.next();
            sink.sent[frame.counter] = frame;
            if (sink.sent.size() > 8) sink.sent.erase(sink.sent.begin());
            cursor = 0;
        }
        s0 = cd(frame.re[0][cursor], frame.im[0][cursor]) / 32768.0;
        s1 = cd(frame.re[1][cursor], frame.im[1][cursor]) / 32768.0;
        ++cursor;
    };

    ChannelConfig config;
    config.short_hop = curve.short_hop;
    config.es_n0_db = es_n0_db;
    config.linewidth_hz = curve.linewidth_hz;
    config.adc_phase[0] = config.adc_phase[1] = curve.phase;
    config.seed = seed;
    const Order o(order);
    const double a = double(o.a) / 32768;
    config.symbol_energy = a * a * (double(o.levels_i * o.levels_i - 1) + double(o.levels_q * o.levels_q - 1)) / 3;
    Channel channel(config, next_symbols);

    Receiver<N> receiver(RxSettings::defaults(curve.short_hop, order), &sink);
    sink.receiver = &receiver;

    // Acquire, then run the given number of frames
    const double frame_ps = FRAME_LEN * (curve.short_hop ? 20000.0 : 40000.0);
    const int64_t end_ps = int64_t((4e9 / frame_ps + frames) * frame_ps);
    AdcSample next[2] = {channel.next(0), channel.next(1)};
    for (;;) {
        const int chain = next[0].edge_ps <= next[1].edge_ps ? 0 : 1;
        const AdcSample &s = next[chain];
        if (s.edge_ps > end_ps) break;
        receiver.sample(chain, s.i_code, s.q_code, s.edge_ps);
        next[chain] = channel.next(chain);
    }

    Chunk c;
    c.bits = sink.bits;
    c.errors = sink.errors;
    c.symbols = sink.symbols;
    c.counters = receiver.counters();
    c.locked = receiver.locked();
    return c;
}

// Es/N0 at which a curve crosses the BER level, interpolating log BER linearly
double crossing(const std::vector<const Point *> &points, double level, uint64_t min_errors) {
    for (size_t n = 0; n + 1 < points.size(); ++n) {
        const Point &p = *points[n], &q = *points[n + 1];
        if (!p.bits || !q.bits) continue;
        const double bp = double(p.errors) / double(p.bits), bq = double(q.errors) / double(q.bits);
        if (bp >= level && bq <= level && bp > bq && p.errors >= min_errors && q.errors > 0) {
            const double t = (std::log10(bp) - std::log10(level)) / (std::log10(bp) - std::log10(bq));
            return p.es_n0_db + t * (q.es_n0_db - p.es_n0_db);
        }
    }
    return NAN;
}

// Seed of one run. It leaves out the arithmetic and the sampling phase, so run n of the
// bit-exact and of the floating-point receiver at one point sees the same ADC samples, and
// every phase sees the same symbols and noise.
uint64_t run_seed(const Curve &curve, double es_n0_db, int run) {
    const uint64_t key = uint64_t(curve.short_hop) * 4096 + uint64_t(std::lround(curve.linewidth_hz)) * 8 +
                         uint64_t(std::lround(es_n0_db * 10)) * 1000003;
    return key * 7919 + uint64_t(run) + 1;
}

std::vector<double> grid(double first, double last, double step) {
    std::vector<double> values;
    for (double v = first; v <= last + 1e-9; v += step) values.push_back(v);
    return values;
}

bool parse_phases(const char *text, std::vector<double> &values) {
    values.clear();
    std::string rest = text;
    while (!rest.empty()) {
        const size_t comma = rest.find(',');
        const std::string item = rest.substr(0, comma);
        char *end = nullptr;
        const double phase = std::strtod(item.c_str(), &end);
        if (item.empty() || *end || phase < 0 || phase >= 1) return false;
        values.push_back(phase);
        rest = comma == std::string::npos ? "" : rest.substr(comma + 1);
    }
    return !values.empty();
}

bool parse_grid(const char *text, std::vector<double> &values) {
    double first, last, step;
    if (std::sscanf(text, "%lf:%lf:%lf", &first, &last, &step) != 3 || step <= 0 || last < first) return false;
    values = grid(first, last, step);
    return true;
}

void usage() {
    std::printf("usage: ber [--threads N] [--min-errors N] [--max-bits X] [--frames N] [--variant long|short|both]\n"
                "           [--plan full|quick] [--clean-long|--clean-short|--noisy-long|--noisy-short FIRST:LAST:STEP]\n"
                "           [--phases P,P,...]   sampling phases of the curves without phase noise, in symbols\n");
}

}  // namespace

int main(int argc, char **argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Options opt;
    for (int n = 1; n < argc; ++n) {
        const std::string arg = argv[n];
        const char *value = n + 1 < argc ? argv[n + 1] : nullptr;
        if (arg == "--threads" && value) opt.threads = std::atoi(argv[++n]);
        else if (arg == "--min-errors" && value) opt.min_errors = std::strtoull(argv[++n], nullptr, 10);
        else if (arg == "--max-bits" && value) opt.max_bits = std::atof(argv[++n]);
        else if (arg == "--frames" && value) opt.chunk_frames = std::atoi(argv[++n]);
        else if (arg == "--variant" && value) opt.variant = argv[++n];
        else if (arg == "--plan" && value) opt.plan = argv[++n];
        else if (arg == "--phases" && value) {
            if (!parse_phases(argv[++n], opt.phases)) {
                usage();
                return 2;
            }
        }
        else if ((arg == "--clean-long" || arg == "--clean-short" || arg == "--noisy-long" || arg == "--noisy-short") &&
                 value) {
            if (!parse_grid(argv[++n], opt.grids[arg.substr(2)])) {
                usage();
                return 2;
            }
        } else {
            usage();
            return 2;
        }
    }

    std::printf("ber: checking receiver units in model/rx\n");
    const std::string missing = missing_units();
    if (!missing.empty()) {
        std::printf("ber: FAILED, receiver units missing: %s\n", missing.c_str());
        return 1;
    }

    // Curves of the plan, bit-exact and floating point side by side
    std::vector<Curve> curves;
    const bool quick = opt.plan == "quick";
    for (int variant = 0; variant < 2; ++variant) {
        const bool short_hop = variant == 1;
        if (opt.variant == "long" && short_hop) continue;
        if (opt.variant == "short" && !short_hop) continue;
        const int order = short_hop ? 8 : 10;
        std::vector<double> clean = quick ? grid(short_hop ? 34 : 42, short_hop ? 34 : 42, 1)
                                          : (short_hop ? grid(31, 35, 1) : grid(37, 42, 1));
        std::vector<double> noisy = quick ? grid(short_hop ? 36 : 44, short_hop ? 36 : 44, 1)
                                          : (short_hop ? grid(32, 48, 4) : grid(36, 48, 4));
        const std::string name = short_hop ? "short" : "long";
        if (opt.grids.count("clean-" + name)) clean = opt.grids["clean-" + name];
        if (opt.grids.count("noisy-" + name)) noisy = opt.grids["noisy-" + name];
        for (int floating = 0; floating < 2; ++floating) {
            for (double phase : opt.phases) curves.push_back({short_hop, order, 0, floating != 0, clean, phase});
            curves.push_back({short_hop, order, 300, floating != 0, noisy, 0});
        }
    }
    std::vector<Point> points;
    for (size_t c = 0; c < curves.size(); ++c)
        for (double e : curves[c].es_n0_db) {
            Point p;
            p.curve = int(c);
            p.es_n0_db = e;
            points.push_back(p);
        }
    std::string phase_list;
    for (double phase : opt.phases) phase_list += (phase_list.empty() ? "" : ", ") + std::to_string(phase).substr(0, 5);
    std::printf("ber: %zu curves, %zu points, %d threads, at least %llu errors or %.1e bits per point, "
                "%d frames per run, sampling phases %s symbol without phase noise\n",
                curves.size(), points.size(), opt.threads, (unsigned long long)opt.min_errors, opt.max_bits,
                opt.chunk_frames, phase_list.c_str());

    // A point stops when it has its errors or its bit budget, or when a lower Es/N0 of the
    // same curve has already run out of budget below the target
    std::mutex lock;
    auto done = [&](const Point &p) {
        return p.errors >= opt.min_errors || double(p.bits) >= opt.max_bits;
    };
    auto hopeless = [&](const Point &p) {
        for (const Point &q : points)
            if (q.curve == p.curve && q.es_n0_db < p.es_n0_db && q.finished > 0 && done(q) &&
                q.errors < opt.min_errors && q.started == q.finished)
                return true;
        return false;
    };
    auto pick = [&]() -> int {
        int best = -1;
        for (size_t n = 0; n < points.size(); ++n) {
            const Point &p = points[n];
            if (done(p) || hopeless(p)) continue;

            // Estimate the bits still running from the chunks in flight
            const double per_chunk = p.finished ? double(p.bits) / p.finished : 1e6;
            const double expected = double(p.bits) + per_chunk * (p.started - p.finished);
            const double ber = p.bits ? double(p.errors + 1) / double(p.bits) : 1e-3;
            if (p.started > p.finished && (expected * ber >= double(opt.min_errors) || expected >= opt.max_bits))
                continue;
            if (best < 0 || p.started - p.finished < points[best].started - points[best].finished) best = int(n);
        }
        return best;
    };

    const auto start = std::chrono::steady_clock::now();
    std::vector<std::thread> workers;
    for (int t = 0; t < opt.threads; ++t) {
        workers.emplace_back([&]() {
            for (;;) {
                int index, run;
                uint64_t seed;
                {
                    std::lock_guard<std::mutex> guard(lock);
                    index = pick();
                    if (index < 0) return;
                    run = points[index].started++;
                    seed = run_seed(curves[points[index].curve], points[index].es_n0_db, run);
                }
                const Point snapshot = points[index];
                const Curve &curve = curves[snapshot.curve];
                const Chunk c = curve.floating ? run_chunk<Float>(curve, snapshot.es_n0_db, seed, opt.chunk_frames)
                                               : run_chunk<Fixed>(curve, snapshot.es_n0_db, seed, opt.chunk_frames);
                std::lock_guard<std::mutex> guard(lock);
                Point &p = points[index];
                p.bits += c.bits;
                p.errors += c.errors;
                p.symbols += c.symbols;
                p.reacquisitions += c.counters.reacquisitions;
                p.lock_losses += c.counters.lock_losses;
                p.crc_errors += c.counters.crc_errors;
                p.radio_frames += c.counters.radio_frames;
                p.unlocked += c.locked ? 0 : 1;
                if (int(p.run_bits.size()) <= run) {
                    p.run_bits.resize(run + 1, 0);
                    p.run_errors.resize(run + 1, 0);
                }
                p.run_bits[run] = c.bits;
                p.run_errors[run] = c.errors;
                ++p.finished;
                const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
                std::printf("ber: [%6.0f s] run %d of %s %s %.0f Hz phase %.3f %.1f dB: %llu errors in %.3e bits "
                            "so far\n",
                            seconds, p.finished, curve.short_hop ? "short" : "long", curve.floating ? "float" : "fixed",
                            curve.linewidth_hz, curve.phase, p.es_n0_db, (unsigned long long)p.errors,
                            double(p.bits));
                if (done(p) && p.started == p.finished) {
                    std::printf("ber: [%6.0f s] %s %s %3.0f Hz phase %.3f %5.1f dB: %.3e (%llu errors in %.3e "
                                "bits, %d runs, %llu reacquisitions)\n",
                                seconds, curve.short_hop ? "short" : "long ", curve.floating ? "float" : "fixed",
                                curve.linewidth_hz, curve.phase, p.es_n0_db, double(p.errors) / double(p.bits),
                                (unsigned long long)p.errors, double(p.bits), p.finished,
                                (unsigned long long)p.reacquisitions);
                    std::fflush(stdout);
                }
            }
        });
    }
    for (auto &w : workers) w.join();

    // Table of every point
    std::printf("\nber: results, BER per payload bit of both streams\n");
    std::printf("variant  order  linewidth  phase  arithmetic  Es/N0    BER        errors  bits       reacq  "
                "unlocked\n");
    for (const Point &p : points) {
        const Curve &c = curves[p.curve];
        if (p.started == 0) {
            std::printf("%-7s  %5d  %6.0f Hz  %.3f  %-10s  %5.1f    skipped, a lower Es/N0 ran out of budget\n",
                        c.short_hop ? "short" : "long", c.order, c.linewidth_hz, c.phase,
                        c.floating ? "float" : "fixed", p.es_n0_db);
            continue;
        }
        std::printf("%-7s  %5d  %6.0f Hz  %.3f  %-10s  %5.1f    %.3e  %6llu  %.3e  %5llu  %8d\n",
                    c.short_hop ? "short" : "long", c.order, c.linewidth_hz, c.phase, c.floating ? "float" : "fixed",
                    p.es_n0_db, p.bits ? double(p.errors) / double(p.bits) : 0.0, (unsigned long long)p.errors,
                    double(p.bits), (unsigned long long)p.reacquisitions, p.unlocked);
    }

    // Error ratio of the two arithmetics over the runs that both made on the same samples
    std::printf("\nber: paired runs, bit-exact errors over floating-point errors\n");
    std::printf("variant  linewidth  phase  Es/N0  runs  fixed errors  float errors  ratio\n");
    for (const Point &p : points) {
        const Curve &c = curves[p.curve];
        if (c.floating || !p.started) continue;
        for (const Point &q : points) {
            const Curve &d = curves[q.curve];
            if (!d.floating || d.short_hop != c.short_hop || d.linewidth_hz != c.linewidth_hz ||
                d.phase != c.phase || q.es_n0_db != p.es_n0_db)
                continue;
            const size_t runs = std::min(p.run_bits.size(), q.run_bits.size());
            uint64_t ef = 0, eq = 0;
            for (size_t r = 0; r < runs; ++r) {
                ef += p.run_errors[r];
                eq += q.run_errors[r];
            }
            std::printf("%-7s  %6.0f Hz  %.3f  %5.1f  %4zu  %12llu  %12llu  %s\n", c.short_hop ? "short" : "long",
                        c.linewidth_hz, c.phase, p.es_n0_db, runs, (unsigned long long)ef, (unsigned long long)eq,
                        eq ? std::to_string(double(ef) / double(eq)).substr(0, 5).c_str() : "-");
        }
    }

    // Losses at the target, and at the lowest level the floating-point receiver reaches
    bool target_met = true;
    std::vector<std::string> clean_missed;
    std::printf("\nber: implementation loss\n");
    for (size_t c = 0; c < curves.size(); ++c) {
        const Curve &fixed = curves[c];
        if (fixed.floating) continue;
        size_t f = 0;
        while (f < curves.size() && !(curves[f].floating && curves[f].short_hop == fixed.short_hop &&
                                      curves[f].linewidth_hz == fixed.linewidth_hz && curves[f].phase == fixed.phase))
            ++f;
        std::vector<const Point *> pf, pq;
        for (const Point &p : points) {
            if (p.curve == int(c) && p.started) pf.push_back(&p);
            if (p.curve == int(f) && p.started) pq.push_back(&p);
        }
        char label[64];
        std::snprintf(label, sizeof label, "%s, phase %.3f", fixed.short_hop ? "short-hop, 256-QAM" : "long-hop, 1024-QAM",
                      fixed.phase);
        const char *name = label;

        // Lowest BER that the floating-point receiver measures with enough errors
        double floor = 1;
        for (const Point *p : pq)
            if (p->errors >= opt.min_errors) floor = std::min(floor, double(p->errors) / double(p->bits));
        const double at_target_fixed = crossing(pf, opt.target_ber, opt.min_errors);
        const double at_target_float = crossing(pq, opt.target_ber, opt.min_errors);
        if (!std::isnan(at_target_float)) {
            const double loss = at_target_fixed - at_target_float;
            std::printf("ber: %s, %.0f Hz: at %.0e, float %.2f dB, fixed %.2f dB, loss %.2f dB\n", name,
                        fixed.linewidth_hz, opt.target_ber, at_target_float, at_target_fixed, loss);
            if (fixed.linewidth_hz == 300 && !(loss <= 0.5)) target_met = false;
            if (fixed.linewidth_hz == 0 && !(loss <= 0.5)) clean_missed.push_back(name);
        } else {
            std::printf("ber: %s, %.0f Hz: the floating-point receiver has no %.0e point\n", name,
                        fixed.linewidth_hz, opt.target_ber);
            if (fixed.linewidth_hz == 300) target_met = false;
            if (fixed.linewidth_hz == 0) clean_missed.push_back(name);
        }

        // Read the loss at the lowest floating-point BER and at twice it
        for (const double scale : {1.0, 2.0}) {
            const double level = scale * floor;
            if (!(floor < 1) || !std::isnan(at_target_float)) break;
            const char *what = scale == 1.0 ? "the floating-point floor" : "twice the floating-point floor";
            const double lf = crossing(pq, level, opt.min_errors), lx = crossing(pf, level, opt.min_errors);
            if (std::isnan(lf))
                std::printf("ber: %s, %.0f Hz: no crossing of %.2e (%s) on the floating-point curve\n", name,
                            fixed.linewidth_hz, level, what);
            else if (std::isnan(lx))
                std::printf("ber: %s, %.0f Hz: at %.2e (%s), float %.2f dB, the bit-exact receiver never "
                            "reaches it\n",
                            name, fixed.linewidth_hz, level, what, lf);
            else
                std::printf("ber: %s, %.0f Hz: at %.2e (%s), float %.2f dB, fixed %.2f dB, loss %.2f dB\n", name,
                            fixed.linewidth_hz, level, what, lf, lx, lx - lf);
        }
    }
    const double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    std::printf("ber: finished in %.0f s\n", seconds);
    for (const std::string &name : clean_missed)
        std::printf("ber: FAILED, %s without phase noise: no loss within 0.5 dB at %.0e\n", name.c_str(),
                    opt.target_ber);
    if (!target_met) {
        std::printf("ber: FAILED, the loss target of 0.5 dB at %.0e with four 300 Hz oscillators is not met\n",
                    opt.target_ber);
        return 1;
    }
    if (!clean_missed.empty()) return 1;
    std::printf("ber: passed\n");
    return 0;
}
