#include "camera_reference.h"

#include <algorithm>
#include <cctype>
#include <fstream>
#include <sstream>

namespace reference {

Image::Image(int columns, int lines, uint16_t value)
    : width(columns), height(lines), pixels(size_t(columns) * size_t(lines), value) {}

// pgm files

static bool read_pgm_token(std::istream& in, std::string& token) {
    token.clear();
    int c;
    while ((c = in.get()) != EOF) {
        if (c == '#') {
            while ((c = in.get()) != EOF && c != '\n') {}
            continue;
        }
        if (std::isspace(c)) {
            if (!token.empty())
                return true;
            continue;
        }
        token.push_back(char(c));
    }
    return !token.empty();
}

bool read_pgm(const std::string& path, Image& image, std::string& error) {
    std::ifstream in(path, std::ios::binary);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }

    std::string magic, width, height, maximum;
    if (!read_pgm_token(in, magic) || magic != "P5" || !read_pgm_token(in, width) ||
        !read_pgm_token(in, height) || !read_pgm_token(in, maximum)) {
        error = path + " is not a binary pgm";
        return false;
    }
    if (maximum != "1023") {
        error = path + " must have maxval 1023, not " + maximum;
        return false;
    }

    image = Image(std::stoi(width), std::stoi(height));
    std::vector<uint8_t> data(image.pixels.size() * 2);
    in.read(reinterpret_cast<char*>(data.data()), std::streamsize(data.size()));
    if (size_t(in.gcount()) != data.size()) {
        error = path + " is shorter than its header says";
        return false;
    }
    for (size_t i = 0; i < image.pixels.size(); ++i) {
        image.pixels[i] = uint16_t(data[2 * i] << 8 | data[2 * i + 1]);
        if (image.pixels[i] > 1023) {
            error = path + " has a sample above 1023";
            return false;
        }
    }
    return true;
}

bool write_pgm(const std::string& path, const Image& image, std::string& error) {
    std::ofstream out(path, std::ios::binary);
    if (!out) {
        error = "cannot write " + path;
        return false;
    }
    out << "P5\n" << image.width << ' ' << image.height << "\n1023\n";
    std::vector<uint8_t> data(image.pixels.size() * 2);
    for (size_t i = 0; i < image.pixels.size(); ++i) {
        data[2 * i] = uint8_t(image.pixels[i] >> 8);
        data[2 * i + 1] = uint8_t(image.pixels[i]);
    }
    out.write(reinterpret_cast<const char*>(data.data()), std::streamsize(data.size()));
    return bool(out);
}

// checksums

static std::array<uint32_t, 256> make_crc32_table() {
    std::array<uint32_t, 256> table{};
    for (uint32_t i = 0; i < 256; ++i) {
        uint32_t c = i;
        for (int k = 0; k < 8; ++k)
            c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
        table[i] = c;
    }
    return table;
}

uint32_t crc32(const uint8_t* data, size_t length, uint32_t crc) {
    static const std::array<uint32_t, 256> table = make_crc32_table();
    crc = ~crc;
    for (size_t i = 0; i < length; ++i)
        crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}

uint32_t crc32(const std::vector<uint8_t>& data) {
    return crc32(data.data(), data.size());
}

uint8_t crc8(const uint8_t* data, size_t length) {
    uint8_t crc = 0;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int k = 0; k < 8; ++k)
            crc = (crc & 0x80) ? uint8_t(crc << 1 ^ 0x07) : uint8_t(crc << 1);
    }
    return crc;
}

uint8_t crc8(const std::vector<uint8_t>& data) {
    return crc8(data.data(), data.size());
}

// mono10p

std::vector<uint8_t> pack_mono10p(const uint16_t* pixels, size_t count) {
    std::vector<uint8_t> bytes((count * 10 + 7) / 8, 0);
    for (size_t i = 0; i < count; ++i) {
        for (int b = 0; b < 10; ++b) {
            size_t bit = i * 10 + b;
            if (pixels[i] >> b & 1)
                bytes[bit / 8] |= uint8_t(1 << (bit % 8));
        }
    }
    return bytes;
}

std::vector<uint16_t> unpack_mono10p(const uint8_t* bytes, size_t length) {
    std::vector<uint16_t> pixels(length * 8 / 10, 0);
    for (size_t i = 0; i < pixels.size(); ++i) {
        for (int b = 0; b < 10; ++b) {
            size_t bit = i * 10 + b;
            if (bytes[bit / 8] >> (bit % 8) & 1)
                pixels[i] |= uint16_t(1 << b);
        }
    }
    return pixels;
}

// pixel correction

std::string check_correction(const CorrectionSettings& settings) {
    if (settings.black_level < 0 || settings.black_level > 1023)
        return "black level outside 0 to 1023";
    for (int c = 0; c < kLineLength; ++c)
        if (settings.column_offset[c] < -512 || settings.column_offset[c] > 511)
            return "column offset of column " + std::to_string(c) + " outside -512 to 511";
    if (settings.defect_count < 0 || settings.defect_count > 8192)
        return "defect count outside 0 to 8192";
    if (size_t(settings.defect_count) > settings.defects.size())
        return "defect count exceeds the entries given";

    for (int i = 0; i < settings.defect_count; ++i) {
        const Defect& d = settings.defects[i];
        if (d.line < 0 || d.line > 2047 || d.column < 0 || d.column > 2047)
            return "defect entry " + std::to_string(i) + " outside the frame";
        if (i > 0) {
            const Defect& p = settings.defects[i - 1];
            if (d.line < p.line || (d.line == p.line && d.column <= p.column))
                return "defect entry " + std::to_string(i) + " is not in ascending order";
        }
    }
    return "";
}

Image correct_frame(const Image& raw, const CorrectionSettings& settings, uint32_t* uncorrected) {
    Image out(raw.width, raw.height);
    int black = settings.black_level_enable ? settings.black_level : 0;
    uint32_t passed = 0;

    std::vector<std::vector<int>> defect_columns(raw.height);
    if (settings.defect_enable) {
        for (int i = 0; i < settings.defect_count; ++i) {
            const Defect& d = settings.defects[i];
            if (d.line < raw.height && d.column < raw.width)
                defect_columns[d.line].push_back(d.column);
        }
    }

    std::vector<int> first(raw.width);
    std::vector<char> defect(raw.width);
    for (int l = 0; l < raw.height; ++l) {
        for (int c = 0; c < raw.width; ++c) {
            int offset = settings.column_offset_enable && c < kLineLength ? settings.column_offset[c] : 0;
            first[c] = std::clamp(int(raw.at(l, c)) - black + offset, 0, 1023);
            out.at(l, c) = uint16_t(first[c]);
        }

        std::fill(defect.begin(), defect.end(), 0);
        for (int c : defect_columns[l])
            defect[c] = 1;

        auto good = [&](int c) { return c >= 0 && c < raw.width && !defect[c]; };
        for (int c : defect_columns[l]) {
            int left = -1, right = -1;
            if (c - 1 >= 0)
                left = !defect[c - 1] ? c - 1 : (good(c - 2) ? c - 2 : -1);
            if (c + 1 < raw.width)
                right = !defect[c + 1] ? c + 1 : (good(c + 2) ? c + 2 : -1);

            if (left >= 0 && right >= 0)
                out.at(l, c) = uint16_t((first[left] + first[right] + 1) >> 1);
            else if (left >= 0)
                out.at(l, c) = uint16_t(first[left]);
            else if (right >= 0)
                out.at(l, c) = uint16_t(first[right]);
            else
                ++passed;
        }
    }

    if (uncorrected)
        *uncorrected = passed;
    return out;
}

// frame buffer

std::array<BankImage, 2> frame_buffer_image(const Image& frame, int buffer) {
    std::array<BankImage, 2> banks;
    for (auto& bank : banks) {
        bank.base = uint32_t(buffer) * kWordsPerBankBuffer;
        bank.words.assign(size_t(frame.height) * kWordsPerBankLine, 0);
    }

    int groups = frame.width / 16;
    for (int l = 0; l < frame.height; ++l) {
        for (int g = 0; g < groups; ++g) {
            std::vector<uint8_t> bytes = pack_mono10p(&frame.pixels[size_t(l) * frame.width + g * 16], 16);
            BankImage& bank = banks[g & 1];
            for (int w = 0; w < 5; ++w) {
                uint32_t word = uint32_t(bytes[4 * w]) | uint32_t(bytes[4 * w + 1]) << 8 |
                                uint32_t(bytes[4 * w + 2]) << 16 | uint32_t(bytes[4 * w + 3]) << 24;
                bank.words[size_t(l) * kWordsPerBankLine + (g >> 1) * 5 + w] = word;
            }
        }
    }
    return banks;
}

// regions

uint64_t enabled_area(const RegionSet& regions) {
    uint64_t area = 0;
    for (const Region& r : regions)
        if (r.enable)
            area += uint64_t(r.width) * uint64_t(r.height);
    return area;
}

static std::string value_refusal(RegionField field, int value) {
    if (value > 2048)
        return "value exceeds 2048";
    if ((field == RegionField::x || field == RegionField::width) && value % 4 != 0)
        return "not a multiple of 4";
    if ((field == RegionField::width || field == RegionField::height) && value == 0)
        return "zero size";
    return "";
}

static std::string placement_refusal(const RegionSet& regions, int index) {
    const Region& r = regions[index];
    if (r.x + r.width > kLineLength || r.y + r.height > 2048)
        return "region crosses the frame edge";
    if (enabled_area(regions) > uint64_t(2048) * 2048)
        return "enabled area exceeds 2048 x 2048";
    return "";
}

static void apply_write(Region& r, RegionField field, uint32_t value) {
    int field_value = int(value & 0xFFF);
    switch (field) {
    case RegionField::x: r.x = field_value; break;
    case RegionField::y: r.y = field_value; break;
    case RegionField::width: r.width = field_value; break;
    case RegionField::height: r.height = field_value; break;
    case RegionField::enable: r.enable = (value & 1) != 0; break;
    case RegionField::factor: r.factor = int(value); break;
    }
}

bool valid_factor(uint32_t value) {
    return value == 1 || value == 2 || value == 4 || value == 8;
}

std::string region_write_refusal(const RegionSet& regions, int index, RegionField field, uint32_t value) {
    const Region& now = regions[size_t(index)];
    if (field == RegionField::factor) {
        if (!valid_factor(value))
            return "factor not 1, 2, 4 or 8";
        if (now.width % (4 * int(value)) != 0)
            return "width not a multiple of 4N";
        return "";
    }
    if (field != RegionField::enable) {
        std::string refusal = value_refusal(field, int(value & 0xFFF));
        if (!refusal.empty())
            return refusal;
    }
    if (field == RegionField::width && int(value & 0xFFF) % (4 * now.factor) != 0)
        return "width not a multiple of 4N";

    RegionSet after = regions;
    apply_write(after[size_t(index)], field, value);

    // a write of 0 to the enable is never refused, because the disabled region no longer counts
    if (after[size_t(index)].enable)
        return placement_refusal(after, index);
    return "";
}

bool write_region(RegionSet& regions, int index, RegionField field, uint32_t value) {
    if (!region_write_refusal(regions, index, field, value).empty())
        return false;
    apply_write(regions[size_t(index)], field, value);
    return true;
}

std::string check_regions(const RegionSet& regions) {
    for (int i = 0; i < kRegionCount; ++i) {
        const Region& r = regions[i];
        std::string refusal;
        const std::pair<RegionField, int> fields[] = {
            {RegionField::x, r.x}, {RegionField::y, r.y}, {RegionField::width, r.width}, {RegionField::height, r.height}};
        for (const auto& f : fields) {
            if (f.second < 0)
                refusal = "negative value";
            else if (refusal.empty())
                refusal = value_refusal(f.first, f.second);
        }
        if (refusal.empty() && !valid_factor(uint32_t(r.factor)))
            refusal = "factor not 1, 2, 4 or 8";
        if (refusal.empty() && r.width % (4 * r.factor) != 0)
            refusal = "width not a multiple of 4N";
        if (refusal.empty() && r.enable)
            refusal = placement_refusal(regions, i);
        if (!refusal.empty())
            return "region " + std::to_string(i) + ": " + refusal;
    }
    return "";
}

Image region_image(const Image& frame, const Region& region) {
    Image out(region.width, region.height);
    for (int l = 0; l < region.height; ++l)
        for (int c = 0; c < region.width; ++c)
            out.at(l, c) = frame.at(region.y + l, region.x + c);
    return out;
}

// decimation

Image decimate(const Image& region, int factor) {
    Image out(region.width / factor, region.height);
    for (int l = 0; l < out.height; ++l)
        for (int c = 0; c < out.width; ++c)
            out.at(l, c) = region.at(l, c * factor);
    return out;
}

int lines_sent(const Region& region, int frame_height) {
    return std::max(0, std::min(region.height, frame_height - region.y));
}

int line_packets(int width) {
    return (width + kPacketPixels - 1) / kPacketPixels;
}

// packets are cut at 1,024 sensor pixels, so packet p carries the kept pixels among 1,024p onwards
int packet_payload_bytes(int width, int factor, int index) {
    int pixels = std::min(kPacketPixels * (index + 1), width) - kPacketPixels * index;
    return pixels * 5 / 4 / factor;
}

// packets

static void put_big(std::vector<uint8_t>& bytes, uint64_t value, int length) {
    for (int i = length - 1; i >= 0; --i)
        bytes.push_back(uint8_t(value >> (8 * i)));
}

static uint64_t get_big(const std::vector<uint8_t>& bytes, size_t offset, int length) {
    uint64_t value = 0;
    for (int i = 0; i < length; ++i)
        value = value << 8 | bytes[offset + i];
    return value;
}

Packet build_packet(const PacketHeader& header, const std::vector<uint8_t>& payload, const EthernetSettings& ethernet) {
    Packet packet;
    packet.header = header;
    packet.header.payload_length = int(payload.size());
    packet.payload = payload;

    std::vector<uint8_t>& b = packet.bytes;
    b.insert(b.end(), ethernet.destination.begin(), ethernet.destination.end());
    b.insert(b.end(), ethernet.source.begin(), ethernet.source.end());
    put_big(b, ethernet.ethertype, 2);
    b.push_back(uint8_t(header.type << 4 | (header.version & 0xF)));
    b.push_back(uint8_t(header.flags));
    b.push_back(uint8_t(header.stream));
    b.push_back(uint8_t(header.epoch));
    put_big(b, header.sequence, 4);
    put_big(b, header.frame, 4);
    put_big(b, uint32_t(header.line), 2);
    b.push_back(uint8_t(header.index));
    b.push_back(0);
    put_big(b, payload.size(), 2);
    b.insert(b.end(), payload.begin(), payload.end());
    if (b.size() < kMinimumFrameBytes - 4)
        b.resize(kMinimumFrameBytes - 4, 0);

    packet.fcs = crc32(b);
    for (int i = 0; i < 4; ++i)
        b.push_back(uint8_t(packet.fcs >> (8 * i)));
    return packet;
}

bool check_fcs(const std::vector<uint8_t>& bytes) {
    return bytes.size() >= 4 && crc32(bytes) == kCrc32Residue;
}

std::string parse_packet(const std::vector<uint8_t>& bytes, Packet& packet, const EthernetSettings& ethernet) {
    if (bytes.size() < kMinimumFrameBytes)
        return "frame shorter than 64 bytes";
    if (!check_fcs(bytes))
        return "bad fcs";
    if (get_big(bytes, 12, 2) != ethernet.ethertype)
        return "foreign ethertype";

    PacketHeader& h = packet.header;
    h.type = bytes[14] >> 4;
    h.version = bytes[14] & 0xF;
    h.flags = bytes[15];
    h.stream = bytes[16];
    h.epoch = bytes[17];
    h.sequence = uint32_t(get_big(bytes, 18, 4));
    h.frame = uint32_t(get_big(bytes, 22, 4));
    h.line = int(get_big(bytes, 26, 2));
    h.index = bytes[28];
    h.payload_length = int(get_big(bytes, 30, 2));

    if (h.version != 1)
        return "header version " + std::to_string(h.version);
    if (h.type < kStreamPacket || h.type > kTrailerPacket)
        return "packet type " + std::to_string(h.type);
    if (bytes[29] != 0)
        return "reserved byte not zero";
    size_t expected = std::max<size_t>(kHeaderBytes + size_t(h.payload_length), kMinimumFrameBytes - 4) + 4;
    if (bytes.size() != expected)
        return "frame length does not match the payload length";
    for (size_t i = kHeaderBytes + h.payload_length; i < bytes.size() - 4; ++i)
        if (bytes[i] != 0)
            return "padding not zero";

    packet.payload.assign(bytes.begin() + kHeaderBytes, bytes.begin() + kHeaderBytes + h.payload_length);
    packet.bytes = bytes;
    packet.fcs = uint32_t(bytes[bytes.size() - 4]) | uint32_t(bytes[bytes.size() - 3]) << 8 |
                 uint32_t(bytes[bytes.size() - 2]) << 16 | uint32_t(bytes[bytes.size() - 1]) << 24;
    return "";
}

// The region image holds every sensor pixel of the lines sent, and the line packets
// carry the pixels of each 1,024-pixel part that the factor keeps.
static void add_line_packets(std::vector<Packet>& packets, const Image& region, int factor, bool closed, int stream,
                             uint32_t frame, uint32_t& sequence, int epoch, int extra_flags,
                             const EthernetSettings& ethernet) {
    int count = line_packets(region.width);
    for (int l = 0; l < region.height; ++l) {
        for (int p = 0; p < count; ++p) {
            std::vector<uint16_t> kept;
            int end = std::min(kPacketPixels * (p + 1), region.width);
            for (int c = kPacketPixels * p; c < end; c += factor)
                kept.push_back(region.at(l, c));
            PacketHeader h;
            h.type = kStreamPacket;
            h.stream = stream;
            h.frame = frame;
            h.line = l;
            h.index = p;
            h.epoch = epoch;
            h.sequence = sequence++;
            h.flags = extra_flags & ~kFlagFrameLast;
            if (closed && l == region.height - 1 && p == count - 1)
                h.flags |= kFlagFrameLast;
            packets.push_back(build_packet(h, pack_mono10p(kept.data(), kept.size()), ethernet));
        }
    }
}

std::vector<Packet> region_packets(const Image& region, int stream, uint32_t frame, uint32_t first_sequence,
                                   int epoch, int extra_flags, const EthernetSettings& ethernet) {
    std::vector<Packet> packets;
    uint32_t sequence = first_sequence;
    add_line_packets(packets, region, 1, true, stream, frame, sequence, epoch, extra_flags, ethernet);
    return packets;
}

// exposure records and the trailer

ExposureRecord no_exposure_record() {
    ExposureRecord record;
    record.no_exposure = true;
    return record;
}

ExposureRecord lost_record() {
    ExposureRecord record;
    record.lost = true;
    return record;
}

// the fields that a trailer carries, so a no-exposure or lost record compares by its flags alone
bool same_record(const ExposureRecord& a, const ExposureRecord& b) {
    if (a.lost || b.lost)
        return a.lost == b.lost;
    if (a.no_exposure || b.no_exposure)
        return a.no_exposure == b.no_exposure;
    return a.exposure == b.exposure && a.request_time == b.request_time && (a.width & 0xFFFFFF) == (b.width & 0xFFFFFF) &&
           a.synchronized == b.synchronized && a.aligned == b.aligned;
}

std::string describe_record(const ExposureRecord& record) {
    if (record.lost)
        return "record lost";
    if (record.no_exposure)
        return "no exposure record";
    return "exposure " + std::to_string(record.exposure) + " at " + std::to_string(record.request_time) +
           " ns, width " + std::to_string(record.width) + (record.synchronized ? ", synchronized" : "") +
           (record.aligned ? ", aligned" : "");
}

bool trailer_due(bool enabled, int lines) {
    return enabled && lines >= kTrailerMinimumLines;
}

TrailerFields trailer_fields(const Region& region, int lines, uint32_t frame, const ExposureRecord& record) {
    TrailerFields f;
    f.record = record;
    f.frame = frame;
    f.factor = region.factor;
    f.x = region.x;
    f.y = region.y;
    f.width = region.width;
    f.height = region.height;
    f.sent_width = region.width / region.factor;
    f.lines = lines;
    f.packets = lines * line_packets(region.width);
    return f;
}

std::vector<uint8_t> trailer_payload(const TrailerFields& f) {
    const ExposureRecord& r = f.record;
    bool exposure = !r.lost && !r.no_exposure;
    std::vector<uint8_t> b;
    put_big(b, exposure ? r.exposure : 0, 4);
    put_big(b, exposure ? r.request_time : 0, 8);
    put_big(b, exposure ? r.width & 0xFFFFFF : 0, 4);
    put_big(b, f.frame, 4);
    int flags = 0;
    if (r.lost)
        flags = kTrailerLost;
    else if (r.no_exposure)
        flags = kTrailerNoExposure;
    else
        flags = (r.synchronized ? kTrailerSynchronized : 0) | (r.aligned ? kTrailerAligned : 0);
    b.push_back(uint8_t(flags));
    b.push_back(uint8_t(f.factor));
    put_big(b, uint32_t(f.x), 2);
    put_big(b, uint32_t(f.y), 2);
    put_big(b, uint32_t(f.width), 2);
    put_big(b, uint32_t(f.height), 2);
    put_big(b, uint32_t(f.sent_width), 2);
    put_big(b, uint32_t(f.lines), 2);
    put_big(b, uint32_t(f.packets), 2);
    put_big(b, 0, 4);
    return b;
}

// the layout rules of the payload alone, whatever the frame
std::string parse_trailer(const std::vector<uint8_t>& b, TrailerFields& f) {
    if (b.size() != size_t(kTrailerPayload))
        return "trailer payload of " + std::to_string(b.size()) + " bytes";
    int flags = b[20];
    ExposureRecord& r = f.record;
    r.exposure = uint32_t(get_big(b, 0, 4));
    r.request_time = get_big(b, 4, 8);
    r.width = uint32_t(get_big(b, 12, 4));
    r.synchronized = flags & kTrailerSynchronized;
    r.aligned = flags & kTrailerAligned;
    r.no_exposure = flags & kTrailerNoExposure;
    r.lost = flags & kTrailerLost;
    f.frame = uint32_t(get_big(b, 16, 4));
    f.factor = b[21];
    f.x = int(get_big(b, 22, 2));
    f.y = int(get_big(b, 24, 2));
    f.width = int(get_big(b, 26, 2));
    f.height = int(get_big(b, 28, 2));
    f.sent_width = int(get_big(b, 30, 2));
    f.lines = int(get_big(b, 32, 2));
    f.packets = int(get_big(b, 34, 2));

    if (get_big(b, 36, 4) != 0)
        return "trailer bytes 36 to 39 not zero";
    if (flags & 0xF0)
        return "trailer flag bits 7 to 4 not zero";
    if (b[12] != 0)
        return "trailer exposure width bits 31 to 24 not zero";
    bool exposure_zero = std::all_of(b.begin(), b.begin() + 16, [](uint8_t v) { return v == 0; });
    if (r.lost && (!exposure_zero || (flags & 0x07)))
        return "record-lost trailer with exposure fields or other flags set";
    if (r.no_exposure && (!exposure_zero || (flags & 0x03)))
        return "no-exposure trailer with exposure fields or flags set";
    return "";
}

std::vector<std::string> trailer_differences(const TrailerFields& got, const TrailerFields& expected) {
    std::vector<std::string> d;
    auto compare = [&](const char* name, uint64_t a, uint64_t b) {
        if (a != b)
            d.push_back(std::string(name) + " " + std::to_string(a) + ", expected " + std::to_string(b));
    };
    const ExposureRecord& a = got.record;
    const ExposureRecord& b = expected.record;
    compare("record lost flag", a.lost, b.lost);
    compare("no exposure flag", a.no_exposure, b.no_exposure);
    if (!b.lost && !b.no_exposure) {
        compare("exposure number", a.exposure, b.exposure);
        compare("request time", a.request_time, b.request_time);
        compare("exposure width", a.width, b.width & 0xFFFFFF);
        compare("time synchronized flag", a.synchronized, b.synchronized);
        compare("aligned flag", a.aligned, b.aligned);
    }
    compare("frame number", got.frame, expected.frame);
    compare("factor", uint64_t(got.factor), uint64_t(expected.factor));
    compare("origin column", uint64_t(got.x), uint64_t(expected.x));
    compare("origin line", uint64_t(got.y), uint64_t(expected.y));
    compare("width", uint64_t(got.width), uint64_t(expected.width));
    compare("height", uint64_t(got.height), uint64_t(expected.height));
    compare("sent width", uint64_t(got.sent_width), uint64_t(expected.sent_width));
    compare("lines sent", uint64_t(got.lines), uint64_t(expected.lines));
    compare("packets sent", uint64_t(got.packets), uint64_t(expected.packets));
    return d;
}

std::vector<Packet> stream_packets(const Image& frame, const Region& region, bool trailers, const ExposureRecord& record,
                                   int stream, uint32_t frame_number, uint32_t first_sequence, int epoch, int extra_flags,
                                   const EthernetSettings& ethernet) {
    std::vector<Packet> packets;
    int lines = lines_sent(region, frame.height);
    if (lines == 0)
        return packets;
    Region cut = region;
    cut.height = lines;
    bool trailer = trailer_due(trailers, lines);
    uint32_t sequence = first_sequence;
    add_line_packets(packets, region_image(frame, cut), region.factor, !trailer, stream, frame_number, sequence, epoch,
                     extra_flags, ethernet);
    if (trailer) {
        PacketHeader h;
        h.type = kTrailerPacket;
        h.stream = stream;
        h.frame = frame_number;
        h.epoch = epoch;
        h.sequence = sequence++;
        h.flags = (extra_flags & ~kFlagFrameLast) | kFlagFrameLast;
        packets.push_back(build_packet(h, trailer_payload(trailer_fields(region, lines, frame_number, record)), ethernet));
    }
    return packets;
}

// exposure pairing

void ExposurePairing::request(uint64_t stamp, const ExposureRecord& record) {
    if (pending_.size() == kPending) {
        pending_.erase(pending_.begin());
        ++stale_;
    }
    pending_.push_back(Entry{stamp, record});
}

void ExposurePairing::advance(uint64_t now) {
    for (auto e = pending_.begin(); e != pending_.end();) {
        if (now > e->stamp && now - e->stamp > uint64_t(e->record.width) + window_) {
            e = pending_.erase(e);
            ++stale_;
        } else {
            ++e;
        }
    }
}

// the oldest entry of age W to W + R pairs, and a younger one stays for a later frame
ExposureRecord ExposurePairing::frame_start(uint64_t stamp) {
    advance(stamp);
    for (auto e = pending_.begin(); e != pending_.end(); ++e) {
        if (stamp < e->stamp)
            continue;
        uint64_t age = stamp - e->stamp;
        if (age >= e->record.width && age <= uint64_t(e->record.width) + window_) {
            ExposureRecord record = e->record;
            pending_.erase(e);
            return record;
        }
    }
    return no_exposure_record();
}

void ExposurePairing::reset() {
    pending_.clear();
    stale_ = 0;
}

void RecordRing::write(uint32_t frame, const ExposureRecord& record) {
    Entry& e = entries_[frame % kEntries];
    e.written = true;
    e.frame = frame;
    e.record = record;
}

ExposureRecord RecordRing::read(uint32_t frame) const {
    const Entry& e = entries_[frame % kEntries];
    if (!e.written || e.frame != frame)
        return lost_record();
    return e.record;
}

// 8b/10b

static const char* const kCode6[32] = {
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011",
};

static const char* const kCode4[8] = {"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};

static unsigned code_bits(const char* text) {
    unsigned bits = 0;
    for (int i = 0; text[i]; ++i)
        if (text[i] == '1')
            bits |= 1u << i;
    return bits;
}

static int ones(unsigned bits) {
    int count = 0;
    for (; bits; bits &= bits - 1)
        ++count;
    return count;
}

bool valid_control(uint8_t value) {
    int x = value & 31, y = value >> 5;
    return x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
}

uint16_t encode_8b10b(uint8_t value, bool control, int& disparity) {
    int x = value & 31, y = value >> 5;

    // control codes are complemented as a whole for a positive disparity
    if (control) {
        unsigned c6 = x == 28 ? code_bits("001111") : code_bits(kCode6[x]);
        unsigned c4 = code_bits(y == 7 ? "0111" : kCode4[y]);
        if (ones(c4) != 2 || y == 3)
            c4 ^= 0xF;
        unsigned code = c6 | c4 << 6;
        if (disparity > 0)
            code ^= 0x3FF;
        if (ones(code) != 5)
            disparity = -disparity;
        return uint16_t(code);
    }

    int rd = disparity;
    unsigned c6 = code_bits(kCode6[x]);
    if ((x == 7 || ones(c6) != 3) && rd > 0)
        c6 ^= 0x3F;
    if (ones(c6) != 3)
        rd = -rd;

    bool alternate = y == 7 && ((rd < 0 && (x == 17 || x == 18 || x == 20)) || (rd > 0 && (x == 11 || x == 13 || x == 14)));
    unsigned c4 = code_bits(alternate ? "0111" : kCode4[y]);
    if ((y == 3 || ones(c4) != 2) && rd > 0)
        c4 ^= 0xF;
    if (ones(c4) != 2)
        rd = -rd;

    disparity = rd;
    return uint16_t(c6 | c4 << 6);
}

struct DecodeEntry {
    bool valid = false;
    bool control = false;
    uint8_t value = 0;
};

static std::array<std::array<DecodeEntry, 1024>, 2> make_decode_table() {
    std::array<std::array<DecodeEntry, 1024>, 2> table{};
    for (int side = 0; side < 2; ++side) {
        for (int v = 0; v < 256; ++v) {
            for (int k = 0; k < 2; ++k) {
                if (k && !valid_control(uint8_t(v)))
                    continue;
                int rd = side ? 1 : -1;
                uint16_t code = encode_8b10b(uint8_t(v), k != 0, rd);
                table[side][code] = {true, k != 0, uint8_t(v)};
            }
        }
    }
    return table;
}

Decoded8b10b decode_8b10b(uint16_t code, int& disparity) {
    static const auto table = make_decode_table();
    Decoded8b10b result;
    code &= 0x3FF;
    int side = disparity > 0 ? 1 : 0;
    const DecodeEntry& own = table[side][code];
    const DecodeEntry& other = table[1 - side][code];
    if (own.valid) {
        result.value = own.value;
        result.control = own.control;
    } else if (other.valid) {
        result.value = other.value;
        result.control = other.control;
        result.disparity_error = true;
    } else {
        result.code_error = true;
    }

    int count = ones(code);
    if (count > 5)
        disparity = 1;
    else if (count < 5)
        disparity = -1;
    return result;
}

// 64b/66b

const std::array<uint8_t, 8> kTerminateTypes = {0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF};

Block idle_block() {
    return Block{kSyncControl, kBlockIdle};
}

static uint64_t little_word(const uint8_t* bytes, int count) {
    uint64_t word = 0;
    for (int i = 0; i < count; ++i)
        word |= uint64_t(bytes[i]) << (8 * i);
    return word;
}

std::vector<Block> encode_frame(const std::vector<uint8_t>& frame) {
    std::vector<Block> blocks;
    const uint8_t start[8] = {kBlockStart, 0x55, 0x55, 0x55, 0x55, 0x55, 0x55, 0xD5};
    blocks.push_back(Block{kSyncControl, little_word(start, 8)});

    size_t full = frame.size() / 8;
    for (size_t i = 0; i < full; ++i)
        blocks.push_back(Block{kSyncData, little_word(&frame[8 * i], 8)});

    int rest = int(frame.size() % 8);
    uint64_t payload = kTerminateTypes[rest];
    for (int i = 0; i < rest; ++i)
        payload |= uint64_t(frame[8 * full + i]) << (8 * (i + 1));
    blocks.push_back(Block{kSyncControl, payload});
    return blocks;
}

uint64_t Scrambler::scramble(uint64_t payload) {
    uint64_t out = 0;
    for (int i = 0; i < 64; ++i) {
        uint64_t bit = (payload >> i ^ state_ >> 38 ^ state_ >> 57) & 1;
        out |= bit << i;
        state_ = (state_ << 1 | bit) & 0x3FFFFFFFFFFFFFFull;
    }
    return out;
}

uint64_t Descrambler::descramble(uint64_t payload) {
    uint64_t out = 0;
    for (int i = 0; i < 64; ++i) {
        uint64_t bit = payload >> i & 1;
        out |= ((bit ^ state_ >> 38 ^ state_ >> 57) & 1) << i;
        state_ = (state_ << 1 | bit) & 0x3FFFFFFFFFFFFFFull;
    }
    return out;
}

void BlockDecoder::reset() {
    in_frame_ = false;
    frame_.clear();
}

BlockDecoder::Result BlockDecoder::feed(const Block& block) {
    if (block.sync == kSyncData) {
        if (!in_frame_) {
            error_ = "data block outside a frame";
            return kError;
        }
        for (int i = 0; i < 8; ++i)
            frame_.push_back(uint8_t(block.payload >> (8 * i)));
        return kNothing;
    }

    if (block.sync != kSyncControl) {
        bool aborted = in_frame_;
        reset();
        error_ = aborted ? "invalid sync header inside a frame" : "invalid sync header";
        return kError;
    }

    uint8_t type = uint8_t(block.payload);
    if (type == kBlockStart) {
        bool aborted = in_frame_;
        reset();
        if (block.payload >> 8 != 0xD5555555555555ull) {
            error_ = "bad preamble";
            return kError;
        }
        in_frame_ = true;
        if (aborted) {
            error_ = "start block inside a frame";
            return kError;
        }
        return kNothing;
    }

    if (type == kBlockIdle) {
        if (in_frame_ || block.payload >> 8 != 0) {
            error_ = in_frame_ ? "idle block inside a frame" : "idle block with a non-idle character";
            reset();
            return kError;
        }
        return kNothing;
    }

    auto terminate = std::find(kTerminateTypes.begin(), kTerminateTypes.end(), type);
    if (terminate == kTerminateTypes.end()) {
        error_ = "unknown block type";
        reset();
        return kError;
    }
    if (!in_frame_) {
        error_ = "terminate block outside a frame";
        return kError;
    }

    int count = int(terminate - kTerminateTypes.begin());
    for (int i = 0; i < count; ++i)
        frame_.push_back(uint8_t(block.payload >> (8 * (i + 1))));
    in_frame_ = false;
    if (count < 7 && block.payload >> (8 * (count + 1)) != 0) {
        error_ = "terminate block with a non-idle character";
        return kError;
    }
    return kFrame;
}

void LinkEncoder::queue_frame(const std::vector<uint8_t>& frame) {
    if (head_ > 4096 && head_ * 2 > queue_.size()) {
        queue_.erase(queue_.begin(), queue_.begin() + std::ptrdiff_t(head_));
        head_ = 0;
    }
    std::vector<Block> blocks = encode_frame(frame);
    queue_.insert(queue_.end(), blocks.begin(), blocks.end());
    queue_.push_back(idle_block());
}

void LinkEncoder::queue_idle(int blocks) {
    for (int i = 0; i < blocks; ++i)
        queue_.push_back(idle_block());
}

Block LinkEncoder::next_block() {
    Block block = head_ < queue_.size() ? queue_[head_++] : idle_block();
    block.payload = scrambler_.scramble(block.payload);
    return block;
}

int LinkEncoder::next_bit() {
    if (bit_position_ == 66) {
        current_ = next_block();
        bit_position_ = 0;
    }
    int position = bit_position_++;
    if (position < 2)
        return current_.sync >> position & 1;
    return int(current_.payload >> (position - 2) & 1);
}

// case files

static bool parse_number(const std::string& text, long long& value) {
    try {
        size_t used = 0;
        bool negative = !text.empty() && text[0] == '-';
        std::string digits = negative ? text.substr(1) : text;
        if (digits.size() > 2 && digits[0] == '0' && (digits[1] == 'x' || digits[1] == 'X'))
            value = std::stoll(digits.substr(2), &used, 16), used += 2;
        else
            value = std::stoll(digits, &used, 10);
        if (negative)
            value = -value;
        return used == digits.size() && !digits.empty();
    } catch (...) {
        return false;
    }
}

static bool parse_mac(const std::string& text, std::array<uint8_t, 6>& mac) {
    std::istringstream in(text);
    for (int i = 0; i < 6; ++i) {
        std::string part;
        if (!std::getline(in, part, ':') || part.empty() || part.size() > 2 ||
            part.find_first_not_of("0123456789abcdefABCDEF") != std::string::npos)
            return false;
        mac[i] = uint8_t(std::stoi(part, nullptr, 16));
    }
    return in.peek() == EOF;
}

bool read_settings(const std::string& path, CaseSettings& settings, std::string& error) {
    std::ifstream in(path);
    if (!in) {
        error = "cannot open " + path;
        return false;
    }

    bool count_given = false;
    std::string text;
    int number = 0;
    while (std::getline(in, text)) {
        ++number;
        std::string where = path + ":" + std::to_string(number) + ": ";
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.erase(hash);
        std::istringstream words(text);
        std::string key;
        if (!(words >> key))
            continue;

        std::vector<std::string> fields;
        for (std::string f; words >> f;)
            fields.push_back(f);

        if (key == "destination_mac" || key == "source_mac") {
            auto& mac = key == "destination_mac" ? settings.ethernet.destination : settings.ethernet.source;
            if (fields.size() != 1 || !parse_mac(fields[0], mac)) {
                error = where + "expected a MAC address as aa:bb:cc:dd:ee:ff";
                return false;
            }
            continue;
        }

        std::vector<long long> values;
        for (const std::string& f : fields) {
            long long v;
            if (!parse_number(f, v)) {
                error = where + "bad number " + f;
                return false;
            }
            values.push_back(v);
        }

        auto expect = [&](size_t count) {
            if (values.size() == count)
                return true;
            error = where + key + " takes " + std::to_string(count) + " value" + (count == 1 ? "" : "s");
            return false;
        };

        CorrectionSettings& c = settings.correction;
        if (key == "frame") {
            if (!expect(1)) return false;
            settings.frame = uint32_t(values[0]);
        } else if (key == "buffer") {
            if (!expect(1)) return false;
            settings.buffer = int(values[0]);
        } else if (key == "sequence") {
            if (!expect(1)) return false;
            settings.sequence = uint32_t(values[0]);
        } else if (key == "epoch") {
            if (!expect(1)) return false;
            settings.epoch = int(values[0] & 0xFF);
        } else if (key == "flags") {
            if (!expect(1)) return false;
            settings.flags = int(values[0] & 0xFF);
        } else if (key == "ethertype") {
            if (!expect(1)) return false;
            settings.ethernet.ethertype = uint16_t(values[0]);
        } else if (key == "defect_enable") {
            if (!expect(1)) return false;
            c.defect_enable = values[0] != 0;
        } else if (key == "black_level_enable") {
            if (!expect(1)) return false;
            c.black_level_enable = values[0] != 0;
        } else if (key == "column_offset_enable") {
            if (!expect(1)) return false;
            c.column_offset_enable = values[0] != 0;
        } else if (key == "black_level") {
            if (!expect(1)) return false;
            c.black_level = int(values[0]);
        } else if (key == "column_offset") {
            if (!expect(2)) return false;
            if (values[0] < 0 || values[0] >= kLineLength) {
                error = where + "column outside the line";
                return false;
            }
            c.column_offset[size_t(values[0])] = int(values[1]);
        } else if (key == "defect") {
            if (!expect(2)) return false;
            c.defects.push_back(Defect{int(values[0]), int(values[1])});
        } else if (key == "defect_count") {
            if (!expect(1)) return false;
            c.defect_count = int(values[0]);
            count_given = true;
        } else if (key == "region") {
            if (!expect(6)) return false;
            if (values[0] < 0 || values[0] >= kRegionCount) {
                error = where + "region index outside 0 to 7";
                return false;
            }
            Region& r = settings.regions[size_t(values[0])];
            r.x = int(values[1]);
            r.y = int(values[2]);
            r.width = int(values[3]);
            r.height = int(values[4]);
            r.enable = values[5] != 0;
        } else {
            error = where + "unknown key " + key;
            return false;
        }
    }

    if (!count_given)
        settings.correction.defect_count = int(settings.correction.defects.size());
    return true;
}

std::string to_hex(const std::vector<uint8_t>& bytes) {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    text.reserve(bytes.size() * 2);
    for (uint8_t b : bytes) {
        text.push_back(digits[b >> 4]);
        text.push_back(digits[b & 15]);
    }
    return text;
}

}
