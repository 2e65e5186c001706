#!/bin/sh
# Show that the scan shift test fails on a netlist with one broken chain link
set -eu
build=${BUILD:-build}
netlist=${SCAN_NETLIST:-$build/${SCAN_LEVEL:-duc_lane}/6_final.v}
mkdir -p "$build/scan"
bad=$build/scan/broken_chain.v
export SCAN_LEVEL=${SCAN_LEVEL:-duc_lane}
echo "scan bad input: the scan data pin of one flip-flop tied low"
awk '!done && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); done = 1 } { print }' "$netlist" >"$bad"
grep -q "SCD(1'b0)" "$bad" || { echo "scan bad input: the edit did not apply"; exit 1; }
if SCAN_NETLIST=$bad tests/scan/run.sh; then
    echo "scan bad input: the test passed, so it does not work"
    exit 1
fi
echo "scan bad input: the test failed as it should"
