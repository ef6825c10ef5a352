#!/usr/bin/env python3
# Netlist faults for the checks' own tests

import argparse
import json
import os
import re
import sys

import scan_chains


def log(message):
    print(f"Netlist fault: {message}", flush=True)


def statement(text, name):
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s+\(", text)
    if not match:
        raise SystemExit(f"Netlist fault: FAIL (no instance {name})")
    return match.start(), text.index(");", match.start()) + 2


def pin_net(text, name, pin):
    start, end = statement(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"Netlist fault: FAIL (no pin {pin} on {name})")
    return match.group(1)


def connect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"Netlist fault: FAIL (no pin {pin} on {name})")
    return text[:start] + body + text[end:]


# Reconnect the buffer that drives a scan output
def connect_port_driver(text, port, net):
    match = re.search(r"\.X\(" + re.escape(port) + r"\)", text)
    if not match:
        raise SystemExit(f"Netlist fault: FAIL (no buffer drives {port})")
    start = text.rfind(";", 0, match.start()) + 1
    end = text.index(");", match.start()) + 2
    body, count = re.subn(r"\.A\([^()]*\)", lambda found: f".A({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"Netlist fault: FAIL (the driver of {port} is not a buffer)")
    return text[:start] + body + text[end:]


def scan_pin(element):
    return "SCD" if element["kind"] == "flop" else "D"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("case")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    chains = {chain["chain"]: chain for chain in json.load(open(arguments.chains))["chains"]}
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    netlist = None
    for line in open(arguments.case):
        words = line.split("#")[0].split()
        if not words or words[0] == "flip":
            continue

        # Feed a flop's scan input from its own output, as before stitching
        if words[0] == "break":
            flops = [element for element in chains[int(words[1])]["elements"] if element["kind"] == "flop"]
            flop = flops[int(words[2])]["instance"]
            text = connect(text, flop, "SCD", pin_net(text, flop, "Q"))
            log(f"chain {words[1]} broken at flop {words[2]}, {flop}")

        # Take the first lockup latch out and feed the element after it from the latch's input
        elif words[0] == "bypass":
            number, index = next((number, index) for number, chain in sorted(chains.items())
                                 for index, element in enumerate(chain["elements"]) if element["kind"] == "lockup")
            elements = chains[number]["elements"]
            latch = elements[index]["instance"]
            after = elements[index + 1]
            text = connect(text, after["instance"], scan_pin(after), pin_net(text, latch, "D"))
            text = connect(text, latch, "D", "1'b0")
            log(f"chain {number} lockup latch {latch} bypassed into {after['instance']}")

        # Move the first synchronizer stage found inside a chain to the chain's end
        elif words[0] == "last":
            number, index = next((number, index) for number, chain in sorted(chains.items())
                                 for index, element in enumerate(chain["elements"][:-1])
                                 if element.get("synchronizer"))
            elements = chains[number]["elements"]
            flop = elements[index]["instance"]
            after = elements[index + 1]
            text = connect(text, after["instance"], scan_pin(after), pin_net(text, flop, "SCD"))
            text = connect(text, flop, "SCD", pin_net(text, elements[-1]["instance"], "Q"))
            text = connect_port_driver(text, f"scan_out[{number}]", pin_net(text, flop, "Q"))
            log(f"chain {number} ends on {flop}")

        # Tie high the reset of the register that drives an output port
        elif words[0] == "unreset":
            if netlist is None:
                netlist = scan_chains.Netlist(arguments.netlist, scan_chains.read_cell_outputs(kit))
            checker = scan_chains.Chains(netlist)
            source = checker.source_of(words[1])
            if source is None or source[0] != "cell" or "RESET_B" not in netlist.instances[source[1]][1]:
                raise SystemExit(f"Netlist fault: FAIL ({words[1]} is not driven by a register with a reset)")
            text = connect(text, source[1], "RESET_B", "1'b1")
            log(f"{source[1]}, which drives {words[1]}, has its reset tied off")

        else:
            raise SystemExit(f"Netlist fault: FAIL (unknown edit {words[0]})")

    open(arguments.output, "w").write(text)
    log(f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
