#include "grabber.h"

#include <algorithm>

using namespace reference;

static constexpr size_t kSeenSize = 1 << 16;
static constexpr size_t kErrorLimit = 1000;

Grabber::Grabber(const GrabberSettings& settings)
    : settings_(settings), links_(size_t(settings.links)), seen_(kSeenSize, 0) {}

void Grabber::note(const std::string& text) {
    if (errors_.size() < kErrorLimit)
        errors_.push_back(text);
}

// deserializer and block lock

// a slip drops one bit, which moves the next block boundary one bit later
void Grabber::feed_bit(int link, int bit) {
    LinkReceiver& r = links_.at(size_t(link));
    if (r.skip) {
        r.skip = false;
        return;
    }
    if (r.position == 0)
        r.block = Block{0, 0};
    if (r.position < 2)
        r.block.sync = uint8_t(r.block.sync | (bit & 1) << r.position);
    else
        r.block.payload |= uint64_t(bit & 1) << (r.position - 2);
    if (++r.position < 66)
        return;
    r.position = 0;
    take_block(link, r);
}

void Grabber::feed_bits(int link, uint64_t bits, int count) {
    for (int i = 0; i < count; ++i)
        feed_bit(link, int(bits >> i & 1));
}

void Grabber::take_block(int link, LinkReceiver& r) {
    Block block = r.block;
    bool valid = block.sync == kSyncData || block.sync == kSyncControl;
    block.payload = r.descrambler.descramble(block.payload);

    if (!r.locked) {
        if (!valid) {
            r.valid_run = 0;
            r.skip = true;
        } else if (++r.valid_run == 64) {
            r.locked = true;
            r.settled = false;
            r.in_frame = false;
            r.headers = 0;
            r.invalid = 0;
            r.decoder.reset();
        }
        return;
    }

    ++r.headers;
    if (!valid) {
        ++r.invalid;
        ++r.counters.sync_errors;
        ++counters_.sync_errors;
    }
    if (r.invalid == 16) {
        r.locked = false;
        r.valid_run = 0;
        r.skip = true;
        r.decoder.reset();
        ++r.counters.lock_losses;
        ++counters_.lock_losses;
        note("link " + std::to_string(link) + " lost block lock");
        return;
    }
    if (r.headers == 64) {
        r.headers = 0;
        r.invalid = 0;
    }

    // data seen before the first idle or start after lock belongs to a frame already cut
    uint8_t type = uint8_t(block.payload);
    if (!r.settled) {
        if (block.sync != kSyncControl || (type != kBlockIdle && type != kBlockStart))
            return;
        r.settled = true;
    }

    // an error outside a frame loses no packet unless it hid a start block,
    // and then the data blocks after it are seen outside a frame
    bool was_in_frame = r.in_frame;
    bool start = block.sync == kSyncControl && type == kBlockStart;
    if (block.sync != kSyncData)
        r.in_frame = start && block.payload >> 8 == 0xD5555555555555ull;

    BlockDecoder::Result result = r.decoder.feed(block);
    if (result == BlockDecoder::kError) {
        ++r.counters.block_errors;
        ++counters_.block_errors;
        note("link " + std::to_string(link) + ": " + r.decoder.error());
        if (was_in_frame || start || block.sync == kSyncData)
            frame_error(link, r.decoder.error());
    } else if (result == BlockDecoder::kFrame) {
        receive_frame(link, r.decoder.frame());
    }
}

void Grabber::frame_error(int link, const std::string& cause) {
    ++links_.at(size_t(link)).counters.frame_errors;
    ++counters_.frame_errors;
    note("link " + std::to_string(link) + " frame lost (" + cause + ")");
}

uint64_t Grabber::link_faults(int link) const {
    const GrabberCounters& c = links_.at(size_t(link)).counters;
    return c.lock_losses + c.frame_errors;
}

bool Grabber::block_lock(int link) const {
    return links_.at(size_t(link)).locked;
}

bool Grabber::in_frame(int link) const {
    const LinkReceiver& r = links_.at(size_t(link));
    return r.locked && r.in_frame;
}

uint8_t Grabber::block_lock_mask() const {
    uint8_t mask = 0;
    for (size_t i = 0; i < links_.size() && i < 8; ++i)
        if (links_[i].locked)
            mask |= uint8_t(1 << i);
    return mask;
}

// frame checks

void Grabber::receive_frame(int link, const std::vector<uint8_t>& bytes) {
    GrabberCounters& c = links_.at(size_t(link)).counters;
    Packet packet;
    std::string problem = parse_packet(bytes, packet, settings_.ethernet);
    if (problem == "bad fcs") {
        ++c.fcs_errors;
        ++counters_.fcs_errors;
        note("link " + std::to_string(link) + ": bad fcs on a frame of " + std::to_string(bytes.size()) + " bytes");
        frame_error(link, "bad fcs");
        return;
    }

    const PacketHeader& h = packet.header;
    if (problem.empty()) {
        if (h.type == kStreamPacket) {
            if (h.stream >= kRegionCount || h.index > 1 || h.payload_length == 0 || h.payload_length > kMaximumPayload ||
                h.payload_length % 5 != 0)
                problem = "stream header out of range";
        } else if (h.type == kTrailerPacket) {
            if (h.stream >= kRegionCount || h.line != 0 || h.index != 0 || h.payload_length != kTrailerPayload)
                problem = "trailer header out of range";
        } else if (h.stream != 0 || h.frame != 0 || h.line != 0 || h.index != 0) {
            problem = "nonzero stream fields in a control packet";
        } else if (h.payload_length != (h.type == kAcknowledgePacket ? 8 : 16)) {
            problem = "wrong payload length for its type";
        }
    }
    if (problem.empty() && (h.flags & (kFlagRestart | kFlagEpochStart)) && h.sequence != 0)
        problem = "restart or epoch start flag on a sequence number other than 0";
    if (problem.empty() && h.sequence == 0 && !(h.flags & (kFlagRestart | kFlagEpochStart)))
        problem = "sequence number 0 without the epoch start flag";

    if (!problem.empty()) {
        ++c.header_errors;
        ++counters_.header_errors;
        note("link " + std::to_string(link) + ": " + problem);
        return;
    }

    ++c.frames;
    ++counters_.frames;
    accept(link, packet);
}

// reorder window

void Grabber::reset() {
    held_.clear();
    has_epoch_ = false;
    next_ = 0;
    std::fill(seen_.begin(), seen_.end(), 0);
}

void Grabber::flush() {
    while (!held_.empty()) {
        auto first = held_.begin();
        counters_.gaps += first->first - next_;
        next_ = first->first + 1;
        GrabberPacket item = first->second;
        held_.erase(first);
        deliver(item);
    }
}

void Grabber::start_epoch(int epoch) {
    flush();
    std::fill(seen_.begin(), seen_.end(), 0);
    epoch_ = epoch;
    next_ = 0;
    ++counters_.epochs;
}

void Grabber::accept(int link, const Packet& packet) {
    int epoch = packet.header.epoch;
    uint32_t sequence = packet.header.sequence;

    if (!has_epoch_) {
        has_epoch_ = true;
        epoch_ = epoch;
        next_ = settings_.join_midstream ? sequence : 0;
        ++counters_.epochs;
    } else if (epoch != epoch_) {
        int ahead = (epoch - epoch_) & 0xFF;
        if (ahead >= 128 && !(packet.header.flags & kFlagRestart)) {
            ++counters_.order_violations;
            note("packet " + std::to_string(sequence) + " of epoch " + std::to_string(epoch) + " after epoch " +
                 std::to_string(epoch_));
            return;
        }
        start_epoch(epoch);
    }

    if (sequence < next_) {
        if (seen_[sequence % kSeenSize] == sequence + 1) {
            ++counters_.duplicates;
        } else {
            ++counters_.order_violations;
            note("packet " + std::to_string(sequence) + " arrived after the window passed it");
        }
        return;
    }
    if (held_.count(sequence)) {
        ++counters_.duplicates;
        return;
    }

    // a packet beyond the window pushes it forward, and what it passes is a gap
    if (sequence - next_ >= settings_.window) {
        uint32_t floor = sequence - settings_.window + 1;
        while (next_ < floor) {
            auto first = held_.begin();
            if (first != held_.end() && first->first < floor) {
                counters_.gaps += first->first - next_;
                next_ = first->first + 1;
                GrabberPacket item = first->second;
                held_.erase(first);
                deliver(item);
            } else {
                counters_.gaps += floor - next_;
                next_ = floor;
            }
        }
    }

    held_[sequence] = GrabberPacket{link, packet};
    while (!held_.empty() && held_.begin()->first == next_) {
        GrabberPacket item = held_.begin()->second;
        held_.erase(held_.begin());
        ++next_;
        deliver(item);
    }
}

static uint64_t big_endian(const std::vector<uint8_t>& bytes, size_t offset, int length) {
    uint64_t value = 0;
    for (int i = 0; i < length; ++i)
        value = value << 8 | bytes[offset + size_t(i)];
    return value;
}

void Grabber::deliver(const GrabberPacket& item) {
    const Packet& p = item.packet;
    seen_[p.header.sequence % kSeenSize] = p.header.sequence + 1;
    if (settings_.keep_packets)
        delivered_.push_back(item);

    if (p.header.type == kStreamPacket || p.header.type == kTrailerPacket) {
        assemble(p);
    } else if (p.header.type == kAcknowledgePacket) {
        AcknowledgeRecord a;
        a.sequence = p.header.sequence;
        a.flags = p.header.flags;
        a.tag = p.payload[0];
        a.status = p.payload[1];
        a.address = uint16_t(big_endian(p.payload, 2, 2));
        a.data = uint32_t(big_endian(p.payload, 4, 4));
        acknowledges_.push_back(a);
    } else {
        EventRecord e;
        e.sequence = p.header.sequence;
        e.epoch = p.header.epoch;
        e.flags = p.header.flags;
        e.code = p.payload[0];
        e.event_flags = p.payload[1];
        e.detail[0] = p.payload[2];
        e.detail[1] = p.payload[3];
        e.argument = uint32_t(big_endian(p.payload, 4, 4));
        e.timestamp = big_endian(p.payload, 8, 8);
        bool region_drop = e.code == 0x03 && e.detail[0] == 1 && e.detail[1] < kRegionCount;
        if ((e.detail[0] != 0 || e.detail[1] != 0) && !region_drop) {
            ++counters_.event_errors;
            note("event " + std::to_string(e.code) + " with detail bytes " + std::to_string(e.detail[0]) + " " +
                 std::to_string(e.detail[1]));
        }
        if (region_drop && (e.event_flags != 0 || e.timestamp != 0)) {
            ++counters_.event_errors;
            note("frame-dropped event of region " + std::to_string(e.detail[1]) + " with flags or a timestamp");
        }
        events_.push_back(e);
    }
}

// region images

void Grabber::expect_region(int stream, int width, int height) {
    expected_.at(size_t(stream)) = {width, height};
}

void Grabber::assemble(const Packet& packet) {
    const PacketHeader& h = packet.header;
    Assembly& a = assembly_[size_t(h.stream)];
    if (a.active && (a.frame != h.frame || a.epoch != h.epoch))
        finish(h.stream, "no last packet before frame " + std::to_string(h.frame) + " of epoch " + std::to_string(h.epoch));
    if (!a.active && h.type == kTrailerPacket) {
        late_trailer(packet);
        if (!a.active)
            return;
    }
    if (!a.active) {
        a = Assembly();
        a.active = true;
        a.frame = h.frame;
        a.epoch = h.epoch;
    }

    // a trailer closes its region frame, flag or not, and the flag's absence is a trailer problem
    if (h.type == kTrailerPacket) {
        ++a.trailers;
        a.trailer_header = h;
        a.trailer_payload = packet.payload;
        if (!(h.flags & kFlagFrameLast))
            a.trailer_problem = "trailer without the last-packet flag";
        finish(h.stream, "");
        return;
    }

    auto key = std::make_pair(h.line, h.index);
    if (a.parts.count(key))
        a.problems.push_back("line " + std::to_string(h.line) + " packet " + std::to_string(h.index) + " repeated");
    else
        a.parts[key] = packet.payload;

    if (h.flags & kFlagFrameLast) {
        a.last_seen = true;
        a.line_flag = true;
        a.last_line = h.line;
        a.last_index = h.index;
        finish(h.stream, "");
    }
}

// A trailer that follows a region frame already closed by a line packet belongs to that
// frame, which then breaks the frame rules. Any other lone trailer opens an assembly.
void Grabber::late_trailer(const Packet& packet) {
    const PacketHeader& h = packet.header;
    for (auto it = images_.rbegin(); it != images_.rend(); ++it) {
        if (it->stream != h.stream)
            continue;
        if (it->frame != h.frame || it->epoch != h.epoch)
            break;
        ++it->trailers;
        it->trailer_header = h;
        it->trailer_payload = packet.payload;
        it->problems.push_back(it->closed_by_trailer ? "second trailer" : "trailer after the last-packet flag of a line packet");
        if (it->complete) {
            it->complete = false;
            ++counters_.incomplete_images;
        }
        note("region " + std::to_string(h.stream) + " frame " + std::to_string(h.frame) + ": " + it->problems.back());
        return;
    }
    Assembly& a = assembly_[size_t(h.stream)];
    a = Assembly();
    a.active = true;
    a.frame = h.frame;
    a.epoch = h.epoch;
}

void Grabber::finish_images() {
    for (int s = 0; s < kRegionCount; ++s)
        if (assembly_[size_t(s)].active)
            finish(s, "no last packet");
}

void Grabber::finish(int stream, const std::string& problem) {
    Assembly& a = assembly_[size_t(stream)];
    std::vector<std::string> problems = a.problems;
    if (!problem.empty())
        problems.push_back(problem);

    if (a.parts.empty())
        problems.push_back("no line packets");

    int height = 0, per_line = 1;
    if (a.last_seen) {
        height = a.last_line + 1;
        per_line = a.last_index + 1;
    } else {
        for (const auto& part : a.parts) {
            height = std::max(height, part.first.first + 1);
            per_line = std::max(per_line, part.first.second + 1);
        }
    }

    // a packet before the last of its line holds 1,024 sensor pixels, decimated or not
    std::vector<int> line_bytes(size_t(height), -1);
    std::vector<std::array<int, 2>> packet_bytes(size_t(height), std::array<int, 2>{{-1, -1}});
    for (int l = 0; l < height; ++l) {
        int bytes = 0;
        bool whole = true;
        for (int p = 0; p < per_line; ++p) {
            auto found = a.parts.find({l, p});
            if (found == a.parts.end()) {
                problems.push_back("line " + std::to_string(l) + " packet " + std::to_string(p) + " missing");
                whole = false;
                continue;
            }
            size_t size = found->second.size();
            if (p < 2)
                packet_bytes[size_t(l)][size_t(p)] = int(size);
            if (p + 1 < per_line && size != size_t(kMaximumPayload) && size != size_t(kMaximumPayload / 2) &&
                size != size_t(kMaximumPayload / 4) && size != size_t(kMaximumPayload / 8))
                problems.push_back("line " + std::to_string(l) + " packet " + std::to_string(p) + " is short");
            bytes += int(size);
        }
        if (whole)
            line_bytes[size_t(l)] = bytes;
    }
    for (const auto& part : a.parts)
        if (part.first.first >= height || part.first.second >= per_line)
            problems.push_back("line " + std::to_string(part.first.first) + " packet " +
                               std::to_string(part.first.second) + " beyond the last packet");

    int bytes = -1;
    for (int b : line_bytes) {
        if (b < 0)
            continue;
        if (bytes < 0)
            bytes = b;
        else if (b != bytes) {
            problems.push_back("lines of different length");
            break;
        }
    }

    RegionImage image;
    image.frame = a.frame;
    image.stream = stream;
    image.epoch = a.epoch;
    int width = bytes > 0 ? bytes * 4 / 5 : 0;

    const auto& expected = expected_[size_t(stream)];
    if (expected.first > 0 && (expected.first != width || expected.second != height))
        problems.push_back("size " + std::to_string(width) + " x " + std::to_string(height) + ", expected " +
                           std::to_string(expected.first) + " x " + std::to_string(expected.second));

    image.image = Image(width, height);
    for (int l = 0; l < height; ++l) {
        if (line_bytes[size_t(l)] != bytes)
            continue;
        std::vector<uint8_t> line;
        for (int p = 0; p < per_line; ++p) {
            const std::vector<uint8_t>& part = a.parts[{l, p}];
            line.insert(line.end(), part.begin(), part.end());
        }
        std::vector<uint16_t> pixels = unpack_mono10p(line.data(), line.size());
        std::copy(pixels.begin(), pixels.end(), image.image.pixels.begin() + std::ptrdiff_t(size_t(l) * width));
    }

    image.trailers = a.trailers;
    image.closed_by_trailer = a.trailers > 0;
    image.line_flag = a.line_flag;
    image.trailer_header = a.trailer_header;
    image.trailer_payload = a.trailer_payload;
    image.trailer_problem = a.trailer_problem;
    image.packet_bytes = packet_bytes;
    if (a.trailers > 0 && image.trailer_problem.empty()) {
        TrailerFields fields;
        image.trailer_problem = parse_trailer(a.trailer_payload, fields);
    }

    image.problems = problems;
    image.complete = problems.empty() && height > 0;
    if (!image.complete) {
        ++counters_.incomplete_images;
        note("region " + std::to_string(stream) + " frame " + std::to_string(a.frame) + " incomplete" +
             (problems.empty() ? "" : ": " + problems.front()));
    }
    images_.push_back(image);
    a = Assembly();
}

const RegionImage* Grabber::find_image(uint32_t frame, int stream) const {
    for (auto it = images_.rbegin(); it != images_.rend(); ++it)
        if (it->frame == frame && it->stream == stream)
            return &*it;
    return nullptr;
}

bool Grabber::check_image(uint32_t frame, int stream, const Image& expected, std::string& report) const {
    const RegionImage* image = find_image(frame, stream);
    if (!image) {
        report = "no image of region " + std::to_string(stream) + " frame " + std::to_string(frame);
        return false;
    }
    return compare_images(*image, expected, report);
}

bool Grabber::compare_images(const RegionImage& image, const Image& expected, std::string& report) {
    std::string name = "region " + std::to_string(image.stream) + " frame " + std::to_string(image.frame);
    if (!image.complete) {
        report = name + " incomplete";
        for (size_t i = 0; i < image.problems.size() && i < 4; ++i)
            report += (i ? ", " : ": ") + image.problems[i];
        return false;
    }
    if (image.image.width != expected.width || image.image.height != expected.height) {
        report = name + " is " + std::to_string(image.image.width) + " x " + std::to_string(image.image.height) +
                 ", expected " + std::to_string(expected.width) + " x " + std::to_string(expected.height);
        return false;
    }

    size_t wrong = 0;
    std::string first;
    for (int l = 0; l < expected.height; ++l) {
        for (int c = 0; c < expected.width; ++c) {
            if (image.image.at(l, c) == expected.at(l, c))
                continue;
            if (wrong++ == 0)
                first = " first at line " + std::to_string(l) + " column " + std::to_string(c) + ": " +
                        std::to_string(image.image.at(l, c)) + ", expected " + std::to_string(expected.at(l, c));
        }
    }
    if (wrong) {
        report = name + ": " + std::to_string(wrong) + " pixels differ," + first;
        return false;
    }
    report = name + " matches";
    return true;
}

void Grabber::clear_records() {
    delivered_.clear();
    images_.clear();
    acknowledges_.clear();
    events_.clear();
    errors_.clear();
}
