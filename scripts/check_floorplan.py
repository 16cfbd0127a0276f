#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py        Placed layout against floorplan and scan targets
# ==============================================================================
"""Holds a placed or routed DEF to the floorplan, pin and scan targets.

Each check prints PASS or FAIL with its figures, and the script exits 1 if
any check fails or cannot be made.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef(paths):
    """Sizes, classes and pin directions of every macro in the LEF files."""
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = words[1]
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = "INPUT"
            elif words[0] == "DIRECTION" and pin is not None:
                cells[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def unescape(name):
    return name.replace("\\", "")


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END \1",
                             text, re.MULTILINE | re.DOTALL):
        sections[match.group(1)] = match.group(2)
    return sections


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            raise ValueError(f"{path} has no {name} section")

    components = {}
    for statement in sections["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.DOTALL)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match.group(3))
        components[unescape(match.group(1))] = {
            "master": match.group(2),
            "placed": bool(place),
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for statement in sections["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "direction": direction.group(1) if direction else None,
        }

    nets = {}
    wire_layers = set()
    for statement in sections["NETS"].split(";"):
        match = re.search(r"-\s+(\S+)", statement)
        if not match:
            continue
        body = statement[match.end():]
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
                       if not re.match(r"-?\d+$", inst) and inst != "*"]
        nets[unescape(match.group(1))] = connections
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", body))

    # Vias of the grid are written as wires of width 0 on their lower layer.
    special_layers = {layer for layer, width in
                      re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)\s+(\d+)", sections.get("SPECIALNETS", ""))
                      if int(width) > 0}
    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "wire_layers": wire_layers, "special_layers": special_layers}


def read_pin_order(path):
    order = defaultdict(list)
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            edge, pin = line.split()
            order[edge].append(pin)
    return order


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

class Checker:
    def __init__(self):
        self.failed = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name:<18} {detail}")
        if not passed:
            self.failed += 1


def box_of(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(check, layout, cells, settings, core, stage):
    components = layout["components"]
    unplaced = [name for name, component in components.items() if not component["placed"]]
    check.result("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")

    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    aspect = core_width / core_height
    target = float(settings["CORE_ASPECT"])
    check.result("aspect", abs(aspect - target) <= 0.01 * target and core_width > core_height,
                 f"core {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1, long edge north")

    macro_area = 0.0
    cell_area = 0.0
    for component in components.values():
        master = component["master"]
        width, height = cells[master]["size"]
        if cells[master]["class"] == "BLOCK":
            macro_area += width * height
        elif not master.startswith(FILL_PREFIXES):
            cell_area += width * height
    core_area = core_width * core_height
    low, high = float(settings["UTILIZATION_MIN"]), float(settings["UTILIZATION_MAX"])
    now = 100.0 * (cell_area + macro_area) / core_area
    if stage == "placed":
        # The clock trees, hold buffers and later repair are still to come:
        # they add the growth measured from placement to routing.
        later = cell_area + float(settings["POST_PLACE_GROWTH_UM2"])
        projected = 100.0 * (later + macro_area) / core_area
        check.result("utilization", now <= high and low <= projected <= high,
                     f"{now:.2f}% placed, {projected:.2f}% projected after routing, target {low:g}-{high:g}%")
    else:
        check.result("utilization", low <= now <= high, f"{now:.2f}%, target {low:g}-{high:g}%")
    return cell_area, macro_area


def check_macros(check, layout, cells, settings, core):
    halo = float(settings["MACRO_HALO"])
    macros = {name: component for name, component in layout["components"].items()
              if cells[component["master"]]["class"] == "BLOCK"}
    banks = sorted((name for name, component in macros.items()
                    if component["master"] == settings["BIN_BANK_MASTER"]), key=natural)
    captures = sorted((name for name, component in macros.items()
                       if component["master"] == settings["CAPTURE_MASTER"]), key=natural)
    check.result("macro_count", len(banks) == 5 and len(captures) == 2 and len(macros) == 7,
                 f"{len(banks)} bin banks, {len(captures)} capture buffers, {len(macros)} macros")
    if len(banks) != 5 or len(captures) != 2:
        return macros
    boxes = {name: box_of(macros[name], cells) for name in macros}

    inside = all(core[0] - 0.001 <= box[0] and box[2] <= core[2] + 0.001
                 and core[1] - 0.001 <= box[1] and box[3] <= core[3] + 0.001 for box in boxes.values())
    apart = all(not overlaps(expand(boxes[first], halo - 0.001), boxes[second])
                for first in boxes for second in boxes if first < second)
    check.result("macro_legal", inside and apart, f"inside the core and {halo:g} um apart")

    south_count = int(settings["BIN_BANKS_SOUTH"])
    south, row2 = banks[:south_count], banks[south_count:]
    south_ok = all(macros[name]["orient"] == "FS" and abs(boxes[name][1] - core[1]) < 0.01 for name in south)
    check.result("south_row", south_ok and sorted(south, key=lambda name: boxes[name][0]) == south,
                 "banks " + ", ".join(f"{name} {macros[name]['orient']} y={boxes[name][1]:.2f}" for name in south))

    row2_ok = all(macros[name]["orient"] == "N" for name in row2)
    row2_ok &= len({round(boxes[name][1], 2) for name in row2}) == 1
    row2_ok &= all(boxes[name][1] - max(boxes[other][3] for other in south) >= float(settings["BIN_CHANNEL_HEIGHT"]) - 0.01
                   for name in row2)
    edges = [core[0]] + [value for name in sorted(row2, key=lambda name: boxes[name][0])
                         for value in (boxes[name][0], boxes[name][2])] + [core[2]]
    gaps = [edges[i + 1] - edges[i] for i in range(0, len(edges), 2)]
    least = float(settings["BIN_ROW2_MIN_GAP"])
    check.result("second_row", row2_ok and min(gaps) >= least,
                 f"banks {', '.join(row2)} N, free {', '.join(f'{gap:.1f}' for gap in gaps)} um, least {least:g}")

    flush = all(macros[name]["orient"] == "N" and abs(boxes[name][3] - core[3]) < 0.01 for name in captures)
    west = min(boxes[name][0] for name in captures)
    east = max(boxes[name][2] for name in captures)
    centred = abs((west - core[0]) - (core[2] - east)) <= 1.0
    check.result("capture_buffers", flush and centred,
                 f"{', '.join(captures)} N, flush north, {west - core[0]:.1f} / {core[2] - east:.1f} um to the sides")
    return macros


def expand(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_keepouts(check, layout, cells, settings, macros):
    halo = float(settings["MACRO_HALO"])
    keepouts = [expand(box_of(component, cells), halo - 0.001) for component in macros.values()]
    intruders = []
    for name, component in layout["components"].items():
        if name in macros or not component["placed"]:
            continue
        box = box_of(component, cells)
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(name)
    check.result("keepouts", not intruders, f"{len(intruders)} cells inside a {halo:g} um macro halo {intruders[:3]}")


# North edge, west to east: the report bus, then the sample bus, each LSB
# first with TLAST beside the data, and its handshake, TVALID then TREADY, at
# its east end.
NORTH_BUSES = ("m_axis_report", "s_axis_sample")
BUS_TAIL = ("tlast", "tvalid", "tready")


def bus_rule(names):
    """The north order that the pin rule gives for the set of names."""
    wanted = []
    for bus in NORTH_BUSES:
        data = [name for name in names if re.fullmatch(rf"{bus}_tdata\[\d+\]", name)]
        wanted += sorted(data, key=lambda name: int(name.rsplit("[", 1)[1][:-1]))
        wanted += [f"{bus}_{tail}" for tail in BUS_TAIL if f"{bus}_{tail}" in names]
    return wanted


def check_bus_order(check, what, north):
    """Holds a north pin list, west to east, to the pin rule."""
    wanted = bus_rule(set(north))
    wrong = [(placed, rule) for placed, rule in zip(north, wanted) if placed != rule]
    complete = len(wanted) == len(north) and all(
        any(name == f"{bus}_tvalid" for name in north) and any(name == f"{bus}_tready" for name in north)
        for bus in NORTH_BUSES)
    check.result(f"bus_order_{what}", complete and not wrong,
                 f"{len(north)} north pins, {len(north) - len(wanted)} outside the buses, "
                 f"{len(wrong)} out of the rule's place"
                 + (f", first {wrong[0][0]} where {wrong[0][1]} belongs" if wrong else ""))


def check_pins(check, layout, order, settings, macros, cells):
    die = layout["die"]
    pins = layout["pins"]
    sides = defaultdict(list)
    for name, pin in pins.items():
        if pin["x"] is None:
            sides["unplaced"].append(name)
        elif abs(pin["y"] - die[3]) < 1.0:
            sides["north"].append(name)
        elif abs(pin["x"] - die[0]) < 1.0:
            sides["west"].append(name)
        else:
            sides["other"].append(name)
    check.result("pin_sides", not sides["unplaced"] and not sides["other"]
                 and set(sides["north"]) == set(order["north"]) and set(sides["west"]) == set(order["west"]),
                 f"{len(sides['north'])} north, {len(sides['west'])} west, "
                 f"{len(sides['other']) + len(sides['unplaced'])} elsewhere")

    north = sorted(sides["north"], key=lambda name: pins[name]["x"])
    west = sorted(sides["west"], key=lambda name: pins[name]["y"])
    wrong = [(placed, wanted) for placed, wanted in zip(north + west, order["north"] + order["west"]) if placed != wanted]
    check.result("pin_order", not wrong and len(north + west) == len(order["north"] + order["west"]),
                 f"{len(wrong)} pins out of the order file's place" + (f", first {wrong[0][0]} where {wrong[0][1]} belongs" if wrong else ""))
    check_bus_order(check, "file", order["north"])
    check_bus_order(check, "pins", north)

    captures = [box_of(component, cells) for component in macros.values()
                if component["master"] == settings["CAPTURE_MASTER"]]
    banks = [box_of(component, cells) for component in macros.values()
             if component["master"] == settings["BIN_BANK_MASTER"]]
    if captures and banks:
        west_edge = min(box[0] for box in captures)
        east_edge = max(box[2] for box in captures)
        row2_top = max(box[3] for box in banks)
        report_ok = all(pins[name]["x"] < west_edge for name in north if name.startswith("m_axis_report"))
        sample_ok = all(pins[name]["x"] > east_edge for name in north if name.startswith("s_axis_sample"))
        west_ok = all(pins[name]["y"] > row2_top for name in west)
        check.result("pin_regions", report_ok and sample_ok and west_ok,
                     "reports west of the capture buffers, samples east, west pins above the second row")

    layers = {pin["layer"] for pin in pins.values()}
    allowed = SIGNAL_LAYERS[SIGNAL_LAYERS.index(settings["SIGNAL_LAYER_LOW"]):
                            SIGNAL_LAYERS.index(settings["SIGNAL_LAYER_HIGH"]) + 1]
    wires = layout["wire_layers"]
    check.result("routing_layers",
                 settings["SIGNAL_LAYER_HIGH"] == "Metal5" and layers <= set(allowed) and wires <= set(allowed) | {"Metal1"},
                 f"signals on {settings['SIGNAL_LAYER_LOW']}-{settings['SIGNAL_LAYER_HIGH']}, "
                 f"pins on {', '.join(sorted(layers))}, wires on {', '.join(sorted(wires)) or 'none yet'}")
    supply = layout["special_layers"]
    check.result("supply_layers", bool(supply) and supply <= SUPPLY_LAYERS,
                 f"grid on {', '.join(sorted(supply))}, no TopMetal2")


def check_scan(check, layout, cells, settings):
    components = layout["components"]
    nets = layout["nets"]
    pins = layout["pins"]
    scan_masters = {pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()}
    flops = {name for name, component in components.items() if component["master"] in scan_masters}

    loads = defaultdict(list)
    driver = {}
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            direction = cells[components[inst]["master"]]["pins"].get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def is_buffer(inst):
        master = components[inst]["master"]
        return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")

    def is_inverter(inst):
        return components[inst]["master"].startswith("sg13g2_inv_")

    def next_flops(net, seen, inverted=False):
        """Scan inputs and ports that a net reaches through buffers and
        through pairs of inverters, which timing repair puts on scan paths.
        A load behind an odd number of inverters does not count."""
        found = []
        ports = [] if inverted else [inst_pin for inst, inst_pin in nets.get(net, []) if inst == "PIN"]
        for inst, pin in loads[net]:
            if pin == "SCD" and inst in flops:
                if not inverted:
                    found.append(inst)
            elif pin == "A" and inst not in seen and (is_buffer(inst) or is_inverter(inst)):
                seen.add(inst)
                flip = inverted != is_inverter(inst)
                output = "X" if is_buffer(inst) else "Y"
                sub_found, sub_ports = next_flops(pin_net.get((inst, output)), seen, flip)
                found += sub_found
                ports += sub_ports
        return found, ports

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            ports = [pin for name, pin in nets[net] if name == "PIN"]
            if ports:
                return ports[0]
            if net not in driver:
                return None
            source, _pin = driver[net]
            master = components[source]["master"]
            if master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = pin_net.get((source, "A"))
            elif "gcp" in master:
                net = pin_net.get((source, "CLK"))
            else:
                return None
        return None

    core_count = int(settings["SCAN_CHAINS_CORE"])
    chain_count = core_count + int(settings["SCAN_CHAINS_PCLK"])
    first_stage = settings["SCAN_SYNC_FIRST"]
    stitched = set()
    problems = []
    lengths = []
    for index in range(chain_count):
        wanted = "core_clk" if index < core_count else "pclk"
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if port_in not in pins or port_out not in pins:
            problems.append(f"chain {index} has no scan ports")
            continue
        net = pins[port_in]["net"]
        chain = []
        while True:
            found, ports = next_flops(net, set())
            if port_out in ports and not found:
                break
            if len(found) != 1:
                problems.append(f"chain {index} branches or breaks after {chain[-1] if chain else port_in}")
                break
            flop = found[0]
            if flop in stitched:
                problems.append(f"chain {index} meets {flop} a second time")
                break
            stitched.add(flop)
            chain.append(flop)
            if clock_of(flop) != wanted:
                problems.append(f"chain {index} holds {flop} on {clock_of(flop)}, not {wanted}")
            net = pin_net.get((flop, "Q"))
        if chain and chain[-1].endswith(first_stage):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        lengths.append(len(chain))
    loose = flops - stitched
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
    check.result("scan_chains", not problems,
                 f"{len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops"
                 + (f"; {problems[0]}" if problems else ""))
    for problem in problems[1:6]:
        print(f"     {problem}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", action="append", required=True, type=Path,
                        help="settings files, read in order; a later one adds to the earlier")
    parser.add_argument("--pin-order", required=True, type=Path)
    parser.add_argument("--stage", choices=("placed", "routed"), default="placed")
    args = parser.parse_args()

    check = Checker()
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        cells = read_lef(args.lef)
        layout = read_def(args.def_file)
        order = read_pin_order(args.pin_order)
        missing = {component["master"] for component in layout["components"].values()} - set(cells)
        if missing:
            raise ValueError(f"no LEF for {sorted(missing)[:3]}")
        die = layout["die"]
        margin_x, margin_y = float(settings["CORE_MARGIN_X"]), float(settings["CORE_MARGIN_Y"])
        core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)

        check_outline(check, layout, cells, settings, core, args.stage)
        macros = check_macros(check, layout, cells, settings, core)
        check_keepouts(check, layout, cells, settings, macros)
        check_pins(check, layout, order, settings, macros, cells)
        check_scan(check, layout, cells, settings)
    except (KeyError, ValueError, OSError, AttributeError) as error:
        print(f"FAIL {'input':<18} {error.__class__.__name__}: {error}")
        return 1

    print(f"{check.failed} checks failed" if check.failed else "all checks passed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
