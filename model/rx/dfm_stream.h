// Deframer of one stream
#pragma once
#include <cstdint>
#include <deque>

#include "rx_params.h"

namespace trm {

// Link FIFO entry: a byte, or a mark with its flags in the low bits
constexpr uint16_t DFM_MARK = 0x100;
constexpr uint16_t DFM_MARK_ABORT = 1;
constexpr uint16_t DFM_MARK_BREAK = 2;
constexpr uint16_t DFM_MARK_START = 4;

inline uint32_t crc32_byte(uint32_t crc, uint8_t value) {
    crc ^= value;
    for (int i = 0; i < 8; ++i) crc = (crc & 1) ? (crc >> 1) ^ CRC32_POLY_REFLECTED : crc >> 1;
    return crc;
}

inline uint32_t scrambler_seed(int stream, uint16_t counter) {
    return (1u << 22) | (uint32_t(stream & 1) << 21) | counter;
}

// One scrambler step, returns the output bit
inline unsigned scrambler_next(uint32_t& state) {
    const unsigned out = (state >> 22) & 1;
    const unsigned feedback = out ^ ((state >> SCRAMBLER_TAP) & 1);
    state = ((state << 1) | feedback) & 0x7FFFFF;
    return out;
}

class Deframer {
public:
    int stream = 0;
    bool busy = false;
    std::deque<uint16_t> fifo;

    // results of the last closed frame
    bool frame_end = false, frame_complete = false, crc_checked = false, crc_ok = false;

    explicit Deframer(int stream_index = 0) : stream(stream_index) {}

    void start(int order, uint16_t counter, bool break_before) {
        busy = true;
        k_ = order;
        payload_bytes_ = N_K[order];
        field_bytes_ = B_K[order];
        byte_count_ = 0;
        next_index_ = PAYLOAD_START;
        scrambler_ = scrambler_seed(stream, counter);
        crc_ = CRC32_INIT;
        received_ = 0;
        bits_ = 0;
        bit_count_ = 0;
        lost_ = false;
        fifo.push_back(DFM_MARK | DFM_MARK_START | (break_before ? DFM_MARK_BREAK : 0));
    }

    void cancel() {
        if (busy) close(false, true);
    }

    // One decided symbol, bits right-aligned with the first in time at k-1
    void symbol(unsigned bits, int index, bool frame_valid) {
        frame_end = crc_checked = false;
        if (!busy) return;
        const bool waiting = next_index_ == PAYLOAD_START && index < PAYLOAD_START;
        if (!frame_valid || (index != next_index_ && !waiting)) {
            close(false, true);
            return;
        }
        if (waiting) return;
        next_index_ = (next_index_ + 1) % FRAME_LEN;
        if (index % BLOCK_LEN == 0) return;
        for (int i = k_ - 1; i >= 0; --i) {
            const unsigned bit = ((bits >> i) & 1) ^ scrambler_next(scrambler_);
            bits_ = (bits_ << 1) | bit;
            if (++bit_count_ == 8) {
                take(uint8_t(bits_));
                bits_ = 0;
                bit_count_ = 0;
                if (!busy) return;
            }
        }
    }

    // room: the FIFO has two free entries
    bool room = true;

private:
    int k_ = 2, payload_bytes_ = 0, field_bytes_ = 0, byte_count_ = 0, next_index_ = 0;
    uint32_t scrambler_ = 0, crc_ = 0, received_ = 0, bits_ = 0;
    int bit_count_ = 0;
    bool lost_ = false;

    void take(uint8_t value) {
        if (byte_count_ < payload_bytes_) {
            crc_ = crc32_byte(crc_, value);
            if (room && !lost_) fifo.push_back(value);
            else lost_ = true;
        } else {
            received_ = (received_ >> 8) | (uint32_t(value) << 24);
        }
        if (++byte_count_ == field_bytes_) {
            crc_checked = true;
            crc_ok = received_ == ~crc_;
            close(!lost_, lost_);
        }
    }

    void close(bool complete, bool aborted) {
        busy = false;
        frame_end = true;
        frame_complete = complete;
        fifo.push_back(DFM_MARK | (aborted ? DFM_MARK_ABORT : 0));
        lost_ = false;
    }
};

}  // namespace trm
