#!/bin/sh
# Sign-off of both levels and the project's own checks
set -u
cd "$(dirname "$0")/.."
failed=""
mkdir -p build/ci

step() {
    name=$1
    shift
    echo "signoff: $name"
    if "$@" >"build/ci/signoff_$name.log" 2>&1; then
        echo "signoff: $name passed"
    else
        echo "signoff: $name FAILED, see build/ci/signoff_$name.log"
        tail -5 "build/ci/signoff_$name.log"
        failed="$failed $name"
    fi
}

# the sign-off command, the partition first
step duc_lane signoff run signoff/duc_lane.toml -j 4 --out build/signoff/duc_lane
step moira_duc signoff run signoff/moira_duc.toml -j 4 --out build/signoff/moira_duc

# scan shift through every chain of both levels
step scan_lane env SCAN_LEVEL=duc_lane tests/scan/run.sh
step scan_top env SCAN_LEVEL=moira_duc tests/scan/run.sh

# unknown control outputs after reset, on the final netlists
step xcheck env XCHECK_TOP=build/moira_duc/6_final.v XCHECK_LANE=build/duc_lane/6_final.v tests/xcheck/run.sh

# the status loop of the top's ring node through core resets, and the bench's own failure case
step status tests/status/run.sh
step status_bad_input tests/status/bad_input.sh

# latencies on every lane, on the RTL and on the final netlists
step latency tests/latency/run_latency.sh
step latency_netlist env LATENCY_TOP=build/moira_duc/6_final.v LATENCY_LANE=build/duc_lane/6_final.v \
    tests/latency/run_latency.sh

# flat timing in every mode at the slow and fast corners, on the parasitics that sign-off extracted
for mode in func shift; do
    for corner in slow fast; do
        name=$(ls build/signoff/duc_lane/parasitics/ | grep "^${corner}_.*\.spef$" | head -1)
        step "flat_${mode}_$corner" env FLAT_MODE=$mode FLAT_CORNER=$corner \
            FLAT_TOP=build/moira_duc/6_final.v FLAT_LANE=build/duc_lane/6_final.v \
            FLAT_TOP_SPEF=build/signoff/moira_duc/parasitics/$name \
            FLAT_LANE_SPEF=build/signoff/duc_lane/parasitics/$name \
            sta -no_splash -exit tests/flat/flat_timing.tcl
    done
done

# the routed databases against the bus plan, and the check's own failure cases
for level in duc_lane moira_duc; do
    step "busplan_$level" env BUSPLAN_BLOCK=$level BUSPLAN_DB=build/$level/6_final.odb BUSPLAN_ROUTED=1 \
        openroad -exit -no_splash -threads 4 tests/busplan/check_bus_plan.tcl
done
step busplan_bad_input tests/busplan/bad_input.sh

# the stricter antenna deck on the top's GDS, which holds the lanes, and its own failure cases
step antenna_top tests/antenna/strict.sh build/moira_duc/6_final.gds moira_duc build/antenna/moira_duc
step antenna_bad_input tests/antenna/bad_input.sh
step flat_bad_input tests/flat/bad_input.sh

# floorplan and scan targets of both levels
for level in duc_lane moira_duc; do
    step "floorplan_$level" env CHECK_BLOCK=$level CHECK_FLOORPLAN=build/$level/2_floorplan.odb \
        CHECK_PLACED=build/$level/6_final.odb openroad -exit -no_splash -threads 1 tests/floorplan/check_floorplan.tcl
done

if [ -n "$failed" ]; then
    echo "signoff: FAILED:$failed"
    exit 1
fi
echo "signoff: PASS"
