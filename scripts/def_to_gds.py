#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the layouts of its cells and macros.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the platform")
    parser.add_argument("--map", dest="map_file", required=True, help="layer map of the platform")
    parser.add_argument("--lef", action="append", default=[], help="LEF file, technology first")
    parser.add_argument("--gds", action="append", default=[], help="GDS of standard cells or macros")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without layout")
    parser.add_argument("--output", required=True, help="GDS to write")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.map_file = args.map_file
    config.read_lef_with_def = False
    # Cells take their layout from the GDS files, never from their LEF abstracts.
    config.macro_layout_files = args.gds
    config.macro_resolution_mode = 0

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{args.def_file}: expected one top cell, found {len(tops)}")
    top = tops[0]

    # A cell with no shapes and no children means a missing layout.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            missing.append(cell.name)
    if missing:
        sys.exit(f"cells without layout: {' '.join(sorted(missing)[:20])}")

    # Library cells that the design does not use are dropped.
    used = set(top.called_cells()) | {top.cell_index()}
    unused = [index for index in range(layout.cells()) if layout.is_valid_cell_index(index) and index not in used]
    if unused:
        layout.delete_cells(unused)

    layout.write(args.output)
    print(f"wrote {args.output}: top {top.name}, {len(used) - 1} cells below it")


if __name__ == "__main__":
    main()
