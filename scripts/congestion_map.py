#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import os
import re
import struct
import sys
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_def, read_lef_sizes  # noqa: E402


def read_congestion(path):
    cells = []
    kind = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip().split()[0]
            match = re.search(r"congestion:(\d+)", line)
            if match:
                congestion = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                cells.append((kind, congestion, *(float(value) for value in match.groups())))
    return cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("image")
    parser.add_argument("--scale", type=float, default=4.0, help="microns per pixel")
    parser.add_argument("--pdk", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    arguments = parser.parse_args()

    kit = os.path.join(arguments.pdk, "ihp-sg13g2", "libs.ref")
    sram_lef = os.path.join(kit, "sg13g2_sram", "lef")
    sizes = read_lef_sizes([os.path.join(sram_lef, name) for name in sorted(os.listdir(sram_lef))])
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    die = design["die"]
    width = int((die[2] - die[0]) / dbu / arguments.scale) + 1
    height = int((die[3] - die[1]) / dbu / arguments.scale) + 1
    pixels = bytearray([16, 16, 24] * width * height)

    def paint(x0, y0, x1, y1, colour, outline=False):
        left, right = int(x0 / arguments.scale), int(x1 / arguments.scale)
        bottom, top = int(y0 / arguments.scale), int(y1 / arguments.scale)
        for y in range(max(bottom, 0), min(top + 1, height)):
            for x in range(max(left, 0), min(right + 1, width)):
                if outline and bottom < y < top and left < x < right:
                    continue
                index = ((height - 1 - y) * width + x) * 3
                pixels[index:index + 3] = bytes(colour)

    # Draw the macros, then each overflowing gcell from yellow to red
    macros = 0
    for name, component in design["components"].items():
        if component[0] in sizes:
            x0, y0, x1, y1 = (value / dbu for value in box(component, sizes, dbu))
            paint(x0, y0, x1, y1, (70, 70, 90))
            paint(x0, y0, x1, y1, (150, 150, 170), outline=True)
            macros += 1
    cells = read_congestion(arguments.report)
    worst = max((cell[1] for cell in cells), default=1)
    for kind, congestion, x0, y0, x1, y1 in sorted(cells, key=lambda cell: cell[1]):
        share = congestion / worst
        paint(x0, y0, x1, y1, (255, int(230 * (1 - share)), 0))

    write_png(arguments.image, width, height, pixels)
    horizontal = sum(1 for cell in cells if cell[0] == "Horizontal")
    print(f"Congestion: {len(cells)} gcells over capacity ({horizontal} horizontal), worst {worst if cells else 0} tracks, "
          f"{macros} macros drawn, map in {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
