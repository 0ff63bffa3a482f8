#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# model.py
# Flat gate model of a routed level
# ---------------------------------------------------------------------------
"""Writes the gate model that the pattern generator, the fault simulator and
the scan rule check read, from a routed netlist and its cell Liberty."""

import argparse
import hashlib
import os
import re
import sys
import time
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import liberty                                      # noqa: E402
import scan_patterns                                # noqa: E402

LITERAL = re.compile(r"(\d+)'([bh])([0-9a-fA-F]+)")


def fail(message):
    sys.exit(f"model.py: {message}")


# ---------------------------------------------------------------------------
# Cell types
# ---------------------------------------------------------------------------

@dataclass
class CellType:
    name: str
    kind: str                                       # comb flop gate macro physical
    inputs: list = field(default_factory=list)
    outputs: list = field(default_factory=list)
    tables: list = field(default_factory=list)
    clock: str = ""
    clear: str = "-"
    clear_active: int = 0
    preset: str = "-"
    preset_active: int = 0
    next: int = 0
    functions: list = field(default_factory=list)  # IQ or IQN per output
    enable: int = 0
    clock_pins: list = field(default_factory=list)

    def line(self):
        head = (f"type {self.name} {self.kind} {len(self.inputs)} {' '.join(self.inputs)} "
                f"{len(self.outputs)} {' '.join(self.outputs)}").replace("  ", " ")
        if self.kind == "comb":
            return f"{head} {' '.join(f'{table:x}' for table in self.tables)}"
        if self.kind == "flop":
            return (f"{head} clock {self.clock} clear {self.clear} {self.clear_active} "
                    f"preset {self.preset} {self.preset_active} next {self.next:x} "
                    f"outputs {' '.join(self.functions)}")
        if self.kind == "gate":
            return f"{head} clock {self.clock} enable {self.enable:x}"
        return head

    def data(self):
        return [pin for pin in self.inputs if pin not in (self.clock, self.clear, self.preset)]


def literal_pin(text, cell, what):
    """A single pin and whether it is active high, from 'X' or 'X''."""
    tree = liberty.expression(text)
    if isinstance(tree, str):
        return tree, 1
    if isinstance(tree, tuple) and tree[0] == "not" and isinstance(tree[1], str):
        return tree[1], 0
    fail(f"{cell}: {what} '{text}' is not a single pin")


def bus_bits(library, bus):
    types = {group.args[0]: group for group in library.children("type") if group.args}
    kind = types.get(bus.get("bus_type"))
    if kind is None:
        fail(f"bus {bus.args[0]} has no bus_type that the library defines")
    first, last = int(kind.get("bit_from")), int(kind.get("bit_to"))
    step = 1 if last >= first else -1
    return [f"{bus.args[0]}[{bit}]" for bit in range(first, last + step, step)]


def cell_type(library, cell):
    name = cell.args[0]
    inputs, outputs, functions = [], [], {}
    for group in cell.groups:
        if group.kind == "pin":
            bits = [group.args[0]]
        elif group.kind == "bus":
            bits = bus_bits(library, group)
        else:
            continue
        direction = group.get("direction", "").strip()
        if direction == "input":
            inputs += bits
        elif direction == "output":
            outputs += bits
            for bit in bits:
                functions[bit] = group.get("function") or group.get("state_function")
        elif direction == "inout":
            fail(f"{name}: inout pin {group.args[0]}")

    flops, latches, states = cell.children("ff"), cell.children("latch"), cell.children("statetable")
    if latches:
        fail(f"{name}: latches are not modelled")

    # Flops
    if flops:
        flop = flops[0]
        kind = CellType(name, "flop", inputs, outputs)
        clock, edge = literal_pin(flop.get("clocked_on", ""), name, "clocked_on")
        if not edge:
            fail(f"{name}: falling-edge flops are not modelled")
        kind.clock = clock
        if flop.get("clear"):
            kind.clear, kind.clear_active = literal_pin(flop.get("clear"), name, "clear")
        if flop.get("preset"):
            kind.preset, kind.preset_active = literal_pin(flop.get("preset"), name, "preset")
        if kind.clear != "-" and kind.preset != "-":
            fail(f"{name}: flops with both clear and preset are not modelled")
        for pin in (kind.clock, kind.clear, kind.preset):
            if pin != "-" and pin not in inputs:
                fail(f"{name}: {pin} is not an input")
        kind.next = liberty.table(liberty.expression(flop.get("next_state", "")), kind.data())
        states = {flop.args[0]: "IQ", flop.args[1]: "IQN"} if len(flop.args) == 2 else {}
        for pin in outputs:
            if functions.get(pin) not in states:
                fail(f"{name}: output {pin} is '{functions.get(pin)}', not the flop's state")
            kind.functions.append(states[functions[pin]])
        return kind

    # Clock gates
    if cell.get("clock_gating_integrated_cell"):
        if len(states) != 1 or len(outputs) != 1:
            fail(f"{name}: a clock gate needs one statetable and one output")
        kind = CellType(name, "gate", inputs, outputs)
        clocks = [group.args[0] for group in cell.children("pin") if group.get("clock_gate_clock_pin") == "true"]
        if len(clocks) != 1:
            fail(f"{name}: {len(clocks)} clock pins")
        kind.clock = clocks[0]

        # Latch value while the clock is low, from the statetable rows
        columns = states[0].args[0].split()
        state = states[0].args[1].strip()
        rows = []
        for row in states[0].get("table", "").split(","):
            parts = [part.split() for part in row.split(":")]
            if len(parts) != 3 or len(parts[0]) != len(columns):
                fail(f"{name}: can't read statetable row '{row.strip()}'")
            rows.append((parts[0], parts[2][0]))
        data = kind.data()
        for assignment in range(1 << len(data)):
            values = {pin: (assignment >> bit) & 1 for bit, pin in enumerate(data)}
            values[kind.clock] = 0
            found = [value for pattern, value in rows
                     if all(word == "-" or "LH".index(word) == values[column]
                            for column, word in zip(columns, pattern))]
            if not found or found[0] not in "LH":
                fail(f"{name}: statetable gives no latch value with the clock low")
            kind.enable |= ("LH".index(found[0])) << assignment

        # The output must be CLK & latch
        tree = liberty.expression(functions[outputs[0]])
        for clock_value in (0, 1):
            for latch in (0, 1):
                if liberty.evaluate(tree, {kind.clock: clock_value, state: latch}) != (clock_value & latch):
                    fail(f"{name}: {outputs[0]} is not {kind.clock} & {state}")
        return kind

    # Combinational cells, memories and physical cells
    if not outputs:
        return CellType(name, "physical", inputs, outputs)
    if all(functions.get(pin) is None for pin in outputs) and cell.children("memory"):
        kind = CellType(name, "macro", inputs, outputs)
        kind.clock_pins = [group.args[0] for group in cell.children("pin") if group.get("clock") == "true"]
        return kind
    if len(inputs) > 6:
        fail(f"{name}: more than six inputs")
    kind = CellType(name, "comb", inputs, outputs)
    for pin in outputs:
        if functions.get(pin) is None:
            fail(f"{name}: output {pin} has no function")
        kind.tables.append(liberty.table(liberty.expression(functions[pin]), inputs))
    return kind


class LazyTypes(dict):
    """Cell types built on first use, so that unused cells need no model."""

    def __init__(self, cells):
        super().__init__()
        self.cells = cells

    def get(self, name, default=None):
        if name not in self and name in self.cells:
            self[name] = cell_type(*self.cells[name])
        return super().get(name, default)

    def __missing__(self, name):
        value = self.get(name)
        if value is None:
            raise KeyError(name)
        return value


def read_cells(paths):
    cells = {}
    for path in paths:
        try:
            library = liberty.parse(path)
            for cell in library.children("cell"):
                cells.setdefault(cell.args[0], (library, cell))
        except liberty.LibertyError as error:
            fail(str(error))
    return cells


# ---------------------------------------------------------------------------
# Flat netlist
# ---------------------------------------------------------------------------

def connection_bits(expression, vectors):
    """Net names of a connection, most significant first; '1'b0' style names
    for literal bits."""
    expression = expression.strip()
    parts = [part.strip() for part in expression[1:-1].split(",")] if expression.startswith("{") else \
        ([expression] if expression else [])
    found = []
    for part in parts:
        literal = LITERAL.fullmatch(part)
        if literal:
            width, base, digits = int(literal.group(1)), literal.group(2), literal.group(3)
            value = int(digits, 2 if base == "b" else 16)
            found += [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
        elif re.search(r"\[\d+:\d+\]", part):
            fail(f"part select {part} is not read")
        else:
            found += scan_patterns.nets(part, vectors)
    return found


class Flat:
    def __init__(self, types):
        self.types = types                          # name -> CellType, used or not
        self.net_names = []
        self.net_index = {}
        self.constants = {}
        self.instances = []                         # (name, type, scope, [net per pin])
        self.physical = Counter()

    def net(self, key, name):
        if key not in self.net_index:
            self.net_index[key] = len(self.net_names)
            self.net_names.append(name)
            literal = re.fullmatch(r"1'b([01])", key[1])
            if literal:
                self.constants[self.net_index[key]] = int(literal.group(1))
        return self.net_index[key]

    def add(self, module, vectors, scope, bound, partitions):
        """Instances of a module; bound maps its port bits to nets of the
        level above."""
        def net_of(key):
            if key in bound:
                return bound[key]
            if re.fullmatch(r"1'b[01]", key):
                return self.net(("", key), key)
            return self.net((scope, key), scope + scan_patterns.display(key))

        for direction in ("input", "output"):
            for bit in module.bits(direction):
                net_of(bit)

        for name, (cell, connections) in module.instances.items():
            instance = scope + scan_patterns.display(name)
            if cell in partitions:
                inner, inner_vectors = partitions[cell]
                widths = {port: width for _, port, width in inner.ports}
                inner_bound = {}
                for pin, expression in connections.items():
                    if pin not in widths:
                        fail(f"{instance}: {cell} has no port {pin}")
                    connected = connection_bits(expression, vectors)
                    width = widths[pin]
                    bits = [f"{pin}[{bit}]" for bit in reversed(range(width))] if width else [pin]
                    if len(connected) != len(bits):
                        fail(f"{instance}.{pin} connects {len(connected)} nets to {len(bits)} bits")
                    for bit, key in zip(bits, connected):
                        inner_bound[bit] = net_of(key)
                self.add(inner, inner_vectors, instance + "/", inner_bound, {})
                continue

            kind = self.types.get(cell)
            if kind is None:
                fail(f"{instance}: cell {cell} is in no Liberty file given")
            if kind.kind == "physical":
                self.physical[cell] += 1
                continue
            pins = {}
            for pin, expression in connections.items():
                connected = connection_bits(expression, vectors)
                if pin in kind.inputs or pin in kind.outputs:
                    if len(connected) > 1:
                        fail(f"{instance}.{pin} connects {len(connected)} nets to one bit")
                    if connected:
                        pins[pin] = net_of(connected[0])
                    continue
                bits = [bit for bit in kind.inputs + kind.outputs if bit.startswith(pin + "[")]
                if not bits:
                    fail(f"{instance}: {cell} has no pin {pin}")
                if len(connected) != len(bits):
                    fail(f"{instance}.{pin} connects {len(connected)} nets to {len(bits)} bits")
                for bit, key in zip(bits, connected):
                    pins[bit] = net_of(key)
            self.instances.append((instance, cell, scope, [pins.get(pin, -1) for pin in kind.inputs + kind.outputs]))


# ---------------------------------------------------------------------------
# Kinds and units
# ---------------------------------------------------------------------------

def classify(flat, types, ports, top):
    """kind and unit of every instance; top names the level's own scope."""
    count = len(flat.instances)
    driver = {}                                     # net -> (instance, output index)
    sinks = {}                                      # net -> [(instance, input index)]
    for index, (_, cell, _, nets) in enumerate(flat.instances):
        kind = types[cell]
        for local, net in enumerate(nets):
            if net < 0:
                continue
            if local < len(kind.inputs):
                sinks.setdefault(net, []).append((index, local))
            elif net in driver or net in ports.inputs:
                fail(f"net {flat.net_names[net]} has two drivers")
            else:
                driver[net] = (index, local - len(kind.inputs))

    def buffer(kind):
        return kind.kind == "comb" and len(kind.inputs) == 1 and len(kind.outputs) == 1 \
            and kind.tables[0] in (1, 2)

    # Clock networks: from flop, gate and memory clock pins back to a clock port
    clock = [False] * count
    reaches = {net: True for net in ports.clock_nets}
    starts = []
    for index, (_, cell, _, nets) in enumerate(flat.instances):
        kind = types[cell]
        if kind.kind in ("flop", "gate"):
            clock[index] = kind.kind == "gate"
            starts.append(nets[kind.inputs.index(kind.clock)])
        starts += [nets[kind.inputs.index(pin)] for pin in kind.clock_pins]
    for net in starts:
        path = []
        while net >= 0 and net not in reaches and len(path) < 400:
            source = driver.get(net)
            if source is None:
                break
            through = types[flat.instances[source[0]][1]]
            if buffer(through):
                pin = 0
            elif through.kind == "gate":
                pin = through.inputs.index(through.clock)
            else:
                break
            path.append((net, source[0]))
            net = flat.instances[source[0]][3][pin]
        found = reaches.get(net, False)
        for passed, instance in path:
            reaches[passed] = found
            clock[instance] = clock[instance] or found

    # Test cells. A combinational cell is a test cell when its inputs come
    # from scan_en, scan_mode and the reset ports alone, through other
    # combinational cells or from ties, and at least one from scan_en or
    # scan_mode. This takes in the scan-enable and scan-mode trees and the
    # reset-or-scan-mode gates, but not a reset tree without scan_mode.
    # Net masks: 1 scan_en or scan_mode, 2 a reset, 4 anything else.
    origin = {net: 1 for net in ports.test_nets}
    origin.update({net: 2 for net in ports.reset_nets})
    mask = {}
    expanded = set()

    def input_nets(net):
        index, _ = driver[net]
        kind = types[flat.instances[index][1]]
        return flat.instances[index][3][:len(kind.inputs)]

    def settle(start):
        stack = [start]
        while stack:
            net = stack[-1]
            if net in mask:
                stack.pop()
                continue
            if net in origin:
                mask[net] = origin[net]
            elif net in flat.constants:
                mask[net] = 0
            elif net not in driver or types[flat.instances[driver[net][0]][1]].kind != "comb":
                mask[net] = 4
            elif net not in expanded:
                expanded.add(net)
                stack += [n for n in input_nets(net) if n >= 0 and n not in mask and n not in expanded]
                continue
            else:
                # An input still open here closes a loop; count it as anything else
                value = 0
                for n in input_nets(net):
                    value |= mask.get(n, 4) if n >= 0 else 4
                mask[net] = value
            stack.pop()
        return mask[start]

    kinds = []
    for index, (name, cell, scope, nets) in enumerate(flat.instances):
        kind = types[cell]
        local = name[len(scope):]
        if kind.kind == "comb" and not kind.inputs:
            kinds.append("tie")
        elif local.startswith("spare_"):
            kinds.append("spare")
        elif clock[index]:
            kinds.append("clock")
        elif kind.kind == "comb":
            value = 0
            for net in nets[:len(kind.inputs)]:
                value |= 4 if net < 0 else settle(net)
            kinds.append("test" if value & 1 and not value & 4 else "logic")
        else:
            kinds.append("logic")

    # Units. A name with a dot belongs to its first-level instance. Spares
    # and clock cells have their own units, as have the level module's own
    # flops, gates and memories. Any other cell (synthesis's _N_ cells,
    # buffers, ties) takes the unit of every cell it drives when they share
    # one, else (glue). A load outside the cell's own module, or an output
    # port, counts as (own), so an engine's units are the same alone and
    # linked into the top.
    units = [None] * count
    for index, (name, cell, scope, _) in enumerate(flat.instances):
        prefix = scope[:-1] if scope else top
        local = name[len(scope):]
        if "." in local:
            units[index] = f"{prefix}/{local.split('.')[0]}"
        elif kinds[index] == "spare":
            units[index] = f"{prefix}/(spares)"
        elif kinds[index] == "clock":
            units[index] = f"{prefix}/(clock)"
        elif types[cell].kind != "comb":
            units[index] = f"{prefix}/(own)"

    output_nets = set(ports.output_nets)

    def resolve(start):
        stack = [start]
        while stack:
            index = stack[-1]
            if units[index] is not None and units[index] != "":
                stack.pop()
                continue
            name, cell, scope, nets = flat.instances[index]
            prefix = scope[:-1] if scope else top
            kind = types[cell]
            loads = []
            for net in nets[len(kind.inputs):]:
                if net < 0:
                    continue
                if net in output_nets:
                    loads.append(None)
                loads += [sink for sink, _ in sinks.get(net, [])]
            waiting = [load for load in loads if load is not None and units[load] is None]
            if waiting and units[index] is None:
                units[index] = ""                   # on the stack
                stack += waiting
                continue
            found = {f"{prefix}/(own)" if load is None else units[load] for load in loads}
            found.discard("")
            found = {unit if unit.startswith(prefix + "/") else f"{prefix}/(own)" for unit in found}
            units[index] = found.pop() if len(found) == 1 and len(loads) else f"{prefix}/(glue)"
            stack.pop()

    for index in range(count):
        if units[index] is None:
            resolve(index)
    for index, (_, _, scope, _) in enumerate(flat.instances):
        if not units[index]:
            units[index] = f"{scope[:-1] if scope else top}/(glue)"
    return kinds, units


# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

@dataclass
class Ports:
    lines: list = field(default_factory=list)
    inputs: set = field(default_factory=set)
    clock_nets: set = field(default_factory=set)
    reset_nets: set = field(default_factory=set)
    test_nets: set = field(default_factory=set)
    output_nets: list = field(default_factory=list)


def port_role(name, direction, clocks, resets):
    base = name.split("[")[0]
    if direction == "input":
        if name in clocks:
            return "clock"
        if name in resets:
            return "reset"
        if base in ("scan_en", "scan_mode", "scan_in"):
            return base
        return "func"
    return "scan_out" if base == "scan_out" else "func"


def level_ports(flat, module, clocks, resets):
    ports = Ports()
    for direction in ("input", "output"):
        for bit in module.bits(direction):
            net = flat.net_index[("", bit)]
            role = port_role(bit, direction, clocks, resets)
            ports.lines.append(f"port {'in' if direction == 'input' else 'out'} {bit} {net} {role}")
            if direction == "input":
                ports.inputs.add(net)
                if role == "clock":
                    ports.clock_nets.add(net)
                elif role == "reset":
                    ports.reset_nets.add(net)
                elif role in ("scan_en", "scan_mode"):
                    ports.test_nets.add(net)
            else:
                ports.output_nets.append(net)
    for name in clocks + resets + ["scan_en", "scan_mode"]:
        if name not in module.bits("input"):
            fail(f"{module.name} has no input {name}")
    return ports


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--log", required=True, help="the level's placement log, for the chain lengths")
    parser.add_argument("--liberty", action="append", required=True,
                        help="standard cell Liberty first, then the memories'")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("NETLIST", "LOG"),
                        help="a hardened partition's routed netlist and placement log, linked in")
    parser.add_argument("--clocks", nargs="+", default=["clk_core"])
    parser.add_argument("--resets", nargs="+", default=["rst_core_n"], help="active-low resets")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()
    started = time.time()

    # Cells
    cells = read_cells(args.liberty)
    types = LazyTypes(cells)
    chain_library = scan_patterns.read_library(args.liberty[0])

    # Netlists and chains
    partitions, inner_levels, sources = {}, {}, []
    for netlist, log in args.partition or []:
        text = Path(netlist).read_text() if Path(netlist).is_file() else fail(f"no netlist {netlist}")
        name = re.search(r"^\s*module\s+(\w+)", text, re.M).group(1)
        module, vectors = scan_patterns.read_netlist(netlist, name)
        inner = scan_patterns.Level(module, vectors, chain_library, {})
        inner.trace()
        scan_patterns.check_lengths(inner, log)
        partitions[name] = (module, vectors)
        inner_levels[name] = inner
        sources.append((netlist, log))

    module, vectors = scan_patterns.read_netlist(args.netlist, args.level)
    level = scan_patterns.Level(module, vectors, chain_library, inner_levels)
    chains = level.trace()
    scan_patterns.check_lengths(level, args.log)
    sources.insert(0, (args.netlist, args.log))

    flat = Flat(types)
    flat.add(module, vectors, "", {}, partitions)
    ports = level_ports(flat, module, args.clocks, args.resets)
    for chain in chains:
        if chain.clock not in args.clocks:
            fail(f"chain {chain.index} is clocked by {chain.clock}, which is not among --clocks")
    kinds, units = classify(flat, types, ports, "top" if partitions else args.level)

    # Names must stay unique once the escapes are gone
    if len(set(flat.net_names)) != len(flat.net_names):
        fail("two nets share a name")
    names = [name for name, _, _, _ in flat.instances]
    if len(set(names)) != len(names):
        fail("two instances share a name")
    index_of = {name: index for index, name in enumerate(names)}

    # Chain lines
    chain_lines = []
    for chain in chains:
        chain_lines.append(None)
        parity = False
        links = []
        for name, flip in chain.cells:
            parity ^= flip
            if name not in index_of:
                fail(f"chain {chain.index}: flop {name} is not in the model")
            links.append(f"link {index_of[name]} {int(parity)}")
        chain_lines[-1] = (f"chain {chain.index} scan_in[{chain.index}] scan_out[{chain.index}] {chain.clock} "
                           f"{len(chain.cells)} {int(chain.inverted ^ parity)}")
        chain_lines += links

    # Model file
    used = sorted({cell for _, cell, _, _ in flat.instances})
    by_kind = Counter(kinds)
    pins = sum(len(nets) for _, _, _, nets in flat.instances)
    fault_pins = sum(len(nets) for _, cell, _, nets in flat.instances if types[cell].kind != "macro")
    lines = [
        "# Generated by atpg/model.py, do not edit",
        f"# level {args.level}",
    ]
    lines += [f"# netlist {netlist} sha256 {digest(netlist)}, chain lengths from {log}" for netlist, log in sources]
    lines += [f"# liberty {path}" for path in args.liberty]
    lines += [
        f"# {len(flat.instances)} cells: " + ", ".join(f"{by_kind[kind]} {kind}" for kind in
                                                       ("logic", "spare", "clock", "test", "tie")),
        f"# {sum(flat.physical.values())} physical-only cells left out: "
        + ", ".join(f"{count} {cell}" for cell, count in sorted(flat.physical.items())),
        f"# {pins} pins, {fault_pins} outside memories, {2 * fault_pins} stuck-at faults uncollapsed",
        f"model 1 {args.level}",
    ]
    lines += [types[cell].line() for cell in used]
    lines += [f"net {index} {name}" for index, name in enumerate(flat.net_names)]
    lines += [f"const {net} {value}" for net, value in sorted(flat.constants.items())]
    lines += ports.lines
    for index, (name, cell, _, nets) in enumerate(flat.instances):
        lines.append(f"inst {index} {cell} {kinds[index]} {units[index]} {name} {' '.join(map(str, nets))}")
    lines += chain_lines
    lines.append("end")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    temporary = args.output.with_name(args.output.name + ".tmp")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, args.output)

    print(f"model.py: {args.level}: {len(flat.instances)} cells ("
          + ", ".join(f"{by_kind[kind]} {kind}" for kind in ("logic", "spare", "clock", "test", "tie"))
          + f"), {sum(flat.physical.values())} physical-only left out")
    print(f"model.py: {args.level}: {len(used)} cell types, {len(flat.net_names)} nets, {len(ports.lines)} ports, "
          f"{len(chains)} chains of {' '.join(str(len(chain.cells)) for chain in chains)} flops")
    print(f"model.py: {args.level}: {pins} pins, {fault_pins} outside memories, "
          f"{2 * fault_pins} stuck-at faults uncollapsed")
    print(f"model.py: wrote {args.output} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
