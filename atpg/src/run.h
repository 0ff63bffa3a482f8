// ---------------------------------------------------------------------------
// run.h
// Command options, timing and shared run results
// ---------------------------------------------------------------------------
#pragma once

#include "circuit.h"
#include "faults.h"
#include "faultsim.h"

#include <chrono>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace atpg {

struct Options {
    std::vector<std::string> positional;
    std::map<std::string, std::string> values;
    std::vector<std::string> flags;

    bool flag(const std::string &name) const;
    std::string value(const std::string &name, const std::string &otherwise = "") const;
    std::string required(const std::string &name) const;
    long number(const std::string &name, long otherwise) const;
};

Options parse_options(int argc, char **argv, const std::vector<std::string> &valued, const std::vector<std::string> &flags);

class Clock {
public:
    Clock() : start_(std::chrono::steady_clock::now()) {}
    double seconds() const;
private:
    std::chrono::steady_clock::time_point start_;
};

long peak_memory_kb();

inline uint64_t mix(uint64_t x) {
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(mix(seed)) {}
    uint64_t next() {
        state += 0x9E3779B97F4A7C15ull;
        return mix(state);
    }
};

// Patterns file
struct PatternSet {
    std::string level, run;
    std::vector<Pattern> patterns;     // over control_signals()
};

void write_patterns(const std::string &path, const Circuit &circuit, const Access &access, const std::string &run,
                    const std::vector<Pattern> &patterns, int threads, const std::string &origin);
PatternSet read_patterns(const std::string &path, const Circuit &circuit, const Access &access);

// Outcome of a run, per representative
struct Results {
    std::vector<Class> cls;
    std::vector<Reason> reason;
    std::vector<std::string> detail;
};

int longest_chain(const Model &model);
std::string base_name(const std::string &path);

void write_report(const std::string &path, const Circuit &circuit, const FaultList &faults, const Results &results,
                  const std::vector<std::string> &header, size_t patterns);

int command_faults(int argc, char **argv);
int command_generate(int argc, char **argv);
int command_check(int argc, char **argv);

}
