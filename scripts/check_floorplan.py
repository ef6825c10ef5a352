#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import collections
import csv
import json
import os
import re
import sys

# Macro rows, north to south, with the DEF orientation that puts the pins on the
# side of the band that owns the macro
ROWS = {
    "north": (["nf", "l2", "mv"], "N"),
    "spine_upper": (["c3", "l1"], "FS"),
    "spine_lower": (["p", "d"], "N"),
    "south": (["c1", "c2", "ef"], "FS"),
}

SIDES = [
    ("west", r"^(clk|rst_n|notify_.*|scan_en|scan_in\[\d+\])$"),
    ("east", r"^(eligible_.*|scan_out\[\d+\])$"),
    ("north", r"^(ring_.*|tck|trst_n|tms|tdi|tdo|tdo_enable)$"),
]

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

failures = []


def report(name, ok, detail):
    print(f"check {name}: {'PASS' if ok else 'FAIL'} ({detail})")
    if not ok:
        failures.append(name)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


def read_def(path):
    design = {"components": {}, "pins": collections.defaultdict(list), "rows": [], "signal_layers": set()}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif text.startswith("ROW "):
                words = text.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                design["rows"].append((x, y, x + count * step))
            elif re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) ", text):
                section = text.split()[0]
                statement = ""
            elif text.startswith("END "):
                section = None
            elif section:
                statement += " " + text
                if text.endswith(";"):
                    parse_statement(design, section, statement)
                    statement = ""
    return design


def parse_statement(design, section, statement):
    if section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, status, int(x), int(y), orient)
    elif section == "PINS":
        name = statement.split()[1]
        for layer, x, y in re.findall(r"LAYER (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement):
            design["pins"][name].append((layer, int(x), int(y)))
    elif section == "NETS":
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", statement))


def box(component, sizes, dbu):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", help="scan chain table, by default scan_chains.tsv beside the DEF")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--core-size", type=float, nargs=2, default=[1860.00, 1610.28], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--min-width", type=float, default=1860.0)
    parser.add_argument("--max-aspect", type=float, default=1.3)
    parser.add_argument("--max-utilization", type=float, default=0.60)
    parser.add_argument("--core-margin", type=float, nargs=4, default=[11.34, 11.34, 10.08, 10.08],
                        metavar=("BOTTOM", "TOP", "LEFT", "RIGHT"))
    parser.add_argument("--halo", type=float, default=10.0)
    parser.add_argument("--pin-halo", type=float, default=40.0)
    parser.add_argument("--chain-count", type=int, default=8)
    arguments = parser.parse_args()

    kit = os.path.join(arguments.pdk, "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram_lef = os.path.join(kit, "sg13g2_sram", "lef")
    lefs += [os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))]
    sizes = read_lef_sizes(lefs)

    print(f"Reading {arguments.def_file}")
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    components = design["components"]

    # Outline
    die = design["die"]
    bottom, top, left, right = (round(margin * dbu) for margin in arguments.core_margin)
    core = (die[0] + left, die[1] + bottom, die[2] - right, die[3] - top)
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = max(width, height) / min(width, height)
    planned = all(abs(size - want) < 0.005 for size, want in zip((width, height), arguments.core_size))
    report("outline", planned and width >= arguments.min_width and aspect <= arguments.max_aspect,
           f"core {width:.2f} x {height:.2f} um, planned {arguments.core_size[0]:.2f} x {arguments.core_size[1]:.2f}, "
           f"aspect {aspect:.3f}, at least {arguments.min_width} um wide")

    # Macros by row
    macros = {}
    for name, component in components.items():
        match = re.search(r"(?:^|\.)u_mem_([a-z0-9]+)\..*u_macro$", name)
        if match and component[0] in sizes:
            macros[match.group(1)] = (name, box(component, sizes, dbu), component)
    missing = [key for keys, _ in ROWS.values() for key in keys if key not in macros]
    report("macros", not missing, f"{len(macros)} found" + (f", missing {' '.join(missing)}" if missing else ""))

    wrong = []
    for row, (keys, orient) in ROWS.items():
        for key in keys:
            if key in macros and (macros[key][2][4] != orient or macros[key][2][1] not in ("FIXED", "FIRM")):
                wrong.append(f"{key} {macros[key][2][4]} {macros[key][2][1]}")
    report("orientation", not wrong, "pins face their bands, macros fixed" if not wrong else "; ".join(wrong))

    if not missing:
        north = all(macros[k][1][3] == core[3] for k in ROWS["north"][0])
        south = all(macros[k][1][1] == core[1] for k in ROWS["south"][0])
        upper = min(macros[k][1][1] for k in ROWS["spine_upper"][0])
        lower = max(macros[k][1][3] for k in ROWS["spine_lower"][0])
        spacing = (upper - lower) / dbu
        gap_west = abs(macros["p"][1][2] - macros["c3"][1][2]) <= dbu // 2
        gap_east = abs(macros["d"][1][0] - macros["l1"][1][0]) <= dbu // 2
        report("rows", north and south and abs(spacing - 2 * arguments.halo) < 0.01 and gap_west and gap_east,
               f"edge rows flush {north and south}, spine rows {spacing:.2f} um apart, spine gaps aligned {gap_west and gap_east}")

    # Keep-outs around each macro, wider on the pin edge
    halo = round(arguments.halo * dbu)
    pin_halo = round(arguments.pin_halo * dbu)
    keepouts = []
    for key, (name, (x0, y0, x1, y1), component) in macros.items():
        south_pins = component[4] in ("N", "FN")
        keepouts.append((key, (x0 - halo, y0 - (pin_halo if south_pins else halo),
                               x1 + halo, y1 + (halo if south_pins else pin_halo))))
    intruders = []
    cell_area = 0.0
    macro_area = 0.0
    for name, component in components.items():
        master = component[0]
        if master not in sizes:
            continue
        width_um, height_um = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macro_area += width_um * height_um
            continue
        if master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        cell_area += width_um * height_um
        x0, y0, x1, y1 = box(component, sizes, dbu)
        for key, (kx0, ky0, kx1, ky1) in keepouts:
            if x0 < kx1 and x1 > kx0 and y0 < ky1 and y1 > ky0:
                intruders.append(f"{name} in the halo of {key}")
    report("halos", not intruders,
           f"{arguments.halo:g} um around each macro, {arguments.pin_halo:g} um on its pin edge"
           + (f"; {len(intruders)} cells inside, such as {intruders[0]}" if intruders else ""))

    utilization = (cell_area + macro_area) / (width * height)
    report("utilization", utilization <= arguments.max_utilization,
           f"{utilization:.3f} of the core (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), at most {arguments.max_utilization}")

    # Pin edges
    misplaced = []
    for name, ports in design["pins"].items():
        for layer, x, y in ports:
            if name in ("VDD", "VSS"):
                continue
            side = {x <= die[0] + 1000: "west", x >= die[2] - 1000: "east",
                    y >= die[3] - 1000: "north", y <= die[1] + 1000: "south"}.get(True, "inside")
            expected = next((edge for edge, pattern in SIDES if re.match(pattern, name)), None)
            if expected != side:
                misplaced.append(f"{name} on {side}, wanted {expected}")
            if LAYERS.index(layer) > LAYERS.index("Metal5"):
                misplaced.append(f"{name} on {layer}")
    report("pins", not misplaced and design["pins"],
           f"{len(design['pins'])} ports" + (f"; {len(misplaced)} misplaced, such as {misplaced[0]}" if misplaced else ""))

    taps = []
    for supply in ("VDD", "VSS"):
        ports = [p for p in design["pins"].get(supply, []) if p[0] == "TopMetal2"]
        upper = sum(1 for p in ports if p[2] > (die[1] + die[3]) / 2)
        if upper != 3 or len(ports) - upper != 3:
            taps.append(f"{supply} {upper} north and {len(ports) - upper} south")
    report("supply taps", not taps, "three TopMetal2 taps on each of the north and south edges per rail" if not taps else "; ".join(taps))

    # Routing layers
    with open(arguments.setup) as setup:
        match = re.search(r"set_routing_layers\s+-signal\s+(\S+)", setup.read())
    above = sorted(layer for layer in design["signal_layers"] if layer in LAYERS and LAYERS.index(layer) > LAYERS.index("Metal5"))
    report("routing layers", match is not None and match.group(1) == "Metal1-Metal5" and not above,
           f"flow setting {match.group(1) if match else 'missing'}" + (f", signal wires on {' '.join(above)}" if above else ""))

    # Scan chains
    chains_path = arguments.chains or os.path.join(os.path.dirname(arguments.def_file), "scan_chains.tsv")
    scan_cells = {name for name, component in components.items() if component[0].startswith("sg13g2_sdf")}
    if not os.path.exists(chains_path):
        report("chains", False, f"no chain table {chains_path}")
    else:
        lengths = collections.Counter()
        listed = collections.Counter()
        with open(chains_path) as table:
            if chains_path.endswith(".json"):
                # Chains read back from a netlist, with names as the DEF escapes them
                for chain in json.load(table)["chains"]:
                    for element in chain["elements"]:
                        if element["kind"] == "flop":
                            lengths[chain["chain"]] += 1
                            listed[re.sub(r"([\[\]])", r"\\\1", element["instance"])] += 1
            else:
                for entry in csv.DictReader(table, delimiter="\t"):
                    lengths[entry["chain"]] += 1
                    listed[entry["instance"]] += 1
        repeated = [name for name, count in listed.items() if count > 1]
        unlisted = scan_cells - set(listed)
        spread = max(lengths.values()) - min(lengths.values()) if lengths else 0
        ok = len(lengths) == arguments.chain_count and spread <= 2 and not repeated and not unlisted and scan_cells
        report("chains", ok, f"{len(lengths)} chains of {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)} flops, "
               f"{len(scan_cells)} scan cells, {len(unlisted)} unlisted, {len(repeated)} listed twice")

    print(f"Floorplan check {'failed: ' + ' '.join(failures) if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
