#!/bin/sh
# Checks of every landing
set -eu
cd "$(dirname "$0")/.."
failed=""

step() {
    name=$1
    shift
    echo "ci: $name"
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "ci: $name passed"
    else
        echo "ci: $name FAILED, last lines of build/ci/$name.log:"
        tail -20 "build/ci/$name.log"
        failed="$failed $name"
    fi
}

mkdir -p build/ci

# sign-off of sources, bench, coverage and mutants
step function_top signoff run signoff/moira_duc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top
step function_lane signoff run signoff/duc_lane.toml --only lock,design,bench -j 4 --out build/signoff/ci_lane

# own simulations of the RTL
step latency tests/latency/run_latency.sh
step status tests/status/run.sh
step status_bad_input tests/status/bad_input.sh

# flow through global placement of the partition, then its constraints and taps
step place_lane make place-lane
step early_lane signoff run signoff/duc_lane.toml --early build/duc_lane/3_place.odb --out build/signoff/ci_lane_early
step synth_top make synth-top synth-current
step early_top signoff run signoff/moira_duc.toml --early build/current/moira_duc/1_synth.v --out build/signoff/ci_top_early

# floorplan and scan targets, with the check's own failure case
step floorplan env CHECK_BLOCK=duc_lane CHECK_FLOORPLAN=build/duc_lane/2_floorplan.odb \
    CHECK_PLACED=build/duc_lane/3_place.odb openroad -exit -no_splash -threads 1 tests/floorplan/check_floorplan.tcl
step floorplan_bad_input tests/floorplan/bad_input.sh

# four-state reset check and scan shift on the synthesized and placed netlists
step xcheck env XCHECK_TOP=build/current/moira_duc/1_synth.v tests/xcheck/run.sh
step xcheck_bad_input tests/xcheck/bad_input.sh
step scan_lane env SCAN_NETLIST=build/duc_lane/3_place.v tests/scan/run.sh

# the stricter antenna check's own failure cases
step antenna_bad_input tests/antenna/bad_input.sh

if [ -n "$failed" ]; then
    echo "ci: FAILED:$failed"
    exit 1
fi
echo "ci: PASS"
