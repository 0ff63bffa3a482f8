// ---------------------------------------------------------------------------
// logic.h
// Three-valued cell functions, scalar and 64-bit parallel
// ---------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <vector>

namespace atpg {

// Scalar values
constexpr uint8_t V0 = 0, V1 = 1, VX = 2;

inline uint8_t invert(uint8_t value) { return value == VX ? VX : static_cast<uint8_t>(value ^ 1); }

// Parallel values: bit set in one = 1, bit set in zero = 0, neither = X
struct Word {
    uint64_t one = 0, zero = 0;
    bool operator==(const Word &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Word &other) const { return !(*this == other); }
};

inline Word word_of(uint8_t value) {
    if (value == V0) return {0, ~0ull};
    if (value == V1) return {~0ull, 0};
    return {0, 0};
}

struct Cube {
    uint8_t care = 0;
    uint8_t value = 0;
};

// A function of up to six inputs with every prime implicant of it and of its
// complement, so that evaluation over X inputs is exact.
struct Function {
    int inputs = 0;
    uint64_t table = 0;
    std::vector<Cube> ones, zeros;
};

Function make_function(int inputs, uint64_t table);

inline uint64_t full_mask(int inputs) { return inputs >= 6 ? ~0ull : ((1ull << (1u << inputs)) - 1); }

// Minterms with input k at 1, over six inputs
constexpr uint64_t minterms_high[6] = {
    0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
    0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};

// Exact scalar evaluation: which output values are reachable over the X inputs
inline uint8_t evaluate(const Function &function, const uint8_t *values) {
    uint64_t consistent = full_mask(function.inputs);
    for (int k = 0; k < function.inputs; ++k) {
        if (values[k] == V1) consistent &= minterms_high[k];
        else if (values[k] == V0) consistent &= ~minterms_high[k];
    }
    bool can_one = (function.table & consistent) != 0;
    bool can_zero = (~function.table & consistent) != 0;
    if (can_one && can_zero) return VX;
    return can_one ? V1 : V0;
}

inline uint64_t cover(const std::vector<Cube> &cubes, const Word *inputs) {
    uint64_t any = 0;
    for (const Cube &cube : cubes) {
        uint64_t term = ~0ull;
        for (int k = 0; cube.care >> k; ++k) {
            if (!((cube.care >> k) & 1)) continue;
            term &= ((cube.value >> k) & 1) ? ~inputs[k].zero : ~inputs[k].one;
        }
        any |= term;
    }
    return any;
}

// Exact parallel evaluation
inline Word evaluate(const Function &function, const Word *inputs) {
    uint64_t can_one = cover(function.ones, inputs);
    uint64_t can_zero = cover(function.zeros, inputs);
    return {~can_zero, ~can_one};
}

// Does the output depend on input k for some assignment consistent with values?
bool sensitizable(const Function &function, const uint8_t *values, int k);

}
