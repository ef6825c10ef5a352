#!/bin/bash
# Bad inputs for the fill's extraction, timing sessions and summary

extract=$1
timing=$2
def=$3
report=$4
unfilled_gds=$5
work=$6
rm -rf "$work" && mkdir -p "$work"
rejected=0
failures=0
modes="func shift capture mbist"
: "${FILL_STA_RUN:?}" "${FILL_SETUP_WINDOW_NS:?}" "${FILL_SETUP_LOSS_NS:?}" "${DESIGN_NAME:?}"
corners="slow typ fast"

note() {
    echo "Fill timing cases: $*"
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

extract_session() {
    local corner=$1 shapes=$2 def_in=$3 folder=$4
    mkdir -p "$folder"
    CORNER=$corner RESULTS_DIR=$folder FILL_SHAPES=$shapes DEF_IN=$def_in $FILL_STA_RUN scripts/fill_extract.tcl
}

timing_session() {
    local mode=$1 corner=$2 spef_dir=$3 signoff_report=$4 folder=$5
    shift 5
    mkdir -p "$folder"
    env MODE=$mode CORNER=$corner RESULTS_DIR=$folder SPEF_DIR=$spef_dir DEF_IN=$def SIGNOFF_REPORT=$signoff_report "$@" \
        $FILL_STA_RUN scripts/fill_timing.tcl
}

summary() {
    python3 scripts/fill_timing_summary.py "$1" --modes $modes --corners $corners --window "$FILL_SETUP_WINDOW_NS" \
        --loss "$FILL_SETUP_LOSS_NS" -o "$1/summary.json"
}

for corner in $corners; do
    for bound in nofill fill; do
        spef=$extract/${DESIGN_NAME}_${corner}_$bound.spef
        test -f "$spef" || { note "no $spef; run make fill-extract"; exit 1; }
    done
done
for mode in $modes; do
    for corner in $corners; do
        test -f "$timing/${mode}_$corner/endpoints.tsv" || { note "no session ${mode}_$corner in $timing; run make fill-timing"; exit 1; }
    done
done

# The routed GDS, before the fill
expect_failure no_fill "holds no metal fill on datatype 22" \
    python3 scripts/fill_shapes.py "$unfilled_gds" --top "$DESIGN_NAME" -o "$work/no_fill.txt"

# An empty fill list
: > "$work/empty.txt"
expect_failure empty_list "holds no fill shapes" extract_session slow "$work/empty.txt" "$def" "$work/empty"

# The die in microns, from the DEF
read -r die_x die_y < <(awk '$1 == "UNITS" { units = $4 } $1 == "DIEAREA" { print $7 / units, $8 / units; exit }' "$def")

# A thousand fill rectangles and one past the east edge of the die
head -1000 "$extract/fill_shapes.txt" > "$work/outside.txt"
awk -v x="$die_x" 'BEGIN { print "Metal3", x, 100, x + 5, 105 }' >> "$work/outside.txt"
expect_failure outside "1 fill rectangles reach outside the die" \
    extract_session slow "$work/outside.txt" "$def" "$work/outside"

# A rectangle on a layer that the technology lacks
{ head -1000 "$extract/fill_shapes.txt"; echo "Metal9 100 100 105 105"; } > "$work/bad_layer.txt"
expect_failure bad_layer "no layer Metal9 in the technology" \
    extract_session slow "$work/bad_layer.txt" "$def" "$work/bad_layer"

# Plates over the whole die on Metal2 to Metal5, which overlap every wire
for layer in Metal2 Metal3 Metal4 Metal5; do
    echo "$layer 0.0 0.0 $die_x $die_y"
done > "$work/plates.txt"
expect_failure plates "fill changes the wire capacitance by -" \
    extract_session slow "$work/plates.txt" "$def" "$work/plates"

# The DEF with the routing of _00002_ removed
awk '$1 == "-" && $2 == "_00002_" { net = 1; print; next }
     net && ($1 == "+" || $1 == "NEW") { if ($NF == ";") { print "      ;"; net = 0 } next }
     { net = 0; print }' "$def" > "$work/unrouted.def"
head -1000 "$extract/fill_shapes.txt" > "$work/thousand.txt"
expect_failure unrouted "${DESIGN_NAME}_slow_nofill.spef leaves " \
    extract_session slow "$work/thousand.txt" "$work/unrouted.def" "$work/unrouted"

# A sign-off report without the typical corner's figures
grep -v 'typ_1p20V_25C_ns"' "$report" > "$work/no_typical.json"
expect_failure no_typical "no setup_slack_func_typ_1p20V_25C_ns in" \
    timing_session func typ "$extract" "$work/no_typical.json" "$work/no_typical"

# No parasitics
mkdir -p "$work/no_spef"
expect_failure no_spef "no parasitics $work/no_spef/${DESIGN_NAME}_fast_nofill.spef" \
    timing_session func fast "$work/no_spef" "$report" "$work/no_spef_session"

# A hundred paths in each group, which leave endpoints out
expect_failure few_paths "endpoints have max paths without fill, but the timer gives" \
    timing_session shift fast "$extract" "$report" "$work/few_paths" FILL_TIMING_GROUP_PATHS=100

# Copy the sessions for the summary, each folder linked unless a case changes it
sessions() {
    local folder=$1
    rm -rf "$folder" && mkdir -p "$folder"
    for session in "$timing"/*_*/; do
        ln -s "$(realpath "$session")" "$folder/$(basename "$session")"
    done
}
own_copy() {
    rm "$1/$2" && cp -r "$timing/$2" "$1/$2"
}

# A session missing
sessions "$work/missing_session"
rm "$work/missing_session/shift_typ"
expect_failure missing_session "no session shift typ" summary "$work/missing_session"

# An endpoint missing from a table
sessions "$work/missing_endpoint"
own_copy "$work/missing_endpoint" func_fast
sed -i '2d' "$work/missing_endpoint/func_fast/endpoints.tsv"
expect_failure missing_endpoint "setup endpoints, the session timed" summary "$work/missing_endpoint"

# An endpoint missing from a table and from the session's count, so that
# only the other corners show it
sessions "$work/counted_out"
own_copy "$work/counted_out" func_fast
sed -i '2d' "$work/counted_out/func_fast/endpoints.tsv"
python3 -c "import json, sys; name = sys.argv[1]; record = json.load(open(name)); record['setup_endpoints'] -= 1; record['hold_endpoints'] -= 1; json.dump(record, open(name, 'w'))" \
    "$work/counted_out/func_fast/figures.json"
expect_failure counted_out "func: 1 setup endpoints differ between slow and fast" summary "$work/counted_out"

# A session record without its hold figure
sessions "$work/record_short"
own_copy "$work/record_short" capture_typ
python3 -c "import json, sys; name = sys.argv[1]; record = json.load(open(name)); del record['hold_fill_ns']; json.dump(record, open(name, 'w'))" \
    "$work/record_short/capture_typ/figures.json"
expect_failure record_short "is not the record of capture typ, or lacks hold_fill_ns" summary "$work/record_short"

# A slack that is not a number
sessions "$work/unparsed"
own_copy "$work/unparsed" capture_slow
awk -F '\t' -v OFS='\t' 'NR == 3 { $3 = "0.7x" } { print }' "$timing/capture_slow/endpoints.tsv" \
    > "$work/unparsed/capture_slow/endpoints.tsv"
expect_failure unparsed "is not a number" summary "$work/unparsed"

# Change one endpoint's slack in a table. A loss moves the first endpoint
# that stays above the session's worst slack and falls under the window, and
# a value becomes the worst, with the session's figure changed to match. A
# setup slack moves the data part of the endpoint's loss split with it.
doctor() {
    python3 - "$@" <<'EOF'
import json, sys
folder, column, change, value = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
record = json.load(open(folder + "/figures.json"))
lines = open(folder + "/endpoints.tsv").read().splitlines()
header = lines[0].split("\t")
index, nofill = header.index(column), header.index(column.replace("_fill_", "_nofill_"))
for number, line in enumerate(lines[1:], 1):
    fields = line.split("\t")
    if fields[index] == "-":
        continue
    if change == "loss":
        slack = float(fields[nofill]) - value
        if not record[column] < slack < float(sys.argv[5]):
            continue
    else:
        slack = record[column] = value
    if column == "setup_fill_ns":
        data = header.index("setup_data_ns")
        fields[data] = f"{float(fields[data]) + float(fields[index]) - slack:.6f}"
    fields[index] = f"{slack:.6f}"
    lines[number] = "\t".join(fields)
    print(fields[0])
    break
open(folder + "/endpoints.tsv", "w").write("\n".join(lines) + "\n")
json.dump(record, open(folder + "/figures.json", "w"), indent=2)
EOF
}

# A setup endpoint at the slow corner that loses 2 ns to the fill
sessions "$work/setup_loss"
own_copy "$work/setup_loss" func_slow
endpoint=$(doctor "$work/setup_loss/func_slow" setup_fill_ns loss 2.0 "$FILL_SETUP_WINDOW_NS")
expect_failure setup_loss "up to 2.0000 ns at $endpoint" summary "$work/setup_loss"

# A hold miss with the fill at the fast corner
sessions "$work/hold_miss"
own_copy "$work/hold_miss" mbist_fast
endpoint=$(doctor "$work/hold_miss/mbist_fast" hold_fill_ns worst -0.01)
expect_failure hold_miss "mbist fast: 1 hold endpoints negative at the worse bound, -0.0100 ns at $endpoint" \
    summary "$work/hold_miss"

# A setup miss with the fill at the typical corner
sessions "$work/setup_miss"
own_copy "$work/setup_miss" shift_typ
endpoint=$(doctor "$work/setup_miss/shift_typ" setup_fill_ns worst -0.01)
expect_failure setup_miss "shift typ: setup -0.0100 ns with fill at $endpoint" summary "$work/setup_miss"

# The capture part of the first setup loss split that has one, turned round,
# so that the parts no longer make up the loss
sessions "$work/bad_split"
own_copy "$work/bad_split" func_slow
awk -F '\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i }
     NR > 1 && !done && $column["setup_capture_ns"] !~ /^(-|-?0\.0+)$/ {
         $column["setup_capture_ns"] = sprintf("%.6f", -$column["setup_capture_ns"]); done = 1 }
     { print }' "$timing/func_slow/endpoints.tsv" > "$work/bad_split/func_slow/endpoints.tsv"
expect_failure bad_split "does not add up to the loss of" summary "$work/bad_split"

# A setup entry without its split
sessions "$work/no_split"
own_copy "$work/no_split" capture_typ
awk -F '\t' -v OFS='\t' 'NR == 1 { for (i = 1; i <= NF; i++) column[$i] = i }
     NR > 1 && !done && $column["setup_launch_ns"] != "-" { $column["setup_launch_ns"] = "-"; done = 1 }
     { print }' "$timing/capture_typ/endpoints.tsv" > "$work/no_split/capture_typ/endpoints.tsv"
expect_failure no_split "is not three numbers" summary "$work/no_split"

note "$rejected rejected, $failures not"
[ "$failures" -eq 0 ]
