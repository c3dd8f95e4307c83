// Transmitter model
#include "transmitter.h"

namespace trm {

std::vector<uint8_t> TrafficSource::next() {
    const int length = min_ + rng_.below(max_ - min_ + 1);
    std::vector<uint8_t> frame(length);
    Traffic kind = pattern_;
    if (kind == Traffic::mixed) kind = Traffic(rng_.below(3));

    // addresses and type, then the payload pattern
    const uint8_t header[14] = {0x02, 0x00, 0x5E, 0x10, 0x00, 0x01, 0x02, 0x00, 0x5E, 0x20, 0x00, 0x02, 0x08, 0x00};
    for (int n = 0; n < 14 && n < length - 4; ++n) frame[n] = header[n];
    for (int n = 14; n < length - 4; ++n) {
        switch (kind) {
        case Traffic::zero: frame[n] = 0; break;
        case Traffic::repeat: frame[n] = uint8_t(0xA5 ^ (n & 3)); break;
        default: frame[n] = uint8_t(rng_.next()); break;
        }
    }
    if (length > 20) {
        frame[14] = uint8_t(count_ >> 8);
        frame[15] = uint8_t(count_);
    }
    ++count_;

    // append the FCS, least significant byte first
    const uint32_t fcs = crc32(frame.data(), length - 4);
    for (int b = 0; b < 4; ++b) frame[length - 4 + b] = uint8_t(fcs >> (8 * b));
    return frame;
}

void Encapsulator::refill() {
    if (rng_.uniform() < idle_share_) {
        for (int n = 0; n < 4; ++n) queue_.push_back(0);
        return;
    }
    std::vector<uint8_t> frame = source_.next();
    const uint8_t pli[2] = {uint8_t(frame.size() >> 8), uint8_t(frame.size())};
    const uint16_t chec = crc16(pli, 2);
    queue_.push_back(pli[0]);
    queue_.push_back(pli[1]);
    queue_.push_back(uint8_t(chec >> 8));
    queue_.push_back(uint8_t(chec));
    queue_.insert(queue_.end(), frame.begin(), frame.end());
    sent_.push_back(std::move(frame));
}

uint8_t Encapsulator::next_byte() {
    if (queue_.empty()) refill();
    const uint8_t b = queue_.front();
    queue_.pop_front();
    return b;
}

bool Delineator::header_ok(int &length) const {
    const uint16_t chec = uint16_t(window_[2] << 8 | window_[3]);
    if (crc16(window_, 2) != chec) return false;
    length = window_[0] << 8 | window_[1];
    return length == 0 || (length >= 64 && length <= 2000);
}

void Delineator::stream_break() {
    if (!current_.empty() || current_length_ > 0) ++aborts;
    current_.clear();
    current_length_ = 0;
    state_ = State::hunt;
    window_fill_ = 0;
    skip_ = 0;
}

void Delineator::push(uint8_t byte) {
    // collect frame bytes in SYNC
    if (current_length_ > 0) {
        current_.push_back(byte);
        if (int(current_.size()) == current_length_) {
            const size_t n = current_.size();
            const uint32_t fcs = uint32_t(current_[n - 4]) | uint32_t(current_[n - 3]) << 8 |
                                 uint32_t(current_[n - 2]) << 16 | uint32_t(current_[n - 1]) << 24;
            if (crc32(current_.data(), n - 4) == fcs)
                frames.push_back(current_);
            else
                ++fcs_drops;
            current_.clear();
            current_length_ = 0;
        }
        return;
    }
    if (skip_ > 0) {
        --skip_;
        return;
    }

    // slide the header window
    if (state_ == State::hunt || window_fill_ < 4) {
        if (window_fill_ < 4) {
            window_[window_fill_++] = byte;
        } else {
            for (int n = 0; n < 3; ++n) window_[n] = window_[n + 1];
            window_[3] = byte;
        }
        if (window_fill_ < 4) return;
    }

    int length = 0;
    const bool ok = header_ok(length);
    switch (state_) {
    case State::hunt:
        if (ok) {
            state_ = State::presync;
            skip_ = length;
            window_fill_ = 0;
        }
        break;
    case State::presync:
        if (ok) {
            state_ = State::sync;
            current_length_ = length;
        } else {
            state_ = State::hunt;
            // resume the search one byte after the header that failed
            window_fill_ = 3;
            for (int n = 0; n < 3; ++n) window_[n] = window_[n + 1];
            return;
        }
        window_fill_ = 0;
        break;
    case State::sync:
        if (ok) {
            current_length_ = length;
        } else {
            state_ = State::hunt;
            window_fill_ = 3;
            for (int n = 0; n < 3; ++n) window_[n] = window_[n + 1];
            return;
        }
        window_fill_ = 0;
        break;
    }
}

uint32_t header_word(int order, int next_order, uint16_t counter) {
    const uint32_t upper = uint32_t(order & 15) << 20 | uint32_t(next_order & 15) << 16 | counter;
    return upper << 8 | crc8_bits(upper, 24);
}

FrameSymbols Framer::next() {
    FrameSymbols f;
    f.counter = uint16_t(frame_);
    f.order = order_;
    const Order o(order_);
    const uint32_t header = header_word(order_, order_, f.counter);

    for (int i = 0; i < 2; ++i) {
        auto &re = f.re[i];
        auto &im = f.im[i];
        re.assign(FRAME_LEN, 0);
        im.assign(FRAME_LEN, 0);

        // sync, training and header in QPSK
        for (int n = 0; n < SYNC_LEN; ++n) qpsk_point(SYNC[i][n], re[SYNC_START + n], im[SYNC_START + n]);
        for (int n = 0; n < TRAIN_LEN; ++n) qpsk_point(TRAIN[i][n], re[TRAIN_START + n], im[TRAIN_START + n]);
        const uint32_t masked = header ^ HMASK[i];
        for (int n = 0; n < HEADER_LEN; ++n)
            qpsk_point(int(masked >> (30 - 2 * n)) & 3, re[HEADER_START + n], im[HEADER_START + n]);

        // payload bytes, CRC-32 and pad bits
        auto &bytes = f.bytes[i];
        bytes.resize(N_K[order_]);
        for (auto &b : bytes) b = link_.next_byte();
        const uint32_t crc = crc32(bytes.data(), bytes.size());
        auto &bits = f.bits[i];
        bits.clear();
        bits.reserve(PAYLOAD_SYMBOLS * order_);
        for (uint8_t b : bytes)
            for (int k = 7; k >= 0; --k) bits.push_back((b >> k) & 1);
        for (int n = 0; n < 4; ++n)
            for (int k = 7; k >= 0; --k) bits.push_back((crc >> (8 * n + k)) & 1);
        for (int n = 0; n < P_K[order_]; ++n) bits.push_back(0);

        // bit errors after the CRC, inside the payload bytes
        for (const auto &fault : faults_)
            if (fault.frame == frame_ && fault.stream == i)
                for (int n = 0; n < fault.count; ++n) bits[rng_.below(8 * N_K[order_])] ^= 1;

        Scrambler scrambler;
        scrambler.load(i, f.counter);
        for (auto &b : bits) b ^= uint8_t(scrambler.next());

        // pilots and payload symbols
        size_t cursor = 0;
        for (int n = PAYLOAD_START; n < FRAME_LEN; ++n) {
            if (n % BLOCK_LEN == 0) {
                qpsk_point(PILOT[i][n / BLOCK_LEN - 2], re[n], im[n]);
                continue;
            }
            int value = 0;
            for (int k = 0; k < order_; ++k) value = value << 1 | bits[cursor++];
            qam_map(o, value, re[n], im[n]);
        }
    }
    ++frame_;
    return f;
}

}  // namespace trm
