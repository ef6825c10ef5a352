#!/usr/bin/env python3
# Frozen section of the sign-off configuration for the ECO

import argparse
import os
import re
import sys

SECTION = '''[frozen]
# Written by make eco-frozen (scripts/eco_frozen.py) from the cells that the ECO removed
start = "{start}"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO on the routed 1.0 database: the changed cones are copied in, the old logic that drives nothing is swept, and spare cells are added"
except = [
    # Spare flops, added with their clock pins tied, so that no clock reaches them
    "{prefix}spare_*_dfrbpq_*",
{registers}    # Old logic of the changed cones, swept once it drove nothing ({count} cells)
{names}
]
'''


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="start cells that the ECO removed, one a line")
    parser.add_argument("--config", default="signoff/hogfish.toml")
    parser.add_argument("--start", default="build/phys/final/final.def")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--registers", help="registers that the ECO added, one a line")
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.removed):
        print(f"Frozen: FAIL (no list {arguments.removed})")
        return 1
    names = sorted(line.strip() for line in open(arguments.removed) if line.strip() and not line.startswith("FILLER_"))
    if any('"' in name or "\\" in name for name in names):
        print("Frozen: FAIL (a removed cell has a name that needs escaping)")
        return 1
    rows = ["    " + " ".join(f'"{name}",' for name in names[k:k + 6]) for k in range(0, len(names), 6)]
    added = []
    if arguments.registers and os.path.isfile(arguments.registers):
        added = sorted(line.strip() for line in open(arguments.registers) if line.strip())
    registers = "".join(["    # New registers, each a new sink of its clock tree and stitched into a chain\n"] +
                        [f'    "{name}",\n' for name in added]) if added else ""
    section = SECTION.format(start=arguments.start, prefix=arguments.prefix, count=len(names), names="\n".join(rows),
                             registers=registers)

    # Replace the section, or put it after [files]
    text = open(arguments.config).read()
    found = re.search(r"^\[frozen\]\n.*?^\]\n", text, re.M | re.S)
    if found:
        text = text[:found.start()] + section + text[found.end():]
    else:
        files = re.search(r"^\[files\]\n(?:[^\n\[]+\n)*", text, re.M)
        if not files:
            print(f"Frozen: FAIL (no [files] table in {arguments.config})")
            return 1
        text = text[:files.end()] + "\n" + section + text[files.end():]
    open(arguments.config, "w").write(text)
    print(f"Frozen: {arguments.config} lists {len(names)} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
