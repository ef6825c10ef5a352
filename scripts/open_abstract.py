#!/usr/bin/env python3
# Abstract openings at the pins

import argparse
import re
import sys

import klayout.db as db

FILL_DATATYPE = 22


def say(message):
    print(f"Abstract: {message}", flush=True)


# Read the least spacing of each routing layer from the technology LEF
def layer_spacings(path):
    spacings = {}
    layer = None
    routing = False
    table = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer, routing, table = words[1], False, None
        elif layer and words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["TYPE", "ROUTING"]:
            routing = True
        elif layer and routing and words[0] == "SPACINGTABLE":
            table = []
        elif layer and routing and table is not None and words[0] == "WIDTH":
            table.append(float(words[2]))
            if line.strip().endswith(";"):
                spacings[layer] = min(table)
                table = None
        elif layer and routing and words[0] == "SPACING" and len(words) == 2:
            spacings[layer] = min(spacings.get(layer, float(words[1])), float(words[1]))
    return spacings


# Read the drawing layer of each metal from the platform's GDS map
def drawing_layers(path):
    layers = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and "NET" in words[1].split(","):
            layers[words[0]] = (int(words[2]), int(words[3]))
    return layers


# Read the macro's size, its pin shapes by layer, and the span of its obstruction section
def read_abstract(text, unit):
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    die = db.Box(0, 0, round(float(size.group(1)) * unit), round(float(size.group(2)) * unit))
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
        layer = None
        for words in (line.replace(";", " ").split() for line in pin.group(2).splitlines()):
            if words and words[0] == "LAYER":
                layer = words[1]
            elif words and words[0] == "RECT":
                box = db.Box(*(round(float(value) * unit) for value in words[1:5]))
                pins.append({"name": pin.group(1), "use": use.group(1) if use else "SIGNAL", "layer": layer, "box": box})
    obstruction = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*\n", text, re.M | re.S)
    closed = re.findall(r"^\s*LAYER (\S+)", obstruction.group(1), re.M)
    return die, pins, closed, obstruction.span()


def on_edge(box, die):
    return box.left == die.left or box.right == die.right or box.bottom == die.bottom or box.top == die.top


# Find a way from an inner pin's opening to the die edge through free space: straight
# to the north or south edge, or along a band beside the pin to the west or east edge.
# The band is as wide as the opening is long, so that a wire as long as the pin fits.
def way_out(opening, die, free):
    reach = opening.width()
    above = (opening.top, opening.top + reach)
    below = (opening.bottom - reach, opening.bottom)
    candidates = [db.Box(opening.left, opening.top, opening.right, die.top),
                  db.Box(opening.left, die.bottom, opening.right, opening.bottom)]
    for bottom, top in (above, below):
        candidates.append(db.Box(die.left, bottom, opening.right, top))
        candidates.append(db.Box(opening.left, bottom, die.right, top))
    fits = [db.Region(box) & db.Region(die) for box in candidates]
    fits = [region for region in fits if not region.is_empty() and (region - free).is_empty()]
    return min(fits, key=lambda region: region.area()) if fits else None


# Merge the layout's metal of one layer within a box
def metal_within(top, index, box):
    if index is None:
        return db.Region()
    metal = db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)
    metal.merge()
    return metal


# Cut a region into rectangles, and stop if they do not cover it exactly
def rectangles(region, unit):
    pieces = list(region.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each())
    cover = db.Region([piece.bbox() for piece in pieces])
    if not all(piece.is_box() for piece in pieces) or not (cover ^ region).is_empty():
        raise ValueError("the obstruction does not cut into rectangles")
    return sorted(([box.left / unit, box.bottom / unit, box.right / unit, box.top / unit]
                   for box in (piece.bbox() for piece in pieces)), key=lambda box: (box[1], box[0]))


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("closed", help="abstract with every used layer closed over the die")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--map", required=True, help="GDS layer map of the platform")
    parser.add_argument("--gds", required=True, help="layout of the block")
    arguments = parser.parse_args()

    text = open(arguments.closed).read()
    unit = int(re.search(r"DATABASE MICRONS (\d+)", text).group(1))
    die, pins, closed, span = read_abstract(text, unit)
    spacings = layer_spacings(arguments.tech)
    numbers = drawing_layers(arguments.map)
    layout = db.Layout()
    layout.read(arguments.gds)
    if round(1 / layout.dbu) != unit:
        say(f"FAIL (the GDS has {round(1 / layout.dbu)} units to the micron, the LEF {unit})")
        return 1
    top = layout.top_cell()

    # Open each pin by the layer's least spacing on every side; an inner pin also
    # gets a way out to the edge, clear of the block's metal by the same spacing
    openings = {}
    problems = []
    whole_layers = {}
    for pin in pins:
        layer = pin["layer"]
        index = layout.find_layer(*numbers[layer])
        clearance = round(spacings[layer] * unit)
        box = pin["box"]
        opening = box.enlarged(clearance, clearance) & die
        region = db.Region(opening)
        if on_edge(box, die):
            window = opening.enlarged(unit, unit)
            metal = metal_within(top, index, window)
        else:
            if layer not in whole_layers:
                whole_layers[layer] = metal_within(top, index, die)
            metal = whole_layers[layer]
            free = db.Region(die) - metal.sized(clearance) + region
            way = way_out(opening, die, free)
            if way is None:
                problems.append(f"pin {pin['name']} on {layer} at {box.to_dtype(1 / unit)} has no way out to the edge")
                continue
            region = region + way
        openings.setdefault(layer, db.Region()).insert(region)

        # Only the pin's own metal may lie in its opening
        own = metal.interacting(db.Region(box))
        foreign = (metal - own) & region
        if not foreign.is_empty():
            problems.append(f"pin {pin['name']} on {layer}: the opening holds metal of another net "
                            f"at {foreign.bbox().to_dtype(1 / unit)}")
        if not ((own & region) - db.Region(opening)).is_empty():
            problems.append(f"pin {pin['name']} on {layer}: its own metal runs into the way out")

        # Fill may lie neither in the opening nor in the way out
        fill_index = layout.find_layer(numbers[layer][0], FILL_DATATYPE)
        if fill_index is not None:
            fill = db.Region(top.begin_shapes_rec_touching(fill_index, region.bbox())) & region
            if not fill.is_empty():
                problems.append(f"pin {pin['name']} on {layer}: the opening holds fill "
                                f"at {fill.bbox().to_dtype(1 / unit)}")

    if problems:
        for problem in problems:
            say(problem)
        say(f"FAIL ({len(problems)} pins)")
        return 1

    # Write the obstruction of each closed layer as the die less its openings
    lines = ["  OBS\n"]
    for layer in closed:
        opened = openings.get(layer, db.Region()).merged()
        blocked = (db.Region(die) - opened).merged()
        boxes = rectangles(blocked, unit)
        lines.append(f"    LAYER {layer} ;\n")
        for box in boxes:
            lines.append(f"     RECT  {' '.join(number(value) for value in box)} ;\n")
        if not opened.is_empty():
            count = sum(1 for pin in pins if pin["layer"] == layer)
            say(f"{layer} open at {count} pins, clearance {number(spacings[layer])} um, "
                f"{number(opened.area() / unit ** 2)} um2 open, {len(boxes)} obstruction rectangles")
    lines.append("  END\n")
    with open(arguments.output, "w") as output:
        output.write(text[:span[0]] + "".join(lines) + text[span[1]:])
    say(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
