#!/usr/bin/env python3
# Scan shift vectors

import argparse
import json
import random
import sys


def log(message):
    print(f"Scan vectors: {message}", flush=True)


# Link parities into each flop and from the last flop to the scan output
def link_parities(chain):
    parities = []
    parity = 0
    for element in chain["elements"]:
        parity ^= element["inverted"]
        if element["kind"] == "flop":
            parities.append(parity)
            parity = 0
    return parities, parity ^ chain["scan_out_inverted"]


def pattern_values(name, length, generator):
    if name == "zeros":
        return [0] * length
    if name == "ones":
        return [1] * length
    if name == "alternate":
        return [(position // 2) % 2 for position in range(length)]
    return [generator.randint(0, 1) for _ in range(length)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--patterns", default="zeros ones alternate random")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="edits of the expected bits")
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    chains = json.load(open(arguments.chains))["chains"]
    if len(chains) != 8 or any(chain.get("scan_out") is None for chain in chains):
        print("Scan vectors: FAIL (the chain file does not describe eight whole chains)")
        return 1
    lengths = [chain["length"] for chain in chains]
    load_cycles = max(lengths)
    names = arguments.patterns.split()
    log(f"lengths {min(lengths)} to {max(lengths)}, {load_cycles} cycles a load, patterns {', '.join(names)}")

    # Read the expected bits to invert
    flips = set()
    if arguments.case:
        for line in open(arguments.case):
            words = line.split("#")[0].split()
            if words and words[0] == "flip":
                flips.add((int(words[1]), int(words[2]), words[3]))
        log(f"inverting {len(flips)} expected bits from {arguments.case}")

    # Shift every chain through each load and one last unload, tracking where each bit came from
    columns = []
    checks = 0
    flipped = 0
    for chain in chains:
        number = chain["chain"]
        length = chain["length"]
        parities, out_parity = link_parities(chain)
        state = [None] * length
        inputs = []
        expected = []
        for name in names + ["zeros"]:
            values = pattern_values(name, length, generator)
            cumulative = []
            parity = 0
            for link in parities:
                parity ^= link
                cumulative.append(parity)
            bits = [0] * (load_cycles - length)
            bits += [values[position] ^ cumulative[position] for position in reversed(range(length))]
            for bit in bits:
                last = state[-1]
                if last is None:
                    expected.append(None)
                else:
                    value, origin, position = last
                    value ^= out_parity
                    if (number, position, origin) in flips:
                        value ^= 1
                        flipped += 1
                    expected.append(value)
                    checks += 1
                shifted = [(bit ^ parities[0], name, None)]
                for position in range(1, length):
                    previous = state[position - 1]
                    shifted.append(None if previous is None else (previous[0] ^ parities[position],) + previous[1:])
                state = shifted
                inputs.append(bit)
            loaded = [entry[0] if entry else None for entry in state]
            if loaded != values:
                print(f"Scan vectors: FAIL (chain {number} does not hold the {name} pattern after its load)")
                return 1
            state = [(value, name, position) for position, value in enumerate(loaded)]
        columns.append((inputs, expected))

    if flipped != len(flips):
        print(f"Scan vectors: FAIL ({len(flips) - flipped} of the bits to invert name no unloaded bit)")
        return 1

    # Write one line a cycle: scan inputs, expected outputs, strobe mask
    cycles = len(columns[0][0])
    with open(arguments.output, "w") as handle:
        for cycle in range(cycles):
            scan_in = 0
            scan_out = 0
            mask = 0
            for number, (inputs, expected) in enumerate(columns):
                scan_in |= inputs[cycle] << number
                if expected[cycle] is not None:
                    scan_out |= expected[cycle] << number
                    mask |= 1 << number
            handle.write(f"{scan_in:02x}{scan_out:02x}{mask:02x}\n")
    log(f"wrote {arguments.output}: {cycles} cycles, {checks} unloaded bits to check")
    with open(arguments.output + ".args", "w") as handle:
        handle.write(f"+cycles={cycles} +load={load_cycles} +checks={checks}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
