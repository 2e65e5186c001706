#!/bin/sh
# Show that the budget tables script fails on bad flat timing logs
set -u
cd "$(dirname "$0")/../.."
logs=${BUDGETS_LOGS:-build/ci}
scratch=${BUDGETS_SCRATCH:-build/budgets/bad_input}
rm -rf "$scratch"
mkdir -p "$scratch"
for mode in func shift; do
    for corner in slow fast; do
        [ -f "$logs/signoff_flat_${mode}_${corner}.log" ] || {
            echo "budgets bad input: $logs/signoff_flat_${mode}_${corner}.log is missing, so nothing can be shown"
            exit 1
        }
    done
done
echo "budgets bad input: logs from $logs"
failed=0

# copy the run's four logs into a case folder
copy() {
    mkdir -p "$scratch/$1"
    cp "$logs"/signoff_flat_func_slow.log "$logs"/signoff_flat_func_fast.log \
        "$logs"/signoff_flat_shift_slow.log "$logs"/signoff_flat_shift_fast.log "$scratch/$1/"
}

# run the script on one case folder and compare the outcome with the expected one
expect() {
    name=$1
    text=$2
    python3 flow/scripts/budget_tables.py --run "bad input $name" "$scratch/$name" \
        >"$scratch/$name.rst" 2>"$scratch/$name.log"
    status=$?
    if [ "$text" = pass ]; then
        if [ $status -eq 0 ] && grep -q "^   exchange out, slot 2 " "$scratch/$name.rst"; then
            echo "budgets bad input: $name passed as it should"
        else
            echo "budgets bad input: $name gave status $status on good logs:"
            head -5 "$scratch/$name.log"
            failed=1
        fi
    elif [ $status -eq 0 ]; then
        echo "budgets bad input: $name passed, so the check does not work"
        failed=1
    elif ! grep -q -e "$text" "$scratch/$name.log"; then
        echo "budgets bad input: $name failed for another reason:"
        grep "ERROR" "$scratch/$name.log" | head -5
        failed=1
    else
        echo "budgets bad input: $name failed as it should: $(grep -m1 -e "$text" "$scratch/$name.log")"
    fi
}

copy clean
expect clean pass

# garble the first budget line of func at the slow corner
copy garbled_line
sed -i '0,/^budget /s/^\(budget .*\) ns flat /\1 ns flta /' "$scratch/garbled_line/signoff_flat_func_slow.log"
expect garbled_line "ERROR .*signoff_flat_func_slow.log:[0-9]*: unparsed budget line"

# leave out the log of func at the fast corner
copy missing_log
rm "$scratch/missing_log/signoff_flat_func_fast.log"
expect missing_log "ERROR cannot read the log .*signoff_flat_func_fast.log"

# drop one group from shift at the slow corner
copy missing_group
sed -i '/^budget xchg_out1 /d' "$scratch/missing_group/signoff_flat_shift_slow.log"
expect missing_group "ERROR .*signoff_flat_shift_slow.log: group xchg_out1 is missing"

# raise one budget and its margin by 0.1 ns at the fast corner only
copy disagreeing_budgets
fast=$scratch/disagreeing_budgets/signoff_flat_func_fast.log
awk '$1 == "budget" && $2 == "ifout" && $3 == "u_lane2" && $4 == "max" {
    printf "budget %-9s %-7s %s budget %7.3f ns flat %7.3f ns margin %7.3f ns at %s\n", $2, $3, $4, $6 + 0.1, $9, $12 + 0.1, $15
    next
} { print }' "$scratch/clean/signoff_flat_func_fast.log" >"$fast"
cmp -s "$fast" "$scratch/clean/signoff_flat_func_fast.log" && { echo "budgets bad input: the budget edit did not apply"; exit 1; }
expect disagreeing_budgets "ERROR func budgets ifout u_lane2 max at [0-9.]* ns at the slow corner but at"

if [ $failed -ne 0 ]; then
    echo "BUDGETS BAD INPUT FAIL"
    exit 1
fi
echo "BUDGETS BAD INPUT PASS"
