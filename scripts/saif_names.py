#!/usr/bin/env python3
# ==============================================================================
# saif_names.py        SAIF names rewritten as the timer reads them
# ==============================================================================
"""Copy a SAIF file with its names escaped as the timer reads them.

The timer's SAIF reader takes escaped brackets but keeps any other backslash
as part of the name, so an escaped dot or dollar sign (u_window\\.taps\\[9\\]
\\$_DFF_PP0_) names no instance and its pins go unannotated. This copy drops
those backslashes and keeps the ones before brackets, the divider, spaces
and parentheses.

The copy stops on a file that is not SAIF, has no duration or lacks the
scope, given as a path of instances with the SAIF divider.

    saif_names.py SAIF --scope cell_searcher_tb/dut --out COPY
"""

import argparse
import re
import sys

KEPT = r"\[\]/\\\s()"
ESCAPE = re.compile(rf"\\([^{KEPT}])")
INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)")
DURATION = re.compile(r"^\s*\(DURATION\s+(\d+)\s*\)")
TIMESCALE = re.compile(r"^\s*\(TIMESCALE\s+(\d+)\s*(\w+)\s*\)")
PAIRED = re.compile(r"\\.")


def fail(message):
    sys.exit(f"saif_names: {message}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("saif")
    parser.add_argument("--scope", required=True, help="instance path of the device, divider /")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    path = []
    found = False
    instances = 0
    rewritten = 0
    duration = None
    timescale = None

    try:
        source = open(args.saif, errors="strict")
    except OSError as error:
        fail(str(error))

    with source, open(args.out, "w") as copy:
        first = source.readline()
        if not first.startswith("(SAIFILE"):
            fail(f"{args.saif} does not begin with (SAIFILE")
        copy.write(first)
        depth = first.count("(") - first.count(")")

        for line in source:
            line, count = ESCAPE.subn(r"\1", line)
            rewritten += count
            match = INSTANCE.match(line)
            if match:
                instances += 1
                path.append((match.group(1), depth + 1))
                found = found or [name for name, _ in path] == scope
            elif duration is None and (match := DURATION.match(line)):
                duration = int(match.group(1))
            elif timescale is None and (match := TIMESCALE.match(line)):
                timescale = f"{match.group(1)} {match.group(2)}"
            bare = PAIRED.sub("", line)
            depth += bare.count("(") - bare.count(")")
            while path and path[-1][1] > depth:
                path.pop()
            copy.write(line)

    if duration is None or duration == 0:
        fail(f"{args.saif} has no duration")
    if timescale is None:
        fail(f"{args.saif} has no timescale")
    if depth != 0:
        fail(f"{args.saif} ends inside {depth} open constructs")
    if not found:
        fail(f"{args.saif} has no scope {args.scope}")

    print(f"saif_names: {args.saif}: duration {duration} x {timescale}, {instances} instances, "
          f"{rewritten} escapes dropped")


if __name__ == "__main__":
    main()
