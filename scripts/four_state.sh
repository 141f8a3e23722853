#!/bin/sh
# usage: scripts/four_state.sh WORK_DIR
# exits 1 unless the top's RTL compiles and simulates in Icarus and every
# control output stays known after reset
set -eu

work=$1
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$work"
export TMPDIR=/tmp

for tool in iverilog vvp; do
    command -v $tool >/dev/null || { echo "four-state: FAIL, $tool is not installed"; exit 1; }
done

# rtl, the project's macro models and the clock gate's model
sources="$root/scripts/four_state_tb.sv $root/scripts/scan_shift_icg.v $root/sim/fakeram_256x128.v $root/sim/fakeregfile_128x64.v"
sources="$sources $(ls "$root"/rtl/lib/*.sv "$root"/rtl/slice/*.sv "$root"/rtl/top/*.sv)"

status=0
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb $sources > "$work/compile.log" 2>&1 || status=$?

# Icarus only widens the sensitivity of an always_comb that reads a constant
# select, which changes no result; every other message fails the check,
# since it can mean a construct that Icarus reads differently or not at all
known='sorry: constant selects in always_\* processes are not fully supported'
others=$(grep -v "$known" "$work/compile.log" || true)
widened=$(grep -c "$known" "$work/compile.log" || true)
if [ "$status" -ne 0 ] || [ -n "$others" ]; then
    echo "$others" | head -40
    echo "four-state: FAIL, Icarus does not compile the RTL as written (status $status, $(echo "$others" | grep -c .) messages, in $work/compile.log)"
    exit 1
fi
echo "four-state: compiled, with $widened always_comb sensitivities widened by Icarus"

status=0
timeout 1800 vvp -n "$work/four_state.vvp" > "$work/four_state.log" 2>&1 || status=$?
cat "$work/four_state.log"
if [ "$status" -ne 0 ]; then
    echo "four-state: FAIL, the simulation ended with status $status (124 is the time-out)"
    exit 1
fi
grep -q '^four-state: PASS$' "$work/four_state.log"
