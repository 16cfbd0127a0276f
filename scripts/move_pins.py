#!/usr/bin/env python3
# ==============================================================================
# move_pins.py        Bad input for the floorplan check: pins moved in a DEF
# ==============================================================================
"""Writes a copy of a DEF in which named pins take the places of others.

Each --move A=B puts pin A where pin B was placed in the input. The moves
are read from the input's places, so a list of them can rotate pins. A pin
that is missing, unplaced or named twice stops the script with exit 1.
"""

import argparse
import re
import sys
from pathlib import Path

PLACE = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")


def pin_statements(text):
    """Start and end of each pin statement in the PINS section, by name."""
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    spans = {}
    for match in re.finditer(r"- (\S+) .*?;", text[start:end], re.S):
        spans[match.group(1).replace("\\", "")] = (start + match.start(), start + match.end())
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--move", action="append", required=True, metavar="A=B")
    args = parser.parse_args()

    text = args.def_file.read_text()
    spans = pin_statements(text)
    places = {}
    for name, (start, end) in spans.items():
        found = PLACE.findall(text[start:end])
        if len(found) == 1:
            places[name] = found[0]

    moves = {}
    for move in args.move:
        pin, _, target = move.partition("=")
        for name in (pin, target):
            if name not in places:
                print(f"FAIL pin {name} is not a placed pin of {args.def_file}")
                return 1
        if pin in moves:
            print(f"FAIL pin {pin} is moved twice")
            return 1
        moves[pin] = places[target]

    # Rewrite from the end, so that earlier spans keep their offsets
    for pin in sorted(moves, key=lambda name: spans[name][0], reverse=True):
        start, end = spans[pin]
        kind, x, y, orient = moves[pin]
        statement = PLACE.sub(f"+ {kind} ( {x} {y} ) {orient}", text[start:end])
        text = text[:start] + statement + text[end:]

    args.out.write_text(text)
    print(f"{len(moves)} pins moved into {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
