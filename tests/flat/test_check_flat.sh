#!/usr/bin/env bash
# The flat timing check passes a run that meets every check and fails each
# kind of miss and each kind of unreadable or incomplete result.
set -u
cd "$(dirname "$0")/../.."
case=tests/cases/flat_slacks_pass.json
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! python3 scripts/check_flat.py "$case"; then
    echo "test-check-flat: FAIL (the passing case failed)"
    exit 1
fi

# variant NAME EXIT EXPECTED PYTHON: PYTHON edits the case's data d
variant() {
    local name=$1 status=$2 expected=$3 edit=$4
    python3 -c "
import json
d = json.load(open('$case'))
$edit
open('$work/$name.json', 'w').write(json.dumps(d))
" || { echo "test-check-flat: FAIL (could not write $name)"; exit 1; }
    local output code
    output=$(python3 scripts/check_flat.py "$work/$name.json")
    code=$?
    echo "$output"
    if [ "$code" -ne "$status" ]; then
        echo "test-check-flat: FAIL ($name: exit $code, expected $status)"
        exit 1
    fi
    if ! grep -qF "$expected" <<< "$output"; then
        echo "test-check-flat: FAIL ($name: no line '$expected')"
        exit 1
    fi
}

variant hold_miss 1 "MISS fast_func: hold_wns -0.2 ps" \
    "d['sessions']['fast_func']['overall']['hold_wns'] = -0.2"
variant group_miss 1 "MISS fast_shift: credits (input) on u_part_se: hold -3.5 ps at u_part_se/credit_q/D" \
    "d['sessions']['fast_shift']['groups']['credits (input)']['u_part_se']['hold']['slack_ps'] = -3.5"
variant internal_miss 1 "MISS slow_func: inside u_part_nw: setup -1.0 ps" \
    "d['sessions']['slow_func']['internal']['u_part_nw']['setup']['slack_ps'] = -1.0"
variant no_path 1 "MISS slow_shift: channels (output) on u_part_nw: setup slack 'none'" \
    "d['sessions']['slow_shift']['groups']['channels (output)']['u_part_nw']['setup']['slack_ps'] = 'none'"
variant missing_session 1 "MISS fast_shift: session missing" \
    "del d['sessions']['fast_shift']"
variant abstract 1 "not flat" \
    "d['inputs']['abstract'] = 'views'"
variant ideal 1 "clocks are 'ideal', not propagated" \
    "d['clocks'] = 'ideal'"
variant no_spef 1 "MISS input top_spef is empty" \
    "d['inputs']['top_spef'] = ''"
variant unannotated 1 "MISS slow_func: loaded drivers without parasitics 12" \
    "d['sessions']['slow_func']['annotation']['unannotated_loaded'] = 12"
variant unclocked 1 "MISS fast_func: unclocked registers 2" \
    "d['sessions']['fast_func']['check']['unclocked_registers'] = 2"
variant no_internal 1 "MISS slow_func: no internal section" \
    "del d['sessions']['slow_func']['internal']"

printf 'not json' > "$work/garbage.json"
output=$(python3 scripts/check_flat.py "$work/garbage.json")
if [ $? -ne 2 ] || ! grep -qF "FLAT ERROR" <<< "$output"; then
    echo "test-check-flat: FAIL (unreadable file not refused)"
    exit 1
fi
output=$(python3 scripts/check_flat.py "$work/missing.json")
if [ $? -ne 2 ]; then
    echo "test-check-flat: FAIL (missing file not refused)"
    exit 1
fi
echo "test-check-flat: pass"
