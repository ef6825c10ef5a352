#!/usr/bin/env python3
# Spare cells of a layout against their plan

import argparse
import math
import os
import re
import statistics
import subprocess
import sys

PLAN_DUMP = '''source [lindex $argv 0]
puts "prefix $spare_prefix"
puts "reach $spare_reach"
foreach {cell count} $spare_unit { puts "unit $cell $count" }
foreach {name centre units reason} $spare_clusters { puts "cluster $name $units [join $centre { }]" }
'''


def log(message):
    print(f"Spare check: {message}", flush=True)


# Read the plan through Tcl, which is the language it is written in
def read_plan(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=PLAN_DUMP, capture_output=True, text=True)
    if result.returncode != 0:
        raise ValueError(f"cannot read the plan {path}: {result.stderr.strip()}")
    plan = {"unit": [], "clusters": []}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[0] == "prefix":
            plan["prefix"] = words[1]
        elif words[0] == "reach":
            plan["reach"] = float(words[1])
        elif words[0] == "unit":
            plan["unit"].append((words[1], int(words[2])))
        elif words[0] == "cluster":
            plan["clusters"].append((words[1], float(words[2])))
    return plan


# Sizes, classes and pin directions of the cells
def read_lef(paths):
    cells = {}
    name = None
    pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                cells[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                cells[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                cells[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                cells[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


# Components with their places, and the pins of every net
def read_def(path):
    units = 1000.0
    components = {}
    pin_nets = {}
    net_pins = {}
    section = None
    current = None
    collecting = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
    place = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) > 3:
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "NETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "components":
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            found = component.match(pending)
            pending = ""
            if not found:
                continue
            name, cell, rest = found.groups()
            placed = place.search(rest)
            components[name] = {
                "cell": cell,
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / units if placed else None,
                "y": int(placed.group(3)) / units if placed else None,
            }
        elif section == "nets":
            if words[0] == "-":
                current = words[1]
                net_pins[current] = []
                collecting = True
                text = line.split(None, 2)[2] if len(words) > 2 else ""
            elif collecting:
                text = line
            else:
                continue
            head = re.split(r"(?:^|\s)\+\s|;", text)[0]
            for inst, pin in connection.findall(head):
                if inst == "PIN":
                    continue
                net_pins[current].append((inst, pin))
                pin_nets[(inst, pin)] = current
            if head != text:
                collecting = False
    return components, pin_nets, net_pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--each", action="store_true", help="also give the coverage without each cluster in turn")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.plan] + arguments.lef:
        if not os.path.isfile(path):
            print(f"Spare check: FAIL (no file {path})")
            return 1
    try:
        plan = read_plan(arguments.plan)
    except ValueError as error:
        print(f"Spare check: FAIL ({error})")
        return 1
    cells = read_lef(arguments.lef)
    log(f"reading {arguments.def_file}")
    components, pin_nets, net_pins = read_def(arguments.def_file)
    prefix = plan["prefix"]
    faults = []

    def centre(name):
        item = components[name]
        width, height = cells.get(item["cell"], {"size": (0.0, 0.0)})["size"]
        return item["x"] + width / 2, item["y"] + height / 2

    # Every spare of the plan, of its cell, placed, with its own tie cell
    expected = set()
    clusters = {}
    for cluster, units in plan["clusters"]:
        clusters[cluster] = []
        for cell, count in plan["unit"]:
            kind = re.sub(r"^sg13g2_(.*)_\d+$", r"\1", cell)
            for n in range(int(math.floor(count * units + 0.5))):
                name = f"{prefix}{cluster}_{kind}_{n}"
                expected.update((name, name + "_tie"))
                if name not in components:
                    faults.append(f"{name} is missing")
                    continue
                if components[name]["cell"] != cell:
                    faults.append(f"{name} is a {components[name]['cell']}, not a {cell}")
                    continue
                if name + "_tie" not in components or components[name + "_tie"]["cell"] != "sg13g2_tielo":
                    faults.append(f"{name} has no tie cell {name}_tie")
                    continue
                if components[name]["status"] == "UNPLACED" or components[name + "_tie"]["status"] == "UNPLACED":
                    faults.append(f"{name} or its tie cell is not placed")
                    continue
                clusters[cluster].append(name)
    for name in sorted(set(components) - expected):
        if name.startswith(prefix):
            faults.append(f"{name} is not in the plan")

    # Every input on the spare's own tie net, which holds nothing else, and every output open
    for names in clusters.values():
        for name in names:
            tie_net = pin_nets.get((name + "_tie", "L_LO"))
            if tie_net is None:
                faults.append(f"the tie cell of {name} drives nothing")
                continue
            pins = cells[components[name]["cell"]]["pins"]
            for pin, info in sorted(pins.items()):
                if info["use"] in ("POWER", "GROUND"):
                    continue
                net = pin_nets.get((name, pin))
                if info["direction"] == "INPUT" and net != tie_net:
                    faults.append(f"input {pin} of {name} is on {net or 'no net'}, not on its own tie net {tie_net}")
                elif info["direction"] == "OUTPUT" and net is not None:
                    faults.append(f"output {pin} of {name} is connected to {net}")
            others = [f"{inst}/{pin}" for inst, pin in net_pins[tie_net] if inst not in (name, name + "_tie")]
            if others:
                faults.append(f"the tie net {tie_net} of {name} also reaches {', '.join(others[:3])}")

    # Each cluster's centre as built, and how far the legalizer spread it
    centres = {}
    for cluster, names in clusters.items():
        if not names:
            continue
        points = [centre(name) for name in names]
        x = statistics.median(point[0] for point in points)
        y = statistics.median(point[1] for point in points)
        centres[cluster] = (x, y)
        spread = max(math.hypot(px - x, py - y) for px, py in points)
        tie = max(math.hypot(centre(name)[0] - centre(name + "_tie")[0], centre(name)[1] - centre(name + "_tie")[1]) for name in names)
        log(f"{cluster:9} centre {x:7.1f} {y:7.1f} um, {len(names)} spares, spread {spread:.0f} um, "
            f"each tie cell within {tie:.1f} um of its spare")

    # Every logic cell within reach of a cluster centre
    logic = [name for name, item in components.items()
             if name not in expected and item["x"] is not None and cells.get(item["cell"], {}).get("class") == "CORE"
             and not item["cell"].startswith("sg13g2_tie")]
    if not centres:
        faults.append("no cluster was built")
    elif not logic:
        faults.append("the layout has no logic cells")
    else:
        # Keep the two nearest clusters of each cell, so that each can be left out in turn
        nearest = []
        for name in logic:
            px, py = centre(name)
            straight = sorted((math.hypot(px - x, py - y), cluster) for cluster, (x, y) in centres.items())[:2]
            along = sorted((abs(px - x) + abs(py - y), cluster) for cluster, (x, y) in centres.items())[:2]
            nearest.append((name, straight, along))

        def coverage(without=None):
            worst = (0.0, None)
            near = 0
            for name, straight, along in nearest:
                distance = next((d for d, cluster in straight if cluster != without), math.inf)
                near += next((d for d, cluster in along if cluster != without), math.inf) <= 300.0
                worst = max(worst, (distance, name))
            return worst, 100.0 * near / len(nearest)

        worst, share = coverage()
        log(f"{len(logic)} logic cells, the furthest {worst[0]:.0f} um from a cluster centre ({worst[1]}), "
            f"{share:.1f}% within 300 um along rows and columns")
        if worst[0] > plan["reach"]:
            faults.append(f"{worst[1]} lies {worst[0]:.0f} um from the nearest cluster centre, over the reach of {plan['reach']:.0f} um")
        if arguments.each and len(centres) > 1:
            for cluster in centres:
                left, left_share = coverage(cluster)
                log(f"without {cluster:9} the furthest {left[0]:.0f} um ({left[1]}), {left_share:.1f}% within 300 um")

    for fault in faults:
        log(f"ERROR {fault}")
    spares = sum(len(names) for names in clusters.values())
    if faults:
        print(f"Spare check: FAIL ({len(faults)} faults in {arguments.def_file})")
        return 1
    print(f"Spare check: PASS ({spares} spares in {len(centres)} clusters, each with its own tie cell)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
