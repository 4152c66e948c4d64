#!/bin/sh
# runs a command on a bad input and passes only if it fails with the expected message
# usage: expect_failure.sh LOG PATTERN COMMAND...
log=$1
pattern=$2
shift 2
if "$@" > "$log" 2>&1; then
    echo "FAIL  $log: the command passed on a bad input"
    exit 1
fi
if ! grep -q -E "$pattern" "$log"; then
    echo "FAIL  $log: the command failed without '$pattern'"
    tail -5 "$log"
    exit 1
fi
echo "pass  $log: failed as expected ($pattern)"
