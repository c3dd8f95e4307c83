// Transmitter model
#pragma once
#include <array>
#include <cstdint>
#include <deque>
#include <vector>

#include "common.h"

namespace trm {

enum class Traffic { random = 0, zero = 1, repeat = 2, mixed = 3 };

// Customer Ethernet frames with a valid FCS
class TrafficSource {
public:
    TrafficSource(uint64_t seed, int min_length, int max_length, Traffic pattern)
        : rng_(seed), min_(min_length), max_(max_length), pattern_(pattern) {}
    std::vector<uint8_t> next();

private:
    Rng rng_;
    int min_, max_;
    Traffic pattern_;
    uint64_t count_ = 0;
};

// GFP-F style encapsulation into the link byte stream
class Encapsulator {
public:
    Encapsulator(TrafficSource &source, uint64_t seed, double idle_share)
        : source_(source), rng_(seed), idle_share_(idle_share) {}
    uint8_t next_byte();
    const std::vector<std::vector<uint8_t>> &sent() const { return sent_; }

private:
    void refill();
    TrafficSource &source_;
    Rng rng_;
    double idle_share_;
    std::deque<uint8_t> queue_;
    std::vector<std::vector<uint8_t>> sent_;
};

// GFP-F delineation, HUNT, PRESYNC and SYNC
class Delineator {
public:
    enum class State { hunt, presync, sync };
    void push(uint8_t byte);
    void stream_break();
    State state() const { return state_; }

    std::vector<std::vector<uint8_t>> frames;
    uint64_t fcs_drops = 0;
    uint64_t aborts = 0;

private:
    bool header_ok(int &length) const;
    State state_ = State::hunt;
    uint8_t window_[4] = {0, 0, 0, 0};
    int window_fill_ = 0;
    int skip_ = 0;
    std::vector<uint8_t> current_;
    int current_length_ = 0;
};

struct FrameSymbols {
    uint16_t counter = 0;
    int order = 0;
    std::array<std::vector<int>, 2> re, im;
    std::array<std::vector<uint8_t>, 2> bytes;
    std::array<std::vector<uint8_t>, 2> bits;
};

struct BitErrorFault {
    uint64_t frame;
    int stream;
    int count;
};

// Radio frames, both streams on one symbol clock
class Framer {
public:
    Framer(Encapsulator &link, int order, uint64_t seed) : link_(link), order_(order), rng_(seed) {}
    FrameSymbols next();
    void add_fault(const BitErrorFault &fault) { faults_.push_back(fault); }
    uint64_t frames() const { return frame_; }

private:
    Encapsulator &link_;
    int order_;
    Rng rng_;
    uint64_t frame_ = 0;
    std::vector<BitErrorFault> faults_;
};

uint32_t header_word(int order, int next_order, uint16_t counter);

}  // namespace trm
