#!/bin/bash
# Simulator run of the bench on a netlist, with its switching activity
#   activity.sh LOG TOP FILE_LIST [+plusarg ...]
log=$1
top=$2
list=$3
shift 3

# Start every register and cell table at 0, since the bench fails on an
# unknown scan_out, and keep 1 ps steps everywhere, since the kit's models ask
# for 10 ps, which rounds the 8.333 ns clock and the window edges
options=(-nospecify --x-initial 0 -initreg 0 --timescale-override 1ns/1ps)

# Count the toggles on the nets of ACTIVITY_SCOPE from ACTIVITY_FROM_NS, and
# end the run at ACTIVITY_TO_NS, so that the SAIF file holds that window alone.
# A run ended this way exits with 1.
if [ -n "$ACTIVITY_FILE" ]; then
    options+=(--activity "$ACTIVITY_FILE" --activity-scope "$ACTIVITY_SCOPE")
    options+=(--activity-from "$(( ACTIVITY_FROM_NS * 1000 ))" -timeout "$(( ACTIVITY_TO_NS * 1000 ))")
fi

start=$(date +%s)
poppy sim --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps "${options[@]}" -f "$list" --top "$top" "$@" > "$log" 2>&1
status=$?
echo "Simulation: $top $* ran $(( $(date +%s) - start )) s, exit $status, log $log"
exit "$status"
