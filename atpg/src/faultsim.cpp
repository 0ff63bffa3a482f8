// ---------------------------------------------------------------------------
// faultsim.cpp
// Parallel-pattern single-fault simulation, three-valued
// ---------------------------------------------------------------------------
#include "faultsim.h"

#include <thread>

namespace atpg {

std::vector<int> control_signals(const Circuit &circuit, const Access &access) {
    std::vector<int> controls;
    for (int s = 0; s < circuit.signal_count; ++s)
        if (circuit.driver[s] < 0 && circuit.controllable(s, access)) controls.push_back(s);
    return controls;
}

FaultSimulator::FaultSimulator(const Circuit &circuit, const Access &access, int threads)
    : circuit_(circuit), access_(access), threads_(threads < 1 ? 1 : threads) {
    controls_ = control_signals(circuit, access);
    fixed_.assign(circuit.signal_count, Word{});
    for (int s = 0; s < circuit.signal_count; ++s)
        if (circuit.driver[s] < 0) fixed_[s] = word_of(circuit.source_value(s, Frame::Capture));
    good_ = fixed_;
    spaces_.resize(threads_);
    for (auto &space : spaces_) {
        space.value.assign(circuit.signal_count, Word{});
        space.stamp.assign(circuit.signal_count, 0);
        space.queued.assign(circuit.elements.size(), 0);
        space.bucket.resize(circuit.levels);
    }
}

void FaultSimulator::load(const std::vector<Pattern> &patterns, size_t first, size_t count) {
    good_ = fixed_;
    valid_ = count >= 64 ? ~0ull : ((1ull << count) - 1);
    for (size_t c = 0; c < controls_.size(); ++c) {
        Word word{0, 0};
        for (size_t j = 0; j < count; ++j) {
            uint8_t value = patterns[first + j][c];
            if (value == V1) word.one |= 1ull << j;
            else if (value == V0) word.zero |= 1ull << j;
        }
        good_[controls_[c]] = word;
    }
    Word local[8];
    for (int e : circuit_.order) {
        const Element &element = circuit_.elements[e];
        const int *inputs = circuit_.element_inputs(e);
        for (int k = 0; k < element.count; ++k) local[k] = good_[inputs[k]];
        good_[element.output] = evaluate(circuit_.functions[element.function], local);
    }
}

void FaultSimulator::simulate_fault(Workspace &space, int fault, uint64_t &detected, uint64_t &possible) {
    detected = possible = 0;
    FaultSite site = fault_site(circuit_, fault);
    if (!site.stem && site.branch_count == 0) return;
    uint32_t tag = ++space.current;
    if (tag == 0) {
        std::fill(space.stamp.begin(), space.stamp.end(), 0);
        std::fill(space.queued.begin(), space.queued.end(), 0);
        tag = space.current = 1;
    }
    const uint64_t valid = valid_;
    const uint8_t mask = access_.observe;
    int low = circuit_.levels, high = -1;

    auto schedule = [&](int e) {
        if (space.queued[e] == tag) return;
        space.queued[e] = tag;
        int level = circuit_.elements[e].level;
        space.bucket[level].push_back(e);
        if (level < low) low = level;
        if (level > high) high = level;
    };
    auto observe = [&](int signal, const Word &faulty) {
        if (!(circuit_.observe[signal] & mask)) return;
        const Word &good = good_[signal];
        detected |= ((good.one & faulty.zero) | (good.zero & faulty.one)) & valid;
        possible |= (good.one | good.zero) & ~(faulty.one | faulty.zero) & valid;
    };
    auto set = [&](int signal, const Word &faulty) {
        space.value[signal] = faulty;
        space.stamp[signal] = tag;
        observe(signal, faulty);
        for (int i = circuit_.sink_start[signal]; i < circuit_.sink_start[signal + 1]; ++i)
            schedule(circuit_.sinks[i].element);
    };

    Word forced = word_of(site.value);
    if (site.stem) {
        const Word &good = good_[site.signal];
        if (!(((forced.one ^ good.one) | (forced.zero ^ good.zero)) & valid)) return;
        set(site.signal, forced);
    } else {
        const Word &good = site.signal >= 0 ? good_[site.signal] : good_[circuit_.unknown];
        if (!(((forced.one ^ good.one) | (forced.zero ^ good.zero)) & valid)) return;
        for (int b = 0; b < site.branch_count; ++b) schedule(site.branches[b].element);
    }

    Word local[8];
    for (int level = low; level <= high; ++level) {
        auto &bucket = space.bucket[level];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int e = bucket[i];
            const Element &element = circuit_.elements[e];
            const int *inputs = circuit_.element_inputs(e);
            for (int k = 0; k < element.count; ++k)
                local[k] = space.stamp[inputs[k]] == tag ? space.value[inputs[k]] : good_[inputs[k]];
            for (int b = 0; b < site.branch_count; ++b)
                if (site.branches[b].element == e) local[site.branches[b].input] = forced;
            Word out = evaluate(circuit_.functions[element.function], local);
            const Word &good = good_[element.output];
            if (((out.one ^ good.one) | (out.zero ^ good.zero)) & valid) set(element.output, out);
        }
        bucket.clear();
    }
}

void FaultSimulator::run(const std::vector<int> &faults, std::vector<uint64_t> &detected, std::vector<uint64_t> &possible) {
    detected.assign(faults.size(), 0);
    possible.assign(faults.size(), 0);
    size_t count = faults.size();
    int threads = threads_;
    if (count < 256) threads = 1;
    auto work = [&](int t) {
        size_t begin = count * t / threads, end = count * (t + 1) / threads;
        for (size_t i = begin; i < end; ++i) simulate_fault(spaces_[t], faults[i], detected[i], possible[i]);
    };
    if (threads == 1) {
        work(0);
        return;
    }
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t) pool.emplace_back(work, t);
    for (auto &thread : pool) thread.join();
}

}
