#!/usr/bin/env python3
# ==============================================================================
# spare_mark.py        Marks the spares that a fix has taken
# ==============================================================================

import argparse
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("spares", help="spare list written by the final stage, rewritten in place")
parser.add_argument("eco_list", help="ECO list of the fix")
args = parser.parse_args()

# Output net of each spare in the ECO list
OUTPUT_PINS = {"Q", "Q_N", "Y", "X"}
taken = {}
with open(args.eco_list) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 3:
            fail(f"{args.eco_list} line {number} has {len(fields)} fields, not 3 or more")
        instance, pin, net = fields[:3]
        if instance.startswith("spare_"):
            taken.setdefault(instance, "")
            if pin in OUTPUT_PINS:
                taken[instance] = net
for instance, net in taken.items():
    if not net:
        fail(f"{instance} is in the ECO list without an output")

lines = []
marked = set()
with open(args.spares) as file:
    for number, line in enumerate(file, 1):
        fields = line.split()
        if line.startswith("# instance"):
            lines.append(line.rstrip("\n") + "  use\n")
            continue
        if not fields or line.startswith("#"):
            lines.append(line)
            continue
        if len(fields) != 6:
            fail(f"{args.spares} line {number} has {len(fields)} fields, not 6")
        use = taken.get(fields[0], "free")
        if fields[0] in taken:
            marked.add(fields[0])
        lines.append(line.rstrip("\n") + f"  {use}\n")

missing = sorted(set(taken) - marked)
if missing:
    fail(f"the spare list lacks {', '.join(missing)}")

with open(args.spares, "w") as file:
    file.writelines(lines)
print(f"spare_mark: {len(marked)} spares marked as used in {args.spares}")
