#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# engine_liberty.py
# The engine's Liberty against its routed layout
# ---------------------------------------------------------------------------
"""Sweep points of the engine's timing model, and its arcs against the layout.

    engine_liberty.py steps LIB --load PF -o STEPS
    engine_liberty.py compare LIB STEPS LAYOUT --corner NAME --tolerance NS
                      --output-tolerance NS --derate EARLY LATE --load PF --table POINTS
    engine_liberty.py groups POINTS... --tolerance NS --output-tolerance NS -o TABLE
    engine_liberty.py spoil LIB --setup PIN --output PIN --by NS -o LIB
    engine_liberty.py boundary TABLES... -o TEXT

steps writes the clock transition, input transitions and output loads at
which scripts/engine_liberty.tcl times the routed engine. compare reads what
that session measured and holds the table points to it.
"""

import argparse
import re
import sys

# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


class Unparsed(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unparsed(f"unreadable text at character {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise Unparsed(f"unreadable text at character {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    stream = list(tokens(text))
    at = 0

    def take(expected=None):
        nonlocal at
        if at >= len(stream):
            raise Unparsed("the file ends inside a group")
        token = stream[at]
        if expected is not None and token != expected:
            raise Unparsed(f"'{expected}' expected, '{token}' found (token {at})")
        at += 1
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                words = []
                while stream[at] != ";":
                    words.append(unquote(take()))
                take(";")
                group.attributes[name] = " ".join(words)
            elif following == "(":
                args = []
                while stream[at] != ")":
                    token = take()
                    if token != ",":
                        args.append(unquote(token))
                take(")")
                if stream[at] == "{":
                    take("{")
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    # Complex attribute such as voltage_map or capacitance ranges
                    if stream[at] == ";":
                        take(";")
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise Unparsed(f"'{name}' followed by '{following}' (token {at})")

    name = take()
    take("(")
    args = []
    while stream[at] != ")":
        token = take()
        if token != ",":
            args.append(unquote(token))
    take(")")
    take("{")
    library = Group(name, args)
    body(library)
    if at != len(stream):
        raise Unparsed(f"text after the library's end (token {at})")
    if library.kind != "library":
        raise Unparsed(f"a {library.kind} group, not a library")
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


# ---------------------------------------------------------------------------
# Arcs of the model
# ---------------------------------------------------------------------------

# Arcs that the check holds to the layout, and those it leaves out on purpose
CHECKED = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
NOT_CHECKED = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TABLES = {"setup": ("rise_constraint", "fall_constraint"), "hold": ("rise_constraint", "fall_constraint"),
          "clock_to_output": ("cell_rise", "cell_fall")}
SKIPPED_TABLES = {"rise_transition", "fall_transition"}


class Arc:
    def __init__(self, pin, kind, edge, index_clock, index_pin, values):
        self.pin = pin
        self.kind = kind
        self.edge = edge
        self.index_clock = index_clock
        self.index_pin = index_pin
        self.values = values


def table(group, templates):
    name = group.args[0] if group.args else ""
    template = templates.get(name)
    if template is None:
        raise Unparsed(f"table {group.kind} names the unknown template '{name}'")
    variables = [template.attributes.get("variable_1"), template.attributes.get("variable_2")]
    first = numbers(group.attributes["index_1"][0][0]) if "index_1" in group.attributes \
        else numbers(template.attributes["index_1"][0][0])
    second = numbers(group.attributes["index_2"][0][0]) if "index_2" in group.attributes \
        else numbers(template.attributes["index_2"][0][0])
    rows = [numbers(row) for row in group.attributes["values"][0]]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise Unparsed(f"table {group.kind} ({name}) does not match its index sizes")
    return variables, first, second, rows


def arcs(library):
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise Unparsed(f"{len(cells)} cells in the library, one expected")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append((group, None))
        elif group.kind == "bus":
            pins.extend((pin, group.attributes.get("direction")) for pin in group.find("pin"))
        elif group.kind not in ("pg_pin",):
            raise Unparsed(f"cell group {group.kind}({','.join(group.args)}) is not read")
    found, directions = [], {}
    for pin, bus_direction in pins:
        name = pin.args[0]
        directions[name] = pin.attributes.get("direction", bus_direction)
        if directions[name] not in ("input", "output"):
            raise Unparsed(f"pin {name} has the direction {directions[name]}")
        for timing in pin.groups:
            if timing.kind in ("internal_power",):
                continue
            if timing.kind != "timing":
                raise Unparsed(f"pin {name}: group {timing.kind} is not read")
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in NOT_CHECKED:
                continue
            if kind not in CHECKED or timing.attributes.get("related_pin") != "clk_core":
                raise Unparsed(f"pin {name}: timing type {kind} from "
                               f"{timing.attributes.get('related_pin')} is not read")
            kind = CHECKED[kind]
            for child in timing.groups:
                if child.kind in SKIPPED_TABLES:
                    continue
                if child.kind not in TABLES[kind]:
                    raise Unparsed(f"pin {name}: table {child.kind} in a {kind} arc is not read")
                variables, first, second, rows = table(child, templates)
                expected = ["input_net_transition", "total_output_net_capacitance"] if kind == "clock_to_output" \
                    else ["related_pin_transition", "constrained_pin_transition"]
                if variables != expected:
                    raise Unparsed(f"pin {name}: {child.kind} indexed by {variables}")
                edge = "rise" if child.kind.startswith(("rise", "cell_rise")) else "fall"
                found.append(Arc(name, kind, edge, first, second, rows))
    return found, directions


def read(path):
    with open(path) as file:
        return arcs(parse(file.read()))


# ---------------------------------------------------------------------------
# Sweep
# ---------------------------------------------------------------------------

def used(arc, load):
    """Transitions or loads of a table that the top can meet: every input
    transition, and the loads up to the engine's design load with that load"""
    if arc.kind != "clock_to_output":
        return list(arc.index_pin)
    return [value for value in arc.index_pin if value < load] + [load]


def steps(arguments):
    found, directions = read(arguments.liberty)
    clock = sorted({value for arc in found for value in arc.index_clock})
    # Each pin's transitions or loads: every index point of its tables
    columns = {}
    for arc in found:
        columns.setdefault(arc.pin, set()).update(used(arc, arguments.load))
    columns = {pin: sorted(values) for pin, values in columns.items()}
    depth = max(len(index) for index in columns.values())
    with open(arguments.output, "w") as file:
        file.write("step\tport\tdirection\tvalue\n")
        step = 0
        # Loads change in the outer loop alone, since each change costs the
        # session a new reading of the parasitics.
        for column in range(depth):
            for slew in clock:
                file.write(f"{step}\tclk_core\tclock\t{slew:.7g}\n")
                for pin, index in sorted(columns.items()):
                    value = index[min(column, len(index) - 1)]
                    file.write(f"{step}\t{pin}\t{directions[pin]}\t{value:.7g}\n")
                step += 1
    print(f"INFO {arguments.liberty}: {len(found)} tables on {len(columns)} pins, {step} steps")


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def bracket(index, value):
    """Lower index of the segment that holds value, extrapolating at the ends"""
    for lower in range(len(index) - 1):
        if value <= index[lower + 1]:
            return lower
    return len(index) - 2


def lookup(arc, slew, value):
    """Bilinear interpolation, as the timer reads a table between its points"""
    row = bracket(arc.index_clock, slew)
    column = bracket(arc.index_pin, value)
    x0, x1 = arc.index_clock[row], arc.index_clock[row + 1]
    y0, y1 = arc.index_pin[column], arc.index_pin[column + 1]
    u = (slew - x0) / (x1 - x0)
    v = (value - y0) / (y1 - y0)
    table = arc.values
    return ((1 - u) * (1 - v) * table[row][column] + u * (1 - v) * table[row + 1][column]
            + (1 - u) * v * table[row][column + 1] + u * v * table[row + 1][column + 1])


def allowed(arguments, check):
    return arguments.output_tolerance if check in ("max", "min") else arguments.tolerance


def group_name(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def compare(arguments):
    found, _ = read(arguments.liberty)
    early, late = arguments.derate

    # The session's times by step, port, check and edge, and the settings
    # of each step
    setting, measured, timed = {}, {}, set()
    with open(arguments.steps) as file:
        next(file)
        for line in file:
            step, port, _, value = line.rstrip("\n").split("\t")
            setting[(int(step), port)] = float(value)
    with open(arguments.layout) as file:
        header = next(file).rstrip("\n").split("\t")
        if header != ["step", "port", "check", "edge", "ns"]:
            raise Unparsed(f"{arguments.layout}: header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Unparsed(f"{arguments.layout}:{number}: {line.strip()}")
            step, port, check, edge, value = fields
            if value == "untimed":
                continue
            measured[(int(step), port, check, edge)] = float(value)
            timed.add((port, check))

    at = {}
    for (step, port), value in setting.items():
        if port != "clk_core":
            at.setdefault((port, f"{setting[(step, 'clk_core')]:.6g}", f"{value:.6g}"), step)

    def layout_value(arc, check, slew, value):
        step = at.get((arc.pin, f"{slew:.6g}", f"{value:.6g}"))
        if step is None:
            raise Unparsed(f"pin {arc.pin}: no step at clock {slew} and {value}")
        return measured.get((step, arc.pin, check, arc.edge))

    # Early and late clock to output stand in two groups of one pin. The top
    # takes the least of them for hold and the greatest for setup, and
    # derates both as it derates every cell's delay.
    rows = []
    tables = {}
    for arc in found:
        tables.setdefault((arc.pin, arc.kind, arc.edge), []).append(arc)
    for (pin, kind, edge), group in sorted(tables.items()):
        checks = [("max", max, late), ("min", min, early)] if kind == "clock_to_output" else [(kind, max, 1.0)]
        for check, pick, derate in checks:
            layout_check = {"max": "output_max", "min": "output_min"}.get(check, check)
            points = sorted({(slew, value) for arc in group for slew in arc.index_clock
                             for value in used(arc, arguments.load)})
            for slew, value in points:
                liberty = pick(lookup(arc, slew, value) for arc in group) * derate
                layout = layout_value(group[0], layout_check, slew, value)
                rows.append((pin, check, edge, slew, value, liberty, layout))

    failed = []
    worst = {}
    with open(arguments.table, "w") as file:
        file.write("corner\tpin\tcheck\tedge\tclock_slew_ns\tpin_value\tliberty_ns\tlayout_ns\t"
                   "optimism_ns\tverdict\n")
        for pin, check, edge, slew, value, liberty, layout in rows:
            if layout is None:
                verdict, optimism = "FAIL untimed in the layout", None
            else:
                # Positive: the Liberty promises more than the layout gives
                optimism = layout - liberty if check in ("setup", "hold", "max") else liberty - layout
                tolerance = allowed(arguments, check)
                verdict = "FAIL optimistic" if optimism > tolerance else \
                    "pessimistic" if optimism < -tolerance else "ok"
            if verdict.startswith("FAIL"):
                failed.append((pin, check, edge, slew, value, optimism, verdict))
            key = (group_name(pin), check)
            if optimism is not None:
                entry = worst.setdefault(key, [optimism, optimism, pin, 0])
                if optimism > entry[0]:
                    entry[0], entry[2] = optimism, pin
                entry[1] = min(entry[1], optimism)
            else:
                worst.setdefault(key, [float("nan"), float("nan"), pin, 0])
            worst[key][3] += 1
            file.write(f"{arguments.corner}\t{pin}\t{check}\t{edge}\t{slew:.7g}\t{value:.7g}\t{liberty:.5f}\t"
                       f"{'' if layout is None else f'{layout:.5f}'}\t"
                       f"{'' if optimism is None else f'{optimism:.5f}'}\t{verdict}\n")

    # Pins the layout times but the Liberty has no arc for
    modelled = {(pin, {"max": "clock_to_output", "min": "clock_to_output"}.get(check, check))
                for pin, check, *_ in rows}
    for port, check in sorted(timed):
        kind = {"output_max": "clock_to_output", "output_min": "clock_to_output"}.get(check, check)
        if (port, kind) not in modelled:
            failed.append((port, check, "", 0, 0, None, "FAIL timed in the layout, no arc in the Liberty"))

    print(f"INFO {arguments.corner}: {len(rows)} table points of {len(tables)} tables, tolerance "
          f"{arguments.tolerance * 1000:.0f} ps on checks and {arguments.output_tolerance * 1000:.0f} ps on "
          f"clock to output, clock to output derated {early} / {late}, "
          f"loads up to {arguments.load} pF")
    for (group, check), (most, least, pin, count) in sorted(worst.items()):
        state = "FAIL" if most > allowed(arguments, check) or most != most else "PASS"
        print(f"{state} {arguments.corner:<5} {group:<11} {check:<5} optimism at most {most * 1000:8.1f} ps "
              f"({pin}), at least {least * 1000:8.1f} ps, {count} points")
    for pin, check, edge, slew, value, optimism, verdict in failed[:40]:
        shown = "" if optimism is None else f" by {optimism * 1000:.1f} ps"
        print(f"    {verdict}: {pin} {check} {edge} at clock {slew:g} ns and {value:g}{shown}")
    if len(failed) > 40:
        print(f"    and {len(failed) - 40} more")
    state = "FAIL" if failed else "PASS"
    print(f"{state} engine Liberty {arguments.corner}: {len(failed)} table points beyond the tolerance "
          f"or untimed, table {arguments.table}")
    return 1 if failed else 0


# ---------------------------------------------------------------------------
# Table of pin groups
# ---------------------------------------------------------------------------

def groups(arguments):
    worst = {}
    for path in arguments.points:
        with open(path) as file:
            header = next(file).rstrip("\n").split("\t")
            for line in file:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                key = (group_name(row["pin"]), row["check"], row["corner"])
                entry = worst.setdefault(key, [None, None, 0])
                entry[2] += 1
                if row["optimism_ns"] == "":
                    entry[0] = float("inf")
                    continue
                value = float(row["optimism_ns"])
                entry[0] = value if entry[0] is None else max(entry[0], value)
                entry[1] = value if entry[1] is None else min(entry[1], value)
    corners = sorted({corner for _, _, corner in worst}, reverse=True)
    with open(arguments.output, "w") as file:
        file.write("# engine pin groups: the Liberty's greatest and least optimism against the layout, in ns,\n"
                   "# generated by make check-engine-liberty (scripts/engine_liberty.py)\n")
        file.write("group\tcheck\t" + "\t".join(f"{corner}_most\t{corner}_least\t{corner}_points"
                                                for corner in corners) + "\tverdict\n")
        for group, check in sorted({(group, check) for group, check, _ in worst}):
            cells, verdict = [], "PASS"
            for corner in corners:
                most, least, count = worst.get((group, check, corner), [None, None, 0])
                if most is None or most > allowed(arguments, check):
                    verdict = "FAIL"
                cells += ["" if most is None else f"{most:.4f}", "" if least is None else f"{least:.4f}",
                          str(count)]
            file.write(f"{group}\t{check}\t" + "\t".join(cells) + f"\t{verdict}\n")
    print(f"INFO engine Liberty: pin groups of {', '.join(corners)} in {arguments.output}")
    return 0


# ---------------------------------------------------------------------------
# Spoiled copy
# ---------------------------------------------------------------------------

def shift_values(text, by):
    """Every delay and constraint of text made smaller by 'by', transitions kept"""
    def shift_block(match):
        return match.group(1) + re.sub(r"-?\d+\.?\d*(?:[eE]-?\d+)?",
                                       lambda number: f"{float(number.group()) - by:.5f}", match.group(2))
    return re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{\s*values)(\([^)]*\))",
                  shift_block, text)


def spoil(arguments):
    with open(arguments.liberty) as file:
        text = file.read()
    for pin, kinds in ((arguments.setup, ("setup_rising",)), (arguments.output, ("rising_edge",))):
        start = text.find(f'pin("{pin}") {{')
        if start < 0:
            raise Unparsed(f"no pin {pin}")
        end = text.find('\n    }\n', start)
        block = text[start:end]
        pieces = re.split(r"(?=\n      timing\(\) \{)", block)
        changed = 0
        for number, piece in enumerate(pieces):
            kind = re.search(r"timing_type : (\w+);", piece)
            if kind and kind.group(1) in kinds:
                pieces[number] = shift_values(piece, arguments.by)
                changed += 1
        if not changed:
            raise Unparsed(f"pin {pin} has no {kinds} arc to spoil")
        text = text[:start] + "".join(pieces) + text[end:]
    with open(arguments.output_file, "w") as file:
        file.write(text)
    print(f"INFO spoiled {arguments.setup} setup and {arguments.output} clock to output by {arguments.by} ns")
    return 0


# ---------------------------------------------------------------------------
# Boundary table
# ---------------------------------------------------------------------------

def boundary(arguments):
    slack, found = {}, set()
    for path in arguments.tables:
        with open(path) as file:
            header = next(file).rstrip("\n").split("\t")
            for line in file:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                check = "setup" if row["side"] == "max" else "hold"
                grade = row["grade_ns"]
                slack[(row["kind"], grade, check, row["group"], row["direction"])] = row["slack_ns"]
                found.add((grade, row["group"], row["direction"]))
    grades = sorted({grade for grade, _, _ in found}, key=float, reverse=True)
    groups = sorted({(direction, group) for _, group, direction in found})
    kinds = ("liberty", "flat")
    with open(arguments.output, "w") as file:
        file.write("# Worst slack through the engines' pins in ns, generated by make report-engine-boundary\n"
                   "# (scripts/engine_boundary.tcl, scripts/engine_liberty.py) from the run folders\n"
                   f"# {arguments.runs}.\n"
                   "# top: the top's netlist with the engines as their Liberty; flat: both levels' netlists and\n"
                   "# parasitics. Setup at the slow corner, hold at the fast one, mode func, all four engines.\n\n")
        head = f"{'group':<11} {'into':<5}"
        for grade in grades:
            head += f" | {grade + ' ns setup top':>17} {'flat':>7} {'hold top':>9} {'flat':>7}"
        file.write(head + "\n" + "-" * len(head) + "\n")
        for direction, group in groups:
            line = f"{group:<11} {'in' if direction == 'input' else 'out':<5}"
            for grade in grades:
                cells = [slack.get((kind, grade, check, group, direction), "-")
                         for check in ("setup", "hold") for kind in kinds]
                line += f" | {cells[0]:>17} {cells[1]:>7} {cells[2]:>9} {cells[3]:>7}"
            file.write(line + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    sweep = commands.add_parser("steps")
    sweep.add_argument("liberty")
    sweep.add_argument("-o", dest="output", required=True)
    sweep.add_argument("--load", type=float, required=True)
    check = commands.add_parser("compare")
    check.add_argument("liberty")
    check.add_argument("steps")
    check.add_argument("layout")
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance", type=float, required=True)
    check.add_argument("--output-tolerance", type=float, required=True)
    check.add_argument("--derate", type=float, nargs=2, required=True, metavar=("EARLY", "LATE"))
    check.add_argument("--table", required=True)
    check.add_argument("--load", type=float, required=True)
    table = commands.add_parser("groups")
    table.add_argument("points", nargs="+")
    table.add_argument("--tolerance", type=float, required=True)
    table.add_argument("--output-tolerance", type=float, required=True)
    table.add_argument("-o", dest="output", required=True)
    spoiled = commands.add_parser("spoil")
    spoiled.add_argument("liberty")
    spoiled.add_argument("--setup", required=True)
    spoiled.add_argument("--output", required=True)
    spoiled.add_argument("--by", type=float, required=True)
    spoiled.add_argument("-o", dest="output_file", required=True)
    joined = commands.add_parser("boundary")
    joined.add_argument("tables", nargs="+")
    joined.add_argument("-o", dest="output", required=True)
    joined.add_argument("--runs", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "steps":
            steps(arguments)
            return 0
        return {"compare": compare, "groups": groups, "spoil": spoil, "boundary": boundary}[arguments.command](arguments)
    except (OSError, Unparsed, KeyError, ValueError, IndexError) as error:
        print(f"FAIL engine Liberty: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
