#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <string>
#include <vector>

namespace reference {

constexpr int kLineLength = 2048;
constexpr int kRegionCount = 8;
constexpr int kMaximumPayload = 1280;
constexpr int kHeaderBytes = 32;
constexpr int kMinimumFrameBytes = 64;
constexpr uint32_t kWordsPerBankLine = 320;
constexpr uint32_t kWordsPerBankBuffer = 655360;
constexpr uint32_t kCrc32Residue = 0x2144DF1C;
constexpr int kPacketPixels = 1024;
constexpr int kTrailerPayload = 40;
constexpr int kTrailerMinimumLines = 7;

struct Image {
    int width = 0;
    int height = 0;
    std::vector<uint16_t> pixels;

    Image() = default;
    Image(int columns, int lines, uint16_t value = 0);
    uint16_t at(int line, int column) const { return pixels[size_t(line) * width + column]; }
    uint16_t& at(int line, int column) { return pixels[size_t(line) * width + column]; }
};

bool read_pgm(const std::string& path, Image& image, std::string& error);
bool write_pgm(const std::string& path, const Image& image, std::string& error);

// checksums
uint32_t crc32(const uint8_t* data, size_t length, uint32_t crc = 0);
uint32_t crc32(const std::vector<uint8_t>& data);
uint8_t crc8(const uint8_t* data, size_t length);
uint8_t crc8(const std::vector<uint8_t>& data);

// mono10p
std::vector<uint8_t> pack_mono10p(const uint16_t* pixels, size_t count);
std::vector<uint16_t> unpack_mono10p(const uint8_t* bytes, size_t length);

// pixel correction
struct Defect {
    int line = 0;
    int column = 0;
};

struct CorrectionSettings {
    bool defect_enable = false;
    bool black_level_enable = false;
    bool column_offset_enable = false;
    int black_level = 0;
    std::array<int, kLineLength> column_offset{};
    std::vector<Defect> defects;
    int defect_count = 0;
};

std::string check_correction(const CorrectionSettings& settings);
Image correct_frame(const Image& raw, const CorrectionSettings& settings, uint32_t* uncorrected = nullptr);

// frame buffer
struct BankImage {
    uint32_t base = 0;
    std::vector<uint32_t> words;
};

std::array<BankImage, 2> frame_buffer_image(const Image& frame, int buffer);

// regions
struct Region {
    int x = 0;
    int y = 0;
    int width = 2048;
    int height = 2048;
    bool enable = false;
    int factor = 1;
};

using RegionSet = std::array<Region, kRegionCount>;

enum class RegionField { x, y, width, height, enable, factor };

std::string region_write_refusal(const RegionSet& regions, int index, RegionField field, uint32_t value);
bool write_region(RegionSet& regions, int index, RegionField field, uint32_t value);
std::string check_regions(const RegionSet& regions);
uint64_t enabled_area(const RegionSet& regions);
Image region_image(const Image& frame, const Region& region);

// decimation
bool valid_factor(uint32_t value);
Image decimate(const Image& region, int factor);
int lines_sent(const Region& region, int frame_height);
int line_packets(int width);
int packet_payload_bytes(int width, int factor, int index);

// packets
enum PacketType { kStreamPacket = 1, kAcknowledgePacket = 2, kEventPacket = 3, kTrailerPacket = 4 };

enum PacketFlag {
    kFlagRestart = 0x01,
    kFlagEpochStart = 0x02,
    kFlagFrameLast = 0x04,
    kFlagTimeSynchronized = 0x08,
};

struct EthernetSettings {
    std::array<uint8_t, 6> destination{{0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF}};
    std::array<uint8_t, 6> source{{0x02, 0x00, 0x00, 0x00, 0x00, 0x01}};
    uint16_t ethertype = 0x88B5;
};

struct PacketHeader {
    int type = kStreamPacket;
    int version = 1;
    int flags = 0;
    int stream = 0;
    int epoch = 0;
    uint32_t sequence = 0;
    uint32_t frame = 0;
    int line = 0;
    int index = 0;
    int payload_length = 0;
};

struct Packet {
    PacketHeader header;
    std::vector<uint8_t> payload;
    std::vector<uint8_t> bytes;
    uint32_t fcs = 0;
};

Packet build_packet(const PacketHeader& header, const std::vector<uint8_t>& payload,
                    const EthernetSettings& ethernet = EthernetSettings());
bool check_fcs(const std::vector<uint8_t>& bytes);
std::string parse_packet(const std::vector<uint8_t>& bytes, Packet& packet,
                         const EthernetSettings& ethernet = EthernetSettings());
std::vector<Packet> region_packets(const Image& region, int stream, uint32_t frame, uint32_t first_sequence,
                                   int epoch, int extra_flags, const EthernetSettings& ethernet = EthernetSettings());

// exposure records and the trailer
enum TrailerFlag {
    kTrailerSynchronized = 0x01,
    kTrailerAligned = 0x02,
    kTrailerNoExposure = 0x04,
    kTrailerLost = 0x08,
};

struct ExposureRecord {
    uint32_t exposure = 0;
    uint64_t request_time = 0;
    uint32_t width = 0;
    bool synchronized = false;
    bool aligned = false;
    bool no_exposure = false;
    bool lost = false;
};

ExposureRecord no_exposure_record();
ExposureRecord lost_record();
bool same_record(const ExposureRecord& a, const ExposureRecord& b);
std::string describe_record(const ExposureRecord& record);

struct TrailerFields {
    ExposureRecord record;
    uint32_t frame = 0;
    int factor = 1;
    int x = 0;
    int y = 0;
    int width = 0;
    int height = 0;
    int sent_width = 0;
    int lines = 0;
    int packets = 0;
};

bool trailer_due(bool enabled, int lines);
TrailerFields trailer_fields(const Region& region, int lines, uint32_t frame, const ExposureRecord& record);
std::vector<uint8_t> trailer_payload(const TrailerFields& fields);
std::string parse_trailer(const std::vector<uint8_t>& payload, TrailerFields& fields);
std::vector<std::string> trailer_differences(const TrailerFields& got, const TrailerFields& expected);

// every packet of one region frame, decimated, with its trailer when one is due
std::vector<Packet> stream_packets(const Image& frame, const Region& region, bool trailers, const ExposureRecord& record,
                                   int stream, uint32_t frame_number, uint32_t first_sequence, int epoch, int extra_flags,
                                   const EthernetSettings& ethernet = EthernetSettings());

// exposure pairing, stamps in uplink cycles
class ExposurePairing {
public:
    static constexpr size_t kPending = 4;

    explicit ExposurePairing(uint32_t window = 3125) : window_(window) {}
    void set_window(uint32_t window) { window_ = window; }
    uint32_t window() const { return window_; }
    void request(uint64_t stamp, const ExposureRecord& record);
    ExposureRecord frame_start(uint64_t stamp);
    void advance(uint64_t now);
    void reset();
    uint32_t stale() const { return stale_; }
    size_t pending() const { return pending_.size(); }

private:
    struct Entry {
        uint64_t stamp = 0;
        ExposureRecord record;
    };
    uint32_t window_;
    uint32_t stale_ = 0;
    std::vector<Entry> pending_;
};

// record ring
class RecordRing {
public:
    static constexpr uint32_t kEntries = 16;

    void write(uint32_t frame, const ExposureRecord& record);
    ExposureRecord read(uint32_t frame) const;

private:
    struct Entry {
        bool written = false;
        uint32_t frame = 0;
        ExposureRecord record;
    };
    std::array<Entry, kEntries> entries_{};
};

// 8b/10b, bit a of a code is bit 0 and is sent first
constexpr uint8_t kK28_3 = 0x7C;
constexpr uint8_t kK28_4 = 0x9C;
constexpr uint8_t kK28_5 = 0xBC;
constexpr uint8_t kK27_7 = 0xFB;
constexpr uint8_t kK29_7 = 0xFD;

struct Decoded8b10b {
    uint8_t value = 0;
    bool control = false;
    bool code_error = false;
    bool disparity_error = false;
};

bool valid_control(uint8_t value);
uint16_t encode_8b10b(uint8_t value, bool control, int& disparity);
Decoded8b10b decode_8b10b(uint16_t code, int& disparity);

// 64b/66b
constexpr uint8_t kSyncData = 2;
constexpr uint8_t kSyncControl = 1;
constexpr uint8_t kBlockStart = 0x78;
constexpr uint8_t kBlockIdle = 0x1E;

struct Block {
    uint8_t sync = kSyncControl;
    uint64_t payload = 0;
};

extern const std::array<uint8_t, 8> kTerminateTypes;

Block idle_block();
std::vector<Block> encode_frame(const std::vector<uint8_t>& frame);

class Scrambler {
public:
    explicit Scrambler(uint64_t state = 0x3FFFFFFFFFFFFFFull) : state_(state) {}
    uint64_t scramble(uint64_t payload);
    uint64_t state() const { return state_; }

private:
    uint64_t state_;
};

class Descrambler {
public:
    explicit Descrambler(uint64_t state = 0) : state_(state) {}
    uint64_t descramble(uint64_t payload);

private:
    uint64_t state_;
};

class BlockDecoder {
public:
    enum Result { kNothing, kFrame, kError };

    Result feed(const Block& block);
    void reset();
    const std::vector<uint8_t>& frame() const { return frame_; }
    const std::string& error() const { return error_; }

private:
    bool in_frame_ = false;
    std::vector<uint8_t> frame_;
    std::string error_;
};

class LinkEncoder {
public:
    explicit LinkEncoder(uint64_t scrambler_state = 0x3FFFFFFFFFFFFFFull) : scrambler_(scrambler_state) {}
    void queue_frame(const std::vector<uint8_t>& frame);
    void queue_idle(int blocks);
    Block next_block();
    int next_bit();
    size_t pending_blocks() const { return queue_.size() - head_; }

private:
    std::vector<Block> queue_;
    size_t head_ = 0;
    Scrambler scrambler_;
    Block current_;
    int bit_position_ = 66;
};

// case files
struct CaseSettings {
    CorrectionSettings correction;
    RegionSet regions;
    EthernetSettings ethernet;
    uint32_t frame = 0;
    int buffer = 0;
    uint32_t sequence = 0;
    int epoch = 0;
    int flags = 0;
};

bool read_settings(const std::string& path, CaseSettings& settings, std::string& error);

std::string to_hex(const std::vector<uint8_t>& bytes);

}
