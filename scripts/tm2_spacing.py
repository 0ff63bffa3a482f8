#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# tm2_spacing.py
# TopMetal2 spacing beside wide lines, rule TM2.bR
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import pya

WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


def map_layer(path, name):
    """The drawing layer of a name in the kit's layer map."""
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    sys.exit(f"FAIL {name} is not in {path}")


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="the kit's layer map")
parser.add_argument("--lyrdb", required=True)
args = parser.parse_args()

layout = pya.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"FAIL {args.gds} has no cell {args.top}")
number, datatype = map_layer(args.map, "TopMetal2")
index = layout.find_layer(number, datatype)
if index is None:
    sys.exit(f"FAIL {args.gds} has no TopMetal2 ({number}/{datatype})")

# ---------------------------------------------------------------------------
# Wide lines and their neighbours
# ---------------------------------------------------------------------------

def dbu(microns):
    return int(round(microns / layout.dbu))


metal = pya.Region(top.begin_shapes_rec(index)).merged()
if metal.is_empty():
    sys.exit(f"FAIL {args.gds} holds no TopMetal2 ({number}/{datatype})")

# Shrinking by half the width and growing back keeps the parts that are
# wider than it.
half = dbu(WIDE_UM / 2)
wide = metal.sized(-half).sized(half)

# Only edges that face each other for more than the run are compared.
pairs = metal.separation_check(wide, dbu(SPACE_UM), False, pya.Region.Euclidian, None,
                               dbu(RUN_UM) + 1, None)

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

database = pya.ReportDatabase("TM2.bR")
database.top_cell_name = args.top
cell = database.create_cell(args.top)
category = database.create_category("TM2.bR")
category.description = (f"TopMetal2 beside a line wider than {WIDE_UM} um for more than {RUN_UM} um "
                        f"is closer than {SPACE_UM} um")
database.create_items(cell.rdb_id(), category.rdb_id(), pya.CplxTrans(layout.dbu), pairs)
database.save(args.lyrdb)

widths = sorted({min(box.width(), box.height()) for box in (polygon.bbox() for polygon in metal.each())})
print(f"INFO TopMetal2 {number}/{datatype}: {metal.count()} shapes, {wide.count()} parts wider than {WIDE_UM} um, "
      f"narrowest sides of shapes {', '.join(f'{width * layout.dbu:g}' for width in widths[:6])} um")
for pair in list(pairs.each())[:20]:
    box = pair.bbox()
    print(f"     at ({box.left * layout.dbu:.2f}, {box.bottom * layout.dbu:.2f}) to "
          f"({box.right * layout.dbu:.2f}, {box.top * layout.dbu:.2f}) um, space {pair.distance() * layout.dbu:.2f} um")
verdict = "PASS" if pairs.is_empty() else "FAIL"
print(f"{verdict} TM2.bR on {args.gds}: {pairs.count()} places under {SPACE_UM} um beside lines wider than "
      f"{WIDE_UM} um over more than {RUN_UM} um")
sys.exit(0 if pairs.is_empty() else 1)
