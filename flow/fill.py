#!/usr/bin/env python3
# Density fill

import argparse
import json
import multiprocessing
import os
import re
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import open_abstract  # noqa: E402

FILL_DATATYPE = 22

# Fill settings by layer. Each pass lays bars along the layer's routing
# direction, a given width across and between the shortest and longest length,
# at a distance from the layer's own shapes and clear of the passes before.
# The first metal pass keeps 1.0 um from wires, against the rules' 0.42, to
# hold down the coupling that it adds, and the later passes fill what is left
# at the rules' distance: squares in open ground first, then bars, then narrow
# bars along and across the routing direction. Metal1's bars step with the
# rows, so that one fits between the rails of a filler cell.
METAL_PASSES = [
    {"across": 5.0, "length": (5.0, 5.0), "space": 1.2, "distance": 1.0},
    {"across": 2.0, "length": (2.0, 5.0), "space": 1.2, "distance": 1.0},
    {"across": 2.0, "length": (2.0, 5.0), "space": 1.2, "distance": "rule"},
    {"across": 1.0, "length": (1.0, 5.0), "space": 0.42, "distance": "rule"},
    {"across": 1.0, "length": (1.0, 5.0), "space": 0.42, "distance": "rule", "turn": True},
]
LAYERS = [
    {"name": "Activ", "gds": 1, "rule": "AFil", "direction": "x", "edge": 1.0, "passes": [
        {"across": 5.0, "length": (1.5, 5.0), "space": 1.0, "distance": "rule"},
        {"across": 2.5, "length": (1.5, 5.0), "space": 1.0, "distance": "rule"},
        {"across": 1.5, "length": (1.5, 5.0), "space": 1.0, "distance": "rule"}]},
    {"name": "Metal1", "gds": 8, "rule": "MFil", "direction": "x", "edge": 1.0, "macros": True, "passes": [
        METAL_PASSES[0],
        {"across": 2.4, "length": (2.0, 5.0), "space": 1.2, "distance": 1.0, "rows": True},
        {"across": 2.4, "length": (2.0, 5.0), "space": 1.2, "distance": "rule", "rows": True},
        METAL_PASSES[3], METAL_PASSES[4]]},
    {"name": "Metal2", "gds": 10, "rule": "MFil", "direction": "y", "edge": 1.0, "macros": True,
     "passes": METAL_PASSES},
    {"name": "Metal3", "gds": 30, "rule": "MFil", "direction": "x", "edge": 1.0, "macros": True,
     "passes": METAL_PASSES},
    {"name": "Metal4", "gds": 50, "rule": "MFil", "direction": "y", "edge": 1.0, "macros": True,
     "passes": METAL_PASSES},
    {"name": "Metal5", "gds": 67, "rule": "MFil", "direction": "x", "edge": 1.0, "macros": False,
     "passes": METAL_PASSES},
    {"name": "TopMetal1", "gds": 126, "rule": "TM1Fil", "direction": "y", "edge": 2.0, "macros": False, "passes": [
        {"across": 5.0, "length": (5.0, 10.0), "space": 3.1, "distance": "rule"}]},
    {"name": "TopMetal2", "gds": 134, "rule": "TM2Fil", "direction": "x", "edge": 2.0, "macros": False, "passes": [
        {"across": 5.0, "length": (5.0, 10.0), "space": 3.1, "distance": "rule"}]},
]

# Nets on paths with little setup slack keep fill further off. Every such net
# keeps the first passes' distance on its own layer. A net on a path that lost
# slack to an earlier fill, counted as grounded, where that fill added much to
# the net itself, keeps fill further off on its own layer, out of its
# footprint on the layers above and below, and off the layers two away.
# Grounded fill next to a wire at the rules' distance added up to 30% to a long
# net, and a weak clock buffer's net gained 40% with only the first distance
# kept. Metal1 and Metal2 fill keeps the shorter distances of release 1.2 from
# those nets, because Metal2's windows have the least density to spare.
# A clock net keeps the wide distance on its own layer and only 1.0 um beyond
# its footprint on the layers above and below, because the footprints of the
# derivative's trunk took 31% of Metal3's central window. A net on a path that
# lost much through many nets, each of which grew little, keeps the wide
# distance on its own layer only.
KEEP_CLASSES = {
    "near": {"upper": {0: 1.0}, "lower": {0: 1.0}},
    "wide": {"upper": {0: 4.0, 1: 2.0, 2: 0.5}, "lower": {0: 2.0, 1: 0.5}},
    "clock": {"upper": {0: 4.0, 1: 1.0, 2: 0.5}, "lower": {0: 2.0, 1: 0.5}},
    "path": {"upper": {0: 4.0}, "lower": {0: 2.0}},
}
KEEP_LOWER_LAYERS = {"Metal1", "Metal2"}

# The keep-out stops at Metal5, the last signal layer. The top metals carry no
# signal and lie above a thick dielectric, and their wide fill holds their
# density.
METAL_STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Least width, greatest width and least spacing of fill shapes, from the kit's
# layout rules (SG13G2 Layout Rules, sections 5.6, 5.18, 5.23 and 5.26). The
# kit's rule values file still holds older widths and spacings for Metal(n)
# and Activ fill, so these are typed in.
SHAPE_RULES = {"AFil": (1.0, 5.0, 0.42), "MFil": (1.0, 5.0, 0.42), "TM1Fil": (5.0, 10.0, 3.0), "TM2Fil": (5.0, 10.0, 3.0)}

# Device layers that a cell may hold; the top cell must hold none of them
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (14, 0), (31, 0), (46, 0)]

EDGE_BANDS = [100.0, 400.0]
WINDOW = 800.0
GRID = 0.005


def say(message):
    print(f"Fill: {message}", flush=True)


def die_area(def_path):
    with open(def_path) as source:
        for line in source:
            found = re.match(r"\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                return [int(value) for value in found.groups()]
            if line.startswith("COMPONENTS"):
                break
    raise ValueError(f"no DIEAREA in {def_path}")


# The rows' origin and height, for fill that steps with them
def row_grid(def_path):
    origins = []
    with open(def_path) as source:
        for line in source:
            found = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) ", line)
            if found:
                origins.append(int(found.group(2)))
            elif line.startswith("TRACKS") or line.startswith("COMPONENTS"):
                break
    origins = sorted(set(origins))
    steps = {high - low for low, high in zip(origins, origins[1:])}
    height = min(steps)
    if any(step % height for step in steps):
        raise ValueError(f"rows of more than one height in {def_path}: {sorted(steps)[:4]}")
    return {"origin": origins[0], "height": height}


# Read the least distance from fill to the layer's own shapes from the kit's rules
def rule_distance(layer, rules):
    prefix = layer["rule"]
    if prefix == "AFil":
        return max(rules["AFil_c"], rules["AFil_c1"], rules["AFil_d"], rules["AFil_e"])
    return rules[f"{prefix}_c"]


# Hold a pass's bars to the kit's fill rules
def check_pass(layer, step):
    narrow, wide, space = SHAPE_RULES[layer["rule"]]
    if not (narrow <= min(step["across"], step["length"][0]) and max(step["across"], step["length"][1]) <= wide
            and step["space"] >= space):
        raise ValueError(f"{layer['name']}: bars {step['across']} um across and {step['length']} um long, "
                         f"{step['space']} um apart, break the kit's fill rules ({narrow} to {wide} um, {space} um apart)")


def remove_fill(layout, top):
    removed = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype == FILL_DATATYPE:
            removed += top.shapes(index).size()
            top.shapes(index).clear()
    return removed


# Everything on a layer number but its fill, flat
def layer_shapes(layout, top, number):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype != FILL_DATATYPE:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def instance_outlines(top, macros_only):
    region = db.Region()
    for instance in top.each_inst():
        if macros_only and not instance.cell.name.startswith("RM_"):
            continue
        region.insert(instance.bbox())
    region.merge()
    return region


# The abstract's openings of one layer: each pin grown by the layer's least
# spacing, and an inner pin's way out to the edge, found as the abstract finds it
def pin_openings(layout, top, die, layer_name, number, spacing, unit):
    pin_index = layout.find_layer(number, 2)
    drawing = layout.find_layer(number, 0)
    openings = db.Region()
    if pin_index is None:
        return openings, 0
    clearance = round(spacing * unit)
    metal = None
    pins = 0
    for shape in top.shapes(pin_index).each():
        if not shape.is_box() and not shape.is_polygon():
            continue
        box = shape.bbox()
        pins += 1
        opening = box.enlarged(clearance, clearance) & die
        region = db.Region(opening)
        if not open_abstract.on_edge(box, die):
            if metal is None:
                metal = open_abstract.metal_within(top, drawing, die)
            free = db.Region(die) - metal.sized(clearance) + region
            way = open_abstract.way_out(opening, die, free)
            if way is None:
                raise ValueError(f"pin on {layer_name} at {box.to_dtype(1 / unit)} has no way out to the edge")
            region = region + way
        openings.insert(region)
    openings.merge()
    return openings, pins


# Fill a region with bars in bands across the die. Each band is as high as the
# bar and the bands step by the bar's height and the spacing. Within a band,
# every run that the region leaves free over the band's whole height takes bars
# of the longest length, spaced apart, and a shorter last bar where one fits.
# A bar keeps the spacing from the last bar of the band, even across a narrow
# keep-out.
# Vertical layers are filled the same way with x and y swapped.
def place(region, die, across, along, space, origin, pitch, vertical, unit):
    grid = round(GRID * unit)
    across, space = round(across * unit), round(space * unit)
    longest, shortest = round(along[1] * unit), round(along[0] * unit)
    pitch = round(pitch * unit) if pitch else across + space
    swap = (lambda box: db.Box(box.bottom, box.left, box.top, box.right)) if vertical else (lambda box: box)
    area = swap(die)

    # Blocked runs of each band: whatever of the band the region leaves out
    first = origin + ((area.bottom - origin) // pitch) * pitch
    if first < area.bottom:
        first += pitch
    bands = db.Region()
    lows = list(range(first, area.top - across + 1, pitch))
    for low in lows:
        bands.insert(db.Box(area.left, low, area.right, low + across))
    free = region if not vertical else region.transformed(db.Trans(db.Trans.M45))
    blocked = bands - free
    runs = {low: [] for low in lows}
    for polygon in blocked.each():
        box = polygon.bbox()
        low = first + ((box.bottom - first) // pitch) * pitch
        if low in runs:
            runs[low].append((box.left, box.right))

    boxes = []
    for low, taken in runs.items():
        taken.sort()
        edges = [area.left]
        for left, right in taken:
            if left <= edges[-1] and len(edges) > 1:
                edges[-1] = max(edges[-1], right)
            else:
                edges += [left, right]
        edges.append(area.right)
        last = None
        for start, end in zip(edges[0::2], edges[1::2]):
            if last is not None:
                start = max(start, last + space)
            position = -(-start // grid) * grid
            end = end // grid * grid
            while end - position >= shortest:
                length = min(longest, end - position)
                boxes.append(swap(db.Box(position, low, position + length, low + across)))
                last = position + length
                position += length + space
    return boxes


def fill_layer(job):
    layer, gds_path, die_box, rows, rules, spacing, kept = job
    started = time.time()
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    unit = round(1 / layout.dbu)
    remove_fill(layout, top)
    die = db.Box(*die_box)
    least = rule_distance(layer, rules)
    edge = round(layer["edge"] * unit)
    allowed = db.Region(die.enlarged(-edge, -edge))

    # Keep out of cells, macros and the layer's own shapes
    if layer["rule"] == "AFil":
        for number, datatype in DEVICE_LAYERS:
            index = layout.find_layer(number, datatype)
            if index is not None and not top.shapes(index).is_empty():
                raise ValueError(f"the top cell holds device shapes on {number}/{datatype}")
        allowed -= instance_outlines(top, macros_only=False).sized(round(least * unit))
        own = db.Region()
    else:
        own = layer_shapes(layout, top, layer["gds"])
        if layer.get("macros"):
            allowed -= instance_outlines(top, macros_only=True).sized(round(least * unit))

    # Keep away from the wires of the nets with little slack, on this layer and
    # over and under them
    if layer["name"] in METAL_STACK:
        level = METAL_STACK.index(layer["name"])
        for name, ranges in KEEP_CLASSES.items():
            distances = ranges["lower" if layer["name"] in KEEP_LOWER_LAYERS else "upper"]
            for step, distance in distances.items():
                for other in {level - step, level + step}:
                    wires = kept.get(name, {}).get(METAL_STACK[other]) if 0 <= other < len(METAL_STACK) else None
                    if wires:
                        allowed -= db.Region([db.Box(*box) for box in wires]).sized(round(distance * unit))

    # Keep out of the abstract's openings by the rules' distance
    openings, pins = db.Region(), 0
    if layer["name"] in spacing:
        openings, pins = pin_openings(layout, top, die, layer["name"], layer["gds"], spacing[layer["name"]], unit)
        allowed -= openings.sized(round(least * unit))

    # Fill pass by pass, each clear of the fill before it
    base = db.Region()
    for datatype in (0, 20):
        index = layout.find_layer(layer["gds"], datatype)
        if index is not None:
            base += db.Region(top.begin_shapes_rec(index))
    own_areas = density_areas(base, die, unit)
    die_area_um = die.area()
    boxes = []
    passes = []
    for step in layer["passes"]:
        check_pass(layer, step)
        distance = least if step["distance"] == "rule" else max(step["distance"], least)
        vertical = (layer["direction"] == "y") != bool(step.get("turn"))
        across = step["across"]
        candidate = allowed - own.sized(round(distance * unit))
        if boxes:
            candidate -= db.Region(boxes).sized(round(step["space"] * unit))
        origin, pitch = 0, None
        if step.get("rows"):
            offset = (rows["height"] - across * unit) / 2
            origin = round((rows["origin"] + offset) / (GRID * unit)) * round(GRID * unit)
            pitch = rows["height"] / unit
        pass_started = time.time()
        placed = place(candidate, die, across, step["length"], step["space"], origin, pitch, vertical, unit)
        boxes += placed
        passes.append({"across_um": across, "length_um": list(step["length"]), "space_um": step["space"], "distance_um": distance,
                       "rows": bool(step.get("rows")), "shapes": len(placed),
                       "seconds": round(time.time() - pass_started),
                       "density": (own_areas["die"][0] + sum(box.area() for box in boxes)) / die_area_um})

    fill = db.Region(boxes)
    result = {
        "name": layer["name"], "gds": layer["gds"], "boxes": [(box.left, box.bottom, box.right, box.top) for box in boxes],
        "passes": passes, "pins": pins, "seconds": round(time.time() - started),
        "openings_hit": (fill & openings).area() / unit ** 2 if not openings.is_empty() else 0.0,
        "before": density_figures(own_areas, None, unit),
        "after": density_figures(own_areas, density_areas(fill, die, unit), unit),
    }
    return result


# Areas of a region in the density windows and in bands along each edge. The
# windows step by half their size, with the last row and column on the far edges.
def density_areas(region, die, unit):
    size = round(WINDOW * unit)
    step = size // 2

    def starts(low, high):
        values = list(range(low, max(high - size, low) + 1, step))
        if values[-1] + size < high:
            values.append(high - size)
        return values

    boxes = {"die": die}
    for x in starts(die.left, die.right):
        for y in starts(die.bottom, die.top):
            boxes[f"window_{x}_{y}"] = db.Box(x, y, x + size, y + size) & die
    for depth in EDGE_BANDS:
        inner = round(depth * unit)
        boxes[f"west_{depth:g}"] = db.Box(die.left, die.bottom, die.left + inner, die.top)
        boxes[f"east_{depth:g}"] = db.Box(die.right - inner, die.bottom, die.right, die.top)
        boxes[f"south_{depth:g}"] = db.Box(die.left, die.bottom, die.right, die.bottom + inner)
        boxes[f"north_{depth:g}"] = db.Box(die.left, die.top - inner, die.right, die.top)
    region = region.merged()
    return {name: ((region & db.Region(box)).area(), box.area()) for name, box in boxes.items()}


# Densities of the layer's own shapes and its fill, which never overlap
def density_figures(own, fill, unit):
    ratio = {name: (own[name][0] + (fill[name][0] if fill else 0)) / own[name][1] for name in own}
    windows = {name: value for name, value in ratio.items() if name.startswith("window_")}
    lowest = min(windows, key=windows.get)
    bands = {name: value for name, value in ratio.items() if name[0] in "wens" and not name.startswith("window_")}
    return {"global": ratio["die"], "window_min": windows[lowest], "window_max": max(windows.values()),
            "window_min_at_um": [int(value) / unit for value in lowest.split("_")[1:]], "bands": bands}


# Wires of the named nets, from the DEF's routing, as a region for each layer.
# Each segment is drawn at the layer's width; patches and vias are left out,
# since the keep-out around the segments covers them.
def net_wires(def_path, names, widths):
    wanted = {name.replace("\\", "") for name in names}
    wires = {}
    routed = set()
    inside = False
    current = None
    with open(def_path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                current = words[1].replace("\\", "") if words[1].replace("\\", "") in wanted else None
                continue
            if current is None or "ROUTED" not in words and "NEW" not in words:
                continue
            routed.add(current)
            start = words.index("ROUTED") + 1 if "ROUTED" in words else words.index("NEW") + 1
            layer = words[start]
            if "RECT" in words or layer not in widths:
                continue
            points = []
            position = start + 1
            while position < len(words) and words[position] == "(":
                close = words.index(")", position)
                values = words[position + 1:close]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                points.append((x, y))
                position = close + 1
            half = widths[layer] // 2
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                box = db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                wires.setdefault(layer, db.Region()).insert(box)
    return {layer: region.merged() for layer, region in wires.items()}, len(routed)


def layer_widths(tech_path, unit):
    widths = {}
    layer = None
    for line in open(tech_path):
        words = line.replace(";", " ").split()
        if len(words) == 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) == 2 and words[0] == "WIDTH":
            widths[layer] = round(float(words[1]) * unit)
        elif layer and words[:2] == ["END", layer]:
            layer = None
    return widths


# The layers that the database carries take their fill there; Activ has no layer
# in the technology LEF, so its fill goes into the GDS alone
DATABASE_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}


def plan(arguments):
    rules = json.load(open(arguments.rules))["drc_rules"]
    spacing = open_abstract.layer_spacings(arguments.tech)
    die_box = die_area(arguments.def_file)
    rows = row_grid(arguments.def_file)
    kept = {}
    if arguments.keep_nets:
        classes = {}
        for line in open(arguments.keep_nets):
            words = line.split()
            if words:
                if len(words) != 4 or words[3] not in KEEP_CLASSES:
                    say(f"FAIL ({arguments.keep_nets}: '{line.strip()}' is not a net, slack, capacitance and keep-out)")
                    return 1
                classes.setdefault(words[3], []).append(words[0])
        if not classes:
            say(f"FAIL ({arguments.keep_nets} names no net)")
            return 1
        widths = layer_widths(arguments.tech, 1000)
        for name, names in sorted(classes.items()):
            wires, found = net_wires(arguments.def_file, names, widths)
            if found < len(names):
                say(f"FAIL ({len(names) - found} of the {name} nets in {arguments.keep_nets} have no routing in the DEF)")
                return 1
            kept[name] = {}
            for layer, region in wires.items():
                pieces = region.decompose_trapezoids_to_region().each()
                kept[name][layer] = [(piece.bbox().left, piece.bbox().bottom, piece.bbox().right, piece.bbox().top)
                                     for piece in pieces]
            say(f"keeping fill off {found} nets ({name}), wire area " +
                ", ".join(f"{layer} {sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes) / 1e6:.0f} um2"
                          for layer, boxes in sorted(kept[name].items())))

    # Fill every layer in a process of its own
    say(f"reading {arguments.gds}, die {die_box}")
    layers = [layer for layer in LAYERS if layer["name"] in arguments.layers]
    jobs = [(layer, arguments.gds, die_box, rows, rules, spacing, kept) for layer in layers]
    with multiprocessing.get_context("fork").Pool(arguments.jobs) as pool:
        results = pool.map(fill_layer, jobs)
    for result in results:
        if not result["boxes"]:
            say(f"FAIL ({result['name']} took no fill)")
            return 1
        if result["openings_hit"] > 0:
            say(f"FAIL ({result['name']} fill lies in the abstract's openings)")
            return 1

    # Write the database's fill and the GDS's fill as lists, in database units
    report = {"die": die_box, "layers": {}}
    with open(arguments.database_fill, "w") as database, open(arguments.gds_fill, "w") as gds:
        for layer, result in zip(layers, results):
            target, name = (database, layer["name"]) if layer["name"] in DATABASE_LAYERS else (gds, str(layer["gds"]))
            for box in result["boxes"]:
                target.write(f"{name} {box[0]} {box[1]} {box[2]} {box[3]}\n")

            # Report each layer's density before and after
            before, after = result["before"], result["after"]
            report["layers"][layer["name"]] = {
                "fill_shapes": len(result["boxes"]), "passes": result["passes"], "pins_kept_clear": result["pins"],
                "edge_um": layer["edge"], "seconds": result["seconds"], "before": before, "after": after}
            counts = "+".join(str(step["shapes"]) for step in result["passes"])
            say(f"{layer['name']}: {len(result['boxes'])} shapes (passes {counts}), "
                f"density {100 * before['global']:.1f}% to {100 * after['global']:.1f}%, windows "
                f"{100 * after['window_min']:.1f} to {100 * after['window_max']:.1f}% (lowest at "
                f"{after['window_min_at_um'][0]:g}, {after['window_min_at_um'][1]:g} um), {result['seconds']} s")
    with open(arguments.report, "w") as output:
        json.dump(report, output, indent=1)
    say(f"wrote {arguments.database_fill} and {arguments.gds_fill}")
    return 0


# Add the GDS's own fill to the layout streamed from the filled database, and
# hold the streamed fill to the list that the database took
def merge(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # The stream puts the database's fill into a cell of its own; move it into
    # the top cell, where the GDS's other fill goes
    for instance in list(top.each_inst()):
        cell = instance.cell
        if cell.name == f"{top.name}_DEF_FILL":
            instance.flatten()
            layout.delete_cell(cell.cell_index())
    expected = {}
    for line in open(arguments.database_fill):
        name = line.split()[0]
        expected[name] = expected.get(name, 0) + 1
    for layer in LAYERS:
        if layer["name"] not in expected:
            continue
        index = layout.find_layer(layer["gds"], FILL_DATATYPE)
        found = 0 if index is None else top.shapes(index).size()
        if found != expected[layer["name"]]:
            say(f"FAIL ({arguments.gds} holds {found} {layer['name']} fill shapes, the database {expected[layer['name']]})")
            return 1

    # Replace any fill of an earlier run on the GDS's own layers
    added = 0
    numbers = {int(line.split()[0]) for line in open(arguments.gds_fill)}
    for number in numbers:
        index = layout.layer(number, FILL_DATATYPE)
        top.shapes(index).clear()
    for line in open(arguments.gds_fill):
        number, left, bottom, right, top_edge = (int(word) for word in line.split())
        top.shapes(layout.layer(number, FILL_DATATYPE)).insert(db.Box(left, bottom, right, top_edge))
        added += 1
    if not added:
        say(f"FAIL ({arguments.gds_fill} holds no fill)")
        return 1
    layout.write(arguments.output)
    say(f"{sum(expected.values())} fill shapes streamed from the database, {added} added to the GDS, "
        f"wrote {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    planning = steps.add_parser("plan", help="find the fill of every layer")
    planning.add_argument("gds", help="layout of the block, with or without an earlier fill")
    planning.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the die and rows")
    planning.add_argument("--tech", required=True, help="technology LEF, for the pins' spacing")
    planning.add_argument("--rules", required=True, help="the kit's DRC rule values (JSON)")
    planning.add_argument("--report", required=True, help="fill figures (JSON)")
    planning.add_argument("--database-fill", required=True, help="fill for the database, one rectangle a line")
    planning.add_argument("--gds-fill", required=True, help="fill for the GDS alone, one rectangle a line")
    planning.add_argument("--keep-nets", help="nets that fill keeps further off, one a line")
    planning.add_argument("--jobs", type=int, default=4)
    planning.add_argument("--layers", nargs="+", default=[layer["name"] for layer in LAYERS],
                          help="fill only these layers, to try a setting")
    merging = steps.add_parser("merge", help="add the GDS's own fill to the streamed layout")
    merging.add_argument("gds", help="layout streamed from the filled database")
    merging.add_argument("output")
    merging.add_argument("--database-fill", required=True)
    merging.add_argument("--gds-fill", required=True)
    arguments = parser.parse_args()
    return plan(arguments) if arguments.step == "plan" else merge(arguments)


if __name__ == "__main__":
    sys.exit(main())
