#!/bin/sh
# Run the status loop unit bench on the top's ring node
set -eu
build=${BUILD:-build}
out=$build/status
mkdir -p "$out"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
node=${STATUS_NODE:-rtl/top/top_ring_node.sv}
for file in tests/status/status_tb.sv rtl/common/duc_sync.sv rtl/common/ring_frame.sv \
    rtl/common/duc_clock_gate.sv "$node" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
    [ -f "$file" ] || { echo "status: missing $file"; exit 1; }
done

echo "status: compiling $node"
rm -f "$out/status.vvp" "$out/run.log"
iverilog -g2012 -o "$out/status.vvp" tests/status/status_tb.sv rtl/common/duc_sync.sv \
    rtl/common/ring_frame.sv rtl/common/duc_clock_gate.sv "$node" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" >"$out/compile.log" 2>&1 \
    || { grep -v "sorry:" "$out/compile.log" | head -20; echo "status: compile failed"; exit 1; }

# A run that times out has no verdict line and fails below.
echo "status: simulating"
timeout 300 vvp -n "$out/status.vvp" | tee "$out/run.log"
grep -q "^STATUS PASS" "$out/run.log" && ! grep -q "STATUS FAIL" "$out/run.log"
