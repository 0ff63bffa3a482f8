#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_patterns.py
# Chain integrity patterns of one routed level
# ---------------------------------------------------------------------------
"""Trace every scan chain of a routed netlist from scan_in[k] to scan_out[k],
through buffers, inverters and the chains of hardened partitions, check each
length against the lengths that the scan stitch printed in the layout log,
and write a flush pattern and a 0011 pattern with the expected scan-out value
of every shift cycle as STIL 1.0. The shift period and the static test pins
come from the shift mode of the level's constraints. Any chain that can't be
traced, or whose length differs from the log, stops the run with no file
written. With --compare the file is written to memory and compared with an
existing one instead."""

import argparse
import hashlib
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

LENGTHS = re.compile(r"^scan chains:((?:\s+\d+)+)\s*$", re.M)

# Fractions of the shift period. The constraints let the tester's inputs
# change 0 to 10 ns after the registers' mean clock edge and read outputs
# from 30 ns after it. The clocks rise at 30 ns, so inputs change 10 ns after
# the edge at the pin, which the insertion delay moves inside that window,
# and the strobe at 28 ns is valid for any insertion delay up to 8 ns.
CLOCK_RISE = 0.75
STROBE     = 0.70

# Lines of a pattern file that name the run rather than the patterns
PROVENANCE = re.compile(r"Ann \{\* (netlist|commit) ")


def fail(message):
    sys.exit(f"scan_patterns.py: {message}")


# ---------------------------------------------------------------------------
# Layout log and constraints
# ---------------------------------------------------------------------------

def chain_lengths(log, tool="scan_patterns.py"):
    if not Path(log).is_file():
        sys.exit(f"{tool}: no placement log {log}")
    found = LENGTHS.findall(Path(log).read_text())
    if not found:
        sys.exit(f"{tool}: no line 'scan chains:' in {log}")
    return [int(word) for word in found[-1].split()]


def shift_mode(sdc, tool="scan_patterns.py"):
    """The shift period and the case analysis of mode shift."""
    if not Path(sdc).is_file():
        sys.exit(f"{tool}: no constraints {sdc}")
    text = Path(sdc).read_text()

    periods = {float(value) for value in
               re.findall(r"^\s*set\s+\w*period\s+\[expr\s+\{\$mode (?:eq \"shift\"|in \{[^}]*\bshift\b[^}]*\})"
                          r"\s+\?\s*([0-9.]+)", text, re.M)}
    if len(periods) != 1:
        sys.exit(f"{tool}: {sdc} gives {len(periods)} shift periods, one expected")

    start = re.search(r"if\s+\{\$mode eq \"shift\"\}\s*\{", text)
    if not start:
        sys.exit(f"{tool}: {sdc} has no branch for mode shift")
    depth, end = 1, start.end()
    while depth and end < len(text):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        end += 1
    cases = {name: int(value) for value, name in
             re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]", text[start.end():end])}
    if not cases:
        sys.exit(f"{tool}: the shift branch of {sdc} sets no case analysis")
    return periods.pop(), cases


# ---------------------------------------------------------------------------
# Cell library
# ---------------------------------------------------------------------------

@dataclass
class Library:
    inputs: dict = field(default_factory=dict)      # cell -> input pins
    outputs: dict = field(default_factory=dict)     # cell -> output pins
    buffers: dict = field(default_factory=dict)     # cell -> (input, output, inverting)
    flops: dict = field(default_factory=dict)       # cell -> {output: inverting}
    gates: dict = field(default_factory=dict)       # cell -> (clock input, clock output)


def read_library(path):
    if not Path(path).is_file():
        fail(f"no cell library {path}")
    library = Library()
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    pins = {}
    flop_state = ""

    def close_cell():
        inputs = {name for name, item in pins.items() if item.get("direction") == "input"}
        outputs = {name: item.get("function", "") for name, item in pins.items()
                   if item.get("direction") == "output"}
        library.inputs[cell] = inputs
        library.outputs[cell] = set(outputs)
        if flop_state and {"SCD", "SCE"} <= inputs:
            library.flops[cell] = {name: function == "IQN" for name, function in outputs.items()
                                   if function in ("IQ", "IQN")}
        elif len(inputs) == 1 and len(outputs) == 1:
            (source,), ((sink, function),) = inputs, outputs.items()
            if function == source:
                library.buffers[cell] = (source, sink, False)
            elif function in (f"!{source}", f"{source}'"):
                library.buffers[cell] = (source, sink, True)
        clock = [name for name, item in pins.items() if item.get("clock_gate_clock_pin")]
        gated = [name for name, item in pins.items() if item.get("clock_gate_out_pin")]
        if len(clock) == 1 and len(gated) == 1:
            library.gates[cell] = (clock[0], gated[0])

    for line in Path(path).read_text().splitlines():
        line = line.split("/*")[0]
        opened = re.match(r"\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
        if opened:
            kind, name = opened.groups()
            if kind == "cell" and cell is None:
                cell, cell_depth, pins, flop_state = name, depth, {}, ""
            elif kind == "pin" and cell is not None and depth == cell_depth + 1:
                pin, pin_depth = name, depth
                pins[pin] = {}
            elif kind == "ff" and cell is not None and depth == cell_depth + 1:
                flop_state = "ff"
        attribute = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if attribute and pin is not None and depth == pin_depth + 1:
            key, value = attribute.groups()
            if key == "direction":
                pins[pin]["direction"] = value.strip()
            elif key == "function":
                pins[pin]["function"] = value.replace(" ", "").replace("(", "").replace(")", "")
            elif key in ("clock_gate_clock_pin", "clock_gate_out_pin"):
                pins[pin][key] = value.strip() == "true"
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            close_cell()
            cell = None
    if not library.flops or not library.buffers:
        fail(f"{path} holds no scan flop or no buffer")
    return library


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", re.S)


@dataclass
class Module:
    name: str
    ports: list                                     # (direction, name, width)
    instances: dict                                 # name -> (cell, {pin bit: net})

    def bits(self, direction):
        found = []
        for kind, name, width in self.ports:
            if kind == direction:
                found += [name] if width == 0 else [f"{name}[{bit}]" for bit in range(width)]
        return found

    def width(self, port):
        for _, name, width in self.ports:
            if name == port:
                return width
        return None


def display(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    if not Path(path).is_file():
        fail(f"no netlist {path}")
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b[^;]*;", text, re.M | re.S)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    if re.search(r"^\s*assign\b", body, re.M):
        fail(f"{path} has assign statements, which the trace does not follow")

    ports = [(direction, name, int(high) - int(low) + 1 if high else 0)
             for direction, high, low, name in DECLARATION.findall(body)]
    vectors = {name: width for _, name, width in ports if width}
    instances = {}
    for cell, name, connections in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "module"):
            continue
        instances[name] = (cell, {pin: expression for pin, expression in PIN.findall(connections)})
    return Module(top, ports, instances), vectors


def nets(expression, vectors):
    """The nets of a connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        parts = [part.strip() for part in expression[1:-1].split(",")]
    else:
        parts = [expression] if expression else []
    found = []
    for part in parts:
        if part.startswith("\\"):
            found.append(part.split()[0])
        elif re.fullmatch(r"\d+'[bh][0-9a-fA-FxXzZ]+", part):
            found.append(None)
        elif part in vectors:
            found += [f"{part}[{bit}]" for bit in reversed(range(vectors[part]))]
        else:
            found.append(part)
    return found


# ---------------------------------------------------------------------------
# Chain trace
# ---------------------------------------------------------------------------

@dataclass
class Chain:
    index: int
    cells: list                                     # (name, inverted before it)
    inverted: bool
    clock: str
    own: int = 0                                    # flops of this level alone


class Level:
    """A module's nets with their loads and drivers, and its chains."""

    def __init__(self, module, vectors, library, partitions):
        self.module = module
        self.library = library
        self.partitions = partitions                # module name -> traced Level
        self.loads = {}
        self.drivers = {}
        self.pins = {}                              # instance -> {pin bit: net}
        for bit in module.bits("input"):
            self.drivers[bit] = ("port", bit)
        for name, (cell, connections) in module.instances.items():
            partition = partitions.get(cell)
            if partition:
                inputs, outputs = set(partition.module.bits("input")), set(partition.module.bits("output"))
            else:
                inputs, outputs = library.inputs.get(cell, set()), library.outputs.get(cell, set())
            pins = {}
            for pin, expression in connections.items():
                connected = nets(expression, vectors)
                width = partition.module.width(pin) if partition else 0
                if width and len(connected) != width:
                    fail(f"{display(name)}.{pin} connects {len(connected)} nets to {width} bits")
                bits = [f"{pin}[{bit}]" for bit in reversed(range(width))] if width else [pin]
                for bit, net in zip(bits, connected):
                    if net is None:
                        continue
                    pins[bit] = net
                    if bit in inputs:
                        self.loads.setdefault(net, []).append((name, bit))
                    elif bit in outputs:
                        self.drivers[net] = (name, bit)
            self.pins[name] = pins

    def cell(self, instance):
        return self.module.instances[instance][0]

    def next_stops(self, net, inverted):
        """Scan inputs that a net reaches through buffers and inverters."""
        stops, queue, seen = [], [(net, inverted)], set()
        outputs = {bit for bit in self.module.bits("output") if bit.startswith("scan_out[")}
        while queue:
            net, inverted = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("port", net, inverted))
            for instance, pin in self.loads.get(net, []):
                cell = self.cell(instance)
                if cell in self.library.buffers and pin == self.library.buffers[cell][0]:
                    _, sink, inverting = self.library.buffers[cell]
                    if sink in self.pins[instance]:
                        queue.append((self.pins[instance][sink], inverted ^ inverting))
                elif cell in self.library.flops and pin == "SCD":
                    stops.append(("flop", instance, inverted))
                elif cell in self.partitions and pin.startswith("scan_in["):
                    stops.append(("partition", (instance, pin), inverted))
        return stops

    def source(self, net, what):
        """The input port that drives a net through buffers, inverters and
        clock gates, and whether it arrives inverted."""
        inverted = False
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                fail(f"{what}: net {display(net)} has no driver")
            instance, pin = driver
            if instance == "port":
                return pin, inverted
            cell = self.cell(instance)
            if cell in self.library.buffers and pin == self.library.buffers[cell][1]:
                source, _, inverting = self.library.buffers[cell]
                inverted ^= inverting
            elif cell in self.library.gates and pin == self.library.gates[cell][1]:
                source = self.library.gates[cell][0]
            elif cell in self.partitions:
                fail(f"{what}: net {display(net)} comes out of partition {display(instance)}")
            else:
                fail(f"{what}: net {display(net)} is driven by {cell} {display(instance)}, not a buffer")
            net = self.pins[instance].get(source)
            if net is None:
                fail(f"{what}: {display(instance)}.{source} is open")
        fail(f"{what}: no port within 200 cells")

    def check_enable(self, instance, pin, enable):
        port, inverted = self.source(self.pins[instance].get(pin, ""), f"{display(instance)}.{pin}")
        if port != enable or inverted:
            fail(f"{display(instance)}.{pin} follows {'inverted ' if inverted else ''}{port}, not {enable}")

    def clock(self, instance, pin):
        port, inverted = self.source(self.pins[instance].get(pin, ""), f"clock of {display(instance)}")
        if inverted:
            fail(f"{display(instance)} is clocked by inverted {port}")
        return port

    def trace(self, enable="scan_en"):
        inputs = [bit for bit in self.module.bits("input") if bit.startswith("scan_in[")]
        flops = {name for name, (cell, _) in self.module.instances.items() if cell in self.library.flops}
        used_flops, used_segments, chains = set(), set(), []

        for instance, (cell, _) in self.module.instances.items():
            if cell in self.library.flops:
                self.check_enable(instance, "SCE", enable)
            elif cell in self.partitions:
                self.check_enable(instance, enable, enable)

        for index in range(len(inputs)):
            start = f"scan_in[{index}]"
            chain = Chain(index, [], False, "")
            clocks = set()
            net, inverted = start, False
            while True:
                stops = self.next_stops(net, inverted)
                if len(stops) != 1:
                    names = ", ".join(f"{kind} {display(str(where))}" for kind, where, _ in stops) or "nothing"
                    fail(f"chain {index} of {self.module.name}: net {display(net)} reaches {names}, "
                         "where exactly one scan input was expected")
                kind, where, inverted = stops[0]
                if kind == "port":
                    if where != f"scan_out[{index}]":
                        fail(f"chain {index} of {self.module.name} ends at {where}")
                    chain.inverted = inverted
                    for _, flip in chain.cells:
                        chain.inverted ^= flip
                    break
                if kind == "flop":
                    if where in used_flops:
                        fail(f"chain {index} of {self.module.name} reaches {display(where)} a second time")
                    used_flops.add(where)
                    chain.cells.append((display(where), inverted))
                    chain.own += 1
                    clocks.add(self.clock(where, "CLK"))
                    outputs = [(pin, inverting) for pin, inverting in self.library.flops[self.cell(where)].items()
                               if pin in self.pins[where]]
                    if len(outputs) != 1:
                        fail(f"{display(where)} drives {len(outputs)} outputs, one expected")
                    pin, inverting = outputs[0]
                    net, inverted = self.pins[where][pin], inverting
                    continue

                # Through a partition's chain
                instance, pin = where
                if where in used_segments:
                    fail(f"chain {index} of {self.module.name} enters {display(instance)}.{pin} a second time")
                used_segments.add(where)
                inner = self.partitions[self.cell(instance)].chains[int(pin[8:-1])]
                cells = inner.cells
                chain.cells.append((f"{display(instance)}/{cells[0][0]}", inverted ^ cells[0][1]))
                chain.cells += [(f"{display(instance)}/{name}", flip) for name, flip in cells[1:]]
                clocks.add(self.clock(instance, inner.clock))
                out = f"scan_out[{inner.index}]"
                if out not in self.pins[instance]:
                    fail(f"{display(instance)}.{out} is open")

                # Inversion from the partition's last flop to its port
                inverted = inner.inverted
                for _, flip in cells:
                    inverted ^= flip
                net = self.pins[instance][out]
            if len(clocks) != 1:
                fail(f"chain {index} of {self.module.name} holds flops of {len(clocks)} clocks: {sorted(clocks)}")
            chain.clock = clocks.pop()
            chains.append(chain)

        left = flops - used_flops
        if left:
            fail(f"{len(left)} scan flops of {self.module.name} are on no chain, such as {display(sorted(left)[0])}")
        for instance, (cell, _) in self.module.instances.items():
            if cell in self.partitions:
                for inner in self.partitions[cell].chains:
                    if (instance, f"scan_in[{inner.index}]") not in used_segments:
                        fail(f"chain {inner.index} of {display(instance)} is on no chain of {self.module.name}")
        self.chains = chains
        return chains


def check_lengths(level, log):
    """Each chain with flops of the level's own holds the number that the
    stitch printed, in chain order."""
    printed = chain_lengths(log)
    own = [chain.own for chain in level.chains if chain.own]
    if own != printed:
        fail(f"{level.module.name}: traced chains hold {own} flops of the level, {log} gives {printed}")


# ---------------------------------------------------------------------------
# Patterns
# ---------------------------------------------------------------------------

def flush(longest):
    """0-fill, 1-fill, then 0 again until the last 1 has left every chain
    and four more cycles."""
    return [0] * longest + [1] * longest + [0] * (longest + 4)


def pattern_0011(longest):
    """Repeated 0011, long enough that every chain shows at least its length
    plus four bits of it after it is filled."""
    return [(0, 0, 1, 1)[cycle % 4] for cycle in range(2 * longest + 4)]


def expected(applied, length, inverted):
    """Scan-out before the clock of each cycle. Every flop starts unknown."""
    return ["X" if cycle < length else "LH"[applied[cycle - length] ^ inverted]
            for cycle in range(len(applied))]


# ---------------------------------------------------------------------------
# STIL
# ---------------------------------------------------------------------------

def quoted(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f'"{name}"'


def group_lines(name, members, indent="    "):
    single = f"{indent}{name} = '{' + '.join(quoted(member) for member in members)}';"
    if len(single) <= 96:
        return [single]
    text = [f"{indent}{name} = '"]
    line = ""
    for position, member in enumerate(members):
        word = quoted(member) + (" + " if position + 1 < len(members) else "")
        if len(line) + len(word) > 88:
            text.append(f"{indent}    {line.rstrip()}")
            line = ""
        line += word
    text.append(f"{indent}    {line.rstrip()}")
    text.append(f"{indent}    ';")
    return text


def data(values):
    """WFC data, with STIL's repeat for long runs of one character."""
    if len(values) > 8 and len(set(values)) == 1:
        return f"\\r{len(values)} {values[0]}"
    return values


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--", ".", ":!tests/cases/scan"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        fail("git can't name the commit of this tree")
    return head + (" with uncommitted changes" if changes else "")


def stil(args, level, period, cases):
    module = level.module
    chains = level.chains
    inputs, outputs = module.bits("input"), module.bits("output")
    clocks, resets = args.clocks, args.resets
    scan_in = [f"scan_in[{chain.index}]" for chain in chains]
    scan_out = [f"scan_out[{chain.index}]" for chain in chains]
    for name in clocks + resets + list(cases):
        if name not in inputs:
            fail(f"{module.name} has no input {name}")
    test = [name for name in inputs if name in cases]
    held = [name for name in inputs if name not in clocks + resets + test + scan_in]
    unused = [name for name in outputs if name not in scan_out]
    others = [name for name in inputs if name not in clocks]
    longest = max(len(chain.cells) for chain in chains)
    rise, strobe = period * CLOCK_RISE, period * STROBE
    table = f"shift_{period:g}ns"
    file_name = args.output.name
    top = args.netlist

    lines = [
        "STIL 1.0;",
        "",
        "// " + "-" * 75,
        f"// {file_name}",
        f"// Scan chain integrity patterns of {module.name}",
        "// " + "-" * 75,
        "",
        "Header {",
        f'    Title "{module.name} scan chain integrity, flush and 0011";',
        '    Source "scripts/scan_patterns.py";',
        "    History {",
        "        Ann {* Generated by scripts/scan_patterns.py; make scan-patterns rewrites it, do not edit *}",
        f"        Ann {{* netlist {top} sha256 {hashlib.sha256(Path(top).read_bytes()).hexdigest()[:16]} *}}",
    ]
    for netlist, _ in args.partition or []:
        lines.append(f"        Ann {{* netlist {netlist} sha256 "
                     f"{hashlib.sha256(Path(netlist).read_bytes()).hexdigest()[:16]} *}}")
    logs = [args.log] + [log for _, log in args.partition or []]
    lines += [
        f"        Ann {{* chain lengths from {' and '.join(logs)} *}}",
        f"        Ann {{* shift mode from {args.sdc} *}}",
        f"        Ann {{* commit {commit()} *}}",
        "    }",
        "}",
        "",
    ]

    # Chain summary
    lines += [
        f"// {len(chains)} chains shift together at {period:g} ns. The si and so strings of each",
        "// shift cycle give the chains in this order, chain 0 first. Inputs in group",
        "// held stay at 0 and outputs in group unused are not compared.",
        "//",
        "// Chain  Scan-in        Scan-out        Clock      Flops  Inverted",
    ]
    for chain in chains:
        lines.append(f"// {chain.index:<6} {'scan_in[%d]' % chain.index:<14} {'scan_out[%d]' % chain.index:<15} "
                     f"{chain.clock:<10} {len(chain.cells):<6} {'yes' if chain.inverted else 'no'}")
    lines.append("")

    # Signals and groups
    lines.append("Signals {")
    for name in inputs:
        lines.append(f"    {quoted(name)} In;")
    for name in outputs:
        lines.append(f"    {quoted(name)} Out;")
    lines += ["}", "", "SignalGroups {"]
    for name, members in [("clocks", clocks), ("resets", resets), ("test", test), ("si", scan_in),
                          ("so", scan_out), ("held", held), ("unused", unused), ("inputs", others),
                          ("outputs", outputs)]:
        if members:
            lines += group_lines(name, members)
    lines += ["}", ""]

    # Chains
    lines.append("ScanStructures {")
    for chain in chains:
        lines += [
            f"    ScanChain chain{chain.index} {{",
            f"        ScanLength {len(chain.cells)};",
            f'        ScanIn "scan_in[{chain.index}]";',
            f'        ScanOut "scan_out[{chain.index}]";',
            f"        ScanInversion {int(chain.inverted)};",
            f"        ScanMasterClock {chain.clock};",
            "        ScanCells",
        ]
        lines += [f"            {'! ' if inverted else ''}\"{name}\"" for name, inverted in chain.cells]
        lines[-1] += ";"
        lines.append("    }")
    lines += ["}", ""]

    # Timing
    lines += [
        "Timing {",
        f"    WaveformTable {table} {{",
        f"        Period '{period:g}ns';",
        "        Waveforms {",
        f"            clocks  {{ 0 {{ '0ns' D; }} P {{ '0ns' D; '{rise:g}ns' U; }} }}",
        "            inputs  { 01 { '0ns' D/U; } }",
        f"            outputs {{ LHX {{ '{strobe:g}ns' L/H/X; }} }}",
        "        }",
        "    }",
        "}",
        "",
        "PatternBurst integrity {",
        "    PatList { flush; shift_0011; }",
        "}",
        "",
        "PatternExec {",
        "    PatternBurst integrity;",
        "}",
        "",
    ]

    # Shift procedure and test setup
    static = [f"clocks = {'0' * len(clocks)};"]
    if resets:
        static.append(f"resets = {'1' * len(resets)};")
    static.append(f"test = {''.join(str(cases[name]) for name in test)};")
    if held:
        static.append(f"held = {data('0' * len(held))};")
    lines += [
        "Procedures {",
        "    shift {",
        f"        W {table};",
        "        V {",
        f"            clocks = {'P' * len(clocks)};",
    ]
    lines += [f"            {line}" for line in static[1:]]
    lines += [
        f"            si = {'#' * len(chains)};",
        f"            so = {'#' * len(chains)};",
    ]
    if unused:
        lines.append(f"            unused = {data('X' * len(unused))};")
    lines += [
        "        }",
        "    }",
        "}",
        "",
        "MacroDefs {",
        "    test_setup {",
        f"        W {table};",
        "        V {",
    ]
    lines += [f"            {line}" for line in static]
    lines += [
        f"            si = {data('0' * len(chains))};",
        f"            so = {data('X' * len(chains))};",
    ]
    if unused:
        lines.append(f"            unused = {data('X' * len(unused))};")
    lines += [
        "        }",
        "    }",
        "}",
        "",
    ]

    # Patterns
    for name, applied, phases in [
        ("flush", flush(longest), [(0, "0-fill"), (longest, "1-fill"), (2 * longest, "0-fill")]),
        ("shift_0011", pattern_0011(longest), [(0, "repeated 0011")]),
    ]:
        outs = [expected(applied, len(chain.cells), chain.inverted) for chain in chains]
        starts = dict(phases)
        lines += [f"Pattern {name} {{", f"    W {table};", "    Macro test_setup;"]
        for cycle, value in enumerate(applied):
            if cycle in starts:
                lines.append(f"    // {starts[cycle]} from cycle {cycle}")
            elif cycle % 100 == 0:
                lines.append(f"    // cycle {cycle}")
            lines.append(f"    Call shift {{ si = {str(value) * len(chains)}; "
                         f"so = {''.join(out[cycle] for out in outs)}; }}")
        lines += ["}", ""]
    return "\n".join(lines)


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def compare(text, path):
    """Every line but the run's provenance must agree."""
    if not path.is_file():
        fail(f"no committed pattern file {path}")
    new = [line for line in text.splitlines() if not PROVENANCE.search(line)]
    old = [line for line in path.read_text().splitlines() if not PROVENANCE.search(line)]
    if new == old:
        note = "" if text == path.read_text() else " (provenance lines differ)"
        print(f"scan_patterns.py: {path} agrees with the netlist and layout log{note}")
        return True
    for number, (first, second) in enumerate(zip(old, new)):
        if first != second:
            print(f"scan_patterns.py: {path} differs, first at its line {number + 1} of the compared lines:")
            print(f"  committed:   {first[:120]}")
            print(f"  regenerated: {second[:120]}")
            break
    else:
        print(f"scan_patterns.py: {path} differs in length, {len(old)} compared lines against {len(new)}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--log", required=True, help="the level's placement log")
    parser.add_argument("--sdc", required=True, help="the level's constraints")
    parser.add_argument("--liberty", required=True, help="the standard cells' Liberty")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("NETLIST", "LOG"),
                        help="a hardened partition's routed netlist and placement log")
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--resets", nargs="*", default=["rst_core_n"], help="active-low resets, held released")
    parser.add_argument("-o", "--output", type=Path, required=True)
    parser.add_argument("--compare", action="store_true", help="compare with OUTPUT instead of writing it")
    args = parser.parse_args()

    library = read_library(args.liberty)
    period, cases = shift_mode(args.sdc)

    partitions = {}
    for netlist, log in args.partition or []:
        text = Path(netlist).read_text() if Path(netlist).is_file() else fail(f"no netlist {netlist}")
        name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        inner = Level(*read_netlist(netlist, name), library, {})
        inner.trace()
        check_lengths(inner, log)
        partitions[name] = inner
        print(f"scan_patterns.py: {name}: {len(inner.chains)} chains traced, "
              f"{' '.join(str(len(chain.cells)) for chain in inner.chains)} flops as {log} gives")

    level = Level(*read_netlist(args.netlist, args.top), library, partitions)
    chains = level.trace()
    check_lengths(level, args.log)
    print(f"scan_patterns.py: {args.top}: {len(chains)} chains traced, "
          f"{' '.join(str(len(chain.cells)) for chain in chains)} flops, its own as {args.log} gives")

    text = stil(args, level, period, cases) + "\n"
    if args.compare:
        sys.exit(0 if compare(text, args.output) else 1)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"scan_patterns.py: wrote {args.output}, shift at {period:g} ns with "
          + ", ".join(f"{name}={value}" for name, value in cases.items()))


if __name__ == "__main__":
    main()
