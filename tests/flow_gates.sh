#!/bin/sh
# Flow gates against bad inputs
set -u

database=$1
work=$2
mkdir -p "$work"
failures=0

# Run the gates once on a copy of the database, with the given constraints and edit
run_gates() {
    DB_IN=$database RESULTS_DIR=$work SDC_FILE=$1 CASE_EDIT=$2 $PNR_RUN tests/flow_gates.tcl > "$3" 2>&1
}

echo "Gates: clean database $database"
if run_gates "$SDC_FILE" "" "$work/clean.log"; then
    echo "Gates: clean database passes"
else
    echo "Gates: FAIL, the clean database was stopped"
    tail -5 "$work/clean.log"
    exit 1
fi

# A spare flop is the only register allowed no clock
if run_gates "$SDC_FILE" tests/cases/spare_flop.tcl "$work/spare_flop.log"; then
    echo "Gates: a spare flop with its clock tied passes"
else
    echo "Gates: FAIL, a spare flop with its clock tied was stopped"
    tail -5 "$work/spare_flop.log"
    exit 1
fi

for case in tests/cases/gate_*; do
    name=$(basename "${case%.*}")
    case $name in
        gate_no_match) expected="do not read cleanly" ;;
        gate_unconstrained) expected="Gate: .*unconstrained endpoint" ;;
        gate_macro_*) expected="Gate: macro" ;;
        gate_supply_pin) expected="Gate: supply pin" ;;
        gate_unclocked_*) expected="Gate: 1 unclocked registers" ;;
        *) echo "Gates: FAIL, no expected message for $name"; failures=$((failures + 1)); continue ;;
    esac
    if [ "${case##*.}" = sdc ]; then
        sdc=$case
        edit=""
    else
        sdc=$SDC_FILE
        edit=$case
    fi
    if run_gates "$sdc" "$edit" "$work/$name.log"; then
        echo "Gates: FAIL, $name passed"
        failures=$((failures + 1))
    elif grep -q "$expected" "$work/$name.log"; then
        echo "Gates: $name stopped the flow: $(grep -m1 "$expected" "$work/$name.log")"
    else
        echo "Gates: FAIL, $name stopped the flow for another reason"
        tail -3 "$work/$name.log"
        failures=$((failures + 1))
    fi
done

if [ $failures -ne 0 ]; then
    echo "Gates: $failures cases not caught"
    exit 1
fi
echo "Gates: every bad case was caught"
