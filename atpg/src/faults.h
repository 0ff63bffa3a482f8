// ---------------------------------------------------------------------------
// faults.h
// Stuck-at fault list, collapsing and structural classes
// ---------------------------------------------------------------------------
#pragma once

#include "circuit.h"

#include <string>
#include <vector>

namespace atpg {

enum class Class : uint8_t { Open, DTChain, DT, UD, AU, ND };

enum class Reason : uint8_t {
    None, Chain, PowerUp, Pattern, Tied, Constant, Unused, Blocked, Redundant,
    AuUnobserved, AuAccess, Aborted, Undecided, ShiftPath, Possible, Untried
};

const char *class_name(Class value);
const char *reason_name(Reason value);
Class parse_class(const std::string &text);
Reason parse_reason(const std::string &text);

// Where a fault may take credit
enum class Cone : uint8_t { Capture, ShiftHeld, Shift, Clock };
const char *cone_name(Cone value);

struct FaultList {
    int count = 0;                          // fault ids 0 .. 2 * pins - 1
    std::vector<int> representative;        // per fault id, -1 where no fault
    std::vector<int> representatives;       // ascending
    std::vector<int> members;               // per representative id
    std::vector<uint8_t> shift_pin;         // per pin: in the shift cone
    std::vector<Cone> cone;                 // per fault id

    std::vector<Class> cls;                 // per representative id
    std::vector<Reason> reason;
    std::vector<std::string> detail;

    int uncollapsed() const;
};

// Fault universe, equivalence classes, shift cone and the structural rules
// (tied, constant, unused, blocked, au-unobserved) for the given access
FaultList build_faults(const Circuit &circuit, const Access &access);

// A class may be targeted by capture patterns
bool capture_target(const FaultList &faults, int representative);

// Fault site in the frame for the search and the fault simulator
struct FaultSite {
    int fault = -1;
    uint8_t value = 0;          // stuck value
    bool stem = false;
    int signal = -1;            // stem: forced signal; branch: the pin's net
    int element = -1;           // stem: driving element
    const Branch *branches = nullptr;
    int branch_count = 0;
};

FaultSite fault_site(const Circuit &circuit, int fault);

// Text files
void write_faults(const std::string &path, const Circuit &circuit, const FaultList &faults, bool with_cone,
                  const std::string &origin);

struct FaultRecord {
    int fault = -1, representative = -1;
    Class cls = Class::Open;
    Reason reason = Reason::None;
    std::string detail;
    std::string name;           // pin and stuck value, as fault_name() gives them
};
std::vector<FaultRecord> read_faults(const std::string &path, const std::string &level);

struct ChainRecord {
    int fault = -1;
    Reason reason = Reason::Chain;
    std::string detail;
};
std::vector<ChainRecord> read_chain(const std::string &path, const std::string &level);

}
