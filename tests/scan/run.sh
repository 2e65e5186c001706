#!/bin/sh
# Scan shift simulation of a netlist
set -eu
build=${BUILD:-build}
level=${SCAN_LEVEL:-duc_lane}
netlist=${SCAN_NETLIST:-$build/$level/6_final.v}
extra=""
define=""
if [ "$level" = moira_duc ]; then
    extra=${SCAN_LANE_NETLIST:-$build/duc_lane/6_final.v}
    define=-DSCAN_TOP
    [ -f "$extra" ] || { echo "scan: missing $extra"; exit 1; }
fi
out=$build/scan/$level
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
[ -f "$netlist" ] || { echo "scan: missing $netlist"; exit 1; }
mkdir -p "$out"

# Verilator cannot clock the kit's primitive-based cell models, so cells come from the Liberty
echo "scan: writing cell models from the Liberty"
TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    >"$out/cells.log" 2>&1 || { echo "scan: cell models failed"; exit 1; }

echo "scan: building $netlist $extra"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$out/obj" --top-module scan_tb \
    -DFUNCTIONAL $define tests/scan/scan_tb.sv "$netlist" $extra \
    "$out/cells.v" tests/scan/clock_gate_model.v \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" -o scan_sim >"$out/build.log" 2>&1 \
    || { grep -m 10 "%Error" "$out/build.log"; echo "scan: build failed"; exit 1; }

echo "scan: shifting"
timeout 900 "$out/obj/scan_sim" | tee "$out/run.log"
grep -q "^SCAN PASS$" "$out/run.log"
