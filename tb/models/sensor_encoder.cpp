#include "sensor_encoder.h"

#include <algorithm>
#include <stdexcept>

SensorEncoder::SensorEncoder(const SensorTiming& timing) : timing_(timing) {}

void SensorEncoder::set_skew(int lane, int bits) {
    if (started_ || bits < 0)
        throw std::logic_error("sensor lane skew must be set before the first bit");
    Lane& l = lanes_.at(size_t(lane));
    l.words.insert(l.words.begin(), size_t(bits / 10), kTraining);
    if (lane == 0) {
        lane0_added_ += uint64_t(bits / 10);
        for (auto& mark : marks_)
            mark.first += uint64_t(bits / 10);
    }

    // the partial word is the tail of a training word, so the lane still shows an unbroken pattern
    if (bits % 10) {
        l.word = kTraining;
        l.bit = bits % 10 - 1;
    }
}

SensorEncoder::LaneWords SensorEncoder::frame_words(const reference::Image& raw, const SensorTiming& timing) {
    if (raw.width != reference::kLineLength || raw.height < 1)
        throw std::invalid_argument("a sensor frame is 2048 pixels wide");

    LaneWords lanes;
    for (int k = 0; k < kLanes; ++k) {
        std::vector<uint16_t>& w = lanes[size_t(k)];
        for (int line = 0; line < raw.height; ++line) {
            w.insert(w.end(), {0x3FF, 0x000, 0x000, line == 0 ? kFrameStart : kLineStart});
            for (int j = 0; j < 256; ++j)
                w.push_back(raw.at(line, 8 * j + k));
            w.insert(w.end(), {0x3FF, 0x000, 0x000, kLineEnd});
            if (line + 1 < raw.height)
                w.insert(w.end(), size_t(timing.line_blanking), kTraining);
        }
        w.insert(w.end(), {0x3FF, 0x000, 0x000, kFrameEnd});
        w.insert(w.end(), size_t(timing.frame_blanking), kTraining);
    }
    return lanes;
}

std::array<uint16_t, 5> SensorEncoder::shifted_sync(uint16_t code, int offset) {
    if (offset < 1 || offset > 9 || code > 0x3FF)
        throw std::invalid_argument("a shifted sync starts 1 to 9 bits into its first word");
    uint64_t bits = (uint64_t(0x3FF) << 30 | code) << (10 - offset);
    std::array<uint16_t, 5> words;
    for (int i = 0; i < 5; ++i)
        words[size_t(i)] = uint16_t(bits >> (40 - 10 * i) & 0x3FF);
    return words;
}

void SensorEncoder::add_frame(const reference::Image& raw) {
    add_words(frame_words(raw, timing_));
}

void SensorEncoder::add_training(int words) {
    for (Lane& l : lanes_)
        l.words.insert(l.words.end(), size_t(words), kTraining);
    lane0_added_ += uint64_t(words);
}

void SensorEncoder::add_words(const LaneWords& words) {
    for (int k = 0; k < kLanes; ++k)
        lanes_[size_t(k)].words.insert(lanes_[size_t(k)].words.end(), words[size_t(k)].begin(), words[size_t(k)].end());
    lane0_added_ += words[0].size();
}

// the frame start code is the fourth word of a frame
void SensorEncoder::add_frame_words(const LaneWords& words, int64_t tag) {
    marks_.push_back({lane0_added_ + 3, tag});
    add_words(words);
}

std::vector<int64_t> SensorEncoder::take_started() {
    std::vector<int64_t> started;
    started.swap(frames_started_);
    return started;
}

uint8_t SensorEncoder::next_bits() {
    started_ = true;
    uint8_t bits = 0;
    for (int k = 0; k < kLanes; ++k) {
        Lane& l = lanes_[size_t(k)];
        if (l.bit < 0) {
            if (l.words.empty()) {
                l.word = kTraining;
            } else {
                l.word = l.words.front();
                l.words.pop_front();
                if (k == 0) {
                    if (!marks_.empty() && marks_.front().first == lane0_taken_) {
                        frames_started_.push_back(marks_.front().second);
                        marks_.pop_front();
                    }
                    ++lane0_taken_;
                }
            }
            l.bit = 9;
        }
        bits |= uint8_t((l.word >> l.bit & 1) << k);
        --l.bit;
    }
    return bits;
}

size_t SensorEncoder::pending_words() const {
    size_t most = 0;
    for (const Lane& l : lanes_)
        most = std::max(most, l.words.size());
    return most;
}
