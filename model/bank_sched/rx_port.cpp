// MAC stream and rx FIFO of one port
#include "rx_port.h"

#include <algorithm>
#include <cmath>

void RxPort::init(int port, const RunConfig& config, Rng& rng)
{
    port_ = port;
    depth_ = config.fifo_depth;
    int bytes = config.bytes_of(port);
    frame_beats_ = (bytes + 31) / 32;
    last_bytes_ = bytes - 32 * (frame_beats_ - 1);
    gap_beats_ = config.gap_beats;
    active_ = port < config.active_ports;

    double ppm = (2.0 * rng.uniform() - 1.0) * config.ppm_spread;
    period_ps_ = kRxPeriodPs * (1.0 + ppm * 1e-6);
    phase_ps_ = rng.uniform() * period_ps_;
}

void RxPort::begin_phase(double start_ps, int bytes, double offset_ps)
{
    if (stop_frame_ != INT64_MAX)
        sequence_base_ += stop_frame_;
    frame_beats_ = (bytes + 31) / 32;
    last_bytes_ = bytes - 32 * (frame_beats_ - 1);
    phase_ps_ = start_ps + offset_ps;
    edge_ = 0;
    stop_frame_ = INT64_MAX;
    active_ = bytes > 0;
}

void RxPort::stop(double stop_ps)
{
    if (!active_) {
        stop_frame_ = 0;
        return;
    }
    int64_t span = frame_beats_ + gap_beats_;
    int64_t stop_edge = static_cast<int64_t>(std::ceil((stop_ps - phase_ps_) / period_ps_));
    stop_frame_ = std::max<int64_t>(0, (stop_edge + span - 1) / span);
}

void RxPort::advance(double until_ps, int64_t cycle, RunResult& result)
{
    while (phase_ps_ + edge_ * period_ps_ <= until_ps) {
        double now = phase_ps_ + edge_ * period_ps_;

        // read pointer through two rx flops
        while (!read_times_.empty() && read_times_.front() < now - 2.0 * period_ps_) {
            read_times_.pop_front();
            reads_seen_++;
        }
        bool space = writes_ - reads_seen_ < depth_;

        // beat launched by the MAC three edges earlier
        int64_t launch_edge = edge_ - 3;
        edge_++;
        if (!active_ || launch_edge < 0)
            continue;

        int64_t span = frame_beats_ + gap_beats_;
        int offset = static_cast<int>(launch_edge % span);
        bool present = offset < frame_beats_ && launch_edge / span < stop_frame_;

        RxEntry beat;
        beat.frame = sequence_base_ + launch_edge / span;
        beat.beat = offset;
        beat.start = offset == 0;
        beat.end = offset == frame_beats_ - 1;
        beat.bytes = beat.end ? last_bytes_ : 32;
        beat.write_ps = now;
        beat.launch_ps = now - 3.0 * period_ps_;

        if (present && beat.start)
            result.frames_offered++;

        // overflow close, carried by the next start beat if there is one
        if (close_pending_) {
            if (!space) {
                if (present && beat.start)
                    lose_frame(cycle, result);
                continue;
            }
            close_pending_ = false;
            if (present && beat.start) {
                beat.closes_open_frame = true;
                dropping_ = false;
                write(beat, cycle, result);
            } else {
                RxEntry closing;
                closing.end = true;
                closing.closes_open_frame = true;
                closing.write_ps = now;
                write(closing, cycle, result);
            }
            continue;
        }

        if (!present)
            continue;
        if (beat.start)
            dropping_ = false;
        if (dropping_)
            continue;

        if (!space) {
            lose_frame(cycle, result);
            dropping_ = true;
            close_pending_ = !beat.start;
            continue;
        }
        write(beat, cycle, result);
    }
}

void RxPort::write(const RxEntry& entry, int64_t cycle, RunResult& result)
{
    // write pointer through two core flops, read on the next edge
    entries_.push_back(entry);
    entries_.back().readable_cycle = static_cast<int64_t>(std::floor(entry.write_ps / kCorePeriodPs)) + 2;
    writes_++;
    int occupancy = static_cast<int>(writes_ - reads_seen_);
    if (occupancy > result.peak_fifo_max())
        result.peak_fifo_cycle = cycle;
    if (occupancy > result.peak_fifo[port_])
        result.peak_fifo[port_] = occupancy;
}

void RxPort::lose_frame(int64_t cycle, RunResult& result)
{
    result.frames_overflow++;
    if (result.first_loss_cycle < 0)
        result.first_loss_cycle = cycle;
    result.last_loss_cycle = cycle;
}

bool RxPort::readable(int64_t cycle) const
{
    return !entries_.empty() && cycle >= entries_.front().readable_cycle;
}

void RxPort::pop(double read_ps)
{
    entries_.pop_front();
    read_times_.push_back(read_ps);
}
