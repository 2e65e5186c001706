#!/bin/sh
# Show that the flat timing script fails on bad inputs, each for its own reason
set -eu
cd "$(dirname "$0")/../.."
scratch=${FLAT_SCRATCH:-build/flat}/bad_input
rm -rf "$scratch"
mkdir -p "$scratch"

# the trial inputs: the newest top netlist, no top parasitics, the lane's slow-corner extraction
top=${FLAT_TOP:-}
if [ -z "$top" ]; then
    for stage in 6_final 4_cts 3_place 2_floorplan; do
        if [ -f "build/moira_duc/$stage.v" ]; then
            top=build/moira_duc/$stage.v
            break
        fi
    done
fi
parasitics=build/signoff/duc_lane/parasitics
slow=$parasitics/$(ls "$parasitics" | grep '^slow_.*\.spef$' | head -1)
fast=$parasitics/$(ls "$parasitics" | grep '^fast_.*\.spef$' | head -1)
for file in "$top" "$slow" "$fast" build/duc_lane/6_final.v; do
    [ -f "$file" ] || { echo "flat bad input: $file is missing, so nothing can be shown"; exit 1; }
done
echo "flat bad input: top $top, lane parasitics $slow"
failed=0

# run the script on one bad input and expect a failure with the given text in its log
expect() {
    name=$1
    text=$2
    shift 2
    echo "flat bad input: $name"
    if env FLAT_MODE=func FLAT_CORNER=slow FLAT_TOP="$top" FLAT_LANE=build/duc_lane/6_final.v \
        FLAT_TOP_SPEF=none FLAT_LANE_SPEF="$slow" "$@" \
        sta -no_splash -threads 4 -exit tests/flat/flat_timing.tcl >"$scratch/$name.log" 2>&1; then
        echo "flat bad input: $name passed, so the check does not work"
        failed=1
    elif ! grep -q "FLAT TIMING.* FAIL" "$scratch/$name.log"; then
        echo "flat bad input: $name failed without a verdict line, see $scratch/$name.log"
        failed=1
    elif ! grep -q -e "$text" "$scratch/$name.log"; then
        echo "flat bad input: $name failed for another reason:"
        grep "FAIL" "$scratch/$name.log" | head -5
        failed=1
    else
        echo "flat bad input: $name failed as it should: $(grep -m1 -e "$text" "$scratch/$name.log")"
    fi
}

expect missing_lane_spef "FLAT_LANE_SPEF names .*not a readable file" \
    FLAT_LANE_SPEF="$scratch/missing.spef"

expect lane_spef_as_top "extraction of 'duc_lane', not of moira_duc" \
    FLAT_TOP_SPEF="$slow"

expect fast_spef_at_slow "is not a slow-corner extraction" \
    FLAT_LANE_SPEF="$fast"

# give a lane netlist that holds no duc_lane, so the top links with black boxes
printf 'module spare_lane (a);\n  input a;\nendmodule\n' >"$scratch/spare_lane.v"
expect lane_netlist_without_lane "instances have no slow view, among them u_lane[0-3] (duc_lane)" \
    FLAT_LANE="$scratch/spare_lane.v"

# drop the first 200 nets of the lane's extraction, as a stale or partial SPEF would
mkdir -p "$scratch/partial"
partial=$scratch/partial/$(basename "$slow")
awk '/^\*D_NET/ { count++; drop = count <= 200 } !drop { print } /^\*END/ { drop = 0 }' "$slow" >"$partial"
[ "$(grep -c '^\*D_NET' "$partial")" -lt "$(grep -c '^\*D_NET' "$slow")" ] || { echo "flat bad input: the SPEF edit did not apply"; exit 1; }
expect partial_lane_spef "duc_lane SPEF left [0-9]* nets inside the lanes without parasitics" \
    FLAT_LANE_SPEF="$partial"

# cut the top's SDC inside a command
broken_sdc=$scratch/moira_duc.func.sdc
cp flow/constraints/moira_duc.func.sdc "$broken_sdc"
echo 'set_input_delay -clock core_clk 1.0 [get_ports {iq_valid' >>"$broken_sdc"
expect unreadable_top_sdc "cannot read moira_duc.func.sdc" \
    FLAT_TOP_SDC="$broken_sdc"

# give the IF outputs no time at all in the top, so that every lane breaks the budget
tight_sdc=$scratch/duc_lane.func.sdc
sed 's/-max \[expr {0.65 \* 8.680}\] \[get_ports {ifout/-max 0.0 [get_ports {ifout/' \
    flow/constraints/duc_lane.func.sdc >"$tight_sdc"
grep -q -- '-max 0.0 \[get_ports {ifout' "$tight_sdc" || { echo "flat bad input: the SDC edit did not apply"; exit 1; }
expect ifout_budget "^budget ifout *u_lane[0-3] *max budget *0.000 ns flat .* BROKEN$" \
    FLAT_LANE_SDC="$tight_sdc"
if [ -f "$scratch/ifout_budget.log" ] && \
    [ "$(grep -c '^budget ifout *u_lane[0-3] *max budget *0.000 ns flat .* BROKEN$' "$scratch/ifout_budget.log")" -ne 4 ]; then
    echo "flat bad input: ifout_budget did not break the budget at all four lanes"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "flat bad input: FAILED"
    exit 1
fi
echo "flat bad input: every bad input failed as it should"
