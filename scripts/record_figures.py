#!/usr/bin/env python3
# ==============================================================================
# record_figures.py        Sign-off record rows from sign-off reports
# ==============================================================================
"""Rewrites the rows of runs/signoff.csv from sign-off reports.

Each --report NAME=PATH names a configuration and the report.json of its
sign-off run. The figures recorded are the ones that the file already lists
for that name. A figure missing from a report, or a name with no rows,
stops the script with exit 1 and leaves the file as it was.
"""

import argparse
import csv
import io
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", type=Path, default=Path("runs/signoff.csv"))
    parser.add_argument("--report", action="append", required=True, metavar="NAME=PATH")
    args = parser.parse_args()

    rows = list(csv.DictReader(args.record.open()))
    for entry in args.report:
        name, _, path = entry.partition("=")
        figures = json.loads(Path(path).read_text())["figures"]
        mine = [row for row in rows if row["name"] == name]
        if not mine:
            print(f"FAIL no rows for {name} in {args.record}")
            return 1
        for row in mine:
            if row["figure"] not in figures:
                print(f"FAIL {path} has no figure {row['figure']}")
                return 1
            value = figures[row["figure"]]
            row["value"] = f"{value:g}" if isinstance(value, float) else str(value)

    text = io.StringIO()
    writer = csv.DictWriter(text, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    args.record.write_text(text.getvalue().rstrip("\n"))
    print(f"{len(rows)} rows written to {args.record}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
