#!/bin/sh
# Show that the floorplan check fails on a lane whose NCO table faces the wrong way
set -eu
build=${BUILD:-build}
mkdir -p "$build/floorplan_check"
bad=$build/floorplan_check/spoiled_floorplan.odb
echo "floorplan bad input: NCO table turned to R0"
SPOIL_IN=$build/duc_lane/2_floorplan.odb SPOIL_OUT=$bad openroad -exit -no_splash -threads 1 tests/floorplan/spoil.tcl \
    >"$build/floorplan_check/spoil.log" 2>&1
if CHECK_BLOCK=duc_lane CHECK_FLOORPLAN=$bad CHECK_PLACED=$build/duc_lane/3_place.odb \
    openroad -exit -no_splash -threads 1 tests/floorplan/check_floorplan.tcl; then
    echo "floorplan bad input: the check passed, so it does not work"
    exit 1
fi
echo "floorplan bad input: the check failed as it should"
