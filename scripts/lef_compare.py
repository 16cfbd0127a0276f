#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py        Compare two abstracts by outline, pins and obstructions
# ==============================================================================
"""Compare the macro abstracts of two LEF files.

Reads the first MACRO of each file and compares its SIZE, ORIGIN, every
pin (direction, use, and each port's layer and rectangles) and the
obstruction shapes by layer. Prints EQUAL, or DIFFERENT with the first
differences, and exits 1 when they differ. A file without a MACRO, or a
statement inside a MACRO that it does not know, stops it with exit 2.

    lef_compare.py A.lef B.lef
"""

import sys

KNOWN = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "PIN", "OBS",
         "PROPERTY", "END"}
PIN_KNOWN = {"DIRECTION", "USE", "SHAPE", "PORT", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
             "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
             "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
             "ANTENNAMAXCUTCAR", "PROPERTY", "END", "TAPERRULE", "NETEXPR"}


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def statements(path):
    """The file's statements, split at semicolons, END lines kept apart."""
    with open(path) as handle:
        text = handle.read()
    lines = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append(line)
    result = []
    pending = []
    for line in lines:
        words = line.split()
        if words[0] == "END" and not pending:
            result.append(words)
            continue
        pending.extend(words)
        if line.endswith(";"):
            pending[-1] = pending[-1].rstrip(";")
            if not pending[-1]:
                pending.pop()
            result.append(pending)
            pending = []
        elif words[0] in ("MACRO", "PIN", "OBS", "PORT"):
            result.append(pending)
            pending = []
    return result


def read_macro(path):
    macro = {"pins": {}, "obs": []}
    name = None
    pin = None
    port = None
    in_obs = False
    layer = None
    for words in statements(path):
        key = words[0]
        if name is None:
            if key == "MACRO":
                name = words[1]
                macro["name"] = name
            continue
        if pin is not None:
            if key == "END" and port is not None and len(words) == 1:
                port = None
            elif key == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif key == "PORT":
                port = []
                macro["pins"][pin]["ports"].append(port)
            elif port is not None and key == "LAYER":
                layer = words[1]
            elif port is not None and key in ("RECT", "POLYGON", "VIA"):
                port.append((layer, key, tuple(words[1:])))
            elif port is None and key in PIN_KNOWN:
                if key in ("DIRECTION", "USE", "SHAPE"):
                    macro["pins"][pin][key] = words[1]
            else:
                fail(f"{path}: pin {pin}: unknown statement {' '.join(words)}")
            continue
        if in_obs:
            if key == "END":
                in_obs = False
            elif key == "LAYER":
                layer = words[1]
            elif key in ("RECT", "POLYGON", "VIA"):
                macro["obs"].append((layer, key, tuple(words[1:])))
            else:
                fail(f"{path}: obstruction: unknown statement {' '.join(words)}")
            continue
        if key == "END" and len(words) > 1 and words[1] == name:
            return macro
        if key not in KNOWN:
            fail(f"{path}: macro {name}: unknown statement {' '.join(words)}")
        if key == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"ports": []}
        elif key == "OBS":
            in_obs = True
        elif key in ("SIZE", "ORIGIN", "CLASS"):
            macro[key] = tuple(words[1:])
    fail(f"{path}: no complete MACRO")


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_compare.py A.lef B.lef")
    first, second = (read_macro(path) for path in sys.argv[1:])
    differences = []
    for key in ("name", "CLASS", "SIZE", "ORIGIN"):
        if first.get(key) != second.get(key):
            differences.append(f"{key}: {first.get(key)} against {second.get(key)}")
    for pin in sorted(set(first["pins"]) | set(second["pins"])):
        if pin not in first["pins"] or pin not in second["pins"]:
            differences.append(f"pin {pin} only in {'the second' if pin not in first['pins'] else 'the first'}")
        elif first["pins"][pin] != second["pins"][pin]:
            differences.append(f"pin {pin}: {first['pins'][pin]} against {second['pins'][pin]}")
    if sorted(first["obs"]) != sorted(second["obs"]):
        differences.append(f"obstructions: {len(first['obs'])} shapes against {len(second['obs'])}, "
                           "or the same count with other shapes")
    shapes = sum(len(port) for pin in first["pins"].values() for port in pin["ports"])
    print(f"{sys.argv[1]}: {first['name']} {' '.join(first.get('SIZE', ('?',)))} um, "
          f"{len(first['pins'])} pins with {shapes} port shapes, {len(first['obs'])} obstruction shapes")
    if differences:
        print(f"DIFFERENT in {len(differences)} items")
        for line in differences[:20]:
            print(f"  {line if len(line) <= 160 else line[:157] + '...'}")
        sys.exit(1)
    print("EQUAL: outline, pins and obstructions")


if __name__ == "__main__":
    main()
