#!/usr/bin/env python3
# ==============================================================================
# scale_spef.py        Corner parasitics from a nominal extraction
# ==============================================================================
"""Writes a copy of a SPEF file with its resistances and capacitances scaled.

The kit's extraction rules hold one nominal model, so the maximum and minimum
RC corners are made from that extraction by fixed factors. Each net's total
capacitance, every grounded and coupling capacitance and every resistance is
scaled. Names, nodes and the header are copied unchanged.
"""

import argparse
import sys
from pathlib import Path


def scaled(value, factor):
    return f"{float(value) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--r", type=float, required=True, help="factor on resistance")
    parser.add_argument("--c", type=float, required=True, help="factor on capacitance")
    args = parser.parse_args()

    if not args.spef.is_file():
        print(f"scale_spef: {args.spef} is missing", file=sys.stderr)
        return 1

    nets = 0
    section = None
    with args.spef.open() as source, args.out.open("w") as target:
        for line in source:
            words = line.split()
            if not words:
                target.write(line)
                continue
            key = words[0]
            if key == "*D_NET" and len(words) == 3:
                nets += 1
                section = None
                line = f"*D_NET {words[1]} {scaled(words[2], args.c)}\n"
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
            elif section == "*CAP" and len(words) in (3, 4):
                line = " ".join(words[:-1] + [scaled(words[-1], args.c)]) + "\n"
            elif section == "*RES" and len(words) == 4:
                line = " ".join(words[:-1] + [scaled(words[-1], args.r)]) + "\n"
            target.write(line)

    if nets == 0:
        print(f"scale_spef: no nets in {args.spef}", file=sys.stderr)
        return 1
    print(f"scale_spef: {nets} nets, R x {args.r}, C x {args.c} -> {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
