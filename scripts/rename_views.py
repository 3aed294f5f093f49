#!/usr/bin/env python3
"""Copies the hand-off views with the block's cell under a new name.

Usage: rename_views.py VIEWS OUTPUT CELL NEW_CELL

Every view of VIEWS named after CELL is written to OUTPUT under NEW_CELL:
the LEF macro, the Liberty library and cell, the netlist's module, the
SPEF design, the source line of the constraints, the GDS top cell and the
file names (the constraints name ports alone, so only their file is
renamed). Each renamed view is read back with the old name put in again
and must then equal its source, so that nothing but the name changes. With
NEW_CELL equal to CELL the views are copied.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

# Where the cell's name stands in each kind of view.
PATTERNS = {
    ".lef": [r"^(MACRO\s+){0}(\s*)$", r"^(\s*FOREIGN\s+){0}(\s)", r"^(END\s+){0}(\s*)$"],
    ".lib": [r"^(library\s*\(\s*){0}(_(?:slow|typical|fast)\s*\))", r'^(\s*cell\s*\(\s*"?){0}("?\s*\))'],
    ".v": [r"^(module\s+){0}(\s*\()"],
    ".spef": [r'^(\*DESIGN\s+"){0}(")'],
    ".sdc": [],
}


def rename_text(text, suffix, old, new):
    """The text with the name replaced, and how often each pattern matched."""
    counts = []
    for pattern in PATTERNS[suffix]:
        text, found = re.subn(pattern.format(re.escape(old)), lambda match: match.group(1) + new + match.group(2),
                              text, flags=re.MULTILINE)
        counts.append(found)
    return text, counts


def rename_gds(source, target, old, new):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(source))
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != old:
        sys.exit(f"{source}: top cells {[cell.name for cell in tops]}, expected {old}")
    if new != old and layout.has_cell(new):
        sys.exit(f"{source}: a cell {new} exists already")
    tops[0].name = new
    layout.write(str(target))

    original = db.Layout()
    original.read(str(source))
    renamed = db.Layout()
    renamed.read(str(target))
    renamed.top_cell().name = old
    if not db.LayoutDiff().compare(original, renamed, db.LayoutDiff.Silent):
        sys.exit(f"{target}: differs from {source} in more than the top cell's name")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("output")
    parser.add_argument("cell")
    parser.add_argument("new_cell")
    args = parser.parse_args()
    views, output = Path(args.views), Path(args.output)
    if output.exists():
        shutil.rmtree(output)
    output.mkdir(parents=True)

    sources = sorted(views.iterdir())
    if not sources:
        sys.exit(f"{views}: no views")
    for source in sources:
        name = source.name
        if not name.startswith(args.cell):
            shutil.copy(source, output / name)
            print(f"copied   {name}")
            continue
        target = output / (args.new_cell + name[len(args.cell):])
        suffix = source.suffix
        if suffix == ".gds":
            count = rename_gds(source, target, args.cell, args.new_cell)
        elif suffix in PATTERNS:
            text = source.read_text()
            renamed, counts = rename_text(text, suffix, args.cell, args.new_cell)
            back, _ = rename_text(renamed, suffix, args.new_cell, args.cell)
            if back != text:
                sys.exit(f"{target}: differs from {source} in more than the cell's name")
            missing = [PATTERNS[suffix][index] for index, found in enumerate(counts) if found == 0]
            if missing:
                sys.exit(f"{source}: the cell's name {args.cell} is missing where it must stand ({missing[0]})")
            count = sum(counts)
            target.write_text(renamed)
        else:
            sys.exit(f"{source}: no rule for a view of this kind")
        print(f"renamed  {name} -> {target.name} ({count} places)")
    print(f"hand-off views of {args.new_cell} in {output}")


if __name__ == "__main__":
    main()
