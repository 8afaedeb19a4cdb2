// Run list of the bank schedule model and its CSV record
#include <algorithm>
#include <atomic>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

#include "model.h"

namespace {

constexpr int kChosenWait = 7;
constexpr int kEarlierWait = 6;
constexpr int kChosenDepth = 16;
constexpr int kMeasureDepth = 64;
constexpr int kThreads = 4;
constexpr int kSearchTrials = 200;

std::string wait_name(int wait_limit)
{
    return wait_limit == kNoWaitLimit ? "none" : std::to_string(wait_limit);
}

RunConfig base(const std::string& group, int banks, int bytes, uint64_t seed)
{
    RunConfig config;
    config.group = group;
    config.banks = banks;
    config.frame_bytes = bytes;
    config.seed = seed;
    config.wait_limit = kChosenWait;
    config.fifo_depth = kChosenDepth;
    return config;
}

void stall(RunConfig& config, int64_t period, int64_t cycles, int64_t start)
{
    config.stall_period = period;
    config.stall_cycles = cycles;
    config.stall_start = start;
}

std::string bytes_name(const RunConfig& config)
{
    return config.mixed() ? "mixed" : std::to_string(config.bytes_of(0));
}

std::string port_bytes_name(const RunConfig& config)
{
    std::string name;
    for (int port = 0; port < kPorts; port++)
        name += (port ? ":" : "") + std::to_string(config.bytes_of(port));
    return name;
}

std::string stall_name(const RunConfig& config)
{
    if (config.stall_period == 0)
        return "none";
    return std::to_string(config.stall_cycles) + "/" + std::to_string(config.stall_period) + "@" +
           std::to_string(config.stall_start);
}

std::vector<Phase> phases_of(const std::string& text);

// Cycles of a phase in which each port sends exactly this many 9,600-byte frames (864 core cycles each). The phase
// stops half a frame after the last one starts, clear of the rx phase offsets.
int64_t long_frame_stop(int frames)
{
    return 864 * frames - 432;
}

// the RTL's start bank and, where it differs, the earlier hashed one
std::vector<Placement> placements_at(int banks)
{
    std::vector<Placement> placements = {rtl_placement(banks)};
    if (rtl_placement(banks) != Placement::hashed)
        placements.push_back(Placement::hashed);
    return placements;
}

std::vector<RunConfig> run_list()
{
    std::vector<RunConfig> runs;
    const int waits[] = {1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 24, 32, kNoWaitLimit};

    // W sweep with a deep FIFO, so the peak shows what a 16-entry FIFO would need
    for (int banks = 6; banks <= 10; banks++) {
        for (int bytes : {64, 65, 96, 128, 1518}) {
            for (int wait_limit : waits) {
                for (uint64_t seed = 1; seed <= 3; seed++) {
                    RunConfig config = base("wait_sweep", banks, bytes, seed);
                    config.wait_limit = wait_limit;
                    config.fifo_depth = kMeasureDepth;
                    runs.push_back(config);
                }
            }
        }
    }

    // the same at eight banks with the earlier hashed start bank
    for (int bytes : {64, 65, 96, 128, 1518}) {
        for (int wait_limit : waits) {
            for (uint64_t seed = 1; seed <= 3; seed++) {
                RunConfig config = base("wait_sweep", 8, bytes, seed);
                config.placement = Placement::hashed;
                config.wait_limit = wait_limit;
                config.fifo_depth = kMeasureDepth;
                runs.push_back(config);
            }
        }
    }

    // every bank count at the chosen W and depth
    for (int banks = 6; banks <= 10; banks++) {
        for (Placement placement : placements_at(banks)) {
            for (int bytes : {64, 65, 96, 128, 1518}) {
                for (uint64_t seed = 1; seed <= 4; seed++) {
                    RunConfig config = base("main", banks, bytes, seed);
                    config.placement = placement;
                    runs.push_back(config);
                }
            }
        }
    }

    // frame size sweep
    for (int banks = 7; banks <= 10; banks++) {
        for (Placement placement : placements_at(banks)) {
            for (int bytes = 64; bytes <= 200; bytes++) {
                for (uint64_t seed = 1; seed <= 2; seed++) {
                    RunConfig config = base("size_sweep", banks, bytes, seed);
                    config.placement = placement;
                    runs.push_back(config);
                }
            }
        }
    }

    // rx clocks in lock step
    for (Placement placement : placements_at(8)) {
        for (RxPhase phase : {RxPhase::equal, RxPhase::quarter}) {
            for (int bytes : {64, 65, 96, 128, 1518}) {
                for (uint64_t seed = 1; seed <= 4; seed++) {
                    RunConfig config = base("lock_step", 8, bytes, seed);
                    config.placement = placement;
                    config.rx_phase = phase;
                    runs.push_back(config);
                }
            }
        }
    }

    // a fixed length a port, every assignment of the four lengths
    for (Placement placement : placements_at(8)) {
        int lengths[kPorts] = {64, 65, 128, 1518};
        do {
            for (uint64_t seed = 1; seed <= 2; seed++) {
                RunConfig config = base("mixed", 8, 0, seed);
                config.placement = placement;
                std::copy(lengths, lengths + kPorts, config.port_bytes);
                runs.push_back(config);
            }
        } while (std::next_permutation(lengths, lengths + kPorts));
    }

    // host stalls that fill the buffer, then drain it
    for (Placement placement : placements_at(8)) {
        for (int bytes : {64, 1518}) {
            for (uint64_t seed = 1; seed <= 4; seed++) {
                RunConfig config = base("host_stall", 8, bytes, seed);
                config.placement = placement;
                stall(config, 20000, 2000, 10000);
                runs.push_back(config);
            }
        }
        for (int rotation = 0; rotation < kPorts; rotation++) {
            for (uint64_t seed = 1; seed <= 2; seed++) {
                const int lengths[kPorts] = {64, 65, 128, 1518};
                RunConfig config = base("host_stall", 8, 0, seed);
                config.placement = placement;
                for (int port = 0; port < kPorts; port++)
                    config.port_bytes[port] = lengths[(port + rotation) % kPorts];
                stall(config, 20000, 2000, 10000);
                runs.push_back(config);
            }
        }
    }

    // random lengths, phases and stalls, each combination with both placements at eight banks
    Rng search(2024);
    for (int trial = 0; trial < kSearchTrials; trial++) {
        RunConfig config = base("search", 8, 0, 100 + trial);
        for (int port = 0; port < kPorts; port++)
            config.port_bytes[port] = 64 + static_cast<int>(search.next() % 1455);
        int phase = static_cast<int>(search.next() % 4);
        config.rx_phase = phase == 2 ? RxPhase::equal : phase == 3 ? RxPhase::quarter : RxPhase::random;
        if (search.next() % 3 != 0) {
            int64_t period = 4000 + static_cast<int64_t>(search.next() % 36001);
            int64_t cycles = 100 + static_cast<int64_t>(search.next() % 3901);
            stall(config, period, std::min(cycles, period / 2), static_cast<int64_t>(search.next() % period));
        }
        for (Placement placement : placements_at(8)) {
            config.placement = placement;
            runs.push_back(config);
        }
    }

    // rx clocks off by up to 100 ppm
    for (int bytes : {64, 65}) {
        for (uint64_t seed = 1; seed <= 2; seed++) {
            RunConfig config = base("ppm", 8, bytes, seed);
            config.ppm_spread = 100.0;
            runs.push_back(config);
        }
    }

    // free list that starts with long runs of start banks 0 to 3
    for (int banks = 6; banks <= 10; banks++) {
        for (Placement placement : placements_at(banks)) {
            for (int bytes : {64, 65}) {
                for (uint64_t seed = 1; seed <= 2; seed++) {
                    RunConfig config = base("skewed", banks, bytes, seed);
                    config.placement = placement;
                    config.pointers = PointerSet::skewed;
                    runs.push_back(config);
                }
            }
        }
    }

    // the plain placement's skewed order under the RTL's
    for (int bytes : {64, 65}) {
        for (uint64_t seed = 1; seed <= 2; seed++) {
            RunConfig config = base("skewed", 8, bytes, seed);
            config.pointers = PointerSet::skewed_mod;
            runs.push_back(config);
        }
    }

    // the same, long enough to see whether the order ever recovers
    for (Placement placement : placements_at(8)) {
        for (int bytes : {64, 65}) {
            RunConfig config = base("skewed_long", 8, bytes, 1);
            config.placement = placement;
            config.pointers = PointerSet::skewed;
            config.measure_cycles = 2000000;
            runs.push_back(config);
        }
    }

    // older design, freed pointers straight back to the caches
    for (int bytes : {64, 65}) {
        for (uint64_t seed = 1; seed <= 2; seed++) {
            RunConfig config = base("circulating", 8, bytes, seed);
            config.pointers = PointerSet::circulating;
            runs.push_back(config);
        }
    }

    // host ready at random
    for (int bytes : {64, 1518}) {
        for (uint64_t seed = 1; seed <= 2; seed++) {
            RunConfig config = base("host_ready", 8, bytes, seed);
            config.host_ready_rate = 0.8;
            runs.push_back(config);
        }
    }

    // Inputs a) to d) of the lossless sizes. The earlier RTL and each of its two mends run at its W of 6,
    // and the RTL as it now is at the chosen W.
    const char* inputs[] = {
        "93/1518/random/112500",
        "64/1518/equal/11250+93/1518/equal/33750",
        "9600/9600/random/4500+65/9600/random/28125",
        "9600/9600/random/4500+65/9600/random/28125+64/9600/equal/90000",
    };
    for (int banks = 8; banks <= 10; banks++) {
        struct Variant {
            CreditLoop loop;
            Placement placement;
            int wait_limit;
        };
        std::vector<Variant> variants;
        for (Placement placement : placements_at(banks)) {
            for (CreditLoop loop : {CreditLoop::rtl6, CreditLoop::four})
                variants.push_back({loop, placement, kEarlierWait});
        }
        variants.push_back({CreditLoop::four, Placement::rtl, kChosenWait});
        // the digit sums with p[9] weighed 4 and 1, then the digit XOR, all tried before the scrambled XOR
        if (banks == 8) {
            variants.push_back({CreditLoop::four, Placement::digits_half, kChosenWait});
            variants.push_back({CreditLoop::four, Placement::digits, kChosenWait});
            variants.push_back({CreditLoop::four, Placement::digits_xor, kChosenWait});
        }
        for (const Variant& variant : variants) {
            for (int input = 0; input < 4; input++) {
                for (uint64_t seed = 1; seed <= (input == 0 ? 16u : 8u); seed++) {
                    RunConfig config = base("history", banks, 0, seed);
                    config.credit_loop = variant.loop;
                    config.placement = variant.placement;
                    config.wait_limit = variant.wait_limit;
                    config.phases = phases_of(inputs[input]);
                    config.warmup_cycles = 0;
                    runs.push_back(config);
                }
            }
        }
    }

    // 9,600-byte frames on every subset of ports, then four ports of one length. The model sees a length only
    // through the words of each cell, so one length of each 16-byte class stands for all of 64 to 200 bytes.
    const int class_lengths[] = {64, 65, 96, 112, 128, 144, 160, 176, 192, 200, 1518};
    for (int banks = 8; banks <= 10; banks++) {
        for (Placement placement : {rtl_placement(banks), earlier_placement(banks)}) {
            for (int ports = 1; ports < 1 << kPorts; ports++) {
                std::string history;
                for (int port = 0; port < kPorts; port++)
                    history += std::string(port ? ":" : "") + (ports >> port & 1 ? "9600" : "0");
                for (int frames = 5; frames <= 15; frames++) {
                    for (const char* mode : {"random", "equal"}) {
                        for (int bytes : class_lengths) {
                            RunConfig config = base("port_history", banks, 0, 1);
                            config.placement = placement;
                            config.phases = phases_of(history + "/9600/" + mode + "/" +
                                                      std::to_string(long_frame_stop(frames)) + "+" +
                                                      std::to_string(bytes) + "/1518/" + mode + "/33750");
                            config.warmup_cycles = 0;
                            runs.push_back(config);
                        }
                    }
                }
            }
        }
    }

    // ports 0 and 3 in lock step for 7.8 us, then four ports for 80 us
    for (int banks = 8; banks <= 10; banks++) {
        for (Placement placement : {rtl_placement(banks), earlier_placement(banks)}) {
            for (int bytes : {64, 96}) {
                for (uint64_t seed = 1; seed <= 8; seed++) {
                    RunConfig config = base("port_history_long", banks, 0, seed);
                    config.placement = placement;
                    config.phases = phases_of("9600:0:0:9600/9600/equal/8775+" + std::to_string(bytes) +
                                              "/1518/equal/90000");
                    config.warmup_cycles = 0;
                    runs.push_back(config);
                }
            }
        }
    }

    // W and the lossless sizes, each length after other traffic
    const char* before[] = {"", "9600/9600/random/4500+", "1518/1518/random/11250+", "64/1518/equal/11250+"};
    const int after_lengths[] = {64, 65, 93, 96, 128, 1518};
    for (int banks = 8; banks <= 10; banks++) {
        for (int wait_limit : {2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 16, kNoWaitLimit}) {
            for (const char* prefix : before) {
                for (int bytes : after_lengths) {
                    for (uint64_t seed = 1; seed <= 2; seed++) {
                        RunConfig config = base("after_wait", banks, 0, seed);
                        config.wait_limit = wait_limit;
                        int max_len = std::strncmp(prefix, "9600", 4) == 0 ? 9600 : 1518;
                        config.phases = phases_of(std::string(prefix) + std::to_string(bytes) + "/" +
                                                  std::to_string(max_len) + "/random/56250");
                        config.warmup_cycles = 0;
                        runs.push_back(config);
                    }
                }
            }
        }
    }
    for (int banks = 8; banks <= 10; banks++) {
        for (const char* prefix : {"9600/9600/random/4500+", "1518/1518/random/11250+"}) {
            int max_len = std::strncmp(prefix, "9600", 4) == 0 ? 9600 : 1518;
            for (int bytes = 64; bytes <= 200; bytes++) {
                for (uint64_t seed = 1; seed <= 2; seed++) {
                    RunConfig config = base("after_sizes", banks, 0, seed);
                    config.phases = phases_of(std::string(prefix) + std::to_string(bytes) + "/" +
                                              std::to_string(max_len) + "/random/33750");
                    config.warmup_cycles = 0;
                    runs.push_back(config);
                }
            }
        }
    }

    // one frame at a time on one port for the latency
    for (int banks : {6, 8, 10}) {
        for (int bytes : {64, 65, 1518}) {
            for (uint64_t seed = 1; seed <= 4; seed++) {
                RunConfig config = base("latency", banks, bytes, seed);
                config.active_ports = 1;
                config.gap_beats = 37;
                runs.push_back(config);
            }
        }
    }
    return runs;
}

void write_header(FILE* out)
{
    std::fprintf(out, "# generated by model/bank_sched (make -C model/bank_sched run), do not edit\n");
    std::fprintf(out, "group,banks,placement,wait_limit,frame_bytes,port_bytes,seed,fifo_depth,pointers,"
                      "host_ready_rate,host_stall,ppm_spread,rx_phase,active_ports,warmup_cycles,measured_cycles,"
                      "frames_offered,frames_delivered,lost_overflow,lost_drop_nobuf,lost_cut_nobuf,first_loss_cycle,"
                      "last_loss_cycle,peak_fifo_0,peak_fifo_1,peak_fifo_2,peak_fifo_3,peak_fifo_cycle,"
                      "host_beats_per_cycle,link_writes_per_cycle,longest_word_wait,longest_read_wait,latency_min_ns,"
                      "latency_max_ns,free_list_pops,skew_max_run,skew_max_run_cycle,skew_max,skew_p999,skew_max_256,last_skewed_cycle,"
                      "latest_loss_after_stall,credit_loop,fill_order,phases,peak_frames_held,mean_stage_stay,"
                      "aged_writes_per_cycle,reads_blocked_share,same_start_share,check\n");
}

void write_row(FILE* out, const RunConfig& config, const RunResult& result)
{
    double cycles = static_cast<double>(result.measured_cycles);
    std::fprintf(out, "%s,%d,%s,%s,%s,%s,%llu,%d,%s,%.2f,%s,%.0f,%s,%d,%lld,%lld,%lld,%lld,%lld,%lld,%lld,%lld,%lld,"
                      "%d,%d,%d,%d,%lld,%.4f,%.4f,%d,%d,%.2f,%.2f,%lld,%.4f,%lld,%.4f,%.4f,%.4f,%lld,%lld,"
                      "%s,%s,%s,%d,%.3f,%.4f,%.4f,%.4f,%s\n",
                 config.group.c_str(), config.banks, placement_name(config.start_placement()).c_str(),
                 wait_name(config.wait_limit).c_str(), bytes_name(config).c_str(), port_bytes_name(config).c_str(),
                 static_cast<unsigned long long>(config.seed), config.fifo_depth,
                 pointer_set_name(config.pointers).c_str(), config.host_ready_rate, stall_name(config).c_str(),
                 config.ppm_spread, rx_phase_name(config.rx_phase).c_str(), config.active_ports, static_cast<long long>(config.warmup_cycles),
                 static_cast<long long>(result.measured_cycles), static_cast<long long>(result.frames_offered),
                 static_cast<long long>(result.frames_delivered), static_cast<long long>(result.frames_overflow),
                 static_cast<long long>(result.frames_drop_nobuf), static_cast<long long>(result.frames_cut_nobuf),
                 static_cast<long long>(result.first_loss_cycle), static_cast<long long>(result.last_loss_cycle),
                 result.peak_fifo[0], result.peak_fifo[1], result.peak_fifo[2], result.peak_fifo[3],
                 static_cast<long long>(result.peak_fifo_cycle),
                 result.host_beats / cycles, result.link_writes / cycles, result.longest_word_wait,
                 result.longest_read_wait, result.latency_frames ? result.latency_min_ns : 0.0,
                 result.latency_max_ns, static_cast<long long>(result.free_list_pops),
                 result.skew_max_run / double(kSkewWindow), static_cast<long long>(result.skew_max_run_cycle),
                 result.skew_max() / double(kSkewWindow),
                 result.skew_percentile(0.999) / double(kSkewWindow),
                 result.long_skew_max / double(kLongSkewWindow), static_cast<long long>(result.last_skewed_cycle),
                 static_cast<long long>(result.latest_loss_after_stall),
                 credit_loop_name(config.credit_loop).c_str(), fill_order_name(config).c_str(),
                 phases_name(config).c_str(), result.peak_frames_held, result.mean_stage_stay(),
                 result.aged_writes / cycles, result.reads_blocked / cycles,
                 result.cell_pairs ? double(result.same_start_pairs) / result.cell_pairs : 0.0,
                 result.check_failure.empty() ? "pass" : result.check_failure.c_str());
}

bool apply_option(RunConfig& config, const std::string& key, const char* value);

// every run of the list, or of the groups named in --groups and the bank counts in --bank-counts, with the other
// options applied to each
int run_table(const char* path, int argc, char** argv)
{
    std::vector<RunConfig> runs;
    std::string groups;
    std::string counts;
    for (RunConfig config : run_list()) {
        for (int arg = 3; arg + 1 < argc; arg += 2) {
            if (std::strcmp(argv[arg], "--groups") == 0)
                groups = std::string(",") + argv[arg + 1] + ",";
            else if (std::strcmp(argv[arg], "--bank-counts") == 0)
                counts = std::string(",") + argv[arg + 1] + ",";
            else if (!apply_option(config, argv[arg], argv[arg + 1]))
                throw std::runtime_error(std::string("unknown option ") + argv[arg]);
        }
        bool in_groups = groups.empty() || groups.find("," + config.group + ",") != std::string::npos;
        bool in_counts = counts.empty() || counts.find("," + std::to_string(config.banks) + ",") != std::string::npos;
        if (in_groups && in_counts)
            runs.push_back(config);
    }
    std::vector<RunResult> results(runs.size());
    std::atomic<size_t> next{0};

    std::vector<std::thread> workers;
    for (int thread = 0; thread < kThreads; thread++) {
        workers.emplace_back([&]() {
            for (size_t index = next++; index < runs.size(); index = next++)
                results[index] = run_model(runs[index]);
        });
    }
    for (std::thread& worker : workers)
        worker.join();

    FILE* out = std::fopen(path, "w");
    if (!out) {
        std::perror(path);
        return 1;
    }
    write_header(out);
    int failures = 0;
    for (size_t index = 0; index < runs.size(); index++) {
        write_row(out, runs[index], results[index]);
        if (!results[index].check_failure.empty())
            failures++;
    }
    std::fclose(out);
    std::printf("%zu runs written to %s, %d failed a model check\n", runs.size(), path, failures);
    return failures ? 1 : 0;
}

Placement placement_of(const char* value)
{
    for (Placement placement : {Placement::rtl, Placement::plain, Placement::hashed, Placement::scrambled,
                                Placement::digits, Placement::digits_half, Placement::digits_xor,
                                Placement::scrambled_xor}) {
        if (placement_name(placement) == value)
            return placement;
    }
    throw std::runtime_error(std::string("unknown placement ") + value);
}

CreditLoop credit_loop_of(const char* value)
{
    for (CreditLoop loop : {CreditLoop::four, CreditLoop::rtl6}) {
        if (credit_loop_name(loop) == value)
            return loop;
    }
    throw std::runtime_error(std::string("unknown credit loop ") + value);
}

RxPhase rx_phase_of(const char* value)
{
    if (std::strcmp(value, "equal") == 0)
        return RxPhase::equal;
    if (std::strcmp(value, "quarter") == 0)
        return RxPhase::quarter;
    return RxPhase::random;
}

// bytes/MAX_LEN/rx phase/cycles, phases joined by '+', bytes one length or four joined by ':'
std::vector<Phase> phases_of(const std::string& text)
{
    std::vector<Phase> phases;
    size_t begin = 0;
    while (begin < text.size()) {
        size_t end = text.find('+', begin);
        if (end == std::string::npos)
            end = text.size();
        std::string part = text.substr(begin, end - begin);
        Phase phase;
        char bytes[64] = {};
        char mode[16] = {};
        long long cycles = 0;
        if (std::sscanf(part.c_str(), "%63[0-9:]/%d/%15[a-z]/%lld", bytes, &phase.max_len, mode, &cycles) != 4)
            throw std::runtime_error("bad phase " + part);
        int count = std::sscanf(bytes, "%d:%d:%d:%d", &phase.port_bytes[0], &phase.port_bytes[1],
                                &phase.port_bytes[2], &phase.port_bytes[3]);
        for (int port = count; port < kPorts; port++)
            phase.port_bytes[port] = phase.port_bytes[0];
        phase.rx_phase = rx_phase_of(mode);
        phase.cycles = cycles;
        phases.push_back(phase);
        begin = end + 1;
    }
    return phases;
}

// false for an unknown option
bool apply_option(RunConfig& config, const std::string& key, const char* value)
{
    if (key == "--banks")
        config.banks = std::atoi(value);
    else if (key == "--wait")
        config.wait_limit = std::strcmp(value, "none") == 0 ? kNoWaitLimit : std::atoi(value);
    else if (key == "--bytes")
        config.frame_bytes = std::atoi(value);
    else if (key == "--seed")
        config.seed = std::strtoull(value, nullptr, 10);
    else if (key == "--depth")
        config.fifo_depth = std::atoi(value);
    else if (key == "--pointers")
        config.pointers = std::strcmp(value, "skewed") == 0        ? PointerSet::skewed
                          : std::strcmp(value, "skewed_mod") == 0  ? PointerSet::skewed_mod
                          : std::strcmp(value, "circulating") == 0 ? PointerSet::circulating
                                                                   : PointerSet::counter;
    else if (key == "--placement")
        config.placement = placement_of(value);
    else if (key == "--phase")
        config.rx_phase = rx_phase_of(value);
    else if (key == "--port-bytes")
        std::sscanf(value, "%d:%d:%d:%d", &config.port_bytes[0], &config.port_bytes[1], &config.port_bytes[2],
                    &config.port_bytes[3]);
    else if (key == "--stall") {
        long long cycles = 0;
        long long period = 0;
        long long start = 0;
        std::sscanf(value, "%lld/%lld@%lld", &cycles, &period, &start);
        stall(config, period, cycles, start);
    }
    else if (key == "--ready")
        config.host_ready_rate = std::atof(value);
    else if (key == "--ppm")
        config.ppm_spread = std::atof(value);
    else if (key == "--ports")
        config.active_ports = std::atoi(value);
    else if (key == "--gap")
        config.gap_beats = std::atoi(value);
    else if (key == "--cycles")
        config.measure_cycles = std::atoll(value);
    else if (key == "--warmup")
        config.warmup_cycles = std::atoll(value);
    else if (key == "--credit-loop")
        config.credit_loop = credit_loop_of(value);
    else if (key == "--fill") {
        config.fill_order = std::strncmp(value, "burst", 5) == 0 ? FillOrder::burst : FillOrder::round_robin;
        if (config.fill_order == FillOrder::burst && value[5])
            config.fill_low_mark = std::atoi(value + 5);
    }
    else if (key == "--splice")
        config.splice_end = std::strcmp(value, "head") == 0 ? SpliceEnd::head : SpliceEnd::tail;
    else if (key == "--phases") {
        config.phases = phases_of(value);
        config.warmup_cycles = 0;
    }
    else
        return false;
    return true;
}

// one run from the command line, for exploring
int run_one(int argc, char** argv)
{
    RunConfig config = base("single", 8, 64, 1);
    for (int arg = 1; arg + 1 < argc; arg += 2) {
        if (!apply_option(config, argv[arg], argv[arg + 1])) {
            std::fprintf(stderr, "unknown option %s\n", argv[arg]);
            return 2;
        }
    }
    RunResult result = run_model(config);
    write_header(stdout);
    write_row(stdout, config, result);
    return result.check_failure.empty() ? 0 : 1;
}

}  // namespace

int main(int argc, char** argv)
{
    try {
        if (argc >= 3 && std::strcmp(argv[1], "--table") == 0)
            return run_table(argv[2], argc, argv);
        return run_one(argc, argv);
    } catch (const std::exception& error) {
        std::fprintf(stderr, "%s\n", error.what());
        return 2;
    }
}
