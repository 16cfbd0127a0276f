#!/usr/bin/env python3
# ==============================================================================
# gds_compare.py        Compare two GDS files by cells, layers and shapes
# ==============================================================================
"""Compare two GDS streams of one design cell by cell, layer by layer and
shape by shape, ignoring the stream's dates, which every write renews. Prints
EQUAL and exits 0 when the layouts hold the same cells, instances and shapes,
else prints DIFFERENT with the first differences and exits 1. A file that
can't be read exits 2.

Run it with the Python that has the klayout module ($PYTHON_EXE).
"""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:
    print("ERROR the klayout Python module is missing: run with $PYTHON_EXE")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--show", type=int, default=10, help="differences to print")
    args = parser.parse_args()

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:          # noqa: BLE001, any read failure stops the check
            print(f"ERROR cannot read {path}: {error}")
            return 2
        if layout.cells() == 0:
            print(f"ERROR {path} holds no cell")
            return 2
        layouts.append(layout)

    differences = []

    def note(text):
        differences.append(text)

    diff = db.LayoutDiff()
    diff.on_cell_in_a_only = lambda cell: note(f"cell {cell.name} only in the first")
    diff.on_cell_in_b_only = lambda cell: note(f"cell {cell.name} only in the second")
    diff.on_layer_in_a_only = lambda info: note(f"layer {info} only in the first")
    diff.on_layer_in_b_only = lambda info: note(f"layer {info} only in the second")
    diff.on_instance_in_a_only = lambda inst, prop: note(f"an instance of cell {inst.cell_index} only in the first")
    diff.on_instance_in_b_only = lambda inst, prop: note(f"an instance of cell {inst.cell_index} only in the second")
    diff.on_polygon_in_a_only = lambda poly, prop: note(f"polygon {poly} only in the first")
    diff.on_polygon_in_b_only = lambda poly, prop: note(f"polygon {poly} only in the second")
    diff.on_box_in_a_only = lambda box, prop: note(f"box {box} only in the first")
    diff.on_box_in_b_only = lambda box, prop: note(f"box {box} only in the second")
    diff.on_path_in_a_only = lambda path, prop: note(f"path {path} only in the first")
    diff.on_path_in_b_only = lambda path, prop: note(f"path {path} only in the second")
    diff.on_text_in_a_only = lambda text, prop: note(f"text {text} only in the first")
    diff.on_text_in_b_only = lambda text, prop: note(f"text {text} only in the second")
    diff.on_dbu_differs = lambda a, b: note(f"database units {a} and {b}")

    same = diff.compare(layouts[0], layouts[1], db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping)
    counts = [(layout.cells(), layout.layers()) for layout in layouts]
    print(f"first   {args.first}: {counts[0][0]} cells, {counts[0][1]} layers")
    print(f"second  {args.second}: {counts[1][0]} cells, {counts[1][1]} layers")
    if same and not differences:
        print("EQUAL same cells, instances and shapes on every layer")
        return 0
    print(f"DIFFERENT {len(differences)} differences found")
    for text in differences[:args.show]:
        print(f"  {text}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
