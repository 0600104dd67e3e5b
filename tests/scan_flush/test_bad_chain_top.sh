#!/bin/sh
# The top's scan flush must fail on a copy of the top netlist with spine
# chains 16 and 17 crossed, chain 18 one flop short, a clk flop on the pclk
# chain 19, the partition chains of top chains 1 and 6 swapped and the
# partition output of chain 8 left open. The copy is made under build/ and
# never kept in the repository.
# sh tests/scan_flush/test_bad_chain_top.sh [TOP_DB] [PART_DB]
top_database=${1:-build/cri_top/5_place.odb}
part_database=${2:-build/cri_part/5_place.odb}
work=build/scanflush_top/bad
mkdir -p $work
failed=0

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
for pair in "$top_database $work/good.v" "$part_database $work/cri_part.v"; do
    set -- $pair
    [ -f $1 ] || fail "$1 not found"
    SCAN_FLUSH_DB=$1 SCAN_FLUSH_NETLIST=$2 \
        timeout 300 openroad -no_init -threads 4 -exit scripts/scan_flush/write_netlist.tcl > $2.log 2>&1 \
        || fail "netlist not written, see $2.log"
done
python3 tests/scan_flush/break_chain.py $work/good.v $work/cri_top.v --with $work/cri_part.v --block cri_part:4 \
    --chains 20 --position 100 --cross 16 17 --skip 18 --reclock 19 clk --cross-through 1 6 --cut-through 8 \
    || fail "netlist not damaged"

output=$(sh scripts/scan_flush/run.sh --level cri_top --netlist $work/cri_top.v --part-netlist $work/cri_part.v \
    --database "$top_database" --part-database "$part_database" --work $work 2>&1)
status=$?

expect() {
    if ! printf '%s\n' "$output" | grep -qF "$1"; then
        echo "not reported: $1"
        failed=1
    fi
}

expect "TRACE FAULT chain 1: ends on scan_out[6]"
expect "TRACE FAULT chain 6: ends on scan_out[1]"
expect "TRACE FAULT chain 8: 0 scan stops after flop 509 (u_part_sw/scan_out[0])"
expect "TRACE FAULT chain 16: ends on scan_out[17]"
expect "TRACE FAULT chain 17: ends on scan_out[16]"
expect "TRACE FAULT chain 19: flops 617 on pclk, 1 on clk, not all on one clock port"
expect "SHIFT FAULT chain 1: best fit"
expect "SHIFT FAULT chain 6: best fit"
expect "SHIFT FAULT chain 8: best fit"
expect "SHIFT FAULT chain 16: best fit"
expect "SHIFT FAULT chain 17: best fit"
# Chain 18 is one flop short: the trace finds one flop fewer than the chain
# has stitched, and the shift fits exactly that many edges, with the parity of
# that many inverting flops (each scan flop gives QN). The chain's length
# follows the RTL, so it is read from the trace.
short=$(printf '%s\n' "$output" | sed -n 's/^TRACE FAULT chain 18: \([0-9]*\) flops traced, \([0-9]*\) stitched$/\1 \2/p')
set -- $short
if [ $# -ne 2 ] || [ $(($1 + 1)) -ne $2 ]; then
    echo "not reported: chain 18 one flop short (trace: '$short')"
    failed=1
else
    expect "SHIFT FAULT chain 18: best fit $1 edges, parity $(($1 % 2)), with 0 bits wrong"
fi
expect "SHIFT FAULT chain 19: best fit"
expect "SHIFT chain 0: "
expect "SHIFT chain 15: "
expect "SHIFT FAIL"

if [ $status -eq 0 ] || [ "$(printf '%s\n' "$output" | tail -1)" != "0 passed, 1 failed" ]; then
    echo "the scan flush passed the damaged netlist (exit $status)"
    failed=1
fi
if [ $failed -ne 0 ]; then
    printf '%s\n' "$output" | tail -40
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
