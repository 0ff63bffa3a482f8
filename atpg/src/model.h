// ---------------------------------------------------------------------------
// model.h
// Flat gate model of a routed level
// ---------------------------------------------------------------------------
#pragma once

#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

enum class Kind { Comb, Flop, Gate, Macro };

struct CellType {
    std::string name;
    Kind kind = Kind::Comb;
    std::vector<std::string> inputs;
    std::vector<std::string> outputs;

    // Comb: one table per output, bit i is the output for input assignment i
    // (input k is bit k of i)
    std::vector<uint64_t> tables;

    // Flop: next state over the data inputs, in the order of inputs
    int clock = -1;
    int clear = -1, clear_active = 0;
    int preset = -1, preset_active = 0;
    std::vector<int> data;
    uint64_t next = 0;
    std::vector<bool> inverted;

    // Gate: GCLK = CLK & latch(enable over the data inputs)
    uint64_t enable = 0;
};

struct Instance {
    std::string name;
    int type = -1;
    std::string kind;
    std::string unit;
    std::vector<int> nets;      // inputs, then outputs; -1 where open
    int first_pin = 0;          // global pin index of its first pin
};

struct Port {
    std::string name;
    bool input = true;
    int net = -1;
    std::string role;
};

struct Net {
    std::string name;
    int driver = -1;            // global pin of the driving output
    int port = -1;              // driving input port
    int constant = -1;          // 0 or 1 for a literal
    std::vector<int> sinks;     // global pins of the inputs it drives
    std::vector<int> outputs;   // output ports it reaches
};

struct Link {
    int instance = -1;
    bool inverted = false;      // parity from the scan-in port to this flop
};

struct Chain {
    int index = 0;
    std::string scan_in, scan_out, clock;
    bool out_inverted = false;  // parity from the last flop to the scan-out port
    std::vector<Link> links;    // scan-in side first
};

struct Model {
    std::string level;
    std::vector<CellType> types;
    std::vector<Instance> instances;
    std::vector<Net> nets;
    std::vector<Port> ports;
    std::vector<Chain> chains;

    // Global pins: pin p belongs to pin_instance[p], local index pin_local[p]
    std::vector<int> pin_instance;
    std::vector<int> pin_local;

    std::unordered_map<std::string, int> type_index, port_index, instance_index;

    const CellType &type_of(int instance) const { return types[instances[instance].type]; }
    int pin_count() const { return static_cast<int>(pin_instance.size()); }
    bool pin_is_output(int pin) const {
        return pin_local[pin] >= static_cast<int>(type_of(pin_instance[pin]).inputs.size());
    }
    int pin_net(int pin) const { return instances[pin_instance[pin]].nets[pin_local[pin]]; }
    std::string pin_name(int pin) const;

    // Fault f is stuck-at (f & 1) on global pin f >> 1
    int fault_count() const { return 2 * pin_count(); }
    std::string fault_name(int fault) const;
};

// Reads a model file; throws std::runtime_error with the line on any error
Model load_model(const std::string &path);

}
