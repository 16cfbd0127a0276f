#!/usr/bin/env python3
# ==============================================================================
# stamp.py        Content stamp of a stage's inputs
# ==============================================================================
"""Writes a stage's stamp file only when the content of its inputs changes.

make compares dates, so a stage that depends on its stamp is redone when an
input's content changes, and not when a file is only touched or rewritten with
the same bytes.
"""

import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[],
                        help="a command line or setting that the stage also depends on")
    args = parser.parse_args()

    lines = []
    for path in args.inputs:
        if not path.is_file():
            print(f"stamp: input {path} is missing", file=sys.stderr)
            return 1
        digest = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    for text in args.text:
        lines.append(f"{hashlib.sha256(text.encode()).hexdigest()}  text: {text[:60]}")
    content = "\n".join(lines) + "\n"

    if args.stamp.is_file() and args.stamp.read_text() == content:
        return 0
    args.stamp.parent.mkdir(parents=True, exist_ok=True)
    args.stamp.write_text(content)
    return 0


if __name__ == "__main__":
    sys.exit(main())
