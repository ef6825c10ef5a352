#!/usr/bin/env python3
"""Compare the pin dumps of the design and of a mutant, cycle by cycle."""

import argparse
import sys

# Each macro port has a functional and a BIST set of pins, and BIST_EN selects
# the set that acts. A pin counts as idle while its set is not both selected
# and enabled in either copy, and the shared pins while neither set is.
FUNCTIONAL_PINS = {"CLK", "MEN", "WEN", "REN", "ADDR", "DIN", "BM"}
BIST_PINS = {"BIST_CLK", "BIST_MEN", "BIST_WEN", "BIST_REN", "BIST_ADDR", "BIST_DIN", "BIST_BM"}
SHARED_PINS = {"BIST_EN", "DLY"}


class DumpError(Exception):
    pass


class Dump:
    """One simulator dump: its headers, then groups of changes by sample time."""

    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise DumpError(f"{path}: cannot be read ({error.strerror})")
        self.line_number = 0
        self.kinds = {}
        self.names = {}
        self.fields = {}
        self.state = {}
        self.end_time = None
        self.cycles = None
        self.pending = None
        self.samples = 0

    def fail(self, text):
        raise DumpError(f"{self.path}:{self.line_number}: {text}")

    def next_line(self):
        if self.pending is not None:
            line, self.pending = self.pending, None
            return line
        line = self.handle.readline()
        if not line:
            return None
        self.line_number += 1
        return line.rstrip("\n")

    def read_header(self, words):
        if len(words) < 4 or not words[1].isdigit():
            self.fail("unparsed header line")
        index = int(words[1])
        if index in self.names:
            self.fail(f"index {index} given twice")
        self.kinds[index] = words[0]
        self.names[index] = words[2]
        self.fields[index] = words[3:]
        self.state[index] = [None] * len(words[3:])

    def read_end(self, words):
        try:
            self.end_time = float(words[1]) if len(words) == 3 and words[2].isdigit() else None
        except ValueError:
            self.end_time = None
        if self.end_time is None:
            self.fail("unparsed end line")
        self.cycles = int(words[2])

    def groups(self):
        """Yield (time, changes) for each sample time, the changes not yet applied."""
        while True:
            line = self.next_line()
            if line is None:
                if self.end_time is None:
                    self.fail("no end line, so the run did not finish")
                return
            words = line.split()
            if not words:
                self.fail("empty line")
            if words[0] in ("port", "outputs"):
                self.read_header(words)
                continue
            if words[0] == "end":
                self.read_end(words)
                continue
            if self.end_time is not None:
                self.fail("a sample after the end line")
            time = words[0]
            try:
                moment = float(time)
            except ValueError:
                self.fail(f"unparsed line: {line[:80]}")
            changes = []
            while True:
                changes.append(self.parse(words))
                line = self.next_line()
                if line is None:
                    break
                following = line.split()
                if not following or following[0] != time:
                    self.pending = line
                    break
                words = following
            self.samples += 1
            yield moment, changes

    def parse(self, words):
        if len(words) < 3 or not words[1].isdigit():
            self.fail("unparsed sample line")
        index = int(words[1])
        if index not in self.state:
            self.fail(f"sample of index {index}, which no header names")
        values = []
        for item in words[2:]:
            field, colon, value = item.partition(":")
            if not colon or not field.isdigit() or int(field) >= len(self.state[index]) or not value:
                self.fail(f"unparsed field {item}")
            try:
                int(value, 16)
            except ValueError:
                self.fail(f"unparsed value {item}")
            values.append((int(field), value))
        return index, values

    def apply(self, changes):
        """Apply one sample time's changes and return the indices they touch."""
        touched = set()
        for index, values in changes:
            state = self.state[index]
            for field, value in values:
                state[field] = value
            touched.add(index)
        return touched

    def by_name(self):
        return {self.names[index]: index for index in self.names}


def active_sets(fields, state):
    """The pin sets of a port that act at the next clock edge."""
    value = dict(zip(fields, state))
    bist = value["BIST_EN"] != "0"
    sets = set()
    if not bist and value["MEN"] != "0":
        sets.add("functional")
    if bist and value["BIST_MEN"] != "0":
        sets.add("bist")
    return sets


def idle_pin(field, acting):
    """True when the pin's set acts in neither copy."""
    if field in FUNCTIONAL_PINS:
        return "functional" not in acting
    if field in BIST_PINS:
        return "bist" not in acting
    if field in SHARED_PINS:
        return not acting
    return False


def pair_up(design, mutant, ports):
    design_names = design.by_name()
    mutant_names = mutant.by_name()
    kinds = list(design.kinds.values())
    if kinds.count("outputs") != 1:
        raise DumpError(f"{design.path}: {kinds.count('outputs')} output headers, 1 expected")
    if ports is not None and kinds.count("port") != ports:
        raise DumpError(f"{design.path}: {kinds.count('port')} macro ports, {ports} expected")
    if set(design_names) != set(mutant_names):
        missing = sorted(set(design_names) ^ set(mutant_names))
        raise DumpError(f"the dumps name different ports, first {missing[0]}")
    for name, index in design_names.items():
        if design.fields[index] != mutant.fields[mutant_names[name]]:
            raise DumpError(f"the dumps give {name} different fields")
    return {name: (index, mutant_names[name]) for name, index in design_names.items()}


def compare(design, mutant, show, ports):
    failures = 0
    excused = 0
    pairs = None
    design_groups = design.groups()
    mutant_groups = mutant.groups()
    design_next = next(design_groups, None)
    mutant_next = next(mutant_groups, None)

    while design_next is not None or mutant_next is not None:
        if pairs is None:
            pairs = pair_up(design, mutant, ports)

        # Take the earlier sample time, or both at the same time
        design_touched = mutant_touched = set()
        if mutant_next is None or (design_next is not None and design_next[0] <= mutant_next[0]):
            time = design_next[0]
            design_touched = design.apply(design_next[1])
            if mutant_next is not None and mutant_next[0] == time:
                mutant_touched = mutant.apply(mutant_next[1])
                mutant_next = next(mutant_groups, None)
            design_next = next(design_groups, None)
        else:
            time = mutant_next[0]
            mutant_touched = mutant.apply(mutant_next[1])
            mutant_next = next(mutant_groups, None)

        # Compare every port or output that changed in either copy
        names = {design.names[index] for index in design_touched}
        names |= {mutant.names[index] for index in mutant_touched}
        for name in sorted(names):
            design_index, mutant_index = pairs[name]
            design_state = design.state[design_index]
            mutant_state = mutant.state[mutant_index]
            if design_state == mutant_state:
                continue
            if None in design_state or None in mutant_state:
                raise DumpError(f"{name} changed at {time:.3f} ns before its first whole sample")
            kind = design.kinds[design_index]
            fields = design.fields[design_index]
            acting = set()
            if kind == "port":
                acting = active_sets(fields, design_state) | active_sets(fields, mutant_state)
            for field, design_value, mutant_value in zip(fields, design_state, mutant_state):
                if design_value == mutant_value:
                    continue
                text = f"{time:.3f} ns {name} {field}: design {design_value}, mutant {mutant_value}"
                if kind == "port" and idle_pin(field, acting):
                    excused += 1
                    if excused <= show:
                        print(f"  idle pin, excused: {text}")
                    continue
                failures += 1
                if failures <= show:
                    sets = ", ".join(sorted(acting)) or "none"
                    print(f"  difference, pin sets acting {sets}: {text}" if kind == "port"
                          else f"  difference: {text}")

    if not design.cycles or not mutant.cycles:
        raise DumpError("no cycles compared")
    if pairs is None:
        raise DumpError("no samples in either dump")
    if design.cycles != mutant.cycles or design.end_time != mutant.end_time:
        failures += 1
        print(f"  difference: the design's run ended at {design.end_time:.3f} ns after {design.cycles} cycles, "
              f"the mutant's at {mutant.end_time:.3f} ns after {mutant.cycles}")
    return failures, excused


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("mutant")
    parser.add_argument("--run", default="run")
    parser.add_argument("--show", type=int, default=10, help="differences printed of each kind")
    parser.add_argument("--ports", type=int, help="macro ports that each dump must name")
    arguments = parser.parse_args()

    try:
        design = Dump(arguments.design)
        mutant = Dump(arguments.mutant)
        failures, excused = compare(design, mutant, arguments.show, arguments.ports)
    except DumpError as error:
        print(f"Pins {arguments.run}: CANNOT RUN: {error}")
        return 2

    if failures:
        print(f"Pins {arguments.run}: FAIL, {failures} differences outside idle pins in {design.cycles} cycles, "
              f"{excused} on idle pins")
        return 1
    print(f"Pins {arguments.run}: pass, {design.cycles} cycles, {design.samples} samples with changes, "
          f"{excused} differences on idle pins alone")
    return 0


if __name__ == "__main__":
    sys.exit(main())
