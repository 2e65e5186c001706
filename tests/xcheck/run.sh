#!/bin/sh
# Run the four-state reset check on the synthesized netlists
set -eu
build=${BUILD:-build}
out=$build/xcheck
mkdir -p "$out"
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
top=${XCHECK_TOP:-$build/moira_duc/1_synth.v}
lane=${XCHECK_LANE:-$build/duc_lane/1_synth.v}
for file in "$top" "$lane"; do
    [ -f "$file" ] || { echo "xcheck: missing $file"; exit 1; }
done

echo "xcheck: compiling $top and $lane"
iverilog -g2012 -DFUNCTIONAL -o "$out/xcheck.vvp" tests/xcheck/xcheck_tb.v "$top" "$lane" \
    "$lib/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$lib/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" >"$out/compile.log" 2>&1 \
    || { tail -20 "$out/compile.log"; echo "xcheck: compile failed"; exit 1; }

echo "xcheck: simulating"
timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/run.log"
grep -q "^XCHECK PASS$" "$out/run.log" && ! grep -q "XCHECK FAIL" "$out/run.log"
