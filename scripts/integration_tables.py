#!/usr/bin/env python3
# Integration tables from the hand-off views

import argparse
import json
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import DESIGN, MODES, read_lef, sdc_commands  # noqa: E402

# The block that the tables describe; the speed grade keeps the top of hogfish
BLOCK = os.environ.get("BLOCK", DESIGN)

EFFECTS = {
    "IDCODE": "Selected after Test-Logic-Reset.",
    "SCAN_MODE": "Sets ``test_mode`` while current. The core hold follows.",
    "MBIST_RUN": "Starts MBIST at Update-IR.",
    "MBIST_STATUS": "Reads done [0], fail [1] and the fail bit of each macro [11:2].",
    "BYPASS": "None. Every unlisted code selects it too.",
}


def table(header, rows):
    widths = [max(len(str(row[k])) for row in [header, *rows]) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def rtl_ports(top_rtl):
    text = open(top_rtl).read()
    header = text[text.index(f"module {DESIGN}"):text.index(");")]
    ports = []
    for kind, span, name in re.findall(r"\b(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", header):
        ports.append((name, kind, span))
    return ports


def edge_of(shape, size):
    _, left, bottom, right, top = shape
    for edge, touches in (("west", left <= 0), ("east", right >= size[0]), ("south", bottom <= 0), ("north", top >= size[1])):
        if touches:
            return edge
    return "inside"


def pin_map(lef):
    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3, "inside": 4}
    sizes = set()
    depths = set()
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            layer, left, bottom, right, top = shape
            edge = edge_of(shape, lef["size"])
            across, deep = (right - left, top - bottom) if edge in ("north", "south") else (top - bottom, right - left)
            sizes.add(f"{across:g}")
            depths.add(f"{deep:g}")
            rows.append((order[edge], (left + right) / 2 if edge in ("north", "south") else (bottom + top) / 2,
                         f"``{name}``", pin["direction"].lower(), edge, layer, f"{(left + right) / 2:.3f}", f"{(bottom + top) / 2:.3f}"))
    rows.sort()
    lines = [f"Each signal pin is {' or '.join(sorted(sizes))} um wide along its edge and reaches {' or '.join(sorted(depths))} um "
             "into the block. Positions are the centre of the pin from the lower left corner of the block."]
    return lines + [""] + table(("Pin", "Dir", "Edge", "Layer", "x (um)", "y (um)"), [row[2:] for row in rows])


def power_taps(lef):
    rows = []
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        for layer, left, bottom, right, top in sorted(pin["shapes"], key=lambda shape: (-shape[2], shape[1])):
            rows.append((f"``{name}``", layer, f"{(left + right) / 2:.2f}", f"{(bottom + top) / 2:.2f}",
                         f"{right - left:.2f} x {top - bottom:.2f}"))
    return table(("Rail", "Layer", "x (um)", "y (um)", "Size (um)"), rows)


# Describe what one mode's SDC puts on each port bit
def mode_constraints(path):
    cells = {}
    periods = {}
    for line in sdc_commands(path):
        clock = re.match(r"create_clock -name (\w+) -period ([\d.]+).*get_ports \{(\w+)\}", line)
        if clock:
            periods[clock.group(1)] = float(clock.group(2))
            cells.setdefault(clock.group(3), []).append(f"clock {float(clock.group(2)):g} ns")
            continue
        delay = re.match(r"set_(input|output)_delay ([\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max).*get_ports \{([^}]+)\}", line)
        if delay:
            cells.setdefault(delay.group(5), []).append((delay.group(3), delay.group(4), float(delay.group(2))))
            continue
        bound = re.match(r"set_max_delay.*?-from (.*?) ([\d.]+)$", line)
        if bound and "get_ports" in bound.group(1):
            for port in re.findall(r"get_ports \{([^}]+)\}", bound.group(1)):
                cells.setdefault(port, []).append(f"async, max {float(bound.group(2)):g} ns")
            continue
        case = re.match(r"set_case_analysis (\d) \[get_ports \{([^}]+)\}\]", line)
        if case:
            cells.setdefault(case.group(2), []).append(f"held at {case.group(1)}")
    text = {}
    for port, entries in cells.items():
        words = [entry for entry in entries if isinstance(entry, str)]
        delays = {}
        for clock, bound, value in (entry for entry in entries if not isinstance(entry, str)):
            delays.setdefault(clock, {})[bound] = value
        for clock, bounds in sorted(delays.items()):
            words.append(f"{bounds.get('max', 0):g} / {bounds.get('min', 0):g} ({clock})")
        text[port] = ", ".join(words) or "none"
    return text


def port_budgets(views, top_rtl):
    by_mode = {mode: mode_constraints(f"{views}/{DESIGN}_{mode}.sdc") for mode in MODES}
    rows = []
    for name, kind, span in rtl_ports(top_rtl):
        if span:
            high, low = map(int, span[1:-1].split(":"))
            bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            bits = [name]
        cells = [sorted({by_mode[mode].get(bit, "none") for bit in bits}) for mode in MODES]
        if all(len(cell) == 1 for cell in cells):
            rows.append((f"``{name}{span}``", kind[:-3] if kind == "output" else kind[:2], *(cell[0] for cell in cells)))
        else:
            for bit in bits:
                rows.append((f"``{bit}``", "out" if kind == "output" else "in", *(by_mode[mode].get(bit, "none") for mode in MODES)))
    rows = [(row[0], "out" if row[1] == "out" else "in", *row[2:]) for row in rows]
    lines = ["Delays are given as max / min in ns outside the block, with the clock they count from."]
    return lines + [""] + table(("Port", "Dir", *MODES), rows)


def clock_tables(views):
    branches = {}
    clocks = []
    for corner in ("slow", "fast"):
        for line in open(f"{views}/clock_branches_{corner}.txt"):
            words = line.split()
            if len(words) == 7 and words[1] in ("register", "macro") and re.match(r"[\d.]+$", words[3]):
                branches.setdefault((words[0], words[1]), {})[corner] = words[2:]
            match = re.match(r"Clock: (\w+) registers ([\d.]+) to ([\d.]+) ns, skew ([\d.]+) ns at (\w+)", line)
            if match:
                clocks.append((f"``{match.group(1)}``", match.group(5), match.group(2), match.group(3), match.group(4)))
    clocks.sort(key=lambda row: (row[0], row[1] != "slow"))
    lines = table(("Clock", "Corner", "Earliest register (ns)", "Latest register (ns)", "Skew (ns)"), clocks)
    rows = []
    for (branch, sinks), corners in branches.items():
        slow = corners.get("slow", ["", "", "", "", ""])
        fast = corners.get("fast", ["", "", "", "", ""])
        rows.append((branch, sinks, slow[0], slow[2], slow[4], fast[2], fast[4]))
    lines += ["", "Each clock branch, by the kind of sink, with the mean insertion delay and the spread between its first and last sink:", ""]
    return lines + table(("Branch", "Sinks", "Count", "Mean slow (ns)", "Spread slow (ns)", "Mean fast (ns)", "Spread fast (ns)"), rows)


# Read VERSION and IDCODE as the top sets them on the engine, or as the package gives them
def identity_values(top_rtl, rtl):
    package = open(f"{rtl}/hogfish_pkg.sv").read()
    top = open(top_rtl).read()
    values = {}
    for name in ("VERSION", "IDCODE"):
        override = re.search(rf"\.{name}\s*\(\s*32'h([0-9A-Fa-f_]+)\s*\)", top)
        value = override or re.search(rf"localparam logic \[31:0\] {name} = 32'h([0-9A-Fa-f_]+);", package)
        values[name] = value.group(1)
    return values


def tap_instructions(top_rtl, rtl):
    package = open(f"{rtl}/hogfish_pkg.sv").read()
    tap = open(f"{rtl}/hogfish_tap.sv").read()
    codes = re.findall(r"localparam logic \[3:0\] IR_(\w+) = 4'b([01]{4});", package)
    idcode = identity_values(top_rtl, rtl)["IDCODE"]
    shift = tap[tap.index("SHIFT_DR) begin"):]
    shift = shift[:shift.index("endcase")]
    capture_ir = re.search(r"CAPTURE_IR\) begin\s*ir_next = 4'b([01]{4})", tap).group(1)
    rows = []
    for name, code in codes:
        if name not in EFFECTS:
            raise SystemExit(f"Integration tables: instruction {name} has no effect described")
        match = re.search(rf"IR_{name}: dr_next = \{{[^}}]*dr_shift\[(\d+):1\]", shift)
        length = int(match.group(1)) + 1 if match else 1
        captured = f"32'h{idcode}" if name == "IDCODE" else ("status" if match else "0")
        rows.append((code, f"``{name}``", length, captured, EFFECTS[name]))
    lines = [f"The instruction register is 4 bits wide and captures 4'b{capture_ir}. Data registers shift least "
             "significant bit first."]
    return lines + [""] + table(("Code", "Instruction", "DR bits", "Captures", "Effect"), rows)


def identity(top_rtl, rtl):
    package = open(f"{rtl}/hogfish_pkg.sv").read()
    values = identity_values(top_rtl, rtl)
    version = int(values["VERSION"].replace("_", ""), 16)
    idcode = int(values["IDCODE"].replace("_", ""), 16)
    address = re.search(r"localparam logic \[15:0\] REG_VERSION = 16'h([0-9A-Fa-f]+);", package).group(1)
    rows = [("``VERSION``", f"ring, 0x{address}", f"32'h{values['VERSION']}",
             f"16'h{version >> 16:04X}, {(version >> 8) & 0xFF or 44} groups, revision {version & 0xFF}"),
            ("``IDCODE``", "TAP, 0001", f"32'h{values['IDCODE']}",
             f"version {idcode >> 28}, part number {(idcode >> 12) & 0xFFFF:04X}, manufacturer {(idcode >> 1) & 0x7FF}")]
    return table(("Register", "Read through", "Value", "Fields"), rows)


def scan_chains(views):
    chains = json.load(open(f"{views}/scan_chains.json"))["chains"]
    rows = []
    for chain in chains:
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        clocks = sorted({element["clock"] for element in flops})
        rows.append((chain["chain"], f"``{chain['scan_in']}``", f"``{chain['scan_out']}``", chain["length"],
                     chain["lockups"], ", ".join(clocks)))
    lengths = [chain["length"] for chain in chains]
    lines = [f"{len(chains)} chains hold {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain."]
    return lines + [""] + table(("Chain", "Scan in", "Scan out", "Flops", "Lockup latches", "Clocks"), rows)


# Count the spare cells of the netlist by cluster and kind, from their names
def spares(views):
    text = open(f"{views}/{DESIGN}.v").read()
    clusters = {}
    ties = 0
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S*spare_\S+?)\s*\(", text, re.M):
        if name.endswith("_tie"):
            ties += 1
            continue
        kind = re.sub(r"^sg13g2_(.*)_\d+$", r"\1", master)
        found = re.search(rf"spare_(\w+)_{kind}_\d+$", name)
        cluster = found.group(1) if found else "unnamed"
        clusters.setdefault(cluster, {}).setdefault(master, 0)
        clusters[cluster][master] += 1
    if not clusters:
        return ["The netlist holds no spare cells."]
    masters = sorted({master for counts in clusters.values() for master in counts})
    rows = [(cluster, sum(counts.values()), *(counts.get(master, 0) for master in masters))
            for cluster, counts in clusters.items()]
    total = sum(row[1] for row in rows)
    lines = [f"The netlist holds {total} spare cells in {len(clusters)} clusters and {ties} tie cells of theirs."]
    return lines + [""] + table(("Cluster", "Cells", *(master.removeprefix("sg13g2_") for master in masters)), rows)


def fill_density(views):
    report = json.load(open(f"{views}/fill.json"))
    rows = []
    for name, layer in report["layers"].items():
        bands = layer["after"]["bands"]
        rows.append((name, f"{100 * layer['after']['global']:.1f}",
                     *(f"{100 * bands[f'{side}_{depth}']:.1f}" for depth in ("100", "400")
                       for side in ("west", "east", "south", "north"))))
    return table(("Layer", "Die", "W 100", "E 100", "S 100", "N 100", "W 400", "E 400", "S 400", "N 400"), rows)


# Worst slacks of the views beside sign-off's, without the fill and with it
def timing_tables(timing_path, summary_path):
    try:
        views = json.load(open(timing_path))["modes"]
        signoff = json.load(open(summary_path))["modes"]
        rows = {"setup": [], "hold": []}
        for mode in MODES:
            for corner in ("slow", "typ", "fast"):
                own, fill = views[mode][corner], signoff[mode][corner]
                for check, bound in (("setup", "setup_fill_ns"), ("hold", "hold_worse_ns")):
                    rows[check].append((mode, corner, *(f"{value:.3f}" for value in (
                        own[f"{check}_ns"], own[f"{check}_platform_ns"], fill[f"signoff_{check}_ns"], fill[bound]))))
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise SystemExit(f"Integration tables: FAIL (no timing figures from {timing_path} and {summary_path}: {error!r})")
    header = ("Mode", "Corner", "Views", "Views on 0.1.3", "Sign-off", "Fill as ground")
    lines = ["Setup WNS in ns:", ""] + table(header, rows["setup"])
    lines += ["", "Hold WNS in ns:", ""] + table((*header[:-1], "Worse bound"), rows["hold"])
    return lines


EXTRA = {"identity": "identity", "scan-chains": "scan chains", "spares": "spare cells"}


def blocks(views, commit, timing=None, summary=None, top_rtl="rtl/hogfish.sv", rtl="rtl", extra=()):
    lef = read_lef(f"{views}/{DESIGN}.lef")
    named = ["pin map", "supply taps", "clock tables", "port budgets", "TAP instructions", *(EXTRA[name] for name in extra)]
    generated = {
        "source": [f"The {', '.join(named)} and fill densities below are written by "
                   f"``scripts/integration_tables.py`` from the hand-off views of the routed layout of commit {commit}. "
                   "Regenerate them after every rebuild."],
        "pin-map": pin_map(lef),
        "power-taps": power_taps(lef),
        "port-budgets": port_budgets(views, top_rtl),
        "clock-tables": clock_tables(views),
        "tap-instructions": tap_instructions(top_rtl, rtl),
        **{name: {"identity": lambda: identity(top_rtl, rtl), "scan-chains": lambda: scan_chains(views),
                  "spares": lambda: spares(views)}[name]() for name in extra},
        "fill-density": fill_density(views),
        **({"signoff-timing": timing_tables(timing, summary)} if timing and summary else {}),
    }

    # A block other than hogfish names its tables after itself, so that every
    # block's tables can stand in one document
    return {(name if BLOCK == "hogfish" else f"{BLOCK}-{name}"): lines for name, lines in generated.items()}


def owner(name):
    found = re.match(r"(hogfish\w*)-", name)
    return found.group(1) if found else "hogfish"


def render(name, lines):
    wrapped = []
    for line in lines:
        table_row = re.match(r"^\S.*\S {2,}\S", line) is not None
        wrapped += textwrap.wrap(line, 78) if line and not table_row and not line.startswith(("=", "``")) else [line]
    return [f".. begin generated {name}", "", *wrapped, "", f".. end generated {name}"]


def splice(document, generated, check):
    text = open(document).read()
    stale = []
    for name, lines in generated.items():
        pattern = re.compile(rf"^\.\. begin generated {name}\n.*?^\.\. end generated {name}$", re.S | re.M)
        found = pattern.search(text)
        if not found:
            stale.append(f"{name} (no block in {document})")
            continue
        block = "\n".join(render(name, lines))
        if found.group(0) != block and not name.endswith("source"):
            stale.append(name)
        text = text[:found.start()] + block + text[found.end():]
    for name in re.findall(r"^\.\. begin generated ([\w-]+)$", text, re.M):
        if name not in generated and owner(name) == BLOCK:
            stale.append(f"{name} (not written: give its inputs)")
    if check:
        return stale
    open(document, "w").write(text)
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("-o", "--output", help="write all tables to this file")
    parser.add_argument("--write", metavar="DOCUMENT", help="replace the generated blocks of this document")
    parser.add_argument("--check", metavar="DOCUMENT", help="fail if this document's generated blocks differ")
    parser.add_argument("--timing", help="worst slacks of the views read-back (timing.json)")
    parser.add_argument("--fill-timing", help="summary of the fill timing (summary.json)")
    parser.add_argument("--top-rtl", default="rtl/hogfish.sv", help="RTL of the block's top, for its ports and identity")
    parser.add_argument("--rtl", default="rtl", help="folder of the block's package and TAP")
    parser.add_argument("--extra", nargs="*", default=[], choices=sorted(EXTRA), help="tables beyond those of hogfish")
    arguments = parser.parse_args()

    generated = blocks(arguments.views, arguments.commit, arguments.timing, arguments.fill_timing,
                       arguments.top_rtl, arguments.rtl, arguments.extra)
    if arguments.output:
        with open(arguments.output, "w") as output:
            for name, lines in generated.items():
                output.write("\n".join(render(name, lines)) + "\n\n")
        print(f"Integration tables: wrote {arguments.output}")
    if arguments.write:
        splice(arguments.write, generated, False)
        print(f"Integration tables: updated {arguments.write}")
    if arguments.check:
        stale = splice(arguments.check, generated, True)
        if stale:
            print(f"Integration tables: FAIL ({arguments.check} differs from the views in {', '.join(stale)})")
            return 1
        print(f"Integration tables: PASS ({arguments.check} matches the views)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
