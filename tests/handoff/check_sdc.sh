#!/bin/sh
# Check of the hand-off SDC against the flow's SDC and the finish report
set -u
cd "$(dirname "$0")/../.."
handoff=${HANDOFF_DIR:-build/handoff}
final=${FINAL_DIR:-build}
out=${CHECK_OUT:-build/handoff_check}
modes=${CHECK_MODES:-func shift}
threads=${CHECK_THREADS:-2}
levels=${*:-duc_lane moira_duc}
mkdir -p "$out"
failures=0

fail() {
    echo "check: FAIL $*"
    failures=$((failures + 1))
}

# run one sta session
session() {
    name=$1
    shift
    echo "check: $name, log in $out/$name.log"
    if env "$@" sta -no_splash -threads "$threads" -exit tests/handoff/check_sdc.tcl >"$out/$name.log" 2>&1 \
        && grep -q '^check: ' "$out/$name.log" && ! grep -q '^check: FAIL' "$out/$name.log"; then
        grep '^check: ' "$out/$name.log"
        return 0
    fi
    grep '^check: ' "$out/$name.log"
    tail -n 5 "$out/$name.log"
    return 1
}

for level in $levels; do
    dir=$handoff/$level
    missing=0
    for file in "$dir/$level.v" "$dir/$level.func.sdc" "$dir/$level.shift.sdc" "$dir/${level}_slow.spef" \
        "$dir/${level}_typ.spef" "$dir/${level}_fast.spef" "$final/$level/6_final.spef" \
        "$final/$level/reports/6_final.timing.rpt" "flow/constraints/$level.func.sdc" "flow/constraints/$level.shift.sdc"; do
        if [ ! -s "$file" ]; then
            fail "$level: $file is missing or empty"
            missing=1
        fi
    done
    [ "$missing" -eq 0 ] || continue

    for mode in $modes; do
        sdc=$dir/$level.$mode.sdc

        # check that the SDC stands alone
        if grep -nE '(^|[[:space:];[])(source|read_sdc|include)[[:space:]]|clock_arrival|/opt/signoff' "$sdc"; then
            fail "$level $mode: $sdc reads another file or the sign-off helper"
            continue
        fi
        echo "check: $level $mode: $sdc reads no other file"

        # compare the constraints with the flow's SDC as the helper resolves it
        session "${level}_${mode}_resolve" CHECK_LEVEL="$level" CHECK_MODE="$mode" CHECK_JOB=resolve \
            CHECK_CORNERS="slow fast" CHECK_NETLIST="$dir/$level.v" CHECK_SDC="flow/constraints/$level.$mode.sdc" \
            CHECK_WRITE="$out/$level.$mode.flow" || { fail "$level $mode: the flow's SDC was not resolved"; continue; }
        session "${level}_${mode}_handoff" CHECK_LEVEL="$level" CHECK_MODE="$mode" CHECK_JOB=handoff \
            CHECK_CORNERS="slow typ fast" CHECK_NETLIST="$dir/$level.v" CHECK_SDC="$sdc" \
            CHECK_SPEF="$dir/${level}_slow.spef $dir/${level}_typ.spef $dir/${level}_fast.spef" \
            CHECK_WRITE="$out/$level.$mode.handoff" || { fail "$level $mode: the hand-off SDC was not timed"; continue; }
        if diff "$out/$level.$mode.flow" "$out/$level.$mode.handoff" >"$out/$level.$mode.diff"; then
            echo "check: $level $mode: the hand-off SDC holds every constraint of flow/constraints/$level.$mode.sdc and no other"
        else
            echo "check: $level $mode: constraints of the flow's SDC (<) and of the hand-off SDC (>) that differ:"
            head -n 10 "$out/$level.$mode.diff"
            fail "$level $mode: the hand-off SDC differs from flow/constraints/$level.$mode.sdc"
        fi
    done

    # compare the slack with the finish report
    # The finishing stage times the functional mode at the slow and fast corners, both on its own
    # nominal extraction.
    session "${level}_func_finish" CHECK_LEVEL="$level" CHECK_MODE=func CHECK_JOB=finish \
        CHECK_CORNERS="slow fast" CHECK_NETLIST="$dir/$level.v" CHECK_SDC="$dir/$level.func.sdc" \
        CHECK_SPEF="$final/$level/6_final.spef $final/$level/6_final.spef" \
        CHECK_REPORT="$final/$level/reports/6_final.timing.rpt" || fail "$level func: slack against the finish report"
done

if [ "$failures" -ne 0 ]; then
    echo "check: FAILED, $failures failures"
    exit 1
fi
echo "check: PASS, the hand-off SDC of $levels"
