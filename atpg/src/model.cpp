// ---------------------------------------------------------------------------
// model.cpp
// Model file reader
// ---------------------------------------------------------------------------
#include "model.h"

#include <fstream>
#include <sstream>
#include <stdexcept>

namespace atpg {

namespace {

struct Reader {
    std::string path;
    int line_number = 0;
    std::string line;

    [[noreturn]] void fail(const std::string &message) const {
        throw std::runtime_error(path + ":" + std::to_string(line_number) + ": " + message + ": " + line);
    }
};

uint64_t hex(const Reader &reader, const std::string &text) {
    if (text.empty() || text.size() > 16) reader.fail("bad table " + text);
    uint64_t value = 0;
    for (char c : text) {
        value <<= 4;
        if (c >= '0' && c <= '9') value |= c - '0';
        else if (c >= 'a' && c <= 'f') value |= c - 'a' + 10;
        else if (c >= 'A' && c <= 'F') value |= c - 'A' + 10;
        else reader.fail("bad table " + text);
    }
    return value;
}

int pin_of(const Reader &reader, const CellType &type, const std::string &name) {
    for (size_t i = 0; i < type.inputs.size(); ++i)
        if (type.inputs[i] == name) return static_cast<int>(i);
    reader.fail("no input " + name + " on " + type.name);
}

}

std::string Model::pin_name(int pin) const {
    const Instance &instance = instances[pin_instance[pin]];
    const CellType &type = types[instance.type];
    int local = pin_local[pin];
    int inputs = static_cast<int>(type.inputs.size());
    return instance.name + "/" + (local < inputs ? type.inputs[local] : type.outputs[local - inputs]);
}

std::string Model::fault_name(int fault) const {
    return pin_name(fault >> 1) + ((fault & 1) ? " SA1" : " SA0");
}

Model load_model(const std::string &path) {
    Model model;
    Reader reader{path, 0, {}};
    std::ifstream stream(path);
    if (!stream) throw std::runtime_error("can't read " + path);

    bool ended = false;
    Chain *chain = nullptr;
    size_t expected_links = 0;

    while (std::getline(stream, reader.line)) {
        ++reader.line_number;
        if (reader.line.empty() || reader.line[0] == '#') continue;
        if (ended) reader.fail("text after end");
        std::istringstream words(reader.line);
        std::string keyword;
        words >> keyword;

        if (keyword == "model") {
            int version = 0;
            words >> version >> model.level;
            if (version != 1 || model.level.empty()) reader.fail("unknown model version");
        } else if (keyword == "type") {
            CellType type;
            std::string kind;
            size_t count = 0;
            words >> type.name >> kind >> count;
            type.inputs.resize(count);
            for (auto &pin : type.inputs) words >> pin;
            words >> count;
            type.outputs.resize(count);
            for (auto &pin : type.outputs) words >> pin;
            if (!words) reader.fail("short type line");
            if (kind != "macro" && type.inputs.size() > 6) reader.fail("more than six inputs");

            if (kind == "comb") {
                type.kind = Kind::Comb;
                for (size_t i = 0; i < type.outputs.size(); ++i) {
                    std::string table;
                    words >> table;
                    type.tables.push_back(hex(reader, table));
                }
            } else if (kind == "flop") {
                type.kind = Kind::Flop;
                std::string word, pin, next;
                words >> word >> pin;
                if (word != "clock") reader.fail("no clock");
                type.clock = pin_of(reader, type, pin);
                words >> word >> pin >> type.clear_active;
                if (word != "clear") reader.fail("no clear");
                if (pin != "-") type.clear = pin_of(reader, type, pin);
                words >> word >> pin >> type.preset_active;
                if (word != "preset") reader.fail("no preset");
                if (pin != "-") type.preset = pin_of(reader, type, pin);
                words >> word >> next;
                if (word != "next") reader.fail("no next state");
                type.next = hex(reader, next);
                for (int i = 0; i < static_cast<int>(type.inputs.size()); ++i)
                    if (i != type.clock && i != type.clear && i != type.preset) type.data.push_back(i);
                words >> word;
                if (word != "outputs") reader.fail("no output functions");
                for (size_t i = 0; i < type.outputs.size(); ++i) {
                    words >> word;
                    if (word != "IQ" && word != "IQN") reader.fail("bad output function " + word);
                    type.inverted.push_back(word == "IQN");
                }
            } else if (kind == "gate") {
                type.kind = Kind::Gate;
                std::string word, pin, enable;
                words >> word >> pin;
                if (word != "clock") reader.fail("no clock");
                type.clock = pin_of(reader, type, pin);
                words >> word >> enable;
                if (word != "enable") reader.fail("no enable");
                type.enable = hex(reader, enable);
                for (int i = 0; i < static_cast<int>(type.inputs.size()); ++i)
                    if (i != type.clock) type.data.push_back(i);
                if (type.outputs.size() != 1) reader.fail("a clock gate has one output");
            } else if (kind == "macro") {
                type.kind = Kind::Macro;
            } else {
                reader.fail("unknown cell kind " + kind);
            }
            if (!words) reader.fail("short type line");
            if (model.type_index.count(type.name)) reader.fail("type given twice");
            model.type_index[type.name] = static_cast<int>(model.types.size());
            model.types.push_back(std::move(type));
        } else if (keyword == "net") {
            size_t id = 0;
            Net net;
            words >> id >> net.name;
            if (!words || id != model.nets.size()) reader.fail("nets must be numbered in order");
            model.nets.push_back(std::move(net));
        } else if (keyword == "const") {
            size_t id = 0;
            int value = -1;
            words >> id >> value;
            if (!words || id >= model.nets.size() || (value != 0 && value != 1)) reader.fail("bad constant");
            model.nets[id].constant = value;
        } else if (keyword == "port") {
            Port port;
            std::string direction;
            words >> direction >> port.name >> port.net >> port.role;
            if (!words || (direction != "in" && direction != "out")) reader.fail("bad port");
            if (port.net < 0 || port.net >= static_cast<int>(model.nets.size())) reader.fail("unknown net");
            port.input = direction == "in";
            int index = static_cast<int>(model.ports.size());
            if (port.input) {
                Net &net = model.nets[port.net];
                if (net.driver >= 0 || net.port >= 0) reader.fail("net driven twice");
                net.port = index;
            } else {
                model.nets[port.net].outputs.push_back(index);
            }
            model.port_index[port.name] = index;
            model.ports.push_back(std::move(port));
        } else if (keyword == "inst") {
            size_t id = 0;
            std::string type_name;
            Instance instance;
            words >> id >> type_name >> instance.kind >> instance.unit >> instance.name;
            if (!words || id != model.instances.size()) reader.fail("instances must be numbered in order");
            auto found = model.type_index.find(type_name);
            if (found == model.type_index.end()) reader.fail("unknown type " + type_name);
            instance.type = found->second;
            const CellType &type = model.types[instance.type];
            size_t pins = type.inputs.size() + type.outputs.size();
            instance.nets.resize(pins);
            for (auto &net : instance.nets) {
                words >> net;
                if (!words || net < -1 || net >= static_cast<int>(model.nets.size())) reader.fail("bad net");
            }
            instance.first_pin = model.pin_count();
            for (size_t local = 0; local < pins; ++local) {
                int pin = model.pin_count();
                model.pin_instance.push_back(static_cast<int>(id));
                model.pin_local.push_back(static_cast<int>(local));
                int net = instance.nets[local];
                if (net < 0) continue;
                if (local < type.inputs.size()) {
                    model.nets[net].sinks.push_back(pin);
                } else {
                    Net &driven = model.nets[net];
                    if (driven.driver >= 0 || driven.port >= 0 || driven.constant >= 0) reader.fail("net driven twice");
                    driven.driver = pin;
                }
            }
            model.instance_index[instance.name] = static_cast<int>(id);
            model.instances.push_back(std::move(instance));
        } else if (keyword == "chain") {
            if (chain && chain->links.size() != expected_links) reader.fail("previous chain is short");
            Chain next;
            int inverted = 0;
            words >> next.index >> next.scan_in >> next.scan_out >> next.clock >> expected_links >> inverted;
            if (!words || next.index != static_cast<int>(model.chains.size())) reader.fail("chains must be numbered in order");
            next.out_inverted = inverted != 0;
            model.chains.push_back(std::move(next));
            chain = &model.chains.back();
        } else if (keyword == "link") {
            Link link;
            int inverted = 0;
            words >> link.instance >> inverted;
            if (!chain || !words || link.instance < 0 || link.instance >= static_cast<int>(model.instances.size()))
                reader.fail("bad link");
            if (model.type_of(link.instance).kind != Kind::Flop) reader.fail("link to a cell that is not a flop");
            link.inverted = inverted != 0;
            chain->links.push_back(link);
        } else if (keyword == "end") {
            if (chain && chain->links.size() != expected_links) reader.fail("last chain is short");
            ended = true;
        } else {
            reader.fail("unknown keyword " + keyword);
        }
    }
    if (!ended) throw std::runtime_error(path + ": no end line, the model is cut short");
    return model;
}

}
