#!/bin/sh
# The floorplan check must reject tests/cases/bad_floorplan.def for each fault
# planted in it.
output=$(openroad -python -exit scripts/check_floorplan.py cri_part tests/cases/bad_floorplan.def 2>&1)
status=$?
failed=0

expect() {
    if ! printf '%s\n' "$output" | grep '^MISS ' | grep -qF "$1"; then
        echo "not reported: $1"
        failed=1
    fi
}

expect "q0 has its pins on the east edge"
expect "rows run into the keep-out of q2"
expect "q1 has no hold buffer room"
expect "port chan_valid[0] is on the bottom edge"
expect "scan flops miss scan_en, such as ['stray']"
expect "scan flops are on no chain, such as ['stray']"
expect "scan chain 1 has no scan_in[1]"
expect "utilisation 37.2% is not within"

if [ $status -ne 1 ]; then
    echo "the check exited with $status, not 1"
    failed=1
fi
if [ $failed -ne 0 ]; then
    printf '%s\n' "$output" | tail -20
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
