#!/usr/bin/env bash
# Build and run the Moira-DUC testbench
set -euo pipefail
cd "$(dirname "$0")/.."

# The target is rtl (the default) or model, which puts the reference model in place of the design
# to check the bench itself. Test names may follow. RTL_DIR points the rtl target at another copy of
# the RTL, and the bench is then built next to that copy.
target=${1:-rtl}
shift || true
rtl_dir=${RTL_DIR:-rtl}
base=build/bench
if [ -n "${RTL_DIR:-}" ]; then
  base=$(dirname "$RTL_DIR")/bench
fi
out=$base/$target
mkdir -p "$out"

runs=(
  "+test=workload"
  "+test=burst64"
  "+test=burst_frac"
  "+test=loop"
  "+test=hop"
  "+test=commit"
  "+test=ring +seed=7"
  "+test=prefill"
  "+test=gaps +seed=3"
  "+test=resets +seed=5"
  "+test=reset_sweep"
  "+test=after_reset"
)
if [ $# -gt 0 ]; then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
model_files=(model/duc_model_pkg.sv model/duc_model.sv)

# check the model arithmetic against the Python formulas
echo "== model arithmetic"
mkdir -p "$base/arith"
python3 tests/cases/model_arith.py 1 > "$base/arith/vectors.txt"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --Mdir "$base/arith/obj" \
  --top-module model_arith_tb "${model_files[@]}" tests/cases/model_arith_tb.sv -o arith_sim \
  > "$base/arith/build.log" 2>&1
"$base/arith/obj/arith_sim" +vectors="$base/arith/vectors.txt" | grep '^ARITH' | tee "$base/arith/run.log"
grep -q '^ARITH PASS' "$base/arith/run.log"

# collect the design
case $target in
  rtl)
    if [ ! -d "$rtl_dir/lane" ]; then
      echo "no RTL in $rtl_dir"
      exit 2
    fi
    design_files=($(ls "$rtl_dir"/common/*.sv "$rtl_dir"/lane/*.sv "$rtl_dir"/top/*.sv | sort))
    design_files+=("$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
                   "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v")
    ;;
  model)
    # wrap the model in the design's ports
    cat > "$out/moira_duc.sv" <<'EOF'
// moira_duc made of the reference model, to check the bench
module moira_duc (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic        iq_valid,
  input  logic [63:0] iq_data,
  output logic        iq_ready,
  output logic [63:0] dac_data,
  output logic        dac_frame,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        trigger,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);
  duc_model inner (.*);
  assign scan_out = '0;
endmodule
EOF
    design_files=("$out/moira_duc.sv")
    ;;
  *)
    echo "unknown target $target"
    exit 2
    ;;
esac

# build the bench
echo "== building the bench around the $target in $out"
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --Mdir "$out/obj" --top-module moira_duc_tb -o bench \
  "${model_files[@]}" tb/moira_duc_tb.sv "${design_files[@]}" > "$out/build.log" 2>&1 || {
  grep -E '%Error' "$out/build.log" | head -20
  echo "== build FAILED, see $out/build.log"
  exit 1
}
echo "== built in $(( $(date +%s) - start )) s"

# run every test
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$out/${name//[=,]/_}.log"
  run_start=$(date +%s.%N)
  set +e
  "$out/obj/bench" $plusargs +period_ns=8.68 > "$log" 2>&1
  status=$?
  set -e
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  figure=$(grep -o 'FIGURE dac_samples_per_cycle [0-9.]*' "$log" | awk '{print " " $3 " samples/cycle"}' || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-32s PASS %6.2f s%s\n' "$name" "$seconds" "$figure"
  else
    printf '%-32s FAIL %6.2f s%s\n' "$name" "$seconds" "$figure"
    # a failing run may have no line of either kind, which must not stop the other runs
    { grep -E '^MISMATCH' "$log" | head -3 || true; grep -E 'CHECK FAILED|^BENCH .*:' "$log" | head -10 || true; } \
      | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "== $(( ${#runs[@]} - failed )) of ${#runs[@]} runs passed in $(echo "$(date +%s.%N) - $total_start" | bc) s"
[ $failed -eq 0 ]
