#!/bin/bash
# Hogfish fill passes
set -euo pipefail

fill=$1
say() { echo "Fill: $*"; }

pass=1
final=0
previous=""
while [ "$pass" -le "$FILL_PASSES" ]; do
    work=$fill/pass$pass
    mkdir -p "$work"

    # Find the nets with little slack in every mode, timed with the last
    # pass's fill where there is one
    shapes=""
    [ -n "$previous" ] && shapes=$previous/database_fill.txt
    pids=""
    for mode in func shift capture mbist; do
        MODE=$mode FILL_SHAPES=$shapes RESULTS_DIR=$work $STA_RUN scripts/fill_nets.tcl > "$work/nets_$mode.log" 2>&1 &
        pids="$pids $!"
    done
    failed=0
    for pid in $pids; do
        wait "$pid" || failed=1
    done
    grep -h '^Fill nets:' "$work"/nets_*.log
    [ "$failed" -eq 0 ] || { say "FAIL (pass $pass: a mode's net list failed)"; exit 1; }

    # Join the modes, and widen the keep-out of the clock nets where asked and
    # of nets that the last fill slowed
    clocks=()
    [ "${FILL_CLOCK_WIDE:-0}" = 1 ] && clocks=(--clock-nets "$work"/clock_nets_{func,shift,capture,mbist}.txt)
    paths=()
    [ -n "${FILL_WIDEN_PATH_NS:-}" ] && paths=(--widen-path-ns "$FILL_WIDEN_PATH_NS" --widen-path-ff "$FILL_WIDEN_PATH_FF")
    python3 scripts/fill_nets.py "$work"/nets_{func,shift,capture,mbist}.txt ${previous:+--previous $previous/fill_nets.txt} \
        "${clocks[@]}" --widen-ns "$FILL_WIDEN_NS" --widen-share "$FILL_WIDEN_SHARE" "${paths[@]}" -o "$work/fill_nets.txt" \
        | tee "$work/fill_nets.log"
    if [ -n "$previous" ] && grep -q 'widened 0 more' "$work/fill_nets.log"; then
        say "pass $pass: no net lost $FILL_WIDEN_NS ns or more to the fill of pass $final, which stands"
        break
    fi

    # Plan the fill with this pass's keep-out
    python3 flow/fill.py plan "$GDS_IN" --def "$DEF_IN" --tech "$TECH_LEF" --rules "$FILL_RULES" \
        --report "$work/fill.json" --database-fill "$work/database_fill.txt" --gds-fill "$work/gds_fill.txt" \
        --keep-nets "$work/fill_nets.txt" --jobs "$THREADS" > "$work/fill.log" 2>&1 || { tail -20 "$work/fill.log"; exit 1; }
    grep '^Fill:' "$work/fill.log" | sed "s/^Fill:/Fill: pass $pass:/"
    final=$pass
    previous=$work
    pass=$((pass + 1))
done

# Take the last planned pass
for file in fill.json fill.log fill_nets.txt database_fill.txt gds_fill.txt; do
    cp "$previous/$file" "$fill/$file"
done
say "fill of pass $final taken"
