#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_merge.py
# GDS of a routed DEF with its cells' layouts
# ---------------------------------------------------------------------------
"""Stream a routed DEF to GDS with KLayout and put in the layouts of its
cells and blocks. Every cell must find its layout, or the script fails."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file")
    parser.add_argument("--map", type=Path, required=True, help="layer map of the LEF and DEF layers")
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--gds", type=Path, nargs="+", required=True)
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may have no shapes")
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    options.lefdef_config.map_file = str(args.map.resolve())
    options.lefdef_config.lef_files = [str(path.resolve()) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge.py: no cell {args.top} in {args.def_file}")

    # The DEF reader draws each cell from its LEF. Those drawings are cleared
    # and marked as ghosts, so that the first GDS that holds a cell fills it
    # and later copies of it, as inside a block's own GDS, are skipped.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            cell.ghost_cell = True
    gds_options = db.LoadLayoutOptions()
    gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(str(path), gds_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(cell.name for cell in merged.each_cell()
                   if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)))
    orphans = sorted(cell.name for cell in merged.each_cell() if cell.name != args.top and cell.parent_cells() == 0)
    for name in empty:
        print(f"gds_merge.py: no layout for cell {name}")
    for name in orphans:
        print(f"gds_merge.py: cell {name} is not placed")
    # No time stamps, so that the same layout always gives the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(str(args.output), options)
    print(f"gds_merge.py: {args.output}, {merged.cells()} cells")
    if empty or orphans:
        sys.exit(1)


if __name__ == "__main__":
    main()
