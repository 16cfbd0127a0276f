#!/usr/bin/env python3
# ==============================================================================
# check_log.py        Stage log scan for fatal messages
# ==============================================================================
"""Fails when a stage's log holds one of the given message codes.

A constraint that matches nothing is only a warning to the layout tools, but
the flow treats it as a fault, so each stage's log is scanned for it.
"""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        print("usage: check_log.py LOG CODE...", file=sys.stderr)
        return 2
    log = Path(sys.argv[1])
    if not log.is_file():
        print(f"check_log: {log} is missing", file=sys.stderr)
        return 1
    codes = sys.argv[2:]
    pattern = re.compile(r"\b(" + "|".join(re.escape(code) for code in codes) + r")\b")
    found = [line.rstrip() for line in log.read_text(errors="replace").splitlines()
             if pattern.search(line)]
    if found:
        print(f"check_log: {len(found)} fatal messages in {log}:", file=sys.stderr)
        for line in found[:20]:
            print(f"  {line}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
