#!/bin/bash
# Testbench of the sign-off's runs with the pin dump bound in
#   pin_bench.sh build OBJ_DIR SOURCES DESIGN_JSON EXTRA_FILE
#   pin_bench.sh run OBJ_DIR LOG DUMP +plusarg ...
# The build takes the simulator's Verilator-compatible options of the sign-off
# bench, and each run starts from all ones with seed 1, as the mutant runs do.
set -o pipefail
action=$1
obj=$2

case "$action" in
build)
    sources=$3
    design=$4
    extra=$5
    mapfile -t files < <(python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + design["bench"]["files"]:
    print(name.replace("build/hogfish64/src", sys.argv[2], 1))' "$design" "$sources")
    mapfile -t defines < <(python3 -c 'import json, sys
for name, value in (json.load(open(sys.argv[1]))["bench"].get("defines") or {}).items():
    print(f"-D{name}={value}")' "$design")
    kit=$PDK_ROOT/ihp-sg13g2/libs.ref
    mkdir -p "$obj"
    poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --top-module hogfish_tb -j 4 "${defines[@]}" -I"$sources/tb" -I"$sources/rtl" --Mdir "$obj" -o bench \
        "$kit"/sg13g2_stdcell/verilog/sg13g2_stdcell.v "$kit"/sg13g2_stdcell/verilog/sg13g2_udp.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
        "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v \
        "${files[@]}" "$extra" > "$obj/build.log" 2>&1
    status=$?
    if [ "$status" -ne 0 ] || [ ! -x "$obj/bench" ]; then
        tail -20 "$obj/build.log"
        exit 1
    fi
    ;;
run)
    log=$3
    dump=$4
    shift 4
    # Stop a run that hangs, as the sign-off's limit per run does
    timeout 300 "$obj/bench" +verilator+seed+1 +verilator+rand+reset+1 "$@" +period_ns=8.333 +pin_dump="$dump" > "$log" 2>&1
    ;;
*)
    echo "pin_bench.sh: build or run, not '$action'"
    exit 2
    ;;
esac
