// Phase-noise budget study
#include <algorithm>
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
    bool compensate = false;
    double dof_mu_common = 0, dof_mu_diff = 0;
    bool kalman = false;
    bool common_kalman = false;
    int common_delay = 0;
    double common_mu = 0.5;
    double common_diff = 0;
    int common_bits = 0;
    char common_mode = 'A';
    bool common_compensate = false;
    bool common_exact = false;
    int bps_half = -1, bps_angles = 0;
    double bps_step = 0.01;
    double gate = 0;
    double symbols = 2e6;
    double chunk = 2e6;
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
    double gain_common = 0, gain_diff = 0;
};

// Steady-state Kalman gain of a random walk
double kalman_gain(double q, double r) {
    const double predicted = (q + std::sqrt(q * q + 4 * q * r)) / 2;
    return predicted / (predicted + r);
}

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

Result run_point(const Config &c, double esn0, uint64_t seed, long total) {
    Rng rng(seed);
    const int kI = (c.order + 1) / 2, kQ = c.order / 2;
    const Axis ai{1 << kI}, aq{1 << kQ};
    const double es = 2.0 * (((1 << kI) * (1 << kI) - 1) + ((1 << kQ) * (1 << kQ) - 1)) / 6.0;
    const double pilot_amp = std::ldexp(1.0, 15 - 1) / std::ldexp(1.0, 15 - kI);
    const double snr = std::pow(10.0, esn0 / 10);
    const double sigma = std::sqrt(es / snr / 2);
    const double step = std::sqrt(2 * M_PI * c.linewidth / c.baud);

    cd h[2][2], w[2][2];
    channel_matrix(c.channel, h);
    const cd det = h[0][0] * h[1][1] - h[0][1] * h[1][0];
    w[0][0] = h[1][1] / det;
    w[0][1] = -h[0][1] / det;
    w[1][0] = -h[1][0] / det;
    w[1][1] = h[0][0] / det;
    double path_power[2][2];
    for (int i = 0; i < 2; ++i) {
        for (int j = 0; j < 2; ++j)
            path_power[i][j] = std::norm(w[i][j]) * (es * (std::norm(h[j][0]) + std::norm(h[j][1])) + 2 * sigma * sigma);
    }

    // Set the gains of the common and differential phases. Both streams see
    // the differential phase through their crosstalk, so its measurement
    // noise is half that of a common phase.
    double gain_common = c.dof_mu_common > 0 ? c.dof_mu_common : c.mu;
    double gain_diff = c.dof_mu_diff > 0 ? c.dof_mu_diff : c.mu;
    if (c.kalman) {
        const double r = 1 / (2 * snr);
        gain_common = kalman_gain(1.5 * step * step, r);
        gain_diff = kalman_gain(0.5 * step * step, r / 2);
    }
    const bool split_gains = c.kalman || c.dof_mu_common > 0 || c.dof_mu_diff > 0;
    double common_gain = c.common_mu, common_diff_gain = c.common_diff;
    if (c.common_kalman) {
        const double r = 1 / (2 * snr);
        common_gain = kalman_gain(1.5 * step * step, r);
        common_diff_gain = c.common_diff > 0 ? kalman_gain(0.5 * step * step, r / 2) : 0;
    }

    const std::vector<double> h1 = window(c.stages);
    const int k1 = int(h1.size() - 1) / 2;
    const std::vector<double> h2 = c.stages2.empty() ? std::vector<double>{} : window(c.stages2);
    const int k2 = h2.empty() ? 0 : int(h2.size() - 1) / 2;
    const bool search = c.bps_half >= 0 && c.bps_angles > 0;
    const int lag = search ? c.bps_half : 0;
    const int span = 2 * (k1 + k2) + c.delay + 2 * lag + c.common_delay + 16;
    int size = 1;
    while (size < span + 2) size <<= 1;
    const int mask = size - 1;

    struct Slot {
        int bits[2];
        bool pilot;
        cd sym[2];
        cd raw[2];
        cd path[2][2];
        double loop[2][2];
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

    auto slice_point = [&](const cd &y) { return cd(ai.amplitude(ai.slice(y.real())), aq.amplitude(aq.slice(y.imag()))); };

    // Blind phase search around the stream phase. The window reaches
    // bps_half symbols ahead, so the decision is made that many symbols late.
    auto phase_search = [&](long centre, int i, const cd &base) -> cd {
        double best = HUGE_VAL;
        cd best_turn = 1;
        for (int b = -c.bps_angles; b <= c.bps_angles; ++b) {
            const cd turn = std::polar(1.0, b * c.bps_step);
            double metric = 0;
            for (long k = centre - c.bps_half; k <= centre + c.bps_half; ++k) {
                if (k < 0) continue;
                const Slot &o = hist[k & mask];
                const cd v = o.raw[i] * base * turn;
                metric += std::norm(v - (o.pilot ? o.sym[i] : slice_point(v)));
            }
            if (metric < best) {
                best = metric;
                best_turn = turn;
            }
        }
        return best_turn;
    };

    double tx_phase[2] = {0, 0}, rx_phase[2] = {0, 0};
    double theta[2][2] = {{0, 0}, {0, 0}};
    double issued[2][2] = {{0, 0}, {0, 0}};
    double psi[3] = {0, 0, 0}, psi_issued[3] = {0, 0, 0};
    std::vector<double> pending(size * 4, 0.0), pending_common(size * 3, 0.0);
    std::vector<std::array<double, 4>> genie_hist(size);

    Result res;
    res.esn0 = esn0;
    res.gain_common = gain_common;
    res.gain_diff = gain_diff;
    if (c.common_kalman) {
        res.gain_common = common_gain;
        res.gain_diff = common_diff_gain;
    }
    long block_errors = 0;
    for (long n = 0; n < total + 2 * (k1 + k2) + lag + 2; ++n) {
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

        // in-loop rotation
        for (int i = 0; i < 2; ++i) {
            s.raw[i] = 0;
            for (int j = 0; j < 2; ++j) {
                s.path[i][j] = std::polar(1.0, theta[i][j]) * w[i][j] * r[j];
                s.loop[i][j] = theta[i][j];
                s.theta[i][j] = theta[i][j];
                s.raw[i] += s.path[i][j];
            }
        }

        // decide the symbol that is lag symbols old
        const long m = n - lag;
        if (m < 0) continue;
        Slot &t = hist[m & mask];
        const bool live_m = m < total;

        // Correct and slice. Modes A and B rotate each stream by psi. Mode C
        // holds the common phase of each stream, and the differential phase
        // when asked, and corrects each path by the small difference to the
        // phase that the path loop applied.
        cd corr[2][2] = {{1, 1}, {1, 1}}, rot[2] = {1, 1}, y[2], d[2];
        if (c.common_delay > 0) {
            for (int k = 0; k < 3; ++k) {
                psi[k] += pending_common[(m & mask) * 3 + k];
                pending_common[(m & mask) * 3 + k] = 0;
            }
            const double loop_diff = (t.loop[0][0] - t.loop[0][1] + t.loop[1][0] - t.loop[1][1]) / 4;
            for (int i = 0; i < 2; ++i) {
                const double loop_common = (t.loop[i][0] + t.loop[i][1]) / 2;
                for (int j = 0; j < 2; ++j) {
                    double angle = psi[i];
                    if (c.common_mode == 'C') {
                        angle -= loop_common;
                        if (c.common_diff > 0) angle += (j ? -1 : 1) * (psi[2] - loop_diff);
                    }
                    if (c.common_bits > 0) angle = std::ldexp(std::round(std::ldexp(angle, c.common_bits)), -c.common_bits);
                    corr[i][j] = c.common_exact ? std::polar(1.0, angle) : cd(1, angle);
                }
                rot[i] = (corr[i][0] + corr[i][1]) / 2.0;
            }
        }
        for (int i = 0; i < 2; ++i) {
            y[i] = 0;
            for (int j = 0; j < 2; ++j) y[i] += t.path[i][j] * corr[i][j];
            const cd turn = search && !t.pilot && !c.known ? phase_search(m, i, rot[i]) : cd(1);
            d[i] = (t.pilot || c.known) ? t.sym[i] : slice_point(y[i] * turn);
            if (live_m) {
                res.err_loop += slice_count(y[i] * turn, t, i);
                res.mse_loop += std::norm(y[i] - t.sym[i]);
            }
        }

        // Gate doubtful decisions. A wrong decision reverses the sign of the
        // detector output.
        bool sure[2] = {true, true};
        for (int i = 0; i < 2; ++i) {
            const cd e = d[i] - y[i];
            if (c.gate > 0 && !t.pilot && !c.known && std::max(std::abs(e.real()), std::abs(e.imag())) > c.gate)
                sure[i] = false;
        }

        // update the common stage
        if (c.common_delay > 0) {
            double v[2][2];
            for (int i = 0; i < 2; ++i)
                for (int j = 0; j < 2; ++j)
                    v[i][j] = sure[i] ? ((d[i] - y[i]) * std::conj(t.path[i][j] * corr[i][j])).imag() / path_power[i][j]
                                      : 0;
            if (c.angle_weight > 0)
                for (int i = 0; i < 2; ++i)
                    for (int j = 0; j < 2; ++j) v[i][j] *= es / (std::norm(d[i]) + c.angle_weight * es);
            double measured[3] = {(v[0][0] + v[0][1]) / 2, (v[1][0] + v[1][1]) / 2,
                                  (v[0][0] - v[0][1] + v[1][0] - v[1][1]) / 4};
            const double gain[3] = {common_gain, common_gain, common_diff_gain};
            for (int k = 0; k < 3; ++k) {
                if (gain[k] <= 0) continue;
                if (c.common_compensate) measured[k] -= psi_issued[k] - psi[k];
                const double update = gain[k] * measured[k];
                psi_issued[k] += update;
                pending_common[((m + c.common_delay) & mask) * 3 + k] += update;
            }
        }

        // Detect the path phases. Modes A and C take the error against the
        // uncorrected output, so the path loop never sees the common stage.
        // Mode B takes it after the common stage, and both loops then
        // integrate the same error.
        double u[2][2];
        for (int i = 0; i < 2; ++i) {
            cd e;
            if (c.common_delay > 0 && c.common_mode == 'B') {
                e = d[i] - y[i];
                for (int j = 0; j < 2; ++j) {
                    t.path[i][j] *= corr[i][j];
                    t.theta[i][j] += std::arg(corr[i][j]);
                }
            } else {
                e = d[i] - t.raw[i];
            }
            for (int j = 0; j < 2; ++j) {
                t.pd[i][j] = (e * std::conj(t.path[i][j])).imag();
                t.g[i][j] = std::norm(t.path[i][j]);
                if (!sure[i]) t.pd[i][j] = 0;
                double v = t.pd[i][j] / path_power[i][j];
                if (c.angle_weight > 0) v *= es / (std::norm(d[i]) + c.angle_weight * es);
                t.z[i][j] = t.theta[i][j] + v;
                u[i][j] = v;
            }
        }

        // Update the path loop. Compensation subtracts the updates issued
        // from symbols m-D+1 to m-1, which the rotation of symbol m missed.
        double update[2][2];
        for (int i = 0; i < 2; ++i)
            for (int j = 0; j < 2; ++j) update[i][j] = u[i][j] - (c.compensate ? issued[i][j] - t.loop[i][j] : 0);
        const double pilot_scale = t.pilot ? c.pilot_mu / c.mu : 1.0;
        if (split_gains) {
            const double diff = (update[0][0] - update[0][1] + update[1][0] - update[1][1]) / 4;
            for (int i = 0; i < 2; ++i) {
                const double common = (update[i][0] + update[i][1]) / 2;
                update[i][0] = pilot_scale * (gain_common * common + gain_diff * diff);
                update[i][1] = pilot_scale * (gain_common * common - gain_diff * diff);
            }
        } else {
            for (int i = 0; i < 2; ++i)
                for (int j = 0; j < 2; ++j) update[i][j] *= t.pilot ? c.pilot_mu : c.mu;
        }
        if (c.project) {
            const double q = (update[0][0] - update[0][1] - update[1][0] + update[1][1]) / 4;
            update[0][0] -= q;
            update[0][1] += q;
            update[1][0] += q;
            update[1][1] -= q;
        }
        for (int i = 0; i < 2; ++i)
            for (int j = 0; j < 2; ++j) {
                issued[i][j] += update[i][j];
                pending[((m + c.delay) & mask) * 4 + i * 2 + j] += update[i][j];
            }
        if (c.project) {
            const double q = (t.z[0][0] - t.z[0][1] - t.z[1][0] + t.z[1][1]) / 4;
            t.z[0][0] -= q;
            t.z[0][1] += q;
            t.z[1][0] += q;
            t.z[1][1] -= q;
        }

        // fixed-lag smoother, centre k1 symbols behind the decision
        const long centre = m - k1;
        if (centre >= 0) {
            Slot &v = hist[centre & mask];
            for (int i = 0; i < 2; ++i)
                for (int j = 0; j < 2; ++j) {
                    double acc = 0, den = 0;
                    for (int a = 0; a <= 2 * k1; ++a) {
                        const long idx = centre - k1 + a;
                        if (idx < 0) continue;
                        const Slot &o = hist[idx & mask];
                        if (c.weighted) {
                            acc += h1[a] * (o.pd[i][j] + (o.theta[i][j] - v.theta[i][j]) * o.g[i][j]);
                            den += h1[a] * o.g[i][j];
                        } else {
                            acc += h1[a] * (o.z[i][j] - v.theta[i][j]);
                        }
                    }
                    v.ref[i][j] = v.theta[i][j] + (c.weighted ? acc / den : acc);
                }
            if (c.joint) joint(centre, k1, h1, false, v.ref);
            cd yr[2];
            for (int i = 0; i < 2; ++i) {
                yr[i] = 0;
                for (int j = 0; j < 2; ++j) yr[i] += v.path[i][j] * std::polar(1.0, v.ref[i][j] - v.theta[i][j]);
            }
            if (centre < total && (centre & 255) == 0) {
                if (block_errors > 64) ++res.bursts;
                block_errors = 0;
            }
            if (centre < total) {
                for (int i = 0; i < 2; ++i) {
                    const int e = slice_count(yr[i], v, i);
                    res.err_refined += e;
                    block_errors += e;
                    res.mse_refined += std::norm(yr[i] - v.sym[i]);
                }
            }

            // second pass observations from refined decisions
            if (!h2.empty()) {
                for (int i = 0; i < 2; ++i) {
                    const cd dr = v.pilot ? v.sym[i] : slice_point(yr[i]);
                    cd yl = v.path[i][0] + v.path[i][1];
                    for (int j = 0; j < 2; ++j) v.pd2[i][j] = ((dr - yl) * std::conj(v.path[i][j])).imag();
                }
                const long m2 = centre - k2;
                if (m2 >= 0 && m2 < total) {
                    Slot &o = hist[m2 & mask];
                    double ref2[2][2];
                    joint(m2, k2, h2, true, ref2);
                    for (int i = 0; i < 2; ++i) {
                        cd y2 = 0;
                        for (int j = 0; j < 2; ++j) y2 += o.path[i][j] * std::polar(1.0, ref2[i][j] - o.theta[i][j]);
                        res.err_second += slice_count(y2, o, i);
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
        else if (opt == "--compensate") c.compensate = true;
        else if (opt == "--dof-mu") {
            if (std::sscanf(next(), "%lf,%lf", &c.dof_mu_common, &c.dof_mu_diff) != 2) {
                std::fprintf(stderr, "--dof-mu wants common,differential\n");
                return 2;
            }
        } else if (opt == "--kalman") c.kalman = c.compensate = true;
        else if (opt == "--common") {
            if (std::sscanf(next(), "%d,%lf", &c.common_delay, &c.common_mu) != 2 || c.common_delay < 1) {
                std::fprintf(stderr, "--common wants delay,gain with a delay of at least 1\n");
                return 2;
            }
        } else if (opt == "--common-mode") c.common_mode = next()[0];
        else if (opt == "--common-kalman") c.common_kalman = c.common_compensate = true;
        else if (opt == "--common-diff") c.common_diff = std::atof(next());
        else if (opt == "--common-bits") c.common_bits = std::atoi(next());
        else if (opt == "--common-compensate") c.common_compensate = true;
        else if (opt == "--common-exact") c.common_exact = true;
        else if (opt == "--bps") {
            if (std::sscanf(next(), "%d,%d,%lf", &c.bps_half, &c.bps_angles, &c.bps_step) != 3) {
                std::fprintf(stderr, "--bps wants half-window,angles each side,step in rad\n");
                return 2;
            }
        } else if (opt == "--gate") c.gate = std::atof(next());
        else if (opt == "--symbols") c.symbols = std::atof(next());
        else if (opt == "--chunk") c.chunk = std::atof(next());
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

    if (c.common_mode != 'A' && c.common_mode != 'B' && c.common_mode != 'C') {
        std::fprintf(stderr, "--common-mode wants A, B or C\n");
        return 2;
    }
    if (c.common_diff > 0 && (c.common_mode != 'C' || c.common_delay < 1)) {
        std::fprintf(stderr, "--common-diff needs --common and --common-mode C\n");
        return 2;
    }
    if (c.bps_half >= 0 && c.bps_angles > 0 && c.delay <= c.bps_half) {
        std::fprintf(stderr, "--delay must exceed the search half-window, which it includes\n");
        return 2;
    }

    // Split each point into chunks with their own seeds. The first chunk
    // keeps the seed of the point, so short runs repeat earlier figures.
    std::vector<double> points;
    for (double e = c.esn0_lo; e <= c.esn0_hi + 1e-9; e += c.esn0_step) points.push_back(e);
    const long total = long(c.symbols);
    const long chunks = std::max(1L, long(std::ceil(c.symbols / c.chunk)));
    std::vector<Result> parts(points.size() * chunks);
    int threads = c.threads > 0 ? c.threads : int(std::thread::hardware_concurrency());
    std::atomic<size_t> cursor{0}, done{0};
    std::vector<std::thread> pool;
    std::printf("order %d, %.0f MBd, D %d, mu %g/%g, stages", c.order, c.baud / 1e6, c.delay, c.mu, c.pilot_mu);
    for (int s : c.stages) std::printf(" %d", s);
    if (!c.stages2.empty()) {
        std::printf(", second pass");
        for (int s : c.stages2) std::printf(" %d", s);
    }
    std::printf("%s, channel %d, %.3g symbols per point\n", c.project ? ", projected" : "", c.channel, c.symbols);
    if (c.compensate) std::printf("path loop delay-compensated\n");
    if (c.gate > 0) std::printf("detectors gated at an error of %g\n", c.gate);
    if (c.common_delay > 0)
        std::printf("common stage: delay %d, gain %g, differential gain %g, mode %c%s%s\n", c.common_delay,
                    c.common_mu, c.common_diff, c.common_mode,
                    c.common_compensate ? ", compensated" : "", c.common_exact ? ", exact rotation" : ", small angle");
    if (c.bps_half >= 0 && c.bps_angles > 0)
        std::printf("phase search: half-window %d, %d angles, step %g rad\n", c.bps_half, 2 * c.bps_angles + 1,
                    c.bps_step);
    std::fflush(stdout);
    for (int t = 0; t < threads; ++t)
        pool.emplace_back([&]() {
            for (size_t job; (job = cursor++) < parts.size();) {
                const size_t p = job / chunks, k = job % chunks;
                const long length = k + 1 < size_t(chunks) ? long(c.chunk) : total - long(c.chunk) * (chunks - 1);
                parts[job] = run_point(c, points[p], c.seed * 1000003u + p + k * 0x100000001ull, length);
                const size_t finished = ++done;
                if (finished % std::max<size_t>(1, parts.size() / 10) == 0) {
                    std::fprintf(stderr, "%zu of %zu chunks\n", finished, parts.size());
                }
            }
        });
    for (auto &t : pool) t.join();

    std::printf("%6s %10s %10s %10s %10s %9s %9s %8s\n", "Es/N0", "perfect", "in-loop", "refined", "second", "MSEloop",
                "MSEref", "errors");
    for (size_t p = 0; p < points.size(); ++p) {
        Result r;
        r.esn0 = points[p];
        for (long k = 0; k < chunks; ++k) {
            const Result &q = parts[p * chunks + k];
            r.bits += q.bits;
            r.err_perfect += q.err_perfect;
            r.err_loop += q.err_loop;
            r.err_refined += q.err_refined;
            r.err_second += q.err_second;
            r.mse_loop += q.mse_loop * q.bits;
            r.mse_refined += q.mse_refined * q.bits;
            r.bursts += q.bursts;
            r.gain_common = q.gain_common;
            r.gain_diff = q.gain_diff;
        }
        r.mse_loop /= double(r.bits);
        r.mse_refined /= double(r.bits);
        auto ber = [&](uint64_t e) { return double(e) / double(r.bits); };
        std::printf("%6.1f %10.3e %10.3e %10.3e %10.3e %9.2f %9.2f %8llu\n", r.esn0, ber(r.err_perfect),
                    ber(r.err_loop), ber(r.err_refined), ber(r.err_second), r.mse_loop, r.mse_refined,
                    (unsigned long long)r.err_refined);
        std::printf("       bursts %ld", r.bursts);
        if (c.kalman || c.common_kalman)
            std::printf(", %s gains %.3f common, %.3f differential", c.common_kalman ? "common-stage" : "path-loop",
                        r.gain_common, r.gain_diff);
        std::printf("\n");
    }
    return 0;
}
