#!/bin/bash
# Bad inputs for the views read-back

views=$1
work=$2
fill_timing=$3
design=${DESIGN_NAME:-hogfish}
mkdir -p "$work"
rejected=0
failures=0

note() {
    echo "Views cases: $*"
}

# Pass when the check failed and its output names the expected fault
expect_failure() {
    local name=$1 message=$2
    shift 2
    if "$@" > "$work/$name.log" 2>&1; then
        note "$name was not rejected"
        failures=$((failures + 1))
    elif ! grep -q -F -- "$message" "$work/$name.log"; then
        note "$name was rejected without \"$message\", see $work/$name.log"
        failures=$((failures + 1))
    else
        note "$name rejected as expected: $(grep -m1 -F -- "$message" "$work/$name.log")"
        rejected=$((rejected + 1))
    fi
}

# Move tdo 5 um along the north edge
awk '/^  PIN tdo$/ { inside = 1 } inside && $1 == "RECT" { $2 += 5; $4 += 5; $0 = "        " $0 } /^  END tdo$/ { inside = 0 } { print }' \
    "$views/$design.lef" > "$work/pin_moved.lef"
expect_failure pin_moved "pin tdo: no Metal2 pin shape" \
    python3 scripts/check_views.py gds "$views" --lef "$work/pin_moved.lef"

# Leave scan_out[7] out of the abstract
sed '/^  PIN scan_out\[7\]$/,/^  END scan_out\[7\]$/d' "$views/$design.lef" > "$work/pin_missing.lef"
expect_failure pin_missing_gds "GDS label scan_out[7]" \
    python3 scripts/check_views.py gds "$views" --lef "$work/pin_missing.lef"
expect_failure pin_missing_macro "pin scan_out[7] is missing from the LEF" \
    python3 scripts/check_views.py macro "$views" --lef "$work/pin_missing.lef" --out "$work/macro"

# Close every layer over the whole die, as the abstract of release 1.0 did
awk '$1 == "SIZE" && !size { width = $2; height = $4; size = 1 }
     /^  OBS$/ { blocked = 1 }
     blocked && $1 == "RECT" { next }
     { print }
     blocked && $1 == "LAYER" { printf "     RECT  0 0 %s %s ;\n", width, height }
     /^  END$/ { blocked = 0 }' "$views/$design.lef" > "$work/closed.lef"
expect_failure closed_reach "chip wires too near the obstruction" \
    python3 scripts/check_views.py reach "$views" --lef "$work/closed.lef" --out "$work/closed"

# Open TopMetal2 over the whole die, straps and all
awk '/^  OBS$/ { blocked = 1 } blocked && $1 == "LAYER" { top = ($2 == "TopMetal2") } blocked && top && $1 == "RECT" { next }
     /^  END$/ { blocked = 0 } { print }' "$views/$design.lef" > "$work/straps_open.lef"
expect_failure straps_open "holds metal of another net" \
    python3 scripts/check_views.py gds "$views" --lef "$work/straps_open.lef"

# Slide an east pin 0.63 um south, so that its opening takes in the pin 0.84 um
# below it: eligible_queue[0] of hogfish, or the pin that the block names
slid=${VIEWS_SLID_PIN:-eligible_queue[0]}
awk -v pin="$slid" '$0 == "  PIN " pin { inside = 1 } inside && $1 == "RECT" { $3 -= 0.63; $5 -= 0.63; $0 = "        " $0 }
     $0 == "  END " pin { inside = 0 } { print }' "$views/$design.lef" > "$work/pin_slid.lef"
expect_failure pin_slid "$slid on Metal3: the opening holds metal of another net" \
    python3 scripts/open_abstract.py "$work/pin_slid.lef" "$work/pin_slid_open.lef" \
    --tech "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef" --map "$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map" \
    --gds "$views/$design.gds"

# Name a missing flop in the func constraints
cat "$views/${design}_func.sdc" tests/cases/views_missing_pin.sdc > "$work/missing_pin.sdc"
expect_failure missing_pin_sdc "u_tap.test_mode_missing" \
    python3 scripts/check_views.py sdc "$views" --mode func --sdc "$work/missing_pin.sdc" --out "$work/sdc"

# Give a check its own copy of the views, with links to every file but those
# it replaces
views_copy() {
    mkdir -p "$work/$1"
    for file in "$views"/*; do
        ln -sf "$(realpath "$file")" "$work/$1/$(basename "$file")"
    done
}

# Drop the parasitics of the first net in the slow SPEF with fill, which has
# loads
views_copy spef_cut
rm "$work/spef_cut/${design}_slow_fill.spef"
awk '$1 == "*D_NET" && !cut { skip = 1; cut = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
    "$views/${design}_slow_fill.spef" > "$work/spef_cut/${design}_slow_fill.spef"
expect_failure spef_cut "unannotated drivers, the first" \
    python3 scripts/check_views.py sdc "$work/spef_cut" --mode func --out "$work/spef_cut_check"

# Drop the same net from the slow SPEF without fill, whose annotation the
# timer does not report
views_copy spef_cut_nofill
rm "$work/spef_cut_nofill/${design}_slow_nofill.spef"
awk '$1 == "*D_NET" && !cut { skip = 1; cut = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
    "$views/${design}_slow_nofill.spef" > "$work/spef_cut_nofill/${design}_slow_nofill.spef"
expect_failure spef_cut_nofill "nets in one of the slow SPEFs alone: 1" \
    python3 scripts/check_views.py corners "$work/spef_cut_nofill"

# Hand over the fast SPEF with fill in place of the one without, so that the
# views lose the lower bound
views_copy one_bound
ln -sf "$(realpath "$views/${design}_fast_fill.spef")" "$work/one_bound/${design}_fast_nofill.spef"
expect_failure one_bound "ps above the worse bound" \
    python3 scripts/check_views.py fill "$work/one_bound" --mode func --corner fast --fill-timing "$fill_timing" \
    --out "$work/one_bound_check"

# Compare with a fill timing folder that has no summary
mkdir -p "$work/no_fill_timing"
expect_failure no_summary "summary.json: run make fill-timing first" \
    python3 scripts/check_views.py fill "$views" --mode func --corner slow --fill-timing "$work/no_fill_timing" \
    --out "$work/no_summary_check"

# Check the integration notes without the timing figures
expect_failure no_timing_figures "signoff-timing (not written: give its inputs)" \
    python3 scripts/integration_tables.py "$views" $VIEWS_TABLES_ARGS --check doc/integration.rst

# A block that gives its outline, pin and tap counts and identity to the
# read-back is also checked on an abstract one row short, one without a pin,
# one without a VDD tap, and on a netlist expected to carry hogfish's VERSION
# and IDCODE
if [ -n "$VIEWS_CHECK_ARGS" ]; then
    awk '$1 == "SIZE" && !size { $4 -= 3.78; $0 = "  " $0; size = 1 } { print }' "$views/$design.lef" > "$work/row_short.lef"
    expect_failure row_short "um, the outline" \
        python3 scripts/check_views.py abstract "$views" --lef "$work/row_short.lef" $VIEWS_CHECK_ARGS
    expect_failure pin_missing_abstract "signal pins, the block" \
        python3 scripts/check_views.py abstract "$views" --lef "$work/pin_missing.lef" $VIEWS_CHECK_ARGS
    awk '/^  PIN VDD$/ { inside = 1 } inside && $1 == "PORT" && !cut { skip = 1; cut = 1 }
         !skip { print } skip && $1 == "END" { skip = 0 } /^  END VDD$/ { inside = 0 }' \
        "$views/$design.lef" > "$work/tap_missing.lef"
    expect_failure tap_missing "the abstract has supply taps" \
        python3 scripts/check_views.py abstract "$views" --lef "$work/tap_missing.lef" $VIEWS_CHECK_ARGS

    block_design=$(sed -n 's/.*--design \([^ ]*\).*/\1/p' <<< "$VIEWS_CHECK_ARGS")
    python3 - "$block_design" "$work/identity_1x.json" <<'PYTHON'
import json
import re
import sys

description = json.load(open(sys.argv[1]))
package = open("rtl/hogfish_pkg.sv").read()
for name in ("VERSION", "IDCODE"):
    value = re.search(rf"localparam logic \[31:0\] {name} = (32'h[0-9A-Fa-f_]+);", package).group(1)
    description["bench"]["defines"][f"HOGFISH_{name}"] = value
json.dump(description, open(sys.argv[2], "w"), indent=2)
PYTHON
    expect_failure identity_1x "VERSION read" \
        python3 scripts/check_views.py netlist "$views" --models $VIEWS_MODELS --design "$work/identity_1x.json" \
        --out "$work/identity_1x"
fi

note "$rejected rejected, $failures not"
[ "$failures" -eq 0 ]
