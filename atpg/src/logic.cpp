// ---------------------------------------------------------------------------
// logic.cpp
// Prime implicants and sensitization of cell functions
// ---------------------------------------------------------------------------
#include "logic.h"

#include <set>
#include <utility>

namespace atpg {

namespace {

bool implicant(uint64_t table, int inputs, Cube cube) {
    for (uint32_t m = 0; m < (1u << inputs); ++m)
        if ((m & cube.care) == cube.value && !((table >> m) & 1)) return false;
    return true;
}

std::vector<Cube> primes(uint64_t table, int inputs) {
    // Every cube that is an implicant and has no larger implicant containing it
    std::vector<Cube> result;
    uint32_t patterns = 1;
    for (int k = 0; k < inputs; ++k) patterns *= 3;
    std::vector<Cube> implicants;
    for (uint32_t code = 0; code < patterns; ++code) {
        Cube cube;
        uint32_t rest = code;
        for (int k = 0; k < inputs; ++k) {
            uint32_t digit = rest % 3;
            rest /= 3;
            if (digit < 2) {
                cube.care |= 1u << k;
                cube.value |= digit << k;
            }
        }
        if (implicant(table, inputs, cube)) implicants.push_back(cube);
    }
    for (const Cube &cube : implicants) {
        bool prime = true;
        for (int k = 0; k < inputs && prime; ++k) {
            if (!((cube.care >> k) & 1)) continue;
            Cube wider{static_cast<uint8_t>(cube.care & ~(1u << k)), static_cast<uint8_t>(cube.value & ~(1u << k))};
            if (implicant(table, inputs, wider)) prime = false;
        }
        if (prime) result.push_back(cube);
    }
    return result;
}

}

Function make_function(int inputs, uint64_t table) {
    Function function;
    function.inputs = inputs;
    function.table = table & full_mask(inputs);
    function.ones = primes(function.table, inputs);
    function.zeros = primes(~function.table & full_mask(inputs), inputs);
    return function;
}

bool sensitizable(const Function &function, const uint8_t *values, int k) {
    uint64_t consistent = full_mask(function.inputs);
    for (int j = 0; j < function.inputs; ++j) {
        if (j == k) continue;
        if (values[j] == V1) consistent &= minterms_high[j];
        else if (values[j] == V0) consistent &= ~minterms_high[j];
    }
    uint64_t high = function.table & minterms_high[k];
    uint64_t low = function.table & ~minterms_high[k];
    uint32_t shift = 1u << k;
    // Pair minterm m (bit k low) with m | (1 << k)
    uint64_t differ = ((high >> shift) ^ low) & ~minterms_high[k] & consistent;
    return differ != 0;
}

}
