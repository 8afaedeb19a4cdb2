// Core-clock model of the builders, staging, bank schedule, link queue, free list and host side
#pragma once

#include <cstdint>
#include <deque>
#include <string>
#include <unordered_map>
#include <utility>
#include <vector>

#include "bank_sched.h"
#include "config.h"
#include "rng.h"
#include "rx_port.h"

struct Frame {
    int port = 0;
    int64_t sequence = 0;
    double launch_ps = 0.0;
    bool ok = true;
    bool closed = false;
    bool first_beat_out = false;
    int cells_read = 0;
    std::vector<int> cells;
    std::vector<int> words;
    std::vector<char> appended;
};

struct CellOut {
    int pointer = 0;
    int64_t frame = 0;
    int index = 0;
    int bytes = 0;
    bool last = false;
};

struct Builder {
    bool open = false;
    bool dropping = false;
    bool close_done = false;
    int64_t frame = -1;
    int cell_beats = 0;
    int cell_bytes = 0;
    int cells_sent = 0;

    std::deque<int> cache;
    std::deque<std::pair<int64_t, int>> cache_arrivals;
    int stage_credits = kStagesPerPort;
    std::deque<int64_t> stage_credit_returns;
    int descriptor_credits = kDescriptors;
    std::deque<int64_t> descriptor_returns;

    bool out_valid = false;
    CellOut out;
    bool out_next_valid = false;
    CellOut out_next;
};

struct Stage {
    StageView view;
    int64_t frame = 0;
    int index = 0;
    bool last = false;
    int64_t load_cycle = 0;
};

struct HostBeat {
    int64_t frame = 0;
    int index = 0;
    bool first = false;
    bool last = false;
};

// start banks of the last pops and, for each bank, the cells among them whose stripe covers it
struct SkewMeter {
    explicit SkewMeter(int window) : window(window) {}

    // most cells on one bank once the window is full, else -1
    int add(int start, int banks);

    int window;
    std::deque<int> starts;
    int cover[16] = {};
};

enum class Owner : uint8_t { free_pool, to_cache, cache, builder, staged, stored };

class Model {
public:
    explicit Model(const RunConfig& config);
    RunResult run();

private:
    void initial_pointers();
    void check_placement();
    void count_pop(int pointer, int64_t cycle);
    void cycle_step(int64_t cycle);

    void builder_step(int port, int64_t cycle);
    void send_cell(int port, int64_t cycle, bool last, bool cut);
    void retire(int port, int64_t cycle);
    void reader_choice(int64_t cycle, bool request_free);
    void refill(int64_t cycle);
    void host_side(int64_t cycle);
    void end_of_cycle(int64_t cycle);

    void record_loss(int64_t cycle);
    void fail(const std::string& what);
    void move(int pointer, Owner from, Owner to);

    RunConfig config_;
    Rng rng_;
    RunResult result_;
    BankSchedule schedule_;
    int capacity_ = 1024;
    bool measuring_ = false;
    int64_t losses_seen_ = 0;

    SkewMeter short_skew_{kSkewWindow};
    SkewMeter long_skew_{kLongSkewWindow};

    RxPort rx_[kPorts];
    Builder builders_[kPorts];
    Stage stages_[kStages];
    std::deque<int> staged_order_[kPorts];
    int top_cache_count_[kPorts] = {0, 0, 0, 0};

    std::unordered_map<int64_t, Frame> frames_;
    int64_t next_frame_id_ = 0;
    int64_t last_delivered_[kPorts] = {-1, -1, -1, -1};
    std::deque<int64_t> order_[kPorts];
    std::deque<int64_t> to_read_[kPorts];

    // link write queue
    bool append_valid_[kPorts] = {false, false, false, false};
    int64_t append_frame_[kPorts] = {0, 0, 0, 0};
    int append_index_[kPorts] = {0, 0, 0, 0};
    int append_last_port_ = kPorts - 1;
    std::deque<int64_t> splice_fifo_;
    int splice_reserved_ = 0;

    // free pointers
    int fresh_next_ = 0;
    std::deque<int> free_list_;
    std::deque<int> returned_;
    int refill_last_port_ = kPorts - 1;
    std::vector<Owner> owner_;
    std::vector<uint8_t> written_words_;

    // reader and host output
    ReadRequest request_;
    HostBeat request_beat_;
    int64_t request_since_ = 0;
    int reader_last_port_ = kPorts - 1;
    bool in_flight_valid_ = false;
    HostBeat in_flight_;
    std::deque<HostBeat> host_queue_;
};

RunResult run_model(const RunConfig& config);
std::string pointer_set_name(PointerSet set);
std::string placement_name(Placement placement);
std::string rx_phase_name(RxPhase phase);
