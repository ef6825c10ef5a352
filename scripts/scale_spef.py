#!/usr/bin/env python3
"""Scale the capacitance of a SPEF file to an RC corner"""

import argparse
import sys


def scale_value(text, factor):
    return f"{float(text) * factor:.6g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef_in")
    parser.add_argument("spef_out")
    parser.add_argument("factor", type=float, help="factor on every capacitance, ground and coupling")
    arguments = parser.parse_args()

    nets = 0
    section = None
    with open(arguments.spef_in) as source, open(arguments.spef_out, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0].startswith("*"):
                section = words[0]
                if section == "*D_NET" and len(words) == 3:
                    words[2] = scale_value(words[2], arguments.factor)
                    line = " ".join(words) + "\n"
                    nets += 1
            elif section == "*CAP" and len(words) in (3, 4):
                words[-1] = scale_value(words[-1], arguments.factor)
                line = " ".join(words) + "\n"
            target.write(line)
    print(f"Parasitics: {nets} nets of {arguments.spef_in} scaled by {arguments.factor} into {arguments.spef_out}")
    return 0 if nets else 1


if __name__ == "__main__":
    sys.exit(main())
