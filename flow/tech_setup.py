#!/usr/bin/env python3
# ==============================================================================
# tech_setup.py        Kit views and macro lists for the flow
# ==============================================================================
"""Lists the kit's SRAM macros and writes the run-time views of those in use.

The macro list is read from the installed kit every time, so a kit update
shows up here and nowhere else. The withdrawn 2048x64 single-port macro is
taken off the list, and a design that still names it is refused. The macros
that the RTL instantiates must be those that the design file lists. The
technology and standard cells are taken from the kit's platform folder of the
open flow, because sign-off reads the layout with those same views.

The macros' Liberty views come from the kit. The open flow's platform copy of
the 1024x64 single-port macro states A_DOUT's max_capacitance in farads in a
library whose unit is the picofarad, so every view in use is checked for
that fault and for its time unit. With --lib, the named views are checked
alone.
"""

import argparse
import json
import os
import re
import sys
from pathlib import Path

KIT = "ihp-sg13g2"
WITHDRAWN = {"RM_IHPSG13_1P_2048x64_c2_bm_bist"}
CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}


def fail(message):
    print(f"tech_setup: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

def kit_root():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    root = Path(pdk_root) / KIT / "libs.ref"
    if not root.is_dir():
        fail(f"{root} is missing")
    return root


def one_file(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        fail(f"expected one {pattern} in {folder}, found {len(found)}")
    return found[0]


def cell_views(platform):
    views = {
        "tech_lef": one_file(platform / "lef", "sg13g2_tech.lef"),
        "cell_lef": one_file(platform / "lef", "sg13g2_stdcell.lef"),
        "cell_gds": one_file(platform / "gds", "sg13g2_stdcell.gds"),
        "cell_verilog": one_file(platform / "verilog", "sg13g2_stdcell.v"),
    }
    for role, corner in CORNERS.items():
        views[f"cell_lib_{role}"] = one_file(platform / "lib", f"sg13g2_stdcell_{corner}.lib")
    return views


def liberty_units(path):
    text = path.read_text(errors="replace")
    time = re.search(r'^\s*time_unit\s*:\s*"([^"]+)"', text, re.MULTILINE)
    load = re.search(r"^\s*capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text, re.MULTILINE)
    if not time or not load:
        fail(f"{path} states no time_unit or capacitive_load_unit")
    return text, time.group(1), float(load.group(1)) * {"pf": 1.0, "ff": 1e-3}[load.group(2).lower()]


# A limit below 0.1 fF belongs to no real pin, so such a value was written in
# farads.
def check_liberty(path, time_unit="1ns"):
    text, time, unit_pf = liberty_units(path)
    if time != time_unit:
        fail(f"{path} has time_unit {time}, not {time_unit}")
    for value in re.findall(r"^\s*max_capacitance\s*:\s*([^;]+?)\s*;", text, re.MULTILINE):
        try:
            capacitance = float(value.strip('"')) * unit_pf
        except ValueError:
            fail(f"{path} has max_capacitance {value}, which is no number")
        if not 1e-4 <= capacitance <= 100:
            fail(f"{path} has max_capacitance {value}, {capacitance:g} pF in its own unit")


def module_names(path):
    text = path.read_text(errors="replace")
    return re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)


def macro_catalog(root):
    sram = root / "sg13g2_sram"
    for view in ("lef", "lib", "gds", "verilog"):
        if not (sram / view).is_dir():
            fail(f"{sram / view} is missing")

    # Behavioural cores that the macro models instantiate
    defined = {}
    for model in sorted((sram / "verilog").glob("*.v")):
        for name in module_names(model):
            defined[name] = model

    catalog = {}
    for lef in sorted((sram / "lef").glob("RM_IHPSG13_*.lef")):
        name = lef.stem
        if name in WITHDRAWN:
            continue
        libs = {}
        for role in CORNERS:
            found = sorted((sram / "lib").glob(f"{name}_{role}_*.lib"))
            if len(found) != 1:
                fail(f"{name} has {len(found)} {role} Liberty views")
            libs[role] = found[0]
        gds = sram / "gds" / f"{name}.gds"
        model = sram / "verilog" / f"{name}.v"
        if not gds.is_file() or not model.is_file():
            fail(f"{name} lacks its GDS or Verilog view")
        text = model.read_text(errors="replace")
        cores = sorted({str(path) for module, path in defined.items()
                        if path != model and re.search(rf"\b{module}\b", text)})
        catalog[name] = {
            "lef": str(lef),
            "gds": str(gds),
            "lib": {role: str(path) for role, path in libs.items()},
            "verilog": [str(model)] + cores,
        }
    if not catalog:
        fail(f"no macros found in {sram}")
    return catalog


# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

def read_design(path):
    if not path.is_file():
        fail(f"{path} is missing")
    design = json.loads(path.read_text())
    files = [Path(name) for name in design.get("files") or []]
    missing = [str(name) for name in files if not name.is_file()]
    if not files or missing:
        fail(f"{path} lists no files or missing ones: {missing}")
    return design, files


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def macros_in_use(design, files, catalog):
    text = "\n".join(strip_comments(path.read_text(errors="replace")) for path in files)
    for name in WITHDRAWN:
        if re.search(rf"\b{name}\b", text):
            fail(f"the RTL instantiates the withdrawn macro {name}")
    used = sorted(name for name in catalog if re.search(rf"\b{name}\b", text))
    if not used:
        fail("the RTL instantiates no macro of the kit")
    listed = sorted(design.get("macros") or [])
    if used != listed:
        fail(f"the RTL instantiates {' '.join(used)}, the design file lists {' '.join(listed) or 'none'}")
    return used


# ------------------------------------------------------------------------------
# Run-time lists
# ------------------------------------------------------------------------------

def make_list(values):
    return " \\\n    ".join(str(value) for value in values)


def tcl_list(values):
    return "[list \\\n    " + " \\\n    ".join(f"{{{value}}}" for value in values) + "]"


def write_if_changed(path, text):
    # Unchanged lists keep their date, so make does not redo later stages.
    if path.is_file() and path.read_text() == text:
        return
    path.write_text(text)


def write_views(out, design, files, cells, catalog, used, platform):
    rc_script = platform / "setRC.tcl"
    rcx_rules = Path(os.environ["PDK_ROOT"]) / KIT / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    for path in (rc_script, rcx_rules):
        if not path.is_file():
            fail(f"{path} is missing")

    lists = {
        "MACROS": used,
        "MACRO_LEFS": [catalog[name]["lef"] for name in used],
        "MACRO_GDS": [catalog[name]["gds"] for name in used],
        "MACRO_MODELS": sorted({model for name in used for model in catalog[name]["verilog"]}),
    }
    for role in CORNERS:
        lists[f"MACRO_LIBS_{role.upper()}"] = [catalog[name]["lib"][role] for name in used]
    scalars = {name.upper(): str(path) for name, path in cells.items()}
    scalars["RC_SCRIPT"] = str(rc_script)
    scalars["RCX_RULES"] = str(rcx_rules)

    mk = ["# Generated by flow/tech_setup.py from the installed kit; do not edit", ""]
    mk += [f"{name:<16} = {value}" for name, value in scalars.items()]
    mk += [""]
    mk += [f"{name:<16} = {make_list(values)}" for name, values in lists.items()]
    mk += ["", f"DESIGN_TOP       = {design['top']}",
           f"RTL_FILES        = {make_list(files)}",
           f"RTL_INCLUDES     = {make_list(design.get('inc') or [])}", ""]
    write_if_changed(out / "tech.mk", "\n".join(mk))

    tcl = ["# Generated by flow/tech_setup.py from the installed kit; do not edit", ""]
    tcl += [f"set {name.lower():<16} {{{value}}}" for name, value in scalars.items()]
    tcl += [""]
    tcl += [f"set {name.lower():<16} {tcl_list(values)}" for name, values in lists.items()]
    tcl += [""]
    write_if_changed(out / "tech.tcl", "\n".join(tcl))

    # The GDS merge reads the platform's technology from a copy outside the
    # repository, beside its layer properties and map.
    klayout = out / "klayout"
    klayout.mkdir(parents=True, exist_ok=True)
    for name in ("sg13g2.lyt", "sg13g2.lyp", "sg13g2.map"):
        source = platform / name
        if not source.is_file():
            fail(f"{source} is missing")
        write_if_changed(klayout / name, source.read_text())

    catalog_lines = ["# Generated by flow/tech_setup.py: SRAM macros of the installed kit", "#",
                     f"# {len(catalog)} macros; withdrawn and left out: {' '.join(sorted(WITHDRAWN))}", ""]
    catalog_lines += [f"{name:<36} {'used' if name in used else '-'}" for name in catalog]
    write_if_changed(out / "macros.txt", "\n".join(catalog_lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", type=Path)
    parser.add_argument("--out", default="build/tech", type=Path)
    parser.add_argument("--lib", nargs="+", type=Path, help="check these Liberty views and stop")
    args = parser.parse_args()

    if args.lib:
        for path in args.lib:
            check_liberty(path)
        print(f"tech_setup: {len(args.lib)} Liberty views checked")
        return

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = Path(flow_home) / "platforms" / KIT
    root = kit_root()
    cells = cell_views(platform)
    catalog = macro_catalog(root)
    design, files = read_design(args.design)
    used = macros_in_use(design, files, catalog)
    time_unit = liberty_units(cells["cell_lib_slow"])[1]
    for name in used:
        for path in catalog[name]["lib"].values():
            check_liberty(Path(path), time_unit)

    args.out.mkdir(parents=True, exist_ok=True)
    write_views(args.out, design, files, cells, catalog, used, platform)
    print(f"tech_setup: {len(catalog)} kit macros, {len(used)} in use: {' '.join(used)}")


if __name__ == "__main__":
    main()
