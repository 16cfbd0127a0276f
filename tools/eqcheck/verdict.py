#!/usr/bin/env python3
# ==============================================================================
# verdict.py        Verdict and counts of an eqcheck report
# ==============================================================================
"""Judges an eqcheck report against the verdict that the check expects.

A bad input passes only as a difference found, so a run that gave no answer
or refused a design fails either way.
"""

import argparse
import json
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def field(data, *keys):
    value = data
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise ReportError(f"no {'.'.join(keys)} in the report")
        value = value[key]
    return value


def design(report, role):
    for entry in field(report, "designs"):
        if entry.get("role") == role:
            return entry
    raise ReportError(f"no {role} design in the report")


# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

def summary(report, status):
    golden = design(report, "golden")
    candidate = design(report, "candidate")
    comparison = field(report, "comparison")
    counts = {
        "verdict": field(report, "verdict"),
        "exit": field(report, "exit_code"),
        "comparable": field(comparison, "compare_points_comparable"),
        "compared": field(comparison, "compare_points_compared"),
        "differences": field(comparison, "differences_found"),
        "golden_points": field(golden, "compare_points", "collected"),
        "candidate_points": field(candidate, "compare_points", "collected"),
        "matched": field(golden, "compare_points", "common"),
        "one_sided": (field(golden, "compare_points", "one_sided")
                      + field(candidate, "compare_points", "one_sided")),
        "open": (field(golden, "compare_points", "open")
                 + field(candidate, "compare_points", "open")),
        "stores": field(report, "counted", "stores"),
        "outputs": field(report, "counted", "outputs_compared"),
        "box_pins": field(report, "counted", "box_pins_compared"),
        "wall_s": field(report, "resources", "wall_s"),
    }
    equivalent = counts["compared"] if counts["verdict"] == "EQUIVALENT" else None

    print(f"verdict           {counts['verdict']} (exit {status})")
    print(f"claim             {field(report, 'claim') or '-'}")
    print(f"why               {field(report, 'why') or '-'}")
    print(f"compare points    {counts['golden_points']} golden, {counts['candidate_points']} candidate, "
          f"{counts['matched']} matched, {counts['one_sided']} one-sided, {counts['open']} open")
    print(f"compared          {counts['compared']} of {counts['comparable']}")
    print(f"equivalent        {equivalent if equivalent is not None else '-'}")
    print(f"differences       {counts['differences']}"
          f"{' (list cut short)' if field(comparison, 'differences_truncated') else ''}")
    print(f"registers         {counts['stores'][0]} golden, {counts['stores'][1]} candidate")
    print(f"outputs, box pins {counts['outputs']}, {counts['box_pins']}")
    print(f"wall time         {counts['wall_s']:.1f} s")
    return counts


# ------------------------------------------------------------------------------
# Judgement
# ------------------------------------------------------------------------------

def faults(counts, status, expect):
    found = []
    if counts["exit"] != status:
        found.append(f"the report's exit code {counts['exit']} is not the checker's {status}")
    if expect == "equivalent":
        if status != 0 or counts["verdict"] != "EQUIVALENT":
            found.append(f"verdict {counts['verdict']} with exit {status}, not EQUIVALENT with exit 0")
        if counts["compared"] == 0:
            found.append("no compare point was compared")
        if counts["compared"] != counts["comparable"]:
            found.append(f"{counts['comparable'] - counts['compared']} compare points were not compared")
        if counts["one_sided"] or counts["open"]:
            found.append(f"{counts['one_sided']} one-sided and {counts['open']} open compare points")
        if counts["differences"]:
            found.append(f"{counts['differences']} differences")
    else:
        if status != 1 or counts["verdict"] != "NOT-EQUIVALENT":
            found.append(f"verdict {counts['verdict']} with exit {status}, not NOT-EQUIVALENT with exit 1")
        if not counts["differences"]:
            found.append("no difference was found")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", type=Path)
    parser.add_argument("--status", type=int, required=True, help="the checker's exit status")
    parser.add_argument("--expect", choices=("equivalent", "different"), required=True)
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"FAIL no report {args.report} (checker exit {args.status})")
        return 1
    try:
        report = json.loads(args.report.read_text())
        counts = summary(report, args.status)
    except (ValueError, TypeError, IndexError, ReportError) as error:
        print(f"FAIL {args.report}: {error}")
        return 1

    found = faults(counts, args.status, args.expect)
    for fault in found:
        print(f"FAIL {fault}")
    if found:
        return 1
    print(f"PASS {args.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
