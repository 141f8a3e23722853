#!/bin/sh
# usage: scripts/aging_bench_judge.sh SUMMARY PENDING TEST...
# exits 1 when a run has no result, when a failing run has no row
# aging_bench_TEST in PENDING, or when such a row names no run or a run that passes
set -u

summary=$1
pending=$2
shift 2
tests=" $* "

if [ ! -f "$pending" ]; then
    echo "aging bench: FAIL, no pending list at $pending"
    exit 1
fi

status=0
for row in $(awk '/^aging_bench/ {print $1}' "$pending"); do
    case "$tests" in
    *" ${row#aging_bench_} "*) ;;
    *) echo "$row: names no run of revision aging's bench"; status=1;;
    esac
done

for test in "$@"; do
    result=$(grep "^aging $test: " "$summary" 2>/dev/null)
    listed=$(grep -c "^aging_bench_$test[[:space:]]" "$pending")
    case "$result" in
    "") echo "aging_bench_$test: FAIL, no result"; status=1;;
    *"BENCH PASS"*)
        if [ "$listed" -ne 0 ]; then
            echo "aging_bench_$test: passes, so its row in $pending must be removed"
            status=1
        fi;;
    *)
        if [ "$listed" -ne 0 ]; then
            echo "aging_bench_$test: OPEN, listed in $pending ($result)"
        else
            echo "aging_bench_$test: FAIL ($result)"
            status=1
        fi;;
    esac
done
exit $status
