#!/usr/bin/env python3
"""Wiring comparison of two database dumps"""

import argparse
import collections
import sys


def fail(text):
    print(f"Wiring: FAIL ({text})")
    sys.exit(1)


def read_dump(path):
    units = None
    fills = None
    nets = {}
    shapes = collections.defaultdict(list)
    try:
        file = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "units" and len(fields) == 2:
                units = fields[1]
            elif fields[0] == "fills" and len(fields) == 2:
                fills = int(fields[1])
            elif fields[0] == "net" and len(fields) == 5:
                nets[fields[1]] = tuple(fields[2:])
            elif len(fields) >= 4 and fields[0] in nets:
                shapes[fields[0]].append("\t".join(fields[1:]))
            else:
                fail(f"{path} line {number} is not a dump line: {line.strip()[:80]}")
    # Take a dump without its closing line as cut short
    if units is None or fills is None:
        fail(f"{path} is incomplete, it lacks its units or fill count")
    if not nets:
        fail(f"{path} holds no nets")
    return units, fills, nets, shapes


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def show(shape):
    return shape.replace("\t", " ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="dump of the routed database")
    parser.add_argument("after", help="dump of the database to hold to it")
    parser.add_argument("--show", type=int, default=10, help="nets to list when they differ")
    arguments = parser.parse_args()

    print(f"Wiring: reading {arguments.before} and {arguments.after}")
    units, fills_before, nets_before, shapes_before = read_dump(arguments.before)
    units_after, fills_after, nets_after, shapes_after = read_dump(arguments.after)
    print(f"Wiring: fill objects {fills_before} before, {fills_after} after, not compared")
    if units != units_after:
        fail(f"database units {units} before and {units_after} after")

    # Compare the net sets and each net's kind
    problems = []
    for name in sorted(set(nets_before) - set(nets_after)):
        problems.append((name, f"net {name} removed"))
    for name in sorted(set(nets_after) - set(nets_before)):
        problems.append((name, f"net {name} added"))
    for name in sorted(set(nets_before) & set(nets_after)):
        if nets_before[name] != nets_after[name]:
            old = " ".join(nets_before[name])
            new = " ".join(nets_after[name])
            problems.append((name, f"net {name} was {old}, is {new}"))

    # Compare the shapes of every net that both hold
    identical = 0
    for name in sorted(set(nets_before) & set(nets_after)):
        old = collections.Counter(shapes_before.get(name, []))
        new = collections.Counter(shapes_after.get(name, []))
        if old == new:
            identical += sum(old.values())
            continue
        removed = sorted((old - new).elements())
        added = sorted((new - old).elements())
        text = f"net {name}: {count(len(removed), 'shape')} removed, {len(added)} added"
        if removed:
            text += f"; first removed: {show(removed[0])}"
        if added:
            text += f"; first added: {show(added[0])}"
        problems.append((name, text))

    if problems:
        for _, text in problems[: arguments.show]:
            print(f"Wiring: {text}")
        if len(problems) > arguments.show:
            print(f"Wiring: {len(problems) - arguments.show} more differences not listed")
        names = sorted({name for name, _ in problems})
        fail(f"{count(len(names), 'net')} differing, first {names[0]}")

    signal = sum(1 for kind in nets_before.values() if kind[2] == "signal")
    special = len(nets_before) - signal
    print(f"Wiring: PASS ({signal} signal nets, {special} special nets, {identical} shapes identical)")


if __name__ == "__main__":
    main()
