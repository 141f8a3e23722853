#!/bin/sh
# usage: scripts/scan_shift.sh NETLIST WORK_DIR
# shifts through every scan chain of a slice netlist in Icarus, with the
# cells' models read from the kit's Liberty; exits 1 unless every chain passes
set -eu

netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$work"
export TMPDIR=/tmp

# cell models from the typical Liberty files; the clock gate has its own
reads=""
for vt in RVT LVT SLVT; do
    for file in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
        reads="$reads read_liberty -ignore_miss_func $platform/lib/NLDM/asap7sc7p5t_$file;"
    done
done
yosys -q -l "$work/models.log" -p "$reads write_verilog -noattr $work/cells.v"

flops=$(grep -c '^ *SDFH' "$netlist" || true)
if [ "$flops" -eq 0 ]; then
    echo "scan shift: FAIL, no scan flop in $netlist"
    exit 1
fi

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$root/scripts/scan_shift_tb.sv" "$root/scripts/scan_shift_icg.v" "$work/cells.v" \
    "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_128x64.v" "$netlist"
ulimit -s unlimited 2>/dev/null || true
vvp -n "$work/scan_shift.vvp" +flops="$flops" | tee "$work/scan_shift.log"
grep -q '^scan shift: PASS' "$work/scan_shift.log"
