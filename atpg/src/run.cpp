// ---------------------------------------------------------------------------
// run.cpp
// Options, patterns file and coverage report
// ---------------------------------------------------------------------------
#include "run.h"

#include <sys/resource.h>

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <iomanip>
#include <sstream>
#include <stdexcept>

namespace atpg {

bool Options::flag(const std::string &name) const {
    return std::find(flags.begin(), flags.end(), name) != flags.end();
}

std::string Options::value(const std::string &name, const std::string &otherwise) const {
    auto found = values.find(name);
    return found == values.end() ? otherwise : found->second;
}

std::string Options::required(const std::string &name) const {
    auto found = values.find(name);
    if (found == values.end()) throw std::runtime_error("option " + name + " is required");
    return found->second;
}

long Options::number(const std::string &name, long otherwise) const {
    auto found = values.find(name);
    if (found == values.end()) return otherwise;
    size_t used = 0;
    long value = std::stol(found->second, &used);
    if (used != found->second.size()) throw std::runtime_error("option " + name + " needs a number");
    return value;
}

Options parse_options(int argc, char **argv, const std::vector<std::string> &valued, const std::vector<std::string> &flags) {
    Options options;
    for (int i = 0; i < argc; ++i) {
        std::string word = argv[i];
        if (std::find(valued.begin(), valued.end(), word) != valued.end()) {
            if (i + 1 >= argc) throw std::runtime_error("option " + word + " needs a value");
            options.values[word] = argv[++i];
        } else if (std::find(flags.begin(), flags.end(), word) != flags.end()) {
            options.flags.push_back(word);
        } else if (!word.empty() && word[0] == '-') {
            throw std::runtime_error("unknown option " + word);
        } else {
            options.positional.push_back(word);
        }
    }
    return options;
}

double Clock::seconds() const {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
}

long peak_memory_kb() {
    struct rusage usage {};
    getrusage(RUSAGE_SELF, &usage);
    return usage.ru_maxrss;
}

int longest_chain(const Model &model) {
    size_t longest = 0;
    for (const Chain &chain : model.chains) longest = std::max(longest, chain.links.size());
    return static_cast<int>(longest);
}

namespace {

char bit_of(const Word &word, int j, bool expect) {
    if ((word.one >> j) & 1) return expect ? 'H' : '1';
    if ((word.zero >> j) & 1) return expect ? 'L' : '0';
    return 'X';
}

}

void write_patterns(const std::string &path, const Circuit &circuit, const Access &access, const std::string &run,
                    const std::vector<Pattern> &patterns, int threads) {
    const Model &model = *circuit.model;
    std::string temporary = path + ".tmp";
    std::ofstream out(temporary);
    if (!out) throw std::runtime_error("can't write " + temporary);
    out << "patterns 1 " << model.level << ' ' << run << "\n";

    std::vector<std::vector<int>> chain_states(model.chains.size()), chain_captures(model.chains.size());
    for (const Chain &chain : model.chains) {
        chain_states[chain.index].assign(chain.links.size(), -1);
        chain_captures[chain.index].assign(chain.links.size(), -1);
    }
    for (const Flop &flop : circuit.flops) {
        if (flop.chain < 0) continue;
        chain_states[flop.chain][flop.position] = flop.state;
        chain_captures[flop.chain][flop.position] = flop.capture;
    }

    FaultSimulator simulator(circuit, access, threads);
    for (size_t first = 0; first < patterns.size(); first += 64) {
        size_t count = std::min<size_t>(64, patterns.size() - first);
        simulator.load(patterns, first, count);
        const std::vector<Word> &good = simulator.good();
        for (size_t j = 0; j < count; ++j) {
            int b = static_cast<int>(j);
            out << "pattern " << first + j << "\npi";
            for (const Port &port : model.ports)
                if (port.input && port.role != "clock") out << ' ' << port.name << '=' << bit_of(good[port.net], b, false);
            out << '\n';
            for (const Chain &chain : model.chains) {
                out << "load " << chain.index << ' ';
                for (int signal : chain_states[chain.index]) out << bit_of(good[signal], b, false);
                out << '\n';
            }
            out << "po";
            for (const Port &port : model.ports) {
                if (port.input) continue;
                bool seen = port.role == "scan_out" ? true : (access.observe & ObserveFuncOut) != 0;
                if (seen) out << ' ' << port.name << '=' << bit_of(good[port.net], b, true);
            }
            out << '\n';
            for (const Chain &chain : model.chains) {
                out << "unload " << chain.index << ' ';
                for (int signal : chain_captures[chain.index]) out << bit_of(good[signal], b, true);
                out << '\n';
            }
            out << "end\n";
        }
    }
    out.close();
    if (!out) throw std::runtime_error("write failed: " + temporary);
    if (std::rename(temporary.c_str(), path.c_str()) != 0) throw std::runtime_error("can't rename to " + path);
}

PatternSet read_patterns(const std::string &path, const Circuit &circuit, const Access &access) {
    const Model &model = *circuit.model;
    std::ifstream in(path);
    if (!in) throw std::runtime_error("can't read " + path);
    PatternSet set;
    std::vector<int> controls = control_signals(circuit, access);
    std::vector<int> index(circuit.signal_count, -1);
    for (size_t c = 0; c < controls.size(); ++c) index[controls[c]] = static_cast<int>(c);
    std::vector<std::vector<int>> chain_states(model.chains.size());
    for (const Chain &chain : model.chains) chain_states[chain.index].assign(chain.links.size(), -1);
    for (const Flop &flop : circuit.flops)
        if (flop.chain >= 0) chain_states[flop.chain][flop.position] = flop.state;

    std::string line;
    int number = 0;
    bool header = false, open = false;
    Pattern current;
    auto fail = [&](const std::string &message) {
        throw std::runtime_error(path + ":" + std::to_string(number) + ": " + message);
    };
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        std::string keyword;
        words >> keyword;
        if (!header) {
            int version = 0;
            words >> version >> set.level >> set.run;
            if (keyword != "patterns" || version != 1) fail("not a patterns file");
            if (set.level != model.level) fail("patterns of " + set.level + ", model of " + model.level);
            header = true;
        } else if (keyword == "pattern") {
            if (open) fail("pattern without end");
            open = true;
            current.assign(controls.size(), VX);
        } else if (keyword == "pi") {
            if (!open) fail("pi outside a pattern");
            std::string item;
            while (words >> item) {
                size_t equal = item.rfind('=');
                if (equal == std::string::npos) fail("bad pi item " + item);
                auto port = model.port_index.find(item.substr(0, equal));
                if (port == model.port_index.end()) fail("unknown port " + item);
                char value = item[equal + 1];
                int signal = model.ports[port->second].net;
                if (index[signal] >= 0) {
                    if (value != '0' && value != '1') fail("controllable input without a value: " + item);
                    current[index[signal]] = value == '1' ? V1 : V0;
                } else {
                    uint8_t expected = circuit.source_value(signal, Frame::Capture);
                    char text = expected == V1 ? '1' : expected == V0 ? '0' : 'X';
                    if (model.ports[port->second].role != "clock" && value != text)
                        fail("input " + item + " differs from the capture setting " + std::string(1, text));
                }
            }
        } else if (keyword == "load") {
            if (!open) fail("load outside a pattern");
            size_t chain = 0;
            std::string bits;
            words >> chain >> bits;
            if (!words || chain >= model.chains.size() || bits.size() != chain_states[chain].size()) fail("bad load");
            for (size_t i = 0; i < bits.size(); ++i) {
                if (bits[i] != '0' && bits[i] != '1') fail("load bit is not 0 or 1");
                current[index[chain_states[chain][i]]] = bits[i] == '1' ? V1 : V0;
            }
        } else if (keyword == "po" || keyword == "unload") {
            if (!open) fail(keyword + " outside a pattern");
        } else if (keyword == "end") {
            if (!open) fail("end outside a pattern");
            for (uint8_t value : current)
                if (value == VX) fail("pattern leaves a controllable source unset");
            set.patterns.push_back(current);
            open = false;
        } else {
            fail("unknown keyword " + keyword);
        }
    }
    if (!header) throw std::runtime_error(path + ": empty patterns file");
    if (open) throw std::runtime_error(path + ": last pattern has no end");
    return set;
}

void write_report(const std::string &path, const Circuit &circuit, const FaultList &faults, const Results &results,
                  const std::vector<std::string> &header, size_t patterns) {
    const Model &model = *circuit.model;
    std::string temporary = path + ".tmp";
    std::ofstream out(temporary);
    if (!out) throw std::runtime_error("can't write " + temporary);

    struct Tally {
        long collapsed[6] = {0, 0, 0, 0, 0, 0};
        long uncollapsed[6] = {0, 0, 0, 0, 0, 0};
        long all_collapsed() const { return collapsed[1] + collapsed[2] + collapsed[3] + collapsed[4] + collapsed[5]; }
        long all_uncollapsed() const {
            return uncollapsed[1] + uncollapsed[2] + uncollapsed[3] + uncollapsed[4] + uncollapsed[5];
        }
    };
    auto unit_of = [&](int fault) { return model.instances[model.pin_instance[fault >> 1]].unit; };
    auto kind_of = [&](int fault) { return model.instances[model.pin_instance[fault >> 1]].kind; };
    auto group_of = [&](const std::string &unit) {
        return unit.rfind("u_engine", 0) == 0 ? std::string("engines") : model.level;
    };

    Tally total, spare;
    std::map<std::string, Tally> units, groups;
    std::map<std::pair<int, int>, std::pair<long, long>> reasons;
    for (int f = 0; f < faults.count; ++f) {
        int root = faults.representative[f];
        if (root < 0) continue;
        int cls = static_cast<int>(results.cls[root]);
        bool lead = root == f;
        std::string unit = unit_of(f);
        for (Tally *tally : {&total, &units[unit], &groups[group_of(unit)]}) {
            if (lead) ++tally->collapsed[cls];
            ++tally->uncollapsed[cls];
        }
        if (kind_of(f) == "spare") {
            if (lead) ++spare.collapsed[cls];
            ++spare.uncollapsed[cls];
        }
        auto &count = reasons[{cls, static_cast<int>(results.reason[root])}];
        if (lead) ++count.first;
        ++count.second;
    }

    auto percent = [](long part, long whole) {
        std::ostringstream text;
        text << std::fixed << std::setprecision(2) << (whole > 0 ? 100.0 * part / whole : 0.0);
        return text.str();
    };
    auto coverage_line = [&](const std::string &name, const Tally &tally) {
        long detected = tally.collapsed[1] + tally.collapsed[2];
        long all = tally.all_collapsed();
        long testable = all - tally.collapsed[3];
        long detected_u = tally.uncollapsed[1] + tally.uncollapsed[2];
        long all_u = tally.all_uncollapsed();
        long testable_u = all_u - tally.uncollapsed[3];
        std::ostringstream line;
        line << std::left << std::setw(44) << name << std::right;
        for (int c = 1; c < 6; ++c) line << std::setw(9) << tally.collapsed[c];
        line << std::setw(10) << all << std::setw(9) << percent(detected, testable) << std::setw(9)
             << percent(detected, all) << std::setw(11) << all_u << std::setw(9) << percent(detected_u, testable_u)
             << std::setw(9) << percent(detected_u, all_u);
        return line.str();
    };
    std::ostringstream titles;
    titles << std::left << std::setw(44) << "" << std::right << std::setw(9) << "DT-chain" << std::setw(9) << "DT"
           << std::setw(9) << "UD" << std::setw(9) << "AU" << std::setw(9) << "ND" << std::setw(10) << "faults"
           << std::setw(9) << "test%" << std::setw(9) << "fault%" << std::setw(11) << "uncoll." << std::setw(9)
           << "test%" << std::setw(9) << "fault%";

    std::string rule(150, '-');
    out << "# " << rule << "\n# Stuck-at coverage of " << model.level << "\n# " << rule << "\n";
    for (const std::string &line : header) out << line << "\n";
    int longest = longest_chain(model);
    double cycles = static_cast<double>(patterns) * (longest + 1) + longest;
    out << std::left << std::setw(24) << "patterns" << patterns << "\n";
    out << std::setw(24) << "longest chain" << longest << "\n";
    out << std::setw(24) << "tester cycles" << std::fixed << std::setprecision(0) << cycles << "\n";
    out << std::setw(24) << "tester time at 25 MHz" << std::setprecision(3) << cycles / 25e6 * 1e3 << " ms\n\n";

    out << "# " << rule << "\n# Coverage, collapsed faults by class, uncollapsed beside\n# " << rule << "\n";
    out << titles.str() << "\n" << coverage_line("all", total) << "\n";
    for (auto &group : groups) out << coverage_line("group " + group.first, group.second) << "\n";
    out << coverage_line("spare cells", spare) << "\n\n";

    out << "# " << rule << "\n# Classes and reasons\n# " << rule << "\n";
    out << std::left << std::setw(12) << "class" << std::setw(16) << "reason" << std::right << std::setw(12)
        << "collapsed" << std::setw(14) << "uncollapsed" << "\n";
    for (auto &item : reasons)
        out << std::left << std::setw(12) << class_name(static_cast<Class>(item.first.first)) << std::setw(16)
            << reason_name(static_cast<Reason>(item.first.second)) << std::right << std::setw(12) << item.second.first
            << std::setw(14) << item.second.second << "\n";
    out << "\n";

    out << "# " << rule << "\n# Coverage by unit\n# " << rule << "\n";
    out << titles.str() << "\n";
    for (auto &unit : units) out << coverage_line(unit.first, unit.second) << "\n";
    out.close();
    if (!out) throw std::runtime_error("write failed: " + temporary);
    if (std::rename(temporary.c_str(), path.c_str()) != 0) throw std::runtime_error("can't rename to " + path);
}

}
