#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# pin_check.py
# A block's pins and outline against a reference LEF
# ---------------------------------------------------------------------------
"""Compare the pins and outline of every MACRO in a built abstract LEF with
a reference LEF, as the level above sees them, and exit 0 only where they
agree. Antenna figures and obstructions change with every layout and are
not compared."""

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

TOLERANCE = Decimal("0.001")
OUTLINE = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
SUPPLY = ("POWER", "GROUND")
EDGES = {"W": "west", "S": "south", "E": "east", "N": "north"}


class LefError(Exception):
    pass


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def tokens(text):
    """Words with their line numbers, comments taken out"""
    for number, line in enumerate(text.splitlines(), 1):
        words = []
        quoted = None
        for word in line.split():
            if quoted is not None:
                quoted += " " + word
                if word.endswith('"'):
                    words.append(quoted)
                    quoted = None
            elif word.startswith('"') and not (len(word) > 1 and word.endswith('"')):
                quoted = word
            elif word.startswith("#"):
                break
            else:
                words.append(word)
        if quoted is not None:
            words.append(quoted)
        for word in words:
            yield word, number


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = list(tokens(path.read_text()))
        self.index = 0

    def fail(self, line, message):
        raise LefError(f"{self.path}:{line}: {message}")

    def next(self):
        if self.index >= len(self.words):
            self.fail(self.words[-1][1] if self.words else 0, "file ends inside a statement")
        word = self.words[self.index]
        self.index += 1
        return word

    def more(self):
        return self.index < len(self.words)

    def statement(self, first):
        """The rest of a statement up to its semicolon"""
        words = []
        while True:
            word, line = self.next()
            if word == ";":
                return words
            if word.endswith(";") and word != ";":
                self.fail(line, f"'{word}' in {first}: a semicolon must stand apart")
            words.append(word)

    def end(self, name, line):
        word, end_line = self.next()
        if word != name:
            self.fail(end_line, f"END {word} closes {name} opened at line {line}")


def number(reader, word, line):
    try:
        return Decimal(word)
    except InvalidOperation:
        reader.fail(line, f"'{word}' is not a number")


def read_lef(path):
    reader = Reader(path)
    lef = {"macros": {}, "ignored": Counter()}
    while reader.more():
        word, line = reader.next()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement(word)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while True:
                inner, inner_line = reader.next()
                if inner == "END":
                    reader.end(word, line)
                    break
                reader.statement(inner)
        elif word == "MACRO":
            name, _ = reader.next()
            if name in lef["macros"]:
                reader.fail(line, f"MACRO {name} is defined twice")
            lef["macros"][name] = read_macro(reader, name, line, lef["ignored"])
        elif word == "END":
            closing, closing_line = reader.next()
            if closing != "LIBRARY":
                reader.fail(closing_line, f"END {closing} outside any block")
            if reader.more():
                reader.fail(reader.words[reader.index][1], "statements after END LIBRARY")
        else:
            reader.fail(line, f"unparsed statement {word}")
    if not lef["macros"]:
        raise LefError(f"{path}: no MACRO")
    return lef


def read_macro(reader, name, line, ignored):
    macro = {"line": line, "outline": {}, "pins": {}}
    while True:
        word, word_line = reader.next()
        if word in OUTLINE:
            if word in macro["outline"]:
                reader.fail(word_line, f"{word} given twice in MACRO {name}")
            macro["outline"][word] = reader.statement(word)
        elif word == "PROPERTY":
            reader.statement(word)
            ignored["PROPERTY"] += 1
        elif word == "PIN":
            pin, _ = reader.next()
            if pin in macro["pins"]:
                reader.fail(word_line, f"PIN {pin} is defined twice in MACRO {name}")
            macro["pins"][pin] = read_pin(reader, pin, word_line, ignored)
        elif word == "OBS":
            while True:
                inner, _ = reader.next()
                if inner == "END":
                    break
                reader.statement(inner)
                ignored["OBS"] += 1
        elif word == "END":
            reader.end(name, line)
            return macro
        else:
            reader.fail(word_line, f"unparsed statement {word} in MACRO {name}")


def read_pin(reader, name, line, ignored):
    pin = {"DIRECTION": None, "USE": None, "SHAPE": None, "rects": [], "line": line}
    while True:
        word, word_line = reader.next()
        if word in ("DIRECTION", "USE", "SHAPE"):
            pin[word] = " ".join(reader.statement(word))
        elif word.startswith("ANTENNA"):
            reader.statement(word)
            ignored["ANTENNA"] += 1
        elif word == "PORT":
            read_port(reader, name, pin["rects"])
        elif word == "END":
            reader.end(name, line)
            return pin
        else:
            reader.fail(word_line, f"unparsed statement {word} in PIN {name}")


def read_port(reader, name, rects):
    layer = None
    while True:
        word, line = reader.next()
        if word == "LAYER":
            layer = reader.statement(word)[0]
        elif word == "CLASS":
            reader.statement(word)
        elif word == "RECT":
            values = reader.statement(word)
            if len(values) != 4:
                reader.fail(line, f"RECT of PIN {name} is not four numbers: {' '.join(values)}")
            if layer is None:
                reader.fail(line, f"RECT of PIN {name} before any LAYER")
            x1, y1, x2, y2 = (number(reader, value, line) for value in values)
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif word == "END":
            return
        else:
            reader.fail(line, f"unparsed statement {word} in a PORT of PIN {name}")


# ---------------------------------------------------------------------------
# Shapes
# ---------------------------------------------------------------------------

def boundary(macro):
    """The outline's corners from SIZE and ORIGIN"""
    size = macro["outline"].get("SIZE")
    if not size or len(size) != 3 or size[1] != "BY":
        raise LefError(f"MACRO at line {macro['line']} has no SIZE w BY h")
    origin = macro["outline"].get("ORIGIN", ["0", "0"])
    try:
        width, height = Decimal(size[0]), Decimal(size[2])
        x0, y0 = -Decimal(origin[0]), -Decimal(origin[1])
    except (InvalidOperation, IndexError):
        raise LefError(f"MACRO at line {macro['line']} has an unreadable SIZE or ORIGIN") from None
    return x0, y0, x0 + width, y0 + height


# The one RECT of a signal pin that touches the outline is the pin, compared by
# its place along the edge, its width and its depth up to the floorplan's pin
# length (the shallowest such depth on its layer in the reference), and every
# other RECT is a routed stub running inward and is not compared.
def edge_shapes(name, pin, outline):
    x0, y0, x1, y1 = outline
    shapes, stubs, errors = [], 0, []
    for layer, left, bottom, right, top in pin["rects"]:
        touched = [edge for edge, hit in (("W", left == x0), ("S", bottom == y0),
                                          ("E", right == x1), ("N", top == y1)) if hit]
        if not touched:
            stubs += 1
            continue
        if len(touched) > 1:
            errors.append(f"pin {name}: a {layer} shape touches the {' and '.join(EDGES[e] for e in touched)} edges")
            continue
        edge = touched[0]
        if edge in "WE":
            along, depth = (bottom, top), right - left
        else:
            along, depth = (left, right), top - bottom
        shapes.append({"edge": edge, "layer": layer, "low": along[0], "high": along[1], "depth": depth})
    shapes.sort(key=lambda shape: (shape["edge"], shape["low"], shape["high"], shape["layer"]))
    return shapes, stubs, errors


def microns(value):
    return f"{value.normalize():f}"


def differs(first, second):
    return abs(first - second) > TOLERANCE


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def compare_macro(name, reference, built, lines, new_pins=(), taller=False):
    errors = []

    # Outline
    for word in OUTLINE:
        ours, theirs = reference["outline"].get(word), built["outline"].get(word)
        if word == "ORIGIN":
            ours, theirs = ours or ["0", "0"], theirs or ["0", "0"]
        if taller and word == "SIZE" and grown_north(ours, theirs):
            lines.append(f"  taller         SIZE {show(theirs)}, reference {show(ours)}: the north edge "
                         f"moved up by {microns(Decimal(theirs[2]) - Decimal(ours[2]))} um")
            continue
        if normal(ours) != normal(theirs):
            errors.append(f"{word}: reference {show(ours)}, built {show(theirs)}")
    try:
        outline_ref, outline_built = boundary(reference), boundary(built)
    except LefError as error:
        return errors + [str(error)]

    # Pin names
    pins_ref, pins_built = reference["pins"], built["pins"]
    for pin in sorted(set(pins_ref) - set(pins_built)):
        errors.append(f"pin {pin} is in the reference but not in the built LEF")
    for pin in sorted(set(pins_built) - set(pins_ref)):
        if pin not in new_pins:
            errors.append(f"pin {pin} is in the built LEF but not in the reference")
    for pin in new_pins:
        if pin in pins_ref:
            errors.append(f"new pin {pin} is already in the reference")
        elif pin not in pins_built:
            errors.append(f"new pin {pin} is missing from the built LEF")
        else:
            try:
                shapes, _, shape_errors = edge_shapes(pin, pins_built[pin], boundary(built))
            except LefError as error:
                shapes, shape_errors = [], [str(error)]
            errors.extend(f"built: {text}" for text in shape_errors)
            if len(shapes) != 1:
                errors.append(f"new pin {pin}: {len(shapes)} shapes on the outline, not one")
            else:
                shape = shapes[0]
                lines.append(f"  new pin        {pin} {pins_built[pin]['DIRECTION'] or ''} on {shape['layer']}, "
                             f"{EDGES[shape['edge']]} edge, {microns(shape['low'])} to {microns(shape['high'])} um")
    common = [pin for pin in pins_ref if pin in pins_built]

    # Direction and use
    for pin in common:
        for word in ("DIRECTION", "USE", "SHAPE"):
            if pins_ref[pin][word] != pins_built[pin][word]:
                errors.append(f"pin {pin}: {word} reference {pins_ref[pin][word] or 'none'}, "
                              f"built {pins_built[pin][word] or 'none'}")
    supplies = [pin for pin in common if pins_ref[pin]["USE"] in SUPPLY]
    signals = [pin for pin in common if pin not in supplies]

    # Supply shapes, exact. In a taller outline the stripes run to the new
    # edge and the macros between them move, so a shape is matched by its
    # layer and its place across its run, where the level above joins it,
    # and shapes that only the built LEF holds are listed.
    supply_shapes = 0
    for pin in supplies:
        ours, theirs = Counter(pins_ref[pin]["rects"]), Counter(pins_built[pin]["rects"])
        supply_shapes += sum(ours.values())
        if taller:
            missing, added = across(ours - theirs, theirs - ours)
            for shape in added:
                lines.append(f"  added supply   {pin} {rect_text(shape)}")
        else:
            missing = sorted((ours - theirs).elements())
            errors.extend(f"supply pin {pin}: {rect_text(shape)} is in the built LEF only"
                          for shape in sorted((theirs - ours).elements()))
        errors.extend(f"supply pin {pin}: {rect_text(shape)} is missing from the built LEF" for shape in missing)

    # Signal pins where they meet the outline
    found_ref, found_built, stubs = {}, {}, [0, 0]
    for pin in signals:
        for found, pins, outline, side in ((found_ref, pins_ref, outline_ref, 0),
                                           (found_built, pins_built, outline_built, 1)):
            shapes, count, shape_errors = edge_shapes(pin, pins[pin], outline)
            found[pin] = shapes
            stubs[side] += count
            errors.extend(f"{('reference', 'built')[side]}: {text}" for text in shape_errors)
            if not shapes and not shape_errors:
                errors.append(f"pin {pin}: no shape on the outline in the {('reference', 'built LEF')[side]}")

    depth = {}
    for shapes in found_ref.values():
        for shape in shapes:
            depth[shape["layer"]] = min(depth.get(shape["layer"], shape["depth"]), shape["depth"])

    edge_count = 0
    for pin in signals:
        ours, theirs = found_ref[pin], found_built[pin]
        if len(ours) != len(theirs):
            errors.append(f"pin {pin}: {len(theirs)} shapes on the outline ({shapes_text(theirs)}), "
                          f"reference {len(ours)} ({shapes_text(ours)})")
            continue
        for mine, other in zip(ours, theirs):
            edge_count += 1
            if mine["edge"] != other["edge"]:
                errors.append(f"pin {pin}: on the {EDGES[other['edge']]} edge, reference {EDGES[mine['edge']]}")
                continue
            if mine["layer"] != other["layer"]:
                errors.append(f"pin {pin}: on {other['layer']}, reference {mine['layer']}")
            if differs(mine["low"], other["low"]) or differs(mine["high"], other["high"]):
                errors.append(f"pin {pin}: from {microns(other['low'])} to {microns(other['high'])} um along the "
                              f"{EDGES[mine['edge']]} edge, reference {microns(mine['low'])} to {microns(mine['high'])}")
            limit = depth[mine["layer"]]
            if differs(min(mine["depth"], limit), min(other["depth"], limit)):
                errors.append(f"pin {pin}: {microns(other['depth'])} um deep, reference {microns(mine['depth'])} "
                              f"(compared up to {microns(limit)})")

    # Order along each edge
    edges = {}
    for edge in "WSEN":
        order_ref = edge_order(found_ref, edge)
        order_built = edge_order(found_built, edge)
        both = set(order_ref) & set(order_built)
        order_ref = [pin for pin in order_ref if pin in both]
        order_built = [pin for pin in order_built if pin in both]
        edges[edge] = len(order_ref)
        for place, (mine, other) in enumerate(zip(order_ref, order_built), 1):
            if mine != other:
                errors.append(f"{EDGES[edge]} edge: place {place} of {len(order_ref)} holds pin {other}, "
                              f"reference pin {mine}")

    lines.append(f"MACRO {name}")
    lines.append(f"  outline        {', '.join(OUTLINE)} compared "
                 f"({', '.join(word for word in OUTLINE if word in reference['outline']) or 'none'} given)")
    lines.append(f"  pins           {len(common)} compared, {len(signals)} signal and {len(supplies)} supply")
    lines.append("  edges          " + ", ".join(f"{EDGES[edge]} {edges[edge]}" for edge in "WSEN")
                 + " signal pins in order")
    lines.append(f"  shapes         {edge_count} signal shapes on the outline, {supply_shapes} supply shapes")
    lines.append(f"  stubs          {stubs[0]} in the reference and {stubs[1]} built, not compared")
    lines.append("  pin depth      " + ", ".join(f"{layer} {microns(value)} um" for layer, value in sorted(depth.items())))
    return errors


def across(ours, theirs):
    """Reference shapes with no built shape on the same layer at the same
    place across its run (x for an upright shape, y for a flat one), and
    the built shapes left over"""
    def place(shape):
        layer, x0, y0, x1, y1 = shape
        return (layer, "x", x0, x1) if y1 - y0 >= x1 - x0 else (layer, "y", y0, y1)
    left = sorted(theirs.elements())
    missing = []
    for shape in sorted(ours.elements()):
        match = next((other for other in left if place(other) == place(shape)), None)
        if match is None:
            missing.append(shape)
        else:
            left.remove(match)
    return missing, left


def grown_north(ours, theirs):
    """SIZE equal in width and taller in the built LEF"""
    if not ours or not theirs or len(ours) != 3 or len(theirs) != 3 or ours[1] != "BY" or theirs[1] != "BY":
        return False
    try:
        return Decimal(ours[0]) == Decimal(theirs[0]) and Decimal(theirs[2]) > Decimal(ours[2])
    except InvalidOperation:
        return False


def shapes_text(shapes):
    return ", ".join(f"{shape['layer']} {EDGES[shape['edge']]} {microns(shape['low'])} to {microns(shape['high'])}"
                     for shape in shapes) or "none"


def edge_order(found, edge):
    places = [(shape["low"], shape["high"], shape["layer"], pin)
              for pin, shapes in found.items() for shape in shapes if shape["edge"] == edge]
    return [pin for *_, pin in sorted(places)]


def normal(words):
    if words is None:
        return None
    result = []
    for word in words:
        try:
            result.append(Decimal(word).normalize())
        except InvalidOperation:
            result.append(word)
    return result


def show(words):
    return "none" if words is None else " ".join(words)


def rect_text(shape):
    layer, *corners = shape
    return f"{layer} RECT {' '.join(microns(value) for value in corners)}"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", type=Path, help="the reference LEF")
    parser.add_argument("built", type=Path, help="the built LEF")
    parser.add_argument("-o", "--output", type=Path, required=True, help="the report")
    parser.add_argument("--new", default="", metavar="PIN,PIN",
                        help="signal pins that only the built LEF may hold, each once on the outline")
    parser.add_argument("--taller", action="store_true",
                        help="the built outline may be taller with the same width, its south-west corner kept")
    args = parser.parse_args()

    lines = [f"{'Reference LEF':30s}{args.reference}", f"{'Built LEF':30s}{args.built}",
             f"{'Not compared':30s}ANTENNA* lines, OBS and PROPERTY statements, routed stubs of signal pins", ""]
    errors = []
    lefs = []
    for role, path in (("reference", args.reference), ("built", args.built)):
        if not path.is_file():
            errors.append(f"the {role} LEF {path} is missing")
            continue
        try:
            lefs.append(read_lef(path))
        except LefError as error:
            errors.append(str(error))

    if not errors:
        reference, built = lefs
        for role, lef in (("reference", reference), ("built", built)):
            ignored = lef["ignored"]
            lines.insert(-1, f"{'Ignored in the ' + role + ' LEF':30s}{ignored['ANTENNA']} ANTENNA* lines, "
                             f"{ignored['OBS']} OBS statements, {ignored['PROPERTY']} PROPERTY statements")
        for name in sorted(set(reference["macros"]) - set(built["macros"])):
            errors.append(f"MACRO {name} is in the reference but not in the built LEF")
        for name in sorted(set(built["macros"]) - set(reference["macros"])):
            errors.append(f"MACRO {name} is in the built LEF but not in the reference")
        for name in reference["macros"]:
            if name in built["macros"]:
                try:
                    errors.extend(f"MACRO {name}: {text}" for text in
                                  compare_macro(name, reference["macros"][name], built["macros"][name], lines,
                                                [pin for pin in args.new.split(",") if pin], args.taller))
                except LefError as error:
                    errors.append(f"MACRO {name}: {error}")

    lines.append("")
    lines.extend(f"ERROR {text}" for text in errors)
    verdict = f"PINS {'FAIL' if errors else 'PASS'} {args.built}: {len(errors)} item{'' if len(errors) == 1 else 's'} failed"
    lines.append(verdict)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    for text in errors:
        print(f"ERROR {text}")
    print(verdict)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
