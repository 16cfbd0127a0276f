#!/usr/bin/env python3
# ==============================================================================
# gate_openings.py        Clock gate openings and SRAM reads by run
# ==============================================================================
"""Tabulates the clock gate and read register probes' lines over several runs
and fails on an instance that no run exercised."""

import argparse
import re
import sys
from pathlib import Path

GATE_LINE = re.compile(r"PROBE GATE (\S+) opened (\d+) of (\d+) cycles, (\d+) missed, (\d+) extra, (\d+) unknown$")
READS_LINE = re.compile(r"PROBE READS (\S+) reads (\d+) loads (\d+), (\d+) reads cut by reset, (\d+) cycles differ$")


def fail(message):
    print(f"gate_openings: {message}", file=sys.stderr)
    sys.exit(1)


# A probe line that does not parse, or a run without lines, stops the table
def read_log(path):
    gates = {}
    wrappers = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if line.startswith("PROBE GATE "):
            match, table = GATE_LINE.match(line), gates
        elif line.startswith("PROBE READS "):
            match, table = READS_LINE.match(line), wrappers
        else:
            continue
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        name = match.group(1)
        if name in table:
            fail(f"{path}:{number}: {name} listed twice")
        table[name] = int(match.group(2))
    if not gates:
        fail(f"{path}: no PROBE GATE lines")
    if not wrappers:
        fail(f"{path}: no PROBE READS lines")
    return gates, wrappers


def tabulate(title, runs, tables):
    names = list(tables[0])
    for run, table in zip(runs, tables):
        if sorted(table) != sorted(names):
            fail(f"run {run} saw other instances than run {runs[0]}")

    prefix = ""
    common = names[0].split(".")
    for name in names:
        parts = name.split(".")
        while common and parts[:len(common)] != common:
            common = common[:-1]
    if common:
        prefix = ".".join(common) + "."

    width = max(len(name) - len(prefix) for name in names)
    columns = [max(len(run), 8) for run in runs]
    print(title)
    print(f"{'instance':<{width}}  " + "  ".join(f"{run:>{column}}" for run, column in zip(runs, columns)))
    never = []
    for name in names:
        counts = [table[name] for table in tables]
        row = f"{name[len(prefix):]:<{width}}  " + "  ".join(
            f"{count:>{column}}" for count, column in zip(counts, columns))
        if not any(counts):
            row += "  never"
            never.append(name)
        print(row)
    print()
    return never


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, nargs="+", help="one log a run, named RUN.log")
    args = parser.parse_args()

    runs = []
    gate_tables = []
    read_tables = []
    for path in args.logs:
        if not path.is_file():
            fail(f"no log {path}")
        gates, wrappers = read_log(path)
        runs.append(path.stem)
        gate_tables.append(gates)
        read_tables.append(wrappers)

    never = tabulate("Cycles in which each clock gate opened, by run", runs, gate_tables)
    never += tabulate("Reads of each SRAM wrapper's array, by run", runs, read_tables)

    if never:
        fail(f"{len(never)} instances never exercised in any run: {', '.join(never)}")
    print(f"every one of {len(gate_tables[0])} clock gates opened and every one of "
          f"{len(read_tables[0])} SRAM wrappers read in some run")


if __name__ == "__main__":
    main()
