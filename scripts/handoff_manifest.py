#!/usr/bin/env python3
# ==============================================================================
# handoff_manifest.py        Sizes and checksums of the hand-off views
# ==============================================================================
"""Writes the manifest of the hand-off views: one row a file with its size
and SHA-256, under the commit that the views were built from.

Every view is named on the command line, so a missing or empty one fails
the script with exit status 1 and no manifest is written.
"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

CHUNK = 1 << 20


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(CHUNK), b""):
            digest.update(block)
    return digest.hexdigest()


def table(rows):
    """An aligned table that is also a simple reStructuredText table."""
    headers = ("File", "Bytes", "SHA-256")
    widths = [max(len(header), *(len(row[index]) for row in rows)) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return f"{cells[0]:<{widths[0]}}  {cells[1]:>{widths[1]}}  {cells[2]:<{widths[2]}}".rstrip()

    return [rule, line(headers), rule, *(line(row) for row in rows), rule]


class Parser(argparse.ArgumentParser):
    def error(self, message):
        self.print_usage(sys.stderr)
        print(f"FAIL {'arguments':<10} {message}")
        sys.exit(1)


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("views", nargs="+", type=Path, help="every view that the hand-off must hold")
    parser.add_argument("--commit", required=True, help="full commit id that the views were built from")
    parser.add_argument("--dirty", action="store_true", help="the work tree held uncommitted changes")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    failed = 0
    if not re.fullmatch(r"[0-9a-f]{40}|[0-9a-f]{64}", args.commit):
        print(f"FAIL {'commit':<10} {args.commit!r} is not a full commit id")
        failed += 1

    rows = []
    names = {}
    for path in args.views:
        if not path.is_file():
            print(f"FAIL {'missing':<10} {path}")
            failed += 1
            continue
        size = path.stat().st_size
        if size == 0:
            print(f"FAIL {'empty':<10} {path}")
            failed += 1
            continue
        if path.name in names:
            print(f"FAIL {'duplicate':<10} {path} and {names[path.name]} share one name in the hand-off")
            failed += 1
            continue
        names[path.name] = path
        rows.append((path.name, str(size), sha256(path)))

    if failed:
        args.out.unlink(missing_ok=True)
        print(f"{plural(failed, 'problem')}, no manifest written")
        return 1

    total = sum(int(row[1]) for row in rows)
    tree = "dirty, built with uncommitted changes" if args.dirty else "clean"
    lines = [
        f"commit  {args.commit}",
        f"tree    {tree}",
        f"views   {plural(len(rows), 'file')}, {total} bytes",
        "",
        *table(sorted(rows)),
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"PASS {'manifest':<10} {plural(len(rows), 'view')}, {total} bytes, "
          f"commit {args.commit[:12]}, tree {tree}")
    print(f"     written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
