#!/bin/bash
# Bad inputs for the test checks

dft=$1
cases=tests/cases
rejected=0
failures=0

note() {
    echo "DFT cases: $*"
}

# Pass when the command failed and its log holds the expected message
expect_failure() {
    local name=$1 log=$2 message=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        note "$name was not rejected"
        failures=$((failures + 1))
    elif ! grep -q -- "$message" "$log"; then
        note "$name was rejected without \"$message\", see $log"
        failures=$((failures + 1))
    else
        note "$name rejected as expected: $(grep -m1 -- "$message" "$log")"
        rejected=$((rejected + 1))
    fi
}

# Reuse the netlist, chain file and file lists of scan-sim, mbist-sim and xcheck
for file in "$dft/netlist.v" "$dft/scan_chains.json" "$dft/scan.f" "$dft/mbist.f" "$dft/reset_netlist.f"; do
    if [ ! -f "$file" ]; then
        echo "DFT cases: FAIL (no $file, run scan-sim, mbist-sim and xcheck first)"
        exit 1
    fi
done
if [ -z "$SIM_RUN" ]; then
    echo "DFT cases: FAIL (SIM_RUN is not set, run through make test-dft)"
    exit 1
fi
mkdir -p "$dft/cases"

# Build the faulty netlists
for name in scan_link_broken scan_lockup_missing scan_synchronizer_last reset_lost; do
    note "building $name"
    python3 scripts/netlist_fault.py "$dft/netlist.v" "$dft/scan_chains.json" "$cases/$name.txt" \
        -o "$dft/cases/$name.v" || { echo "DFT cases: FAIL (could not build $name)"; exit 1; }
done

# Chain rules
expect_failure scan_link_broken "$dft/cases/scan_link_broken.log" "broken after" \
    python3 scripts/scan_chains.py "$dft/cases/scan_link_broken.v" -o "$dft/cases/scan_link_broken.json"
expect_failure scan_lockup_missing "$dft/cases/scan_lockup_missing.log" "has no lockup latch" \
    python3 scripts/scan_chains.py "$dft/cases/scan_lockup_missing.v" -o "$dft/cases/scan_lockup_missing.json"
expect_failure scan_synchronizer_last "$dft/cases/scan_synchronizer_last.log" "ends on the synchronizer first stage" \
    python3 scripts/scan_chains.py "$dft/cases/scan_synchronizer_last.v" -o "$dft/cases/scan_synchronizer_last.json"

# Shift simulation: one wrong expected bit
note "shift with one expected bit inverted"
python3 scripts/scan_patterns.py "$dft/scan_chains.json" -o "$dft/cases/scan_wrong_bit.hex" --case "$cases/scan_wrong_bit.txt" \
    || { echo "DFT cases: FAIL (no vectors for scan_wrong_bit)"; exit 1; }
expect_failure scan_wrong_bit "$dft/cases/scan_wrong_bit.sim.log" "Scan shift: FAIL (1 of" \
    $SIM_RUN "$dft/cases/scan_wrong_bit.run.log" hogfish_scan_tb "$dft/scan.f" netlist \
    +vectors="$dft/cases/scan_wrong_bit.hex" $(cat "$dft/cases/scan_wrong_bit.hex.args")

# Shift simulation: the broken chain, with the vectors of the intact one
note "shift through the netlist with a broken link"
sed "s|^$dft/netlist.v\$|$dft/cases/scan_link_broken.v|" "$dft/scan.f" > "$dft/cases/scan_link_broken.f"
expect_failure scan_link_broken "$dft/cases/scan_link_broken.sim.log" "Scan shift: chain 3 has" \
    $SIM_RUN "$dft/cases/scan_link_broken.run.log" hogfish_scan_tb "$dft/cases/scan_link_broken.f" netlist \
    +vectors="$dft/scan_vectors.hex" $(cat "$dft/scan_vectors.hex.args")

# Shift simulation: test_mode left at 0
note "shift without SCAN_MODE"
expect_failure scan_no_test_mode "$dft/cases/scan_no_test_mode.sim.log" "Scan shift: FAIL" \
    $SIM_RUN "$dft/cases/scan_no_test_mode.run.log" hogfish_scan_tb "$dft/scan.f" netlist \
    +vectors="$dft/scan_vectors.hex" $(cat "$dft/scan_vectors.hex.args") $(sed -n 's/^plusarg //p' "$cases/scan_no_test_mode.txt")

# MBIST with one stuck bit in the D macro
note "MBIST with a stuck bit"
sed "s|^.*/RM_IHPSG13_1P_core_behavioral_bm_bist.v\$|$cases/mbist_stuck_bit.v|" "$dft/mbist.f" > "$dft/cases/mbist_stuck_bit.f"
if ! grep -q "^$cases/mbist_stuck_bit.v\$" "$dft/cases/mbist_stuck_bit.f"; then
    echo "DFT cases: FAIL (the MBIST file list has no single-port core model to replace)"
    exit 1
fi
expect_failure mbist_stuck_bit "$dft/cases/mbist_stuck_bit.sim.log" "MBIST: ERROR status 403, expected 001" \
    $SIM_RUN "$dft/cases/mbist_stuck_bit.run.log" hogfish_mbist_tb "$dft/cases/mbist_stuck_bit.f" netlist

# Reset check with a register that lost its reset
note "reset check with a register that lost its reset"
sed "s|^$dft/netlist.v\$|$dft/cases/reset_lost.v|" "$dft/reset_netlist.f" > "$dft/cases/reset_lost.f"
expect_failure reset_lost "$dft/cases/reset_lost.sim.log" "eligible_valid is X" \
    $SIM_RUN "$dft/cases/reset_lost.run.log" hogfish_reset_tb "$dft/cases/reset_lost.f" netlist

if [ "$failures" -ne 0 ]; then
    echo "DFT cases: FAIL ($failures of $((rejected + failures)) bad inputs not rejected as expected)"
    exit 1
fi
echo "DFT cases: PASS ($rejected bad inputs rejected)"
