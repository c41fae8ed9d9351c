#pragma once

#include "camera_reference.h"

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <utility>
#include <vector>

struct GrabberSettings {
    int links = 8;
    uint32_t window = 2048;
    bool keep_packets = true;
    bool join_midstream = false;
    reference::EthernetSettings ethernet;
};

struct GrabberCounters {
    uint64_t frames = 0;
    uint64_t fcs_errors = 0;
    uint64_t sync_errors = 0;
    uint64_t lock_losses = 0;
    uint64_t frame_errors = 0;
    uint64_t block_errors = 0;
    uint64_t header_errors = 0;
    uint64_t event_errors = 0;
    uint64_t duplicates = 0;
    uint64_t gaps = 0;
    uint64_t order_violations = 0;
    uint64_t epochs = 0;
    uint64_t incomplete_images = 0;
};

struct GrabberPacket {
    int link = 0;
    reference::Packet packet;
};

struct RegionImage {
    uint32_t frame = 0;
    int stream = 0;
    int epoch = 0;
    reference::Image image;
    bool complete = false;
    std::vector<std::string> problems;

    // frame rules of the trailer, and the payload bytes of every line packet (-1 when missing)
    int trailers = 0;
    bool closed_by_trailer = false;
    bool line_flag = false;
    reference::PacketHeader trailer_header;
    std::vector<uint8_t> trailer_payload;
    std::string trailer_problem;
    std::vector<std::array<int, 2>> packet_bytes;
};

struct AcknowledgeRecord {
    uint32_t sequence = 0;
    int flags = 0;
    uint8_t tag = 0;
    uint8_t status = 0;
    uint16_t address = 0;
    uint32_t data = 0;
};

struct EventRecord {
    uint32_t sequence = 0;
    int epoch = 0;
    int flags = 0;
    uint8_t code = 0;
    uint8_t event_flags = 0;
    uint8_t detail[2] = {0, 0};
    uint32_t argument = 0;
    uint64_t timestamp = 0;

    // event 0x03 of a region frame that the framer dropped at a flush names its region
    bool flush_drop() const { return code == 0x03 && detail[0] == 1; }
    int region() const { return flush_drop() ? detail[1] : -1; }
};

class Grabber {
public:
    explicit Grabber(const GrabberSettings& settings = GrabberSettings());

    // serial input, bits in transmit order
    void feed_bit(int link, int bit);
    void feed_bits(int link, uint64_t bits, int count);
    void receive_frame(int link, const std::vector<uint8_t>& bytes);

    // link state and the faults that the next status message must report
    bool block_lock(int link) const;
    bool in_frame(int link) const;
    uint8_t block_lock_mask() const;
    uint64_t link_faults(int link) const;

    // reorder window
    void flush();
    void reset();
    bool has_epoch() const { return has_epoch_; }
    int epoch() const { return epoch_; }
    uint32_t next_sequence() const { return next_; }
    size_t held() const { return held_.size(); }

    // images
    void expect_region(int stream, int width, int height);
    void finish_images();
    const RegionImage* find_image(uint32_t frame, int stream) const;
    bool check_image(uint32_t frame, int stream, const reference::Image& expected, std::string& report) const;
    static bool compare_images(const RegionImage& image, const reference::Image& expected, std::string& report);

    // records
    const std::vector<GrabberPacket>& delivered() const { return delivered_; }
    const std::vector<RegionImage>& images() const { return images_; }
    const std::vector<AcknowledgeRecord>& acknowledges() const { return acknowledges_; }
    const std::vector<EventRecord>& events() const { return events_; }
    const std::vector<std::string>& errors() const { return errors_; }
    void clear_records();

    const GrabberCounters& counters() const { return counters_; }
    const GrabberCounters& link_counters(int link) const { return links_.at(size_t(link)).counters; }

private:
    struct LinkReceiver {
        reference::Block block;
        int position = 0;
        bool skip = false;
        bool locked = false;
        bool settled = false;
        bool in_frame = false;
        int valid_run = 0;
        int headers = 0;
        int invalid = 0;
        reference::Descrambler descrambler;
        reference::BlockDecoder decoder;
        GrabberCounters counters;
    };

    struct Assembly {
        bool active = false;
        uint32_t frame = 0;
        int epoch = 0;
        bool last_seen = false;
        int last_line = 0;
        int last_index = 0;
        bool line_flag = false;
        int trailers = 0;
        reference::PacketHeader trailer_header;
        std::vector<uint8_t> trailer_payload;
        std::string trailer_problem;
        std::map<std::pair<int, int>, std::vector<uint8_t>> parts;
        std::vector<std::string> problems;
    };

    void take_block(int link, LinkReceiver& receiver);
    void frame_error(int link, const std::string& cause);
    void accept(int link, const reference::Packet& packet);
    void start_epoch(int epoch);
    void deliver(const GrabberPacket& item);
    void assemble(const reference::Packet& packet);
    void late_trailer(const reference::Packet& packet);
    void finish(int stream, const std::string& problem);
    void note(const std::string& text);

    GrabberSettings settings_;
    std::vector<LinkReceiver> links_;
    GrabberCounters counters_;

    bool has_epoch_ = false;
    int epoch_ = 0;
    uint32_t next_ = 0;
    std::map<uint32_t, GrabberPacket> held_;
    std::vector<uint32_t> seen_;

    std::array<Assembly, reference::kRegionCount> assembly_;
    std::array<std::pair<int, int>, reference::kRegionCount> expected_{};

    std::vector<GrabberPacket> delivered_;
    std::vector<RegionImage> images_;
    std::vector<AcknowledgeRecord> acknowledges_;
    std::vector<EventRecord> events_;
    std::vector<std::string> errors_;
};
