// Phase-noise budget study
#include <array>
#include <atomic>
#include <cmath>
#include <complex>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <thread>
#include <vector>

using cd = std::complex<double>;

namespace {

struct Rng {
    uint64_t s[4];
    explicit Rng(uint64_t seed) {
        for (auto &v : s) {
            seed += 0x9E3779B97F4A7C15ull;
            uint64_t z = seed;
            z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
            z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
            v = z ^ (z >> 31);
        }
    }
    uint64_t next() {
        const uint64_t result = ((s[1] * 5) << 7 | (s[1] * 5) >> 57) * 9;
        const uint64_t t = s[1] << 17;
        s[2] ^= s[0];
        s[3] ^= s[1];
        s[1] ^= s[2];
        s[0] ^= s[3];
        s[2] ^= t;
        s[3] = (s[3] << 45) | (s[3] >> 19);
        return result;
    }
    double uniform() { return (next() >> 11) * 0x1.0p-53; }
    bool have = false;
    double spare = 0;
    double normal() {
        if (have) {
            have = false;
            return spare;
        }
        double u, v, r;
        do {
            u = 2 * uniform() - 1;
            v = 2 * uniform() - 1;
            r = u * u + v * v;
        } while (r >= 1 || r == 0);
        const double f = std::sqrt(-2 * std::log(r) / r);
        spare = v * f;
        have = true;
        return u * f;
    }
};

struct Config {
    int order = 10;
    double baud = 25e6;
    int delay = 4;
    double linewidth = 300;
    double mu = 1.0 / 16;
    double pilot_mu = 1.0 / 16;
    std::vector<int> stages{32, 32};
    std::vector<int> stages2{};
    bool project = false;
    bool genie = false;
    bool known = false;
    bool weighted = false;
    bool joint = false;
    bool hole = false;
    double angle_weight = 0;
    int channel = 0;
    double symbols = 2e6;
    double esn0_lo = 34, esn0_hi = 44, esn0_step = 1;
    int threads = 0;
    uint64_t seed = 1;
};

struct Result {
    double esn0;
    uint64_t bits = 0;
    uint64_t err_perfect = 0, err_loop = 0, err_refined = 0, err_second = 0;
    double mse_loop = 0, mse_refined = 0;
    long bursts = 0;
};

int popcount(int v) { return __builtin_popcount(unsigned(v)); }

struct Axis {
    int levels;
    int slice(double x) const {
        int l = int(std::floor((x + levels) / 2));
        return l < 0 ? 0 : (l >= levels ? levels - 1 : l);
    }
    double amplitude(int l) const { return 2 * l - (levels - 1); }
};

// Window of cascaded moving sums, normalized to unit sum
std::vector<double> window(const std::vector<int> &stages) {
    std::vector<double> h{1.0};
    for (int length : stages) {
        std::vector<double> g(h.size() + length - 1, 0.0);
        for (size_t i = 0; i < h.size(); ++i)
            for (int m = 0; m < length; ++m) g[i + m] += h[i] / length;
        h = g;
    }
    return h;
}

void channel_matrix(int choice, cd h[2][2]) {
    const double r = 1 / std::sqrt(2.0);
    if (choice == 0) {
        h[0][0] = r;
        h[0][1] = cd(0, r);
        h[1][0] = cd(0, r);
        h[1][1] = r;
    } else {
        h[0][0] = 0.75;
        h[0][1] = std::polar(0.6, 1.25);
        h[1][0] = std::polar(0.65, 1.40);
        h[1][1] = std::polar(0.7, 0.15);
    }
}

Result run_point(const Config &c, double esn0, uint64_t seed) {
    Rng rng(seed);
    const int kI = (c.order + 1) / 2, kQ = c.order / 2;
    const Axis ai{1 << kI}, aq{1 << kQ};
    const double es = 2.0 * (((1 << kI) * (1 << kI) - 1) + ((1 << kQ) * (1 << kQ) - 1)) / 6.0;
    const double pilot_amp = std::ldexp(1.0, 15 - 1) / std::ldexp(1.0, 15 - kI);
    const double sigma = std::sqrt(es / std::pow(10.0, esn0 / 10) / 2);
    const double step = std::sqrt(2 * M_PI * c.linewidth / c.baud);

    cd h[2][2], w[2][2];
    channel_matrix(c.channel, h);
    const cd det = h[0][0] * h[1][1] - h[0][1] * h[1][0];
    w[0][0] = h[1][1] / det;
    w[0][1] = -h[0][1] / det;
    w[1][0] = -h[1][0] / det;
    w[1][1] = h[0][0] / det;
    double path_power[2][2];
    for (int i = 0; i < 2; ++i)
        for (int j = 0; j < 2; ++j)
            path_power[i][j] = std::norm(w[i][j]) * (es * (std::norm(h[j][0]) + std::norm(h[j][1])) + 2 * sigma * sigma);

    const std::vector<double> h1 = window(c.stages);
    const int k1 = int(h1.size() - 1) / 2;
    const std::vector<double> h2 = c.stages2.empty() ? std::vector<double>{} : window(c.stages2);
    const int k2 = h2.empty() ? 0 : int(h2.size() - 1) / 2;
    const int span = 2 * (k1 + k2) + c.delay + 8;
    int size = 1;
    while (size < span + 2) size <<= 1;
    const int mask = size - 1;

    struct Slot {
        int bits[2];
        bool pilot;
        cd sym[2];
        cd path[2][2];
        double theta[2][2];
        double z[2][2];
        double ref[2][2];
        double z2[2][2];
        double pd[2][2];
        double pd2[2][2];
        double g[2][2];
        double y[2];
    };

    std::vector<Slot> hist(size);

    // Joint least-squares residual of both paths of each stream over a window
    auto joint = [&](long centre, int half, const std::vector<double> &hw, bool second, double out[2][2]) {
        const Slot &t = hist[centre & mask];
        for (int i = 0; i < 2; ++i) {
            double gram[2][2] = {{0, 0}, {0, 0}}, b[2] = {0, 0};
            for (int a = 0; a <= 2 * half; ++a) {
                const long idx = centre - half + a;
                if (idx < 0 || (c.hole && !second && a == half)) continue;
                const Slot &o = hist[idx & mask];
                for (int j = 0; j < 2; ++j) {
                    b[j] += hw[a] * (second ? o.pd2[i][j] : o.pd[i][j]);
                    for (int q = 0; q < 2; ++q) {
                        const double x = (o.path[i][q] * std::conj(o.path[i][j])).real();
                        gram[j][q] += hw[a] * x;
                        b[j] += hw[a] * (o.theta[i][q] - t.theta[i][q]) * x;
                    }
                }
            }
            const double det = gram[0][0] * gram[1][1] - gram[0][1] * gram[1][0];
            out[i][0] = t.theta[i][0] + (gram[1][1] * b[0] - gram[0][1] * b[1]) / det;
            out[i][1] = t.theta[i][1] + (gram[0][0] * b[1] - gram[1][0] * b[0]) / det;
        }
    };
    double tx_phase[2] = {0, 0}, rx_phase[2] = {0, 0};
    double theta[2][2] = {{0, 0}, {0, 0}};
    std::vector<double> pending(size * 4, 0.0);
    std::vector<std::array<double, 4>> genie_hist(size);

    Result res;
    res.esn0 = esn0;
    long block_errors = 0;
    const long total = long(c.symbols);
    for (long n = 0; n < total + 2 * (k1 + k2) + 2; ++n) {
        Slot &s = hist[n & mask];
        const bool live = n < total;
        s.pilot = (n % 32) == 0;

        // transmit symbols and channel
        for (int k = 0; k < 2; ++k) {
            if (s.pilot) {
                s.bits[k] = int(rng.next() & 3);
                s.sym[k] = cd((s.bits[k] & 2) ? pilot_amp : -pilot_amp, (s.bits[k] & 1) ? pilot_amp : -pilot_amp);
            } else {
                const int li = int(rng.next() % ai.levels), lq = int(rng.next() % aq.levels);
                s.bits[k] = (li << 16) | lq;
                s.sym[k] = cd(ai.amplitude(li), aq.amplitude(lq));
            }
        }
        for (int k = 0; k < 2; ++k) tx_phase[k] += step * rng.normal();
        for (int j = 0; j < 2; ++j) rx_phase[j] += step * rng.normal();
        cd r[2];
        for (int j = 0; j < 2; ++j) {
            r[j] = cd(sigma * rng.normal(), sigma * rng.normal());
            for (int k = 0; k < 2; ++k) r[j] += h[j][k] * std::polar(1.0, tx_phase[k] - rx_phase[j]) * s.sym[k];
        }

        // apply updates that are due now
        for (int i = 0; i < 2; ++i)
            for (int j = 0; j < 2; ++j) {
                theta[i][j] += pending[(n & mask) * 4 + i * 2 + j];
                pending[(n & mask) * 4 + i * 2 + j] = 0;
            }

        // perfect and delayed-perfect references
        auto slice_count = [&](const cd &y, const Slot &sl, int k) -> int {
            if (sl.pilot) return 0;
            const int li = ai.slice(y.real()), lq = aq.slice(y.imag());
            const int ti = sl.bits[k] >> 16, tq = sl.bits[k] & 0xFFFF;
            return popcount((li ^ (li >> 1)) ^ (ti ^ (ti >> 1))) + popcount((lq ^ (lq >> 1)) ^ (tq ^ (tq >> 1)));
        };
        if (live) {
            for (int i = 0; i < 2; ++i) {
                cd yp = 0;
                for (int j = 0; j < 2; ++j) yp += std::polar(1.0, rx_phase[j] - tx_phase[i]) * w[i][j] * r[j];
                res.err_perfect += slice_count(yp, s, i);
            }
        }

        // genie loop takes the true phase D symbols late
        if (c.genie) {
            genie_hist[n & mask][0] = rx_phase[0] - tx_phase[0];
            genie_hist[n & mask][1] = rx_phase[1] - tx_phase[0];
            genie_hist[n & mask][2] = rx_phase[0] - tx_phase[1];
            genie_hist[n & mask][3] = rx_phase[1] - tx_phase[1];
            if (n >= c.delay)
                for (int q = 0; q < 4; ++q) theta[q / 2][q % 2] = genie_hist[(n - c.delay) & mask][q];
        }

        // in-loop rotation, slicing and phase detection
        cd y[2], d[2];
        for (int i = 0; i < 2; ++i) {
            y[i] = 0;
            for (int j = 0; j < 2; ++j) {
                s.path[i][j] = std::polar(1.0, theta[i][j]) * w[i][j] * r[j];
                s.theta[i][j] = theta[i][j];
                y[i] += s.path[i][j];
            }
            if (s.pilot || c.known)
                d[i] = s.sym[i];
            else
                d[i] = cd(ai.amplitude(ai.slice(y[i].real())), aq.amplitude(aq.slice(y[i].imag())));
            if (live) {
                res.err_loop += slice_count(y[i], s, i);
                res.mse_loop += std::norm(y[i] - s.sym[i]);
            }
        }
        double update[2][2];
        for (int i = 0; i < 2; ++i) {
            const cd e = d[i] - y[i];
            for (int j = 0; j < 2; ++j) {
                s.pd[i][j] = (e * std::conj(s.path[i][j])).imag();
                s.g[i][j] = std::norm(s.path[i][j]);
                double u = s.pd[i][j] / path_power[i][j];
                if (c.angle_weight > 0) u *= es / (std::norm(d[i]) + c.angle_weight * es);
                s.z[i][j] = theta[i][j] + u;
                const double gain = s.pilot ? c.pilot_mu : c.mu;
                update[i][j] = gain * u;
            }
        }
        if (c.project) {
            const double q = (update[0][0] - update[0][1] - update[1][0] + update[1][1]) / 4;
            update[0][0] -= q;
            update[0][1] += q;
            update[1][0] += q;
            update[1][1] -= q;
        }
        for (int i = 0; i < 2; ++i)
            for (int j = 0; j < 2; ++j) pending[((n + c.delay) & mask) * 4 + i * 2 + j] += update[i][j];
        if (c.project) {
            const double q = (s.z[0][0] - s.z[0][1] - s.z[1][0] + s.z[1][1]) / 4;
            s.z[0][0] -= q;
            s.z[0][1] += q;
            s.z[1][0] += q;
            s.z[1][1] -= q;
        }

        // fixed-lag smoother, centre at m = n - k1
        const long m = n - k1;
        if (m >= 0) {
            Slot &t = hist[m & mask];
            for (int i = 0; i < 2; ++i)
                for (int j = 0; j < 2; ++j) {
                    double acc = 0, den = 0;
                    for (int a = 0; a <= 2 * k1; ++a) {
                        const long idx = m - k1 + a;
                        if (idx < 0) continue;
                        const Slot &o = hist[idx & mask];
                        if (c.weighted) {
                            acc += h1[a] * (o.pd[i][j] + (o.theta[i][j] - t.theta[i][j]) * o.g[i][j]);
                            den += h1[a] * o.g[i][j];
                        } else {
                            acc += h1[a] * (o.z[i][j] - t.theta[i][j]);
                        }
                    }
                    t.ref[i][j] = t.theta[i][j] + (c.weighted ? acc / den : acc);
                }
            if (c.joint) joint(m, k1, h1, false, t.ref);
            cd yr[2];
            for (int i = 0; i < 2; ++i) {
                yr[i] = 0;
                for (int j = 0; j < 2; ++j) yr[i] += t.path[i][j] * std::polar(1.0, t.ref[i][j] - t.theta[i][j]);
            }
            if (m < total && (m & 255) == 0) {
                if (block_errors > 64) ++res.bursts;
                block_errors = 0;
            }
            if (m < total) {
                for (int i = 0; i < 2; ++i) {
                    const int e = slice_count(yr[i], t, i);
                    res.err_refined += e;
                    block_errors += e;
                    res.mse_refined += std::norm(yr[i] - t.sym[i]);
                }
            }

            // second pass observations from refined decisions
            if (!h2.empty()) {
                for (int i = 0; i < 2; ++i) {
                    const cd dr = t.pilot ? t.sym[i]
                                          : cd(ai.amplitude(ai.slice(yr[i].real())), aq.amplitude(aq.slice(yr[i].imag())));
                    cd yl = t.path[i][0] + t.path[i][1];
                    for (int j = 0; j < 2; ++j) t.pd2[i][j] = ((dr - yl) * std::conj(t.path[i][j])).imag();
                }
                const long m2 = m - k2;
                if (m2 >= 0 && m2 < total) {
                    Slot &v = hist[m2 & mask];
                    double ref2[2][2];
                    joint(m2, k2, h2, true, ref2);
                    for (int i = 0; i < 2; ++i) {
                        cd y2 = 0;
                        for (int j = 0; j < 2; ++j) y2 += v.path[i][j] * std::polar(1.0, ref2[i][j] - v.theta[i][j]);
                        res.err_second += slice_count(y2, v, i);
                    }
                }
            }
        }
    }
    long payload = total - (total + 31) / 32;
    res.bits = uint64_t(payload) * 2 * c.order;
    res.mse_loop /= double(2 * total);
    res.mse_refined /= double(2 * total);
    return res;
}

std::vector<int> parse_list(const char *text) {
    std::vector<int> v;
    for (const char *p = text; *p;) {
        v.push_back(std::atoi(p));
        while (*p && *p != ',') ++p;
        if (*p == ',') ++p;
    }
    return v;
}

}  // namespace

int main(int argc, char **argv) {
    Config c;
    for (int a = 1; a < argc; ++a) {
        const std::string opt = argv[a];
        auto next = [&]() -> const char * {
            if (a + 1 >= argc) {
                std::fprintf(stderr, "missing value for %s\n", opt.c_str());
                std::exit(2);
            }
            return argv[++a];
        };
        if (opt == "--order") c.order = std::atoi(next());
        else if (opt == "--baud") c.baud = std::atof(next());
        else if (opt == "--delay") c.delay = std::atoi(next());
        else if (opt == "--linewidth") c.linewidth = std::atof(next());
        else if (opt == "--mu") c.mu = std::atof(next());
        else if (opt == "--pilot-mu") c.pilot_mu = std::atof(next());
        else if (opt == "--stages") c.stages = parse_list(next());
        else if (opt == "--stages2") c.stages2 = parse_list(next());
        else if (opt == "--project") c.project = true;
        else if (opt == "--genie") c.genie = true;
        else if (opt == "--known") c.known = true;
        else if (opt == "--weighted") c.weighted = true;
        else if (opt == "--joint") c.joint = true;
        else if (opt == "--hole") c.hole = true;
        else if (opt == "--angle") c.angle_weight = std::atof(next());
        else if (opt == "--channel") c.channel = std::atoi(next());
        else if (opt == "--symbols") c.symbols = std::atof(next());
        else if (opt == "--esn0") {
            const char *v = next();
            if (std::sscanf(v, "%lf:%lf:%lf", &c.esn0_lo, &c.esn0_hi, &c.esn0_step) != 3) {
                std::fprintf(stderr, "--esn0 wants lo:hi:step\n");
                return 2;
            }
        } else if (opt == "--threads") c.threads = std::atoi(next());
        else if (opt == "--seed") c.seed = std::strtoull(next(), nullptr, 0);
        else {
            std::fprintf(stderr, "unknown option %s\n", opt.c_str());
            return 2;
        }
    }

    std::vector<double> points;
    for (double e = c.esn0_lo; e <= c.esn0_hi + 1e-9; e += c.esn0_step) points.push_back(e);
    std::vector<Result> results(points.size());
    int threads = c.threads > 0 ? c.threads : int(std::thread::hardware_concurrency());
    std::atomic<size_t> cursor{0};
    std::vector<std::thread> pool;
    std::printf("order %d, %.0f MBd, D %d, mu %g/%g, stages", c.order, c.baud / 1e6, c.delay, c.mu, c.pilot_mu);
    for (int s : c.stages) std::printf(" %d", s);
    if (!c.stages2.empty()) {
        std::printf(", second pass");
        for (int s : c.stages2) std::printf(" %d", s);
    }
    std::printf("%s, channel %d, %.3g symbols per point\n", c.project ? ", projected" : "", c.channel, c.symbols);
    std::fflush(stdout);
    for (int t = 0; t < threads; ++t)
        pool.emplace_back([&]() {
            for (size_t p; (p = cursor++) < points.size();) results[p] = run_point(c, points[p], c.seed * 1000003u + p);
        });
    for (auto &t : pool) t.join();

    std::printf("%6s %10s %10s %10s %10s %9s %9s\n", "Es/N0", "perfect", "in-loop", "refined", "second", "MSEloop", "MSEref");
    for (const Result &r : results) {
        auto ber = [&](uint64_t e) { return double(e) / double(r.bits); };
        std::printf("%6.1f %10.3e %10.3e %10.3e %10.3e %9.2f %9.2f\n", r.esn0, ber(r.err_perfect), ber(r.err_loop),
                    ber(r.err_refined), ber(r.err_second), r.mse_loop, r.mse_refined);
        std::printf("       bursts %ld\n", r.bursts);
    }
    return 0;
}
