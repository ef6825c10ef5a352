#!/usr/bin/env python3
# Macro hold taken out of a routed netlist

import argparse
import os
import sys
from collections import deque

import netlist_fault
import scan_chains

SCAN_HOLD_BUFFER = "u_tap.u_scan_core.u_buffer"
TEST_MODE_BUFFER = "u_tap.u_test_mode.u_buffer"
RESET_SYNCHRONIZERS = ("u_core_reset.", "u_bist_reset.", "u_ring_reset.")


def log(message):
    print(f"Macro hold: {message}", flush=True)


def stops(cell):
    return bool(scan_chains.FLOP.match(cell) or scan_chains.LATCH.match(cell) or scan_chains.CLOCK_GATE.match(cell)
                or cell.startswith("RM_IHPSG13_"))


# Follow a gate's outputs through logic to the pins of registers, latches, clock gates, macros and ports
def endpoints(netlist, outputs, start):
    found = set()
    seen = {start}
    queue = deque([start])
    while queue:
        name = queue.popleft()
        cell, pins = netlist.instances[name]
        for pin in outputs[cell] & set(pins):
            for net in pins[pin]:
                for load, load_pin in netlist.loads.get(net, []):
                    if load == "port" or stops(netlist.cell(load)):
                        found.add((load, load_pin))
                    elif load not in seen:
                        seen.add(load)
                        queue.append(load)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="", help="path of the engine's top inside the netlist, such as u_core.")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    prefix = arguments.prefix

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    outputs = scan_chains.read_cell_outputs(kit)
    netlist = scan_chains.Netlist(arguments.netlist, outputs)
    text = open(arguments.netlist).read()
    for buffer in (SCAN_HOLD_BUFFER, TEST_MODE_BUFFER):
        if prefix + buffer not in netlist.instances:
            raise SystemExit(f"Macro hold: FAIL (no {prefix + buffer} in {arguments.netlist})")
    scan_hold = netlist.output_net(prefix + SCAN_HOLD_BUFFER)
    test_mode = netlist.output_net(prefix + TEST_MODE_BUFFER)
    scan_core = netlist.drivers[netlist.first_input(prefix + SCAN_HOLD_BUFFER)][0][0]
    scan_core_next = netlist.net(scan_core, "D")
    log(f"scan hold on {scan_hold}, test mode on {test_mode}, scan session register {scan_core} fed by {scan_core_next}")

    # Give the scan session register an OR of its own, where synthesis shares the macro hold's gate with it.
    # Repair may put buffers or pairs of inverters between the two.
    shared = netlist.drivers[scan_core_next][0][0]
    inverted = False
    while shared != "port" and (scan_chains.BUFFER.match(netlist.cell(shared))
                                or scan_chains.INVERTER.match(netlist.cell(shared))):
        inverted ^= bool(scan_chains.INVERTER.match(netlist.cell(shared)))
        shared = netlist.drivers[netlist.first_input(shared)][0][0]
    inputs = netlist.instances[shared][1] if shared != "port" else {}
    if shared != "port" and not inverted and netlist.cell(shared).startswith("sg13g2_or2_") and \
            {inputs["A"][0], inputs["B"][0]} == {scan_hold, test_mode}:
        text = text.replace("endmodule", " sg13g2_or2_1 macro_hold_undone_session (.A(" + scan_hold + "),\n"
                            "    .B(" + test_mode + "),\n    .X(macro_hold_undone_next));\nendmodule", 1)
        text = text.replace(" wire ", " wire macro_hold_undone_next;\n wire ", 1)
        text = netlist_fault.connect(text, scan_core, "D", "macro_hold_undone_next")
        log(f"{scan_core} takes its input from a copy of {shared}")
    else:
        shared = None

    # Sort the gates that read the scan hold by what their outputs reach
    untied = 0
    for name, pin in sorted(netlist.loads[scan_hold]):
        reached = endpoints(netlist, outputs, name)
        if name == shared:
            reached.discard((scan_core, "D"))
        resets = sorted({load for load, _ in reached
                         if load.startswith(tuple(prefix + stem for stem in RESET_SYNCHRONIZERS))})
        macros = len({load for load, _ in reached if load != "port" and netlist.cell(load).startswith("RM_IHPSG13_")})
        registers = len(reached)
        if resets:
            log(f"kept {name} ({netlist.cell(name)}) pin {pin}: reaches the reset synchronizers "
                f"{', '.join(sorted({load.rsplit('.', 1)[0] for load in resets}))}")
            if macros:
                raise SystemExit(f"Macro hold: FAIL ({name} reaches both a reset synchronizer and {macros} macros)")
            continue
        if any(load == scan_core for load, _ in reached):
            raise SystemExit(f"Macro hold: FAIL ({name} reaches {scan_core} through other logic)")

        # Tie the scan hold off at this pin, as if scan mode ended at once
        text = netlist_fault.connect(text, name, pin, "1'b0")
        untied += 1
        log(f"tied off {name} ({netlist.cell(name)}) pin {pin}: reaches {macros} macros, {registers} register, "
            "latch, clock gate and macro pins")

    if untied == 0:
        raise SystemExit("Macro hold: FAIL (no gate of the macro hold reads the scan hold)")

    # Write beside the output and rename, so that a netlist shared by a link keeps its contents
    partial = arguments.output + ".partial"
    open(partial, "w").write(text)
    os.replace(partial, arguments.output)
    log(f"wrote {arguments.output} with {untied} pins tied off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
