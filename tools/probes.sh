#!/bin/bash
# Testbench runs with the probes bound into the RTL and the macro models
#   probes.sh OUT_DIR [FILE_LIST]
# Every run of the bench list of design.json, or of PROBES_DESIGN, runs through
# tb/bench.f, which adds the probes that the sign-off bench may not carry, with
# the design's bench defines. Registers and memories start at 0, because the
# profile macro is unknown after power-up in four states.
out=$1
list=${2:-tb/bench.f}
design=${PROBES_DESIGN:-design.json}
mkdir -p "$out"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
for table in (design, design.get("bench") or {}):
    given = table.get("defines") or {}
    for name, value in (given.items() if isinstance(given, dict) else [(entry, None) for entry in given]):
        print(f"+define+{name}" if value is None else f"+define+{name}={value}")' "$design")

failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /_/g')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    poppy sim --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps --x-initial 0 -initreg 0 \
        "${defines[@]}" -f "$list" --top hogfish_tb $run +period_ns="${CLOCK_PERIOD_NS:-8.333}" > "$log" 2>&1
    status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    skipped=$(grep -c -E 'no (wheel )?probes? (on|in) ' "$log")
    watched=$(grep -c 'probes watched every macro port' "$log")
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$skipped" -ne 0 ] || [ "$watched" -eq 0 ]; then
        echo "Probes: $run FAIL (exit $status, ${verdict:-no verdict}, $skipped probe checks skipped, probes seen $watched), log $log"
        failed=$((failed + 1))
    else
        echo "Probes: $run pass, log $log"
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "Probes: FAIL ($failed of ${#runs[@]} runs)"
    exit 1
fi
echo "Probes: PASS (${#runs[@]} runs with every probe check active)"
