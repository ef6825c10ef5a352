#!/bin/bash
# Spare check cases
set -u

work=$1
lef=$2
plan=tests/cases/spares_plan.tcl
good=tests/cases/spares_good.def
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

check() {
    python3 scripts/spare_check.py "$1" --plan "$plan" --lef "$lef" > "$2" 2>&1
}

# Check the layout as it is, which must pass
if check "$good" "$work/good.log" && grep -q '^Spare check: PASS' "$work/good.log"; then
    echo "Spare cases: good passed as expected ($(grep -o 'PASS.*' "$work/good.log"))"
    passed=$((passed + 1))
else
    echo "Spare cases: good failed, but must pass, see $work/good.log"
    failed=$((failed + 1))
fi

# Check the layout with one edit, which must fail with the given message
refused() {
    local name=$1 pattern=$2
    shift 2
    sed "$@" "$good" > "$work/$name.def"
    if cmp -s "$good" "$work/$name.def"; then
        echo "Spare cases: the edit of $name changed nothing"
        failed=$((failed + 1))
    elif check "$work/$name.def" "$work/$name.log"; then
        echo "Spare cases: $name passed, but must fail"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "Spare cases: $name refused as expected ($(grep -m1 -o -- "$pattern.*" "$work/$name.log" | cut -c1-160))"
        passed=$((passed + 1))
    else
        echo "Spare cases: $name failed for another reason, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

refused output_connected "output Y of eco_spare_west_inv_0 is connected to logic_out" \
    -e 's/( u_logic Y ) /( u_logic Y ) ( eco_spare_west_inv_0 Y ) /'
refused clock_on_tree "input CLK of eco_spare_west_dfrbpq_0 is on clk_buffered" \
    -e 's/ ( eco_spare_west_dfrbpq_0 CLK )//' -e 's/( u_clock X ) /( u_clock X ) ( eco_spare_west_dfrbpq_0 CLK ) /'
refused shared_tie "tie net eco_spare_west_dfrbpq_0_tie_net of eco_spare_west_dfrbpq_0 also reaches eco_spare_west_inv_0/A" \
    -e 's/ ( eco_spare_west_inv_0 A )//' -e 's/( eco_spare_west_dfrbpq_0 D )$/( eco_spare_west_dfrbpq_0 D ) ( eco_spare_west_inv_0 A )/'
refused far_cell "u_logic lies 8[0-9][0-9] um from the nearest cluster centre" \
    -e 's/u_logic sg13g2_nand2_1 + PLACED ( 350000 300000 )/u_logic sg13g2_nand2_1 + PLACED ( 700000 700000 )/'
refused missing_spare "eco_spare_west_dfrbpq_0 is missing" \
    -e '/- eco_spare_west_dfrbpq_0 sg13g2_dfrbpq_1/d'
refused missing_tie "eco_spare_west_inv_0 has no tie cell" \
    -e 's/- eco_spare_west_inv_0_tie sg13g2_tielo/- eco_spare_west_inv_0_tie sg13g2_tiehi/'
refused not_in_plan "eco_spare_west_inv_1 is not in the plan" \
    -e 's/^\(    - u_clock .*\)$/\1\n    - eco_spare_west_inv_1 sg13g2_inv_1 + PLACED ( 104000 100000 ) N ;/'
refused unplaced "eco_spare_west_inv_0 or its tie cell is not placed" \
    -e 's/- eco_spare_west_inv_0 sg13g2_inv_1 + PLACED ( 100000 100000 ) N ;/- eco_spare_west_inv_0 sg13g2_inv_1 ;/'

echo "Spare cases: $passed passed, $failed failed"
test $failed -eq 0
