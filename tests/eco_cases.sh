#!/bin/bash
# ECO stage cases
set -u

eco=$1
base=$2
work=$eco/cases
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

# Judge a run that must fail by its status and the message it must give
refused() {
    local name=$1 pattern=$2 status=$3
    if [ "$status" -eq 0 ]; then
        echo "ECO cases: $name passed, but must fail"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "ECO cases: $name refused as expected ($(grep -m1 -o -- "$pattern.*" "$work/$name.log" | cut -c1-100))"
        passed=$((passed + 1))
    else
        echo "ECO cases: $name failed for another reason, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

route() {
    local name=$1 patch=$2 database=${3:-$base/final/final.odb}
    mkdir -p "$work/$name"
    RESULTS_DIR=$work/$name DB_IN=$database ECO_PATCH=$patch ECO_FILE=eco/hogfish.tcl \
        $PNR_RUN flow/eco_route.tcl > "$work/$name.log" 2>&1
}

# Stop on a missing base database
echo "ECO cases: missing_base"
route missing_base "$eco/cones/patch.tsv" "$work/none.odb"
refused missing_base "ECO: no base database" $?

# Stop on a register whose clock changes, since the stage edits no clock tree
echo "ECO cases: clock_change"
liberty=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$kit"/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)
sed '0,/\.CLK(_00525_)/s//.CLK(_00527_)/' "$eco/synth/synth.v" > "$work/clock_change.v"
python3 scripts/eco_cones.py --old "$base/synth/synth.v" --new "$work/clock_change.v" --base "$base/final/final.v" \
    --liberty "${liberty[@]}" -o "$work/clock_change.tsv" > "$work/clock_change.log" 2>&1
refused clock_change "register clock pins change" $?

# Stop on a reused base net that differs from the new gate it stands for. Reuse
# follows the base netlist's own structure, which only a false proof of the
# solver can defeat, so the case runs a solver that proves every pair equal.
echo "ECO cases: false_proof"
python3 scripts/eco_cones.py --old "$base/synth/synth.v" --new "$eco/synth/synth.v" --base "$base/final/final.v" \
    --liberty "${liberty[@]}" --abc tests/cases/solver_proves_all.sh -o "$work/false_proof/patch.tsv" \
    > "$work/false_proof.log" 2>&1
refused false_proof "Cones: FAIL ([0-9]* reused nets of the base layout differ from the new netlist" $?

# Stop on a new register that no chain can take
echo "ECO cases: no_chain"
{ printf 'register\tu_engine.u_ring_ops.eco_case$_DFF_PN0_\tsg13g2_dfrbpq_1\t-\n'; cat "$eco/cones/patch.tsv"; } > "$work/no_chain.tsv"
route no_chain "$work/no_chain.tsv"
refused no_chain "has no register of its clock" $?

# Stop on a register left without a clock that is no spare
echo "ECO cases: unclocked"
{ cat "$eco/cones/patch.tsv"; printf 'root\tpin\tu_tap.tdo$_DFFE_PN0P_\tCLK\tconst\t0\n'; } > "$work/unclocked.tsv"
route unclocked "$work/unclocked.tsv"
refused unclocked "flow gate faults" $?

# Stop on a new cell that reads a clock net, since the clock tree is frozen
echo "ECO cases: clock_load"
{ cat "$eco/cones/patch.tsv"
  printf 'cell\teco_case_clock\tsg13g2_buf_1\tX\teco_case_clock_net\n'
  printf 'pin\teco_case_clock\tA\tinst\tu_engine.u_ring_ops.relink_valid$_DFFE_PN0P_\tCLK\n'; } > "$work/clock_load.tsv"
route clock_load "$work/clock_load.tsv"
refused clock_load "reads clock net" $?

# Stitch a new register into a chain, with the lengths and lockup rules kept
echo "ECO cases: new_register"
{ cat "$eco/cones/patch.tsv"
  printf 'register\tu_engine.u_ring_ops.eco_case$_DFF_PN0_\tsg13g2_dfrbpq_1\tu_engine.u_ring_ops.relink_valid$_DFFE_PN0P_\n'
  printf 'root\tpin\tu_engine.u_ring_ops.eco_case$_DFF_PN0_\tD\tinst\tu_engine.u_ring_ops.relink_valid$_DFFE_PN0P_\tQ\n'
  printf 'root\tpin\tu_engine.u_ring_ops.eco_case$_DFF_PN0_\tRESET_B\tconst\t1\n'; } > "$work/new_register.tsv"
route new_register "$work/new_register.tsv" &&
    RESULTS_DIR=$work/new_register DB_IN=$work/new_register/eco.odb $PNR_RUN flow/final.tcl >> "$work/new_register.log" 2>&1 &&
    python3 scripts/scan_chains.py "$work/new_register/final.v" -o "$work/new_register/scan_chains.json" >> "$work/new_register.log" 2>&1
status=$?
flops=$(grep -o '^Scan chains: PASS (8 chains, [0-9]* flops' "$eco/final/scan_chains.log" | grep -o '[0-9]* flops' | cut -d' ' -f1)
if [ $status -eq 0 ] && [ -n "$flops" ] && grep -q 'eco_case.* in chain' "$work/new_register.log" &&
        grep -q "^Scan chains: PASS (8 chains, $((flops + 1)) flops" "$work/new_register.log"; then
    echo "ECO cases: new_register stitched ($(grep -o 'new register .*' "$work/new_register.log" | cut -c1-120))"
    passed=$((passed + 1))
else
    echo "ECO cases: new_register not stitched, see $work/new_register.log"
    failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
