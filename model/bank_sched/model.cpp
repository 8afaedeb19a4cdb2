// Core-clock model of the receive store, one call of cycle_step per core cycle
#include "model.h"

#include <algorithm>
#include <stdexcept>

namespace {

// The older design draws on the free list only when a cache is below this mark.
constexpr int kOldCacheLowMark = 2;

// Cycles from the top's decision until the partition can use it, through a flop at the top, a flop
// at the partition input and, for a pointer, the cache write.
constexpr int kPointerDelay = 3;
constexpr int kCreditDelay = 2;

int words_of(int bytes)
{
    return (bytes + 15) / 16;
}

}  // namespace

int RunResult::peak_fifo_max() const
{
    return *std::max_element(peak_fifo, peak_fifo + kPorts);
}

bool RunConfig::mixed() const
{
    for (int port = 1; port < kPorts; port++) {
        if (bytes_of(port) != bytes_of(0))
            return true;
    }
    return false;
}

int RunResult::skew_max() const
{
    for (int count = kSkewWindow; count > 0; count--) {
        if (skew_histogram[count])
            return count;
    }
    return 0;
}

// smallest count that at least this share of the measured windows stays at or below
int RunResult::skew_percentile(double share) const
{
    int64_t windows = 0;
    for (int64_t count : skew_histogram)
        windows += count;
    int64_t running = 0;
    for (int count = 0; count <= kSkewWindow; count++) {
        running += skew_histogram[count];
        if (running >= share * windows)
            return count;
    }
    return 0;
}

std::string placement_name(Placement placement)
{
    return placement == Placement::hashed ? "hashed" : "plain";
}

std::string rx_phase_name(RxPhase phase)
{
    switch (phase) {
    case RxPhase::random:
        return "random";
    case RxPhase::equal:
        return "equal";
    case RxPhase::quarter:
        return "quarter";
    }
    return "unknown";
}

std::string pointer_set_name(PointerSet set)
{
    switch (set) {
    case PointerSet::counter:
        return "counter";
    case PointerSet::skewed:
        return "skewed";
    case PointerSet::skewed_mod:
        return "skewed_mod";
    case PointerSet::circulating:
        return "circulating40";
    }
    return "unknown";
}

Model::Model(const RunConfig& config) : config_(config), rng_(config.seed)
{
    capacity_ = std::min(1024, 128 * config.banks);
    schedule_.init(config.banks, config.wait_limit, config.placement);
    for (int port = 0; port < kPorts; port++)
        rx_[port].init(port, config, rng_);

    // lock step keeps the random phase of port 0 for all four
    if (config.rx_phase != RxPhase::random) {
        double step = config.rx_phase == RxPhase::quarter ? kRxPeriodPs / 4.0 : 0.0;
        for (int port = 1; port < kPorts; port++)
            rx_[port].set_phase(rx_[0].phase_ps() + port * step);
    }
    owner_.assign(capacity_, Owner::free_pool);
    written_words_.assign(capacity_, 0);
    initial_pointers();
}

void Model::initial_pointers()
{
    int banks = config_.banks;
    if (config_.pointers == PointerSet::counter)
        return;
    fresh_next_ = capacity_;

    std::vector<int> low;
    std::vector<int> high;
    for (int pointer = 0; pointer < capacity_; pointer++) {
        int start = config_.pointers == PointerSet::skewed_mod ? pointer % banks : schedule_.start_of(pointer);
        if (start < 4)
            low.push_back(pointer);
        else
            high.push_back(pointer);
    }

    if (config_.pointers != PointerSet::circulating) {
        free_list_.insert(free_list_.end(), low.begin(), low.end());
        free_list_.insert(free_list_.end(), high.begin(), high.end());
        return;
    }

    // 30 of 40 start in banks 0 to 3, as left behind by a host stall
    std::vector<int> set;
    size_t low_used = 0;
    size_t high_used = 0;
    while (set.size() < 40) {
        if (set.size() % 4 == 3)
            set.push_back(high[high_used++]);
        else
            set.push_back(low[low_used++]);
    }
    for (int index = 0; index < 32; index++) {
        int port = index % kPorts;
        builders_[port].cache.push_back(set[index]);
        top_cache_count_[port]++;
        owner_[set[index]] = Owner::cache;
    }
    for (int index = 32; index < 40; index++)
        free_list_.push_back(set[index]);

    // the rest in counter order, so a cache that falls below its low mark gets mixed banks
    std::vector<char> in_set(capacity_, 0);
    for (int pointer : set)
        in_set[pointer] = 1;
    for (int pointer = 0; pointer < capacity_; pointer++) {
        if (!in_set[pointer])
            free_list_.push_back(pointer);
    }
}

// every word of every pointer in its own bank row
void Model::check_placement()
{
    int banks = config_.banks;
    int rows = 4 * ((capacity_ + banks - 1) / banks);
    std::vector<char> used(banks * rows, 0);
    for (int pointer = 0; pointer < capacity_; pointer++) {
        int start = schedule_.start_of(pointer);
        if (start < 0 || start >= banks)
            fail("start bank out of range");
        for (int word = 0; word < kWordsPerCell; word++) {
            int bank = (start + word) % banks;
            int row = 4 * row_group(pointer, banks) + word;
            char& slot = used[bank * rows + row];
            if (slot)
                fail("two cells share a bank row");
            slot = 1;
        }
    }
}

int SkewMeter::add(int start, int banks)
{
    starts.push_back(start);
    for (int word = 0; word < kWordsPerCell; word++)
        cover[(start + word) % banks]++;
    if (static_cast<int>(starts.size()) > window) {
        int oldest = starts.front();
        starts.pop_front();
        for (int word = 0; word < kWordsPerCell; word++)
            cover[(oldest + word) % banks]--;
    }
    if (static_cast<int>(starts.size()) < window)
        return -1;
    return *std::max_element(cover, cover + banks);
}

void Model::count_pop(int pointer, int64_t cycle)
{
    int start = schedule_.start_of(pointer);
    int highest = short_skew_.add(start, config_.banks);
    int long_highest = long_skew_.add(start, config_.banks);
    if (highest >= 0) {
        if (highest > result_.skew_max_run) {
            result_.skew_max_run = highest;
            result_.skew_max_run_cycle = cycle;
        }
        if (measuring_)
            result_.skew_histogram[highest]++;
    }
    if (long_highest >= 0 && measuring_)
        result_.long_skew_max = std::max(result_.long_skew_max, long_highest);

    // three quarters of the long window on one bank is the failing case
    if (4 * long_highest >= 3 * kLongSkewWindow)
        result_.last_skewed_cycle = cycle;
}

void Model::fail(const std::string& what)
{
    throw std::runtime_error(what);
}

void Model::move(int pointer, Owner from, Owner to)
{
    if (owner_[pointer] != from)
        fail("pointer " + std::to_string(pointer) + " in the wrong state");
    owner_[pointer] = to;
}

void Model::record_loss(int64_t cycle)
{
    if (result_.first_loss_cycle < 0)
        result_.first_loss_cycle = cycle;
    result_.last_loss_cycle = cycle;
}

RunResult Model::run()
{
    int64_t total = config_.warmup_cycles + config_.measure_cycles;
    try {
        check_placement();
        for (int64_t cycle = 0; cycle < total; cycle++)
            cycle_step(cycle);

        // every pointer accounted for
        int64_t pool = std::count(owner_.begin(), owner_.end(), Owner::free_pool);
        int64_t expected = capacity_ - fresh_next_ + static_cast<int64_t>(free_list_.size() + returned_.size());
        if (pool != expected)
            fail("free pointers leaked");
        for (int port = 0; port < kPorts; port++) {
            if (builders_[port].cache.size() > kCacheSize)
                fail("cache over eight");
        }
    } catch (const std::exception& error) {
        result_.check_failure = error.what();
    }
    result_.measured_cycles = config_.measure_cycles;
    return result_;
}

void Model::cycle_step(int64_t cycle)
{
    measuring_ = cycle >= config_.warmup_cycles;

    for (int port = 0; port < kPorts; port++)
        rx_[port].advance((cycle + 1) * kCorePeriodPs, cycle, result_);

    // pointers and credits that reach the partitions
    for (int port = 0; port < kPorts; port++) {
        Builder& builder = builders_[port];
        while (!builder.cache_arrivals.empty() && builder.cache_arrivals.front().first <= cycle) {
            int pointer = builder.cache_arrivals.front().second;
            builder.cache_arrivals.pop_front();
            move(pointer, Owner::to_cache, Owner::cache);
            builder.cache.push_back(pointer);
            if (builder.cache.size() > kCacheSize)
                fail("ninth pointer sent to a cache");
        }
        while (!builder.stage_credit_returns.empty() && builder.stage_credit_returns.front() <= cycle) {
            builder.stage_credit_returns.pop_front();
            builder.stage_credits++;
        }
        while (!builder.descriptor_returns.empty() && builder.descriptor_returns.front() <= cycle) {
            builder.descriptor_returns.pop_front();
            builder.descriptor_credits++;
        }
    }

    // The read is offered only while the held beats, the beat in flight and this one fit the three
    // host registers. Counting at the grant rather than at the reader's choice sustains a beat a cycle.
    ReadRequest offered = request_;
    int host_held = static_cast<int>(host_queue_.size()) + (in_flight_valid_ ? 1 : 0);
    if (host_held + 1 > kHostRegisters)
        offered.valid = false;
    StageView views[kStages];
    for (int stage = 0; stage < kStages; stage++)
        views[stage] = stages_[stage].view;
    Grants grants = schedule_.decide(offered, views);

    bool read_granted = offered.valid && grants.read;
    HostBeat granted_beat;
    if (read_granted) {
        int pointer = request_.pointer;
        if (owner_[pointer] != Owner::stored)
            fail("read of a cell that is not stored");
        if (written_words_[pointer] != (1 << request_.words) - 1)
            fail("read of an incomplete cell");
        granted_beat = request_beat_;
        result_.longest_read_wait = std::max(result_.longest_read_wait, static_cast<int>(cycle - request_since_));
        request_.valid = false;
    }

    // word writes
    for (int bank = 0; bank < config_.banks; bank++) {
        int stage = grants.bank_stage[bank];
        if (stage < 0)
            continue;
        if (grants.read_banks >> bank & 1)
            fail("bank read and written in one cycle");
        Stage& entry = stages_[stage];
        int word = grants.bank_word[bank];
        entry.view.pending &= static_cast<uint8_t>(~(1u << word));
        written_words_[entry.view.pointer] |= static_cast<uint8_t>(1u << word);
        int wait = static_cast<int>(cycle - entry.load_cycle + 1);
        result_.longest_word_wait = std::max(result_.longest_word_wait, wait);
    }

    // link write of this cycle, chosen from the registered queue
    int issue_port = -1;
    for (int step = 1; step <= kPorts; step++) {
        int port = (append_last_port_ + step) % kPorts;
        if (append_valid_[port]) {
            issue_port = port;
            break;
        }
    }
    bool issue_splice = issue_port < 0 && !splice_fifo_.empty();

    // retirement, then the reader sees cells retired in this cycle
    for (int port = 0; port < kPorts; port++)
        retire(port, cycle);

    reader_choice(cycle, !request_.valid);

    refill(cycle);

    // host output, then the beat granted last cycle lands
    bool ready = rng_.chance(config_.host_ready_rate) && !config_.stalled(cycle);
    if (ready && !host_queue_.empty()) {
        HostBeat beat = host_queue_.front();
        host_queue_.pop_front();
        if (measuring_)
            result_.host_beats++;
        Frame& frame = frames_.at(beat.frame);
        if (config_.pointers == PointerSet::circulating) {
            int pointer = frame.cells[beat.index];
            move(pointer, Owner::stored, Owner::free_pool);
            returned_.push_back(pointer);
        }
        if (beat.last) {
            int port = frame.port;
            if (order_[port].empty() || order_[port].front() != beat.frame)
                fail("frame delivered out of order");
            order_[port].pop_front();
            if (frame.sequence <= last_delivered_[port])
                fail("frame sequence out of order");
            last_delivered_[port] = frame.sequence;
            int expected_cells = (config_.bytes_of(port) + 63) / 64;
            if (frame.ok && static_cast<int>(frame.cells.size()) == expected_cells)
                result_.frames_delivered++;
            builders_[port].descriptor_returns.push_back(cycle + kCreditDelay);
            if (config_.pointers == PointerSet::circulating)
                frames_.erase(beat.frame);
            else
                splice_fifo_.push_back(beat.frame);
        }
    }
    if (in_flight_valid_)
        host_queue_.push_back(in_flight_);
    if (static_cast<int>(host_queue_.size()) > kHostRegisters)
        fail("host output registers overrun");
    in_flight_valid_ = read_granted;
    in_flight_ = granted_beat;
    if (!host_queue_.empty() && host_queue_.front().first) {
        Frame& frame = frames_.at(host_queue_.front().frame);
        if (!frame.first_beat_out) {
            frame.first_beat_out = true;
            double latency = ((cycle + 1) * kCorePeriodPs - frame.launch_ps) / 1000.0;
            result_.latency_max_ns = std::max(result_.latency_max_ns, latency);
            result_.latency_min_ns = std::min(result_.latency_min_ns, latency);
            result_.latency_frames++;
        }
    }

    // link write takes effect at the edge
    if (issue_port >= 0) {
        Frame& frame = frames_.at(append_frame_[issue_port]);
        frame.appended[append_index_[issue_port]] = 1;
        append_valid_[issue_port] = false;
        append_last_port_ = issue_port;
        if (measuring_)
            result_.link_writes++;
    } else if (issue_splice) {
        int64_t id = splice_fifo_.front();
        splice_fifo_.pop_front();
        Frame& frame = frames_.at(id);
        if (!free_list_.empty() && measuring_)
            result_.link_writes++;
        for (int pointer : frame.cells) {
            move(pointer, Owner::stored, Owner::free_pool);
            free_list_.push_back(pointer);
        }
        splice_reserved_--;
        frames_.erase(id);
    }

    for (int port = 0; port < kPorts; port++)
        builder_step(port, cycle);

    end_of_cycle(cycle);
}

void Model::retire(int port, int64_t cycle)
{
    if (staged_order_[port].empty())
        return;
    int index = staged_order_[port].front();
    Stage& stage = stages_[index];
    if (stage.view.pending != 0)
        return;

    // one append entry a port, so this also holds a first cell behind the port's earlier append
    if (append_valid_[port])
        return;

    Frame& frame = frames_.at(stage.frame);
    if (stage.index == 0) {
        order_[port].push_back(stage.frame);
        to_read_[port].push_back(stage.frame);
    } else {
        append_valid_[port] = true;
        append_frame_[port] = stage.frame;
        append_index_[port] = stage.index;
    }
    if (stage.last)
        frame.closed = true;

    move(stage.view.pointer, Owner::staged, Owner::stored);
    stage.view.valid = false;
    staged_order_[port].pop_front();
    builders_[port].stage_credit_returns.push_back(cycle + kCreditDelay);
}

void Model::reader_choice(int64_t cycle, bool request_free)
{
    if (!request_free)
        return;
    bool splice_mode = config_.pointers != PointerSet::circulating;

    for (int step = 1; step <= kPorts; step++) {
        int port = (reader_last_port_ + step) % kPorts;
        if (to_read_[port].empty())
            continue;
        Frame& frame = frames_.at(to_read_[port].front());
        int index = frame.cells_read;
        if (index >= static_cast<int>(frame.cells.size()))
            continue;
        if (index > 0 && !frame.appended[index])
            continue;
        bool last = frame.closed && index == static_cast<int>(frame.cells.size()) - 1;
        if (last && splice_mode && splice_reserved_ >= kSpliceFifo)
            continue;

        request_.valid = true;
        request_.pointer = frame.cells[index];
        request_.words = frame.words[index];
        request_beat_.frame = to_read_[port].front();
        request_beat_.index = index;
        request_beat_.first = index == 0;
        request_beat_.last = last;
        request_since_ = cycle + 1;
        frame.cells_read++;
        if (last) {
            to_read_[port].pop_front();
            if (splice_mode)
                splice_reserved_++;
        }
        reader_last_port_ = port;
        return;
    }
}

void Model::refill(int64_t cycle)
{
    bool circulating = config_.pointers == PointerSet::circulating;
    int pointer = -1;
    int target = -1;

    auto pick_cache = [&](int below) {
        for (int step = 1; step <= kPorts; step++) {
            int port = (refill_last_port_ + step) % kPorts;
            if (top_cache_count_[port] < below)
                return port;
        }
        return -1;
    };

    if (circulating && !returned_.empty()) {
        // older design: a freed pointer goes straight to a cache below its high mark
        target = pick_cache(kCacheSize);
        pointer = returned_.front();
        returned_.pop_front();
        if (target < 0) {
            free_list_.push_back(pointer);
            if (measuring_)
                result_.link_writes++;
            return;
        }
    } else {
        target = pick_cache(circulating ? kOldCacheLowMark : kCacheSize);
        if (target < 0)
            return;
        if (!circulating && fresh_next_ < capacity_) {
            pointer = fresh_next_++;
        } else {
            if (free_list_.empty())
                return;

            // The list's only cell stays while a splice waits, because the splice writes its link entry.
            if (free_list_.size() == 1 && !splice_fifo_.empty())
                return;
            pointer = free_list_.front();
            free_list_.pop_front();
            result_.free_list_pops++;
        }
    }

    move(pointer, Owner::free_pool, Owner::to_cache);
    written_words_[pointer] = 0;
    top_cache_count_[target]++;
    count_pop(pointer, cycle);
    builders_[target].cache_arrivals.push_back({cycle + kPointerDelay, pointer});
    refill_last_port_ = target;
}

void Model::send_cell(int port, int64_t cycle, bool last, bool cut)
{
    Builder& builder = builders_[port];
    if (builder.cache.empty())
        fail("cell without a pointer");
    int pointer = builder.cache.front();
    builder.cache.pop_front();
    move(pointer, Owner::cache, Owner::builder);
    builder.stage_credits--;
    if (builder.cells_sent == 0)
        builder.descriptor_credits--;

    Frame& frame = frames_.at(builder.frame);
    if (cut) {
        frame.ok = false;
        result_.frames_cut_nobuf++;
        record_loss(cycle);
    }
    frame.cells.push_back(pointer);
    frame.words.push_back(words_of(builder.cell_bytes));
    frame.appended.push_back(0);

    builder.out_next_valid = true;
    builder.out_next.pointer = pointer;
    builder.out_next.frame = builder.frame;
    builder.out_next.index = builder.cells_sent;
    builder.out_next.bytes = builder.cell_bytes;
    builder.out_next.last = last;

    builder.cells_sent++;
    builder.cell_beats = 0;
    builder.cell_bytes = 0;
    if (last)
        builder.open = false;
}

void Model::builder_step(int port, int64_t cycle)
{
    Builder& builder = builders_[port];
    RxPort& rx = rx_[port];
    if (!rx.readable(cycle))
        return;
    RxEntry& entry = rx.head();
    double read_ps = (cycle + 1) * kCorePeriodPs;

    // overflow close of the open frame, before any start beat it rides on
    if (entry.closes_open_frame && !builder.close_done) {
        if (builder.open && !builder.dropping) {
            if (builder.cells_sent == 0) {
                frames_.erase(builder.frame);
                builder.open = false;
            } else {
                if (builder.stage_credits == 0)
                    return;
                frames_.at(builder.frame).ok = false;
                send_cell(port, cycle, true, false);
            }
        }
        builder.open = false;
        builder.dropping = false;
        builder.cell_beats = 0;
        builder.cell_bytes = 0;
        if (entry.start) {
            builder.close_done = true;
            return;
        }
        rx.pop(read_ps);
        return;
    }

    if (entry.start) {
        if (builder.open)
            fail("start beat inside an open frame");
        if (builder.descriptor_credits == 0 || builder.cache.size() < 2) {
            result_.frames_drop_nobuf++;
            record_loss(cycle);
            builder.dropping = true;
            builder.close_done = false;
            rx.pop(read_ps);
            return;
        }
        Frame frame;
        frame.port = port;
        frame.sequence = entry.frame;
        frame.launch_ps = entry.launch_ps;
        builder.frame = next_frame_id_++;
        frames_.emplace(builder.frame, frame);
        builder.open = true;
        builder.dropping = false;
        builder.cell_beats = 0;
        builder.cell_bytes = 0;
        builder.cells_sent = 0;
    } else if (!builder.open || builder.dropping) {
        rx.pop(read_ps);
        return;
    }

    // the beat that completes a cell needs a staging credit
    bool completes = builder.cell_beats == 1 || entry.end;
    if (completes && builder.stage_credits == 0)
        return;
    bool end = entry.end;
    builder.cell_bytes += entry.bytes;
    builder.cell_beats++;
    builder.close_done = false;
    rx.pop(read_ps);
    if (!completes)
        return;

    // a cell goes as not last only with a pointer left for the next one
    bool cut = !end && builder.cache.size() < 2;
    send_cell(port, cycle, end || cut, cut);
    if (cut)
        builder.dropping = true;
}

void Model::end_of_cycle(int64_t cycle)
{
    // how far into the stall period the latest measured loss fell
    int64_t losses = result_.frames_lost();
    if (losses != losses_seen_ && measuring_ && config_.stall_period > 0 && cycle >= config_.stall_start) {
        int64_t after = (cycle - config_.stall_start) % config_.stall_period;
        result_.latest_loss_after_stall = std::max(result_.latest_loss_after_stall, after);
    }
    losses_seen_ = losses;

    // ages of the registers that still wait
    for (int stage = 0; stage < kStages; stage++) {
        StageView& view = stages_[stage].view;
        if (!view.valid || view.pending == 0)
            continue;
        if (config_.wait_limit >= 0)
            view.age = std::min(view.age + 1, config_.wait_limit);
        else
            view.age = std::min(view.age + 1, 1 << 20);
    }

    // staging registers load the cells the builders presented this cycle
    for (int port = 0; port < kPorts; port++) {
        Builder& builder = builders_[port];
        if (builder.out_valid) {
            int slot = -1;
            for (int candidate = 0; candidate < kStagesPerPort; candidate++) {
                if (!stages_[port * kStagesPerPort + candidate].view.valid) {
                    slot = port * kStagesPerPort + candidate;
                    break;
                }
            }
            if (slot < 0)
                fail("cell sent without a free staging register");
            Stage& stage = stages_[slot];
            stage.view.valid = true;
            stage.view.pointer = builder.out.pointer;
            stage.view.pending = static_cast<uint8_t>((1u << words_of(builder.out.bytes)) - 1);
            stage.view.age = 0;
            stage.frame = builder.out.frame;
            stage.index = builder.out.index;
            stage.last = builder.out.last;
            stage.load_cycle = cycle + 1;
            staged_order_[port].push_back(slot);
            top_cache_count_[port]--;
            move(builder.out.pointer, Owner::builder, Owner::staged);
        }
        builder.out_valid = builder.out_next_valid;
        builder.out = builder.out_next;
        builder.out_next_valid = false;
    }
}

RunResult run_model(const RunConfig& config)
{
    Model model(config);
    return model.run();
}
