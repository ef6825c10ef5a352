#!/bin/bash
# Abstract comparison cases
set -u

cases=tests/cases/abstract
reference=$cases/reference.lef
real=${1:-}
work=${2:-build/abstract_cases}
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

compare() {
    python3 scripts/compare_abstract.py "$@" > "$work/$name.log" 2>&1
}

# Pass the case when the comparison passes
accepted() {
    name=$1
    shift
    if compare "$@" && grep -q '^Abstract: PASS' "$work/$name.log"; then
        echo "Abstract cases: $name passed as expected ($(grep -o 'PASS.*' "$work/$name.log"))"
        passed=$((passed + 1))
    else
        echo "Abstract cases: $name failed, but must pass, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

# Pass the case when the comparison fails with the given status and message
refused() {
    name=$1 status=$2 message=$3
    shift 3
    compare "$@"
    local result=$?
    if [ "$result" -eq 0 ]; then
        echo "Abstract cases: $name passed, but must fail"
        failed=$((failed + 1))
    elif [ "$result" -ne "$status" ]; then
        echo "Abstract cases: $name failed with status $result, not $status, see $work/$name.log"
        failed=$((failed + 1))
    elif ! grep -q -F -- "$message" "$work/$name.log" || ! grep -q '^Abstract: FAIL' "$work/$name.log"; then
        echo "Abstract cases: $name failed without \"$message\", see $work/$name.log"
        failed=$((failed + 1))
    else
        echo "Abstract cases: $name rejected as expected: $(grep -m1 -F -- "$message" "$work/$name.log" | sed 's/^Abstract: //')"
        passed=$((passed + 1))
    fi
}

# Compare the written cases with the reference
accepted good "$reference" "$cases/good.lef"
refused pin_moved 1 "pin eligible_queue[4]: place differs, Metal3 RECT 59.76 12.2 60.48 12.4 in reference, Metal3 RECT 59.76 13.04 60.48 13.24 in candidate" \
    "$reference" "$cases/pin_moved.lef"
refused pin_layer 1 "pin tdo: layer differs, Metal2 RECT" "$reference" "$cases/pin_layer.lef"
refused pin_missing 1 "pin rst_n: missing from candidate" "$reference" "$cases/pin_missing.lef"
refused pin_added 1 "pin rst_n: only in candidate" "$cases/pin_missing.lef" "$reference"
refused outline_changed 1 "outline SIZE: 60.48 BY 52.92 in reference, 60.48 BY 49.14 in candidate" \
    "$reference" "$cases/outline_changed.lef"
refused tap_missing 1 "supply pin VDD: tap missing, TopMetal2 RECT 10.4 44.34 20.4 48.34 in reference, none in candidate" \
    "$reference" "$cases/tap_missing.lef"
refused unparsable 2 "unparsable.lef ends inside PIN tdo" "$reference" "$cases/unparsable.lef"
refused no_pins 2 "MACRO hogfish has no pins" "$reference" "$cases/no_pins.lef"
refused no_file 2 "cannot read $cases/absent.lef" "$reference" "$cases/absent.lef"

# Compare a written abstract with itself and with a copy that has one east
# pin moved one Metal3 track north
if [ -n "$real" ] && [ ! -f "$real" ]; then
    echo "Abstract cases: no abstract at $real, write it with make abstract first"
    failed=$((failed + 1))
elif [ -n "$real" ]; then
    pin=${ABSTRACT_MOVED_PIN:-eligible_queue[4]}
    accepted real_itself "$real" "$real"
    awk -v pin="$pin" '$0 == "  PIN " pin { inside = 1 } inside && $1 == "RECT" { $3 += 0.84; $5 += 0.84; $0 = "        " $0 }
         $0 == "  END " pin { inside = 0 } { print }' "$real" > "$work/real_pin_moved.lef"
    refused real_pin_moved 1 "pin $pin: place differs" "$real" "$work/real_pin_moved.lef"
fi

echo "Abstract cases: $passed passed, $failed failed"
test "$failed" -eq 0
