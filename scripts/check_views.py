#!/usr/bin/env python3
# Hand-off views read back

import argparse
import concurrent.futures
import json
import math
import os
import re
import shlex
import subprocess
import sys

from open_abstract import drawing_layers, layer_spacings

DESIGN = os.environ.get("DESIGN_NAME", "hogfish")
PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
MODES = ("func", "shift", "capture", "mbist")
CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
CLOCK_PORTS = ("clk", "ring_clk", "tck")
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|/opt/signoff", re.M)


def say(check, message):
    print(f"Views check: {check}: {message}", flush=True)


def fail(check, problems, limit=8):
    for problem in problems[:limit]:
        say(check, problem)
    if len(problems) > limit:
        say(check, f"... and {len(problems) - limit} more")
    say(check, f"FAIL ({len(problems)} mismatches)")
    return False


def run_tool(command, log, env):
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command), stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **env}).returncode
    return status, open(log).read()


# Read the ports of the top module of a netlist, bit by bit
def netlist_ports(path):
    text = open(path).read()
    module = re.search(rf"\bmodule\s+{DESIGN}\b(.*?)\bendmodule", text, re.S)
    ports = {}
    for kind, span, names in re.findall(r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", module.group(1)):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if span:
                high, low = map(int, span[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    return ports


# Read a LEF macro: size, pins with their direction, use and shapes, and the
# obstruction by layer
def read_lef(path):
    macro = {"pins": {}, "obstruction": {}}
    pin = None
    layer = None
    blocked = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro["name"] = words[1]
        elif words[0] == "SIZE" and pin is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "OBS":
            blocked = True
        elif blocked and words[0] == "END":
            blocked = False
        elif blocked and words[0] == "LAYER":
            layer = words[1]
            macro["obstruction"].setdefault(layer, [])
        elif blocked and words[0] == "RECT":
            macro["obstruction"][layer].append(tuple(map(float, words[1:5])))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
        elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
        elif pin is not None and words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and words[0] == "USE":
            pin["use"] = words[1]
        elif pin is not None and words[0] == "LAYER":
            layer = words[1]
        elif pin is not None and words[0] == "RECT":
            pin["shapes"].append((layer, *map(float, words[1:5])))
    return macro


# Return the text inside the braces that open at or after a position
def braces(text, position):
    start = text.index("{", position) + 1
    depth = 1
    for match in re.finditer(r"[{}]", text[start:]):
        depth += 1 if match.group(0) == "{" else -1
        if depth == 0:
            return text[start:start + match.start()]
    raise ValueError("unbalanced braces")


# Read the pins of the model: direction, clock flag and the related pin of each arc
def read_liberty(path):
    text = open(path).read()
    header = {key: float(value) for key, value in re.findall(r"\b(nom_voltage|nom_temperature)\s*:\s*([-\d.]+)", text)}
    cell = braces(text, text.index(f'cell ("{DESIGN}")'))
    pins = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', cell):
        body = braces(cell, match.start())
        arcs = []
        for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            block = braces(body, arc.start())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            values = [float(value) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", block)
                      for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table)]
            arcs.append({"related": related.group(1) if related else None,
                         "type": kind.group(1) if kind else "combinational", "delays": values})
        pins[match.group(1)] = {"direction": re.search(r"direction\s*:\s*(\w+)", body).group(1),
                                "clock": bool(re.search(r"clock\s*:\s*true", body)), "arcs": arcs}
    return header, pins


# Join an SDC's continued lines and read each port's clock
def sdc_commands(path):
    return re.sub(r"\\\n\s*", " ", open(path).read()).splitlines()


def sdc_port_clocks(path):
    clocks = {}
    for line in sdc_commands(path):
        match = re.match(r"set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]", line)
        if match:
            clocks.setdefault(match.group(3), set()).add(match.group(2))
    return clocks


# Read every net of a SPEF: its total capacitance and its connections, by name
def read_spef_nets(path):
    sections = {"*NAME_MAP", "*PORTS", "*D_NET", "*CONN", "*CAP", "*RES", "*END", "*POWER_NETS", "*GROUND_NETS"}
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if not line.startswith("*"):
                continue
            words = line.split()
            if words[0] in sections:
                section = words[0]
                if section == "*D_NET":
                    net = names.get(words[1], words[1])
                    nets[net] = [float(words[2]), []]
            elif section == "*NAME_MAP" and len(words) == 2:
                names[words[0]] = words[1]
            elif section == "*CONN" and words[0] in ("*P", "*I"):
                key, colon, pin = words[1].partition(":")
                nets[net][1].append(names.get(key, key) + colon + pin)
    return {name: (total, sorted(pins)) for name, (total, pins) in nets.items()}


def check_corners(views):
    check = "corners"
    problems = []
    delays = {}
    for corner, (voltage, temperature) in CORNERS.items():
        header, pins = read_liberty(f"{views}/{DESIGN}_{corner}.lib")
        if header.get("nom_voltage") != voltage or header.get("nom_temperature") != temperature:
            problems.append(f"{DESIGN}_{corner}.lib is at {header}, not {voltage} V {temperature} C")
        for name, pin in pins.items():
            for arc in pin["arcs"]:
                if arc["delays"]:
                    delays.setdefault((name, arc["related"], arc["type"]), {})[corner] = max(arc["delays"])

        # Every library read in the corner's session must be of that corner
        for line in open(f"{views}/{corner}.log"):
            if line.startswith("read ") and line.split()[1].endswith(".lib"):
                library = os.path.basename(line.split()[1])
                wanted = {"slow": "slow_", "typ": "typ_", "fast": "fast_"}[corner]
                if wanted not in library:
                    problems.append(f"the {corner} session read {library}")
    ordered = 0
    for arc, by_corner in delays.items():
        if len(by_corner) == 3:
            ordered += 1
            if not by_corner["fast"] < by_corner["typ"] < by_corner["slow"]:
                problems.append(f"arc {arc[1]} to {arc[0]} ({arc[2]}) is not fast < typ < slow: {by_corner}")
    if not ordered:
        problems.append("no delay arc is in all three models")

    # Each corner's two SPEFs must hold the same nets with the same connections,
    # and the one with fill more capacitance than the one without. A few small
    # nets lose a little where the fill takes over coupling to a neighbour.
    totals = {}
    for corner in CORNERS:
        bounds = {side: read_spef_nets(f"{views}/{DESIGN}_{corner}_{side}.spef") for side in ("nofill", "fill")}
        if not bounds["nofill"]:
            problems.append(f"{DESIGN}_{corner}_nofill.spef holds no nets")
            continue
        if set(bounds["nofill"]) != set(bounds["fill"]):
            only = sorted(set(bounds["nofill"]) ^ set(bounds["fill"]))
            problems.append(f"nets in one of the {corner} SPEFs alone: {len(only)}, such as {only[0]}")
            continue
        rewired = [net for net, (_, pins) in bounds["nofill"].items() if bounds["fill"][net][1] != pins]
        if rewired:
            problems.append(f"nets connected apart in the {corner} SPEFs: {len(rewired)}, such as {rewired[0]}")
        for side, nets in bounds.items():
            totals[corner, side] = (sum(total for total, _ in nets.values()), len(nets))

    # The parasitics must scale as the corners' capacitance factors
    for corner, factor in (("slow", 1.12), ("fast", 0.88)):
        for side in ("nofill", "fill"):
            if (corner, side) not in totals or ("typ", side) not in totals:
                continue
            ratio = totals[corner, side][0] / totals["typ", side][0]
            if abs(ratio - factor) > 0.005 or totals[corner, side][1] != totals["typ", side][1]:
                problems.append(f"{corner} {side} parasitics are {ratio:.4f} times typical over "
                                f"{totals[corner, side][1]} nets, not {factor}")
    for corner in CORNERS:
        if (corner, "nofill") in totals and totals[corner, "fill"][0] <= totals[corner, "nofill"][0]:
            problems.append(f"the {corner} SPEF with fill holds {totals[corner, 'fill'][0]:.4f} pF, the one without "
                            f"{totals[corner, 'nofill'][0]:.4f} pF")
    if problems:
        return fail(check, problems)
    added = totals["typ", "fill"][0] / totals["typ", "nofill"][0] - 1
    typical, nets = totals["typ", "nofill"]
    say(check, f"PASS (three models at their own voltage and temperature, {ordered} arcs fast < typ < slow, "
               f"parasitics {totals['slow', 'nofill'][0] / typical:.3f} and {totals['fast', 'nofill'][0] / typical:.3f} "
               f"times typical over {nets} nets, {100 * added:.2f}% more with fill on the same nets and connections)")
    return True


# Wrap the block in a chip whose ports carry its pins, buses as in the netlist
def write_chip(ports, out):
    buses = {}
    for name, kind in ports.items():
        base, _, bit = name.partition("[")
        buses.setdefault(base, [kind, []])[1] += [int(bit[:-1])] if bit else []
    top = os.path.join(out, "chip.v")
    with open(top, "w") as netlist:
        netlist.write(f"module {DESIGN}_chip ({', '.join(buses)});\n")
        for base, (kind, bits) in buses.items():
            span = f" [{max(bits)}:{min(bits)}]" if bits else ""
            netlist.write(f"  {kind}{span} {base};\n")
        netlist.write(f"  {DESIGN} u_block ({', '.join(f'.{base}({base})' for base in buses)});\nendmodule\n")
    return top


def check_macro(views, corner, out, lef_path=None):
    check = f"macro ({corner})"
    os.makedirs(out, exist_ok=True)
    lef_path = lef_path or f"{views}/{DESIGN}.lef"
    lef = read_lef(lef_path)
    ports = netlist_ports(f"{views}/{DESIGN}.v")
    top = write_chip(ports, out)
    status, log = run_tool(os.environ["PNR_RUN"] + " " + "scripts/views_macro.tcl", os.path.join(out, "macro.log"),
                           {"VIEWS_DIR": views, "CORNER": corner, "MACRO_LEF": lef_path,
                            "MACRO_LIB": f"{views}/{DESIGN}_{corner}.lib", "TOP_NETLIST": top})
    problems = []
    if status != 0:
        problems.append(f"the router stopped with exit {status}, see {out}/macro.log")
        return fail(check, problems)
    for line in log.split("Macro: master", 1)[0].splitlines():
        if re.search(r"(WARNING|ERROR) (STA|ODB|ORD)-|^Error", line):
            problems.append(line.strip())
    master = re.search(r"^Macro: master (\S+) class (\S+) size (\S+) (\S+) placed (\S+)", log, re.M)
    router_pins = {name: (direction, use) for name, direction, use, _ in
                   re.findall(r"^Macro: lef_pin (\S+) (\S+) (\S+) (\d+)", log, re.M)}
    lib_pins = dict(re.findall(r"^Macro: lib_pin (\S+) (\S+)", log, re.M))
    slacks = {name: (setup, hold) for name, setup, hold in re.findall(r"^Macro: slack (\S+) (\S+) (\S+)", log, re.M)}
    if not master or master.group(2) != "BLOCK":
        problems.append(f"the router did not read {DESIGN} as a block: {master.group(0) if master else 'no master'}")
    elif (float(master.group(3)), float(master.group(4))) != lef["size"]:
        problems.append(f"the router sized the block {master.group(3)} x {master.group(4)}, the LEF says {lef['size']}")

    # Compare names and directions of the abstract, the model and the netlist
    signal_pins = {name for name, (direction, use) in router_pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(ports) | signal_pins | set(lib_pins)):
        where = [label for label, names in (("netlist", ports), ("LEF", signal_pins), ("Liberty", lib_pins)) if name not in names]
        if where:
            problems.append(f"pin {name} is missing from the {' and the '.join(where)}")
            continue
        directions = {ports[name], router_pins[name][0].lower(), lib_pins[name]}
        if len(directions) != 1:
            problems.append(f"pin {name} has directions {sorted(directions)}")

    # Every pin with an arc in the model must be timed through the chip
    _, model = read_liberty(f"{views}/{DESIGN}_{corner}.lib")
    func_clocks = sdc_port_clocks(f"{views}/{DESIGN}_func.sdc")
    bounded = set()
    for line in sdc_commands(f"{views}/{DESIGN}_func.sdc"):
        pair = re.match(r"set_max_delay .*-from \[get_clocks \{(\w+)\}\] -to \[get_clocks \{(\w+)\}\]", line)
        if pair:
            bounded.add(pair.groups())
    timed = 0
    crossings = []
    for name, pin in model.items():
        related = {arc["related"] for arc in pin["arcs"]
                   if arc["type"] not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path")}
        if not related or name in CLOCK_PORTS:
            continue
        setup, hold = slacks.get(name, ("INF", "INF"))
        if not math.isfinite(float(setup)) and not math.isfinite(float(hold)):
            problems.append(f"pin {name} has arcs from {sorted(related)} in the model but no path in the chip")
        else:
            timed += 1
        # A pin launched from another clock than its SDC clock must be a bounded crossing
        wanted = func_clocks.get(name)
        if wanted and not related & wanted and not related & {"rst_n", "ring_rst_n", "trst_n"}:
            if all((source, target) in bounded for source in related for target in wanted):
                crossings.append(f"{name} ({'/'.join(sorted(related))} to {'/'.join(sorted(wanted))})")
            else:
                problems.append(f"pin {name} is timed to {sorted(related)} in the model and to {sorted(wanted)} in the func SDC")
    untimed = sorted(name for name in lib_pins if name not in CLOCK_PORTS and not any(
        arc["type"] not in ("min_pulse_width", "minimum_period") for arc in model.get(name, {}).get("arcs", [])))

    # The chains must start and end on pins of the abstract
    chains = json.load(open(f"{views}/scan_chains.json"))["chains"]
    for chain in chains:
        for end in (chain["scan_in"], chain["scan_out"]):
            if end not in signal_pins:
                problems.append(f"chain {chain['chain']} ends on {end}, which the LEF lacks")
    if problems:
        return fail(check, problems)
    say(check, f"PASS ({len(signal_pins)} signal pins alike in LEF, Liberty and netlist, block {lef['size'][0]} x "
               f"{lef['size'][1]} um placed by the router, {timed} pins timed through the chip, "
               f"{len(chains)} chains on LEF pins; bounded crossings: {', '.join(crossings) or 'none'}; "
               f"no arc in the model: {', '.join(untimed) or 'none'})")
    return True


def check_reach(views, out, lef_path=None):
    check = "reach"
    out = os.path.join(out, "reach")
    os.makedirs(out, exist_ok=True)
    lef_path = lef_path or f"{views}/{DESIGN}.lef"
    lef = read_lef(lef_path)
    top = write_chip(netlist_ports(f"{views}/{DESIGN}.v"), out)
    threads = str(min(4, int(os.environ.get("THREADS", "4"))))
    status, log = run_tool(os.environ["PNR_RUN"] + " scripts/views_reach.tcl", os.path.join(out, "reach.log"),
                           {"MACRO_LEF": os.path.abspath(lef_path), "TOP_NETLIST": top, "OUT_DIR": out, "THREADS": threads})
    if status != 0:
        return fail(check, [f"the router stopped with exit {status}, see {out}/reach.log"])

    # Take the counts the router run reports
    def count(pattern):
        found = re.findall(rf"^Reach: (\d+) {pattern}", log, re.M)
        return int(found[-1]) if found else None

    counts = {"ports": count("signal ports placed"), "taps": count("supply taps drawn onto"),
              "left": count("violations left by the router"), "violations": count("DRC violations"),
              "near": count("chip wires too near"), "open": count("signal pins not joined to their ports"),
              "antenna": count("nets over the antenna ratio")}
    problems = [f"the router run did not report its {name}" for name, value in counts.items() if value is None]
    if problems:
        return fail(check, problems)
    signals = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    taps = sum(len(pin["shapes"]) for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    if counts["ports"] != signals:
        problems.append(f"{counts['ports']} ports placed for {signals} signal pins")
    if counts["taps"] != taps:
        problems.append(f"{counts['taps']} supply taps drawn onto of {taps}")
    for name, label in (("left", "violations left by the router"), ("violations", "DRC violations"),
                        ("near", "chip wires too near the obstruction"),
                        ("open", "signal pins not joined to their ports")):
        if counts[name]:
            problems.append(f"{counts[name]} {label}, see {out}")
    problems += [line.split("Reach: ", 1)[1] for line in re.findall(r"^Reach: .*no clear way in.*$", log, re.M)]
    problems += [line.split("Reach: ", 1)[1] for line in re.findall(r"^Reach: too near the obstruction: .*$", log, re.M)]
    if problems:
        return fail(check, sorted(set(problems), key=problems.index))
    ways = re.findall(r"^Reach: (VDD|VSS) tap at .* fed from the (.*)$", log, re.M)
    fed = ", ".join(f"{net} {sum(1 for n, _ in ways if n == net)}" for net in ("VDD", "VSS"))
    say(check, f"PASS ({signals} signal pins routed from the chip's edge and {taps} TopMetal2 supply taps "
               f"({fed}) drawn onto from outside the block, 0 DRC violations, no wire within a layer's "
               f"spacing of the obstruction, every pin joined to its port by metal; {counts['antenna']} nets over "
               f"the antenna ratio, left to the chip's repair)")
    return True


def check_gds(views, lef_path=None, gds_path=None):
    import klayout.db as db

    check = "gds"
    lef_path = lef_path or f"{views}/{DESIGN}.lef"
    gds_path = gds_path or f"{views}/{DESIGN}.gds"
    lef = read_lef(lef_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    problems = []
    if top.name != lef["name"]:
        problems.append(f"top cell {top.name}, LEF macro {lef['name']}")
    box = top.dbbox()
    if (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)) != (0, 0, *lef["size"]):
        problems.append(f"GDS extent {box}, LEF size {lef['size']}")

    # Pin shapes and labels of the top cell by layer, from the platform's GDS map
    numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
    shapes = {}
    labels = {}
    for layer, number in numbers.items():
        pin_index = layout.find_layer(number, 2)
        if pin_index is not None:
            shapes[layer] = db.Region(top.shapes(pin_index))
        text_index = layout.find_layer(number, 25)
        if text_index is not None:
            for shape in top.shapes(text_index).each():
                if shape.is_text():
                    labels.setdefault(shape.text.string, []).append((layer, shape.text.x * layout.dbu, shape.text.y * layout.dbu))
    matched = 0
    for name, pin in lef["pins"].items():
        for layer, left, bottom, right, top_edge in pin["shapes"]:
            rect = db.Region(db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu))
            if layer not in shapes or not (rect - shapes[layer]).is_empty():
                problems.append(f"pin {name}: no {layer} pin shape in the GDS covers the LEF rectangle "
                                f"({left}, {bottom}) ({right}, {top_edge})")
                continue
            if not any(label_layer == layer and left <= x <= right and bottom <= y <= top_edge
                       for label_layer, x, y in labels.get(name, [])):
                problems.append(f"pin {name}: no {layer} label in the LEF rectangle ({left}, {bottom}) ({right}, {top_edge})")
                continue
            matched += 1
    for name in sorted(set(labels) - set(lef["pins"])):
        problems.append(f"GDS label {name} at {labels[name][0]} has no LEF pin")

    # Where the obstruction leaves a layer open, the layout may hold only the
    # metal of a pin there, and none of it farther from the pin than the layer's
    # least spacing
    spacings = layer_spacings(f"{PLATFORM}/lef/sg13g2_tech.lef")
    drawing = drawing_layers(f"{PLATFORM}/sg13g2.map")
    die = db.Region(db.DBox(0, 0, *lef["size"]).to_itype(layout.dbu))
    openings = 0
    for layer, rects in lef["obstruction"].items():
        blocked = db.Region()
        for rect in rects:
            blocked.insert(db.DBox(*rect).to_itype(layout.dbu))
        pins = db.Region()
        for pin in lef["pins"].values():
            for pin_layer, *rect in pin["shapes"]:
                if pin_layer == layer:
                    pins.insert(db.DBox(*rect).to_itype(layout.dbu))
        index = layout.find_layer(*drawing[layer])
        for opening in (die - blocked).merged().each():
            openings += 1
            area = db.Region(opening)
            inside = pins.interacting(area)
            where = f"{layer} opening at {opening.bbox().to_dtype(layout.dbu)}"
            if inside.is_empty():
                problems.append(f"{where} holds no pin")
                continue
            metal = db.Region(top.begin_shapes_rec_touching(index, opening.bbox())).merged() if index is not None else db.Region()
            own = metal.interacting(inside)
            if not ((metal - own) & area).is_empty():
                problems.append(f"{where} holds metal of another net at {((metal - own) & area).bbox().to_dtype(layout.dbu)}")
            reach = round(spacings[layer] / layout.dbu)
            if not ((own & area) - inside.sized(reach)).is_empty():
                problems.append(f"{where} shows the pin's own metal beyond {spacings[layer]} um of the pin")
    if problems:
        return fail(check, problems)
    say(check, f"PASS (top cell {top.name}, extent {box.width()} x {box.height()} um as the LEF, "
               f"{matched} LEF pin rectangles each covered by a pin shape and label on its layer, no extra label, "
               f"{openings} openings in the obstruction each holding pins and no other metal)")
    return True


# Take the block's own package and the defines that name the block and its
# identity from its design file
def bench_defines(design):
    if not design:
        return "rtl/hogfish_pkg.sv", []
    description = json.load(open(design))
    package = next(path for path in description["files"] if path.endswith("/hogfish_pkg.sv"))
    defines = description["bench"]["defines"]
    return package, [f"+define+{name}={defines[name]}" for name in ("HOGFISH_DUT", "HOGFISH_IDCODE", "HOGFISH_VERSION")]


def check_netlist(views, models, out, design=None):
    check = "netlist"
    os.makedirs(out, exist_ok=True)
    files = os.path.join(out, "views.f")
    package, defines = bench_defines(design)
    with open(files, "w") as listing:
        listing.write("\n".join([*models, *defines, package, f"{views}/{DESIGN}.v",
                                 "tb/netlist/hogfish_tap_tester.sv", "tests/views_netlist_tb.sv"]) + "\n")
    log_path = os.path.join(out, "netlist.log")
    status, log = run_tool(f"{os.environ['SIM_RUN']} {log_path}.run hogfish_views_tb {files} netlist", log_path, {})
    for line in re.findall(r"^Views netlist: (?!PASS|FAIL).*$", log, re.M):
        say(check, line.split("Views netlist: ", 1)[1])
    if status != 0 or not re.search(r"^Views netlist: PASS", log, re.M):
        errors = re.findall(r"^ERROR: .*?Views netlist: (.*)$", log, re.M)
        return fail(check, [*errors, f"the simulator run ended with exit {status}, see {log_path}"])
    say(check, "PASS (netlist with the kit's cell models: IDCODE, bypass" + (", the end of the sweep and VERSION"
               if defines else " and the end of the sweep") + " as specified)")
    return True


# Hold the abstract to the block's frozen outline and to its counts of signal
# pins and supply taps
def check_abstract(views, outline, signal_pins, supply_taps, lef_path=None):
    check = "abstract"
    lef = read_lef(lef_path or f"{views}/{DESIGN}.lef")
    signals = [name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")]
    taps = {net: len(pin["shapes"]) for net, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    problems = []
    if lef["size"] != tuple(outline):
        problems.append(f"the abstract is {lef['size'][0]} x {lef['size'][1]} um, the outline {outline[0]} x {outline[1]} um")
    if len(signals) != signal_pins:
        problems.append(f"the abstract has {len(signals)} signal pins, the block {signal_pins}")
    if sum(taps.values()) != supply_taps or len(set(taps.values())) != 1:
        problems.append(f"the abstract has supply taps {taps}, the block {supply_taps} shared alike by its rails")
    if problems:
        return fail(check, problems)
    say(check, f"PASS (outline {outline[0]} x {outline[1]} um, {len(signals)} signal pins, "
               f"{' and '.join(f'{count} {net}' for net, count in taps.items())} supply taps)")
    return True


# Time the netlist in one session for each mode and corner, four at a time.
# The views are read as the chip would, with the written constraints in the
# router, on the kit's library or on the platform's. For the comparison with
# the fill timing they are read with sign-off's library, constraints and timer,
# and every endpoint's slack is written out.
def timing_sessions(views, out, cases, kind, sdc_path=None):
    os.makedirs(out, exist_ok=True)
    runner = os.environ["STA_RUN" if kind == "signoff" else "PNR_RUN"]
    runs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(4, int(os.environ.get("THREADS", "4")))) as pool:
        for mode, corner in cases:
            base = os.path.join(out, f"{mode}_{corner}" + ("" if kind == "kit" else f"_{kind}"))
            env = {"VIEWS_DIR": views, "CORNER": corner, "LIBRARY": "kit" if kind == "kit" else "platform"}
            if kind == "signoff":
                env.update(MODE=mode, ENDPOINTS=base + ".tsv")
            else:
                env["SDC"] = sdc_path or f"{views}/{DESIGN}_{mode}.sdc"
            runs[mode, corner] = (pool.submit(run_tool, f"{runner} scripts/views_timing.tcl", base + ".log", env), base)
    return {case: (*job.result(), base) for case, (job, base) in runs.items()}


def worst_slacks(log):
    slack = re.search(r"^Timing: setup WNS (\S+) ns, hold WNS (\S+) ns", log, re.M)
    return (float(slack.group(1)), float(slack.group(2))) if slack else None


def check_sdc(views, mode, corner, run, sdc_path=None, library="kit"):
    check = f"sdc {mode} ({corner}" + (")" if library == "kit" else f", {library} library)")
    sdc_path = sdc_path or f"{views}/{DESIGN}_{mode}.sdc"
    problems = []
    helper = HELPER.search(open(sdc_path).read())
    if helper:
        problems.append(f"{sdc_path} still needs the sign-off helper ({helper.group(0).strip()})")
    status, log, base = run
    log_path = base + ".log"
    if status != 0 or not worst_slacks(log):
        problems.append(f"the timer stopped with exit {status}, see {log_path}")
        return fail(check, problems)

    # Anything the timer says while it reads the constraints is a name that matched nothing
    reading = log.split(f"Timing: reading {sdc_path}", 1)[1].split(f"Timing: read {sdc_path}", 1)[0]
    for line in reading.splitlines():
        if re.search(r"WARNING|ERROR|Warning|Error", line):
            problems.append(line.strip())

    # Every port must be a clock, carry a delay or be bounded by a maximum delay
    ports = dict(re.findall(r"^Timing: port (\S+) (\S+)", log, re.M))
    covered = set()
    for line in sdc_commands(sdc_path):
        if re.match(r"(create_clock|set_input_delay|set_output_delay|set_max_delay|set_case_analysis)\b", line):
            covered.update(re.findall(r"get_ports \{([^}]+)\}", line))
    for name in sorted(set(ports) - covered):
        problems.append(f"port {name} is not constrained")

    # Every driver must be annotated from the SPEF
    reading = log.split(f"Timing: reading", 2)[-1]
    for line in reading.splitlines():
        if re.search(r"WARNING|ERROR", line):
            problems.append(line.strip())
    # except an output left open, which drives no wire
    open_outputs = set(re.findall(r"^Timing: open output (\S+)", log, re.M))
    unannotated = re.search(r"(?i)found (\d+) unannotated drivers\.\n((?: \S+\n)*)", log)
    partial = re.search(r"(?i)found (\d+) partially", log)
    if not unannotated or not partial:
        problems.append("no annotation report")
    else:
        listed = unannotated.group(2).split()
        if len(listed) != int(unannotated.group(1)):
            problems.append(f"annotation report lists {len(listed)} of {unannotated.group(1)} unannotated drivers")
        loaded = [pin for pin in listed if pin not in open_outputs]
        if loaded:
            problems.append(f"{len(loaded)} unannotated drivers, the first {loaded[0]}")
        if partial.group(1) != "0":
            problems.append(f"{partial.group(1)} partially unannotated drivers")
    setup, hold = worst_slacks(log)
    if problems:
        return fail(check, problems)
    say(check, f"PASS ({len(ports)} ports all constrained, nothing unmatched, no helper, "
               f"{DESIGN}_{corner}_fill.spef annotated but for {len(open_outputs)} open outputs, worse of the two "
               f"bounds setup WNS {setup:.4f} ns, hold WNS {hold:.4f} ns)")
    return True


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        return header, [dict(zip(header, line.rstrip("\n").split("\t"))) for line in table]


# Hold of the views on sign-off's library, constraints and timer, endpoint by
# endpoint, against the worse of the fill's two bounds from the fill timing
def check_fill_hold(mode, corner, run, fill_timing, tolerance):
    check = f"fill hold {mode} ({corner})"
    status, log, base = run
    if status != 0 or not worst_slacks(log) or not re.search(r"^Timing: \d+ endpoints written", log, re.M):
        return fail(check, [f"the timer stopped with exit {status}, see {base}.log"])
    if not fill_timing:
        return fail(check, ["no fill timing folder given"])
    summary_path = os.path.join(fill_timing, "summary.json")
    table_path = os.path.join(fill_timing, f"{mode}_{corner}", "endpoints.tsv")
    for path in (summary_path, table_path):
        if not os.path.isfile(path):
            return fail(check, [f"no {path}: run make fill-timing first"])
    try:
        figures = json.load(open(summary_path))["modes"][mode][corner]
        hold_worse = float(figures["hold_worse_ns"])
        setup_worse = min(float(figures["setup_fill_ns"]), float(figures["setup_nofill_ns"]))
    except (KeyError, TypeError, ValueError, json.JSONDecodeError) as error:
        return fail(check, [f"{summary_path} lacks a figure of {mode} {corner} ({error!r})"])

    # Take each endpoint's hold slack at the worse bound from both tables
    problems = []
    bounds = {}
    try:
        header, rows = read_table(table_path)
        for row in rows:
            if row["hold_check"] != "-":
                bounds[row["endpoint"]] = min(float(row["hold_nofill_ns"]), float(row["hold_fill_ns"]))
        _, rows = read_table(base + ".tsv")
        views = {row["endpoint"]: min(float(row["hold_fill_ns"]), float(row["hold_nofill_ns"]))
                 for row in rows if row["hold_fill_ns"] != "-"}
    except (KeyError, ValueError) as error:
        return fail(check, [f"unparsed endpoint table ({error!r})"])
    if not bounds or set(bounds) != set(views):
        only = sorted(set(bounds) ^ set(views)) or ["none"]
        return fail(check, [f"the views time {len(views)} hold endpoints and the fill timing {len(bounds)}, "
                            f"{len(set(bounds) ^ set(views))} apart, such as {only[0]}"])

    # No endpoint may hold more margin in the views than at the worse bound
    excess = sorted(((views[name] - bound, name) for name, bound in bounds.items()), reverse=True)
    over = [(value, name) for value, name in excess if value > tolerance]
    for value, name in over:
        problems.append(f"{name} holds {views[name]:.4f} ns in the views, {1000 * value:.2f} ps above the worse "
                        f"bound {bounds[name]:.4f} ns")
    setup, hold = worst_slacks(log)
    if hold > hold_worse + tolerance:
        problems.append(f"hold WNS {hold:.4f} ns in the views, {hold_worse:.4f} ns at the worse bound")
    if problems:
        return fail(check, problems)
    most, name = excess[0]
    say(check, f"PASS ({len(views)} hold endpoints as sign-off times them, none above the worse bound by more than "
               f"{1000 * tolerance:g} ps, the most {1000 * most:+.2f} ps at {name}; hold WNS {hold:.4f} ns against "
               f"{hold_worse:.4f} ns, setup WNS {setup:.4f} ns against {setup_worse:.4f} ns)")
    return True


# Keep each mode and corner's worst slacks for the integration notes
def write_timing(path, kit, platform):
    figures = {}
    for (mode, corner), run in kit.items():
        own, timed = worst_slacks(run[1]), worst_slacks(platform[mode, corner][1])
        if not own or not timed:
            return False
        figures.setdefault(mode, {})[corner] = {"setup_ns": own[0], "hold_ns": own[1],
                                                "setup_platform_ns": timed[0], "hold_platform_ns": timed[1]}
    with open(path, "w") as output:
        json.dump({"modes": figures}, output, indent=2)
        output.write("\n")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=("all", "corners", "macro", "reach", "gds", "netlist", "sdc", "fill", "abstract"))
    parser.add_argument("views")
    parser.add_argument("--out", default="build/handoff/check")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--lef")
    parser.add_argument("--sdc")
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--fill-timing", help="folder of the fill timing stage, with summary.json")
    parser.add_argument("--hold-tolerance", type=float, default=0.001,
                        help="ns by which an endpoint's hold in the views may exceed the worse bound")
    parser.add_argument("--design", help="design file whose bench defines name the block and its identity")
    parser.add_argument("--outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="frozen outline in um")
    parser.add_argument("--signal-pins", type=int, help="signal pins of the block")
    parser.add_argument("--supply-taps", type=int, help="supply taps of both rails together")
    arguments = parser.parse_args()
    expected = (arguments.outline, arguments.signal_pins, arguments.supply_taps)
    if any(value is not None for value in expected) and None in expected:
        parser.error("give --outline, --signal-pins and --supply-taps together")
    views = arguments.views
    out = arguments.out
    case = [(arguments.mode, arguments.corner)]

    if arguments.check == "corners":
        return 0 if check_corners(views) else 1
    if arguments.check == "macro":
        return 0 if check_macro(views, arguments.corner, out, arguments.lef) else 1
    if arguments.check == "reach":
        return 0 if check_reach(views, out, arguments.lef) else 1
    if arguments.check == "gds":
        return 0 if check_gds(views, arguments.lef) else 1
    if arguments.check == "netlist":
        return 0 if check_netlist(views, arguments.models, out, arguments.design) else 1
    if arguments.check == "abstract":
        if arguments.outline is None:
            parser.error("give --outline, --signal-pins and --supply-taps")
        return 0 if check_abstract(views, *expected, arguments.lef) else 1
    if arguments.check == "sdc":
        run = timing_sessions(views, out, case, "kit", arguments.sdc)[case[0]]
        return 0 if check_sdc(views, *case[0], run, arguments.sdc) else 1
    if arguments.check == "fill":
        run = timing_sessions(views, out, case, "signoff")[case[0]]
        return 0 if check_fill_hold(*case[0], run, arguments.fill_timing, arguments.hold_tolerance) else 1

    # Run every read-back, then count
    if not arguments.fill_timing:
        parser.error("give the fill timing folder with --fill-timing")
    timing = os.path.join(out, "timing.json")
    if os.path.exists(timing):
        os.remove(timing)
    results = [check_corners(views), check_macro(views, "slow", out), check_reach(views, out), check_gds(views),
               check_netlist(views, arguments.models, out, arguments.design)]
    if arguments.outline is not None:
        results.append(check_abstract(views, *expected))
    cases = [(mode, corner) for corner in CORNERS for mode in MODES]
    runs = {kind: timing_sessions(views, os.path.join(out, "timing"), cases, kind) for kind in ("kit", "platform", "signoff")}
    results += [check_sdc(views, mode, corner, runs["kit"][mode, corner]) for mode, corner in cases]
    results += [check_sdc(views, mode, corner, runs["platform"][mode, corner], library="platform") for mode, corner in cases]
    results += [check_fill_hold(mode, corner, runs["signoff"][mode, corner], arguments.fill_timing, arguments.hold_tolerance)
                for mode, corner in cases]
    if write_timing(timing, runs["kit"], runs["platform"]):
        say("timing", f"worst slacks of every mode and corner written to {timing}")
    failed = results.count(False)
    print(f"Views check: {len(results) - failed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
