#pragma once

#include "camera_reference.h"

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

struct SensorTiming {
    int line_blanking = 16;
    int frame_blanking = 64;
};

class SensorEncoder {
public:
    static constexpr int kLanes = 8;
    static constexpr uint16_t kTraining = 0x3A6;
    static constexpr uint16_t kFrameStart = 0x0AB;
    static constexpr uint16_t kLineStart = 0x080;
    static constexpr uint16_t kLineEnd = 0x09D;
    static constexpr uint16_t kFrameEnd = 0x0B6;

    using LaneWords = std::array<std::vector<uint16_t>, kLanes>;

    explicit SensorEncoder(const SensorTiming& timing = SensorTiming());

    // skew delays one lane by whole words (10 bits) or single bits, before the first bit is taken
    void set_skew(int lane, int bits);

    void add_frame(const reference::Image& raw);
    void add_training(int words);
    void add_words(const LaneWords& words);

    // frame words with a tag that is reported once lane 0 starts their frame start word
    void add_frame_words(const LaneWords& words, int64_t tag);
    std::vector<int64_t> take_started();

    // bit k is lane k, most significant bit of each word first
    uint8_t next_bits();
    size_t pending_words() const;

    static LaneWords frame_words(const reference::Image& raw, const SensorTiming& timing);

    // five pixel words that hold 0x3FF, 0x000, 0x000, code from bit offset 1 to 9 of the first, the other bits 0
    static std::array<uint16_t, 5> shifted_sync(uint16_t code, int offset);

private:
    struct Lane {
        std::deque<uint16_t> words;
        uint16_t word = kTraining;
        int bit = -1;
    };

    SensorTiming timing_;
    std::array<Lane, kLanes> lanes_;
    bool started_ = false;

    uint64_t lane0_added_ = 0;
    uint64_t lane0_taken_ = 0;
    std::deque<std::pair<uint64_t, int64_t>> marks_;
    std::vector<int64_t> frames_started_;
};
