#!/bin/bash
# Testbench runs from unknown and random start states
#   start_up.sh OUT_DIR SOURCE_DIR DESIGN_JSON [NETLIST]
shopt -s nullglob
out=$1
sources=$2
design=$3
netlist=$4
modes=${START_UP_MODES:-four-state random:1 random:2 random:3}
limit=${START_UP_TIMEOUT:-600}
jobs=${START_UP_JOBS:-3}
threads=${SIM_THREADS:-4}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

if [ ! -d "$sources/tb" ] || [ ! -f "$design" ]; then
    echo "Start-up: FAIL (no sources in $sources or no design description $design)"
    exit 1
fi
if [ "$jobs" -gt 3 ]; then
    jobs=3
fi
rm -rf "$out"
mkdir -p "$out"
list=$(realpath "${START_UP_LIST:-$sources/tb/bench.f}")

# Defines of the design and of its bench, such as the block under test
mapfile -t defines < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
for table in (design, design.get("bench") or {}):
    given = table.get("defines") or {}
    for name, value in (given.items() if isinstance(given, dict) else [(entry, None) for entry in given]):
        print(f"+define+{name}" if value is None else f"+define+{name}={value}")' "$design")

# The block under test, whose registers and memories start random
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")

# Pick the runs from the bench list
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
if [ -n "$START_UP_RUNS" ]; then
    chosen=()
    for run in "${runs[@]}"; do
        test_name=$(echo "$run" | sed 's/^+test=\([^ ]*\).*/\1/')
        if [[ " $START_UP_RUNS " == *" $test_name "* ]]; then
            chosen+=("$run")
        fi
    done
    runs=("${chosen[@]}")
fi
if [ "${#runs[@]}" -eq 0 ]; then
    echo "Start-up: FAIL (no run of the bench list matches '$START_UP_RUNS')"
    exit 1
fi

# A netlist replaces the RTL of the file list, and only the packages stay,
# because the bench imports them
target="rtl $sources"
netlist_options=()
if [ -n "$netlist" ]; then
    if [ ! -f "$netlist" ]; then
        echo "Start-up: FAIL (no netlist $netlist)"
        exit 1
    fi
    cp "$netlist" "$out/netlist.v"
    target="netlist $netlist (sha256 $(sha256sum "$out/netlist.v" | cut -c1-12))"
    netlist_copy=$(realpath "$out/netlist.v")
    while read -r line; do
        case "$line" in
            rtl/*)
                if grep -qE '^\s*package\s+\w+\s*;' "$sources/$line"; then
                    packages+=("$line")
                fi
                ;;
            tb/*)
                if [ -n "${packages+set}" ]; then
                    echo "$netlist_copy"
                    printf '%s\n' "${packages[@]}"
                    unset packages
                fi
                echo "$line"
                ;;
            *) echo "$line" ;;
        esac
    done < "$list" > "$out/netlist.f"
    list=$(realpath "$out/netlist.f")

    # The kit's models ask for 10 ps steps, which round the 8.333 ns clock.
    # The bench leaves scan_out unchecked, which the chains drive.
    netlist_options=(-nospecify --timescale-override 1ns/1ps +scan_chains)
fi
echo "Start-up: ${#runs[@]} runs in each of $modes, on the $target${defines[*]:+ with ${defines[*]}}"

# Run one test in one form, then judge its log. A four-state run starts every
# register without reset and every macro word unknown, and random:SEED starts
# them in two states with values drawn from SEED.
run_one() {
    local mode=$1 run=$2 folder=$3
    local name log options start status seconds verdict errors macros moves kept equal different unknown
    local problems=()
    name=$(echo "$run" | sed 's/^+test=//; s/ +/_/g; s/=//g')
    log=$folder/$name.log
    options=()
    if [[ "$mode" == random:* ]]; then
        options=(--two-state="$mode" --two-state-module "$top")

        # The netlist has no delays left once its specify blocks are off, and
        # two-state netlist runs are several times faster without them
        if [ -n "$netlist" ]; then
            options+=(--two-state-untimed)
        fi

        # One drawn value for every word of a memory, which the start state
        # check must reject
        if [ "$START_UP_WORDS" = alike ]; then
            options+=(--two-state-words=alike)
        fi
    fi
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    (cd "$sources" && timeout --kill-after=10 "$limit" poppy sim --threads "$threads" --timescale 1ns/1ps \
        "${options[@]}" "${netlist_options[@]}" "${defines[@]}" $START_UP_OPTIONS -f "$list" --top hogfish_tb $run \
        +period_ns="${CLOCK_PERIOD_NS:-8.333}") \
        > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)

    # Verdict, exit code and error lines
    if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
        problems+=("time-out after $limit s")
    elif [ "$status" -ne 0 ]; then
        problems+=("exit $status")
    fi
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ "$verdict" != "BENCH PASS" ]; then
        problems+=("${verdict:-no verdict}")
    elif grep -q '^BENCH FAIL' "$log"; then
        problems+=("an earlier BENCH FAIL")
    fi
    errors=$(grep -cE '^(ERROR|FATAL)' "$log")
    if [ "$errors" -ne 0 ]; then
        problems+=("$errors error lines")
    fi

    # Start state of every macro
    macros=0
    while read -r label words zero unknown_words alike; do
        macros=$((macros + 1))
        if [ "$mode" = four-state ] && [ "$unknown_words" -ne "$words" ]; then
            problems+=("$label starts with $unknown_words of $words words unknown")
        elif [ "$mode" != four-state ]; then
            if [ "$unknown_words" -ne 0 ]; then
                problems+=("$label starts with $unknown_words unknown words")
            elif [ "$zero" -eq "$words" ]; then
                problems+=("$label starts with every word 0")
            elif [ "$alike" -eq "$words" ]; then
                problems+=("$label starts with every word equal to word 0")
            fi
        fi
    done < <(sed -nE 's/^Start state: (\w+), ([0-9]+) words, ([0-9]+) zero, ([0-9]+) unknown, ([0-9]+) equal to word 0$/\1 \2 \3 \4 \5/p' "$log")
    if [ "$macros" -ne 10 ]; then
        problems+=("start state of $macros macros, not 10")
    fi

    # Groups of the first moves and of the last
    moves=$(sed -nE 's/^Start groups: [0-9]+ first moves, start group equal ([0-9]+), different ([0-9]+), unknown ([0-9]+)$/\1 \2 \3/p' "$log")
    kept=$(sed -nE 's/^Start groups: ([0-9]+) profiles hold the group of their last move, ([0-9]+) do not.*$/\1 \2/p' "$log")
    if [ -z "$moves" ] || [ -z "$kept" ]; then
        problems+=("no count of start groups")
        moves="0 0 0"
    elif [ "${kept#* }" -ne 0 ]; then
        problems+=("${kept#* } profiles without the group of their last move")
    fi
    read -r equal different unknown <<< "$moves"

    if [ "${#problems[@]}" -eq 0 ]; then
        echo "pass $equal $different $unknown" > "$folder/$name.result"
        printf 'Start-up: %s %s pass (%.1f s, first moves %s equal, %s different, %s unknown), log %s\n' \
            "$mode" "$name" "$seconds" "$equal" "$different" "$unknown" "$log"
    else
        echo "fail $equal $different $unknown" > "$folder/$name.result"
        printf 'Start-up: %s %s FAIL (%.1f s, %s), log %s\n' "$mode" "$name" "$seconds" \
            "$(IFS=';'; echo "${problems[*]}" | sed 's/;/, /g')" "$log"
    fi
}

# Start up to three runs at once
for mode in $modes; do
    if [ "$mode" != four-state ] && [[ ! "$mode" =~ ^random:[0-9]+$ ]]; then
        echo "Start-up: FAIL (unknown form $mode)"
        exit 1
    fi
    mkdir -p "$out/${mode/:/_}"
    for run in "${runs[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        run_one "$mode" "$run" "$out/${mode/:/_}" &
    done
done
wait

# Count the failed runs, and check that each form met the start groups that it must
failed=0
total=0
shortfalls=()
for mode in $modes; do
    sums=(0 0 0)
    for result in "$out/${mode/:/_}"/*.result; do
        read -r verdict equal different unknown < "$result"
        total=$((total + 1))
        if [ "$verdict" != pass ]; then
            failed=$((failed + 1))
        fi
        sums=($((sums[0] + equal)) $((sums[1] + different)) $((sums[2] + unknown)))
    done
    echo "Start-up: $mode first moves ${sums[0]} equal to the start group, ${sums[1]} different, ${sums[2]} unknown"
    if [ "$mode" = four-state ] && [ "${sums[2]}" -eq 0 ]; then
        shortfalls+=("no first move met an unknown start group in $mode")
    elif [ "$mode" != four-state ] && { [ "${sums[0]}" -eq 0 ] || [ "${sums[1]}" -eq 0 ]; }; then
        shortfalls+=("$mode missed a start group equal to its move or one different from it")
    fi
done
if [ "$total" -ne $((${#runs[@]} * $(echo "$modes" | wc -w))) ]; then
    shortfalls+=("$total results for $((${#runs[@]} * $(echo "$modes" | wc -w))) runs")
fi

if [ "$failed" -ne 0 ] || [ "${#shortfalls[@]}" -ne 0 ]; then
    detail=""
    if [ "${#shortfalls[@]}" -ne 0 ]; then
        detail=", $(IFS=';'; echo "${shortfalls[*]}" | sed 's/;/, /g')"
    fi
    echo "Start-up: FAIL ($failed of $total runs$detail)"
    exit 1
fi
echo "Start-up: PASS ($total runs in $(echo "$modes" | wc -w) forms on the $target)"
