#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_check.py
# Spare groups of a routed level: reach, ties, open outputs
# ---------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_(\d+|revision)_")
DRIVE = re.compile(r"_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
LIB_GATES = re.compile(r"set spare_gates \{([^}]*)\}", re.S)
LIB_VALUE = r"set {} +(\S+)"
LIB_PAIR = r"set {} +\{{(\S+) (\S+)\}}"


LEVEL = ["spares"]


def fail(message):
    print(f"FAIL {LEVEL[0]}: {message}")
    sys.exit(1)


def lib_setting(text, pattern, name):
    found = re.search(pattern.format(name), text)
    if not found:
        fail(f"flow/lib.tcl sets no {name}")
    return found.groups()


def read_mix(path):
    text = open(path).read()
    found = LIB_GATES.search(text)
    if not found:
        fail(f"{path} sets no spare_gates")
    words = found.group(1).split()
    mix = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    flop, = lib_setting(text, LIB_VALUE, "spare_flop")
    flops, = lib_setting(text, LIB_VALUE, "spare_flops")
    fanout, = lib_setting(text, LIB_VALUE, "spare_fanout")
    high = lib_setting(text, LIB_PAIR, "spare_high")
    low = lib_setting(text, LIB_PAIR, "spare_low")
    mix[flop] = int(flops)
    mix[high[0]] = mix.get(high[0], 0) + 1
    mix[low[0]] = mix.get(low[0], 0) + 1
    return mix, flop, int(fanout), high, low


def read_lef(paths):
    sizes, classes, directions = {}, {}, defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS" and pin is None:
                classes[macro] = " ".join(words[1:]).rstrip(" ;")
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[macro][pin] = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, classes, directions


def read_def(path):
    units, components, nets, ports = 1000, {}, defaultdict(list), defaultdict(list)
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
            elif section == "components":
                pending += " " + stripped
                if stripped.endswith(";"):
                    found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", pending)
                    if found:
                        name, master, x, y = found.groups()
                        components[name.replace("\\", "")] = (master, int(x), int(y))
                    elif pending.strip().startswith("-"):
                        fail(f"{path}: unplaced or unread component: {pending.strip()[:80]}")
                    pending = ""
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    reading = True
                if reading:
                    head = stripped.split("+")[0]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        inst = inst.replace("\\", "")
                        if inst == "PIN":
                            ports[net].append(pin)
                        else:
                            nets[net].append((inst, pin))
                    if "+" in stripped or stripped.endswith(";"):
                        reading = False
    return units, components, nets, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib-tcl", default="flow/lib.tcl")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--revision", type=int, default=0, help="revision ties the level must carry")
    parser.add_argument("--revision-cells", default="*u_revision*")
    arguments = parser.parse_args()
    LEVEL[0] = f"spares {arguments.level}"

    mix, flop, fanout, high, low = read_mix(arguments.lib_tcl)
    sizes, classes, directions = read_lef(arguments.lef)
    units, components, nets, ports = read_def(arguments.def_file)
    if not components or not nets:
        fail(f"{arguments.def_file} holds no components or no nets")

    pins_of = defaultdict(dict)
    for net, pins in nets.items():
        for inst, pin in pins:
            pins_of[inst][pin] = net
    driver = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            master = components.get(inst, ("",))[0]
            if directions.get(master, {}).get(pin) == "OUTPUT":
                if net in driver:
                    fail(f"{net} has two drivers, {driver[net][0]} and {inst}")
                driver[net] = (inst, master)

    def centre(name):
        master, x, y = components[name]
        width, height = sizes[master]
        return x / units + width / 2, y / units + height / 2

    # -----------------------------------------------------------------------
    # Groups and their mix
    # -----------------------------------------------------------------------

    groups = defaultdict(lambda: defaultdict(int))
    spares = {}
    for name, (master, _, _) in components.items():
        found = SPARE.match(name)
        if found:
            spares[name] = master
            if found.group(1) != "revision":
                groups[found.group(1)][master] += 1
    if not groups:
        fail("no spare group")
    # Repair may size the flops, which stay free until the tree is built
    def family(master):
        return DRIVE.sub("", master)

    for group, kinds in sorted(groups.items(), key=lambda item: int(item[0])):
        held = defaultdict(int)
        for kind, count in kinds.items():
            held[family(kind)] += count
        for kind, count in mix.items():
            if held[family(kind)] < count:
                fail(f"group {group} holds {held[family(kind)]} of {family(kind)}, {count} expected")

    # -----------------------------------------------------------------------
    # Ties and open outputs
    # -----------------------------------------------------------------------

    # A flop's output feeds the chain alone, through buffers and inverters
    # at most
    def scan_only(net, source):
        loads = [(inst, load) for inst, load in nets.get(net, []) if inst != source]
        if not loads:
            return bool(ports.get(net))
        for inst, load in loads:
            master = components.get(inst, ("",))[0]
            if load == "SCD" and family(master) == family(flop):
                continue
            if load == "A" and BUFFER.match(master):
                onward = pins_of[inst].get("Y" if "_inv_" in master else "X")
                if onward is not None and scan_only(onward, inst):
                    continue
            return False
        return True

    ties = {high[0]: high[1], low[0]: low[1]}
    tie_loads = defaultdict(int)
    checked_pins = 0
    for name, master in sorted(spares.items()):
        pins = pins_of.get(name, {})
        if master in ties:
            net = pins.get(ties[master])
            role = name.rsplit("_", 1)[-1]
            if name.startswith("spare_revision_") or role in ("tiehi", "tielo"):
                if net is not None:
                    fail(f"{name} ({master}) drives {net}, its output must be open")
            elif net is None:
                fail(f"{name} ({master}) drives nothing")
            continue
        for pin, direction in directions[master].items():
            net = pins.get(pin)
            if direction == "INPUT":
                if pin == "CLK":
                    if net is None or net in driver and driver[net][1] in ties:
                        fail(f"{name}/CLK is open or tied")
                    continue
                if pin in ("SCD", "SCE") and family(master) == family(flop):
                    if net is None:
                        fail(f"{name}/{pin} is open, the scan stitch leaves none open")
                    continue
                if net is None:
                    fail(f"{name}/{pin} is open")
                source = driver.get(net)
                if source is None or source[1] not in ties:
                    fail(f"{name}/{pin} is on {net}, which no tie cell drives")
                expected = high[0] if pin == "RESET_B" else low[0]
                if source[1] != expected:
                    fail(f"{name}/{pin} is tied by {source[1]}, {expected} expected")
                tie_loads[net] += 1
                checked_pins += 1
            elif direction == "OUTPUT":
                if family(master) == family(flop):
                    if net is None or not scan_only(net, name):
                        fail(f"{name}/{pin} must feed the next scan data pin or a scan port alone")
                elif net is not None:
                    fail(f"{name}/{pin} drives {net}, its output must be open")
    for net, count in tie_loads.items():
        if len(nets[net]) - 1 > fanout:
            fail(f"tie net {net} has {len(nets[net]) - 1} loads, at most {fanout}")

    # -----------------------------------------------------------------------
    # Reach from every cell
    # -----------------------------------------------------------------------

    places = defaultdict(list)
    spare_area = 0.0
    for name, master in spares.items():
        places[master].append(centre(name))
        spare_area += sizes[master][0] * sizes[master][1]
    cells, design_area, worst = 0, 0.0, (0.0, "", "")
    for name, (master, _, _) in components.items():
        kind = classes.get(master, "")
        if name in spares or not kind.startswith("CORE") or kind == "CORE SPACER":
            continue
        cells += 1
        design_area += sizes[master][0] * sizes[master][1]
        x, y = centre(name)
        for spare_kind in mix:
            nearest = min(abs(x - px) + abs(y - py) for px, py in places[spare_kind])
            if nearest > worst[0]:
                worst = (nearest, name, spare_kind)
    if worst[0] > arguments.reach:
        fail(f"{worst[1]} is {worst[0]:.1f} um from the nearest {worst[2]}, at most {arguments.reach:.0f} um")

    # -----------------------------------------------------------------------
    # Revision ties
    # -----------------------------------------------------------------------

    revision_pattern = re.compile("^" + re.escape(arguments.revision_cells).replace(r"\*", ".*") + "$")
    kept = 0
    for net, (inst, master) in driver.items():
        if master not in ties:
            continue
        loads = [load for load in nets[net] if load[0] != inst]
        if len(loads) != 1 or not revision_pattern.match(loads[0][0]):
            continue
        x, y = centre(inst)
        other = low[0] if master == high[0] else high[0]
        beside = [name for name, kind in spares.items()
                  if kind == other and name.startswith("spare_revision_")
                  and abs(centre(name)[0] - x) + abs(centre(name)[1] - y) <= 20.0]
        if not beside:
            fail(f"revision tie {inst} ({master}) has no spare {other} within 20 um")
        kept += 1
    if kept != arguments.revision:
        fail(f"{kept} revision ties found, {arguments.revision} expected")

    spare_cells = len(spares)
    print(f"PASS {LEVEL[0]}: {len(groups)} groups, {spare_cells} spare cells of {spare_area:.0f} um2 "
          f"({100 * spare_area / design_area:.1f}% of the {cells} other cells' {design_area:.0f} um2), "
          f"{checked_pins} tied pins, every cell within {worst[0]:.1f} um of each kind "
          f"(worst {worst[1]}, {worst[2]}), {kept} revision ties with a spare of the other value")


if __name__ == "__main__":
    main()
