#!/usr/bin/env python3
"""Cell count of a netlist"""

import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    # Count instances by cell, one per "CELL NAME (" statement
    counts = collections.Counter()
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = statement.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                counts[match.group(1)] += 1
    if not counts:
        print(f"no instances found in {arguments.netlist}")
        return 1

    total = sum(counts.values())
    macros = sum(n for cell, n in counts.items() if cell.startswith("RM_IHPSG13"))
    buffers = sum(n for cell, n in counts.items() if re.match(r"sg13g2_(buf|dlygate)", cell))
    ties = sum(n for cell, n in counts.items() if cell in ("sg13g2_tielo", "sg13g2_tiehi"))
    flops = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?dfr", cell))
    gates = sum(n for cell, n in counts.items() if re.match(r"sg13g2_s?lgcp", cell))
    print(f"instances {total}")
    print(f"cells without buffers and ties {total - buffers - ties}")
    print(f"macros {macros}")
    print(f"flip-flops {flops}")
    print(f"clock gates {gates}")
    print(f"buffers {buffers}")
    print(f"ties {ties}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
