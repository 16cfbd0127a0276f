#!/usr/bin/env python3
# ==============================================================================
# assign_spares.py        Spare cells chosen for the fix's gates
# ==============================================================================

import argparse
import itertools
import math
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--gates", required=True, help="the fix's gate list")
parser.add_argument("--netlist", required=True, help="release netlist of the start layout")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the start layout")
parser.add_argument("--spares", required=True, help="spare list of the start layout")
parser.add_argument("--clock", default="pclk", help="clock domain whose clusters give the cells")
parser.add_argument("--out", required=True, help="ECO list to write")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

gates = []
moves = []
with open(args.gates) as file:
    for number, line in enumerate(file, 1):
        body, _, comment = line.partition("#")
        fields = body.split()
        if not fields:
            continue
        if fields[0] == "move":
            if len(fields) != 4:
                fail(f"{args.gates} line {number}: a move needs a cell, a pin and a net")
            moves.append(tuple(fields[1:]))
            continue
        if len(fields) < 3 or any("=" not in field for field in fields[2:]):
            fail(f"{args.gates} line {number} is not 'name type PIN=NET ...'")
        pins = dict(field.split("=", 1) for field in fields[2:])
        gates.append({"name": fields[0], "type": fields[1], "pins": pins, "function": comment.strip()})
if len({gate["name"] for gate in gates}) != len(gates):
    fail(f"{args.gates} names a gate twice")

# Cell places in um, from the DEF's components
places = {}
with open(args.def_file) as file:
    inside = False
    for line in file:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(2)) / 1000, int(match.group(3)) / 1000)
if not places:
    fail(f"{args.def_file} has no placed component")

# Cells on each net of the release netlist
text = open(args.netlist).read()
net_cells = {}
for cell, body in re.findall(r"\n\s*(?:sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
    cell = cell.lstrip("\\")
    for net in re.findall(r"\.\w+\(([^()]*)\)", body):
        net_cells.setdefault(net.strip().lstrip("\\"), set()).add(cell)
if not net_cells:
    fail(f"{args.netlist} holds no cell")

spares = {}
with open(args.spares) as file:
    for line in file:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) < 6:
            fail(f"{args.spares}: '{line.strip()}' has fewer than 6 fields")
        if fields[5] == args.clock:
            kind = re.match(r"spare_[a-z]+_\d+_([a-z0-9]+)", fields[0]).group(1)
            spares[fields[0]] = (kind, float(fields[2]), float(fields[3]))
if not spares:
    fail(f"{args.spares} lists no spare on {args.clock}")

# ------------------------------------------------------------------------------
# Cells that can take each gate
# ------------------------------------------------------------------------------

# An AOI21 or OAI21 stands in for a NAND2 with its third input left on the tie
# net, and a NOR2 for an inverter; the map renames the gate's pins.
STAND_INS = {
    "nand2": [("nand2", {}), ("a21oi", {"A": "A1", "B": "A2"}), ("o21ai", {"A": "A1", "B": "B1"})],
    "inv": [("inv", {}), ("nor2", {})],
}
TIED = {("nand2", "a21oi"): "B1", ("nand2", "o21ai"): "A2", ("inv", "nor2"): "B"}


def fits(gate, spare):
    kinds = [kind for kind, _ in STAND_INS.get(gate["type"], [(gate["type"], {})])]
    return spares[spare][0] in kinds


new_nets = {}
for cell, pin, net in moves:
    if cell not in places:
        fail(f"move names {cell}, which the DEF does not place")
    new_nets.setdefault(net, []).append(places[cell])


def pin_points(gate, assign):
    points = []
    for net in gate["pins"].values():
        points += [places[cell] for cell in net_cells.get(net, ()) if cell in places]
        points += new_nets.get(net, [])
        for other in gates:
            if other is not gate and other["name"] in assign and net in other["pins"].values():
                points.append(spares[assign[other["name"]]][1:])
    return points


def cost(gate, spare, assign):
    x, y = spares[spare][1:]
    return sum(math.hypot(x - px, y - py) for px, py in pin_points(gate, assign))


# ------------------------------------------------------------------------------
# Choice: greedy rounds, then swaps and moves to free cells while they gain
# ------------------------------------------------------------------------------

assign = {}
for _ in range(6):
    taken = set()
    chosen = {}
    for gate in gates:
        candidates = [spare for spare in sorted(spares) if spare not in taken and fits(gate, spare)]
        if not candidates:
            fail(f"no spare left for gate {gate['name']} ({gate['type']})")
        best = min(candidates, key=lambda spare: cost(gate, spare, assign))
        taken.add(best)
        chosen[gate["name"]] = best
    assign = chosen

gaining = True
while gaining:
    gaining = False
    for first, second in itertools.combinations(gates, 2):
        a, b = assign[first["name"]], assign[second["name"]]
        if fits(first, b) and fits(second, a):
            before = cost(first, a, assign) + cost(second, b, assign)
            assign[first["name"]], assign[second["name"]] = b, a
            if cost(first, b, assign) + cost(second, a, assign) < before - 1e-6:
                gaining = True
            else:
                assign[first["name"]], assign[second["name"]] = a, b
    for gate in gates:
        free = [spare for spare in sorted(spares) if spare not in assign.values() and fits(gate, spare)]
        for spare in free:
            if cost(gate, spare, assign) < cost(gate, assign[gate["name"]], assign) - 1e-6:
                assign[gate["name"]] = spare
                gaining = True

# ------------------------------------------------------------------------------
# ECO list
# ------------------------------------------------------------------------------

total = 0.0
with open(args.out, "w") as file:
    file.write("# ECO list of the abort interrupt on release 1.3's routed database, written by\n")
    file.write("# eco/abort_irq/assign_spares.py from eco/abort_irq/gates.txt\n")
    file.write("# %-30s %-5s %-36s %s\n" % ("instance", "pin", "net", "function"))
    for gate in gates:
        spare = assign[gate["name"]]
        kind = spares[spare][0]
        total += cost(gate, spare, assign)
        names = dict(STAND_INS.get(gate["type"], [(kind, {})]))[kind] if gate["type"] in STAND_INS else {}
        function = gate["function"]
        if (gate["type"], kind) in TIED:
            function += f" ({gate['type'].upper()} with {TIED[(gate['type'], kind)]} tied low)"
        file.write("\n")
        for pin, net in gate["pins"].items():
            file.write("%-32s %-5s %-36s %s\n" % (spare, names.get(pin, pin), net, function))
    file.write("\n# Loads moved to a new net\n")
    for cell, pin, net in moves:
        file.write("%-32s %-5s %-36s %s\n" % (cell, pin, net, "reconnect"))
print(f"assign_spares: {len(gates)} gates on {len(set(assign.values()))} spares, "
      f"{total:.0f} um from cells to the pins they join")
