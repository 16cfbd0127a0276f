#!/usr/bin/env python3
# ==============================================================================
# scan_lengths.py        Chain lengths from the stitching report
# ==============================================================================
"""Writes the chain lengths of the stitching report as plusargs."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+first\s+\S+\s+last\s+\S+\s*$")
HOP_LINE = re.compile(r"buffers on hops over \S+ um:\s+\d+\s*$")
CHANGE_LINE = re.compile(r"(\d+)\s+([+-]\d+)\s*$")


def fail(message):
    print(f"scan_lengths: {message}", file=sys.stderr)
    sys.exit(1)


# Every line must be understood and the chains numbered without a gap, or the
# lengths are not trusted.
def read_report(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or HOP_LINE.match(line):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
        if index in chains:
            fail(f"{path}:{number}: chain {index} listed twice")
        chains[index] = (clock, length)
    if not chains:
        fail(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def read_changes(path):
    changes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = CHANGE_LINE.match(line)
        if not match:
            fail(f"{path}:{number}: line not understood: {line}")
        changes[int(match.group(1))] = int(match.group(2))
    if not changes:
        fail(f"{path}: no changes")
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--chains", type=int, required=True, help="chains the netlist has")
    parser.add_argument("--changes", type=Path, help="file of chain and signed change a line, for a bad-input case")
    parser.add_argument("--out", type=Path, required=True, help="plusarg file for the simulator")
    args = parser.parse_args()

    if not args.report.is_file():
        fail(f"no report {args.report}")
    chains = read_report(args.report)
    if len(chains) != args.chains:
        fail(f"{args.report}: {len(chains)} chains, the netlist has {args.chains}")

    if args.changes:
        for index, offset in read_changes(args.changes).items():
            if index not in chains:
                fail(f"{args.changes}: no chain {index}")
            clock, length = chains[index]
            chains[index] = (clock, length + offset)

    lines = []
    for index, (clock, length) in sorted(chains.items()):
        lines.append(f"+chain_length_{index}={length}")
        print(f"chain {index}  {clock:<8}  {length:6d} flops")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
