#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_map.py
# Pin map and supply straps of the top's DEF
# ---------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

GROUPS = [
    ("ADC samples", r"adc_"),
    ("AXI4-Stream", r"m_axis_"),
    ("AXI4-Lite", r"s_axil_"),
    ("Clocks", r"clk_"),
    ("Resets", r"rst_"),
    ("Scan", r"scan_"),
]
SUPPLY_USES = ("POWER", "GROUND")

HEAD = re.compile(r"^- (\S+) \+ NET (\S+)((?: \+ (?:SPECIAL|DIRECTION \w+|USE \w+))*)$")
PORT = re.compile(r"^\+ PORT$")
LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACE = re.compile(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;$")


def fail(message):
    sys.exit(f"pin_map.py: {message}")


def read_def(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()

    units = die = None
    for line in lines:
        if units is None and (match := re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)):
            units = int(match.group(1))
        if die is None and (match := re.match(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)):
            die = (int(match.group(1)), int(match.group(2)))
    if units is None or die is None:
        fail(f"{path} has no UNITS or no rectangular DIEAREA from the origin")

    starts = [number for number, line in enumerate(lines) if re.match(r"^PINS \d+ ;$", line)]
    if len(starts) != 1 or "END PINS" not in lines[starts[0]:]:
        fail(f"{path} has no single PINS section")
    start = starts[0]
    end = lines.index("END PINS", start)
    declared = int(lines[start].split()[1])

    # One entry a pin, each line a head, a port, a shape or the placement
    pins = []
    pin = None
    for number in range(start + 1, end):
        text = lines[number].strip()
        if match := HEAD.match(text):
            fields = dict(re.findall(r"\+ (DIRECTION|USE) (\w+)", match.group(3)))
            pin = {"name": match.group(1), "net": match.group(2), "direction": fields.get("DIRECTION", "-"),
                   "use": fields.get("USE", "SIGNAL"), "shapes": [], "at": None}
            pins.append(pin)
        elif pin is None or pin["at"] is not None:
            fail(f"{path} line {number + 1}: outside a pin: {text}")
        elif PORT.match(text):
            continue
        elif match := LAYER.match(text):
            pin["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
        elif match := PLACE.match(text):
            if match.group(4) != "N":
                fail(f"{path} line {number + 1}: pin {pin['name']} is turned ({match.group(4)})")
            pin["at"] = (int(match.group(2)), int(match.group(3)))
        else:
            fail(f"{path} line {number + 1}: not understood: {text}")

    if len(pins) != declared:
        fail(f"{path} declares {declared} pins and holds {len(pins)}")
    for pin in pins:
        if pin["at"] is None or not pin["shapes"]:
            fail(f"pin {pin['name']} has no placement or no shape")
    return units, die, pins


def boxes(pin):
    x, y = pin["at"]
    return [(layer, x + x0, y + y0, x + x1, y + y1) for layer, x0, y0, x1, y1 in pin["shapes"]]


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    touching = [name for name, hit in (("West", x0 == 0), ("East", x1 == die[0]),
                                      ("South", y0 == 0), ("North", y1 == die[1])) if hit]
    return touching[0] if len(touching) == 1 else None


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def um(value, units):
    return f"{value / units:,.2f}"


def table(header, rows):
    """An RST simple table with columns as wide as their widest cell."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def signal_map(units, die, pins):
    placed = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pin {pin['name']} has {len(pin['shapes'])} shapes, expected 1")
        box = boxes(pin)[0]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"pin {pin['name']} does not touch exactly one edge of the die")
        groups = [label for label, prefix in GROUPS if pin["name"].startswith(prefix)]
        if len(groups) != 1:
            fail(f"pin {pin['name']} belongs to no interface group")
        _, x0, y0, x1, y1 = box
        along = (y0 + y1) // 2 if edge in ("West", "East") else (x0 + x1) // 2
        placed.append({"name": pin["name"], "group": groups[0], "direction": pin["direction"], "edge": edge,
                       "layer": box[0], "x": (x0 + x1) / 2, "y": (y0 + y1) / 2, "along": along,
                       "size": (x1 - x0, y1 - y0)})
    for label, _ in GROUPS:
        if not any(pin["group"] == label for pin in placed):
            fail(f"no pin of the group {label}")

    summary = []
    for label, _ in GROUPS:
        members = [pin for pin in placed if pin["group"] == label]
        for edge, layer in sorted({(pin["edge"], pin["layer"]) for pin in members}):
            on_layer = [pin for pin in members if pin["edge"] == edge and pin["layer"] == layer]
            spots = sorted({pin["along"] for pin in on_layer})
            steps = [high - low for low, high in zip(spots, spots[1:])]
            pitch = um(min(steps), units) if steps else "-"
            common = Counter(steps).most_common(1)
            usual = um(common[0][0], units) if common and common[0][1] > 1 else "-"
            sizes = {pin["size"] for pin in on_layer}
            if len(sizes) != 1:
                fail(f"pins of {label} on {layer} differ in size")
            width, height = sizes.pop()
            summary.append([label, edge, layer, len(on_layer), um(spots[0], units), um(spots[-1], units), pitch,
                            usual, f"{width / units:.2f} x {height / units:.2f}"])

    order = {label: index for index, (label, _) in enumerate(GROUPS)}
    placed.sort(key=lambda pin: (order[pin["group"]], natural(pin["name"])))
    full = [[f"``{pin['name']}``", pin["direction"].lower(), pin["edge"], pin["layer"],
             f"{pin['x'] / units:,.2f}", f"{pin['y'] / units:,.2f}"] for pin in placed]
    return summary, full, len(placed)


def supply_map(units, die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in SUPPLY_USES:
            continue
        shapes = boxes(pin)
        layers = {box[0] for box in shapes}
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} spans layers {sorted(layers)}")
        widths = {box[4] - box[2] for box in shapes}
        if any(box[3] - box[1] <= box[4] - box[2] for box in shapes) or len(widths) != 1:
            fail(f"supply pin {pin['name']} holds shapes that are not east-west straps of one width")
        centres = sorted((box[2] + box[4]) // 2 for box in shapes)
        steps = {high - low for low, high in zip(centres, centres[1:])}
        if len(steps) != 1:
            fail(f"straps of {pin['name']} are not evenly spaced")
        for low, high in sorted({(box[1], box[3]) for box in shapes}):
            inside = [box for box in shapes if (box[1], box[3]) == (low, high)]
            spans = sorted((box[2] + box[4]) // 2 for box in inside)
            rows.append([pin["name"], layers.copy().pop(), len(inside), um(widths.copy().pop(), units),
                         um(steps.copy().pop(), units), um(spans[0], units), um(spans[-1], units),
                         um(low, units), um(high, units)])
    if {row[0] for row in rows} != {"VDD", "VSS"}:
        fail("the supply pins are not VDD and VSS")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path, help="the top's routed DEF")
    parser.add_argument("--pins", type=Path, required=True, help="RST of the signal pins")
    parser.add_argument("--supply", type=Path, required=True, help="RST of the supply straps")
    parser.add_argument("--layout", required=True, help="the make target and commit of the layout")
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    summary, full, count = signal_map(units, die, pins)
    straps = supply_map(units, die, pins)

    digest = hashlib.sha256(args.def_file.read_bytes()).hexdigest()[:16]
    command = (f"python3 scripts/pin_map.py {args.def_file} --pins {args.pins} --supply {args.supply} "
               f"--layout '{args.layout}'")
    banner = (f".. Generated by scripts/pin_map.py, do not edit. Read from {args.def_file}\n"
              f"   (SHA-256 {digest}), the layout of {args.layout}. Rebuilt with\n"
              f"   {command}\n")
    die_text = f"{die[0] / units:,.2f} by {die[1] / units:,.2f} um"

    pins_text = "\n".join([
        banner,
        f"The pin groups of the layout of {args.layout} are listed below, one row for each edge and layer. "
        f"The die is {die_text}. Positions are pin centres along the edge in um from the die's lower-left "
        "corner, the pitch is the smallest step between neighbouring pins and the usual step the most "
        "frequent one.",
        "",
        table(["Group", "Edge", "Layer", "Pins", "From", "To", "Pitch", "Usual step", "Pin size (um)"], summary),
        "",
        f"Every one of the {count} signal pins is listed below with the centre of its shape in um.",
        "",
        table(["Pin", "Dir", "Edge", "Layer", "x", "y"], full),
        "",
    ])
    supply_text = "\n".join([
        banner,
        f"The supply pins of the layout of {args.layout} are its TopMetal2 straps, listed below. Each strap "
        "runs east-west. A row gathers the straps of one net with the same ends, y is the centre of its first "
        "and last strap, and all figures are in um.",
        "",
        table(["Net", "Layer", "Straps", "Width", "Pitch", "First y", "Last y", "West end x", "East end x"],
              straps),
        "",
    ])

    args.pins.write_text(pins_text)
    args.supply.write_text(supply_text)
    print(f"pin_map.py: {count} signal pins in {len(summary)} rows, {len(straps)} strap rows, "
          f"die {die_text}, from {args.def_file}")


if __name__ == "__main__":
    main()
