#!/bin/bash
# Wiring comparison cases
set -u

fill=$1
database=$fill/final.odb
work=$fill/wiring_cases
rm -rf "$work" && mkdir -p "$work"
passed=0
failed=0

dump() {
    local name=$1 input=$2
    DB_IN=$input WIRING_OUT=$work/$name.txt $PNR_RUN scripts/wiring_dump.tcl > "$work/$name.dump.log" 2>&1 || {
        echo "Wiring cases: the dump of $name failed, see $work/$name.dump.log"
        exit 1
    }
}

# Write the filled database back with one case applied, dump it and compare
move() {
    local name=$1
    shift
    env "$@" CASE="$name" DB_IN="$database" DB_OUT="$work/$name.odb" \
        $PNR_RUN tests/wiring_move.tcl > "$work/$name.move.log" 2>&1 || {
        echo "Wiring cases: the $name session failed, see $work/$name.move.log"
        exit 1
    }
    grep '^Wiring cases:' "$work/$name.move.log"
    dump "$name" "$work/$name.odb"
    python3 scripts/wiring_compare.py "$work/filled.txt" "$work/$name.txt" > "$work/$name.log" 2>&1
}

# Judge a comparison that must fail by its status and the message it must give
refused() {
    local name=$1 pattern=$2 status=$3
    if [ "$status" -eq 0 ]; then
        echo "Wiring cases: $name passed, but must fail"
        failed=$((failed + 1))
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "Wiring cases: $name refused as expected ($(grep -m1 -o -- "$pattern.*" "$work/$name.log" | cut -c1-160))"
        passed=$((passed + 1))
    else
        echo "Wiring cases: $name failed for another reason, see $work/$name.log"
        failed=$((failed + 1))
    fi
}

echo "Wiring cases: dumping $database"
dump filled "$database"

# Pass the database written back as it was, so that a failure below comes
# from the moved shape and not from the writing
echo "Wiring cases: unchanged"
move unchanged
if [ $? -eq 0 ] && grep -q '^Wiring: PASS' "$work/unchanged.log"; then
    echo "Wiring cases: unchanged passed as expected ($(grep -o 'PASS.*' "$work/unchanged.log"))"
    passed=$((passed + 1))
else
    echo "Wiring cases: unchanged failed, but must pass, see $work/unchanged.log"
    failed=$((failed + 1))
fi

# Stop on one signal segment moved across its direction by 10 nm
echo "Wiring cases: segment"
move segment
status=$?
net=$(grep -m1 -o 'of net [^ ]*' "$work/segment.move.log" | cut -d' ' -f3)
refused segment "net $net: 1 shape removed, 1 added; first removed: segment" $status

# Stop on one supply stripe moved across its length by 10 nm
echo "Wiring cases: box"
move box SPECIAL_NET=VDD
refused box "net VDD: 1 shape removed, 1 added; first removed: sbox" $?

# Stop on a dump cut short, as a session that died while writing leaves it
echo "Wiring cases: cut_short"
head -n 1000 "$work/filled.txt" > "$work/cut_short.txt"
python3 scripts/wiring_compare.py "$work/filled.txt" "$work/cut_short.txt" > "$work/cut_short.log" 2>&1
refused cut_short "is incomplete" $?

echo "Wiring cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
