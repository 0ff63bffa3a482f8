// ---------------------------------------------------------------------------
// faults.cpp
// Stuck-at fault list, collapsing and structural classes
// ---------------------------------------------------------------------------
#include "faults.h"

#include <fstream>
#include <map>
#include <numeric>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

const char *class_names[] = {"-", "DT-chain", "DT", "UD", "AU", "ND"};
const char *reason_names[] = {"-", "chain", "power-up", "pattern", "tied", "constant", "unused", "blocked",
                              "redundant", "au-unobserved", "au-access", "aborted", "undecided", "shift-path",
                              "possible", "untried"};
const char *cone_names[] = {"capture", "shift-held", "shift", "clock"};

int find(std::vector<int> &parent, int x) {
    while (parent[x] != x) {
        parent[x] = parent[parent[x]];
        x = parent[x];
    }
    return x;
}

void unite(std::vector<int> &parent, int a, int b) {
    a = find(parent, a);
    b = find(parent, b);
    if (a == b) return;
    if (a < b) parent[b] = a;
    else parent[a] = b;
}

// Tables of a comb cell with one pin stuck
std::vector<uint64_t> faulty_tables(const CellType &type, int local, int value) {
    int inputs = static_cast<int>(type.inputs.size());
    uint64_t mask = full_mask(inputs);
    std::vector<uint64_t> tables;
    for (size_t o = 0; o < type.tables.size(); ++o) {
        uint64_t table = type.tables[o] & mask;
        if (local < inputs) {
            uint64_t forced = 0;
            for (uint32_t m = 0; m < (1u << inputs); ++m) {
                uint32_t source = value ? (m | (1u << local)) : (m & ~(1u << local));
                if ((table >> source) & 1) forced |= 1ull << m;
            }
            table = forced;
        } else if (static_cast<int>(o) == local - inputs) {
            table = value ? mask : 0;
        }
        tables.push_back(table);
    }
    return tables;
}

}

const char *class_name(Class value) { return class_names[static_cast<int>(value)]; }
const char *reason_name(Reason value) { return reason_names[static_cast<int>(value)]; }
const char *cone_name(Cone value) { return cone_names[static_cast<int>(value)]; }

Class parse_class(const std::string &text) {
    for (int i = 1; i < 6; ++i)
        if (text == class_names[i]) return static_cast<Class>(i);
    throw std::runtime_error("unknown fault class " + text);
}

Reason parse_reason(const std::string &text) {
    for (int i = 1; i < 16; ++i)
        if (text == reason_names[i]) return static_cast<Reason>(i);
    throw std::runtime_error("unknown fault reason " + text);
}

int FaultList::uncollapsed() const {
    int total = 0;
    for (int r : representatives) total += members[r];
    return total;
}

FaultList build_faults(const Circuit &circuit, const Access &access) {
    const Model &model = *circuit.model;
    FaultList faults;
    int pins = model.pin_count();
    faults.count = 2 * pins;

    // Universe: every pin of every cell but the memories
    std::vector<int> parent(faults.count);
    std::iota(parent.begin(), parent.end(), 0);
    std::vector<uint8_t> exists(faults.count, 0);
    for (int p = 0; p < pins; ++p)
        if (circuit.sites[p].type != Site::Macro) exists[2 * p] = exists[2 * p + 1] = 1;

    // Equivalent pin faults inside a comb cell
    for (const Instance &instance : model.instances) {
        const CellType &type = model.types[instance.type];
        if (type.kind != Kind::Comb) continue;
        int local_pins = static_cast<int>(instance.nets.size());
        std::map<std::vector<uint64_t>, int> seen;
        for (int local = 0; local < local_pins; ++local) {
            for (int value = 0; value < 2; ++value) {
                int fault = 2 * (instance.first_pin + local) + value;
                auto tables = faulty_tables(type, local, value);
                auto found = seen.find(tables);
                if (found == seen.end()) seen[tables] = fault;
                else unite(parent, found->second, fault);
            }
        }
    }

    // A net with one sink pin and no output port
    for (const Net &net : model.nets) {
        if (net.driver < 0 || net.sinks.size() != 1 || !net.outputs.empty()) continue;
        int sink = net.sinks[0];
        if (!exists[2 * net.driver] || !exists[2 * sink]) continue;
        for (int value = 0; value < 2; ++value) unite(parent, 2 * net.driver + value, 2 * sink + value);
    }

    faults.representative.assign(faults.count, -1);
    faults.members.assign(faults.count, 0);
    for (int f = 0; f < faults.count; ++f) {
        if (!exists[f]) continue;
        int root = find(parent, f);
        faults.representative[f] = root;
        if (root == f) faults.representatives.push_back(f);
        ++faults.members[root];
    }

    // Shift cone: fan-in of the shift, clock and clear pins and the scan
    // outputs. An input that a shift-mode constant on another input of the
    // same cell blocks is left out, such as a clock gate's GATE pin behind
    // SCE at 1, since no value on it can change the cell's output in shift.
    std::vector<uint8_t> shift = frame_values(circuit, Frame::Shift);
    auto pin_value = [&](const std::vector<uint8_t> &values, int pin) {
        int signal = circuit.sites[pin].signal;
        return signal < 0 ? VX : values[signal];
    };
    auto shift_sensitive = [&](const Instance &instance, uint64_t table, const std::vector<int> &inputs, int local) {
        int count = static_cast<int>(inputs.size());
        int position = -1;
        for (int k = 0; k < count; ++k)
            if (inputs[k] == local) position = k;
        for (int assignment = 0; assignment < (1 << count); ++assignment) {
            if (assignment & (1 << position)) continue;
            bool consistent = true;
            for (int k = 0; k < count && consistent; ++k) {
                if (k == position) continue;
                uint8_t value = pin_value(shift, instance.first_pin + inputs[k]);
                if (value != VX && value != ((assignment >> k) & 1)) consistent = false;
            }
            if (consistent && ((table >> assignment) & 1) != ((table >> (assignment | (1 << position))) & 1))
                return true;
        }
        return false;
    };
    faults.shift_pin.assign(pins, 0);
    std::vector<uint8_t> cone_net(model.nets.size(), 0);
    std::vector<int> work;
    auto add_net = [&](int net) {
        if (net >= 0 && !cone_net[net]) {
            cone_net[net] = 1;
            work.push_back(net);
        }
    };
    for (const Instance &instance : model.instances) {
        const CellType &type = model.types[instance.type];
        if (type.kind == Kind::Flop) {
            for (size_t local = 0; local < type.inputs.size(); ++local) {
                if (type.inputs[local] == "D") continue;
                faults.shift_pin[instance.first_pin + local] = 1;
                add_net(instance.nets[local]);
            }
        } else if (type.kind == Kind::Gate) {
            for (size_t local = 0; local < instance.nets.size(); ++local) {
                bool data = local < type.inputs.size() && static_cast<int>(local) != type.clock;
                if (data && !shift_sensitive(instance, type.enable, type.data, static_cast<int>(local))) continue;
                faults.shift_pin[instance.first_pin + local] = 1;
                if (local < type.inputs.size()) add_net(instance.nets[local]);
            }
        }
    }
    for (const Port &port : model.ports)
        if (!port.input && port.role == "scan_out") add_net(port.net);
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        int driver = model.nets[net].driver;
        if (driver < 0) continue;
        faults.shift_pin[driver] = 1;
        const Instance &instance = model.instances[model.pin_instance[driver]];
        const CellType &type = model.types[instance.type];
        if (type.kind != Kind::Comb) continue;
        int output = model.pin_local[driver] - static_cast<int>(type.inputs.size());
        std::vector<int> inputs(type.inputs.size());
        for (size_t k = 0; k < inputs.size(); ++k) inputs[k] = static_cast<int>(k);
        for (size_t local = 0; local < type.inputs.size(); ++local) {
            if (!shift_sensitive(instance, type.tables[output], inputs, static_cast<int>(local))) continue;
            faults.shift_pin[instance.first_pin + local] = 1;
            add_net(instance.nets[local]);
        }
    }

    std::vector<uint8_t> tied = frame_values(circuit, Frame::Tied);
    std::vector<uint8_t> test = frame_values(circuit, Frame::TestMode);

    faults.cone.assign(faults.count, Cone::Capture);
    for (int f = 0; f < faults.count; ++f) {
        if (!exists[f]) continue;
        int pin = f >> 1;
        if (circuit.clock_pin[pin]) faults.cone[f] = Cone::Clock;
        else if (faults.shift_pin[pin]) faults.cone[f] = pin_value(shift, pin) == (f & 1) ? Cone::ShiftHeld : Cone::Shift;
    }

    // Reach anything at all, on the netlist
    std::vector<uint8_t> reach(model.nets.size(), 0);
    for (size_t n = 0; n < model.nets.size(); ++n) {
        const Net &net = model.nets[n];
        bool end = !net.outputs.empty();
        for (int sink : net.sinks)
            if (model.type_of(model.pin_instance[sink]).kind != Kind::Comb) end = true;
        if (end) {
            reach[n] = 1;
            work.push_back(static_cast<int>(n));
        }
    }
    while (!work.empty()) {
        int net = work.back();
        work.pop_back();
        int driver = model.nets[net].driver;
        if (driver < 0) continue;
        const Instance &instance = model.instances[model.pin_instance[driver]];
        const CellType &type = model.types[instance.type];
        if (type.kind != Kind::Comb) continue;
        for (size_t local = 0; local < type.inputs.size(); ++local) {
            int input = instance.nets[local];
            if (input >= 0 && !reach[input]) {
                reach[input] = 1;
                work.push_back(input);
            }
        }
    }
    auto pin_reaches = [&](int pin) {
        const Instance &instance = model.instances[model.pin_instance[pin]];
        const CellType &type = model.types[instance.type];
        int local = model.pin_local[pin];
        int inputs = static_cast<int>(type.inputs.size());
        if (local >= inputs) return instance.nets[local] >= 0 && reach[instance.nets[local]] != 0;
        if (type.kind != Kind::Comb) return true;
        for (size_t o = 0; o < type.outputs.size(); ++o) {
            int net = instance.nets[inputs + o];
            if (net >= 0 && reach[net]) return true;
        }
        return false;
    };

    // Observation under the test-mode constants, for the full and the run's access
    uint8_t full_mask_bits = full_access().observe;
    std::vector<uint8_t> seen_full(circuit.signal_count, 0), seen_scan(circuit.signal_count, 0), clocked(circuit.signal_count, 0);
    for (int s = 0; s < circuit.signal_count; ++s) {
        seen_full[s] = (circuit.observe[s] & full_mask_bits) != 0;
        seen_scan[s] = (circuit.observe[s] & access.observe) != 0;
    }
    for (int p = 0; p < pins; ++p)
        if (circuit.sites[p].type == Site::Clock && circuit.sites[p].signal >= 0) clocked[circuit.sites[p].signal] = 1;
    std::vector<uint8_t> local(8);
    auto sensitive = [&](int e, int k) {
        const Element &element = circuit.elements[e];
        const int *inputs = circuit.element_inputs(e);
        for (int j = 0; j < element.count; ++j) local[j] = test[inputs[j]];
        return sensitizable(circuit.functions[element.function], local.data(), k);
    };
    for (auto it = circuit.order.rbegin(); it != circuit.order.rend(); ++it) {
        const Element &element = circuit.elements[*it];
        int out = element.output;
        const int *inputs = circuit.element_inputs(*it);
        for (int k = 0; k < element.count; ++k) {
            clocked[inputs[k]] |= clocked[out];
            if (!seen_full[out] && !seen_scan[out]) continue;
            if (!sensitive(*it, k)) continue;
            seen_full[inputs[k]] |= seen_full[out];
            seen_scan[inputs[k]] |= seen_scan[out];
        }
    }

    faults.cls.assign(faults.count, Class::Open);
    faults.reason.assign(faults.count, Reason::None);
    faults.detail.assign(faults.count, "-");
    for (int f = 0; f < faults.count; ++f) {
        if (!exists[f]) continue;
        int pin = f >> 1;
        int value = f & 1;
        const Site &site = circuit.sites[pin];
        Reason rule = Reason::None;
        uint8_t held = pin_value(test, pin);
        if (pin_value(tied, pin) == value) {
            rule = Reason::Tied;
        } else if (held == value) {
            rule = Reason::Constant;
        } else if (!pin_reaches(pin)) {
            rule = Reason::Unused;
        } else if (held == VX && !circuit.clock_pin[pin] && site.type != Site::Clock &&
                   !(site.signal >= 0 && clocked[site.signal])) {
            // A pin held at the other value can change the constants that block it
            bool full = false, scan = false;
            if (site.type == Site::Stem) {
                full = seen_full[site.signal];
                scan = seen_scan[site.signal];
            } else if (site.type == Site::Branch) {
                for (int b = 0; b < site.count; ++b) {
                    const Branch &branch = circuit.branches[site.first + b];
                    int out = circuit.elements[branch.element].output;
                    if (!sensitive(branch.element, branch.input)) continue;
                    full = full || seen_full[out];
                    scan = scan || seen_scan[out];
                }
            } else {
                full = scan = true;
            }
            if (!full) rule = Reason::Blocked;
            else if (!scan) rule = Reason::AuUnobserved;
        }
        int root = faults.representative[f];
        if (rule == Reason::None || faults.reason[root] != Reason::None) continue;
        faults.reason[root] = rule;
        faults.cls[root] = rule == Reason::AuUnobserved ? Class::AU : Class::UD;
    }
    return faults;
}

bool capture_target(const FaultList &faults, int representative) {
    Cone cone = faults.cone[representative];
    return cone == Cone::Capture || cone == Cone::ShiftHeld;
}

FaultSite fault_site(const Circuit &circuit, int fault) {
    FaultSite site;
    site.fault = fault;
    site.value = static_cast<uint8_t>(fault & 1);
    const Site &pin = circuit.sites[fault >> 1];
    site.signal = pin.signal;
    if (pin.type == Site::Stem) {
        site.stem = true;
        site.element = pin.element;
    } else if (pin.type == Site::Branch) {
        site.branches = circuit.branches.data() + pin.first;
        site.branch_count = pin.count;
    }
    return site;
}

void write_faults(const std::string &path, const Circuit &circuit, const FaultList &faults, bool with_cone,
                  const std::string &origin) {
    const Model &model = *circuit.model;
    std::string temporary = path + ".tmp";
    std::ofstream out(temporary);
    if (!out) throw std::runtime_error("can't write " + temporary);
    out << "faults 1 " << model.level << "\n";
    out << "# Generated by " << origin << ", do not edit\n";
    out << "# fault representative class reason detail pin stuck kind unit" << (with_cone ? " cone" : "") << "\n";
    for (int f = 0; f < faults.count; ++f) {
        int root = faults.representative[f];
        if (root < 0) continue;
        int pin = f >> 1;
        const Instance &instance = model.instances[model.pin_instance[pin]];
        Class cls = faults.cls[root];
        Reason reason = faults.reason[root];
        if (cls == Class::Open) {
            cls = Class::ND;
            reason = capture_target(faults, root) ? Reason::Untried : Reason::ShiftPath;
        }
        out << f << ' ' << root << ' ' << class_name(cls) << ' ' << reason_name(reason) << ' ' << faults.detail[root]
            << ' ' << model.pin_name(pin) << ' ' << ((f & 1) ? "SA1" : "SA0") << ' ' << instance.kind << ' '
            << instance.unit;
        if (with_cone) out << ' ' << cone_name(faults.cone[f]);
        out << '\n';
    }
    out.close();
    if (!out) throw std::runtime_error("write failed: " + temporary);
    if (std::rename(temporary.c_str(), path.c_str()) != 0) throw std::runtime_error("can't rename to " + path);
}

std::vector<FaultRecord> read_faults(const std::string &path, const std::string &level) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("can't read " + path);
    std::vector<FaultRecord> records;
    std::string line;
    int number = 0;
    bool header = false;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        if (!header) {
            std::string keyword, file_level;
            int version = 0;
            words >> keyword >> version >> file_level;
            if (keyword != "faults" || version != 1) throw std::runtime_error(path + ": not a fault list");
            if (file_level != level) throw std::runtime_error(path + ": fault list of " + file_level + ", model of " + level);
            header = true;
            continue;
        }
        FaultRecord record;
        std::string cls, reason, pin, stuck;
        words >> record.fault >> record.representative >> cls >> reason >> record.detail >> pin >> stuck;
        record.name = pin + " " + stuck;
        if (!words) throw std::runtime_error(path + ":" + std::to_string(number) + ": short line");
        record.cls = parse_class(cls);
        record.reason = parse_reason(reason);
        records.push_back(record);
    }
    if (!header) throw std::runtime_error(path + ": empty fault list");
    return records;
}

std::vector<ChainRecord> read_chain(const std::string &path, const std::string &level) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("can't read " + path);
    std::vector<ChainRecord> records;
    std::string line;
    int number = 0;
    bool header = false, ended = false;
    while (std::getline(in, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream words(line);
        if (!header) {
            std::string keyword, file_level;
            int version = 0;
            words >> keyword >> version >> file_level;
            if (keyword != "chain" || version != 1) throw std::runtime_error(path + ": not a chain test list");
            if (file_level != level) throw std::runtime_error(path + ": chain list of " + file_level + ", model of " + level);
            header = true;
            continue;
        }
        std::string first;
        words >> first;
        if (first == "end") {
            ended = true;
            break;
        }
        ChainRecord record;
        std::string reason, extra;
        size_t used = 0;
        try {
            record.fault = std::stoi(first, &used);
        } catch (const std::exception &) {
            used = 0;
        }
        if (used == 0 || used != first.size())
            throw std::runtime_error(path + ":" + std::to_string(number) + ": not a fault id: " + first);
        words >> reason >> record.detail;
        if (!words) throw std::runtime_error(path + ":" + std::to_string(number) + ": short line");
        if (words >> extra) throw std::runtime_error(path + ":" + std::to_string(number) + ": extra words");
        record.reason = parse_reason(reason);
        if (record.reason != Reason::Chain && record.reason != Reason::PowerUp)
            throw std::runtime_error(path + ":" + std::to_string(number) + ": reason must be chain or power-up");
        records.push_back(record);
    }
    if (!header) throw std::runtime_error(path + ": empty chain list");
    if (!ended) throw std::runtime_error(path + ": no end line, the list is cut short");
    return records;
}

}
