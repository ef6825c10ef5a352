#!/usr/bin/env python3
# Idle power ratio

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

RUNS = ("idle", "workload")
WINDOW_SLACK_NS = 10.0
MIN_SHARE = 0.95


def fail(message):
    print(f"Power ratio: FAIL ({message})")
    sys.exit(1)


def note(message):
    print(f"Power ratio: {message}", flush=True)


def bench_files(design, netlist, copies):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    macros = os.environ["MACROS"].split()
    models = [
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ] + [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in macros]

    # The bench imports the RTL packages, which the netlist no longer holds
    packages = []
    for name in design["files"]:
        with open(name) as source:
            if re.search(r"^\s*package\s+\w+\s*;", source.read(), re.M):
                packages.append(name)

    # Copy the bench and the packages, so that both runs of a test compile the same sources
    bench = design["bench"]
    folders = [os.path.join(copies, folder) for folder in bench["inc"]]
    for folder in bench["inc"]:
        shutil.copytree(folder, os.path.join(copies, folder), dirs_exist_ok=True)
    sources = []
    for name in packages + bench["files"]:
        os.makedirs(os.path.dirname(os.path.join(copies, name)), exist_ok=True)
        shutil.copyfile(name, os.path.join(copies, name))
        sources.append(os.path.join(copies, name))
    # Pick the block under test and its constants as the bench's own runs do
    defines = []
    for table in (design, bench):
        given = table.get("defines") or {}
        for name, value in (given.items() if isinstance(given, dict) else [(entry, None) for entry in given]):
            defines.append(f"+define+{name}" if value is None else f"+define+{name}={value}")
    return ["+define+FUNCTIONAL"] + defines + models + [netlist] + [f"+incdir+{folder}" for folder in folders] + sources


def start_runs(commands):
    processes = []
    for command, environment in commands:
        processes.append(subprocess.Popen(command, env=environment))
    return [process.wait() for process in processes]


def read_log(name):
    with open(name, errors="replace") as log:
        return log.read().splitlines()


def figure(lines, name):
    for line in lines:
        match = re.match(rf"FIGURE {name} (\d+)\s*$", line)
        if match:
            return int(match.group(1))
    return None


def bench_period(lines):
    for line in lines:
        match = re.search(r"clk period ([0-9.]+) ns", line)
        if match:
            return float(match.group(1))
    return None


# Hold the period that the bench ran at to the period of the constraints that
# convert its toggles into rates; activity taken at another clock gives power
# at that clock
def check_period(run, record_run, lines):
    period = next((float(m.group(1)) for m in (re.match(r"Power: clock clk period ([0-9.]+) ns", l) for l in lines) if m), None)
    if period is None:
        fail(f"no clk period in the {run} power log")
    simulated = record_run.get("period_ns")
    if simulated is None:
        fail(f"the {run} activity record gives no bench period")
    if abs(simulated - period) > 0.0005:
        fail(f"the {run} activity was simulated at a clk period of {simulated:.3f} ns, the constraints give {period:.3f} ns")
    return period


def saif_window(name):
    with open(name) as saif:
        head = saif.read(4096)
    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", head)
    duration = re.search(r"\(DURATION\s+(\d+)\)", head)
    if not scale or not duration:
        return None
    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[scale.group(2)]
    return int(duration.group(1)) * int(scale.group(1)) * unit


def simulate(args):
    with open(args.design) as source:
        design = json.load(source)
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    os.makedirs(args.out, exist_ok=True)
    runner = shlex.split(os.environ.get("ACTIVITY_RUN", "bash tools/activity.sh"))
    top = design["bench"]["top"]
    scope = f"{top}.dut"

    # Write the file list of the bench on the netlist
    file_list = os.path.join(args.out, "bench.f")
    copies = os.path.join(args.out, "sources")
    shutil.rmtree(copies, ignore_errors=True)
    with open(file_list, "w") as out:
        out.write("\n".join(bench_files(design, args.netlist, copies)) + "\n")
    note(f"bench {top} on {args.netlist}")

    # Run each test whole for its verdict and window, two at a time
    environment = dict(os.environ, SIM_THREADS=str(args.threads // len(RUNS)))
    for name in ("ACTIVITY_FILE", "ACTIVITY_SCOPE", "ACTIVITY_FROM_NS", "ACTIVITY_TO_NS"):
        environment.pop(name, None)
    plusargs = [f"+period_ns={args.period_ns}"] if args.period_ns else []
    note(f"bench clock period {args.period_ns or 'as the bench sets it'}{' ns' if args.period_ns else ''}")
    commands = []
    for run in RUNS:
        log = os.path.join(args.out, f"{run}.log")
        commands.append((runner + [log, top, file_list, f"+test={run}"] + plusargs, environment))
    start = time.time()
    start_runs(commands)

    record = {"netlist": args.netlist, "scope": scope, "runs": {}}
    for run in RUNS:
        log = os.path.join(args.out, f"{run}.log")
        lines = read_log(log)
        verdict = "PASS" if "BENCH PASS" in lines and not any(l.startswith("BENCH FAIL") for l in lines) else "FAIL"
        begin = figure(lines, f"{run}_start_ns")
        end = figure(lines, f"{run}_end_ns")
        period = bench_period(lines)
        note(f"{run}: bench {verdict} on the netlist at a clk period of {period} ns, window {begin} to {end} ns, log {log}")
        record["runs"][run] = {"bench": verdict, "from_ns": begin, "to_ns": end, "log": log, "period_ns": period}
        if period is None:
            fail(f"the {run} run printed no clk period")
        if begin is None or end is None or end <= begin:
            fail(f"the {run} run printed no window (FIGURE {run}_start_ns and {run}_end_ns)")

    # Run each test again up to its window end, counting toggles from its start
    commands = []
    for run in RUNS:
        window = record["runs"][run]
        saif = os.path.join(args.out, f"{run}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        log = os.path.join(args.out, f"{run}_window.log")
        dump = dict(environment, ACTIVITY_FILE=saif, ACTIVITY_SCOPE=scope,
                    ACTIVITY_FROM_NS=str(window["from_ns"]), ACTIVITY_TO_NS=str(window["to_ns"]))
        commands.append((runner + [log, top, file_list, f"+test={run}"] + plusargs, dump))
        window["saif"] = saif
        window["window_log"] = log
    start_runs(commands)

    # Check that the second run reached the same window
    for run in RUNS:
        window = record["runs"][run]
        lines = read_log(window["window_log"])
        if any(line.startswith(("ERROR", "BENCH FAIL")) for line in lines):
            fail(f"the {run} window run reported an error ({window['window_log']})")
        if figure(lines, f"{run}_start_ns") != window["from_ns"]:
            fail(f"the {run} window run did not reach its window at {window['from_ns']} ns ({window['window_log']})")
        if not os.path.isfile(window["saif"]):
            fail(f"the {run} window run wrote no activity file")
        length = saif_window(window["saif"])
        expected = window["to_ns"] - window["from_ns"]
        if length is None or abs(length - expected) > WINDOW_SLACK_NS:
            fail(f"{window['saif']} covers {length} ns, not the {expected} ns window")
        note(f"{run}: activity of {length / 1000.0:.1f} us in {window['saif']}")

    with open(os.path.join(args.out, "activity.json"), "w") as out:
        json.dump(record, out, indent=2)
    note(f"simulations took {time.time() - start:.0f} s")


def power(args, run, saif, scope):
    results = args.out
    log = os.path.join(results, f"{run}_power.log")
    if args.spef:
        parasitics = "spef"
    elif args.routed:
        parasitics = "extract"
    else:
        parasitics = "placement"
    environment = dict(os.environ, POWER_RESULTS=results, POWER_RUN=run, POWER_DB=args.database,
                       POWER_SPEF=args.spef or "", POWER_PARASITICS=parasitics,
                       ACTIVITY_FILE=saif, ACTIVITY_SCOPE=scope)
    if "PNR_RUN" not in os.environ:
        fail("PNR_RUN names no layout tool")
    command = shlex.split(os.environ["PNR_RUN"]) + ["scripts/power_ratio.tcl"]
    with open(log, "w") as out:
        status = subprocess.run(command, env=environment, stdout=out, stderr=subprocess.STDOUT).returncode
    lines = read_log(log)
    for line in lines:
        if re.match(r"(Activity|Branch|Power): ", line):
            print(f"  {run}: {line}")
    if status != 0:
        fail(f"power analysis of {run} ended with {status}, log {log}")
    return lines, os.path.join(results, f"{run}_power.json")


def check_activity(run, lines):
    text = "\n".join(lines)
    counts = {}
    for kind in ("nets", "pins", "clock pins"):
        found = re.search(rf"^Activity: (\d+) of (\d+) {kind} annotated", text, re.M)
        if not found:
            fail(f"no count of annotated {kind} in the {run} power log")
        counts[kind] = (int(found.group(1)), int(found.group(2)))
    shares = {kind: annotated / total if total else 0.0 for kind, (annotated, total) in counts.items()}
    note(f"{run}: activity on {shares['nets']:.1%} of nets ({counts['nets'][0]} of {counts['nets'][1]}),"
         f" {shares['pins']:.1%} of cell pins, {shares['clock pins']:.1%} of clock pins")

    # Refuse a run whose activity leaves nets to the timer's default rate
    for kind in ("nets", "pins"):
        annotated, total = counts[kind]
        if shares[kind] < MIN_SHARE:
            fail(f"the {run} activity covers {annotated} of {total} {kind}, under {MIN_SHARE:.0%}")
    annotated, total = counts["clock pins"]
    if total == 0 or annotated < total:
        fail(f"the {run} activity covers {annotated} of {total} clock pins")
    return shares


def standard_cells(report):
    with open(report) as source:
        groups = json.load(source)
    for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        if name not in groups:
            fail(f"no {name} group in {report}")
    total = groups["Total"]["total"]
    cells = groups["Sequential"]["total"] + groups["Combinational"]["total"] + groups["Clock"]["total"]
    if abs(cells + groups["Macro"]["total"] + groups["Pad"]["total"] - total) > 0.001 * total:
        fail(f"the groups in {report} do not add up to the total")
    return cells, groups


def report(args):
    record_name = args.record or os.path.join(args.out, "activity.json")
    if not os.path.isfile(record_name):
        fail(f"no {record_name}: run the simulations first")
    with open(record_name) as source:
        record = json.load(source)
    if record["netlist"] != args.netlist:
        fail(f"the activity is from {record['netlist']}, not {args.netlist}")
    if not os.path.isfile(args.database):
        fail(f"no database {args.database}")
    os.makedirs(args.out, exist_ok=True)
    overrides = dict(item.split("=", 1) for item in args.activity)

    # Take power from each run's activity, standard cells apart from macros
    figures = {}
    shares = {}
    for run in RUNS:
        window = record["runs"][run]
        if window["bench"] != "PASS":
            fail(f"the {run} run does not pass on the netlist ({window['log']})")
        saif = overrides.get(run, window["saif"])
        if not os.path.isfile(saif):
            fail(f"no activity file {saif}")
        note(f"{run}: power from {saif}")
        lines, json_report = power(args, run, saif, record["scope"])
        period = check_period(run, window, lines)
        shares[run] = check_activity(run, lines)
        figures[run] = standard_cells(json_report)

    # Compare idle with full load
    if args.spef:
        wires = f"wires from {args.spef}"
    elif args.routed:
        wires = "wires extracted from the routed layout"
    else:
        wires = "wires estimated from the placement"
    print(f"Power ratio: typical corner (1.2 V, 25 C), clk period {period:.3f} ns, database {args.database}, {wires}")
    print(f"{'Run':<10} {'Sequential':>11} {'Combinational':>14} {'Clock':>9} {'Cells':>9} {'Macros':>9} {'Total':>9}"
          f"  {'Nets':>6} {'Pins':>6}")
    for run in RUNS:
        cells, groups = figures[run]
        print(f"{run:<10} {groups['Sequential']['total'] * 1e3:11.3f} {groups['Combinational']['total'] * 1e3:14.3f}"
              f" {groups['Clock']['total'] * 1e3:9.3f} {cells * 1e3:9.3f} {groups['Macro']['total'] * 1e3:9.3f}"
              f" {groups['Total']['total'] * 1e3:9.3f}  {shares[run]['nets']:6.1%} {shares[run]['pins']:6.1%}")
    print("Power in mW, nets and cell pins as the share that the activity annotates")
    idle = figures["idle"][0]
    workload = figures["workload"][0]
    if workload <= 0:
        fail("no standard-cell power under full load")
    ratio = 100.0 * idle / workload
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"Power ratio: {verdict} (idle {idle * 1e3:.3f} mW is {ratio:.1f}% of full load {workload * 1e3:.3f} mW,"
          f" limit {args.limit:.0f}%{'' if args.spef or args.routed else ', estimate'})")
    if verdict != "PASS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power as a share of full load")
    parser.add_argument("step", choices=("simulate", "report"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", default="design.json", help="the design file whose bench runs on the netlist")
    parser.add_argument("--database")
    parser.add_argument("--spef", default="")
    parser.add_argument("--routed", action="store_true", help="extract the database's wires when no SPEF is given")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", help="the simulations' record, if not in --out")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", default=os.environ.get("CLOCK_PERIOD_NS", ""),
                        help="clk period that the bench runs at; empty leaves the bench's own")
    parser.add_argument("--activity", action="append", default=[], metavar="RUN=FILE",
                        help="take this activity file for a run in place of its simulation")
    args = parser.parse_args()
    if args.step == "simulate":
        simulate(args)
    else:
        if not args.database:
            parser.error("report needs --database")
        report(args)


if __name__ == "__main__":
    main()
