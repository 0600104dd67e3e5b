#!/bin/sh
# The scan flush must fail on a copy of the partition netlist whose chains 0
# and 1 are crossed, chain 2 cut and chain 3 one flop short. The copy is made
# under build/ and never kept in the repository.
work=build/scan_flush/bad
mkdir -p $work
failed=0

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
SCAN_FLUSH_DB=build/cri_part/5_place.odb SCAN_FLUSH_NETLIST=$work/good.v \
    timeout 120 openroad -no_init -threads 4 -exit scripts/scan_flush/write_netlist.tcl > $work/netlist.log 2>&1 \
    || fail "netlist not written, see $work/netlist.log"
python3 tests/scan_flush/break_chain.py $work/good.v $work/cri_part.v --cross 0 1 --cut 2 --skip 3 --position 100 \
    || fail "netlist not damaged"

output=$(sh scripts/scan_flush/run.sh --netlist $work/cri_part.v --work $work 2>&1)
status=$?

expect() {
    if ! printf '%s\n' "$output" | grep -qF "$1"; then
        echo "not reported: $1"
        failed=1
    fi
}

expect "TRACE FAULT chain 0: ends on scan_out[1]"
expect "TRACE FAULT chain 2: 0 scan stops after flop 100"
expect "TRACE FAULT chain 3: 508 flops traced, 509 stitched"
expect "SHIFT FAULT chain 0: best fit"
expect "SHIFT FAULT chain 1: best fit"
expect "SHIFT FAULT chain 2: best fit"
expect "SHIFT FAULT chain 3: best fit 508 edges, parity 0, with 0 bits wrong"
expect "SHIFT FAIL"

if [ $status -eq 0 ] || [ "$(printf '%s\n' "$output" | tail -1)" != "0 passed, 1 failed" ]; then
    echo "the scan flush passed the damaged netlist (exit $status)"
    failed=1
fi
if [ $failed -ne 0 ]; then
    printf '%s\n' "$output" | tail -30
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
