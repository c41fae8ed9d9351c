#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <vector>

// Sensor figures are assumptions, not datasheet values.
struct SensorFigures {
    int multiplier = 12;
    double nominal_period = 40.0;
    double sampling_offset = 0.0;
    double offset_variation = 0.5;
    double reference_flight = 0.0;
    double request_flight = 0.0;
    double step_limit = 0.3;
    double window = 20000.0;
    double window_ppm = 250.0;
    double loop_gain = 0.25;
};

struct SensorSample {
    double request = 0;
    double edge = -1;
    double margin = -1;
    double fall = -1;
    int edge_index = 0;
    bool lost = false;
    bool resolved = false;
};

struct ReferencePoint {
    double time = 0;
    double phase = 0;
};

class SensorSampling {
public:
    void configure(const SensorFigures& figures, uint32_t seed);
    const SensorFigures& figures() const { return figures_; }
    double offset() const { return offset_; }
    int start_edge() const { return start_edge_; }

    void reference_edge(double time);
    void request_rise(double time);
    void request_fall(double time);
    void excuse_loss() { excused_ = true; }
    void hold_in_reset(bool held) { in_reset_ = held; }

    bool locked() const { return locked_; }
    int losses() const { return losses_; }
    int excused_losses() const { return excused_losses_; }
    const std::vector<std::string>& loss_reasons() const { return loss_reasons_; }
    const std::vector<SensorSample>& samples() const { return samples_; }
    double largest_step() const { return largest_step_; }
    double largest_ppm() const { return largest_ppm_; }
    double largest_ppm_time() const { return largest_ppm_time_; }
    uint64_t steps() const { return steps_; }
    double last_edge() const { return last_edge_; }
    double period() const { return period_; }

private:
    struct Grid {
        double base = 0;
        double period = 0;
    };

    void lose(double time, const std::string& reason);
    void resolve();

    SensorFigures figures_;
    double offset_ = 0;
    int start_edge_ = 0;

    // reference acquisition and loop
    bool locked_ = false;
    bool excused_ = false;
    bool in_reset_ = false;
    int steady_edges_ = 0;
    double last_edge_ = -1;
    double estimate_ = 0;
    double period_ = 0;
    double frequency_ = 0;
    std::deque<double> window_edges_;
    std::deque<Grid> grids_;

    // tracking monitors
    int losses_ = 0;
    int excused_losses_ = 0;
    std::vector<std::string> loss_reasons_;
    double largest_step_ = 0;
    double largest_ppm_ = 0;
    double largest_ppm_time_ = -1;
    uint64_t steps_ = 0;

    std::vector<SensorSample> samples_;
};
