#!/bin/bash
# Show that the bus plan check fails on spoiled databases and on a missing database or plan table
set -u
build=${BUILD:-build}
scratch=${BUSPLAN_SCRATCH:-build/busplan}
openroad="openroad -no_splash -exit -threads 4"
mkdir -p "$scratch"

latest() {
    for stage in 6_final 5_route 4_cts 3_place; do
        if [ -f "$build/$1/$stage.odb" ]; then
            echo "$build/$1/$stage.odb"
            return
        fi
    done
}
lane_db=${BUSPLAN_LANE_DB:-$(latest duc_lane)}
top_db=${BUSPLAN_TOP_DB:-$(latest moira_duc)}
if [ -z "$lane_db" ] || [ -z "$top_db" ]; then
    echo "bus plan bad input: no placed database of the lane (${lane_db:-none}) or the top (${top_db:-none})"
    echo "BUS PLAN BAD INPUT FAIL"
    exit 1
fi

failed=0
passed=0

# run the check and keep its log
check() {
    local log=$1 block=$2 db=$3
    shift 3
    env BUSPLAN_BLOCK="$block" BUSPLAN_DB="$db" "$@" $openroad tests/busplan/check_bus_plan.tcl >"$log" 2>&1
}

# A case passes when the clean database passes the named check, and the spoiled one fails it
# and the whole check
expect_failure() {
    local name=$1 clean_log=$2 log=$3 status=$4 reason=$5
    if [ -n "$clean_log" ] && ! grep -q "pass: .*$reason" "$clean_log"; then
        echo "bus plan bad input: $name: the clean database does not pass '$reason', so the case shows nothing"
        failed=$((failed + 1))
    elif [ "$status" -eq 0 ]; then
        echo "bus plan bad input: $name: the check passed, so it does not work"
        failed=$((failed + 1))
    elif ! grep -q "FAIL: .*$reason" "$log"; then
        echo "bus plan bad input: $name: the check failed, but not on '$reason' (see $log)"
        failed=$((failed + 1))
    else
        echo "bus plan bad input: $name: failed as it should"
        grep "FAIL: .*$reason" "$log" | head -1 | cut -c1-240
        passed=$((passed + 1))
    fi
}

# spoil a database and check it
spoil_case() {
    local name=$1 block=$2 db=$3 kind=$4 reason=$5 clean_log=$6
    local bad=$scratch/spoiled_$kind.odb
    rm -f "$bad"
    if ! SPOIL_IN=$db SPOIL_OUT=$bad SPOIL_KIND=$kind SPOIL_LANE=${spoil_lane:-} SPOIL_PIN=${spoil_pin:-} $openroad tests/busplan/spoil.tcl >"$scratch/spoil_$kind.log" 2>&1; then
        echo "bus plan bad input: $name: the spoil failed (see $scratch/spoil_$kind.log)"
        failed=$((failed + 1))
        return
    fi
    check "$scratch/check_$kind.log" "$block" "$bad"
    expect_failure "$name" "$clean_log" "$scratch/check_$kind.log" $? "$reason"
    rm -f "$bad"
}

echo "bus plan bad input: lane $lane_db, top $top_db"
check "$scratch/clean_lane.log" duc_lane "$lane_db"
check "$scratch/clean_top.log" moira_duc "$top_db"

spoil_case "lane exchange pin moved a pitch" duc_lane "$lane_db" pin \
    "the exchange pins of each slot stand at one height" "$scratch/clean_lane.log"
spoil_case "register in a lane feedthrough" duc_lane "$lane_db" feedthrough_station \
    "every feedthrough slot is a wire of repeaters" "$scratch/clean_lane.log"
spoil_case "register station on lane 3's window bus" moira_duc "$top_db" window_station \
    "window, u_lane3: no register station at the top" "$scratch/clean_top.log"

# move a repeater of a bus whose spacing passes on the clean top
spaced=$(grep -m1 -E "pass: (window|lane_ctl|core_rst_n|ring_rst_n), u_lane[0-3]: repeaters at most" "$scratch/clean_top.log")
spaced_bus=$(echo "$spaced" | sed -E 's/.*pass: ([a-z_]+), .*/\1/')
spoil_lane=$(echo "$spaced" | sed -E 's/.*, (u_lane[0-3]): .*/\1/')
case $spaced_bus in
    window) spoil_pin="win_in[5]" ;;
    lane_ctl) spoil_pin="lane_ctl[0]" ;;
    *) spoil_pin=$spaced_bus ;;
esac
if [ -z "$spaced" ]; then
    echo "bus plan bad input: no bus of the clean top keeps its repeater spacing, so a moved repeater would show nothing"
    failed=$((failed + 1))
else
    spoil_case "cell driving $spoil_lane/$spoil_pin moved 1500 um" moira_duc "$top_db" repeater \
        "$spaced_bus, $spoil_lane: repeaters at most" "$scratch/clean_top.log"
fi

check "$scratch/check_missing.log" duc_lane "$scratch/missing.odb"
expect_failure "missing database" "" "$scratch/check_missing.log" $? "cannot read"

# drop the Repeaters column from the bus table
sed -e 's/^================ ====== ============================== ============ ========== =============== ======$/================ ====== ============================== ============ ========================== ======/' \
    doc/bus_plan.rst >"$scratch/bus_plan_spoiled.rst"
if cmp -s doc/bus_plan.rst "$scratch/bus_plan_spoiled.rst"; then
    echo "bus plan bad input: the bus table border was not found, so the plan could not be spoiled"
    failed=$((failed + 1))
else
    check "$scratch/check_plan.log" duc_lane "$lane_db" BUSPLAN_PLAN="$scratch/bus_plan_spoiled.rst"
    expect_failure "unreadable bus table" "" "$scratch/check_plan.log" $? "Buses table of the bus plan cannot be read"
fi

echo "bus plan bad input: $passed passed, $failed failed"
if [ $failed -gt 0 ] || [ $passed -ne 6 ]; then
    echo "BUS PLAN BAD INPUT FAIL"
    exit 1
fi
echo "BUS PLAN BAD INPUT PASS"
