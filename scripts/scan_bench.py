#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_bench.py
# Scan shift testbench of one routed level
# ---------------------------------------------------------------------------
"""Write a scan testbench of one routed level. By default it shifts a random
pattern through every scan chain of the netlist and checks that each chain
delivers it after exactly its length. The lengths come from the layout log of
the level, where the scan stitch prints them, and from the logs of the
partitions whose chains pass through it; the shift period and the static test
pins come from the shift mode of the constraints. With --patterns it applies a
STIL pattern file instead: every vector is driven as the file's waveform table
gives it and every expected scan-out value of the file is compared."""

import argparse
import re
import sys
from pathlib import Path

from scan_patterns import shift_mode

LENGTHS = re.compile(r"^scan chains:((?:\s+\d+)+)\s*$", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", re.M)
MARGIN = 64


def chain_lengths(log):
    if not Path(log).is_file():
        sys.exit(f"scan_bench.py: no placement log {log}")
    found = LENGTHS.findall(Path(log).read_text())
    if not found:
        sys.exit(f"scan_bench.py: no line 'scan chains:' in {log}")
    return [int(word) for word in found[-1].split()]


def ports(netlist, top):
    if not Path(netlist).is_file():
        sys.exit(f"scan_bench.py: no netlist {netlist}")
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan_bench.py: no module {top} in {netlist}")
    end = text.index("endmodule", start.end())
    found = []
    for direction, _, high, low, name in DECLARATION.findall(text[start.end():end]):
        width = int(high) - int(low) + 1 if high else 1
        found.append((direction, name, width))
    return found


def bench(top, ports, lengths, clocks, resets, period, cases):
    chains = len(lengths)
    cycles = max(lengths) + MARGIN
    lines = [
        "// " + "=" * 77,
        f"// scan_tb.sv                 Scan shift through the chains of {top}",
        "// " + "=" * 77,
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam int CHAINS = {chains};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int MARGIN = {MARGIN};",
        f"  localparam real HALF  = {period / 2:g};",
        "",
        "  int length [CHAINS] = '{" + ", ".join(str(value) for value in lengths) + "};",
        "",
    ]

    # Ports
    names = {name for _, name, _ in ports}
    for required in ["scan_in", "scan_out"] + list(cases) + clocks:
        if required not in names:
            sys.exit(f"scan_bench.py: {top} has no port {required}")
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire  {vector}{name};")
        elif name in clocks:
            lines.append(f"  logic {vector}{name} = 1'b0;")
        elif name in cases:
            lines.append(f"  logic {vector}{name} = 1'b{cases[name]};")
        elif name in resets:
            lines.append(f"  logic {vector}{name} = 1'b1;")
        else:
            lines.append(f"  logic {vector}{name} = '0;")
    width = dict((name, width) for _, name, width in ports)
    if width["scan_in"] != chains or width["scan_out"] != chains:
        sys.exit(f"scan_bench.py: {top} has {width['scan_in']} scan inputs, the logs give {chains} chains")

    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{name:<16}({name})" for _, name, _ in ports))
    lines += ["  );", ""]

    # Clocks, patterns and checks
    lines += [
        f"  // Shift clocks at {period:g} ns, in phase",
        "  initial forever begin",
        "    #(HALF);",
        "    " + " ".join(f"{clock} = ~{clock};" for clock in clocks),
        "  end",
        "",
        "  bit   sent     [CHAINS][CYCLES];",
        "  logic received [CHAINS][CYCLES];",
        "  logic [31:0] state = 32'h1357_9BDF;",
        "",
        "  function automatic bit next_bit();",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state[0];",
        "  endfunction",
        "",
        "  // Bit t is applied before rising edge t and read after that edge, so",
        "  // a chain of L flops shows bit t after edge t + L - 1.",
        "  initial begin",
        "    int failures;",
        "    int found;",
        "    bit intact;",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) sent[chain][0] = next_bit();",
        "    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][0];",
        "    for (int t = 0; t < CYCLES; t++) begin",
        f"      @(negedge {clocks[0]});",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        received[chain][t] = scan_out[chain];",
        "        if (t + 1 < CYCLES) sent[chain][t + 1] = next_bit();",
        "        if (t + 1 < CYCLES) scan_in[chain] = sent[chain][t + 1];",
        "      end",
        "    end",
        "",
        "    failures = 0;",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      found = -1;",
        "      for (int delay = 0; delay + MARGIN / 2 < CYCLES && found < 0; delay++) begin",
        "        intact = 1'b1;",
        "        for (int t = delay; t < CYCLES && intact; t++)",
        "          if (received[chain][t] !== logic'(sent[chain][t - delay])) intact = 1'b0;",
        "        if (intact) found = delay + 1;",
        "      end",
        "      if (found == length[chain]) begin",
        "        $display(\"chain %0d: %0d flops, pattern intact\", chain, length[chain]);",
        "      end else begin",
        "        failures++;",
        "        if (found < 0) $display(\"chain %0d: %0d flops expected, the pattern never arrives intact\", chain, length[chain]);",
        "        else $display(\"chain %0d: %0d flops expected, the pattern arrives after %0d\", chain, length[chain], found);",
        "      end",
        "    end",
        "    if (failures == 0) $display(\"SCAN PASS %0d chains of %s\", CHAINS, \"" + top + "\");",
        "    else $error(\"SCAN FAIL %0d of %0d chains of %s\", failures, CHAINS, \"" + top + "\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ---------------------------------------------------------------------------
# STIL patterns
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"""(?P<space>\s+) | (?P<string>"[^"]*") | (?P<expression>'[^']*') |
                       (?P<comment>//[^\n]*|/\*.*?\*/) | (?P<annotation>\{\*.*?\*\}) |
                       (?P<mark>[{};]) | (?P<word>[^\s{};'"]+)""", re.X | re.S)
EVENTS = {"D": "0", "U": "1", "L": "0", "H": "1", "X": None}


class StilError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise StilError(f"unreadable text at character {position}: {text[position:position + 20]!r}")
        position = match.end()
        if match.lastgroup not in ("space", "comment"):
            yield match.group()


def statements(stream, closing=False):
    """(words, block) pairs; block is None for a statement ended by ';'."""
    found, words = [], []
    for token in stream:
        if token == ";":
            found.append((words, None))
            words = []
        elif token == "{":
            found.append((words, statements(stream, True)))
            words = []
        elif token == "}":
            if words or not closing:
                raise StilError(f"unexpected '}}' after {' '.join(words)}")
            return found
        elif token.startswith("{*"):
            found.append((words + [token], None))
            words = []
        else:
            words.append(token)
    if closing or words:
        raise StilError("the file ends inside a block or statement")
    return found


def unquote(name):
    return name[1:-1] if name.startswith('"') else name


def nanoseconds(text):
    match = re.fullmatch(r"'([0-9.]+)ns'", text)
    if not match:
        raise StilError(f"time {text} is not in ns")
    return float(match.group(1))


class Patterns:
    """The subset of STIL 1.0 that scan_patterns.py writes. Anything outside
    it is an error rather than skipped."""

    def __init__(self, path):
        self.path = path
        self.signals = {}                           # name -> In or Out
        self.groups = {}
        self.chains = {}                            # scan-out signal -> chain name
        self.lengths = {}
        self.period = None
        self.waveforms = {}                         # signal -> {wfc: [(ns, event)]}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.burst = []
        self.vectors = []                           # (pattern, shift cycle or -1, {signal: wfc})
        text = Path(path).read_text()
        top = statements(tokens(text))
        if not top or top[0] != (["STIL", "1.0"], None):
            raise StilError("the file does not begin with STIL 1.0")
        tables = {}
        exec_burst = None
        bursts = {}
        for words, block in top[1:]:
            keyword = words[0] if words else ""
            if keyword == "Header":
                continue
            if block is None:
                raise StilError(f"unexpected statement {' '.join(words)}")
            if keyword == "Signals":
                for item, _ in block:
                    if len(item) != 2 or item[1] not in ("In", "Out"):
                        raise StilError(f"signal statement {' '.join(item)}")
                    self.signals[unquote(item[0])] = item[1]
            elif keyword == "SignalGroups":
                for item, _ in block:
                    if len(item) < 3 or item[1] != "=":
                        raise StilError(f"group statement {' '.join(item)}")
                    members = [unquote(word.strip()) for word in " ".join(item[2:]).strip("'").split("+")]
                    for member in members:
                        if member not in self.signals:
                            raise StilError(f"group {item[0]} names unknown signal {member}")
                    self.groups[item[0]] = members
            elif keyword == "ScanStructures":
                for chain, fields in block:
                    values = {field[0]: field[1:] for field, _ in fields}
                    out = unquote(values["ScanOut"][0])
                    self.chains[out] = chain[1]
                    self.lengths[out] = int(values["ScanLength"][0])
                    cells = [word for word in values.get("ScanCells", []) if word != "!"]
                    if len(cells) != self.lengths[out]:
                        raise StilError(f"{chain[1]} lists {len(cells)} cells for ScanLength {self.lengths[out]}")
            elif keyword == "Timing":
                for table, contents in block:
                    tables[table[1]] = self.table(contents)
            elif keyword == "PatternBurst":
                bursts[words[1]] = [name[0] for _, items in block for name, _ in items]
            elif keyword == "PatternExec":
                exec_burst = block[0][0][1]
            elif keyword == "Procedures":
                self.procedures = {words[0]: body for words, body in block}
            elif keyword == "MacroDefs":
                self.macros = {words[0]: body for words, body in block}
            elif keyword == "Pattern":
                self.patterns[words[1]] = block
            else:
                raise StilError(f"unexpected block {keyword}")
        if exec_burst not in bursts:
            raise StilError("no PatternExec with a known PatternBurst")
        self.tables = tables
        for name in bursts[exec_burst]:
            if name not in self.patterns:
                raise StilError(f"the burst names unknown pattern {name}")
            self.burst.append(name)
            self.run(name, self.patterns[name], {}, None, {"cycle": 0})

    def table(self, contents):
        period, waveforms = None, {}
        for words, block in contents:
            if words[0] == "Period":
                period = nanoseconds(words[1])
            elif words[0] == "Waveforms":
                for reference, definitions in block:
                    for signal in self.members(reference[0]):
                        for characters, events in definitions:
                            found = {character: [] for character in characters[0]}
                            for event, _ in events:
                                choices = event[1].split("/")
                                if len(choices) != len(characters[0]):
                                    raise StilError(f"waveform {characters[0]} of {reference[0]} gives {event[1]}")
                                for character, choice in zip(characters[0], choices):
                                    if choice not in EVENTS:
                                        raise StilError(f"event {choice} is not supported")
                                    found[character].append((nanoseconds(event[0]), choice))
                            waveforms.setdefault(signal, {}).update(found)
            else:
                raise StilError(f"unexpected {words[0]} in a waveform table")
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

    def assign(self, words, state, parameters):
        if len(words) < 3 or words[1] != "=":
            raise StilError(f"assignment {' '.join(words)}")
        characters = ""
        items = iter(words[2:])
        for item in items:
            repeat = re.fullmatch(r"\\r(\d+)", item)
            characters += next(items) * int(repeat.group(1)) if repeat else item
        if "#" in characters:
            supplied = parameters.get(words[0])
            if supplied is None or len(supplied) != characters.count("#"):
                raise StilError(f"call gives no data for {words[0]}")
            supplied = iter(supplied)
            characters = "".join(next(supplied) if character == "#" else character for character in characters)
        signals = self.members(words[0])
        if len(characters) != len(signals):
            raise StilError(f"{words[0]} has {len(signals)} signals and {len(characters)} characters")
        state.update(zip(signals, characters))

    def run(self, pattern, body, state, parameters, counter):
        for words, block in body:
            keyword = words[0]
            if keyword == "W":
                if words[1] not in self.tables:
                    raise StilError(f"unknown waveform table {words[1]}")
                if self.period not in (None, self.tables[words[1]][0]):
                    raise StilError("the patterns use tables of different periods")
                self.period, self.waveforms = self.tables[words[1]]
            elif keyword == "V":
                for assignment, _ in block:
                    self.assign(assignment, state, parameters or {})
                missing = [name for name in self.signals if name not in state]
                if missing:
                    raise StilError(f"{pattern}: a vector leaves {missing[0]} and {len(missing) - 1} more unset")
                cycle = counter["cycle"] if counter.get("shift") else -1
                self.vectors.append((pattern, cycle, dict(state)))
            elif keyword == "Macro":
                self.run(pattern, self.macros[words[1]], state, parameters, counter)
            elif keyword == "Call":
                supplied = {}
                for assignment, _ in block:
                    supplied[assignment[0]] = "".join(assignment[2:])
                counter["shift"] = True
                self.run(pattern, self.procedures[words[1]], {}, supplied, counter)
                counter["shift"] = False
                counter["cycle"] += 1
            else:
                raise StilError(f"unexpected statement {keyword} in {pattern}")
        if body is self.patterns.get(pattern):
            counter["cycle"] = 0


def pattern_bench(top, ports, patterns, folder):
    inputs = [name for name, direction in patterns.signals.items() if direction == "In"]
    outputs = [name for name, direction in patterns.signals.items() if direction == "Out"]

    # Port bits against the file's signals
    bits = {}
    for direction, name, width in ports:
        names = [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
        for bit in names:
            if bit not in patterns.signals:
                sys.exit(f"scan_bench.py: {top} port {bit} is no signal of {patterns.path}")
            if patterns.signals[bit] != ("In" if direction == "input" else "Out"):
                sys.exit(f"scan_bench.py: {bit} has another direction in {patterns.path}")
        bits[name] = (direction, names)
    if sum(len(names) for _, names in bits.values()) != len(patterns.signals):
        sys.exit(f"scan_bench.py: {patterns.path} has signals that {top} lacks")

    # Events of each vector at each time of the waveform table
    times = sorted({time for waveform in patterns.waveforms.values() for events in waveform.values()
                    for time, _ in events})
    drive = {time: [] for time in times}
    check = {time: [] for time in times}
    compares = 0
    for _, _, state in patterns.vectors:
        words = {time: ([0, 0], [0, 0]) for time in times}
        for index, name in enumerate(inputs):
            for time, event in patterns.waveforms[name][state[name]]:
                mask, value = words[time][0]
                words[time][0][:] = [mask | 1 << index, value | int(EVENTS[event]) << index]
        for index, name in enumerate(outputs):
            events = patterns.waveforms[name].get(state[name])
            if events is None:
                sys.exit(f"scan_bench.py: {name} has no waveform {state[name]}")
            for time, event in events:
                if EVENTS[event] is not None:
                    mask, value = words[time][1]
                    words[time][1][:] = [mask | 1 << index, value | int(EVENTS[event]) << index]
                    compares += 1
        for time in times:
            drive[time].append(words[time][0][0] << len(inputs) | words[time][0][1])
            check[time].append(words[time][1][0] << len(outputs) | words[time][1][1])

    folder.mkdir(parents=True, exist_ok=True)
    for slot, time in enumerate(times):
        for kind, words, width in (("drive", drive[time], 2 * len(inputs)), ("check", check[time], 2 * len(outputs))):
            digits = (width + 3) // 4
            (folder / f"{kind}_{slot}.mem").write_text("".join(f"{word:0{digits}x}\n" for word in words))

    pattern_names = patterns.burst
    pattern_of = [pattern_names.index(pattern) for pattern, _, _ in patterns.vectors]
    cycle_of = [cycle for _, cycle, _ in patterns.vectors]
    chain_of = [patterns.chains.get(name, "-") for name in outputs]
    vectors = len(patterns.vectors)

    lines = [
        "// " + "=" * 77,
        f"// scan_tb.sv                 Pattern file applied to {top}",
        "// " + "=" * 77,
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_tb;",
        "",
        f"  localparam int INPUTS   = {len(inputs)};",
        f"  localparam int OUTPUTS  = {len(outputs)};",
        f"  localparam int VECTORS  = {vectors};",
        f"  localparam int COMPARES = {compares};",
        f"  localparam real PERIOD  = {patterns.period:g};",
        "",
        "  logic [INPUTS-1:0]  stimulus = 'x;",
        "  wire  [OUTPUTS-1:0] response;",
        "",
    ]
    lines.append(f"  string pattern_name [{len(pattern_names)}] = '{{"
                 + ", ".join(f'"{name}"' for name in pattern_names) + "};")
    lines.append(f"  string output_name [OUTPUTS] = '{{" + ", ".join(f'"{name}"' for name in outputs) + "};")
    lines.append(f"  string chain_name [OUTPUTS] = '{{" + ", ".join(f'"{name}"' for name in chain_of) + "};")
    lines.append("  int pattern_of [VECTORS] = '{" + ", ".join(map(str, pattern_of)) + "};")
    lines.append("  int cycle_of [VECTORS] = '{" + ", ".join(map(str, cycle_of)) + "};")
    lines.append("")
    for slot in range(len(times)):
        lines += [
            f"  logic [2*INPUTS-1:0]  drive_{slot} [VECTORS];",
            f"  logic [2*OUTPUTS-1:0] check_{slot} [VECTORS];",
        ]
    lines.append("")

    connections = []
    for name, (direction, names) in bits.items():
        source = "stimulus" if direction == "input" else "response"
        order = inputs if direction == "input" else outputs
        selected = [f"{source}[{order.index(bit)}]" for bit in reversed(names)]
        connections.append(f"    .{name:<16}({selected[0] if len(selected) == 1 else '{' + ', '.join(selected) + '}'})")
    lines += [f"  {top} dut ("] + [",\n".join(connections)] + ["  );", ""]

    lines += [
        "  int failures = 0;",
        "  int compared = 0;",
        "",
        "  task automatic apply(input logic [2*INPUTS-1:0] word);",
        "    for (int i = 0; i < INPUTS; i++)",
        "      if (word[INPUTS + i]) stimulus[i] = word[i];",
        "  endtask",
        "",
        "  task automatic strobe(input logic [2*OUTPUTS-1:0] word, input int vector);",
        "    for (int i = 0; i < OUTPUTS; i++) begin",
        "      if (!word[OUTPUTS + i]) continue;",
        "      compared++;",
        "      if (response[i] !== word[i]) begin",
        "        failures++;",
        "        if (failures <= 20)",
        '          $display("PATTERNS MISMATCH %s cycle %0d %s (%s): expected %b, got %b", pattern_name[pattern_of[vector]],',
        "                   cycle_of[vector], chain_name[i], output_name[i], word[i], response[i]);",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    for slot in range(len(times)):
        lines += [
            f'    $readmemh("{(folder / f"drive_{slot}.mem").resolve()}", drive_{slot});',
            f'    $readmemh("{(folder / f"check_{slot}.mem").resolve()}", check_{slot});',
        ]
    lines += ["", "    for (int vector = 0; vector < VECTORS; vector++) begin"]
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
        f'      $display("PATTERNS PASS %0d vectors, %0d scan-out values compared, {patterns.path}", VECTORS, compared);',
        "    else if (failures == 0)",
        f'      $error("PATTERNS FAIL %0d values compared, the file holds %0d", compared, COMPARES);',
        "    else",
        f'      $error("PATTERNS FAIL %0d of %0d scan-out values differ, {patterns.path}", failures, compared);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", vectors, compares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--log", help="the level's placement log")
    parser.add_argument("--sdc", help="the level's constraints")
    parser.add_argument("--partition", nargs=2, metavar=("LOG", "COUNT"),
                        help="placement log of a partition and its instance count, whose chains come first")
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--resets", nargs="+", default=["rst_core_n"])
    parser.add_argument("--patterns", type=Path, help="a STIL pattern file to apply")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    args.output.parent.mkdir(parents=True, exist_ok=True)

    if args.patterns:
        if not args.patterns.is_file():
            sys.exit(f"scan_bench.py: no pattern file {args.patterns}")
        try:
            patterns = Patterns(args.patterns)
        except (StilError, KeyError, IndexError, ValueError, StopIteration) as error:
            sys.exit(f"scan_bench.py: {args.patterns}: {error}")
        text, vectors, compares = pattern_bench(args.top, ports(args.netlist, args.top), patterns, args.output.parent)
        args.output.write_text(text)
        print(f"scan_bench.py: {args.patterns}: {len(patterns.chains)} chains, {vectors} vectors at "
              f"{patterns.period:g} ns, {compares} scan-out values to compare")
        return

    if not args.log or not args.sdc:
        sys.exit("scan_bench.py: a random shift needs --log and --sdc")
    lengths = []
    if args.partition:
        lengths = chain_lengths(args.partition[0]) * int(args.partition[1])
    lengths += chain_lengths(args.log)
    period, cases = shift_mode(args.sdc, "scan_bench.py")

    args.output.write_text(bench(args.top, ports(args.netlist, args.top), lengths, args.clocks, args.resets,
                                 period, cases))
    print(f"scan_bench.py: {len(lengths)} chains of {args.top}, {min(lengths)} to {max(lengths)} flops, "
          f"shift at {period:g} ns with " + ", ".join(f"{name}={value}" for name, value in cases.items()))


if __name__ == "__main__":
    main()
