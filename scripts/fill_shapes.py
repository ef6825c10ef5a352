#!/usr/bin/env python3
"""Metal fill shapes of a filled GDS, as rectangles for the extraction"""

import argparse
import os
import sys

import klayout.db as db

FILL_DATATYPE = 22
METAL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}


def say(text):
    print(f"Fill extract: {text}", flush=True)


def rectangles(polygon):
    if polygon.is_box():
        return [polygon.bbox()]
    # Split any other outline into boxes, and refuse a slanted edge, which no
    # rectangle of the database can carry
    boxes = []
    for piece in polygon.decompose_trapezoids(db.Polygon.TD_simple):
        if not piece.is_box():
            raise ValueError(f"fill shape {polygon} has a slanted edge")
        boxes.append(piece.bbox())
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="filled layout")
    parser.add_argument("-o", "--output", required=True, help="list of rectangles, one a line: layer x1 y1 x2 y2 in um")
    parser.add_argument("--top", help="name that the top cell must have")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cells()
    if len(top) != 1:
        say(f"FAIL ({arguments.gds} has {len(top)} top cells)")
        return 1
    top = top[0]
    if arguments.top and top.name != arguments.top:
        say(f"FAIL (the top cell of {arguments.gds} is {top.name}, not {arguments.top})")
        return 1
    say(f"reading {arguments.gds}, top cell {top.name}, {top.bbox().width() * layout.dbu:.2f} by "
        f"{top.bbox().height() * layout.dbu:.2f} um")

    # Collect every rectangle in the hierarchy, placed in the top cell's coordinates
    counts = {}
    partial = arguments.output + ".part"
    with open(partial, "w") as target:
        for number, name in METAL_LAYERS.items():
            index = layout.find_layer(number, FILL_DATATYPE)
            counts[name] = 0
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if shape.is_box() or shape.is_polygon() or shape.is_path():
                    polygon = shape.polygon.transformed(shapes.trans())
                    try:
                        boxes = rectangles(polygon)
                    except ValueError as error:
                        say(f"FAIL ({error})")
                        target.close()
                        os.remove(partial)
                        return 1
                    for box in boxes:
                        target.write(f"{name} {box.left * layout.dbu:.4f} {box.bottom * layout.dbu:.4f} "
                                     f"{box.right * layout.dbu:.4f} {box.top * layout.dbu:.4f}\n")
                        counts[name] += 1
                shapes.next()
            say(f"{name} ({number}/{FILL_DATATYPE}) {counts[name]} rectangles")

    # Activ and GatPoly fill is not metal and is left out
    for number, name in ((1, "Activ"), (5, "GatPoly")):
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is not None:
            shapes, left = top.begin_shapes_rec(index), 0
            while not shapes.at_end():
                left += 1
                shapes.next()
            say(f"{name} ({number}/{FILL_DATATYPE}) {left} shapes left out")

    total = sum(counts.values())
    if not total:
        os.remove(partial)
        say(f"FAIL ({arguments.gds} holds no metal fill on datatype {FILL_DATATYPE})")
        return 1
    os.replace(partial, arguments.output)
    say(f"{total} fill rectangles written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
