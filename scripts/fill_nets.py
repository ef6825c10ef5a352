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
    parser.add_argument("modes", nargs="+",
                        help="each mode's list: net, slack, capacitance in fF without and with fill, slack lost to fill")
    parser.add_argument("--previous", help="the list of the pass before, whose wide nets stay wide")
    parser.add_argument("--clock-nets", nargs="+", default=[],
                        help="each mode's clock nets, one a line, which take the wide keep-out from the first pass")
    parser.add_argument("--widen-ns", type=float, required=True, help="path loss from which a net's keep-out widens")
    parser.add_argument("--widen-share", type=float, required=True,
                        help="share that fill adds to the net's own capacitance, from which its keep-out widens")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Keep each net's worst slack and largest loss over the modes
    merged = {}
    try:
        for path in arguments.modes:
            for net, values in read_nets(path, 5).items():
                slack, capacitance, filled, loss = (float(value) for value in values)
                if net in merged:
                    old = merged[net]
                    merged[net] = (min(old[0], slack), capacitance, filled, max(old[3], loss))
                else:
                    merged[net] = (slack, capacitance, filled, loss)
        previous = read_nets(arguments.previous, 4) if arguments.previous else {}
        clocks = set()
        for path in arguments.clock_nets:
            clocks.update(read_nets(path, 1))
    except (OSError, ValueError) as error:
        say(f"FAIL ({error})")
        return 1
    if not merged:
        say("FAIL (no mode has a net under the slack limit)")
        return 1
    if arguments.clock_nets and not clocks:
        say(f"FAIL (the clock net lists {' '.join(arguments.clock_nets)} name no net)")
        return 1
    unlisted = sorted(clocks - set(merged))
    if unlisted:
        say(f"FAIL ({len(unlisted)} clock nets are in no mode's list, such as {unlisted[0]})")
        return 1

    # Widen the keep-out of a net on a path that lost at least the limit where
    # the fill added at least the given share to the net itself, and of every
    # net that was widened before. The other nets of such a path lose little.
    # A net of the pass before that this pass no longer lists keeps its
    # keep-out, since the fill that it kept off would otherwise return
    kept = 0
    for net, (slack, capacitance, keep) in previous.items():
        if net not in merged:
            merged[net] = (float(slack), float(capacitance), float(capacitance), 0.0)
            kept += 1
    wide = 0
    more = 0
    with open(arguments.output, "w") as target:
        for net in sorted(merged):
            slack, capacitance, filled, loss = merged[net]
            before = previous.get(net, [None] * 3)[2] == "wide"
            grown = filled - capacitance >= arguments.widen_share * max(capacitance, 0.01)
            widen = before or net in clocks or (loss >= arguments.widen_ns and grown)
            wide += widen
            more += widen and not before
            target.write(f"{net} {slack:.4f} {capacitance:.2f} {'wide' if widen else 'near'}\n")
    largest = max(merged.items(), key=lambda item: item[1][3])
    say(f"{len(merged)} nets ({kept} kept from the pass before), {wide} with the wide keep-out, widened {more} more; "
        f"largest path loss {largest[1][3]:.4f} ns through {largest[0]}")
    if clocks:
        say(f"{len(clocks)} clock nets with the wide keep-out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
