#!/bin/sh
# Show that the status loop bench fails on the ring node from before the status loop change
set -eu
build=${BUILD:-build}
mkdir -p "$build/status"
bad=flow/moira_duc/base/top_ring_node.sv
echo "status bad input: $bad, whose status loop is reset by the core reset"
[ -f "$bad" ] || { echo "status bad input: missing $bad"; exit 1; }
if STATUS_NODE=$bad tests/status/run.sh; then
    echo "status bad input: the bench passed, so it does not work"
    exit 1
fi
grep -q "^STATUS FAIL" "$build/status/run.log" \
    || { echo "status bad input: the bench failed without a verdict"; exit 1; }
echo "status bad input: the bench failed as it should"
