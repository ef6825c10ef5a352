#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the cells' own layouts"""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and macros")
    arguments = parser.parse_args()

    # Take the layer map and reader settings from the platform's technology
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(os.path.dirname(os.path.abspath(arguments.tech)), lefdef.map_file)
    lefdef.lef_files = [os.path.abspath(path) for path in arguments.lef]
    lefdef.read_lef_with_def = False
    lefdef.macro_layout_files = [os.path.abspath(path) for path in arguments.cells]

    print(f"Stream: reading {arguments.def_file}")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.top_cell()

    # Every cell that the design places must come with a drawn layout
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA") or cell.name.startswith(top.name):
            continue
        if cell.is_empty() or cell.is_ghost_cell():
            empty.append(cell.name)
    if empty:
        print(f"Stream: {len(empty)} cells without a layout, such as {empty[0]}")
        return 1

    layout.write(arguments.gds_file)
    print(f"Stream: wrote {arguments.gds_file}, top cell {top.name}, {len(list(top.each_child_cell()))} cell types")
    return 0


if __name__ == "__main__":
    sys.exit(main())
