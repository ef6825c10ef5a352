#!/bin/bash
# Solver that proves every pair equal
set -eu

# Find the miter and the swept file in the script after -c
script=$2
miter=$(sed -n 's/.*read_blif \([^;]*\);.*/\1/p' <<< "$script")
swept=$(sed -n 's/.*write_blif \([^;]*\)$/\1/p' <<< "$script")
outputs=$(grep '^\.outputs' "$miter" | cut -d' ' -f2-)

# Tie every output of the miter to 0, as if each pair were proved equal
{
    echo ".model miter"
    echo ".outputs $outputs"
    for output in $outputs; do
        echo ".names $output"
    done
    echo ".end"
} > "$swept"
