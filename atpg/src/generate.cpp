// ---------------------------------------------------------------------------
// generate.cpp
// Fault list and pattern generation commands
// ---------------------------------------------------------------------------
#include "podem.h"
#include "run.h"

#include <sys/stat.h>

#include <algorithm>
#include <atomic>
#include <cerrno>
#include <cstdio>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <thread>

#ifndef ATPG_REVISION
#define ATPG_REVISION "unknown"
#endif

namespace atpg {

namespace {

constexpr int Block = 64;
constexpr int RandomBlocks = 1;
constexpr int TopUpBlocks = 200;
constexpr int TopUpIdle = 16;
constexpr size_t SecondaryTries = 1000;
constexpr size_t SlotShare = 64;
constexpr long SecondaryBacktracks = 64;
constexpr int Restarts = 8;

int lowest_bit(uint64_t mask) { return __builtin_ctzll(mask); }

void print_counts(const FaultList &faults) {
    long structural[16] = {};
    for (int r : faults.representatives) ++structural[static_cast<int>(faults.reason[r])];
    long shift = 0, clock = 0, held = 0;
    for (int r : faults.representatives) {
        if (faults.cone[r] == Cone::Shift) ++shift;
        if (faults.cone[r] == Cone::Clock) ++clock;
        if (faults.cone[r] == Cone::ShiftHeld) ++held;
    }
    std::cout << "faults: " << faults.uncollapsed() << " uncollapsed, " << faults.representatives.size()
              << " collapsed\n";
    std::cout << "structural:";
    for (Reason reason : {Reason::Tied, Reason::Constant, Reason::Unused, Reason::Blocked, Reason::AuUnobserved})
        std::cout << ' ' << reason_name(reason) << ' ' << structural[static_cast<int>(reason)];
    std::cout << "\ncones: shift " << shift << ", shift-held " << held << ", clock " << clock << "\n";
}

void make_folder(const std::string &path) {
    if (mkdir(path.c_str(), 0775) != 0 && errno != EEXIST) throw std::runtime_error("can't make folder " + path);
}

template <typename Work> void parallel(int threads, size_t count, Work work) {
    std::atomic<size_t> next{0};
    auto loop = [&](int t) {
        for (size_t i = next++; i < count; i = next++) work(t, i);
    };
    if (threads <= 1 || count < 2) {
        loop(0);
        return;
    }
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(loop, t);
    for (auto &thread : pool) thread.join();
}

}

int command_faults(int argc, char **argv) {
    Clock clock;
    Options options = parse_options(argc, argv, {"-o"}, {"--access"});
    if (options.positional.size() != 1) throw std::runtime_error("one model file expected");
    Model model = load_model(options.positional[0]);
    Circuit circuit = build_circuit(model);
    Access access = options.flag("--access") ? run_access() : record_access();
    FaultList faults = build_faults(circuit, access);
    write_faults(options.required("-o"), circuit, faults, true,
                 "atpg faults from " + base_name(options.positional[0]) + (options.flag("--access") ? ", access run" : ""));
    print_counts(faults);
    std::cout << "frame: " << circuit.elements.size() << " elements, " << circuit.levels << " levels, "
              << circuit.flops.size() << " flops, " << circuit.loop_elements << " on loops, "
              << circuit.unknown_pulses << " flops with an unknown clock\n";
    std::cout << "run time " << clock.seconds() << " s, memory peak " << peak_memory_kb() / 1024 << " MB\n";
    return 0;
}

int command_generate(int argc, char **argv) {
    Clock clock;
    Options options = parse_options(argc, argv,
                                    {"-o", "--faults", "--chain", "--threads", "--seed", "--backtracks", "--second-backtracks"},
                                    {"--access"});
    if (options.positional.size() != 1) throw std::runtime_error("one model file expected");
    int threads = static_cast<int>(options.number("--threads", 4));
    uint64_t seed = static_cast<uint64_t>(options.number("--seed", 1));
    long backtracks = options.number("--backtracks", 1000);
    long second_backtracks = options.number("--second-backtracks", 0);
    bool access_run = options.flag("--access");
    std::string folder = options.required("-o");
    if (threads < 1 || threads > 64) throw std::runtime_error("--threads out of range");
    if (second_backtracks != 0 && second_backtracks <= backtracks)
        throw std::runtime_error("--second-backtracks must be 0 or above --backtracks");

    Model model = load_model(options.positional[0]);
    Circuit circuit = build_circuit(model);
    Access access = access_run ? run_access() : record_access();
    FaultList faults = build_faults(circuit, access);

    // The fault list given must be this model's
    auto given = read_faults(options.required("--faults"), model.level);
    if (static_cast<int>(given.size()) != faults.uncollapsed())
        throw std::runtime_error("fault list has " + std::to_string(given.size()) + " faults, the model " +
                                 std::to_string(faults.uncollapsed()));
    for (const FaultRecord &record : given)
        if (record.fault < 0 || record.fault >= faults.count || faults.representative[record.fault] != record.representative ||
            model.fault_name(record.fault) != record.name)
            throw std::runtime_error("fault list differs from the model at fault " + std::to_string(record.fault));

    Results results;
    results.cls = faults.cls;
    results.reason = faults.reason;
    results.detail = faults.detail;
    long chain_over_structural = 0;
    for (const ChainRecord &record : read_chain(options.required("--chain"), model.level)) {
        if (record.fault < 0 || record.fault >= faults.count || faults.representative[record.fault] < 0)
            throw std::runtime_error("chain list names no fault " + std::to_string(record.fault));
        int root = faults.representative[record.fault];
        if (results.cls[root] == Class::UD) ++chain_over_structural;
        results.cls[root] = Class::DTChain;
        results.reason[root] = record.reason;
        results.detail[root] = record.detail;
    }

    std::vector<int> targets;
    for (int r : faults.representatives) {
        if (results.cls[r] != Class::Open) continue;
        if (capture_target(faults, r)) targets.push_back(r);
        else {
            results.cls[r] = Class::ND;
            results.reason[r] = Reason::ShiftPath;
        }
    }
    std::cout << "targets: " << targets.size() << " of " << faults.representatives.size() << " collapsed faults\n" << std::flush;

    enum State : uint8_t { Open, Found, Proven, Given };
    std::vector<uint8_t> state(faults.count, Open);
    std::vector<int> controls = control_signals(circuit, access);
    FaultSimulator simulator(circuit, access, threads);
    std::vector<Pattern> patterns;
    std::vector<uint64_t> detected, possible;

    // Random patterns, kept where they are the first to detect a fault
    std::vector<int> remaining = targets;
    int random_blocks = 0;
    double random_time = 0;
    for (int block = 0; block < RandomBlocks && !remaining.empty(); ++block) {
        Random random(seed * 0x100000001B3ull + static_cast<uint64_t>(block));
        std::vector<Pattern> trial(Block, Pattern(controls.size()));
        for (size_t c = 0; c < controls.size(); ++c) {
            uint64_t bits = random.next();
            for (int j = 0; j < Block; ++j) trial[j][c] = static_cast<uint8_t>((bits >> j) & 1);
        }
        simulator.load(trial, 0, Block);
        simulator.run(remaining, detected, possible);
        std::vector<int> first(Block, -1);
        std::vector<int> next;
        size_t found = 0;
        for (size_t i = 0; i < remaining.size(); ++i) {
            if (!detected[i]) {
                next.push_back(remaining[i]);
                continue;
            }
            int j = lowest_bit(detected[i]);
            first[j] = 1;
            state[remaining[i]] = Found;
            ++found;
        }
        for (int j = 0; j < Block; ++j)
            if (first[j] > 0) patterns.push_back(trial[j]);
        size_t before = remaining.size();
        remaining.swap(next);
        ++random_blocks;
        if (found * 1000 < before || found < 8) break;
    }
    random_time = clock.seconds();
    std::cout << "random: " << random_blocks << " blocks, " << patterns.size() << " patterns kept, "
              << remaining.size() << " faults left, " << random_time << " s\n" << std::flush;

    // Deterministic patterns, 64 at a time, each from its own search
    std::vector<Podem> searches;
    for (int t = 0; t < threads; ++t) searches.emplace_back(circuit, access);
    std::vector<SearchCount> counts(threads);
    long disagreements = 0, merged_total = 0;
    int rounds = 0;

    while (true) {
        std::vector<int> candidates;
        for (int r : remaining)
            if (state[r] == Open) candidates.push_back(r);
        if (candidates.empty()) break;
        // Fewer slots when few faults are left, so that each pattern can take more of them
        size_t slots = std::min<size_t>(Block, (candidates.size() + SlotShare - 1) / SlotShare);
        // Primaries spread over the list, the other faults dealt to the slots in turn
        std::vector<size_t> primary(slots);
        std::vector<uint8_t> taken(candidates.size(), 0);
        for (size_t j = 0; j < slots; ++j) {
            primary[j] = j * candidates.size() / slots;
            taken[primary[j]] = 1;
        }
        std::vector<std::vector<int>> others(slots);
        for (size_t i = 0; i < candidates.size(); ++i)
            if (!taken[i] && others[i % slots].size() < SecondaryTries) others[i % slots].push_back(candidates[i]);
        std::vector<Outcome> outcome(slots);
        std::vector<Pattern> made(slots);
        std::vector<long> merged(slots, 0);
        parallel(threads, slots, [&](int t, size_t j) {
            Podem &search = searches[t];
            search.reset();
            outcome[j] = search.generate(candidates[primary[j]], backtracks, counts[t]);
            if (outcome[j] != Outcome::Detected) return;
            for (int fault : others[j])
                if (search.generate(fault, SecondaryBacktracks, counts[t]) == Outcome::Detected) ++merged[j];
            Random random(seed * 0x2545F4914F6CDD1Dull + static_cast<uint64_t>(rounds) * 131 + j);
            Pattern pattern(controls.size());
            uint64_t bits = 0;
            for (size_t c = 0; c < controls.size(); ++c) {
                if (c % 64 == 0) bits = random.next();
                uint8_t value = search.good(controls[c]);
                pattern[c] = value == VX ? static_cast<uint8_t>((bits >> (c % 64)) & 1) : value;
            }
            made[j] = pattern;
        });
        std::vector<Pattern> block;
        for (size_t j = 0; j < slots; ++j) {
            if (outcome[j] == Outcome::Untestable) state[candidates[primary[j]]] = Proven;
            else if (outcome[j] == Outcome::Aborted) state[candidates[primary[j]]] = Given;
            else block.push_back(made[j]);
        }
        if (!block.empty()) {
            std::vector<int> live;
            for (int r : remaining)
                if (state[r] == Open || state[r] == Given) live.push_back(r);
            simulator.load(block, 0, block.size());
            simulator.run(live, detected, possible);
            for (size_t i = 0; i < live.size(); ++i)
                if (detected[i]) state[live[i]] = Found;
            for (size_t j = 0; j < slots; ++j)
                if (outcome[j] == Outcome::Detected && state[candidates[primary[j]]] != Found) {
                    ++disagreements;
                    state[candidates[primary[j]]] = Given;
                }
            for (auto &pattern : block) patterns.push_back(pattern);
        }
        for (long count : merged) merged_total += count;
        std::vector<int> next;
        for (int r : remaining)
            if (state[r] != Found) next.push_back(r);
        remaining.swap(next);
        ++rounds;
    }
    SearchCount total;
    for (auto &count : counts) {
        total.decisions += count.decisions;
        total.backtracks += count.backtracks;
        total.limited += count.limited;
        total.unproven += count.unproven;
    }
    double search_time = clock.seconds();
    std::cout << "search: " << rounds << " rounds, " << patterns.size() << " patterns, " << merged_total
              << " secondary faults merged, " << total.decisions
              << " decisions, " << total.backtracks << " backtracks, " << total.limited << " aborts at the limit, "
              << total.unproven << " unproven, " << search_time - random_time << " s\n" << std::flush;

    // Aborted faults: searched again with seeded choices, then with full
    // access, which either proves them redundant or gives a cube whose scan
    // part may still detect them
    std::vector<Podem> wide;
    Access full = full_access();
    for (int t = 0; t < threads; ++t) wide.emplace_back(circuit, full);
    std::vector<int> aborted;
    for (int r : targets)
        if (state[r] == Given) aborted.push_back(r);
    std::vector<Outcome> second(aborted.size(), Outcome::Aborted), restarted(aborted.size(), Outcome::Aborted);
    std::vector<Pattern> retried(aborted.size());
    std::vector<Pattern> hints(aborted.size());
    parallel(threads, aborted.size(), [&](int t, size_t i) {
        for (int restart = 0; restart < Restarts; ++restart) {
            searches[t].reset();
            searches[t].shake(mix(seed + static_cast<uint64_t>(aborted[i]) * 977 + restart) | 1);
            Outcome outcome = searches[t].generate(aborted[i], backtracks, counts[t]);
            if (outcome == Outcome::Aborted) continue;
            restarted[i] = outcome;
            Random random(seed * 0x94D049BB133111EBull + static_cast<uint64_t>(aborted[i]));
            Pattern pattern(controls.size());
            uint64_t bits = 0;
            for (size_t c = 0; c < controls.size(); ++c) {
                if (c % 64 == 0) bits = random.next();
                uint8_t value = searches[t].good(controls[c]);
                pattern[c] = value == VX ? static_cast<uint8_t>((bits >> (c % 64)) & 1) : value;
            }
            if (outcome == Outcome::Detected) retried[i] = pattern;
            break;
        }
        searches[t].shake(0);
        if (restarted[i] != Outcome::Aborted) return;
        wide[t].reset();
        second[i] = wide[t].generate(aborted[i], backtracks, counts[t]);
        if (second[i] != Outcome::Detected) return;
        Random random(seed * 0x9E3779B97F4A7C15ull + static_cast<uint64_t>(aborted[i]));
        Pattern pattern(controls.size());
        uint64_t bits = 0;
        for (size_t c = 0; c < controls.size(); ++c) {
            if (c % 64 == 0) bits = random.next();
            uint8_t value = wide[t].good(controls[c]);
            pattern[c] = value == VX ? static_cast<uint8_t>((bits >> (c % 64)) & 1) : value;
        }
        hints[i] = pattern;
    });
    std::vector<uint8_t> redundant(faults.count, 0);
    std::vector<Pattern> hinted;
    long restart_found = 0, restart_proven = 0;
    for (size_t i = 0; i < aborted.size(); ++i) {
        if (restarted[i] == Outcome::Untestable) {
            state[aborted[i]] = Proven;
            ++restart_proven;
        }
        if (restarted[i] == Outcome::Detected) {
            hinted.push_back(retried[i]);
            ++restart_found;
        }
        if (second[i] == Outcome::Untestable) redundant[aborted[i]] = 1;
        if (second[i] == Outcome::Detected) hinted.push_back(hints[i]);
    }
    size_t hint_hits = 0;
    for (size_t first = 0; first < hinted.size(); first += Block) {
        std::vector<int> live;
        for (int r : aborted)
            if (state[r] == Given) live.push_back(r);
        size_t count = std::min<size_t>(Block, hinted.size() - first);
        simulator.load(hinted, first, count);
        simulator.run(live, detected, possible);
        uint64_t used = 0;
        for (size_t i = 0; i < live.size(); ++i)
            if (detected[i]) {
                state[live[i]] = Found;
                used |= 1ull << lowest_bit(detected[i]);
                ++hint_hits;
            }
        for (size_t j = 0; j < count; ++j)
            if ((used >> j) & 1) patterns.push_back(hinted[first + j]);
    }
    long second_found = std::count(second.begin(), second.end(), Outcome::Detected);
    long second_proven = std::count(second.begin(), second.end(), Outcome::Untestable);
    for (size_t i = 0; i < aborted.size(); ++i)
        if (restarted[i] == Outcome::Detected && state[aborted[i]] != Found) ++disagreements;

    // Random top-up on what is still aborted
    size_t topped = 0;
    for (int block = 0, idle = 0; block < TopUpBlocks && idle < TopUpIdle; ++block) {
        std::vector<int> live;
        for (int r : aborted)
            if (state[r] == Given) live.push_back(r);
        if (live.empty()) break;
        Random random(seed * 0xD6E8FEB86659FD93ull + static_cast<uint64_t>(block));
        std::vector<Pattern> trial(Block, Pattern(controls.size()));
        for (size_t c = 0; c < controls.size(); ++c) {
            uint64_t bits = random.next();
            for (int j = 0; j < Block; ++j) trial[j][c] = static_cast<uint8_t>((bits >> j) & 1);
        }
        simulator.load(trial, 0, Block);
        simulator.run(live, detected, possible);
        uint64_t used = 0;
        for (size_t i = 0; i < live.size(); ++i)
            if (detected[i]) {
                state[live[i]] = Found;
                used |= 1ull << lowest_bit(detected[i]);
                ++topped;
            }
        idle = used ? 0 : idle + 1;
        for (int j = 0; j < Block; ++j)
            if ((used >> j) & 1) patterns.push_back(trial[j]);
    }

    // Second pass at the higher limit over what is still aborted: first in
    // the run's own frame, then with full access for a proof of redundancy
    // or a cube whose scan part may still detect the fault
    long second_tried = 0, second_detected = 0, second_scan_proven = 0, second_redundant = 0;
    double second_start = clock.seconds(), second_time = 0;
    if (second_backtracks > 0) {
        std::vector<int> stubborn;
        for (int r : aborted)
            if (state[r] == Given) stubborn.push_back(r);
        second_tried = static_cast<long>(stubborn.size());
        std::vector<Outcome> own(stubborn.size(), Outcome::Aborted), wide_outcome(stubborn.size(), Outcome::Aborted);
        std::vector<Pattern> cubes(stubborn.size());
        parallel(threads, stubborn.size(), [&](int t, size_t i) {
            Podem *search = &searches[t];
            search->reset();
            own[i] = search->generate(stubborn[i], second_backtracks, counts[t]);
            if (own[i] == Outcome::Aborted) {
                search = &wide[t];
                search->reset();
                wide_outcome[i] = search->generate(stubborn[i], second_backtracks, counts[t]);
                if (wide_outcome[i] != Outcome::Detected) return;
            } else if (own[i] != Outcome::Detected) {
                return;
            }
            Random random(seed * 0xC2B2AE3D27D4EB4Full + static_cast<uint64_t>(stubborn[i]));
            Pattern pattern(controls.size());
            uint64_t bits = 0;
            for (size_t c = 0; c < controls.size(); ++c) {
                if (c % 64 == 0) bits = random.next();
                uint8_t value = search->good(controls[c]);
                pattern[c] = value == VX ? static_cast<uint8_t>((bits >> (c % 64)) & 1) : value;
            }
            cubes[i] = pattern;
        });
        std::vector<Pattern> tries;
        for (size_t i = 0; i < stubborn.size(); ++i) {
            if (own[i] == Outcome::Untestable) {
                state[stubborn[i]] = Proven;
                ++second_scan_proven;
            }
            if (wide_outcome[i] == Outcome::Untestable) {
                redundant[stubborn[i]] = 1;
                ++second_redundant;
            }
            if (own[i] == Outcome::Detected || wide_outcome[i] == Outcome::Detected) tries.push_back(cubes[i]);
        }
        for (size_t first = 0; first < tries.size(); first += Block) {
            std::vector<int> live;
            for (int r : stubborn)
                if (state[r] == Given) live.push_back(r);
            if (live.empty()) break;
            size_t count = std::min<size_t>(Block, tries.size() - first);
            simulator.load(tries, first, count);
            simulator.run(live, detected, possible);
            uint64_t used = 0;
            for (size_t i = 0; i < live.size(); ++i)
                if (detected[i]) {
                    state[live[i]] = Found;
                    used |= 1ull << lowest_bit(detected[i]);
                    ++second_detected;
                }
            for (size_t j = 0; j < count; ++j)
                if ((used >> j) & 1) patterns.push_back(tries[first + j]);
        }
        for (size_t i = 0; i < stubborn.size(); ++i)
            if (own[i] == Outcome::Detected && state[stubborn[i]] != Found) ++disagreements;
        second_time = clock.seconds() - second_start;
    }

    std::cout << "aborted: " << aborted.size() << ", after restarts " << restart_found << " found, " << restart_proven
              << " proven untestable by scan; with full access " << second_found << " found, " << second_proven
              << " proven redundant; " << hint_hits << " detected by those cubes, " << topped
              << " by random top-up\n" << std::flush;
    if (second_backtracks > 0)
        std::cout << "second pass at " << second_backtracks << " backtracks: " << second_tried << " aborted, "
                  << second_detected << " detected, " << second_scan_proven << " proven untestable by scan, "
                  << second_redundant << " proven redundant, " << second_time << " s\n" << std::flush;

    // Reverse-order compaction; further passes in either order were seen to
    // drop no pattern
    std::vector<int> found_faults;
    for (int r : targets)
        if (state[r] == Found) found_faults.push_back(r);
    auto compact = [&](const std::vector<Pattern> &set, bool reverse) {
        std::vector<uint8_t> needed(set.size(), 0);
        std::vector<int> pending = found_faults;
        size_t blocks = (set.size() + Block - 1) / Block;
        for (size_t b = 0; b < blocks && !pending.empty(); ++b) {
            size_t first = (reverse ? blocks - 1 - b : b) * Block;
            size_t count = std::min<size_t>(Block, set.size() - first);
            simulator.load(set, first, count);
            simulator.run(pending, detected, possible);
            std::vector<int> next;
            for (size_t i = 0; i < pending.size(); ++i) {
                if (!detected[i]) next.push_back(pending[i]);
                else needed[first + (reverse ? 63 - __builtin_clzll(detected[i]) : lowest_bit(detected[i]))] = 1;
            }
            pending.swap(next);
        }
        std::vector<Pattern> kept;
        for (size_t p = 0; p < set.size(); ++p)
            if (needed[p]) kept.push_back(set[p]);
        return kept;
    };
    std::vector<Pattern> kept = compact(patterns, true);
    std::cout << "compaction: " << patterns.size() << " to " << kept.size() << " patterns\n" << std::flush;

    // Credit only from simulating the final set
    std::vector<int> first_pattern(faults.count, -1);
    std::vector<uint8_t> maybe(faults.count, 0);
    std::vector<int> live = targets;
    for (size_t first = 0; first < kept.size() && !live.empty(); first += Block) {
        size_t count = std::min<size_t>(Block, kept.size() - first);
        simulator.load(kept, first, count);
        simulator.run(live, detected, possible);
        std::vector<int> next;
        for (size_t i = 0; i < live.size(); ++i) {
            if (possible[i]) maybe[live[i]] = 1;
            if (detected[i]) first_pattern[live[i]] = static_cast<int>(first) + lowest_bit(detected[i]);
            else next.push_back(live[i]);
        }
        live.swap(next);
    }
    long lost = 0, proof_conflicts = 0;
    for (int r : targets) {
        if (first_pattern[r] >= 0) {
            if (state[r] == Proven) ++proof_conflicts;
            results.cls[r] = Class::DT;
            results.reason[r] = Reason::Pattern;
            results.detail[r] = std::to_string(first_pattern[r]);
        } else if (state[r] == Found) {
            ++lost;
        }
    }

    // Untestable by scan: search again with full access
    std::vector<int> proven;
    for (int r : targets)
        if (state[r] == Proven && first_pattern[r] < 0) proven.push_back(r);
    std::vector<Outcome> verdict(proven.size());
    std::vector<uint8_t> decided_late(proven.size(), 0);
    parallel(threads, proven.size(), [&](int t, size_t i) {
        wide[t].reset();
        verdict[i] = wide[t].generate(proven[i], backtracks, counts[t]);
        if (verdict[i] != Outcome::Aborted || second_backtracks == 0) return;
        wide[t].reset();
        verdict[i] = wide[t].generate(proven[i], second_backtracks, counts[t]);
        decided_late[i] = verdict[i] != Outcome::Aborted;
    });
    long undecided_resolved = std::count(decided_late.begin(), decided_late.end(), 1);
    if (second_backtracks > 0)
        std::cout << "untestable by scan: " << proven.size() << ", " << undecided_resolved
                  << " decided only at the second limit\n" << std::flush;
    for (size_t i = 0; i < proven.size(); ++i) {
        int r = proven[i];
        if (verdict[i] == Outcome::Detected) {
            results.cls[r] = Class::AU;
            results.reason[r] = Reason::AuAccess;
        } else if (verdict[i] == Outcome::Untestable) {
            results.cls[r] = Class::UD;
            results.reason[r] = Reason::Redundant;
        } else {
            results.cls[r] = Class::ND;
            results.reason[r] = Reason::Undecided;
        }
    }
    for (int r : targets) {
        if (results.cls[r] != Class::Open) continue;
        if (redundant[r]) {
            results.cls[r] = Class::UD;
            results.reason[r] = Reason::Redundant;
            continue;
        }
        results.cls[r] = Class::ND;
        results.reason[r] = maybe[r] ? Reason::Possible : Reason::Aborted;
    }
    for (int r : faults.representatives)
        if (results.cls[r] == Class::Open) throw std::runtime_error("fault left without a class: " + model.fault_name(r));

    make_folder(folder);
    std::string origin = "atpg generate from " + base_name(options.positional[0]) + ", " +
                         (access_run ? "access" : "record") + " run, seed " + std::to_string(seed) + ", " +
                         std::to_string(threads) + " threads, backtrack limit " + std::to_string(backtracks) +
                         (second_backtracks > 0 ? ", second pass " + std::to_string(second_backtracks) : "");
    write_patterns(folder + "/patterns.txt", circuit, access, access_run ? "access" : "record", kept, threads, origin);
    FaultList written = faults;
    written.cls = results.cls;
    written.reason = results.reason;
    written.detail = results.detail;
    write_faults(folder + "/faults.txt", circuit, written, false, origin);

    long counts_by_class[6] = {};
    for (int r : faults.representatives) ++counts_by_class[static_cast<int>(results.cls[r])];
    long all = static_cast<long>(faults.representatives.size());
    long detected_all = counts_by_class[1] + counts_by_class[2];
    double elapsed = clock.seconds();
    std::ostringstream summary;
    summary.setf(std::ios::fixed);
    summary.precision(2);
    summary << "DT-chain " << counts_by_class[1] << ", DT " << counts_by_class[2] << ", UD " << counts_by_class[3]
            << ", AU " << counts_by_class[4] << ", ND " << counts_by_class[5] << " of " << all
            << " collapsed faults; test coverage " << 100.0 * detected_all / std::max(1L, all - counts_by_class[3])
            << "%, fault coverage " << 100.0 * detected_all / std::max(1L, all) << "%";
    std::vector<std::pair<std::string, std::string>> items{
        {"model", base_name(options.positional[0]) + " (" + std::to_string(model.instances.size()) + " cells, " +
                      std::to_string(circuit.flops.size()) + " flops, " + std::to_string(model.chains.size()) +
                      " chains)"},
        {"generator", ATPG_REVISION},
        {"run", access_run ? "access" : "record"},
        {"threads, seed", std::to_string(threads) + ", " + std::to_string(seed)},
        {"backtrack limit", std::to_string(backtracks)},
        {"second pass", second_backtracks > 0 ? std::to_string(second_backtracks) + " backtracks, " +
                                                    std::to_string(second_tried) + " aborted faults, " +
                                                    std::to_string(second_detected) + " detected, " +
                                                    std::to_string(second_scan_proven + second_redundant) +
                                                    " proven, " + std::to_string(static_cast<long>(second_time)) + " s"
                                              : std::string("none")},
        {"random blocks", std::to_string(random_blocks)},
        {"search rounds", std::to_string(rounds) + " (" + std::to_string(total.decisions) + " decisions, " +
                              std::to_string(total.backtracks) + " backtracks)"},
        {"patterns before compaction", std::to_string(patterns.size())},
        {"search and simulation disagreements", std::to_string(disagreements + lost + proof_conflicts)},
        {"chain list over a structural class", std::to_string(chain_over_structural)},
        {"run time", std::to_string(static_cast<long>(elapsed)) + " s"},
        {"memory peak", std::to_string(peak_memory_kb() / 1024) + " MB"},
        {"summary", summary.str()}};
    std::vector<std::string> header;
    for (auto &item : items) {
        std::string label = item.first;
        label.resize(38, ' ');
        header.push_back(label + item.second);
    }
    header.push_back("");
    write_report(folder + "/report.txt", circuit, written, results, header, kept.size());

    std::cout << "patterns: " << kept.size() << "\n" << summary.str() << "\n";
    if (disagreements + lost + proof_conflicts) {
        std::cerr << "atpg generate: error: " << disagreements << " searched tests not confirmed, " << lost
                  << " detections lost in compaction, " << proof_conflicts << " proofs contradicted by simulation\n";
        return 1;
    }
    std::cout << "run time " << elapsed << " s, memory peak " << peak_memory_kb() / 1024 << " MB\n";
    return 0;
}

}
