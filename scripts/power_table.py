#!/usr/bin/env python3
# ==============================================================================
# power_table.py        Power run's reports as one table
# ==============================================================================
"""Join the power run's reports into one per-instance table and its groups.

flow/power.tcl writes the power of every instance (instances.rpt), the cell
of every instance (cells.tsv) and the totals by group (groups.json). The
table written here has the columns that scripts/power_split.py reads:
instance, cell, internal, switching, leakage and total power in watts.
Names are written without the timer's escapes before brackets.

The join stops on a row that it can't read, on an instance without power or
without a cell, and on a table whose sum differs from the total of the
groups by more than 0.1%. It prints the groups in mW.

    power_table.py DIR --out DIR/instances.tsv
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
PARTS = ["internal", "switching", "leakage", "total"]


def fail(message):
    sys.exit(f"power_table: {message}")


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def watts(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not finite")
    return value


def read_instances(path):
    power = {}
    lines = path.read_text().splitlines()
    rows = [number for number, line in enumerate(lines) if line.startswith("----")]
    if len(rows) != 1:
        fail(f"{path}: expected one rule under the header, found {len(rows)}")
    for number, line in enumerate(lines[rows[0] + 1:], start=rows[0] + 2):
        if not line.strip():
            continue
        match = ROW.match(line)
        if not match:
            fail(f"{path}:{number}: unreadable row '{line}'")
        name = plain(match.group(5))
        if name in power:
            fail(f"{path}:{number}: {name} listed twice")
        power[name] = [watts(match.group(index), f"{path}:{number}") for index in range(1, 5)]
    if not power:
        fail(f"{path}: no instance rows")
    return power


def read_cells(path):
    cells = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1]:
            fail(f"{path}:{number}: unreadable row '{line}'")
        cells[plain(fields[0])] = fields[1]
    if not cells:
        fail(f"{path}: no cells")
    return cells


def read_groups(path):
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    groups = {}
    for group in GROUPS:
        if group not in report:
            fail(f"{path}: no group {group}")
        groups[group] = [watts(str(report[group].get(part)), f"{path} {group} {part}") for part in PARTS]
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="output folder of flow/power.tcl")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    power = read_instances(args.folder / "instances.rpt")
    cells = read_cells(args.folder / "cells.tsv")
    groups = read_groups(args.folder / "groups.json")

    without_power = sorted(set(cells) - set(power))
    without_cell = sorted(set(power) - set(cells))
    if without_power:
        fail(f"{len(without_power)} instances without power, {without_power[0]} first")
    if without_cell:
        fail(f"{len(without_cell)} instances without a cell, {without_cell[0]} first")

    total = sum(row[3] for row in power.values())
    check = groups["Total"][3]
    if check <= 0.0 or abs(total - check) > 0.001 * check:
        fail(f"the instances sum to {total * 1e3:.3f} mW, the groups to {check * 1e3:.3f} mW")

    with open(args.out, "w") as table:
        table.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name in sorted(power):
            table.write("\t".join([name, cells[name]] + [f"{value:.6e}" for value in power[name]]) + "\n")

    print(f"{'group':<14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    for group in GROUPS:
        if group == "Pad" and groups[group][3] == 0.0:
            continue
        values = groups[group]
        share = 100.0 * values[3] / check
        print(f"{group.lower():<14} " + " ".join(f"{value * 1e3:>9.3f}" for value in values) + f" {share:>5.1f}%")
    print(f"({len(power)} instances, mW; the instances sum to {total * 1e3:.3f} mW)")


if __name__ == "__main__":
    main()
