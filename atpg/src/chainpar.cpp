// ---------------------------------------------------------------------------
// chainpar.cpp
// Bit-parallel fault simulation of the chain patterns
// ---------------------------------------------------------------------------
#include "model.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <iostream>
#include <map>
#include <memory>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using namespace atpg;

namespace {

// ===========================================================================
// Three-valued words
// ===========================================================================

// One lane per machine. A lane of zero is set where the value can be 0, a
// lane of one where it can be 1, so an unknown has both.
using Word = uint64_t;
constexpr Word ALL = ~0ull;

struct Tri {
    Word zero = ALL, one = ALL;
};

inline bool operator==(Tri a, Tri b) { return a.zero == b.zero && a.one == b.one; }
inline bool operator!=(Tri a, Tri b) { return !(a == b); }

// Good machine values: 0, 1, 2 for unknown
constexpr uint8_t X = 2;

inline Tri broadcast(uint8_t code) {
    return Tri{code == 1 ? 0 : ALL, code == 0 ? 0 : ALL};
}

inline uint8_t lane_code(Tri value, int lane) {
    int zero = (value.zero >> lane) & 1, one = (value.one >> lane) & 1;
    return zero && one ? X : static_cast<uint8_t>(one);
}

inline Tri invert(Tri value) { return Tri{value.one, value.zero}; }

inline void force(Tri &value, Word stuck0, Word stuck1) {
    value.zero = (value.zero | stuck0) & ~stuck1;
    value.one = (value.one | stuck1) & ~stuck0;
}

inline Tri select(Tri control, Tri low, Tri high) {
    return Tri{(control.zero & low.zero) | (control.one & high.zero),
               (control.zero & low.one) | (control.one & high.one)};
}

// A clock pin that is known 0 before and known 1 after makes an edge; one
// that can be 0 before and 1 after may, and then the flop keeps its state
// only where it equals the next state. An unknown before and after counts
// as a possible edge, which is never more optimistic than the labelled
// simulation.
inline Tri update(Tri before, Tri after, Tri state, Tri next) {
    Word certain = ~before.one & ~after.zero;
    Word possible = before.zero & after.one;
    return Tri{(state.zero & ~certain) | (next.zero & possible), (state.one & ~certain) | (next.one & possible)};
}

// Exact evaluation of a truth table over unknowns: a decision diagram on the
// inputs, where each unknown input takes both branches.
struct Program {
    struct Node {
        int variable;               // -1 for a constant
        int low, high;              // constant value in low
    };
    std::vector<Node> nodes;        // children first, the root last
};

int build_node(Program &program, std::map<std::pair<uint64_t, int>, int> &memo, uint64_t table, int count) {
    uint64_t mask = count == 6 ? ~0ull : (1ull << (1 << count)) - 1;
    table &= mask;
    auto key = std::make_pair(table, count);
    auto found = memo.find(key);
    if (found != memo.end()) return found->second;
    int index;
    if (table == 0 || table == mask) {
        index = static_cast<int>(program.nodes.size());
        program.nodes.push_back({-1, table == mask, 0});
    } else {
        int half = 1 << (count - 1);
        uint64_t low = table & ((half == 32 ? ~0ull >> 32 : (1ull << half) - 1));
        uint64_t high = table >> half;
        if (low == high) {
            index = build_node(program, memo, low, count - 1);
        } else {
            int a = build_node(program, memo, low, count - 1);
            int b = build_node(program, memo, high, count - 1);
            index = static_cast<int>(program.nodes.size());
            program.nodes.push_back({count - 1, a, b});
        }
    }
    memo[key] = index;
    return index;
}

Program compile(uint64_t table, int count) {
    Program program;
    std::map<std::pair<uint64_t, int>, int> memo;
    int root = build_node(program, memo, table, count);
    if (root != static_cast<int>(program.nodes.size()) - 1) program.nodes.push_back(program.nodes[root]);
    return program;
}

inline Tri run(const Program &program, const Tri *in) {
    Tri value[80];
    int count = static_cast<int>(program.nodes.size());
    for (int k = 0; k < count; ++k) {
        const Program::Node &node = program.nodes[k];
        if (node.variable < 0) {
            value[k] = node.low ? Tri{0, ALL} : Tri{ALL, 0};
        } else {
            const Tri &control = in[node.variable];
            value[k] = select(control, value[node.low], value[node.high]);
        }
    }
    return value[count - 1];
}

// Asynchronous clear and preset on a state
inline Tri clear(Tri pin, Tri state, int active) {
    Tri on = active ? pin : invert(pin);
    return Tri{on.one | state.zero, on.zero & state.one};
}

inline Tri preset(Tri pin, Tri state, int active) {
    Tri on = active ? pin : invert(pin);
    return Tri{on.zero & state.zero, on.one | state.one};
}

// ===========================================================================
// Vectors
// ===========================================================================

struct Vectors {
    std::vector<int> inputs, outputs;   // model port per column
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
    bool header = false, ended = false;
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
            std::string level;
            words >> version >> level;
            if (version != 1) fail("unknown version");
            if (level != model.level) fail("the model is of level " + model.level);
            header = true;
        } else if (!header) {
            fail("no vectors line first");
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
            std::string pattern, cycle, drive, expect, extra;
            words >> pattern >> cycle >> drive >> expect;
            if (!words || drive.size() != vectors.inputs.size() || expect.size() != vectors.outputs.size())
                fail("vector of the wrong width");
            if (words >> extra) fail("extra words");
            if (drive.find_first_not_of("01XP") != std::string::npos) fail("bad input value");
            if (expect.find_first_not_of("LHX") != std::string::npos) fail("bad output value");
            for (size_t column = 0; column < drive.size(); ++column)
                if (drive[column] == 'P' && model.ports[vectors.inputs[column]].role != "clock")
                    fail("a pulse on a port that is not a clock");
            for (char c : expect) vectors.compares += c != 'X';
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

constexpr uint8_t CLOCK_ZONE = 1, CLEAR_ZONE = 2, CLOCK_PATH = 4;
constexpr uint8_t SINK_NODE = 0, SINK_DATA = 1, SINK_CLOCK = 2, SINK_CLEAR = 3;

struct Sink {
    int instance;
    int flop;                       // flop index, or -1
    uint8_t role;
};

struct Flop {
    int instance;
    int clock, clear = -1, preset = -1, mode = -1;   // local pins
    int clear_active = 0, preset_active = 0;
    std::vector<int> data;                           // local pins of the next state
    const Program *next = nullptr;
    std::vector<int> outputs;                        // nets, -1 where open
    std::vector<bool> inverted;
    long position = 0;                               // chain and link
};

struct Gate {
    int instance;
    int clock, output;
    std::vector<int> data;
    const Program *enable = nullptr;
};

struct Circuit {
    const Model &model;
    int count = 0;
    std::vector<Kind> kind;
    std::vector<int> level;
    int levels = 0;
    std::vector<int> flop_of, gate_of;
    std::vector<Flop> flops;
    std::vector<Gate> gates;
    std::vector<std::vector<Program>> programs;      // per type, per output
    std::vector<Program> next_programs, enable_programs;
    std::vector<uint8_t> shift_cone, zone;           // per instance
    std::vector<uint8_t> mode_fanin;                 // per net: reaches an SCE pin
    bool through_state = false;
    std::vector<uint8_t> clear_fanout;               // per flop
    std::vector<std::vector<int>> net_outputs;       // per net: compared columns (scan_out)
    std::vector<std::vector<Sink>> shift_sinks, other_sinks;
    std::vector<long> position;                      // per instance: first flop reached

    // Flat copies for the inner loops
    std::vector<int> pin_begin, pin_net;             // per instance: nets of its pins, inputs first
    std::vector<uint8_t> input_count, output_count;
    std::vector<const Program *> program;            // per instance: first output's program
    std::vector<int> sink_begin, sink_split;         // per net: its sinks, those in the shift cone first
    std::vector<Sink> sinks;
    std::vector<uint8_t> observed;                   // per net: a compared output
    std::vector<std::pair<int, uint8_t>> clear_nets; // every clear and preset pin's net and inactive value

    explicit Circuit(const Model &source) : model(source) {}
    bool combinational(int i) const { return kind[i] == Kind::Comb || kind[i] == Kind::Gate; }
    int net(int instance, int local) const { return model.instances[instance].nets[local]; }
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
    int nets = static_cast<int>(model.nets.size());
    circuit.count = count;
    circuit.kind.resize(count);
    circuit.flop_of.assign(count, -1);
    circuit.gate_of.assign(count, -1);

    // Cell programs
    circuit.programs.resize(model.types.size());
    circuit.next_programs.resize(model.types.size());
    circuit.enable_programs.resize(model.types.size());
    for (size_t t = 0; t < model.types.size(); ++t) {
        const CellType &type = model.types[t];
        if (type.kind == Kind::Comb)
            for (uint64_t table : type.tables)
                circuit.programs[t].push_back(compile(table, static_cast<int>(type.inputs.size())));
        else if (type.kind == Kind::Flop)
            circuit.next_programs[t] = compile(type.next, static_cast<int>(type.data.size()));
        else if (type.kind == Kind::Gate)
            circuit.enable_programs[t] = compile(type.enable, static_cast<int>(type.data.size()));
    }

    for (int i = 0; i < count; ++i) {
        const CellType &type = model.type_of(i);
        int t = model.instances[i].type;
        circuit.kind[i] = type.kind;
        if (type.kind == Kind::Flop) {
            Flop flop;
            flop.instance = i;
            flop.clock = type.clock;
            flop.clear = type.clear;
            flop.preset = type.preset;
            flop.clear_active = type.clear_active;
            flop.preset_active = type.preset_active;
            flop.data = type.data;
            flop.next = &circuit.next_programs[t];
            for (int pin : type.data)
                if (type.inputs[pin] == "SCE") flop.mode = pin;
            for (size_t k = 0; k < type.outputs.size(); ++k) {
                flop.outputs.push_back(model.instances[i].nets[type.inputs.size() + k]);
                flop.inverted.push_back(type.inverted[k]);
            }
            circuit.flop_of[i] = static_cast<int>(circuit.flops.size());
            circuit.flops.push_back(flop);
        } else if (type.kind == Kind::Gate) {
            if (type.outputs.size() != 1) throw std::runtime_error("clock gate type " + type.name + " needs one output");
            Gate gate{i, type.clock, model.instances[i].nets[type.inputs.size()], type.data, &circuit.enable_programs[t]};
            circuit.gate_of[i] = static_cast<int>(circuit.gates.size());
            circuit.gates.push_back(gate);
        }
    }
    for (const Chain &chain : model.chains)
        for (size_t k = 0; k < chain.links.size(); ++k) {
            int f = circuit.flop_of[chain.links[k].instance];
            if (f < 0) throw std::runtime_error("chain link " + model.instances[chain.links[k].instance].name + " is no flop");
            circuit.flops[f].position = static_cast<long>(chain.index) * 100000 + static_cast<long>(k);
        }

    // Levels: combinational cells and clock gates in topological order, a
    // flop one past its clear and preset
    auto driver_of = [&](int net) {
        int pin = model.nets[net].driver;
        return pin < 0 ? -1 : model.pin_instance[pin];
    };
    std::vector<int> net_level(nets, 0), pending(count, 0), ready;
    for (int i = 0; i < count; ++i) {
        if (!circuit.combinational(i)) continue;
        const CellType &type = model.type_of(i);
        for (size_t k = 0; k < type.inputs.size(); ++k) {
            int net = model.instances[i].nets[k];
            if (net >= 0 && driver_of(net) >= 0 && circuit.combinational(driver_of(net))) ++pending[i];
        }
        if (pending[i] == 0) ready.push_back(i);
    }
    circuit.level.assign(count, 0);
    std::vector<int> order;
    while (!ready.empty()) {
        int i = ready.back();
        ready.pop_back();
        order.push_back(i);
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
                if (circuit.combinational(sink) && --pending[sink] == 0) ready.push_back(sink);
            }
        }
    }
    int combinational = 0;
    for (int i = 0; i < count; ++i) combinational += circuit.combinational(i);
    if (static_cast<int>(order.size()) != combinational)
        throw std::runtime_error("combinational loop through " + std::to_string(combinational - order.size()) + " cells");
    for (auto &flop : circuit.flops) {
        int level = 1;
        for (int pin : {flop.clear, flop.preset})
            if (pin >= 0 && circuit.net(flop.instance, pin) >= 0)
                level = std::max(level, net_level[circuit.net(flop.instance, pin)] + 1);
        circuit.level[flop.instance] = level;
    }
    for (int i = 0; i < count; ++i) circuit.levels = std::max(circuit.levels, circuit.level[i] + 1);

    // Compared outputs
    circuit.net_outputs.resize(nets);
    for (size_t column = 0; column < vectors.outputs.size(); ++column) {
        const Port &port = model.ports[vectors.outputs[column]];
        if (port.role == "scan_out" && port.net >= 0) circuit.net_outputs[port.net].push_back(static_cast<int>(column));
    }

    // Shift cone: the fan-in of every pin that acts while the chains shift
    std::vector<std::vector<bool>> used(model.types.size());
    for (auto &flop : circuit.flops) {
        int type = model.instances[flop.instance].type;
        if (used[type].empty()) used[type] = shift_data(model.types[type], flop.mode);
    }
    auto shift_pin = [&](const Flop &flop, int local) {
        bool data = std::find(flop.data.begin(), flop.data.end(), local) != flop.data.end();
        return !data || local == flop.mode || used[model.instances[flop.instance].type][local];
    };
    circuit.shift_cone.assign(count, 0);
    std::vector<uint8_t> seen(nets, 0);
    std::vector<int> stack;
    auto reach = [&](int net) {
        if (net >= 0 && !seen[net]) {
            seen[net] = 1;
            stack.push_back(net);
        }
    };
    for (auto &flop : circuit.flops)
        for (size_t k = 0; k < model.type_of(flop.instance).inputs.size(); ++k)
            if (shift_pin(flop, static_cast<int>(k))) reach(circuit.net(flop.instance, static_cast<int>(k)));
    for (auto &gate : circuit.gates)
        for (size_t k = 0; k < model.type_of(gate.instance).inputs.size(); ++k) reach(circuit.net(gate.instance, static_cast<int>(k)));
    for (int net = 0; net < nets; ++net)
        if (!circuit.net_outputs[net].empty()) reach(net);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int driver = driver_of(net);
        if (driver < 0 || !circuit.combinational(driver) || circuit.shift_cone[driver]) continue;
        circuit.shift_cone[driver] = 1;
        for (size_t k = 0; k < model.type_of(driver).inputs.size(); ++k) reach(circuit.net(driver, static_cast<int>(k)));
    }

    // Sinks, split at the shift cone; memories are never evaluated
    circuit.shift_sinks.resize(nets);
    circuit.other_sinks.resize(nets);
    for (int net = 0; net < nets; ++net)
        for (int pin : model.nets[net].sinks) {
            int sink = model.pin_instance[pin];
            int local = model.pin_local[pin];
            Sink item{sink, -1, SINK_NODE};
            bool shift;
            if (circuit.combinational(sink)) {
                shift = circuit.shift_cone[sink];
            } else if (circuit.kind[sink] == Kind::Flop) {
                const Flop &flop = circuit.flops[circuit.flop_of[sink]];
                shift = shift_pin(flop, local);
                item.flop = circuit.flop_of[sink];
                item.role = local == flop.clock ? SINK_CLOCK
                            : local == flop.clear || local == flop.preset ? SINK_CLEAR : SINK_DATA;
            } else {
                continue;
            }
            (shift ? circuit.shift_sinks : circuit.other_sinks)[net].push_back(item);
        }

    // Clock zone: the fan-in of clock pins and whatever the clock ports
    // reach; clear zone: the fan-in of clear and preset pins
    circuit.zone.assign(count, 0);
    auto backward = [&](uint8_t flag, std::vector<int> work) {
        std::vector<uint8_t> visited(nets, 0);
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            if (net < 0 || visited[net]) continue;
            visited[net] = 1;
            int driver = driver_of(net);
            if (driver < 0 || !circuit.combinational(driver)) continue;
            circuit.zone[driver] |= flag;
            for (size_t k = 0; k < model.type_of(driver).inputs.size(); ++k) work.push_back(circuit.net(driver, static_cast<int>(k)));
        }
    };
    std::vector<int> clock_pins, clear_pins, mode_pins;
    for (auto &flop : circuit.flops) {
        clock_pins.push_back(circuit.net(flop.instance, flop.clock));
        for (int pin : {flop.clear, flop.preset})
            if (pin >= 0) clear_pins.push_back(circuit.net(flop.instance, pin));
        if (flop.mode >= 0) mode_pins.push_back(circuit.net(flop.instance, flop.mode));
    }
    for (auto &gate : circuit.gates) {
        circuit.zone[gate.instance] |= CLOCK_ZONE;
        for (size_t k = 0; k < model.type_of(gate.instance).inputs.size(); ++k) {
            clock_pins.push_back(circuit.net(gate.instance, static_cast<int>(k)));
        }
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
        if (net < 0 || visited[net]) continue;
        visited[net] = 1;
        for (int pin : model.nets[net].sinks) {
            int sink = model.pin_instance[pin];
            if (!circuit.combinational(sink)) continue;
            circuit.zone[sink] |= CLOCK_ZONE | CLOCK_PATH;
            for (size_t k = model.type_of(sink).inputs.size(); k < model.instances[sink].nets.size(); ++k)
                work.push_back(model.instances[sink].nets[k]);
        }
    }

    // Fan-in of every SCE pin
    circuit.mode_fanin.assign(nets, 0);
    for (int net : mode_pins)
        if (net >= 0 && !circuit.mode_fanin[net]) {
            circuit.mode_fanin[net] = 1;
            stack.push_back(net);
        }
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int driver = driver_of(net);
        if (driver < 0) continue;
        if (circuit.kind[driver] == Kind::Flop) circuit.through_state = true;
        if (!circuit.combinational(driver)) continue;
        for (size_t k = 0; k < model.type_of(driver).inputs.size(); ++k) {
            int input = circuit.net(driver, static_cast<int>(k));
            if (input >= 0 && !circuit.mode_fanin[input]) {
                circuit.mode_fanin[input] = 1;
                stack.push_back(input);
            }
        }
    }

    circuit.clear_fanout.assign(circuit.flops.size(), 0);
    for (size_t f = 0; f < circuit.flops.size(); ++f)
        for (int net : circuit.flops[f].outputs) {
            if (net < 0) continue;
            for (int pin : model.nets[net].sinks) {
                int sink = model.pin_instance[pin];
                int local = model.pin_local[pin];
                if (circuit.combinational(sink) ? (circuit.zone[sink] & CLEAR_ZONE) != 0
                                                : circuit.kind[sink] == Kind::Flop &&
                                                      (local == model.type_of(sink).clear || local == model.type_of(sink).preset))
                    circuit.clear_fanout[f] = 1;
            }
        }

    // Flat copies
    circuit.pin_begin.assign(count + 1, 0);
    circuit.input_count.assign(count, 0);
    circuit.output_count.assign(count, 0);
    circuit.program.assign(count, nullptr);
    for (int i = 0; i < count; ++i) {
        const CellType &type = model.type_of(i);
        circuit.pin_begin[i] = static_cast<int>(circuit.pin_net.size());
        circuit.input_count[i] = static_cast<uint8_t>(type.inputs.size());
        circuit.output_count[i] = static_cast<uint8_t>(type.outputs.size());
        for (int net : model.instances[i].nets) circuit.pin_net.push_back(net);
        if (type.kind == Kind::Comb && !type.outputs.empty()) circuit.program[i] = &circuit.programs[model.instances[i].type][0];
    }
    circuit.pin_begin[count] = static_cast<int>(circuit.pin_net.size());
    circuit.sink_begin.assign(nets + 1, 0);
    circuit.sink_split.assign(nets, 0);
    circuit.observed.assign(nets, 0);
    for (int net = 0; net < nets; ++net) {
        circuit.sink_begin[net] = static_cast<int>(circuit.sinks.size());
        circuit.sinks.insert(circuit.sinks.end(), circuit.shift_sinks[net].begin(), circuit.shift_sinks[net].end());
        circuit.sink_split[net] = static_cast<int>(circuit.sinks.size());
        circuit.sinks.insert(circuit.sinks.end(), circuit.other_sinks[net].begin(), circuit.other_sinks[net].end());
        circuit.observed[net] = !circuit.net_outputs[net].empty();
    }
    circuit.sink_begin[nets] = static_cast<int>(circuit.sinks.size());
    for (const Flop &flop : circuit.flops) {
        if (flop.clear >= 0) circuit.clear_nets.emplace_back(circuit.net(flop.instance, flop.clear), !flop.clear_active);
        if (flop.preset >= 0) circuit.clear_nets.emplace_back(circuit.net(flop.instance, flop.preset), !flop.preset_active);
    }
    std::sort(circuit.clear_nets.begin(), circuit.clear_nets.end());
    circuit.clear_nets.erase(std::unique(circuit.clear_nets.begin(), circuit.clear_nets.end()), circuit.clear_nets.end());

    // Chain position of the first flop that each cell reaches, for grouping
    circuit.position.assign(count, LONG_MAX);
    for (auto &flop : circuit.flops) circuit.position[flop.instance] = flop.position;
    for (auto it = order.rbegin(); it != order.rend(); ++it) {
        int i = *it;
        long best = LONG_MAX;
        for (size_t k = model.type_of(i).inputs.size(); k < model.instances[i].nets.size(); ++k) {
            int net = model.instances[i].nets[k];
            if (net < 0) continue;
            for (int pin : model.nets[net].sinks) best = std::min(best, circuit.position[model.pin_instance[pin]]);
        }
        circuit.position[i] = best;
    }
    return circuit;
}

// ===========================================================================
// Good machine
// ===========================================================================

struct Queue {
    std::vector<std::vector<int>> buckets;
    std::vector<uint64_t> busy;
    explicit Queue(int levels) : buckets(levels), busy((levels + 63) / 64, 0) {}
    void push(int level, int node) {
        buckets[level].push_back(node);
        busy[level >> 6] |= 1ull << (level & 63);
    }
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

// What the faulty machines read of the good one around a settle
struct Phase {
    std::vector<uint8_t> net;
    std::vector<uint8_t> state, latch;      // after the settle
    bool clears_held = true;                // every clear and preset pin inactive
};

// One vector of the good machine: the low settle, and for a pulse the
// clock-high settle before the edge, the states after the edge and the
// settle after it
struct Frame {
    bool pulse = false;
    Phase low, high, after;
    std::vector<uint8_t> edge;              // states straight after the edge
    bool gates_high = true;                 // every clock gate's CLK pin is 1 after the edge
};

struct Good {
    const Circuit &circuit;
    const Model &model;
    const Vectors &vectors;
    std::vector<uint8_t> net, state, latch;
    std::vector<uint8_t> queued;
    Queue queue;
    long evaluations = 0;

    Good(const Circuit &source, const Vectors &vectors_in)
        : circuit(source), model(source.model), vectors(vectors_in), queue(source.levels) {
        net.assign(model.nets.size(), X);
        state.assign(circuit.flops.size(), X);
        latch.assign(circuit.gates.size(), X);
        queued.assign(circuit.count, 0);
        for (size_t n = 0; n < net.size(); ++n)
            if (model.nets[n].constant >= 0) net[n] = static_cast<uint8_t>(model.nets[n].constant);
        for (size_t f = 0; f < state.size(); ++f) drive(static_cast<int>(f));
        for (int i = 0; i < circuit.count; ++i)
            if (circuit.kind[i] != Kind::Macro) schedule(i);
    }

    void schedule(int i) {
        if (queued[i]) return;
        queued[i] = 1;
        queue.push(circuit.level[i], i);
    }

    void set(int n, uint8_t value) {
        if (n < 0 || net[n] == value) return;
        net[n] = value;
        const Sink *sink = circuit.sinks.data() + circuit.sink_begin[n];
        const Sink *end = circuit.sinks.data() + circuit.sink_begin[n + 1];
        for (; sink != end; ++sink)
            if (sink->flop < 0 || sink->role == SINK_CLEAR) schedule(sink->instance);
    }

    void drive(int f) {
        const Flop &flop = circuit.flops[f];
        for (size_t k = 0; k < flop.outputs.size(); ++k) {
            uint8_t value = state[f];
            if (flop.inverted[k] && value != X) value ^= 1;
            set(flop.outputs[k], value);
        }
    }

    Tri pin(int instance, int local) const {
        int n = circuit.net(instance, local);
        return broadcast(n < 0 ? X : net[n]);
    }

    void evaluate(int i) {
        ++evaluations;
        Kind kind = circuit.kind[i];
        if (kind == Kind::Comb) {
            int inputs = circuit.input_count[i];
            const int *nets = circuit.pin_net.data() + circuit.pin_begin[i];
            Tri in[6];
            for (int k = 0; k < inputs; ++k) in[k] = broadcast(nets[k] < 0 ? X : net[nets[k]]);
            for (int k = 0; k < circuit.output_count[i]; ++k) set(nets[inputs + k], lane_code(run(circuit.program[i][k], in), 0));
        } else if (kind == Kind::Gate) {
            const Gate &gate = circuit.gates[circuit.gate_of[i]];
            Tri in[6];
            for (size_t k = 0; k < gate.data.size(); ++k) in[k] = pin(i, gate.data[k]);
            Tri clock = pin(i, gate.clock);
            Tri held = select(clock, run(*gate.enable, in), broadcast(latch[circuit.gate_of[i]]));
            latch[circuit.gate_of[i]] = lane_code(held, 0);
            Tri out{clock.zero | held.zero, clock.one & held.one};
            set(gate.output, lane_code(out, 0));
        } else if (kind == Kind::Flop) {
            int f = circuit.flop_of[i];
            const Flop &flop = circuit.flops[f];
            Tri value = broadcast(state[f]);
            if (flop.clear >= 0) value = clear(pin(i, flop.clear), value, flop.clear_active);
            if (flop.preset >= 0) value = preset(pin(i, flop.preset), value, flop.preset_active);
            if (lane_code(value, 0) != state[f]) {
                state[f] = lane_code(value, 0);
                drive(f);
            }
        }
    }

    void settle() {
        for (int level; (level = queue.lowest()) >= 0;) {
            int i = queue.pop(level);
            queued[i] = 0;
            evaluate(i);
        }
    }

    void apply(long vector, bool high) {
        const std::string &drive = vectors.drive[vector];
        for (size_t column = 0; column < drive.size(); ++column) {
            char c = drive[column];
            uint8_t value = c == '0' ? 0 : c == '1' ? 1 : c == 'X' ? X : high ? 1 : 0;
            set(model.ports[vectors.inputs[column]].net, value);
        }
    }

    bool clears_held() const {
        for (auto [n, inactive] : circuit.clear_nets)
            if (n < 0 || net[n] != inactive) return false;
        return true;
    }

    void snapshot(Phase &phase) const {
        phase.net = net;
        phase.state = state;
        phase.latch = latch;
        phase.clears_held = clears_held();
    }

    void check(long vector) const {
        const std::string &expect = vectors.expect[vector];
        for (size_t column = 0; column < expect.size(); ++column) {
            if (expect[column] == 'X') continue;
            const Port &port = model.ports[vectors.outputs[column]];
            uint8_t value = port.net < 0 ? X : net[port.net];
            if (value != static_cast<uint8_t>(expect[column] == 'H'))
                throw std::runtime_error("the good machine disagrees with the chain patterns at cycle " +
                                         std::to_string(vector) + " port " + port.name + ": expected " +
                                         expect[column] + ", got " + (value == X ? "X" : std::to_string(value)));
        }
    }

    // The edge reads the clock pins before (low settle) and after (high
    // settle) and the next states sampled before it
    void step(long vector, Frame &frame) {
        apply(vector, false);
        settle();
        check(vector);
        snapshot(frame.low);
        frame.pulse = vectors.drive[vector].find('P') != std::string::npos;
        if (!frame.pulse) return;
        std::vector<Tri> before(circuit.flops.size()), next(circuit.flops.size());
        for (size_t f = 0; f < circuit.flops.size(); ++f) {
            const Flop &flop = circuit.flops[f];
            Tri in[6];
            for (size_t k = 0; k < flop.data.size(); ++k) in[k] = pin(flop.instance, flop.data[k]);
            before[f] = pin(flop.instance, flop.clock);
            next[f] = run(*flop.next, in);
        }
        for (const Flop &flop : circuit.flops)
            if (flop.mode >= 0 && lane_code(pin(flop.instance, flop.mode), 0) != 1)
                throw std::runtime_error("SCE of " + model.instances[flop.instance].name + " is not 1 at the edge of cycle " +
                                         std::to_string(vector) + ", so the shift cone alone can't be simulated");
        apply(vector, true);
        settle();
        snapshot(frame.high);
        for (size_t f = 0; f < circuit.flops.size(); ++f) {
            const Flop &flop = circuit.flops[f];
            uint8_t value = lane_code(update(before[f], pin(flop.instance, flop.clock), broadcast(state[f]), next[f]), 0);
            if (value != state[f]) {
                state[f] = value;
                drive(static_cast<int>(f));
                if (flop.clear >= 0 || flop.preset >= 0) schedule(flop.instance);
            }
        }
        frame.edge = state;
        settle();
        snapshot(frame.after);
        frame.gates_high = true;
        for (const Gate &gate : circuit.gates) {
            int n = circuit.net(gate.instance, gate.clock);
            if (n < 0 || net[n] != 1) frame.gates_high = false;
        }
    }
};

// ===========================================================================
// Faults and groups
// ===========================================================================

struct Fault {
    int id = 0;
    int instance = -1, local = -1;
    bool input = false;
    int stem = -1;
    int stuck = 0;
    int scope = 0;                  // shift cone, D cones of the SCE pins reached, whole circuit
    std::vector<int> reached;       // flops whose SCE pin the fault reaches
    bool high = false;              // site on a clock path, or a flop's clear or preset pin
    int cone = 0;                   // shift, shift-held, clock
    long position = LONG_MAX;

    bool detected = false;
    long vector = -1;
    int column = -1;

    // Where the machine differs from the good one, kept between groupings
    std::vector<std::pair<int, uint8_t>> states, latches;
};

struct PinForce {
    int instance, local;
    Word stuck0, stuck1;
};

struct StemForce {
    int net;
    Word stuck0, stuck1;
};

struct Group {
    std::vector<int> faults;        // lane -> fault index
    bool full = false, high = false;
    std::vector<int> cones;         // cells beyond the shift cone to simulate
    std::vector<PinForce> pins;     // sorted by instance
    std::vector<StemForce> stems;
    std::vector<std::pair<int, Tri>> states, latches;
    Word done = 0;                  // lanes detected or empty
};

// The scope of a fault. A scan flop's next state ignores D while SCE is 1,
// and SCE is 1 at every edge of the chain test (the good machine checks
// it). A fault outside the fan-in of every SCE pin leaves every SCE at 1, so
// nothing it does on a path that ends only at D pins can change a flop, and
// its machine needs the shift cone alone. That cone holds the whole fan-in
// of the clock gates, so their enables come out right as well. A fault that
// reaches SCE pins also needs the D cones of those flops. The argument needs
// the SCE fan-in to be free of flops, which is checked; where it is not,
// every fault takes the whole circuit.
constexpr int SCOPE_SHIFT = 0, SCOPE_CONES = 1, SCOPE_WHOLE = 2;

std::vector<int> reached_flops(const Circuit &circuit, const Fault &fault) {
    const Model &model = circuit.model;
    std::vector<int> flops, stack;
    Kind kind = circuit.kind[fault.instance];
    if (fault.input && kind == Kind::Flop) {
        int f = circuit.flop_of[fault.instance];
        if (circuit.flops[f].mode == fault.local) flops.push_back(f);
        return flops;
    }
    if (fault.input) {
        for (size_t k = model.type_of(fault.instance).inputs.size(); k < model.instances[fault.instance].nets.size(); ++k)
            stack.push_back(model.instances[fault.instance].nets[k]);
    } else {
        stack.push_back(fault.stem);
    }
    std::vector<int> seen;
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        if (net < 0 || !circuit.mode_fanin[net]) continue;
        if (std::find(seen.begin(), seen.end(), net) != seen.end()) continue;
        seen.push_back(net);
        for (int pin : model.nets[net].sinks) {
            int sink = model.pin_instance[pin];
            if (circuit.kind[sink] == Kind::Flop) {
                int f = circuit.flop_of[sink];
                if (circuit.flops[f].mode == model.pin_local[pin]) flops.push_back(f);
            } else if (circuit.combinational(sink)) {
                for (size_t k = model.type_of(sink).inputs.size(); k < model.instances[sink].nets.size(); ++k)
                    stack.push_back(model.instances[sink].nets[k]);
            }
        }
    }
    std::sort(flops.begin(), flops.end());
    flops.erase(std::unique(flops.begin(), flops.end()), flops.end());
    return flops;
}

Fault make_fault(const Circuit &circuit, int id, int cone) {
    const Model &model = circuit.model;
    Fault fault;
    fault.id = id;
    int pin = id >> 1;
    fault.stuck = id & 1;
    fault.cone = cone;
    fault.instance = model.pin_instance[pin];
    fault.local = model.pin_local[pin];
    fault.input = !model.pin_is_output(pin);
    if (!fault.input) fault.stem = model.pin_net(pin);
    Kind kind = circuit.kind[fault.instance];
    if (kind == Kind::Macro) throw std::runtime_error("fault " + std::to_string(id) + " is on a memory");
    const CellType &type = model.type_of(fault.instance);
    if (circuit.through_state) {
        fault.scope = SCOPE_WHOLE;
    } else {
        fault.reached = reached_flops(circuit, fault);
        if (!fault.reached.empty()) fault.scope = SCOPE_CONES;
    }
    fault.high = (circuit.zone[fault.instance] & CLOCK_PATH) != 0 ||
                 (kind == Kind::Flop && fault.input && (fault.local == type.clear || fault.local == type.preset));
    fault.position = circuit.position[fault.instance];
    return fault;
}

// Representatives in the shift cone or the clock network (cone column of
// the first fault list), untestable ones left out
std::vector<Fault> read_candidates(const std::string &path, const Circuit &circuit) {
    const Model &model = circuit.model;
    std::ifstream stream(path);
    if (!stream) throw std::runtime_error("can't read " + path);
    std::vector<Fault> faults;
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
        int cone_kind = cone == "shift" ? 0 : cone == "shift-held" ? 1 : cone == "clock" ? 2 : cone == "capture" ? 3 : -1;
        if (cone_kind < 0) fail("unknown cone");
        if (id == representative && cone_kind != 3 && fault_class != "UD")
            faults.push_back(make_fault(circuit, static_cast<int>(id), cone_kind));
    }
    if (!header) throw std::runtime_error(path + ": empty fault list");
    return faults;
}

// Cells outside the shift cone that feed a flop's D pin
struct Cones {
    const Circuit &circuit;
    std::vector<std::vector<int>> cells;
    std::vector<uint8_t> done;
    std::vector<int> seen, in_group;
    int stamp = 0, group_stamp = 0;

    explicit Cones(const Circuit &source)
        : circuit(source), cells(source.flops.size()), done(source.flops.size(), 0), seen(source.count, 0),
          in_group(source.count, 0) {}

    const std::vector<int> &of(int f) {
        if (done[f]) return cells[f];
        done[f] = 1;
        const Model &model = circuit.model;
        const Flop &flop = circuit.flops[f];
        ++stamp;
        std::vector<int> stack;
        for (int local : flop.data) {
            int net = circuit.net(flop.instance, local);
            if (local != flop.mode && net >= 0) stack.push_back(net);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            int pin = model.nets[net].driver;
            if (pin < 0) continue;
            int driver = model.pin_instance[pin];
            if (!circuit.combinational(driver) || seen[driver] == stamp) continue;
            seen[driver] = stamp;
            if (!circuit.shift_cone[driver]) cells[f].push_back(driver);
            for (size_t k = 0; k < model.type_of(driver).inputs.size(); ++k) {
                int input = circuit.net(driver, static_cast<int>(k));
                if (input >= 0) stack.push_back(input);
            }
        }
        return cells[f];
    }
};

// Groups of 64, faults of one scope and one edge handling together, in
// chain order, so that the lanes of a group reach the same cells
std::vector<Group> make_groups(std::vector<Fault> &faults, const Circuit &circuit, const Good &good, Cones &cones) {
    std::vector<int> alive;
    for (size_t k = 0; k < faults.size(); ++k)
        if (!faults[k].detected) alive.push_back(static_cast<int>(k));
    std::sort(alive.begin(), alive.end(), [&](int a, int b) {
        const Fault &x = faults[a], &y = faults[b];
        return std::make_tuple(x.scope, x.high, x.cone, x.position, x.id) <
               std::make_tuple(y.scope, y.high, y.cone, y.position, y.id);
    });
    std::vector<Group> groups;
    std::vector<int> slot_flop(circuit.flops.size(), -1), slot_latch(circuit.gates.size(), -1);
    for (size_t start = 0; start < alive.size();) {
        const Fault &head = faults[alive[start]];
        size_t end = start;
        while (end < alive.size() && end - start < 64 && faults[alive[end]].scope == head.scope &&
               faults[alive[end]].high == head.high)
            ++end;
        Group group;
        group.full = head.scope == SCOPE_WHOLE;
        group.high = head.high;
        if (head.scope == SCOPE_CONES) {
            ++cones.group_stamp;
            for (size_t k = start; k < end && !group.full; ++k)
                for (int f : faults[alive[k]].reached) {
                    for (int cell : cones.of(f))
                        if (cones.in_group[cell] != cones.group_stamp) {
                            cones.in_group[cell] = cones.group_stamp;
                            group.cones.push_back(cell);
                        }
                    if (group.cones.size() > static_cast<size_t>(circuit.count) / 4) {
                        group.full = true;
                        group.cones.clear();
                        break;
                    }
                }
        }
        group.done = end - start == 64 ? 0 : ALL << (end - start);
        for (size_t k = start; k < end; ++k) {
            int lane = static_cast<int>(k - start);
            Word bit = 1ull << lane;
            Fault &fault = faults[alive[k]];
            group.faults.push_back(alive[k]);
            Word stuck0 = fault.stuck ? 0 : bit, stuck1 = fault.stuck ? bit : 0;
            if (fault.input) group.pins.push_back({fault.instance, fault.local, stuck0, stuck1});
            else if (fault.stem >= 0) group.stems.push_back({fault.stem, stuck0, stuck1});
            for (auto [f, code] : fault.states) {
                if (slot_flop[f] < 0) {
                    slot_flop[f] = static_cast<int>(group.states.size());
                    group.states.emplace_back(f, broadcast(good.state[f]));
                }
                Tri &value = group.states[slot_flop[f]].second;
                value.zero = (value.zero & ~bit) | (code != 1 ? bit : 0);
                value.one = (value.one & ~bit) | (code != 0 ? bit : 0);
            }
            for (auto [g, code] : fault.latches) {
                if (slot_latch[g] < 0) {
                    slot_latch[g] = static_cast<int>(group.latches.size());
                    group.latches.emplace_back(g, broadcast(good.latch[g]));
                }
                Tri &value = group.latches[slot_latch[g]].second;
                value.zero = (value.zero & ~bit) | (code != 1 ? bit : 0);
                value.one = (value.one & ~bit) | (code != 0 ? bit : 0);
            }
            fault.states.clear();
            fault.latches.clear();
        }
        for (auto &item : group.states) slot_flop[item.first] = -1;
        for (auto &item : group.latches) slot_latch[item.first] = -1;

        // Two faults of a group can sit on one net or pin
        std::sort(group.pins.begin(), group.pins.end(),
                  [](const PinForce &a, const PinForce &b) { return std::make_pair(a.instance, a.local) < std::make_pair(b.instance, b.local); });
        std::vector<PinForce> pins;
        for (const PinForce &item : group.pins) {
            if (!pins.empty() && pins.back().instance == item.instance && pins.back().local == item.local) {
                pins.back().stuck0 |= item.stuck0;
                pins.back().stuck1 |= item.stuck1;
            } else {
                pins.push_back(item);
            }
        }
        group.pins = std::move(pins);
        std::sort(group.stems.begin(), group.stems.end(), [](const StemForce &a, const StemForce &b) { return a.net < b.net; });
        std::vector<StemForce> stems;
        for (const StemForce &item : group.stems) {
            if (!stems.empty() && stems.back().net == item.net) {
                stems.back().stuck0 |= item.stuck0;
                stems.back().stuck1 |= item.stuck1;
            } else {
                stems.push_back(item);
            }
        }
        group.stems = std::move(stems);
        groups.push_back(std::move(group));
        start = end;
    }
    return groups;
}

// Lane states back into the faults, against the good machine's states
void split_groups(std::vector<Group> &groups, std::vector<Fault> &faults, const Good &good) {
    for (Group &group : groups)
        for (size_t lane = 0; lane < group.faults.size(); ++lane) {
            Fault &fault = faults[group.faults[lane]];
            if (fault.detected) continue;
            for (auto &[f, value] : group.states) {
                uint8_t code = lane_code(value, static_cast<int>(lane));
                if (code != good.state[f]) fault.states.emplace_back(f, code);
            }
            for (auto &[g, value] : group.latches) {
                uint8_t code = lane_code(value, static_cast<int>(lane));
                if (code != good.latch[g]) fault.latches.emplace_back(g, code);
            }
        }
    groups.clear();
}

// ===========================================================================
// Faulty machines
// ===========================================================================

struct Worker {
    const Circuit &circuit;
    const Model &model;
    const Vectors &vectors;
    std::vector<Fault> &faults;

    // Group in hand and the good values of the settle in hand
    Group *group = nullptr;
    const Phase *phase = nullptr;
    const uint8_t *state_before = nullptr, *latch_before = nullptr;
    uint32_t group_stamp = 0, epoch = 0, settle_epoch = 0;

    std::vector<uint32_t> pin_stamp, stem_stamp;     // per instance, per net
    std::vector<uint32_t> scope_stamp;               // per instance: in the group's D cones
    std::vector<int> pin_first, stem_slot;
    struct Slot {
        Tri value;
        uint32_t mark = 0;
    };
    std::vector<Slot> slots;                          // per net: the faulty value where it differs
    std::vector<uint32_t> state_mark, latch_mark, pending_mark, touched_mark, queued;
    std::vector<Tri> state_value, latch_value, pending_before, pending_next;
    std::vector<int> state_list, latch_list, touched, touched_low, observed, candidates;
    std::vector<uint32_t> edge_mark;
    uint32_t edge_epoch = 0;
    std::vector<std::pair<int, Tri>> edges;
    bool hit_clock = false, hit_clear = false;
    Queue queue;
    long evaluations = 0;
    long class_evaluations[4] = {0, 0, 0, 0}, class_settles[4] = {0, 0, 0, 0};

    Worker(const Circuit &source, const Vectors &vectors_in, std::vector<Fault> &faults_in)
        : circuit(source), model(source.model), vectors(vectors_in), faults(faults_in), queue(source.levels) {
        size_t nets = model.nets.size(), flops = circuit.flops.size(), gates = circuit.gates.size();
        pin_stamp.assign(circuit.count, 0);
        scope_stamp.assign(circuit.count, 0);
        pin_first.assign(circuit.count, 0);
        stem_stamp.assign(nets, 0);
        stem_slot.assign(nets, 0);
        slots.resize(nets);
        state_mark.assign(flops, 0);
        state_value.resize(flops);
        pending_mark.assign(flops, 0);
        pending_before.resize(flops);
        pending_next.resize(flops);
        touched_mark.assign(flops, 0);
        edge_mark.assign(flops, 0);
        latch_mark.assign(gates, 0);
        latch_value.resize(gates);
        queued.assign(circuit.count, 0);
    }

    // ---- values ------------------------------------------------------------

    void force_pin(int instance, int local, Tri &value) const {
        if (pin_stamp[instance] != group_stamp) return;
        for (size_t k = pin_first[instance]; k < group->pins.size() && group->pins[k].instance == instance; ++k)
            if (group->pins[k].local == local) force(value, group->pins[k].stuck0 & ~group->done, group->pins[k].stuck1 & ~group->done);
    }

    Tri net_of(int n) const {
        if (n < 0) return Tri{};
        return slots[n].mark == settle_epoch ? slots[n].value : broadcast(phase->net[n]);
    }

    Tri pin(int instance, int local) const {
        Tri value = net_of(circuit.pin_net[circuit.pin_begin[instance] + local]);
        if (pin_stamp[instance] == group_stamp) force_pin(instance, local, value);
        return value;
    }

    // A pin as the good machine has it in a frame, with the faults
    Tri pin_in(const Phase &source, int instance, int local) const {
        int n = circuit.pin_net[circuit.pin_begin[instance] + local];
        Tri value = broadcast(n < 0 ? X : source.net[n]);
        force_pin(instance, local, value);
        return value;
    }

    Tri state_of(int f) const { return state_mark[f] == epoch ? state_value[f] : broadcast(state_before[f]); }
    Tri state_after(int f) const { return state_mark[f] == epoch ? state_value[f] : broadcast(phase->state[f]); }
    Tri latch_of(int g) const { return latch_mark[g] == epoch ? latch_value[g] : broadcast(latch_before[g]); }

    void set_state(int f, Tri value) {
        if (state_mark[f] != epoch) {
            state_mark[f] = epoch;
            state_list.push_back(f);
        }
        state_value[f] = value;
    }

    void set_latch(int g, Tri value) {
        if (latch_mark[g] != epoch) {
            latch_mark[g] = epoch;
            latch_list.push_back(g);
        }
        latch_value[g] = value;
    }

    // ---- settling ------------------------------------------------------------

    void schedule(int i) {
        if (queued[i] == settle_epoch) return;
        queued[i] = settle_epoch;
        queue.push(circuit.level[i], i);
    }

    void touch(int f) {
        if (touched_mark[f] == settle_epoch) return;
        touched_mark[f] = settle_epoch;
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
        const Sink *sink = circuit.sinks.data() + circuit.sink_begin[n];
        const Sink *split = circuit.sinks.data() + circuit.sink_split[n];
        const Sink *end = circuit.sinks.data() + circuit.sink_begin[n + 1];
        for (; sink != split; ++sink) schedule_pin(*sink);
        if (group->full) {
            for (; sink != end; ++sink) schedule_pin(*sink);
        } else if (!group->cones.empty()) {
            for (; sink != end; ++sink)
                if (sink->flop >= 0 || scope_stamp[sink->instance] == group_stamp) schedule_pin(*sink);
        }
    }

    void set(int n, Tri value) {
        if (n < 0) return;
        if (stem_stamp[n] == group_stamp) {
            const StemForce &stem = group->stems[stem_slot[n]];
            force(value, stem.stuck0 & ~group->done, stem.stuck1 & ~group->done);
        }
        Tri good = broadcast(phase->net[n]);
        Slot &slot = slots[n];
        bool marked = slot.mark == settle_epoch;
        Tri old = marked ? slot.value : good;
        if (value == old) return;
        if (value == good) {
            slot.mark = 0;
        } else {
            slot.mark = settle_epoch;
            slot.value = value;
        }
        schedule_sinks(n);
    }

    void drive(int f, Tri value) {
        const Flop &flop = circuit.flops[f];
        for (size_t k = 0; k < flop.outputs.size(); ++k) set(flop.outputs[k], flop.inverted[k] ? invert(value) : value);
    }

    // A clock path cell or a clock gate's latch that differs makes the
    // clock-high settle necessary
    void evaluate(int i) {
        ++evaluations;
        ++class_evaluations[(group->full || !group->cones.empty()) * 2 + group->high];
        Kind kind = circuit.kind[i];
        if (kind == Kind::Comb) {
            if (circuit.zone[i] & CLOCK_PATH) hit_clock = true;
            int inputs = circuit.input_count[i];
            const int *nets = circuit.pin_net.data() + circuit.pin_begin[i];
            Tri in[6];
            bool forced = pin_stamp[i] == group_stamp;
            for (int k = 0; k < inputs; ++k) {
                in[k] = net_of(nets[k]);
                if (forced) force_pin(i, k, in[k]);
            }
            const Program *program = circuit.program[i];
            for (int k = 0; k < circuit.output_count[i]; ++k) set(nets[inputs + k], run(program[k], in));
        } else if (kind == Kind::Gate) {
            int g = circuit.gate_of[i];
            const Gate &gate = circuit.gates[g];
            Tri in[6];
            for (size_t k = 0; k < gate.data.size(); ++k) in[k] = pin(i, gate.data[k]);
            Tri clock = pin(i, gate.clock);
            Tri held = select(clock, run(*gate.enable, in), latch_of(g));
            set_latch(g, held);
            if (held != broadcast(phase->latch[g]) || clock != broadcast(phase->net[circuit.net(i, gate.clock)]))
                hit_clock = true;
            set(gate.output, Tri{clock.zero | held.zero, clock.one & held.one});
        } else if (kind == Kind::Flop) {
            int f = circuit.flop_of[i];
            const Flop &flop = circuit.flops[f];
            Tri value = state_of(f);
            if (flop.clear >= 0) value = clear(pin(i, flop.clear), value, flop.clear_active);
            if (flop.preset >= 0) value = preset(pin(i, flop.preset), value, flop.preset_active);
            set_state(f, value);
            drive(f, value);
        }
    }

    // Every faulty value is found again from the fault sites and from the
    // states that differ, against the good values of this settle
    void settle(const Phase &now, const uint8_t *states_before, const uint8_t *latches_before) {
        phase = &now;
        ++class_settles[(group->full || !group->cones.empty()) * 2 + group->high];
        state_before = states_before;
        latch_before = latches_before;
        ++settle_epoch;
        touched.clear();
        observed.clear();
        hit_clock = hit_clear = false;
        for (const StemForce &stem : group->stems) {
            Tri good = broadcast(now.net[stem.net]);
            Tri value = good;
            force(value, stem.stuck0 & ~group->done, stem.stuck1 & ~group->done);
            if (value != good) {
                slots[stem.net].mark = settle_epoch;
                slots[stem.net].value = value;
                schedule_sinks(stem.net);
            }
        }
        for (const PinForce &item : group->pins) {
            int i = item.instance;
            if (circuit.kind[i] == Kind::Flop) {
                const Flop &flop = circuit.flops[circuit.flop_of[i]];
                // A flop's own clock pin is forced where the edge reads it
                touch(circuit.flop_of[i]);
                if (item.local == flop.clear || item.local == flop.preset) {
                    hit_clear = true;
                    schedule(i);
                }
            } else if (group->full || circuit.shift_cone[i] || scope_stamp[i] == group_stamp) {
                schedule(i);
            }
        }
        for (int f : state_list) {
            if (state_mark[f] != epoch) continue;
            // The state before this settle
            Tri value = state_value[f];
            drive(f, value);
            if (!now.clears_held) schedule(circuit.flops[f].instance);
            touch(f);
        }
        for (int g : latch_list)
            if (latch_mark[g] == epoch) schedule(circuit.gates[g].instance);
        for (int level; (level = queue.lowest()) >= 0;) {
            int i = queue.pop(level);
            evaluate(i);
        }
    }

    Tri next_state(int f, const Phase *source) const {
        const Flop &flop = circuit.flops[f];
        Tri in[6];
        for (size_t k = 0; k < flop.data.size(); ++k)
            in[k] = source ? pin_in(*source, flop.instance, flop.data[k]) : pin(flop.instance, flop.data[k]);
        return run(*flop.next, in);
    }

    // ---- one vector ----------------------------------------------------------

    void strobe(long vector) {
        const std::string &expect = vectors.expect[vector];
        std::sort(observed.begin(), observed.end());
        observed.erase(std::unique(observed.begin(), observed.end()), observed.end());
        Word found = 0;
        int best[64];
        for (int n : observed) {
            if (slots[n].mark != settle_epoch) continue;
            Tri value = slots[n].value;
            for (int column : circuit.net_outputs[n]) {
                char wanted = expect[column];
                if (wanted == 'X') continue;
                Word wrong = (wanted == 'H' ? value.zero & ~value.one : value.one & ~value.zero) & ~group->done;
                for (Word bits = wrong; bits; bits &= bits - 1) {
                    int lane = __builtin_ctzll(bits);
                    if (!((found >> lane) & 1) || column < best[lane]) best[lane] = column;
                }
                found |= wrong;
            }
        }
        for (Word bits = found; bits; bits &= bits - 1) {
            int lane = __builtin_ctzll(bits);
            Fault &fault = faults[group->faults[lane]];
            fault.detected = true;
            fault.vector = vector;
            fault.column = best[lane];
        }
        group->done |= found;
    }

    void load() {
        ++epoch;
        state_list.clear();
        latch_list.clear();
        for (auto &[f, value] : group->states) set_state(f, value);
        for (auto &[g, value] : group->latches) set_latch(g, value);
    }

    // Detected lanes go back to the good machine, without their faults, so
    // that they stop widening the group's differences
    void store(const Phase &last, const std::vector<uint8_t> &states) {
        group->states.clear();
        group->latches.clear();
        Word done = group->done;
        auto blend = [done](Tri value, Tri good) {
            return Tri{(value.zero & ~done) | (good.zero & done), (value.one & ~done) | (good.one & done)};
        };
        for (int f : state_list) {
            if (state_mark[f] != epoch) continue;
            Tri good = broadcast(states[f]), value = blend(state_value[f], good);
            if (value != good) group->states.emplace_back(f, value);
        }
        for (int g : latch_list) {
            if (latch_mark[g] != epoch) continue;
            Tri good = broadcast(last.latch[g]), value = blend(latch_value[g], good);
            if (value != good) group->latches.emplace_back(g, value);
        }
    }

    void step(long vector, const Frame &frame, const std::vector<uint8_t> &states_before,
              const std::vector<uint8_t> &latches_before) {
        load();
        settle(frame.low, states_before.data(), latches_before.data());
        strobe(vector);
        if (!frame.pulse || group->done == ALL) {
            store(frame.low, frame.low.state);
            return;
        }

        // Next states and clock pins as they were before the edge
        touched_low = touched;
        for (int f : touched_low) {
            pending_mark[f] = epoch;
            pending_before[f] = pin(circuit.flops[f].instance, circuit.flops[f].clock);
            pending_next[f] = next_state(f, nullptr);
        }
        for (int f : state_list)
            if (state_mark[f] == epoch && pending_mark[f] != epoch) {
                pending_mark[f] = epoch;
                pending_before[f] = pin(circuit.flops[f].instance, circuit.flops[f].clock);
                pending_next[f] = next_state(f, nullptr);
            }

        // Without a fault effect in the clock and clear zones the clock-high
        // settle only moves the clocks, so the edge reads the good machine's
        // clock pins and needs no settle of its own
        bool ahead = !group->high && !hit_clock && !hit_clear && frame.low.clears_held && frame.high.clears_held;
        candidates.clear();
        ++edge_epoch;
        auto candidate = [&](int f) {
            if (edge_mark[f] == edge_epoch) return;
            edge_mark[f] = edge_epoch;
            candidates.push_back(f);
        };
        if (ahead) {
            phase = &frame.high;
            state_before = frame.low.state.data();
        } else {
            settle(frame.high, frame.low.state.data(), frame.low.latch.data());
            for (int f : touched) candidate(f);
        }
        for (int f : touched_low) candidate(f);
        for (int f : state_list)
            if (state_mark[f] == epoch) candidate(f);
        edges.clear();
        bool clear_reached = false;
        for (int f : candidates) {
            const Flop &flop = circuit.flops[f];
            Tri before, next;
            if (pending_mark[f] == epoch) {
                before = pending_before[f];
                next = pending_next[f];
            } else {
                before = pin_in(frame.low, flop.instance, flop.clock);
                next = next_state(f, &frame.low);
            }
            Tri after = ahead ? pin_in(frame.high, flop.instance, flop.clock) : pin(flop.instance, flop.clock);
            Tri value = update(before, after, state_after(f), next);
            edges.emplace_back(f, value);
            if (value != broadcast(frame.edge[f]) && circuit.clear_fanout[f]) clear_reached = true;
        }
        for (auto &[f, value] : edges) set_state(f, value);

        // The settle after the edge matters only where a clear can act or a
        // clock gate's latch is open
        bool after = !ahead || clear_reached || !frame.after.clears_held || !frame.gates_high;
        if (after) {
            settle(frame.after, frame.edge.data(), frame.high.latch.data());
            store(frame.after, frame.after.state);
        } else {
            store(frame.high, frame.edge);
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
    std::cerr << "usage: chainpar MODEL VECTORS --faults LIST [--threads N] [--regroup VECTORS] -o OUTPUT\n";
    return 2;
}

}

int main(int argc, char **argv) {
    std::string faults_path, output_path;
    int threads = 4;
    long regroup = 128;
    std::vector<std::string> positional;
    for (int a = 1; a < argc; ++a) {
        std::string arg = argv[a];
        if ((arg == "--faults" || arg == "--threads" || arg == "--regroup" || arg == "-o") && a + 1 >= argc) return usage();
        if (arg == "--faults") faults_path = argv[++a];
        else if (arg == "--threads") threads = std::atoi(argv[++a]);
        else if (arg == "--regroup") regroup = std::atol(argv[++a]);
        else if (arg == "-o") output_path = argv[++a];
        else if (!arg.empty() && arg[0] == '-') return usage();
        else positional.push_back(arg);
    }
    if (positional.size() != 2 || output_path.empty() || faults_path.empty() || threads < 1 || threads > 64 ||
        regroup < 1)
        return usage();

    auto start = std::chrono::steady_clock::now();
    auto elapsed = [&] { return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(); };
    try {
        Model model = load_model(positional[0]);
        Vectors vectors = read_vectors(positional[1], model);
        Circuit circuit = build_circuit(model, vectors);
        std::vector<Fault> faults = read_candidates(faults_path, circuit);

        int shift_cells = 0, counts[3] = {0, 0, 0}, high = 0;
        for (uint8_t flag : circuit.shift_cone) shift_cells += flag;
        for (const Fault &fault : faults) {
            ++counts[fault.scope];
            high += fault.high;
        }
        std::cerr << "chainpar: " << model.level << ": " << model.instances.size() << " cells, " << circuit.flops.size()
                  << " flops, " << circuit.gates.size() << " clock gates, " << shift_cells << " cells in the shift cone, "
                  << vectors.drive.size() << " vectors\n"
                  << "chainpar: " << faults.size() << " faults: " << counts[SCOPE_SHIFT] << " on the shift cone alone, "
                  << counts[SCOPE_CONES] << " with D cones, " << counts[SCOPE_WHOLE] << " on the whole circuit, " << high
                  << " on a clock path or a clear pin"
                  << (circuit.through_state ? " (an SCE pin's fan-in runs through a flop, so all are whole)" : "")
                  << "\n";

        Good good(circuit, vectors);
        Cones cones(circuit);
        std::vector<std::unique_ptr<Worker>> workers;
        for (int t = 0; t < threads; ++t) workers.push_back(std::make_unique<Worker>(circuit, vectors, faults));

        // Batches of vectors: the good machine first, then the groups in
        // parallel, each group on one thread for the whole batch, so the
        // result is the same for any thread count
        constexpr long BATCH = 32;
        long total = static_cast<long>(vectors.drive.size());
        std::vector<Frame> frames(BATCH);
        std::vector<uint8_t> first_states = good.state, first_latches = good.latch;
        std::vector<Group> groups;
        double good_seconds = 0;
        long next_grouping = 0;
        uint32_t stamps = 0;
        for (long base = 0; base < total; base += BATCH) {
            if (base >= next_grouping) {
                split_groups(groups, faults, good);
                groups = make_groups(faults, circuit, good, cones);
                next_grouping = base + regroup;
                long alive = 0;
                for (const Fault &fault : faults) alive += !fault.detected;
                std::cerr << "chainpar: cycle " << base << ", " << alive << " faults in " << groups.size() << " groups, "
                          << static_cast<long>(elapsed()) << " s" << std::endl;
            }
            first_states = good.state;
            first_latches = good.latch;
            long end = std::min(total, base + BATCH);
            double mark = elapsed();
            for (long vector = base; vector < end; ++vector) good.step(vector, frames[vector - base]);
            good_seconds += elapsed() - mark;

            std::atomic<size_t> next_group{0};
            std::vector<std::string> errors(threads);
            uint32_t stamp_base = stamps;
            stamps += static_cast<uint32_t>(groups.size());
            auto work = [&](int t) {
                Worker &worker = *workers[t];
                try {
                    for (size_t k; (k = next_group++) < groups.size();) {
                        Group &group = groups[k];
                        if (group.done == ALL) continue;
                        worker.group = &group;
                        worker.group_stamp = stamp_base + static_cast<uint32_t>(k) + 1;
                        for (size_t p = 0; p < group.pins.size(); ++p)
                            if (worker.pin_stamp[group.pins[p].instance] != worker.group_stamp) {
                                worker.pin_stamp[group.pins[p].instance] = worker.group_stamp;
                                worker.pin_first[group.pins[p].instance] = static_cast<int>(p);
                            }
                        for (int cell : group.cones) worker.scope_stamp[cell] = worker.group_stamp;
                        for (size_t s = 0; s < group.stems.size(); ++s) {
                            worker.stem_stamp[group.stems[s].net] = worker.group_stamp;
                            worker.stem_slot[group.stems[s].net] = static_cast<int>(s);
                        }
                        for (long vector = base; vector < end && group.done != ALL; ++vector) {
                            const Frame &frame = frames[vector - base];
                            const Frame *previous = vector == base ? nullptr : &frames[vector - base - 1];
                            const std::vector<uint8_t> &states =
                                previous ? (previous->pulse ? previous->after.state : previous->low.state) : first_states;
                            const std::vector<uint8_t> &latches =
                                previous ? (previous->pulse ? previous->after.latch : previous->low.latch) : first_latches;
                            worker.step(vector, frame, states, latches);
                        }
                    }
                } catch (const std::exception &error) {
                    errors[t] = error.what();
                }
            };
            std::vector<std::thread> pool;
            for (int t = 0; t < threads; ++t) pool.emplace_back(work, t);
            for (auto &thread : pool) thread.join();
            for (const std::string &error : errors)
                if (!error.empty()) throw std::runtime_error(error);
        }
        long evaluations = 0;
        for (auto &worker : workers) evaluations += worker->evaluations;
        const char *classes[4] = {"shift cone", "shift cone, clock path", "D cones", "D cones, clock path"};
        for (int c = 0; c < 4; ++c) {
            long settles = 0, count = 0;
            for (auto &worker : workers) {
                settles += worker->class_settles[c];
                count += worker->class_evaluations[c];
            }
            std::cerr << "chainpar: groups on the " << classes[c] << ": " << settles << " settles, " << count
                      << " evaluations\n";
        }

        // Results
        std::sort(faults.begin(), faults.end(), [](const Fault &a, const Fault &b) { return a.id < b.id; });
        std::string temporary = output_path + ".tmp";
        std::ofstream out(temporary);
        if (!out) throw std::runtime_error("can't write " + temporary);
        out << "chain 1 " << model.level << "\n";
        long detected = 0;
        for (const Fault &fault : faults) {
            if (!fault.detected) continue;
            ++detected;
            out << fault.id << " chain " << fault.vector << "/" << model.ports[vectors.outputs[fault.column]].name << "\n";
        }
        out << "end " << faults.size() << " " << detected << "\n";
        out.close();
        if (!out) throw std::runtime_error("can't write " + temporary);
        if (std::rename(temporary.c_str(), output_path.c_str()) != 0) throw std::runtime_error("can't rename " + temporary);

        std::cerr << "chainpar: " << faults.size() << " simulated, " << detected << " detected, "
                  << faults.size() - detected << " not detected, " << vectors.compares << " good values matched, "
                  << good.evaluations << " good and " << evaluations << " faulty evaluations, good machine "
                  << static_cast<long>(good_seconds + 0.5) << " s, " << threads << " threads, "
                  << static_cast<long>(elapsed() + 0.5) << " s, peak " << peak_memory_kb() / 1024 << " MB\n";
    } catch (const std::exception &error) {
        std::cerr << "chainpar: " << error.what() << "\n";
        return 1;
    }
    return 0;
}
