#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# plant.py
# Stuck-at fault draw and planted netlist copies
# ---------------------------------------------------------------------------
"""Draw a stratified sample of the stuck-at fault list with a fixed seed and
write a copy of the routed netlists in which every drawn fault is planted
behind a multiplexer. The simulator picks the fault at run time through the
package variable plant::fault_select, set from the plusarg plant_fault, so
every fault of a level runs from one compiled image under any testbench. An
input-pin fault reconnects that pin alone to a new wire; an output-pin fault
moves the cell onto a new wire and drives the original net (the stem)
through the multiplexer. Every scan flop sits in a module of its own, which
can load it in parallel. With --permanent one fault is tied in the copy
instead, with no selection."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = ["DT-chain", "DT", "UD", "AU", "ND"]
ENGINE = "pc_engine"
ENGINES = 4

MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?\);", re.M | re.S)
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*$", re.M | re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_]\w*)\s*\(([^()]*)\)")
CELL_MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", re.M | re.S)
CELL_OUTPUT = re.compile(r"^\s*output\s+([^;]+);", re.M)
KEYWORDS = {"wire", "input", "output", "inout", "assign", "module", "endmodule", "reg", "supply0", "supply1"}


class PlantError(Exception):
    pass


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

class Instance:
    def __init__(self, cell, name, start, end):
        self.cell = cell
        self.name = name
        self.start = start                  # span of the whole statement
        self.end = end
        self.pins = {}                      # pin -> (start, end, expression)


class Module:
    def __init__(self, name, header_end, end):
        self.name = name
        self.header_end = header_end
        self.end = end                      # offset of its endmodule
        self.instances = {}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise PlantError(f"no netlist {path}")
        self.text = self.path.read_text()
        self.modules = {}
        for match in MODULE.finditer(self.text):
            end = self.text.find("endmodule", match.end())
            if end < 0:
                raise PlantError(f"{path}: module {match.group(1)} has no endmodule")
            module = Module(match.group(1), match.end(), end)
            body = self.text[match.end():end]
            for found in INSTANCE.finditer(body):
                cell, name, connections = found.groups()
                if cell in KEYWORDS:
                    continue
                offset = match.end() + found.start(3)
                instance = Instance(cell, name.lstrip("\\"), match.end() + found.start(), match.end() + found.end())
                for pin in CONNECTION.finditer(connections):
                    instance.pins[pin.group(1)] = (offset + pin.start(2), offset + pin.end(2), pin.group(2).strip())
                if instance.name in module.instances:
                    raise PlantError(f"{path}: instance {instance.name} twice in {module.name}")
                module.instances[instance.name] = instance
            self.modules[module.name] = module
        if not self.modules:
            raise PlantError(f"{path}: no module")


FLOP_PINS = {"Q", "CLK", "D", "RESET_B", "SCD", "SCE"}


def flop_cells(models):
    """Scan flop cells of the simulation models, by their pins."""
    found = set()
    for path in models:
        for name, pins, _ in CELL_MODULE.findall(Path(path).read_text()):
            if {pin.strip() for pin in pins.split(",")} == FLOP_PINS:
                found.add(name)
    return found


def cell_outputs(models):
    """Output pins of each cell of the simulation models."""
    outputs = {}
    for path in models:
        text = Path(path).read_text()
        for name, _, body in CELL_MODULE.findall(text):
            pins = []
            for declaration in CELL_OUTPUT.findall(body):
                declaration = re.sub(r"\[[^\]]*\]", "", declaration)
                pins += [word.strip() for word in declaration.split(",") if word.strip()]
            outputs[name] = set(pins)
    if not outputs:
        raise PlantError("no cell module in the simulation models")
    return outputs


# ---------------------------------------------------------------------------
# Fault list
# ---------------------------------------------------------------------------

class Fault:
    def __init__(self, fields, line):
        if len(fields) != 9 or fields[6] not in ("SA0", "SA1"):
            raise PlantError(f"fault line {line}: {' '.join(fields)}")
        self.id = int(fields[0])
        self.representative = int(fields[1])
        self.fault_class, self.reason, self.detail = fields[2], fields[3], fields[4]
        self.site, self.value = fields[5], int(fields[6][2])
        self.kind, self.unit = fields[7], fields[8]
        if self.fault_class not in CLASSES:
            raise PlantError(f"fault line {line}: unknown class {self.fault_class}")
        if "/" not in self.site:
            raise PlantError(f"fault line {line}: site {self.site} has no pin")
        self.instance, self.pin = self.site.rsplit("/", 1)
        self.direction = "-"

    def line(self):
        return (f"{self.id} {self.representative} {self.fault_class} {self.reason} {self.detail} "
                f"{self.site} SA{self.value} {self.kind} {self.unit}")


def read_faults(path, level):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split() != ["faults", "1", level]:
        raise PlantError(f"{path} does not begin with 'faults 1 {level}'")
    faults = []
    for number, text in enumerate(lines[1:], 2):
        text = text.split("#", 1)[0].strip()
        if text:
            faults.append(Fault(text.split(), number))
    if not faults:
        raise PlantError(f"{path} holds no fault")
    return faults


def hand_faults(specifications):
    """CLASS:INSTANCE/PIN:SA0|SA1[:REASON:DETAIL], for runs before the fault
    list exists."""
    faults = []
    for number, text in enumerate(specifications):
        parts = text.split(":")
        if len(parts) not in (3, 5):
            raise PlantError(f"--fault {text}: CLASS:INSTANCE/PIN:SA0|SA1[:REASON:DETAIL] expected")
        fault_class, site, value = parts[:3]
        unit = site.split("/", 1)[0] if site.startswith("u_engine") else "hand"
        reason, detail = parts[3:] or ({"DT-chain": "chain", "DT": "pattern"}.get(fault_class, "hand"), "-")
        faults.append(Fault([str(-1 - number), str(-1 - number), fault_class, reason, detail, site, value, "hand", unit],
                            f"--fault {number + 1}"))
    return faults


def side(fault):
    return "engine" if fault.unit.startswith(("u_engine", ENGINE)) else "top"


def interleave(groups):
    """One item of each group in turn."""
    found = []
    for position in range(max((len(group) for group in groups), default=0)):
        found += [group[position] for group in groups if position < len(group)]
    return found


def stratum_order(keys, classes):
    """Strata of the given classes in the order of the draw: classes in turn,
    within a class its reasons in turn, and each reason starting on another
    pairing of engine or top with input or output pin."""
    pairs = sorted({key[2:] for key in keys})
    by_class = []
    for name in classes:
        reasons = sorted({key[1] for key in keys if key[0] == name})
        lists = []
        for number, reason in enumerate(reasons):
            own = [key for key in keys if key[:2] == (name, reason)]
            lists.append(sorted(own, key=lambda key: (pairs.index(key[2:]) - number) % len(pairs)))
        by_class.append(interleave(lists))
    return interleave(by_class)


def draw(faults, count, seed, share):
    """Two pools: the detected classes (DT-chain, DT), and the undetected ones
    (UD, AU, ND) with the given share of the count, since a fault that must
    stay undetected runs every pattern. Within a pool the strata (class,
    reason, engine or top, input or output pin) take turns, each shuffled
    with the seed, so that every stratum gives one fault before any gives a
    second. What one pool can't fill goes to the other."""
    strata = defaultdict(list)
    for fault in faults:
        if fault.id == fault.representative:
            strata[(fault.fault_class, fault.reason, side(fault), fault.direction)].append(fault)
    generator = random.Random(seed)
    for key in sorted(strata):
        strata[key].sort(key=lambda fault: fault.id)
        generator.shuffle(strata[key])
    pools = [stratum_order(list(strata), ["DT-chain", "DT"]), stratum_order(list(strata), ["UD", "AU", "ND"])]
    sizes = [sum(len(strata[key]) for key in pool) for pool in pools]
    undetected = min(sizes[1], round(count * share))
    shares = [min(sizes[0], count - undetected)]
    shares.append(min(sizes[1], count - shares[0]))
    drawn = []
    for pool, wanted in zip(pools, shares):
        taken = 0
        while taken < wanted:
            for key in pool:
                if strata[key] and taken < wanted:
                    drawn.append(strata[key].pop())
                    taken += 1
    return sorted(drawn, key=lambda fault: (CLASSES.index(fault.fault_class), fault.id))


# ---------------------------------------------------------------------------
# Sites
# ---------------------------------------------------------------------------

def locate(fault, level, netlists):
    """(netlist, module, instance, engine index or None) of a fault site."""
    if level == ENGINE:
        netlist = netlists[ENGINE]
        module, engine, name = netlist.modules[ENGINE], None, fault.instance
    else:
        match = re.match(r"u_engine(\d+)/(.*)$", fault.instance)
        if match:
            netlist = netlists[ENGINE]
            module, engine, name = netlist.modules[ENGINE], int(match.group(1)), match.group(2)
            if engine >= ENGINES:
                raise PlantError(f"{fault.site}: no engine {engine}")
        else:
            netlist = netlists[level]
            module, engine, name = netlist.modules[level], None, fault.instance
    instance = module.instances.get(name)
    if instance is None:
        raise PlantError(f"{fault.site}: no instance {name} in module {module.name}")
    return netlist, module, instance, engine


def plant(level, netlists, faults, outputs, permanent):
    """Edits of each netlist: (start, end, text) replacements, new wires and
    assignments by module. Returns the status of each fault."""
    sites = defaultdict(list)       # (netlist, module, instance, pin) -> [(select, engine, value)]
    status = {}
    for number, fault in enumerate(faults):
        netlist, module, instance, engine = locate(fault, level, netlists)
        if instance.cell not in outputs:
            raise PlantError(f"{fault.site}: cell {instance.cell} is not in the simulation models")
        direction = "output" if fault.pin in outputs[instance.cell] else "input"
        if fault.direction not in ("-", direction):
            raise PlantError(f"{fault.site}: the fault list gives an {fault.direction} pin")
        fault.direction = direction
        connection = instance.pins.get(fault.pin)
        if connection is None or not connection[2]:
            status[number] = "open"
            continue
        if connection[2].startswith("{"):
            raise PlantError(f"{fault.site}: pin connects to a concatenation")
        sites[(netlist.path, module.name, instance.name, fault.pin)].append((number, engine, fault.value))
        status[number] = direction

    edits = defaultdict(list)
    declarations = defaultdict(list)
    assignments = defaultdict(list)
    engine_modules = set()
    counter = defaultdict(int)
    for (path, module_name, instance_name, pin), selections in sorted(sites.items(), key=lambda item: str(item[0])):
        netlist = next(item for item in netlists.values() if item.path == path)
        instance = netlist.modules[module_name].instances[instance_name]
        start, end, net = instance.pins[pin]
        if net.startswith("\\"):
            net += " "          # an escaped name ends at white space
        wire = f"plant_site_{counter[(path, module_name)]}"
        counter[(path, module_name)] += 1
        stem = status[selections[0][0]] == "output"
        expression = wire if stem else net
        for select, engine, value in reversed(selections):
            terms = [] if permanent else [f"plant::fault_select == {select}"]
            if engine is not None:
                terms.append(f"PLANT_ENGINE == {engine}")
                engine_modules.add(module_name)
            expression = f"({' && '.join(terms)}) ? 1'b{value} : {expression}" if terms else f"1'b{value}"
        key = (path, module_name)
        edits[path].append((start, end, wire))
        declarations[key].append(f" wire {wire};")
        assignments[key].append(f" assign {net if stem else wire} = {expression};")
    return edits, declarations, assignments, engine_modules, status


def flop_order(level, netlists, flops):
    """Every scan flop of the level: the top's own in netlist order, then each
    engine's. Returns the names (engine cells under u_engineN/) and the
    count of the top's own and of one engine's."""
    engine = [name for name, instance in netlists[ENGINE].modules[ENGINE].instances.items()
              if instance.cell in flops]
    if level == ENGINE:
        return engine, 0, len(engine)
    own = [name for name, instance in netlists[level].modules[level].instances.items() if instance.cell in flops]
    return own + [f"u_engine{index}/{name}" for index in range(ENGINES) for name in engine], len(own), len(engine)


def wrapper(cell, load):
    """The flop under a module of its own. With load, while plant::loading is
    high its data comes from plant::load_state and its clock from
    plant::load_clock; the clear and the shift data are connected straight,
    because an assignment on SCD slowed the chain test five times in the
    simulator. The fault-free runs of both benches show that the clock's
    extra assignment leaves no race in the shift. Without load the module
    only passes the pins, for the chain test, which needs no load."""
    lines = [f"module plant_{cell} #(parameter integer INDEX = 0) (Q, CLK, D, RESET_B, SCD, SCE);",
             "  output Q;", "  input  CLK, D, RESET_B, SCD, SCE;"]
    if load:
        lines += ["  wire   clock, data, shift_enable;", "",
                  "  assign clock        = plant::loading ? plant::load_clock : CLK;",
                  "  assign data         = plant::loading ? plant::load_state[INDEX] : D;",
                  "  assign shift_enable = plant::loading ? 1'b0 : SCE;", "",
                  f"  {cell} flop (.Q(Q), .CLK(clock), .D(data), .RESET_B(RESET_B), .SCD(SCD), .SCE(shift_enable));"]
    else:
        lines += [f"  {cell} flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));"]
    return "\n".join(lines + ["endmodule", ""])


def write_wrappers(flops, header, output):
    """OUTPUT_load.v and OUTPUT_plain.v beside the netlist copy."""
    for kind in ("load", "plain"):
        path = output.with_name(f"{output.stem}_{kind}.v")
        text = ["// " + "-" * 75, f"// {path.name}", f"// {header}", "// " + "-" * 75, ""]
        text += [wrapper(cell, kind == "load") for cell in sorted(flops)]
        path.write_text("\n".join(text))


def write(level, netlists, edits, declarations, assignments, engine_modules, flops, header, output, wrap=True):
    names, own, per_engine = flop_order(level, netlists, flops)
    parts = ["// " + "-" * 75, f"// {output.name}", f"// {header}", "// " + "-" * 75, ""]
    parts += ["package plant;", "  function automatic int selected();", "    int fault;",
              '    if (!$value$plusargs("plant_fault=%d", fault)) fault = -1;', "    return fault;", "  endfunction", "",
              "  int   fault_select = selected();", "  logic loading = 1'b0;", "  logic load_clock = 1'b0;",
              f"  logic [{len(names) - 1}:0] load_state;", "endpackage", ""]
    order = [ENGINE] if level == ENGINE else [level, ENGINE]
    for key in order:
        netlist = netlists[key]
        text = netlist.text
        inserts = list(edits.get(netlist.path, []))
        for module in netlist.modules.values():
            lines = list(declarations.get((netlist.path, module.name), []))
            if module.name in engine_modules or (module.name == ENGINE and level != ENGINE):
                lines.insert(0, " parameter integer PLANT_ENGINE = 0;")
            if lines:
                inserts.append((module.header_end, module.header_end, "\n" + "\n".join(lines)))
            body = assignments.get((netlist.path, module.name), [])
            if body:
                inserts.append((module.end, module.end, "\n".join(body) + "\n"))
            if module.name not in (ENGINE, level):
                continue
            count = 0
            for instance in module.instances.values():
                match = re.fullmatch(r"u_engine(\d+)", instance.name)
                if module.name != ENGINE and instance.cell == ENGINE and match:
                    position = instance.start + text[instance.start:].index(ENGINE) + len(ENGINE)
                    inserts.append((position, position, f" #(.PLANT_ENGINE({match.group(1)}))"))
                if instance.cell in flops and wrap:
                    index = str(count) if module.name == level else f"{own} + PLANT_ENGINE * {per_engine} + {count}"
                    position = instance.start + text[instance.start:].index(instance.cell)
                    inserts.append((position, position + len(instance.cell),
                                    f"plant_{instance.cell} #(.INDEX({index}))"))
                    count += 1
        for start, end, replacement in sorted(inserts, key=lambda item: (item[0], item[1]), reverse=True):
            text = text[:start] + replacement + text[end:]
        parts.append(text)
    output.write_text("\n".join(parts))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[ENGINE, "rosebud_das"])
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--engine", help="the engine's routed netlist, for the top")
    parser.add_argument("--models", nargs="+", required=True, help="cell models of the simulation")
    parser.add_argument("--faults", type=Path, help="the level's fault list")
    parser.add_argument("--fault", action="append", default=[], help="CLASS:INSTANCE/PIN:SA0|SA1, by hand")
    parser.add_argument("--count", type=int, default=120)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--undetected", type=float, default=1 / 3, help="share of UD, AU and ND faults in the draw")
    parser.add_argument("--permanent", help="tie one fault in the copy: an id, INSTANCE/PIN:SA0|SA1, or a class "
                        "for the first fault of the draw in that class")
    parser.add_argument("--table", type=Path, help="the drawn faults, one a line")
    parser.add_argument("--flops", type=Path, help="the scan flops by their index in plant::load_state")
    parser.add_argument("--bare", type=Path, help="also the copy with the kit's flops as they stand, for other benches")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    try:
        netlists = {args.level: Netlist(args.netlist)}
        if args.level != ENGINE:
            if not args.engine:
                raise PlantError("the top needs --engine")
            netlists[ENGINE] = Netlist(args.engine)
            if ENGINE not in netlists[ENGINE].modules:
                raise PlantError(f"{args.engine} has no module {ENGINE}")
        outputs = cell_outputs(args.models)

        faults = read_faults(args.faults, args.level) if args.faults else []
        for fault in faults:
            if fault.id == fault.representative:
                _, _, instance, _ = locate(fault, args.level, netlists)
                fault.direction = "output" if fault.pin in outputs.get(instance.cell, ()) else "input"
        if args.permanent in CLASSES:
            drawn = [fault for fault in draw(faults, args.count, args.seed, args.undetected) if fault.fault_class == args.permanent][:1]
            if not drawn:
                raise PlantError(f"the draw holds no {args.permanent} fault")
        elif args.permanent and ":" in args.permanent:
            drawn = hand_faults([f"DT:{args.permanent}"])
        elif args.permanent:
            drawn = [fault for fault in faults if str(fault.id) == args.permanent]
            if len(drawn) != 1:
                raise PlantError(f"--permanent {args.permanent} is no fault of {args.faults}")
        else:
            drawn = draw(faults, args.count, args.seed, args.undetected) + hand_faults(args.fault)
        if not drawn:
            raise PlantError("no fault to plant")
        edits, declarations, assignments, engine_modules, status = plant(
            args.level, netlists, drawn, outputs, bool(args.permanent))
    except (PlantError, OSError, ValueError) as error:
        sys.exit(f"plant.py: {error}")

    source = f"{args.faults}, seed {args.seed}" if args.faults else "faults given by hand"
    header = (f"Generated by atpg/plant.py from {args.netlist}" + (f" and {args.engine}" if args.engine else "")
              + (f"; fault {drawn[0].id} ({drawn[0].site} SA{drawn[0].value}) tied" if args.permanent
                 else f"; {len(drawn)} faults from {source}"))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    flops = flop_cells(args.models)
    names = write(args.level, netlists, edits, declarations, assignments, engine_modules, flops, header, args.output)
    write_wrappers(flops, "Generated by atpg/plant.py: scan flops of the planted netlist", args.output)
    if args.bare:
        write(args.level, netlists, edits, declarations, assignments, engine_modules, flops, header, args.bare,
              wrap=False)
    if args.flops:
        args.flops.write_text(f"flops 1 {args.level}\n" + "".join(f"{index} {name}\n" for index, name in enumerate(names)))
    if args.table:
        lines = [f"plants 1 {args.level}", f"# {header}",
                 "# select fault representative class reason detail site value kind unit pin"]
        for number, fault in enumerate(drawn):
            lines.append(f"{number} {fault.line()} {status[number]}")
        args.table.write_text("\n".join(lines) + "\n")
    tally = defaultdict(int)
    for fault in drawn:
        tally[fault.fault_class] += 1
    print(f"plant.py: {args.level}: {len(drawn)} faults planted in {args.output} ("
          + ", ".join(f"{name} {tally[name]}" for name in CLASSES if tally[name]) + ")")


if __name__ == "__main__":
    main()
