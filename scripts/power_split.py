#!/usr/bin/env python3
# ==============================================================================
# power_split.py        Power of a routed design by unit, from a per-instance
#                       power table
# ==============================================================================
"""Sum a per-instance power table by unit.

The table comes from sign-off's power check or from the project's own power
run (make power-report). It has one row per instance: name, cell, internal,
switching, leakage and total power in watts. Instance names of the flat
netlist begin with the path of their unit (u_window.taps[3]...), and
instances without a path belong to the top level: the clock tree that the
layout built (clkbuf_*), the port, repair, hold and scan buffers, the spare
cells (spare_*) and the decap cells.

The split adds no check: it reads the table and prints the sums. It stops on
a row that it can't read, and on a total that differs from the check's own
power figure (report.json), where one is given, by more than 0.1%.

    power_split.py TABLE [--report REPORT.json] [--before TABLE]
"""

import argparse
import json
import math
import re
import sys

# Groups of the split, in the order of the table: (name, test on the unit).
# Units are the first part of an instance path.
CROSSINGS = re.compile(r"^u_\w+_crossing$|^u_core_reset$|^u_bus_reset$|^u_core_up_sync$")

GROUPS = [
    ("u_window", lambda u: u == "u_window"),
    ("clock tree (top level)", lambda u: u == "(clock tree)"),
    ("other top-level buffers", lambda u: u == "(top level)"),
    ("capture RAMs", lambda u: u in ("u_capture_ram_0", "u_capture_ram_1")),
    ("u_capture_port", lambda u: u == "u_capture_port"),
    ("u_detector", lambda u: u == "u_detector"),
    ("u_bins", lambda u: u == "u_bins"),
    ("u_correlator", lambda u: u == "u_correlator"),
    ("u_report", lambda u: u == "u_report"),
    ("u_combiner", lambda u: u == "u_combiner"),
    ("u_list", lambda u: u == "u_list"),
    ("crossings and reset bridges", lambda u: bool(CROSSINGS.match(u))),
    ("u_regs", lambda u: u == "u_regs"),
    ("u_capture", lambda u: u == "u_capture"),
    ("u_intake", lambda u: u == "u_intake"),
    ("u_control", lambda u: u == "u_control"),
    ("spare cells", lambda u: u == "(spare cells)"),
    ("decap cells", lambda u: u == "(decap cells)"),
]

FLOP = re.compile(r"^sg13g2_(s?dfrbp|sdfbbp|dfrbpq|sdfrbpq|dllr|dlhr|dlhq|dllrq)")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13_")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")
DECAP = re.compile(r"^sg13g2_decap_")


def unit_of(instance, cell):
    """The unit of an instance, or a top-level class."""
    if instance.startswith("spare_"):
        return "(spare cells)"
    if DECAP.match(cell):
        return "(decap cells)"
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("clkbuf_") or instance.startswith("clkload"):
        return "(clock tree)"
    return "(top level)"


def kind_of(cell):
    if FLOP.match(cell):
        return "flops"
    if GATE.match(cell):
        return "clock gates"
    if MACRO.match(cell):
        return "macros"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


# A tree buffer's name ends in the net of its root: the clock port or the
# output of a clock gate (clkbuf_3_1_0_core_clk, clkbuf_leaf_9_u_window__0001_)
TREE_NET = re.compile(r"^clkbuf_(?:leaf_\d+|\d+_\d+_(?:_f|\d+))_(.+)$|^clkbuf_0_(.+)$")


def tree_net(instance):
    match = TREE_NET.match(instance)
    if not match:
        sys.exit(f"clock tree buffer {instance}: no root net in its name")
    return match.group(1) or match.group(2)


def read_table(path, trees=None):
    """Sums by unit and kind, in mW, and flop counts by unit. Clock tree
    power by root net goes into trees, where given."""
    power = {}
    flops = {}
    total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != wanted:
            sys.exit(f"{path}: header {header}, expected {wanted}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected 6")
            instance, cell = fields[0], fields[1]
            try:
                watts = float(fields[5])
            except ValueError:
                sys.exit(f"{path}:{number}: total '{fields[5]}' is not a number")
            if not math.isfinite(watts):
                sys.exit(f"{path}:{number}: total '{fields[5]}' is not finite")
            unit = unit_of(instance, cell)
            kind = kind_of(cell)
            if unit == "(clock tree)" and trees is not None:
                net = tree_net(instance)
                count, value = trees.get(net, (0, 0.0))
                trees[net] = (count + 1, value + watts * 1000.0)
            power.setdefault(unit, {}).setdefault(kind, 0.0)
            power[unit][kind] += watts * 1000.0
            if kind == "flops":
                flops[unit] = flops.get(unit, 0) + 1
            total += watts * 1000.0
    return power, flops, total


def group_sums(power, flops):
    """Rows of the split: name, flops, mW by kind, mW in all."""
    rows = []
    placed = set()
    for name, test in GROUPS:
        units = [unit for unit in power if test(unit)]
        placed.update(units)
        kinds = {}
        for unit in units:
            for kind, value in power[unit].items():
                kinds[kind] = kinds.get(kind, 0.0) + value
        count = sum(flops.get(unit, 0) for unit in units)
        rows.append((name, count, kinds, sum(kinds.values())))
    rest = sorted(set(power) - placed)
    if rest:
        sys.exit(f"units outside every group of the split: {', '.join(rest)}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="instances.tsv of sign-off's power check or of make power-report")
    parser.add_argument("--report", help="report.json of the same run, for its power figures")
    parser.add_argument("--before", help="an earlier run's table, printed beside")
    args = parser.parse_args()

    trees = {}
    power, flops, total = read_table(args.table, trees)
    rows = group_sums(power, flops)
    before = {}
    if args.before:
        old_power, old_flops, old_total = read_table(args.before)
        before = {name: (count, value) for name, count, _, value in group_sums(old_power, old_flops)}
        before["total"] = (sum(old_flops.values()), old_total)

    if args.report:
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            sys.exit(f"{args.report}: no figure power_mw")
        check = float(figures["power_mw"])
        if abs(check - total) > 0.001 * check:
            sys.exit(f"the table sums to {total:.3f} mW, the check's figure is {check:.3f} mW")
        print("By type (the check's figures, mW):")
        for name in ("sequential", "clock", "macro", "combinational", "leakage",
                     "internal", "switching"):
            key = f"{name}_power_mw"
            if key not in figures:
                sys.exit(f"{args.report}: no figure {key}")
            print(f"  {name:<14} {float(figures[key]):8.2f}")
        print(f"  {'total':<14} {check:8.2f}")
        print()

    head = f"{'group':<30} {'flops':>6} {'flops mW':>9} {'gates mW':>9} {'macros mW':>9} {'logic mW':>9} {'mW':>8}"
    if before:
        head += f" {'before':>8} {'change':>8}"
    print(head)
    for name, count, kinds, value in rows:
        line = (f"{name:<30} {count:>6} {kinds.get('flops', 0.0):>9.2f} {kinds.get('clock gates', 0.0):>9.2f} "
                f"{kinds.get('macros', 0.0):>9.2f} "
                f"{kinds.get('logic', 0.0) + kinds.get('physical', 0.0):>9.2f} {value:>8.2f}")
        if before:
            old = before.get(name, (0, 0.0))[1]
            line += f" {old:>8.2f} {value - old:>+8.2f}"
        print(line)
    count = sum(flops.values())
    line = f"{'total':<30} {count:>6} {'':>9} {'':>9} {'':>9} {'':>9} {total:>8.2f}"
    if before:
        line += f" {before['total'][1]:>8.2f} {total - before['total'][1]:>+8.2f}"
    print(line)

    print()
    print("Clock tree by root net (buffers, mW), nets above 0.01 mW:")
    for net, (count, value) in sorted(trees.items(), key=lambda item: -item[1][1]):
        if value >= 0.01:
            print(f"  {net:<40} {count:>5} {value:>8.2f}")


if __name__ == "__main__":
    main()
