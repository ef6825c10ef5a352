#!/usr/bin/env python3
# Signal pin table of a layout

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the place, layer and shape of every signal pin of a DEF")
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--title", default="", help="what the layout is, for the table's first line")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"Pin table: FAIL (no PINS section in {arguments.def_file})")
    rows = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+) \+ NET", entry)
        if not name or "USE SIGNAL" not in entry:
            continue
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N",
                           entry)
        if len(ports) != 1:
            sys.exit(f"Pin table: FAIL ({name.group(1)} has {len(ports)} ports in the orientation N, 1 expected)")
        layer, x0, y0, x1, y1, x, y = ports[0]
        x0, y0, x1, y1, x, y = (int(value) for value in (x0, y0, x1, y1, x, y))
        centre_x = (x + (x0 + x1) / 2) / units
        centre_y = (y + (y0 + y1) / 2) / units
        rows.append((name.group(1), layer, centre_x, centre_y, (x1 - x0) / units, (y1 - y0) / units))
    if not rows:
        sys.exit(f"Pin table: FAIL (no signal pins in {arguments.def_file})")
    with open(arguments.output, "w") as out:
        out.write(f"# Signal pins of {arguments.title or arguments.def_file}, written by scripts/pin_table.py from {arguments.def_file}\n")
        out.write("# name\tlayer\tx_um\ty_um\twidth_um\theight_um\n")
        for row in sorted(rows):
            out.write("{}\t{}\t{:.3f}\t{:.3f}\t{:.3f}\t{:.3f}\n".format(*row))
    print(f"Pin table: {len(rows)} signal pins written to {arguments.output}")


if __name__ == "__main__":
    main()
