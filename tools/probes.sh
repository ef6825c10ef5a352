#!/bin/bash
# Testbench runs with the probes bound into the RTL and the macro models
#   probes.sh OUT_DIR [FILE_LIST]
# Every run of design.json's bench list runs through tb/bench.f, which adds the
# probes that the sign-off bench may not carry. Registers and memories start at
# 0, because the profile macro is unknown after power-up in four states.
out=$1
list=${2:-tb/bench.f}
mkdir -p "$out"
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

failed=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /_/g')
    log="$out/$name.log"
    # shellcheck disable=SC2086
    poppy sim --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps --x-initial 0 -initreg 0 \
        -f "$list" --top hogfish_tb $run +period_ns=8.333 > "$log" 2>&1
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
