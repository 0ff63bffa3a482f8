// ---------------------------------------------------------------------------
// check.cpp
// Re-simulation of committed patterns against the fault list
// ---------------------------------------------------------------------------
#include "podem.h"
#include "run.h"

#include <algorithm>
#include <fstream>
#include <iostream>
#include <stdexcept>
#include <thread>
#include <unistd.h>

namespace atpg {

namespace {

constexpr int RandomBlocks = 16;

std::vector<std::string> content_lines(const std::string &path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("can't read " + path);
    std::vector<std::string> lines;
    std::string line;
    while (std::getline(in, line))
        if (!line.empty() && line[0] != '#') lines.push_back(line);
    return lines;
}

// Full levelized simulation of the good and the faulty machine of one pattern
bool reference_detects(const Circuit &circuit, const Access &access, const Pattern &pattern, int fault) {
    std::vector<int> controls = control_signals(circuit, access);
    std::vector<uint8_t> values(circuit.signal_count, VX);
    for (int s = 0; s < circuit.signal_count; ++s)
        if (circuit.driver[s] < 0) values[s] = circuit.source_value(s, Frame::Capture);
    for (size_t c = 0; c < controls.size(); ++c) values[controls[c]] = pattern[c];
    std::vector<uint8_t> good = simulate(circuit, values);
    std::vector<uint8_t> faulty = values;
    FaultSite site = fault_site(circuit, fault);
    uint8_t local[8];
    for (int e : circuit.order) {
        const Element &element = circuit.elements[e];
        if (site.stem && e == site.element) {
            faulty[element.output] = site.value;
            continue;
        }
        const int *inputs = circuit.element_inputs(e);
        for (int k = 0; k < element.count; ++k) local[k] = faulty[inputs[k]];
        for (int b = 0; b < site.branch_count; ++b)
            if (site.branches[b].element == e) local[site.branches[b].input] = site.value;
        faulty[element.output] = evaluate(circuit.functions[element.function], local);
    }
    for (int s = 0; s < circuit.signal_count; ++s)
        if ((circuit.observe[s] & access.observe) && good[s] != VX && faulty[s] != VX && good[s] != faulty[s])
            return true;
    return false;
}

}

int command_check(int argc, char **argv) {
    Clock clock;
    Options options = parse_options(
        argc, argv, {"--faults", "--patterns", "--chain", "--prove", "--seed", "--threads", "--backtracks", "--verify"}, {});
    if (options.positional.size() != 1) throw std::runtime_error("one model file expected");
    int threads = static_cast<int>(options.number("--threads", 4));
    uint64_t seed = static_cast<uint64_t>(options.number("--seed", 1));
    long prove = options.number("--prove", 0);
    long backtracks = options.number("--backtracks", 100000);
    long verify = options.number("--verify", 2000);

    Model model = load_model(options.positional[0]);
    Circuit circuit = build_circuit(model);
    std::string patterns_path = options.required("--patterns");
    auto header = content_lines(patterns_path);
    std::string run = header.empty() ? "" : header[0].substr(header[0].rfind(' ') + 1);
    if (run != "record" && run != "access") throw std::runtime_error(patterns_path + ": unknown run " + run);
    Access access = run == "access" ? run_access() : record_access();
    PatternSet set = read_patterns(patterns_path, circuit, access);
    FaultList faults = build_faults(circuit, access);

    std::vector<std::string> differences;
    auto differ = [&](const std::string &line) { differences.push_back(line); };

    // Expected values in the file must be the good machine's
    std::string rewritten = "/tmp/atpg_check_" + std::to_string(getpid()) + ".txt";
    write_patterns(rewritten, circuit, access, set.run, set.patterns, threads, "atpg check");
    auto given_lines = content_lines(patterns_path);
    auto own_lines = content_lines(rewritten);
    std::remove(rewritten.c_str());
    if (given_lines.size() != own_lines.size()) differ("patterns file has " + std::to_string(given_lines.size()) +
                                                       " lines, the simulation gives " + std::to_string(own_lines.size()));
    for (size_t i = 0; i < std::min(given_lines.size(), own_lines.size()); ++i)
        if (given_lines[i] != own_lines[i]) {
            differ("patterns file line " + std::to_string(i + 1) + " differs from the good machine");
            break;
        }

    // Committed list, fault for fault
    auto committed = read_faults(options.required("--faults"), model.level);
    std::vector<const FaultRecord *> record(faults.count, nullptr);
    for (const FaultRecord &entry : committed) {
        if (entry.fault < 0 || entry.fault >= faults.count || faults.representative[entry.fault] != entry.representative ||
            model.fault_name(entry.fault) != entry.name)
            throw std::runtime_error("committed list differs from the model at fault " + std::to_string(entry.fault));
        record[entry.fault] = &entry;
    }
    if (static_cast<int>(committed.size()) != faults.uncollapsed())
        throw std::runtime_error("committed list has " + std::to_string(committed.size()) + " faults, the model " +
                                 std::to_string(faults.uncollapsed()));

    std::vector<Class> cls = faults.cls;
    std::vector<Reason> reason = faults.reason;
    for (const ChainRecord &entry : read_chain(options.required("--chain"), model.level)) {
        if (entry.fault < 0 || entry.fault >= faults.count || faults.representative[entry.fault] < 0)
            throw std::runtime_error("chain list names no fault " + std::to_string(entry.fault));
        int root = faults.representative[entry.fault];
        cls[root] = Class::DTChain;
        reason[root] = entry.reason;
    }

    std::vector<int> live;
    for (int r : faults.representatives) {
        if (cls[r] != Class::Open) continue;
        if (capture_target(faults, r)) live.push_back(r);
        else {
            cls[r] = Class::ND;
            reason[r] = Reason::ShiftPath;
        }
    }
    FaultSimulator simulator(circuit, access, threads);
    std::vector<uint64_t> detected, possible;
    for (size_t first = 0; first < set.patterns.size() && !live.empty(); first += 64) {
        size_t count = std::min<size_t>(64, set.patterns.size() - first);
        simulator.load(set.patterns, first, count);
        simulator.run(live, detected, possible);
        std::vector<int> next;
        for (size_t i = 0; i < live.size(); ++i) {
            if (detected[i]) {
                cls[live[i]] = Class::DT;
                reason[live[i]] = Reason::Pattern;
            } else {
                next.push_back(live[i]);
            }
        }
        live.swap(next);
    }

    // Detections of record confirmed by a plain full simulation of the faulty machine
    std::vector<int> credited;
    for (int r : faults.representatives)
        if (record[r] && record[r]->cls == Class::DT && cls[r] == Class::DT) credited.push_back(r);
    Random draw(seed * 7 + 1);
    for (size_t i = 0; i + 1 < credited.size(); ++i)
        std::swap(credited[i], credited[i + draw.next() % (credited.size() - i)]);
    if (verify >= 0 && static_cast<long>(credited.size()) > verify) credited.resize(verify);
    std::vector<uint8_t> confirmed(credited.size(), 0);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
        pool.emplace_back([&, t]() {
            for (size_t i = t; i < credited.size(); i += threads) {
                int r = credited[i];
                const std::string &detail = record[r]->detail;
                if (detail.empty() || detail.find_first_not_of("0123456789") != std::string::npos) continue;
                long index = std::stol(detail);
                if (index >= static_cast<long>(set.patterns.size())) continue;
                confirmed[i] = reference_detects(circuit, access, set.patterns[index], r);
            }
        });
    for (auto &thread : pool) thread.join();
    long verified = 0;
    for (size_t i = 0; i < credited.size(); ++i) {
        if (confirmed[i]) ++verified;
        else differ(std::to_string(credited[i]) + " " + model.fault_name(credited[i]) + ": pattern " +
                    record[credited[i]]->detail + " does not detect it in the full simulation");
    }

    // Random patterns must never detect what the list calls untestable:
    // UD with full access, AU in the run's own frame
    long sampled = 0;
    for (int pass = 0; pass < 2; ++pass) {
        Access frame = pass == 0 ? full_access() : access;
        Class target = pass == 0 ? Class::UD : Class::AU;
        std::vector<int> untestable;
        for (int r : faults.representatives)
            if (record[r]->cls == target && faults.cone[r] != Cone::Clock) untestable.push_back(r);
        if (untestable.empty()) continue;
        FaultSimulator random_simulator(circuit, frame, threads);
        std::vector<int> sources = control_signals(circuit, frame);
        for (int block = 0; block < RandomBlocks; ++block) {
            Random random(seed * 31 + pass * 1000 + block);
            std::vector<Pattern> trial(64, Pattern(sources.size()));
            for (size_t c = 0; c < sources.size(); ++c) {
                uint64_t bits = random.next();
                for (int j = 0; j < 64; ++j) trial[j][c] = static_cast<uint8_t>((bits >> j) & 1);
            }
            random_simulator.load(trial, 0, 64);
            random_simulator.run(untestable, detected, possible);
            for (size_t i = 0; i < untestable.size(); ++i)
                if (detected[i])
                    differ(std::to_string(untestable[i]) + " " + model.fault_name(untestable[i]) + ": committed " +
                           class_name(target) + " " + reason_name(record[untestable[i]]->reason) +
                           ", detected by a random pattern" + (pass == 0 ? " with full access" : ""));
        }
        sampled += static_cast<long>(untestable.size());
    }

    long compared = 0;
    for (int r : faults.representatives) {
        const FaultRecord *entry = record[r];
        if (!entry) throw std::runtime_error("committed list has no line for fault " + std::to_string(r));
        ++compared;
        std::string name = std::to_string(r) + " " + model.fault_name(r);
        if (cls[r] == Class::Open) {
            // Not detected and no structural class: the committed list must say why
            bool accepted = entry->cls == Class::ND || entry->cls == Class::AU ||
                            (entry->cls == Class::UD && entry->reason == Reason::Redundant);
            if (!accepted)
                differ(name + ": committed " + class_name(entry->cls) + " " + reason_name(entry->reason) +
                       ", not detected now");
            continue;
        }
        if (cls[r] != entry->cls || (cls[r] != Class::DT && reason[r] != entry->reason))
            differ(name + ": committed " + class_name(entry->cls) + " " + reason_name(entry->reason) + ", now " +
                   class_name(cls[r]) + " " + reason_name(reason[r]));
    }

    // Redundant faults proven again, drawn with the seed
    std::vector<int> redundant;
    for (int r : faults.representatives)
        if (record[r]->cls == Class::UD && record[r]->reason == Reason::Redundant) redundant.push_back(r);
    Random random(seed);
    for (size_t i = 0; i + 1 < redundant.size(); ++i)
        std::swap(redundant[i], redundant[i + random.next() % (redundant.size() - i)]);
    if (prove > static_cast<long>(redundant.size())) prove = static_cast<long>(redundant.size());
    Podem search(circuit, full_access());
    SearchCount count;
    long proven = 0;
    for (long i = 0; i < prove; ++i) {
        search.reset();
        Outcome outcome = search.generate(redundant[i], backtracks, count);
        if (outcome == Outcome::Untestable) ++proven;
        else
            differ(std::to_string(redundant[i]) + " " + model.fault_name(redundant[i]) + ": committed redundant, " +
                   (outcome == Outcome::Detected ? "a test exists" : "search aborted"));
    }

    std::cout << "untestable faults simulated with " << RandomBlocks * 64 << " random patterns " << sampled << "\n";
    std::cout << "detections confirmed by full simulation " << verified << " of " << credited.size() << "\n";
    std::cout << "patterns " << set.patterns.size() << ", faults compared " << compared << ", redundant proven "
              << proven << " of " << prove << " drawn (" << redundant.size() << " in the list)\n";
    for (size_t i = 0; i < differences.size() && i < 20; ++i) std::cout << "difference: " << differences[i] << "\n";
    if (differences.size() > 20) std::cout << "... " << differences.size() - 20 << " more differences\n";
    std::cout << "run time " << clock.seconds() << " s, memory peak " << peak_memory_kb() / 1024 << " MB\n";
    if (!differences.empty()) {
        std::cout << "ATPG CHECK FAIL\n";
        return 1;
    }
    std::cout << "ATPG CHECK PASS\n";
    return 0;
}

}
