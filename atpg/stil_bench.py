#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stil_bench.py
# Testbench of stuck-at STIL patterns on a routed netlist
# ---------------------------------------------------------------------------
"""Read a stuck-at STIL file and write a simulator testbench that applies it
to the routed netlist of its level. In parallel mode every flop is loaded at
once, the capture procedure runs as the file gives it, and every flop's
captured state is compared with the next unload. In serial mode a sample of
the patterns is shifted in and out through the scan ports and every expected
scan-out value is compared."""

import argparse
import random
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'Ann\s*\{\*.*?\*\}|//[^\n]*|"[^"]*"|\'[^\']*\'|\\r\d+|[{};]|[^\s{};"\']+', re.S)
EVENTS = {"D": "0", "U": "1", "N": "x", "L": "0", "H": "1", "X": None}
SAMPLE_FIRST = 20
SAMPLE_DRAWN = 20
SAMPLE_SEED = 1


class StilError(Exception):
    pass


def fail(message):
    sys.exit(f"stil_bench.py: {message}")


# ---------------------------------------------------------------------------
# STIL reader
# ---------------------------------------------------------------------------

def statements(tokens, position=0, closing=False):
    """Nested statements: (words, block or None)."""
    found = []
    words = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == ";":
            if words:
                found.append((words, None))
            words = []
        elif token == "{":
            block, position = statements(tokens, position, True)
            found.append((words, block))
            words = []
        elif token == "}":
            if not closing:
                raise StilError("unbalanced }")
            if words:
                raise StilError(f"statement {' '.join(words)} has no ;")
            return found, position
        else:
            words.append(token)
    if closing:
        raise StilError("file ends inside a block")
    if words:
        raise StilError(f"file ends in statement {' '.join(words)}")
    return found, position


def unquote(word):
    return word[1:-1] if word[:1] in "\"'" else word


def expand(words):
    """WFC data of an assignment, with STIL's repeat."""
    characters = ""
    items = iter(words)
    for item in items:
        counted = re.fullmatch(r"\\r(\d+)", item)
        characters += next(items) * int(counted.group(1)) if counted else item
    return characters


class Stil:
    def __init__(self, path):
        self.path = path
        tokens = [token for token in TOKEN.findall(Path(path).read_text())
                  if not token.startswith("//") and not re.match(r"Ann\s*\{\*", token)]
        if tokens[:3] != ["STIL", "1.0", ";"]:
            raise StilError("no STIL 1.0 line")
        top, _ = statements(tokens, 3)
        self.signals = {}
        self.groups = {}
        self.chains = []
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        for words, block in top:
            keyword = words[0]
            if keyword == "Signals":
                for signal, _ in block:
                    self.signals[unquote(signal[0])] = signal[1]
            elif keyword == "SignalGroups":
                for group, _ in block:
                    if len(group) != 3 or group[1] != "=":
                        raise StilError(f"signal group {' '.join(group)}")
                    self.groups[group[0]] = [unquote(member.strip())
                                             for member in unquote(group[2]).split("+")]
            elif keyword == "ScanStructures":
                self.chains = [self.chain(words, body) for words, body in block]
            elif keyword == "Timing":
                for table, body in block:
                    self.tables[table[1]] = self.table(body)
            elif keyword == "Procedures":
                self.procedures = {unquote(name[0]): body for name, body in block}
            elif keyword == "MacroDefs":
                self.macros = {unquote(name[0]): body for name, body in block}
            elif keyword == "Pattern":
                self.patterns[words[1]] = block
        for name, members in self.groups.items():
            for member in members:
                if member not in self.signals:
                    raise StilError(f"group {name} names {member}, which is no signal")
        if len(self.patterns) != 1:
            raise StilError(f"{len(self.patterns)} pattern blocks, one expected")
        if not self.chains:
            raise StilError("no scan chain")

    def chain(self, words, body):
        chain = {"name": words[1], "cells": [], "inverted": []}
        for item, _ in body:
            if item[0] == "ScanLength":
                chain["length"] = int(item[1])
            elif item[0] == "ScanIn":
                chain["in"] = unquote(item[1])
            elif item[0] == "ScanOut":
                chain["out"] = unquote(item[1])
            elif item[0] == "ScanInversion":
                chain["inversion"] = int(item[1])
            elif item[0] == "ScanMasterClock":
                chain["clock"] = unquote(item[1])
            elif item[0] == "ScanCells":
                flip = False
                for word in item[1:]:
                    if word == "!":
                        flip = True
                        continue
                    if word.startswith("!"):
                        flip, word = True, word[1:]
                    chain["cells"].append(unquote(word))
                    chain["inverted"].append(flip)
                    flip = False
        for key in ("length", "in", "out", "inversion"):
            if key not in chain:
                raise StilError(f"chain {chain['name']} has no {key}")
        if chain["length"] != len(chain["cells"]):
            raise StilError(f"chain {chain['name']} lists {len(chain['cells'])} cells of {chain['length']}")
        # Parity of each cell from scan-in
        parity, running = [], False
        for step in chain["inverted"]:
            running ^= step
            parity.append(running)
        chain["parity"] = parity
        return chain

    def table(self, body):
        period = None
        waveforms = {}
        for words, block in body:
            if words[0] == "Period":
                period = float(unquote(words[1]).removesuffix("ns"))
            elif words[0] == "Waveforms":
                for reference, entries in block:
                    for characters, events in entries:
                        timed = [(float(unquote(event[0]).removesuffix("ns")), event[1].split("/"))
                                 for event, _ in events]
                        for index, character in enumerate(characters[0]):
                            for signal in self.members(reference[0]):
                                waveforms.setdefault(signal, {})[character] = \
                                    [(time, names[index] if len(names) > 1 else names[0]) for time, names in timed]
        if period is None:
            raise StilError("a waveform table has no period")
        return period, waveforms

    def members(self, reference):
        name = unquote(reference)
        if name in self.groups:
            return self.groups[name]
        if name in self.signals:
            return [name]
        raise StilError(f"unknown signal or group {reference}")

    # Execution

    def assign(self, words, state, streams):
        if len(words) < 3 or words[1] != "=":
            raise StilError(f"assignment {' '.join(words)}")
        target = unquote(words[0])
        signals = self.members(target)
        characters = expand(words[2:])
        if len(characters) != len(signals):
            raise StilError(f"{target} has {len(signals)} signals and {len(characters)} characters")
        for signal, character in zip(signals, characters):
            if character == "#":
                source = signal if signal in streams else target
                if source not in streams or not streams[source]:
                    raise StilError(f"no data left for {signal}")
                character = streams[source][0]
                streams[source] = streams[source][1:]
            state[signal] = character

    def vector(self, block, state, streams):
        for assignment, _ in block:
            self.assign(assignment, state, streams)
        missing = [name for name in self.signals if name not in state]
        if missing:
            raise StilError(f"a vector leaves {missing[0]} and {len(missing) - 1} more unset")
        return dict(state)

    def shift(self, block, state, streams):
        """A Shift loop whose vector sets some signals to constants and feeds
        others from the call's data, one character a cycle."""
        if len(block) != 1 or block[0][0] != ["V"]:
            raise StilError("a Shift block holds one vector")
        fed = {}
        for assignment, _ in block[0][1]:
            target = unquote(assignment[0])
            characters = expand(assignment[2:])
            if "#" not in characters:
                self.assign(assignment, state, {})
                continue
            if set(characters) != {"#"}:
                raise StilError(f"shift assignment {' '.join(assignment)} mixes data and constants")
            members = self.members(target)
            for position, signal in enumerate(members):
                if signal in streams:
                    fed[signal] = streams[signal]
                    streams[signal] = ""
                elif target in streams:
                    fed[signal] = streams[target][position::len(members)]
                else:
                    raise StilError(f"no shift data for {signal}")
            if target in streams:
                streams[target] = ""
        lengths = {len(data) for data in fed.values()}
        if len(lengths) != 1:
            raise StilError("shift data of unequal lengths")
        base = dict(state)
        missing = [name for name in self.signals if name not in base and name not in fed]
        if missing:
            raise StilError(f"a shift leaves {missing[0]} unset")
        for signal, data in fed.items():
            if data:
                state[signal] = data[-1]
        return lengths.pop(), base, fed

    def run(self, body, state, streams, emit):
        """Call emit(kind, vector) for each vector of a block."""
        for words, block in body:
            keyword = words[0]
            if keyword == "W":
                if words[1] not in self.tables:
                    raise StilError(f"unknown waveform table {words[1]}")
                if getattr(self, "period", None) not in (None, self.tables[words[1]][0]):
                    raise StilError("tables of different periods")
                self.period, self.waveforms = self.tables[words[1]]
            elif keyword == "V":
                emit("vector", self.vector(block, state, streams))
            elif keyword == "Shift":
                emit("shift", *self.shift(block, state, streams))
            elif keyword == "Macro":
                self.run(self.macros[unquote(words[1])], state, {}, emit)
            elif keyword == "Call":
                name = unquote(words[1])
                if name not in self.procedures:
                    raise StilError(f"unknown procedure {name}")
                supplied = {unquote(assignment[0]): expand(assignment[2:]) for assignment, _ in block or []}
                emit("call", name, supplied)
                self.run(self.procedures[name], state, supplied, emit)
                left = [signal for signal, data in supplied.items() if data]
                if left:
                    raise StilError(f"call of {name} leaves data of {left[0]} unused")
                emit("return", name, supplied)
            else:
                raise StilError(f"unexpected statement {keyword}")


# ---------------------------------------------------------------------------
# Patterns as the bench needs them
# ---------------------------------------------------------------------------

class Sequence:
    """The file's vectors, grouped into calls. A call's entries are plain
    vectors and shift loops (cycles, vector before the data, data by signal)."""

    def __init__(self, stil):
        self.stil = stil
        self.calls = []
        self.setup = []
        state = {}
        current = None

        def emit(kind, *items):
            nonlocal current
            if kind == "call":
                if current is not None:
                    raise StilError("a call inside a call")
                current = {"name": items[0], "entries": []}
            elif kind == "return":
                self.calls.append(current)
                current = None
            elif current is None:
                if kind != "vector":
                    raise StilError("a shift outside a procedure")
                self.setup.append(items[0])
            else:
                current["entries"].append((kind,) + items)

        stil.run(next(iter(stil.patterns.values())), state, {}, emit)
        names = [call["name"] for call in self.calls]
        if set(names) != {"load_unload", "capture"} or len(names) % 2 == 0 or \
                any(name != ("capture" if index % 2 else "load_unload") for index, name in enumerate(names)):
            raise StilError("the calls are not load_unload and capture in turn, from load_unload to load_unload")
        self.count = len(names) // 2

    def shift_of(self, call, index):
        entries = call["entries"]
        kinds = [entry[0] for entry in entries]
        if kinds != ["vector", "shift"]:
            raise StilError(f"pattern {index}: load_unload is not one vector and one shift loop")
        first = entries[0][1]
        for chain in self.stil.chains:
            if first[chain["out"]] in "LH":
                raise StilError(f"pattern {index}: load_unload strobes {chain['out']} before its shift")
        return first, entries[1]

    def pattern(self, index):
        """Load of each flop, capture vector, expected captured state of each
        flop, from the shift data and the chains' inversions."""
        first, (_, cycles, _, fed) = self.shift_of(self.calls[2 * index], index)
        _, (_, unload_cycles, _, unload_fed) = self.shift_of(self.calls[2 * index + 2], index + 1)
        capture = self.calls[2 * index + 1]["entries"]
        if [entry[0] for entry in capture] != ["vector"]:
            raise StilError(f"pattern {index}: capture is not one vector")

        load, expected = [], []
        for chain in self.stil.chains:
            length, parity, inversion = chain["length"], chain["parity"], chain["inversion"]
            scan_in = fed.get(chain["in"])
            if scan_in is None or cycles < length:
                raise StilError(f"pattern {index}: the load leaves cells of {chain['name']} unloaded")
            for cell in range(length):
                applied = scan_in[cycles - 1 - cell]
                if applied not in "01":
                    raise StilError(f"pattern {index}: {chain['in']} at {applied} in a shift")
                load.append(str(int(applied) ^ parity[cell]))

            cells = ["X"] * length
            strobes = unload_fed.get(chain["out"], "X" * unload_cycles)
            following = unload_fed.get(chain["in"])
            for cycle, value in enumerate(strobes):
                if value == "X":
                    continue
                if value not in "LH":
                    raise StilError(f"pattern {index}: {chain['out']} strobed at {value}")
                level = int(value == "H")
                if cycle < length:
                    cell = length - 1 - cycle
                    cells[cell] = "LH"[level ^ parity[cell] ^ inversion]
                elif following is None or int(following[cycle - length]) ^ inversion != level:
                    raise StilError(f"pattern {index + 1}: {chain['out']} expects at shift {cycle} "
                                    "a value that the chain does not carry there")
            expected += cells
        return "".join(load), capture[0][1], "".join(expected), first

    def vectors(self, call):
        """Every vector of a call, shift loops expanded."""
        for entry in call["entries"]:
            if entry[0] == "vector":
                yield entry[1]
                continue
            _, cycles, base, fed = entry
            vector = dict(base)
            for cycle in range(cycles):
                for signal, data in fed.items():
                    vector[signal] = data[cycle]
                yield vector


# ---------------------------------------------------------------------------
# Netlist ports
# ---------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)


def ports(netlist, top):
    if not Path(netlist).is_file():
        fail(f"no netlist {netlist}")
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        fail(f"no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    found = []
    for direction, _, high, low, name in DECLARATION.findall(text[start.end():end]):
        found.append((direction, name, int(high) - int(low) + 1 if high else 0))
    return found


def flop_path(cell):
    """A cell of the chain lists as a hierarchical name under the bench's dut."""
    instance, _, leaf = cell.rpartition("/")
    if instance and not re.fullmatch(r"\w+(/\w+)*", instance):
        fail(f"cell {cell} lies under an instance path this bench can't name")
    scope = "".join(f"{part}." for part in instance.split("/")) if instance else ""
    return f"dut.{scope}\\{leaf} "


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------

FLOP_MODEL = """\
// {name}: the kit's scan flop, from the kit's primitives, with a load
// multiplexer in front of its data input that stuck_tb.loading selects
module {name} (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK, D, RESET_B, SCD, SCE;
  reg notifier;
  reg load_value;
  wire int_fwire_d, int_fwire_load, int_fwire_IQ, int_fwire_r;
  wire xcr_0;
  ihp_mux2 (int_fwire_d, D, SCD, SCE);
  ihp_mux2 (int_fwire_load, int_fwire_d, load_value, stuck_tb.loading);
  not (int_fwire_r, RESET_B);
  buf (xcr_0, 0);
  ihp_dff_r (int_fwire_IQ, notifier, CLK, int_fwire_load, int_fwire_r, xcr_0);
  buf (Q, int_fwire_IQ);
endmodule
"""


def header(title):
    return ["// " + "=" * 77, f"// {title}", "// " + "=" * 77, "", "`timescale 1ns/1ps", ""]


def port_lines(top, port_list, inputs, outputs, stil):
    lines = [
        f"  localparam int INPUTS  = {len(inputs)};",
        f"  localparam int OUTPUTS = {len(outputs)};",
        "",
        "  logic [INPUTS-1:0]  stimulus = 'x;",
        "  wire  [OUTPUTS-1:0] response;",
        "",
    ]
    connections = []
    total = 0
    for direction, name, width in port_list:
        names = [f"{name}[{bit}]" for bit in range(width)] if width else [name]
        order = inputs if direction == "input" else outputs
        for bit in names:
            if bit not in order:
                fail(f"{top} port {bit} is no {'input' if direction == 'input' else 'output'} of {stil.path}")
        total += len(names)
        source = "stimulus" if direction == "input" else "response"
        selected = [f"{source}[{order.index(bit)}]" for bit in reversed(names)]
        connections.append(f"    .{name:<16}({selected[0] if len(selected) == 1 else '{' + ', '.join(selected) + '}'})")
    if total != len(stil.signals):
        fail(f"{stil.path} has signals that {top} lacks")
    lines += [f"  {top} dut ("] + [",\n".join(connections)] + ["  );", ""]
    return lines


def capture_timing(stil, vector, inputs, outputs):
    """Times of the capture vector: inputs applied, outputs strobed, clocks
    raised, in the one shape that the bench plays."""
    applied, strobed, raised = set(), set(), set()
    clocks = []
    for name in inputs:
        events = stil.waveforms[name].get(vector[name])
        if events is None:
            raise StilError(f"{name} has no waveform {vector[name]}")
        if vector[name] == "P":
            if [event for _, event in events] != ["D", "U"]:
                raise StilError(f"clock {name}'s pulse is not D then U")
            clocks.append(name)
            raised.add(events[1][0])
            applied.add(events[0][0])
        else:
            applied.update(time for time, _ in events)
    for name in outputs:
        for character in "LHX":
            strobed.update(time for time, _ in stil.waveforms[name].get(character, []))
    if len(applied) != 1 or len(strobed) != 1 or len(raised) != 1:
        raise StilError("the capture vector's events are not one input time, one strobe and one clock edge")
    times = (applied.pop(), strobed.pop(), raised.pop())
    if not times[0] <= times[1] < times[2] < stil.period:
        raise StilError(f"capture events at {times} ns are out of order")
    return times, clocks


def word(vector, names, inputs_side, stil):
    """The values of one vector at its first event, from the waveform table:
    0, 1 or x for inputs, L, H or X for outputs."""
    found = ""
    for name in names:
        events = stil.waveforms[name].get(vector[name])
        if not events:
            raise StilError(f"{name} has no waveform {vector[name]}")
        event = events[0][1]
        if inputs_side:
            found += {"D": "0", "U": "1", "N": "x"}.get(event, "?")
        else:
            found += event if event in "LHX" else "?"
    return found


def parallel_bench(top, port_list, stil, sequence, folder, load):
    inputs = [name for name, direction in stil.signals.items() if direction == "In"]
    outputs = [name for name, direction in stil.signals.items() if direction == "Out"]
    cells = [cell for chain in stil.chains for cell in chain["cells"]]
    paths = [flop_path(cell) for cell in cells]

    # Pattern data, one line each
    timing = None
    setup_vector = None
    data = folder / "parallel.txt"
    unknown_inputs = 0
    with open(data, "w") as lines:
        for index in range(sequence.count):
            state, vector, expected, first = sequence.pattern(index)
            setup_vector = setup_vector or first
            if first != setup_vector:
                raise StilError("load_unload's first vector changes")
            this_timing = capture_timing(stil, vector, inputs, outputs)
            if timing not in (None, this_timing):
                raise StilError("capture vectors of different timing")
            timing = this_timing
            drive = word(vector, inputs, True, stil)
            unknown_inputs += drive.count("x")
            lines.write(f"{index} {drive} {word(vector, outputs, False, stil)} {state} {expected}\n")
    (applied, strobed, raised), clocks = timing
    setup = word(setup_vector, inputs, True, stil)
    if "?" in setup:
        raise StilError("load_unload's first vector pulses a clock")
    clock_index = [inputs.index(name) for name in clocks]
    (folder / "flops.txt").write_text("".join(f"{cell}\n" for cell in cells))

    lines = header(f"stuck_tb.sv                Stuck-at patterns applied to {top}, flops loaded at once")
    lines += [
        "module stuck_tb;",
        "",
        f"  localparam int PATTERNS = {sequence.count};",
        f"  localparam int FLOPS    = {len(cells)};",
        f"  localparam real PERIOD  = {stil.period:g};",
    ]
    lines += port_lines(top, port_list, inputs, outputs, stil)
    lines += [
        f"  string output_name [OUTPUTS] = '{{" + ", ".join(f'"{name}"' for name in outputs) + "};",
        "  string flop_name [FLOPS];",
        "",
        "  logic loading = 0;",
        "  string load, unload;",
        "  int failures = 0, compared = 0, unknown = 0, flops_compared = 0, ports_compared = 0;",
        "",
        "  task automatic apply(input string drive);",
        "    for (int i = 0; i < INPUTS; i++)",
        "      case (drive[i])",
        "        \"0\": stimulus[i] = 1'b0;",
        "        \"1\": stimulus[i] = 1'b1;",
        "        \"x\": stimulus[i] = 1'bx;",
        "        default: $fatal(1, \"STUCK FAIL drive word holds %s\", drive);",
        "      endcase",
        "  endtask",
        "",
        "  task automatic clocks(input logic level);",
    ]
    lines += [f"    stimulus[{index}] = level;" for index in clock_index]
    lines += [
        "  endtask",
        "",
        "  task automatic mismatch(input int pattern, input string where, input logic expected, input logic got);",
        "    failures++;",
        "    if (got === 1'bx) unknown++;",
        "    if (failures <= 20)",
        '      $display("STUCK MISMATCH pattern %0d %s: expected %b, got %b", pattern, where, expected, got);',
        "  endtask",
        "",
        "  task automatic strobe(input int pattern, input string outputs_word);",
        "    for (int i = 0; i < OUTPUTS; i++) begin",
        "      if (outputs_word[i] == \"X\") continue;",
        "      compared++;",
        "      ports_compared++;",
        "      if (response[i] !== (outputs_word[i] == \"H\"))",
        "        mismatch(pattern, output_name[i], outputs_word[i] == \"H\", response[i]);",
        "    end",
        "  endtask",
        "",
        "  int dump = 0;",
        "",
        "  task automatic check(input int pattern, input int flop, input logic got);",
        "    if (dump != 0) $fwrite(dump, \"%b\", got);",
        "    if (unload[flop] == \"X\") return;",
        "    compared++;",
        "    flops_compared++;",
        "    if (got !== (unload[flop] == \"H\"))",
        "      mismatch(pattern, flop_name[flop], unload[flop] == \"H\", got);",
        "  endtask",
        "",
    ]

    # Flop access
    if load == "force":
        lines.append("  task automatic load_flops;")
        for index, path in enumerate(paths):
            lines.append(f"    if (load[{index}] == \"1\") force {path}.int_fwire_d = 1'b1; "
                         f"else force {path}.int_fwire_d = 1'b0;")
        lines += ["  endtask", "", "  task automatic release_flops;"]
        lines += [f"    release {path}.int_fwire_d;" for path in paths]
        lines += ["  endtask", ""]
    else:
        lines.append("  task automatic load_flops;")
        lines += [f"    {path}.load_value = load[{index}] == \"1\";" for index, path in enumerate(paths)]
        lines += ["  endtask", "", "  task automatic release_flops;", "  endtask", ""]
    lines.append("  task automatic unload_flops(input int pattern);")
    lines += [f"    check(pattern, {index}, {path}.Q);" for index, path in enumerate(paths)]
    lines += ["  endtask", ""]

    high = stil.period - raised
    lines += [
        "  int data, names, first = 0, count = PATTERNS, index, applied = 0;",
        "  string drive, outputs_word, dump_file;",
        "  real started;",
        "",
        "  initial begin",
        "    void'($value$plusargs(\"first=%d\", first));",
        "    void'($value$plusargs(\"count=%d\", count));",
        "",
        "    // Every captured state, X included, for a comparison of flop models",
        "    if ($value$plusargs(\"dump=%s\", dump_file)) begin",
        "      dump = $fopen(dump_file, \"w\");",
        "      if (dump == 0) $fatal(1, \"STUCK FAIL can't write %s\", dump_file);",
        "    end",
        "",
        f'    names = $fopen("{(folder / "flops.txt").resolve()}", "r");',
        f'    data = $fopen("{data.resolve()}", "r");',
        "    if (names == 0 || data == 0) $fatal(1, \"STUCK FAIL pattern data missing\");",
        "    for (int i = 0; i < FLOPS; i++)",
        "      if ($fscanf(names, \"%s\\n\", flop_name[i]) != 1) $fatal(1, \"STUCK FAIL flop list short\");",
        "    started = $realtime;",
        "    while ($fscanf(data, \"%d %s %s %s %s\\n\", index, drive, outputs_word, load, unload) == 5) begin",
        "      if (index < first || index >= first + count) continue;",
        "      if (load.len() != FLOPS || unload.len() != FLOPS || drive.len() != INPUTS || outputs_word.len() != OUTPUTS)",
        "        $fatal(1, \"STUCK FAIL pattern %0d has words of the wrong length\", index);",
        "",
        "      // Load, in place of the last shift cycle",
        f'      apply("{setup}");',
        "      load_flops;",
        "      loading = 1;",
        f"      #({raised:g});",
        "      clocks(1);",
        f"      #({high:g});",
        "      clocks(0);",
        "      loading = 0;",
        "      release_flops;",
        "",
        "      // Capture",
    ]
    if applied:
        lines.append(f"      #({applied:g});")
    lines += [
        "      apply(drive);",
        f"      #({strobed - applied:g});",
        "      strobe(index, outputs_word);",
        f"      #({raised - strobed:g});",
        "      clocks(1);",
        f"      #({high / 2:g});",
        "      if (dump != 0) $fwrite(dump, \"%0d \", index);",
        "      unload_flops(index);",
        "      if (dump != 0) $fwrite(dump, \"\\n\");",
        f"      #({high - high / 2:g});",
        "      clocks(0);",
        "      applied++;",
        "    end",
        "",
        "    if (applied != count && first + count <= PATTERNS)",
        '      $error("STUCK FAIL %0d patterns applied of %0d", applied, count);',
        "    else if (failures == 0 && applied > 0)",
        '      $display("STUCK PASS parallel %0d patterns from %0d, %0d flop and %0d port values compared, '
        f'%0.0f ns simulated, {stil.path}", applied, first, flops_compared, ports_compared, $realtime - started);',
        "    else if (failures == 0)",
        '      $error("STUCK FAIL no pattern applied");',
        "    else",
        '      $error("STUCK FAIL parallel %0d of %0d values differ (%0d unknown), patterns from %0d, %s", '
        f'failures, compared, unknown, first, "{stil.path}");',
        "    if (dump != 0) $fclose(dump);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    flop_models = "".join(FLOP_MODEL.format(name=name) + "\n" for name in ("sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"))
    return "\n".join(lines) + "\n", flop_models, unknown_inputs


def sample(count, seed):
    chosen = list(range(min(SAMPLE_FIRST, count)))
    rest = list(range(len(chosen), count))
    chosen += random.Random(seed).sample(rest, min(SAMPLE_DRAWN, len(rest)))
    return sorted(chosen)


def serial_bench(top, port_list, stil, sequence, folder, chosen):
    inputs = [name for name, direction in stil.signals.items() if direction == "In"]
    outputs = [name for name, direction in stil.signals.items() if direction == "Out"]

    # Vectors of the chosen patterns, each unload compared only after its own capture
    def played():
        for vector in sequence.setup:
            yield vector, False, -1
        done = set()
        for index in chosen:
            if 2 * index not in done:
                for vector in sequence.vectors(sequence.calls[2 * index]):
                    yield vector, True, index
            for call in (2 * index + 1, 2 * index + 2):
                for vector in sequence.vectors(sequence.calls[call]):
                    yield vector, False, index
                done.add(call)

    times = sorted({time for waveforms in stil.waveforms.values() for events in waveforms.values()
                    for time, _ in events})
    drive = {time: [] for time in times}
    check = {time: [] for time in times}
    compares = 0
    vectors = []
    for vector, masked, index in played():
        vectors.append(index)
        words = {time: ([0] * len(inputs), [0] * len(outputs)) for time in times}
        for position, name in enumerate(inputs):
            events = stil.waveforms[name].get(vector[name])
            if events is None:
                raise StilError(f"{name} has no waveform {vector[name]}")
            for time, event in events:
                words[time][0][position] = {"0": 1, "1": 2, "x": 3}[EVENTS[event]]
        for position, name in enumerate(outputs):
            events = stil.waveforms[name].get(vector[name])
            if events is None:
                raise StilError(f"{name} has no waveform {vector[name]}")
            for time, event in events:
                if EVENTS[event] is not None and not masked:
                    words[time][1][position] = 1 + int(EVENTS[event])
                    compares += 1
        for time in times:
            drive[time].append(sum(code << 2 * position for position, code in enumerate(words[time][0])))
            check[time].append(sum(code << 2 * position for position, code in enumerate(words[time][1])))

    for slot, time in enumerate(times):
        for kind, values, width in (("drive", drive[time], 2 * len(inputs)), ("check", check[time], 2 * len(outputs))):
            digits = (width + 3) // 4
            (folder / f"{kind}_{slot}.mem").write_text("".join(f"{value:0{digits}x}\n" for value in values))
    (folder / "vector_pattern.mem").write_text("".join(f"{index & 0xffff:04x}\n" for index in vectors))

    lines = header(f"stuck_tb.sv                Stuck-at patterns shifted through {top}")
    lines += [
        "module stuck_tb;",
        "",
        f"  localparam int VECTORS  = {len(vectors)};",
        f"  localparam int COMPARES = {compares};",
        f"  localparam real PERIOD  = {stil.period:g};",
    ]
    lines += port_lines(top, port_list, inputs, outputs, stil)
    lines.append(f"  string output_name [OUTPUTS] = '{{" + ", ".join(f'"{name}"' for name in outputs) + "};")
    lines.append("  logic [15:0] pattern_of [VECTORS];")
    for slot in range(len(times)):
        lines += [
            f"  logic [2*INPUTS-1:0]  drive_{slot} [VECTORS];",
            f"  logic [2*OUTPUTS-1:0] check_{slot} [VECTORS];",
        ]
    lines += [
        "",
        "  int failures = 0, compared = 0;",
        "",
        "  task automatic apply(input logic [2*INPUTS-1:0] word);",
        "    for (int i = 0; i < INPUTS; i++)",
        "      case (word[2*i +: 2])",
        "        2'd1: stimulus[i] = 1'b0;",
        "        2'd2: stimulus[i] = 1'b1;",
        "        2'd3: stimulus[i] = 1'bx;",
        "        default: ;",
        "      endcase",
        "  endtask",
        "",
        "  task automatic strobe(input logic [2*OUTPUTS-1:0] word, input int vector);",
        "    for (int i = 0; i < OUTPUTS; i++) begin",
        "      if (word[2*i +: 2] == 2'd0) continue;",
        "      compared++;",
        "      if (response[i] !== word[2*i + 1]) begin",
        "        failures++;",
        "        if (failures <= 20)",
        '          $display("STUCK MISMATCH pattern %0d vector %0d %s: expected %b, got %b", pattern_of[vector],',
        "                   vector, output_name[i], word[2*i + 1], response[i]);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  real started;",
        "",
        "  initial begin",
        f'    $readmemh("{(folder / "vector_pattern.mem").resolve()}", pattern_of);',
    ]
    for slot in range(len(times)):
        lines += [
            f'    $readmemh("{(folder / f"drive_{slot}.mem").resolve()}", drive_{slot});',
            f'    $readmemh("{(folder / f"check_{slot}.mem").resolve()}", check_{slot});',
        ]
    lines += ["    started = $realtime;", "", "    for (int vector = 0; vector < VECTORS; vector++) begin"]
    previous = 0.0
    for slot, time in enumerate(times):
        if time > previous:
            lines.append(f"      #({time - previous:g});")
        lines += [f"      strobe(check_{slot}[vector], vector);", f"      apply(drive_{slot}[vector]);"]
        previous = time
    lines += [
        f"      #(PERIOD - {previous:g});",
        "    end",
        "",
        "    if (failures == 0 && compared == COMPARES)",
        f'      $display("STUCK PASS serial {len(chosen)} patterns, %0d vectors, %0d scan-out values compared, '
        f'%0.0f ns simulated, {stil.path}", VECTORS, compared, $realtime - started);',
        "    else if (failures == 0)",
        '      $error("STUCK FAIL %0d values compared, the bench holds %0d", compared, COMPARES);',
        "    else",
        f'      $error("STUCK FAIL serial %0d of %0d scan-out values differ, {stil.path}", failures, compared);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", len(vectors), compares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--patterns", type=Path, required=True, help="the stuck-at STIL file")
    parser.add_argument("--mode", choices=("parallel", "serial"), required=True)
    parser.add_argument("--load", choices=("force", "model"), default="model",
                        help="parallel load: force the kit model's mux output, or the bench's flop model")
    parser.add_argument("--seed", type=int, default=SAMPLE_SEED, help="draw of the serial sample")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    folder = args.output.parent
    folder.mkdir(parents=True, exist_ok=True)

    if not args.patterns.is_file():
        fail(f"no pattern file {args.patterns}")
    try:
        stil = Stil(args.patterns)
        sequence = Sequence(stil)
        port_list = ports(args.netlist, args.top)
        if args.mode == "parallel":
            text, models, unknown = parallel_bench(args.top, port_list, stil, sequence, folder, args.load)
            (folder / "flop_models.v").write_text(
                "// " + "=" * 77 + "\n// flop_models.v              Scan flops with a parallel load, "
                "written by atpg/stil_bench.py\n// " + "=" * 77 + "\n\n`timescale 1ns/1ps\n\n" + models)
            summary = (f"{sequence.count} patterns, {sum(chain['length'] for chain in stil.chains)} flops "
                       f"loaded by {'force' if args.load == 'force' else 'the bench flop model'}, "
                       f"{unknown} capture inputs at X")
        else:
            chosen = sample(sequence.count, args.seed)
            text, vectors, compares = serial_bench(args.top, port_list, stil, sequence, folder, chosen)
            summary = (f"{len(chosen)} of {sequence.count} patterns (first {SAMPLE_FIRST}, {SAMPLE_DRAWN} drawn "
                       f"with seed {args.seed}), {vectors} vectors, {compares} scan-out values to compare")
    except (StilError, KeyError, IndexError, ValueError, StopIteration) as error:
        fail(f"{args.patterns}: {error}")
    args.output.write_text(text)
    print(f"stil_bench.py: {args.patterns}: {args.mode}, {summary}")


if __name__ == "__main__":
    main()
