#!/usr/bin/env bash
# One CI step: run it, keep its log, and record the result
#   ci_step.sh --start [--keep]   begin a list (--keep adds to the one there)
#   ci_step.sh NAME COMMAND..     run a step; a failure is recorded, not returned
#   ci_step.sh --summary          print 'N passed, N failed' and fail if any failed

set -u
dir=build/ci
list=$dir/steps.txt
mkdir -p "$dir"

case "$1" in
--start)
    if [ "${2:-}" != "--keep" ]; then
        : > "$list"
    fi
    exit 0
    ;;
--summary)
    passed=$(grep -c '^PASS' "$list")
    failed=$(grep -c '^FAIL' "$list")
    cat "$list"
    echo "$passed passed, $failed failed"
    [ "$failed" -eq 0 ]
    exit
    ;;
esac

name=$1
shift
log=$dir/$name.log
start=$(date +%s)
echo "== $name: $*"
if "$@" > "$log" 2>&1; then
    result=PASS
else
    result=FAIL
    tail -n 40 "$log"
fi
echo "$result $name ($(( $(date +%s) - start )) s, $log)" | tee -a "$list"
exit 0
