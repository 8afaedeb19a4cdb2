// Core-clock model of the receive store, one call of cycle_step per core cycle
#include "model.h"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace {

// The older design draws on the free list only when a cache is below this mark.
constexpr int kOldCacheLowMark = 2;

// A pop reaches the cache through fp_valid in the top, fill_valid in the partition and the slot write.
constexpr int kPointerDelay = 3;

// Longest idle between two phases before the run is called stuck
constexpr int64_t kQuietLimit = 400000;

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
    switch (placement) {
    case Placement::rtl:
        return "rtl";
    case Placement::plain:
        return "plain";
    case Placement::hashed:
        return "hashed";
    case Placement::scrambled:
        return "scrambled";
    case Placement::digits:
        return "digits";
    case Placement::digits_half:
        return "digits_half";
    case Placement::digits_xor:
        return "digits_xor";
    case Placement::scrambled_xor:
        return "scrambled_xor";
    }
    return "unknown";
}

std::string credit_loop_name(CreditLoop loop)
{
    return loop == CreditLoop::four ? "4" : "rtl6";
}

std::string fill_order_name(const RunConfig& config)
{
    std::string name = config.fill_order == FillOrder::burst ? "burst" + std::to_string(config.fill_low_mark)
                                                             : "round_robin";
    if (config.splice_end == SpliceEnd::head)
        name += "+splice_head";
    return name;
}

// one phase as bytes/MAX_LEN/rx phase/cycles, phases joined by '+'
std::string phases_name(const RunConfig& config)
{
    if (config.phases.empty())
        return "none";
    std::string name;
    for (const Phase& phase : config.phases) {
        if (!name.empty())
            name += "+";
        bool same = true;
        for (int port = 1; port < kPorts; port++)
            same = same && phase.port_bytes[port] == phase.port_bytes[0];
        if (same) {
            name += std::to_string(phase.port_bytes[0]);
        } else {
            for (int port = 0; port < kPorts; port++)
                name += (port ? ":" : "") + std::to_string(phase.port_bytes[port]);
        }
        name += "/" + std::to_string(phase.max_len) + "/" + rx_phase_name(phase.rx_phase) + "/" +
                std::to_string(phase.cycles);
    }
    return name;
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
    schedule_.init(config.banks, config.wait_limit, config.start_placement());
    for (int port = 0; port < kPorts; port++)
        rx_[port].init(port, config, rng_);

    // lock step keeps the random phase of port 0 for all four
    if (config.rx_phase != RxPhase::random) {
        double step = config.rx_phase == RxPhase::quarter ? kRxPeriodPs / 4.0 : 0.0;
        for (int port = 1; port < kPorts; port++)
            rx_[port].set_phase(rx_[0].phase_ps() + port * step);
    }
    for (int port = 0; port < kPorts; port++)
        current_bytes_[port] = config.bytes_of(port);
    phased_ = !config.phases.empty();
    if (phased_) {
        config_.warmup_cycles = 0;
        for (int port = 0; port < kPorts; port++)
            current_bytes_[port] = config.phases[0].port_bytes[port];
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
    int64_t cycle = 0;
    try {
        check_placement();
        if (phased_) {
            int64_t limit = 0;
            for (const Phase& phase : config_.phases)
                limit += phase.cycles + kQuietLimit;
            for (; cycle < limit; cycle++) {
                phase_control(cycle);
                if (phase_index_ == config_.phases.size() && quiet())
                    break;
                cycle_step(cycle);
            }
            if (cycle == limit)
                fail("host stream never quiet");
        } else {
            for (; cycle < total; cycle++)
                cycle_step(cycle);
        }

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
    result_.cycles_run = cycle;
    result_.measured_cycles = phased_ ? std::max<int64_t>(cycle, 1) : config_.measure_cycles;
    return result_;
}

bool Model::quiet() const
{
    for (int port = 0; port < kPorts; port++) {
        const Builder& builder = builders_[port];
        if (!rx_[port].quiet() || builder.open || builder.out_valid || builder.out_next_valid ||
            !staged_order_[port].empty() || append_valid_[port])
            return false;
    }
    return frames_.empty() && host_queue_.empty() && requests_.empty() && !granted_valid_ && !beat_valid_ &&
           splice_fifo_.empty();
}

// start each phase once the one before has stopped and the host stream is quiet
void Model::phase_control(int64_t cycle)
{
    if (phase_running_ && cycle >= phase_end_) {
        phase_running_ = false;
        phase_index_++;
    }
    if (phase_running_ || phase_index_ >= config_.phases.size() || (phase_index_ > 0 && !quiet()))
        return;

    const Phase& phase = config_.phases[phase_index_];
    double start_ps = cycle * kCorePeriodPs;
    double first = rng_.uniform() * kRxPeriodPs;
    for (int port = 0; port < kPorts; port++) {
        if (phase.port_bytes[port] > phase.max_len)
            fail("frame longer than MAX_LEN");
        double offset = first;
        if (phase.rx_phase == RxPhase::random && port > 0)
            offset = rng_.uniform() * kRxPeriodPs;
        else if (phase.rx_phase == RxPhase::quarter)
            offset = std::fmod(first + port * kRxPeriodPs / 4.0, kRxPeriodPs);
        current_bytes_[port] = phase.port_bytes[port];
        rx_[port].begin_phase(start_ps, phase.port_bytes[port], offset);
        rx_[port].stop((cycle + phase.cycles) * kCorePeriodPs);
    }
    phase_running_ = true;
    phase_end_ = cycle + phase.cycles;
}

void Model::cycle_step(int64_t cycle)
{
    measuring_ = cycle >= config_.warmup_cycles;
    bool splice_mode = config_.pointers != PointerSet::circulating;

    for (int port = 0; port < kPorts; port++)
        rx_[port].advance((cycle + 1) * kCorePeriodPs, cycle, result_);

    // pointers that reach the caches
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
    }

    // The oldest slot of a port retires once the registered mask is clear and the port's link queue
    // entry is empty, so a cell retires in the cycle after its last grant.
    bool retiring[kPorts] = {};
    bool head_we[kPorts] = {};
    for (int port = 0; port < kPorts; port++) {
        if (staged_order_[port].empty())
            continue;
        const Stage& stage = stages_[staged_order_[port].front()];
        retiring[port] = stage.view.pending == 0 && !append_valid_[port];
        head_we[port] = retiring[port] && stage.first;
    }

    // read at the head of the request queue
    ReadRequest offered;
    const Request* head = requests_.empty() ? nullptr : &requests_.front();
    if (head) {
        int level = static_cast<int>(splice_fifo_.size());
        bool splice_room = (granted_valid_ && granted_.last) ? level <= kSpliceFifo - 2 : level <= kSpliceFifo - 1;
        offered.valid = (!head->early || head_we[head->beat.port]) && (!head->beat.last || !splice_mode || splice_room);
        offered.pointer = head->pointer;
        offered.words = head->words;
    }
    bool read_wanted = offered.valid;
    if (!host_room_)
        offered.valid = false;
    StageView views[kStages];
    for (int stage = 0; stage < kStages; stage++)
        views[stage] = stages_[stage].view;
    Grants grants = schedule_.decide(offered, views);
    if (measuring_) {
        result_.aged_writes += grants.aged_words;
        if (read_wanted && grants.read_blocked)
            result_.reads_blocked++;
    }

    bool read_granted = offered.valid && grants.read;
    HostBeat granted_beat;
    if (read_granted) {
        int pointer = head->pointer;
        bool retiring_now = owner_[pointer] == Owner::staged && head_we[head->beat.port];
        if (owner_[pointer] != Owner::stored && !retiring_now)
            fail("read of a cell that is not stored");
        if (written_words_[pointer] != (1 << head->words) - 1)
            fail("read of an incomplete cell");
        granted_beat = head->beat;
        result_.longest_read_wait = std::max(result_.longest_read_wait, static_cast<int>(cycle - head->since));
    }

    // word writes, granted now and leaving the masks at the edge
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

    // link write of this cycle, from the registered queue
    int issue_port = -1;
    for (int step = 1; step <= kPorts; step++) {
        int port = (append_last_port_ + step) % kPorts;
        if (append_valid_[port]) {
            issue_port = port;
            break;
        }
    }
    bool issue_splice = splice_mode && issue_port < 0 && !splice_fifo_.empty();

    // reader choice against the registered queue count, then the queue moves
    reader_choice(cycle, head_we);
    if (read_granted) {
        requests_.pop_front();
    }

    refill(cycle);

    // host output
    bool last_taken[kPorts] = {};
    bool ready = rng_.chance(config_.host_ready_rate) && !config_.stalled(cycle);
    bool taken = ready && !host_queue_.empty();
    if (taken) {
        HostBeat beat = host_queue_.front();
        host_queue_.pop_front();
        if (measuring_)
            result_.host_beats++;
        Frame& frame = frames_.at(beat.frame);
        if (!splice_mode) {
            int pointer = frame.cells[beat.index];
            move(pointer, Owner::stored, Owner::free_pool);
            returned_.push_back(pointer);
        }
        if (beat.first) {
            double latency = ((cycle + 1) * kCorePeriodPs - frame.launch_ps) / 1000.0;
            result_.latency_max_ns = std::max(result_.latency_max_ns, latency);
            result_.latency_min_ns = std::min(result_.latency_min_ns, latency);
            result_.latency_frames++;
        }
        if (beat.last) {
            int port = frame.port;
            if (host_order_[port].empty() || host_order_[port].front() != beat.frame)
                fail("frame delivered out of order");
            host_order_[port].pop_front();
            if (frame.sequence <= last_delivered_[port])
                fail("frame sequence out of order");
            last_delivered_[port] = frame.sequence;
            if (frame.ok && static_cast<int>(frame.cells.size()) == frame.expected_cells)
                result_.frames_delivered++;
            last_taken[port] = true;
            frame.delivered = true;
            release_frame(beat.frame);
        }
    }

    // Room at the next edge: held beats, the beat on the read buses, the read on the banks and a new
    // one fit in the four host registers.
    int held_next = static_cast<int>(host_queue_.size()) + (beat_valid_ ? 1 : 0);
    int coming = held_next + (granted_valid_ ? 1 : 0);
    bool room_next = read_granted ? coming <= kHostRegisters - 2 : coming <= kHostRegisters - 1;

    for (int port = 0; port < kPorts; port++)
        builder_step(port, cycle);

    // retirement takes effect at the edge
    for (int port = 0; port < kPorts; port++) {
        if (!retiring[port])
            continue;
        int index = staged_order_[port].front();
        Stage& stage = stages_[index];
        Frame& frame = frames_.at(stage.frame);
        if (stage.first) {
            order_[port].push_back(stage.frame);
            newest_[port] = stage.frame;
            host_order_[port].push_back(stage.frame);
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
        if (measuring_) {
            result_.stage_stays++;
            result_.stage_stay_cycles += cycle + 1 - stage.load_cycle;
        }
    }

    // Order queue flags for the next cycle. After an advance the macro needs a cycle, unless the new
    // head is the newest entry, which sits in a register.
    for (int port = 0; port < kPorts; port++) {
        if (desc_advance_[port]) {
            if (order_[port].empty())
                fail("order queue advanced while empty");
            order_[port].pop_front();
        }
        desc_empty_[port] = order_[port].empty();
        desc_valid_[port] = !order_[port].empty() && (!desc_advance_[port] || order_[port].front() == newest_[port]);
    }

    // credit returns: rtl6 flops cell_stage_free in the top and stage_free_q in the partition
    for (int port = 0; port < kPorts; port++) {
        Builder& builder = builders_[port];
        builder.stage_credits += builder.stage_free_q ? 1 : 0;
        if (config_.credit_loop == CreditLoop::rtl6) {
            builder.stage_free_q = builder.stage_free_top;
            builder.stage_free_top = retiring[port];
        } else {
            builder.stage_free_q = retiring[port];
        }
        if (builder.stage_credits < 0 || builder.stage_credits > kStagesPerPort)
            fail("staging credits out of range");
        builder.descriptor_credits += builder.descriptor_free_q ? 1 : 0;
        builder.descriptor_free_q = builder.descriptor_free_top;
        builder.descriptor_free_top = last_taken[port];
        if (builder.descriptor_credits > kDescriptors)
            fail("descriptor credits out of range");
        result_.peak_frames_held = std::max(result_.peak_frames_held, kDescriptors - builder.descriptor_credits);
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
        for (int pointer : frame.cells)
            move(pointer, Owner::stored, Owner::free_pool);
        if (config_.splice_end == SpliceEnd::head)
            free_list_.insert(free_list_.begin(), frame.cells.begin(), frame.cells.end());
        else
            free_list_.insert(free_list_.end(), frame.cells.begin(), frame.cells.end());
        frame.spliced = true;
        release_frame(id);
    }

    // read pipeline: a last cell's splice enters the FIFO the cycle after its grant
    if (splice_mode && granted_valid_ && granted_.last) {
        splice_fifo_.push_back(granted_.frame);
        if (static_cast<int>(splice_fifo_.size()) > kSpliceFifo)
            fail("splice FIFO overrun");
    }
    if (beat_valid_)
        host_queue_.push_back(beat_);
    if (static_cast<int>(host_queue_.size()) > kHostRegisters)
        fail("host output registers overrun");
    beat_valid_ = granted_valid_;
    beat_ = granted_;
    granted_valid_ = read_granted;
    granted_ = granted_beat;
    host_room_ = room_next;

    end_of_cycle(cycle);
}

void Model::release_frame(int64_t id)
{
    Frame& frame = frames_.at(id);
    bool splice_mode = config_.pointers != PointerSet::circulating;
    if (frame.delivered && (frame.spliced || !splice_mode))
        frames_.erase(id);
}

// Round robin over ports with a readable cell: the next cell of the frame in progress once appended,
// or the head of the order queue. Only when none is readable does an idle port start from its
// oldest staging register, with the read held until that cell retires.
void Model::reader_choice(int64_t cycle, const bool* head_we)
{
    bool early[kPorts] = {};
    bool staged[kPorts] = {};
    bool any_early = false;
    bool any_staged = false;
    for (int port = 0; port < kPorts; port++) {
        if (active_[port]) {
            const Frame& frame = frames_.at(reading_frame_[port]);
            int index = next_index_[port];
            early[port] = !unretired_[port] && index < static_cast<int>(frame.cells.size()) && frame.appended[index];
        } else {
            early[port] = desc_valid_[port];
            if (!unretired_[port] && desc_empty_[port] && !staged_order_[port].empty()) {
                const Stage& stage = stages_[staged_order_[port].front()];
                staged[port] = stage.first;
            }
        }
        any_early = any_early || early[port];
        any_staged = any_staged || staged[port];
    }

    int chosen = -1;
    bool send = (any_early || any_staged) && requests_.size() < 2;
    if (send) {
        for (int step = 1; step <= kPorts; step++) {
            int port = (reader_last_port_ + step) % kPorts;
            if (any_early ? early[port] : staged[port]) {
                chosen = port;
                break;
            }
        }
    }

    bool advance[kPorts] = {};
    bool owed_before[kPorts];
    std::copy(owed_, owed_ + kPorts, owed_before);
    if (chosen >= 0) {
        int port = chosen;
        int64_t id = 0;
        int index = 0;
        if (active_[port]) {
            id = reading_frame_[port];
            index = next_index_[port];
        } else if (any_early) {
            id = order_[port].front();
        } else {
            id = stages_[staged_order_[port].front()].frame;
        }
        Frame& frame = frames_.at(id);
        bool last = index == frame.last_index;

        Request request;
        request.beat.port = port;
        request.beat.frame = id;
        request.beat.index = index;
        request.beat.first = index == 0;
        request.beat.last = last;
        request.pointer = frame.cells[index];
        request.words = frame.words[index];
        request.early = !any_early && !head_we[port];
        request.since = cycle + 1;
        requests_.push_back(request);

        active_[port] = !last;
        reading_frame_[port] = id;
        next_index_[port] = index + 1;
        if (!any_early && !head_we[port]) {
            unretired_[port] = true;
            owed_[port] = last;
        }
        advance[port] = last && (any_early || head_we[port]);
        reader_last_port_ = port;
    }

    // a start from staging owes its order queue step until its first cell retires
    for (int port = 0; port < kPorts; port++) {
        if (head_we[port]) {
            unretired_[port] = false;
            owed_[port] = false;
        }
        desc_advance_[port] = advance[port] || (owed_before[port] && head_we[port]);
    }

    // early marks clear as their cells retire
    for (Request& request : requests_) {
        if (head_we[request.beat.port])
            request.early = false;
    }
}

// cache for this cycle's pop, from the levels the top counts
int Model::refill_pick() const
{
    bool circulating = config_.pointers == PointerSet::circulating;
    int below = circulating && returned_.empty() ? kOldCacheLowMark : kCacheSize;
    if (config_.fill_order == FillOrder::burst && !circulating) {
        if (top_cache_count_[refill_last_port_] < kCacheSize)
            return refill_last_port_;
        below = config_.fill_low_mark + 1;
    }
    for (int step = 1; step <= kPorts; step++) {
        int port = (refill_last_port_ + step) % kPorts;
        if (top_cache_count_[port] < below)
            return port;
    }
    return -1;
}

void Model::refill(int64_t cycle)
{
    bool circulating = config_.pointers == PointerSet::circulating;
    int pointer = -1;
    int target = refill_pick();

    if (circulating && !returned_.empty()) {
        // older design: a freed pointer goes straight to a cache below its high mark
        pointer = returned_.front();
        returned_.pop_front();
        if (target < 0) {
            free_list_.push_back(pointer);
            if (measuring_)
                result_.link_writes++;
            return;
        }
    } else {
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

bool Model::stage_ready(const Builder& builder) const
{
    return builder.stage_credits > 0 || (config_.credit_loop == CreditLoop::four && builder.stage_free_q);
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
    // The phase index moves on when a phase stops, before its cells have drained, so the last phase counts only
    // once it runs.
    size_t phases = config_.phases.size();
    bool last_phase = phase_index_ == phases || (phase_index_ + 1 == phases && phase_running_);
    bool counted = phased_ ? last_phase : measuring_;
    int start = schedule_.start_of(pointer);
    if (counted && last_start_[port] >= 0) {
        result_.cell_pairs++;
        result_.same_start_pairs += start == last_start_[port] ? 1 : 0;
    }
    last_start_[port] = counted ? start : -1;

    frame.cells.push_back(pointer);
    frame.words.push_back(words_of(builder.cell_bytes));
    frame.appended.push_back(0);
    if (last)
        frame.last_index = builder.cells_sent;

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
                if (!stage_ready(builder))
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
        frame.expected_cells = (current_bytes_[port] + 63) / 64;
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
    if (completes && !stage_ready(builder))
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
            stage.first = builder.out.index == 0;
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
