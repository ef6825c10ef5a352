#!/usr/bin/env python3
# Scan chain extraction and rules

import argparse
import glob
import json
import os
import re
import sys
import time
from collections import defaultdict

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
BUFFER = re.compile(r"^(sg13g2_buf_\d+|sg13g2_dlygate\w+|assign)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[hl]")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
RESET_PORTS = ("rst_n", "ring_rst_n", "trst_n")


def log(message):
    print(f"Scan chains: {message}", flush=True)


# Read the output pins of each cell from the kit's models
def read_cell_outputs(kit):
    paths = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")]
    paths += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_*.v")))
    outputs = {"assign": {"X"}}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for line in re.finditer(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", module.group(2)):
                names.update(name.strip() for name in line.group(1).split(","))
            outputs[module.group(1)] = names
    return outputs


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if any(digit in "xXzZ?" for digit in digits):
        bits = ["x"] * (int(width) if width else 1)
    else:
        number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
        count = int(width) if width else max(1, number.bit_length())
        bits = [str((number >> k) & 1) for k in reversed(range(count))]
    return [f"const{bit}" for bit in bits]


class Netlist:
    def __init__(self, path, cell_outputs):
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.tokens = [token for token in TOKEN.findall(open(path).read()) if not token.startswith(("//", "/*"))]
        self.parse()
        self.connect(cell_outputs)

    # Return the bits of one expression, most significant first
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
            return constant_bits(token), i + 1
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
                    self.instances[f"assign:{target}"] = ("assign", {"A": [source], "X": [target]})
                i += 1
            else:
                cell = token
                i += 1
                if tokens[i] == "#":
                    depth = 0
                    i += 1
                    while True:
                        depth += tokens[i] == "("
                        depth -= tokens[i] == ")"
                        i += 1
                        if depth == 0:
                            break
                name = tokens[i][1:] if tokens[i].startswith("\\") else tokens[i]
                i += 2
                pins = {}
                while tokens[i] != ")":
                    if tokens[i] == ",":
                        i += 1
                        continue
                    if tokens[i] != ".":
                        raise SystemExit(f"Scan chains: FAIL (positional connection on {name})")
                    pin = tokens[i + 1]
                    bits, i = self.expression(i + 3)
                    pins[pin] = bits
                    i += 1
                self.instances[name] = (cell, pins)
                i += 2

    def connect(self, cell_outputs):
        for name, (cell, pins) in self.instances.items():
            if cell not in cell_outputs:
                raise SystemExit(f"Scan chains: FAIL (no model for cell {cell} of {name})")
            outputs = cell_outputs[cell]
            for pin, bits in pins.items():
                for k, net in enumerate(bits):
                    if net.startswith("const"):
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - k}]"
                    if pin in outputs:
                        self.drivers[net].append((name, pin_bit))
                    else:
                        self.loads[net].append((name, pin_bit))
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port].append(("port", port))
            else:
                self.loads[port].append(("port", port))

    def cell(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        bits = self.instances[name][1].get(pin)
        return bits[0] if bits else None

    def first_input(self, name):
        return self.instances[name][1]["A"][0]

    def output_net(self, name):
        pins = self.instances[name][1]
        for pin in ("X", "Y"):
            if pin in pins:
                return pins[pin][0]
        return None


class Chains:
    def __init__(self, netlist):
        self.netlist = netlist
        self.errors = []
        self.notes = []
        self.clock_cache = {}

    def error(self, message):
        self.errors.append(message)
        if len(self.errors) <= 30:
            log(f"ERROR {message}")

    # Follow a net through buffers and inverters to the scan inputs that it feeds
    def scan_sinks(self, net, parity):
        netlist = self.netlist
        found = []
        seen = set()
        stack = [(net, parity)]
        while stack:
            net, parity = stack.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for name, pin in netlist.loads[net]:
                if name == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                cell = netlist.cell(name)
                if BUFFER.match(cell):
                    stack.append((netlist.output_net(name), parity))
                elif INVERTER.match(cell):
                    stack.append((netlist.output_net(name), parity ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", name, parity))
                elif LATCH.match(cell) and pin == "D":
                    found.append(("latch", name, parity))
        return found

    # Trace a clock pin back through buffers, inverters and clock gates to its port
    def clock_of(self, name, pin):
        netlist = self.netlist
        net = netlist.net(name, pin)
        if net is None:
            return {"clock": None, "inverted": 0, "branch": [], "through": "unconnected"}
        if net in self.clock_cache:
            return self.clock_cache[net]
        start = net
        inverted = 0
        gates = []
        result = None
        for _ in range(400):
            drivers = netlist.drivers.get(net)
            if not drivers:
                result = {"clock": None, "inverted": inverted, "branch": gates, "through": f"undriven net {net}"}
                break
            source, source_pin = drivers[0]
            if source == "port":
                result = {"clock": source_pin, "inverted": inverted, "branch": gates, "through": None}
                break
            cell = netlist.cell(source)
            if BUFFER.match(cell):
                net = netlist.first_input(source)
            elif INVERTER.match(cell):
                inverted ^= 1
                net = netlist.first_input(source)
            elif CLOCK_GATE.match(cell):
                gates.insert(0, source)
                net = netlist.net(source, "CLK")
            else:
                result = {"clock": None, "inverted": inverted, "branch": gates, "through": f"{cell} {source}"}
                break
        if result is None:
            result = {"clock": None, "inverted": inverted, "branch": gates, "through": "loop"}
        self.clock_cache[start] = result
        return result

    def clock_pin(self, name):
        cell = self.netlist.cell(name)
        if LATCH.match(cell):
            return "GATE_N" if "GATE_N" in self.netlist.instances[name][1] else "GATE"
        return "CLK"

    def domain(self, name):
        clock = self.clock_of(name, self.clock_pin(name))
        return (clock["clock"], clock["inverted"], tuple(clock["branch"]))

    # Find what drives a net, looking through buffers and inverters; a
    # constant is returned as its value
    def source_of(self, net):
        netlist = self.netlist
        parity = 0
        for _ in range(50):
            if net is None:
                return None
            if net.startswith("const"):
                return ("constant", str(int(net[5:]) ^ parity) if net[5:] in "01" else "x")
            drivers = netlist.drivers.get(net)
            if not drivers:
                return None
            source, pin = drivers[0]
            if source == "port":
                return ("port", pin)
            cell = netlist.cell(source)
            if BUFFER.match(cell):
                net = netlist.first_input(source)
            elif INVERTER.match(cell):
                parity ^= 1
                net = netlist.first_input(source)
            elif TIE.match(cell):
                return ("constant", str(int(cell == "sg13g2_tiehi") ^ parity))
            else:
                return ("cell", source)
        return None

    # Look back from a net through logic for a reset pin, and collect the
    # clocks of the registers where the search stops
    def reset_cone(self, net):
        netlist = self.netlist
        seen = set()
        clocks = set()
        reaches_port = False
        stack = [net]
        while stack and len(seen) < 2000:
            net = stack.pop()
            if net in seen or net is None or net.startswith("const"):
                continue
            seen.add(net)
            for source, pin in netlist.drivers.get(net, []):
                if source == "port":
                    reaches_port = reaches_port or pin in RESET_PORTS
                    continue
                cell = netlist.cell(source)
                if FLOP.match(cell) or LATCH.match(cell):
                    clocks.add(self.domain(source)[0])
                    continue
                if cell.startswith("RM_"):
                    continue
                for input_pin, bits in netlist.instances[source][1].items():
                    if input_pin not in ("X", "Y"):
                        stack.extend(bits)
        return reaches_port, clocks

    # A first synchronizer stage samples another clock's register, or is a
    # reset synchronizer's stage: it loads a one behind a reset that comes
    # from a reset pin and from no register of its own clock
    def synchronizer_first_stage(self, name):
        netlist = self.netlist
        source = self.source_of(netlist.net(name, "D"))
        if source is None:
            return False
        kind, source_name = source
        if kind == "cell":
            cell = netlist.cell(source_name)
            if not (FLOP.match(cell) or LATCH.match(cell)):
                return False
            return self.domain(source_name)[0] != self.domain(name)[0]
        if kind == "constant" and source_name == "1":
            reaches_port, clocks = self.reset_cone(netlist.net(name, "RESET_B"))
            return reaches_port and self.domain(name)[0] not in clocks
        return False

    def walk(self, chain):
        netlist = self.netlist
        scan_in = f"scan_in[{chain}]"
        if netlist.ports.get(scan_in) != "input":
            self.error(f"chain {chain}: no input port {scan_in}")
            return None
        elements = []
        visited = set()
        net_sinks = self.scan_sinks(scan_in, 0)
        while True:
            if len(net_sinks) != 1:
                flops = sum(1 for element in elements if element["kind"] == "flop")
                where = f"after flop {flops} ({elements[-1]['instance']})" if elements else f"at {scan_in}"
                if not net_sinks:
                    self.error(f"chain {chain}: broken {where}, which feeds no scan input")
                else:
                    names = ", ".join(sink[1] for sink in net_sinks[:4])
                    self.error(f"chain {chain}: fork {where} into {names}")
                return {"chain": chain, "scan_in": scan_in, "scan_out": None, "elements": elements}
            kind, name, parity = net_sinks[0]
            if kind == "port":
                return {"chain": chain, "scan_in": scan_in, "scan_out": name, "scan_out_inverted": parity,
                        "elements": elements}
            if name in visited:
                self.error(f"chain {chain}: loop at {name}")
                return {"chain": chain, "scan_in": scan_in, "scan_out": None, "elements": elements}
            visited.add(name)
            clock = self.clock_of(name, self.clock_pin(name))
            elements.append({
                "instance": name,
                "cell": netlist.cell(name),
                "kind": "flop" if kind == "flop" else "lockup",
                "clock": clock["clock"],
                "clock_inverted": clock["inverted"],
                "branch": clock["branch"][-1] if clock["branch"] else "root",
                "inverted": parity,
            })
            if clock["clock"] is None:
                self.error(f"chain {chain}: no clock port found for {name} (stops at {clock['through']})")
            net_sinks = self.scan_sinks(netlist.net(name, "Q"), 0)
            if "Q_N" in netlist.instances[name][1]:
                net_sinks += self.scan_sinks(netlist.net(name, "Q_N"), 1)


def label(domain):
    clock, inverted, branch = domain
    text = ("~" if inverted else "") + str(clock)
    return text + ("/" + branch[-1] if branch else "")


def check_lockups(checker, chain):
    netlist = checker.netlist
    previous = None
    latches = []
    lockups = 0
    for position, element in enumerate(chain["elements"]):
        name = element["instance"]
        if element["kind"] == "lockup":
            latches.append(name)
            lockups += 1
            reset = checker.source_of(netlist.net(name, "RESET_B"))
            if "RESET_B" in netlist.instances[name][1] and reset != ("constant", "1"):
                checker.error(f"chain {chain['chain']}: lockup latch {name} has its reset on {reset}, not tied high")
            continue
        domain = checker.domain(name)
        if previous is not None:
            previous_name, previous_domain = previous
            if domain != previous_domain:
                good = False
                for latch in latches:
                    clock = checker.clock_of(latch, checker.clock_pin(latch))
                    latch_domain = (clock["clock"], clock["inverted"], tuple(clock["branch"]))
                    active_low = checker.clock_pin(latch) == "GATE_N"
                    opens_on_low = active_low != bool(latch_domain[1] != previous_domain[1])
                    if latch_domain[0] == previous_domain[0] and latch_domain[2] == previous_domain[2] and opens_on_low:
                        good = True
                if not good:
                    what = f"latches {', '.join(latches)} on the wrong clock" if latches else "no lockup latch"
                    checker.error(f"chain {chain['chain']}: {label(previous_domain)} to {label(domain)} "
                                  f"between {previous_name} and {name} (position {position}) has {what}")
            elif latches:
                checker.notes.append(f"chain {chain['chain']}: lockup latch {', '.join(latches)} "
                                     f"inside one branch {label(domain)}")
        previous = (name, domain)
        latches = []
    return lockups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--balance", type=int, default=2)
    parser.add_argument("--scan-clocks", default="clk ring_clk")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref"))
    arguments = parser.parse_args()
    started = time.time()
    scan_clocks = arguments.scan_clocks.split()

    # Read the netlist
    if not os.path.isfile(arguments.netlist):
        print(f"Scan chains: FAIL (no netlist {arguments.netlist})")
        return 1
    log(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, read_cell_outputs(arguments.kit))
    log(f"{len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    checker = Chains(netlist)

    # Walk every chain from its scan input
    chains = []
    for chain in range(arguments.chains):
        result = checker.walk(chain)
        if result is None:
            continue
        result["length"] = sum(1 for element in result["elements"] if element["kind"] == "flop")
        result["lockups"] = check_lockups(checker, result)
        if result["scan_out"] is not None and result["scan_out"] != f"scan_out[{chain}]":
            checker.error(f"chain {chain}: ends at {result['scan_out']}, not scan_out[{chain}]")
        branches = []
        for element in result["elements"]:
            if element["kind"] == "flop":
                text = element["clock"] + ("" if element["branch"] == "root" else "/" + element["branch"])
                if not branches or branches[-1] != text:
                    branches.append(text)
        log(f"chain {chain} {result['scan_in']} to {result['scan_out']}: {result['length']} flops, "
            f"{result['lockups']} lockup latches, {' > '.join(branches)}")
        chains.append(result)

    # Check the lengths
    lengths = [chain["length"] for chain in chains]
    if len(chains) == arguments.chains and lengths:
        spread = max(lengths) - min(lengths)
        log(f"lengths {min(lengths)} to {max(lengths)}, spread {spread}")
        if spread > arguments.balance:
            checker.error(f"chain lengths differ by {spread} flops, more than {arguments.balance}")

    # Check that the chains hold every scan flop and no TAP flop
    on_chain = {element["instance"] for chain in chains for element in chain["elements"]}
    left_out = defaultdict(int)
    unchained = []
    for name, (cell, pins) in netlist.instances.items():
        if not (FLOP.match(cell) or LATCH.match(cell)):
            continue
        clock = checker.clock_of(name, checker.clock_pin(name))["clock"]
        if name in on_chain:
            if clock not in scan_clocks:
                checker.error(f"{name} on {clock} is in a chain")
            continue
        left_out[clock] += 1
        if SCAN_FLOP.match(cell) or clock in scan_clocks:
            unchained.append(name)
    log("flops left out: " + (", ".join(f"{count} on {clock}" for clock, count in sorted(left_out.items(), key=str)) or "none"))
    if unchained:
        checker.error(f"{len(unchained)} registers that belong in a chain are in none, "
                      f"among them {', '.join(sorted(unchained)[:3])}")

    # Check the scan enable of every chain flop
    for name in on_chain:
        if SCAN_FLOP.match(netlist.cell(name)):
            source = checker.source_of(netlist.net(name, "SCE"))
            if source != ("port", "scan_en"):
                checker.error(f"{name} takes its scan enable from {source}")

    # Check the chain ends
    stages = sum(1 for name in on_chain if SCAN_FLOP.match(netlist.cell(name)) and checker.synchronizer_first_stage(name))
    log(f"{stages} synchronizer first stages are in the chains")
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        if flops and checker.synchronizer_first_stage(flops[-1]["instance"]):
            checker.error(f"chain {chain['chain']} ends on the synchronizer first stage {flops[-1]['instance']}")
        elif flops:
            log(f"chain {chain['chain']} ends on {flops[-1]['instance']}")
        for element in chain["elements"]:
            element["synchronizer"] = element["kind"] == "flop" and checker.synchronizer_first_stage(element["instance"])

    for note in checker.notes:
        log(f"note {note}")

    # Write the hand-off file
    keys = ("chain", "scan_in", "scan_out", "scan_out_inverted", "length", "lockups", "elements")
    chains = [{key: chain[key] for key in keys if key in chain} for chain in chains]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        json.dump({"netlist": os.path.abspath(arguments.netlist), "chains": chains}, handle, indent=1)
    log(f"wrote {arguments.output} in {time.time() - started:.1f} s")

    flops = sum(lengths)
    lockups = sum(chain["lockups"] for chain in chains)
    if checker.errors:
        print(f"Scan chains: FAIL ({len(checker.errors)} violations in {arguments.netlist})")
        return 1
    print(f"Scan chains: PASS ({len(chains)} chains, {flops} flops, {lockups} lockup latches)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
