#!/bin/bash
# Simulator run of one bench
#   sim.sh LOG TOP FILE_LIST [netlist] [+plusarg ...]
log=$1
top=$2
list=$3
shift 3

# Netlists run from X with the cell models' timing paths and checks off
options=()
if [ "$1" = netlist ]; then
    options=(-nospecify)
    shift
fi

start=$(date +%s)
poppy sim --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps "${options[@]}" -f "$list" --top "$top" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "Simulation: $top ran $(( $(date +%s) - start )) s, exit $status, log $log"
exit "$status"
