// MAC stream and rx FIFO of one port, timed on its own rx clock
#pragma once

#include <cstdint>
#include <deque>

#include "config.h"
#include "rng.h"

struct RxEntry {
    int64_t frame = -1;
    int beat = 0;
    int bytes = 0;
    bool start = false;
    bool end = false;
    bool closes_open_frame = false;
    double write_ps = 0.0;
    double launch_ps = 0.0;
    int64_t readable_cycle = 0;
};

class RxPort {
public:
    void init(int port, const RunConfig& config, Rng& rng);
    double phase_ps() const { return phase_ps_; }
    void set_phase(double phase_ps) { phase_ps_ = phase_ps; }

    // phases of a run: frames of one length from start_ps, none begun at or after stop_ps
    void begin_phase(double start_ps, int bytes, double offset_ps);
    void stop(double stop_ps);
    bool quiet() const { return entries_.empty() && !close_pending_; }

    // rx edges up to and including until_ps, with the write-side full check
    void advance(double until_ps, int64_t cycle, RunResult& result);

    // core side, after the two-flop synchronizer of the write pointer
    bool readable(int64_t cycle) const;
    RxEntry& head() { return entries_.front(); }
    void pop(double read_ps);

private:
    void write(const RxEntry& entry, int64_t cycle, RunResult& result);
    void lose_frame(int64_t cycle, RunResult& result);

    int port_ = 0;
    int depth_ = 16;
    int frame_beats_ = 2;
    int last_bytes_ = 32;
    int gap_beats_ = 0;
    bool active_ = true;
    double period_ps_ = kRxPeriodPs;
    double phase_ps_ = 0.0;
    int64_t edge_ = 0;
    int64_t sequence_base_ = 0;
    int64_t stop_frame_ = INT64_MAX;

    std::deque<RxEntry> entries_;
    std::deque<double> read_times_;
    int64_t writes_ = 0;
    int64_t reads_seen_ = 0;

    bool dropping_ = false;
    bool close_pending_ = false;
};
