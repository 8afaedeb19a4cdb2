// Run settings and measured figures of one model run
#pragma once

#include <cstdint>
#include <string>
#include <vector>

constexpr int kPorts = 4;
constexpr int kStagesPerPort = 2;
constexpr int kStages = kPorts * kStagesPerPort;
constexpr int kWordsPerCell = 4;
constexpr int kCacheSize = 8;
constexpr int kDescriptors = 32;
constexpr int kSpliceFifo = 4;
constexpr int kHostRegisters = 4;
constexpr int kPointerSpace = 1024;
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

// start bank of a pointer: p mod N, plus the row group or a scramble of it, plus or XOR every base-N digit of it,
// or XOR another scramble of the row group
enum class Placement {
    rtl,            // what top_cell_stage decodes at the run's bank count
    plain,
    hashed,
    scrambled,
    digits,
    digits_half,
    digits_xor,
    scrambled_xor,
};

// The RTL XORs a scramble of the row group in at eight banks and adds another at any other count.
inline Placement rtl_placement(int banks)
{
    return banks == 8 ? Placement::scrambled_xor : Placement::scrambled;
}

// the RTL's start bank before the scrambles
inline Placement earlier_placement(int banks)
{
    return banks == 8 ? Placement::digits_xor : Placement::hashed;
}

// staging credit loop, builder emit to the next emit on the same credit
enum class CreditLoop {
    four,   // cell_stage_free straight from retiring, stage_ready also on stage_free_q
    rtl6,   // the earlier RTL, cell_stage_free flopped in the top and again in stage_free_q
};

// which cache a free-list pop goes to
enum class FillOrder {
    round_robin,    // one pointer to each cache below eight in turn
    burst,          // stay on a cache until it is full, start one only at or below the low mark
};

// where a delivered chain joins the free list
enum class SpliceEnd {
    tail,
    head,
};

enum class RxPhase {
    random,     // each rx clock its own random phase
    equal,      // all four in lock step
    quarter,    // lock step, port k a quarter rx cycle behind port k - 1
};

// traffic of one phase of a run; a run of several phases idles until the host stream is quiet between them.
// A port of 0 bytes stays silent for the phase.
struct Phase {
    int port_bytes[kPorts] = {64, 64, 64, 64};
    int max_len = 1518;
    RxPhase rx_phase = RxPhase::random;
    int64_t cycles = 0;
};

struct RunConfig {
    std::string group;
    int banks = 8;
    int wait_limit = 7;
    Placement placement = Placement::rtl;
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
    CreditLoop credit_loop = CreditLoop::four;
    FillOrder fill_order = FillOrder::round_robin;
    int fill_low_mark = 4;
    SpliceEnd splice_end = SpliceEnd::tail;
    std::vector<Phase> phases;

    // a port_bytes entry of 0 takes frame_bytes
    int bytes_of(int port) const { return port_bytes[port] ? port_bytes[port] : frame_bytes; }
    Placement start_placement() const { return placement == Placement::rtl ? rtl_placement(banks) : placement; }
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
    int peak_frames_held = 0;
    int64_t stage_stays = 0;
    int64_t stage_stay_cycles = 0;
    int64_t aged_writes = 0;
    int64_t reads_blocked = 0;
    int64_t cycles_run = 0;

    // consecutive cells of a port in one start bank, in the measured part or the last phase
    int64_t cell_pairs = 0;
    int64_t same_start_pairs = 0;

    std::string check_failure;

    double mean_stage_stay() const { return stage_stays ? double(stage_stay_cycles) / stage_stays : 0.0; }

    int64_t frames_lost() const { return frames_overflow + frames_drop_nobuf + frames_cut_nobuf; }
    int peak_fifo_max() const;
    int skew_max() const;
    int skew_percentile(double share) const;
};
