#!/bin/sh
# The reset X check must fail on a copy of the RTL whose retire_valid register
# has lost its reset. The copy is made under build/ and never kept in the repository.
work=build/reset_x2/bad
rtl=$work/rtl

fail() {
    echo "$1"
    echo "0 passed, 1 failed"
    exit 1
}

rm -rf "$rtl"
mkdir -p "$rtl" || fail "can't make $rtl"
cp -r rtl/. "$rtl/" || fail "RTL not copied"
sed -i "/^ *retire_valid <= 1'b0;$/d" "$rtl/cri_retire.sv"
cmp -s rtl/cri_retire.sv "$rtl/cri_retire.sv" && fail "retire_valid reset not found in rtl/cri_retire.sv"

output=$(sh tests/reset_x/run.sh --rtl "$rtl" --work "$work" 2>&1)
status=$?
printf '%s\n' "$output" | grep '^RESET_X'

failed=0
if ! printf '%s\n' "$output" | grep -q '^RESET_X UNKNOWN retire_valid in cycle 4 (n + 3)'; then
    echo "not reported: retire_valid unknown in cycle 4"
    failed=1
fi
if [ $status -eq 0 ] || [ "$(printf '%s\n' "$output" | tail -1)" != "0 passed, 1 failed" ]; then
    echo "the reset X check passed the damaged RTL (exit $status)"
    failed=1
fi
if [ $failed -ne 0 ]; then
    printf '%s\n' "$output" | tail -20
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
