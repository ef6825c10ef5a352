#!/usr/bin/env python3
# Endpoints behind each timing exception

import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

MODES = ["func", "shift", "capture", "mbist"]
DESIGN = os.environ.get("DESIGN_NAME", "hogfish")
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# Each exception command is wrapped so that its file, line and arguments are
# kept as the SDC is read. Path exceptions are then counted by the endpoints of
# the paths that they name; a case analysis by the endpoints of the paths that
# run through its pin once the constant is lifted, and it is set again after.
SESSION = r"""
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing set_clock_groups} {
    rename ::$command ::original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set frame [info frame -1]
        if {[dict exists $frame file]} {
            set where "[dict get $frame file]:[dict get $frame line]"
        } else {
            set where "[info script]:$::sta::include_line"
        }
        lappend ::exceptions [list COMMAND $where $args]
        uplevel 1 [linsert $args 0 ::original_COMMAND]
    }]
}

proc count_endpoints {delay options} {
    set ends {}
    foreach path [find_timing_paths -path_delay $delay {*}$options -group_path_count 1000000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set ends [get_full_name [$path pin]] 1
    }
    return [dict size $ends]
}

proc path_options {arguments} {
    set options {}
    set delay max
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -from - -to - -through { lappend options $word [lindex $arguments [incr i]] }
            -hold { set delay max }
            -setup { set delay min }
        }
    }
    return [list $delay $options]
}

foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $design
set ::clock_tree_built 1
read_sdc $sdc

foreach exception $exceptions {
    lassign $exception command where arguments
    set where [string map [list "[pwd]/" ""] $where]
    switch -- $command {
        set_false_path - set_max_delay - set_min_delay - set_multicycle_path {
            lassign [path_options $arguments] delay options
            set count [count_endpoints $delay $options]
        }
        set_case_analysis {
            lassign $arguments value objects
            unset_case_analysis $objects
            set count [count_endpoints max [list -through $objects -unconstrained]]
            original_set_case_analysis $value $objects
        }
        default { set count - }
    }
    puts "Exception: $mode\t$where\t$command\t$count"
}
"""


def run_mode(mode, root, netlist, work):
    libraries = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")]
    libraries += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib") for macro in MACROS]
    script = os.path.join(work, f"{mode}.tcl")
    with open(script, "w") as out:
        out.write(f"set mode {mode}\n")
        out.write(f"set design {DESIGN}\n")
        out.write(f"set libraries {{{' '.join(libraries)}}}\n")
        out.write(f"set netlist {os.path.abspath(netlist)}\n")
        out.write(f"set sdc constraints/{DESIGN}_{mode}.sdc\n")
        out.write(SESSION)
    log = os.path.join(work, f"{mode}.log")
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_splash", "-exit", script], cwd=root, stdout=out,
                                stderr=subprocess.STDOUT).returncode
    rows = []
    unmatched = []
    with open(log) as text:
        for line in text:
            if line.startswith("Exception: "):
                rows.append(line[len("Exception: "):].rstrip("\n").split("\t"))
            elif "arning" in line and "not found" in line:
                unmatched.append(line.strip())
    return mode, status, rows, unmatched, log


def main():
    parser = argparse.ArgumentParser(description="Count the endpoints that each SDC exception covers")
    parser.add_argument("netlist", help="flat netlist of the block")
    parser.add_argument("--root", default=".", help="folder that holds constraints/ (default: the project)")
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--work", help="folder for the sessions and their logs")
    args = parser.parse_args()

    work = os.path.abspath(args.work or tempfile.mkdtemp(prefix="exception_endpoints_"))
    os.makedirs(work, exist_ok=True)
    print(f"Exceptions: reading {args.netlist} with the SDC under {args.root}, logs in {work}", flush=True)

    failed = False
    with ThreadPoolExecutor(max_workers=len(args.modes)) as pool:
        results = pool.map(lambda mode: run_mode(mode, args.root, args.netlist, work), args.modes)
        table = []
        for mode, status, rows, unmatched, log in results:
            print(f"Exceptions: {mode} read, {len(rows)} exceptions", flush=True)
            if status != 0 or not rows:
                print(f"Exceptions: FAIL, the {mode} session ended with {status}, see {log}")
                failed = True
            for warning in unmatched:
                print(f"Exceptions: FAIL, {mode}: {warning}")
                failed = True
            table += rows

    width = max(len(row[1]) for row in table) if table else 10
    print(f"{'Mode':8} {'Exception':{width}} {'Command':20} {'Endpoints':>9}")
    total = 0
    for mode, where, command, count in table:
        print(f"{mode:8} {where:{width}} {command:20} {count:>9}")
        if command != "set_case_analysis" and count.isdigit():
            total += int(count)
    print(f"Exceptions: {len(table)} in {len(args.modes)} modes, "
          f"{len({row[1] for row in table})} distinct lines, {total} endpoints under path exceptions")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
