#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict

NETS = ("VDD", "VSS")
BUCKET_UM = 20.0
TOLERANCE_UM = 0.0005
EM_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
             "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def fail(message):
    print(f"Current density: FAIL ({message})")
    sys.exit(1)


def note(message):
    print(f"Current density: {message}", flush=True)


def read_limits(name):
    with open(name) as source:
        text = re.sub(r"#[^\n]*", "", source.read())
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        average = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([-+0-9.eE]+)\s*;", body, re.M)
        if average:
            limit = float(average.group(1))
        elif "DCCURRENTDENSITY" in body:
            limit = "table"
        else:
            limit = None
        layers[layer] = (kind.group(1), limit)
    if not layers:
        fail(f"no routing or cut layers in {name}")
    return layers


class Shapes:
    def __init__(self):
        self.boxes = defaultdict(list)
        self.vias = defaultdict(list)
        self.via_count = 0

    def add(self, table, key, box, item):
        xmin, ymin, xmax, ymax = box
        for i in range(int(xmin // BUCKET_UM), int(xmax // BUCKET_UM) + 1):
            for j in range(int(ymin // BUCKET_UM), int(ymax // BUCKET_UM) + 1):
                table[(key, i, j)].append(item)

    def read(self, name):
        with open(name) as source:
            for row in csv.DictReader(source):
                box = tuple(float(row[k]) for k in ("xmin", "ymin", "xmax", "ymax"))
                if row["kind"] == "via":
                    key = (row["bottom"], row["top"])
                    self.add(self.vias, key, box, [box, int(row["cuts"]), float(row["cut_area"]), 0, self.via_count])
                    self.via_count += 1
                else:
                    self.add(self.boxes, row["layer"], box, box)

    def near(self, table, key, x, y):
        return table.get((key, int(x // BUCKET_UM), int(y // BUCKET_UM)), [])


def inside(box, x, y):
    return (box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM
            and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM)


def wire_width(shapes, layer, x0, y0, x1, y1):
    widths = []
    for box in shapes.near(shapes.boxes, layer, x0, y0):
        if inside(box, x0, y0) and inside(box, x1, y1):
            if abs(y1 - y0) < TOLERANCE_UM and abs(x1 - x0) >= TOLERANCE_UM:
                widths.append(box[3] - box[1])
            elif abs(x1 - x0) < TOLERANCE_UM and abs(y1 - y0) >= TOLERANCE_UM:
                widths.append(box[2] - box[0])
            else:
                widths.append(min(box[2] - box[0], box[3] - box[1]))

    # Shapes that overlap along the piece conduct together, so the widest one
    # is a safe width for it
    return max(widths) if widths else None


def find_via(shapes, bottom, top, x, y):
    found = [via for via in shapes.near(shapes.vias, (bottom, top), x, y) if inside(via[0], x, y)]
    if not found:
        return None

    # Of vias that overlap, the one with the least cut area is the safe choice
    return min(found, key=lambda via: via[2])


def cut_layer(layers, bottom, top):
    names = list(layers)
    if bottom in names and top in names:
        between = names[names.index(bottom) + 1:names.index(top)]
        cuts = [name for name in between if layers[name][0] == "CUT"]
        if len(cuts) == 1:
            return cuts[0]
    return None


def analyze(args):
    environment = dict(os.environ, POWER_RESULTS=args.out, POWER_RUN="workload", POWER_DB=args.database,
                       POWER_SPEF=args.spef, POWER_PARASITICS=args.parasitics, POWER_MARGIN=str(args.margin),
                       ACTIVITY_FILE=args.activity, ACTIVITY_SCOPE=args.scope)
    if "PNR_RUN" not in os.environ:
        fail("PNR_RUN names no layout tool")
    command = shlex.split(os.environ["PNR_RUN"]) + ["scripts/current_density.tcl"]
    log = os.path.join(args.out, "current_density.log")
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    for line in lines:
        if re.match(r"(Activity|Power|Grid): ", line) or re.match(r"\s*(Net|Total power|Worstcase IR drop|Maximum current)\s*:", line):
            print(f"  {line.strip()}")
    if status != 0:
        fail(f"the grid analysis ended with {status}, log {log}")
    note(f"grid analysis took {time.time() - start:.0f} s, log {log}")
    return lines


# Hold the workload's bench period to the constraints' period, which converts
# its toggles into rates
def check_period(lines, record_name):
    found = re.search(r"^Power: clock clk period ([0-9.]+) ns", "\n".join(lines), re.M)
    if not found:
        fail("no clk period in the grid analysis log")
    if not os.path.isfile(record_name):
        fail(f"no activity record {record_name}")
    with open(record_name) as source:
        simulated = json.load(source)["runs"]["workload"].get("period_ns")
    if simulated is None:
        fail(f"{record_name} gives no bench period for the workload")
    if abs(simulated - float(found.group(1))) > 0.0005:
        fail(f"the workload was simulated at a clk period of {simulated:.3f} ns, the constraints give {float(found.group(1)):.3f} ns")
    note(f"clk period {simulated:.3f} ns in the bench and the constraints")


def check_power(lines, margin):
    text = "\n".join(lines)
    granted = re.search(r"^Grid: ([0-9.]+) mW over", text, re.M)
    solved = re.findall(r"^\s*Total power\s*:\s*([-+0-9.eE]+)\s*W", text, re.M)
    pins = re.search(r"^Activity: (\d+) of (\d+) pins annotated", text, re.M)
    nets = re.search(r"^Activity: (\d+) of (\d+) nets annotated", text, re.M)
    if not granted or len(solved) != len(NETS) or not pins or not nets:
        fail("the log lacks the power, the solution of each rail or the activity counts")
    for kind, found in (("nets", nets), ("pins", pins)):
        if int(found.group(1)) < 0.95 * int(found.group(2)):
            fail(f"the workload activity covers {found.group(1)} of {found.group(2)} {kind}")
    for watts in solved:
        if abs(float(watts) * 1e3 - float(granted.group(1))) > 0.01 * float(granted.group(1)):
            fail(f"a rail was solved at {float(watts) * 1e3:.3f} mW, not the {granted.group(1)} mW set")
    note(f"rails solved at {float(granted.group(1)):.3f} mW, {margin:.2f} times the workload's power")


def compare(args, layers):
    worst = {}
    unmatched = defaultdict(int)
    pieces = 0
    table = open(os.path.join(args.out, "current_density.csv"), "w", newline="")
    writer = csv.writer(table)
    writer.writerow(["net", "layer", "x0", "y0", "x1", "y1", "current_mA", "width_um_or_cuts",
                     "density", "share_of_limit"])
    for net in NETS:
        shapes = Shapes()
        shapes.read(os.path.join(args.out, f"{net}.shapes.csv"))
        with open(os.path.join(args.out, f"{net}.em.csv")) as source:
            rows = list(csv.reader(source))
        if not rows or [cell.strip() for cell in rows[0]] != EM_HEADER:
            fail(f"{net}.em.csv does not have the expected columns")

        # Count the pieces that the analysis made of each via, so that each
        # piece is given its share of the via's cuts
        vias = []
        for row in rows[1:]:
            layer0, layer1 = row[0].strip(), row[3].strip()
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            current = abs(float(row[6])) * 1e3
            pieces += 1
            if layer0 == layer1:
                width = wire_width(shapes, layer0, x0, y0, x1, y1)
                if width is None or width <= 0:
                    unmatched[layer0] += 1
                    continue
                judge(layers, worst, unmatched, writer, net, layer0, (x0, y0, x1, y1), current, width)
                continue
            names = list(layers)
            bottom, top = sorted((layer0, layer1), key=lambda name: names.index(name) if name in names else -1)
            via = find_via(shapes, bottom, top, x0, y0)
            cut = cut_layer(layers, bottom, top)
            if via is None or cut is None or via[1] <= 0 or via[2] <= 0:
                unmatched[f"{bottom}-{top}"] += 1
                continue
            via[3] += 1
            vias.append((via, cut, (x0, y0, x1, y1), current))
        # Judge a via by the current in each cut. The technology LEF gives a
        # cut layer's limit as the kit's process specification does, in mA per
        # via, although LEF reads that keyword as mA/um2. A via split into
        # pieces that do not share its cuts evenly gives each the fewer.
        for via, cut, place, current in vias:
            cuts = max(1, via[1] // via[3])
            size = via[2] * cuts / via[1] if args.cut_limit == "area" else cuts
            judge(layers, worst, unmatched, writer, net, cut, place, current, size)
    table.close()
    return worst, unmatched, pieces


def judge(layers, worst, unmatched, writer, net, layer, place, current, size):
    limit = layers.get(layer, (None, None))[1]
    if not isinstance(limit, float) or limit <= 0:
        unmatched[f"{layer} (no limit)"] += 1
        return
    density = current / size
    share = density / limit
    writer.writerow([net, layer, *place, f"{current:.6g}", f"{size:.6g}", f"{density:.6g}", f"{share:.4f}"])
    if layer not in worst or share > worst[layer][0]:
        worst[layer] = (share, density, limit, current, size, net, place)


def main():
    parser = argparse.ArgumentParser(description="Supply current against the technology's limits")
    parser.add_argument("--database", required=True)
    parser.add_argument("--activity", required=True, help="the workload's SAIF")
    parser.add_argument("--scope", default="hogfish_tb.dut")
    parser.add_argument("--spef", default="")
    parser.add_argument("--routed", action="store_true", help="extract the database's wires when no SPEF is given")
    parser.add_argument("--limits", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--cut-limit", choices=("cut", "area"), default="cut",
                        help="read a cut layer's limit as mA per cut (the kit's process specification) or per um2 (LEF)")
    parser.add_argument("--margin", type=float, default=1.25, help="times the workload's power")
    parser.add_argument("--budget", type=float, default=70.0, help="percent of the limit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", help="the simulations' record, if not beside the activity file")
    args = parser.parse_args()
    args.parasitics = "spef" if args.spef else "extract" if args.routed else "placement"
    for name in (args.database, args.activity, args.limits):
        if not os.path.isfile(name):
            fail(f"no file {name}")
    os.makedirs(args.out, exist_ok=True)
    layers = read_limits(args.limits)
    note(f"limits from {args.limits}, {len(layers)} layers")

    # Solve both rails at the raised power
    note(f"database {args.database}, activity {args.activity}, parasitics: {args.parasitics}")
    lines = analyze(args)
    check_power(lines, args.margin)
    check_period(lines, args.record or os.path.join(os.path.dirname(args.activity), "activity.json"))

    # Measure every piece and via against its layer's limit
    worst, unmatched, pieces = compare(args, layers)
    note(f"{pieces} pieces and vias on {', '.join(NETS)}, table {os.path.join(args.out, 'current_density.csv')}")
    print(f"{'Layer':<10} {'Limit':>12} {'Worst':>12} {'Share':>7}  {'Current':>10}  Net  Place (um)")
    for layer in layers:
        if layer not in worst:
            continue
        share, density, limit, current, size, net, place = worst[layer]
        unit = "mA/um" if layers[layer][0] == "ROUTING" else "mA/um2" if args.cut_limit == "area" else "mA/cut"
        print(f"{layer:<10} {limit:>6.3g} {unit:<6} {density:>12.4g} {share * 100:>6.1f}%  {current:>7.3f} mA  {net:<4} "
              f"{place[0]:.2f},{place[1]:.2f}")
    if unmatched:
        fail("pieces not measured: " + ", ".join(f"{key} {count}" for key, count in sorted(unmatched.items())))
    if not worst:
        fail("no piece was measured")
    layer, (share, *_) = max(worst.items(), key=lambda item: item[1][0])
    verdict = "PASS" if share * 100 <= args.budget else "FAIL"
    print(f"Current density: {verdict} (worst {share * 100:.1f}% of the limit on {layer} at {args.margin:.2f} times"
          f" the workload's power, budget {args.budget:.0f}%)")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
