#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off of each, and the
# project's own checks. Each step runs even when an earlier one fails, and
# the failures are listed at the end.
#
# The two levels run side by side: once the partition's globally routed
# views exist, the partition goes on to its detailed route and GDS while the
# top is placed on those views. The top's clock tree and everything after it
# need the routed partition's views, and the partition's sign-off then runs
# beside the top's route. The top's final stage reads the partition's GDS.
# SIGNOFF_JOBS_PART and SIGNOFF_JOBS_TOP set the cores of each sign-off run.
set -u
cd "$(dirname "$0")/.."

out=build/signoff_all
mkdir -p "$out"
results=$out/results
: > "$results"

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@"; then
        echo "pass $name" >> "$results"
        echo "=== $name: pass ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$results"
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# the partition to its global route and early views, which the top needs
step cri_part-early-views make cri_part-views-early

# the partition to GDS and its routed views, beside the top's placement
# (its log in $out)
step_log() {
    local log=$1
    shift
    step "$@" > "$out/$log.log" 2>&1
}
step_log cri_part-layout cri_part-layout make cri_part-final cri_part-views &
part_pid=$!
step cri_top-place make cri_top-place
wait "$part_pid"
cat "$out/cri_part-layout.log"

# the partition's sign-off beside the top's route and GDS
step_log cri_part-signoff cri_part-signoff signoff run signoff/cri_part.toml -j "${SIGNOFF_JOBS_PART:-4}" &
part_pid=$!
step cri_top-route make cri_top-droute
step cri_top-layout make cri_top-final
wait "$part_pid"
cat "$out/cri_part-signoff.log"
step cri_top-signoff signoff run signoff/cri_top.toml -j "${SIGNOFF_JOBS_TOP:-8}"

# own checks on the final databases, then the budget table with the flat slacks
for target in $OWN_CHECKS; do
    step "$target" make "$target" $OWN_CHECK_VARS
done
step budget-table make cri_part-budget

echo
grep '^FAIL' "$results" | sed 's/^FAIL /failed: /'
npass=$(grep -c '^pass' "$results")
nfail=$(grep -c '^FAIL' "$results")
echo "$npass passed, $nfail failed"
[ "$nfail" -eq 0 ]
