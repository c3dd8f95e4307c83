// DPI-C access to the equalizer and tracker model
#include <cstdint>
#include <memory>

#include "eq_tracker.h"

using trm::Fixed;

namespace {

struct Instance {
    trm::EqTracker<Fixed> model;
    trm::EqTrackerRegs regs;
    trm::EqTrackerStep<Fixed> last;
    explicit Instance(bool short_hop, int smooth_log2) : model(short_hop, smooth_log2) {}
};

std::unique_ptr<Instance> instance;

int64_t sext(uint32_t v, int bits) { return int64_t(int32_t(v << (32 - bits)) >> (32 - bits)); }

uint64_t pack36(const trm::Cpx<Fixed>& c) {
    return (uint64_t(c.im & 0x3FFFF) << 18) | uint64_t(c.re & 0x3FFFF);
}

}  // namespace

extern "C" {

void eqtrk_create(int short_hop, int smooth_log2) {
    instance = std::make_unique<Instance>(short_hop != 0, smooth_log2);
}

void eqtrk_set_regs(int order, int train, int freeze, int kp, int ki, int est_shift, int mu) {
    auto& r = instance->regs;
    r.order = order;
    r.train = train != 0;
    r.freeze = freeze != 0;
    r.gains.kp = kp;
    r.gains.ki = ki;
    r.gains.est_shift = est_shift;
    r.mu = mu;
}

void eqtrk_set_init_tap(int path, int tap, int re, int im) {
    instance->model.set_init_tap(path, tap, re, im);
}

void eqtrk_restart() { instance->model.restart(); }

// Samples packed as {im, re}, 16 bits each
void eqtrk_step(int on0, int mid0, int on1, int mid1, int index, int frame) {
    trm::EqInput<Fixed> in;
    const uint32_t words[4] = {uint32_t(on0), uint32_t(mid0), uint32_t(on1), uint32_t(mid1)};
    for (int j = 0; j < 2; j++) {
        in.on[j] = {sext(words[2 * j] & 0xFFFF, 16), sext(words[2 * j] >> 16, 16)};
        in.mid[j] = {sext(words[2 * j + 1] & 0xFFFF, 16), sext(words[2 * j + 1] >> 16, 16)};
    }
    instance->last = instance->model.step(in, index, frame != 0, instance->regs);
}

// Tentative outputs of the last step: y, error, point as {im, re} 18 bits each
long long eqtrk_loop_y(int stream) { return (long long)pack36(instance->last.loop.y[stream]); }
long long eqtrk_loop_error(int stream) { return (long long)pack36(instance->last.loop.error[stream]); }
long long eqtrk_loop_point(int stream) { return (long long)pack36(instance->last.loop.point[stream]); }
int eqtrk_loop_bits(int stream) { return int(instance->last.loop.bits[stream]); }
int eqtrk_loop_phase(int path) { return int(instance->last.loop.phase[path]); }
int eqtrk_loop_detector(int path) { return int(instance->last.loop.detector[path]); }
int eqtrk_loop_angle(int path) { return int(instance->last.loop.angle[path]); }
int eqtrk_loop_update() { return instance->last.loop.update ? 1 : 0; }

// Refined output of the last step, if it produced one
int eqtrk_ref_valid() { return instance->last.refined ? 1 : 0; }
long long eqtrk_ref_y(int stream) { return (long long)pack36(instance->last.ref.y[stream]); }
int eqtrk_ref_index() { return instance->last.ref.index; }
int eqtrk_ref_frame() { return instance->last.ref.frame ? 1 : 0; }
}
