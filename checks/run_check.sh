#!/usr/bin/env bash
set -u
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"

bash -c "$*" > "$log" 2>&1
status=$?

# REPORT
# A check that stops before its result line, or whose status and result
# disagree, has failed.
grep "^$name: " "$log"
result=$(grep "^CHECK $name " "$log" | tail -1)
if [ -z "$result" ]; then
    tail -20 "$log"
    result="CHECK $name FAIL could not run (status $status), see $log"
    status=1
elif [ "$status" -ne 0 ] && [[ $result == "CHECK $name PASS"* ]]; then
    result="CHECK $name FAIL status $status after a passing report, see $log"
elif [[ $result != "CHECK $name PASS"* ]]; then
    status=1
fi
echo "$result"
exit "$status"
