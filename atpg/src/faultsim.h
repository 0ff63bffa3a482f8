// ---------------------------------------------------------------------------
// faultsim.h
// Parallel-pattern single-fault simulation, three-valued
// ---------------------------------------------------------------------------
#pragma once

#include "circuit.h"
#include "faults.h"

#include <cstdint>
#include <vector>

namespace atpg {

// Controllable sources of a run, in signal order; a pattern holds one bit each
std::vector<int> control_signals(const Circuit &circuit, const Access &access);

using Pattern = std::vector<uint8_t>;

class FaultSimulator {
public:
    FaultSimulator(const Circuit &circuit, const Access &access, int threads);

    // Good machine for up to 64 patterns
    void load(const std::vector<Pattern> &patterns, size_t first, size_t count);
    const std::vector<Word> &good() const { return good_; }
    uint64_t valid() const { return valid_; }

    // Detection masks of each fault over the loaded patterns
    void run(const std::vector<int> &faults, std::vector<uint64_t> &detected, std::vector<uint64_t> &possible);

private:
    struct Workspace {
        std::vector<Word> value;
        std::vector<uint32_t> stamp;
        std::vector<uint32_t> queued;
        std::vector<std::vector<int>> bucket;
        uint32_t current = 0;
    };

    void simulate_fault(Workspace &space, int fault, uint64_t &detected, uint64_t &possible);

    const Circuit &circuit_;
    Access access_;
    int threads_;
    std::vector<int> controls_;
    std::vector<Word> fixed_;
    std::vector<Word> good_;
    uint64_t valid_ = 0;
    std::vector<Workspace> spaces_;
};

}
