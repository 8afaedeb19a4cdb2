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
    int expected_cells = 0;
    bool ok = true;
    bool closed = false;
    bool delivered = false;
    bool spliced = false;
    int last_index = -1;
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

    // credit counters and the flops that bring their returns in
    int stage_credits = kStagesPerPort;
    bool stage_free_top = false;
    bool stage_free_q = false;
    int descriptor_credits = kDescriptors;
    bool descriptor_free_top = false;
    bool descriptor_free_q = false;

    bool out_valid = false;
    CellOut out;
    bool out_next_valid = false;
    CellOut out_next;
};

struct Stage {
    StageView view;
    int64_t frame = 0;
    int index = 0;
    bool first = false;
    bool last = false;
    int64_t load_cycle = 0;
};

struct HostBeat {
    int port = 0;
    int64_t frame = 0;
    int index = 0;
    bool first = false;
    bool last = false;
};

// entry of the reader's two-entry request queue
struct Request {
    HostBeat beat;
    int pointer = 0;
    int words = 0;
    bool early = false;
    int64_t since = 0;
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
    void phase_control(int64_t cycle);
    bool quiet() const;

    bool stage_ready(const Builder& builder) const;
    void builder_step(int port, int64_t cycle);
    void send_cell(int port, int64_t cycle, bool last, bool cut);
    void reader_choice(int64_t cycle, const bool* head_we);
    int refill_pick() const;
    void refill(int64_t cycle);
    void end_of_cycle(int64_t cycle);
    void release_frame(int64_t id);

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

    // phases
    bool phased_ = false;
    size_t phase_index_ = 0;
    bool phase_running_ = false;
    int64_t phase_end_ = 0;
    int64_t last_cycle_ = 0;
    int current_bytes_[kPorts] = {0, 0, 0, 0};
    int last_start_[kPorts] = {-1, -1, -1, -1};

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

    // order queues: frames whose head is written, up to the reader's advance
    std::deque<int64_t> order_[kPorts];
    int64_t newest_[kPorts] = {-1, -1, -1, -1};
    bool desc_valid_[kPorts] = {false, false, false, false};
    bool desc_empty_[kPorts] = {true, true, true, true};
    bool desc_advance_[kPorts] = {false, false, false, false};
    std::deque<int64_t> host_order_[kPorts];

    // link write queue
    bool append_valid_[kPorts] = {false, false, false, false};
    int64_t append_frame_[kPorts] = {0, 0, 0, 0};
    int append_index_[kPorts] = {0, 0, 0, 0};
    int append_last_port_ = kPorts - 1;
    std::deque<int64_t> splice_fifo_;

    // free pointers
    int fresh_next_ = 0;
    std::deque<int> free_list_;
    std::deque<int> returned_;
    int refill_last_port_ = kPorts - 1;
    std::vector<Owner> owner_;
    std::vector<uint8_t> written_words_;

    // reader
    bool active_[kPorts] = {false, false, false, false};
    bool unretired_[kPorts] = {false, false, false, false};
    bool owed_[kPorts] = {false, false, false, false};
    int64_t reading_frame_[kPorts] = {-1, -1, -1, -1};
    int next_index_[kPorts] = {0, 0, 0, 0};
    int reader_last_port_ = kPorts - 1;
    std::deque<Request> requests_;

    // read pipeline: granted, beat on the read buses, host registers
    bool granted_valid_ = false;
    HostBeat granted_;
    bool beat_valid_ = false;
    HostBeat beat_;
    bool host_room_ = true;
    std::deque<HostBeat> host_queue_;
};

RunResult run_model(const RunConfig& config);
std::string pointer_set_name(PointerSet set);
std::string placement_name(Placement placement);
std::string credit_loop_name(CreditLoop loop);
std::string fill_order_name(const RunConfig& config);
std::string phases_name(const RunConfig& config);
std::string rx_phase_name(RxPhase phase);
