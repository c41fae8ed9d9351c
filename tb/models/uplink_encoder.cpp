#include "uplink_encoder.h"

#include "camera_reference.h"

#include <bitset>

using namespace reference;

static constexpr int kCommaSpacing = 15;

UplinkEncoder::UplinkEncoder() : since_comma_(kCommaSpacing) {}

static void put_big(std::vector<uint8_t>& bytes, uint64_t value, int length) {
    for (int i = length - 1; i >= 0; --i)
        bytes.push_back(uint8_t(value >> (8 * i)));
}

void UplinkEncoder::register_write(uint8_t tag, uint16_t address, uint32_t data) {
    std::vector<uint8_t> payload{tag};
    put_big(payload, address, 2);
    put_big(payload, data, 4);
    message(kRegisterWrite, payload);
}

void UplinkEncoder::register_read(uint8_t tag, uint16_t address) {
    std::vector<uint8_t> payload{tag};
    put_big(payload, address, 2);
    message(kRegisterRead, payload);
}

void UplinkEncoder::link_status(uint8_t block_lock) {
    message(kLinkStatus, {block_lock});
}

void UplinkEncoder::time_of_day(uint64_t nanoseconds) {
    std::vector<uint8_t> payload;
    put_big(payload, nanoseconds, 8);
    message(kTimeOfDay, payload);
}

void UplinkEncoder::message(uint8_t type, const std::vector<uint8_t>& payload, bool bad_crc) {
    std::vector<uint8_t> body{type};
    body.insert(body.end(), payload.begin(), payload.end());
    uint8_t crc = crc8(body);
    if (bad_crc)
        crc ^= 0x01;

    std::vector<UplinkCharacter> characters{{kK27_7, true}};
    for (uint8_t b : body)
        characters.push_back({b, false});
    characters.push_back({crc, false});
    characters.push_back({kK29_7, true});
    messages_.push_back(characters);
}

void UplinkEncoder::trigger() {
    inserts_.push_back(kK28_4);
}

void UplinkEncoder::time_marker() {
    inserts_.push_back(kK28_3);
}

void UplinkEncoder::code_error() {
    ++pending_code_errors_;
}

// an inserted symbol waits when it would leave the rest of the message no room before the next comma
UplinkCharacter UplinkEncoder::choose() {
    int remaining = in_message_ ? int(current_.size() - position_) : 0;

    if (!inserts_.empty()) {
        if (since_comma_ + 1 + remaining <= kCommaSpacing) {
            uint8_t value = inserts_.front();
            inserts_.pop_front();
            (value == kK28_4 ? trigger_symbols_ : marker_symbols_).push_back(symbols_sent_);
            front_waiting_ = false;
            return {value, true};
        }
        if (!front_waiting_)
            ++deferred_inserts_;
        front_waiting_ = true;
    }

    if (in_message_) {
        UplinkCharacter c = current_[position_++];
        if (position_ == current_.size())
            in_message_ = false;
        return c;
    }

    if (!messages_.empty() && since_comma_ + int(messages_.front().size()) <= kCommaSpacing) {
        current_ = messages_.front();
        messages_.pop_front();
        position_ = 1;
        in_message_ = current_.size() > 1;
        return current_[0];
    }
    return {kK28_5, true};
}

uint16_t UplinkEncoder::next_symbol() {
    UplinkCharacter c = choose();
    since_comma_ = c.control && c.value == kK28_5 ? 0 : since_comma_ + 1;

    uint16_t code = encode_8b10b(c.value, c.control, disparity_);
    // The invalid code has as many ones as the real one, so the receiver keeps the running disparity.
    // It replaces an idle comma, so no message is discarded for it.
    if (pending_code_errors_ > 0 && c.control && c.value == kK28_5) {
        --pending_code_errors_;
        int ones = int(std::bitset<10>(code).count());
        code = ones > 5 ? 0x03F : ones < 5 ? 0x00F : 0x01F;
    }

    ++symbols_sent_;
    return code;
}

int UplinkEncoder::next_bit() {
    if (bit_position_ == 10) {
        code_ = next_symbol();
        bit_position_ = 0;
    }
    return code_ >> bit_position_++ & 1;
}
