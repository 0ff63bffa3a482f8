// ---------------------------------------------------------------------------
// circuit.h
// Capture frame built from the gate model
// ---------------------------------------------------------------------------
#pragma once

#include "logic.h"
#include "model.h"

#include <cstdint>
#include <string>
#include <vector>

namespace atpg {

enum class Source : uint8_t { None, Const0, Const1, Unknown, State, SpareState, Port, MacroOut };
enum class Role : uint8_t { None, Clock, Reset, ScanEnable, ScanMode, ScanIn, ScanOut, Func };

// Observation points
constexpr uint8_t ObserveCapture = 1, ObserveScanOut = 2, ObserveFuncOut = 4, ObserveMacroIn = 8;

// Settings of the frame's sources
enum class Frame { Capture, TestMode, Shift, Tied };

// What a search may set and what it sees
struct Access {
    bool func_inputs = false;       // functional input ports
    bool macro_outputs = false;     // SRAM outputs
    bool spare_states = false;      // flops outside the chains
    uint8_t observe = ObserveCapture | ObserveScanOut;
};

Access record_access();
Access run_access();
Access full_access();

struct Element {
    int output = -1;
    int first = 0;              // into Circuit::inputs
    int count = 0;
    int function = 0;
    int level = 0;
    int instance = -1;
};

// Where a pin's fault acts in the frame
struct Site {
    enum Type : uint8_t { Open, Stem, Branch, Clock, Macro } type = Open;
    int signal = -1;            // the pin's net (value of the pin)
    int element = -1;           // Stem: the element driving the net
    int first = 0, count = 0;   // Branch: into Circuit::branches
};

struct Branch {
    int element;
    int input;
};

struct Flop {
    int instance = -1;
    int state = -1;             // loaded state
    int capture = -1;           // captured state
    int chain = -1, position = -1;
};

struct Circuit {
    const Model *model = nullptr;

    int signal_count = 0;
    std::vector<Source> source;
    std::vector<Role> role;
    std::vector<uint8_t> constant;     // Const0/Const1 value
    std::vector<int> driver;           // element, or -1
    std::vector<int> sink_start;       // CSR over signals
    std::vector<Branch> sinks;
    std::vector<uint8_t> observe;

    std::vector<Element> elements;
    std::vector<int> inputs;
    std::vector<Function> functions;
    std::vector<int> order;            // elements by level
    int levels = 0;
    int loop_elements = 0;

    std::vector<Flop> flops;
    std::vector<int> flop_of_state;    // signal -> flop index or -1
    std::vector<Site> sites;           // per global pin
    std::vector<Branch> branches;
    std::vector<uint8_t> clock_pin;    // per global pin: clock network, no capture credit

    int const0 = -1, const1 = -1, unknown = -1;
    int inverted_clocks = 0, unknown_pulses = 0;

    const Element &element(int e) const { return elements[e]; }
    const int *element_inputs(int e) const { return inputs.data() + elements[e].first; }

    // Value of a source under a frame (the caller handles controllable ones)
    uint8_t source_value(int signal, Frame frame) const;
    bool controllable(int signal, const Access &access) const;
};

Circuit build_circuit(const Model &model);

// Scalar three-valued simulation with the given source values
std::vector<uint8_t> simulate(const Circuit &circuit, std::vector<uint8_t> values);
std::vector<uint8_t> frame_values(const Circuit &circuit, Frame frame);

}
