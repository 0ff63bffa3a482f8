// ---------------------------------------------------------------------------
// podem.cpp
// Test generation for one fault at a time
// ---------------------------------------------------------------------------
#include "podem.h"

#include <algorithm>

namespace atpg {

namespace {

constexpr int Infinite = 1 << 28;
constexpr long PathBudget = 200000;
constexpr long SourceBudget = 400000;

int add(int a, int b) { return std::min(Infinite, a + b); }

}

Podem::Podem(const Circuit &circuit, const Access &access) : circuit_(circuit), access_(access) {
    base_ = frame_values(circuit, Frame::Capture);
    int signals = circuit.signal_count;
    is_control_.assign(signals, 0);
    for (int s = 0; s < signals; ++s)
        if (circuit.driver[s] < 0 && circuit.controllable(s, access)) {
            is_control_[s] = 1;
            base_[s] = VX;
        }

    // Controllability
    cost0_.assign(signals, Infinite);
    cost1_.assign(signals, Infinite);
    for (int s = 0; s < signals; ++s) {
        if (circuit.driver[s] >= 0) continue;
        if (is_control_[s]) cost0_[s] = cost1_[s] = 1;
        else if (base_[s] == V0) cost0_[s] = 0;
        else if (base_[s] == V1) cost1_[s] = 0;
    }
    for (int e : circuit.order) {
        const Element &element = circuit.elements[e];
        const Function &function = circuit.functions[element.function];
        const int *inputs = circuit.element_inputs(e);
        for (int value = 0; value < 2; ++value) {
            int best = Infinite;
            for (const Cube &cube : value ? function.ones : function.zeros) {
                int cost = 0;
                for (int k = 0; k < element.count; ++k)
                    if ((cube.care >> k) & 1) cost = add(cost, ((cube.value >> k) & 1) ? cost1_[inputs[k]] : cost0_[inputs[k]]);
                best = std::min(best, cost);
            }
            (value ? cost1_ : cost0_)[element.output] = add(best, best < Infinite ? 1 : 0);
        }
    }

    // Distance to an observation point
    distance_.assign(signals, Infinite);
    for (int s = 0; s < signals; ++s)
        if (circuit.observe[s] & access.observe) distance_[s] = 0;
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        const Element &element = circuit.elements[*it];
        if (distance_[element.output] >= Infinite) continue;
        const int *inputs = circuit.element_inputs(*it);
        for (int k = 0; k < element.count; ++k)
            distance_[inputs[k]] = std::min(distance_[inputs[k]], distance_[element.output] + 1);
    }

    bucket_.resize(circuit.levels);
    queued_.assign(circuit.elements.size(), 0);
    seen_.assign(circuit.elements.size(), 0);
    visit_.assign(signals, 0);
    path_.assign(signals, 0);
    path_owner_.assign(signals, 0);
    reset();
}

void Podem::reset() {
    good_ = base_;
    faulty_ = base_;
    trail_.clear();
    differing_.clear();
    site_ = FaultSite{};
}

void Podem::schedule(int element) {
    if (queued_[element] == tag_) return;
    queued_[element] = tag_;
    int level = circuit_.elements[element].level;
    bucket_[level].push_back(element);
    low_ = std::min(low_, level);
    high_ = std::max(high_, level);
}

uint8_t Podem::faulty_output(int e) {
    if (site_.stem && e == site_.element) return site_.value;
    const Element &element = circuit_.elements[e];
    const int *inputs = circuit_.element_inputs(e);
    uint8_t local[8];
    for (int k = 0; k < element.count; ++k) local[k] = faulty_[inputs[k]];
    for (int b = 0; b < site_.branch_count; ++b)
        if (site_.branches[b].element == e) local[site_.branches[b].input] = site_.value;
    return evaluate(circuit_.functions[element.function], local);
}

void Podem::imply() {
    uint8_t local[8];
    for (int level = low_; level <= high_; ++level) {
        auto &bucket = bucket_[level];
        for (size_t i = 0; i < bucket.size(); ++i) {
            int e = bucket[i];
            const Element &element = circuit_.elements[e];
            const int *inputs = circuit_.element_inputs(e);
            for (int k = 0; k < element.count; ++k) local[k] = good_[inputs[k]];
            uint8_t good = evaluate(circuit_.functions[element.function], local);
            uint8_t faulty = faulty_output(e);
            int out = element.output;
            if (good == good_[out] && faulty == faulty_[out]) continue;
            trail_.push_back({out, good_[out], faulty_[out]});
            good_[out] = good;
            faulty_[out] = faulty;
            if (good != faulty) differing_.push_back(out);
            for (int j = circuit_.sink_start[out]; j < circuit_.sink_start[out + 1]; ++j) schedule(circuit_.sinks[j].element);
        }
        bucket.clear();
    }
    low_ = circuit_.levels;
    high_ = -1;
    ++tag_;
}

void Podem::assign(int signal, uint8_t value) {
    trail_.push_back({signal, good_[signal], faulty_[signal]});
    good_[signal] = faulty_[signal] = value;
    for (int j = circuit_.sink_start[signal]; j < circuit_.sink_start[signal + 1]; ++j) schedule(circuit_.sinks[j].element);
    imply();
}

void Podem::undo(size_t mark) {
    while (trail_.size() > mark) {
        const Entry &entry = trail_.back();
        good_[entry.signal] = entry.good;
        faulty_[entry.signal] = entry.faulty;
        trail_.pop_back();
    }
}

void Podem::set_fault(int fault) {
    for (int s : differing_) faulty_[s] = good_[s];
    differing_.clear();
    site_ = fault_site(circuit_, fault);
    if (site_.signal < 0) site_.signal = circuit_.unknown;
    low_ = circuit_.levels;
    high_ = -1;
    ++tag_;
    if (site_.stem) {
        faulty_[site_.signal] = site_.value;
        if (good_[site_.signal] != site_.value) differing_.push_back(site_.signal);
        for (int j = circuit_.sink_start[site_.signal]; j < circuit_.sink_start[site_.signal + 1]; ++j)
            schedule(circuit_.sinks[j].element);
    } else {
        for (int b = 0; b < site_.branch_count; ++b) schedule(site_.branches[b].element);
    }
    imply();
    trail_.clear();
}

bool Podem::coin() {
    if (!noise_) return false;
    noise_ ^= noise_ << 13;
    noise_ ^= noise_ >> 7;
    noise_ ^= noise_ << 17;
    return (noise_ & 3) == 0;
}

bool Podem::backtrace(int signal, uint8_t value, int &source, uint8_t &source_value) {
    int s = signal;
    uint8_t v = value;
    for (int step = 0; step < 1000000; ++step) {
        int e = circuit_.driver[s];
        if (e < 0) {
            if (!is_control_[s] || good_[s] != VX) return false;
            source = s;
            source_value = v;
            return true;
        }
        const Element &element = circuit_.elements[e];
        const Function &function = circuit_.functions[element.function];
        const int *inputs = circuit_.element_inputs(e);
        const Cube *best = nullptr;
        int best_cost = Infinite;
        for (const Cube &cube : v ? function.ones : function.zeros) {
            int cost = 0;
            for (int k = 0; k < element.count && cost < Infinite; ++k) {
                if (!((cube.care >> k) & 1)) continue;
                uint8_t want = (cube.value >> k) & 1;
                uint8_t have = good_[inputs[k]];
                if (have == VX) cost = add(cost, want ? cost1_[inputs[k]] : cost0_[inputs[k]]);
                else if (have != want) cost = Infinite;
            }
            if (cost < best_cost || (cost < Infinite && coin())) {
                best_cost = cost;
                best = &cube;
            }
        }
        if (!best) return false;
        int pick = -1, pick_cost = -1;
        for (int k = 0; k < element.count; ++k) {
            if (!((best->care >> k) & 1) || good_[inputs[k]] != VX) continue;
            uint8_t want = (best->value >> k) & 1;
            int cost = want ? cost1_[inputs[k]] : cost0_[inputs[k]];
            if (cost > pick_cost || coin()) {
                pick_cost = cost;
                pick = k;
            }
        }
        if (pick < 0) return false;
        v = (best->value >> pick) & 1;
        s = inputs[pick];
    }
    return false;
}

bool Podem::propagate_objective(int e, int &signal, uint8_t &value) {
    const Element &element = circuit_.elements[e];
    const Function &function = circuit_.functions[element.function];
    const int *inputs = circuit_.element_inputs(e);
    uint8_t good[8], faulty[8];
    int side[8], sides = 0;
    for (int k = 0; k < element.count; ++k) {
        good[k] = good_[inputs[k]];
        faulty[k] = faulty_[inputs[k]];
        bool forced = false;
        for (int b = 0; b < site_.branch_count; ++b)
            if (site_.branches[b].element == e && site_.branches[b].input == k) forced = true;
        if (forced) faulty[k] = site_.value;
        else if (good[k] == VX && faulty[k] == VX) side[sides++] = k;
    }
    if (sides == 0) return false;
    int combinations = 1;
    for (int i = 0; i < sides; ++i) combinations *= 3;
    int best_cost = Infinite, best_assigned = 0, best_code = -1;
    for (int code = 0; code < combinations; ++code) {
        int rest = code, cost = 0, assigned = 0;
        for (int i = 0; i < sides; ++i) {
            int digit = rest % 3;
            rest /= 3;
            int k = side[i];
            good[k] = faulty[k] = digit == 2 ? VX : static_cast<uint8_t>(digit);
            if (digit < 2) {
                cost = add(cost, digit ? cost1_[inputs[k]] : cost0_[inputs[k]]);
                ++assigned;
            }
        }
        if (assigned == 0 || cost >= Infinite) continue;
        uint8_t out_good = evaluate(function, good);
        uint8_t out_faulty = evaluate(function, faulty);
        if (out_good == VX || out_faulty == VX || out_good == out_faulty) continue;
        if (cost < best_cost || (cost == best_cost && assigned < best_assigned)) {
            best_cost = cost;
            best_assigned = assigned;
            best_code = code;
        }
    }
    if (best_code < 0) return false;
    int rest = best_code, pick_cost = -1;
    for (int i = 0; i < sides; ++i) {
        int digit = rest % 3;
        rest /= 3;
        if (digit == 2) continue;
        int k = side[i];
        int cost = digit ? cost1_[inputs[k]] : cost0_[inputs[k]];
        if (cost > pick_cost) {
            pick_cost = cost;
            signal = inputs[k];
            value = static_cast<uint8_t>(digit);
        }
    }
    return true;
}

// Is there a path of unsettled signals from the element to an observation point
bool Podem::x_path(int e, std::vector<int> &region) {
    int owner = static_cast<int>(path_found_.size());
    path_found_.push_back(0);
    std::vector<int> stack{circuit_.elements[e].output};
    bool found = false;
    while (!stack.empty()) {
        int s = stack.back();
        stack.pop_back();
        if (path_[s] == path_tag_) {
            if (path_found_[path_owner_[s]]) {
                found = true;
                break;
            }
            continue;
        }
        path_[s] = path_tag_;
        path_owner_[s] = owner;
        region.push_back(s);
        if (--path_budget_ < 0) {
            incomplete_ = true;
            found = true;
            break;
        }
        if (circuit_.observe[s] & access_.observe) {
            found = true;
            break;
        }
        for (int j = circuit_.sink_start[s]; j < circuit_.sink_start[s + 1]; ++j) {
            int out = circuit_.elements[circuit_.sinks[j].element].output;
            if (unsettled(out)) stack.push_back(out);
        }
    }
    path_found_[owner] = found;
    return found;
}

// An unassigned controllable source behind the region, through unknown signals
int Podem::free_source(const std::vector<int> &region) {
    ++visit_tag_;
    std::vector<int> stack(region.begin(), region.end());
    long budget = SourceBudget;
    int found = -1;
    while (!stack.empty()) {
        int s = stack.back();
        stack.pop_back();
        if (visit_[s] == visit_tag_) continue;
        visit_[s] = visit_tag_;
        if (--budget < 0) {
            incomplete_ = true;
            return -1;
        }
        int e = circuit_.driver[s];
        if (e < 0) {
            if (is_control_[s] && good_[s] == VX) {
                found = s;
                break;
            }
            continue;
        }
        const Element &element = circuit_.elements[e];
        const int *inputs = circuit_.element_inputs(e);
        for (int k = 0; k < element.count; ++k)
            if ((good_[inputs[k]] == VX || faulty_[inputs[k]] == VX) && visit_[inputs[k]] != visit_tag_)
                stack.push_back(inputs[k]);
    }
    return found;
}

Podem::Step Podem::analyze(int &signal, uint8_t &value) {
    int site = site_.signal;
    uint8_t want = site_.value ^ 1;
    if (good_[site] == site_.value) return Step::Conflict;
    if (good_[site] == VX) {
        if (backtrace(site, want, signal, value)) return Step::Decide;
        int source = free_source({site});
        if (source < 0) return Step::Conflict;
        signal = source;
        value = V0;
        return Step::Decide;
    }

    // Fault effect and its frontier
    ++visit_tag_;
    std::vector<int> stack, frontier;
    auto reach = [&](int e) {
        int out = circuit_.elements[e].output;
        if (differs(out)) {
            if (visit_[out] != visit_tag_) {
                visit_[out] = visit_tag_;
                stack.push_back(out);
            }
        } else if (good_[out] == VX || faulty_[out] == VX) {
            if (seen_[e] != visit_tag_) {
                seen_[e] = visit_tag_;
                frontier.push_back(e);
            }
        }
    };
    if (site_.stem) {
        visit_[site] = visit_tag_;
        stack.push_back(site);
    } else {
        for (int b = 0; b < site_.branch_count; ++b) reach(site_.branches[b].element);
    }
    while (!stack.empty()) {
        int s = stack.back();
        stack.pop_back();
        if (circuit_.observe[s] & access_.observe) return Step::Detected;
        for (int j = circuit_.sink_start[s]; j < circuit_.sink_start[s + 1]; ++j) reach(circuit_.sinks[j].element);
    }
    if (frontier.empty()) return Step::Conflict;

    ++path_tag_;
    path_found_.clear();
    path_budget_ = PathBudget;
    std::vector<int> region;
    std::vector<std::pair<int, int>> open;
    for (int e : frontier)
        if (x_path(e, region)) open.push_back({distance_[circuit_.elements[e].output], e});
    if (open.empty()) return Step::Conflict;
    std::stable_sort(open.begin(), open.end(),
                     [](const std::pair<int, int> &a, const std::pair<int, int> &b) { return a.first < b.first; });
    for (auto &candidate : open) {
        int objective = -1;
        uint8_t objective_value = 0;
        if (!propagate_objective(candidate.second, objective, objective_value)) continue;
        if (backtrace(objective, objective_value, signal, value)) return Step::Decide;
    }

    // No objective: branch on any source that can still change the region
    for (auto &candidate : open) {
        const Element &element = circuit_.elements[candidate.second];
        const int *inputs = circuit_.element_inputs(candidate.second);
        for (int k = 0; k < element.count; ++k) region.push_back(inputs[k]);
    }
    int source = free_source(region);
    if (source < 0) return Step::Conflict;
    signal = source;
    value = V0;
    return Step::Decide;
}

Outcome Podem::generate(int fault, long backtrack_limit, SearchCount &count) {
    set_fault(fault);
    incomplete_ = false;
    std::vector<Decision> stack;
    long backtracks = 0;
    while (true) {
        int signal = -1;
        uint8_t value = 0;
        Step step = analyze(signal, value);
        if (step == Step::Detected) {
            trail_.clear();
            return Outcome::Detected;
        }
        if (step == Step::Decide) {
            ++count.decisions;
            stack.push_back({signal, value, false, trail_.size()});
            assign(signal, value);
            continue;
        }
        while (!stack.empty()) {
            Decision &decision = stack.back();
            undo(decision.mark);
            if (!decision.flipped) {
                decision.flipped = true;
                decision.value ^= 1;
                ++backtracks;
                ++count.backtracks;
                assign(decision.signal, decision.value);
                break;
            }
            stack.pop_back();
        }
        if (stack.empty()) {
            undo(0);
            if (!incomplete_) return Outcome::Untestable;
            ++count.unproven;
            return Outcome::Aborted;
        }
        if (backtracks > backtrack_limit) {
            undo(0);
            ++count.limited;
            return Outcome::Aborted;
        }
    }
}

}
