#!/bin/bash
# Design against one mutant at every macro pin and output
#   check_pins.sh OUT_DIR SOURCES DESIGN_JSON PATCH PORTS
# Exit 0 when every run differs at most on the pins of idle macro ports, 1 on
# any other difference, 2 when the check cannot run.
out=$1
sources=$2
design=$3
patch=$4
ports=$5
start=$(date +%s)

cannot_run() {
    echo "Pins: CANNOT RUN: $1"
    exit 2
}

[ -n "$PIN_BENCH" ] || cannot_run "PIN_BENCH names no bench command"
[ -d "$sources/rtl" ] || cannot_run "no sources in $sources"
[ -f "$design" ] || cannot_run "no design file $design"
[ -f "$patch" ] || cannot_run "no patch $patch"
[ -n "$ports" ] || cannot_run "no count of macro ports given"
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ "${#runs[@]}" -gt 0 ] || cannot_run "no bench runs in $design"

# Make the mutant's sources
rm -rf "$out"
mkdir -p "$out/dumps"
cp -r "$sources" "$out/mutant"
patch -p1 --no-backup-if-mismatch -s -d "$out/mutant" < "$patch" || cannot_run "$patch does not apply to $sources"
changed=$(diff -rq "$sources" "$out/mutant" | wc -l)
[ "$changed" -gt 0 ] || cannot_run "$patch changes nothing"
echo "Pins: mutant from $patch, $changed files changed"

# Build both benches
for copy in design mutant; do
    copy_sources=$sources
    [ "$copy" = mutant ] && copy_sources=$out/mutant
    $PIN_BENCH build "$out/$copy" "$copy_sources" "$design" tests/pin_dump.sv || cannot_run "the $copy bench did not build"
    echo "Pins: $copy bench built"
done

# Run both copies side by side and compare each run
differ=0
for run in "${runs[@]}"; do
    name=$(echo "$run" | sed 's/+//g; s/ /_/g')
    # shellcheck disable=SC2086
    $PIN_BENCH run "$out/design" "$out/$name.design.log" "$out/dumps/$name.design" $run &
    design_job=$!
    # shellcheck disable=SC2086
    $PIN_BENCH run "$out/mutant" "$out/$name.mutant.log" "$out/dumps/$name.mutant" $run
    mutant_status=$?
    wait "$design_job"
    design_status=$?

    design_verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.design.log" | tail -1)
    mutant_verdict=$(grep -E '^BENCH (PASS|FAIL)' "$out/$name.mutant.log" | tail -1)
    if [ "$design_status" -ne 0 ] || [ "$design_verdict" != "BENCH PASS" ]; then
        cannot_run "the design failed $run (exit $design_status, ${design_verdict:-no verdict}), log $out/$name.design.log"
    fi

    python3 scripts/compare_pins.py "$out/dumps/$name.design" "$out/dumps/$name.mutant" --run "$run" --ports "$ports"
    status=$?
    [ "$status" -eq 2 ] && cannot_run "the dumps of $run could not be compared"
    if [ "$mutant_status" -ne 0 ] || [ "$mutant_verdict" != "BENCH PASS" ]; then
        echo "Pins $run: the mutant's bench ended with exit $mutant_status, ${mutant_verdict:-no verdict}"
        status=1
    fi
    [ "$status" -ne 0 ] && differ=$((differ + 1))
    [ -n "$KEEP_DUMPS" ] || rm -f "$out/dumps/$name.design" "$out/dumps/$name.mutant"
done

seconds=$(( $(date +%s) - start ))
if [ "$differ" -ne 0 ]; then
    echo "Pins: FAIL ($differ of ${#runs[@]} runs differ outside idle macro ports, $seconds s)"
    exit 1
fi
echo "Pins: PASS (${#runs[@]} runs alike at every output and enabled macro port, $seconds s)"
