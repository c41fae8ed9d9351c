#include "camera_reference.h"
#include "grabber.h"
#include "sensor_encoder.h"
#include "uplink_encoder.h"

#include <algorithm>
#include <bitset>
#include <cstdlib>
#include <cstring>
#include <functional>
#include <iostream>
#include <random>
#include <string>
#include <sys/wait.h>
#include <vector>

using namespace reference;

static std::vector<std::string> failures;
static std::string root = ".";

static void expect(bool ok, const char* text, int line) {
    if (!ok)
        failures.push_back("line " + std::to_string(line) + ": " + text);
}

#define EXPECT(condition) expect((condition), #condition, __LINE__)

static std::vector<uint8_t> bytes_of(const char* text) {
    return std::vector<uint8_t>(text, text + std::strlen(text));
}

static Image random_frame(int height, uint32_t seed) {
    std::mt19937 random(seed);
    Image image(kLineLength, height);
    for (auto& p : image.pixels)
        p = uint16_t(random() & 0x3FF);
    return image;
}

// checksums

static void test_crc32_vectors() {
    EXPECT(crc32(bytes_of("123456789")) == 0xCBF43926u);
    EXPECT(crc32(bytes_of("")) == 0u);
    EXPECT(crc32(bytes_of("The quick brown fox jumps over the lazy dog")) == 0x414FA339u);

    std::vector<uint8_t> split = bytes_of("123456789");
    EXPECT(crc32(split.data() + 4, 5, crc32(split.data(), 4)) == 0xCBF43926u);
}

static void test_crc32_residue() {
    std::mt19937 random(7);
    for (int length : {1, 60, 61, 1311}) {
        std::vector<uint8_t> message(static_cast<size_t>(length));
        for (auto& b : message)
            b = uint8_t(random());
        uint32_t fcs = crc32(message);
        for (int i = 0; i < 4; ++i)
            message.push_back(uint8_t(fcs >> (8 * i)));
        EXPECT(crc32(message) == kCrc32Residue);
        EXPECT(check_fcs(message));
    }
}

static void test_fcs_corruption() {
    PacketHeader header;
    header.sequence = 41;
    header.frame = 3;
    header.line = 9;
    Packet packet = build_packet(header, std::vector<uint8_t>(40, 0x5A));
    Packet parsed;
    EXPECT(parse_packet(packet.bytes, parsed).empty());

    std::vector<uint8_t> bad = packet.bytes;
    bad[35] ^= 0x10;
    EXPECT(!check_fcs(bad));
    EXPECT(parse_packet(bad, parsed) == "bad fcs");

    int missed = 0;
    for (size_t i = 0; i < packet.bytes.size(); ++i) {
        for (int bit = 0; bit < 8; ++bit) {
            std::vector<uint8_t> copy = packet.bytes;
            copy[i] ^= uint8_t(1 << bit);
            missed += check_fcs(copy);
        }
    }
    EXPECT(missed == 0);
}

static void test_crc8() {
    EXPECT(crc8(bytes_of("123456789")) == 0xF4);
    EXPECT(crc8(std::vector<uint8_t>{0xFF}) == 0xF3);
    EXPECT(crc8(std::vector<uint8_t>{}) == 0x00);
}

// mono10p

static void test_mono10p() {
    const uint16_t pixels[4] = {0x3FF, 0x000, 0x155, 0x2AA};
    std::vector<uint8_t> packed = pack_mono10p(pixels, 4);
    EXPECT(packed == (std::vector<uint8_t>{0xFF, 0x03, 0x50, 0x95, 0xAA}));

    std::mt19937 random(3);
    std::vector<uint16_t> line(2048);
    for (auto& p : line)
        p = uint16_t(random() & 0x3FF);
    std::vector<uint8_t> bytes = pack_mono10p(line.data(), line.size());
    EXPECT(bytes.size() == 2560);
    EXPECT(unpack_mono10p(bytes.data(), bytes.size()) == line);
}

// pixel correction

static void test_black_level_and_column_offset() {
    Image raw(kLineLength, 1, 500);
    raw.at(0, 0) = 500;
    raw.at(0, 1) = 120;
    raw.at(0, 2) = 1000;
    raw.at(0, 3) = 200;

    CorrectionSettings s;
    s.black_level = 100;
    s.column_offset[0] = 20;
    s.column_offset[1] = -50;
    s.column_offset[2] = 511;
    s.column_offset[3] = -512;
    EXPECT(check_correction(s).empty());

    s.black_level_enable = true;
    s.column_offset_enable = true;
    Image out = correct_frame(raw, s);
    EXPECT(out.at(0, 0) == 420);
    EXPECT(out.at(0, 1) == 0);
    EXPECT(out.at(0, 2) == 1023);
    EXPECT(out.at(0, 3) == 0);
    EXPECT(out.at(0, 4) == 400);

    s.black_level_enable = false;
    out = correct_frame(raw, s);
    EXPECT(out.at(0, 0) == 520);
    EXPECT(out.at(0, 1) == 70);
    EXPECT(out.at(0, 4) == 500);

    s.black_level_enable = true;
    s.column_offset_enable = false;
    out = correct_frame(raw, s);
    EXPECT(out.at(0, 0) == 400);
    EXPECT(out.at(0, 1) == 20);

    s.column_offset[5] = 512;
    EXPECT(!check_correction(s).empty());
}

static void test_defects() {
    Image raw(kLineLength, 10, 500);
    CorrectionSettings s;
    s.defect_enable = true;
    auto defect = [&](int line, int column) { s.defects.push_back(Defect{line, column}); };

    // line 0, column 0 alone takes its right neighbour
    defect(0, 0);
    raw.at(0, 1) = 321;

    // line 1, column 1 averages columns 0 and 2, rounding up
    defect(1, 1);
    raw.at(1, 0) = 100;
    raw.at(1, 2) = 201;

    // line 2, columns 0 and 1 both take column 2
    defect(2, 0);
    defect(2, 1);
    raw.at(2, 2) = 777;

    // line 3, column 2047 takes column 2046
    defect(3, 2047);
    raw.at(3, 2046) = 640;

    // line 4, column 2046 averages 2045 and 2047
    defect(4, 2046);
    raw.at(4, 2045) = 10;
    raw.at(4, 2047) = 21;

    // line 5, columns 2046 and 2047 both take 2045
    defect(5, 2046);
    defect(5, 2047);
    raw.at(5, 2045) = 900;

    // line 6, adjacent pair
    defect(6, 100);
    defect(6, 101);
    raw.at(6, 99) = 200;
    raw.at(6, 102) = 301;

    // line 7, three in a row
    defect(7, 200);
    defect(7, 201);
    defect(7, 202);
    raw.at(7, 199) = 400;
    raw.at(7, 203) = 601;

    // line 8, four in a row
    for (int c = 300; c < 304; ++c)
        defect(8, c);
    raw.at(8, 299) = 11;
    raw.at(8, 304) = 999;

    // line 9, columns 0 to 2, column 0 has no usable neighbour
    defect(9, 0);
    defect(9, 1);
    defect(9, 2);
    raw.at(9, 0) = 55;
    raw.at(9, 3) = 66;

    s.defect_count = int(s.defects.size());
    EXPECT(check_correction(s).empty());

    uint32_t uncorrected = 0;
    Image out = correct_frame(raw, s, &uncorrected);
    EXPECT(out.at(0, 0) == 321);
    EXPECT(out.at(1, 1) == 151);
    EXPECT(out.at(2, 0) == 777);
    EXPECT(out.at(2, 1) == 777);
    EXPECT(out.at(3, 2047) == 640);
    EXPECT(out.at(4, 2046) == 16);
    EXPECT(out.at(5, 2046) == 900);
    EXPECT(out.at(5, 2047) == 900);
    EXPECT(out.at(6, 100) == 251);
    EXPECT(out.at(6, 101) == 251);
    EXPECT(out.at(7, 200) == 400);
    EXPECT(out.at(7, 201) == 501);
    EXPECT(out.at(7, 202) == 601);
    EXPECT(out.at(8, 300) == 11);
    EXPECT(out.at(8, 301) == 11);
    EXPECT(out.at(8, 302) == 999);
    EXPECT(out.at(8, 303) == 999);
    EXPECT(out.at(9, 0) == 55);
    EXPECT(out.at(9, 1) == 66);
    EXPECT(out.at(9, 2) == 66);
    EXPECT(uncorrected == 1);

    // neighbours keep their own values
    EXPECT(out.at(0, 1) == 321);
    EXPECT(out.at(7, 199) == 400);
    EXPECT(out.at(7, 204) == 500);

    // disabled, every pixel passes
    s.defect_enable = false;
    out = correct_frame(raw, s, &uncorrected);
    EXPECT(out.at(1, 1) == 500);
    EXPECT(out.at(9, 0) == 55);
    EXPECT(uncorrected == 0);
}

static void test_defects_after_first_step() {
    Image raw(kLineLength, 1, 500);
    CorrectionSettings s;
    s.defect_enable = true;
    s.black_level_enable = true;
    s.column_offset_enable = true;
    s.black_level = 100;
    s.column_offset[11] = 50;
    s.defects = {{0, 10}, {0, 20}, {0, 30}};
    s.defect_count = 2;

    raw.at(0, 9) = 300;
    raw.at(0, 10) = 1;
    raw.at(0, 11) = 100;
    raw.at(0, 19) = 50;
    raw.at(0, 21) = 1000;
    raw.at(0, 29) = 0;
    raw.at(0, 30) = 700;

    Image out = correct_frame(raw, s);
    EXPECT(out.at(0, 10) == 125);
    EXPECT(out.at(0, 20) == 450);
    EXPECT(out.at(0, 30) == 600);
}

static void test_defect_list_order() {
    CorrectionSettings s;
    s.defects = {{2, 5}, {1, 7}};
    s.defect_count = 2;
    EXPECT(!check_correction(s).empty());
    s.defect_count = 1;
    EXPECT(check_correction(s).empty());
    s.defects = {{2, 5}, {2, 5}};
    s.defect_count = 2;
    EXPECT(!check_correction(s).empty());
    s.defect_count = 3;
    EXPECT(!check_correction(s).empty());

    s.defects.clear();
    for (int i = 0; i < 8193; ++i)
        s.defects.push_back(Defect{i / 8, (i % 8) * 4});
    s.defect_count = 8192;
    EXPECT(check_correction(s).empty());
    s.defect_count = 8193;
    EXPECT(!check_correction(s).empty());
}

// frame buffer

static void test_frame_buffer_words() {
    Image frame(kLineLength, 4, 0);
    frame.at(3, 82) = 0x3FF;
    frame.at(1, 15) = 0x3FF;

    std::array<BankImage, 2> banks = frame_buffer_image(frame, 2);
    EXPECT(banks[0].base == 1310720);
    EXPECT(banks[1].base == 1310720);
    EXPECT(banks[0].words.size() == 4 * 320);

    size_t nonzero[2] = {0, 0};
    for (int b = 0; b < 2; ++b)
        for (uint32_t w : banks[b].words)
            nonzero[b] += w != 0;
    EXPECT(nonzero[0] == 1);
    EXPECT(nonzero[1] == 1);
    EXPECT(banks[1].words[3 * 320 + 2 * 5 + 0] == 0x3FF00000u);
    EXPECT(banks[0].words[1 * 320 + 0 * 5 + 4] == 0xFFC00000u);
}

// regions

static void test_region_geometry() {
    RegionSet regions;
    EXPECT(!region_write_refusal(regions, 0, RegionField::width, 6).empty());
    EXPECT(!region_write_refusal(regions, 0, RegionField::width, 0).empty());
    EXPECT(!region_write_refusal(regions, 0, RegionField::height, 0).empty());
    EXPECT(!region_write_refusal(regions, 0, RegionField::x, 2).empty());
    EXPECT(!region_write_refusal(regions, 0, RegionField::x, 2052).empty());
    EXPECT(!region_write_refusal(regions, 0, RegionField::y, 2049).empty());
    EXPECT(!region_write_refusal(regions, 0, RegionField::width, 2052).empty());
    EXPECT(region_write_refusal(regions, 0, RegionField::y, 3).empty());

    // a full-frame region takes the whole area
    EXPECT(write_region(regions, 0, RegionField::enable, 1));
    EXPECT(enabled_area(regions) == 2048u * 2048u);
    EXPECT(write_region(regions, 1, RegionField::width, 4));
    EXPECT(write_region(regions, 1, RegionField::height, 1));
    EXPECT(!write_region(regions, 1, RegionField::enable, 1));
    EXPECT(!regions[1].enable);

    // an enabled region may not cross the edge, and a refused write keeps the old value
    EXPECT(!write_region(regions, 0, RegionField::x, 4));
    EXPECT(regions[0].x == 0);
    EXPECT(write_region(regions, 0, RegionField::width, 1024));
    EXPECT(write_region(regions, 0, RegionField::x, 1024));
    EXPECT(!write_region(regions, 0, RegionField::x, 1028));
    EXPECT(!write_region(regions, 0, RegionField::y, 1));
    EXPECT(regions[0].x == 1024);

    // a disabled region is only checked field by field
    EXPECT(write_region(regions, 2, RegionField::x, 2048));
    EXPECT(!write_region(regions, 2, RegionField::enable, 1));
    EXPECT(write_region(regions, 2, RegionField::enable, 0));
    EXPECT(write_region(regions, 1, RegionField::enable, 1));
    EXPECT(check_regions(regions).empty());

    RegionSet bad;
    bad[3].enable = true;
    bad[3].y = 100;
    EXPECT(check_regions(bad) == "region 3: region crosses the frame edge");
    bad[3].y = 0;
    bad[4].enable = true;
    bad[4].width = 4;
    bad[4].height = 4;
    EXPECT(check_regions(bad) == "region 3: enabled area exceeds 2048 x 2048");
    bad[4].enable = false;
    bad[4].x = 6;
    EXPECT(check_regions(bad) == "region 4: not a multiple of 4");
}

// packets

static void test_packet_layout() {
    Image region(8, 2);
    for (size_t i = 0; i < region.pixels.size(); ++i)
        region.pixels[i] = uint16_t(i * 37);
    std::vector<Packet> packets = region_packets(region, 5, 0x01020304, 0x0A0B0C0D, 6, kFlagTimeSynchronized);
    EXPECT(packets.size() == 2);

    const std::vector<uint8_t>& b = packets[0].bytes;
    EXPECT(b.size() == 64);
    EXPECT(b[0] == 0xFF && b[5] == 0xFF && b[6] == 0x02 && b[11] == 0x01);
    EXPECT(b[12] == 0x88 && b[13] == 0xB5);
    EXPECT(b[14] == 0x11);
    EXPECT(b[15] == 0x08);
    EXPECT(b[16] == 5 && b[17] == 6);
    EXPECT(b[18] == 0x0A && b[21] == 0x0D);
    EXPECT(b[22] == 0x01 && b[25] == 0x04);
    EXPECT(b[26] == 0 && b[27] == 0 && b[28] == 0 && b[29] == 0);
    EXPECT(b[30] == 0 && b[31] == 10);
    EXPECT(std::all_of(b.begin() + 42, b.begin() + 60, [](uint8_t v) { return v == 0; }));
    uint32_t fcs = crc32(b.data(), 60);
    EXPECT(b[60] == (fcs & 0xFF) && b[63] == fcs >> 24);
    EXPECT(packets[1].header.flags == (kFlagTimeSynchronized | kFlagFrameLast));
    EXPECT(packets[1].bytes[27] == 1 && packets[1].bytes[21] == 0x0E);

    Image wide(2048, 1), medium(1028, 1), narrow(1024, 1);
    std::vector<Packet> w = region_packets(wide, 0, 0, 0, 0, 0);
    std::vector<Packet> m = region_packets(medium, 0, 0, 0, 0, 0);
    std::vector<Packet> n = region_packets(narrow, 0, 0, 0, 0, 0);
    EXPECT(w.size() == 2 && w[0].header.payload_length == 1280 && w[1].header.payload_length == 1280);
    EXPECT(w[1].header.index == 1 && w[1].bytes.size() == 1316);
    EXPECT(m.size() == 2 && m[1].header.payload_length == 5 && m[1].bytes.size() == 64);
    EXPECT(n.size() == 1 && n[0].header.payload_length == 1280);
    EXPECT(!(w[0].header.flags & kFlagFrameLast) && (w[1].header.flags & kFlagFrameLast));
}

// decimation and the trailer

static void test_region_factor() {
    RegionSet regions;
    for (uint32_t value : {0u, 3u, 5u, 6u, 7u, 9u, 16u, 0x18u, 0x101u, 0x80000001u})
        EXPECT(!region_write_refusal(regions, 0, RegionField::factor, value).empty());
    for (uint32_t value : {1u, 2u, 4u, 8u})
        EXPECT(region_write_refusal(regions, 0, RegionField::factor, value).empty());

    // the width must be a multiple of 4N, and a refused write keeps the register
    EXPECT(write_region(regions, 0, RegionField::width, 36));
    EXPECT(!write_region(regions, 0, RegionField::factor, 2));
    EXPECT(regions[0].factor == 1);
    EXPECT(write_region(regions, 0, RegionField::width, 48));
    EXPECT(write_region(regions, 0, RegionField::factor, 4));
    EXPECT(!write_region(regions, 0, RegionField::width, 40));
    EXPECT(regions[0].width == 48);
    EXPECT(write_region(regions, 0, RegionField::width, 16));
    EXPECT(!write_region(regions, 0, RegionField::factor, 8));
    EXPECT(write_region(regions, 0, RegionField::width, 32));
    EXPECT(write_region(regions, 0, RegionField::factor, 8));
    EXPECT(!write_region(regions, 0, RegionField::width, 0x1010));
    EXPECT(write_region(regions, 0, RegionField::width, 0x1020));
    EXPECT(regions[0].width == 32 && regions[0].factor == 8);

    // the origin stays a multiple of 4 for every factor, and the area counts sensor pixels
    EXPECT(write_region(regions, 0, RegionField::x, 4));
    EXPECT(write_region(regions, 0, RegionField::width, 2016));
    EXPECT(write_region(regions, 0, RegionField::enable, 1));
    EXPECT(!write_region(regions, 0, RegionField::width, 2048));
    EXPECT(!write_region(regions, 0, RegionField::x, 36));
    EXPECT(enabled_area(regions) == 2016u * 2048u);

    RegionSet bad;
    bad[2].factor = 4;
    bad[2].width = 24;
    EXPECT(check_regions(bad) == "region 2: width not a multiple of 4N");
    bad[2].factor = 3;
    bad[2].width = 24;
    EXPECT(check_regions(bad) == "region 2: factor not 1, 2, 4 or 8");
}

// Every factor with the origin at each multiple of 4 modulo 32, widths of 4N, 1,024 + 4N
// and the widest that fits the line, against pixels picked by index from the frame.
static void test_decimation() {
    Image frame = random_frame(3, 91);
    int checked = 0;
    for (int factor : {1, 2, 4, 8}) {
        for (int position = 0; position < 32; position += 4) {
            int x = 64 + position;
            for (int width : {4 * factor, 1024 + 4 * factor, (2048 - x) / (4 * factor) * (4 * factor)}) {
                Region region{x, 1, width, 2, true, factor};
                std::vector<Packet> packets =
                    stream_packets(frame, region, false, ExposureRecord(), 3, 5, 100, 0, 0);
                int per_line = width > 1024 ? 2 : 1;
                EXPECT(int(packets.size()) == 2 * per_line);
                EXPECT(line_packets(width) == per_line);
                for (const Packet& p : packets) {
                    int first = 1024 * p.header.index;
                    int end = std::min(1024 * (p.header.index + 1), width);
                    EXPECT(p.header.payload_length == (end - first) * 5 / 4 / factor);
                    EXPECT(p.header.payload_length == packet_payload_bytes(width, factor, p.header.index));
                    std::vector<uint16_t> pixels = unpack_mono10p(p.payload.data(), p.payload.size());
                    bool same = int(pixels.size()) == (end - first) / factor;
                    for (size_t i = 0; same && i < pixels.size(); ++i)
                        same = pixels[i] == frame.at(1 + p.header.line, x + first + int(i) * factor);
                    EXPECT(same);
                    ++checked;
                }
                EXPECT((packets.back().header.flags & kFlagFrameLast) && packets.back().header.line == 1);
                EXPECT(!(packets.front().header.flags & kFlagFrameLast));

                Image decimated = decimate(region_image(frame, region), factor);
                EXPECT(decimated.width == width / factor && decimated.height == 2);
                EXPECT(decimated.at(1, decimated.width - 1) == frame.at(2, x + width - factor));
            }
        }
    }
    EXPECT(checked == 4 * 8 * 2 * (1 + 2 + 2));

    // with N = 1 the packets are those of release 1.0
    Region plain{12, 0, 1028, 3, true, 1};
    std::vector<Packet> a = stream_packets(frame, plain, false, ExposureRecord(), 1, 2, 7, 3, kFlagTimeSynchronized);
    std::vector<Packet> b = region_packets(region_image(frame, plain), 1, 2, 7, 3, kFlagTimeSynchronized);
    bool same = a.size() == b.size();
    for (size_t i = 0; same && i < a.size(); ++i)
        same = a[i].bytes == b[i].bytes;
    EXPECT(same);
}

static void test_trailer_layout() {
    Region region{1020, 6, 1028, 300, true, 4};
    ExposureRecord record;
    record.exposure = 0x01020304;
    record.request_time = 0x1112131415161718ull;
    record.width = 0x7F00A1;
    record.synchronized = true;
    record.aligned = false;
    TrailerFields fields = trailer_fields(region, 9, 0xA0B0C0D0, record);
    EXPECT(fields.sent_width == 257 && fields.packets == 18 && fields.lines == 9);

    std::vector<uint8_t> b = trailer_payload(fields);
    const std::vector<uint8_t> wanted = {0x01, 0x02, 0x03, 0x04, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18, 0x00, 0x7F,
                                         0x00, 0xA1, 0xA0, 0xB0, 0xC0, 0xD0, 0x01, 0x04, 0x03, 0xFC, 0x00, 0x06, 0x04, 0x04,
                                         0x01, 0x2C, 0x01, 0x01, 0x00, 0x09, 0x00, 0x12, 0x00, 0x00, 0x00, 0x00};
    EXPECT(b == wanted);
    TrailerFields parsed;
    EXPECT(parse_trailer(b, parsed).empty());
    EXPECT(trailer_differences(parsed, fields).empty());

    record.aligned = true;
    record.synchronized = false;
    EXPECT(trailer_payload(trailer_fields(region, 9, 1, record))[20] == kTrailerAligned);

    // no exposure and record lost clear the exposure fields and the flags below their own
    std::vector<uint8_t> none = trailer_payload(trailer_fields(region, 9, 7, no_exposure_record()));
    std::vector<uint8_t> lost = trailer_payload(trailer_fields(region, 9, 7, lost_record()));
    EXPECT(std::all_of(none.begin(), none.begin() + 16, [](uint8_t v) { return v == 0; }) && none[20] == 0x04);
    EXPECT(std::all_of(lost.begin(), lost.begin() + 16, [](uint8_t v) { return v == 0; }) && lost[20] == 0x08);
    EXPECT(parse_trailer(none, parsed).empty() && parsed.record.no_exposure);
    EXPECT(parse_trailer(lost, parsed).empty() && parsed.record.lost);

    std::vector<uint8_t> bad = none;
    bad[3] = 1;
    EXPECT(!parse_trailer(bad, parsed).empty());
    bad = lost;
    bad[20] |= 0x01;
    EXPECT(!parse_trailer(bad, parsed).empty());
    bad = b;
    bad[39] = 1;
    EXPECT(!parse_trailer(bad, parsed).empty());
    bad = b;
    bad[20] |= 0x10;
    EXPECT(!parse_trailer(bad, parsed).empty());
    bad = b;
    bad[12] = 1;
    EXPECT(!parse_trailer(bad, parsed).empty());
    EXPECT(!parse_trailer(std::vector<uint8_t>(39, 0), parsed).empty());

    parse_trailer(b, parsed);
    parsed.lines = 8;
    parsed.record.exposure = 3;
    std::vector<std::string> d = trailer_differences(parsed, fields);
    EXPECT(d.size() == 2);
}

// a trailer follows a region frame of 7 lines or more, never one of 6 or fewer
static void test_trailer_frames() {
    Image frame = random_frame(12, 17);
    ExposureRecord record;
    record.exposure = 9;
    for (int lines : {1, 6, 7, 12}) {
        Region region{2000, 0, 48, lines, true, 2};
        std::vector<Packet> on = stream_packets(frame, region, true, record, 6, 33, 0, 2, kFlagTimeSynchronized);
        std::vector<Packet> off = stream_packets(frame, region, false, record, 6, 33, 0, 2, kFlagTimeSynchronized);
        EXPECT(int(off.size()) == lines && (off.back().header.flags & kFlagFrameLast));
        if (lines < kTrailerMinimumLines) {
            EXPECT(on.size() == off.size());
            continue;
        }
        EXPECT(int(on.size()) == lines + 1);
        const Packet& t = on.back();
        EXPECT(t.header.type == kTrailerPacket && t.header.line == 0 && t.header.index == 0);
        EXPECT(t.header.payload_length == kTrailerPayload && t.header.stream == 6 && t.header.frame == 33);
        EXPECT(t.header.flags == (kFlagFrameLast | kFlagTimeSynchronized) && t.header.sequence == uint32_t(lines));
        EXPECT(t.bytes.size() == 76 && t.bytes.size() / 8 + 3 == 12);
        EXPECT(t.bytes[14] == 0x41);
        EXPECT(!(on[size_t(lines - 1)].header.flags & kFlagFrameLast));
        Packet parsed;
        EXPECT(parse_packet(t.bytes, parsed).empty());
    }

    // a region that reaches below a shorter frame sends the lines that exist, one below it nothing
    Region below{0, 5, 2048, 100, true, 1};
    EXPECT(lines_sent(below, 12) == 7);
    std::vector<Packet> cut = stream_packets(frame, below, true, record, 0, 1, 0, 0, 0);
    EXPECT(cut.size() == 15);
    TrailerFields fields;
    EXPECT(parse_trailer(cut.back().payload, fields).empty());
    EXPECT(fields.lines == 7 && fields.height == 100 && fields.packets == 14 && fields.sent_width == 2048);
    Region under{0, 12, 2048, 100, true, 1};
    EXPECT(lines_sent(under, 12) == 0 && stream_packets(frame, under, true, record, 0, 1, 0, 0, 0).empty());
}

static ExposureRecord numbered(uint32_t exposure, uint32_t width = 125) {
    ExposureRecord r;
    r.exposure = exposure;
    r.width = width;
    return r;
}

static void test_exposure_pairing() {
    // the window is W to W + R cycles after the request, ends included
    for (uint64_t age : {124u, 125u, 3250u, 3251u}) {
        ExposurePairing p;
        p.request(1000, numbered(1));
        ExposureRecord r = p.frame_start(1000 + age);
        bool pairs = age >= 125 && age <= 3250;
        EXPECT(r.no_exposure != pairs);
        EXPECT(p.stale() == (age > 3250 ? 1u : 0u));
        EXPECT(p.pending() == (age < 125 ? 1u : 0u));
    }

    // the oldest entry that pairs is taken, a younger one waits for the next frame start
    ExposurePairing p(4000);
    p.request(0, numbered(1));
    p.request(400, numbered(2));
    EXPECT(p.frame_start(1500).exposure == 1);
    EXPECT(p.frame_start(1600).exposure == 2);
    EXPECT(p.frame_start(1700).no_exposure);
    EXPECT(p.stale() == 0);

    // a fifth request discards the oldest, and entries past their window go as soon as they are seen
    ExposurePairing q;
    for (uint32_t i = 1; i <= 5; ++i)
        q.request(100 * i, numbered(i));
    EXPECT(q.stale() == 1 && q.pending() == 4);
    EXPECT(q.frame_start(1500).exposure == 2);
    q.advance(300 + 3251);
    EXPECT(q.stale() == 2 && q.pending() == 2);
    q.advance(10000);
    EXPECT(q.stale() == 4 && q.pending() == 0);

    // each entry has its own width, and the window register applies to every entry
    ExposurePairing w(100);
    w.request(0, numbered(1, 2000));
    w.request(10, numbered(2, 10));
    EXPECT(w.frame_start(150).no_exposure);
    EXPECT(w.stale() == 1);
    EXPECT(w.frame_start(2050).exposure == 1);
    w.set_window(5000);
    w.request(3000, numbered(3, 10));
    EXPECT(w.frame_start(7000).exposure == 3);

    // an uplink domain reset clears the entries and the count
    w.request(8000, numbered(4));
    w.reset();
    EXPECT(w.pending() == 0 && w.stale() == 0 && w.frame_start(9000).no_exposure);
}

static void test_record_ring() {
    RecordRing ring;
    EXPECT(ring.read(3).lost);
    ring.write(3, numbered(7));
    EXPECT(!ring.read(3).lost && ring.read(3).exposure == 7);
    EXPECT(ring.read(19).lost);
    ring.write(19, no_exposure_record());
    EXPECT(ring.read(3).lost && ring.read(19).no_exposure);
    for (uint32_t f = 20; f < 35; ++f)
        ring.write(f, numbered(f));
    EXPECT(!ring.read(34).lost && ring.read(19).no_exposure && ring.read(20).exposure == 20);
    ring.write(36, numbered(36));
    EXPECT(ring.read(20).lost);
}

// 8b/10b

static int longest_run(const std::vector<int>& bits) {
    int longest = 0, run = 0;
    for (size_t i = 0; i < bits.size(); ++i) {
        run = i && bits[i] == bits[i - 1] ? run + 1 : 1;
        longest = std::max(longest, run);
    }
    return longest;
}

static void test_8b10b() {
    int rd = -1;
    EXPECT(encode_8b10b(kK28_5, true, rd) == 0x17C && rd == 1);
    EXPECT(encode_8b10b(kK28_5, true, rd) == 0x283 && rd == -1);
    EXPECT(encode_8b10b(0xB5, false, rd) == 0x155 && rd == -1);
    rd = -1;
    EXPECT(encode_8b10b(0xFC, true, rd) == 0x07C);

    int bad_codes = 0;
    for (int side = -1; side <= 1; side += 2) {
        for (int v = 0; v < 256; ++v) {
            for (int k = 0; k < 2; ++k) {
                if (k && !valid_control(uint8_t(v)))
                    continue;
                int encode_rd = side, decode_rd = side;
                uint16_t code = encode_8b10b(uint8_t(v), k != 0, encode_rd);
                int count = int(std::bitset<10>(code).count());
                Decoded8b10b d = decode_8b10b(code, decode_rd);
                if (count < 4 || count > 6 || d.code_error || d.disparity_error || d.value != v || d.control != (k != 0) ||
                    decode_rd != encode_rd)
                    ++bad_codes;
            }
        }
    }
    EXPECT(bad_codes == 0);

    std::mt19937 random(11);
    std::vector<int> bits;
    std::vector<uint16_t> codes;
    std::vector<std::pair<uint8_t, bool>> sent;
    rd = -1;
    int imbalance = 0, lowest = 0, highest = 0;
    for (int i = 0; i < 20000; ++i) {
        bool control = random() % 8 == 0;
        uint8_t value = uint8_t(random());
        if (control)
            value = valid_control(value) ? value : kK28_5;
        uint16_t code = encode_8b10b(value, control, rd);
        codes.push_back(code);
        sent.push_back({value, control});
        for (int b = 0; b < 10; ++b) {
            bits.push_back(code >> b & 1);
            imbalance += (code >> b & 1) ? 1 : -1;
            lowest = std::min(lowest, imbalance);
            highest = std::max(highest, imbalance);
        }
    }
    EXPECT(longest_run(bits) <= 5);
    EXPECT(highest - lowest <= 6);

    rd = -1;
    size_t mismatches = 0;
    for (size_t i = 0; i < codes.size(); ++i) {
        Decoded8b10b d = decode_8b10b(codes[i], rd);
        mismatches += d.code_error || d.disparity_error || d.value != sent[i].first || d.control != sent[i].second;
    }
    EXPECT(mismatches == 0);

    // a single bit error is flagged as a code or disparity error, at once or at a later unbalanced code
    int missed = 0;
    for (size_t at = 100; at < 1100; ++at) {
        rd = -1;
        bool seen = false;
        for (size_t i = 0; i < codes.size() && i < at + 30; ++i) {
            uint16_t code = i == at ? uint16_t(codes[i] ^ (1 << (at % 10))) : codes[i];
            Decoded8b10b d = decode_8b10b(code, rd);
            if (i >= at && (d.code_error || d.disparity_error))
                seen = true;
        }
        missed += !seen;
    }
    EXPECT(missed == 0);

    rd = -1;
    EXPECT(decode_8b10b(0x000, rd).code_error);
    rd = -1;
    EXPECT(decode_8b10b(0x283, rd).disparity_error);
}

// scrambler and 64b/66b

static void test_scrambler() {
    std::mt19937_64 random(5);
    Scrambler scrambler(random() & 0x3FFFFFFFFFFFFFFull);
    Descrambler descrambler(random() & 0x3FFFFFFFFFFFFFFull);

    std::vector<uint64_t> data, line;
    for (int i = 0; i < 200; ++i) {
        data.push_back(i % 3 ? random() : 0);
        line.push_back(scrambler.scramble(data.back()));
    }

    // the first 58 bits depend on the receiver's start state
    uint64_t first = descrambler.descramble(line[0]);
    EXPECT((first ^ data[0]) >> 58 == 0);
    size_t wrong = 0;
    for (size_t i = 1; i < line.size(); ++i)
        wrong += descrambler.descramble(line[i]) != data[i];
    EXPECT(wrong == 0);

    // one line error gives exactly three output errors, 39 and 58 bits apart
    line[50] ^= uint64_t(1) << 20;
    Descrambler again;
    std::vector<int> errors;
    for (size_t i = 0; i < line.size(); ++i) {
        uint64_t diff = again.descramble(line[i]) ^ data[i];
        for (int b = 0; b < 64; ++b)
            if (i > 0 && (diff >> b & 1))
                errors.push_back(int(i) * 64 + b);
    }
    EXPECT((errors == std::vector<int>{50 * 64 + 20, 50 * 64 + 59, 51 * 64 + 14}));
}

static std::vector<uint8_t> random_bytes(std::mt19937& random, size_t length) {
    std::vector<uint8_t> bytes(length);
    for (auto& b : bytes)
        b = uint8_t(random());
    return bytes;
}

static void test_block_round_trip() {
    std::mt19937 random(9);
    LinkEncoder encoder(0x123456789ABCDEull);
    encoder.queue_idle(2);
    std::vector<std::vector<uint8_t>> frames;
    for (size_t length = 64; length <= 72; ++length) {
        frames.push_back(random_bytes(random, length));
        encoder.queue_frame(frames.back());
        encoder.queue_idle(int(length % 3));
    }

    std::vector<Block> plain = encode_frame(frames[3]);
    EXPECT(plain.size() == 10);
    EXPECT(plain[0].sync == kSyncControl && plain[0].payload == 0xD555555555555578ull);
    EXPECT(plain[9].sync == kSyncControl && (plain[9].payload & 0xFF) == 0xB4);
    EXPECT(plain[9].payload >> 32 == 0);

    // serialize, then take blocks at the known boundary
    Descrambler descrambler;
    BlockDecoder decoder;
    std::vector<std::vector<uint8_t>> received;
    std::vector<uint8_t> terminate_types;
    int errors = 0;
    for (int b = 0; b < 200; ++b) {
        Block block{0, 0};
        for (int i = 0; i < 66; ++i) {
            int bit = encoder.next_bit();
            if (i < 2)
                block.sync = uint8_t(block.sync | bit << i);
            else
                block.payload |= uint64_t(bit) << (i - 2);
        }
        block.payload = descrambler.descramble(block.payload);
        if (b == 0)
            continue;
        if (block.sync == kSyncControl && std::find(kTerminateTypes.begin(), kTerminateTypes.end(),
                                                    uint8_t(block.payload)) != kTerminateTypes.end())
            terminate_types.push_back(uint8_t(block.payload));
        BlockDecoder::Result result = decoder.feed(block);
        if (result == BlockDecoder::kFrame)
            received.push_back(decoder.frame());
        errors += result == BlockDecoder::kError;
    }
    EXPECT(errors == 0);
    EXPECT(received == frames);
    EXPECT((terminate_types ==
            std::vector<uint8_t>{0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF, 0x87}));

    BlockDecoder strict;
    EXPECT(strict.feed(Block{kSyncData, 0}) == BlockDecoder::kError);
    EXPECT(strict.feed(Block{kSyncControl, 0xD555555555555578ull}) == BlockDecoder::kNothing);
    EXPECT(strict.feed(idle_block()) == BlockDecoder::kError);
    EXPECT(strict.feed(Block{kSyncControl, 0xD555555555555478ull}) == BlockDecoder::kError);
    EXPECT(strict.feed(Block{3, 0}) == BlockDecoder::kError);
}

// grabber

struct LinkBench {
    std::vector<LinkEncoder> encoders;
    std::vector<std::vector<int>> prefix;
    std::vector<int> lead;
    std::vector<size_t> flips;

    // lock can take about 200 blocks, because the receiver slips one bit at a time
    LinkBench(int links, std::mt19937& random) {
        for (int k = 0; k < links; ++k) {
            encoders.emplace_back(uint64_t(random()) << 26 | random());
            lead.push_back(300 + int(random() % 40));
            encoders.back().queue_idle(lead.back());
            prefix.emplace_back(random() % 300);
            for (int& bit : prefix.back())
                bit = int(random() & 1);
        }
    }

    void run(Grabber& grabber, int tail_blocks = 80) {
        size_t time = 0;
        for (auto& e : encoders)
            e.queue_idle(tail_blocks);
        for (bool busy = true; busy; ++time) {
            busy = false;
            for (size_t k = 0; k < encoders.size(); ++k) {
                int bit;
                if (time < prefix[k].size()) {
                    bit = prefix[k][time];
                    busy = true;
                } else {
                    busy |= encoders[k].pending_blocks() > 0;
                    bit = encoders[k].next_bit();
                    if (std::find(flips.begin(), flips.end(), time * encoders.size() + k) != flips.end())
                        bit ^= 1;
                }
                grabber.feed_bit(int(k), bit);
            }
        }
    }
};

struct StreamCase {
    Image frame;
    RegionSet regions;
    std::vector<Packet> packets;
};

static StreamCase make_stream_case(uint32_t frame_number, int epoch, uint32_t first_sequence, int flags_first) {
    StreamCase c;
    c.frame = random_frame(6, 21);
    c.regions[0] = Region{0, 0, 2048, 3, true};
    c.regions[1] = Region{100, 2, 40, 4, true};

    std::vector<Packet> region0 = region_packets(region_image(c.frame, c.regions[0]), 0, frame_number, 0, epoch, 0);
    std::vector<Packet> region1 = region_packets(region_image(c.frame, c.regions[1]), 1, frame_number, 0, epoch, 0);

    // interleave the two streams and one acknowledge and one event
    std::vector<std::pair<PacketHeader, std::vector<uint8_t>>> items;
    auto add = [&](const Packet& p) {
        items.push_back({p.header, p.payload});
        if (items.size() == 3) {
            PacketHeader ack;
            ack.type = kAcknowledgePacket;
            items.push_back({ack, {0x42, 0x00, 0x30, 0x08, 0x00, 0x00, 0x04, 0x00}});
        }
        if (items.size() == 6) {
            PacketHeader event;
            event.type = kEventPacket;
            items.push_back({event, {0x02, 0x01, 0, 0, 0, 0, 0, 7, 0, 0, 0, 1, 0x23, 0x45, 0x67, 0x8A}});
        }
    };
    for (size_t i = 0; i < std::max(region0.size(), region1.size()); ++i) {
        if (i < region0.size())
            add(region0[i]);
        if (i < region1.size())
            add(region1[i]);
    }

    uint32_t sequence = first_sequence;
    for (auto& item : items) {
        item.first.sequence = sequence++;
        item.first.epoch = epoch;
        if (item.first.sequence == first_sequence)
            item.first.flags |= flags_first;
        c.packets.push_back(build_packet(item.first, item.second));
    }
    return c;
}

static void test_grabber_end_to_end() {
    std::mt19937 random(1234);
    StreamCase c = make_stream_case(17, 0, 0, kFlagRestart | kFlagEpochStart);
    size_t count = c.packets.size();

    LinkBench bench(4, random);
    std::vector<std::vector<size_t>> plan(4);
    for (size_t i = 0; i < count; ++i)
        plan[random() % 4].push_back(i);

    // packet 5 also goes out on a second link, and one link sends two packets out of order
    size_t duplicate_link = 0;
    while (std::find(plan[duplicate_link].begin(), plan[duplicate_link].end(), size_t(5)) != plan[duplicate_link].end())
        ++duplicate_link;
    plan[duplicate_link].push_back(5);
    size_t swap_link = 0;
    while (plan[swap_link].size() < 2)
        ++swap_link;
    std::swap(plan[swap_link][0], plan[swap_link][1]);

    for (size_t k = 0; k < 4; ++k)
        for (size_t i : plan[k])
            bench.encoders[k].queue_frame(c.packets[i].bytes);

    Grabber grabber(GrabberSettings{4, 64, true, false, EthernetSettings()});
    grabber.expect_region(0, 2048, 3);
    grabber.expect_region(1, 40, 4);
    bench.run(grabber);
    EXPECT(grabber.block_lock_mask() == 0x0F);
    grabber.flush();

    const GrabberCounters& n = grabber.counters();
    EXPECT(n.duplicates == 1);
    EXPECT(n.gaps == 0 && n.fcs_errors == 0 && n.sync_errors == 0 && n.block_errors == 0 && n.header_errors == 0);
    EXPECT(n.order_violations == 0 && n.lock_losses == 0 && n.incomplete_images == 0);
    EXPECT(grabber.delivered().size() == count);
    bool in_order = true;
    for (size_t i = 0; i < grabber.delivered().size(); ++i)
        in_order &= grabber.delivered()[i].packet.header.sequence == i;
    EXPECT(in_order);

    std::string report;
    Image corrected = c.frame;
    EXPECT(grabber.check_image(17, 0, region_image(corrected, c.regions[0]), report));
    EXPECT(grabber.check_image(17, 1, region_image(corrected, c.regions[1]), report));
    EXPECT(grabber.images().size() == 2);

    EXPECT(grabber.acknowledges().size() == 1);
    if (!grabber.acknowledges().empty()) {
        const AcknowledgeRecord& a = grabber.acknowledges()[0];
        EXPECT(a.tag == 0x42 && a.status == 0 && a.address == 0x3008 && a.data == 0x400);
    }
    EXPECT(grabber.events().size() == 1);
    if (!grabber.events().empty()) {
        const EventRecord& e = grabber.events()[0];
        EXPECT(e.code == 2 && e.event_flags == 1 && e.argument == 7 && e.timestamp == 0x12345678Aull);
    }

    // the image check must refuse a wrong pixel
    Image wrong = region_image(corrected, c.regions[1]);
    wrong.at(3, 39) ^= 1;
    EXPECT(!grabber.check_image(17, 1, wrong, report));
    EXPECT(report.find("line 3 column 39") != std::string::npos);
}

static void test_grabber_link_errors() {
    std::mt19937 random(99);
    StreamCase c = make_stream_case(4, 0, 0, kFlagEpochStart);

    // a flipped line bit inside packet 0 fails its fcs, so the window reports one gap
    LinkBench bench(1, random);
    for (const Packet& p : c.packets)
        bench.encoders[0].queue_frame(p.bytes);
    bench.flips.push_back(bench.prefix[0].size() + size_t(bench.lead[0] + 5) * 66 + 30);

    Grabber grabber(GrabberSettings{1, 64, true, false, EthernetSettings()});
    bench.run(grabber);
    grabber.flush();
    grabber.finish_images();
    EXPECT(grabber.counters().fcs_errors == 1);
    EXPECT(grabber.counters().gaps == 1);
    EXPECT(grabber.counters().incomplete_images == 1);
    EXPECT(grabber.delivered().size() == c.packets.size() - 1);

    // lock takes exactly 64 good headers, and 16 bad ones in a window of 64 lose it
    Grabber counted(GrabberSettings{1, 64, true, false, EthernetSettings()});
    LinkEncoder idle;
    auto send = [&](int blocks, bool bad_header) {
        for (int b = 0; b < blocks; ++b) {
            Block block = idle.next_block();
            if (bad_header)
                block.sync = 3;
            counted.feed_bits(0, block.sync, 2);
            counted.feed_bits(0, block.payload, 64);
        }
    };
    send(63, false);
    EXPECT(!counted.block_lock(0));
    send(1, false);
    EXPECT(counted.block_lock(0));
    send(15, true);
    send(49, false);
    send(15, true);
    EXPECT(counted.block_lock(0) && counted.counters().sync_errors == 30);
    send(1, true);
    EXPECT(!counted.block_lock(0) && counted.counters().lock_losses == 1);

    // noise breaks block lock and the link then locks again on idles
    Grabber noisy(GrabberSettings{1, 64, true, false, EthernetSettings()});
    LinkEncoder encoder;
    for (int i = 0; i < 100 * 66; ++i)
        noisy.feed_bit(0, encoder.next_bit());
    EXPECT(noisy.block_lock(0));
    for (int i = 0; i < 100 * 66; ++i)
        noisy.feed_bit(0, int(random() & 1));
    EXPECT(!noisy.block_lock(0));
    EXPECT(noisy.counters().lock_losses == 1);
    for (int i = 0; i < 400 * 66; ++i)
        noisy.feed_bit(0, encoder.next_bit());
    EXPECT(noisy.block_lock(0));
    EXPECT(noisy.block_lock_mask() == 0x01);
}

static void test_grabber_epochs() {
    StreamCase first = make_stream_case(8, 3, 0, kFlagEpochStart);
    StreamCase second = make_stream_case(9, 4, 0, kFlagEpochStart);

    Grabber grabber(GrabberSettings{2, 16, true, false, EthernetSettings()});
    size_t cut = first.packets.size() - 3;
    for (size_t i = 0; i < cut; ++i)
        grabber.receive_frame(int(i % 2), first.packets[i].bytes);

    // the new epoch arrives out of order and an old straggler comes after it
    grabber.receive_frame(1, second.packets[1].bytes);
    grabber.receive_frame(0, second.packets[0].bytes);
    grabber.receive_frame(0, first.packets[cut].bytes);
    for (size_t i = 2; i < second.packets.size(); ++i)
        grabber.receive_frame(int(i % 2), second.packets[i].bytes);
    grabber.receive_frame(1, second.packets[4].bytes);
    grabber.flush();

    const GrabberCounters& n = grabber.counters();
    EXPECT(n.epochs == 2);
    EXPECT(n.order_violations == 1);
    EXPECT(n.duplicates == 1);
    EXPECT(grabber.epoch() == 4);
    EXPECT(grabber.delivered().size() == cut + second.packets.size());
    std::string report;
    EXPECT(grabber.check_image(9, 0, region_image(second.frame, second.regions[0]), report));
    EXPECT(grabber.check_image(9, 1, region_image(second.frame, second.regions[1]), report));
    EXPECT(!grabber.check_image(8, 0, region_image(first.frame, first.regions[0]), report) ||
           !grabber.check_image(8, 1, region_image(first.frame, first.regions[1]), report));

    // a packet far past the window turns the missing ones into gaps
    Grabber small(GrabberSettings{1, 4, true, false, EthernetSettings()});
    small.receive_frame(0, second.packets[0].bytes);
    small.receive_frame(0, second.packets[6].bytes);
    EXPECT(small.counters().gaps == 2);
    EXPECT(small.next_sequence() == 3);
    EXPECT(small.held() == 1);

    // an image line repeated under a new sequence number is reported
    Grabber repeat(GrabberSettings{1, 64, true, false, EthernetSettings()});
    std::vector<Packet> packets = second.packets;
    for (size_t i = 0; i < packets.size(); ++i) {
        PacketHeader h = packets[i].header;
        if (i == 4) {
            PacketHeader again = packets[2].header;
            again.sequence = 4;
            again.flags = packets[2].header.flags;
            repeat.receive_frame(0, build_packet(again, packets[2].payload).bytes);
        }
        h.sequence = uint32_t(i + (i >= 4));
        repeat.receive_frame(0, build_packet(h, packets[i].payload).bytes);
    }
    EXPECT(repeat.counters().incomplete_images == 1);
}

// The trailer closes its region frame, a replayed trailer is a duplicate, and a trailer
// after a frame closed by its last line packet breaks the frame rules.
static void test_grabber_trailer() {
    Image frame = random_frame(8, 61);
    Region region{8, 0, 1040, 8, true, 4};
    ExposureRecord record = numbered(4);
    auto epoch_start = [](std::vector<Packet>& packets) {
        PacketHeader h = packets[0].header;
        h.flags |= kFlagEpochStart | kFlagRestart;
        packets[0] = build_packet(h, packets[0].payload);
    };
    std::vector<Packet> packets = stream_packets(frame, region, true, record, 2, 11, 0, 0, 0);
    EXPECT(packets.size() == 17);
    epoch_start(packets);

    Grabber grabber(GrabberSettings{2, 64, true, false, EthernetSettings()});
    for (size_t i = 0; i < packets.size(); ++i)
        grabber.receive_frame(int(i % 2), packets[i].bytes);
    grabber.receive_frame(0, packets.back().bytes);
    grabber.flush();
    EXPECT(grabber.counters().duplicates == 1 && grabber.counters().header_errors == 0);
    EXPECT(grabber.images().size() == 1);
    if (!grabber.images().empty()) {
        const RegionImage& image = grabber.images()[0];
        std::string report;
        EXPECT(image.complete && image.closed_by_trailer && image.trailers == 1 && !image.line_flag);
        EXPECT(image.trailer_problem.empty() && image.trailer_payload == packets.back().payload);
        EXPECT(Grabber::compare_images(image, decimate(region_image(frame, region), 4), report));
        EXPECT(image.packet_bytes.size() == 8 && image.packet_bytes[3][0] == 320 && image.packet_bytes[3][1] == 5);
    }

    // the flag on the last line packet and a trailer after it
    std::vector<Packet> flagged = stream_packets(frame, region, false, record, 2, 12, 0, 1, 0);
    epoch_start(flagged);
    Packet trailer = packets.back();
    PacketHeader h = trailer.header;
    h.frame = 12;
    h.epoch = 1;
    h.sequence = uint32_t(flagged.size());
    h.flags = kFlagFrameLast;
    flagged.push_back(build_packet(h, trailer_payload(trailer_fields(region, 8, 12, record))));
    Grabber late(GrabberSettings{1, 64, true, false, EthernetSettings()});
    for (const Packet& p : flagged)
        late.receive_frame(0, p.bytes);
    EXPECT(late.images().size() == 1);
    if (!late.images().empty()) {
        const RegionImage& image = late.images()[0];
        EXPECT(!image.complete && image.line_flag && image.trailers == 1);
        EXPECT(!image.problems.empty() && image.problems.back() == "trailer after the last-packet flag of a line packet");
    }

    // a trailer with a wrong length is a header error, and one without the flag still closes its frame
    Grabber checked(GrabberSettings{1, 64, true, false, EthernetSettings()});
    PacketHeader wrong = trailer.header;
    wrong.sequence = 0;
    wrong.flags = kFlagEpochStart;
    checked.receive_frame(0, build_packet(wrong, std::vector<uint8_t>(41, 0)).bytes);
    EXPECT(checked.counters().header_errors == 1);
    std::vector<Packet> unflagged = stream_packets(frame, region, true, record, 2, 13, 0, 2, 0);
    epoch_start(unflagged);
    PacketHeader bare = unflagged.back().header;
    bare.flags = 0;
    unflagged.back() = build_packet(bare, unflagged.back().payload);
    for (const Packet& p : unflagged)
        checked.receive_frame(0, p.bytes);
    EXPECT(checked.images().size() == 1);
    if (!checked.images().empty())
        EXPECT(checked.images()[0].closed_by_trailer &&
               checked.images()[0].trailer_problem == "trailer without the last-packet flag");
}

// uplink

struct UplinkMessage {
    std::vector<uint8_t> body;
    bool crc_good = false;
};

struct UplinkParse {
    std::vector<UplinkMessage> messages;
    int triggers = 0;
    int markers = 0;
    int code_errors = 0;
    int longest_comma_gap = 0;
};

static UplinkParse parse_uplink(const std::vector<uint16_t>& codes) {
    UplinkParse parse;
    int rd = -1, gap = 0;
    bool inside = false;
    std::vector<uint8_t> body;
    for (uint16_t code : codes) {
        Decoded8b10b d = decode_8b10b(code, rd);
        if (d.code_error || d.disparity_error) {
            ++parse.code_errors;
            inside = false;
            ++gap;
            continue;
        }
        gap = d.control && d.value == kK28_5 ? 0 : gap + 1;
        parse.longest_comma_gap = std::max(parse.longest_comma_gap, gap);
        if (d.control && d.value == kK28_4) {
            ++parse.triggers;
        } else if (d.control && d.value == kK28_3) {
            ++parse.markers;
        } else if (d.control && d.value == kK27_7) {
            inside = true;
            body.clear();
        } else if (d.control && d.value == kK29_7) {
            if (inside && body.size() >= 2) {
                uint8_t crc = body.back();
                body.pop_back();
                parse.messages.push_back({body, crc8(body) == crc});
            }
            inside = false;
        } else if (d.control) {
            inside = false;
        } else if (inside) {
            body.push_back(d.value);
        }
    }
    return parse;
}

static void test_uplink_encoder() {
    UplinkEncoder encoder;
    std::mt19937 random(77);
    std::vector<uint16_t> codes;
    int triggers = 0, markers = 0;
    for (int i = 0; i < 600; ++i) {
        if (i % 60 == 5)
            encoder.register_write(uint8_t(i), 0x2004, 0x00000064);
        if (i % 60 == 20)
            encoder.time_of_day(0x0102030405060708ull);
        if (i % 60 == 35)
            encoder.register_read(uint8_t(i), 0x1004);
        if (i % 60 == 50)
            encoder.link_status(0xFE);
        if (random() % 6 == 0)
            encoder.trigger(), ++triggers;
        if (random() % 15 == 0)
            encoder.time_marker(), ++markers;
        codes.push_back(encoder.next_symbol());
    }
    for (int i = 0; i < 1000 && encoder.busy(); ++i)
        codes.push_back(encoder.next_symbol());
    EXPECT(!encoder.busy());
    EXPECT(encoder.deferred_inserts() > 0);

    UplinkParse parse = parse_uplink(codes);
    EXPECT(parse.code_errors == 0);
    EXPECT(parse.longest_comma_gap <= 15);
    EXPECT(parse.triggers == triggers && parse.markers == markers);
    EXPECT(int(encoder.trigger_symbols().size()) == triggers);
    EXPECT(parse.messages.size() == 40);
    bool good = true;
    for (const UplinkMessage& m : parse.messages)
        good &= m.crc_good;
    EXPECT(good);
    if (parse.messages.size() >= 4) {
        EXPECT((parse.messages[0].body == std::vector<uint8_t>{0x01, 5, 0x20, 0x04, 0, 0, 0, 0x64}));
        EXPECT((parse.messages[1].body == std::vector<uint8_t>{0x20, 1, 2, 3, 4, 5, 6, 7, 8}));
        EXPECT((parse.messages[2].body == std::vector<uint8_t>{0x02, 35, 0x10, 0x04}));
        EXPECT((parse.messages[3].body == std::vector<uint8_t>{0x10, 0xFE}));
    }

    // a time marker requested once the time message is out follows it
    UplinkEncoder timed;
    timed.time_of_day(1000);
    std::vector<uint16_t> marked;
    while (timed.messages_queued())
        marked.push_back(timed.next_symbol());
    timed.time_marker();
    for (int i = 0; i < 4; ++i)
        marked.push_back(timed.next_symbol());
    UplinkParse order = parse_uplink(marked);
    EXPECT(order.messages.size() == 1 && order.markers == 1);
    EXPECT(timed.marker_symbols().size() == 1 && timed.marker_symbols()[0] == marked.size() - 4);

    // a bad crc and an injected code error are both seen by the parser
    UplinkEncoder faulty;
    faulty.message(0x01, {1, 0, 8, 0, 0, 0, 1}, true);
    std::vector<uint16_t> more;
    for (int i = 0; i < 30; ++i)
        more.push_back(faulty.next_symbol());
    faulty.code_error();
    for (int i = 0; i < 30; ++i)
        more.push_back(faulty.next_symbol());
    UplinkParse bad = parse_uplink(more);
    EXPECT(bad.messages.size() == 1 && !bad.messages[0].crc_good);
    EXPECT(bad.code_errors == 1);

    // the bit iterator sends each symbol bit a first
    UplinkEncoder by_symbol, by_bit;
    by_symbol.register_read(1, 0x0000);
    by_bit.register_read(1, 0x0000);
    bool same = true;
    for (int s = 0; s < 40; ++s) {
        uint16_t code = by_symbol.next_symbol();
        for (int b = 0; b < 10; ++b)
            same &= by_bit.next_bit() == (code >> b & 1);
    }
    EXPECT(same);
}

// sensor lanes

static void test_sensor_encoder() {
    Image raw = random_frame(3, 44);
    SensorTiming timing{5, 9};
    SensorEncoder encoder(timing);
    const int skew[8] = {0, 10, 30, 7, 0, 23, 1, 39};
    for (int k = 0; k < 8; ++k)
        encoder.set_skew(k, skew[k]);
    encoder.add_training(4);
    encoder.add_frame(raw);

    size_t total = size_t(4 + 3 * (4 + 256 + 4) + 2 * 5 + 4 + 9 + 8) * 10;
    std::array<std::vector<int>, 8> lanes;
    for (size_t t = 0; t < total; ++t) {
        uint8_t bits = encoder.next_bits();
        for (int k = 0; k < 8; ++k)
            lanes[size_t(k)].push_back(bits >> k & 1);
    }

    auto word_at = [](const std::vector<int>& bits, size_t at) {
        uint16_t word = 0;
        for (size_t i = 0; i < 10; ++i)
            word = uint16_t(word << 1 | (at + i < bits.size() ? bits[at + i] : 0));
        return word;
    };

    Image rebuilt(kLineLength, 3);
    bool framing = true;
    for (int k = 0; k < 8; ++k) {
        const std::vector<int>& bits = lanes[size_t(k)];
        size_t start = 0;
        while (start + 40 < bits.size() &&
               !(word_at(bits, start) == 0x3FF && word_at(bits, start + 10) == 0 && word_at(bits, start + 20) == 0 &&
                 word_at(bits, start + 30) == 0x0AB))
            ++start;
        framing &= start == size_t(40 + skew[k]);
        framing &= word_at(bits, start - 10) == 0x3A6;

        size_t at = start;
        for (int line = 0; line < 3; ++line) {
            framing &= word_at(bits, at + 30) == (line ? 0x080 : 0x0AB);
            at += 40;
            for (int j = 0; j < 256; ++j, at += 10)
                rebuilt.at(line, 8 * j + k) = word_at(bits, at);
            framing &= word_at(bits, at + 30) == 0x09D;
            at += 40;
            if (line < 2) {
                for (int t = 0; t < 5; ++t, at += 10)
                    framing &= word_at(bits, at) == 0x3A6;
            }
        }
        framing &= word_at(bits, at) == 0x3FF && word_at(bits, at + 30) == 0x0B6;
        framing &= word_at(bits, at + 40) == 0x3A6;
    }
    EXPECT(framing);
    EXPECT(rebuilt.pixels == raw.pixels);

    // the tag of a frame is reported once lane 0 has started its frame start code
    SensorEncoder tagged(timing);
    tagged.set_skew(0, 20);
    tagged.add_training(5);
    tagged.add_frame_words(SensorEncoder::frame_words(raw, timing), 42);
    size_t started = 0;
    for (size_t t = 0; t < size_t(2 + 5 + 3 + 1) * 10; ++t) {
        tagged.next_bits();
        std::vector<int64_t> tags = tagged.take_started();
        if (!tags.empty() && tags[0] == 42 && started == 0)
            started = t + 1;
    }
    EXPECT(started == size_t(2 + 5 + 3) * 10 + 1);

    bool refused = false;
    try {
        encoder.set_skew(0, 3);
    } catch (const std::logic_error&) {
        refused = true;
    }
    EXPECT(refused);
}

// command line tool and cross-check

static int run(const std::string& command) {
    int status = std::system(command.c_str());
    return status == -1 ? -1 : WEXITSTATUS(status);
}

static void test_tool_small_case() {
    std::string output = root + "/build/ref/cases/ref_small";
    std::string cases = root + "/tests/cases/ref_small";
    EXPECT(run(root + "/build/ref/camera_ref --banks " + cases + "/raw.pgm " + cases + "/settings.txt " + output) == 0);
    EXPECT(run("python3 " + root + "/ref/tests/cross_check.py " + cases + " " + output) == 0);

    Image region;
    std::string error;
    EXPECT(read_pgm(output + "/region2.pgm", region, error));
    EXPECT(region.width == 36 && region.height == 5);
}

static void test_tool_refusals() {
    std::string cases = root + "/tests/cases/ref_refused";
    std::string output = root + "/build/ref/cases/ref_refused";
    EXPECT(run(root + "/build/ref/camera_ref " + cases + "/raw.pgm " + cases + "/area.txt " + output + " 2>/dev/null") == 2);
    EXPECT(run(root + "/build/ref/camera_ref " + cases + "/raw.pgm " + cases + "/edge.txt " + output + " 2>/dev/null") == 2);
    EXPECT(run(root + "/build/ref/camera_ref " + cases + "/raw.pgm " + cases + "/height.txt " + output + " 2>/dev/null") == 2);
    EXPECT(run(root + "/build/ref/camera_ref " + cases + "/raw.pgm " + cases + "/order.txt " + output + " 2>/dev/null") == 2);
}

int main(int argc, char** argv) {
    for (int i = 1; i + 1 < argc; ++i)
        if (std::strcmp(argv[i], "--root") == 0)
            root = argv[i + 1];

    const std::vector<std::pair<const char*, std::function<void()>>> tests = {
        {"crc32_vectors", test_crc32_vectors},
        {"crc32_residue", test_crc32_residue},
        {"fcs_corruption", test_fcs_corruption},
        {"crc8", test_crc8},
        {"mono10p", test_mono10p},
        {"black_level_and_column_offset", test_black_level_and_column_offset},
        {"defects", test_defects},
        {"defects_after_first_step", test_defects_after_first_step},
        {"defect_list_order", test_defect_list_order},
        {"frame_buffer_words", test_frame_buffer_words},
        {"region_geometry", test_region_geometry},
        {"packet_layout", test_packet_layout},
        {"region_factor", test_region_factor},
        {"decimation", test_decimation},
        {"trailer_layout", test_trailer_layout},
        {"trailer_frames", test_trailer_frames},
        {"exposure_pairing", test_exposure_pairing},
        {"record_ring", test_record_ring},
        {"8b10b", test_8b10b},
        {"scrambler", test_scrambler},
        {"block_round_trip", test_block_round_trip},
        {"grabber_end_to_end", test_grabber_end_to_end},
        {"grabber_link_errors", test_grabber_link_errors},
        {"grabber_epochs", test_grabber_epochs},
        {"grabber_trailer", test_grabber_trailer},
        {"uplink_encoder", test_uplink_encoder},
        {"sensor_encoder", test_sensor_encoder},
        {"tool_small_case", test_tool_small_case},
        {"tool_refusals", test_tool_refusals},
    };

    int passed = 0, failed = 0;
    for (const auto& test : tests) {
        failures.clear();
        try {
            test.second();
        } catch (const std::exception& e) {
            failures.push_back(std::string("exception: ") + e.what());
        }
        if (failures.empty()) {
            ++passed;
            std::cout << "pass " << test.first << "\n";
        } else {
            ++failed;
            std::cout << "FAIL " << test.first << "\n";
            for (const std::string& f : failures)
                std::cout << "    " << f << "\n";
        }
    }
    std::cout << passed << " passed, " << failed << " failed" << std::endl;
    return failed ? 1 : 0;
}
