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
    parser.add_argument("--previous", help="the list of the pass before, whose widened nets stay so")
    parser.add_argument("--clock-nets", nargs="+", default=[],
                        help="each mode's clock nets, one a line, which take the clock keep-out from the first pass")
    parser.add_argument("--widen-ns", type=float, required=True, help="path loss from which a net's keep-out widens")
    parser.add_argument("--widen-share", type=float, required=True,
                        help="share that fill adds to the net's own capacitance, from which its keep-out widens")
    parser.add_argument("--widen-path-ns", type=float,
                        help="path loss from which a net takes the path keep-out by the capacitance that fill added")
    parser.add_argument("--widen-path-ff", type=float,
                        help="capacitance in fF that fill adds to a net on such a path, from which it takes the path keep-out")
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
    if (arguments.widen_path_ns is None) != (arguments.widen_path_ff is None):
        say("FAIL (--widen-path-ns and --widen-path-ff go together)")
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
    # A path can lose more than the limit through many nets that each grew
    # by less than the share. With the path rule on, every net of a path that
    # lost the path figure takes the path keep-out, on its own layer only,
    # where the fill added the given capacitance to it. A clock net keeps the
    # clock keep-out, and the wide keep-out wins over the path keep-out.
    wide = 0
    more = 0
    by_path = 0
    with open(arguments.output, "w") as target:
        for net in sorted(merged):
            slack, capacitance, filled, loss = merged[net]
            prior = previous.get(net, [None] * 3)[2]
            grown = filled - capacitance >= arguments.widen_share * max(capacitance, 0.01)
            widen = prior == "wide" or (loss >= arguments.widen_ns and grown)
            path = prior == "path" or (arguments.widen_path_ns is not None and loss >= arguments.widen_path_ns
                                       and filled - capacitance >= arguments.widen_path_ff)
            keep = "clock" if net in clocks else "wide" if widen else "path" if path else "near"
            wide += keep != "near"
            more += keep != "near" and prior in (None, "near")
            by_path += keep == "path"
            target.write(f"{net} {slack:.4f} {capacitance:.2f} {keep}\n")
    largest = max(merged.items(), key=lambda item: item[1][3])
    say(f"{len(merged)} nets ({kept} kept from the pass before), {wide} with the wide keep-out, widened {more} more; "
        f"largest path loss {largest[1][3]:.4f} ns through {largest[0]}")
    if clocks:
        say(f"{len(clocks)} clock nets with the clock keep-out")
    if arguments.widen_path_ns is not None:
        say(f"{by_path} nets with the path keep-out, on paths that lost {arguments.widen_path_ns} ns or more "
            f"where the fill added {arguments.widen_path_ff} fF or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
