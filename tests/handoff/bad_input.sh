#!/bin/sh
# Show that the hand-off SDC check fails on bad inputs, each for its own reason
set -u
cd "$(dirname "$0")/../.."
scratch=build/handoff_check_bad
level=duc_lane
rm -rf "$scratch"
failed=0
for file in build/handoff/$level/$level.func.sdc build/$level/reports/6_final.timing.rpt; do
    [ -f "$file" ] || { echo "handoff bad input: $file is missing, so nothing can be shown"; exit 1; }
done

# make a hand-off folder and a finish folder of links, with the named file copied for editing
prepare() {
    name=$1
    mkdir -p "$scratch/$name/handoff/$level" "$scratch/$name/final/$level/reports"
    for file in build/handoff/$level/*; do
        ln -s "$(pwd)/$file" "$scratch/$name/handoff/$level/"
    done
    ln -s "$(pwd)/build/$level/6_final.spef" "$scratch/$name/final/$level/"
    cp build/$level/reports/6_final.timing.rpt "$scratch/$name/final/$level/reports/"
    rm "$scratch/$name/handoff/$level/$level.func.sdc"
    cp build/handoff/$level/$level.func.sdc "$scratch/$name/handoff/$level/"
}

# run the check on one bad input and expect a failure with the given text in its output
expect() {
    name=$1
    text=$2
    echo "handoff bad input: $name"
    if HANDOFF_DIR="$scratch/$name/handoff" FINAL_DIR="$scratch/$name/final" CHECK_OUT="$scratch/$name/check" \
        CHECK_MODES=func tests/handoff/check_sdc.sh $level >"$scratch/$name.log" 2>&1; then
        echo "handoff bad input: $name passed, so the check does not work"
        failed=1
    elif ! grep -q -e "$text" "$scratch/$name.log"; then
        echo "handoff bad input: $name failed for another reason, see $scratch/$name.log:"
        grep 'FAIL' "$scratch/$name.log" | head -5
        failed=1
    else
        echo "handoff bad input: $name failed as it should: $(grep -m1 -e "$text" "$scratch/$name.log")"
    fi
}

# drop the output delay of one port
prepare output_delay
sdc=$scratch/output_delay/handoff/$level/$level.func.sdc
line=$(grep -m1 '^set_output_delay .* -max .*\[get_ports {ifout\[0\]}\]$' "$sdc")
[ -n "$line" ] || { echo "handoff bad input: no output delay of ifout[0] to drop"; exit 1; }
grep -v -x -F -e "$line" "$sdc" >"$sdc.edit" && mv "$sdc.edit" "$sdc"
[ "$(grep -c '^set_output_delay' "$sdc")" -eq "$(($(grep -c '^set_output_delay' build/handoff/$level/$level.func.sdc) - 1))" ] \
    || { echo "handoff bad input: the SDC edit did not drop exactly one line"; exit 1; }
echo "handoff bad input: dropped '$line'"
expect output_delay "the hand-off SDC differs from flow/constraints/$level.func.sdc"
grep '^[<>] ' "$scratch/output_delay.log"

# let the SDC source the sign-off helper again
prepare helper
echo 'source /opt/signoff/sdc.tcl' >>"$scratch/helper/handoff/$level/$level.func.sdc"
expect helper "reads another file or the sign-off helper"

# take away the slow corner's parasitics
prepare missing_spef
rm "$scratch/missing_spef/handoff/$level/${level}_slow.spef"
expect missing_spef "${level}_slow.spef is missing"

# write the finish report's worst hold with a unit that the check does not read
prepare report_line
sed -i 's/^worst slack min \(.*\)$/worst slack min \1 ns/' "$scratch/report_line/final/$level/reports/6_final.timing.rpt"
expect report_line "cannot parse 'worst slack min"

# give the finish report a worst setup 0.02 ns better than the hand-off SDC times
prepare report_value
report=$scratch/report_value/final/$level/reports/6_final.timing.rpt
value=$(sed -n 's/^worst slack max \(-\{0,1\}[0-9.]*\)$/\1/p' "$report")
[ -n "$value" ] || { echo "handoff bad input: no worst setup in the finish report"; exit 1; }
sed -i "s/^worst slack max .*/worst slack max $(awk -v value="$value" 'BEGIN { printf "%.2f", value + 0.02 }')/" "$report"
expect report_value "worst setup .* DIFFERENT within 0.01 ns"

if [ "$failed" -ne 0 ]; then
    echo "handoff bad input: FAILED"
    exit 1
fi
echo "handoff bad input: every bad input failed as it should"
