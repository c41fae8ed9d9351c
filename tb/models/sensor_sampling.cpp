#include "sensor_sampling.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <random>

void SensorSampling::configure(const SensorFigures& figures, uint32_t seed) {
    figures_ = figures;
    std::mt19937 random(seed ^ 0x5E750Bu);
    std::uniform_real_distribution<double> spread(-figures.offset_variation, figures.offset_variation);
    offset_ = figures.sampling_offset + spread(random);
    start_edge_ = int(random() % uint32_t(figures.multiplier));
}

void SensorSampling::lose(double time, const std::string& reason) {
    locked_ = false;
    steady_edges_ = 0;
    char text[160];
    std::snprintf(text, sizeof text, "%.3f us: %s", time / 1000.0, reason.c_str());
    if (excused_ || in_reset_) {
        ++excused_losses_;
    } else {
        ++losses_;
        loss_reasons_.push_back(text);
    }
    for (SensorSample& s : samples_)
        if (!s.resolved) {
            s.resolved = true;
            s.lost = true;
        }
    grids_.clear();
    window_edges_.clear();
}

void SensorSampling::reference_edge(double time) {
    double interval = last_edge_ >= 0 ? time - last_edge_ : 0;
    last_edge_ = time;
    double nominal = figures_.nominal_period;

    // acquire after 100 periods within 1% of the nominal period
    if (!locked_) {
        if (interval > 0.99 * nominal && interval < 1.01 * nominal)
            ++steady_edges_;
        else
            steady_edges_ = 0;
        if (steady_edges_ < 100)
            return;
        locked_ = true;
        excused_ = false;
        estimate_ = time;
        period_ = interval;
        window_edges_.assign(1, time);
        grids_.clear();
        grids_.push_back({time + figures_.reference_flight + offset_, period_});
        return;
    }

    // a change of one period beyond a step is a jump
    double step = interval - period_;
    if (std::fabs(step) > 0.1)
        ++steps_;
    largest_step_ = std::max(largest_step_, std::fabs(step));
    if (std::fabs(step) > figures_.step_limit) {
        char text[96];
        std::snprintf(text, sizeof text, "reference moved %.3f ns in one period", step);
        lose(time, text);
        return;
    }

    // frequency over the window against the nominal reference
    window_edges_.push_back(time);
    while (window_edges_.size() > 2 && time - window_edges_[1] >= figures_.window)
        window_edges_.pop_front();
    if (time - window_edges_.front() >= figures_.window) {
        double periods = double(window_edges_.size() - 1);
        double ppm = ((time - window_edges_.front()) / (periods * nominal) - 1.0) * 1e6;
        if (std::fabs(ppm) > largest_ppm_) {
            largest_ppm_ = std::fabs(ppm);
            largest_ppm_time_ = time;
        }
        if (std::fabs(ppm) > figures_.window_ppm) {
            char text[96];
            std::snprintf(text, sizeof text, "reference %.0f ppm from 25 MHz over %.0f us", ppm,
                          figures_.window / 1000.0);
            lose(time, text);
            return;
        }
    }

    // second-order loop, critically damped
    double predicted = estimate_ + period_;
    double error = time - predicted;
    estimate_ = predicted + figures_.loop_gain * error;
    period_ += figures_.loop_gain * figures_.loop_gain / 4.0 * error;

    grids_.push_back({estimate_ + figures_.reference_flight + offset_, period_});
    while (grids_.size() > 8)
        grids_.pop_front();
    resolve();
}

void SensorSampling::request_rise(double time) {
    SensorSample s;
    s.request = time;
    if (!locked_) {
        s.resolved = true;
        s.lost = true;
    }
    samples_.push_back(s);
    resolve();
}

void SensorSampling::request_fall(double time) {
    for (auto s = samples_.rbegin(); s != samples_.rend(); ++s)
        if (s->fall < 0) {
            s->fall = time;
            // a pulse that ended before its sampling edge was never seen
            if (s->resolved && !s->lost && time + figures_.request_flight <= s->edge)
                s->edge = -1;
            break;
        }
}

// The first edge at or after the request at the sensor pin sees it high. Each grid
// holds from its base to the next grid's base.
void SensorSampling::resolve() {
    if (grids_.empty())
        return;
    for (SensorSample& s : samples_) {
        if (s.resolved)
            continue;
        double request = s.request + figures_.request_flight;
        if (grids_.back().base <= request)
            return;
        size_t g = 0;
        while (g + 1 < grids_.size() && grids_[g + 1].base <= request)
            ++g;
        const Grid& grid = grids_[g];
        double spacing = grid.period / figures_.multiplier;
        double index = std::ceil((request - grid.base) / spacing);
        double edge = grid.base + index * spacing;
        if (g + 1 < grids_.size() && edge > grids_[g + 1].base) {
            edge = grids_[g + 1].base;
            index = 0;
        }
        s.edge = edge;
        s.margin = std::min(edge - request, request - (edge - spacing));
        s.edge_index = (int(index) % figures_.multiplier + figures_.multiplier + start_edge_) % figures_.multiplier;
        s.resolved = true;
        if (s.fall >= 0 && s.fall + figures_.request_flight <= edge)
            s.edge = -1;
    }
}
