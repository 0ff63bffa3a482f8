#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rules.py
# Scan rule check of a gate model
# ---------------------------------------------------------------------------
"""Checks that a gate model can take scan patterns: chains, clocks, resets,
combinational loops, and lists its X sources."""

import argparse
import copy
import os
import sys
import time
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))

import scan_patterns                                # noqa: E402

X = 2
RULES = ("chains", "clocks", "resets", "loops")
SPOILS = {
    "chain": ("chains", "the middle flop of chain 0 taken off its chain"),
    "clock-source": ("clocks", "a flop's clock pin driven by a functional input"),
    "gate-enable": ("clocks", "a clock gate's enables driven by a functional input"),
    "clear": ("resets", "a flop's clear driven by a functional input"),
    "loop": ("loops", "a gate's input tied back to its own output"),
}


def fail(message):
    sys.exit(f"rules.py: {message}")


# ---------------------------------------------------------------------------
# Model file
# ---------------------------------------------------------------------------

@dataclass
class Type:
    name: str
    kind: str
    inputs: list
    outputs: list
    tables: list = field(default_factory=list)
    clock: int = -1
    clear: int = -1
    clear_active: int = 0
    preset: int = -1
    preset_active: int = 0
    enable: int = 0
    inverted: list = field(default_factory=list)

    def data(self):
        return [pin for pin in range(len(self.inputs)) if pin not in (self.clock, self.clear, self.preset)]


@dataclass
class Model:
    level: str = ""
    types: dict = field(default_factory=dict)
    nets: list = field(default_factory=list)
    constants: dict = field(default_factory=dict)
    ports: list = field(default_factory=list)       # (direction, name, net, role)
    instances: list = field(default_factory=list)   # [name, type, kind, nets]
    chains: list = field(default_factory=list)      # [index, scan_in, scan_out, clock, count, inverted, links]


def read_model(path):
    if not Path(path).is_file():
        fail(f"no model {path}")
    model = Model()
    ended = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            keyword = words[0]
            if ended:
                raise ValueError("text after end")
            if keyword == "model":
                model.level = words[2]
            elif keyword == "type":
                count = int(words[3])
                inputs = words[4:4 + count]
                outputs = words[5 + count:5 + count + int(words[4 + count])]
                rest = words[5 + count + len(outputs):]
                kind = Type(words[1], words[2], inputs, outputs)
                if kind.kind == "comb":
                    kind.tables = [int(word, 16) for word in rest]
                elif kind.kind == "flop":
                    kind.clock = inputs.index(rest[1])
                    kind.clear = inputs.index(rest[3]) if rest[3] != "-" else -1
                    kind.clear_active = int(rest[4])
                    kind.preset = inputs.index(rest[6]) if rest[6] != "-" else -1
                    kind.preset_active = int(rest[7])
                    kind.inverted = [word == "IQN" for word in rest[11:]]
                elif kind.kind == "gate":
                    kind.clock = inputs.index(rest[1])
                    kind.enable = int(rest[3], 16)
                model.types[kind.name] = kind
            elif keyword == "net":
                if int(words[1]) != len(model.nets):
                    raise ValueError("nets out of order")
                model.nets.append(words[2])
            elif keyword == "const":
                model.constants[int(words[1])] = int(words[2])
            elif keyword == "port":
                model.ports.append((words[1], words[2], int(words[3]), words[4]))
            elif keyword == "inst":
                if int(words[1]) != len(model.instances):
                    raise ValueError("instances out of order")
                model.instances.append([words[5], model.types[words[2]], words[3], [int(word) for word in words[6:]]])
            elif keyword == "chain":
                model.chains.append([int(words[1]), words[2], words[3], words[4], int(words[5]), int(words[6]), []])
            elif keyword == "link":
                model.chains[-1][6].append((int(words[1]), int(words[2])))
            elif keyword == "end":
                ended = True
            else:
                raise ValueError(f"unknown keyword {keyword}")
        except (ValueError, IndexError, KeyError) as error:
            fail(f"{path}:{number}: can't read the line ({error}): {line[:100]}")
    if not ended:
        fail(f"{path} has no end line")
    return model


# ---------------------------------------------------------------------------
# Connectivity and constants
# ---------------------------------------------------------------------------

class Graph:
    def __init__(self, model):
        self.model = model
        self.driver = {}                            # net -> (instance, output)
        self.sinks = {}                             # net -> [(instance, input)]
        self.port_of = {}                           # input port net -> (name, role)
        for direction, name, net, role in model.ports:
            if direction == "in":
                self.port_of[net] = (name, role)
        for index, (_, kind, _, nets) in enumerate(model.instances):
            for local, net in enumerate(nets):
                if net < 0:
                    continue
                if local < len(kind.inputs):
                    self.sinks.setdefault(net, []).append((index, local))
                else:
                    self.driver[net] = (index, local - len(kind.inputs))

    def comb_order(self):
        """Combinational cells in topological order, and those left on loops."""
        model = self.model
        waiting = {}
        ready = []
        for index, (_, kind, _, nets) in enumerate(model.instances):
            if kind.kind != "comb":
                continue
            count = 0
            for net in nets[:len(kind.inputs)]:
                source = self.driver.get(net)
                if net >= 0 and source and model.instances[source[0]][1].kind == "comb":
                    count += 1
            waiting[index] = count
            if not count:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            _, kind, _, nets = model.instances[index]
            for net in nets[len(kind.inputs):]:
                for sink, _ in self.sinks.get(net, []) if net >= 0 else []:
                    if sink in waiting:
                        waiting[sink] -= 1
                        if not waiting[sink]:
                            ready.append(sink)
        left = [index for index, count in waiting.items() if count]
        return order, left

    def constants(self, fixed):
        """Three-valued net values: fixed ports and literals, ties, all else X."""
        model = self.model
        value = {net: X for net in range(len(model.nets))}
        value.update(model.constants)
        for direction, name, net, role in model.ports:
            if direction == "in" and (name in fixed or role in fixed):
                value[net] = fixed.get(name, fixed.get(role))
        order, _ = self.comb_order()
        memo = {}
        for index in order:
            _, kind, _, nets = model.instances[index]
            inputs = tuple(value[net] if net >= 0 else X for net in nets[:len(kind.inputs)])
            for output, net in enumerate(nets[len(kind.inputs):]):
                if net < 0:
                    continue
                key = (kind.name, output, inputs)
                if key not in memo:
                    memo[key] = evaluate(kind.tables[output], inputs)
                value[net] = memo[key]
        return value


def evaluate(table, inputs):
    """Exact three-valued output: every completion of the X inputs."""
    unknown = [bit for bit, value in enumerate(inputs) if value == X]
    base = sum(1 << bit for bit, value in enumerate(inputs) if value == 1)
    seen = set()
    for completion in range(1 << len(unknown)):
        assignment = base
        for position, bit in enumerate(unknown):
            if (completion >> position) & 1:
                assignment |= 1 << bit
        seen.add((table >> assignment) & 1)
        if len(seen) == 2:
            return X
    return seen.pop()


def is_buffer(kind):
    return kind.kind == "comb" and len(kind.inputs) == 1 and len(kind.outputs) == 1 and kind.tables[0] in (1, 2)


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------

def check_chains(model, graph, lengths):
    """Every flop on one chain, links stitched as listed, lengths as the
    stitch printed."""
    errors = []
    flops = {index for index, (_, kind, _, _) in enumerate(model.instances) if kind.kind == "flop"}
    on_chain = Counter()
    ports = {name: net for _, name, net, _ in model.ports}

    def upstream(net):
        """The flop output or input port behind a net, through buffers and
        inverters, and the parity on the way."""
        parity = 0
        for _ in range(1000):
            if net in graph.port_of:
                return ("port", graph.port_of[net][0]), parity
            source = graph.driver.get(net)
            if source is None:
                return ("open", net), parity
            index, output = source
            kind = model.instances[index][1]
            if is_buffer(kind):
                parity ^= kind.tables[0] == 1
                net = model.instances[index][3][0]
                continue
            if kind.kind == "flop":
                parity ^= kind.inverted[output]
            return ("cell", index), parity
        return ("deep", net), parity

    for index, scan_in, scan_out, clock, count, out_inverted, links in model.chains:
        if count != len(links):
            errors.append(f"chain {index} gives {count} flops and lists {len(links)}")
        previous, previous_parity = ("port", scan_in), 0
        for instance, inverted in links:
            on_chain[instance] += 1
            _, kind, _, nets = model.instances[instance]
            scan_data = nets[kind.inputs.index("SCD")] if "SCD" in kind.inputs else -1
            found, parity = upstream(scan_data)
            if found != previous or previous_parity ^ parity != inverted:
                errors.append(f"chain {index}: {model.instances[instance][0]}.SCD is not fed by "
                              f"the chain's previous element with parity {inverted}")
                break
            previous, previous_parity = ("cell", instance), inverted
        else:
            found, parity = upstream(ports.get(scan_out, -1)) if scan_out in ports else (None, 0)
            if found != previous or previous_parity ^ parity != out_inverted:
                errors.append(f"chain {index}: {scan_out} is not fed by its last flop with parity {out_inverted}")

    if not flops or not model.chains:
        errors.append(f"the model holds {len(flops)} flops and {len(model.chains)} chains")
    missing = sorted(flops - set(on_chain))
    if missing:
        errors.append(f"{len(missing)} flops are on no chain, such as {model.instances[missing[0]][0]}")
    twice = [instance for instance, count in on_chain.items() if count > 1]
    if twice:
        errors.append(f"{len(twice)} flops are on two chains, such as {model.instances[twice[0]][0]}")

    # Own flops of each module per chain, in chain order, against the stitch
    # Names of the level's own cells may hold a slash as well, so scopes are
    # told apart by the partition prefixes alone.
    scopes = [scope for scope in lengths if scope]
    for scope, printed in lengths.items():
        counts = []
        for chain in model.chains:
            names = [model.instances[instance][0] for instance, _ in chain[6]]
            if scope:
                own = sum(name.startswith(scope) for name in names)
            else:
                own = sum(not any(name.startswith(other) for other in scopes) for name in names)
            if own:
                counts.append(own)
        if counts != printed:
            errors.append(f"flops of {scope[:-1] or model.level} on the chains are {counts}, "
                          f"its stitch gives {printed}")
    detail = f"{len(on_chain)} flops on {len(model.chains)} chains of " \
             f"{' '.join(str(len(chain[6])) for chain in model.chains)}"
    return errors, detail


def check_clocks(model, graph, values):
    """Clock pins back to a clock port through buffers, inverters and
    enabled clock gates."""
    errors = []
    gates = [index for index, (_, kind, _, _) in enumerate(model.instances) if kind.kind == "gate"]
    chain_clock = {}
    for chain in model.chains:
        for instance, _ in chain[6]:
            chain_clock[instance] = chain[3]

    disabled = []
    for index in gates:
        _, kind, _, nets = model.instances[index]
        data = tuple(values[nets[pin]] if nets[pin] >= 0 else X for pin in kind.data())
        if evaluate(kind.enable, data) != 1:
            disabled.append(model.instances[index][0])
    if disabled:
        errors.append(f"{len(disabled)} clock gates are not enabled under scan_mode=1, such as {disabled[0]}")

    broken, inverted, wrong = [], [], []
    reached = Counter()
    for index, (name, kind, _, nets) in enumerate(model.instances):
        if kind.kind not in ("flop", "gate"):
            continue
        net, parity = nets[kind.clock], 0
        port = None
        for _ in range(1000):
            if net in graph.port_of:
                port_name, role = graph.port_of[net]
                port = port_name if role == "clock" else None
                break
            source = graph.driver.get(net)
            if source is None:
                break
            through = model.instances[source[0]][1]
            if is_buffer(through):
                parity ^= through.tables[0] == 1
                net = model.instances[source[0]][3][0]
            elif through.kind == "gate":
                net = model.instances[source[0]][3][through.clock]
            else:
                break
        if port is None:
            broken.append(name)
        elif parity:
            inverted.append(name)
        else:
            reached[port] += 1
            if index in chain_clock and chain_clock[index] != port:
                wrong.append(name)
    if not reached:
        errors.append("no clock pin traces to a clock port")
    if broken:
        errors.append(f"{len(broken)} clock pins do not trace to a clock port through buffers, "
                      f"inverters and clock gates, such as {broken[0]}")
    if inverted:
        errors.append(f"{len(inverted)} clock pins see an inverted clock, such as {inverted[0]}")
    if wrong:
        errors.append(f"{len(wrong)} flops are clocked by another port than their chain's, such as {wrong[0]}")
    detail = f"{sum(reached.values())} clock pins from " + ", ".join(
        f"{port} {count}" for port, count in sorted(reached.items())) + f", {len(gates) - len(disabled)} of " \
        f"{len(gates)} gates enabled"
    return errors, detail


def check_resets(model, values):
    errors, held, count = [], Counter(), 0
    for name, kind, _, nets in model.instances:
        if kind.kind != "flop":
            continue
        for pin, active, what in ((kind.clear, kind.clear_active, "clear"), (kind.preset, kind.preset_active, "preset")):
            if pin < 0:
                continue
            count += 1
            value = values[nets[pin]] if nets[pin] >= 0 else X
            if value != 1 - active:
                held[what] += 1
                if held[what] == 1:
                    errors.append(f"{name}.{kind.inputs[pin]} ({what}) is {'X' if value == X else value} "
                                  f"under scan_mode=1 and resets=1, not held at {1 - active}")
    for what, number in held.items():
        if number > 1:
            errors.append(f"{number} {what} pins in all are not held inactive")
    return errors, f"{count} clear and preset pins held inactive" if not errors else f"{count} clear and preset pins"


def check_loops(model, graph):
    """Loops among combinational cells, by strongly connected components."""
    _, left = graph.comb_order()
    if not left:
        count = sum(kind.kind == "comb" for _, kind, _, _ in model.instances)
        return [], f"{count} combinational cells, no loop"

    # Tarjan over the cells that the ordering could not place
    members = set(left)
    edges = {}
    for index in left:
        _, kind, _, nets = model.instances[index]
        edges[index] = [sink for net in nets[len(kind.inputs):] if net >= 0
                        for sink, _ in graph.sinks.get(net, []) if sink in members]
    number, low, stack, on_stack, loops = {}, {}, [], set(), []
    counter = 0
    for root in left:
        if root in number:
            continue
        work = [(root, 0)]
        while work:
            node, position = work.pop()
            if position == 0:
                number[node] = low[node] = counter
                counter += 1
                stack.append(node)
                on_stack.add(node)
            if position < len(edges[node]):
                work.append((node, position + 1))
                child = edges[node][position]
                if child not in number:
                    work.append((child, 0))
                elif child in on_stack:
                    low[node] = min(low[node], number[child])
                continue
            if work:
                parent = work[-1][0]
                low[parent] = min(low[parent], low[node])
            if low[node] == number[node]:
                component = []
                while True:
                    member = stack.pop()
                    on_stack.discard(member)
                    component.append(member)
                    if member == node:
                        break
                if len(component) > 1 or node in edges[node]:
                    loops.append(component)
    names = sorted(model.instances[index][0] for index in loops[0]) if loops else []
    errors = [f"{len(loops)} combinational loops, the first through {len(names)} cells: {' '.join(names[:6])}"]
    return errors, f"{len(left)} cells on or behind loops"


def x_sources(model, graph):
    rows = []
    functional = [name for direction, name, _, role in model.ports if direction == "in" and role == "func"]
    rows.append(("functional input ports", len(functional)))
    memory = loaded = 0
    open_inputs = 0
    for _, kind, _, nets in model.instances:
        if kind.kind == "macro":
            outputs = [net for net in nets[len(kind.inputs):] if net >= 0]
            memory += len(outputs)
            loaded += sum(1 for net in outputs if net in graph.sinks)
        else:
            open_inputs += sum(1 for net in nets[:len(kind.inputs)] if net < 0)
    rows.append((f"memory outputs ({loaded} with loads)", memory))
    rows.append(("open cell inputs", open_inputs))
    undriven = [net for net in graph.sinks if net not in graph.driver and net not in graph.port_of
                and net not in model.constants]
    rows.append(("undriven nets with loads", len(undriven)))
    return rows


# ---------------------------------------------------------------------------
# Spoiled models
# ---------------------------------------------------------------------------

def spoil(model, name):
    """A copy of the model with one rule broken."""
    model = copy.deepcopy(model)
    functional = next(net for direction, _, net, role in model.ports if direction == "in" and role == "func")
    if name == "chain":
        chain = model.chains[0]
        del chain[6][len(chain[6]) // 2]
        chain[4] -= 1
    elif name == "clock-source":
        index = next(index for index, (_, kind, _, _) in enumerate(model.instances) if kind.kind == "flop")
        _, kind, _, nets = model.instances[index]
        nets[kind.clock] = functional
    elif name == "gate-enable":
        index = next(index for index, (_, kind, _, _) in enumerate(model.instances) if kind.kind == "gate")
        _, kind, _, nets = model.instances[index]
        for pin in kind.data():
            nets[pin] = functional
    elif name == "clear":
        index = next(index for index, (_, kind, _, _) in enumerate(model.instances)
                     if kind.kind == "flop" and kind.clear >= 0)
        _, kind, _, nets = model.instances[index]
        nets[kind.clear] = functional
    elif name == "loop":
        index = next(index for index, (_, kind, _, nets) in enumerate(model.instances)
                     if kind.kind == "comb" and len(kind.inputs) >= 2 and nets[len(kind.inputs)] >= 0)
        _, kind, _, nets = model.instances[index]
        nets[0] = nets[len(kind.inputs)]
    return model


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def run(model, lengths, resets):
    graph = Graph(model)
    fixed = {"scan_mode": 1}
    fixed.update({name: 1 for name in resets})
    values = graph.constants(fixed)
    results = {
        "chains": check_chains(model, graph, lengths),
        "clocks": check_clocks(model, graph, values),
        "resets": check_resets(model, values),
        "loops": check_loops(model, graph),
    }
    return results, x_sources(model, graph)


def report(model, results, sources, path, source_name):
    lines = [
        f"# Generated by atpg/rules.py from {source_name}, do not edit",
        f"Scan rules of {model.level}",
        "",
        f"{'Rule':<8} {'Result':<7} Checked",
    ]
    for rule in RULES:
        errors, detail = results[rule]
        lines.append(f"{rule:<8} {'fail' if errors else 'pass':<7} {detail}")
    broken = [(rule, error) for rule in RULES for error in results[rule][0]]
    if broken:
        lines += ["", "Broken rules:"]
        lines += [f"  {rule}: {error}" for rule, error in broken]
    lines += ["", f"{'X source':<36} Count"]
    lines += [f"{name:<36} {count}" for name, count in sources]
    text = "\n".join(lines) + "\n"
    if path:
        path.parent.mkdir(parents=True, exist_ok=True)
        temporary = path.with_name(path.name + ".tmp")
        temporary.write_text(text)
        os.replace(temporary, path)
    return text, broken


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--model", required=True)
    parser.add_argument("--log", required=True, help="the level's placement log, for the stitch's chain lengths")
    parser.add_argument("--partition", nargs=2, action="append", metavar=("INSTANCE", "LOG"), default=[],
                        help="a linked partition's instance and its placement log")
    parser.add_argument("--resets", nargs="+", default=["rst_core_n"], help="active-low resets, held at 1")
    parser.add_argument("-o", "--output", type=Path)
    group = parser.add_mutually_exclusive_group()
    group.add_argument("--spoil", choices=sorted(SPOILS), help="break one rule in the model before the check")
    group.add_argument("--bad", action="store_true", help="break each rule in turn; each must be rejected")
    args = parser.parse_args()
    started = time.time()

    model = read_model(args.model)
    if model.level != args.level:
        fail(f"{args.model} is a model of {model.level}, not {args.level}")
    lengths = {"": scan_patterns.chain_lengths(args.log, "rules.py")}
    for instance, log in args.partition:
        lengths[instance + "/"] = scan_patterns.chain_lengths(log, "rules.py")
    for name in args.resets:
        if not any(port[1] == name and port[3] == "reset" for port in model.ports):
            fail(f"{args.model} has no reset port {name}")

    if args.bad:
        missed = 0
        for name, (rule, description) in SPOILS.items():
            results, _ = run(spoil(model, name), lengths, args.resets)
            broken = [other for other in RULES if results[other][0]]
            if broken == [rule]:
                print(f"rules.py: {description}: rule {rule} broken, as it must be: {results[rule][0][0]}")
            else:
                missed += 1
                print(f"rules.py: {description}: broken rules are {broken or 'none'}, only {rule} expected")
        print(f"rules.py: {args.level}: {len(SPOILS) - missed} of {len(SPOILS)} spoiled models rejected "
              f"in {time.time() - started:.0f} s")
        sys.exit(1 if missed else 0)

    if args.spoil:
        model = spoil(model, args.spoil)
        print(f"rules.py: spoiled model, {SPOILS[args.spoil][1]}")
    results, sources = run(model, lengths, args.resets)
    text, broken = report(model, results, sources, args.output, args.model)
    sys.stdout.write(text)
    for rule, error in broken:
        print(f"rules.py: {args.level}: rule {rule} broken: {error}")
    verdict = "RULES FAIL" if broken else "RULES PASS"
    print(f"rules.py: {args.level}: {verdict} in {time.time() - started:.0f} s")
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()
