// Model unit tests
#include <array>
#include <complex>
#include <cstdio>
#include <cstring>
#include <random>
#include <string>

#include "channel.h"
#include "common.h"
#include "transmitter.h"
#include "trm_api.h"
#include "../rx/tr_loop.h"
#include "../rx/trk_loop.h"

using namespace trm;

namespace {

int passed = 0, failed = 0;

void check(bool ok, const char *name, const std::string &detail = "") {
    if (ok) {
        ++passed;
    } else {
        ++failed;
        std::printf("  FAIL %s %s\n", name, detail.c_str());
    }
}

std::string hex(uint32_t v) {
    char text[16];
    std::snprintf(text, sizeof text, "0x%08X", v);
    return text;
}

const uint8_t CHECK_STRING[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};

void test_crc() {
    std::printf("crc\n");
    const uint32_t c32 = crc32(CHECK_STRING, 9);
    check(c32 == 0xCBF43926u, "crc32 check value", hex(c32));

    // append the FCS and confirm the residue
    uint8_t framed[13];
    std::memcpy(framed, CHECK_STRING, 9);
    for (int b = 0; b < 4; ++b) framed[9 + b] = uint8_t(c32 >> (8 * b));
    const uint32_t residue = crc32_update(CRC32_INIT, framed, 13);
    check(residue == CRC32_RESIDUE, "crc32 residue", hex(residue));

    const uint16_t c16 = crc16(CHECK_STRING, 9);
    check(c16 == 0x31C3, "crc16 check value", hex(c16));
    const uint8_t zero[2] = {0, 0};
    check(crc16(zero, 2) == 0, "crc16 idle header");

    uint32_t packed = 0;
    for (int n = 0; n < 3; ++n) packed = packed << 8 | CHECK_STRING[n];
    const uint8_t c8 = crc8_bits(packed, 24);
    uint8_t reference = 0;
    for (int n = 0; n < 3; ++n) {
        reference ^= CHECK_STRING[n];
        for (int b = 0; b < 8; ++b) reference = (reference & 0x80) ? uint8_t(reference << 1 ^ 0x07) : uint8_t(reference << 1);
    }
    check(c8 == reference, "crc8 bitwise against bytewise", hex(c8));
    uint8_t c8full = 0;
    for (int n = 0; n < 9; ++n) {
        c8full ^= CHECK_STRING[n];
        for (int b = 0; b < 8; ++b) c8full = (c8full & 0x80) ? uint8_t(c8full << 1 ^ 0x07) : uint8_t(c8full << 1);
    }
    check(c8full == 0xF4, "crc8 check value", hex(c8full));
}

void test_scrambler() {
    std::printf("scrambler\n");
    Scrambler s;
    s.load(1, 0x1234);
    check(s.state() == ((1u << 22) | (1u << 21) | 0x1234u), "scrambler load", hex(s.state()));
    const uint32_t start = s.state();
    std::vector<int> out;
    for (int n = 0; n < 2000; ++n) out.push_back(s.next());

    // the first 23 outputs are the loaded state, MSB first
    bool ok = true;
    for (int n = 0; n < 23; ++n) ok &= out[n] == int((start >> (22 - n)) & 1);
    check(ok, "scrambler sequence start");

    // every later output follows x^23 + x^18 + 1
    ok = true;
    for (int n = 0; n + 23 < int(out.size()); ++n) ok &= out[n + 23] == (out[n] ^ out[n + 5]);
    check(ok, "scrambler recurrence");

    Scrambler first, second;
    first.load(0, 0x1234);
    second.load(1, 0x1234);
    int differ = 0;
    for (int n = 0; n < 100000; ++n) differ += first.next() != second.next();
    check(differ > 45000 && differ < 55000, "streams get distinct sequences", std::to_string(differ));
}

void test_known_sequences() {
    std::printf("known sequences\n");
    for (int i = 0; i < 2; ++i) {
        std::vector<int> bits;
        for (int n = 0; n < SYNC_LEN; ++n) bits.push_back(SYNC[i][n] >> 1), bits.push_back(SYNC[i][n] & 1);
        for (int n = 0; n < TRAIN_LEN; ++n) bits.push_back(TRAIN[i][n] >> 1), bits.push_back(TRAIN[i][n] & 1);
        bool ok = true;
        for (size_t n = 0; n + 9 < bits.size(); ++n) ok &= bits[n + 9] == (bits[n] ^ bits[n + 4]);
        check(ok, "sync and training follow x^9 + x^5 + 1");
        bits.clear();
        for (int n = 0; n < PILOTS; ++n) bits.push_back(PILOT[i][n] >> 1), bits.push_back(PILOT[i][n] & 1);
        ok = true;
        for (size_t n = 0; n + 9 < bits.size(); ++n) ok &= bits[n + 9] == (bits[n] ^ bits[n + 4]);
        check(ok, "pilots follow x^9 + x^5 + 1");
    }
    check(HMASK[0] != HMASK[1], "header masks differ");
}

void test_gray() {
    std::printf("gray mapping\n");
    double power[11] = {0};
    for (int k = 2; k <= 10; ++k) {
        const Order o(k);
        bool round_trip = true, neighbours = true;
        for (int bits = 0; bits < (1 << k); ++bits) {
            int re, im;
            qam_map(o, bits, re, im);
            round_trip &= qam_slice(o, re, im) == bits;
            round_trip &= qam_slice(o, re + 0.9 * o.a, im - 0.9 * o.a) == bits;
            power[k] += double(re) * re + double(im) * im;

            // the next level on the in-phase axis differs in one bit
            if (re + 2 * o.a <= (o.levels_i - 1) * o.a)
                neighbours &= __builtin_popcount(unsigned(qam_slice(o, re + 2 * o.a, im) ^ bits)) == 1;
        }
        power[k] /= (1 << k);
        check(round_trip, ("gray round trip k=" + std::to_string(k)).c_str());
        check(neighbours, ("gray neighbours k=" + std::to_string(k)).c_str());

        // outer points clamp to the outer level
        int re, im;
        qam_map(o, (1 << k) - 1, re, im);
        check(qam_slice(o, 40000, 40000) == qam_slice(o, (o.levels_i - 1) * o.a, (o.levels_q - 1) * o.a),
              ("clamp k=" + std::to_string(k)).c_str());
    }
    int re, im;
    qam_map(Order(10), index_to_gray(31) << 5 | index_to_gray(31), re, im);
    check(re == 31744 && im == 31744, "1024-QAM outer level 31744", std::to_string(re));
    double lo = 1e30, hi = 0;
    for (int k = 2; k <= 10; ++k) lo = std::min(lo, power[k]), hi = std::max(hi, power[k]);
    check(10 * std::log10(hi / lo) < 3.1, "mean power spread across orders",
          std::to_string(10 * std::log10(hi / lo)) + " dB");
    int qre, qim;
    qpsk_point(3, qre, qim);
    check(qre == 16384 && qim == 16384, "QPSK bit 1 is positive");
}

void test_frame() {
    std::printf("frame fields\n");
    for (int k = 2; k <= 10; ++k) {
        TrafficSource source(k, 64, 1518, Traffic::random);
        Encapsulator link(source, k + 100, 0.05);
        Framer framer(link, k, 7);
        framer.next();
        const FrameSymbols f = framer.next();
        const std::string tag = " k=" + std::to_string(k);
        check(B_K[k] == PAYLOAD_SYMBOLS * k / 8 && N_K[k] == B_K[k] - 4 &&
                  P_K[k] == PAYLOAD_SYMBOLS * k - 8 * B_K[k],
              ("byte counts" + tag).c_str());
        check(int(f.bytes[0].size()) == N_K[k], ("payload bytes" + tag).c_str());
        check(int(f.bits[0].size()) == PAYLOAD_SYMBOLS * k, ("payload bits" + tag).c_str());
        if (k == 10) check(P_K[10] == 4 && N_K[10] == 4878, "1024-QAM pads 4 bits");

        for (int i = 0; i < 2; ++i) {
            // descramble, then check bytes, CRC and pad
            std::vector<uint8_t> bits = f.bits[i];
            Scrambler s;
            s.load(i, f.counter);
            for (auto &b : bits) b ^= uint8_t(s.next());
            std::vector<uint8_t> bytes(B_K[k]);
            for (int n = 0; n < B_K[k]; ++n)
                for (int b = 0; b < 8; ++b) bytes[n] = uint8_t(bytes[n] << 1 | bits[8 * n + b]);
            const bool same = std::equal(f.bytes[i].begin(), f.bytes[i].end(), bytes.begin());
            const uint32_t crc = crc32(bytes.data(), N_K[k]);
            uint32_t sent = 0;
            for (int b = 0; b < 4; ++b) sent |= uint32_t(bytes[N_K[k] + b]) << (8 * b);
            bool pad = true;
            for (int n = 8 * B_K[k]; n < int(bits.size()); ++n) pad &= bits[n] == 0;
            check(same && crc == sent && pad, ("payload, CRC and pad" + tag + " stream " + std::to_string(i)).c_str());

            // pilots, sync and header positions
            int pilots = 0, payload = 0;
            bool pilot_ok = true;
            for (int n = PAYLOAD_START; n < FRAME_LEN; ++n) {
                if (n % BLOCK_LEN == 0) {
                    int re, im;
                    qpsk_point(PILOT[i][pilots], re, im);
                    pilot_ok &= f.re[i][n] == re && f.im[i][n] == im;
                    ++pilots;
                } else {
                    ++payload;
                }
            }
            check(pilots == PILOTS && payload == PAYLOAD_SYMBOLS && pilot_ok, ("pilot positions" + tag).c_str());
            int re, im;
            qpsk_point(SYNC[i][0], re, im);
            check(f.re[i][0] == re && f.im[i][0] == im, ("sync position" + tag).c_str());
            qpsk_point(TRAIN[i][0], re, im);
            check(f.re[i][TRAIN_START] == re && f.im[i][TRAIN_START] == im, ("training position" + tag).c_str());

            uint32_t header = 0;
            for (int n = 0; n < HEADER_LEN; ++n)
                header = header << 2 | uint32_t((f.re[i][HEADER_START + n] > 0) << 1 | (f.im[i][HEADER_START + n] > 0));
            header ^= HMASK[i];
            check(header >> 28 == uint32_t(k) && (header >> 24 & 15) == uint32_t(k) && (header >> 8 & 0xFFFF) == 1 &&
                      crc8_bits(header >> 8, 24) == (header & 0xFF),
                  ("header" + tag).c_str(), hex(header));
        }
    }
}

void test_gfp() {
    std::printf("encapsulation\n");
    TrafficSource source(99, 64, 1518, Traffic::mixed);
    Encapsulator link(source, 5, 0.2);
    Delineator rx;
    for (int n = 0; n < 300000; ++n) rx.push(link.next_byte());
    const auto &sent = link.sent();
    bool match = rx.frames.size() + 3 >= sent.size() && !rx.frames.empty();
    size_t offset = 0;
    while (match && offset < sent.size() && sent[offset] != rx.frames[0]) ++offset;
    for (size_t n = 0; match && n < rx.frames.size(); ++n) match &= rx.frames[n] == sent[n + offset];
    check(match && offset <= 1, "gfp round trip",
          std::to_string(rx.frames.size()) + " of " + std::to_string(sent.size()) + ", offset " + std::to_string(offset));
    check(rx.fcs_drops == 0, "gfp no FCS drops");

    // an error inside one frame drops exactly that frame
    TrafficSource source2(7, 64, 300, Traffic::random);
    Encapsulator link2(source2, 6, 0.0);
    Delineator rx2;
    std::vector<uint8_t> bytes;
    for (int n = 0; n < 20000; ++n) bytes.push_back(link2.next_byte());
    size_t position = 0;
    for (int f = 0; f < 10; ++f) position += 4 + link2.sent()[f].size();
    bytes[position + 4 + 20] ^= 0x10;
    for (uint8_t b : bytes) rx2.push(b);
    check(rx2.fcs_drops == 1, "gfp FCS error dropped", std::to_string(rx2.fcs_drops));
    bool rest = true;
    for (size_t n = 0, m = 1; n < rx2.frames.size(); ++n, ++m) {
        if (m == 10) ++m;
        rest &= rx2.frames[n] == link2.sent()[m];
    }
    check(rest, "gfp other frames kept");

    // a header error returns to HUNT and the stream recovers
    Delineator rx3;
    std::vector<uint8_t> copy = bytes;
    copy[position + 4] ^= 0xFF;
    copy[position + 1] ^= 0x01;
    for (uint8_t b : copy) rx3.push(b);
    check(rx3.frames.size() + 4 >= rx2.frames.size() && rx3.frames.size() < rx2.frames.size() + 1,
          "gfp header error recovery", std::to_string(rx3.frames.size()));
}

void test_channel() {
    std::printf("channel\n");
    ChannelConfig config;
    config.linewidth_hz = 0;
    config.es_n0_db = 30;
    config.backoff_db = 12;
    config.symbol_energy = 0.5;
    int index = 0;
    Channel quiet(config, [&](cd &s0, cd &s1) {
        s0 = 0;
        s1 = 0;
        ++index;
    });
    double sum = 0;
    const int count = 200000;
    for (int n = 0; n < count; ++n) {
        const AdcSample s = quiet.next(0);
        sum += s.re * s.re + s.im * s.im;
    }
    const double measured = sum / count / (quiet.gain() * quiet.gain());
    const double expected = 2 * 0.5 / 1000;
    check(std::fabs(measured / expected - 1) < 0.02, "AWGN level", std::to_string(measured / expected));

    // Wiener phase increments through a constant symbol
    config.linewidth_hz = 3000;
    config.es_n0_db = 200;
    Channel phase(config, [](cd &s0, cd &s1) {
        s0 = cd(0.5, 0);
        s1 = 0;
    });
    // sample on the symbol grid, where the interpolated transmit phase is exact
    double previous = 0, acc = 0;
    int used = 0;
    phase.next(0);
    for (int n = 0; n < 200000; ++n) {
        phase.next(0);
        const AdcSample s = phase.next(0);
        const double angle = std::arg(cd(s.re, s.im));
        if (n > 100) {
            double d = angle - previous;
            while (d > M_PI) d -= 2 * M_PI;
            while (d < -M_PI) d += 2 * M_PI;
            acc += d * d;
            ++used;
        }
        previous = angle;
    }
    const double per_sample = acc / used;
    const double wiener = 2 * 2 * M_PI * 3000 * 40e-9;
    check(std::fabs(per_sample / wiener - 1) < 0.1, "Wiener increment variance", std::to_string(per_sample / wiener));

    // ADC clock offset and lost cycles
    config.adc_ppm[1] = 100;
    Channel clocks(config, [](cd &s0, cd &s1) { s0 = s1 = 0; });
    int64_t last[2] = {0, 0};
    for (int n = 0; n < 100000; ++n) last[0] = clocks.next(0).edge_ps, last[1] = clocks.next(1).edge_ps;
    const double ratio = double(last[0]) / double(last[1]);
    check(std::fabs(ratio - 1.0001) < 2e-6, "ADC clock offset", std::to_string(ratio));

    Channel faults(config, [](cd &s0, cd &s1) { s0 = s1 = 0; });
    faults.add_fault(0, LostCycles{1000000, 2});
    faults.add_fault(0, ClockStop{2000000, 500000, 3000, 0});
    int64_t previous_edge = 0, biggest = 0, lost_gap = 0;
    for (int n = 0; n < 200; ++n) {
        const int64_t edge = faults.next(0).edge_ps;
        if (n > 0) {
            const int64_t gap = edge - previous_edge;
            if (gap > 400000) biggest = gap;
            else if (gap > 30000) lost_gap = gap;
        }
        previous_edge = edge;
    }
    check(lost_gap == 60000, "lost DCO cycles", std::to_string(lost_gap));
    check(biggest > 500000 && biggest < 525000, "clock stop gap", std::to_string(biggest));

    // A stop from time 0 holds back the first edge
    Channel absent(config, [](cd &s0, cd &s1) { s0 = s1 = 0; });
    absent.add_fault(1, ClockStop{0, 400000000, 1234, 0});
    const int64_t first_edge = absent.next(1).edge_ps;
    check(first_edge == 400001234, "clock stop from time 0", std::to_string(first_edge));
}

// Sampling phase: an ADC half a symbol late sees the samples of one on the symbol instants, one edge on
void test_sampling_phase() {
    std::printf("sampling phase\n");
    ChannelConfig config;
    config.linewidth_hz = 0;
    config.es_n0_db = 200;
    config.symbol_energy = 2;
    auto source = [](uint64_t seed) {
        return [rng = Rng(seed)](cd &s0, cd &s1) mutable {
            s0 = cd(rng.next() & 1 ? 1 : -1, rng.next() & 1 ? 1 : -1);
            s1 = cd(rng.next() & 1 ? 1 : -1, rng.next() & 1 ? 1 : -1);
        };
    };
    Channel on_time(config, source(5));
    config.adc_phase[0] = 0.125;
    config.adc_phase[1] = 0.5;
    Channel shifted(config, source(5));

    const int64_t first[2] = {shifted.next(0).edge_ps, shifted.next(1).edge_ps};
    check(first[0] == 5000 && first[1] == 20000, "first DCO edges at 1/8 and 1/2 symbol",
          std::to_string(first[0]) + " and " + std::to_string(first[1]) + " ps");

    // Skip the on-time samples of 0 and 20 ns, as the edge check took the shifted one of 20 ns
    on_time.next(1);
    on_time.next(1);
    double worst = 0, power = 0;
    for (int n = 0; n < 2000; ++n) {
        const AdcSample a = on_time.next(1), b = shifted.next(1);
        worst = std::max(worst, std::abs(cd(a.re - b.re, a.im - b.im)));
        power += a.re * a.re + a.im * a.im;
    }
    check(worst < 1e-6 && power > 2000 * 1e4, "half a symbol late equals one edge on", std::to_string(worst));
}

// Matched-filter the ADC samples at known timing and fit the 2x2 channel
double link_snr_db(double es_n0_db, int matrix) {
    ChannelConfig config;
    config.short_hop = true;
    config.matrix = matrix;
    config.linewidth_hz = 0;
    config.es_n0_db = es_n0_db;
    const Order o(8);
    const double a = double(o.a) / 32768;
    config.symbol_energy = a * a * 2 * (o.levels_i * o.levels_i - 1) / 3.0;
    TrafficSource source(1, 64, 1518, Traffic::random);
    Encapsulator link(source, 2, 0.05);
    Framer framer(link, 8, 3);
    FrameSymbols frame;
    int cursor = FRAME_LEN;
    std::vector<cd> sent[2];
    Channel channel(config, [&](cd &s0, cd &s1) {
        if (cursor == FRAME_LEN) frame = framer.next(), cursor = 0;
        s0 = cd(frame.re[0][cursor], frame.im[0][cursor]) / 32768.0;
        s1 = cd(frame.re[1][cursor], frame.im[1][cursor]) / 32768.0;
        sent[0].push_back(s0);
        sent[1].push_back(s1);
        ++cursor;
    });
    const int symbols = 6000;
    std::vector<cd> samples[2];
    for (int n = 0; n < 2 * symbols + MF_TAPS; ++n)
        for (int j = 0; j < 2; ++j) {
            const AdcSample s = channel.next(j);
            const int vi = s.i_code >= 2048 ? s.i_code - 4096 : s.i_code;
            const int vq = s.q_code >= 2048 ? s.q_code - 4096 : s.q_code;
            samples[j].push_back(cd(vi, vq));
        }

    // least-squares fit of each stream from both chains
    double error = 0, power = 0;
    for (int i = 0; i < 2; ++i) {
        std::vector<std::array<cd, 2>> x;
        std::vector<cd> target;
        for (int m = 100; m < symbols - 100; ++m) {
            std::array<cd, 2> v;
            for (int j = 0; j < 2; ++j) {
                // Filter the four samples around the symbol and interpolate at mu = 0
                double re[4], im[4];
                for (int k = 0; k < 4; ++k) {
                    cd acc = 0;
                    for (int t = 0; t < MF_TAPS; ++t)
                        acc += double(MF_COEF[t]) * samples[j][2 * m + k - 1 + (MF_TAPS - 1) / 2 - t];
                    re[k] = acc.real();
                    im[k] = acc.imag();
                }
                v[j] = cd(TimingRecovery<Float>::interpolate(re, 0), TimingRecovery<Float>::interpolate(im, 0));
            }
            x.push_back(v);
            target.push_back(sent[i][m]);
        }
        cd g[2][2] = {{0, 0}, {0, 0}}, b[2] = {0, 0};
        for (size_t n = 0; n < x.size(); ++n)
            for (int p = 0; p < 2; ++p) {
                b[p] += std::conj(x[n][p]) * target[n];
                for (int q = 0; q < 2; ++q) g[p][q] += std::conj(x[n][p]) * x[n][q];
            }
        const cd det = g[0][0] * g[1][1] - g[0][1] * g[1][0];
        const cd w0 = (g[1][1] * b[0] - g[0][1] * b[1]) / det;
        const cd w1 = (g[0][0] * b[1] - g[1][0] * b[0]) / det;
        for (size_t n = 0; n < x.size(); ++n) {
            error += std::norm(w0 * x[n][0] + w1 * x[n][1] - target[n]);
            power += std::norm(target[n]);
        }
    }
    return 10 * std::log10(power / error);
}

// Kernel weights of x[-1] to x[2] straight from the fractions of the parameter header
std::array<double, 4> kernel_weights(double mu) {
    const double a = TR_KERNEL_A / 32.0, b = TR_KERNEL_B / 32.0, d = TR_KERNEL_D / 32.0, f = TR_KERNEL_F / 32.0;
    const double v = mu - 0.5;
    const double c0[4] = {a, 0.5 - a, 0.5 - a, a};
    const double c1[4] = {-d, 3 * d - 1, 1 - 3 * d, d};
    const double c2[4] = {b, -b, -b, b};
    const double c3[4] = {-f, 3 * f, -3 * f, f};
    std::array<double, 4> w{};
    for (int k = 0; k < 4; ++k) w[k] = c0[k] + v * (c1[k] + v * (c2[k] + v * c3[k]));
    return w;
}

void test_interpolator() {
    std::printf("interpolator\n");

    // Impulse responses of the floating-point model against the kernel
    double worst = 0;
    for (int step = 0; step <= 64; ++step) {
        const double mu = step / 64.0;
        const std::array<double, 4> w = kernel_weights(mu);
        for (int k = 0; k < 4; ++k) {
            double x[4] = {0, 0, 0, 0};
            x[k] = 1;
            const double y = TimingRecovery<Float>::interpolate(x, mu * (1 << TR_MU_BITS));
            worst = std::max(worst, std::fabs(y - w[k]));
        }
    }
    check(worst < 1e-12, "kernel weights", std::to_string(worst));

    // Constants and ramps pass unchanged
    double ramp = 0;
    for (int step = 0; step < 16; ++step) {
        const double mu = step / 16.0;
        double flat[4] = {7, 7, 7, 7}, line[4] = {-1, 0, 1, 2};
        ramp = std::max(ramp, std::fabs(TimingRecovery<Float>::interpolate(flat, mu * (1 << TR_MU_BITS)) - 7));
        ramp = std::max(ramp, std::fabs(TimingRecovery<Float>::interpolate(line, mu * (1 << TR_MU_BITS)) - mu));
    }
    check(ramp < 1e-12, "constant and ramp", std::to_string(ramp));

    // Fixed point within one LSB of the exact kernel for points within MF_PEAK
    std::mt19937 rng(5);
    std::uniform_int_distribution<int> sample(-MF_PEAK, MF_PEAK), phase(0, (1 << TR_MU_BITS) - 1);
    double error = 0;
    for (int trial = 0; trial < 200000; ++trial) {
        int64_t xi[4];
        double xf[4];
        for (int k = 0; k < 4; ++k) xf[k] = double(xi[k] = trial % 7 == 0 ? (k % 2 ? -MF_PEAK : MF_PEAK) : sample(rng));
        const int mu = trial % 5 == 0 ? (trial / 5) % 2 * ((1 << TR_MU_BITS) - 1) : phase(rng);
        error = std::max(error, std::fabs(double(TimingRecovery<Fixed>::interpolate(xi, mu)) -
                                          TimingRecovery<Float>::interpolate(xf, mu)));
    }
    check(error <= 1.0, "fixed point against the exact kernel", std::to_string(error) + " LSB");
    std::printf("  fixed point within %.3f LSB of the exact kernel\n", error);
}

void test_link() {
    std::printf("link through the ADC\n");
    const double clean = link_snr_db(80, 0);
    check(clean > 44, "self-ISI and quantization floor", std::to_string(clean) + " dB");
    std::printf("  floor %.1f dB\n", clean);
    const double noisy = link_snr_db(30, 0);
    check(std::fabs(noisy - 30) < 0.7, "Es/N0 after matched filter, orthogonal", std::to_string(noisy) + " dB");
    std::printf("  30 dB gives %.2f dB (orthogonal)\n", noisy);
    const double skewed = link_snr_db(30, 1);
    std::printf("  30 dB gives %.2f dB (non-ideal)\n", skewed);
    check(skewed < noisy && skewed > 22, "Es/N0 after matched filter, non-ideal", std::to_string(skewed) + " dB");
}

void test_api() {
    std::printf("interface\n");
    void *s = trm_create(1, 8, 0, 3);
    int i, q;
    long long edge;
    int peak = 0;
    for (int n = 0; n < 20000; ++n) {
        trm_adc_next(s, n & 1, &i, &q, &edge);
        const int vi = i >= 2048 ? i - 4096 : i;
        peak = std::max(peak, std::abs(vi));
    }
    check(peak > 600 && peak < 2048, "ADC codes within range", std::to_string(peak));
    check(trm_sent_count(s) > 0 && trm_sent_length(s, 0) >= 64, "sent frames recorded");
    check(trm_rx_run(s, 0) == 0 && std::strlen(trm_rx_missing()) == 0, "receiver runs with every unit present",
          trm_rx_missing());
    trm_destroy(s);
}

// Run the fast stage in its offset form and, beside it, the compensated loop of each degree of
// freedom that it stands for, on random measurements and path loop phases
void test_fast_stage_form() {
    std::printf("fast stage\n");
    std::mt19937_64 rng(5);
    std::uniform_real_distribution<double> uniform(-1, 1);
    for (const int dc : {2, 3}) {
        TrkFast<Float> fast(dc);
        const double gain[FAST_DOF] = {0.5, 0.5, 0.25};
        const int length = 400;

        // Path loop phases L(k) of each degree of freedom in 2^-16 rad, a random walk from
        // symbol dc on (the path loop holds phase 0 for its first D symbols)
        std::vector<std::array<double, FAST_DOF>> path(length + dc + 1);
        for (size_t k = dc; k < path.size(); ++k)
            for (int x = 0; x < FAST_DOF; ++x) path[k][x] = path[k - 1][x] + 300 * uniform(rng);

        std::vector<std::array<double, FAST_DOF>> applied(length + dc, std::array<double, FAST_DOF>{});
        std::array<double, FAST_DOF> issued{};
        double worst = 0;
        for (int m = 0; m < length; ++m) {
            const std::array<double, 4> angle = fast.angles();
            for (int i = 0; i < 2; ++i)
                for (int j = 0; j < 2; ++j) {
                    const double own = applied[m][i] + (j ? -1 : 1) * applied[m][2];
                    const double loop = path[m][i] + (j ? -1 : 1) * path[m][2];
                    worst = std::max(worst, std::fabs(angle[2 * i + j] - (own - loop) / 256));
                }

            const bool update = (m % 7) != 3;
            TrkFast<Float>::Triple measured, last, flight;
            for (int x = 0; x < FAST_DOF; ++x) {
                measured[x] = 2000 * uniform(rng);
                last[x] = path[m + dc][x] - path[m + dc - 1][x];
                flight[x] = path[m + dc - 1][x] - path[m][x];
                if (update) issued[x] += gain[x] * (applied[m][x] + measured[x] - issued[x]);
                applied[m + dc][x] = issued[x];
            }
            fast.update(measured, update, last, flight);
        }
        check(worst < 1e-6, ("fast stage offsets follow the compensated loops, dc " + std::to_string(dc)).c_str(),
              std::to_string(worst));
    }
}

// Path outputs of a 16-QAM stream pair under four Wiener oscillators, with a jump of the first
// transmit oscillator, through the tracker loop in both arithmetics
template <class N>
struct TrackerRun {
    std::vector<std::array<Cpx<N>, 2>> point;
    std::vector<std::array<double, 4>> angle;
    std::vector<std::array<double, 4>> phase;
    int wrong = 0;
};

template <class N>
TrackerRun<N> run_tracker(int delay, int fast_delay, int length, int jump_at, double jump, double offset_hz = 0) {
    std::mt19937_64 rng(11);
    std::normal_distribution<double> normal;
    std::uniform_int_distribution<int> level(0, 3), bit(0, 1);
    TrkLoop<N> loop(delay, fast_delay);
    LoopGains gains;
    gains.ki = 13;
    gains.est_shift = 1;
    double tx[2] = {0, 0}, rx[2] = {0, 0};
    const double step = std::sqrt(2 * M_PI * 300 / 50e6), noise = 300;
    TrackerRun<N> run;
    for (int n = 0; n < length; ++n) {
        // Share the carrier offset out as 1/4, 2/4, 3/4 and 4/4 over tx0, tx1, rx0 and rx1
        for (int k = 0; k < 2; ++k) {
            tx[k] += step * normal(rng) + 2 * M_PI * offset_hz * (k + 1) / 4 / 50e6;
            rx[k] += step * normal(rng) + 2 * M_PI * offset_hz * (k + 3) / 4 / 50e6;
        }
        if (n == jump_at) tx[0] += jump;

        SymbolTag tag;
        tag.frame = true;
        tag.update = true;
        tag.order = 4;
        tag.known = n % 32 == 0;
        double sent[2][2];
        for (int i = 0; i < 2; ++i) {
            if (tag.known) {
                const int b_re = bit(rng), b_im = bit(rng);
                tag.ref_bits |= unsigned(b_re << 1 | b_im) << (2 * i);
                sent[i][0] = b_re ? 16384 : -16384;
                sent[i][1] = b_im ? 16384 : -16384;
            } else {
                sent[i][0] = (2 * level(rng) - 3) * 8192;
                sent[i][1] = (2 * level(rng) - 3) * 8192;
            }
        }
        // Orthogonal line-of-sight channel x_j = sum_k h_jk exp(j (tx_k - rx_j)) s_k, and its
        // inverse w per path, so that each path also carries the other stream as in the receiver
        const std::complex<double> h[2][2] = {{1, {0, 1}}, {{0, 1}, 1}};
        std::complex<double> x[2];
        for (int j = 0; j < 2; ++j) {
            x[j] = {noise * normal(rng), noise * normal(rng)};
            for (int k = 0; k < 2; ++k)
                x[j] += h[j][k] / std::sqrt(2.0) * std::polar(1.0, tx[k] - rx[j]) *
                        std::complex<double>(sent[k][0], sent[k][1]);
        }
        std::array<Cpx<N>, 4> p;
        for (int path = 0; path < 4; ++path) {
            const int i = path >> 1, j = path & 1;
            const std::complex<double> w = (i == j ? std::complex<double>(1) : std::complex<double>(0, -1)) / std::sqrt(2.0);
            const std::complex<double> value = w * x[j];
            p[path] = {N::lit(std::round(value.real())), N::lit(std::round(value.imag()))};
        }
        const LoopOutput<N> out = loop.step(p, tag, gains);
        run.point.push_back(out.point);
        std::array<double, 4> angle, phase;
        for (int path = 0; path < 4; ++path) {
            angle[path] = N::real(out.angle[path]);
            phase[path] = N::real(out.phase[path]);
        }
        run.angle.push_back(angle);
        run.phase.push_back(phase);
        for (int i = 0; i < 2; ++i)
            if (!tag.known && (N::real(out.point[i].re) != sent[i][0] || N::real(out.point[i].im) != sent[i][1]))
                ++run.wrong;
    }
    return run;
}

void test_tracker_loop() {
    std::printf("tracker loop\n");
    const int length = 20000, jump_at = 12000;
    for (const bool short_hop : {false, true}) {
        const int delay = short_hop ? TRACK_DELAY_SHORT : TRACK_DELAY_LONG;
        const int fast_delay = short_hop ? FAST_DELAY_SHORT : FAST_DELAY_LONG;
        const std::string tag = short_hop ? ", short-hop delays" : ", long-hop delays";
        const TrackerRun<Fixed> fixed = run_tracker<Fixed>(delay, fast_delay, length, jump_at, 0.15);
        const TrackerRun<Float> floating = run_tracker<Float>(delay, fast_delay, length, jump_at, 0.15);
        check(fixed.wrong == 0 && floating.wrong == 0, ("16-QAM decisions under phase noise" + tag).c_str(),
              std::to_string(fixed.wrong) + " and " + std::to_string(floating.wrong) + " wrong");

        // Fixed and floating point agree on the decisions, angles and path phases
        int differ = 0;
        double angle_gap = 0, phase_gap = 0;
        for (int n = 0; n < length; ++n) {
            for (int i = 0; i < 2; ++i)
                differ += fixed.point[n][i].re != Fixed::value(floating.point[n][i].re) ||
                          fixed.point[n][i].im != Fixed::value(floating.point[n][i].im);
            for (int path = 0; path < 4; ++path) {
                angle_gap = std::max(angle_gap, std::fabs(fixed.angle[n][path] - floating.angle[n][path]));
                double gap = std::fabs(fixed.phase[n][path] - floating.phase[n][path]);
                gap = std::min(gap, 65536 - gap);
                phase_gap = std::max(phase_gap, gap);
            }
        }
        check(differ == 0, ("fixed and floating decisions equal" + tag).c_str(), std::to_string(differ));
        std::printf("  %s: angles differ by %.2f LSB at most, path phases by %.1f LSB of 16 bits\n",
                    short_hop ? "short-hop" : "long-hop", angle_gap, phase_gap);
        check(angle_gap <= 2, ("fixed and floating angles within 2 LSB" + tag).c_str(), std::to_string(angle_gap));
        check(phase_gap <= 64, ("fixed and floating path phases within 64 LSB of 16 bits" + tag).c_str(),
              std::to_string(phase_gap));

        // The fast stage takes the jump of 0.15 rad (38.4 LSB) on both paths of stream 0 within a
        // few symbols, before the path loop has seen it, and hands it over to the path loop
        auto mean_angle = [&](int first, int last, int path_a, int path_b) {
            double sum = 0;
            for (int n = first; n <= last; ++n) sum += fixed.angle[n][path_a] + fixed.angle[n][path_b];
            return sum / (2 * (last - first + 1));
        };
        const double taken = mean_angle(jump_at + fast_delay + 1, jump_at + delay - 1, 0, 1);
        const double other = mean_angle(jump_at + fast_delay + 1, jump_at + delay - 1, 2, 3);
        check(std::fabs(taken + 38.4) < 12 && std::fabs(other) < 12, ("fast stage takes a common phase jump" + tag).c_str(),
              std::to_string(taken) + " and " + std::to_string(other) + " LSB");
        const double handed = mean_angle(jump_at + 100, jump_at + 400, 0, 1);
        check(std::fabs(handed) < 3, ("path loop takes over the jump" + tag).c_str(), std::to_string(handed) + " LSB");
        std::printf("  jump of -38.4 LSB: %.1f LSB on stream 0 and %.1f on stream 1 before the path loop, %.1f after\n",
                    taken, other, handed);

        // A carrier offset of 30 kHz is a phase ramp on every path. The integrators take it over,
        // so neither the fast stage nor the decisions lag behind it.
        const TrackerRun<Fixed> ramp = run_tracker<Fixed>(delay, fast_delay, length, length, 0, 30e3);
        double lag = 0;
        for (int path = 0; path < 4; ++path) {
            double mean = 0;
            for (int n = length / 2; n < length; ++n) mean += ramp.angle[n][path] / (length - length / 2);
            lag = std::max(lag, std::fabs(mean));
        }
        check(ramp.wrong == 0 && lag < 1, ("30 kHz carrier offset followed" + tag).c_str(),
              std::to_string(ramp.wrong) + " wrong, mean angle up to " + std::to_string(lag) + " LSB");
    }
}

}  // namespace

int main() {
    test_crc();
    test_scrambler();
    test_known_sequences();
    test_gray();
    test_frame();
    test_gfp();
    test_channel();
    test_sampling_phase();
    test_interpolator();
    test_link();
    test_api();
    test_fast_stage_form();
    test_tracker_loop();
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
