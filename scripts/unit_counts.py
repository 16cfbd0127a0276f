#!/usr/bin/env python3
# ==============================================================================
# unit_counts.py        Cell counts of a flat netlist by unit
# ==============================================================================
"""Counts the cells of a flat netlist by the instance path that they lie in.

Cell names in the synthesized netlist begin with the path of their unit, so
the count of a unit includes everything below it. Copies made by a generate
loop are added up under one name. Buffers and tie cells are
counted apart, since the plan's estimates leave them out.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule", "reg"}


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = float(words[1]) * float(words[3])
                name = None
    return sizes


def unit_of(instance, depth):
    """The path down to depth, with generate indexes folded, so lanes add up."""
    name = instance.lstrip("\\")
    parts = re.split(r"\.(?![^\[]*\])", name)[:-1]
    if not parts:
        return "(top)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:depth]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--depth", type=int, default=2)
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    text = args.netlist.read_text(errors="replace")
    cells = [(master, instance) for master, instance in INSTANCE.findall(text)
             if master not in KEYWORDS and master in sizes and not master.startswith("RM_")]
    if not cells:
        print(f"unit_counts: no cells found in {args.netlist}", file=sys.stderr)
        return 1

    for depth, title in ((1, "Units, with all cells below them"), (args.depth, f"Paths to depth {args.depth}")):
        rows = defaultdict(lambda: {"cells": 0, "flops": 0, "buffers": 0, "area": 0.0})
        for master, instance in cells:
            for row in (rows[unit_of(instance, depth)], rows["total"]):
                row["cells"] += 1
                row["area"] += sizes[master]
                row["flops"] += bool(re.match(r"sg13g2_s?df", master))
                row["buffers"] += master.startswith(("sg13g2_buf_", "sg13g2_tie"))
        print(title)
        print(f"{'unit':<44} {'cells':>8} {'flops':>7} {'buf/tie':>8} {'area um2':>11}")
        for unit in sorted(rows, key=lambda name: (name == "total", name)):
            row = rows[unit]
            print(f"{unit:<44} {row['cells']:>8} {row['flops']:>7} {row['buffers']:>8} {row['area']:>11.0f}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
