// ---------------------------------------------------------------------------
// podem.h
// Test generation for one fault at a time
// ---------------------------------------------------------------------------
#pragma once

#include "circuit.h"
#include "faults.h"

#include <cstdint>
#include <vector>

namespace atpg {

enum class Outcome { Detected, Untestable, Aborted };

struct SearchCount {
    long decisions = 0;
    long backtracks = 0;
    long limited = 0;           // aborts at the backtrack limit
    long unproven = 0;          // exhausted searches with a cut that was not proven
};

class Podem {
public:
    Podem(const Circuit &circuit, const Access &access);

    // Back to no assignment and no fault
    void reset();

    // Search on top of the assignments held now; these are kept on success
    // and restored otherwise. Untestable is returned only for an exhausted
    // search whose every cut was proven.
    Outcome generate(int fault, long backtrack_limit, SearchCount &count);

    uint8_t good(int signal) const { return good_[signal]; }

    // Seeded random choices in the backtrace, for searches started again
    // after an abort; zero keeps the plain heuristics
    void shake(uint64_t seed) { noise_ = seed; }

private:
    struct Entry {
        int signal;
        uint8_t good, faulty;
    };
    struct Decision {
        int signal;
        uint8_t value;
        bool flipped;
        size_t mark;
    };
    enum class Step { Detected, Conflict, Decide };

    void set_fault(int fault);
    void assign(int signal, uint8_t value);
    void imply();
    void undo(size_t mark);
    void schedule(int element);
    uint8_t faulty_output(int element);
    bool unsettled(int signal) const {
        return good_[signal] == VX || faulty_[signal] == VX || good_[signal] != faulty_[signal];
    }
    bool differs(int signal) const {
        return good_[signal] != VX && faulty_[signal] != VX && good_[signal] != faulty_[signal];
    }

    Step analyze(int &signal, uint8_t &value);
    bool backtrace(int signal, uint8_t value, int &source, uint8_t &source_value);
    bool propagate_objective(int element, int &signal, uint8_t &value);
    bool x_path(int element, std::vector<int> &region);
    int free_source(const std::vector<int> &region);

    const Circuit &circuit_;
    Access access_;
    std::vector<uint8_t> base_;
    std::vector<uint8_t> good_, faulty_;
    std::vector<uint8_t> is_control_;
    std::vector<int> cost0_, cost1_, distance_;

    FaultSite site_;
    std::vector<Entry> trail_;
    std::vector<int> differing_;
    std::vector<std::vector<int>> bucket_;
    std::vector<uint32_t> queued_, visit_, seen_, path_;
    std::vector<int> path_owner_;
    std::vector<uint8_t> path_found_;
    uint32_t tag_ = 0, visit_tag_ = 0, path_tag_ = 0;
    long path_budget_ = 0;
    int low_ = 0, high_ = -1;
    bool incomplete_ = false;
    uint64_t noise_ = 0;
    bool coin();
};

}
