#!/bin/sh
# Show that the antenna report reader passes a clean report and fails spoiled ones, and that the
# stricter antenna check fails on a missing GDS
set -u
cd "$(dirname "$0")/../.."
scratch=${ANTENNA_SCRATCH:-build/antenna/bad_input}
mkdir -p "$scratch"
failed=0

# A report of one gate on Ant.b_Metal4 with the given category, ratio and closing items tag
report() {
    cat <<REPORT
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category>
   <name>Ant.b_Metal4</name>
   <description>7.1 Ant.b_Metal4: Max. ratio of cumulative Metal4 area to connected Gate area (without protection diode) = 200.0.</description>
   <categories>
   </categories>
  </category>
  <category>
   <name>Ant.h</name>
   <description>7.1. Ant.h: dantenna in NWell not allowed.</description>
   <categories>
   </categories>
  </category>
 </categories>
 <cells>
 </cells>
 <items>
  <item>
   <category>'$1'</category>
   <cell>top</cell>
   <values>
    <value>polygon: (1.0,1.0;1.0,2.0;2.0,2.0;2.0,1.0)</value>
    <value>[#m4_ratio] float: 12.5</value>
    <value>[#sum_m1_m4] float: $2</value>
   </values>
  </item>
 $3
</report-database>
REPORT
}

# run the reader on a report and compare its verdict with the expected one
case_of() {
    name=$1 expected=$2
    python3 tests/antenna/read_report.py "$scratch/$name.lyrdb" >"$scratch/$name.log" 2>&1
    status=$?
    verdict=$(tail -1 "$scratch/$name.log")
    if { [ "$expected" = pass ] && [ $status -eq 0 ] && [ "$verdict" = "ANTENNA PASS" ]; } ||
       { [ "$expected" = fail ] && [ $status -ne 0 ] && [ "$verdict" = "ANTENNA FAIL" ]; }; then
        echo "antenna bad input: $name: $expected as expected"
    else
        echo "antenna bad input: $name: expected $expected, got status $status and '$verdict'"
        failed=1
    fi
}

report Ant.b_Metal4 203.67 "</items>" >"$scratch/clean.lyrdb"
case_of clean pass
report Ant.b_Metal4 250.0 "</items>" >"$scratch/over_tolerance.lyrdb"
case_of over_tolerance fail
report Ant.b_Metal4 "not-a-number" "</items>" >"$scratch/unreadable_ratio.lyrdb"
case_of unreadable_ratio fail
report Ant.h 0 "</items>" >"$scratch/rule_without_ratio.lyrdb"
case_of rule_without_ratio fail
report Ant.b_Metal4 203.67 "" >"$scratch/truncated.lyrdb"
case_of truncated fail
report Ant.b_Metal4 203.67 "</items>" | grep -v "<items>" | grep -v "</items>" >"$scratch/no_items.lyrdb"
case_of no_items fail
rm -f "$scratch/missing.lyrdb"
case_of missing fail

# the whole check on a GDS that is not there
if tests/antenna/strict.sh "$scratch/missing.gds" top "$scratch/run" >"$scratch/missing_gds.log" 2>&1; then
    echo "antenna bad input: missing_gds: passed"
    failed=1
elif [ "$(tail -1 "$scratch/missing_gds.log")" = "ANTENNA FAIL" ]; then
    echo "antenna bad input: missing_gds: fail as expected"
else
    echo "antenna bad input: missing_gds: failed without its verdict"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "ANTENNA BAD INPUT FAIL"
    exit 1
fi
echo "ANTENNA BAD INPUT PASS"
