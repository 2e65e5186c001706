#!/bin/sh
# Show that the reset check fails on a netlist whose iq_ready register never resets
set -eu
build=${BUILD:-build}
mkdir -p "$build/xcheck"
bad=$build/xcheck/bad_top.v
echo "xcheck bad input: iq_ready register without reset, holding its own value"
awk '
    /iq_ready\$_DFF_PN0_/ { inside = 1 }
    inside && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(iq_ready)") }
    inside && /\.RESET_B\(/ { sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)"); inside = 0 }
    { print }
' "$build/moira_duc/1_synth.v" >"$bad"
grep -q "RESET_B(1'b1)" "$bad" || { echo "xcheck bad input: the edit did not apply"; exit 1; }
if XCHECK_TOP=$bad tests/xcheck/run.sh; then
    echo "xcheck bad input: the check passed, so it does not work"
    exit 1
fi
echo "xcheck bad input: the check failed as it should"
