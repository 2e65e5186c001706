#!/usr/bin/env bash
# Measure the Moira-DUC latencies on every lane
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/bench/latency
mkdir -p "$out"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

echo "== building the latency bench in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --Mdir "$out/obj" --top-module latency_tb -o latency \
  tests/latency/latency_tb.sv $(ls rtl/common/*.sv rtl/lane/*.sv rtl/top/*.sv | sort) \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  > "$out/build.log" 2>&1 || { grep -E '%Error' "$out/build.log" | head -20; echo "== build FAILED"; exit 1; }

# measure against the bounds of the specification
echo "== measuring"
"$out/obj/latency" +period_ns=8.68 | tee "$out/measure.log" | grep '^LATENCY'
verdict=$(grep -E '^LATENCY (PASS|FAIL)' "$out/measure.log" | tail -1)

# a bound below the real latency must fail
echo "== checking that a bound of 19 cycles fails"
"$out/obj/latency" +period_ns=8.68 +read_bound=19 > "$out/bound19.log" 2>&1 || true
if grep -q '^LATENCY FAIL' "$out/bound19.log"; then
  echo "== bound of 19 cycles fails as it must"
  negative=ok
else
  echo "== bound of 19 cycles did not fail"
  negative=bad
fi

[ "$verdict" = "LATENCY PASS" ] && [ "$negative" = ok ]
