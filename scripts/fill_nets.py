#!/usr/bin/env python3
"""Join the nets of every mode into the fill stage's keep-out list"""

import argparse
import sys


def say(text):
    print(f"Fill nets: {text}", flush=True)


def read_nets(path, columns):
    nets = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != columns:
                raise ValueError(f"{path} line {number}: '{line.strip()}' has {len(words)} fields, not {columns}")
            nets[words[0]] = words[1:]
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("modes", nargs="+", help="each mode's list: net, slack, capacitance in fF, slack lost to fill")
    parser.add_argument("--previous", help="the list of the pass before, whose wide nets stay wide")
    parser.add_argument("--widen-ns", type=float, required=True, help="loss from which a net's keep-out widens")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Keep each net's worst slack and largest loss over the modes
    merged = {}
    try:
        for path in arguments.modes:
            for net, (slack, capacitance, loss) in read_nets(path, 4).items():
                slack, capacitance, loss = float(slack), float(capacitance), float(loss)
                if net in merged:
                    old = merged[net]
                    merged[net] = (min(old[0], slack), capacitance, max(old[2], loss))
                else:
                    merged[net] = (slack, capacitance, loss)
        previous = read_nets(arguments.previous, 4) if arguments.previous else {}
    except (OSError, ValueError) as error:
        say(f"FAIL ({error})")
        return 1
    if not merged:
        say("FAIL (no mode has a net under the slack limit)")
        return 1

    # Widen the keep-out of every net that lost at least the limit, and of
    # every net that was widened before
    wide = 0
    more = 0
    with open(arguments.output, "w") as target:
        for net in sorted(merged):
            slack, capacitance, loss = merged[net]
            before = previous.get(net, [None] * 3)[2] == "wide"
            widen = loss >= arguments.widen_ns or before
            wide += widen
            more += widen and not before
            target.write(f"{net} {slack:.4f} {capacitance:.2f} {'wide' if widen else 'near'}\n")
    largest = max(merged.items(), key=lambda item: item[1][2])
    say(f"{len(merged)} nets, {wide} with the wide keep-out, widened {more} more; "
        f"largest loss {largest[1][2]:.4f} ns on {largest[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
