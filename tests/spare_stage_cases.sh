#!/bin/bash
# Spare stage cases
set -u

database=$1
work=$2
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

run_stage() {
    DB_IN=$database RESULTS_DIR=$work SPARE_PLAN=tests/cases/$1.tcl $PNR_RUN tests/spare_stage.tcl > "$work/$1.log" 2>&1
}

# The plan under names of its own must go in
if run_stage spares_stage_good && grep -q '^Spares: 444 spare cells in 20 clusters' "$work/spares_stage_good.log"; then
    echo "Spare stage cases: spares_stage_good passed as expected ($(grep -m1 '^Spares: 444' "$work/spares_stage_good.log"))"
    passed=$((passed + 1))
else
    echo "Spare stage cases: spares_stage_good failed, but must pass, see $work/spares_stage_good.log"
    failed=$((failed + 1))
fi

# Each bad plan must stop the stage with its message
refused() {
    local name=$1 pattern=$2
    if run_stage "$name"; then
        echo "Spare stage cases: $name passed, but must fail"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "Spare stage cases: $name refused as expected ($(grep -m1 -o -- "$pattern.*" "$work/$name.log" | cut -c1-160))"
        passed=$((passed + 1))
    else
        echo "Spare stage cases: $name failed for another reason, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

refused spares_stage_on_macro "Spares: centre of south_2 at (400.0, 870.0) um lies on no row"
refused spares_stage_no_module "Spares: no cell of u_core.u_engine.u_missing"
refused spares_stage_short_reach "um from the nearest cluster centre, over the plan's 300 um"

echo "Spare stage cases: $passed passed, $failed failed"
test $failed -eq 0
