// ---------------------------------------------------------------------------
// circuit.cpp
// Capture frame built from the gate model
// ---------------------------------------------------------------------------
#include "circuit.h"

#include <map>
#include <stdexcept>

namespace atpg {

Access record_access() { return Access{}; }

Access run_access() {
    Access access;
    access.func_inputs = true;
    access.observe |= ObserveFuncOut;
    return access;
}

Access full_access() {
    Access access;
    access.func_inputs = access.macro_outputs = access.spare_states = true;
    access.observe = ObserveCapture | ObserveScanOut | ObserveFuncOut | ObserveMacroIn;
    return access;
}

uint8_t Circuit::source_value(int signal, Frame frame) const {
    switch (source[signal]) {
    case Source::Const0: return V0;
    case Source::Const1: return V1;
    case Source::Port:
        switch (role[signal]) {
        case Role::Reset:
        case Role::ScanMode: return frame == Frame::Tied ? VX : V1;
        case Role::ScanEnable:
            if (frame == Frame::Capture) return V0;
            return frame == Frame::Shift ? V1 : VX;
        case Role::ScanIn: return frame == Frame::Capture ? V0 : VX;
        default: return VX;
        }
    default: return VX;
    }
}

bool Circuit::controllable(int signal, const Access &access) const {
    switch (source[signal]) {
    case Source::State: return true;
    case Source::SpareState: return access.spare_states;
    case Source::MacroOut: return access.macro_outputs;
    case Source::Port: return role[signal] == Role::Func && access.func_inputs;
    default: return false;
    }
}

namespace {

Role role_of(const std::string &name) {
    if (name == "clock") return Role::Clock;
    if (name == "reset") return Role::Reset;
    if (name == "scan_en") return Role::ScanEnable;
    if (name == "scan_mode") return Role::ScanMode;
    if (name == "scan_in") return Role::ScanIn;
    if (name == "scan_out") return Role::ScanOut;
    if (name == "func") return Role::Func;
    throw std::runtime_error("unknown port role " + name);
}

struct Builder {
    const Model &model;
    Circuit &circuit;
    std::map<std::pair<int, uint64_t>, int> function_index;

    int add_signal(Source source) {
        circuit.source.push_back(source);
        circuit.role.push_back(Role::None);
        circuit.constant.push_back(VX);
        circuit.driver.push_back(-1);
        circuit.observe.push_back(0);
        return circuit.signal_count++;
    }

    int function(int inputs, uint64_t table) {
        auto key = std::make_pair(inputs, table & full_mask(inputs));
        auto found = function_index.find(key);
        if (found != function_index.end()) return found->second;
        int index = static_cast<int>(circuit.functions.size());
        circuit.functions.push_back(make_function(inputs, table));
        function_index[key] = index;
        return index;
    }

    int add_element(int output, const std::vector<int> &inputs, int function_id, int instance) {
        Element element;
        element.output = output;
        element.first = static_cast<int>(circuit.inputs.size());
        element.count = static_cast<int>(inputs.size());
        element.function = function_id;
        element.instance = instance;
        for (int input : inputs) circuit.inputs.push_back(input < 0 ? circuit.unknown : input);
        int id = static_cast<int>(circuit.elements.size());
        circuit.elements.push_back(element);
        if (circuit.driver[output] >= 0 || circuit.source[output] != Source::None)
            throw std::runtime_error("signal driven twice: " + std::to_string(output));
        circuit.driver[output] = id;
        return id;
    }

    void add_branch(int pin, int signal, const std::vector<Branch> &targets) {
        Site &site = circuit.sites[pin];
        site.signal = signal;
        if (targets.empty()) return;
        site.type = Site::Branch;
        site.first = static_cast<int>(circuit.branches.size());
        site.count = static_cast<int>(targets.size());
        for (const Branch &branch : targets) circuit.branches.push_back(branch);
    }

    void add_stem(int pin, int signal, int element) {
        Site &site = circuit.sites[pin];
        site.signal = signal;
        if (signal < 0) return;
        site.type = Site::Stem;
        site.element = element;
    }
};

// Capture of a flop: inputs next, pulse, state, then clear and preset if present
uint64_t capture_table(const CellType &type, int inputs) {
    uint64_t table = 0;
    for (uint32_t m = 0; m < (1u << inputs); ++m) {
        int next = m & 1, pulse = (m >> 1) & 1, state = (m >> 2) & 1;
        int slot = 3;
        bool clear = false, preset = false;
        if (type.clear >= 0) clear = static_cast<int>((m >> slot++) & 1) == type.clear_active;
        if (type.preset >= 0) preset = static_cast<int>((m >> slot++) & 1) == type.preset_active;
        int value = clear ? 0 : preset ? 1 : pulse ? next : state;
        if (value) table |= 1ull << m;
    }
    return table;
}

}

Circuit build_circuit(const Model &model) {
    Circuit circuit;
    circuit.model = &model;
    Builder builder{model, circuit, {}};

    for (const Net &net : model.nets) {
        (void)net;
        builder.add_signal(Source::None);
    }
    circuit.const0 = builder.add_signal(Source::Const0);
    circuit.constant[circuit.const0] = V0;
    circuit.const1 = builder.add_signal(Source::Const1);
    circuit.constant[circuit.const1] = V1;
    circuit.unknown = builder.add_signal(Source::Unknown);

    // Nets driven from outside the cells
    for (size_t n = 0; n < model.nets.size(); ++n) {
        const Net &net = model.nets[n];
        if (net.constant >= 0) {
            circuit.source[n] = net.constant ? Source::Const1 : Source::Const0;
            circuit.constant[n] = static_cast<uint8_t>(net.constant);
        } else if (net.port >= 0) {
            circuit.source[n] = Source::Port;
            circuit.role[n] = role_of(model.ports[net.port].role);
        }
        for (int port : net.outputs)
            circuit.observe[n] |= model.ports[port].role == "scan_out" ? ObserveScanOut : ObserveFuncOut;
    }

    circuit.sites.assign(model.pin_count(), Site{});
    circuit.clock_pin.assign(model.pin_count(), 0);
    std::vector<int> flop_chain(model.instances.size(), -1), flop_position(model.instances.size(), -1);
    for (const Chain &chain : model.chains)
        for (size_t i = 0; i < chain.links.size(); ++i) {
            flop_chain[chain.links[i].instance] = chain.index;
            flop_position[chain.links[i].instance] = static_cast<int>(i);
        }

    // Clock gates first, their enables feed the flops' pulses
    std::vector<int> gate_enable(model.instances.size(), -1);
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const Instance &instance = model.instances[i];
        const CellType &type = model.types[instance.type];
        int inputs = static_cast<int>(type.inputs.size());
        if (type.kind == Kind::Gate) {
            int enable = builder.add_signal(Source::None);
            std::vector<int> data;
            for (int pin : type.data) data.push_back(instance.nets[pin]);
            int element = builder.add_element(enable, data, builder.function(static_cast<int>(data.size()), type.enable),
                                              static_cast<int>(i));
            gate_enable[i] = enable;
            for (size_t k = 0; k < type.data.size(); ++k)
                builder.add_branch(instance.first_pin + type.data[k], instance.nets[type.data[k]],
                                   {{element, static_cast<int>(k)}});
            circuit.clock_pin[instance.first_pin + type.clock] = 1;
            circuit.sites[instance.first_pin + type.clock] = {Site::Clock, instance.nets[type.clock]};
            int output = instance.nets[inputs];
            circuit.clock_pin[instance.first_pin + inputs] = 1;
            circuit.sites[instance.first_pin + inputs] = {Site::Clock, output};
            if (output >= 0) circuit.source[output] = Source::Unknown;
        } else if (type.kind == Kind::Macro) {
            for (size_t local = 0; local < instance.nets.size(); ++local) {
                int net = instance.nets[local];
                circuit.sites[instance.first_pin + local] = {Site::Macro, net};
                if (net < 0) continue;
                if (static_cast<int>(local) < inputs) circuit.observe[net] |= ObserveMacroIn;
                else circuit.source[net] = Source::MacroOut;
            }
        }
    }

    std::map<std::vector<int>, int> pulses;
    for (size_t i = 0; i < model.instances.size(); ++i) {
        const Instance &instance = model.instances[i];
        const CellType &type = model.types[instance.type];
        int inputs = static_cast<int>(type.inputs.size());
        bool clock_kind = instance.kind == "clock";

        if (type.kind == Kind::Comb) {
            std::vector<int> input_nets(instance.nets.begin(), instance.nets.begin() + inputs);
            std::vector<Branch> targets[6];
            for (size_t o = 0; o < type.outputs.size(); ++o) {
                int pin = instance.first_pin + inputs + static_cast<int>(o);
                int net = instance.nets[inputs + o];
                if (net < 0) continue;
                int element = builder.add_element(net, input_nets, builder.function(inputs, type.tables[o]),
                                                  static_cast<int>(i));
                builder.add_stem(pin, net, element);
                for (int k = 0; k < inputs; ++k) targets[k].push_back({element, k});
            }
            for (int k = 0; k < inputs; ++k) builder.add_branch(instance.first_pin + k, instance.nets[k], targets[k]);
            if (clock_kind)
                for (size_t local = 0; local < instance.nets.size(); ++local) circuit.clock_pin[instance.first_pin + local] = 1;
        } else if (type.kind == Kind::Flop) {
            Flop flop;
            flop.instance = static_cast<int>(i);
            flop.chain = flop_chain[i];
            flop.position = flop_position[i];
            flop.state = builder.add_signal(flop.chain >= 0 ? Source::State : Source::SpareState);

            // Pulse: every clock gate on the way back to a clock port
            std::vector<int> gates;
            int pulse = -1;
            int net = instance.nets[type.clock];
            for (int step = 0; pulse < 0; ++step) {
                if (step > 10000 || net < 0) { pulse = circuit.unknown; break; }
                const Net &clock_net = model.nets[net];
                if (clock_net.constant >= 0) { pulse = circuit.const0; break; }
                if (clock_net.port >= 0) {
                    if (model.ports[clock_net.port].role != "clock") pulse = circuit.unknown;
                    break;
                }
                if (clock_net.driver < 0) { pulse = circuit.unknown; break; }
                int driver = model.pin_instance[clock_net.driver];
                const Instance &source = model.instances[driver];
                const CellType &source_type = model.types[source.type];
                if (source_type.kind == Kind::Gate) {
                    gates.push_back(gate_enable[driver]);
                    net = source.nets[source_type.clock];
                } else if (source_type.kind == Kind::Comb && source_type.inputs.size() == 1 &&
                           source_type.tables[model.pin_local[clock_net.driver] - 1] == 2) {
                    net = source.nets[0];
                } else {
                    if (source_type.kind == Kind::Comb && source_type.inputs.size() == 1) ++circuit.inverted_clocks;
                    pulse = circuit.unknown;
                }
            }
            if (pulse < 0) {
                if (gates.empty()) {
                    pulse = circuit.const1;
                } else if (gates.size() > 6) {
                    pulse = circuit.unknown;
                } else {
                    auto found = pulses.find(gates);
                    if (found != pulses.end()) {
                        pulse = found->second;
                    } else {
                        pulse = builder.add_signal(Source::None);
                        int count = static_cast<int>(gates.size());
                        builder.add_element(pulse, gates, builder.function(count, 1ull << ((1u << count) - 1)), -1);
                        pulses[gates] = pulse;
                    }
                }
            }
            if (pulse == circuit.unknown) ++circuit.unknown_pulses;

            std::vector<int> data;
            for (int pin : type.data) data.push_back(instance.nets[pin]);
            int next = builder.add_signal(Source::None);
            int next_element = builder.add_element(next, data, builder.function(static_cast<int>(data.size()), type.next),
                                                   static_cast<int>(i));
            std::vector<int> capture_inputs{next, pulse, flop.state};
            if (type.clear >= 0) capture_inputs.push_back(instance.nets[type.clear]);
            if (type.preset >= 0) capture_inputs.push_back(instance.nets[type.preset]);
            flop.capture = builder.add_signal(Source::None);
            int capture_count = static_cast<int>(capture_inputs.size());
            int capture_element = builder.add_element(
                flop.capture, capture_inputs, builder.function(capture_count, capture_table(type, capture_count)),
                static_cast<int>(i));
            if (flop.chain >= 0) circuit.observe[flop.capture] |= ObserveCapture;

            for (size_t k = 0; k < type.data.size(); ++k)
                builder.add_branch(instance.first_pin + type.data[k], instance.nets[type.data[k]],
                                   {{next_element, static_cast<int>(k)}});
            int slot = 3;
            if (type.clear >= 0)
                builder.add_branch(instance.first_pin + type.clear, instance.nets[type.clear], {{capture_element, slot++}});
            if (type.preset >= 0)
                builder.add_branch(instance.first_pin + type.preset, instance.nets[type.preset], {{capture_element, slot++}});
            circuit.clock_pin[instance.first_pin + type.clock] = 1;
            circuit.sites[instance.first_pin + type.clock] = {Site::Clock, instance.nets[type.clock]};

            for (size_t o = 0; o < type.outputs.size(); ++o) {
                int pin = instance.first_pin + inputs + static_cast<int>(o);
                int out = instance.nets[inputs + o];
                if (out < 0) continue;
                int element = builder.add_element(out, {flop.state}, builder.function(1, type.inverted[o] ? 1 : 2),
                                                  static_cast<int>(i));
                builder.add_stem(pin, out, element);
            }
            circuit.flops.push_back(flop);
        }
    }

    // Nets with no driver at all
    for (int s = 0; s < circuit.signal_count; ++s)
        if (circuit.source[s] == Source::None && circuit.driver[s] < 0) circuit.source[s] = Source::Unknown;

    circuit.flop_of_state.assign(circuit.signal_count, -1);
    for (size_t f = 0; f < circuit.flops.size(); ++f) circuit.flop_of_state[circuit.flops[f].state] = static_cast<int>(f);

    // Levels; elements on a loop are cut and read as X
    size_t count = circuit.elements.size();
    std::vector<int> pending(count, 0);
    std::vector<std::vector<int>> fanout(circuit.signal_count);
    for (size_t e = 0; e < count; ++e) {
        const Element &element = circuit.elements[e];
        for (int k = 0; k < element.count; ++k) {
            int input = circuit.inputs[element.first + k];
            if (circuit.driver[input] >= 0) ++pending[e];
            fanout[input].push_back(static_cast<int>(e));
        }
    }
    std::vector<int> ready;
    for (size_t e = 0; e < count; ++e)
        if (!pending[e]) ready.push_back(static_cast<int>(e));
    std::vector<int> done;
    while (!ready.empty()) {
        std::vector<int> next;
        for (int e : ready) {
            done.push_back(e);
            for (int sink : fanout[circuit.elements[e].output]) {
                circuit.elements[sink].level = std::max(circuit.elements[sink].level, circuit.elements[e].level + 1);
                if (--pending[sink] == 0) next.push_back(sink);
            }
        }
        ready.swap(next);
    }
    if (done.size() != count) {
        std::vector<uint8_t> placed(count, 0);
        for (int e : done) placed[e] = 1;
        for (size_t e = 0; e < count; ++e) {
            if (placed[e]) continue;
            ++circuit.loop_elements;
            int output = circuit.elements[e].output;
            circuit.driver[output] = -1;
            circuit.source[output] = Source::Unknown;
            circuit.elements[e].level = -1;
        }
    }
    for (auto &element : circuit.elements) circuit.levels = std::max(circuit.levels, element.level + 1);
    std::vector<std::vector<int>> by_level(circuit.levels);
    for (size_t e = 0; e < count; ++e)
        if (circuit.elements[e].level >= 0) by_level[circuit.elements[e].level].push_back(static_cast<int>(e));
    for (auto &level : by_level)
        for (int e : level) circuit.order.push_back(e);

    // Sinks, in element order
    circuit.sink_start.assign(circuit.signal_count + 1, 0);
    for (size_t e = 0; e < count; ++e) {
        if (circuit.elements[e].level < 0) continue;
        const Element &element = circuit.elements[e];
        for (int k = 0; k < element.count; ++k) ++circuit.sink_start[circuit.inputs[element.first + k] + 1];
    }
    for (int s = 0; s < circuit.signal_count; ++s) circuit.sink_start[s + 1] += circuit.sink_start[s];
    circuit.sinks.resize(circuit.sink_start.back());
    std::vector<int> fill(circuit.sink_start.begin(), circuit.sink_start.end() - 1);
    for (size_t e = 0; e < count; ++e) {
        if (circuit.elements[e].level < 0) continue;
        const Element &element = circuit.elements[e];
        for (int k = 0; k < element.count; ++k)
            circuit.sinks[fill[circuit.inputs[element.first + k]]++] = {static_cast<int>(e), k};
    }
    return circuit;
}

std::vector<uint8_t> simulate(const Circuit &circuit, std::vector<uint8_t> values) {
    uint8_t local[8];
    for (int e : circuit.order) {
        const Element &element = circuit.elements[e];
        const int *inputs = circuit.element_inputs(e);
        for (int k = 0; k < element.count; ++k) local[k] = values[inputs[k]];
        values[element.output] = evaluate(circuit.functions[element.function], local);
    }
    return values;
}

std::vector<uint8_t> frame_values(const Circuit &circuit, Frame frame) {
    std::vector<uint8_t> values(circuit.signal_count, VX);
    for (int s = 0; s < circuit.signal_count; ++s)
        if (circuit.driver[s] < 0) values[s] = circuit.source_value(s, frame);
    return simulate(circuit, std::move(values));
}

}
