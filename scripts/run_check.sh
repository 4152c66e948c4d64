#!/bin/sh
# runs one check with its output in LOG, and prints its verdict line with the run time
# usage: run_check.sh LOG COMMAND...
log=$1
shift
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))

# a check passes only with exit 0, a PASS line and no FAIL line
verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
if [ "$status" -eq 0 ] && [ -n "$verdict" ] && ! grep -q -E '^FAIL ' "$log"; then
    echo "$verdict ($seconds s)"
    exit 0
fi
grep -E '^FAIL ' "$log"
if [ -z "$verdict" ] || [ "${verdict#PASS}" != "$verdict" ]; then
    echo "FAIL $log: no verdict or a failed run, exit $status"
    tail -n 5 "$log"
fi
echo "failed after $seconds s, see $log"
exit 1
