// C interface of the timing units for DPI-C
#include <cstdint>

#include "align_pace.h"
#include "mon_link.h"
#include "tr_chain.h"

using namespace trm;
using Chain = TimingChain<Fixed>;
using Align = ChainAlign<Fixed>;
using Monitor = LinkMonitor<Fixed>;

namespace {

Cpx<Fixed> complex_of(int re, int im) { return {Fixed::value(re), Fixed::value(im)}; }

int pack(const Cpx<Fixed>& value) {
    return int(uint32_t(uint16_t(value.im)) << 16 | uint16_t(value.re));
}

Cpx<Fixed> unpack(int packed) {
    return complex_of(int16_t(uint32_t(packed) & 0xFFFF), int16_t(uint32_t(packed) >> 16));
}

}  // namespace

extern "C" {

void* trm_chain_create() { return new Chain(); }

void trm_chain_free(void* handle) { delete static_cast<Chain*>(handle); }

void trm_chain_settings(void* handle, int kp_shift, int ki_shift, int threshold, int freeze) {
    auto* chain = static_cast<Chain*>(handle);
    chain->timing.settings.kp_shift = kp_shift;
    chain->timing.settings.ki_shift = ki_shift;
    chain->timing.settings.freeze = freeze != 0;
    chain->correlator.threshold = threshold;
}

void trm_chain_restart(void* handle) { static_cast<Chain*>(handle)->restart(); }

// word as {q1,i1,q0,i0}, passed as the low and high 24 bits
void trm_chain_word(void* handle, int low, int high) {
    auto field = [](int value, int shift) { return int(int32_t(uint32_t(value) << (20 - shift)) >> 20); };
    const Cpx<Fixed> in[2] = {complex_of(field(low, 0), field(low, 12)),
                              complex_of(field(high, 0), field(high, 12))};
    static_cast<Chain*>(handle)->word(in);
}

// on and mid packed {im, re}, frequency the loop integrator after the symbol
int trm_chain_symbol_loop(void* handle, int* on, int* mid, int* count, int* frequency) {
    auto* chain = static_cast<Chain*>(handle);
    if (chain->symbols.empty()) return 0;
    const auto& s = chain->symbols.front();
    *on = pack(s.on);
    *mid = pack(s.mid);
    *count = s.count;
    *frequency = int(s.frequency);
    chain->symbols.pop_front();
    return 1;
}

int trm_chain_symbol(void* handle, int* on, int* mid, int* count) {
    int frequency;
    return trm_chain_symbol_loop(handle, on, mid, count, &frequency);
}

void trm_chain_freeze(void* handle, int freeze) { static_cast<Chain*>(handle)->timing.settings.freeze = freeze != 0; }

int trm_chain_hit(void* handle, int* count, int* metric) {
    auto* chain = static_cast<Chain*>(handle);
    if (chain->hits.empty()) return 0;
    *count = chain->hits.front().count;
    *metric = int(chain->hits.front().metric);
    chain->hits.pop_front();
    return 1;
}

int trm_chain_frequency(void* handle) { return int(static_cast<Chain*>(handle)->timing.frequency()); }

void* trm_align_create() { return new Align(); }

void trm_align_free(void* handle) { delete static_cast<Align*>(handle); }

void trm_align_flush(void* handle) { static_cast<Align*>(handle)->flush(); }

void trm_align_symbol(void* handle, int chain, int on, int mid, int count) {
    TimingSymbol<Fixed> s;
    s.on = unpack(on);
    s.mid = unpack(mid);
    s.count = uint16_t(count);
    static_cast<Align*>(handle)->push_symbol(chain, s);
}

int trm_align_hit(void* handle, int chain, int count) {
    return static_cast<Align*>(handle)->push_hit(chain, uint16_t(count)) ? 1 : 0;
}

// out: on0, mid0, on1, mid1, index
int trm_align_pop(void* handle, int* out) {
    AlignedSymbol<Fixed> s;
    if (!static_cast<Align*>(handle)->pop(s)) return 0;
    out[0] = pack(s.on[0]);
    out[1] = pack(s.mid[0]);
    out[2] = pack(s.on[1]);
    out[3] = pack(s.mid[1]);
    out[4] = s.index;
    return 1;
}

int trm_align_aligned(void* handle) { return static_cast<Align*>(handle)->aligned ? 1 : 0; }

int trm_align_unpaired(void* handle) { return int(static_cast<Align*>(handle)->unpaired_count); }

void* trm_monitor_create(int stream) {
    auto* monitor = new Monitor();
    monitor->stream = stream;
    return monitor;
}

void trm_monitor_free(void* handle) { delete static_cast<Monitor*>(handle); }

void trm_monitor_axis(void* handle, int imag) { static_cast<Monitor*>(handle)->hist_imag = imag != 0; }

void trm_monitor_clear_histogram(void* handle) { static_cast<Monitor*>(handle)->clear_histogram(); }

int trm_monitor_symbol(void* handle, int re, int im, int decision_re, int decision_im, int index,
                       int frame_valid, int hist_enable) {
    return static_cast<Monitor*>(handle)->symbol(complex_of(re, im), complex_of(decision_re, decision_im),
                                                 index, frame_valid != 0, hist_enable != 0)
               ? 1
               : 0;
}

void trm_monitor_crc(void* handle, int ok) { static_cast<Monitor*>(handle)->crc(ok != 0); }

void trm_monitor_phase(void* handle, int pd0, int pd1) {
    const Fixed::value pd[2] = {pd0, pd1};
    static_cast<Monitor*>(handle)->phase(pd);
}

void trm_monitor_snapshot(void* handle) { static_cast<Monitor*>(handle)->snapshot(); }

// out: pilot errors, crc pass, crc fail, mse sum, pd mean 0, pd mean 1, pd mean square 0, pd mean square 1
void trm_monitor_read(void* handle, long long* out) {
    const auto* m = static_cast<Monitor*>(handle);
    out[0] = m->pilot_errors;
    out[1] = m->crc_pass;
    out[2] = m->crc_fail;
    out[3] = m->mse_sum;
    out[4] = m->pd_mean[0];
    out[5] = m->pd_mean[1];
    out[6] = m->pd_mean_square[0];
    out[7] = m->pd_mean_square[1];
}

int trm_monitor_bin(void* handle, int bin) { return int(static_cast<Monitor*>(handle)->histogram[bin & 0xFF]); }

}  // extern "C"
