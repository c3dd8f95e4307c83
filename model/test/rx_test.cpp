// End-to-end receiver tests
#include <cstdio>
#include <string>
#include <vector>

#include "trm_api.h"

namespace {

int passed = 0, failed = 0;

void check(bool ok, const std::string &name, const std::string &detail = "") {
    if (ok) {
        ++passed;
        std::printf("  pass %s %s\n", name.c_str(), detail.c_str());
    } else {
        ++failed;
        std::printf("  FAIL %s %s\n", name.c_str(), detail.c_str());
    }
}

struct Case {
    const char *name;
    int short_hop, order;
    double es_n0_db, linewidth_hz, run_ms;
    double carrier_hz = 0;
    int settle_frames = 0;
};

std::vector<uint8_t> sent_frame(void *s, int n) {
    std::vector<uint8_t> bytes(trm_sent_length(s, n));
    for (size_t k = 0; k < bytes.size(); ++k) bytes[k] = uint8_t(trm_sent_byte(s, n, int(k)));
    return bytes;
}

std::vector<uint8_t> delivered_frame(void *s, int n) {
    std::vector<uint8_t> bytes(trm_rx_frame_length(s, n));
    for (size_t k = 0; k < bytes.size(); ++k) bytes[k] = uint8_t(trm_rx_frame_byte(s, n, int(k)));
    return bytes;
}

// Customer frames a radio frame of this order can hold, at the shortest length
int frames_per_radio_frame(int order) {
    static const int payload_bytes[11] = {0, 0, 972, 1460, 1949, 2437, 2925, 3413, 3902, 4390, 4878};
    return 2 * payload_bytes[order] / 68 + 1;
}

void run_case(const Case &c) {
    std::printf("%s: %s, %d bits per symbol, %.0f dB, %.0f Hz, %.1f ms, carrier offset %.0f kHz\n", c.name,
                c.short_hop ? "short-hop" : "long-hop", c.order, c.es_n0_db, c.linewidth_hz, c.run_ms,
                c.carrier_hz / 1e3);
    void *s = trm_create(c.short_hop, c.order, 0, 7);
    trm_set_noise(s, c.es_n0_db, c.linewidth_hz);

    // Share the offset out as 1/4, 2/4, 3/4 and 4/4 over the transmit and receive oscillators
    for (int osc = 0; osc < 4; ++osc) trm_set_carrier_offset(s, osc, c.carrier_hz * (osc + 1) / 4);

    // Pull the ADC samples of both chains in time order, running the receiver as they come
    const double sample_ps = c.short_hop ? 10000 : 20000;
    const long long samples = (long long)(c.run_ms * 1e9 / sample_ps);
    int i_code, q_code;
    long long edge[2] = {0, 0};
    const long long step = samples / 8;
    bool settled = c.settle_frames == 0;
    long long crc_base = 0, drops_base = 0, aborts_base = 0;
    int delivered_base = 0;
    for (long long n = 0; n < samples; ++n) {
        for (int chain = 0; chain < 2; ++chain) trm_adc_next(s, chain, &i_code, &q_code, &edge[chain]);
        if ((n + 1) % step == 0) {
            if (trm_rx_run(s, 0) != 0) {
                check(false, "receiver runs", trm_rx_missing());
                trm_destroy(s);
                return;
            }
            std::printf("  %.2f ms: locks %lld, radio frames %lld, customer frames %d\n", edge[0] * 1e-9,
                        trm_rx_counter(s, TRM_COUNT_FRAME_LOCKS), trm_rx_counter(s, TRM_COUNT_RADIO_FRAMES),
                        trm_rx_frames(s));

            // Check from here on once the first radio frames have passed
            if (!settled && trm_rx_counter(s, TRM_COUNT_RADIO_FRAMES) >= c.settle_frames) {
                settled = true;
                crc_base = trm_rx_counter(s, TRM_COUNT_CRC_ERRORS);
                drops_base = trm_rx_counter(s, TRM_COUNT_FCS_DROPS);
                aborts_base = trm_rx_counter(s, TRM_COUNT_ABORTS);
                delivered_base = trm_rx_frames(s);
                std::printf("  checked from here on: %lld radio CRC errors and %d customer frames before\n", crc_base,
                            delivered_base);
            }
        }
    }
    if (c.settle_frames > 0) check(settled, "first radio frames passed", std::to_string(c.settle_frames) + " wanted");

    // Lock and radio CRCs
    const long long locks = trm_rx_counter(s, TRM_COUNT_FRAME_LOCKS);
    const long long radio_frames = trm_rx_counter(s, TRM_COUNT_RADIO_FRAMES);
    const long long crc_errors = trm_rx_counter(s, TRM_COUNT_CRC_ERRORS) - crc_base;
    check(locks == 1, "frame lock once", std::to_string(locks));
    check(radio_frames >= 8, "radio frames deframed", std::to_string(radio_frames));
    check(crc_errors == 0, "no radio CRC error after lock", std::to_string(crc_errors));

    // Every customer frame after the first delivered one arrives whole and in order
    const int delivered = trm_rx_frames(s) - delivered_base;
    const int sent = trm_sent_count(s);
    int first = -1;
    if (delivered > 0) {
        const std::vector<uint8_t> head = delivered_frame(s, delivered_base);
        for (int n = 0; n < sent && first < 0; ++n)
            if (sent_frame(s, n) == head) first = n;
    }
    int same = 0;
    for (int n = 0; first >= 0 && n < delivered && first + n < sent; ++n)
        if (delivered_frame(s, delivered_base + n) == sent_frame(s, first + n)) ++same;
    check(first >= 0 && same == delivered, "delivered frames match the sent ones in order",
          std::to_string(same) + " of " + std::to_string(delivered) + ", first is sent frame " + std::to_string(first));
    const int in_flight = sent - first - delivered;
    check(first >= 0 && in_flight >= 0 && in_flight <= 3 * frames_per_radio_frame(c.order),
          "no customer frame lost after the first", std::to_string(in_flight) + " still in flight");
    const long long drops = trm_rx_counter(s, TRM_COUNT_FCS_DROPS) - drops_base;
    const long long aborts = trm_rx_counter(s, TRM_COUNT_ABORTS) - aborts_base;
    check(drops == 0 && aborts == 0, "no FCS drop or abort", std::to_string(drops) + " drops, " +
          std::to_string(aborts) + " aborts");

    // Probes are filled and agree with the counters
    const long long bytes = trm_rx_counter(s, TRM_COUNT_PAYLOAD_BYTES);
    check(trm_rx_count(s, TRM_PROBE_PAYLOAD) == bytes && bytes > 0, "payload probe holds every link byte",
          std::to_string(bytes));
    const int refined = trm_rx_count(s, TRM_PROBE_REFINED);
    check(trm_rx_count(s, TRM_PROBE_DECISION) == refined && trm_rx_count(s, TRM_PROBE_EQ_IN) >= refined &&
              refined > 0 && trm_rx_count(s, TRM_PROBE_TR0) >= trm_rx_count(s, TRM_PROBE_EQ_IN),
          "probe counts follow the chain", std::to_string(refined) + " refined symbols");
    trm_destroy(s);
}

}  // namespace

int main(int argc, char **argv) {
    const std::vector<Case> cases = {
        {"clean", 0, 4, 40, 0, 5},
        {"four 300 Hz oscillators", 0, 4, 36, 300, 5},
        {"short-hop, four 300 Hz oscillators", 1, 6, 40, 300, 4},
        {"short-hop, 30 kHz carrier offset", 1, 8, 40, 0, 4, 30e3},
        {"long-hop, 30 kHz carrier offset", 0, 8, 40, 0, 5, 30e3},
    };

    // Run the cases named on the command line, or all of them
    std::printf("end-to-end receiver\n");
    int run = 0;
    for (const Case &c : cases) {
        bool wanted = argc < 2;
        for (int k = 1; k < argc; ++k) wanted |= std::string(argv[k]) == c.name;
        if (wanted) {
            run_case(c);
            ++run;
        }
    }
    if (run != (argc < 2 ? int(cases.size()) : argc - 1)) {
        std::printf("error: a case named on the command line does not exist\n");
        return 1;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
