#!/bin/sh
# Scan flush of the placed partition: sh scripts/scan_flush/run.sh [--netlist FILE] [--work DIR]
block=cri_part
database=build/$block/5_place.odb
stitch_log=build/$block/4_gplace.log
work=build/scan_flush
netlist=

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --netlist) netlist=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        *) fail "scan flush: unknown argument $1" ;;
    esac
done

for tool in yosys verilator python3 tclsh timeout make; do
    command -v $tool > /dev/null || fail "scan flush: $tool not found"
done
mkdir -p "$work" || fail "scan flush: can't make $work"
start=$(date +%s)

# netlist
if [ -z "$netlist" ]; then
    command -v openroad > /dev/null || fail "scan flush: openroad not found"
    [ -f "$database" ] || fail "scan flush: $database not found (make $block-place)"
    netlist=$work/$block.v
    SCAN_FLUSH_DB=$database SCAN_FLUSH_NETLIST=$netlist \
        timeout 120 openroad -no_init -threads 4 -exit scripts/scan_flush/write_netlist.tcl > "$work/netlist.log" 2>&1 \
        || fail "scan flush: netlist not written, see $work/netlist.log"
fi
[ -f "$netlist" ] || fail "scan flush: $netlist not found"
[ -f "$stitch_log" ] || fail "scan flush: $stitch_log not found"

# chains traced in the netlist
chains=$(echo "source flow/$block/setup.tcl; puts \$scan_chains" | tclsh) || fail "scan flush: no chain count"
timeout 120 python3 scripts/scan_flush/trace_chains.py "$netlist" --stitch-log "$stitch_log" --chains "$chains" \
    --cells "$work/cells.txt" --plusargs "$work/plusargs.txt" > "$work/trace.log" 2>&1
trace_status=$?
cat "$work/trace.log"
[ -s "$work/plusargs.txt" ] || fail "scan flush: the trace gave the bench no expectations"

# cell models
BLOCK=$block SCAN_FLUSH_CELLS=$work/cells.txt SCAN_FLUSH_MODELS=$work/cells.v \
    timeout 120 yosys -q -l "$work/models.log" -c scripts/scan_flush/cell_models.tcl > /dev/null 2>&1 \
    || fail "scan flush: no cell models, see $work/models.log"
macro_models=$(echo "source flow/$block/setup.tcl; foreach m \$macros {puts rtl/macro/\$m.sv}" | tclsh)

# bench
timeout 600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -j 4 --top-module scan_flush_tb --Mdir "$work/obj" \
    scripts/scan_flush/scan_flush_tb.sv scripts/scan_flush/clock_gate_model.v $macro_models "$work/cells.v" "$netlist" \
    > "$work/build.log" 2>&1 || { grep -m 20 '%Error' "$work/build.log"; fail "scan flush: bench build failed, see $work/build.log"; }

# shift
timeout 60 "$work/obj/Vscan_flush_tb" $(cat "$work/plusargs.txt") > "$work/shift.log" 2>&1
shift_status=$?
grep '^SHIFT' "$work/shift.log"
echo "scan flush: $(( $(date +%s) - start )) s"

if [ $trace_status -ne 0 ] || [ $shift_status -ne 0 ] ||
    ! grep -qx 'SHIFT PASS' "$work/shift.log" || grep -q 'SHIFT FAIL' "$work/shift.log"; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
