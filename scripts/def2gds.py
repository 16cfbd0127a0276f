#!/usr/bin/env python3
# ==============================================================================
# def2gds.py        Routed DEF and cell layouts merged into GDS
# ==============================================================================
"""Streams a routed DEF to GDS with KLayout and merges in the cells' layouts.

The DEF is read with the technology's layer map and the LEF files given, so
that wires, vias, pins and labels land on the kit's layers. Every cell but the
top and the generated vias is then emptied and filled from the GDS files.
A cell left without a layout fails the merge, unless its name matches the
pattern of cells that may stay empty.
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"def2gds: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lyt", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--gds", action="append", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    for path in [args.def_file, args.lyt, *args.lef, *args.gds]:
        if not path.is_file():
            fail(f"{path} is missing")

    # --------------------------------------------------------------------------
    # DEF with the technology's reader options
    # --------------------------------------------------------------------------

    # LEF and map paths in a technology file count from the DEF's folder, so
    # both are given here as absolute paths.
    technology = db.Technology()
    technology.load(str(args.lyt.resolve()))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = str((args.lyt.parent / lefdef.map_file).resolve())
    lefdef.lef_files = [str(path.resolve()) for path in args.lef]
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no cell {args.top}")

    # --------------------------------------------------------------------------
    # Cell layouts
    # --------------------------------------------------------------------------

    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(str(path))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.bbox().empty() and not (allowed and allowed.fullmatch(cell.name)):
            empty.append(cell.name)
    if empty:
        fail(f"{len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    # --------------------------------------------------------------------------
    # Top cell alone
    # --------------------------------------------------------------------------

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(top)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    merged.write(str(args.out))

    cells = sum(1 for _ in merged.each_cell())
    print(f"def2gds: wrote {args.out} with {cells} cells")


if __name__ == "__main__":
    main()
