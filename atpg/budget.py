#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# budget.py
# Stuck-at recovery budget of the test logic
# ---------------------------------------------------------------------------

import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys
import tempfile
import time
from collections import Counter, defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

X = 2
XOR2_AREA = 14.5
AND2_AREA = 9.1
FLOP_AREA = 63.5
GATE_AREA = 30.8
INV_AREA = 5.4
FIGURES = ("flat", "engines", "top")

WRAPPERS = {
    "RM_IHPSG13_1P_512x32_c2_bm_bist": "mem_1p_512x32",
    "RM_IHPSG13_1P_512x64_c2_bm_bist": "mem_1p_512x64",
    "RM_IHPSG13_2P_256x32_c2_bm_bist": "mem_2p_256x32",
    "RM_IHPSG13_2P_512x32_c2_bm_bist": "mem_2p_512x32",
}


def fail(message):
    sys.exit(f"budget.py: {message}")


def figure_of(unit):
    return "engines" if unit.startswith("u_engine") else "top"


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class CellType:
    def __init__(self, words):
        self.name, self.kind = words[1], words[2]
        count = int(words[3])
        self.inputs = words[4:4 + count]
        at = 4 + count
        count = int(words[at])
        self.outputs = words[at + 1:at + 1 + count]
        rest = words[at + 1 + count:]
        self.tables = [int(t, 16) for t in rest[:count]] if self.kind == "comb" else []


class Model:
    def __init__(self, path):
        self.path = path
        self.level = None
        self.lines = []
        self.types = {}
        self.net_names = []
        self.ports = []
        self.inst_type, self.inst_kind, self.inst_unit, self.inst_name = [], [], [], []
        self.inst_nets, self.first_pin = [], []
        self.pin_instance = []
        self.chained = set()
        self.chain_position = {}
        chain = -1
        ended = False
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                self.lines.append(line)
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split()
                keyword = words[0]
                if ended:
                    fail(f"{path}:{number}: text after end")
                if keyword == "model":
                    self.level = words[2]
                elif keyword == "type":
                    cell = CellType(words)
                    self.types[cell.name] = cell
                elif keyword == "net":
                    if int(words[1]) != len(self.net_names):
                        fail(f"{path}:{number}: nets out of order")
                    self.net_names.append(words[2])
                elif keyword == "const":
                    fail(f"{path}:{number}: constant nets are not expected in a routed model")
                elif keyword == "port":
                    self.ports.append((words[1], words[2], int(words[3]), words[4]))
                elif keyword == "inst":
                    cell = self.types.get(words[2])
                    if cell is None or int(words[1]) != len(self.inst_type):
                        fail(f"{path}:{number}: bad instance line")
                    nets = [int(n) for n in words[6:]]
                    if len(nets) != len(cell.inputs) + len(cell.outputs):
                        fail(f"{path}:{number}: {len(nets)} nets on a cell of "
                             f"{len(cell.inputs) + len(cell.outputs)} pins")
                    self.first_pin.append(len(self.pin_instance))
                    self.pin_instance.extend([len(self.inst_type)] * len(nets))
                    self.inst_type.append(cell)
                    self.inst_kind.append(words[3])
                    self.inst_unit.append(words[4])
                    self.inst_name.append(words[5])
                    self.inst_nets.append(nets)
                elif keyword == "link":
                    self.chained.add(int(words[1]))
                    self.chain_position[int(words[1])] = (chain, len(self.chain_position))
                elif keyword == "chain":
                    chain = int(words[1])
                elif keyword == "end":
                    ended = True
                else:
                    fail(f"{path}:{number}: unknown keyword {keyword}")
        if not ended:
            fail(f"{path}: no end line, the model is cut short")
        self.connect()

    def connect(self):
        count = len(self.net_names)
        self.driver = [-1] * count
        self.sinks = [[] for _ in range(count)]
        self.port_in = {}
        self.port_out = defaultdict(list)
        for direction, name, net, role in self.ports:
            if direction == "in":
                self.port_in[net] = (name, role)
            else:
                self.port_out[net].append((name, role))
        for instance, nets in enumerate(self.inst_nets):
            cell = self.inst_type[instance]
            inputs = len(cell.inputs)
            for local, net in enumerate(nets):
                if net < 0:
                    continue
                if local < inputs:
                    self.sinks[net].append((instance, local))
                else:
                    self.driver[net] = (instance, local)

    def pin_name(self, pin):
        instance = self.pin_instance[pin]
        cell = self.inst_type[instance]
        local = pin - self.first_pin[instance]
        names = cell.inputs + cell.outputs
        return f"{self.inst_name[instance]}/{names[local]}"

    def net_of_pin(self, pin):
        instance = self.pin_instance[pin]
        return self.inst_nets[instance][pin - self.first_pin[instance]]

    def is_scan_flop_output(self, net):
        driver = self.driver[net]
        if driver == -1:
            return False
        instance, _ = driver
        return self.inst_type[instance].kind == "flop" and instance in self.chained


# ---------------------------------------------------------------------------
# Fault list, checked against the model
# ---------------------------------------------------------------------------

class Faults:
    def __init__(self, path, model):
        opener = gzip.open if str(path).endswith(".gz") else open
        self.cls, self.reason, self.unit, self.kind, self.members = {}, {}, {}, {}, Counter()
        header = False
        seen = 0
        pins = len(model.pin_instance)
        with opener(path, "rt") as stream:
            for number, line in enumerate(stream, 1):
                if not line.strip() or line.startswith("#"):
                    continue
                words = line.split()
                if not header:
                    if words[:2] != ["faults", "1"]:
                        fail(f"{path}: not a fault list")
                    if words[2] != model.level:
                        fail(f"{path}: fault list of {words[2]}, model of {model.level}")
                    header = True
                    continue
                if len(words) not in (9, 10):
                    fail(f"{path}:{number}: {len(words)} words, 9 or 10 expected")
                fault, root = int(words[0]), int(words[1])
                pin = fault >> 1
                if pin >= pins:
                    fail(f"{path}:{number}: fault {fault} beyond the model's {pins} pins")
                if model.pin_name(pin) != words[5] or words[6] != ("SA1" if fault & 1 else "SA0"):
                    fail(f"{path}:{number}: fault {fault} is {model.pin_name(pin)} "
                         f"{'SA1' if fault & 1 else 'SA0'} in the model, {words[5]} {words[6]} in the list")
                instance = model.pin_instance[pin]
                if model.inst_unit[instance] != words[8]:
                    fail(f"{path}:{number}: unit {words[8]}, the model has {model.inst_unit[instance]}")
                seen += 1
                self.members[root] += 1
                if fault == root:
                    self.cls[root] = words[2]
                    self.reason[root] = words[3]
                    self.unit[root] = words[8]
                    self.kind[root] = words[7]
        if not header:
            fail(f"{path}: empty fault list")
        missing = [root for root in self.members if root not in self.cls]
        if missing:
            fail(f"{path}: {len(missing)} representatives without their own line, first {missing[0]}")
        macro_pins = sum(len(model.inst_nets[i]) for i, c in enumerate(model.inst_type) if c.kind == "macro")
        if seen != 2 * (pins - macro_pins):
            fail(f"{path}: {seen} faults, the model has {2 * (pins - macro_pins)} outside the memories")

    def representatives(self, cls=None, reason=None):
        return [r for r in self.cls if (cls is None or self.cls[r] == cls) and (reason is None or self.reason[r] == reason)]


# ---------------------------------------------------------------------------
# Test-mode constants and sensitized forward cones
# ---------------------------------------------------------------------------

def evaluate(table, values):
    unknown = [k for k, v in enumerate(values) if v == X]
    base = sum(1 << k for k, v in enumerate(values) if v == 1)
    result = None
    for assignment in range(1 << len(unknown)):
        index = base
        for bit, k in enumerate(unknown):
            if assignment >> bit & 1:
                index |= 1 << k
        value = table >> index & 1
        if result is None:
            result = value
        elif result != value:
            return X
    return result


def sensitizable(table, values, position):
    unknown = [k for k, v in enumerate(values) if v == X and k != position]
    base = sum(1 << k for k, v in enumerate(values) if v == 1 and k != position)
    for assignment in range(1 << len(unknown)):
        index = base
        for bit, k in enumerate(unknown):
            if assignment >> bit & 1:
                index |= 1 << k
        if (table >> index & 1) != (table >> (index | 1 << position) & 1):
            return True
    return False


def test_mode_values(model, held_inputs=()):
    """Constants of the capture frame as the generator sees them in test mode:
    scan_mode and the resets at 1, scan_en unknown, tie cells, and any input
    port named in held_inputs at 0."""
    values = [X] * len(model.net_names)
    work = []
    for net, (name, role) in model.port_in.items():
        if role in ("scan_mode", "reset"):
            values[net] = 1
            work.append(net)
        elif name in held_inputs:
            values[net] = 0
            work.append(net)
    for instance, cell in enumerate(model.inst_type):
        if cell.kind == "comb" and not cell.inputs:
            for o, net in enumerate(model.inst_nets[instance]):
                if net >= 0:
                    values[net] = cell.tables[o] & 1
                    work.append(net)
    while work:
        net = work.pop()
        for instance, _ in model.sinks[net]:
            cell = model.inst_type[instance]
            if cell.kind != "comb":
                continue
            nets = model.inst_nets[instance]
            inputs = [values[n] if n >= 0 else X for n in nets[:len(cell.inputs)]]
            for o, out in enumerate(nets[len(cell.inputs):]):
                if out < 0 or values[out] != X:
                    continue
                value = evaluate(cell.tables[o], inputs)
                if value != X:
                    values[out] = value
                    work.append(out)
    return values


class Cones:
    """Where a fault's effect can go in one capture frame: macro input pins,
    functional output ports, and sequential cells (whose capture the
    generator has found unobservable for the faults asked about)."""

    def __init__(self, model, values):
        self.model = model
        self.values = values
        self.cache = {}

    def through(self, instance, local):
        model = self.model
        cell = model.inst_type[instance]
        nets = model.inst_nets[instance]
        inputs = [self.values[n] if n >= 0 else X for n in nets[:len(cell.inputs)]]
        return [out for o, out in enumerate(nets[len(cell.inputs):])
                if out >= 0 and sensitizable(cell.tables[o], inputs, local)]

    def from_pin(self, pin):
        model = self.model
        instance = model.pin_instance[pin]
        cell = model.inst_type[instance]
        local = pin - model.first_pin[instance]
        if local >= len(cell.inputs):
            start = [model.inst_nets[instance][local]]
        elif cell.kind == "comb":
            start = self.through(instance, local)
        else:
            return set(), set()
        macro_pins, outputs = set(), set()
        seen = set(start)
        work = list(start)
        while work:
            net = work.pop()
            for name, role in model.port_out.get(net, ()):
                outputs.add(name)
            for instance, local in model.sinks[net]:
                kind = model.inst_type[instance].kind
                if kind == "macro":
                    macro_pins.add((instance, local))
                elif kind == "comb":
                    for out in self.through(instance, local):
                        if out not in seen:
                            seen.add(out)
                            work.append(out)
        return macro_pins, outputs


# ---------------------------------------------------------------------------
# Macro pin groups
# ---------------------------------------------------------------------------

GROUPS = {
    "ADDR": "address", "DIN": "write data", "BM": "write mask", "WEN": "enables", "REN": "enables",
    "MEN": "enables", "DLY": "delay", "CLK": "clock", "BIST_EN": "BIST enable", "BIST_ADDR": "BIST address",
    "BIST_DIN": "BIST data", "BIST_BM": "BIST mask", "BIST_WEN": "BIST enables", "BIST_REN": "BIST enables",
    "BIST_MEN": "BIST enables", "BIST_CLK": "clock",
}

# Wrapper input behind each pin group, by wrapper kind and side
RTL_INPUTS = {
    ("1p", "A", "address"): "addr",
    ("1p", "A", "write data"): "wr_data",
    ("1p", "A", "enables"): "en, we, bist_bus[0]",
    ("1p", "A", "BIST enable"): "bist_bus[1]",
    ("1p", "A", "BIST address"): "bist_bus[12:4]",
    ("1p", "A", "BIST data"): "bist_bus[14:13]",
    ("1p", "A", "BIST enables"): "bist_bus[3:2]",
    ("2p", "A", "address"): "wr_addr",
    ("2p", "A", "write data"): "wr_data",
    ("2p", "A", "enables"): "wr_en, bist_bus[0]",
    ("2p", "B", "address"): "rd_addr",
    ("2p", "B", "enables"): "rd_en, bist_bus[0]",
    ("2p", "A", "BIST enable"): "bist_bus[1]",
    ("2p", "B", "BIST enable"): "bist_bus[1]",
    ("2p", "A", "BIST address"): "bist_bus[12:4]",
    ("2p", "B", "BIST address"): "bist_bus[12:4]",
    ("2p", "A", "BIST data"): "bist_bus[14:13]",
    ("2p", "A", "BIST enables"): "bist_bus[2], bist_bus[12]",
    ("2p", "B", "BIST enables"): "bist_bus[3], bist_bus[12]",
}


def macro_pin_group(model, instance, local):
    cell = model.inst_type[instance]
    name = cell.inputs[local]
    side, rest = name[0], re.sub(r"\[\d+\]$", "", name[2:])
    group = GROUPS.get(rest)
    if group is None:
        fail(f"macro pin {name} of {cell.name} has no group")
    net = model.inst_nets[instance][local]
    if net < 0:
        return side, "open"
    driver = model.driver[net]
    if driver != -1 and model.inst_type[driver[0]].kind == "comb" and not model.inst_type[driver[0]].inputs:
        return side, "constant"
    return side, group


def rtl_input(model, instance, side, group):
    wrapper = WRAPPERS.get(model.inst_type[instance].name, "")
    if group == "constant":
        return "tie cells"
    kind = "2p" if "_2p_" in wrapper else "1p"
    text = RTL_INPUTS.get((kind, side, group), "-")
    if "256x32" in wrapper and group == "BIST address":
        text = "bist_bus[11:4]"
    return text


class MacroPins:
    """Every macro instance's input pins by group, with the nets behind them."""

    def __init__(self, model):
        self.model = model
        self.macros = [i for i, cell in enumerate(model.inst_type) if cell.kind == "macro"]
        self.groups = {}
        self.nets = defaultdict(set)
        for instance in self.macros:
            cell = model.inst_type[instance]
            for local in range(len(cell.inputs)):
                key = (instance,) + macro_pin_group(model, instance, local)
                self.groups[(instance, local)] = key
                net = model.inst_nets[instance][local]
                if net >= 0:
                    self.nets[key].add(net)

    def keys(self, instance):
        return sorted({key for key in self.nets if key[0] == instance}, key=lambda k: (k[1], k[2]))

    def observable_nets(self, key):
        """Logic-driven nets of a group, less those straight from a scan flop"""
        if key[2] in ("constant", "clock", "open"):
            return set()
        return {net for net in self.nets[key] if not self.model.is_scan_flop_output(net)}


# ---------------------------------------------------------------------------
# Where each unobserved fault goes
# ---------------------------------------------------------------------------

class Reach:
    def __init__(self, model, faults, pins, values):
        cones = Cones(model, values)
        self.model, self.faults, self.pins = model, faults, pins
        self.groups, self.nets, self.outputs = {}, {}, {}
        for root in faults.representatives("AU", "au-unobserved"):
            macro_pins, outputs = cones.from_pin(root >> 1)
            self.groups[root] = {pins.groups[pin] for pin in macro_pins}
            self.nets[root] = {model.inst_nets[pin[0]][pin[1]] for pin in macro_pins}
            self.outputs[root] = outputs

        self.by_net, self.by_output = defaultdict(set), defaultdict(set)
        for root in self.groups:
            for net in self.nets[root]:
                self.by_net[net].add(root)
            for name in self.outputs[root]:
                self.by_output[name].add(root)

    def recovered(self, nets=(), outputs=()):
        found = set()
        for net in nets:
            found |= self.by_net.get(net, set())
        for name in outputs:
            found |= self.by_output.get(name, set())
        return found

    def by_figure(self, roots):
        counts = Counter()
        for root in roots:
            counts["flat"] += 1
            counts[figure_of(self.faults.unit[root])] += 1
        return counts

    def nowhere(self):
        return {root for root in self.groups if not self.groups[root] and not self.outputs[root]}


# ---------------------------------------------------------------------------
# The generator's own classes on an edited copy of the model
# ---------------------------------------------------------------------------

def variant_classes(model, atpg, work, name, observe_nets=(), held_inputs=()):
    """Runs `atpg faults` on the model with observe_nets read at added scan
    outputs and the named input ports tied to 0; returns each representative's
    class and reason."""
    work.mkdir(parents=True, exist_ok=True)
    stem = re.sub(r"[^A-Za-z0-9_.]+", "_", name)
    path = work / f"{stem}.model.txt"
    observe_nets = sorted(set(observe_nets))
    held = set(held_inputs)
    found = set()
    with open(path, "w") as out:
        last_port = max(i for i, line in enumerate(model.lines) if line.startswith("port "))
        for index, line in enumerate(model.lines):
            if line.startswith("port in "):
                words = line.split()
                if words[2] in held:
                    found.add(words[2])
                    line = f"const {words[3]} 0\n"
            out.write(line)
            if index == last_port:
                for number, net in enumerate(observe_nets):
                    out.write(f"port out budget_observe[{number}] {net} scan_out\n")
    if found != held:
        fail(f"no input ports {sorted(held - found)} in {model.path}")
    listing = work / f"{stem}.faults.txt"
    run = subprocess.run([atpg, "faults", str(path), "-o", str(listing)], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"atpg faults on {path} failed: {run.stderr.strip() or run.stdout.strip()}")
    classes = {}
    with open(listing) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 9 or words[0] != words[1]:
                continue
            classes[int(words[0])] = (words[2], words[3])
    path.unlink()
    listing.unlink()
    return classes


def run_variants(model, atpg, work, jobs, threads):
    with ThreadPoolExecutor(max_workers=threads) as pool:
        futures = {name: pool.submit(variant_classes, model, atpg, work, name, **kwargs) for name, kwargs in jobs}
        return {name: future.result() for name, future in futures.items()}


# ---------------------------------------------------------------------------
# Edited copies of the model
# ---------------------------------------------------------------------------

HELD_ENABLES = {"MEN", "BIST_MEN", "BIST_WEN", "BIST_REN"}


class Edit:
    """New cells are appended after the model's own, so every existing fault
    keeps its number; ports move to new nets where an input is held."""

    def __init__(self, model):
        self.model = model
        self.nets = []
        self.cells = []
        self.rewired = defaultdict(dict)
        self.held = {}
        self.moved_ports = {}
        self.observe = set()
        self.scan_mode = next(net for net, (name, role) in model.port_in.items() if role == "scan_mode")

    def net(self, name):
        self.nets.append(name)
        return len(self.model.net_names) + len(self.nets) - 1

    def cell(self, kind, unit, name, nets):
        self.cells.append((kind, unit, name, nets))

    def inverted_scan_mode(self, unit, name):
        net = self.net(f"{name}_scan_mode_n")
        self.cell("sg13g2_inv_1", unit, f"{name}_scan_mode_inv", [self.scan_mode, net])
        return net

    def hold_enables(self, pins):
        """Every logic-driven macro enable ANDed with ~scan_mode, one gate a net"""
        model = self.model
        for instance in pins.macros:
            cell = model.inst_type[instance]
            unit = model.inst_unit[instance]
            stem = short_name(model, instance).replace("/", "_").replace(".", "_")
            held = {}
            inverse = None
            for local, name in enumerate(cell.inputs):
                if name[2:] not in HELD_ENABLES:
                    continue
                net = model.inst_nets[instance][local]
                if net < 0 or pins.groups[(instance, local)][2] == "constant":
                    continue
                if inverse is None:
                    inverse = self.inverted_scan_mode(unit, stem)
                if net not in held:
                    held[net] = self.net(f"{stem}_held_{len(held)}")
                    self.held[net] = held[net]
                    self.cell("sg13g2_and2_1", unit, f"{stem}_hold_{len(held) - 1}", [net, inverse, held[net]])
                self.rewired[instance][local] = held[net]

    def observe_after_holds(self):
        """Observed enables read after their hold, where only held pins load them"""
        model = self.model
        for net, held in self.held.items():
            if net not in self.observe:
                continue
            others = [(i, local) for i, local in model.sinks[net]
                      if model.inst_type[i].kind != "macro" or self.rewired.get(i, {}).get(local) != held]
            if not others:
                self.observe.discard(net)
            self.observe.add(held)

    def hold_inputs(self, names):
        """Each named input port ANDed with ~scan_mode at its first gate"""
        model = self.model
        inverse = {}
        for net, (name, role) in sorted(model.port_in.items()):
            if name not in names:
                continue
            units = Counter(model.inst_unit[i] for i, _ in model.sinks[net])
            unit = units.most_common(1)[0][0] if units else "top/(own)"
            if unit not in inverse:
                inverse[unit] = self.inverted_scan_mode(unit, unit.replace("/", "_").strip("()"))
            port_net = self.net(f"{name}_port")
            self.moved_ports[name] = port_net
            self.cell("sg13g2_and2_1", unit, f"{re.sub(r'[^A-Za-z0-9_]', '_', name)}_hold", [port_net, inverse[unit], net])

    def write(self, path):
        """The observed nets go to scan flops of their own, appended to chain 0
        and clocked straight from clk_core. Scan outputs in their place would
        put the observed cones on the shift path."""
        model = self.model
        last = {}
        for index, line in enumerate(model.lines):
            last[line.split(" ", 1)[0]] = index
        first_instance = len(model.inst_type)
        ports = {name: net for net, (name, role) in model.port_in.items()}
        scan_en = next(net for net, (name, role) in model.port_in.items() if role == "scan_en")
        zero, one = len(model.net_names) + len(self.nets), len(model.net_names) + len(self.nets) + 1
        cells = list(self.cells)
        self.observe_first = first_instance + len(cells)
        self.observe_first_fault = 2 * (len(model.pin_instance) + sum(len(nets) for *_, nets in cells))
        for number, net in enumerate(sorted(self.observe)):
            cells.append(("sg13g2_sdfrbpq_1", "top/(budget)", f"budget_observe_{number}",
                          [ports["clk_core"], net, one, zero, scan_en, -1]))
        links = len(cells) - (self.observe_first - first_instance)
        chain_zero_end = next(i for i, line in enumerate(model.lines) if line.startswith("chain 1 ")) - 1
        with open(path, "w") as out:
            for index, line in enumerate(model.lines):
                if line.startswith("port in ") and line.split()[2] in self.moved_ports:
                    words = line.split()
                    words[3] = str(self.moved_ports[words[2]])
                    line = " ".join(words) + "\n"
                elif line.startswith("inst "):
                    words = line.split(" ", 2)
                    instance = int(words[1])
                    if instance in self.rewired:
                        words = line.split()
                        for local, net in self.rewired[instance].items():
                            words[6 + local] = str(net)
                        line = " ".join(words) + "\n"
                elif line.startswith("chain 0 ") and links:
                    words = line.split()
                    words[5] = str(int(words[5]) + links)
                    line = " ".join(words) + "\n"
                out.write(line)
                if index == last["net"]:
                    for number, name in enumerate(self.nets):
                        out.write(f"net {len(model.net_names) + number} {name}\n")
                    out.write(f"net {zero} budget_zero\nnet {one} budget_one\nconst {zero} 0\nconst {one} 1\n")
                if index == last["inst"]:
                    for number, (kind, unit, name, nets) in enumerate(cells):
                        out.write(f"inst {first_instance + number} {kind} test {unit} {name} "
                                  + " ".join(map(str, nets)) + "\n")
                if index == chain_zero_end:
                    for number in range(links):
                        out.write(f"link {self.observe_first + number} 0\n")


def read_classes(path):
    """Representative of every fault and the class of every representative"""
    representative, classes, units = {}, {}, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 9 or not words[0].isdigit():
                continue
            fault, root = int(words[0]), int(words[1])
            if fault != root:
                representative[fault] = root
            else:
                classes[root] = (words[2], words[3])
                units[root] = words[8]
    return representative, classes, units


def run_edit(edit, atpg, work, name, generate=None):
    """`atpg faults` on the edited model and, with generate=(chain, threads),
    `atpg generate` after it; returns the classes and the run time."""
    work.mkdir(parents=True, exist_ok=True)
    path = work / f"{name}.model.txt"
    listing = work / f"{name}.faults.txt"
    edit.write(path)
    started = time.time()
    run = subprocess.run([atpg, "faults", str(path), "-o", str(listing)], capture_output=True, text=True)
    if run.returncode != 0:
        fail(f"atpg faults on {path} failed: {run.stderr.strip() or run.stdout.strip()}")
    result = {"structural": read_classes(listing), "observe_first_fault": edit.observe_first_fault}
    if generate:
        chain, threads = generate
        folder = work / f"{name}.run"
        log = work / f"{name}.generate.log"
        with open(log, "w") as stream:
            run = subprocess.run([atpg, "generate", str(path), "--faults", str(listing), "--chain", chain,
                                  "--threads", str(threads), "--seed", "1", "-o", str(folder)],
                                 stdout=stream, stderr=subprocess.STDOUT)
        if run.returncode != 0:
            fail(f"atpg generate on {path} failed, see {log}")
        result["generated"] = read_classes(folder / "faults.txt")
        result["summary"] = next((line.strip() for line in open(folder / "report.txt") if line.startswith("summary")),
                                 None)
        if result["summary"] is None:
            fail(f"no summary line in {folder / 'report.txt'}")
    result["seconds"] = time.time() - started
    path.unlink()
    return result


# ---------------------------------------------------------------------------
# Shift-path faults by the unknown sources that their flops' D sees
# ---------------------------------------------------------------------------

class ShiftSources:
    SOURCES = ("top port", "macro output", "non-scan flop", "own state", "own state through the chain",
               "known values only", "no flop")

    def __init__(self, model):
        self.model = model
        self.flop_cone = {}

    def affected_flops(self, pin):
        """Flops whose scan, clock or clear pins the fault's site reaches"""
        model = self.model
        instance = model.pin_instance[pin]
        cell = model.inst_type[instance]
        local = pin - model.first_pin[instance]
        if cell.kind == "flop" and local < len(cell.inputs):
            return {instance}
        start = [model.inst_nets[instance][local]] if local >= len(cell.inputs) else \
            [n for n in model.inst_nets[instance][len(cell.inputs):] if n >= 0]
        flops, seen, work = set(), set(start), list(start)
        while work:
            net = work.pop()
            for sink, sink_local in model.sinks[net]:
                kind = model.inst_type[sink].kind
                if kind == "flop" and model.inst_type[sink].inputs[sink_local] != "D":
                    flops.add(sink)
                elif kind == "gate":
                    out = model.inst_nets[sink][-1]
                    if out >= 0 and out not in seen:
                        seen.add(out)
                        work.append(out)
                elif kind == "comb":
                    for out in model.inst_nets[sink][len(model.inst_type[sink].inputs):]:
                        if out >= 0 and out not in seen:
                            seen.add(out)
                            work.append(out)
        return flops

    def d_cone(self, flop):
        """Unknown sources and scan flops in the fan-in of a flop's D"""
        if flop in self.flop_cone:
            return self.flop_cone[flop]
        model = self.model
        cell = model.inst_type[flop]
        start = model.inst_nets[flop][cell.inputs.index("D")]
        kinds, flops = set(), set()
        seen, work = {start}, [start]
        while work:
            net = work.pop()
            if net in model.port_in:
                if model.port_in[net][1] == "func":
                    kinds.add("top port")
                continue
            driver = model.driver[net]
            if driver == -1:
                continue
            instance, _ = driver
            kind = model.inst_type[instance].kind
            if kind == "macro":
                kinds.add("macro output")
            elif kind == "flop":
                if instance in model.chained:
                    flops.add(instance)
                else:
                    kinds.add("non-scan flop")
            elif kind == "comb":
                for n in model.inst_nets[instance][:len(model.inst_type[instance].inputs)]:
                    if n >= 0 and n not in seen:
                        seen.add(n)
                        work.append(n)
        self.flop_cone[flop] = (kinds, flops)
        return kinds, flops

    def sources(self, pin):
        """Every unknown source that the affected flops' D sees in shift.
        A flop that takes D in shift breaks its chain, so a D that reads a
        flop further down the same chain reads the broken flop's own earlier
        value, which is unknown from power-up on."""
        model = self.model
        flops = self.affected_flops(pin)
        if not flops:
            return frozenset({"no flop"}), 0
        kinds = set()
        first = {}
        for flop in flops:
            if flop in model.chain_position:
                chain, position = model.chain_position[flop]
                first[chain] = min(position, first.get(chain, position))
        for flop in flops:
            flop_kinds, cone_flops = self.d_cone(flop)
            kinds |= flop_kinds
            for other in cone_flops:
                if other in flops:
                    kinds.add("own state")
                else:
                    chain, position = model.chain_position[other]
                    if chain in first and position > first[chain]:
                        kinds.add("own state through the chain")
        return frozenset(kinds or {"known values only"}), len(flops)

    def primary(self, kinds):
        return next(source for source in self.SOURCES if source in kinds)


# ---------------------------------------------------------------------------
# Report text
# ---------------------------------------------------------------------------

RULE = "# " + "-" * 118


def title(lines, text):
    lines += ["", RULE, f"# {text}", RULE]


def table(lines, header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    for row in [header] + rows:
        cells = [str(c).ljust(w) if k == 0 or isinstance(c, str) and not c.replace(".", "").isdigit() else
                 str(c).rjust(w) for k, (c, w) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())


def short_name(model, instance):
    return model.inst_name[instance].replace(".u_macro", "").replace(".g_memory.u_delay.u_memory", "")


def header_lines(args, model, command):
    digest = hashlib.sha256(Path(args.faults).read_bytes()).hexdigest()[:16]
    lines = [
        f"# Generated by atpg/budget.py {command}, do not edit",
        f"# model       {args.model} ({model.level}, {len(model.inst_type)} cells), written by atpg/model.py from",
    ]
    lines += [f"#             {line[2:].strip()}" for line in model.lines[:12] if line.startswith("# netlist")]
    lines += [
        f"# fault list  {args.faults} sha256 {digest}",
        f"# generator   {args.atpg} (atpg faults on edited copies of the model)",
    ]
    return lines


# ---------------------------------------------------------------------------
# Pin groups
# ---------------------------------------------------------------------------

def pins_report(args, model, faults, pins, reach, checks):
    lines = header_lines(args, model, "pins")
    base = reach.by_figure(reach.groups)
    lines.append(f"# au-unobserved collapsed faults: flat {base['flat']}, engines' share {base['engines']}, "
                 f"top's share {base['top']}")
    lines.append("# Recovered: the au-unobserved faults whose sensitized cone under the test-mode constants reaches")
    lines.append("# the group's pins (their scan-observable points are none, by the generator's class).")
    lines.append("# Nets: logic-driven nets at the pins; scan Q: of those, straight from a scan flop's Q, which")
    lines.append("# gains nothing beyond that flop; useful: observe nets that recover at least one fault; XOR area")
    lines.append(f"# is useful x {XOR2_AREA} um2.")

    header = ["macro", "side", "group", "pins", "nets", "scan Q", "useful", "flat", "engines", "top",
              "XOR um2", "wrapper inputs"]
    engine_sum = defaultdict(lambda: [0] * 7)
    engine_rtl = {}

    def group_rows(instances, label):
        rows = []
        for instance in instances:
            for key in pins.keys(instance):
                _, side, group = key
                if group in ("clock", "open"):
                    continue
                observe = pins.observable_nets(key)
                recovered = reach.recovered(nets=observe)
                counts = reach.by_figure(recovered)
                useful = {net for net in observe if reach.recovered(nets={net})}
                pin_count = sum(1 for pin, k in pins.groups.items() if k == key)
                scan_q = sum(1 for net in pins.nets[key] if model.is_scan_flop_output(net))
                logic = len(pins.nets[key]) if group != "constant" else 0
                row = [label(instance), side, group, pin_count, logic, scan_q, len(useful), counts["flat"],
                       counts["engines"], counts["top"], f"{len(useful) * XOR2_AREA:.1f}",
                       rtl_input(model, instance, side, group)]
                rows.append(row)
                name = short_name(model, instance)
                if name.startswith("u_engine"):
                    role = (name.split("/", 1)[1], side, group)
                    for k, value in enumerate(row[3:10]):
                        engine_sum[role][k] += value
                    engine_rtl[role] = row[11]
        return rows

    top_macros = [m for m in pins.macros if not model.inst_name[m].startswith("u_engine")]
    engine_macros = [m for m in pins.macros if model.inst_name[m].startswith("u_engine")]

    title(lines, "1. Top macros (flat run), by pin group")
    lines.append("")
    table(lines, header, group_rows(top_macros, lambda i: short_name(model, i)))

    title(lines, "2. Engine macros (flat run), each engine")
    lines.append("")
    table(lines, header, group_rows(engine_macros, lambda i: short_name(model, i)))

    title(lines, "3. Engine macros summed over the four engines")
    lines.append("")
    rows = []
    for role in sorted(engine_sum):
        values = engine_sum[role]
        rows.append([role[0], role[1], role[2]] + values + [f"{values[3] * XOR2_AREA:.1f}", engine_rtl[role]])
    table(lines, header, rows)

    title(lines, "4. Each macro with every group observed, structural estimate and generator")
    lines.append("")
    lines.append("# estimate: union of the groups' recovered faults above. generator: au-unobserved faults that")
    lines.append("# `atpg faults` no longer finds unobserved when the macro's useful nets are read at added scan")
    lines.append("# outputs of a copy of the model.")
    lines.append("")
    rows = []
    for instance in top_macros + engine_macros:
        observe = set().union(*(pins.observable_nets(k) for k in pins.keys(instance)))
        useful = {net for net in observe if reach.recovered(nets={net})}
        estimate = reach.by_figure(reach.recovered(nets=observe))
        check = checks.get(short_name(model, instance))
        checked = reach.by_figure(check) if check is not None else None
        rows.append([short_name(model, instance), WRAPPERS[model.inst_type[instance].name], len(useful),
                     f"{len(useful) * XOR2_AREA:.1f}", estimate["flat"], estimate["engines"], estimate["top"],
                     checked["flat"] if checked else "not run", checked["engines"] if checked else "-",
                     checked["top"] if checked else "-"])
    table(lines, ["macro", "wrapper", "useful", "XOR um2", "est. flat", "engines", "top",
                  "gen. flat", "engines", "top"], rows)
    every = set().union(*(pins.observable_nets(k) for k in pins.nets))
    union = reach.by_figure(reach.recovered(nets=every))
    check = checks.get("all")
    lines.append("")
    lines.append(f"# every macro: estimate flat {union['flat']}, engines {union['engines']}, top {union['top']}"
                 + (f"; generator flat {len(check)}, engines {reach.by_figure(check)['engines']}, "
                    f"top {reach.by_figure(check)['top']}" if check is not None else "; generator not run"))

    title(lines, "5. Tie cells on the macros' constant pins")
    lines.append("")
    lines.append("# Each tie cell is one au-access fault today (observed only at the macro's pin). One tie cell per")
    lines.append("# value per macro leaves one fault per value.")
    lines.append("")
    rows = []
    totals = Counter()
    for instance in top_macros + engine_macros:
        ties = Counter()
        for key in pins.keys(instance):
            if key[2] == "constant":
                for net in pins.nets[key]:
                    ties[model.inst_type[model.driver[net][0]].name] += 1
        figure = figure_of(model.inst_unit[instance])
        after = len(ties)
        totals["flat"] += sum(ties.values())
        totals[figure] += sum(ties.values())
        totals["flat after"] += after
        totals[figure + " after"] += after
        rows.append([short_name(model, instance), sum(ties.values()), ties["sg13g2_tiehi"], ties["sg13g2_tielo"], after])
    table(lines, ["macro", "tie cells", "tiehi", "tielo", "after"], rows)
    lines.append("")
    lines.append(f"# flat {totals['flat']} -> {totals['flat after']}, engines {totals['engines']} -> "
                 f"{totals['engines after']}, top {totals['top']} -> {totals['top after']}")

    title(lines, "6. Faults seen only at functional output ports")
    lines.append("")
    only = {root for root in reach.groups if reach.outputs[root] and not reach.groups[root]}
    both = {root for root in reach.groups if reach.outputs[root] and reach.groups[root]}
    nowhere = reach.nowhere()
    by_unit = Counter(faults.unit[root] for root in only)
    ports = Counter()
    for root in only:
        for name in reach.outputs[root]:
            ports[name] += 1
    needed = set()
    remaining = set(only)
    while remaining:
        port, _ = max(((p, sum(1 for r in remaining if p in reach.outputs[r])) for p in ports), key=lambda x: x[1])
        needed.add(port)
        remaining = {r for r in remaining if port not in reach.outputs[r]}
    lines.append(f"# only at functional outputs {len(only)} (by unit below), at outputs and at macro pins {len(both)},")
    lines.append(f"# at neither in this single-frame cone {len(nowhere)}.")
    lines.append("")
    table(lines, ["unit", "faults"], [[unit, count] for unit, count in sorted(by_unit.items())])
    lines.append("")
    lines.append(f"# They reach {len(ports)} output ports; {len(needed)} of them cover every one. Observing those")
    lines.append(f"# costs {len(needed)} XOR2 ({len(needed) * XOR2_AREA:.1f} um2) into the observe flops.")
    lines.append("")
    table(lines, ["output port", "faults"], [[p, c] for p, c in sorted(ports.items(), key=lambda x: (-x[1], x[0]))])
    return lines


# ---------------------------------------------------------------------------
# Budget
# ---------------------------------------------------------------------------

# Wrapper inputs observed, by wrapper kind. The same module serves both
# levels, so a kind takes one list; the yield table in the budget shows why.
# BIST data is left out everywhere: its pins carry two bus bits repeated, and
# interleaved into the flops the copies cancel, so synthesis removes them.
OBSERVE = {
    "mem_2p_256x32": {("A", "write data"), ("B", "address"), ("A", "enables"), ("B", "enables"),
                      ("A", "BIST address"), ("B", "BIST address"), ("A", "BIST enables"), ("B", "BIST enables")},
    "mem_1p_512x32": {("A", "address"), ("A", "enables"), ("A", "BIST address"), ("A", "BIST enables")},
    "mem_1p_512x64": {("A", "enables"), ("A", "BIST address"), ("A", "BIST enables")},
    "mem_2p_512x32": {("A", "address"), ("B", "address"), ("A", "enables"), ("B", "enables"),
                      ("A", "BIST address"), ("B", "BIST address"), ("A", "BIST enables"), ("B", "BIST enables")},
}
OBSERVE_FLOPS = 4
SPARE_AREA = {"engine": 3850.0, "top": 6040.0}
CLASSES = ("DT-chain", "DT", "UD", "AU", "ND")


def level_of(model, instance):
    return "engine" if model.inst_name[instance].startswith("u_engine") else "top"


def root_net(model, net):
    """The net behind a chain of buffers, where the RTL signal is"""
    while True:
        driver = model.driver[net]
        if driver == -1:
            return net
        cell = model.inst_type[driver[0]]
        if cell.kind != "comb" or len(cell.inputs) != 1 or cell.tables[0] != 2:
            return net
        net = model.inst_nets[driver[0]][0]


class Figures:
    """Collapsed faults by class and figure, with test coverage"""

    def __init__(self):
        self.count = {figure: Counter() for figure in FIGURES}

    def add(self, unit, cls, number=1):
        self.count["flat"][cls] += number
        self.count[figure_of(unit)][cls] += number

    @classmethod
    def of(cls, classes, units, dropped=(), limit=None):
        figures = cls()
        for root, (name, _) in classes.items():
            if root not in dropped and (limit is None or root < limit):
                figures.add(units[root], name)
        return figures

    def copy(self):
        other = Figures()
        for figure in FIGURES:
            other.count[figure] = Counter(self.count[figure])
        return other

    def coverage(self, figure):
        count = self.count[figure]
        total = sum(count.values())
        return 100.0 * (count["DT-chain"] + count["DT"]) / (total - count["UD"])

    def row(self, label, figure):
        count = self.count[figure]
        return [label] + [count[name] for name in CLASSES] + [sum(count.values()), f"{self.coverage(figure):.2f}"]


def observe_nets(model, pins, reach, roots=False):
    nets = set()
    for key in pins.nets:
        instance, side, group = key
        if (side, group) not in OBSERVE[WRAPPERS[model.inst_type[instance].name]]:
            continue
        useful = {net for net in pins.observable_nets(key) if reach.recovered(nets={net})}
        nets |= {root_net(model, net) for net in useful} if roots else useful
    return nets


def observe_cost(model, pins, reach):
    """Cells and area of the observation and the enable holds, by level"""
    cost = {level: Counter() for level in SPARE_AREA}
    for instance in pins.macros:
        level = level_of(model, instance)
        kind = WRAPPERS[model.inst_type[instance].name]
        nets = set()
        holds = set()
        for key in pins.keys(instance):
            if (key[1], key[2]) in OBSERVE[kind]:
                nets |= {net for net in pins.observable_nets(key) if reach.recovered(nets={net})}
        for local, name in enumerate(model.inst_type[instance].inputs):
            if name[2:] in HELD_ENABLES and pins.groups[(instance, local)][2] != "constant":
                holds.add(model.inst_nets[instance][local])
        cost[level]["xor"] += len(nets)
        cost[level]["flops"] += OBSERVE_FLOPS
        cost[level]["gates"] += 1
        cost[level]["holds"] += len(holds)
        cost[level]["inverters"] += 1
        cost[level]["wrappers"] += 1
    for level in cost:
        if level == "engine":
            for name in cost[level]:
                cost[level][name] //= 4
        counts = cost[level]
        counts["observe area"] = counts["xor"] * XOR2_AREA + counts["flops"] * FLOP_AREA + counts["gates"] * GATE_AREA
        counts["hold area"] = counts["holds"] * AND2_AREA + counts["inverters"] * INV_AREA
    return cost


def observe_logic_faults(model, pins, reach):
    """Collapsed faults of the XOR trees, observe flops and clock gates, by
    figure, and those untestable by their own structure. An XOR2 adds its
    two inputs' faults (its output joins the next load), a flop ten (its D
    joins the last XOR), a clock gate eight."""
    added = {figure: Counter() for figure in FIGURES}
    for instance in pins.macros:
        kind = WRAPPERS[model.inst_type[instance].name]
        nets = set()
        for key in pins.keys(instance):
            if (key[1], key[2]) in OBSERVE[kind]:
                nets |= {net for net in pins.observable_nets(key) if reach.recovered(nets={net})}
        figure = figure_of(model.inst_unit[instance])
        faults = 4 * len(nets) + 10 * OBSERVE_FLOPS + 8
        untestable = OBSERVE_FLOPS + 3
        for name in ("flat", figure):
            added[name]["faults"] += faults
            added[name]["UD"] += untestable
            added[name]["detected"] += faults - untestable
    return added


def changes(base, after, roots, dropped=()):
    """Base representatives whose class moves, by old and new class"""
    representative, classes, units = after
    moved = Counter()
    for root in roots:
        if root in dropped:
            continue
        new = classes[representative.get(root, root)]
        old = base[root]
        if new != old:
            moved[(figure_of(units[representative.get(root, root)]), old, new)] += 1
    return moved


def new_faults(after, first_new_fault, observe_first_fault):
    """Representatives on the appended hold cells, by class and reason"""
    _, classes, units = after
    added = Counter()
    for root, (name, reason) in classes.items():
        if first_new_fault <= root < observe_first_fault:
            added[(figure_of(units[root]), name, reason)] += 1
    return added
def dropped_ties(model, pins):
    """Faults of the tie cells that one tie cell per value per macro removes"""
    dropped = set()
    kept = {}
    for key in sorted(pins.nets):
        if key[2] != "constant":
            continue
        for net in sorted(pins.nets[key]):
            tie = model.driver[net][0]
            value = model.inst_type[tie].name
            if (key[0], value) not in kept:
                kept[(key[0], value)] = tie
            elif kept[(key[0], value)] != tie:
                pin = model.first_pin[tie]
                dropped |= {2 * pin, 2 * pin + 1}
    return dropped


def budget_report(args, model, faults, pins, reach, runs, shift):
    lines = header_lines(args, model, "budget")
    lines.append(f"# make atpg-budget; generator runs on edited copies of the model with the release 1.5.3 chain list")
    lines.append("# (build/atpg/rosebud_das/chain_detected.txt). Figures marked est. are estimates, as each table says.")
    committed = {root: (faults.cls[root], faults.reason[root]) for root in faults.cls}
    before = Figures.of(committed, faults.unit)
    structural = runs["base"]["structural"][1]

    title(lines, "1. Before: release 1.5.3, collapsed faults (committed fault list)")
    lines.append("")
    header = ["figure", "DT-chain", "DT", "UD", "AU", "ND", "faults", "test %"]
    table(lines, header, [before.row(name, name) for name in FIGURES])
    lines.append("")
    reasons = Counter()
    for root, (name, reason) in committed.items():
        if name in ("AU", "ND"):
            reasons[(name, reason, figure_of(faults.unit[root]))] += 1
    rows = [[name, reason, reasons[(name, reason, "engines")] + reasons[(name, reason, "top")],
             reasons[(name, reason, "engines")], reasons[(name, reason, "top")]]
            for name, reason in sorted({(n, r) for n, r, _ in reasons})]
    table(lines, ["class", "reason", "flat", "engines", "top"], rows)

    # Yield of each wrapper input group
    title(lines, "2. Observe list by wrapper kind, its yield and its area against the spare area")
    lines.append("")
    lines.append("# Yield: au-unobserved faults recovered by the group over every instance of the kind at that level")
    lines.append("# (engine: one engine), XOR2 cells one a useful net (section 4 of budget_pins.txt).")
    lines.append("")
    rows = []
    for kind in sorted(OBSERVE):
        groups = defaultdict(lambda: [set(), set()])
        for key in pins.nets:
            instance, side, group = key
            if WRAPPERS[model.inst_type[instance].name] != kind or group in ("constant", "clock", "open"):
                continue
            useful = {net for net in pins.observable_nets(key) if reach.recovered(nets={net})}
            entry = groups[(level_of(model, instance), side, group)]
            entry[0] |= useful
            entry[1] |= reach.recovered(nets=useful)
        for (level, side, group), (nets, recovered) in sorted(groups.items()):
            per = 4 if level == "engine" else 1
            if not nets:
                continue
            area = len(nets) / per * XOR2_AREA
            rows.append([kind, level, side, group, len(nets) // per, f"{area:.1f}", len(recovered) // per,
                         f"{len(recovered) / per / area:.2f}", "yes" if (side, group) in OBSERVE[kind] else "no"])
    table(lines, ["wrapper", "level", "side", "group", "XOR2", "um2", "faults", "faults/um2", "observed"], rows)
    lines.append("")
    cost = observe_cost(model, pins, reach)
    held = sum(1 for net, (name, role) in model.port_in.items() if role == "func")
    lines.append(f"# Cells and area a level (engine: one engine), with {OBSERVE_FLOPS} observe flops and one clock gate a")
    lines.append(f"# wrapper, one AND2 a held enable net and one inverter of scan_mode a wrapper; the top adds the")
    lines.append(f"# hold of its {held} functional inputs (one AND2 each and an inverter in each of three units).")
    lines.append("")
    rows = []
    for level in ("engine", "top"):
        counts = cost[level]
        inputs = held * AND2_AREA + 3 * INV_AREA if level == "top" else 0.0
        total = counts["observe area"] + counts["hold area"] + inputs
        rows.append([level, counts["wrappers"], counts["xor"], counts["flops"], counts["gates"], counts["holds"],
                     f"{counts['observe area']:.1f}", f"{counts['hold area'] + inputs:.1f}", f"{total:.1f}",
                     f"{SPARE_AREA[level]:.0f}", f"{SPARE_AREA[level] - total:.1f}"])
    table(lines, ["level", "wrappers", "XOR2", "flops", "gates", "AND2", "observe um2", "hold um2", "total um2",
                  "spare um2", "left um2"], rows)
    outputs_only = {root for root in reach.groups if reach.outputs[root] and not reach.groups[root]}
    ports = set().union(*(reach.outputs[root] for root in outputs_only)) if outputs_only else set()
    output_area = len(ports) * XOR2_AREA + OBSERVE_FLOPS * FLOP_AREA + GATE_AREA
    lines.append("")
    lines.append(f"# Functional outputs: {len(outputs_only)} faults in top/(own) need {len(ports)} XOR2, "
                 f"{OBSERVE_FLOPS} flops and a clock gate,")
    lines.append(f"# {output_area:.1f} um2 at the top, {len(outputs_only) / output_area:.2f} faults/um2. Not in the list.")

    # Pieces
    title(lines, "3. What each piece recovers and adds (generator, `atpg faults` on edited models)")
    lines.append("")
    lines.append("# Structural classes only: a recovered fault leaves AU for ND (a capture target); section 5 gives")
    lines.append("# the classes after generation. Counts are collapsed faults of the release 1.5.3 list.")
    dropped = dropped_ties(model, pins)
    tie_figures = Counter()
    for fault in dropped:
        tie_figures[(figure_of(faults.unit[fault]), committed[fault][0], committed[fault][1])] += 1
    lines.append("")
    lines.append("3.1 Macro tie cells, one a value a macro (netlist count, no run)")
    lines.append("")
    rows = [[f"{name} {reason}", tie_figures[("engines", name, reason)] + tie_figures[("top", name, reason)],
             tie_figures[("engines", name, reason)], tie_figures[("top", name, reason)]]
            for name, reason in sorted({(n, r) for _, n, r in tie_figures})]
    table(lines, ["removed", "flat", "engines", "top"], rows)

    def piece(label, name, note):
        lines.append("")
        lines.append(f"{label} ({runs[name]['seconds']:.0f} s)")
        lines.append("")
        moved = changes(structural, runs[name]["structural"], structural.keys())
        rows = []
        for old, new in sorted({(o, n) for _, o, n in moved}):
            rows.append([f"{old[0]} {old[1]}", f"{new[0]} {new[1]}",
                         moved[("engines", old, new)] + moved[("top", old, new)],
                         moved[("engines", old, new)], moved[("top", old, new)]])
        table(lines, ["from", "to", "flat", "engines", "top"], rows or [["none", "", 0, 0, 0]])
        added = new_faults(runs[name]["structural"], 2 * len(model.pin_instance), runs[name]["observe_first_fault"])
        if added:
            lines.append("")
            lines.append("# New cells' own faults, collapsed:")
            rows = [[f"{cls} {reason}", added[("engines", cls, reason)] + added[("top", cls, reason)],
                     added[("engines", cls, reason)], added[("top", cls, reason)]]
                    for cls, reason in sorted({(c, r) for _, c, r in added})]
            table(lines, ["class", "flat", "engines", "top"], rows)
        for text in note:
            lines.append(f"# {text}")

    piece("3.2 SRAM inputs observed at the macro pins' nets (observe list, one added scan flop a net)", "observe",
          ["The added flops stand in for the XOR trees, observe flops and clock gates; their faults are",
           "left out here and estimated in 3.6."])
    piece("3.3 SRAM inputs observed at the RTL signals (buffer roots of the same nets)", "observe-roots",
          ["Observing the wrapper's signal where the layout may rebuild the buffer tree; the faults in",
           "buffers between the root and the pins stay unobserved. The truth lies between 3.2 and 3.3."])
    piece("3.4 Macro enables held off in scan_mode (AND2 with ~scan_mode on each logic-driven enable net)",
          "enables", ["The enables' upstream faults are blocked by the hold (UD) unless observed before it."])
    piece("3.5 Top functional inputs held at 0 in scan_mode (AND2 with ~scan_mode after each port)", "inputs",
          ["The port-fed faults that become UD are blocked or constant; the rest stay capture targets."])
    lines.append("")
    lines.append("# After generation, the faults of release 1.5.3 that the input hold moves (the run with enables")
    lines.append("# held, against the same with the top's inputs held too):")
    lines.append("")
    representative, classes, units = runs["step-enables"]["generated"]
    earlier = {root: classes[representative.get(root, root)] for root in committed}
    moved = changes(earlier, runs["step-inputs"]["generated"], committed.keys())
    rows = [[f"{old[0]} {old[1]}", f"{new[0]} {new[1]}", moved[("top", old, new)], moved[("engines", old, new)]]
            for old, new in sorted({(o, n) for _, o, n in moved})]
    table(lines, ["from", "to", "top", "engines"], rows or [["none", "", 0, 0]])
    lines.append("# The shift-path faults whose flops' D sees only top ports (4.2) would turn to DT-chain if the chain")
    lines.append("# test were simulated again with the inputs held; they are still counted ND here.")
    added = observe_logic_faults(model, pins, reach)
    lines.append("")
    lines.append("3.6 Observe logic's own faults (estimate from the cell count, not generated)")
    lines.append("")
    table(lines, ["figure", "faults", "untestable", "assumed detected"],
          [[figure, added[figure]["faults"], added[figure]["UD"], added[figure]["detected"]] for figure in FIGURES])
    lines.append("# Untestable by their own structure: the clock gate's GATE tied 0 (SA0 tied, SA1 blocked by SCE at")
    lines.append("# 1 in scan_mode), its SCE stuck at 1 (constant), each flop's RESET_B stuck at 1 (tied). The hold")
    lines.append("# gates' own untestable faults are in the generator's counts of 3.4 and 3.5.")

    # Counted apart
    title(lines, "4. Counted apart")
    lines.append("")
    capture = Counter()
    for root, (name, reason) in committed.items():
        if reason != "au-access":
            continue
        instance = model.pin_instance[root >> 1]
        cell = model.inst_type[instance]
        local = (root >> 1) - model.first_pin[instance]
        pin = (cell.inputs + cell.outputs)[local]
        if faults.kind[root] == "tie":
            what = "tie cell on a macro pin"
        elif cell.kind == "flop" and pin in ("D", "SCE", "SCD"):
            what = f"capture register {pin}"
        else:
            what = f"other {faults.kind[root]}"
        capture[(what, figure_of(faults.unit[root]))] += 1
    lines.append("4.1 AU au-access today, by site (none of them is reached without a bypass, except the tie cells)")
    lines.append("")
    table(lines, ["site", "flat", "engines", "top"],
          [[what, capture[(what, "engines")] + capture[(what, "top")], capture[(what, "engines")], capture[(what, "top")]]
           for what in sorted({w for w, _ in capture})])
    lines.append("")
    lines.append("4.2 ND shift-path by the unknown source that the affected flops' D sees in shift")
    lines.append("")
    lines.append("# A fault that makes flops take D in shift (their SCE stuck at 0, the scan_en tree above them) is")
    lines.append("# detected by the chain test only if D is known. Own state: D reads the flop itself or another flop")
    lines.append("# that the same fault breaks; through the chain: D reads a flop further down the broken chain, which")
    lines.append("# holds the broken flop's earlier, unknown value. No flop: the site reaches only SRAM or clock pins.")
    lines.append("")
    rows = []
    by_unit = Counter()
    for (figure, unit, kinds), count in shift.items():
        by_unit[(figure, " + ".join(sorted(kinds)))] += count
    for kinds in sorted({k for _, k in by_unit}):
        rows.append([kinds, by_unit[("engines", kinds)] + by_unit[("top", kinds)], by_unit[("engines", kinds)],
                     by_unit[("top", kinds)]])
    table(lines, ["sources", "flat", "engines", "top"], rows)
    lines.append("")
    lines.append("# In u_cordic, u_pair and u_marker:")
    lines.append("")
    local_units = Counter()
    for (figure, unit, kinds), count in shift.items():
        if unit in ("top/u_cordic", "top/u_pair", "top/u_marker"):
            local_units[(unit, " + ".join(sorted(kinds)))] += count
    table(lines, ["unit", "sources", "faults"], [[u, k, c] for (u, k), c in sorted(local_units.items())])

    # After
    title(lines, "5. After, each piece added in turn")
    lines.append("")
    lines.append("# Rows from generate are `atpg generate` (4 threads, seed 1, backtrack limit 1000) on the edited model")
    lines.append("# with the release 1.5.3 chain list, less the removed tie cells' faults, plus the observe logic's")
    lines.append("# faults of 3.6 (est.). The chain test was not simulated again, so a new cell has no chain credit")
    lines.append("# and a shift-path fault that the input hold would let the chain test detect still counts ND.")
    steps = [("before (1.5.3)", before)]
    tied = before.copy()
    for fault in dropped:
        tied.add(faults.unit[fault], committed[fault][0], -1)
    steps.append(("+ tie cells merged (count)", tied))

    def generated(name, outputs=0):
        representative, classes, units = runs[name]["generated"]
        figures = Figures.of(classes, units, dropped, runs[name]["observe_first_fault"])
        for figure in FIGURES:
            figures.count[figure]["DT"] += added[figure]["detected"]
            figures.count[figure]["UD"] += added[figure]["UD"]
        if outputs:
            extra = 4 * outputs + 10 * OBSERVE_FLOPS + 8
            for figure in ("flat", "top"):
                figures.count[figure]["DT"] += extra - OBSERVE_FLOPS - 3
                figures.count[figure]["UD"] += OBSERVE_FLOPS + 3
        return figures

    steps.append(("+ SRAM inputs observed (generate)", generated("observe")))
    steps.append(("+ macro enables held (generate)", generated("step-enables")))
    steps.append(("+ top inputs held: after (generate)", generated("step-inputs")))
    steps.append(("same, observed at RTL roots (generate)", generated("all-roots")))
    steps.append(("same, enables read after the hold (generate)", generated("after-holds")))
    steps.append(("after + functional outputs (generate)", generated("outputs", len(ports))))
    for figure in FIGURES:
        lines.append("")
        lines.append(f"# {figure}" + (" (engines' share)" if figure == "engines" else " (top's share)" if figure == "top"
                                      else " run"))
        lines.append("")
        table(lines, ["step"] + header[1:], [figures.row(label, figure) for label, figures in steps])
    lines.append("")
    for name in ("observe", "step-enables", "step-inputs", "all-roots", "after-holds", "outputs"):
        lines.append(f"# {name}: {runs[name]['summary']} ({runs[name]['seconds']:.0f} s)")

    # Short of 98%
    title(lines, "6. What stays short after, by unit of the top's share and by class")
    lines.append("")
    representative, classes, units = runs["step-inputs"]["generated"]
    remaining = defaultdict(Counter)
    for root, (name, reason) in classes.items():
        if root in dropped or root >= runs["step-inputs"]["observe_first_fault"]:
            continue
        unit = units[root]
        remaining[unit][name] += 1
        if name in ("AU", "ND"):
            remaining[unit][f"{name} {reason}"] += 1
    kinds = sorted({k for counts in remaining.values() for k in counts if " " in k})
    rows = []
    for unit in sorted(remaining):
        counts = remaining[unit]
        tested = counts["DT-chain"] + counts["DT"]
        testable = sum(counts[c] for c in CLASSES) - counts["UD"]
        if figure_of(unit) != "top" or tested == testable:
            continue
        rows.append([unit, f"{100.0 * tested / testable:.2f}"] + [counts[k] for k in kinds])
    table(lines, ["unit", "test %"] + kinds, rows)
    return lines
# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def load(args):
    started = time.time()
    model = Model(args.model)
    faults = Faults(args.faults, model)
    pins = MacroPins(model)
    values = test_mode_values(model)
    reach = Reach(model, faults, pins, values)
    print(f"budget.py: {args.model} and {args.faults} read, {len(reach.groups)} au-unobserved faults traced "
          f"in {time.time() - started:.0f} s")
    return model, faults, pins, values, reach


def recovered_of(base, classes):
    return {root for root in base if classes[root][1] != "au-unobserved"}


def budget_runs(args, model, pins, reach):
    work = Path(args.work)
    chain = args.chain
    observe = observe_nets(model, pins, reach)
    roots = observe_nets(model, pins, reach, roots=True)
    functional = {name for net, (name, role) in model.port_in.items() if role == "func"}
    outputs = {net for net, names in model.port_out.items() if any(role == "func" for _, role in names)}

    def edit(observed=(), enables=False, inputs=False, extra=(), after_holds=False):
        result = Edit(model)
        result.observe = set(observed) | set(extra)
        if enables:
            result.hold_enables(pins)
        if after_holds:
            result.observe_after_holds()
        if inputs:
            result.hold_inputs(functional)
        return result

    structural = {
        "base": edit(),
        "observe-roots": edit(roots),
        "enables": edit(enables=True),
        "inputs": edit(inputs=True),
    }
    generated = {
        "observe": edit(observe),
        "step-enables": edit(observe, enables=True),
        "step-inputs": edit(observe, enables=True, inputs=True),
        "all-roots": edit(roots, enables=True, inputs=True),
        "after-holds": edit(observe, enables=True, inputs=True, after_holds=True),
        "outputs": edit(observe, enables=True, inputs=True, extra=outputs),
    }
    runs = {}
    with ThreadPoolExecutor(max_workers=args.threads) as pool:
        futures = {name: pool.submit(run_edit, value, args.atpg, work, name) for name, value in structural.items()}
        runs.update({name: future.result() for name, future in futures.items()})
    for name, value in generated.items():
        runs[name] = run_edit(value, args.atpg, work, name, generate=(chain, args.threads))
        print(f"budget.py: {name}: {runs[name]['summary']} ({runs[name]['seconds']:.0f} s)")
    return runs


def shift_sources(model, faults):
    sources = ShiftSources(model)
    counts = Counter()
    for root in faults.representatives("ND", "shift-path"):
        kinds, _ = sources.sources(root >> 1)
        counts[(figure_of(faults.unit[root]), faults.unit[root], kinds)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Stuck-at recovery budget")
    parser.add_argument("command", choices=["pins", "budget"])
    parser.add_argument("--chain", help="the chain test's detections of the model (budget)")
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--atpg", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if not os.access(args.atpg, os.X_OK):
        fail(f"no generator at {args.atpg}")

    model, faults, pins, values, reach = load(args)
    base = set(reach.groups)
    work = Path(args.work)

    if args.command == "budget":
        if not args.chain:
            fail("budget needs --chain")
        started = time.time()
        runs = budget_runs(args, model, pins, reach)
        base_check = runs["base"]["structural"][1]
        differing = sum(1 for root, value in base_check.items()
                        if value[1] in ("au-unobserved", "tied", "constant", "unused", "blocked")
                        and faults.reason.get(root) != value[1])
        if differing:
            fail(f"the unedited copy's structural classes differ from the fault list at {differing} faults")
        lines = budget_report(args, model, faults, pins, reach, runs, shift_sources(model, faults))
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output).write_text("\n".join(lines) + "\n")
        print(f"budget.py: {args.output} written, runs {time.time() - started:.0f} s")
        return

    # Generator checks
    started = time.time()
    jobs = []
    for instance in pins.macros:
        observe = set().union(*(pins.observable_nets(k) for k in pins.keys(instance)))
        useful = {net for net in observe if reach.recovered(nets={net})}
        jobs.append((short_name(model, instance), {"observe_nets": useful}))
    every = set().union(*(pins.observable_nets(k) for k in pins.nets))
    jobs.append(("all", {"observe_nets": every}))
    results = run_variants(model, args.atpg, work, jobs, args.threads)
    checks = {name: recovered_of(base, classes) for name, classes in results.items()}
    print(f"budget.py: {len(jobs)} generator runs in {time.time() - started:.0f} s")

    lines = pins_report(args, model, faults, pins, reach, checks)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"budget.py: {args.output} written")


if __name__ == "__main__":
    main()
