#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

struct UplinkCharacter {
    uint8_t value = 0;
    bool control = false;
};

class UplinkEncoder {
public:
    enum MessageType : uint8_t {
        kRegisterWrite = 0x01,
        kRegisterRead = 0x02,
        kLinkStatus = 0x10,
        kTimeOfDay = 0x20,
    };

    UplinkEncoder();

    // messages, multi-byte fields most significant byte first
    void register_write(uint8_t tag, uint16_t address, uint32_t data);
    void register_read(uint8_t tag, uint16_t address);
    void link_status(uint8_t block_lock);
    void time_of_day(uint64_t nanoseconds);
    void message(uint8_t type, const std::vector<uint8_t>& payload, bool bad_crc = false);

    // symbols placed at the next symbol boundary that keeps the comma spacing
    void trigger();
    void time_marker();
    void code_error();

    // output, bit a of a code is bit 0 and is sent first
    uint16_t next_symbol();
    int next_bit();

    bool busy() const { return in_message_ || !messages_.empty() || !inserts_.empty(); }
    bool inserts_pending() const { return !inserts_.empty(); }
    size_t messages_queued() const { return messages_.size() + (in_message_ ? 1 : 0); }
    uint64_t symbols_sent() const { return symbols_sent_; }
    const std::vector<uint64_t>& trigger_symbols() const { return trigger_symbols_; }
    const std::vector<uint64_t>& marker_symbols() const { return marker_symbols_; }
    uint64_t deferred_inserts() const { return deferred_inserts_; }

private:
    UplinkCharacter choose();

    std::deque<std::vector<UplinkCharacter>> messages_;
    std::vector<UplinkCharacter> current_;
    size_t position_ = 0;
    bool in_message_ = false;
    std::deque<uint8_t> inserts_;
    int since_comma_ = 0;
    int disparity_ = -1;
    int pending_code_errors_ = 0;

    uint64_t symbols_sent_ = 0;
    std::vector<uint64_t> trigger_symbols_;
    std::vector<uint64_t> marker_symbols_;
    uint64_t deferred_inserts_ = 0;
    bool front_waiting_ = false;

    uint16_t code_ = 0;
    int bit_position_ = 10;
};
