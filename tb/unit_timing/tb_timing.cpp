// Reference side of the timing testbench
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>

#include "signal.h"

extern "C" {
void* trm_chain_create();
void trm_chain_settings(void*, int, int, int, int);
void trm_chain_restart(void*);
void trm_chain_word(void*, int, int);
int trm_chain_symbol(void*, int*, int*, int*);
int trm_chain_symbol_loop(void*, int*, int*, int*, int*);
void trm_chain_freeze(void*, int);
int trm_chain_hit(void*, int*, int*);
void* trm_align_create();
void trm_align_flush(void*);
void trm_align_symbol(void*, int, int, int, int);
int trm_align_hit(void*, int, int);
int trm_align_pop(void*, int*);
int trm_align_unpaired(void*);
}

namespace {

std::unique_ptr<tbt::Signal> signal;
void* chain[2];
void* align;
long passed = 0, failed = 0;
long symbols[2] = {0, 0}, hits[2] = {0, 0}, pairs = 0;
std::deque<int> frequencies[2];
int reported = 0;

void fail(const char* what, int chain_index, long expected, long got) {
    ++failed;
    if (reported++ < 20)
        std::printf("FAIL %s chain %d: model %ld (0x%lx), RTL %ld (0x%lx)\n", what, chain_index, expected,
                    expected, got, got);
}

void check(const char* what, int chain_index, long expected, long got) {
    if (expected == got)
        ++passed;
    else
        fail(what, chain_index, expected, got);
}

}  // namespace

extern "C" {

void tbt_setup(int seed, double snr_db, double amplitude, double ppm0, double ppm1, int kp, int ki, int threshold) {
    signal = std::make_unique<tbt::Signal>(uint32_t(seed), snr_db, amplitude);
    signal->set_offset(0, ppm0);
    signal->set_offset(1, ppm1);
    for (int j = 0; j < 2; ++j) {
        chain[j] = trm_chain_create();
        trm_chain_settings(chain[j], kp, ki, threshold, 0);
    }
    align = trm_align_create();
    std::printf("setup: seed %d, Es/N0 %.1f dB, amplitude %.0f, offsets %+.0f and %+.0f ppm\n", seed, snr_db,
                amplitude, ppm0, ppm1);
}

void tbt_skew(int symbols) {
    signal->set_delay(1, symbols);
    std::printf("chain 1 delayed by %d symbols\n", symbols);
}

// unpaired header pairs of the RTL against the model
int tbt_unpaired(int count) {
    const int model = trm_align_unpaired(align);
    check("unpaired header pairs", 0, model, count);
    return model;
}

void tbt_generate(int j, int* low, int* high) { signal->word(j, *low, *high); }

void tbt_accept(int j, int low, int high, int freeze) {
    trm_chain_freeze(chain[j], freeze);
    trm_chain_word(chain[j], low, high);
}

void tbt_restart(int j) {
    trm_chain_restart(chain[j]);
    trm_align_flush(align);
    frequencies[j].clear();
}

void tbt_realign() { trm_align_flush(align); }

void tbt_symbol(int j, int on, int mid, int count) {
    int model_on, model_mid, model_count, model_frequency;
    ++symbols[j];
    if (!trm_chain_symbol_loop(chain[j], &model_on, &model_mid, &model_count, &model_frequency)) {
        fail("symbol without model symbol", j, 0, count);
        return;
    }
    frequencies[j].push_back(model_frequency);
    check("symbol count", j, model_count, count);
    check("on-time sample", j, uint32_t(model_on), uint32_t(on));
    check("mid sample", j, uint32_t(model_mid), uint32_t(mid));
    trm_align_symbol(align, j, model_on, model_mid, model_count);
}

void tbt_hit(int j, int count, int metric) {
    int model_count, model_metric;
    ++hits[j];
    std::printf("  chain %d header hit at symbol %d, metric %d\n", j, count, metric);
    if (!trm_chain_hit(chain[j], &model_count, &model_metric)) {
        fail("hit without model hit", j, 0, count);
        return;
    }
    check("hit count", j, model_count, count);
    check("hit metric", j, model_metric, metric);
    trm_align_hit(align, j, model_count);
}

void tbt_pair(int on0, int mid0, int on1, int mid1, int index) {
    int model[5];
    ++pairs;
    if (!trm_align_pop(align, model)) {
        fail("pair without model pair", 0, 0, index);
        return;
    }
    const int got[5] = {on0, mid0, on1, mid1, index};
    static const char* names[5] = {"pair on 0", "pair mid 0", "pair on 1", "pair mid 1", "pair index"};
    for (int k = 0; k < 5; ++k) check(names[k], k / 2, uint32_t(model[k]), uint32_t(got[k]));
}

// loop integrator after the oldest symbol not yet checked
void tbt_frequency(int j, int frequency) {
    if (frequencies[j].empty()) {
        fail("loop update without a symbol", j, 0, frequency);
        return;
    }
    check("loop integrator", j, frequencies[j].front(), frequency);
    frequencies[j].pop_front();
}

// leftover model outputs that the RTL never produced
void tbt_drain(int* symbols_left, int* hits_left) {
    int a, b, c;
    *symbols_left = 0;
    *hits_left = 0;
    for (int j = 0; j < 2; ++j) {
        while (trm_chain_symbol(chain[j], &a, &b, &c)) ++*symbols_left;
        while (trm_chain_hit(chain[j], &a, &b)) ++*hits_left;
    }
}

void tbt_progress(long cycle) {
    std::printf("cycle %ld: symbols %ld / %ld, hits %ld / %ld, pairs %ld, %ld passed, %ld failed\n", cycle,
                symbols[0], symbols[1], hits[0], hits[1], pairs, passed, failed);
    std::fflush(stdout);
}

void tbt_check(const char* what, int ok) {
    if (ok)
        ++passed;
    else {
        ++failed;
        std::printf("FAIL %s\n", what);
    }
}

int tbt_finish() {
    std::printf("%ld passed, %ld failed\n", passed, failed);
    std::fflush(stdout);
    return failed == 0 ? 0 : 1;
}

}  // extern "C"
