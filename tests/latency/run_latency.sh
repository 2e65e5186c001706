#!/usr/bin/env bash
# Measure the Moira-DUC latencies on every lane
set -euo pipefail
cd "$(dirname "$0")/../.."

# run the bench on the layout netlists instead of the RTL
if [ -n "${LATENCY_TOP:-}${LATENCY_LANE:-}" ]; then
  top=${LATENCY_TOP:-}
  lane=${LATENCY_LANE:-}
  out=${LATENCY_OUT:-build/bench/latency_netlist}
  lib=$PDK_ROOT/ihp-sg13g2/libs.ref
  for netlist in "$top" "$lane"; do
    [ -n "$netlist" ] && [ -f "$netlist" ] || { echo "== missing netlist '$netlist'"; echo "== netlist run FAILED"; exit 1; }
  done
  mkdir -p "$out"
  rm -f "$out/obj/latency" "$out/measure.log"

  # write cell models from the Liberty, because Verilator cannot clock the kit's primitive-based models
  echo "== writing cell models from the Liberty"
  TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { echo "== cell models FAILED"; exit 1; }

  # build the C++ without optimization, because the run takes seconds and the optimized build minutes
  echo "== building the latency bench on $top with $lane in $out"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    --Mdir "$out/obj" --top-module latency_tb -o latency \
    tests/latency/latency_tb.sv tests/latency/netlist_probes.sv "$top" "$lane" "$out/cells.v" tests/scan/clock_gate_model.v \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$lib/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    > "$out/build.log" 2>&1 || { grep -E '%Error' "$out/build.log" | head -20; echo "== netlist build FAILED"; exit 1; }

  # measure with the specification's latencies as bounds
  echo "== measuring"
  status=0
  timeout "${LATENCY_TIMEOUT:-600}" "$out/obj/latency" +period_ns=8.68 +read_bound=20 +apply_bound=3 \
    > "$out/measure.log" 2>&1 || status=$?
  grep '^LATENCY' "$out/measure.log" || true
  if [ "$status" -ne 0 ]; then
    echo "== simulation ended with status $status (124 is a time-out)"
    echo "== netlist run FAILED"
    exit 1
  fi

  # require exactly 20 and 3 cycles in every lane, since the bench only checks the bounds
  if awk '/^LATENCY lane [0-3]: SRAM read to DAC/ && !seen[$3]++ {
            lanes++
            if ($8 != 20 || $16 != 3) bad = 1
          }
          /^LATENCY PASS$/ { pass = 1 }
          END { exit !(lanes == 4 && pass && !bad) }' "$out/measure.log"; then
    echo "== netlist latencies are 20 and 3 cycles in every lane"
    exit 0
  fi
  echo "== netlist latencies differ from 20 and 3 cycles, or a lane is missing"
  echo "== netlist run FAILED"
  exit 1
fi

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
