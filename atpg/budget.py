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
                elif keyword == "end":
                    ended = True
                elif keyword != "chain":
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
                if len(words) != 9:
                    fail(f"{path}:{number}: {len(words)} words, 9 expected")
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

    def recovered(self, nets=(), outputs=()):
        nets, outputs = set(nets), set(outputs)
        return {root for root in self.groups if self.nets[root] & nets or self.outputs[root] & outputs}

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


def main():
    parser = argparse.ArgumentParser(description="Stuck-at recovery budget")
    parser.add_argument("command", choices=["pins"])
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
