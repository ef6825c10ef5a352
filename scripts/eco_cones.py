#!/usr/bin/env python3
# Fan-in cones changed by a functional ECO

import argparse
import glob
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
REGISTER = re.compile(r"^sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
GENERATED = re.compile(r"^_\d+_$")
SUPPLY_PINS = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!"}


def log(message):
    print(f"Cones: {message}", flush=True)


def family(cell):
    return re.sub(r"_\d+$", "", cell)


class Library:
    def __init__(self, paths):
        self.directions = defaultdict(dict)
        self.functions = defaultdict(dict)
        for path in paths:
            self.read(path)
        self.symmetry = {cell: self.symmetric_classes(cell) for cell in self.directions}

    # Read pin directions and output functions, buses by their base name
    def read(self, path):
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^)\"\[]+)(\[[^\]]*\])?\"?\s*\)", line)
            if match and cell:
                if match.group(3) is None or match.group(1) == "bus":
                    pin = match.group(2).strip()
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
            if match and cell and pin and pin not in self.directions[cell]:
                self.directions[cell][pin] = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and cell and pin:
                self.functions[cell][pin] = match.group(1)

    def inputs(self, cell):
        return sorted(pin for pin, direction in self.directions[cell].items() if direction == "input")

    def is_output(self, cell, pin):
        return self.directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin)) == "output"

    # Group the inputs that the output function does not tell apart, from truth tables
    def symmetric_classes(self, cell):
        inputs = self.inputs(cell)
        outputs = [pin for pin, direction in self.directions[cell].items() if direction == "output"]
        if len(outputs) != 1 or outputs[0] not in self.functions[cell] or not 1 < len(inputs) <= 6:
            return [[pin] for pin in inputs]
        text = self.functions[cell][outputs[0]]
        if re.search(r"\bI?QN?\b", text) or not set(re.findall(r"[A-Za-z_]\w*", text)) <= set(inputs):
            return [[pin] for pin in inputs]

        def table(order):
            rows = 1 << len(order)
            mask = (1 << rows) - 1
            values = {}
            for k, pin in enumerate(order):
                values[pin] = sum(1 << row for row in range(rows) if row >> k & 1)
            expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"values['{m.group(0)}']", text)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            return eval(expression, {"values": values}) & mask

        reference = table(inputs)
        classes = []
        for pin in inputs:
            for group in classes:
                swapped = list(inputs)
                a, b = inputs.index(group[0]), inputs.index(pin)
                swapped[a], swapped[b] = swapped[b], swapped[a]
                if table(swapped) == reference:
                    group.append(pin)
                    break
            else:
                classes.append([pin])
        return classes


class Netlist:
    def __init__(self, path, library, named=None):
        self.path = path
        self.library = library
        self.named = named
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}
        self.tokens = [t for t in TOKEN.findall(open(path).read()) if not t.startswith(("//", "/*"))]
        self.parse()
        self.connect()

    def expression(self, i):
        token = self.tokens[i]
        if token == "{":
            bits = []
            i += 1
            while self.tokens[i] != "}":
                part, i = self.expression(i)
                bits += part
                if self.tokens[i] == ",":
                    i += 1
            return bits, i + 1
        if token == ")":
            return [], i
        if "'" in token:
            width, _, value = token.partition("'")
            value = value.lstrip("sS")
            number = int(value[1:].replace("_", ""), {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])
            count = int(width) if width else 1
            return [f"1'b{(number >> k) & 1}" for k in reversed(range(count))], i + 1
        name = token[1:] if token.startswith("\\") else token
        i += 1
        if i < len(self.tokens) and self.tokens[i] == "[":
            close = self.tokens.index("]", i)
            inside = self.tokens[i + 1:close]
            if ":" in inside:
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                return [f"{name}[{k}]" for k in range(high, low + step, step)], close + 1
            return [f"{name}[{inside[0]}]"], close + 1
        if name in self.buses:
            high, low = self.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)], i
        return [name], i

    def parse(self):
        tokens = self.tokens
        i = 0
        while i < len(tokens):
            token = tokens[i]
            if token == "module":
                i = tokens.index(";", i) + 1
            elif token == "endmodule":
                i += 1
            elif token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", i)
                words = tokens[i + 1:end]
                span = None
                if words and words[0] == "[":
                    span = (int(words[1]), int(words[3]))
                    words = words[5:]
                for word in words:
                    if word == ",":
                        continue
                    name = word[1:] if word.startswith("\\") else word
                    if span:
                        self.buses[name] = span
                    if token != "wire":
                        if span:
                            high, low = span
                            step = -1 if high >= low else 1
                            for k in range(high, low + step, step):
                                self.ports[f"{name}[{k}]"] = token
                        else:
                            self.ports[name] = token
                i = end + 1
            elif token == "assign":
                left, i = self.expression(i + 1)
                right, i = self.expression(i + 1)
                for target, source in zip(left, right):
                    self.instances[f"assign:{target}"] = ("sg13g2_buf_1", {"A": source, "X": target})
                i += 1
            else:
                cell = token
                i += 1
                name = tokens[i][1:] if tokens[i].startswith("\\") else tokens[i]
                i += 2
                pins = {}
                while tokens[i] != ")":
                    if tokens[i] == ",":
                        i += 1
                        continue
                    if tokens[i] != ".":
                        raise SystemExit(f"Cones: FAIL (positional connection on {name} in {self.path})")
                    pin = tokens[i + 1]
                    bits, i = self.expression(i + 3)
                    for k, bit in enumerate(bits):
                        pins[pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - k}]"] = bit
                    i += 1
                self.instances[name] = (cell, pins)
                i += 2

    def connect(self):
        for name, (cell, pins) in self.instances.items():
            if cell not in self.library.directions:
                raise SystemExit(f"Cones: FAIL (no Liberty for cell {cell} of {name})")
            for pin, net in pins.items():
                if self.library.is_output(cell, pin):
                    if net in self.drivers:
                        raise SystemExit(f"Cones: FAIL (net {net} has several drivers in {self.path})")
                    self.drivers[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)

    def kind(self, name):
        cell = self.instances[name][0]
        if cell in TIE:
            return "tie"
        if REGISTER.match(cell) or not cell.startswith("sg13g2_"):
            return "leaf"
        if (name in self.named) if self.named is not None else not GENERATED.match(name):
            return "leaf"
        if BUFFER.match(cell):
            return "buffer"
        return "gate"

    # Pins whose fan-in cone is compared: every input of a register, macro or
    # named cell, and every output port
    def roots(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            if name.startswith("assign:") or self.kind(name) != "leaf":
                continue
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in SUPPLY_PINS or self.library.is_output(cell, pin):
                    continue
                found[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port, "-")] = port
        return found


class Shapes:
    """Structural identities shared by both netlists: two nets get one number
    exactly when their cones are the same cells on the same leaves"""

    def __init__(self, library):
        self.library = library
        self.table = {}
        self.keys = []
        self.cells = {}

    def number(self, key):
        if key not in self.table:
            self.table[key] = len(self.keys)
            self.keys.append(key)
        return self.table[key]

    # Inputs of a numbered gate, by pin of a cell of its family
    def inputs(self, number):
        kind, cell_family, pin, groups = self.keys[number]
        cell = self.cells[cell_family]
        return cell, pin, {p: n for group, numbers in zip(self.library.symmetry[cell], groups) for p, n in zip(group, numbers)}

    def cone(self, numbers):
        seen = set()
        stack = list(numbers)
        while stack:
            number = stack.pop()
            if number in seen:
                continue
            seen.add(number)
            if self.keys[number][0] == "gate":
                stack.extend(n for n in self.inputs(number)[2].values() if n >= 0)
        return seen

    # Values of every numbered net under random leaf values, many patterns at once
    def simulate(self, numbers, width=4096, seed=1):
        random = __import__("random").Random(seed)
        mask = (1 << width) - 1
        functions = {}
        values = {}
        for number in sorted(self.cone(numbers)):
            key = self.keys[number]
            if key[0] == "const":
                values[number] = mask if key[1] == "1" else 0
            elif key[0] != "gate":
                values[number] = random.getrandbits(width)
            else:
                cell, pin, inputs = self.inputs(number)
                if (cell, pin) not in functions:
                    text = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", self.library.functions[cell][pin])
                    functions[cell, pin] = eval("lambda v: " + text.replace("!", "~").replace("*", "&").replace("+", "|"))
                values[number] = functions[cell, pin]({p: values[n] for p, n in inputs.items()}) & mask
        return values

    # Prove pairs of numbered nets equal: a miter with one output for each
    # pair goes to ABC, whose SAT sweeping merges equal nodes; an output that
    # ends constant 0 is proved. Returns True for each pair proved equal
    def prove(self, pairs, abc, folder):
        os.makedirs(folder, exist_ok=True)
        numbers = sorted(self.cone([n for pair in pairs for n in pair]))
        lines = [".model miter"]
        lines.append(".inputs " + " ".join(f"n{n}" for n in numbers if self.keys[n][0] not in ("gate", "const")))
        lines.append(".outputs " + " ".join(f"o{k}" for k in range(len(pairs))))
        covers = {}
        for number in numbers:
            key = self.keys[number]
            if key[0] == "const":
                lines += [f".names n{number}"] + (["1"] if key[1] == "1" else [])
            elif key[0] == "gate":
                cell, pin, inputs = self.inputs(number)
                order = sorted(inputs)
                if (cell, pin) not in covers:
                    covers[cell, pin] = onset(self.library.functions[cell][pin], order)
                lines.append(".names " + " ".join(f"n{inputs[p]}" for p in order) + f" n{number}")
                lines += [row + " 1" for row in covers[cell, pin]]
        for k, (a, b) in enumerate(pairs):
            lines += [f".names n{a} n{b} o{k}", "10 1", "01 1"]
        lines.append(".end")
        source = os.path.join(folder, "miter.blif")
        swept = os.path.join(folder, "swept.blif")
        with open(source, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        script = f"read_blif {source}; strash; fraig -C 5000; fraig -C 50000; write_blif {swept}"
        result = subprocess.run([abc, "-c", script], capture_output=True, text=True)
        if result.returncode or not os.path.isfile(swept):
            raise SystemExit(f"Cones: FAIL (ABC stopped: {(result.stderr or result.stdout).strip()[-300:]})")
        return constant_zero_outputs(swept, len(pairs))

    def nodes(self, netlist):
        memo = {}
        library = self.library

        def node(net):
            if net in memo:
                return memo[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                if current.startswith("1'b"):
                    memo[current] = self.number(("const", current[3]))
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    memo[current] = self.number(("undriven", netlist.path, current))
                    stack.pop()
                    continue
                name, pin = driver
                if name == "port":
                    memo[current] = self.number(("port", pin))
                    stack.pop()
                    continue
                kind = netlist.kind(name)
                cell, pins = netlist.instances[name]
                if kind == "tie":
                    memo[current] = self.number(("const", TIE[cell]))
                    stack.pop()
                    continue
                if kind == "leaf":
                    memo[current] = self.number(("leaf", name, pin))
                    stack.pop()
                    continue
                inputs = [pins[p] for p in library.inputs(cell) if p in pins]
                waiting = [n for n in inputs if n not in memo]
                if waiting:
                    if len(stack) > 100000:
                        raise SystemExit(f"Cones: FAIL (combinational loop through {name} in {netlist.path})")
                    stack.extend(waiting)
                    continue
                if kind == "buffer":
                    memo[current] = memo[pins["A"]]
                else:
                    groups = tuple(tuple(sorted(memo[pins[p]] if p in pins else -1 for p in group))
                                   for group in library.symmetry[cell])
                    self.cells.setdefault(family(cell), cell)
                    memo[current] = self.number(("gate", family(cell), pin, groups))
                stack.pop()
            return memo[net]

        for net in list(netlist.drivers) + [net for net in netlist.roots().values()]:
            node(net)
        return memo


# Rows of the on-set of a Liberty function over the given pin order
def onset(text, order):
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: f"v['{m.group(0)}']", text)
    function = eval("lambda v: " + expression.replace("!", "~").replace("*", "&").replace("+", "|"))
    rows = []
    for row in range(1 << len(order)):
        bits = [(row >> (len(order) - 1 - k)) & 1 for k in range(len(order))]
        if function(dict(zip(order, bits))) & 1:
            rows.append("".join(map(str, bits)))
    return rows


# Outputs of a swept BLIF that are driven by constant 0: a name with no
# inputs and no row of value 1
def constant_zero_outputs(path, count):
    text = open(path).read().replace("\\\n", " ")
    zero = set()
    for block in re.split(r"^(?=\.)", text, flags=re.M):
        lines = block.splitlines()
        if not lines or not lines[0].startswith(".names "):
            continue
        signals = lines[0].split()[1:]
        rows = [line.strip() for line in lines[1:] if line.strip()]
        if len(signals) == 1 and all(row == "0" for row in rows):
            zero.add(signals[0])
    return [f"o{k}" in zero for k in range(count)]


def cone(netlist, net):
    gates = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port" or netlist.kind(driver[0]) in ("leaf", "tie"):
            continue
        cell, pins = netlist.instances[driver[0]]
        if netlist.kind(driver[0]) == "gate":
            gates.add(driver[0])
        stack.extend(pins[p] for p in netlist.library.inputs(cell) if p in pins)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the base layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--base", required=True, help="netlist written from the base layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("-o", "--output", required=True, help="patch for the layout")
    arguments = parser.parse_args()
    started = time.time()

    for path in [arguments.old, arguments.new, arguments.base] + arguments.liberty:
        if not os.path.isfile(path):
            print(f"Cones: FAIL (no file {path})")
            return 1

    # Read the libraries and the three netlists
    library = Library(arguments.liberty)
    old = Netlist(arguments.old, library)
    new = Netlist(arguments.new, library)
    base = Netlist(arguments.base, library, named={name for name in old.instances if not GENERATED.match(name)})
    log(f"{len(old.instances)} cells in {arguments.old}, {len(new.instances)} in {arguments.new}, "
        f"{len(base.instances)} in {arguments.base}")

    # Number every net of both netlists by its structure
    shapes = Shapes(library)
    old_nodes = shapes.nodes(old)
    new_nodes = shapes.nodes(new)
    old_roots = old.roots()
    new_roots = new.roots()
    undriven = [net for net in new_roots.values() if shapes.table.get(("undriven", new.path, net)) == new_nodes.get(net)]
    if undriven:
        print(f"Cones: FAIL ({len(undriven)} root pins of the new netlist are undriven, such as {undriven[0]})")
        return 1

    # Compare the registers and the cone of every root
    registers = {name for name in old.instances if REGISTER.match(old.instances[name][0])}
    new_registers = {name for name in new.instances if REGISTER.match(new.instances[name][0])}
    added = sorted(new_registers - registers)
    removed = sorted(registers - new_registers)
    changed = sorted(key for key in new_roots
                     if key[1] not in added and (key not in old_roots or old_nodes[old_roots[key]] != new_nodes[new_roots[key]]))
    vanished = sorted(key for key in old_roots if key not in new_roots and key[1] not in removed)
    if vanished:
        print(f"Cones: FAIL ({len(vanished)} root pins are missing from the new netlist, such as {' '.join(vanished[0][1:])})")
        return 1
    clock_pins = [key for key in changed if key[0] == "pin" and key[2] in ("CLK", "GATE_N", "GATE") and
                  REGISTER.match(new.instances[key[1]][0])]
    if clock_pins:
        print(f"Cones: FAIL ({len(clock_pins)} register clock pins change, such as {clock_pins[0][1]}; the clock tree is not edited)")
        return 1
    log(f"{len(new_roots)} root pins compared, {len(changed)} differ in structure")

    # Keep the roots whose new cone computes what the old one did: random
    # patterns part them, and the solver proves the rest
    pairs = [(old_nodes[old_roots[key]], new_nodes[new_roots[key]]) for key in changed if key in old_roots]
    values = shapes.simulate([n for pair in pairs for n in pair])
    alike = [pair for pair in pairs if values[pair[0]] == values[pair[1]]]
    log(f"{len(pairs) - len(alike)} of them differ on random patterns, {len(alike)} go to the solver")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    folder = os.path.join(os.path.dirname(os.path.abspath(arguments.output)), "proof")
    distinct = list(dict.fromkeys(alike))
    proved = {pair for pair, equal in zip(distinct, shapes.prove(distinct, arguments.abc, folder)) if equal}
    equal = sum(pair in proved for pair in alike)
    log(f"solver: {equal} roots proved equal, {len(alike) - equal} shown to differ or not proved")
    changed = [key for key in changed
               if key not in old_roots or (old_nodes[old_roots[key]], new_nodes[new_roots[key]]) not in proved]
    log(f"{len(changed)} roots change in function")
    log(f"registers: {len(added)} added, {len(removed)} removed")
    for name in added:
        log(f"register added {name} ({new.instances[name][0]})")
    for name in removed:
        log(f"register removed {name}")

    # Number the nets of the base layout's own netlist too, so that new logic
    # reuses only what the layout holds, whatever the repairs did to it
    base_nodes = shapes.nodes(base)
    reusable = {}
    for net, number in base_nodes.items():
        if number in reusable or net.startswith("1'b"):
            continue
        driver = base.drivers.get(net)
        if driver is None:
            continue
        name, pin = driver
        if name == "port":
            reusable[number] = ("port", pin)
        elif base.kind(name) == "tie":
            reusable[number] = ("const", TIE[base.instances[name][0]])
        elif base.kind(name) == "gate" or (base.kind(name) == "leaf" and name not in removed):
            reusable[number] = ("inst", name, pin)
    for key, number in shapes.table.items():
        if key[0] in ("const", "port"):
            reusable[number] = key

    # Reuse any net of the base layout that computes what a new gate would: the
    # random patterns pick a candidate with the same values, and ABC proves it
    wanted = [number for number in shapes.cone(new_nodes[new_roots[key]] for key in changed)
              if number not in reusable and shapes.keys[number][0] == "gate"]
    values = shapes.simulate(list(reusable) + wanted)
    by_values = {}
    for number in reusable:
        if shapes.keys[number][0] == "gate":
            by_values.setdefault(values[number], number)
    candidates = [(by_values[values[number]], number) for number in wanted if values[number] in by_values]
    matched = shapes.prove(candidates, arguments.abc, os.path.join(folder, "shared")) if candidates else []
    for (existing, number), equal in zip(candidates, matched):
        if equal:
            reusable[number] = reusable[existing]
    log(f"{len(wanted)} gates of the new cones have no twin in structure, "
        f"{sum(matched)} of them have one in function in the base layout")

    # Copy each changed cone down to the structures that the base layout holds
    representative = {}
    for net, number in new_nodes.items():
        driver = new.drivers.get(net)
        if driver and driver[0] != "port" and new.kind(driver[0]) == "buffer":
            continue
        representative.setdefault(number, net)
    cells = []
    pins = []
    made = {}

    used = {}

    def reference(number):
        if number in reusable:
            used[number] = reusable[number]
            return reusable[number]
        if number in made:
            return made[number]
        name, pin = new.drivers[representative[number]]
        if new.kind(name) == "leaf":
            if name not in added:
                raise SystemExit(f"Cones: FAIL (leaf {name}/{pin} of the new netlist is not in the base layout)")
            return ("inst", name, pin)
        cell, connections = new.instances[name]
        copy = f"{arguments.prefix}cell_{len(cells)}"
        output = f"{arguments.prefix}net_{len(cells)}"
        made[number] = ("new", output)
        cells.append((copy, cell, pin, output, name))
        for input_pin in library.inputs(cell):
            if input_pin in connections:
                pins.append((copy, input_pin, reference(new_nodes[connections[input_pin]])))
        return made[number]

    sys.setrecursionlimit(100000)
    roots = []
    report = []
    for key in changed:
        before = len(cells)
        target = reference(new_nodes[new_roots[key]])
        roots.append((key, target))
        label = key[1] if key[0] == "port" else f"{key[1]}/{key[2]}"
        report.append((label, len(cone(new, new_roots[key])), len(cells) - before))
    for name in added:
        cell, connections = new.instances[name]
        for pin, net in connections.items():
            if not library.is_output(cell, pin) and pin not in ("CLK", "GATE_N", "GATE"):
                roots.append((("pin", name, pin), reference(new_nodes[net])))

    # Check on random patterns that every net of the base layout that the patch
    # reads carries what the new netlist has there
    pairs = [(number, base_nodes[base.instances[ref[1]][1][ref[2]]]) for number, ref in used.items()
             if ref[0] == "inst" and ref[1] in base.instances]
    values = shapes.simulate([n for pair in pairs for n in pair], seed=2)
    wrong = [pair for pair in pairs if values[pair[0]] != values[pair[1]]]
    if wrong:
        print(f"Cones: FAIL ({len(wrong)} reused nets of the base layout differ from the new netlist, "
              f"such as {used[wrong[0][0]][1]}/{used[wrong[0][0]][2]})")
        return 1
    log(f"{len(pairs)} reused nets of the base layout agree with the new netlist on random patterns")

    # Report each changed root with the gates of its new cone and those copied,
    # then the same by register or port group
    for label, size, copied in report:
        log(f"root {label}: new cone {size} gates, {copied} copied")
    groups = defaultdict(list)
    for label, size, copied in report:
        groups[re.sub(r"\[\d+\]|\$_\w+", "", label)].append((size, copied))
    for group, items in sorted(groups.items()):
        sizes = sorted(size for size, _ in items)
        print(f"Cones: {group}: {len(items)} roots, new cones of {sizes[0]} to {sizes[-1]} gates "
              f"(median {sizes[len(sizes) // 2]}), {sum(copied for _, copied in items)} gates copied")
    log(f"{len(changed)} roots changed, {len(cells)} cells copied")

    # Write the patch: registers first, then cells, their inputs and the roots
    with open(arguments.output, "w") as patch:
        for name in added:
            cell, connections = new.instances[name]
            clock = next((connections[p] for p in ("CLK", "GATE_N", "GATE") if p in connections), "")
            peers = [n for n in new_registers - set(added)
                     if new.instances[n][1].get("CLK") == clock or new.instances[n][1].get("GATE_N") == clock]
            patch.write(f"register\t{name}\t{cell}\t{sorted(peers)[0] if peers else '-'}\n")
        for name in removed:
            patch.write(f"remove\t{name}\n")
        for copy, cell, pin, output, source in cells:
            patch.write(f"cell\t{copy}\t{cell}\t{pin}\t{output}\t{source}\n")
        for copy, pin, target in pins:
            patch.write("\t".join(("pin", copy, pin) + target) + "\n")
        for key, target in roots:
            patch.write("\t".join(("root",) + key + target) + "\n")
    log(f"wrote {arguments.output} in {time.time() - started:.1f} s")
    print(f"Cones: {len(changed)} roots changed, {len(added)} registers added, {len(removed)} removed, "
          f"{len(cells)} cells to copy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
