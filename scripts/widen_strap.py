#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# widen_strap.py
# Copy of a GDS with one TopMetal2 strap widened
# ---------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import pya

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="the kit's layer map")
parser.add_argument("--width", type=float, default=7.0, help="new width in um")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

layer = None
for line in Path(args.map).read_text().splitlines():
    fields = line.split()
    if len(fields) >= 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
        layer = int(fields[2]), int(fields[3])
        break
if layer is None:
    sys.exit(f"TopMetal2 is not in {args.map}")

layout = pya.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
shapes = top.shapes(layout.layer(*layer))

# The longest strap of the top cell grows about its centre line.
strap = max((shape for shape in shapes.each() if shape.is_box()), key=lambda shape: max(shape.box.width(),
                                                                                      shape.box.height()),
            default=None)
if strap is None:
    sys.exit(f"{args.gds} has no TopMetal2 box in {args.top}")
box = strap.box
grow = int(round(args.width / layout.dbu)) - min(box.width(), box.height())
if box.width() > box.height():
    wider = pya.Box(box.left, box.bottom - grow // 2, box.right, box.top + grow - grow // 2)
else:
    wider = pya.Box(box.left - grow // 2, box.bottom, box.right + grow - grow // 2, box.top)
shapes.insert(wider)
layout.write(args.output)
print(f"widened TopMetal2 strap {box.to_dtype(layout.dbu)} to {wider.to_dtype(layout.dbu)}")
