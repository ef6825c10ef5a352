#!/bin/sh
# Placed netlist against the RTL
set -e

# The checker refuses paths through links and inputs in its own folder, so the
# work folder is resolved and the inputs go one folder below it
netlist=$1
stages=$2
work=$(realpath -m "$3")
shift 3

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs="--lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $MACROS; do
    libs="$libs --lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib"
done

rm -rf "$work"
mkdir -p "$work/in"
echo "Equivalence: writing the reference from the RTL"
gatesyn ref --top "$DESIGN_NAME" $libs --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1

# Scan outputs are added by the flow and compared in no mode, so they leave the copy too
echo "Equivalence: copying the netlist without scan outputs"
python3 - "$netlist" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r",\s*scan_out\)", ")", text, count=1)
text = re.sub(r"\(scan_out,\s*", "(", text, count=1)
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r"output (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", text, count=1)
open(sys.argv[2], "w").write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

liberty="'$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib'"
for macro in $MACROS; do
    liberty="$liberty, '$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done

# Several clocks, so pulses and crossings are left to the simulator and the
# crossing check; scan enable is held off, as in service
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$DESIGN_NAME'
verilog_design2_top: '$DESIGN_NAME'
liberty_files: [$liberty]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk', 'tck']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-8}
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'equiv.log'
JOB

echo "Equivalence: running the checker in $work"
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
echo "Equivalence: exit $status (only 0 is a pass)"
exit $status
