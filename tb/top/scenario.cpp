#include "camera_reference.h"
#include "grabber.h"
#include "sensor_encoder.h"
#include "sensor_sampling.h"
#include "uplink_encoder.h"

#include <algorithm>
#include <array>
#include <cctype>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "svdpi.h"

using namespace reference;

extern "C" int tb_flash_peek(int address);
extern "C" int tb_flash_count(int which);

namespace {

enum Knob {
    kOscillatorPpm,
    kUplinkPpm,
    kUplinkJitter,
    kSensorDriftRate,
    kSensorDriftLimit,
    kSensorClockStop,
    kSfpTxFault,
    kSfpLos,
    kExpanderInterrupt,
    kOscillatorStop,
    kBufferCapacity,
    kUplinkPhase,
    kFlashProgramNs,
    kFlashEraseNs,
    kWriterStall,
    kWriterStalls,
    kKnobCount
};

enum Status { kOk = 0, kError = 1, kInReset = 2, kTimeout = 3, kBadWindow = 4 };

const char* kDomainNames[5] = {"sensor", "pixel", "sram", "packet", "link"};
constexpr int kUplinkDomain = 7;
constexpr double kUplinkCycle = 8.0;

// stream frames that the camera has not numbered yet are held at numbers from here
constexpr uint32_t kUnnumbered = 1000000;

struct Step {
    int line = 0;
    std::string op;
    std::vector<std::string> args;
};

// accepted status set, one bit per status code
struct Access {
    uint8_t tag = 0;
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
    uint32_t statuses = 1u << kOk;
    bool check_data = false;
    uint32_t expect_data = 0;
    uint32_t data_mask = 0xFFFFFFFF;
    uint32_t minimum = 0;
    bool may_lose = false;
    bool open = true;
    int answers = 0;
    double queued = 0;
    double message_end = -1;
    double arrival = -1;
    double answered = -1;
    std::string label;
    uint8_t status = 0;
    uint32_t read_data = 0;
    int probe_domain = -1;
    bool probe_seen = false;
};

struct SentFrame {
    uint32_t number = 0;
    Image raw;
    Image corrected;
    Image corrected_later;
    RegionSet regions;
    bool trailers = false;
    bool lossy = false;
    bool buffer_checked = false;
    bool stream = false;
    int64_t tag = -1;
    double start = -1;
};

// how a queued frame leaves the sensor
struct FrameShape {
    bool lossy = false;
    bool bad_line = false;
    int gap = -1;
    bool no_end = false;
    bool stream = false;
    bool unnumbered = false;
};

// pixel words of one lane and line, from a given word on
struct PlacedWords {
    int line = 0;
    int lane = 0;
    int word = 0;
    std::vector<uint16_t> values;
};

// a defect entry that the case never wrote, ignored by the reference model
constexpr int kUnwrittenLine = 0xFFFF;

struct Shadow {
    CorrectionSettings correction;
    RegionSet regions;
    uint32_t defect_address = 0;
    uint32_t column_address = 0;
    bool trailers = false;
    uint32_t readout_window = 3125;
    int32_t delay_correction = 0;
    uint32_t exposure_width = 125;
    uint32_t trigger_delay = 0;
    int residue = 1;
};

// an exposure request at the sensor pin and the trigger that made it
struct RequestRecord {
    double rise = 0;
    double fall = -1;
    int trigger = -1;
    uint32_t width = 0;
};

// a time set at a marker, counted in uplink bits from the first
struct TimeSet {
    uint64_t marker_bit = 0;
    double marker = 0;
    uint64_t value = 0;
    int32_t correction = 0;
};

// a delivered trailer whose exposure fields are checked once every event is in
struct TrailerCheck {
    uint32_t frame = 0;
    int stream = 0;
    ExposureRecord record;
    uint64_t key = 0;
    double delivered = 0;
};

// every transmit fiber dark at once, and the time the distributor had no link left
struct DarkSpell {
    double begin = 0;
    double flush = -1;
    double end = -1;
};

// a region frame of a lossy frame that arrived without every line
struct PartialImage {
    uint32_t frame = 0;
    int stream = 0;
    int epoch = 0;
    double closed = 0;
    std::string problem;
};

// a domain reset as the master saw it, or an oscillator stop
struct ResetWindow {
    int domain = 0;
    double begin = 0;
    double end = -1;
};

// a packet header as the framer offered it or as it was written into a link buffer
struct HeaderSeen {
    int type = 0;
    int flags = 0;
    int stream = 0;
    int epoch = 0;
    uint32_t sequence = 0;
    uint32_t frame = 0;
    int line = 0;
    int index = 0;
    uint64_t key() const { return uint64_t(epoch) << 32 | sequence; }
};

struct JoinRecord {
    int link = 0;
    double fall = 0;
    double rise = -1;
    bool at_once = false;
    bool seen = false;
    uint32_t frame = 0;
    double frame_start = -1;
};

// a trigger symbol and the exposure request that followed it
struct TriggerRecord {
    double nominal = 0;
    double pin = 0;
    int received = 0;
    bool cut = false;
    int sample = -1;
    std::string group;
    uint64_t bit = 0;
    int latency_bits = 0;
    bool requested = false;
};

struct LatencyView {
    int trigger = 0;
    double latency = 0;
    double margin = 0;
    int edge_index = 0;
    int aligned = -1;
    bool sampled = false;
};

struct ResetRecord {
    int domain = 0;
    double master_start = -1;
    double master_end = -1;
    double probe_arrival = -1;
};

// a low pulse on the PROGRAMN net
struct RebootPulse {
    double fall = 0;
    double rise = -1;
    int write = -1;
};

// one step of the host procedure
struct FlashOp {
    enum Kind { kWrite, kRead, kCommand, kWaitEvents, kDecide, kPlan, kCompare } kind = kWrite;
    uint16_t address = 0;
    uint32_t data = 0;
    bool check = false;
    uint32_t expect = 0;
    int task = -1;
};

struct FlashTask {
    enum Kind { kId, kErase, kProgram, kCrc } kind = kId;
    uint32_t address = 0;
    uint32_t length = 0;
    int buffer = 0;
    bool issued = false;
    bool done = false;
};

class Scenario {
public:
    int start(const std::string& path);
    int tick(double now);
    double knob(int which) const { return knobs_[which]; }
    int sensor_bits();
    int uplink_bit(double now, double nominal);
    void link_bits(int bits);
    void unit_request(int domain, int in_reset, double now);
    void master_request(double now, int tag);
    void master_reset(int domain, int level, double now);
    void exposure(double now);
    void exposure_fall(double now);
    void reference_edge(double now, int sensor_in_reset);
    void latency_file(const std::string& path) { latency_path_ = path; }
    uint32_t sram_access(int port, bool write, uint32_t address, uint32_t data);
    void sram_error(int port, const char* text);
    void store_error(const char* text);
    void spi_word(int word) { spi_words_.push_back(word); }
    void i2c_byte(int value) { i2c_bytes_.push_back(value); }
    void packet_word(int source, int link, int beat, uint64_t data, double now);
    void links_up(int mask, double now);
    void buffer_overwrite(int link, int occupancy, double now);
    void design_monitors(bool present) { monitors_ = present; }
    void sensor_control_write(double now) { sensor_control_write_ = now; }
    void reboot_pin(int level, double now);
    void flash_reset(int level, double now);
    void flash_parameters(int reboot_wait, int reboot_pulse, int divider, int program_timeout, int erase_timeout,
                          int key_timeout);
    bool failed() const { return failed_ != 0; }

private:
    // checks
    void check(bool ok, const std::string& name, const std::string& detail = "");
    void check_inside(bool ok, const std::string& name, const std::string& detail);
    void note(const char* format, ...);

    // case file
    bool load(const std::string& path);
    bool run_step(const Step& step);
    bool run_link_step(const Step& step);
    void advance();
    void take_header(int source, int link, const HeaderSeen& header);
    void check_link_result(const Step& step);
    void send_status();
    uint32_t number(const std::string& text) const;
    double real(const std::string& text) const { return std::strtod(text.c_str(), nullptr); }
    void step_error(const std::string& text);

    // register bus
    Access& issue(bool write, uint16_t address, uint32_t data, uint32_t statuses, const std::string& label);
    void take_acknowledges();
    bool accesses_settled() const;
    void close_access(Access& access);
    uint32_t status_set(const std::string& text) const;

    // data path
    void send_frame(int height, bool lossy, bool bad_line);
    void send_frame(int height, const FrameShape& shape);
    void shape_pixels(Image& raw);
    void take_images();
    void check_image(const RegionImage& image);
    bool images_done() const;
    void finish_frames();
    void check_frame_buffer(const SentFrame& frame);
    void check_sequence();
    bool flush_explains(int epoch, double written, std::string& cause) const;
    void note_dark();
    int dropped_events(uint32_t frame, int stream) const;
    void check_partial_images();
    void finish();

    // continuous sensor stream and the receiver's training
    bool run_stream_step(const Step& step);
    void feed_stream();
    void number_stream_frame(const RegionImage& image);
    const SentFrame* frame_at_sensor(double time) const;
    int stream_frames_delivered() const;

    // decimation, trailers and exposure records
    bool run_trailer_step(const Step& step);
    void update_shadow(uint16_t address, uint32_t data);
    void frames_started();
    bool check_trailer_rules(const RegionImage& image, const SentFrame& frame, const Region& region, int lines,
                             std::string& report);
    void pairing_records(std::map<uint32_t, std::vector<ExposureRecord>>& records, uint32_t stale[2], double until,
                         bool events_only) const;
    ExposureRecord request_record(const RequestRecord& request, const EventRecord* event) const;
    const EventRecord* request_event(const RequestRecord& request) const;
    void check_trailer_records();
    void check_request_times();
    void check_trailer_result(const Step& step);
    bool synchronized_at(double time, const TimeSet** set) const;

    // correction settings between and during frames, and region frames skipped
    bool run_correction_step(const Step& step);
    bool run_skip_step(const Step& step);
    Image table_switch(const RegionImage& image, const SentFrame& frame, const Region& region, const Image& before);

    // flash window, reboot pin and the host procedure of a field update
    bool run_flash_step(const Step& step);
    void flash_tick();
    void take_flash_events();
    void expect_flash_event(uint32_t code, uint32_t error, int task = -1);
    bool host_pace(int slots);
    Access& host_issue(bool write, uint16_t address, uint32_t data, const std::string& label);
    void host_plan(size_t from_task);
    void host_resume();
    void host_op_for(const FlashTask& task, int index);
    void host_finish();
    void reboot_fall(RebootPulse& pulse);
    void reboot_rise(RebootPulse& pulse);
    void finish_flash();
    uint32_t image_crc(uint32_t offset, uint32_t length) const;

    // sensor sampling and reference alignment
    bool run_trigger_step(const Step& step);
    std::vector<LatencyView> latency_views(const std::string& group) const;
    double reference_phase_now() const;
    double settle_time(double phase, double tolerance) const;
    void write_latencies();

    std::vector<Step> steps_;
    size_t step_index_ = 0;
    double step_start_ = 0;
    int step_phase_ = 0;
    double step_value_ = 0;
    bool finished_ = false;
    double now_ = 0;
    double timeout_ = 2.0e6;
    bool verbose_ = false;
    std::string case_name_;

    int passed_ = 0;
    int failed_ = 0;

    double knobs_[kKnobCount] = {};

    // models
    std::unique_ptr<Grabber> grabber_;
    std::unique_ptr<SensorEncoder> sensor_;
    UplinkEncoder uplink_;
    SensorTiming timing_;
    std::vector<int> skews_;
    std::mt19937 random_{1};
    uint32_t seed_ = 1;

    // uplink symbol tracking
    int64_t uplink_bits_ = 0;
    double symbol_start_ = 0;
    uint16_t uplink_code_ = 0;
    int uplink_disparity_ = -1;
    int message_symbols_ = 0;
    std::vector<double> trigger_times_;
    std::vector<double> exposure_times_;
    int trigger_delay_ = 0;
    std::vector<std::pair<double, double>> latencies_;

    // sensor sampling
    SensorFigures sensor_figures_;
    SensorSampling sampling_;
    std::vector<TriggerRecord> triggers_;
    double symbol_nominal_ = 0;
    double last_symbol_nominal_ = -1;
    int triggers_received_ = 0;
    std::string latency_group_;
    std::string latency_path_;
    std::vector<ReferencePoint> reference_phases_;
    double reference_mark_ = -1;
    double phase_logged_ = 0;
    double phase_logged_time_ = -1e9;
    double uplink_start_ = 0;
    bool uplink_held_ = false;
    double uplink_mended_ = -1;
    int not_aligned_bit_ = 1;
    bool sensor_in_reset_ = true;

    // register accesses
    std::vector<Access> accesses_;
    std::map<int, size_t> open_by_tag_;
    uint8_t next_tag_ = 1;
    size_t acknowledges_seen_ = 0;
    size_t events_seen_ = 0;
    std::deque<int> message_owners_;
    double pipeline_delay_ = -1;
    std::map<int, int> event_counts_;
    Shadow shadow_;

    // reset probes
    std::vector<ResetRecord> resets_;
    std::vector<double> master_reset_start_{std::vector<double>(5, -1)};
    std::vector<double> master_reset_end_{std::vector<double>(5, -1)};
    double sensor_control_write_ = -1;
    int transfers_in_reset_[5] = {};
    int link_resets_ = 0;
    int expected_epoch_ = 0;
    int epoch_slack_ = 0;

    // frames and images
    std::vector<SentFrame> frames_;
    uint32_t frame_count_ = 0;
    size_t images_seen_ = 0;
    std::map<std::pair<uint32_t, int>, bool> images_checked_;
    bool buffer_check_ = false;

    // link status background
    double next_status_ = 0;
    double status_period_ = 5000;
    uint8_t reported_mask_ = 0;
    bool status_held_ = false;
    uint8_t lock_lost_ = 0;
    uint64_t lock_losses_[8] = {};

    // fibers and SFP inputs
    uint8_t fiber_cut_ = 0;
    uint8_t disturbed_links_ = 0;
    bool uplink_cut_ = false;
    double fault_due_[8] = {-1, -1, -1, -1, -1, -1, -1, -1};

    // link loss monitors
    uint64_t header_words_[9][4] = {};
    int frame_lines_ = 16;
    std::set<uint32_t> lossy_frames_;
    std::map<uint64_t, int> buffer_copies_;
    uint64_t replayed_ = 0;
    uint64_t overwrites_ = 0;
    bool monitors_ = true;
    std::map<uint32_t, double> frame_first_packet_;
    uint8_t links_up_ = 0;
    bool links_up_known_ = false;
    bool awaiting_join_[8] = {};
    bool packet_after_fall_[8] = {};
    std::vector<JoinRecord> joins_;
    std::vector<Step> end_checks_;
    std::vector<Step> rate_checks_;
    double link_fall_time_[8] = {};
    double no_link_until_ = 0;
    bool trigger_hit_ = false;
    int trigger_link_ = -1;
    int trigger_frame_ = -1;
    int trigger_line_ = -1;
    std::map<std::pair<uint32_t, int>, bool> images_ok_;
    std::map<uint32_t, double> frame_complete_;

    // SRAM
    std::vector<std::vector<uint32_t>> memory_{2};
    uint64_t sram_reads_[2] = {};
    uint64_t sram_writes_[2] = {};
    uint64_t sram_errors_[2] = {};
    std::array<std::map<std::string, uint64_t>, 2> sram_error_kinds_;
    std::map<std::string, uint64_t> store_errors_;

    // sensor clock stop
    double clock_stopped_ = -1;

    std::vector<int> spi_words_;
    std::vector<int> i2c_bytes_;

    // self-test corruptions
    bool corrupt_reference_ = false;
    bool uncounted_replays_ = false;
    int corrupt_link_ = -1;

    // sensor trigger mode, exposure requests and the time base
    int trigger_lines_ = 0;
    double trigger_frame_delay_ = 10000.0;
    std::deque<double> frames_due_;
    std::vector<RequestRecord> requests_;
    std::vector<TimeSet> time_sets_;
    std::deque<uint64_t> time_messages_;
    std::vector<std::pair<double, double>> uplink_dark_;
    uint64_t symbol_bit_ = 0;
    std::vector<std::pair<double, uint32_t>> window_changes_;
    std::vector<ResetWindow> reset_windows_;
    std::vector<DarkSpell> dark_spells_;
    std::vector<PartialImage> partial_images_;
    std::map<std::pair<uint32_t, int>, int> framer_closed_;
    std::vector<TrailerCheck> trailer_checks_;
    std::map<uint64_t, double> trailer_framer_time_;
    std::map<uint64_t, double> buffer_write_time_;
    std::map<int, double> epoch_last_write_;
    uint64_t replayed_trailers_ = 0;
    std::vector<Step> trailer_results_;
    int bit_error_link_ = -1;
    int bit_error_offset_ = 0;
    int bit_error_count_ = 0;
    int bit_errors_[8] = {};
    bool trigger_trailer_ = false;
    int trigger_trailer_link_ = -1;
    int hit_link_ = -1;

    // flash window and reboot pin
    int flash_figures_[6] = {-1, -1, -1, -1, -1, -1};
    bool flash_figures_known_ = false;
    std::vector<std::pair<double, double>> flash_resets_;
    int reboot_level_ = 1;
    std::vector<RebootPulse> reboot_pulses_;
    int reboot_write_used_ = -1;
    uint32_t flash_address_ = 0;
    std::deque<uint32_t> flash_events_due_;
    std::deque<int> flash_event_tasks_;
    double flash_event_since_ = -1;
    double flash_event_limit_ = 5.0e6;
    size_t flash_events_seen_ = 0;
    int flash_events_spare_ = 0;

    // host procedure
    std::vector<uint8_t> image_;
    uint32_t image_base_ = 0;
    std::vector<FlashTask> tasks_;
    std::deque<FlashOp> host_ops_;
    bool host_active_ = false;
    bool host_lost_ = false;
    int host_losses_ = 0;
    int host_task_ = -1;
    int host_decide_access_ = -1;
    double host_start_ = -1;
    double host_end_ = -1;
    double pace_interval_ = 0;
    double pace_next_ = 0;
    double pace_rate_ = 0;
    uint64_t host_accesses_ = 0;
    uint64_t host_commands_ = 0;
    int host_next_buffer_ = 0;
    bool host_polls_ = false;

    // rate figures
    double first_image_time_ = -1;
    double stream_start_ = -1;
    double last_image_time_ = -1;
    uint64_t link_bits_total_ = 0;
    uint64_t link_frames_start_ = 0;

    // continuous stream
    int stream_lines_ = 0;
    bool stream_numbered_ = true;
    uint32_t stream_resume_number_ = 0;
    uint32_t unnumbered_frames_ = 0;

    // every pixel of the frames queued from now on, or random from low to high when negative
    int flat_pixel_ = -1;
    int pixel_low_ = 0;
    int pixel_high_ = 1023;

    // pixel words of every lane and line set to one value, and sync sequences formed by pixel words
    int fill_first_ = -1;
    int fill_last_ = -1;
    uint16_t fill_value_ = 0;
    int pixel_syncs_ = 0;
    bool pixel_syncs_every_lane_ = false;
    int pixel_sync_word_ = -1;
    int pixel_sync_code_ = -1;

    // line start late in each line and its line end in the next, and the offsets of the starts not yet ended
    bool pairs_ = false;
    int pair_low_ = -1;
    int pair_high_ = -1;
    int pair_word_ = 0;
    uint16_t pair_fill_ = 0;
    std::array<int, SensorEncoder::kLanes> pair_offsets_{};

    // words given for the next frame queued
    std::vector<PlacedWords> placed_words_;

    size_t defect_run_base_ = 0;
    size_t defect_run_next_ = 0;
};

Scenario scenario;

// difference of two phases modulo one reference period, from -20 to 20 ns
double circular(double a, double b) {
    return std::fmod(a - b + 60.0, 40.0) - 20.0;
}

void Scenario::check(bool ok, const std::string& name, const std::string& detail) {
    if (ok) {
        ++passed_;
        if (verbose_)
            std::printf("pass: %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
    } else {
        ++failed_;
        std::printf("FAIL: %s%s%s\n", name.c_str(), detail.empty() ? "" : ": ", detail.c_str());
    }
}

// The monitors inside the design are absent from the synthesized netlist,
// so their checks are reported there as not run rather than passed.
void Scenario::check_inside(bool ok, const std::string& name, const std::string& detail) {
    if (monitors_)
        check(ok, name, detail);
    else
        std::printf("not run on the netlist: %s\n", name.c_str());
}

void Scenario::note(const char* format, ...) {
    std::printf("%10.3f us  ", now_ / 1000.0);
    va_list args;
    va_start(args, format);
    std::vprintf(format, args);
    va_end(args);
    std::printf("\n");
}

void Scenario::step_error(const std::string& text) {
    const Step& s = steps_[step_index_];
    check(false, case_name_ + " line " + std::to_string(s.line) + " (" + s.op + ")", text);
}

uint32_t Scenario::number(const std::string& text) const {
    return uint32_t(std::strtoul(text.c_str(), nullptr, 0));
}

bool Scenario::load(const std::string& path) {
    std::ifstream in(path);
    if (!in) {
        std::printf("FAIL: cannot read case file %s\n", path.c_str());
        return false;
    }
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        ++line;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        // "at ...: ACTION" and its kind become a waiting step and an action step
        std::vector<std::string> parts;
        size_t colon = text.find(':');
        if (colon == std::string::npos) {
            parts.push_back(text);
        } else {
            std::string head = text.substr(0, colon);
            std::string tail = text.substr(colon + 1);
            if (head.find_first_not_of(" \t") != std::string::npos && head.substr(head.find_first_not_of(" \t"), 6) == "expect")
                parts.push_back(head + " " + tail);
            else {
                parts.push_back(head);
                parts.push_back(tail);
            }
        }
        for (const std::string& part : parts) {
            std::istringstream words(part);
            Step step;
            step.line = line;
            if (!(words >> step.op))
                continue;
            std::string word;
            while (words >> word)
                step.args.push_back(word);
            steps_.push_back(step);
        }
    }
    size_t slash = path.find_last_of('/');
    case_name_ = path.substr(slash == std::string::npos ? 0 : slash + 1);
    return true;
}

int Scenario::start(const std::string& path) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    memory_[0].assign(size_t(1) << 21, 0);
    memory_[1].assign(size_t(1) << 21, 0);
    knobs_[kExpanderInterrupt] = 0;
    if (!load(path)) {
        ++failed_;
        std::printf("%d passed, %d failed\n", passed_, failed_);
        return 1;
    }

    // settings that must be known before the first bit
    for (const Step& s : steps_) {
        if (s.op == "seed" && !s.args.empty())
            seed_ = number(s.args[0]);
        else if (s.op == "timeout_us" && !s.args.empty())
            timeout_ = real(s.args[0]) * 1000.0;
        else if (s.op == "line_blanking" && !s.args.empty())
            timing_.line_blanking = int(number(s.args[0]));
        else if (s.op == "frame_blanking" && !s.args.empty())
            timing_.frame_blanking = int(number(s.args[0]));
        else if (s.op == "oscillator_ppm" && !s.args.empty())
            knobs_[kOscillatorPpm] = real(s.args[0]);
        else if (s.op == "verbose")
            verbose_ = true;
        else if (s.op == "uplink_phase" && !s.args.empty())
            knobs_[kUplinkPhase] = real(s.args[0]);
        else if (s.op == "uplink_start_us" && !s.args.empty())
            uplink_start_ = real(s.args[0]) * 1000.0;
        else if (s.op == "sensor_model" && s.args.size() >= 4) {
            sensor_figures_.sampling_offset = real(s.args[0]);
            sensor_figures_.offset_variation = real(s.args[1]);
            sensor_figures_.reference_flight = real(s.args[2]);
            sensor_figures_.request_flight = real(s.args[3]);
        } else if (s.op == "sensor_reference" && s.args.size() >= 3) {
            sensor_figures_.step_limit = real(s.args[0]);
            sensor_figures_.window = real(s.args[1]) * 1000.0;
            sensor_figures_.window_ppm = real(s.args[2]);
        } else if (s.op == "not_aligned_flag" && !s.args.empty())
            not_aligned_bit_ = int(number(s.args[0]));
        else if (s.op == "sram_image_check")
            buffer_check_ = true;
        else if (s.op == "sensor_skew" && s.args.size() >= 8)
            for (int k = 0; k < 8; ++k)
                skews_.push_back(int(number(s.args[size_t(k)])));
        else if (s.op == "lossy_frame" && !s.args.empty()) {
            uint32_t last = s.args.size() > 1 ? number(s.args[1]) : number(s.args[0]);
            for (uint32_t f = number(s.args[0]); f <= last; ++f)
                lossy_frames_.insert(f);
        }
        else if (s.op == "expect" && s.args.size() >= 3 && s.args[0] == "frame" &&
                 (s.args[2] == "dropped" || s.args[2] == "whole"))
            lossy_frames_.insert(number(s.args[1]));
    }
    knobs_[kBufferCapacity] = 1024;
    random_.seed(seed_);
    sampling_.configure(sensor_figures_, seed_);
    uplink_held_ = uplink_start_ > 0;
    if (uplink_held_)
        uplink_dark_.push_back({0.0, uplink_start_});

    GrabberSettings settings;
    settings.window = 4096;
    grabber_ = std::make_unique<Grabber>(settings);
    sensor_ = std::make_unique<SensorEncoder>(timing_);
    for (size_t k = 0; k < skews_.size(); ++k)
        sensor_->set_skew(int(k), skews_[k]);
    svSetScope(svGetScopeFromName("TOP.tb_top"));
    std::printf("case %s, %zu steps\n", case_name_.c_str(), steps_.size());
    return 0;
}

// register bus

uint32_t Scenario::status_set(const std::string& text) const {
    if (text == "ok")
        return 1u << kOk;
    if (text == "error")
        return 1u << kError;
    if (text == "in_reset")
        return 1u << kInReset;
    if (text == "timeout")
        return 1u << kTimeout;
    if (text == "bad_window")
        return 1u << kBadWindow;
    if (text == "failed")
        return (1u << kInReset) | (1u << kTimeout);
    if (text == "any")
        return 0xFF;
    return 0;
}

Access& Scenario::issue(bool write, uint16_t address, uint32_t data, uint32_t statuses, const std::string& label) {
    while (open_by_tag_.count(next_tag_) || next_tag_ == 0)
        ++next_tag_;
    Access a;
    a.tag = next_tag_++;
    a.write = write;
    a.address = address;
    a.data = data;
    a.statuses = statuses;
    a.queued = now_;
    a.label = label;
    if (write)
        uplink_.register_write(a.tag, address, data);
    else
        uplink_.register_read(a.tag, address);
    accesses_.push_back(a);
    open_by_tag_[a.tag] = accesses_.size() - 1;
    message_owners_.push_back(int(accesses_.size() - 1));
    return accesses_.back();
}

void Scenario::close_access(Access& a) {
    a.open = false;
    open_by_tag_.erase(a.tag);
    char name[96];
    std::snprintf(name, sizeof name, "%s %s 0x%04X tag %d", a.label.c_str(), a.write ? "write" : "read", a.address,
                  a.tag);
    if (a.answers == 0) {
        if (a.may_lose) {
            note("%s: acknowledge lost in a reset, which is allowed", name);
            return;
        }
        check(false, name, "no acknowledge");
        return;
    }
    bool status_ok = (a.statuses >> a.status & 1) != 0;
    bool data_ok = true;
    char detail[160];
    if (a.status != kOk) {
        data_ok = a.read_data == 0;
    } else if (a.write) {
        data_ok = a.read_data == a.data;
    } else if (a.check_data) {
        data_ok = (a.read_data & a.data_mask) == a.expect_data;
    }
    if (!a.write && a.status == kOk && a.read_data < a.minimum)
        data_ok = false;
    std::snprintf(detail, sizeof detail, "status %d, data 0x%08X (expected status set 0x%02X%s)", a.status, a.read_data,
                  a.statuses, a.check_data ? "" : "");
    if (a.check_data && a.status == kOk)
        std::snprintf(detail + std::strlen(detail), sizeof detail - std::strlen(detail), ", expected data 0x%08X",
                      a.expect_data);
    if (a.minimum)
        std::snprintf(detail + std::strlen(detail), sizeof detail - std::strlen(detail), ", at least %u", a.minimum);
    check(status_ok && data_ok && a.answers == 1, name, detail);
}

void Scenario::take_acknowledges() {
    const auto& list = grabber_->acknowledges();
    for (; acknowledges_seen_ < list.size(); ++acknowledges_seen_) {
        const AcknowledgeRecord& r = list[acknowledges_seen_];
        auto found = open_by_tag_.find(r.tag);
        if (found == open_by_tag_.end()) {
            check(false, "acknowledge", "tag " + std::to_string(r.tag) + " matches no open access");
            continue;
        }
        Access& a = accesses_[found->second];
        if (a.answers == 0)
            a.answered = now_;
        ++a.answers;
        a.status = r.status;
        a.read_data = r.data;
        if (r.address != a.address)
            check(false, "acknowledge address", "tag " + std::to_string(r.tag));
        if (verbose_)
            note("ack tag %d status %d data 0x%08X", r.tag, r.status, r.data);
        close_access(a);
    }

    // an access with no answer after 200 us is closed as missing
    for (Access& a : accesses_)
        if (a.open && now_ - a.queued > 200000.0)
            close_access(a);

    const auto& events = grabber_->events();
    for (; events_seen_ < events.size(); ++events_seen_) {
        const EventRecord& e = events[events_seen_];
        ++event_counts_[e.code];
        note("event 0x%02X argument 0x%08X", e.code, e.argument);
    }
}

bool Scenario::accesses_settled() const {
    for (const Access& a : accesses_)
        if (a.open)
            return false;
    return !uplink_.busy();
}

// frames

void Scenario::send_frame(int height, bool lossy, bool bad_line) {
    FrameShape shape;
    shape.lossy = lossy;
    shape.bad_line = bad_line;
    send_frame(height, shape);
}

void Scenario::send_frame(int height, const FrameShape& shape) {
    SentFrame f;
    f.number = shape.unnumbered ? kUnnumbered + unnumbered_frames_++ : frame_count_++;
    if (stream_start_ < 0)
        stream_start_ = now_;
    f.raw = Image(kLineLength, height);
    std::uniform_int_distribution<int> pixel(pixel_low_, pixel_high_);
    for (auto& p : f.raw.pixels)
        p = flat_pixel_ < 0 ? uint16_t(pixel(random_)) : uint16_t(flat_pixel_);
    shape_pixels(f.raw);
    CorrectionSettings correction = shadow_.correction;
    bool unwritten = correction.defect_enable && size_t(correction.defect_count) > correction.defects.size();
    for (int i = 0; correction.defect_enable && !unwritten && i < correction.defect_count; ++i)
        unwritten = correction.defects[size_t(i)].line == kUnwrittenLine;
    if (unwritten) {
        check(false, "frame " + std::to_string(f.number) + " defect table", "entries in use were never written");
        correction.defect_enable = false;
    }
    f.corrected = correct_frame(f.raw, correction);
    f.regions = shadow_.regions;
    f.trailers = shadow_.trailers;
    f.stream = shape.stream;
    f.lossy = shape.lossy || shape.bad_line || shape.no_end || shape.unnumbered || lossy_frames_.count(f.number);

    SensorEncoder::LaneWords words = SensorEncoder::frame_words(f.raw, timing_);
    if (shape.bad_line) {
        // line 1 loses its last pixel word on every lane
        size_t line_words = 264 + size_t(timing_.line_blanking);
        for (auto& lane : words)
            lane.erase(lane.begin() + std::ptrdiff_t(line_words + 4 + 255));
    }
    if (shape.no_end) {
        // the frame end code is left out, and the next frame starts in the next line slot
        for (auto& lane : words) {
            lane.resize(lane.size() - 4 - size_t(timing_.frame_blanking));
            lane.insert(lane.end(), size_t(timing_.line_blanking), SensorEncoder::kTraining);
        }
    } else if (shape.gap >= 0 && shape.gap < timing_.frame_blanking)
        for (auto& lane : words)
            lane.resize(lane.size() - size_t(timing_.frame_blanking - shape.gap));
    f.tag = int64_t(f.number);
    sensor_->add_frame_words(words, f.tag);
    note("frame %u queued, %d lines%s", f.number, height, f.lossy ? ", may be lost" : "");
    frames_.push_back(std::move(f));
}

// Pixel word j of lane k is pixel 8j + k of its line, so words placed in a lane are set in
// the raw frame and the reference takes them like any other pixel.
void Scenario::shape_pixels(Image& raw) {
    auto put = [&](int line, int lane, int word, uint16_t value) { raw.at(line, 8 * word + lane) = value; };
    if (fill_first_ >= 0)
        for (int line = 0; line < raw.height; ++line)
            for (int lane = 0; lane < SensorEncoder::kLanes; ++lane)
                for (int word = fill_first_; word <= fill_last_; ++word)
                    put(line, lane, word, fill_value_);

    std::set<int> given;
    for (const PlacedWords& p : placed_words_)
        given.insert(p.line);
    static const uint16_t codes[4] = {SensorEncoder::kFrameStart, SensorEncoder::kLineStart, SensorEncoder::kLineEnd,
                                      SensorEncoder::kFrameEnd};
    std::uniform_int_distribution<int> offset(1, 9), code(0, 3), lane(0, SensorEncoder::kLanes - 1);
    int part = pixel_syncs_ > 0 ? 256 / pixel_syncs_ : 256;
    std::uniform_int_distribution<int> start(0, part - 5);
    for (int line = 0; pixel_syncs_ > 0 && line < raw.height; ++line) {
        if (given.count(line))
            continue;
        int chosen = lane(random_);
        for (int k = 0; k < SensorEncoder::kLanes; ++k) {
            if (!pixel_syncs_every_lane_ && k != chosen)
                continue;
            for (int i = 0; i < pixel_syncs_; ++i) {
                int word = pixel_sync_word_ >= 0 ? pixel_sync_word_ : i * part + start(random_);
                uint16_t value = pixel_sync_code_ >= 0 ? uint16_t(pixel_sync_code_) : codes[code(random_)];
                auto words = SensorEncoder::shifted_sync(value, offset(random_));
                for (int w = 0; w < 5; ++w)
                    put(line, k, word + w, words[size_t(w)]);
            }
        }
    }

    // Each line end stands exactly 260 words after its line start, as a true line end does, so in
    // line 0 it moves with the frame end code and the frame blanking. A frame queued after the
    // sensor has run dry takes no line ends from the frame before.
    if (pairs_) {
        if (sensor_->pending_words() == 0)
            pair_offsets_.fill(0);
        for (int line = 0; line < raw.height; ++line) {
            int end = pair_word_ - (line == 0 ? 8 + timing_.frame_blanking : 4 + timing_.line_blanking);
            for (int k = 0; k < SensorEncoder::kLanes; ++k) {
                for (int word = pair_word_ + 1 - timing_.line_blanking; word < pair_word_; ++word)
                    put(line, k, word, pair_fill_);
                int& bits = pair_offsets_[size_t(k)];
                if (bits > 0) {
                    auto words = SensorEncoder::shifted_sync(SensorEncoder::kLineEnd, bits);
                    for (int w = 0; w < 5; ++w)
                        put(line, k, end + w, words[size_t(w)]);
                }
                bits = offset(random_);
                auto words = SensorEncoder::shifted_sync(SensorEncoder::kLineStart, bits);
                for (int w = 0; w < 5; ++w)
                    put(line, k, pair_word_ + w, words[size_t(w)]);
            }
        }
    }

    for (const PlacedWords& p : placed_words_)
        for (size_t i = 0; p.line < raw.height && i < p.values.size(); ++i)
            put(p.line, p.lane, p.word + int(i), p.values[i]);
    placed_words_.clear();
}

void Scenario::check_image(const RegionImage& image) {
    auto key = std::make_pair(image.frame, image.stream);
    if (first_image_time_ < 0)
        first_image_time_ = now_;
    last_image_time_ = now_;
    const SentFrame* frame = nullptr;
    for (const SentFrame& f : frames_)
        if (f.number == image.frame)
            frame = &f;
    std::string name = "region " + std::to_string(image.stream) + " frame " + std::to_string(image.frame);
    if (images_checked_.count(key)) {
        check(false, name, "delivered twice");
        return;
    }
    images_checked_[key] = true;
    if (!frame) {
        check(false, name, "no frame with that number was sent");
        return;
    }
    const Region& set = frame->regions[size_t(image.stream)];
    int lines = lines_sent(set, frame->corrected.height);
    if (!image.complete && frame->lossy) {
        note("%s incomplete, the frame was cut", name.c_str());
        PartialImage partial;
        partial.frame = image.frame;
        partial.stream = image.stream;
        partial.epoch = image.epoch;
        partial.closed = now_;
        partial.problem = image.problems.empty() ? "" : image.problems.front();
        partial_images_.push_back(partial);
        // A trailer comes after every line of its region frame, and a frame cut or flushed
        // loses the trailer with the lines, so a trailer means that every line arrived.
        if (image.trailers > 0) {
            std::string report;
            bool ok = check_trailer_rules(image, *frame, set, lines, report);
            int missing = 0;
            for (int l = 0; l < lines; ++l)
                for (int p = 0; p < line_packets(set.width) && p < 2; ++p)
                    missing += size_t(l) >= image.packet_bytes.size() || image.packet_bytes[size_t(l)][size_t(p)] < 0;
            if (missing)
                report = std::to_string(missing) + " line packets missing before the trailer" +
                         (image.problems.empty() ? "" : " (" + image.problems.front() + ")");
            check(ok && missing == 0, name + " trailer after its last line", report);
        }
        return;
    }
    if (!set.enable) {
        check(false, name, "region was not enabled for this frame");
        return;
    }
    Region region = set;
    region.height = lines;
    std::string report;
    Image expected_image = lines > 0 ? decimate(region_image(frame->corrected, region), set.factor) : Image();
    if (lines > 0 && !frame->corrected_later.pixels.empty())
        expected_image = table_switch(image, *frame, region, expected_image);
    if (corrupt_reference_ && !expected_image.pixels.empty())
        expected_image.pixels[0] ^= 1;
    bool ok = lines > 0 && Grabber::compare_images(image, expected_image, report);

    // every line packet carries b / N bytes
    if (ok) {
        int per_line = line_packets(set.width);
        for (size_t l = 0; l < image.packet_bytes.size() && ok; ++l)
            for (int p = 0; p < per_line && p < 2 && ok; ++p) {
                int wanted = packet_payload_bytes(set.width, set.factor, p);
                if (image.packet_bytes[l][size_t(p)] != wanted) {
                    ok = false;
                    report = name + ": line " + std::to_string(l) + " packet " + std::to_string(p) + " has " +
                             std::to_string(image.packet_bytes[l][size_t(p)]) + " payload bytes, expected " +
                             std::to_string(wanted);
                }
            }
    }
    if (set.factor != 1 && ok)
        report += ", decimated by " + std::to_string(set.factor);
    check(ok, name + " matches the reference", report);

    std::string rules;
    bool rules_ok = check_trailer_rules(image, *frame, set, lines, rules);
    check(rules_ok, name + " trailer and last-packet flag", rules);
    ok = ok && rules_ok;

    images_ok_[key] = ok;
    if (ok)
        frame_complete_[image.frame] = now_;
    if (!ok && verbose_ && image.complete && image.image.width == expected_image.width) {
        int shown = 0;
        std::map<int, int> per_line;
        for (int l = 0; l < expected_image.height; ++l)
            for (int c = 0; c < expected_image.width; ++c)
                if (image.image.at(l, c) != expected_image.at(l, c)) {
                    ++per_line[l];
                    if (shown++ < 12)
                        note("  line %d column %d: %d, expected %d", l, c, image.image.at(l, c),
                             expected_image.at(l, c));
                }
        for (const auto& p : per_line)
            note("  line %d: %d pixels differ", p.first, p.second);
    }
    if (buffer_check_ && !frame->buffer_checked) {
        check_frame_buffer(*frame);
        const_cast<SentFrame*>(frame)->buffer_checked = true;
    }
}

// A region frame of at least 7 lines started with trailers on ends with one trailer that
// takes the last-packet flag. Any other ends with the flag on its last line packet. The
// trailer's region fields are checked here and its exposure fields once every event is in.
bool Scenario::check_trailer_rules(const RegionImage& image, const SentFrame& frame, const Region& region, int lines,
                                   std::string& report) {
    bool due = trailer_due(frame.trailers, lines);
    std::string setting = std::to_string(lines) + " lines sent, trailers " + (frame.trailers ? "on" : "off");
    if (!due) {
        if (image.trailers > 0) {
            report = "trailer after " + setting;
            return false;
        }
        if (!image.line_flag) {
            report = "no last-packet flag on a line packet, " + setting;
            return false;
        }
        report = "no trailer, " + setting;
        return true;
    }
    if (image.trailers == 0) {
        report = "no trailer, " + setting;
        return false;
    }
    if (image.line_flag) {
        report = "last-packet flag on a line packet as well as the trailer, " + setting;
        return false;
    }
    if (image.trailers > 1) {
        report = std::to_string(image.trailers) + " trailers, " + setting;
        return false;
    }
    if (!image.trailer_problem.empty()) {
        report = image.trailer_problem;
        return false;
    }
    TrailerFields got;
    parse_trailer(image.trailer_payload, got);
    TrailerFields expected = trailer_fields(region, lines, image.frame, got.record);
    std::vector<std::string> differences = trailer_differences(got, expected);
    if (image.trailer_header.frame != image.frame)
        differences.push_back("header frame " + std::to_string(image.trailer_header.frame));
    if (!differences.empty()) {
        report.clear();
        for (const std::string& d : differences)
            report += (report.empty() ? "" : ", ") + d;
        return false;
    }
    TrailerCheck c;
    c.frame = image.frame;
    c.stream = image.stream;
    c.record = got.record;
    c.key = uint64_t(image.trailer_header.epoch) << 32 | image.trailer_header.sequence;
    c.delivered = now_;
    trailer_checks_.push_back(c);
    report = "trailer after " + setting + ", factor " + std::to_string(got.factor) + ", " + std::to_string(got.packets) +
             " packets, " + describe_record(got.record);
    return true;
}

void Scenario::take_images() {
    const auto& images = grabber_->images();
    for (; images_seen_ < images.size(); ++images_seen_) {
        number_stream_frame(images[images_seen_]);
        check_image(images[images_seen_]);
    }
}

bool Scenario::images_done() const {
    if (!frames_due_.empty())
        return false;

    // in trigger mode a trigger still owes its frame until its request has ended, or until
    // it is clearly not coming
    if (trigger_lines_ > 0) {
        if (uplink_.inserts_pending() || uplink_.trigger_symbols().size() > triggers_.size())
            return false;
        for (const TriggerRecord& t : triggers_) {
            if (t.cut)
                continue;
            bool ended = false;
            for (const RequestRecord& r : requests_)
                ended = ended || (r.trigger >= 0 && &triggers_[size_t(r.trigger)] == &t && r.fall >= 0);
            double bound = kUplinkCycle * (t.latency_bits + shadow_.exposure_width) + 2000.0;
            if (!ended && now_ - t.nominal < bound)
                return false;
        }
    }
    for (const SentFrame& f : frames_) {
        if (f.lossy)
            continue;
        for (int r = 0; r < kRegionCount; ++r)
            if (f.regions[size_t(r)].enable && f.regions[size_t(r)].y < f.raw.height &&
                !images_checked_.count({f.number, r}))
                return false;
    }
    return true;
}

void Scenario::finish_frames() {
    for (const SentFrame& f : frames_) {
        if (f.lossy)
            continue;
        for (int r = 0; r < kRegionCount; ++r)
            if (f.regions[size_t(r)].enable && f.regions[size_t(r)].y < f.raw.height &&
                !images_checked_.count({f.number, r}))
                check(false, "region " + std::to_string(r) + " frame " + std::to_string(f.number), "never delivered");
    }
}

void Scenario::check_frame_buffer(const SentFrame& frame) {
    bool found = false;
    for (int buffer = 0; buffer < 3 && !found; ++buffer) {
        auto banks = frame_buffer_image(frame.corrected, buffer);
        bool same = true;
        for (int b = 0; b < 2 && same; ++b)
            for (size_t i = 0; i < banks[size_t(b)].words.size() && same; ++i)
                same = memory_[size_t(b)][banks[size_t(b)].base + i] == banks[size_t(b)].words[i];
        found = same;
    }
    check(found, "frame " + std::to_string(frame.number) + " word image in the SRAM",
          found ? "" : "no buffer holds the reference words");
}

// continuous stream

void Scenario::feed_stream() {
    if (stream_lines_ == 0)
        return;
    size_t words = size_t(stream_lines_) * size_t(264 + timing_.line_blanking) - size_t(timing_.line_blanking) + 4 +
                   size_t(timing_.frame_blanking);
    if (sensor_->pending_words() >= words)
        return;
    FrameShape shape;
    shape.stream = true;
    shape.unnumbered = !stream_numbered_;
    send_frame(stream_lines_, shape);
}

const SentFrame* Scenario::frame_at_sensor(double time) const {
    for (auto f = frames_.rbegin(); f != frames_.rend(); ++f)
        if (f->start >= 0 && f->start <= time)
            return &*f;
    return nullptr;
}

int Scenario::stream_frames_delivered() const {
    int count = 0;
    for (const SentFrame& f : frames_) {
        if (!f.stream || f.number >= kUnnumbered)
            continue;
        int regions = 0;
        bool all = true;
        for (int r = 0; r < kRegionCount; ++r) {
            if (!f.regions[size_t(r)].enable || f.regions[size_t(r)].y >= f.raw.height)
                continue;
            ++regions;
            auto found = images_ok_.find({f.number, r});
            all = all && found != images_ok_.end() && found->second;
        }
        count += regions > 0 && all;
    }
    return count;
}

// The camera numbers only the frames whose start its trained receiver passes on, so the
// first stream frame to arrive after a retrain is found by its pixels. The frames queued
// after it take the numbers that follow, and those before it were never seen.
void Scenario::number_stream_frame(const RegionImage& image) {
    if (stream_numbered_ || !image.complete)
        return;
    for (const SentFrame& f : frames_)
        if (f.number == image.frame)
            return;
    // Frames of one flat value all match, so the last of them to end at the lanes before the
    // image arrived is taken. A frame lasts longer than its region takes to arrive.
    double word = 10.0 / 0.6;
    size_t found = frames_.size();
    for (size_t i = 0; i < frames_.size(); ++i) {
        const SentFrame& f = frames_[i];
        if (!f.stream || f.number < kUnnumbered)
            continue;
        const Region& set = f.regions[size_t(image.stream)];
        int lines = lines_sent(set, f.corrected.height);
        if (!set.enable || lines < 1)
            continue;
        double end = f.start + (f.raw.height * (264.0 + timing_.line_blanking) - timing_.line_blanking + 4) * word;
        if (found < frames_.size() && (f.start < 0 || end > now_))
            continue;
        Region region = set;
        region.height = lines;
        std::string report;
        if (Grabber::compare_images(image, decimate(region_image(f.corrected, region), set.factor), report))
            found = i;
    }
    if (found == frames_.size())
        return;
    int unseen = 0;
    for (size_t i = 0; i < found; ++i)
        unseen += frames_[i].stream && frames_[i].number >= kUnnumbered;

    char text[160];
    std::snprintf(text, sizeof text, "frame number %u, expected %u, after %d stream frames that the camera did not see",
                  image.frame, stream_resume_number_, unseen);
    check(image.frame == stream_resume_number_, "first stream frame after training", text);
    uint32_t waiting = frames_[found].number - kUnnumbered;
    uint32_t next = image.frame;
    for (size_t i = found; i < frames_.size(); ++i)
        if (frames_[i].stream && frames_[i].number >= kUnnumbered) {
            frames_[i].number = next++;
            frames_[i].lossy = lossy_frames_.count(frames_[i].number) != 0;
        }
    frame_count_ = next;
    stream_numbered_ = true;
    note("waiting stream frame %u arrived as frame %u, after %d that the receiver did not see", waiting, image.frame,
         unseen);
}

bool Scenario::run_stream_step(const Step& s) {
    const auto& a = s.args;
    double word = 10.0 / 0.6;
    double slot = (264.0 + timing_.line_blanking) * word;
    if (s.op != "expect_frame_counts" && a.empty()) {
        step_error("needs an argument");
        return true;
    }

    if (s.op == "stream" && a[0] == "off") {
        stream_lines_ = 0;
        return true;
    }

    // The frame at the sensor will be cut, and the frames not yet started are numbered only
    // once one of them arrives.
    if (s.op == "stream" && a[0] == "untrained") {
        SentFrame* current = nullptr;
        for (SentFrame& f : frames_)
            if (f.start >= 0 && f.start <= now_)
                current = &f;
        double lines_end = current ? current->raw.height * slot - timing_.line_blanking * word : 0.0;
        if (!current || !current->stream || current->number >= kUnnumbered || now_ - current->start > lines_end - 2000.0) {
            step_error("no numbered stream frame at the sensor with 2 us of its lines left");
            return true;
        }
        current->lossy = true;
        Step cut;
        cut.line = s.line;
        cut.op = "expect";
        cut.args = {"frame", std::to_string(current->number), "dropped", "by", "the", "writer"};
        end_checks_.push_back(cut);
        for (SentFrame& f : frames_)
            if (f.stream && f.number < kUnnumbered && f.start < 0) {
                f.number = kUnnumbered + unnumbered_frames_++;
                f.lossy = true;
                --frame_count_;
            }
        stream_numbered_ = false;
        stream_resume_number_ = frame_count_;
        note("frame %u cut at the sensor, the stream frames after it wait for their numbers", current->number);
        return true;
    }

    if (s.op == "stream") {
        stream_lines_ = int(number(a[0]));
        if (stream_lines_ < 1 || stream_lines_ > 2048) {
            stream_lines_ = 0;
            step_error("stream frames are 1 to 2048 lines");
        }
        return true;
    }

    // wait_stream N [T]: N more stream frames delivered whole and matching within T us
    if (s.op == "wait_stream") {
        if (step_phase_ == 0) {
            step_phase_ = 1;
            step_value_ = stream_frames_delivered();
            return false;
        }
        int arrived = stream_frames_delivered() - int(step_value_);
        double limit = a.size() > 1 ? real(a[1]) : 1000.0;
        if (arrived >= int(number(a[0]))) {
            note("%d stream frames delivered after %.1f us", arrived, (now_ - step_start_) / 1000.0);
            return true;
        }
        if (now_ - step_start_ > limit * 1000.0) {
            step_error(std::to_string(arrived) + " of " + a[0] + " stream frames delivered in " + std::to_string(int(limit)) +
                       " us");
            return true;
        }
        return false;
    }

    // wait_sensor_line SLOTS: the frame at the sensor has sent SLOTS line slots from its start code
    if (s.op == "wait_sensor_line") {
        const SentFrame* f = frame_at_sensor(now_);
        double wanted = real(a[0]) * slot;
        if (f && now_ - f->start >= wanted && now_ - f->start < wanted + 500.0)
            return true;
        if (now_ - step_start_ > 1.0e6) {
            step_error("no frame at the sensor reached " + a[0] + " line slots");
            return true;
        }
        return false;
    }

    // expect_reset_in_line DOMAIN LOW HIGH: the master saw the last reset of DOMAIN begin LOW to
    // HIGH us after the first pixel word of a line at the sensor pins
    // expect_write_in_line LOW HIGH: the same for the last SENSOR_CONTROL write at the receiver
    if (s.op == "expect_reset_in_line" || s.op == "expect_write_in_line") {
        bool reset = s.op == "expect_reset_in_line";
        int domain = -1;
        for (int d = 0; d < 5 && reset; ++d)
            if (a[0] == kDomainNames[d])
                domain = d;
        if (reset ? domain < 0 || a.size() < 3 : a.size() < 2) {
            step_error(reset ? "needs a domain and two times" : "needs two times");
            return true;
        }
        if (!reset && !monitors_) {
            step_error("not run on the netlist, which has no sensor register port to watch");
            return true;
        }
        const std::string& low = a[reset ? 1 : 0];
        const std::string& high = a[reset ? 2 : 1];
        double at = reset ? master_reset_start_[size_t(domain)] : sensor_control_write_;
        const SentFrame* f = at >= 0 ? frame_at_sensor(at) : nullptr;
        std::string what = reset ? std::string(kDomainNames[domain]) + " reset" : std::string("SENSOR_CONTROL write");
        std::string name = what + " " + low + " to " + high + " us into a line";
        if (!f) {
            check(false, name, at < 0 ? (reset ? "the master saw no reset" : "the receiver took no write")
                                      : "no frame had started");
            return true;
        }
        double into = at - f->start - word;
        int line = int(std::floor(into / slot));
        double offset = into - line * slot;
        char text[128];
        std::snprintf(text, sizeof text, "%s %.2f us into line %d of frame %u", reset ? "began" : "taken",
                      offset / 1000.0, line, f->number);
        note("%s %s", what.c_str(), text);
        check(line >= 0 && line < f->raw.height && offset >= real(low) * 1000.0 && offset <= real(high) * 1000.0, name,
              text);
        return true;
    }

    // expect_frame_counts: FRAMES_WRITTEN is the numbered frames that delivered an image, and
    // FRAMES_DROPPED the numbered frames that may be lost and delivered none
    uint32_t written = 0, dropped = 0;
    for (const SentFrame& f : frames_) {
        if (f.number >= kUnnumbered)
            continue;
        bool delivered = false;
        for (int r = 0; r < kRegionCount; ++r)
            delivered = delivered || images_ok_.count({f.number, r}) != 0;
        written += delivered;
        dropped += !delivered && f.lossy;
    }
    note("FRAMES_WRITTEN expected %u, FRAMES_DROPPED %u", written, dropped);
    Access& write_count = issue(false, 0x3004, 0, 1u << kOk, "frames written");
    write_count.check_data = true;
    write_count.expect_data = written;
    Access& drop_count = issue(false, 0x3008, 0, 1u << kOk, "frames dropped");
    drop_count.check_data = true;
    drop_count.expect_data = dropped;
    return true;
}

// the delivered order within each epoch, and the epoch and restart flags
void Scenario::check_sequence() {
    const auto& delivered = grabber_->delivered();
    int epochs = 0;
    int last_epoch = -1;
    uint32_t expected = 0;
    int holes = 0;
    uint32_t flushed = 0;
    int bad_flags = 0;
    int tail_holes = 0;
    std::vector<std::string> flush_causes;
    std::string first_problem;
    for (size_t i = 0; i < delivered.size(); ++i) {
        const PacketHeader& h = delivered[i].packet.header;
        if (h.epoch != last_epoch) {
            ++epochs;
            bool first = last_epoch < 0;
            // an epoch may pass without a packet, so a step of more than one is allowed
            int ahead = (h.epoch - last_epoch) & 0xFF;
            bool flags_ok = h.sequence == 0 && (h.flags & kFlagEpochStart) &&
                            (first ? (h.flags & kFlagRestart) != 0 : (h.flags & kFlagRestart) == 0) &&
                            (first || (ahead >= 1 && ahead < 128));
            if (!flags_ok && first_problem.empty()) {
                char text[128];
                std::snprintf(text, sizeof text, "epoch %d starts at sequence %u with flags 0x%02X after epoch %d",
                              h.epoch, h.sequence, h.flags, last_epoch);
                first_problem = text;
            }
            bad_flags += !flags_ok;
            last_epoch = h.epoch;
            expected = h.sequence + 1;
            continue;
        }
        if ((h.flags & (kFlagRestart | kFlagEpochStart)) != 0) {
            ++bad_flags;
            if (first_problem.empty())
                first_problem = "restart or epoch start flag inside an epoch at sequence " + std::to_string(h.sequence);
        }
        // A flush loses the packets still unsent in the link buffers, while other links may
        // have sent later ones. A missing packet is excused only when the epoch that a later
        // one follows was closed by a flush that the case caused, and the packet was written
        // no more than 120 us, the longest queue of a link buffer, before that cause began.
        if (h.sequence != expected) {
            bool later_epoch = false;
            for (size_t j = i + 1; j < delivered.size() && !later_epoch; ++j)
                later_epoch = delivered[j].packet.header.epoch != h.epoch;
            bool excused = later_epoch && h.sequence > expected;
            std::string cause;
            for (uint32_t missing = expected; excused && missing < h.sequence; ++missing) {
                auto written = buffer_write_time_.find(uint64_t(h.epoch) << 32 | missing);
                excused = written != buffer_write_time_.end() && flush_explains(h.epoch, written->second, cause);
            }
            if (excused) {
                flushed += h.sequence - expected;
                if (flush_causes.size() < 4)
                    flush_causes.push_back(cause);
            } else {
                ++holes;
                if (first_problem.empty()) {
                    auto written = buffer_write_time_.find(uint64_t(h.epoch) << 32 | expected);
                    char text[200];
                    std::snprintf(text, sizeof text, "epoch %d jumps from %u to %u, %u written at %s, %s", h.epoch,
                                  expected, h.sequence, expected,
                                  written == buffer_write_time_.end() ? "no time (never written)"
                                      : (std::to_string(written->second / 1000.0) + " us").c_str(),
                                  later_epoch ? "no reset or dark spell of the case explains it"
                                              : "no later epoch");
                    first_problem = text;
                }
            }
        }
        expected = h.sequence + 1;
    }
    (void)tail_holes;
    const GrabberCounters& c = grabber_->counters();
    check(!delivered.empty(), "packets delivered", std::to_string(delivered.size()) + " packets");
    check(c.event_errors == 0, "event payloads", std::to_string(grabber_->events().size()) + " events, " +
                                                   std::to_string(c.event_errors) + " with a wrong detail, flags or timestamp");
    check(holes == 0 && c.order_violations == 0 && c.duplicates <= replayed_, "sequence within each epoch",
          "holes " + std::to_string(holes) + ", " + std::to_string(flushed) + " packets lost in flushes" +
              (flush_causes.empty() ? "" : " (" + flush_causes.front() + ")") + ", duplicates removed " +
              std::to_string(c.duplicates) +
              " of " + std::to_string(replayed_) + " replayed, order violations " +
              std::to_string(c.order_violations) + (first_problem.empty() ? "" : ", " + first_problem));
    bool epoch_ok = false;
    for (int e = expected_epoch_; e <= expected_epoch_ + epoch_slack_; ++e)
        epoch_ok = epoch_ok || last_epoch == (e & 0xFF);
    check(bad_flags == 0 && epoch_ok, "epoch and restart flags",
          std::to_string(epochs) + " epochs, last " + std::to_string(last_epoch) + ", expected " +
              std::to_string(expected_epoch_) + (first_problem.empty() ? "" : ", " + first_problem));
    for (int link = 0; link < 8; ++link) {
        const GrabberCounters& l = grabber_->link_counters(link);
        char text[160];
        std::snprintf(text, sizeof text, "%llu frames, %llu bad FCS, %llu header errors, %llu block errors",
                      (unsigned long long)l.frames, (unsigned long long)l.fcs_errors,
                      (unsigned long long)l.header_errors, (unsigned long long)l.block_errors);
        // a link domain reset or a fiber cut breaks blocks, so block errors are then expected,
        // and a planted bit error breaks at most one frame
        bool cut = link_resets_ > 0 || (disturbed_links_ >> link & 1);
        check(l.fcs_errors <= uint64_t(bit_errors_[link]) && l.header_errors == 0 && (cut || l.block_errors == 0),
              "link " + std::to_string(link) + " packets", text);
    }
}

// A packet or link domain reset, an oscillator stop, or every fiber dark until the
// distributor has no link left, each flushes the link buffers.
bool Scenario::flush_explains(int epoch, double written, std::string& cause) const {
    auto last = epoch_last_write_.find(epoch);
    double epoch_end = last == epoch_last_write_.end() ? written : last->second;
    auto covers = [&](double begin, double end) {
        return begin <= epoch_end + 5000.0 && written >= begin - 120000.0 && written <= end;
    };
    char text[96];
    for (const ResetWindow& w : reset_windows_) {
        if (w.domain != 3 && w.domain != 4 && w.domain != kUplinkDomain)
            continue;
        if (covers(w.begin, w.end < 0 ? now_ : w.end)) {
            std::snprintf(text, sizeof text, "%s at %.3f us",
                          w.domain == kUplinkDomain ? "oscillator stop" : w.domain == 3 ? "packet domain reset"
                                                                                          : "link domain reset",
                          w.begin / 1000.0);
            cause = text;
            return true;
        }
    }
    for (const DarkSpell& d : dark_spells_) {
        double end = d.flush >= 0 ? d.flush : d.end >= 0 ? d.end : now_;
        if (covers(d.begin, end)) {
            std::snprintf(text, sizeof text, "every fiber dark from %.3f us", d.begin / 1000.0);
            cause = text;
            return true;
        }
    }
    return false;
}

// frame-dropped events of a flush that name this frame, and this region when given
int Scenario::dropped_events(uint32_t frame, int stream) const {
    int count = 0;
    for (const EventRecord& e : grabber_->events())
        count += e.flush_drop() && e.argument == frame && (stream < 0 || e.region() == stream);
    return count;
}

// A region frame that arrives without every line must have been dropped by a flush, which
// announces it with its frame-dropped event, or cut by a packet or SRAM domain reset or an
// oscillator stop, which send none, or lost in the link buffers after its last packet.
void Scenario::check_partial_images() {
    for (const PartialImage& p : partial_images_) {
        const SentFrame* frame = nullptr;
        for (const SentFrame& f : frames_)
            if (f.number == p.frame)
                frame = &f;
        double begin = frame && frame->start >= 0 ? frame->start : 0;
        std::string reason;
        for (const ResetWindow& w : reset_windows_)
            if ((w.domain == 2 || w.domain == 3 || w.domain == kUplinkDomain) && w.begin >= begin - 1000.0 &&
                w.begin <= p.closed && reason.empty()) {
                char text[96];
                std::snprintf(text, sizeof text, "%s at %.3f us",
                              w.domain == 2 ? "SRAM domain reset" : w.domain == 3 ? "packet domain reset" : "oscillator stop",
                              w.begin / 1000.0);
                reason = text;
            }
        // a region frame whose last packet left the framer in its epoch gets no event, though the
        // flush may lose its packets
        auto closed = framer_closed_.find({p.frame, p.stream});
        if (reason.empty() && closed != framer_closed_.end() && closed->second == p.epoch)
            reason = "its last packet left the framer in epoch " + std::to_string(p.epoch);
        int events = dropped_events(p.frame, p.stream);
        std::string name = "region " + std::to_string(p.stream) + " frame " + std::to_string(p.frame);
        std::string detail = (p.problem.empty() ? "" : p.problem + ", ") + std::to_string(events) +
                             " frame-dropped events" + (reason.empty() ? "" : ", " + reason);
        check(events > 0 || !reason.empty(), name + " partial region frame announced", detail);
    }
}

void Scenario::note_dark() {
    bool dark = fiber_cut_ == 0xFF;
    bool open = !dark_spells_.empty() && dark_spells_.back().end < 0;
    if (dark && !open) {
        DarkSpell d;
        d.begin = now_;
        dark_spells_.push_back(d);
    } else if (!dark && open) {
        dark_spells_.back().end = now_;
    }
}

void Scenario::finish() {
    if (finished_)
        return;
    finished_ = true;
    grabber_->flush();
    grabber_->finish_images();
    take_acknowledges();
    take_images();
    for (Access& a : accesses_)
        if (a.open)
            close_access(a);
    finish_frames();
    check_partial_images();
    check_sequence();

    const GrabberCounters& counters = grabber_->counters();
    note("grabber: %zu packets delivered, %llu duplicates removed, %llu packets replayed, %llu lock losses, "
         "%llu frame errors",
         grabber_->delivered().size(), (unsigned long long)counters.duplicates, (unsigned long long)replayed_,
         (unsigned long long)counters.lock_losses, (unsigned long long)counters.frame_errors);
    for (size_t i = 0; i < grabber_->errors().size() && i < 8; ++i)
        note("grabber: %s", grabber_->errors()[i].c_str());
    check_inside(overwrites_ == 0, "link buffers", std::to_string(overwrites_) + " words written over retained ones");
    for (const JoinRecord& j : joins_) {
        if (j.seen)
            note("link %d down at %.3f us, up at %.3f us%s, first stream packet of frame %u, which opened at %.3f us",
                 j.link, j.fall / 1000.0, j.rise / 1000.0, j.at_once ? " with no link up" : "", j.frame,
                 j.frame_start / 1000.0);
        if (!j.seen || j.at_once)
            continue;
        // the frame of the first packet on the link opened no more than 2 us before the link came up
        char text[160];
        std::snprintf(text, sizeof text, "down at %.1f us, up at %.1f us, first packet of frame %u, which opened at %.1f us",
                      j.fall / 1000.0, j.rise / 1000.0, j.frame, j.frame_start / 1000.0);
        check(j.rise >= 0 && j.frame_start >= 0 && j.frame_start >= j.rise - 2000.0,
              "link " + std::to_string(j.link) + " rejoined at a frame boundary", text);
    }
    for (const Step& s : end_checks_)
        check_link_result(s);
    finish_flash();
    check_trailer_records();
    check_request_times();
    for (const Step& s : trailer_results_)
        check_trailer_result(s);

    for (int port = 0; port < 2; ++port) {
        char text[128];
        std::snprintf(text, sizeof text, "%llu reads, %llu writes, %llu pin errors", (unsigned long long)sram_reads_[port],
                      (unsigned long long)sram_writes_[port], (unsigned long long)sram_errors_[port]);
        std::string detail = text;
        for (const auto& kind : sram_error_kinds_[size_t(port)])
            detail += "; " + std::to_string(kind.second) + " x " + kind.first;
        check(sram_errors_[port] == 0 && sram_writes_[port] > 0, std::string("SRAM ") + char('A' + port) + " pins",
              detail);
    }
    {
        uint64_t total = 0;
        std::string detail;
        for (const auto& kind : store_errors_) {
            total += kind.second;
            detail += (detail.empty() ? "" : "; ") + std::to_string(kind.second) + " x " + kind.first;
        }
        check_inside(total == 0, "frame store rules", detail.empty() ? "none broken" : detail);
    }
    for (int d = 0; d < 5; ++d)
        check_inside(transfers_in_reset_[d] == 0, std::string("no register transfer into the ") + kDomainNames[d] +
                                               " domain while in reset",
              std::to_string(transfers_in_reset_[d]) + " seen");

    // a frame counts when every region image of it has matched
    std::vector<std::pair<uint32_t, double>> complete;
    for (const SentFrame& f : frames_) {
        bool all = true;
        for (int r = 0; r < kRegionCount; ++r)
            if (f.regions[size_t(r)].enable && f.regions[size_t(r)].y < f.raw.height) {
                auto found = images_ok_.find({f.number, r});
                all = all && found != images_ok_.end() && found->second;
            }
        if (all && frame_complete_.count(f.number))
            complete.push_back({f.number, frame_complete_[f.number]});
    }

    // A frame that is lost or wrong leaves a gap of two frame times, because the
    // rate counts complete frames over the span from the first to the last.
    for (const Step& s : rate_checks_) {
        std::vector<std::string> values;
        uint32_t first_frame = 0, last_frame = 0xFFFFFFFF;
        for (const std::string& w : s.args) {
            if (w.rfind("frames=", 0) == 0) {
                size_t dash = w.find('-');
                first_frame = number(w.substr(7, dash - 7));
                last_frame = dash == std::string::npos ? first_frame : number(w.substr(dash + 1));
            } else {
                values.push_back(w);
            }
        }
        double wanted = real(values[0]);
        double tolerance = values.size() > 1 ? real(values[1]) : 0.5;
        size_t intervals = values.size() > 2 ? size_t(number(values[2])) : 3;
        double floor = wanted * (1.0 - tolerance / 100.0);
        std::vector<std::pair<uint32_t, double>> all = complete;
        complete.clear();
        for (const auto& c : all)
            if (c.first >= first_frame && c.first <= last_frame)
                complete.push_back(c);
        std::string text = std::to_string(complete.size()) + " complete frames";
        double rate = 0;
        if (complete.size() >= 2) {
            double span = (complete.back().second - complete.front().second) * 1e-9;
            rate = double(complete.size() - 1) / span;
            text += ", intervals";
            for (size_t i = 1; i < complete.size(); ++i) {
                char part[32];
                std::snprintf(part, sizeof part, " %.3f", (complete[i].second - complete[i - 1].second) / 1e6);
                text += part;
            }
            char tail[96];
            std::snprintf(tail, sizeof tail, " ms, %.2f frames/s, at least %.2f needed", rate, floor);
            text += tail;

            // a rate that is not held shows as a latency that grows from frame to frame
            double first_latency = -1, last_latency = -1;
            for (const SentFrame& f : frames_) {
                if (f.start < 0)
                    continue;
                if (f.number == complete.front().first)
                    first_latency = complete.front().second - f.start;
                if (f.number == complete.back().first)
                    last_latency = complete.back().second - f.start;
            }
            if (first_latency >= 0 && last_latency >= 0) {
                std::snprintf(tail, sizeof tail, ", %.1f us from start code to image, %.1f us for the last",
                              first_latency / 1000.0, last_latency / 1000.0);
                text += tail;
            }
        }
        check(complete.size() >= intervals + 1 && rate >= floor,
              case_name_ + " line " + std::to_string(s.line) + ": rate over " + std::to_string(intervals) +
                  " or more completion intervals",
              text);
        std::printf("rate check: %s\n", text.c_str());
        complete = all;
    }

    if (first_image_time_ >= 0) {
        // blocks on the links for every delivered packet, start and terminate included
        uint64_t blocks = 0;
        for (const GrabberPacket& p : grabber_->delivered())
            blocks += uint64_t(p.packet.bytes.size() / 8 + 3);

        std::string text;
        for (const auto& c : complete) {
            char part[64];
            std::snprintf(part, sizeof part, "%sframe %u at %.3f ms", text.empty() ? "" : ", ", c.first,
                          (c.second - stream_start_) / 1e6);
            text += part;
        }
        double end = complete.empty() ? last_image_time_ : complete.back().second;
        double span = (end - stream_start_) * 1e-9;
        char interval[96] = "";
        if (complete.size() >= 2) {
            double gap = (complete.back().second - complete[complete.size() - 2].second) * 1e-9;
            std::snprintf(interval, sizeof interval, ", %.1f frames/s from the last two", 1.0 / gap);
        }
        if (span > 0)
            std::printf("rate: %zu frames complete after the first was queued (%s)%s, link use %.1f%% of "
                        "8 x 600 Mb/s until the last\n",
                        complete.size(), text.c_str(), interval, 100.0 * double(blocks) * 66.0 / (span * 8 * 600e6));
    }
    int unresolved = 0;
    for (const SensorSample& sample : sampling_.samples())
        unresolved += !sample.resolved;
    char sensor_text[256];
    std::snprintf(sensor_text, sizeof sensor_text, "%d losses%s%s, %d losses excused, %llu reference steps, largest "
                  "period change %.3f ns, largest offset %.0f ppm over %.0f us ending at %.3f us, %d requests never "
                  "sampled",
                  sampling_.losses(), sampling_.losses() ? ", first at " : "",
                  sampling_.losses() ? sampling_.loss_reasons().front().c_str() : "", sampling_.excused_losses(),
                  (unsigned long long)sampling_.steps(), sampling_.largest_step(), sampling_.largest_ppm(),
                  sampling_.figures().window / 1000.0, sampling_.largest_ppm_time() / 1000.0, unresolved);
    note("sensor: %s", sensor_text);
    check(sampling_.losses() == 0 && unresolved == 0, "sensor kept its clock", sensor_text);
    write_latencies();
    std::printf("%d passed, %d failed\n", passed_, failed_);
    std::fflush(stdout);
}


// link loss monitors

void Scenario::packet_word(int source, int link, int beat, uint64_t data, double now) {
    now_ = now;
    int slot = source == 0 ? 8 : link;
    header_words_[slot][beat] = data;
    if (source == 1 && beat == 0) {
        packet_after_fall_[link] = awaiting_join_[link];
        if (trigger_link_ == link) {
            trigger_link_ = -1;
            trigger_hit_ = true;
            advance();
        }
    }
    if (beat != 3)
        return;

    // header bytes 14 to 28 lie in beats 1 to 3, byte j of a beat at bits 8j
    const uint64_t* w = header_words_[slot];
    auto byte = [&](int n) { return uint32_t(w[n / 8] >> (8 * (n % 8)) & 0xFF); };
    HeaderSeen h;
    h.type = int(byte(14) >> 4);
    h.flags = int(byte(15));
    h.stream = int(byte(16));
    h.epoch = int(byte(17));
    h.sequence = byte(18) << 24 | byte(19) << 16 | byte(20) << 8 | byte(21);
    h.frame = byte(22) << 24 | byte(23) << 16 | byte(24) << 8 | byte(25);
    h.line = int(byte(26) << 8 | byte(27));
    h.index = int(byte(28));
    take_header(source, link, h);
}

void Scenario::take_header(int source, int link, const HeaderSeen& h) {
    if (source == 0) {
        if (h.type == kTrailerPacket) {
            trailer_framer_time_[h.key()] = now_;
            if (trigger_frame_ >= 0 && trigger_trailer_ && h.frame == uint32_t(trigger_frame_)) {
                trigger_frame_ = -1;
                trigger_trailer_ = false;
                trigger_hit_ = true;
                advance();
            }
        }
        if (h.type != kStreamPacket && h.type != kTrailerPacket)
            return;
        if (h.flags & kFlagFrameLast)
            framer_closed_[{h.frame, h.stream}] = h.epoch;
        if (!frame_first_packet_.count(h.frame))
            frame_first_packet_[h.frame] = now_;
        if (h.type == kStreamPacket && trigger_frame_ >= 0 && !trigger_trailer_ && h.frame == uint32_t(trigger_frame_) &&
            h.line == trigger_line_ && h.index == 0) {
            trigger_frame_ = -1;
            trigger_hit_ = true;
            advance();
        }
        return;
    }

    // a second write of one epoch and sequence number is a replayed copy
    int copies = ++buffer_copies_[h.key()];
    if (copies == 1)
        buffer_write_time_[h.key()] = now_;
    epoch_last_write_[h.epoch] = now_;
    if (copies == 2 && !uncounted_replays_) {
        ++replayed_;
        replayed_trailers_ += h.type == kTrailerPacket;
    }
    // "when a link takes a trailer" waits for any link but link 0, and a cut of
    // "that link" then cuts it
    if (h.type == kTrailerPacket && (trigger_trailer_link_ == link || (trigger_trailer_link_ == 8 && link != 0))) {
        trigger_trailer_link_ = -1;
        hit_link_ = link;
        trigger_hit_ = true;
        advance();
    }
    if (verbose_)
        note("link %d buffer takes type %d epoch %d sequence %u frame %u line %d, copy %d", link, h.type, h.epoch,
             h.sequence, h.frame, h.line, copies);

    if (packet_after_fall_[link] && (h.type == kStreamPacket || h.type == kTrailerPacket)) {
        packet_after_fall_[link] = false;
        awaiting_join_[link] = false;
        for (auto j = joins_.rbegin(); j != joins_.rend(); ++j)
            if (j->link == link) {
                j->seen = true;
                j->frame = h.frame;
                auto first = frame_first_packet_.find(h.frame);
                j->frame_start = first == frame_first_packet_.end() ? -1 : first->second;
                break;
            }
        note("link %d takes its first stream packet after its loss, frame %u line %d", link, h.frame, h.line);
    }
}

void Scenario::links_up(int mask, double now) {
    now_ = now;
    uint8_t before = links_up_known_ ? links_up_ : 0;
    uint8_t after = uint8_t(mask);
    if (before == 0)
        no_link_until_ = now;
    for (int k = 0; k < 8; ++k) {
        bool was = before >> k & 1;
        bool is = after >> k & 1;
        if (was && !is) {
            awaiting_join_[k] = true;
            link_fall_time_[k] = now;
            JoinRecord j;
            j.link = k;
            j.fall = now;
            joins_.push_back(j);
        } else if (!was && is) {
            for (auto j = joins_.rbegin(); j != joins_.rend(); ++j)
                if (j->link == k) {
                    if (j->rise < 0) {
                        j->rise = now;
                        j->at_once = before == 0 || now - no_link_until_ < 1000.0;
                    }
                    break;
                }
        }
    }
    // with every fiber dark the distributor runs out of links, which flushes and opens an epoch
    if (after == 0 && before != 0 && !dark_spells_.empty() && dark_spells_.back().flush < 0 &&
        dark_spells_.back().end < 0) {
        dark_spells_.back().flush = now;
        ++expected_epoch_;
    }
    if (links_up_known_)
        note("links up 0x%02X", after);
    links_up_ = after;
    links_up_known_ = true;
}

void Scenario::buffer_overwrite(int link, int occupancy, double now) {
    now_ = now;
    if (overwrites_++ < 3)
        note("link %d buffer written with %d words retained", link, occupancy);
}

// link loss steps
bool Scenario::run_link_step(const Step& s) {
    const auto& a = s.args;
    auto word = [&](size_t i) { return i < a.size() ? a[i] : std::string(); };
    std::string phrase = s.op;
    for (const std::string& w : a)
        phrase += " " + w;

    if (s.op == "frame_lines") {
        frame_lines_ = int(number(word(0)));
        return true;
    }
    if (s.op == "lossy_frame")
        return true;
    if (s.op == "uncounted_replays") {
        uncounted_replays_ = true;
        return true;
    }
    if (s.op == "buffer_capacity") {
        knobs_[kBufferCapacity] = number(word(0));
        return true;
    }
    if (s.op == "frames") {
        int count = int(number(word(0)));
        for (int i = 0; i < count; ++i)
            send_frame(frame_lines_, false, false);
        return true;
    }

    // at frame F line L, when link K takes a packet, after T us
    // at frame F line L, or at frame F trailer for its first trailer at the framer
    if (s.op == "at") {
        if (step_phase_ == 0) {
            trigger_hit_ = false;
            trigger_frame_ = int(number(word(1)));
            trigger_trailer_ = word(2) == "trailer";
            trigger_line_ = trigger_trailer_ ? -1 : int(number(word(3)));
            step_phase_ = 1;
        }
        if (!trigger_hit_)
            return false;
        note("%s", phrase.c_str());
        return true;
    }
    // when link K takes a packet, or when link K takes a trailer once its header is written
    if (s.op == "when") {
        if (step_phase_ == 0) {
            trigger_hit_ = false;
            if (word(4) == "trailer")
                trigger_trailer_link_ = word(0) == "a" ? 8 : int(number(word(1)));
            else
                trigger_link_ = int(number(word(1)));
            step_phase_ = 1;
        }
        if (!trigger_hit_)
            return false;
        note("%s", phrase.c_str());
        return true;
    }
    if (s.op == "after")
        return now_ - step_start_ >= real(word(0)) * 1000.0;

    if (s.op == "cut" || s.op == "mend") {
        bool cut = s.op == "cut";
        bool uplink = std::find(a.begin(), a.end(), "uplink") != a.end();
        bool every = word(0) == "every" && word(1) == "link";
        int link = word(0) == "link" ? int(number(word(1))) : word(0) == "that" ? hit_link_ : -1;
        if (!uplink && !every && (link < 0 || link > 7)) {
            step_error("no link or uplink named");
            return true;
        }
        if (uplink) {
            uplink_cut_ = cut;
            if (!cut)
                uplink_mended_ = now_;
            if (cut)
                uplink_dark_.push_back({now_, -1.0});
            else if (!uplink_dark_.empty() && uplink_dark_.back().second < 0)
                uplink_dark_.back().second = now_;
        }
        if (link >= 0 || every) {
            uint8_t bit = every ? uint8_t(0xFF) : uint8_t(1 << link);
            fiber_cut_ = cut ? uint8_t(fiber_cut_ | bit) : uint8_t(fiber_cut_ & ~bit);
            disturbed_links_ = uint8_t(disturbed_links_ | bit);
            note_dark();
        }
        note("%s", phrase.c_str());
        return true;
    }

    // tx fault link K [T]: the light stops now and TX_FAULT rises T us later (100 by default)
    if (s.op == "tx" || s.op == "clear") {
        size_t at = s.op == "tx" ? 0 : 1;
        int link = int(number(word(at + 2)));
        if (s.op == "clear" && word(0) != "tx") {
            step_error("unknown step");
            return true;
        }
        if (link < 0 || link > 7) {
            step_error("no link named");
            return true;
        }
        uint8_t bit = uint8_t(1 << link);
        if (s.op == "tx") {
            double delay = a.size() > 3 ? real(word(3)) : 100.0;
            fiber_cut_ = uint8_t(fiber_cut_ | bit);
            disturbed_links_ = uint8_t(disturbed_links_ | bit);
            fault_due_[link] = now_ + delay * 1000.0;
        } else {
            fiber_cut_ = uint8_t(fiber_cut_ & ~bit);
            fault_due_[link] = -1;
            knobs_[kSfpTxFault] = double(int(knobs_[kSfpTxFault]) & ~int(bit));
        }
        note_dark();
        note("%s", phrase.c_str());
        return true;
    }

    // bit error link K [BIT]: bit BIT (34 by default, a payload bit) of the first data block
    // of the next frame that link K sends is flipped, 0 and 1 being its sync header
    if (s.op == "bit") {
        int link = int(number(word(2)));
        if (word(0) != "error" || word(1) != "link" || link < 0 || link > 7) {
            step_error("unknown step");
            return true;
        }
        bit_error_link_ = link;
        bit_error_offset_ = a.size() > 3 ? int(number(word(3))) : 34;
        bit_error_count_ = 0;
        disturbed_links_ = uint8_t(disturbed_links_ | 1 << link);
        note("%s", phrase.c_str());
        return true;
    }

    if (s.op == "los") {
        knobs_[kSfpLos] = number(word(0)) != 0;
        note("%s", phrase.c_str());
        return true;
    }

    if (s.op == "hold" || s.op == "release") {
        status_held_ = s.op == "hold";
        note("%s", phrase.c_str());
        return true;
    }

    // reset link domain, reset packet domain, with no probes behind them
    if (s.op == "reset") {
        int domain = word(0) == "link" ? 4 : word(0) == "packet" ? 3 : -1;
        if (domain < 0) {
            step_error("unknown domain " + word(0));
            return true;
        }
        Access& w = issue(true, 0x000C, 1u << domain, 1u << kOk, phrase);
        w.may_lose = true;
        ++expected_epoch_;
        if (domain == 4)
            ++link_resets_;
        note("%s", phrase.c_str());
        return true;
    }

    if (s.op == "expect") {
        // link K down within T us of the step before
        if (word(0) == "link" && word(2) == "down") {
            int link = int(number(word(1)));
            double limit = real(word(4)) * 1000.0;
            bool down = !(links_up_ >> link & 1);
            if (!down && now_ - step_start_ <= limit)
                return false;
            char text[96];
            std::snprintf(text, sizeof text, "%s after %.2f us", down ? "down" : "still up",
                          (down ? std::max(link_fall_time_[link] - step_start_, 0.0) : now_ - step_start_) / 1000.0);
            check(down, case_name_ + " line " + std::to_string(s.line) + ": " + phrase.substr(7), text);
            return true;
        }
        end_checks_.push_back(s);
        return true;
    }

    step_error("unknown step");
    return true;
}

void Scenario::check_link_result(const Step& s) {
    const auto& a = s.args;
    auto word = [&](size_t i) { return i < a.size() ? a[i] : std::string(); };
    std::string phrase;
    for (const std::string& w : a)
        phrase += (phrase.empty() ? "" : " ") + w;
    std::string name = case_name_ + " line " + std::to_string(s.line) + ": " + phrase;

    // frame F dropped regions R ...: one frame-dropped event for each region frame dropped, the
    // events of the flush first in their epoch in ascending region order, and no packet of a
    // dropped region frame after them
    if (word(0) == "frame" && word(2) == "dropped" && word(3) == "regions") {
        uint32_t wanted = number(word(1));
        std::set<int> listed;
        for (size_t i = 4; i < a.size(); ++i)
            listed.insert(int(number(a[i])));
        std::vector<const EventRecord*> named;
        for (const EventRecord& e : grabber_->events())
            if (e.flush_drop() && e.argument == wanted)
                named.push_back(&e);
        std::string text = std::to_string(named.size()) + " frame-dropped events of a flush for " +
                           std::to_string(listed.size()) + " region frames";
        bool ok = named.size() == listed.size();
        for (int r = 0; r < kRegionCount; ++r) {
            int events = dropped_events(wanted, r);
            auto found = images_ok_.find({wanted, r});
            bool delivered = found != images_ok_.end() && found->second;
            if (!listed.count(r)) {
                if (events)
                    text += ", region " + std::to_string(r) + " named but not listed";
                ok = ok && events == 0;
                continue;
            }
            int late = 0;
            const EventRecord* event = nullptr;
            for (const EventRecord* e : named)
                if (e->region() == r)
                    event = e;
            for (const GrabberPacket& p : grabber_->delivered()) {
                const PacketHeader& h = p.packet.header;
                late += event && (h.type == kStreamPacket || h.type == kTrailerPacket) && h.stream == r &&
                        h.frame == wanted && ((h.epoch - event->epoch) & 0xFF) < 128;
            }
            text += ", region " + std::to_string(r) + (delivered ? " delivered" : " dropped") + " with " +
                    std::to_string(events) + " events" + (late ? ", " + std::to_string(late) + " packets after its event" : "");
            ok = ok && !delivered && events == 1 && late == 0;
        }

        // the events of that flush open their epoch
        if (!named.empty()) {
            int epoch = named.front()->epoch;
            std::vector<const EventRecord*> flush;
            for (const EventRecord& e : grabber_->events())
                if (e.flush_drop() && e.epoch == epoch)
                    flush.push_back(&e);
            std::stable_sort(flush.begin(), flush.end(),
                             [](const EventRecord* x, const EventRecord* y) { return x->region() < y->region(); });
            bool order = true;
            for (size_t i = 0; i < flush.size(); ++i)
                order = order && flush[i]->sequence == uint32_t(i) && (i > 0 || (flush[i]->flags & kFlagEpochStart));
            text += order ? ", first in epoch " + std::to_string(epoch) + " in region order"
                          : ", not first in epoch " + std::to_string(epoch) + " in region order";
            ok = ok && order;
        }
        check(ok, name, text);
        return;
    }

    // frame F whole or dropped: every region image matches, or none arrived and the writer
    // announced the drop with its own event
    if (word(0) == "frame" && word(2) == "whole") {
        uint32_t wanted = number(word(1));
        int regions = 0, good = 0, arrived = 0, skipped = 0;
        for (const SentFrame& f : frames_)
            if (f.number == wanted)
                for (int r = 0; r < kRegionCount; ++r)
                    if (f.regions[size_t(r)].enable && f.regions[size_t(r)].y < f.raw.height) {
                        ++regions;
                        auto found = images_ok_.find({wanted, r});
                        good += found != images_ok_.end() && found->second;
                        bool here = images_checked_.count({wanted, r}) != 0;
                        arrived += here;
                        // a region may skip a frame that stopped being the newest, with event 0x0B
                        bool skip = false;
                        for (const EventRecord& e : grabber_->events())
                            skip = skip || (e.code == 0x0B && e.argument == uint32_t(r));
                        skipped += !here && skip;
                    }
        int events = 0;
        for (const EventRecord& e : grabber_->events())
            events += e.code == 0x03 && !e.flush_drop() && e.argument == wanted;
        char text[128];
        std::snprintf(text, sizeof text,
                      "%d of %d region images complete, %d arrived, %d skipped with event 0x0B, %d events 0x03 of the writer",
                      good, regions, arrived, skipped, events);
        check(regions > 0 && ((good == arrived && good + skipped == regions && good > 0 && events == 0) ||
                              (arrived == 0 && events == 1)),
              name, text);
        return;
    }

    if (word(0) == "region" && word(2) == "frame" && word(4) == "complete") {
        int region = int(number(word(1)));
        uint32_t wanted = number(word(3));
        auto found = images_ok_.find({wanted, region});
        bool ok = found != images_ok_.end() && found->second;
        check(ok, name, found == images_ok_.end() ? "not delivered" : ok ? "matches" : "delivered wrong or incomplete");
        return;
    }

    // frame F dropped by the writer: no region image of F arrived, and exactly one event 0x03
    // with zero detail bytes names F
    if (word(0) == "frame" && word(2) == "dropped" && word(3) == "by" && word(4) == "the" && word(5) == "writer") {
        uint32_t wanted = number(word(1));
        int arrived = 0;
        for (int r = 0; r < kRegionCount; ++r)
            arrived += images_checked_.count({wanted, r}) != 0;
        int writer = 0, flush = 0;
        for (const EventRecord& e : grabber_->events())
            if (e.code == 0x03 && e.argument == wanted) {
                writer += !e.flush_drop();
                flush += e.flush_drop();
            }
        char text[128];
        std::snprintf(text, sizeof text, "%d region images arrived, %d events 0x03 of the writer, %d of a flush", arrived,
                      writer, flush);
        check(arrived == 0 && writer == 1 && flush == 0, name, text);
        return;
    }

    if (word(0) == "frame") {
        uint32_t number_wanted = number(word(1));
        const SentFrame* frame = nullptr;
        for (const SentFrame& f : frames_)
            if (f.number == number_wanted)
                frame = &f;
        if (!frame) {
            check(false, name, "no such frame was sent");
            return;
        }
        int regions = 0, good = 0;
        for (int r = 0; r < kRegionCount; ++r)
            if (frame->regions[size_t(r)].enable && frame->regions[size_t(r)].y < frame->raw.height) {
                ++regions;
                auto found = images_ok_.find({number_wanted, r});
                good += found != images_ok_.end() && found->second;
            }
        int events = 0;
        for (const EventRecord& e : grabber_->events())
            events += e.code == 0x03 && e.argument == number_wanted;
        char text[128];
        std::snprintf(text, sizeof text, "%d of %d region images complete, %d frame-dropped events", good, regions,
                      events);
        if (word(2) == "complete")
            check(regions > 0 && good == regions, name, text);
        else
            check(good < regions && events == 1, name, text);
        return;
    }

    if (phrase == "no duplicate delivered") {
        const GrabberCounters& c = grabber_->counters();
        std::set<uint64_t> keys;
        for (const GrabberPacket& p : grabber_->delivered())
            keys.insert(uint64_t(p.packet.header.epoch) << 32 | p.packet.header.sequence);
        char text[128];
        std::snprintf(text, sizeof text, "%llu duplicates removed, %llu packets replayed, %zu delivered twice",
                      (unsigned long long)c.duplicates, (unsigned long long)replayed_,
                      grabber_->delivered().size() - keys.size());
        check(c.duplicates <= replayed_ && keys.size() == grabber_->delivered().size(), name, text);
        return;
    }

    if (phrase == "trailer replayed") {
        std::set<uint64_t> keys;
        size_t trailers = 0;
        for (const GrabberPacket& p : grabber_->delivered())
            if (p.packet.header.type == kTrailerPacket) {
                ++trailers;
                keys.insert(uint64_t(p.packet.header.epoch) << 32 | p.packet.header.sequence);
            }
        char text[128];
        std::snprintf(text, sizeof text, "%llu trailers written twice into the link buffers, %zu delivered, %zu twice",
                      (unsigned long long)replayed_trailers_, trailers, trailers - keys.size());
        check(replayed_trailers_ > 0 && keys.size() == trailers, name, text);
        return;
    }

    if (phrase == "no word overwritten") {
        check_inside(overwrites_ == 0, name, std::to_string(overwrites_) + " words written over retained ones");
        return;
    }

    if (word(0) == "link" && word(2) == "joins") {
        int link = int(number(word(1)));
        uint32_t wanted = number(word(5));
        const JoinRecord* join = nullptr;
        for (const JoinRecord& j : joins_)
            if (j.link == link && j.seen)
                join = &j;
        check(join && join->frame == wanted, name,
              join ? "first stream packet of frame " + std::to_string(join->frame) : "no packet after the loss");
        return;
    }

    if (word(0) == "epoch") {
        int wanted = int(number(word(1)));
        const auto& delivered = grabber_->delivered();
        int last = delivered.empty() ? -1 : delivered.back().packet.header.epoch;
        const PacketHeader* first = nullptr;
        for (const GrabberPacket& p : delivered)
            if (p.packet.header.epoch == wanted) {
                first = &p.packet.header;
                break;
            }
        char text[128];
        std::snprintf(text, sizeof text, "last epoch %d, its first packet sequence %d flags 0x%02X", last,
                      first ? int(first->sequence) : -1, first ? first->flags : 0);
        check(last == wanted && first && first->sequence == 0 && (first->flags & kFlagEpochStart), name, text);
        return;
    }

    check(false, name, "unknown result");
}

// sensor sampling and reference alignment

std::vector<LatencyView> Scenario::latency_views(const std::string& group) const {
    std::vector<LatencyView> views;
    const auto& samples = sampling_.samples();
    const auto& events = grabber_->events();
    for (size_t i = 0; i < triggers_.size(); ++i) {
        const TriggerRecord& t = triggers_[i];
        if (t.cut || t.sample < 0 || (!group.empty() && t.group != group))
            continue;
        LatencyView v;
        v.trigger = int(i);
        const SensorSample& s = samples[size_t(t.sample)];
        v.sampled = s.resolved && !s.lost && s.edge >= 0;
        v.latency = s.edge - t.nominal;
        v.margin = s.margin;
        v.edge_index = s.edge_index;
        for (const EventRecord& e : events)
            if (e.code == 0x02 && e.argument == uint32_t(t.received))
                v.aligned = (e.event_flags >> not_aligned_bit_ & 1) ? 0 : 1;
        views.push_back(v);
    }
    return views;
}

// circular mean over the last microsecond, around the newest point
double Scenario::reference_phase_now() const {
    if (reference_phases_.empty())
        return -1;
    double anchor = reference_phases_.back().phase;
    double sum = 0;
    int count = 0;
    for (auto p = reference_phases_.rbegin(); p != reference_phases_.rend() && now_ - p->time < 1000.0; ++p) {
        sum += std::fmod(p->phase - anchor + 60.0, 40.0) - 20.0;
        ++count;
    }
    return std::fmod(anchor + sum / std::max(count, 1) + 40.0, 40.0);
}

// the time after which the phase stays within the tolerance, or -1 if it never settles
double Scenario::settle_time(double phase, double tolerance) const {
    double settled = -1;
    for (auto p = reference_phases_.rbegin(); p != reference_phases_.rend(); ++p) {
        if (std::fabs(std::fmod(p->phase - phase + 60.0, 40.0) - 20.0) > tolerance)
            break;
        settled = p->time;
    }
    return settled;
}


void Scenario::write_latencies() {
    if (latency_path_.empty())
        return;
    FILE* out = std::fopen(latency_path_.c_str(), "w");
    if (!out) {
        check(false, "latency file", "cannot write " + latency_path_);
        return;
    }
    for (const LatencyView& v : latency_views("")) {
        const TriggerRecord& t = triggers_[size_t(v.trigger)];
        if (v.sampled)
            std::fprintf(out, "trigger %d at %.3f latency %.3f margin %.3f aligned %d group %s\n", v.trigger,
                         t.nominal, v.latency, v.margin, v.aligned, t.group.empty() ? "-" : t.group.c_str());
        else
            std::fprintf(out, "trigger %d at %.3f unsampled group %s\n", v.trigger, t.nominal,
                         t.group.empty() ? "-" : t.group.c_str());
    }
    std::fprintf(out, "end %s %d passed, %d failed\n", case_name_.c_str(), passed_, failed_);
    std::fclose(out);
}

bool Scenario::run_trigger_step(const Step& s) {
    const auto& a = s.args;
    // the figures of every trigger check are printed, passed or not
    auto report = [&](bool ok, const std::string& name, const std::string& text) {
        if (!verbose_)
            note("%s: %s", name.c_str(), text.c_str());
        check(ok, name, text);
    };
    auto option = [&](const std::string& key) {
        for (const std::string& w : a)
            if (w.rfind(key + "=", 0) == 0)
                return w.substr(key.size() + 1);
        return std::string();
    };

    // The tracking domain has no register window, so no probe follows its reset.
    if (s.op == "reset") {
        issue(true, 0x000C, 1u << 6, 1u << kOk, "reset tracking");
        note("reset tracking");
        return true;
    }

    if (s.op == "latency_group") {
        latency_group_ = a.empty() ? "" : a[0];
        return true;
    }

    // triggers COUNT INTERVAL_US, the first at once
    if (s.op == "triggers") {
        int count = a.empty() ? 1 : int(number(a[0]));
        double interval = a.size() > 1 ? real(a[1]) * 1000.0 : 10000.0;
        if (step_phase_ == 0 || (step_phase_ < count + 1 && now_ - step_value_ >= interval)) {
            if (step_phase_ < count)
                uplink_.trigger();
            ++step_phase_;
            step_value_ = now_;
            return false;
        }
        return step_phase_ >= count && now_ - step_value_ >= interval;
    }

    // The tracking edge may lie 0.5 ns either side of the mean bit edge, so a phase that
    // stays within 1.1 ns over the window is steady.
    if (s.op == "wait_aligned") {
        double window = a.empty() ? 50000.0 : real(a[0]) * 1000.0;
        double limit = a.size() > 1 ? real(a[1]) * 1000.0 : 3.0e6;
        if (!reference_phases_.empty() && now_ - step_start_ >= window) {
            double anchor = reference_phases_.back().phase;
            double low = 0, high = 0;
            for (auto p = reference_phases_.rbegin(); p != reference_phases_.rend() && now_ - p->time < window; ++p) {
                double d = circular(p->phase, anchor);
                low = std::min(low, d);
                high = std::max(high, d);
            }
            if (high - low <= 1.1) {
                note("reference aligned, phase %.3f ns to the symbol grid, spread %.3f ns over %.0f us",
                     reference_phase_now(), high - low, window / 1000.0);
                return true;
            }
        }
        if (now_ - step_start_ > limit) {
            step_error("reference phase not steady after " + std::to_string(int(limit / 1000.0)) + " us");
            return true;
        }
        return false;
    }

    if (s.op == "reference_phase") {
        reference_mark_ = reference_phase_now();
        note("reference phase %.3f ns to the symbol grid", reference_mark_);
        return true;
    }

    if (s.op == "expect_reference_phase") {
        double limit = a.empty() ? 0.5 : real(a[0]);
        double phase = reference_phase_now();
        char text[128];
        std::snprintf(text, sizeof text, "%.3f ns now, %.3f ns marked", phase, reference_mark_);
        report(reference_mark_ >= 0 && phase >= 0 && std::fabs(circular(phase, reference_mark_)) <= limit,
              "reference back at its phase to the symbol grid", text);
        return true;
    }

    // The walk since the uplink returned has steps no larger than the sensor follows, and an
    // end. From 60 us after the uplink returned, when symbol lock and the pull-in are over, the
    // reference may move against the symbol grid by one step per walk interval and the 1 ns
    // dither band.
    if (s.op == "expect_reference_walk") {
        double minimum = a.empty() ? 0.0 : real(a[0]);
        double interval = a.size() > 1 ? real(a[1]) * 1000.0 : 10000.0;
        double span = 50000.0;
        double allowed = 0.25 * span / interval + 1.0;
        double fastest = 0, fastest_time = -1;
        size_t later = 0;
        for (size_t i = 0; i < reference_phases_.size(); ++i) {
            const ReferencePoint& p = reference_phases_[i];
            if (p.time < uplink_mended_ + 60000.0)
                continue;
            while (later < reference_phases_.size() && reference_phases_[later].time < p.time + span)
                ++later;
            if (later >= reference_phases_.size())
                break;
            double moved = std::fabs(circular(reference_phases_[later].phase, p.phase));
            if (moved > fastest) {
                fastest = moved;
                fastest_time = p.time;
            }
            i += 249;
        }
        double phase = reference_phase_now();
        double settled = settle_time(phase, 0.75);
        double start_phase = -1;
        int steps = 0;
        double previous = -1;
        for (const ReferencePoint& p : reference_phases_) {
            if (p.time < uplink_mended_)
                continue;
            if (start_phase < 0)
                start_phase = p.phase;
            if (previous >= 0 && std::fabs(circular(p.phase, previous)) > 0.1 && (settled < 0 || p.time <= settled))
                ++steps;
            previous = p.phase;
        }
        double walked = start_phase < 0 ? 0 : circular(phase, start_phase);
        char text[320];
        std::snprintf(text, sizeof text,
                      "from %.3f ns at %.3f us to %.3f ns, ended at %.3f us, %.3f ns in %d steps, largest period change "
                      "%.3f ns, %d losses, largest move against the symbol grid %.3f ns in 50 us from %.3f us (%.3f "
                      "allowed)",
                      start_phase, uplink_mended_ / 1000.0, phase, settled / 1000.0, walked, steps,
                      sampling_.largest_step(), sampling_.losses(), fastest, fastest_time / 1000.0, allowed);
        report(uplink_mended_ >= 0 && settled >= 0 && now_ - settled >= 20000.0 && sampling_.losses() == 0 &&
                  sampling_.largest_step() <= sampling_.figures().step_limit && std::fabs(walked) >= minimum &&
                  fastest <= allowed,
              "reference walked onto the symbol grid", text);
        return true;
    }

    // Triggers while the reference is more than 1 ns from its final phase must carry the
    // flag, those 20 us after it settled must not, and those in between are not judged.
    if (s.op == "expect_alignment_flags") {
        int minimum_flagged = a.empty() ? 1 : int(number(a[0]));
        double phase = reference_phase_now();
        double settled = settle_time(phase, 0.75);
        int flagged = 0, clear = 0, wrong = 0, missing = 0, unjudged = 0;
        std::string first_wrong;
        for (const LatencyView& v : latency_views("")) {
            const TriggerRecord& t = triggers_[size_t(v.trigger)];
            auto point = std::lower_bound(reference_phases_.begin(), reference_phases_.end(), t.nominal,
                                          [](const ReferencePoint& p, double time) { return p.time < time; });
            if (point == reference_phases_.end()) {
                ++unjudged;
                continue;
            }
            bool off = std::fabs(circular(point->phase, phase)) > 1.0;
            bool on = settled >= 0 && t.nominal >= settled + 20000.0;
            if (v.aligned < 0) {
                ++missing;
                continue;
            }
            if (!off && !on) {
                ++unjudged;
                continue;
            }
            bool ok = off ? v.aligned == 0 : v.aligned == 1;
            flagged += v.aligned == 0;
            clear += v.aligned == 1;
            if (!ok) {
                ++wrong;
                if (first_wrong.empty()) {
                    char text[128];
                    std::snprintf(text, sizeof text, ", trigger %d at %.3f us %s", v.trigger, t.nominal / 1000.0,
                                  off ? "not flagged before the walk ended" : "flagged after the walk ended");
                    first_wrong = text;
                }
            }
        }
        char text[256];
        std::snprintf(text, sizeof text, "%d flagged, %d clear, %d wrong, %d without event, %d not judged, settled at "
                      "%.3f us%s", flagged, clear, wrong, missing, unjudged, settled / 1000.0, first_wrong.c_str());
        report(wrong == 0 && missing == 0 && flagged >= minimum_flagged, "not-aligned flag on triggers", text);
        return true;
    }

    if (s.op == "expect_latency_spread" || s.op == "expect_sampling_margin" || s.op == "report_latency") {
        std::string group = option("group");
        double low = 1e30, high = -1e30, margin = 1e30, margin_high = -1e30;
        int used = 0, unsampled = 0, flagged = 0;
        std::set<int> edges;
        for (const LatencyView& v : latency_views(group)) {
            if (v.aligned == 0) {
                ++flagged;
                continue;
            }
            if (!v.sampled) {
                ++unsampled;
                continue;
            }
            ++used;
            low = std::min(low, v.latency);
            high = std::max(high, v.latency);
            margin = std::min(margin, v.margin);
            margin_high = std::max(margin_high, v.margin);
            edges.insert(v.edge_index);
        }
        char text[256];
        if (used > 0)
            std::snprintf(text, sizeof text, "%s%d triggers, latency %.3f to %.3f ns, margin %.3f to %.3f ns, %zu "
                          "sampling edges, %d flagged not aligned, %d not sampled",
                          group.empty() ? "" : ("group " + group + ", ").c_str(), used, low, high, margin, margin_high,
                          edges.size(), flagged, unsampled);
        else
            std::snprintf(text, sizeof text, "%sno trigger sampled while aligned, %d flagged not aligned, %d not sampled",
                          group.empty() ? "" : ("group " + group + ", ").c_str(), flagged, unsampled);
        if (s.op == "report_latency") {
            note("latency at the sensor: %s", text);
            return true;
        }
        double limit = a.empty() || a[0].find('=') != std::string::npos ? 3.33 : real(a[0]);
        if (s.op == "expect_latency_spread")
            report(used > 0 && unsampled == 0 && high - low < limit, "latency spread at the sensor sampling edge", text);
        else
            report(used > 0 && unsampled == 0 && margin >= limit, "request margin from the sensor sampling edge", text);
        return true;
    }

    if (s.op == "expect_sensor_clock") {
        report(sampling_.losses() == 0, "sensor kept its clock",
              sampling_.losses() ? sampling_.loss_reasons().front() : std::to_string(sampling_.steps()) + " steps");
        return true;
    }

    step_error("unknown step");
    return true;
}

// decimation, trailers and exposure records

void Scenario::update_shadow(uint16_t address, uint32_t data) {
    if (address == 0x3010) {
        shadow_.trailers = data & 1;
    } else if (address >= 0x3114 && address < 0x3114 + 0x20 * kRegionCount && (address - 0x3114) % 0x20 == 0) {
        shadow_.regions[size_t((address - 0x3114) / 0x20)].factor = int(data);
    } else if (address == 0x0054) {
        shadow_.readout_window = data & 0xFFFFFF;
        window_changes_.push_back({now_, shadow_.readout_window});
    } else if (address == 0x0028) {
        shadow_.delay_correction = int32_t(data);
    } else if (address == 0x0038) {
        shadow_.exposure_width = data & 0xFFFFFF;
    } else if (address == 0x0034) {
        shadow_.trigger_delay = data & 0xFFFFFF;
    } else if (address == 0x0048) {
        shadow_.residue = (data & 8) ? int(data & 7) : 1;
    }
}

void Scenario::frames_started() {
    for (int64_t tag : sensor_->take_started())
        for (SentFrame& f : frames_)
            if (f.tag == tag && f.start < 0) {
                f.start = now_;
                if (verbose_)
                    note("frame %u starts at the sensor", f.number);
            }
}

// the first event 0x01 of the request's trigger count, in request order
const EventRecord* Scenario::request_event(const RequestRecord& request) const {
    if (request.trigger < 0)
        return nullptr;
    uint32_t count = uint32_t(triggers_[size_t(request.trigger)].received);
    size_t earlier = 0;
    for (const RequestRecord& r : requests_) {
        if (&r == &request)
            break;
        earlier += r.trigger >= 0 && uint32_t(triggers_[size_t(r.trigger)].received) == count;
    }
    for (const EventRecord& e : grabber_->events())
        if (e.code == 0x01 && e.argument == count && earlier-- == 0)
            return &e;
    return nullptr;
}

ExposureRecord Scenario::request_record(const RequestRecord& request, const EventRecord* event) const {
    ExposureRecord record;
    record.exposure = request.trigger >= 0 ? uint32_t(triggers_[size_t(request.trigger)].received) : 0;
    record.width = request.width;
    if (event) {
        record.request_time = event->timestamp;
        record.synchronized = event->event_flags & 1;
        record.aligned = !(event->event_flags >> not_aligned_bit_ & 1);
    }
    return record;
}

// The pairing is run twice over the requests and frame starts seen until a time: once with
// the youngest ages that the stamps allow and once with the oldest. A request is stamped
// when its event forms, -0.1 to 0.3 us from the pin, and a frame start when its report
// arrives, 0 to 2.5 us after the sensor sent its start code.
void Scenario::pairing_records(std::map<uint32_t, std::vector<ExposureRecord>>& records, uint32_t stale[2],
                               double until, bool events_only) const {
    for (int bound = 0; bound < 2; ++bound) {
        struct Item {
            double time;
            int kind;
            size_t index;
        };
        std::vector<Item> items;
        for (const ResetWindow& w : reset_windows_)
            if (w.domain == kUplinkDomain && w.begin < until)
                items.push_back({w.begin, 0, 0});
        for (size_t i = 0; i < window_changes_.size(); ++i)
            if (window_changes_[i].first < until)
                items.push_back({window_changes_[i].first, 1, i});
        for (size_t i = 0; i < requests_.size(); ++i) {
            const RequestRecord& r = requests_[i];
            if (r.rise >= until || (events_only && !request_event(r)))
                continue;
            items.push_back({r.rise + (bound == 0 ? 300.0 : -100.0), 2, i});
        }
        for (size_t i = 0; i < frames_.size(); ++i)
            if (frames_[i].start >= 0 && frames_[i].start < until)
                items.push_back({frames_[i].start + (bound == 0 ? 0.0 : 2500.0), 3, i});
        std::stable_sort(items.begin(), items.end(), [](const Item& a, const Item& b) {
            return a.time < b.time || (a.time == b.time && a.kind < b.kind);
        });

        ExposurePairing pairing;
        auto cycles = [](double time) { return uint64_t(std::max(time, 0.0) / kUplinkCycle); };
        for (const Item& item : items) {
            if (item.kind == 0) {
                pairing.reset();
            } else if (item.kind == 1) {
                pairing.set_window(window_changes_[item.index].second);
            } else if (item.kind == 2) {
                const RequestRecord& r = requests_[item.index];
                pairing.request(cycles(item.time), request_record(r, events_only ? request_event(r) : nullptr));
            } else {
                ExposureRecord record = pairing.frame_start(cycles(item.time));
                auto& list = records[frames_[item.index].number];
                bool known = false;
                for (const ExposureRecord& k : list)
                    known = known || same_record(k, record);
                if (!known)
                    list.push_back(record);
            }
        }
        pairing.advance(cycles(until));
        stale[bound] = pairing.stale();
    }
}

// A record is lost when a frame 16k later has written its ring entry before the trailer is
// built, or when a reset may have lost the frame's report. The entry is written at most 3 us
// after the sensor started that frame. Without the framer's time of the trailer (on the
// netlist) its delivery time stands in, and the record may then be lost but need not be.
void Scenario::check_trailer_records() {
    std::map<uint32_t, std::vector<ExposureRecord>> records;
    uint32_t stale[2];
    pairing_records(records, stale, now_, true);
    if (!requests_.empty())
        for (const auto& r : records) {
            std::string text;
            for (const ExposureRecord& e : r.second)
                text += (text.empty() ? "" : " or ") + describe_record(e);
            note("frame %u pairs to %s", r.first, text.c_str());
        }
    if (trailer_checks_.empty())
        return;

    for (const TrailerCheck& c : trailer_checks_) {
        const SentFrame* frame = nullptr;
        for (const SentFrame& f : frames_)
            if (f.number == c.frame)
                frame = &f;
        std::string name = "region " + std::to_string(c.stream) + " frame " + std::to_string(c.frame) + " trailer record";
        if (!frame || frame->start < 0) {
            check(false, name, "the testbench never saw this frame start at the sensor");
            continue;
        }
        // the ring with every record written as late, then as early, as its frame start allows
        auto built = trailer_framer_time_.find(c.key);
        double time = built == trailer_framer_time_.end() ? c.delivered : built->second;
        bool lost_at[2];
        for (int bound = 0; bound < 2; ++bound) {
            RecordRing ring;
            for (const SentFrame& g : frames_)
                if (g.start >= 0 && g.start + (bound == 0 ? 3000.0 : -100.0) <= time)
                    ring.write(g.number, ExposureRecord());
            lost_at[bound] = ring.read(c.frame).lost;
        }
        bool lost = lost_at[0] && built != trailer_framer_time_.end();
        bool maybe_lost = lost_at[1];
        for (const ResetWindow& w : reset_windows_)
            if ((w.domain == 2 || w.domain == kUplinkDomain) && w.begin <= frame->start + 3000.0 &&
                (w.end < 0 || w.end >= frame->start - 100.0))
                maybe_lost = true;

        std::vector<ExposureRecord> expected;
        if (lost)
            expected.push_back(lost_record());
        else
            expected = records[c.frame];
        if (maybe_lost && !lost)
            expected.push_back(lost_record());

        bool ok = false;
        std::string wanted;
        for (const ExposureRecord& e : expected) {
            ok = ok || same_record(c.record, e);
            wanted += (wanted.empty() ? "" : " or ") + describe_record(e);
        }
        check(ok, name, describe_record(c.record) + (ok ? "" : ", expected " + wanted));
    }
}

// whether a time set holds at that time, with no uplink loss since its marker
bool Scenario::synchronized_at(double time, const TimeSet** set) const {
    *set = nullptr;
    for (const TimeSet& t : time_sets_)
        if (t.marker < time)
            *set = &t;
    if (!*set)
        return false;
    for (const auto& dark : uplink_dark_)
        if (dark.first > (*set)->marker && dark.first < time) {
            *set = nullptr;
            return false;
        }
    return true;
}

// Event 0x01 is stamped with its trigger's time plus 8 ns for each bit of the request's
// latency, on the time base that the last time set started at its marker.
void Scenario::check_request_times() {
    if (time_sets_.empty())
        return;
    int checked = 0, wrong = 0, flags_wrong = 0, missing = 0;
    double worst = 0;
    std::string first;
    for (const RequestRecord& r : requests_) {
        if (r.trigger < 0)
            continue;
        const TriggerRecord& t = triggers_[size_t(r.trigger)];
        const EventRecord* e = request_event(r);
        if (!e) {
            ++missing;
            continue;
        }
        bool near = false;
        for (const TimeSet& set : time_sets_)
            near = near || std::fabs(set.marker - t.nominal) < 2000.0;
        for (const auto& dark : uplink_dark_)
            near = near || (t.nominal > dark.first - 2000.0 && (dark.second < 0 || t.nominal < dark.second + 2000.0));
        if (near)
            continue;
        const TimeSet* set = nullptr;
        bool synchronized = synchronized_at(t.nominal, &set);
        ++checked;
        if (synchronized != bool(e->event_flags & 1)) {
            ++flags_wrong;
            if (first.empty())
                first = "trigger " + std::to_string(t.received) + " flagged " +
                        ((e->event_flags & 1) ? "synchronized" : "not synchronized");
        }
        if (!synchronized)
            continue;
        int64_t expected = int64_t(set->value) + set->correction + 8 * int64_t(t.bit - set->marker_bit) +
                           8 * int64_t(t.latency_bits);
        double difference = double(int64_t(e->timestamp) - expected);
        worst = std::max(worst, std::fabs(difference));
        if (std::fabs(difference) > 4.0) {
            ++wrong;
            if (first.empty())
                first = "trigger " + std::to_string(t.received) + " at " + std::to_string(e->timestamp) + " ns, expected " +
                        std::to_string(expected);
        }
    }
    char text[256];
    std::snprintf(text, sizeof text, "%d requests checked against %zu time sets, %d off by more than 4 ns, largest %.0f ns, "
                  "%d with a wrong synchronized flag, %d without event 0x01%s%s",
                  checked, time_sets_.size(), wrong, worst, flags_wrong, missing, first.empty() ? "" : ", first ",
                  first.c_str());
    check(checked > 0 && wrong == 0 && flags_wrong == 0, "event 0x01 timestamps on the time base the testbench set", text);
}

// expect_trailer FRAME REGION exposure [N] | no_exposure | lost | none
void Scenario::check_trailer_result(const Step& s) {
    const auto& a = s.args;
    std::string name = case_name_ + " line " + std::to_string(s.line) + ": trailer of region " + a[1] + " frame " +
                       a[0] + " " + a[2] + (a.size() > 3 ? " " + a[3] : "");
    const RegionImage* image = grabber_->find_image(number(a[0]), int(number(a[1])));
    if (!image || image->trailers == 0) {
        check(a[2] == "none", name, image ? "region frame ended with no trailer" : "no image of the region frame");
        return;
    }
    TrailerFields fields;
    parse_trailer(image->trailer_payload, fields);
    const ExposureRecord& r = fields.record;
    bool ok = false;
    if (a[2] == "exposure")
        ok = !r.lost && !r.no_exposure && (a.size() < 4 || r.exposure == number(a[3]));
    else if (a[2] == "no_exposure")
        ok = r.no_exposure && !r.lost;
    else if (a[2] == "lost")
        ok = r.lost;
    check(ok, name, describe_record(r));
}

bool Scenario::run_trailer_step(const Step& s) {
    const auto& a = s.args;
    auto need = [&](size_t n) {
        if (a.size() < n) {
            step_error("needs " + std::to_string(n) + " arguments");
            return false;
        }
        return true;
    };

    // factor R N: REGION_FACTOR write, refused exactly when the model refuses it
    if (s.op == "factor") {
        if (!need(2))
            return true;
        int r = int(number(a[0]));
        uint32_t value = number(a[1]);
        std::string refusal = region_write_refusal(shadow_.regions, r, RegionField::factor, value);
        issue(true, uint16_t(0x3114 + 0x20 * r), value, refusal.empty() ? 1u << kOk : 1u << kError,
              "region " + std::to_string(r) + " factor" + (refusal.empty() ? "" : " (refused: " + refusal + ")"));
        write_region(shadow_.regions, r, RegionField::factor, value);
        return true;
    }

    if (s.op == "read_factor") {
        if (!need(1))
            return true;
        int r = int(number(a[0]));
        Access& access = issue(false, uint16_t(0x3114 + 0x20 * r), 0, 1u << kOk, "region " + std::to_string(r) + " factor");
        access.check_data = true;
        access.expect_data = uint32_t(shadow_.regions[size_t(r)].factor);
        return true;
    }

    // sensor_trigger LINES [DELAY_US], or sensor_trigger off
    if (s.op == "sensor_trigger") {
        if (!need(1))
            return true;
        trigger_lines_ = a[0] == "off" ? 0 : int(number(a[0]));
        if (a.size() > 1)
            trigger_frame_delay_ = real(a[1]) * 1000.0;
        return true;
    }

    // time_of_day VALUE: the message, then its marker once the message has left
    if (s.op == "time_of_day") {
        if (!need(1))
            return true;
        if (step_phase_ == 0) {
            if (uplink_cut_ || uplink_held_) {
                step_error("time message on a dark uplink");
                return true;
            }
            uint64_t value = std::strtoull(a[0].c_str(), nullptr, 0);
            uplink_.time_of_day(value);
            message_owners_.push_back(-1);
            time_messages_.push_back(value);
            step_phase_ = 1;
            return false;
        }
        if (uplink_.messages_queued() != 0)
            return false;
        uplink_.time_marker();
        return true;
    }

    // wait_frame_start F [LINES]: frame F has started at the sensor and LINES line slots have passed
    if (s.op == "wait_frame_start") {
        if (!need(1))
            return true;
        uint32_t wanted = number(a[0]);
        double slot = (264.0 + timing_.line_blanking) * 10.0 / 0.6;
        double lines = a.size() > 1 ? real(a[1]) : 0.0;
        for (const SentFrame& f : frames_)
            if (f.number == wanted && f.start >= 0 && now_ >= f.start + lines * slot)
                return true;
        if (now_ - step_start_ > 5.0e6) {
            step_error("frame " + a[0] + " never started");
            return true;
        }
        return false;
    }

    // read_stale: EXPOSURE_STALE against the pairing of the requests and frame starts so far
    if (s.op == "read_stale") {
        std::map<uint32_t, std::vector<ExposureRecord>> records;
        uint32_t stale[2];
        pairing_records(records, stale, now_, false);
        Access& access = issue(false, 0x0050, 0, 1u << kOk, "exposure stale");
        access.check_data = stale[0] == stale[1];
        access.expect_data = stale[0];
        note("EXPOSURE_STALE expected %u%s", stale[0],
             stale[0] == stale[1] ? "" : (" or " + std::to_string(stale[1]) + ", so not compared").c_str());
        return true;
    }

    if (s.op == "expect_trailer") {
        if (need(3))
            trailer_results_.push_back(s);
        return true;
    }

    step_error("unknown step");
    return true;
}

// correction settings and region skips

// A table write during a frame may reach that frame from any line on, so the frame
// matches the old table up to some line and the new one from there. The mixed image
// is returned when such a line exists, and the old one otherwise, which then fails.
Image Scenario::table_switch(const RegionImage& image, const SentFrame& frame, const Region& region,
                             const Image& before) {
    Image after = decimate(region_image(frame.corrected_later, region), region.factor);
    const Image& got = image.image;
    if (!image.complete || got.width != before.width || got.height != before.height)
        return before;
    auto same_line = [&](const Image& table, int line) {
        for (int c = 0; c < got.width; ++c)
            if (got.at(line, c) != table.at(line, c))
                return false;
        return true;
    };
    int first_new = got.height;
    for (int l = 0; l < got.height && first_new == got.height; ++l)
        if (!same_line(before, l))
            first_new = l;
    int last_old = -1;
    for (int l = got.height - 1; l >= 0 && last_old < 0; --l)
        if (!same_line(after, l))
            last_old = l;
    if (last_old >= first_new) {
        note("region %d frame %u: line %d differs from the new defect table and line %d from the old one",
             image.stream, frame.number, last_old, first_new);
        return before;
    }
    Image mixed = before;
    for (int l = first_new; l < got.height; ++l)
        for (int c = 0; c < got.width; ++c)
            mixed.at(l, c) = after.at(l, c);
    note("region %d frame %u takes the new defect table from line %d of %d", image.stream, frame.number, first_new,
         got.height);
    return mixed;
}

bool Scenario::run_correction_step(const Step& s) {
    const auto& a = s.args;
    auto need = [&](size_t n) {
        if (a.size() < n) {
            step_error("needs " + std::to_string(n) + " arguments");
            return false;
        }
        return true;
    };

    // frame_after_ack T H: a frame of H lines starts T us after the last acknowledge reached the grabber
    if (s.op == "frame_after_ack") {
        if (!need(2))
            return true;
        if (step_phase_ == 0) {
            if (!accesses_settled()) {
                if (now_ - step_start_ > 200000.0) {
                    step_error("accesses still open after 200 us");
                    return true;
                }
                return false;
            }
            double last = -1;
            for (const Access& x : accesses_)
                last = std::max(last, x.answered);
            if (last < 0) {
                step_error("no acknowledge to start from");
                return true;
            }
            step_value_ = last + real(a[0]) * 1000.0;
            step_phase_ = 1;
        }
        if (now_ < step_value_)
            return false;

        // a frame queued behind words still pending would start late
        if (sensor_->pending_words() != 0) {
            step_error("the sensor is still sending");
            return true;
        }
        send_frame(int(number(a[1])), FrameShape());
        note("frame %u starts %.1f us after the last acknowledge", frames_.back().number,
             (now_ - step_value_) / 1000.0 + real(a[0]));
        return true;
    }

    // defect_at INDEX LINE COLUMN: one entry written, taken by frames in flight from any line on
    if (s.op == "defect_at") {
        if (!need(3))
            return true;
        size_t index = number(a[0]);
        Defect d;
        d.line = int(number(a[1]));
        d.column = int(number(a[2]));
        std::vector<Defect>& table = shadow_.correction.defects;
        if (index > table.size()) {
            step_error("entry " + a[0] + " would leave a hole in the table");
            return true;
        }
        issue(true, 0x200C, uint32_t(index), 1u << kOk, "defect address");
        issue(true, 0x2010, uint32_t(d.line) << 16 | uint32_t(d.column), 1u << kOk, "defect entry");
        if (index == table.size())
            table.push_back(d);
        else
            table[index] = d;

        double word = 10.0 / 0.6;
        for (SentFrame& f : frames_) {
            int words = f.raw.height * 264 + (f.raw.height - 1) * timing_.line_blanking;
            if (f.start >= 0 && f.start + words * word < now_)
                continue;
            f.corrected_later = correct_frame(f.raw, shadow_.correction);
            note("frame %u in flight may take the new entry %zu", f.number, index);
        }
        return true;
    }

    // defect_run LINE COLUMN COUNT [RUN PERIOD] [at=INDEX|next]: COUNT entries on LINE from COLUMN, RUN
    // adjacent columns out of every PERIOD, appended or written from INDEX on, with one DEFECT_ADDRESS
    // write and a DEFECT_DATA write each, or from where the last run left DEFECT_ADDRESS with no write
    if (s.op == "defect_run") {
        if (!need(3))
            return true;
        std::vector<Defect>& table = shadow_.correction.defects;
        std::vector<std::string> values;
        long at = -1;
        bool next = false;
        for (const std::string& w : a) {
            if (w == "at=next")
                next = true;
            else if (w.rfind("at=", 0) == 0)
                at = long(number(w.substr(3)));
            else
                values.push_back(w);
        }
        if (values.size() < 3) {
            step_error("needs a line, a column and a count");
            return true;
        }
        int line = int(number(values[0]));
        int column = int(number(values[1]));
        int count = int(number(values[2]));
        int run = values.size() > 4 ? int(number(values[3])) : 1;
        int period = values.size() > 4 ? int(number(values[4])) : 1;
        auto column_of = [&](int i) { return column + i / run * period + i % run; };
        if (step_phase_ == 0) {
            defect_run_base_ = next ? defect_run_next_ : at >= 0 ? size_t(at) : table.size();
            if (count < 1 || run < 1 || period < run || line > 2047 || column_of(count - 1) > 2047 ||
                defect_run_base_ + size_t(count) > 8192) {
                step_error("entries outside the frame or the table");
                return true;
            }
            if (sensor_->pending_words() != 0) {
                step_error("the sensor is still sending");
                return true;
            }
            if (!next)
                issue(true, 0x200C, uint32_t(defect_run_base_), 1u << kOk, "defect address");
            defect_run_next_ = defect_run_base_ + size_t(count);
            step_value_ = 0;
            step_phase_ = 1;
        }

        // Tags are reused only after their acknowledge, so a few writes are kept open at a time.
        while (step_value_ < count && open_by_tag_.size() < 8) {
            Defect d;
            d.line = line;
            d.column = column_of(int(step_value_));
            issue(true, 0x2010, uint32_t(d.line) << 16 | uint32_t(d.column), 1u << kOk, "defect entry");
            size_t index = defect_run_base_ + size_t(step_value_);
            if (index >= table.size())
                table.resize(index + 1, Defect{kUnwrittenLine, 0});
            table[index] = d;
            step_value_ += 1;
        }
        if (step_value_ < count)
            return false;
        note("%d defect entries written, %zu in the table", count, table.size());
        return true;
    }

    step_error("unknown step");
    return true;
}

bool Scenario::run_skip_step(const Step& s) {
    const auto& a = s.args;
    auto need = [&](size_t n) {
        if (a.size() < n) {
            step_error("needs " + std::to_string(n) + " arguments");
            return false;
        }
        return true;
    };

    // expect_event_after F CODE T [arg=A] [mask=M]: an event stamped from the frame end of F
    // at the sensor lanes to T us after it, on the time base that a time message set
    if (s.op == "expect_event_after") {
        if (!need(3))
            return true;
        uint32_t wanted = number(a[0]);
        int code = int(number(a[1]));
        double window = real(a[2]) * 1000.0;
        bool filter = false;
        uint32_t argument = 0, mask = 0xFFFFFFFF;
        for (const std::string& option : a) {
            if (option.rfind("arg=", 0) == 0) {
                filter = true;
                argument = number(option.substr(4));
            } else if (option.rfind("mask=", 0) == 0) {
                mask = number(option.substr(5));
            }
        }
        char name[128];
        std::snprintf(name, sizeof name, "%s line %d: event 0x%02X%s within %s us of the end of frame %u",
                      case_name_.c_str(), s.line, code,
                      filter ? (" argument " + std::to_string(argument)).c_str() : "", a[2].c_str(), wanted);
        const SentFrame* frame = nullptr;
        for (const SentFrame& f : frames_)
            if (f.number == wanted)
                frame = &f;
        if (!frame || frame->start < 0) {
            check(false, name, "the frame never started");
            return true;
        }
        if (time_sets_.empty()) {
            check(false, name, "no time set, so the timestamps cannot be placed");
            return true;
        }
        int words = frame->raw.height * 264 + (frame->raw.height - 1) * timing_.line_blanking;
        double end = frame->start + words * 10.0 / 0.6;

        int inside = 0, unsynchronized = 0;
        std::string seen;
        for (const EventRecord& e : grabber_->events()) {
            if (e.code != code || (filter && (e.argument & mask) != (argument & mask)))
                continue;
            if (!(e.event_flags & 1)) {
                ++unsynchronized;
                continue;
            }
            const TimeSet* set = &time_sets_.front();
            for (const TimeSet& t : time_sets_)
                if (int64_t(e.timestamp) >= int64_t(t.value) + t.correction)
                    set = &t;
            double at = set->marker + double(int64_t(e.timestamp) - int64_t(set->value) - set->correction);
            inside += at >= end && at <= end + window;
            char part[48];
            std::snprintf(part, sizeof part, "%s%+.3f", seen.empty() ? "" : ", ", (at - end) / 1000.0);
            seen += part;
        }
        char detail[320];
        std::snprintf(detail, sizeof detail, "frame end at the lanes %.3f us, %s%s%s%s", end / 1000.0,
                      seen.empty() ? "no event" : "events at ", seen.c_str(), seen.empty() ? "" : " us from it",
                      unsynchronized ? (", " + std::to_string(unsynchronized) + " not synchronized").c_str() : "");
        check(inside > 0, name, detail);
        note("event 0x%02X after frame %u: %s", code, wanted, detail);
        return true;
    }

    // expect_region_frames R: every frame with lines for region R ended in its image, an
    // event 0x03 of the writer, or one of the events 0x0B of the region
    if (s.op == "expect_region_frames") {
        if (!need(1))
            return true;
        int region = int(number(a[0]));
        int delivered = 0, dropped = 0, below = 0;
        std::string skipped;
        int missed = 0;
        for (const SentFrame& f : frames_) {
            const Region& g = f.regions[size_t(region)];
            if (!g.enable)
                continue;
            if (g.y >= f.raw.height) {
                ++below;
                continue;
            }
            auto found = images_ok_.find({f.number, region});
            if (found != images_ok_.end() && found->second) {
                ++delivered;
                continue;
            }
            bool writer_drop = false;
            for (const EventRecord& e : grabber_->events())
                writer_drop = writer_drop || (e.code == 0x03 && !e.flush_drop() && e.argument == f.number);
            if (writer_drop) {
                ++dropped;
                continue;
            }
            ++missed;
            skipped += (skipped.empty() ? "" : " ") + std::to_string(f.number);
        }
        int events = 0;
        for (const EventRecord& e : grabber_->events())
            events += e.code == 0x0B && int(e.argument & 0xFF) == region;
        char detail[256];
        std::snprintf(detail, sizeof detail, "%d delivered, %d dropped by the writer, %d below the region, "
                      "%d without an image (%s), %d events 0x0B",
                      delivered, dropped, below, missed, skipped.empty() ? "none" : skipped.c_str(), events);
        check(missed == events, "region " + a[0] + " frames end in packets, 0x03 or 0x0B", detail);
        return true;
    }

    step_error("unknown step");
    return true;
}

// flash window

constexpr uint16_t kFlashId = 0x7000;
constexpr uint16_t kFlashStatus = 0x7004;
constexpr uint16_t kFlashAddress = 0x7008;
constexpr uint16_t kFlashLength = 0x700C;
constexpr uint16_t kFlashCommand = 0x7010;
constexpr uint16_t kFlashCrc = 0x7014;
constexpr uint16_t kFlashKey = 0x7018;
constexpr uint16_t kFlashReboot = 0x701C;
constexpr uint16_t kFlashBuffer[2] = {0x7400, 0x7500};
constexpr uint32_t kUnlockKey = 0x55504454;
constexpr uint32_t kRebootKey = 0x424F4F54;

// figures of *Field update*, in uplink cycles and ns
constexpr int kRebootWait = 25000;
constexpr int kRebootPulse = 125;
constexpr double kProgramnMinimum = 25.0;

// The pulse is counted in uplink cycles from the accepted write, so its edges may move by the
// register stages behind the count and by an oscillator offset of up to 250 ppm.
constexpr double kRebootSlack = 2 * kUplinkCycle;
constexpr double kResetRelease = 500.0;

uint32_t crc32(const uint8_t* data, size_t length) {
    uint32_t crc = 0xFFFFFFFF;
    for (size_t i = 0; i < length; ++i) {
        crc ^= data[i];
        for (int bit = 0; bit < 8; ++bit)
            crc = (crc >> 1) ^ ((crc & 1) ? 0xEDB88320u : 0u);
    }
    return ~crc;
}

void Scenario::flash_parameters(int reboot_wait, int reboot_pulse, int divider, int program_timeout,
                                int erase_timeout, int key_timeout) {
    int values[6] = {reboot_wait, reboot_pulse, divider, program_timeout, erase_timeout, key_timeout};
    std::copy(values, values + 6, flash_figures_);
    flash_figures_known_ = true;
}

void Scenario::flash_reset(int level, double now) {
    now_ = now;
    if (level)
        flash_resets_.push_back({now, -1.0});
    else if (!flash_resets_.empty() && flash_resets_.back().second < 0)
        flash_resets_.back().second = now;
}

void Scenario::reboot_pin(int level, double now) {
    if (level == reboot_level_)
        return;
    now_ = now;
    reboot_level_ = level;
    if (!level) {
        RebootPulse pulse;
        pulse.fall = now;
        reboot_pulses_.push_back(pulse);
        reboot_fall(reboot_pulses_.back());
    } else if (!reboot_pulses_.empty()) {
        reboot_pulses_.back().rise = now;
        reboot_rise(reboot_pulses_.back());
    }
}

// The last reboot write with its key that reached the camera since the last uplink domain reset
// must have been accepted, answered at the grabber before the fall, and be REBOOT_WAIT old.
void Scenario::reboot_fall(RebootPulse& pulse) {
    if (grabber_)
        take_acknowledges();
    double last_reset = -1;
    for (const ResetWindow& w : reset_windows_)
        if (w.domain == kUplinkDomain && w.begin <= pulse.fall)
            last_reset = std::max(last_reset, w.begin);
    int found = -1;
    for (size_t i = 0; i < accesses_.size(); ++i) {
        const Access& a = accesses_[i];
        if (a.write && a.address == kFlashReboot && a.data == kRebootKey && a.message_end >= 0 &&
            a.message_end > last_reset && a.message_end < pulse.fall && (a.answers == 0 || a.status == kOk))
            found = int(i);
    }
    char text[200];
    if (found < 0 || found == reboot_write_used_ || accesses_[size_t(found)].status != kOk ||
        accesses_[size_t(found)].answers == 0) {
        std::snprintf(text, sizeof text, "fell at %.3f us", pulse.fall / 1000.0);
        check(false, "reboot_n falls only after an accepted reboot write",
              std::string(text) + (found < 0 ? ", no reboot write since power-up or the last uplink domain reset"
                                   : found == reboot_write_used_ ? ", a second pulse for one write"
                                   : accesses_[size_t(found)].answers == 0 ? ", the write has no acknowledge yet"
                                                                             : ", the write was refused"));
        return;
    }
    pulse.write = found;
    reboot_write_used_ = found;
    const Access& a = accesses_[size_t(found)];
    std::snprintf(text, sizeof text, "acknowledge at %.3f us, reboot_n fell at %.3f us", a.answered / 1000.0,
                  pulse.fall / 1000.0);
    check(a.answered >= 0 && a.answered < pulse.fall, "reboot acknowledge at the grabber before reboot_n falls",
          text);

    // Without the probes inside the design the write is timed at the end of its message on the
    // uplink, which leaves the decoder's latency in the bound.
    bool at_master = a.arrival >= 0;
    double start = at_master ? a.arrival : a.message_end;
    double wait = kRebootWait * kUplinkCycle;
    double low = wait * (1 - 250e-6);
    double high = wait * (1 + 250e-6) + (at_master ? kRebootSlack : 2000.0);
    std::snprintf(text, sizeof text, "%.3f us from the write %s, %.3f to %.3f us allowed", (pulse.fall - start) / 1000.0,
                  at_master ? "at the register master" : "message end at the uplink pin", low / 1000.0,
                  high / 1000.0);
    check(pulse.fall - start >= low && pulse.fall - start <= high, "reboot wait", text);
    note("reboot_n fell, %s", text);
}

void Scenario::reboot_rise(RebootPulse& pulse) {
    double width = pulse.rise - pulse.fall;
    double cut = -1;
    for (const ResetWindow& w : reset_windows_)
        if (w.domain == kUplinkDomain && w.begin >= pulse.fall && w.begin <= pulse.rise)
            cut = w.begin;
    char text[160];
    if (cut >= 0) {
        std::snprintf(text, sizeof text, "released %.3f us after the oscillator stopped, %.3f us allowed, pulse %.3f us",
                      (pulse.rise - cut) / 1000.0, kResetRelease / 1000.0, width / 1000.0);
        check(pulse.rise - cut <= kResetRelease, "reboot_n released at once in an uplink domain reset", text);
        note("%s", text);
        return;
    }
    double nominal = kRebootPulse * kUplinkCycle;
    double low = std::max(nominal * (1 - 250e-6) - kRebootSlack, kProgramnMinimum);
    double high = nominal * (1 + 250e-6) + kRebootSlack;
    std::snprintf(text, sizeof text, "%.1f ns low, %.1f to %.1f ns allowed", width, low, high);
    check(width >= low && width <= high, "reboot pulse width", text);
    note("reboot_n rose, %s", text);
}

uint32_t Scenario::image_crc(uint32_t offset, uint32_t length) const {
    return crc32(image_.data() + offset, length);
}

void Scenario::expect_flash_event(uint32_t code, uint32_t error, int task) {
    if (flash_events_due_.empty())
        flash_event_since_ = now_;
    flash_events_due_.push_back(flash_address_ << 8 | error << 4 | code);
    flash_event_tasks_.push_back(task);
}

// Every event 0x0C must be the one of the oldest command still owed one. After an uplink loss the
// host cannot know whether its last command reached the camera, so one event more is allowed.
void Scenario::take_flash_events() {
    const auto& events = grabber_->events();
    for (; flash_events_seen_ < events.size(); ++flash_events_seen_) {
        const EventRecord& e = events[flash_events_seen_];
        if (e.code != 0x0C)
            continue;
        char text[96];
        if (!flash_events_due_.empty()) {
            std::snprintf(text, sizeof text, "0x%08X, expected 0x%08X", e.argument, flash_events_due_.front());
            check(e.argument == flash_events_due_.front(), "event 0x0C argument", text);
            if (flash_event_tasks_.front() >= 0 && size_t(flash_event_tasks_.front()) < tasks_.size())
                tasks_[size_t(flash_event_tasks_.front())].done = e.argument == flash_events_due_.front();
            flash_events_due_.pop_front();
            flash_event_tasks_.pop_front();
            flash_event_since_ = now_;
        } else if (flash_events_spare_ > 0) {
            --flash_events_spare_;
            std::snprintf(text, sizeof text, "0x%08X of a command sent before the uplink loss", e.argument);
            check((e.argument >> 4 & 0xF) == 0, "event 0x0C after the uplink loss has no error", text);
        } else {
            std::snprintf(text, sizeof text, "argument 0x%08X", e.argument);
            check(false, "event 0x0C owed to a command", text);
        }
    }
    if (!flash_events_due_.empty() && now_ - flash_event_since_ > flash_event_limit_) {
        char text[96];
        std::snprintf(text, sizeof text, "%zu events owed, the oldest 0x%08X, none for %.0f us", flash_events_due_.size(),
                      flash_events_due_.front(), flash_event_limit_ / 1000.0);
        check(false, "event 0x0C within its limit", text);
        flash_events_due_.clear();
        flash_event_tasks_.clear();
        flash_event_tasks_.clear();
    }
}

// Each access is spaced from the one before by the time that the acknowledges and events it causes
// take at the rate limit, two for a command write.
bool Scenario::host_pace(int slots) {
    if (pace_interval_ <= 0)
        return true;
    if (now_ < pace_next_)
        return false;
    pace_next_ = std::max(pace_next_, now_) + slots * pace_interval_;
    return true;
}

Access& Scenario::host_issue(bool write, uint16_t address, uint32_t data, const std::string& label) {
    ++host_accesses_;
    if (write && address == kFlashAddress)
        flash_address_ = data & 0xFFFFFF;
    return issue(write, address, data, 1u << kOk, label);
}

void Scenario::host_op_for(const FlashTask& task, int index) {
    auto push = [&](FlashOp::Kind kind, uint16_t address, uint32_t data) {
        FlashOp op;
        op.kind = kind;
        op.address = address;
        op.data = data;
        op.task = index;
        host_ops_.push_back(op);
    };
    switch (task.kind) {
    case FlashTask::kId:
        push(FlashOp::kCommand, kFlashCommand, 1);
        push(FlashOp::kWaitEvents, 0, 0);
        push(FlashOp::kRead, kFlashId, 0);
        host_ops_.back().check = true;
        host_ops_.back().expect = uint32_t(tb_flash_count(4)) & 0xFFFFFF;
        break;
    case FlashTask::kErase:
        push(FlashOp::kWrite, kFlashAddress, task.address);
        push(FlashOp::kWrite, kFlashKey, kUnlockKey);
        push(FlashOp::kCommand, kFlashCommand, 2);
        break;
    case FlashTask::kProgram: {
        uint32_t offset = task.address - image_base_;
        for (uint32_t k = 0; k < 64; ++k) {
            const uint8_t* b = image_.data() + offset + 4 * k;
            push(FlashOp::kWrite, uint16_t(kFlashBuffer[task.buffer] + 4 * k),
                 uint32_t(b[0]) << 24 | uint32_t(b[1]) << 16 | uint32_t(b[2]) << 8 | b[3]);
        }
        push(FlashOp::kWrite, kFlashAddress, task.address);
        push(FlashOp::kWrite, kFlashKey, kUnlockKey);
        push(FlashOp::kCommand, kFlashCommand, uint32_t(3 | task.buffer << 4));
        break;
    }
    case FlashTask::kCrc:
        push(FlashOp::kWrite, kFlashAddress, task.address);
        push(FlashOp::kWrite, kFlashLength, task.length);
        push(FlashOp::kCommand, kFlashCommand, 5);
        push(FlashOp::kWaitEvents, 0, 0);
        push(FlashOp::kRead, kFlashCrc, 0);
        host_ops_.back().check = true;
        host_ops_.back().expect = image_crc(task.address - image_base_, task.length);
        break;
    }
}

void Scenario::host_plan(size_t from_task) {
    host_ops_.clear();
    for (size_t t = from_task; t < tasks_.size(); ++t)
        host_op_for(tasks_[t], int(t));
    FlashOp end;
    end.kind = FlashOp::kWaitEvents;
    host_ops_.push_back(end);
    end.kind = FlashOp::kCompare;
    host_ops_.push_back(end);
}

// After an uplink loss: the status, then each page whose program was sent, in the order sent,
// read back by a CRC of the page, and the procedure goes on from the first page that does not match.
void Scenario::host_resume() {
    host_ops_.clear();
    flash_events_due_.clear();
    flash_event_tasks_.clear();
    FlashOp status;
    status.kind = FlashOp::kRead;
    status.address = kFlashStatus;
    host_ops_.push_back(status);
    size_t next = tasks_.size();
    for (size_t t = 0; t < tasks_.size(); ++t) {
        const FlashTask& task = tasks_[t];
        if (!task.issued || (!task.done && task.kind != FlashTask::kProgram)) {
            next = t;
            break;
        }
        if (task.kind != FlashTask::kProgram)
            continue;
        FlashOp op;
        op.kind = FlashOp::kWrite;
        op.address = kFlashAddress;
        op.data = task.address;
        host_ops_.push_back(op);
        op.address = kFlashLength;
        op.data = 256;
        host_ops_.push_back(op);
        op.kind = FlashOp::kCommand;
        op.address = kFlashCommand;
        op.data = 5;
        host_ops_.push_back(op);
        op.kind = FlashOp::kWaitEvents;
        host_ops_.push_back(op);
        op.kind = FlashOp::kDecide;
        op.task = int(t);
        host_ops_.push_back(op);
    }
    FlashOp plan;
    plan.kind = FlashOp::kPlan;
    plan.task = int(next);
    host_ops_.push_back(plan);
    note("host resumes: %zu operations to check, then from task %zu", host_ops_.size(), next);
}

void Scenario::host_finish() {
    host_active_ = false;
    host_end_ = now_;
    // the span runs to the time the next access would be allowed, as the pacing accounts it
    uint64_t packets = host_accesses_ + host_commands_;
    double span = (std::max(host_end_, pace_next_) - host_start_) * 1e-9;
    double rate = span > 0 ? double(packets) / span : 0;
    char text[200];
    std::snprintf(text, sizeof text, "%llu accesses and %llu events in %.3f ms, %.0f a second",
                  (unsigned long long)host_accesses_, (unsigned long long)host_commands_, span * 1e3, rate);
    note("update done: %s", text);
    if (pace_rate_ > 0)
        check(rate <= pace_rate_, "update access rate at most " + std::to_string(int(pace_rate_)) + " a second",
              text);
}

void Scenario::flash_tick() {
    take_flash_events();
    if (!host_active_)
        return;

    // uplink lost: what was in flight may never be answered
    if (uplink_cut_ && !host_lost_) {
        host_lost_ = true;
        ++host_losses_;
        for (Access& a : accesses_)
            if (a.open && a.address >= 0x7000 && a.address < 0x8000)
                a.may_lose = true;
        flash_events_spare_ = int(flash_events_due_.size()) + 1;
        flash_events_due_.clear();
        flash_event_tasks_.clear();
        host_ops_.clear();
        note("host lost the uplink during task %d", host_task_);
        return;
    }
    if (host_lost_) {
        // symbol lock takes up to 35 us after the uplink returns
        if (uplink_cut_ || uplink_mended_ < 0 || now_ - uplink_mended_ < 100000.0)
            return;
        bool open = false;
        for (const Access& a : accesses_)
            open = open || a.open;
        if (open)
            return;
        host_lost_ = false;
        host_resume();
    }

    // a host that polls FLASH_STATUS while it waits, as fault 16 of the design review describes
    if (host_polls_ && !flash_events_due_.empty() && !uplink_.busy())
        host_issue(false, kFlashStatus, 0, "status poll");

    while (!host_ops_.empty()) {
        FlashOp& op = host_ops_.front();
        if (op.task >= 0)
            host_task_ = op.task;
        std::string label = "host task " + std::to_string(op.task);
        switch (op.kind) {
        case FlashOp::kWrite:
        case FlashOp::kRead: {
            if (!host_pace(1))
                return;
            Access& a = host_issue(op.kind == FlashOp::kWrite, op.address, op.data, label);
            a.check_data = op.check;
            a.expect_data = op.expect;
            break;
        }
        case FlashOp::kCommand: {
            if (!flash_events_due_.empty() || !host_pace(2))
                return;
            host_issue(true, op.address, op.data, label);
            ++host_commands_;
            expect_flash_event(op.data & 7, 0, op.task);
            if (op.task >= 0)
                tasks_[size_t(op.task)].issued = true;
            break;
        }
        case FlashOp::kWaitEvents:
            if (!flash_events_due_.empty())
                return;
            break;
        case FlashOp::kDecide: {
            // the FLASH_CRC read of one page decides whether it was written
            if (host_decide_access_ < 0) {
                if (!host_pace(1))
                    return;
                host_issue(false, kFlashCrc, 0, label + " check");
                host_decide_access_ = int(accesses_.size() - 1);
                return;
            }
            const Access& a = accesses_[size_t(host_decide_access_)];
            if (a.open)
                return;
            host_decide_access_ = -1;
            const FlashTask& task = tasks_[size_t(op.task)];
            uint32_t want = image_crc(task.address - image_base_, 256);
            std::vector<uint8_t> erased(256, 0xFF);
            char text[128];
            std::snprintf(text, sizeof text, "page 0x%06X CRC 0x%08X, image 0x%08X", task.address, a.read_data, want);
            if (a.answers && a.status == kOk && a.read_data == want) {
                note("host check: %s, written", text);
                break;
            }
            bool erased_page = a.answers && a.read_data == crc32(erased.data(), 256);
            check(erased_page, "page checked after the uplink loss is written or erased", text);
            note("host check: %s, goes on from here", text);
            for (size_t t = size_t(op.task); t < tasks_.size(); ++t)
                tasks_[t].issued = tasks_[t].done = false;
            host_plan(size_t(op.task));
            return;
        }
        case FlashOp::kPlan: {
            size_t from = size_t(op.task);
            host_ops_.pop_front();
            for (size_t t = from; t < tasks_.size(); ++t)
                tasks_[t].issued = tasks_[t].done = false;
            host_plan(from);
            continue;
        }
        case FlashOp::kCompare: {
            // flash model contents against the image, and the rest of its sector still erased
            uint32_t wrong = 0, first = 0;
            uint32_t end = (image_base_ + uint32_t(image_.size()) + 0xFFFF) & ~0xFFFFu;
            for (uint32_t i = image_base_; i < end; ++i) {
                uint32_t want = i - image_base_ < image_.size() ? image_[i - image_base_] : 0xFF;
                if (uint32_t(tb_flash_peek(int(i))) != want && wrong++ == 0)
                    first = i;
            }
            char text[128];
            std::snprintf(text, sizeof text, "%u of %u bytes wrong from 0x%06X, first at 0x%06X", wrong,
                          end - image_base_, image_base_, wrong ? first : end);
            check(wrong == 0, "flash contents equal the image, the rest of its sectors erased", text);
            host_ops_.pop_front();
            host_finish();
            return;
        }
        }
        host_ops_.pop_front();
    }
}

void Scenario::finish_flash() {
    int violations = tb_flash_count(0);
    char text[160];
    std::snprintf(text, sizeof text, "%d violations, %d commands, %d programs, %d erases, %d cut commands", violations,
                  tb_flash_count(6), tb_flash_count(2), tb_flash_count(3), tb_flash_count(1));
    check(violations == 0, "flash pins and commands within the flash model's rules", text);
    if (host_active_)
        check(false, "field update finished", std::to_string(host_ops_.size()) + " operations left");
    if (!flash_events_due_.empty())
        check(false, "event 0x0C of every command", std::to_string(flash_events_due_.size()) + " owed at the end");
    if (!reboot_pulses_.empty() && reboot_pulses_.back().rise < 0)
        check(false, "reboot_n released at the end", "low since " + std::to_string(reboot_pulses_.back().fall) + " ns");
}

bool Scenario::run_flash_step(const Step& s) {
    const auto& a = s.args;
    auto word = [&](size_t i) { return i < a.size() ? a[i] : std::string(); };

    // flash_times PROGRAM_US ERASE_US: busy times of the flash model
    if (s.op == "flash_times") {
        knobs_[kFlashProgramNs] = real(word(0)) * 1000.0;
        knobs_[kFlashEraseNs] = real(word(1)) * 1000.0;
        return true;
    }

    // flash_rate N [polling]: acknowledges and events a second of the host procedure, 0 for no
    // limit, and with polling FLASH_STATUS read back to back while an event is owed
    if (s.op == "flash_rate") {
        host_polls_ = word(1) == "polling";
        pace_rate_ = real(word(0));
        pace_interval_ = pace_rate_ > 0 ? 1e9 / pace_rate_ : 0;
        return true;
    }

    // flash_command CODE [buffer=B] [error=E] [nowait] [busy] [T]: a command write and its event 0x0C,
    // with busy for a flash that must still be busy when the write is sent
    if (s.op == "flash_command") {
        if (step_phase_ == 0) {
            uint32_t code = number(word(0));
            uint32_t buffer = 0, error = 0;
            for (const std::string& w : a) {
                if (w.rfind("buffer=", 0) == 0)
                    buffer = number(w.substr(7));
                else if (w.rfind("error=", 0) == 0)
                    error = number(w.substr(6));
            }
            if (std::find(a.begin(), a.end(), "busy") != a.end())
                check(tb_flash_count(5) != 0, case_name_ + " line " + std::to_string(s.line) +
                                                  ": flash still busy when the command is sent");
            issue(true, kFlashCommand, code | buffer << 4, 1u << kOk, "line " + std::to_string(s.line));
            expect_flash_event(code & 7, error);
            if (std::find(a.begin(), a.end(), "nowait") != a.end())
                return true;
            step_phase_ = 1;
            return false;
        }
        double limit = 2000.0;
        for (size_t i = 1; i < a.size(); ++i)
            if (std::isdigit(static_cast<unsigned char>(a[i][0])))
                limit = real(a[i]);
        if (flash_events_due_.empty())
            return true;
        if (now_ - step_start_ > limit * 1000.0) {
            step_error("event 0x0C not seen within " + std::to_string(int(limit)) + " us");
            flash_events_due_.clear();
            flash_event_tasks_.clear();
            return true;
        }
        return false;
    }

    if (s.op == "wait_flash_events") {
        double limit = a.empty() ? 2000.0 : real(a[0]);
        if (flash_events_due_.empty())
            return true;
        if (now_ - step_start_ > limit * 1000.0) {
            step_error("event 0x0C not seen within " + std::to_string(int(limit)) + " us");
            flash_events_due_.clear();
            flash_event_tasks_.clear();
            return true;
        }
        return false;
    }

    // flash_update PAGES [erase] [base=A]: starts the host procedure, which runs beside later steps
    if (s.op == "flash_update") {
        uint32_t pages = number(word(0));
        bool erase = std::find(a.begin(), a.end(), "erase") != a.end();
        image_base_ = 0;
        for (const std::string& w : a)
            if (w.rfind("base=", 0) == 0)
                image_base_ = number(w.substr(5));
        if (pages < 1 || pages > 256 || image_base_ % 0x10000 != 0) {
            step_error("needs 1 to 256 pages at a sector boundary");
            return true;
        }
        std::mt19937 bytes(seed_ * 7919u + image_base_);
        image_.resize(pages * 256);
        for (uint8_t& b : image_)
            b = uint8_t(bytes());
        tasks_.clear();
        FlashTask task;
        tasks_.push_back(task);
        if (erase) {
            task.kind = FlashTask::kErase;
            task.address = image_base_;
            tasks_.push_back(task);
        }
        int buffer = host_next_buffer_;
        for (uint32_t p = 1; p < pages; ++p) {
            task.kind = FlashTask::kProgram;
            task.address = image_base_ + 256 * p;
            task.buffer = buffer;
            buffer ^= 1;
            tasks_.push_back(task);
        }
        if (pages > 1) {
            task.kind = FlashTask::kCrc;
            task.address = image_base_ + 256;
            task.length = 256 * (pages - 1);
            tasks_.push_back(task);
        }
        task.kind = FlashTask::kProgram;
        task.address = image_base_;
        task.buffer = buffer;
        tasks_.push_back(task);
        task.kind = FlashTask::kCrc;
        task.address = image_base_;
        task.length = 256 * pages;
        tasks_.push_back(task);
        host_next_buffer_ = buffer ^ 1;
        host_plan(0);
        host_active_ = true;
        host_lost_ = false;
        host_start_ = now_;
        host_accesses_ = host_commands_ = 0;
        note("host starts the update: %u pages from 0x%06X%s, %zu tasks", pages, image_base_, erase ? " after an erase" : "",
             tasks_.size());
        return true;
    }

    if (s.op == "wait_flash") {
        double limit = a.empty() ? 20000.0 : real(a[0]);
        if (!host_active_)
            return true;
        if (now_ - step_start_ > limit * 1000.0) {
            step_error("update not done within " + std::to_string(int(limit)) + " us");
            host_active_ = false;
            return true;
        }
        return false;
    }

    // expect_flash losses N: the update met N uplink losses; expect_flash under_stream: images
    // arrived from before the update began until after it ended
    if (s.op == "expect_flash") {
        if (word(0) == "under_stream") {
            char text[160];
            std::snprintf(text, sizeof text, "update from %.3f to %.3f ms, images from %.3f to %.3f ms", host_start_ / 1e6,
                          host_end_ / 1e6, first_image_time_ / 1e6, last_image_time_ / 1e6);
            check(host_end_ > 0 && first_image_time_ >= 0 && first_image_time_ <= host_start_ &&
                      last_image_time_ >= host_end_,
                  "update ran while the camera streamed", text);
        } else if (word(0) == "losses") {
            check(host_losses_ == int(number(word(1))), "uplink losses during the update",
                  std::to_string(host_losses_) + " seen, " + word(1) + " expected");
        } else {
            step_error("unknown flash expectation " + word(0));
        }
        return true;
    }

    // expect_reboot N: N falls of reboot_n since power-up
    if (s.op == "expect_reboot") {
        int wanted = int(number(word(0)));
        std::string times;
        for (const RebootPulse& p : reboot_pulses_)
            times += (times.empty() ? " at " : ", ") + std::to_string(int(p.fall / 1000.0)) + " us";
        check(int(reboot_pulses_.size()) == wanted, case_name_ + " line " + std::to_string(s.line) + ": reboot pulses",
              std::to_string(reboot_pulses_.size()) + " seen" + times + ", " + std::to_string(wanted) + " expected");
        return true;
    }

    // wait_reboot [fall] [T]: waits for the next pulse to end, or with fall for its start
    if (s.op == "wait_reboot") {
        bool fall = word(0) == "fall";
        double limit = real(word(fall ? 1 : 0));
        if (limit <= 0)
            limit = 400.0;
        if (step_phase_ == 0) {
            step_phase_ = 1;
            step_value_ = double(reboot_pulses_.size());
        }
        bool seen = reboot_pulses_.size() > size_t(step_value_) &&
                    (fall || reboot_pulses_[size_t(step_value_)].rise >= 0);
        if (seen)
            return true;
        if (now_ - step_start_ > limit * 1000.0) {
            step_error("no reboot pulse within " + std::to_string(int(limit)) + " us");
            return true;
        }
        return false;
    }

    // the testbench overrides no figure of the controller, so it runs with those of the chapter
    if (s.op == "expect_flash_parameters") {
        if (!monitors_) {
            std::printf("not run on the netlist: flash controller figures\n");
            return true;
        }
        const int wanted[6] = {kRebootWait, kRebootPulse, 4, 468750, 312500000, 134217728};
        const char* names[6] = {"REBOOT_WAIT", "REBOOT_PULSE", "DIVIDER", "PROGRAM_TIMEOUT", "ERASE_TIMEOUT",
                                "KEY_TIMEOUT"};
        std::string text;
        bool same = flash_figures_known_;
        for (int i = 0; i < 6; ++i) {
            text += std::string(i ? ", " : "") + names[i] + " " + std::to_string(flash_figures_[i]);
            same = same && flash_figures_[i] == wanted[i];
        }
        check(same, "flash controller figures as in the specification, no override", text);
        return true;
    }

    // flash_probe [T]: a read of FLASH_STATUS after an uplink domain reset, sent again while the
    // uplink receiver has not locked, until one reaches the flash window
    if (s.op == "flash_probe") {
        double limit = a.empty() ? 500.0 : real(a[0]);
        if (step_phase_ == 1) {
            Access& p = accesses_[size_t(step_value_)];
            bool lost = p.open ? monitors_ && p.arrival < 0 && p.message_end >= 0 && now_ - p.message_end > 5000.0
                               : p.answers == 0;
            if (lost && p.open) {
                p.open = false;
                open_by_tag_.erase(p.tag);
            }
            if (lost)
                step_phase_ = 0;
        }
        if (now_ - step_start_ > limit * 1000.0) {
            step_error("no flash probe answered within " + std::to_string(int(limit)) + " us");
            return true;
        }
        if (step_phase_ == 0) {
            Access& p = issue(false, kFlashStatus, 0, 1u << kOk, "flash probe after the uplink domain reset");
            p.may_lose = true;
            p.check_data = true;
            p.expect_data = 0;
            step_phase_ = 1;
            step_value_ = double(accesses_.size() - 1);
            return false;
        }
        Access& p = accesses_[size_t(step_value_)];
        if (p.open)
            return false;
        double reset_end = flash_resets_.empty() ? -1 : flash_resets_.back().second;
        char text[160];
        if (monitors_ && reset_end >= 0 && p.arrival >= 0)
            std::snprintf(text, sizeof text, "reached the master %.1f uplink cycles after the flash controller left "
                          "its reset", (p.arrival - reset_end) / kUplinkCycle);
        else
            std::snprintf(text, sizeof text, "answered at %.3f us", p.answered / 1000.0);
        note("first flash access %s", text);
        return true;
    }

    step_error("unknown step");
    return true;
}

// one step, returns true when it is done

bool Scenario::run_step(const Step& s) {
    const auto& a = s.args;
    auto need = [&](size_t n) {
        if (a.size() < n) {
            step_error("needs " + std::to_string(n) + " arguments");
            return false;
        }
        return true;
    };

    static const std::set<std::string> link_steps{"frames", "frame_lines", "lossy_frame", "buffer_capacity",
                                                  "uncounted_replays", "at",
                                                  "when", "after", "cut", "mend", "tx", "clear", "los", "hold",
                                                  "release", "expect", "bit"};
    if (link_steps.count(s.op) || (s.op == "reset" && a.size() > 1 && a[1] == "domain"))
        return run_link_step(s);

    static const std::set<std::string> trailer_steps{"factor", "read_factor", "sensor_trigger", "time_of_day",
                                                     "wait_frame_start", "read_stale", "expect_trailer"};
    if (trailer_steps.count(s.op))
        return run_trailer_step(s);

    static const std::set<std::string> trigger_steps{"latency_group", "triggers", "wait_aligned", "reference_phase",
                                                     "expect_reference_phase", "expect_reference_walk",
                                                     "expect_alignment_flags", "expect_latency_spread",
                                                     "expect_sampling_margin", "report_latency", "expect_sensor_clock"};
    if (trigger_steps.count(s.op) || (s.op == "reset" && !a.empty() && a[0] == "tracking"))
        return run_trigger_step(s);

    static const std::set<std::string> flash_steps{"flash_times", "flash_rate", "flash_command", "wait_flash_events",
                                                   "flash_update", "wait_flash", "expect_reboot", "wait_reboot",
                                                   "expect_flash_parameters", "expect_flash", "flash_probe"};
    if (flash_steps.count(s.op))
        return run_flash_step(s);

    static const std::set<std::string> correction_steps{"frame_after_ack", "defect_at", "defect_run"};
    if (correction_steps.count(s.op))
        return run_correction_step(s);

    static const std::set<std::string> skip_steps{"expect_event_after", "expect_region_frames"};
    if (skip_steps.count(s.op))
        return run_skip_step(s);

    static const std::set<std::string> stream_steps{"stream", "wait_stream", "wait_sensor_line", "expect_reset_in_line",
                                                    "expect_write_in_line", "expect_frame_counts"};
    if (stream_steps.count(s.op))
        return run_stream_step(s);

    if (s.op == "sensor_model" || s.op == "sensor_reference" || s.op == "uplink_phase" || s.op == "uplink_start_us" ||
        s.op == "not_aligned_flag")
        return true;

    if (s.op == "seed" || s.op == "timeout_us" || s.op == "line_blanking" || s.op == "frame_blanking" ||
        s.op == "verbose" || s.op == "sram_image_check" || s.op == "sensor_skew")
        return true;

    if (s.op == "oscillator_ppm") {
        if (need(1))
            knobs_[kOscillatorPpm] = real(a[0]);
        return true;
    }
    if (s.op == "uplink_ppm") {
        if (need(1))
            knobs_[kUplinkPpm] = real(a[0]);
        return true;
    }
    if (s.op == "uplink_jitter") {
        if (need(1))
            knobs_[kUplinkJitter] = real(a[0]);
        return true;
    }
    if (s.op == "sensor_drift") {
        if (need(2)) {
            knobs_[kSensorDriftRate] = real(a[0]);
            knobs_[kSensorDriftLimit] = real(a[1]);
        }
        return true;
    }
    if (s.op == "sfp") {
        if (need(2)) {
            knobs_[kSfpTxFault] = number(a[0]);
            knobs_[kSfpLos] = number(a[1]);
        }
        return true;
    }

    // bring-up: links locked, identity read, sensor released and trained
    if (s.op == "start" || s.op == "wait_trained") {
        if (step_phase_ == 0) {
            step_phase_ = s.op == "start" ? 1 : 3;
            return false;
        }
        if (step_phase_ == 1) {
            if (grabber_->block_lock_mask() == 0xFF && now_ - step_start_ > 20000.0 && !uplink_held_ &&
                now_ - uplink_start_ > 20000.0) {
                Access& id = issue(false, 0x0000, 0, 1u << kOk, "identity");
                id.check_data = true;
                id.expect_data = 0x43585046;
                issue(true, 0x6000, 0, 1u << kOk, "sensor release");
                step_phase_ = 2;
            } else if (now_ - std::max(step_start_, uplink_start_) > 200000.0) {
                step_error("links never locked at the grabber, mask 0x" + std::to_string(grabber_->block_lock_mask()));
                return true;
            }
            return false;
        }
        if (step_phase_ == 2) {
            if (accesses_settled()) {
                step_phase_ = 3;
                step_value_ = now_;
            }
            return false;
        }
        if (step_phase_ == 3) {
            if (accesses_settled()) {
                if (!accesses_.empty() && accesses_.back().label == "training poll" &&
                    accesses_.back().status == kOk && (accesses_.back().read_data & 1) != 0) {
                    note("sensor trained");
                    return true;
                }
                double limit = s.op == "wait_trained" && !a.empty() ? real(a[0]) : 3000.0;
                if (now_ - step_start_ > limit * 1000.0) {
                    step_error("sensor receiver not trained after " + std::to_string(int(limit)) + " us");
                    return true;
                }
                issue(false, 0x1004, 0, 0xFF, "training poll");
                step_phase_ = 4;
                step_value_ = now_;
            }
            return false;
        }
        if (step_phase_ == 4) {
            if (now_ - step_value_ > 20000.0)
                step_phase_ = 3;
            return false;
        }
    }

    // poll_trained T: SENSOR_STATUS read every 20 us for T us, with bit 0 set in every answer
    if (s.op == "poll_trained") {
        if (!need(1))
            return true;
        std::string label = "trained poll, line " + std::to_string(s.line);
        if (now_ - step_start_ < real(a[0]) * 1000.0) {
            if (step_phase_ == 0 || now_ - step_value_ >= 20000.0) {
                issue(false, 0x1004, 0, 1u << kOk, label);
                step_phase_ = 1;
                step_value_ = now_;
            }
            return false;
        }
        if (!accesses_settled())
            return false;
        int reads = 0, clear = 0;
        double first = -1, last = -1;
        for (const Access& x : accesses_) {
            if (x.label != label)
                continue;
            ++reads;
            if (x.answers == 0 || x.status != kOk || (x.read_data & 1) == 0) {
                if (clear++ == 0)
                    first = x.queued;
                last = x.queued;
            }
        }
        char text[160];
        std::snprintf(text, sizeof text, "%d reads over %s us, %d with bit 0 clear", reads, a[0].c_str(), clear);
        if (clear)
            std::snprintf(text + std::strlen(text), sizeof text - std::strlen(text), ", sent from %.1f to %.1f us",
                          first / 1000.0, last / 1000.0);
        check(reads > 0 && clear == 0, "SENSOR_STATUS bit 0 held", text);
        return true;
    }

    if (s.op == "write" || s.op == "read") {
        bool write = s.op == "write";
        if (!need(write ? 2 : 1))
            return true;
        uint16_t address = uint16_t(number(a[0]));
        uint32_t data = write ? number(a[1]) : 0;
        size_t rest = write ? 2 : 1;
        uint32_t statuses = 1u << kOk;
        bool check_data = false;
        uint32_t expect = 0;
        uint32_t mask = 0xFFFFFFFF;
        uint32_t minimum = 0;
        for (size_t i = rest; i < a.size(); ++i) {
            if (a[i].rfind("mask=", 0) == 0) {
                mask = number(a[i].substr(5));
            } else if (a[i].rfind("min=", 0) == 0) {
                minimum = number(a[i].substr(4));
            } else if (status_set(a[i])) {
                statuses = status_set(a[i]);
            } else if (a[i] == "area") {
                check_data = true;
                expect = uint32_t(enabled_area(shadow_.regions));
            } else {
                check_data = true;
                expect = number(a[i]);
            }
        }
        Access& access = issue(write, address, data, statuses, "line " + std::to_string(s.line));
        access.check_data = check_data;
        access.expect_data = expect;
        access.data_mask = mask;
        access.minimum = minimum;
        if (write && statuses == (1u << kOk))
            update_shadow(address, data);
        if (write && statuses == (1u << kOk) && address == 0x7008)
            flash_address_ = data & 0xFFFFFF;
        if (write && statuses == (1u << kOk)) {
            // shadow of the correction registers
            if (address == 0x2000) {
                shadow_.correction.defect_enable = data & 1;
                shadow_.correction.black_level_enable = data >> 1 & 1;
                shadow_.correction.column_offset_enable = data >> 2 & 1;
            } else if (address == 0x2004) {
                shadow_.correction.black_level = int(data & 0x3FF);
            } else if (address == 0x2008) {
                shadow_.correction.defect_count = int(data & 0x3FFF);
            }
        }
        return true;
    }

    if (s.op == "column") {
        if (!need(2))
            return true;
        int column = int(number(a[0]));
        int offset = std::atoi(a[1].c_str());
        issue(true, 0x2014, uint32_t(column), 1u << kOk, "column address");
        issue(true, 0x2018, uint32_t(offset) & 0x3FF, 1u << kOk, "column offset");
        shadow_.correction.column_offset[size_t(column)] = offset;
        return true;
    }

    if (s.op == "defect") {
        if (!need(2))
            return true;
        Defect d;
        d.line = int(number(a[0]));
        d.column = int(number(a[1]));
        uint32_t index = uint32_t(shadow_.correction.defects.size());
        issue(true, 0x200C, index, 1u << kOk, "defect address");
        issue(true, 0x2010, uint32_t(d.line) << 16 | uint32_t(d.column), 1u << kOk, "defect entry");
        shadow_.correction.defects.push_back(d);
        return true;
    }

    if (s.op == "region") {
        if (!need(6))
            return true;
        int r = int(number(a[0]));
        const RegionField fields[5] = {RegionField::x, RegionField::y, RegionField::width, RegionField::height,
                                       RegionField::enable};
        for (int f = 0; f < 5; ++f) {
            uint32_t value = number(a[size_t(f) + 1]);
            std::string refusal = region_write_refusal(shadow_.regions, r, fields[f], value);
            uint16_t address = uint16_t(0x3100 + 0x20 * r + 4 * f);
            Access& access = issue(true, address, value, refusal.empty() ? 1u << kOk : 1u << kError,
                                   "region " + std::to_string(r) + (refusal.empty() ? "" : " (refused: " + refusal + ")"));
            (void)access;
            write_region(shadow_.regions, r, fields[f], value);
        }
        return true;
    }

    if (s.op == "read_region") {
        if (!need(1))
            return true;
        int r = int(number(a[0]));
        const Region& g = shadow_.regions[size_t(r)];
        uint32_t values[5] = {uint32_t(g.x), uint32_t(g.y), uint32_t(g.width), uint32_t(g.height), g.enable ? 1u : 0u};
        for (int f = 0; f < 5; ++f) {
            Access& access = issue(false, uint16_t(0x3100 + 0x20 * r + 4 * f), 0, 1u << kOk,
                                   "region " + std::to_string(r) + " readback");
            access.check_data = true;
            access.expect_data = values[f];
        }
        return true;
    }

    if (s.op == "frame") {
        if (!need(1))
            return true;
        int count = a.size() > 1 && std::isdigit(static_cast<unsigned char>(a[1][0])) ? int(number(a[1])) : 1;
        FrameShape shape;
        for (size_t i = 1; i < a.size(); ++i) {
            if (a[i] == "lossy")
                shape.lossy = true;
            else if (a[i] == "bad_line")
                shape.bad_line = true;
            else if (a[i] == "no_end")
                shape.no_end = true;
            else if (a[i].rfind("gap=", 0) == 0)
                shape.gap = int(number(a[i].substr(4)));
            else if (i > 1 || !std::isdigit(static_cast<unsigned char>(a[i][0]))) {
                step_error("unknown frame option " + a[i]);
                return true;
            }
        }
        for (int i = 0; i < count; ++i)
            send_frame(int(number(a[0])), shape);
        return true;
    }

    if (s.op == "pixels") {
        if (!need(1))
            return true;
        if (a[0] == "random") {
            flat_pixel_ = -1;
            pixel_low_ = a.size() > 2 ? int(number(a[1])) : 0;
            pixel_high_ = a.size() > 2 ? int(number(a[2])) : 1023;
            if (pixel_low_ > pixel_high_ || pixel_high_ > 1023) {
                pixel_low_ = 0;
                pixel_high_ = 1023;
                step_error("a pixel is 0 to 1023");
            }
            return true;
        }
        uint32_t value = number(a[0]);
        if (value > 1023) {
            step_error("a pixel is 0 to 1023");
            return true;
        }
        flat_pixel_ = int(value);
        return true;
    }

    // pixel_words FIRST LAST V: every lane holds V at pixel words FIRST to LAST of every line
    if (s.op == "pixel_words") {
        if (!a.empty() && a[0] == "off") {
            fill_first_ = fill_last_ = -1;
            return true;
        }
        if (!need(3))
            return true;
        int first = int(number(a[0])), last = int(number(a[1]));
        if (first > last || last > 255 || number(a[2]) > 1023) {
            step_error("pixel words are 0 to 255 and hold 0 to 1023");
            return true;
        }
        fill_first_ = first;
        fill_last_ = last;
        fill_value_ = uint16_t(number(a[2]));
        return true;
    }

    // pixel_syncs one|every COUNT [word=W] [code=C]: sync sequences formed by pixel words in every line
    if (s.op == "pixel_syncs") {
        if (!a.empty() && a[0] == "off") {
            pixel_syncs_ = 0;
            return true;
        }
        if (!need(2))
            return true;
        int count = int(number(a[1]));
        int word = -1, code = -1;
        for (size_t i = 2; i < a.size(); ++i) {
            if (a[i].rfind("word=", 0) == 0)
                word = int(number(a[i].substr(5)));
            else if (a[i].rfind("code=", 0) == 0)
                code = int(number(a[i].substr(5)));
        }
        if ((a[0] != "one" && a[0] != "every") || count < 1 || count > 16 || (word >= 0 && (count != 1 || word > 251)) ||
            code > 0x3FF) {
            step_error("needs one or every, 1 to 16 sequences, one at a word from 0 to 251");
            return true;
        }
        pixel_syncs_ = count;
        pixel_syncs_every_lane_ = a[0] == "every";
        pixel_sync_word_ = word;
        pixel_sync_code_ = code;
        return true;
    }

    // pixel_sync_pairs LOW HIGH FILL: a line start at a drawn word of every line, its line end in the next
    if (s.op == "pixel_sync_pairs") {
        if (!a.empty() && a[0] == "off") {
            pairs_ = false;
            pair_offsets_.fill(0);
            return true;
        }
        if (!need(3))
            return true;
        int low = int(number(a[0])), high = int(number(a[1]));
        int gap = std::max(8 + timing_.frame_blanking, 4 + timing_.line_blanking);
        if (low > high || high > 251 || low < gap || number(a[2]) > 1023) {
            step_error("the line start is at a word from " + std::to_string(gap) + " to 251 and the fill is 0 to 1023");
            return true;
        }
        if (low != pair_low_ || high != pair_high_)
            pair_word_ = std::uniform_int_distribution<int>(low, high)(random_);
        pairs_ = true;
        pair_low_ = low;
        pair_high_ = high;
        pair_fill_ = uint16_t(number(a[2]));
        note("line starts at pixel word %d, line ends at word %d", pair_word_, pair_word_ - 4 - timing_.line_blanking);
        return true;
    }

    // lane_words LINE LANE WORD V ...: the next frame queued holds these pixel words
    if (s.op == "lane_words") {
        if (!need(4))
            return true;
        PlacedWords p;
        p.line = int(number(a[0]));
        p.lane = int(number(a[1]));
        p.word = int(number(a[2]));
        for (size_t i = 3; i < a.size(); ++i)
            p.values.push_back(uint16_t(number(a[i]) & 0x3FF));
        if (p.line > 2047 || p.lane > 7 || p.word + int(p.values.size()) > 256) {
            step_error("words outside the line");
            return true;
        }
        placed_words_.push_back(p);
        return true;
    }

    // the writer's beat take held low from its next good frame end, inside the design
    if (s.op == "writer_stall") {
        if (!need(1))
            return true;
        if (!monitors_) {
            step_error("not run on the netlist, which has no writer to hold");
            return true;
        }
        knobs_[kWriterStall] = number(a[0]);
        knobs_[kWriterStalls] += 1;
        note("writer held for %u ns from its next frame end", number(a[0]));
        return true;
    }

    if (s.op == "wait_us") {
        if (!need(1))
            return true;
        return now_ - step_start_ >= real(a[0]) * 1000.0;
    }

    if (s.op == "wait_lines") {
        if (!need(1))
            return true;
        if (step_phase_ == 0) {
            step_phase_ = 1;
            step_value_ = double(sensor_->pending_words());
            return false;
        }
        double words = double(number(a[0])) * (264 + timing_.line_blanking);
        return step_value_ - double(sensor_->pending_words()) >= words;
    }

    if (s.op == "wait_idle" || s.op == "wait_images") {
        double limit = a.empty() ? 2000.0 : real(a[0]);
        bool idle = sensor_->pending_words() == 0 && accesses_settled() && images_done();
        if (idle)
            return true;
        if (now_ - step_start_ > limit * 1000.0) {
            step_error("not idle after " + std::to_string(int(limit)) + " us");
            return true;
        }
        return false;
    }

    if (s.op == "reset") {
        if (!need(1))
            return true;
        int domain = -1;
        for (int d = 0; d < 5; ++d)
            if (a[0] == kDomainNames[d])
                domain = d;
        if (domain < 0) {
            step_error("unknown domain " + a[0]);
            return true;
        }

        // A soft reset is shorter than one message, so the probes queued behind the
        // reset write reach the master in the first symbols after it sees the reset end.
        static const uint16_t probe_address[5] = {0x1000, 0x2004, 0x3004, 0x4014, 0x5000};
        static const uint32_t probe_value[5] = {1, 0, 0, 0x88B5, 0xFF};
        if (step_phase_ == 0) {
            Access& w = issue(true, 0x000C, 1u << domain, 1u << kOk, std::string("reset ") + kDomainNames[domain]);
            w.may_lose = domain >= 3;
            for (int i = 0; i < 2; ++i) {
                Access& p = issue(false, probe_address[domain], 0, (1u << kOk) | (1u << kInReset),
                                  std::string("probe after ") + kDomainNames[domain] + " reset");
                p.check_data = domain != 2;
                p.expect_data = probe_value[domain];
                p.probe_domain = domain;
                p.may_lose = domain >= 3 && i == 0;
            }
            master_reset_start_[size_t(domain)] = -1;
            master_reset_end_[size_t(domain)] = -1;
            if (domain == 3 || domain == 4)
                ++expected_epoch_;
            if (domain == 4)
                ++link_resets_;
            step_phase_ = 1;
            return false;
        }
        if (!accesses_settled() && now_ - step_start_ < 100000.0)
            return false;

        double begin = master_reset_start_[size_t(domain)];
        double end = master_reset_end_[size_t(domain)];
        if (begin < 0 || end < 0) {
            step_error("the master never saw the reset");
            return true;
        }
        bool first_after = true;
        for (Access& p : accesses_) {
            if (p.probe_domain != domain || p.probe_seen)
                continue;
            p.probe_seen = true;
            double cycles = (p.arrival - end) / kUplinkCycle;
            bool inside = p.arrival >= 0 && p.arrival < end;
            char text[160];
            std::snprintf(text, sizeof text, "reached the master %.1f uplink cycles after it saw the reset end, status %d",
                          cycles, p.answers ? p.status : -1);
            note("%s reset, tag %d %s", kDomainNames[domain], p.tag, text);
            if (p.answers == 0 && p.may_lose && inside)
                continue;
            if (inside) {
                check(p.answers == 1 && p.status == kInReset,
                      std::string("access inside the ") + kDomainNames[domain] + " reset", text);
            } else {
                std::string name = std::string(first_after ? "first access" : "access") + " after the " +
                                   kDomainNames[domain] + " reset served normally";
                check(p.arrival >= 0 && p.answers == 1 && p.status == kOk, name, text);
                first_after = false;
            }
        }
        return true;
    }

    if (s.op == "bad_crc") {
        std::vector<uint8_t> payload{0x55, 0x00, 0x08, 0x12, 0x34, 0x56, 0x78};
        uplink_.message(UplinkEncoder::kRegisterWrite, payload, true);
        message_owners_.push_back(-1);
        return true;
    }

    if (s.op == "code_error") {
        int count = a.empty() ? 1 : int(number(a[0]));
        for (int i = 0; i < count; ++i)
            uplink_.code_error();
        return true;
    }

    if (s.op == "trigger") {
        if (!a.empty())
            trigger_delay_ = int(number(a[0]));
        uplink_.trigger();
        return true;
    }

    if (s.op == "sensor_clock") {
        if (!need(1))
            return true;
        bool stop = a[0] == "stop";
        knobs_[kSensorClockStop] = stop;
        if (stop) {
            // the sensor loses what it had queued
            clock_stopped_ = now_;
            sensor_ = std::make_unique<SensorEncoder>(timing_);
        }
        return true;
    }

    if (s.op == "oscillator_stop") {
        if (!need(1))
            return true;
        if (step_phase_ == 0) {
            knobs_[kOscillatorStop] = 1;
            sampling_.excuse_loss();
            // a command cut by the uplink domain reset raises no event
            flash_events_due_.clear();
            flash_event_tasks_.clear();
            // Every domain resets, and the packet and link domains leave their resets apart,
            // so the flush may open one epoch or two.
            reset_windows_.push_back({kUplinkDomain, now_, now_ + real(a[0]) * 1000.0});
            triggers_received_ = 0;
            time_messages_.clear();
            ++expected_epoch_;
            ++epoch_slack_;
            ++link_resets_;
            step_phase_ = 1;
            return false;
        }
        if (now_ - step_start_ < real(a[0]) * 1000.0)
            return false;
        knobs_[kOscillatorStop] = 0;
        return true;
    }

    if (s.op == "expect_event") {
        if (!need(2))
            return true;
        int code = int(number(a[0]));
        int low = int(number(a[1]));
        int high = a.size() > 2 && a[2].find('=') == std::string::npos ? int(number(a[2])) : 1 << 30;
        bool filter = false;
        bool first = std::find(a.begin(), a.end(), "first") != a.end();
        int alignment = std::find(a.begin(), a.end(), "not_aligned") != a.end() ? 0
                        : std::find(a.begin(), a.end(), "aligned") != a.end() ? 1 : -1;
        uint32_t argument = 0, mask = 0xFFFFFFFF;
        for (const std::string& option : a) {
            if (option.rfind("arg=", 0) == 0) {
                filter = true;
                argument = number(option.substr(4));
            } else if (option.rfind("mask=", 0) == 0) {
                mask = number(option.substr(5));
            }
        }
        int seen = 0;
        for (const EventRecord& e : grabber_->events())
            seen += e.code == code && (!filter || (e.argument & mask) == (argument & mask)) && (!first || e.sequence == 0) &&
                    (alignment < 0 || alignment != (e.event_flags >> not_aligned_bit_ & 1));
        char text[96];
        std::snprintf(text, sizeof text, "%d seen, expected %d to %d", seen, low, high);
        char name[80];
        if (filter)
            std::snprintf(name, sizeof name, "event 0x%02X argument 0x%X under 0x%X%s", code, argument, mask,
                          first ? " first in its epoch" : "");
        else
            std::snprintf(name, sizeof name, "event 0x%02X%s%s", code, first ? " first in its epoch" : "",
                          alignment == 0 ? " not aligned" : alignment == 1 ? " aligned" : "");
        check(seen >= low && seen <= high, name, text);
        return true;
    }

    if (s.op == "expect_trigger_spread") {
        double limit = a.empty() ? 3.33 : real(a[0]);
        double low = 1e30, high = -1e30;
        for (const auto& l : latencies_) {
            double latency = l.second - l.first;
            low = std::min(low, latency);
            high = std::max(high, latency);
        }
        char text[128];
        std::snprintf(text, sizeof text, "%zu triggers, latency %.2f to %.2f ns", latencies_.size(), low, high);
        check(!latencies_.empty() && high - low < limit, "trigger to exposure latency spread", text);
        return true;
    }

    if (s.op == "expect_spi") {
        if (!need(1))
            return true;
        uint32_t word = number(a[0]);
        bool seen = std::find(spi_words_.begin(), spi_words_.end(), int(word)) != spi_words_.end();
        check(seen, "SPI word at the sensor", seen ? "" : "not seen");
        return true;
    }

    if (s.op == "expect_i2c") {
        check(!i2c_bytes_.empty(), "I2C bytes at the devices", std::to_string(i2c_bytes_.size()) + " bytes");
        return true;
    }

    if (s.op == "error_response") {
        // a read of the given window must end with an error status within the bound
        if (!need(2))
            return true;
        if (step_phase_ == 0) {
            issue(false, uint16_t(number(a[0])), 0, (1u << kInReset) | (1u << kTimeout), "stopped clock read");
            step_phase_ = 1;
            step_value_ = double(accesses_.size() - 1);
            return false;
        }
        Access& x = accesses_[size_t(step_value_)];
        if (x.open && now_ - step_start_ < real(a[1]) * 1000.0)
            return false;
        check(!x.open && x.answers == 1, "error acknowledge within " + a[1] + " us",
              x.open ? "none" : "after " + std::to_string(int(now_ - step_start_)) + " ns");
        return true;
    }

    // frames/s, tolerance in percent (0.5 by default), completion intervals (3 by default)
    if (s.op == "expect_rate") {
        if (need(1))
            rate_checks_.push_back(s);
        return true;
    }

    if (s.op == "corrupt_reference") {
        corrupt_reference_ = true;
        return true;
    }

    if (s.op == "corrupt_link") {
        if (need(1))
            corrupt_link_ = int(number(a[0]));
        return true;
    }

    if (s.op == "wait_acks" || s.op == "finish") {
        double limit = a.empty() ? 200.0 : real(a[0]);
        return accesses_settled() || now_ - step_start_ > limit * 1000.0;
    }

    step_error("unknown step");
    return true;
}

void Scenario::advance() {
    while (!finished_ && step_index_ < steps_.size()) {
        const Step& s = steps_[step_index_];
        if (!run_step(s))
            break;
        ++step_index_;
        step_start_ = now_;
        step_phase_ = 0;
        step_value_ = 0;
        if (verbose_ && step_index_ < steps_.size())
            note("step %s (line %d)", steps_[step_index_].op.c_str(), steps_[step_index_].line);
    }
}

// The grabber reports block lock on the uplink at least every 10 us. A loss of
// block lock or a lost frame is reported in the next message as unlocked, even
// when the link has locked again.
void Scenario::send_status() {
    for (int k = 0; k < 8; ++k) {
        uint64_t losses = grabber_->link_faults(k);
        if (losses != lock_losses_[k]) {
            lock_lost_ = uint8_t(lock_lost_ | 1 << k);
            lock_losses_[k] = losses;
        }
    }
    if (now_ < next_status_ || now_ <= 2000.0)
        return;
    next_status_ = now_ + status_period_;
    if (status_held_)
        return;
    reported_mask_ = uint8_t(grabber_->block_lock_mask() & ~lock_lost_);
    lock_lost_ = 0;
    uplink_.link_status(reported_mask_);
    message_owners_.push_back(-1);
}

int Scenario::tick(double now) {
    now_ = now;
    take_acknowledges();
    take_images();

    send_status();

    // TX_FAULT rises some time after the transmitter stops
    for (int k = 0; k < 8; ++k)
        if (fault_due_[k] >= 0 && now_ >= fault_due_[k]) {
            knobs_[kSfpTxFault] = double(int(knobs_[kSfpTxFault]) | 1 << k);
            fault_due_[k] = -1;
            note("TX_FAULT %d raised", k);
        }

    if (uplink_held_ && now_ >= uplink_start_) {
        uplink_held_ = false;
        uplink_mended_ = now_;
        note("grabber starts sending on the uplink");
    }

    while (!frames_due_.empty() && now_ >= frames_due_.front()) {
        frames_due_.pop_front();
        send_frame(trigger_lines_, false, false);
    }
    feed_stream();
    frames_started();

    flash_tick();
    advance();

    if (step_index_ >= steps_.size()) {
        finish();
        return 1;
    }
    if (now_ > timeout_) {
        step_error("time-out at " + std::to_string(int(now_ / 1000.0)) + " us");
        finish();
        return 1;
    }
    return 0;
}

// pins

int Scenario::sensor_bits() {
    return sensor_->next_bits();
}

int Scenario::uplink_bit(double now, double nominal) {
    if (uplink_bits_ % 10 == 0) {
        symbol_start_ = now;
        symbol_bit_ = uint64_t(uplink_bits_);
        last_symbol_nominal_ = symbol_nominal_;
        symbol_nominal_ = nominal;
    }
    bool dark = uplink_cut_ || uplink_held_;
    int bit = uplink_.next_bit();
    uplink_code_ = uint16_t(uplink_code_ | (bit & 1) << (uplink_bits_ % 10));
    if (++uplink_bits_ % 10 == 0) {
        Decoded8b10b d = decode_8b10b(uplink_code_, uplink_disparity_);
        uplink_code_ = 0;
        if (d.control && d.value == kK29_7 && !message_owners_.empty()) {
            int owner = message_owners_.front();
            message_owners_.pop_front();
            if (owner >= 0)
                accesses_[size_t(owner)].message_end = now;
        }
        if (d.control && d.value == kK28_4) {
            trigger_times_.push_back(symbol_start_);
            TriggerRecord t;
            t.nominal = symbol_nominal_;
            t.pin = symbol_start_;
            t.cut = dark;
            t.received = dark ? 0 : ++triggers_received_;
            t.group = latency_group_;
            t.bit = symbol_bit_;
            t.latency_bits = 20 + 5 * int(shadow_.trigger_delay) + shadow_.residue;
            triggers_.push_back(t);
        }
        // the time base takes the last time message at the marker's first bit
        if (d.control && d.value == kK28_3 && !dark && !time_messages_.empty()) {
            TimeSet set;
            set.marker_bit = symbol_bit_;
            set.marker = symbol_nominal_;
            set.value = time_messages_.back();
            set.correction = shadow_.delay_correction;
            time_messages_.clear();
            time_sets_.push_back(set);
            note("time marker, time base set to %llu ns plus %d ns", (unsigned long long)set.value, set.correction);
        }
    }
    return dark ? 0 : bit;
}

void Scenario::link_bits(int bits) {
    if (corrupt_link_ >= 0) {
        bits ^= 1 << corrupt_link_;
        corrupt_link_ = -1;
    }
    // the bit counts from the first bit of the block after the start block
    if (bit_error_link_ >= 0) {
        if (!grabber_->in_frame(bit_error_link_)) {
            bit_error_count_ = 0;
        } else if (bit_error_count_++ == bit_error_offset_) {
            bits ^= 1 << bit_error_link_;
            ++bit_errors_[bit_error_link_];
            note("bit error on link %d, bit %d of the frame's first data block", bit_error_link_, bit_error_offset_);
            bit_error_link_ = -1;
        }
    }
    bits &= ~int(fiber_cut_);
    for (int k = 0; k < 8; ++k)
        grabber_->feed_bit(k, bits >> k & 1);
    link_bits_total_ += 8;
}

void Scenario::unit_request(int domain, int in_reset, double now) {
    if (in_reset) {
        ++transfers_in_reset_[domain];
        note("register request into the %s domain while it is in reset", kDomainNames[domain]);
    }
    (void)now;
}

void Scenario::master_request(double now, int tag) {
    // The tag names the access, because a message lost on a dark uplink or in an uplink domain
    // reset never reaches the master. Tags are reused, so the newest access with it is taken.
    for (auto it = accesses_.rbegin(); it != accesses_.rend(); ++it) {
        Access& a = *it;
        if (a.tag == tag && a.arrival < 0 && a.message_end >= 0) {
            a.arrival = now;
            double delay = now - a.message_end;
            if (pipeline_delay_ < 0 || delay < pipeline_delay_)
                pipeline_delay_ = delay;
            return;
        }
    }
}

void Scenario::master_reset(int domain, int level, double now) {
    if (level) {
        master_reset_start_[size_t(domain)] = now;
        reset_windows_.push_back({domain, now, -1.0});
    } else {
        master_reset_end_[size_t(domain)] = now;
        for (auto w = reset_windows_.rbegin(); w != reset_windows_.rend(); ++w)
            if (w->domain == domain && w->end < 0) {
                w->end = now;
                break;
            }
    }
}

void Scenario::exposure(double now) {
    exposure_times_.push_back(now);
    sampling_.request_rise(now);

    // A request belongs to the oldest trigger without one in the 6 us before it, because a
    // trigger can follow the one that made the request before the request rises.
    for (TriggerRecord& t : triggers_)
        if (t.sample < 0 && !t.cut && t.nominal > now - 6000.0 && t.nominal < now) {
            t.sample = int(sampling_.samples().size() - 1);
            break;
        }
    // the trigger of a request is the oldest one without a request whose latency ends within
    // 1 us of the rise
    RequestRecord r;
    r.rise = now;
    r.width = shadow_.exposure_width;
    for (size_t i = 0; i < triggers_.size(); ++i) {
        TriggerRecord& t = triggers_[i];
        if (!t.requested && !t.cut && std::fabs(t.nominal + kUplinkCycle * t.latency_bits - now) < 1000.0) {
            t.requested = true;
            r.trigger = int(i);
            break;
        }
    }
    if (r.trigger < 0)
        note("request with no trigger of a matching latency");
    requests_.push_back(r);
    if (!trigger_times_.empty()) {
        latencies_.push_back({trigger_times_.back(), now});
        note("exposure %.2f ns after its trigger symbol", now - trigger_times_.back());
    }
}

// in trigger mode the sensor starts a frame a set delay after each request ends
void Scenario::exposure_fall(double now) {
    sampling_.request_fall(now);
    if (!requests_.empty() && requests_.back().fall < 0)
        requests_.back().fall = now;
    if (trigger_lines_ > 0)
        frames_due_.push_back(now + trigger_frame_delay_);
}

// The reference phase is taken against the nominal symbol boundaries at the uplink pin,
// modulo one reference period, because a symbol spans two of them.
void Scenario::reference_edge(double now, int sensor_in_reset) {
    sensor_in_reset_ = sensor_in_reset != 0;
    sampling_.hold_in_reset(sensor_in_reset_);
    int losses = sampling_.losses();
    bool locked = sampling_.locked();
    sampling_.reference_edge(now);
    if (sampling_.losses() != losses)
        note("sensor lost its clock, %s", sampling_.loss_reasons().back().c_str());
    if (!locked && sampling_.locked())
        note("sensor clock locked to the reference, period %.4f ns, sampling offset %.3f ns, edge %d of %d at the "
             "reference edge", sampling_.period(), sampling_.offset(), sampling_.start_edge(),
             sampling_.figures().multiplier);
    double symbol = symbol_nominal_ <= now ? symbol_nominal_ : last_symbol_nominal_;
    if (symbol < 0)
        return;
    double phase = std::fmod(now - symbol, 40.0);
    if (phase < 0)
        phase += 40.0;
    reference_phases_.push_back({now, phase});

    // a moving reference is logged at most every 50 us
    if (std::fabs(circular(phase, phase_logged_)) > 2.0 && now - phase_logged_time_ > 50000.0) {
        note("reference phase %.3f ns to the symbol grid", phase);
        phase_logged_ = phase;
        phase_logged_time_ = now;
    }
}

uint32_t Scenario::sram_access(int port, bool write, uint32_t address, uint32_t data) {
    std::vector<uint32_t>& m = memory_[size_t(port)];
    if (write) {
        ++sram_writes_[port];
        m[address & 0x1FFFFF] = data;
        return 0;
    }
    ++sram_reads_[port];
    return m[address & 0x1FFFFF];
}

void Scenario::store_error(const char* text) {
    if (store_errors_[text]++ < 3)
        note("frame store: %s", text);
}

void Scenario::sram_error(int port, const char* text) {
    ++sram_errors_[port];
    if (sram_error_kinds_[size_t(port)][text]++ < 3)
        note("SRAM %c: %s", 'A' + port, text);
}

}

extern "C" {

int tb_start(const char* path) { return scenario.start(path); }
int tb_tick(double now) { return scenario.tick(now); }
double tb_knob(int which) { return scenario.knob(which); }
int tb_sensor_bits() { return scenario.sensor_bits(); }
int tb_uplink_bit(double now, double nominal) { return scenario.uplink_bit(now, nominal); }
void tb_link_bits(int bits) { scenario.link_bits(bits); }
void tb_unit_request(int domain, int in_reset, double now) { scenario.unit_request(domain, in_reset, now); }
void tb_master_request(double now, int tag) { scenario.master_request(now, tag); }
void tb_master_reset(int domain, int level, double now) { scenario.master_reset(domain, level, now); }
void tb_exposure(double now) { scenario.exposure(now); }
void tb_exposure_fall(double now) { scenario.exposure_fall(now); }
void tb_reference_edge(double now, int sensor_in_reset) { scenario.reference_edge(now, sensor_in_reset); }
void tb_latency_file(const char* path) { scenario.latency_file(path); }
void tb_spi_word(int word) { scenario.spi_word(word); }
void tb_i2c_byte(int value, int) { scenario.i2c_byte(value); }
unsigned tb_sram_access(int port, int write, unsigned address, unsigned data) {
    return scenario.sram_access(port, write != 0, address, data);
}
void tb_sram_error(int port, const char* text) { scenario.sram_error(port, text); }
void tb_store_error(const char* text) { scenario.store_error(text); }
void tb_design_monitors(int present) { scenario.design_monitors(present != 0); }
void tb_sensor_control_write(double now) { scenario.sensor_control_write(now); }
int tb_failed() { return scenario.failed() ? 1 : 0; }
void tb_reboot_pin(int level, double now) { scenario.reboot_pin(level, now); }
void tb_flash_reset(int level, double now) { scenario.flash_reset(level, now); }
void tb_flash_parameters(int reboot_wait, int reboot_pulse, int divider, int program_timeout, int erase_timeout,
                         int key_timeout) {
    scenario.flash_parameters(reboot_wait, reboot_pulse, divider, program_timeout, erase_timeout, key_timeout);
}
void tb_packet_word(int source, int link, int beat, long long data, double now) {
    scenario.packet_word(source, link, beat, uint64_t(data), now);
}
void tb_links_up(int mask, double now) { scenario.links_up(mask, now); }
void tb_buffer_overwrite(int link, int occupancy, double now) { scenario.buffer_overwrite(link, occupancy, now); }

}
