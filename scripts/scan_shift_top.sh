#!/bin/sh
# usage: scripts/scan_shift_top.sh TOP_NETLIST SLICE_NETLIST WORK_DIR
# shifts through every scan chain of the top, with the eight slices as
# their netlist, in Verilator with the cells' models read from the kit's
# Liberty; exits 1 unless every chain passes
set -eu

top=$1
slice=$2
work=$3
root=$(cd "$(dirname "$0")/.." && pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
threads=${THREADS:-4}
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

# the chains' lengths follow from the flop counts of both levels
flops=$(grep -c '^ *SDFH' "$top" || true)
slice_flops=$(grep -c '^ *SDFH' "$slice" || true)
slices=$(grep -c '^ *voq_slice ' "$top" || true)
if [ "$flops" -eq 0 ] || [ "$slice_flops" -eq 0 ] || [ "$slices" -ne 8 ]; then
    echo "scan shift: FAIL, $flops top flops, $slice_flops slice flops and $slices slices found"
    exit 1
fi

# one Verilator build, about 35 minutes with the eight slices
rm -rf "$work/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -DTOP_LEVEL -j "$threads" \
    -Mdir "$work/obj" "$root/scripts/scan_shift_tb.sv" "$root/scripts/scan_shift_icg.v" "$work/cells.v" \
    "$root/sim/fakeram_256x128.v" "$root/sim/fakeregfile_128x64.v" "$slice" "$top" \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; echo "scan shift: FAIL, the simulation did not build"; exit 1; }
"$work/obj/Vscan_shift_tb" +flops="$flops" +blocks="$slices" +block_flops="$slice_flops" | tee "$work/scan_shift.log"
grep -q '^scan shift: PASS' "$work/scan_shift.log"
