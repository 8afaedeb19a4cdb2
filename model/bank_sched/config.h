// Run settings and measured figures of one model run
#pragma once

#include <cstdint>
#include <string>

constexpr int kPorts = 4;
constexpr int kStagesPerPort = 2;
constexpr int kStages = kPorts * kStagesPerPort;
constexpr int kWordsPerCell = 4;
constexpr int kCacheSize = 8;
constexpr int kDescriptors = 32;
constexpr int kSpliceFifo = 4;
constexpr int kHostRegisters = 3;
constexpr double kCorePeriodPs = 888.8;
constexpr double kRxPeriodPs = 2560.0;

// W of -1 never ages a word, so reads always win
constexpr int kNoWaitLimit = -1;

enum class PointerSet {
    counter,        // fresh counter, then the free list in FIFO order
    skewed,         // counter spent, free list starts with every pointer of start bank 0 to 3
    skewed_mod,     // the same by p mod N, whatever the placement
    circulating,    // freed pointers go straight back to the caches, from a skewed set of 40
};

// start bank of a pointer, the plan's p mod N or that plus the row group
enum class Placement {
    plain,
    hashed,
};

enum class RxPhase {
    random,     // each rx clock its own random phase
    equal,      // all four in lock step
    quarter,    // lock step, port k a quarter rx cycle behind port k - 1
};

struct RunConfig {
    std::string group;
    int banks = 8;
    int wait_limit = 8;
    Placement placement = Placement::plain;
    int frame_bytes = 64;
    int port_bytes[kPorts] = {0, 0, 0, 0};
    uint64_t seed = 1;
    int fifo_depth = 16;
    PointerSet pointers = PointerSet::counter;
    double host_ready_rate = 1.0;
    double ppm_spread = 0.0;
    RxPhase rx_phase = RxPhase::random;
    int64_t stall_period = 0;
    int64_t stall_cycles = 0;
    int64_t stall_start = 0;
    int active_ports = kPorts;
    int gap_beats = 0;
    int64_t warmup_cycles = 20000;
    int64_t measure_cycles = 200000;

    // a port_bytes entry of 0 takes frame_bytes
    int bytes_of(int port) const { return port_bytes[port] ? port_bytes[port] : frame_bytes; }
    bool mixed() const;
    bool stalled(int64_t cycle) const
    {
        return stall_period > 0 && cycle >= stall_start && (cycle - stall_start) % stall_period < stall_cycles;
    }
};

constexpr int kSkewWindow = 64;
constexpr int kLongSkewWindow = 256;

struct RunResult {
    int64_t frames_offered = 0;
    int64_t frames_delivered = 0;
    int64_t frames_overflow = 0;
    int64_t frames_drop_nobuf = 0;
    int64_t frames_cut_nobuf = 0;
    int64_t first_loss_cycle = -1;
    int64_t last_loss_cycle = -1;
    int peak_fifo[kPorts] = {0, 0, 0, 0};
    int64_t peak_fifo_cycle = 0;
    int64_t host_beats = 0;
    int64_t link_writes = 0;
    int64_t measured_cycles = 0;
    int longest_word_wait = 0;
    int longest_read_wait = 0;
    double latency_max_ns = 0.0;
    double latency_min_ns = 1e9;
    int64_t latency_frames = 0;
    int64_t free_list_pops = 0;

    // windows of kSkewWindow pops, by the most cells whose stripe covers one bank
    int skew_max_run = 0;
    int64_t skew_max_run_cycle = -1;
    int64_t skew_histogram[kSkewWindow + 1] = {};
    int long_skew_max = 0;
    int64_t last_skewed_cycle = -1;
    int64_t latest_loss_after_stall = -1;
    std::string check_failure;

    int64_t frames_lost() const { return frames_overflow + frames_drop_nobuf + frames_cut_nobuf; }
    int peak_fifo_max() const;
    int skew_max() const;
    int skew_percentile(double share) const;
};
