#!/bin/sh
# Stage runner with log and runtime
set -eu
dir=$1
stage=$2
shift 2
mkdir -p "$dir/logs" "$dir/reports"
log=$dir/logs/$stage.log
echo "run: $stage, log in $log"
start=$(date +%s)
status=0
"$@" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "$stage $seconds s exit $status" >> "$dir/reports/runtime.txt"
if [ "$status" -ne 0 ]; then
    tail -n 20 "$log"
    echo "run: $stage failed after $seconds s"
    exit "$status"
fi
echo "run: $stage done in $seconds s"
