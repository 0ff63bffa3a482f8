// ---------------------------------------------------------------------------
// chainsim.cpp
// Fault simulation of the chain integrity patterns
// ---------------------------------------------------------------------------
#include "model.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <functional>
#include <iostream>
#include <limits>
#include <memory>
#include <mutex>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using namespace atpg;

namespace {

// ===========================================================================
// Values
// ===========================================================================

// 0, 1, plain unknown, or a power-up label: 4 + 2 * label + negated
using Value = uint32_t;
constexpr Value ZERO = 0, ONE = 1, UNKNOWN = 2;

inline bool is_label(Value value) { return value >= 4; }
inline int label_of(Value value) { return static_cast<int>((value - 4) >> 1); }
inline Value make_label(int label) { return 4 + 2 * static_cast<Value>(label); }

constexpr uint64_t COFACTOR[6] = {
    0x5555555555555555ull, 0x3333333333333333ull, 0x0f0f0f0f0f0f0f0full,
    0x00ff00ff00ff00ffull, 0x0000ffff0000ffffull, 0x00000000ffffffffull,
};

// Exact evaluation of a table over constants, unknowns and labels. Every
// plain unknown input is a variable of its own, every label one variable
// however many inputs carry it.
Value evaluate(uint64_t table, int count, const Value *in) {
    int index = 0;
    bool known = true;
    for (int k = 0; k < count; ++k) {
        if (in[k] < 2) index |= static_cast<int>(in[k]) << k;
        else known = false;
    }
    if (known) return (table >> index) & 1;

    int variable[6];
    bool negated[6];
    Value base[6];
    int variables = 0;
    for (int k = 0; k < count; ++k) {
        variable[k] = -1;
        negated[k] = false;
        if (in[k] < 2) continue;
        if (in[k] == UNKNOWN) {
            base[variables] = UNKNOWN;
            variable[k] = variables++;
            continue;
        }
        Value label = in[k] & ~1u;
        negated[k] = in[k] & 1;
        for (int v = 0; v < variables; ++v)
            if (base[v] == label) variable[k] = v;
        if (variable[k] < 0) {
            base[variables] = label;
            variable[k] = variables++;
        }
    }

    int assignments = 1 << variables;
    uint64_t function = 0;
    for (int a = 0; a < assignments; ++a) {
        int bits = index;
        for (int k = 0; k < count; ++k)
            if (variable[k] >= 0) bits |= (((a >> variable[k]) & 1) ^ static_cast<int>(negated[k])) << k;
        function |= ((table >> bits) & 1ull) << a;
    }
    uint64_t all = assignments == 64 ? ~0ull : (1ull << assignments) - 1;
    if (function == 0) return ZERO;
    if (function == all) return ONE;

    int dependent = -1;
    for (int v = 0; v < variables; ++v) {
        uint64_t low = function & COFACTOR[v] & all;
        uint64_t high = (function >> (1 << v)) & COFACTOR[v] & all;
        if (low != high) {
            if (dependent >= 0) return UNKNOWN;
            dependent = v;
        }
    }
    if (base[dependent] == UNKNOWN) return UNKNOWN;
    return base[dependent] | static_cast<Value>(((function >> (1 << dependent)) & 1) == 0);
}

inline Value evaluate2(uint64_t table, Value a, Value b) {
    Value in[2] = {a, b};
    return evaluate(table, 2, in);
}

inline Value evaluate3(uint64_t table, Value a, Value b, Value c) {
    Value in[3] = {a, b, c};
    return evaluate(table, 3, in);
}

// Small tables, input 0 is bit 0
constexpr uint64_t RISING = 0x4;       // (before, after): before 0, after 1
constexpr uint64_t SELECT = 0xe4;      // (select, a, b): select ? b : a
constexpr uint64_t AND2 = 0x8;

// A value that equals itself does not switch, whatever it is
inline Value edge(Value before, Value after) {
    if (before == after) return ZERO;
    return evaluate2(RISING, before, after);
}

inline Value update(Value before, Value after, Value state, Value next) {
    if (before == ZERO && after == ONE) return next;
    Value pulse = edge(before, after);
    if (pulse == ZERO) return state;
    return evaluate3(SELECT, pulse, state, next);
}

// Asynchronous clear and preset: (pin, state)
inline uint64_t clear_table(int active) { return active ? 0x4 : 0x8; }
inline uint64_t preset_table(int active) { return active ? 0xe : 0xd; }

// ===========================================================================
// Vectors
// ===========================================================================

struct Vectors {
    std::string level;
    std::vector<int> inputs;            // model port per input column
    std::vector<int> outputs;           // model port per output column
    std::vector<std::string> names;     // pattern and cycle per vector
    std::vector<std::string> drive;     // 0 1 X P per input
    std::vector<std::string> expect;    // L H X per output
    long compares = 0;
};

Vectors read_vectors(const std::string &path, const Model &model) {
    Vectors vectors;
    std::ifstream stream(path);
    if (!stream) throw std::runtime_error("can't read " + path);
    std::string line;
    int number = 0;
    bool ended = false;
    auto fail = [&](const std::string &message) {
        throw std::runtime_error(path + ":" + std::to_string(number) + ": " + message + ": " + line);
    };
    while (std::getline(stream, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        if (ended) fail("text after end");
        std::istringstream words(line);
        std::string keyword;
        words >> keyword;
        if (keyword == "vectors") {
            int version = 0;
            words >> version >> vectors.level;
            if (version != 1) fail("unknown version");
            if (vectors.level != model.level) fail("the model is of level " + model.level);
        } else if (keyword == "timing") {
            continue;
        } else if (keyword == "input" || keyword == "output") {
            std::string name, role;
            words >> name >> role;
            auto found = model.port_index.find(name);
            if (!words || found == model.port_index.end()) fail("no such port in the model");
            const Port &port = model.ports[found->second];
            if (port.input != (keyword == "input") || port.role != role) fail("port differs from the model");
            (keyword == "input" ? vectors.inputs : vectors.outputs).push_back(found->second);
        } else if (keyword == "vector") {
            std::string pattern, cycle, drive, expect;
            words >> pattern >> cycle >> drive >> expect;
            if (!words || drive.size() != vectors.inputs.size() || expect.size() != vectors.outputs.size())
                fail("vector of the wrong width");
            if (drive.find_first_not_of("01XP") != std::string::npos) fail("bad input value");
            if (expect.find_first_not_of("LHX") != std::string::npos) fail("bad output value");
            for (char c : expect) vectors.compares += c != 'X';
            vectors.names.push_back(pattern + ":" + cycle);
            vectors.drive.push_back(drive);
            vectors.expect.push_back(expect);
        } else if (keyword == "end") {
            size_t count = 0;
            long compares = -1;
            words >> count >> compares;
            if (!words || count != vectors.drive.size() || compares != vectors.compares) fail("vector count differs");
            ended = true;
        } else {
            fail("unknown keyword " + keyword);
        }
    }
    if (!ended) throw std::runtime_error(path + ": no end line, the file is cut short");
    std::vector<bool> listed(model.ports.size());
    for (int port : vectors.inputs) listed[port] = true;
    for (int port : vectors.outputs) listed[port] = true;
    for (size_t port = 0; port < model.ports.size(); ++port)
        if (!listed[port]) throw std::runtime_error(path + ": no column for port " + model.ports[port].name);
    return vectors;
}

// ===========================================================================
// Circuit
// ===========================================================================

struct FlopInfo {
    int instance;
    int clock, clear = -1, preset = -1, mode = -1;   // local pins
    std::vector<int> outputs;                        // nets, -1 where open
};

constexpr uint8_t CLOCK_ZONE = 1, CLEAR_ZONE = 2;

// A sink pin with what the simulators need of it
constexpr uint8_t SINK_NODE = 0, SINK_DATA = 1, SINK_CLOCK = 2, SINK_CLEAR = 3;

struct Sink {
    int instance;
    int flop;                       // flop index, or -1
    uint8_t role;
};

// A flop's pins as nets, for the edge
struct Flat {
    int instance;
    int clock_net;
    int count;                      // data inputs
    int data_local[6];
    uint64_t next;
    int mode = -1, shift = -1;      // data slots: with the mode input at 1 the next state is the shift input
    int mode_net = -1;
};

struct Circuit {
    const Model &model;
    int instance_count = 0;
    std::vector<Kind> kind;
    std::vector<int> level;              // evaluation order of comb, gate and flop nodes
    int levels = 0;
    std::vector<int> flop_of, gate_of;   // instance -> index or -1
    std::vector<FlopInfo> flops;
    std::vector<int> gates;              // instances
    std::vector<uint8_t> shift_cone;     // per instance
    std::vector<uint8_t> zone;           // per instance: CLOCK_ZONE, CLEAR_ZONE
    std::vector<uint8_t> clear_fanout;   // per flop: its outputs reach a clear or preset pin
    std::vector<std::vector<int>> net_outputs;   // per net: output columns
    std::vector<std::vector<Sink>> shift_sinks, other_sinks;  // per net: sinks in and out of the shift cone
    std::vector<Flat> flat;              // per flop

    // Flat copies of the model for the inner loops
    std::vector<int> first;              // per instance: offset into pins
    std::vector<int> pins;               // nets of each instance, inputs then outputs
    std::vector<uint8_t> input_count, output_count;
    std::vector<uint64_t> table;         // per instance: first output's table or next state
    std::vector<uint8_t> observed;       // per net: reaches a compared output
    std::vector<int> shift_first, other_first;   // per net + 1: offsets into the sink lists
    std::vector<Sink> shift_list, other_list;
    std::vector<int> good_first, good_list;      // per net: nodes the good machine schedules
    std::vector<int> output_first, output_net;   // per flop + 1: offsets; output nets, ~net where inverted

    // Scan paths: a flop whose only output reaches nothing in the shift cone
    // but one flop's shift input, through buffers and inverters alone
    std::vector<int> path_target;        // per flop: the flop it feeds, or -1
    std::vector<uint8_t> path_parity;    // per flop: inverted on the way
    std::vector<int> path_owner_net;     // per net: the flop whose path holds it, or -1
    std::vector<int> path_owner_cell;    // per instance: the flop whose path holds it, or -1
    std::vector<int> path_source;        // per flop: the flop feeding its shift input, or -1
    std::vector<uint8_t> path_quiet;     // per flop: only the flop's output has sinks off the path
    int paths = 0;
    bool states_reach_clock = false;     // a flop output feeds the clock network

    int net(int instance, int local) const { return pins[first[instance] + local]; }

    // Flops are kept in chain order, labels in model order
    std::vector<int> label;              // per flop: its power-up label
    std::vector<int> labelled;           // per flop label: the instance

    explicit Circuit(const Model &source) : model(source) {}
    int label_count() const { return static_cast<int>(flops.size() + gates.size()); }
    std::string label_name(int label) const {
        int size = static_cast<int>(flops.size());
        return model.instances[label < size ? labelled[label] : gates[label - size]].name;
    }
};

// Data pins that the next state still reads while the mode pin is 1
std::vector<bool> shift_data(const CellType &type, int mode) {
    std::vector<bool> used(type.inputs.size(), false);
    int count = static_cast<int>(type.data.size());
    int mode_bit = -1;
    for (int k = 0; k < count; ++k)
        if (type.data[k] == mode) mode_bit = k;
    for (int k = 0; k < count; ++k) {
        if (k == mode_bit) continue;
        for (int i = 0; i < (1 << count); ++i) {
            if (mode_bit >= 0 && !((i >> mode_bit) & 1)) continue;
            if (((type.next >> i) & 1) != ((type.next >> (i ^ (1 << k))) & 1)) used[type.data[k]] = true;
        }
    }
    return used;
}

Circuit build_circuit(const Model &model, const Vectors &vectors) {
    Circuit circuit(model);
    int count = static_cast<int>(model.instances.size());
    circuit.instance_count = count;
    circuit.kind.resize(count);
    circuit.flop_of.assign(count, -1);
    circuit.gate_of.assign(count, -1);
    for (int i = 0; i < count; ++i) {
        const CellType &type = model.type_of(i);
        circuit.kind[i] = type.kind;
        if (type.kind == Kind::Flop) {
            FlopInfo flop;
            flop.instance = i;
            flop.clock = type.clock;
            flop.clear = type.clear;
            flop.preset = type.preset;
            for (int pin : type.data)
                if (type.inputs[pin] == "SCE") flop.mode = pin;
            for (size_t k = 0; k < type.outputs.size(); ++k)
                flop.outputs.push_back(model.instances[i].nets[type.inputs.size() + k]);
            circuit.flop_of[i] = static_cast<int>(circuit.flops.size());
            circuit.flops.push_back(flop);
        } else if (type.kind == Kind::Gate) {
            circuit.gate_of[i] = static_cast<int>(circuit.gates.size());
            circuit.gates.push_back(i);
        }
    }

    // Chain order, so that the flops of a shifting chain sit side by side
    for (const FlopInfo &flop : circuit.flops) circuit.labelled.push_back(flop.instance);
    std::vector<FlopInfo> ordered;
    std::vector<uint8_t> placed_flop(circuit.flops.size(), 0);
    for (const Chain &chain : model.chains)
        for (const Link &link : chain.links) {
            int f = link.instance >= 0 && link.instance < count ? circuit.flop_of[link.instance] : -1;
            if (f < 0 || placed_flop[f]) continue;
            placed_flop[f] = 1;
            ordered.push_back(circuit.flops[f]);
            circuit.label.push_back(f);
        }
    for (size_t f = 0; f < circuit.flops.size(); ++f)
        if (!placed_flop[f]) {
            ordered.push_back(circuit.flops[f]);
            circuit.label.push_back(static_cast<int>(f));
        }
    circuit.flops = std::move(ordered);
    for (size_t f = 0; f < circuit.flops.size(); ++f) circuit.flop_of[circuit.flops[f].instance] = static_cast<int>(f);

    // Levels: comb cells and gates in topological order, a flop one past its
    // clear and preset
    int nets = static_cast<int>(model.nets.size());
    std::vector<int> net_level(nets, 0), pending(count, 0);
    auto driver_of = [&](int net) {
        int pin = model.nets[net].driver;
        return pin < 0 ? -1 : model.pin_instance[pin];
    };
    auto combinational = [&](int i) { return circuit.kind[i] == Kind::Comb || circuit.kind[i] == Kind::Gate; };
    std::vector<int> ready;
    for (int i = 0; i < count; ++i) {
        if (!combinational(i)) continue;
        const CellType &type = model.type_of(i);
        for (size_t k = 0; k < type.inputs.size(); ++k) {
            int net = model.instances[i].nets[k];
            if (net >= 0 && driver_of(net) >= 0 && combinational(driver_of(net))) ++pending[i];
        }
        if (pending[i] == 0) ready.push_back(i);
    }
    circuit.level.assign(count, 0);
    int placed = 0;
    while (!ready.empty()) {
        int i = ready.back();
        ready.pop_back();
        ++placed;
        const CellType &type = model.type_of(i);
        int level = 1;
        for (size_t k = 0; k < type.inputs.size(); ++k) {
            int net = model.instances[i].nets[k];
            if (net >= 0) level = std::max(level, net_level[net] + 1);
        }
        circuit.level[i] = level;
        for (size_t k = type.inputs.size(); k < model.instances[i].nets.size(); ++k) {
            int net = model.instances[i].nets[k];
            if (net < 0) continue;
            net_level[net] = level;
            for (int pin : model.nets[net].sinks) {
                int sink = model.pin_instance[pin];
                if (combinational(sink) && --pending[sink] == 0) ready.push_back(sink);
            }
        }
    }
    int combinational_count = 0;
    for (int i = 0; i < count; ++i) combinational_count += combinational(i);
    if (placed != combinational_count)
        throw std::runtime_error("combinational loop through " + std::to_string(combinational_count - placed) + " cells");
    for (auto &flop : circuit.flops) {
        int level = 1;
        for (int pin : {flop.clear, flop.preset}) {
            if (pin < 0) continue;
            int net = model.instances[flop.instance].nets[pin];
            if (net >= 0) level = std::max(level, net_level[net] + 1);
        }
        circuit.level[flop.instance] = level;
    }
    for (int i = 0; i < count; ++i) circuit.levels = std::max(circuit.levels, circuit.level[i] + 1);

    // Compared outputs
    circuit.net_outputs.resize(nets);
    for (size_t column = 0; column < vectors.outputs.size(); ++column) {
        const Port &port = model.ports[vectors.outputs[column]];
        if (port.role == "scan_out") circuit.net_outputs[port.net].push_back(static_cast<int>(column));
    }

    // Shift cone: the fan-in of every pin that acts while the chains shift
    circuit.shift_cone.assign(count, 0);
    std::vector<uint8_t> seen(nets, 0);
    std::vector<int> stack;
    auto reach = [&](int net) {
        if (net >= 0 && !seen[net]) {
            seen[net] = 1;
            stack.push_back(net);
        }
    };
    for (auto &flop : circuit.flops) {
        const CellType &type = model.type_of(flop.instance);
        std::vector<bool> used = shift_data(type, flop.mode);
        for (size_t k = 0; k < type.inputs.size(); ++k) {
            bool data = std::find(type.data.begin(), type.data.end(), static_cast<int>(k)) != type.data.end();
            if (!data || used[k] || static_cast<int>(k) == flop.mode) reach(model.instances[flop.instance].nets[k]);
        }
    }
    for (int gate : circuit.gates)
        for (size_t k = 0; k < model.type_of(gate).inputs.size(); ++k) reach(model.instances[gate].nets[k]);
    for (int net = 0; net < nets; ++net)
        if (!circuit.net_outputs[net].empty()) reach(net);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int driver = driver_of(net);
        if (driver < 0 || !combinational(driver) || circuit.shift_cone[driver]) continue;
        circuit.shift_cone[driver] = 1;
        for (size_t k = 0; k < model.type_of(driver).inputs.size(); ++k) reach(model.instances[driver].nets[k]);
    }

    // Sink pins that a fault in the shift cone alone can need
    circuit.shift_sinks.resize(nets);
    circuit.other_sinks.resize(nets);
    std::vector<std::vector<bool>> used(model.types.size());
    for (auto &flop : circuit.flops) {
        int type = model.instances[flop.instance].type;
        if (used[type].empty()) used[type] = shift_data(model.types[type], flop.mode);
    }
    for (int net = 0; net < nets; ++net) {
        for (int pin : model.nets[net].sinks) {
            int sink = model.pin_instance[pin];
            int local = model.pin_local[pin];
            bool shift = false;
            if (combinational(sink)) {
                shift = circuit.shift_cone[sink];
            } else if (circuit.kind[sink] == Kind::Flop) {
                const CellType &type = model.type_of(sink);
                const FlopInfo &flop = circuit.flops[circuit.flop_of[sink]];
                bool data = std::find(type.data.begin(), type.data.end(), local) != type.data.end();
                shift = !data || local == flop.mode || used[model.instances[sink].type][local];
            } else {
                continue;
            }
            Sink item{sink, -1, SINK_NODE};
            if (circuit.kind[sink] == Kind::Flop) {
                const FlopInfo &flop = circuit.flops[circuit.flop_of[sink]];
                item.flop = circuit.flop_of[sink];
                item.role = local == flop.clock ? SINK_CLOCK
                            : local == flop.clear || local == flop.preset ? SINK_CLEAR : SINK_DATA;
            }
            (shift ? circuit.shift_sinks : circuit.other_sinks)[net].push_back(item);
        }
    }

    // Clock zone: the fan-in of the clock pins of flops and clock gates, the
    // gates themselves and whatever the clock ports reach; clear zone: the
    // fan-in of clear and preset pins. A gate's enable logic is left out of
    // the clock zone, since its latch is compared instead.
    circuit.zone.assign(count, 0);
    auto backward = [&](uint8_t flag, const std::vector<int> &start) {
        std::vector<int> work = start;
        std::vector<uint8_t> visited(nets, 0);
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            if (net < 0 || visited[net]) continue;
            visited[net] = 1;
            int driver = driver_of(net);
            if (driver < 0 || !combinational(driver)) continue;
            circuit.zone[driver] |= flag;
            const CellType &type = model.type_of(driver);
            if (flag == CLOCK_ZONE && type.kind == Kind::Gate) {
                work.push_back(model.instances[driver].nets[type.clock]);
                continue;
            }
            for (size_t k = 0; k < type.inputs.size(); ++k) work.push_back(model.instances[driver].nets[k]);
        }
    };
    std::vector<int> clock_pins, clear_pins;
    for (auto &flop : circuit.flops) {
        clock_pins.push_back(model.instances[flop.instance].nets[flop.clock]);
        for (int pin : {flop.clear, flop.preset})
            if (pin >= 0) clear_pins.push_back(model.instances[flop.instance].nets[pin]);
    }
    for (int gate : circuit.gates) {
        circuit.zone[gate] |= CLOCK_ZONE;
        clock_pins.push_back(model.instances[gate].nets[model.type_of(gate).clock]);
    }
    backward(CLOCK_ZONE, clock_pins);
    backward(CLEAR_ZONE, clear_pins);
    std::vector<int> work;
    std::vector<uint8_t> visited(nets, 0);
    for (const Port &port : model.ports)
        if (port.input && port.role == "clock") work.push_back(port.net);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        if (visited[net]) continue;
        visited[net] = 1;
        for (int pin : model.nets[net].sinks) {
            int sink = model.pin_instance[pin];
            if (!combinational(sink)) continue;
            circuit.zone[sink] |= CLOCK_ZONE;
            for (size_t k = model.type_of(sink).inputs.size(); k < model.instances[sink].nets.size(); ++k)
                if (model.instances[sink].nets[k] >= 0) work.push_back(model.instances[sink].nets[k]);
        }
    }
    for (auto &flop : circuit.flops) {
        const CellType &type = model.type_of(flop.instance);
        Flat item{flop.instance, model.instances[flop.instance].nets[flop.clock], 0, {}, type.next};
        for (int k : type.data) item.data_local[item.count++] = k;
        for (int m = 0; m < item.count; ++m) {
            if (item.data_local[m] != flop.mode) continue;
            for (int k = 0; k < item.count; ++k) {
                bool copies = k != m;
                for (int i = 0; i < (1 << item.count) && copies; ++i)
                    if (((i >> m) & 1) && ((type.next >> i) & 1) != static_cast<uint64_t>((i >> k) & 1)) copies = false;
                if (copies) {
                    item.mode = m;
                    item.shift = k;
                    item.mode_net = model.instances[flop.instance].nets[item.data_local[m]];
                }
            }
        }
        circuit.flat.push_back(item);
    }
    // Flat copies
    circuit.first.resize(count + 1);
    circuit.input_count.resize(count);
    circuit.output_count.resize(count);
    circuit.table.assign(count, 0);
    for (int i = 0; i < count; ++i) {
        const CellType &type = model.type_of(i);
        circuit.first[i] = static_cast<int>(circuit.pins.size());
        circuit.input_count[i] = static_cast<uint8_t>(type.inputs.size());
        circuit.output_count[i] = static_cast<uint8_t>(type.outputs.size());
        for (int n : model.instances[i].nets) circuit.pins.push_back(n);
        if (type.kind == Kind::Comb && !type.tables.empty()) circuit.table[i] = type.tables[0];
        if (type.kind == Kind::Flop) circuit.table[i] = type.next;
    }
    circuit.first[count] = static_cast<int>(circuit.pins.size());
    circuit.observed.assign(nets, 0);
    circuit.shift_first.assign(nets + 1, 0);
    circuit.other_first.assign(nets + 1, 0);
    for (int n = 0; n < nets; ++n) {
        circuit.observed[n] = !circuit.net_outputs[n].empty();
        circuit.shift_first[n] = static_cast<int>(circuit.shift_list.size());
        circuit.other_first[n] = static_cast<int>(circuit.other_list.size());
        circuit.shift_list.insert(circuit.shift_list.end(), circuit.shift_sinks[n].begin(), circuit.shift_sinks[n].end());
        circuit.other_list.insert(circuit.other_list.end(), circuit.other_sinks[n].begin(), circuit.other_sinks[n].end());
    }
    circuit.good_first.assign(nets + 1, 0);
    for (int n = 0; n < nets; ++n) {
        circuit.good_first[n] = static_cast<int>(circuit.good_list.size());
        for (int p : model.nets[n].sinks) {
            int sink = model.pin_instance[p];
            Kind kind = circuit.kind[sink];
            if (kind == Kind::Comb || kind == Kind::Gate) {
                circuit.good_list.push_back(sink);
            } else if (kind == Kind::Flop) {
                const FlopInfo &flop = circuit.flops[circuit.flop_of[sink]];
                int local = model.pin_local[p];
                if (local == flop.clear || local == flop.preset) circuit.good_list.push_back(sink);
            }
        }
    }
    circuit.good_first[nets] = static_cast<int>(circuit.good_list.size());
    circuit.shift_first[nets] = static_cast<int>(circuit.shift_list.size());
    circuit.other_first[nets] = static_cast<int>(circuit.other_list.size());
    for (auto &flop : circuit.flops) {
        const CellType &type = model.type_of(flop.instance);
        circuit.output_first.push_back(static_cast<int>(circuit.output_net.size()));
        for (size_t k = 0; k < flop.outputs.size(); ++k)
            if (flop.outputs[k] >= 0) circuit.output_net.push_back(type.inverted[k] ? ~flop.outputs[k] : flop.outputs[k]);
    }
    circuit.output_first.push_back(static_cast<int>(circuit.output_net.size()));

    // Scan paths
    int flop_count = static_cast<int>(circuit.flops.size());
    circuit.path_target.assign(flop_count, -1);
    circuit.path_parity.assign(flop_count, 0);
    circuit.path_source.assign(flop_count, -1);
    circuit.path_quiet.assign(flop_count, 0);
    circuit.path_owner_net.assign(nets, -1);
    circuit.path_owner_cell.assign(count, -1);
    for (int f = 0; f < flop_count; ++f) {
        if (circuit.output_first[f + 1] - circuit.output_first[f] != 1) continue;
        int n = circuit.output_net[circuit.output_first[f]];
        uint8_t parity = n < 0;
        if (n < 0) n = ~n;
        std::vector<int> path_nets, cells;
        int target = -1;
        for (int step = 0; step < 16; ++step) {
            if (circuit.observed[n] || circuit.shift_sinks[n].size() != 1) break;
            path_nets.push_back(n);
            const Sink &sink = circuit.shift_sinks[n][0];
            int pins_on_net = 0, local = -1;
            for (int p : model.nets[n].sinks)
                if (model.pin_instance[p] == sink.instance) {
                    ++pins_on_net;
                    local = model.pin_local[p];
                }
            if (pins_on_net != 1) break;
            if (sink.flop >= 0) {
                const Flat &flop = circuit.flat[sink.flop];
                if (flop.mode >= 0 && flop.shift >= 0 && flop.data_local[flop.shift] == local) target = sink.flop;
                break;
            }
            int i = sink.instance;
            if (circuit.kind[i] != Kind::Comb || circuit.input_count[i] != 1 || circuit.output_count[i] != 1 ||
                circuit.zone[i] || (circuit.table[i] != 2 && circuit.table[i] != 1) || circuit.net(i, 1) < 0)
                break;
            parity ^= circuit.table[i] == 1;
            cells.push_back(i);
            n = circuit.net(i, 1);
        }
        if (target < 0) continue;
        circuit.path_target[f] = target;
        circuit.path_parity[f] = parity;
        circuit.path_source[target] = f;
        circuit.path_quiet[f] = 1;
        for (size_t k = 1; k < path_nets.size(); ++k)
            if (!circuit.other_sinks[path_nets[k]].empty()) circuit.path_quiet[f] = 0;
        for (int net : path_nets) circuit.path_owner_net[net] = f;
        for (int cell : cells) circuit.path_owner_cell[cell] = f;
        ++circuit.paths;
    }

    for (const FlopInfo &flop : circuit.flops)
        for (int net : flop.outputs) {
            if (net < 0) continue;
            for (int pin : model.nets[net].sinks) {
                int sink = model.pin_instance[pin];
                int local = model.pin_local[pin];
                Kind kind = circuit.kind[sink];
                if ((kind == Kind::Comb && (circuit.zone[sink] & CLOCK_ZONE)) ||
                    ((kind == Kind::Flop || kind == Kind::Gate) && local == model.type_of(sink).clock))
                    circuit.states_reach_clock = true;
            }
        }

    circuit.clear_fanout.assign(circuit.flops.size(), 0);
    for (size_t f = 0; f < circuit.flops.size(); ++f)
        for (int net : circuit.flops[f].outputs) {
            if (net < 0) continue;
            for (int pin : model.nets[net].sinks) {
                int sink = model.pin_instance[pin];
                int local = model.pin_local[pin];
                if (combinational(sink) ? (circuit.zone[sink] & CLEAR_ZONE) != 0
                                        : circuit.kind[sink] == Kind::Flop &&
                                              (local == model.type_of(sink).clear || local == model.type_of(sink).preset))
                    circuit.clear_fanout[f] = 1;
            }
        }
    return circuit;
}

// ===========================================================================
// Faults
// ===========================================================================

enum class Scope : uint8_t { Shift, Extended, Full };

struct Fault {
    int id = 0;
    int pin = 0;
    Value stuck = ZERO;
    int instance = -1, local = -1;
    int stem = -1;                  // net forced by an output fault
    bool input = false;
    Scope scope = Scope::Shift;
    bool clock_site = false;        // in the clock zone (a flop's own clock pin is not)
    bool clear_site = false;        // at a clear or preset pin or in the clear zone
    std::shared_ptr<const std::vector<int>> extended;   // nodes beyond the shift cone, sorted
    int path_block = -1;            // the flop whose scan path holds the fault site

    // Result
    bool detected = false;
    bool power_up = false;
    std::string detail;
};

// Fault scope. The next state of a scan flop ignores D while its mode pin
// (SCE) is 1, and SCE is 1 throughout the chain test. A fault outside the
// fan-in of every SCE pin leaves every SCE at 1, so nothing that reaches
// only D pins can change a flop, and its machine needs the shift cone alone
// (the fan-in of SCD, SCE, CLK, clear, preset, the clock gates' pins and the
// compared outputs). A fault that can reach SCE pins also needs the D cones
// of the flops it reaches there; where those are most of the circuit, or
// where an SCE pin's fan-in runs through a flop, the whole circuit is kept.
struct ScopeBuilder {
    const Circuit &circuit;
    const Model &model;
    std::vector<uint8_t> mode_fanin;        // per net
    bool through_state = false;
    std::vector<std::shared_ptr<const std::vector<int>>> cones;   // per flop, D cone

    explicit ScopeBuilder(const Circuit &source) : circuit(source), model(source.model) {
        mode_fanin.assign(model.nets.size(), 0);
        std::vector<int> stack;
        for (auto &flop : circuit.flops) {
            if (flop.mode < 0) continue;
            int net = model.instances[flop.instance].nets[flop.mode];
            if (net >= 0 && !mode_fanin[net]) {
                mode_fanin[net] = 1;
                stack.push_back(net);
            }
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            int pin = model.nets[net].driver;
            if (pin < 0) continue;
            int driver = model.pin_instance[pin];
            Kind kind = circuit.kind[driver];
            if (kind == Kind::Flop) through_state = true;
            if (kind != Kind::Comb && kind != Kind::Gate) continue;
            for (size_t k = 0; k < model.type_of(driver).inputs.size(); ++k) {
                int input = model.instances[driver].nets[k];
                if (input >= 0 && !mode_fanin[input]) {
                    mode_fanin[input] = 1;
                    stack.push_back(input);
                }
            }
        }
        cones.resize(circuit.flops.size());
    }

    const std::shared_ptr<const std::vector<int>> &cone(int flop_index) {
        auto &cached = cones[flop_index];
        if (cached) return cached;
        const FlopInfo &flop = circuit.flops[flop_index];
        const CellType &type = model.type_of(flop.instance);
        std::vector<bool> used = shift_data(type, flop.mode);
        std::vector<int> nodes, stack;
        std::vector<int> &seen = scratch();
        ++stamp;
        for (int pin : type.data)
            if (!used[pin] && pin != flop.mode) {
                int net = model.instances[flop.instance].nets[pin];
                if (net >= 0) stack.push_back(net);
            }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            int pin = model.nets[net].driver;
            if (pin < 0) continue;
            int driver = model.pin_instance[pin];
            if ((circuit.kind[driver] != Kind::Comb && circuit.kind[driver] != Kind::Gate) || seen[driver] == stamp)
                continue;
            seen[driver] = stamp;
            if (!circuit.shift_cone[driver]) nodes.push_back(driver);
            for (size_t k = 0; k < model.type_of(driver).inputs.size(); ++k) {
                int input = model.instances[driver].nets[k];
                if (input >= 0) stack.push_back(input);
            }
        }
        std::sort(nodes.begin(), nodes.end());
        cached = std::make_shared<const std::vector<int>>(std::move(nodes));
        return cached;
    }

    std::vector<int> seen_store;
    int stamp = 0;
    std::vector<int> &scratch() {
        if (seen_store.empty()) seen_store.assign(circuit.instance_count, 0);
        return seen_store;
    }

    // Flops whose SCE pin the fault reaches
    std::vector<int> reached(const Fault &fault) {
        std::vector<int> flops, stack;
        const CellType &type = model.type_of(fault.instance);
        if (fault.input) {
            if (circuit.kind[fault.instance] == Kind::Flop) {
                int index = circuit.flop_of[fault.instance];
                if (circuit.flops[index].mode == fault.local) flops.push_back(index);
                return flops;
            }
            if (circuit.kind[fault.instance] == Kind::Macro) return flops;
            for (size_t k = type.inputs.size(); k < model.instances[fault.instance].nets.size(); ++k)
                stack.push_back(model.instances[fault.instance].nets[k]);
        } else {
            stack.push_back(fault.stem);
        }
        std::vector<int> &seen = scratch();
        ++stamp;
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (net < 0 || !mode_fanin[net]) continue;
            for (int pin : model.nets[net].sinks) {
                int sink = model.pin_instance[pin];
                int local = model.pin_local[pin];
                if (circuit.kind[sink] == Kind::Flop) {
                    int index = circuit.flop_of[sink];
                    if (circuit.flops[index].mode == local) flops.push_back(index);
                } else if ((circuit.kind[sink] == Kind::Comb || circuit.kind[sink] == Kind::Gate) && seen[sink] != stamp) {
                    seen[sink] = stamp;
                    const CellType &sink_type = model.type_of(sink);
                    for (size_t k = sink_type.inputs.size(); k < model.instances[sink].nets.size(); ++k)
                        stack.push_back(model.instances[sink].nets[k]);
                }
            }
        }
        std::sort(flops.begin(), flops.end());
        flops.erase(std::unique(flops.begin(), flops.end()), flops.end());
        return flops;
    }

    void assign(Fault &fault) {
        if (through_state) {
            fault.scope = Scope::Full;
            return;
        }
        std::vector<int> flops = reached(fault);
        if (flops.empty()) return;
        if (flops.size() == 1) {
            fault.scope = Scope::Extended;
            fault.extended = cone(flops[0]);
            return;
        }
        std::vector<int> nodes;
        for (int flop : flops) {
            const auto &part = *cone(flop);
            nodes.insert(nodes.end(), part.begin(), part.end());
            if (nodes.size() > static_cast<size_t>(circuit.instance_count) / 4) {
                fault.scope = Scope::Full;
                return;
            }
        }
        std::sort(nodes.begin(), nodes.end());
        nodes.erase(std::unique(nodes.begin(), nodes.end()), nodes.end());
        fault.scope = Scope::Extended;
        fault.extended = std::make_shared<const std::vector<int>>(std::move(nodes));
    }
};

Fault make_fault(const Circuit &circuit, int id) {
    const Model &model = circuit.model;
    Fault fault;
    fault.id = id;
    fault.pin = id >> 1;
    fault.stuck = id & 1;
    fault.instance = model.pin_instance[fault.pin];
    fault.local = model.pin_local[fault.pin];
    fault.input = !model.pin_is_output(fault.pin);
    if (!fault.input) fault.stem = model.pin_net(fault.pin);
    const CellType &type = model.type_of(fault.instance);
    fault.clock_site = circuit.zone[fault.instance] & CLOCK_ZONE;
    fault.clear_site = (circuit.zone[fault.instance] & CLEAR_ZONE) ||
                       (type.kind == Kind::Flop && (fault.local == type.clear || fault.local == type.preset));
    if (fault.stem >= 0) {
        fault.path_block = circuit.path_owner_net[fault.stem];
    } else if (type.kind == Kind::Flop) {
        int g = circuit.flop_of[fault.instance];
        const Flat &flop = circuit.flat[g];
        if (flop.shift >= 0 && flop.data_local[flop.shift] == fault.local) fault.path_block = circuit.path_source[g];
    } else {
        fault.path_block = circuit.path_owner_cell[fault.instance];
    }
    return fault;
}

// Faults in chain order of the first flops that they reach, so that a
// worker meets neighbouring faults one after the other and finds their
// nets still in its caches. Every machine runs on its own, so the order
// changes no result.
void sort_by_chain(const Circuit &circuit, std::vector<Fault> &faults) {
    const Model &model = circuit.model;
    std::vector<long> position(circuit.flops.size(), -1);
    long next = 0;
    for (const Chain &chain : model.chains)
        for (const Link &link : chain.links)
            if (link.instance >= 0 && circuit.flop_of[link.instance] >= 0) position[circuit.flop_of[link.instance]] = next++;
    for (long &value : position)
        if (value < 0) value = next++;

    std::vector<int> seen(model.nets.size(), -1), layer, following;
    std::vector<std::pair<long, int>> keys;
    for (size_t k = 0; k < faults.size(); ++k) {
        const Fault &fault = faults[k];
        long key = std::numeric_limits<long>::max();
        layer.clear();
        if (circuit.kind[fault.instance] == Kind::Flop) {
            key = position[circuit.flop_of[fault.instance]];
        } else if (fault.stem >= 0) {
            layer.push_back(fault.stem);
        } else if (circuit.kind[fault.instance] != Kind::Macro) {
            for (int local = circuit.input_count[fault.instance]; local < circuit.input_count[fault.instance] + circuit.output_count[fault.instance]; ++local)
                if (circuit.net(fault.instance, local) >= 0) layer.push_back(circuit.net(fault.instance, local));
        }
        for (int depth = 0; depth < 16 && !layer.empty() && key == std::numeric_limits<long>::max(); ++depth) {
            following.clear();
            for (int n : layer) {
                if (seen[n] == static_cast<int>(k)) continue;
                seen[n] = static_cast<int>(k);
                for (int i = circuit.shift_first[n]; i < circuit.shift_first[n + 1]; ++i) {
                    const Sink &sink = circuit.shift_list[i];
                    if (sink.flop >= 0) {
                        key = std::min(key, position[sink.flop]);
                    } else {
                        for (int local = circuit.input_count[sink.instance];
                             local < circuit.input_count[sink.instance] + circuit.output_count[sink.instance]; ++local)
                            if (circuit.net(sink.instance, local) >= 0) following.push_back(circuit.net(sink.instance, local));
                    }
                }
            }
            layer.swap(following);
        }
        keys.emplace_back(key, fault.id);
    }
    std::vector<size_t> order(faults.size());
    for (size_t k = 0; k < order.size(); ++k) order[k] = k;
    std::sort(order.begin(), order.end(), [&](size_t a, size_t b) { return keys[a] < keys[b]; });
    std::vector<Fault> sorted;
    sorted.reserve(faults.size());
    for (size_t k : order) sorted.push_back(std::move(faults[k]));
    faults = std::move(sorted);
}

// Representatives in the shift cone or the clock network (cone column of
// the first fault list), untestable ones left out
std::vector<int> read_candidates(const std::string &path, const Model &model) {
    std::ifstream stream(path);
    if (!stream) throw std::runtime_error("can't read " + path);
    std::vector<int> ids;
    std::string line;
    int number = 0;
    bool header = false;
    auto fail = [&](const std::string &message) {
        throw std::runtime_error(path + ":" + std::to_string(number) + ": " + message + ": " + line);
    };
    while (std::getline(stream, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        std::string first;
        words >> first;
        if (!header) {
            int version = 0;
            std::string level;
            words >> version >> level;
            if (first != "faults" || version != 1 || level != model.level) fail("not a fault list of " + model.level);
            header = true;
            continue;
        }
        size_t used = 0;
        long id = -1, representative = -1;
        try {
            id = std::stol(first, &used);
        } catch (const std::exception &) {
            used = 0;
        }
        std::string fault_class, reason, detail, pin, value, kind, unit, cone, extra;
        words >> representative >> fault_class >> reason >> detail >> pin >> value >> kind >> unit >> cone;
        if (!words || used != first.size() || id < 0 || id >= model.fault_count()) fail("unreadable fault line");
        if (words >> extra) fail("extra words");
        if (model.fault_name(static_cast<int>(id)) != pin + " " + value)
            fail("the model names fault " + std::to_string(id) + " " + model.fault_name(static_cast<int>(id)));
        if (cone != "capture" && cone != "shift-held" && cone != "shift" && cone != "clock") fail("unknown cone");
        if (id == representative && cone != "capture" && fault_class != "UD") ids.push_back(static_cast<int>(id));
    }
    if (!header) throw std::runtime_error(path + ": empty fault list");
    return ids;
}

// ===========================================================================
// Simulation
// ===========================================================================

struct Level {
    std::vector<std::vector<int>> buckets;
    std::vector<uint64_t> busy;
    explicit Level(int levels) : buckets(levels), busy((levels + 63) / 64, 0) {}
    void push(int level, int node) {
        buckets[level].push_back(node);
        busy[level >> 6] |= 1ull << (level & 63);
    }
    // Lowest busy level, or -1
    int lowest() const {
        for (size_t w = 0; w < busy.size(); ++w)
            if (busy[w]) return static_cast<int>(w * 64 + __builtin_ctzll(busy[w]));
        return -1;
    }
    int pop(int level) {
        int node = buckets[level].back();
        buckets[level].pop_back();
        if (buckets[level].empty()) busy[level >> 6] &= ~(1ull << (level & 63));
        return node;
    }
};

// Good and faulty values of a net side by side, so that a faulty read
// touches one cache line
struct NetSlot {
    Value good;
    Value value;                    // faulty value, valid while mark is the settle
    uint64_t mark;
};

struct NetArray {
    std::vector<NetSlot> slots;
    Value &operator[](size_t n) { return slots[n].good; }
    const Value &operator[](size_t n) const { return slots[n].good; }
    size_t size() const { return slots.size(); }
    void assign(size_t count, Value value) { slots.assign(count, NetSlot{value, 0, 0}); }
};

struct Good {
    const Circuit &circuit;
    const Model &model;
    NetArray net;
    std::vector<Value> state, latch, state_before, latch_before;
    std::vector<Value> clock_before, clock_after, next, after;   // per flop, around the edge
    bool clears_held = false;       // every clear and preset pin at its inactive constant
    bool recording = false;
    std::vector<std::pair<int, Value>> undo_nets, undo_latches;
    std::vector<uint8_t> queued;
    Level queue;

    explicit Good(const Circuit &source)
        : circuit(source), model(source.model), queue(source.levels) {
        net.assign(model.nets.size(), UNKNOWN);
        state.resize(circuit.flops.size());
        latch.resize(circuit.gates.size());
        for (size_t f = 0; f < state.size(); ++f) state[f] = make_label(circuit.label[f]);
        for (size_t g = 0; g < latch.size(); ++g) latch[g] = make_label(static_cast<int>(state.size() + g));
        clock_before.assign(state.size(), UNKNOWN);
        clock_after.assign(state.size(), UNKNOWN);
        next.assign(state.size(), UNKNOWN);
        after.assign(state.size(), UNKNOWN);
        queued.assign(circuit.instance_count, 0);
        for (size_t n = 0; n < net.size(); ++n)
            if (model.nets[n].constant >= 0) net[n] = model.nets[n].constant;
        for (size_t f = 0; f < state.size(); ++f) drive_outputs(static_cast<int>(f), false);
        for (int i = 0; i < circuit.instance_count; ++i)
            if (circuit.kind[i] != Kind::Macro) schedule(i);
    }

    Value pin(int instance, int local) const {
        int n = circuit.net(instance, local);
        return n < 0 ? UNKNOWN : net[n];
    }

    void schedule(int instance) {
        if (queued[instance]) return;
        queued[instance] = 1;
        queue.push(circuit.level[instance], instance);
    }

    void schedule_sinks(int n) {
        for (int k = circuit.good_first[n], end = circuit.good_first[n + 1]; k < end; ++k)
            schedule(circuit.good_list[k]);
    }

    void set(int n, Value value) {
        if (n < 0 || net[n] == value) return;
        if (recording) undo_nets.emplace_back(n, net[n]);
        net[n] = value;
        schedule_sinks(n);
    }

    void drive_outputs(int f, bool events) {
        const FlopInfo &flop = circuit.flops[f];
        const CellType &type = model.type_of(flop.instance);
        for (size_t k = 0; k < flop.outputs.size(); ++k) {
            Value value = state[f];
            if (type.inverted[k] && value != UNKNOWN) value ^= 1;
            if (events) set(flop.outputs[k], value);
            else if (flop.outputs[k] >= 0) net[flop.outputs[k]] = value;
        }
    }

    void evaluate_node(int i) {
        Kind kind = circuit.kind[i];
        if (kind == Kind::Comb) {
            const int *pins = &circuit.pins[circuit.first[i]];
            int inputs = circuit.input_count[i];
            Value in[6];
            for (int k = 0; k < inputs; ++k) in[k] = pins[k] < 0 ? UNKNOWN : net[pins[k]];
            if (circuit.output_count[i] == 1) {
                set(pins[inputs], evaluate(circuit.table[i], inputs, in));
                return;
            }
            const CellType &type = model.type_of(i);
            for (size_t k = 0; k < type.outputs.size(); ++k)
                set(pins[inputs + k], evaluate(type.tables[k], inputs, in));
            return;
        }
        const CellType &type = model.type_of(i);
        const Instance &instance = model.instances[i];
        int inputs = static_cast<int>(type.inputs.size());
        if (type.kind == Kind::Gate) {
            int g = circuit.gate_of[i];
            Value in[6];
            int count = 0;
            for (int k : type.data) in[count++] = pin(i, k);
            Value clock = pin(i, type.clock);
            Value enable = evaluate(type.enable, count, in);
            Value held = clock == ZERO ? enable : clock == ONE ? latch[g] : evaluate3(SELECT, clock, enable, latch[g]);
            if (recording && held != latch[g]) undo_latches.emplace_back(g, latch[g]);
            latch[g] = held;
            set(instance.nets[inputs], evaluate2(AND2, clock, latch[g]));
        } else if (type.kind == Kind::Flop) {
            int f = circuit.flop_of[i];
            Value value = state[f];
            if (type.clear >= 0) value = evaluate2(clear_table(type.clear_active), pin(i, type.clear), value);
            if (type.preset >= 0) value = evaluate2(preset_table(type.preset_active), pin(i, type.preset), value);
            if (value != state[f]) {
                state[f] = value;
                drive_outputs(f, true);
            }
        }
    }

    void settle() {
        state_before = state;
        latch_before = latch;
        for (int level; (level = queue.lowest()) >= 0;) {
            int i = queue.pop(level);
            queued[i] = 0;
            evaluate_node(i);
        }
    }

    Value next_state(int f) const {
        const FlopInfo &flop = circuit.flops[f];
        const CellType &type = model.type_of(flop.instance);
        Value in[6];
        int count = 0;
        for (int k : type.data) in[count++] = pin(flop.instance, k);
        return evaluate(type.next, count, in);
    }

    // Before the edge, after the strobe
    void sample() {
        clears_held = true;
        for (size_t f = 0; f < state.size(); ++f) {
            const FlopInfo &flop = circuit.flops[f];
            const CellType &type = model.type_of(flop.instance);
            clock_before[f] = pin(flop.instance, flop.clock);
            next[f] = next_state(static_cast<int>(f));
            if (flop.clear >= 0 && pin(flop.instance, flop.clear) != static_cast<Value>(!type.clear_active))
                clears_held = false;
            if (flop.preset >= 0 && pin(flop.instance, flop.preset) != static_cast<Value>(!type.preset_active))
                clears_held = false;
        }
    }

    // With the clocks high, before any flop moves
    void edge_states() {
        for (size_t f = 0; f < state.size(); ++f) {
            clock_after[f] = pin(circuit.flops[f].instance, circuit.flops[f].clock);
            after[f] = update(clock_before[f], clock_after[f], state[f], next[f]);
        }
    }

    // The clock-high settle and the new states, then back to the strobe's
    // values, so that the faults can take their edge straight after it.
    // Only while every clear is held, since a clear would move a state.
    bool look_ahead(const std::function<void(bool)> &apply_clocks) {
        if (!clears_held) return false;
        std::vector<Value> states = state_before, latches = latch_before;
        recording = true;
        apply_clocks(true);
        settle();
        recording = false;
        edge_states();
        for (auto it = undo_nets.rbegin(); it != undo_nets.rend(); ++it) net[it->first] = it->second;
        for (auto it = undo_latches.rbegin(); it != undo_latches.rend(); ++it) latch[it->first] = it->second;
        undo_nets.clear();
        undo_latches.clear();
        state_before = std::move(states);
        latch_before = std::move(latches);
        return true;
    }

    void commit() {
        for (size_t f = 0; f < state.size(); ++f)
            if (after[f] != state[f]) {
                state[f] = after[f];
                drive_outputs(static_cast<int>(f), true);
                if (circuit.flops[f].clear >= 0 || circuit.flops[f].preset >= 0) schedule(circuit.flops[f].instance);
            }
    }
};

// One fault's machine between vectors: the states that differ from the good
// machine, and what the strobes have shown of each label so far
struct Pending {
    int flop;
    Value clock, next;
};

struct Mismatch {
    int label;
    long strobe[2] = {-1, -1};     // vector * outputs + column, per label value
};

struct Machine {
    Fault *fault;
    std::vector<std::pair<int, Value>> states, latches;
    std::vector<Pending> pending;
    std::vector<Mismatch> mismatches;
    bool high = false;              // the clock-high settles are needed
    bool clear = false;             // a clear or preset pin is reached
    bool deferred = false;          // the edge waits for the clock-high settle
    bool settled_high = false;      // the clock-high settle after the edge would change nothing
};

struct Worker {
    const Circuit &circuit;
    const Model &model;
    const Vectors &vectors;
    Good good;
    std::vector<Machine> machines;

    // Scratch of the machine in hand
    uint64_t epoch = 0;
    // Per flop, in one cache line: the faulty state and the scan path value
    // with the load and settle that wrote them, and the settle and edge marks
    struct FlopSlot {
        uint64_t state_mark = 0, shift_mark = 0, touched_mark = 0, edge_mark = 0;
        Value state = 0, shift = 0;
    };
    std::vector<NetSlot> &nets;
    std::vector<FlopSlot> flop_slots;
    std::vector<uint64_t> latch_mark, queued;
    std::vector<Value> latch_value;
    std::vector<int> state_list, latch_list, touched, observed, pending_slot, candidates;
    std::vector<std::pair<int, Value>> edge_states;
    bool hit_clock = false, hit_clear = false, gate_open = false;
    bool gates_high = false;        // every clock gate's good clock pin is 1 with the clocks high
    uint64_t edge_epoch = 0;
    Level queue;
    Machine *machine = nullptr;
    uint64_t settle_epoch = 0;

    std::string error;
    long evaluations = 0;
    bool report = false;

    Worker(const Circuit &source, const Vectors &vectors_in)
        : circuit(source), model(source.model), vectors(vectors_in), good(source), nets(good.net.slots),
          queue(source.levels) {
        flop_slots.assign(circuit.flops.size(), FlopSlot{});
        latch_mark.assign(circuit.gates.size(), 0);
        latch_value.assign(circuit.gates.size(), 0);
        queued.assign(circuit.instance_count, 0);
        pending_slot.assign(circuit.flops.size(), -1);
    }

    // ---- machine state ----------------------------------------------------

    void load(Machine &m) {
        machine = &m;
        ++epoch;
        state_list.clear();
        latch_list.clear();
        for (auto &[f, value] : m.states) set_state(f, value);
        for (auto &[g, value] : m.latches) set_latch(g, value);
    }

    void store() {
        Machine &m = *machine;
        m.states.clear();
        m.latches.clear();
        for (int f : state_list)
            if (flop_slots[f].state_mark == epoch && flop_slots[f].state != good.state[f]) m.states.emplace_back(f, flop_slots[f].state);
        for (int g : latch_list)
            if (latch_mark[g] == epoch && latch_value[g] != good.latch[g]) m.latches.emplace_back(g, latch_value[g]);
    }

    void set_state(int f, Value value) {
        if (flop_slots[f].state_mark != epoch) {
            flop_slots[f].state_mark = epoch;
            state_list.push_back(f);
        }
        flop_slots[f].state = value;
    }

    void set_latch(int g, Value value) {
        if (latch_mark[g] != epoch) {
            latch_mark[g] = epoch;
            latch_list.push_back(g);
        }
        latch_value[g] = value;
    }

    // Faulty state before this settle
    Value state_of(int f) const { return flop_slots[f].state_mark == epoch ? flop_slots[f].state : good.state_before[f]; }
    Value latch_of(int g) const { return latch_mark[g] == epoch ? latch_value[g] : good.latch_before[g]; }

    // Faulty state after it
    Value state_after(int f) const { return flop_slots[f].state_mark == epoch ? flop_slots[f].state : good.state[f]; }

    Value net_of(int n) const {
        if (n < 0) return UNKNOWN;
        const NetSlot &slot = nets[n];
        return slot.mark == settle_epoch ? slot.value : slot.good;
    }

    Value pin(int instance, int local) const {
        const Fault &fault = *machine->fault;
        if (fault.input && instance == fault.instance && local == fault.local) return fault.stuck;
        return net_of(circuit.net(instance, local));
    }

    // ---- settling ---------------------------------------------------------

    bool allowed(int node) const {
        const Fault &fault = *machine->fault;
        if (circuit.kind[node] == Kind::Flop || fault.scope == Scope::Full || circuit.shift_cone[node]) return true;
        return fault.scope == Scope::Extended &&
               std::binary_search(fault.extended->begin(), fault.extended->end(), node);
    }

    void schedule(int node) {
        if (queued[node] == settle_epoch) return;
        if (machine->fault->scope == Scope::Extended && !circuit.shift_cone[node] && circuit.kind[node] != Kind::Flop &&
            !std::binary_search(machine->fault->extended->begin(), machine->fault->extended->end(), node))
            return;
        queued[node] = settle_epoch;
        queue.push(circuit.level[node], node);
    }

    void touch(int f) {
        if (flop_slots[f].touched_mark == settle_epoch) return;
        flop_slots[f].touched_mark = settle_epoch;
        touched.push_back(f);
    }

    void schedule_pin(const Sink &sink) {
        if (sink.flop < 0) {
            schedule(sink.instance);
            return;
        }
        touch(sink.flop);
        if (sink.role == SINK_CLOCK) hit_clock = true;
        if (sink.role == SINK_CLEAR) {
            hit_clear = true;
            schedule(sink.instance);
        }
    }

    void schedule_sinks(int n) {
        if (circuit.observed[n]) observed.push_back(n);
        for (int k = circuit.shift_first[n], end = circuit.shift_first[n + 1]; k < end; ++k)
            schedule_pin(circuit.shift_list[k]);
        if (machine->fault->scope != Scope::Shift)
            for (int k = circuit.other_first[n], end = circuit.other_first[n + 1]; k < end; ++k)
                schedule_pin(circuit.other_list[k]);
    }

    // The faulty value of a net, kept only where it differs from the good one
    void set(int n, Value value) {
        if (assign(n, value)) schedule_sinks(n);
    }

    bool assign(int n, Value value) {
        if (n < 0 || n == machine->fault->stem) return false;
        NetSlot &slot = nets[n];
        bool marked = slot.mark == settle_epoch;
        Value old = marked ? slot.value : slot.good;
        if (value == old) return false;
        if (value == slot.good) {
            slot.mark = 0;
        } else {
            slot.mark = settle_epoch;
            slot.value = value;
        }
        return true;
    }

    // A scan path is not settled in the shift cone alone: its value goes
    // straight to the shift input of the flop at its end
    void drive_outputs(int f, Value state) {
        int target = circuit.path_target[f];
        const Fault &fault = *machine->fault;
        if (target >= 0 && fault.path_block != f && (fault.scope == Scope::Shift || circuit.path_quiet[f])) {
            flop_slots[target].shift_mark = settle_epoch;
            flop_slots[target].shift = circuit.path_parity[f] && state != UNKNOWN ? state ^ 1 : state;
            touch(target);
            if (fault.scope == Scope::Shift) return;
            int n = circuit.output_net[circuit.output_first[f]];
            bool inverted = n < 0;
            if (inverted) n = ~n;
            if (assign(n, inverted && state != UNKNOWN ? state ^ 1 : state))
                for (int k = circuit.other_first[n], end = circuit.other_first[n + 1]; k < end; ++k)
                    schedule_pin(circuit.other_list[k]);
            return;
        }
        for (int k = circuit.output_first[f], end = circuit.output_first[f + 1]; k < end; ++k) {
            int n = circuit.output_net[k];
            if (n >= 0) {
                set(n, state);
            } else {
                set(~n, state == UNKNOWN ? state : state ^ 1);
            }
        }
    }

    void evaluate_node(int i) {
        ++evaluations;
        if ((circuit.zone[i] & CLOCK_ZONE) && circuit.kind[i] != Kind::Gate) hit_clock = true;
        if (circuit.zone[i] & CLEAR_ZONE) hit_clear = true;
        if (circuit.kind[i] == Kind::Comb) {
            const Fault &fault = *machine->fault;
            const int *pins = &circuit.pins[circuit.first[i]];
            int inputs = circuit.input_count[i];
            Value in[6];
            for (int k = 0; k < inputs; ++k) in[k] = net_of(pins[k]);
            if (fault.input && fault.instance == i) in[fault.local] = fault.stuck;
            if (circuit.output_count[i] == 1) {
                set(pins[inputs], evaluate(circuit.table[i], inputs, in));
                return;
            }
            const CellType &type = model.type_of(i);
            for (size_t k = 0; k < type.outputs.size(); ++k)
                set(pins[inputs + k], evaluate(type.tables[k], inputs, in));
            return;
        }
        const CellType &type = model.type_of(i);
        const Instance &instance = model.instances[i];
        int inputs = static_cast<int>(type.inputs.size());
        if (type.kind == Kind::Gate) {
            int g = circuit.gate_of[i];
            Value in[6];
            int count = 0;
            for (int k : type.data) in[count++] = pin(i, k);
            Value clock = pin(i, type.clock);
            Value enable = evaluate(type.enable, count, in);
            Value held = latch_of(g);
            Value value = clock == ZERO ? enable : clock == ONE ? held : evaluate3(SELECT, clock, enable, held);
            if (clock != ONE) gate_open = true;
            if (value != good.latch[g] || latch_mark[g] == epoch) set_latch(g, value);
            Value output = evaluate2(AND2, clock, value);
            int clock_net = instance.nets[type.clock], output_net = instance.nets[inputs];
            if (value != good.latch[g] || clock != (clock_net < 0 ? UNKNOWN : good.net[clock_net]) ||
                (output_net >= 0 && output != good.net[output_net]))
                hit_clock = true;
            set(instance.nets[inputs], output);
        } else if (type.kind == Kind::Flop) {
            int f = circuit.flop_of[i];
            Value value = state_of(f);
            if (type.clear >= 0) value = evaluate2(clear_table(type.clear_active), pin(i, type.clear), value);
            if (type.preset >= 0) value = evaluate2(preset_table(type.preset_active), pin(i, type.preset), value);
            if (value != good.state[f] || flop_slots[f].state_mark == epoch) set_state(f, value);
            drive_outputs(f, value);
        }
    }

    // Every faulty value is found again from the fault site and from the
    // states that differ, so a value that matches the good one needs no entry.
    void settle() {
        Fault &fault = *machine->fault;
        ++settle_epoch;
        touched.clear();
        observed.clear();
        hit_clock = hit_clear = gate_open = false;
        if (fault.stem >= 0 && good.net[fault.stem] != fault.stuck) {
            nets[fault.stem].mark = settle_epoch;
            nets[fault.stem].value = fault.stuck;
            schedule_sinks(fault.stem);
        }
        if (fault.input && circuit.kind[fault.instance] == Kind::Flop) {
            int f = circuit.flop_of[fault.instance];
            const FlopInfo &flop = circuit.flops[f];
            touch(f);
            if (fault.local == flop.clear || fault.local == flop.preset) hit_clear = true;
        }
        if (fault.input && circuit.kind[fault.instance] != Kind::Macro && allowed(fault.instance))
            schedule(fault.instance);
        for (int f : state_list) {
            if (flop_slots[f].state_mark != epoch) continue;
            drive_outputs(f, flop_slots[f].state);
            if (!good.clears_held) schedule(circuit.flops[f].instance);
            touch(f);
        }
        for (int g : latch_list)
            if (latch_mark[g] == epoch) schedule(circuit.gates[g]);
        for (int level; (level = queue.lowest()) >= 0;) {
            int i = queue.pop(level);
            queued[i] = 0;
            evaluate_node(i);
        }
    }

    // ---- one vector -------------------------------------------------------

    // While the mode pin is 1 the next state is exactly the shift input, D
    // and the rest unread
    Value next_state(int f) const {
        const Flat &flop = circuit.flat[f];
        bool path = flop.shift >= 0 && flop_slots[f].shift_mark == settle_epoch;
        if (flop.mode >= 0) {
            const Fault &fault = *machine->fault;
            bool stuck = fault.input && fault.instance == flop.instance && fault.local == flop.data_local[flop.mode];
            if ((stuck ? fault.stuck : net_of(flop.mode_net)) == ONE)
                return path ? flop_slots[f].shift : pin(flop.instance, flop.data_local[flop.shift]);
        }
        Value in[6];
        for (int k = 0; k < flop.count; ++k) in[k] = pin(flop.instance, flop.data_local[k]);
        if (path) in[flop.shift] = flop_slots[f].shift;
        return evaluate(flop.next, flop.count, in);
    }

    void strobe(long vector) {
        Machine &m = *machine;
        Fault &fault = *m.fault;
        const std::string &expect = vectors.expect[vector];
        std::sort(observed.begin(), observed.end());
        observed.erase(std::unique(observed.begin(), observed.end()), observed.end());
        long best = -1;
        for (int n : observed) {
            Value value = net_of(n);
            for (int column : circuit.net_outputs[n]) {
                char wanted = expect[column];
                if (wanted == 'X') continue;
                Value bit = wanted == 'H';
                long strobe = vector * static_cast<long>(vectors.outputs.size()) + column;
                if (value < 2) {
                    if (value != bit && (best < 0 || strobe < best)) best = strobe;
                } else if (is_label(value)) {
                    // Mismatch when the label takes this value
                    int when = static_cast<int>((value & 1) ? bit : bit ^ 1);
                    int label = label_of(value);
                    auto found = std::find_if(m.mismatches.begin(), m.mismatches.end(),
                                              [&](const Mismatch &item) { return item.label == label; });
                    if (found == m.mismatches.end()) {
                        m.mismatches.push_back(Mismatch{label});
                        found = m.mismatches.end() - 1;
                    }
                    if (found->strobe[when] < 0) found->strobe[when] = strobe;
                }
            }
        }
        if (best >= 0) {
            fault.detected = true;
            fault.detail = strobe_name(best);
            return;
        }
        const Mismatch *first = nullptr;
        for (const Mismatch &item : m.mismatches)
            if (item.strobe[0] >= 0 && item.strobe[1] >= 0 && (!first || item.label < first->label)) first = &item;
        if (first) {
            fault.detected = true;
            fault.power_up = true;
            fault.detail = circuit.label_name(first->label) + "," + strobe_name(first->strobe[0]) + "," +
                           strobe_name(first->strobe[1]);
        }
    }

    std::string strobe_name(long strobe) const {
        long columns = static_cast<long>(vectors.outputs.size());
        return std::to_string(strobe / columns) + "/" + model.ports[vectors.outputs[strobe % columns]].name;
    }

    void phase_low(Machine &m, long vector, bool pulse, bool ahead) {
        const Fault &fault = *m.fault;
        load(m);
        settle();
        strobe(vector);
        m.pending.clear();
        m.high = hit_clock || fault.clock_site;
        m.clear = hit_clear || fault.clear_site;
        m.deferred = pulse && (m.high || !ahead);
        m.settled_high = false;
        if (!pulse || fault.detected) {
            store();
            return;
        }
        if (m.deferred) {
            for (int f : touched) {
                const FlopInfo &flop = circuit.flops[f];
                m.pending.push_back(Pending{f, pin(flop.instance, flop.clock), next_state(f)});
            }
            store();
            return;
        }

        // Edge straight away: the clock pins follow the good ones. The settle
        // touched every flop that it met and every state that differs.
        std::vector<std::pair<int, Value>> &states = edge_states;
        states.clear();
        bool clear = false;
        for (int f : touched) {
            const Flat &flop = circuit.flat[f];
            Value before = net_of(flop.clock_net), after = good.clock_after[f];
            if (fault.input && fault.instance == flop.instance && fault.local == circuit.flops[f].clock)
                before = after = fault.stuck;
            Value value = update(before, after, state_after(f), next_state(f));
            if (value != good.after[f]) {
                states.emplace_back(f, value);
                clear = clear || circuit.clear_fanout[f];
            }
        }
        m.latches.clear();
        for (int g : latch_list)
            if (latch_mark[g] == epoch && latch_value[g] != good.latch[g]) m.latches.emplace_back(g, latch_value[g]);
        m.states.assign(states.begin(), states.end());
        m.high = m.clear || clear;
    }

    void candidate(int f) {
        if (flop_slots[f].edge_mark == edge_epoch) return;
        flop_slots[f].edge_mark = edge_epoch;
        candidates.push_back(f);
    }

    // Unless the faulty machine reached the clock zone with the clocks low,
    // its clock pins follow the good ones when they rise, so the new states
    // come from the pending next states without a settle.
    void phase_edge(Machine &m) {
        const Fault &fault = *m.fault;
        if (!m.deferred) return;
        load(m);
        if (m.high) settle();
        ++edge_epoch;
        candidates.clear();
        for (size_t k = 0; k < m.pending.size(); ++k) {
            pending_slot[m.pending[k].flop] = static_cast<int>(k);
            candidate(m.pending[k].flop);
        }
        for (auto &[f, value] : m.states) candidate(f);
        if (m.high)
            for (int f : touched) candidate(f);
        std::vector<std::pair<int, Value>> states;
        bool clear = false;
        for (int f : candidates) {
            const FlopInfo &flop = circuit.flops[f];
            Value before = good.clock_before[f], next = good.next[f];
            int slot = pending_slot[f];
            if (slot >= 0 && slot < static_cast<int>(m.pending.size()) && m.pending[slot].flop == f) {
                before = m.pending[slot].clock;
                next = m.pending[slot].next;
            }
            Value after = good.clock_after[f];
            if (m.high) after = pin(flop.instance, flop.clock);
            else if (fault.input && fault.instance == flop.instance && fault.local == flop.clock) after = fault.stuck;
            Value value = update(before, after, state_after(f), next);
            if (value != good.after[f]) {
                states.emplace_back(f, value);
                clear = clear || circuit.clear_fanout[f];
            }
        }
        for (auto &item : m.pending) pending_slot[item.flop] = -1;
        m.pending.clear();
        if (m.high) {
            m.latches.clear();
            for (int g : latch_list)
                if (latch_mark[g] == epoch && latch_value[g] != good.latch[g]) m.latches.emplace_back(g, latch_value[g]);
        }
        m.states = std::move(states);
        m.settled_high = m.high && !gate_open && gates_high && !m.clear && !clear && good.clears_held &&
                         !circuit.states_reach_clock;
        m.high = m.high || m.clear || clear || !good.clears_held;
    }

    // With every clock gate's latch closed, no clear moving and no flop
    // feeding the clock network, the settle after the edge keeps the states
    // and latches that the edge left
    void phase_high(Machine &m) {
        if (!m.high || m.settled_high) return;
        load(m);
        settle();
        store();
    }

    // ---- the run ----------------------------------------------------------

    void apply(long vector, bool high) {
        const std::string &drive = vectors.drive[vector];
        for (size_t column = 0; column < drive.size(); ++column) {
            char c = drive[column];
            Value value = c == '0' ? ZERO : c == '1' ? ONE : c == 'X' ? UNKNOWN : high ? ONE : ZERO;
            good.set(model.ports[vectors.inputs[column]].net, value);
        }
    }

    bool check_good(long vector) {
        const std::string &expect = vectors.expect[vector];
        for (size_t column = 0; column < expect.size(); ++column) {
            if (expect[column] == 'X') continue;
            Value value = good.net[model.ports[vectors.outputs[column]].net];
            if (value != static_cast<Value>(expect[column] == 'H')) {
                std::ostringstream message;
                message << "the good machine disagrees with the committed chain patterns at cycle " << vector
                        << " (" << vectors.names[vector] << ") port " << model.ports[vectors.outputs[column]].name
                        << ": expected " << expect[column] << ", got "
                        << (value == ZERO ? "0" : value == ONE ? "1" : value == UNKNOWN ? "X" : "a power-up value");
                error = message.str();
                return false;
            }
        }
        return true;
    }

    void run() {
        std::vector<Machine *> active;
        for (auto &m : machines) active.push_back(&m);
        long count = static_cast<long>(vectors.drive.size());
        for (long vector = 0; vector < count; ++vector) {
            apply(vector, false);
            good.settle();
            if (!check_good(vector)) return;
            good.sample();
            bool pulse = vectors.drive[vector].find('P') != std::string::npos;
            bool ahead = pulse && good.look_ahead([&](bool high) { apply(vector, high); });
            for (Machine *m : active) phase_low(*m, vector, pulse, ahead);
            active.erase(std::remove_if(active.begin(), active.end(), [](Machine *m) { return m->fault->detected; }),
                         active.end());
            if (!pulse) continue;
            if (report && vector % 500 == 0)
                std::cerr << "chainsim: cycle " << vector << ", " << active.size() << " of " << machines.size()
                          << " faults of the first thread still running" << std::endl;
            apply(vector, true);
            good.settle();
            good.edge_states();
            gates_high = true;
            for (int gate : circuit.gates)
                if (good.pin(gate, model.type_of(gate).clock) != ONE) gates_high = false;
            for (Machine *m : active) phase_edge(*m);
            good.commit();
            good.settle();
            for (Machine *m : active) phase_high(*m);
        }
    }
};

// ===========================================================================
// Main
// ===========================================================================

long peak_memory_kb() {
    std::ifstream status("/proc/self/status");
    std::string line;
    while (std::getline(status, line))
        if (line.rfind("VmHWM:", 0) == 0) return std::stol(line.substr(6));
    return -1;
}

int usage() {
    std::cerr << "usage: chainsim MODEL VECTORS [--faults LIST | --good] [--threads N] -o OUTPUT\n";
    return 2;
}

}

int main(int argc, char **argv) {
    std::string model_path, vectors_path, faults_path, output_path;
    int threads = 4;
    bool good_only = false;
    std::vector<std::string> positional;
    for (int a = 1; a < argc; ++a) {
        std::string arg = argv[a];
        if ((arg == "--faults" || arg == "--threads" || arg == "-o") && a + 1 >= argc) return usage();
        if (arg == "--faults") faults_path = argv[++a];
        else if (arg == "--threads") threads = std::atoi(argv[++a]);
        else if (arg == "-o") output_path = argv[++a];
        else if (arg == "--good") good_only = true;
        else if (!arg.empty() && arg[0] == '-') return usage();
        else positional.push_back(arg);
    }
    if (positional.size() != 2 || output_path.empty() || threads < 1 || threads > 64) return usage();
    if (good_only && !faults_path.empty()) return usage();
    if (good_only) threads = 1;
    model_path = positional[0];
    vectors_path = positional[1];

    auto start = std::chrono::steady_clock::now();
    try {
        Model model = load_model(model_path);
        Vectors vectors = read_vectors(vectors_path, model);
        Circuit circuit = build_circuit(model, vectors);

        // Faults
        std::vector<int> ids;
        if (faults_path.empty() && !good_only) {
            for (int id = 0; id < model.fault_count(); ++id)
                if (model.type_of(model.pin_instance[id >> 1]).kind != Kind::Macro) ids.push_back(id);
        } else if (!good_only) {
            ids = read_candidates(faults_path, model);
        }
        std::vector<Fault> faults;
        faults.reserve(ids.size());
        ScopeBuilder scopes(circuit);
        int counts[3] = {0, 0, 0};
        for (int id : ids) {
            faults.push_back(make_fault(circuit, id));
            scopes.assign(faults.back());
            ++counts[static_cast<int>(faults.back().scope)];
        }
        int shift_nodes = 0;
        for (uint8_t flag : circuit.shift_cone) shift_nodes += flag;
        std::cerr << "chainsim: " << model.level << ": " << model.instances.size() << " cells, "
                  << circuit.flops.size() << " flops, " << circuit.gates.size() << " clock gates, "
                  << shift_nodes << " cells in the shift cone, " << circuit.paths << " plain scan paths, "
                  << vectors.drive.size() << " vectors\n"
                  << "chainsim: " << faults.size() << " faults, " << counts[0] << " in the shift cone alone, "
                  << counts[1] << " with D cones, " << counts[2] << " on the whole circuit"
                  << (scopes.through_state ? " (an SCE pin's fan-in runs through a flop)" : "") << "\n";

        // Faults go round the workers by index, so each result is the same
        // for any thread count
        sort_by_chain(circuit, faults);
        std::vector<std::unique_ptr<Worker>> workers;
        for (int t = 0; t < threads; ++t) workers.push_back(std::make_unique<Worker>(circuit, vectors));
        workers[0]->report = true;
        for (size_t k = 0; k < faults.size(); ++k) {
            Machine m;
            m.fault = &faults[k];
            workers[k % threads]->machines.push_back(std::move(m));
        }
        std::vector<std::thread> pool;
        for (auto &worker : workers) pool.emplace_back([&worker] { worker->run(); });
        for (auto &thread : pool) thread.join();
        for (auto &worker : workers)
            if (!worker->error.empty()) throw std::runtime_error(worker->error);
        long evaluations = 0;
        for (auto &worker : workers) evaluations += worker->evaluations;

        // Results
        std::sort(faults.begin(), faults.end(), [](const Fault &a, const Fault &b) { return a.id < b.id; });
        std::string temporary = output_path + ".tmp";
        std::ofstream out(temporary);
        if (!out) throw std::runtime_error("can't write " + temporary);
        out << "chain 1 " << model.level << "\n";
        long detected = 0, power_up = 0;
        for (const Fault &fault : faults) {
            if (!fault.detected) continue;
            ++detected;
            power_up += fault.power_up;
            out << fault.id << (fault.power_up ? " power-up " : " chain ") << fault.detail << "\n";
        }
        out << "end " << faults.size() << " " << detected << "\n";
        out.close();
        if (!out) throw std::runtime_error("can't write " + temporary);
        if (std::rename(temporary.c_str(), output_path.c_str()) != 0)
            throw std::runtime_error("can't rename " + temporary);

        double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
        std::cerr << "chainsim: " << faults.size() << " simulated, " << detected - power_up << " detected by chain, "
                  << power_up << " by power-up, " << faults.size() - detected << " not detected, "
                  << vectors.compares << " good values matched, " << evaluations << " faulty evaluations, "
                  << threads << " threads, " << static_cast<long>(seconds + 0.5) << " s, peak "
                  << peak_memory_kb() / 1024 << " MB\n";
    } catch (const std::exception &error) {
        std::cerr << "chainsim: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
