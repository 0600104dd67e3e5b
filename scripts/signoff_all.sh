#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off of each, and the
# project's own checks. Each step runs even when an earlier one fails, and
# the failures are listed at the end.
#
# The two levels run as two pipelines: once the partition's globally routed
# views exist, the partition goes on to its detailed route, GDS and sign-off
# while the top is built on those views to its detailed route. The top's
# final stage then reads the partition's GDS. SIGNOFF_JOBS_PART and
# SIGNOFF_JOBS_TOP set the cores of each sign-off run.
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

# pipeline 1: the partition to GDS and its sign-off (its log in $out)
(
    step cri_part-layout make cri_part-final cri_part-views
    step cri_part-signoff signoff run signoff/cri_part.toml -j "${SIGNOFF_JOBS_PART:-4}"
) > "$out/cri_part.log" 2>&1 &
part_pid=$!

# pipeline 2: the top to its detailed route, then its GDS once the
# partition's GDS is there, and its sign-off
step cri_top-route make cri_top-droute
wait "$part_pid"
cat "$out/cri_part.log"
step cri_top-layout make cri_top-final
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
